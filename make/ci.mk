# Continuous integration

include tools/equiv.mk

CI_THREADS ?= 8
CI_DIR := build/ci

UNIT_SCRIPTS ?= $(wildcard tests/unit/run_*.sh)

# Unit benches that finish within about two minutes
CI_UNIT_SCRIPTS := tests/unit/run_infra.sh tests/unit/run_lane.sh

# Steps, each a make target
CI_STEPS := bench runs model-test unit-ci place check-placed equiv check-floorplan early
CI_AFTER_PLACE := check-placed equiv check-floorplan early

.PHONY: ci unit unit-ci model-test bench runs equiv check-placed

# Run every step, even after a failure, and fail at the end
# The sign-off bench runs beside the other steps, and the early sign-off beside the
# checks that follow placement, to keep the run near 20 minutes. The steps after
# placement take the placed design as it is (-o), so that no two of them remake it
# at once.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result $(CI_DIR)/*.log
	@step() { \
		name=$$1; shift; start=$$(date +%s); echo "ci: $$name started"; \
		if $(MAKE) --no-print-directory $$name THREADS=$(CI_THREADS) "$$@" > $(CI_DIR)/$$name.log 2>&1; \
		then result=PASS; else result=FAIL; tail -n 40 $(CI_DIR)/$$name.log; fi; \
		printf '%-16s %s  %5d s\n' $$name $$result $$(( $$(date +%s) - start )) > $(CI_DIR)/$$name.result; \
		echo "ci: $$name $$result after $$(( $$(date +%s) - start )) s, log in $(CI_DIR)/$$name.log"; \
	}; \
	step bench & bench_pid=$$!; \
	step runs & runs_pid=$$!; \
	step model-test; \
	step unit-ci; \
	step place; \
	if grep -q PASS $(CI_DIR)/place.result; then \
		step early -o $(BUILD)/3_place.def & early_pid=$$!; \
		step check-placed -o $(BUILD)/3_place.def; \
		step equiv -o $(BUILD)/3_place.def; \
		step check-floorplan -o $(BUILD)/3_place.def; \
		wait $$early_pid; \
	else \
		for name in $(CI_AFTER_PLACE); do printf '%-16s %s  not run, placement failed\n' $$name FAIL > $(CI_DIR)/$$name.result; done; \
	fi; \
	wait $$bench_pid; \
	wait $$runs_pid; \
	echo "ci: summary"; \
	for name in $(CI_STEPS); do cat $(CI_DIR)/$$name.result 2> /dev/null || printf '%-16s %s  no result\n' $$name FAIL; done \
		| tee $(CI_DIR)/summary.txt; \
	if grep -q FAIL $(CI_DIR)/summary.txt; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

# Sign-off of the sources and the testbench
# Mutant proofs run in parallel, so their cores are bounded like the other steps beside
# the layout.
SIGNOFF_CORES ?= 2

bench:
	$(SIGNOFF) $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci

model-test:
	python3 -m model.test_model

# Unit benches, one script after another
unit:
	@status=0; for script in $(UNIT_SCRIPTS); do \
		echo "unit: $$script"; \
		start=$$(date +%s); \
		JOBS=2 bash $$script || status=1; \
		echo "unit: $$script took $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

unit-ci:
	$(MAKE) --no-print-directory unit UNIT_SCRIPTS="$(CI_UNIT_SCRIPTS)"

# Every top-level run, the scheduler runs beyond the sign-off bench too, and the
# scheduler's unit bench
runs:
	TB_BUILD=$(CI_DIR)/tb tb/run.sh
	WORK=$(CI_DIR)/unit_sched JOBS=2 bash tests/unit/run_sched.sh

# Constraints, endpoints, macros and supplies of the placed design, in each mode
check-placed: $(BUILD)/3_place.def
	@status=0; for mode in func shift; do \
		PLACED_DEF=$(BUILD)/3_place.def PLACED_SDC=constraints/$$mode.sdc \
			$(OPENROAD) -no_splash -exit scripts/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed_$$mode.log || status=1; \
		tail -1 $(BUILD)/check_placed_$$mode.log | grep -q '^CHECK PASS' || status=1; \
	done; exit $$status

equiv: $(BUILD)/3_place.def
	$(EQUIV_RUN)
