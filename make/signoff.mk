# Sign-off of the final layout and the project's own checks

SIGNOFF_OUT ?= build/signoff/edpcch_det
# Cores of the whole sign-off run: at 8 the run of R15 used up the machine's 47 GB and
# was stopped before routing, lvs and drc; those three passed together at 4
SIGNOFF_FULL_CORES ?= 4
# SIGNOFF_RECORD=1 renews runs/signoff.csv, the figures that later runs are held to
SIGNOFF_RECORD ?=
CHECKS := build/checks
FINAL_DEF := $(BUILD)/6_final.def
FINAL_NETLIST := $(BUILD)/6_final.v
SPEF_DIR := $(SIGNOFF_OUT)/parasitics
OPENROAD_CHECK = $(OPENROAD) -no_splash -exit

.PHONY: signoff own-checks clock-checks

# Run the sign-off command, then every own check, and fail at the end on any failure
signoff: $(FINAL_DEF) $(BUILD)/6_final.gds
	@mkdir -p $(CHECKS)
	@status=0; \
	$(SIGNOFF) $(CONFIG) -j $(SIGNOFF_FULL_CORES) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT) 2>&1 | tee $(CHECKS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in func shift; do for corner in ss tt ff; do \
		case $$corner in ss) name=ss_100C_1v60 ;; tt) name=tt_025C_1v80 ;; ff) name=ff_n40C_1v95 ;; esac; \
		echo "own-checks: clock trees, $$mode at $$corner"; \
		DESIGN=$(FINAL_DEF) MODE=$$mode CORNER=$$corner SPEF=$(SPEF_DIR)/$$name.spef \
			$(OPENROAD_CHECK) scripts/clock_tree_check.tcl > $(CHECKS)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -n 1 $(CHECKS)/clocks_$${mode}_$$corner.log; \
	done; done; \
	echo "own-checks: hold buffers"; \
	DESIGN=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/hold_buffers.tcl > $(CHECKS)/hold_buffers.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS)/hold_buffers.log; \
	echo "own-checks: utilisation"; \
	DESIGN=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/utilisation.tcl > $(CHECKS)/utilisation.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS)/utilisation.log; \
	echo "own-checks: floorplan and scan on the final layout"; \
	PLACED_DEF=$(FINAL_DEF) $(OPENROAD_CHECK) scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS)/floorplan.log; \
	echo "own-checks: four-state reset on the RTL and the final netlist"; \
	SIMULATE="$(SIMULATE)" scripts/four_state_reset.sh > $(CHECKS)/four_state_rtl.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS)/four_state_rtl.log; \
	SIMULATE="$(SIMULATE)" scripts/four_state_reset.sh $(FINAL_NETLIST) > $(CHECKS)/four_state_final.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS)/four_state_final.log; \
	echo "own-checks: scan shift through every chain of the final netlist"; \
	SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(FINAL_NETLIST) > $(CHECKS)/scan_shift.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS)/scan_shift.log; \
	exit $$status
