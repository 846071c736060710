# hand-off views of the signed-off levels, and the comparison of the top's Liberty with flat timing

# release 1.0's views; make handoff writes those of both grades of release 1.2, the 1.0 GHz grade from the
# ECO's database, each in a folder of its own
HANDOFF ?= build/handoff/1.0
CHECK_TIMER ?= $(LAYOUT) -exit
CHECK_TIMEOUT ?= 1800

HANDOFF_COPIES := $(HANDOFF)/svr_top.gds $(HANDOFF)/svr_top.v $(HANDOFF)/svr_lane.v $(HANDOFF)/svr_lane.lef \
	$(foreach corner,ss ff,$(HANDOFF)/svr_top_$(corner).spef $(HANDOFF)/svr_lane_$(corner).spef)
HANDOFF_TIMING := $(HANDOFF)/svr_top.lef \
	$(foreach corner,ss ff,$(HANDOFF)/svr_top_$(corner).lib $(foreach mode,func shift,$(HANDOFF)/svr_top_$(mode)_$(corner).sdc))
HANDOFF_LEVELS := $(TOP)/final/svr_top.gds $(TOP)/final/svr_top.v $(TOP)/final/svr_top.spef \
	$(LANE)/final/svr_lane.v $(LANE)/final/svr_lane.spef $(LANE)/views/svr_lane.lef
# a metal change's own constraints, which the func views read after the views' constraints
HANDOFF_EXTRA_SDC ?=
HANDOFF_SCRIPTS := flow/svr_top/handoff.tcl constraints/svr_top$(GRADE_NAME).views.sdc \
	constraints/svr_top.shift.sdc $(COMMON) $(TOP_SETTINGS) $(HANDOFF_EXTRA_SDC)
# a metal change's own constraints, which the flat side of the Liberty check reads after the func constraints
LIBERTY_EXTRA_SDC ?=
export LIBERTY_EXTRA_SDC
LIBERTY_CHECK_INPUTS := $(filter %.lib %.v %.spef,$(HANDOFF_COPIES) $(HANDOFF_TIMING)) \
	scripts/compare_liberty.py scripts/compare_liberty.tcl constraints/svr_top$(GRADE_NAME).func.sdc flow/common/kit.tcl \
	$(LIBERTY_EXTRA_SDC)

# $(call handoff_session,CORNER,MODE)
handoff_session = $(call lay_out,CORNER=$(1) MODE=$(2) VIEW_DIR=$(HANDOFF) HANDOFF_EXTRA_SDC=$(HANDOFF_EXTRA_SDC),flow/svr_top/handoff.tcl,$(HANDOFF)/logs/$(2)_$(1).log)

.PHONY: handoff-1.0 handoff-views liberty-check

# the levels are finished first; the views then hash what the levels left, so that a view is rewritten, and the
# check rerun, without remaking the levels
handoff-1.0: svr_top-final svr_lane-views
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_COPIES) $(HANDOFF_TIMING)

# the top's GDS already holds the lanes' layouts, and the SRAMs stay the empty cells of their abstract; ASAP7 has
# one set of extraction rules, so both corners' parasitics are the one extraction of each level
$(HANDOFF)/copies.sha256: FORCE
	$(call hash_inputs,$(HANDOFF_LEVELS))
$(HANDOFF_COPIES) &: $(HANDOFF)/copies.sha256
	cp $(TOP)/final/svr_top.gds $(TOP)/final/svr_top.v $(LANE)/final/svr_lane.v $(LANE)/views/svr_lane.lef $(HANDOFF)/
	cp $(TOP)/final/svr_top.spef $(HANDOFF)/svr_top_ss.spef
	cp $(TOP)/final/svr_top.spef $(HANDOFF)/svr_top_ff.spef
	cp $(LANE)/final/svr_lane.spef $(HANDOFF)/svr_lane_ss.spef
	cp $(LANE)/final/svr_lane.spef $(HANDOFF)/svr_lane_ff.spef

# Liberty, abstract and constraints of the top, one corner and one mode a session
$(HANDOFF)/timing.sha256: FORCE
	$(call hash_inputs,$(TOP)/final/svr_top.odb $(TOP)/final/svr_top.spef $(LANE)/views/svr_lane_ss.lib \
	  $(LANE)/views/svr_lane_ff.lib $(HANDOFF_SCRIPTS))
$(HANDOFF_TIMING) &: $(HANDOFF)/timing.sha256
	$(call handoff_session,SS,func)
	$(call handoff_session,FF,func)
	$(call handoff_session,SS,shift)
	$(call handoff_session,FF,shift)

# own check: the top's Liberty, timed as the chip will time it, against the flat layout at both corners
$(HANDOFF)/check/inputs.sha256: $(filter $(HANDOFF)/%,$(LIBERTY_CHECK_INPUTS)) FORCE
	$(call hash_inputs,$(LIBERTY_CHECK_INPUTS))
$(HANDOFF)/check/sessions.done: $(HANDOFF)/check/inputs.sha256
	@rm -f $@
	@HANDOFF_DIR=$(HANDOFF) timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/compare_liberty.py run --timer "$(CHECK_TIMER)" --threads $(THREADS)
	@touch $@

liberty-check: $(HANDOFF)/check/sessions.done
	@HANDOFF_DIR=$(HANDOFF) $(PYTHON) scripts/compare_liberty.py compare
