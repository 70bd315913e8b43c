# Dhole-EDPCCH build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LANES ?= 3
THREADS ?= 2
FILE_LIST ?= rtl/files.f
CONFIG ?= signoff/edpcch_det.toml

BUILD := build/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
STREAM = $(PYTHON_EXE)
export BUILD

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^ *+/d' $(FILE_LIST) 2>/dev/null)

.PHONY: synth floorplan place cts route final eco final_eco antenna early check-floorplan picture clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.def
place: $(BUILD)/3_place.def
cts: $(BUILD)/4_cts.def
route: $(BUILD)/5_route.def
eco: $(BUILD)/5_eco.def
final_eco: $(BUILD)/5_final_eco.def
antenna: $(BUILD)/5_antenna.def
final: $(BUILD)/6_final.def $(BUILD)/6_final.gds

# Stamp of the inputs' content
# A stamp is rewritten only when the checksums of its inputs change, so a stage is
# redone after an edit of its inputs and never after a mere touch.
define stamp
	@mkdir -p $(BUILD)
	@{ md5sum $(filter-out FORCE,$^); echo $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
$(BUILD)/synth.stamp: $(FILE_LIST) $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(FILE_LIST) constraints/func.sdc $(BUILD)/synth $(LANES) $(THREADS) 2>&1 | tee $(BUILD)/synth.log
	cp $(BUILD)/synth/synth.v $@

# Floorplan, pins, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/floorplan.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v constraints/func.sdc $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log
	test -s $@

# Placement and scan chains
PLACE_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/place.tcl flow/scan_stitch.tcl flow/timing.tcl

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.def constraints/func.sdc $(PLACE_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/3_place.def: $(BUILD)/place.stamp
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/place.log
	test -s $@

# Clock trees and hold repair
CTS_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/clocks.tcl flow/cts.tcl flow/clock_spine.tcl flow/timing.tcl

$(BUILD)/cts.stamp: $(BUILD)/3_place.def constraints/func.sdc constraints/shift.sdc $(CTS_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/4_cts.def: $(BUILD)/cts.stamp
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log
	test -s $@

# Routing and antenna repair
ROUTE_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/clocks.tcl flow/repair_free.tcl flow/route.tcl \
	flow/timing.tcl

$(BUILD)/route.stamp: $(BUILD)/4_cts.def constraints/func.sdc constraints/shift.sdc $(ROUTE_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/5_route.def: $(BUILD)/route.stamp
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/route.log
	test -s $@

# Timing ECO on the routed design
# ECO_PARASITICS names the parasitics folder of a sign-off run, whose extraction the
# ECO then times against; left empty, the ECO extracts its own.
ECO_PARASITICS ?=
ECO_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/clocks.tcl flow/repair_free.tcl flow/eco_round.tcl \
	flow/eco.tcl flow/timing.tcl

$(BUILD)/eco.stamp: $(BUILD)/5_route.def constraints/func.sdc constraints/shift.sdc $(ECO_SCRIPTS) \
		$(wildcard $(ECO_PARASITICS)/*.spef) FORCE
	$(call stamp,ECO_PARASITICS=$(ECO_PARASITICS))

$(BUILD)/5_eco.def: $(BUILD)/eco.stamp
	ECO_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	test -s $@

# Routing mended to the end after the ECO, and repair of what the mended nets broke
MEND_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/clocks.tcl flow/repair_free.tcl flow/eco_round.tcl \
	flow/mend.tcl flow/timing.tcl

$(BUILD)/mend.stamp: $(BUILD)/5_eco.def constraints/func.sdc $(MEND_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/5_mend.def: $(BUILD)/mend.stamp
	$(LAYOUT) flow/mend.tcl 2>&1 | tee $(BUILD)/mend.log
	test -s $@

# Final ECO: the places the routing left with violations, and the last slew misses
FINAL_ECO_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/clocks.tcl flow/repair_free.tcl \
	flow/eco_round.tcl flow/final_eco.tcl flow/timing.tcl

$(BUILD)/final_eco.stamp: $(BUILD)/5_mend.def constraints/func.sdc constraints/shift.sdc $(FINAL_ECO_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/5_final_eco.def: $(BUILD)/final_eco.stamp
	$(LAYOUT) flow/final_eco.tcl 2>&1 | tee $(BUILD)/final_eco.log
	test -s $@

# Antenna ECO: the pins that OpenROAD's antenna checker reads as violated
# The layout tool's own check passed a net that OpenROAD's checker fails, so OpenROAD
# checks the final ECO's DEF, the layout tool mends the pins it lists, and OpenROAD
# checks the result, which must be clean.
ANTENNA_SCRIPTS := flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/npc_padding.tcl flow/clocks.tcl flow/repair_free.tcl \
	flow/eco_round.tcl flow/antenna.tcl flow/antenna_check.tcl flow/timing.tcl

$(BUILD)/antenna.stamp: $(BUILD)/5_final_eco.def constraints/func.sdc constraints/shift.sdc $(ANTENNA_SCRIPTS) FORCE
	$(call stamp)

$(BUILD)/5_antenna.def: $(BUILD)/antenna.stamp
	mkdir -p $(BUILD)/reports
	ANTENNA_DEF=$(BUILD)/5_final_eco.def ANTENNA_REPORT=$(BUILD)/reports/final_eco_open_antennas.rpt \
		ANTENNA_PINS=$(BUILD)/antenna_pins.txt $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/antenna_check.tcl \
		2>&1 | tee $(BUILD)/antenna_check.log
	ANTENNA_PINS=$(BUILD)/antenna_pins.txt $(LAYOUT) flow/antenna.tcl 2>&1 | tee $(BUILD)/antenna.log
	ANTENNA_DEF=$(BUILD)/5_antenna.def ANTENNA_REPORT=$(BUILD)/reports/antenna_open_antennas.rpt \
		ANTENNA_PINS=$(BUILD)/antenna_pins_left.txt ANTENNA_CLEAN=1 $(OPENROAD) -no_splash -threads $(THREADS) -exit \
		flow/antenna_check.tcl 2>&1 | tee $(BUILD)/antenna_recheck.log
	test -s $@

# Fill, final database, netlist and GDS
$(BUILD)/final.stamp: $(BUILD)/5_antenna.def flow/setup.tcl $(LAYOUT_HOOKS) flow/rc.tcl flow/finish.tcl FORCE
	$(call stamp)

$(BUILD)/6_final.def: $(BUILD)/final.stamp
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(BUILD)/final.log
	test -s $@

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/stream.py
	$(STREAM) flow/stream.py $(BUILD)/6_final.def $@ 2>&1 | tee $(BUILD)/stream.log
	test -s $@

# Constraints and taps on the placed design
early: $(BUILD)/3_place.def
	$(SIGNOFF) $(CONFIG) --early $(BUILD)/3_place.def

# Floorplan and scan targets
check-floorplan: $(BUILD)/3_place.def
	PLACED_DEF=$(BUILD)/3_place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	@tail -1 $(BUILD)/check_floorplan.log | grep -q '^CHECK PASS'

# Layout pictures of the placed and the final design
picture: $(BUILD)/3_place.def $(BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def $(OPENROAD) -no_splash -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def $(OPENROAD) -no_splash -exit flow/picture.tcl

clean:
	rm -rf $(BUILD)

FORCE:
include make/ci.mk
include make/signoff.mk
include make/views.mk
