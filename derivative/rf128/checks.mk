# own checks of the derivative RF128, on its layout, its sign-off run and its hand-off views

# The checks read the derivative through a folder of relative links in which its top and its sign-off run stand in
# place of the 1.0 GHz ones, beside the 1.0 GHz grade's lane that it places, and write their results there.
RF128_VIEW := $(RF128)/view
RF128_CHECKS := $(RF128_VIEW)/checks
RF128_HANDOFF ?= $(RF128)/handoff
RF128_LIBERTY ?= $(RF128_CHECKS)/liberty
RF128_CHECK_VARIABLES = GRADE=rf128 CHECKS_BUILD=$(RF128_VIEW) CHECKS=$(RF128_CHECKS)

.PHONY: rf128-view rf128-own-checks rf128-floorplan rf128-handoff rf128-handoff-views rf128-liberty-check

# the links are replaced and the results kept, so that the flat sessions and the extractions are reused where their
# inputs are unchanged; the sign-off link stays open until the derivative's sign-off run exists
rf128-view:
	mkdir -p $(RF128_VIEW)/signoff
	ln -sfn ../../svr_lane $(RF128_VIEW)/svr_lane
	ln -sfn ../svr_top $(RF128_VIEW)/svr_top
	ln -sfn ../../../signoff/svr_lane $(RF128_VIEW)/signoff/svr_lane
	ln -sfn ../../../signoff/svr_top_rf128 $(RF128_VIEW)/signoff/svr_top

# every check runs, and the goal fails if one of them does
rf128-own-checks: rf128-view
	@status=0; \
	for check in flat-timing clock-targets targets; do \
	  $(MAKE) --no-print-directory $$check $(RF128_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory rf128-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-shift $(RF128_CHECK_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory rf128-liberty-check || status=1; \
	$(MAKE) --no-print-directory rf128-dividers RF128_DIVIDERS_NETLIST=$(RF128_VIEW)/svr_top/final/svr_top.v || status=1; \
	exit $$status

# pins, macros, layers, keep-outs and chains of the placed top against the derivative's own plan
rf128-floorplan: rf128-view
	@GRADE=rf128 $(PYTHON) scripts/check_floorplan.py svr_top $(RF128_VIEW)/svr_top/place/svr_top.def \
	  $(RF128_VIEW)/svr_lane/views/svr_lane.lef

# hand-off views of the routed derivative, for its Liberty comparison; the views hash what the levels left, so that
# rf128-handoff-views rewrites them without remaking the levels
rf128-handoff: svr_top_rf128-final
	@$(MAKE) --no-print-directory rf128-handoff-views

rf128-handoff-views:
	@$(MAKE) --no-print-directory GRADE=rf128 handoff-views HANDOFF=$(RF128_HANDOFF)

# the derivative's hand-off Liberty against flat timing of its hand-off netlists and parasitics, with its func
# constraints; the views are read from RF128_HANDOFF and not made here
RF128_LIBERTY_INPUTS = $(wildcard $(addprefix $(RF128_HANDOFF)/,svr_top.v svr_lane.v \
	$(foreach corner,ss ff,svr_top_$(corner).lib svr_top_$(corner).spef svr_lane_$(corner).spef))) \
	scripts/compare_liberty.py scripts/compare_liberty.tcl scripts/grades.py constraints/svr_top_rf128.func.sdc \
	flow/svr_top/grade_rf128.tcl flow/common/kit.tcl $(LIBERTY_EXTRA_SDC)
RF128_LIBERTY_RUN = GRADE=rf128 HANDOFF_DIR=$(RF128_HANDOFF) LIBERTY_CHECK_DIR=$(RF128_LIBERTY)

$(RF128_LIBERTY)/inputs.sha256: FORCE
	$(call hash_inputs,$(RF128_LIBERTY_INPUTS))
$(RF128_LIBERTY)/sessions.done: $(RF128_LIBERTY)/inputs.sha256
	@rm -f $@
	@$(RF128_LIBERTY_RUN) timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/compare_liberty.py run --timer "$(CHECK_TIMER)" \
	  --threads $(THREADS)
	@touch $@

rf128-liberty-check: $(RF128_LIBERTY)/sessions.done
	@$(RF128_LIBERTY_RUN) $(PYTHON) scripts/compare_liberty.py compare
