# own checks of the 1.2 GHz grade, on its layouts, its sign-off runs and its hand-off views

# The checks read the grade's build through a folder of relative links in which the grade's levels and sign-off runs
# stand in place of the 1.0 GHz ones, and write their results there.
GRADE_1G2_VIEW := build/1g2/view
GRADE_1G2_CHECKS_BUILD ?= $(GRADE_1G2_VIEW)
GRADE_1G2_CHECKS ?= $(GRADE_1G2_CHECKS_BUILD)/checks
GRADE_1G2_HANDOFF ?= build/1g2/handoff
GRADE_1G2_LIBERTY ?= $(GRADE_1G2_CHECKS)/liberty
# the grade's bench runs carry the period in their names
GRADE_1G2_LOOP_LOG ?= $(GRADE_1G2_CHECKS_BUILD)/signoff/svr_top/bench/run.test=loop,period_ns=0.832.log
GRADE_1G2_CHECK_VARIABLES = GRADE=1g2 CHECKS_BUILD=$(GRADE_1G2_CHECKS_BUILD) CHECKS=$(GRADE_1G2_CHECKS)

.PHONY: 1g2-view 1g2-own-checks 1g2-liberty-check 1g2-dividers

# the links are replaced and the results kept, so that the flat sessions and the extractions are reused where their
# inputs are unchanged
1g2-view:
	mkdir -p $(GRADE_1G2_VIEW)/signoff
	ln -sfn ../svr_lane $(GRADE_1G2_VIEW)/svr_lane
	ln -sfn ../svr_top $(GRADE_1G2_VIEW)/svr_top
	ln -sfn ../../../signoff/svr_lane_1g2 $(GRADE_1G2_VIEW)/signoff/svr_lane
	ln -sfn ../../../signoff/svr_top_1g2 $(GRADE_1G2_VIEW)/signoff/svr_top

# every check runs, and the goal fails if one of them does
1g2-own-checks: 1g2-view
	@status=0; \
	for check in flat-timing clock-targets targets scan-shift; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_1G2_CHECK_VARIABLES) LOOP_LOG=$(GRADE_1G2_LOOP_LOG) || status=1; \
	done; \
	$(MAKE) --no-print-directory 1g2-liberty-check || status=1; \
	$(MAKE) --no-print-directory 1g2-dividers || status=1; \
	exit $$status

# the grade's hand-off Liberty against flat timing of its hand-off netlists and parasitics, with the grade's func
# constraints; the views are read from GRADE_1G2_HANDOFF and not made here
GRADE_1G2_LIBERTY_INPUTS = $(wildcard $(addprefix $(GRADE_1G2_HANDOFF)/,svr_top.v svr_lane.v \
	$(foreach corner,ss ff,svr_top_$(corner).lib svr_top_$(corner).spef svr_lane_$(corner).spef))) \
	scripts/compare_liberty.py scripts/compare_liberty.tcl constraints/svr_top_1g2.func.sdc flow/common/kit.tcl $(LIBERTY_EXTRA_SDC)
GRADE_1G2_LIBERTY_RUN = GRADE=1g2 HANDOFF_DIR=$(GRADE_1G2_HANDOFF) LIBERTY_CHECK_DIR=$(GRADE_1G2_LIBERTY)

$(GRADE_1G2_LIBERTY)/inputs.sha256: FORCE
	$(call hash_inputs,$(GRADE_1G2_LIBERTY_INPUTS))
$(GRADE_1G2_LIBERTY)/sessions.done: $(GRADE_1G2_LIBERTY)/inputs.sha256
	@rm -f $@
	@$(GRADE_1G2_LIBERTY_RUN) timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/compare_liberty.py run --timer "$(CHECK_TIMER)" \
	  --threads $(THREADS)
	@touch $@

1g2-liberty-check: $(GRADE_1G2_LIBERTY)/sessions.done
	@$(GRADE_1G2_LIBERTY_RUN) $(PYTHON) scripts/compare_liberty.py compare

# dividers in phase on the grade's rtl copy and bench, and on its routed netlists
1g2-dividers:
	@$(MAKE) --no-print-directory dividers RTL_SOURCE_DIR=build/1g2/src/rtl TESTS_SOURCE_DIR=build/1g2/src/tests \
	  DIVIDERS_DIR=$(GRADE_1G2_CHECKS)/dividers \
	  DIVIDERS_LANE_NETLIST=$(GRADE_1G2_CHECKS_BUILD)/svr_lane/final/svr_lane.v \
	  DIVIDERS_TOP_NETLIST=$(GRADE_1G2_CHECKS_BUILD)/svr_top/final/svr_top.v
