# Hand-off views for chip integration

VIEWS ?= $(patsubst %/,%,$(dir $(BUILD)))/views
VIEW_SPEF_DIR ?= $(SPEF_DIR)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_RUN ?= commit $(shell git rev-parse --short HEAD)
SDC_HELPER := /opt/signoff/sdc.tcl
VIEW_SESSION = BUILD=$(BUILD) VIEWS=$(VIEWS) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR)

VIEW_FILES := $(VIEWS)/edpcch_det.gds $(VIEWS)/edpcch_det.lef $(VIEWS)/edpcch_det.v $(VIEWS)/edpcch_det_pg.v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/edpcch_det_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/edpcch_det_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/edpcch_det_$(mode)_$(corner).lib))

.PHONY: views check-views hold-causes
.NOTPARALLEL: views check-views
.PRECIOUS: $(VIEWS)/spef_%.stamp $(VIEWS)/sdc_%.stamp

views: $(VIEW_FILES)

# The database and netlists come with the final DEF
$(BUILD)/6_final.odb $(BUILD)/6_final.v: $(BUILD)/6_final.def ;

# Merged layout
$(VIEWS)/gds.stamp: $(BUILD)/6_final.gds FORCE
	@mkdir -p $(VIEWS)
	$(call stamp)

$(VIEWS)/edpcch_det.gds: $(VIEWS)/gds.stamp
	cp $(BUILD)/6_final.gds $@

# Abstract and netlists
$(VIEWS)/layout.stamp: $(BUILD)/6_final.odb flow/views.tcl flow/view_layout.tcl FORCE
	@mkdir -p $(VIEWS)
	$(call stamp)

$(VIEWS)/edpcch_det.lef $(VIEWS)/edpcch_det.v $(VIEWS)/edpcch_det_pg.v &: $(VIEWS)/layout.stamp
	$(VIEW_SESSION) VIEW_CORNERS=tt_025C_1v80 VIEW_SPEF_DIR= $(LAYOUT) flow/view_layout.tcl 2>&1 | tee $(VIEWS)/layout.log
	test -s $(VIEWS)/edpcch_det.lef -a -s $(VIEWS)/edpcch_det.v -a -s $(VIEWS)/edpcch_det_pg.v

# Parasitics of each corner
$(VIEWS)/spef_%.stamp: $(VIEW_SPEF_DIR)/%.spef FORCE
	@mkdir -p $(VIEWS)
	$(call stamp)

$(VIEWS)/edpcch_det_%.spef: $(VIEWS)/spef_%.stamp
	cp $(VIEW_SPEF_DIR)/$*.spef $@

# Standalone constraints of each mode, with reference pins chosen at all corners
$(VIEWS)/sdc_%.stamp: constraints/%.sdc $(SDC_HELPER) $(BUILD)/6_final.odb \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef) flow/views.tcl flow/view_constraints.tcl FORCE
	@mkdir -p $(VIEWS)
	$(call stamp)

$(VIEWS)/edpcch_det_%.sdc: $(VIEWS)/sdc_%.stamp
	$(VIEW_SESSION) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODE=$* $(LAYOUT) flow/view_constraints.tcl 2>&1 | tee $(VIEWS)/sdc_$*.log
	test -s $@

# Timing model of each mode and corner, one corner a session
define view_model
$(VIEWS)/model_$(1)_$(2).stamp: $(VIEWS)/edpcch_det_$(1).sdc $(BUILD)/6_final.odb $(VIEW_SPEF_DIR)/$(2).spef \
		flow/views.tcl flow/view_model.tcl FORCE
	@mkdir -p $(VIEWS)
	$$(call stamp)

$(VIEWS)/edpcch_det_$(1)_$(2).lib: $(VIEWS)/model_$(1)_$(2).stamp
	$(VIEW_SESSION) VIEW_CORNERS=$(2) VIEW_MODE=$(1) $(LAYOUT) flow/view_model.tcl 2>&1 | tee $(VIEWS)/model_$(1)_$(2).log
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Read-back checks of every view
check-views: views
	$(STREAM) scripts/check_views.py --views $(VIEWS) --config $(CONFIG) --run "$(VIEW_RUN)" \
		--timer "$(OPENROAD) -no_splash -threads $(THREADS) -exit" 2>&1 | tee $(VIEWS)/check_views.log

# Hold buffers by cause and by the corner that needs them
hold-causes: $(BUILD)/6_final.odb
	DESIGN=$(BUILD)/6_final.odb SPEF_DIR=$(VIEW_SPEF_DIR) HOLD_LIST=$(VIEWS)/hold_buffers.tsv \
		$(LAYOUT) scripts/hold_causes.tcl 2>&1 | tee $(VIEWS)/hold_causes.log
