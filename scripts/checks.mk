# the project's own checks beside sign-off, each printing a table and a PASS or FAIL line

include tools/checks.mk

CHECKS := build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
LOOP_LOG ?= build/signoff/svr_top/bench/run.test=loop.log

# the flat sessions run again when a netlist, a layout or parasitics of either level change
FLAT_INPUTS := $(wildcard build/svr_lane/place/svr_lane.v build/svr_top/place/svr_top.v \
	build/svr_lane/final/svr_lane.v build/svr_top/final/svr_top.v \
	build/svr_lane/final/svr_lane.def build/svr_top/final/svr_top.def \
	build/signoff/svr_lane/layout/final.v build/signoff/svr_top/layout/final.v \
	build/signoff/svr_lane/parasitics/*.spef build/signoff/svr_top/parasitics/*.spef) \
	scripts/flat_timing.py scripts/flat_timing.tcl scripts/level_parasitics.tcl \
	constraints/svr_top.func.sdc constraints/svr_top.flat.sdc constraints/svr_top.shift.sdc

.PHONY: own-checks flat-timing clock-targets targets scan-shift

# every check runs, and the goal fails if one of them does
own-checks:
	@status=0; \
	for check in flat-timing clock-targets targets scan-shift liberty-check dividers; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

$(CHECKS)/flat/sessions.done: $(FLAT_INPUTS)
	@rm -f $@
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/flat_timing.py run --timer "$(CHECK_TIMER)" --threads $(CHECK_THREADS)
	@touch $@

flat-timing: $(CHECKS)/flat/sessions.done
	@$(PYTHON) scripts/flat_timing.py timing

clock-targets: $(CHECKS)/flat/sessions.done
	@$(PYTHON) scripts/flat_timing.py clocks

targets:
	@$(PYTHON) scripts/check_targets.py --loop-log $(LOOP_LOG)

scan-shift:
	@$(PYTHON) scripts/scan_shift.py prepare || exit 1; \
	timeout $(CHECK_TIMEOUT) $(call scan_simulate,$(CHECKS)/scan/files.f,$(CHECKS)/scan/sim.log) \
	  || echo "the simulator exited with $$?, see $(CHECKS)/scan/sim.log"; \
	$(PYTHON) scripts/scan_shift.py report
