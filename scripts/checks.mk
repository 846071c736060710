# the project's own checks beside sign-off, each printing a table and a PASS or FAIL line

include tools/checks.mk

# the build under check and the folder of the results; another speed grade (GRADE) reads its own build through the
# folder of links that its checks make
CHECKS_BUILD ?= build$(if $(GRADE),/$(GRADE)/view)
CHECKS ?= $(CHECKS_BUILD)/checks
export CHECKS_BUILD CHECKS
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
LOOP_LOG ?= $(CHECKS_BUILD)/signoff/svr_top/bench/run.test=loop.log
# spares that the metal changes on the layout took into use, one list for each, which the targets check holds
# to no tie
USED_SPARES ?=
# a metal change's own constraints, which flat timing reads in func after the mode's
FLAT_EXTRA_SDC ?=
export FLAT_EXTRA_SDC

# the flat sessions run again when the content of a netlist, a layout or parasitics of either level changes, or of
# the scripts and constraints that they read
FLAT_INPUTS := $(wildcard $(CHECKS_BUILD)/svr_lane/views/svr_lane.lef \
	$(foreach level,svr_lane svr_top,$(foreach stage,place final, \
	  $(CHECKS_BUILD)/$(level)/$(stage)/$(level).v $(CHECKS_BUILD)/$(level)/$(stage)/$(level).def) \
	  $(addprefix $(CHECKS_BUILD)/signoff/$(level)/,report.json layout/export.tcl layout/final.def layout/final.v \
	    parasitics/*.spef)))
FLAT_SCRIPTS = scripts/flat_timing.py scripts/flat_timing.tcl scripts/level_parasitics.tcl scripts/grades.py flow/common/kit.tcl \
	$(wildcard $(foreach level,svr_lane svr_top,flow/$(level)/settings.tcl $(if $(GRADE),flow/$(level)/grade_$(GRADE).tcl))) \
	constraints/svr_lane$(if $(LANE_GRADE),_$(LANE_GRADE)).func.sdc constraints/svr_top$(if $(GRADE),_$(GRADE)).func.sdc \
	constraints/svr_top$(if $(GRADE),_$(GRADE)).flat.sdc constraints/svr_top.shift.sdc \
	$(if $(GRADE),$(wildcard constraints/svr_top_$(GRADE).shift.sdc)) $(FLAT_EXTRA_SDC)

.PHONY: own-checks flat-timing clock-targets targets scan-shift

# every check runs, and the goal fails if one of them does
own-checks:
	@status=0; \
	for check in flat-timing clock-targets targets scan-shift liberty-check dividers; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

$(CHECKS)/flat/inputs.sha256: FORCE
	$(call hash_inputs,$(FLAT_INPUTS) $(FLAT_SCRIPTS))
$(CHECKS)/flat/sessions.done: $(CHECKS)/flat/inputs.sha256
	@rm -f $@
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/flat_timing.py run --timer "$(CHECK_TIMER)" --threads $(CHECK_THREADS)
	@touch $@

flat-timing: $(CHECKS)/flat/sessions.done
	@$(PYTHON) scripts/flat_timing.py timing

clock-targets: $(CHECKS)/flat/sessions.done
	@$(PYTHON) scripts/flat_timing.py clocks

targets:
	@$(PYTHON) scripts/check_targets.py --loop-log $(LOOP_LOG) $(foreach list,$(USED_SPARES),--used-spares $(list))

scan-shift:
	@$(PYTHON) scripts/scan_shift.py prepare || exit 1; \
	timeout $(CHECK_TIMEOUT) $(call scan_simulate,$(CHECKS)/scan/files.f,$(CHECKS)/scan/sim.log) \
	  || echo "the simulator exited with $$?, see $(CHECKS)/scan/sim.log"; \
	$(PYTHON) scripts/scan_shift.py report
