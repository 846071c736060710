# the release that make handoff writes
RELEASE := 1.5

# the layout tools give the same result only at the same thread count
override THREADS := 4
PYTHON ?= python3
# the kit's folder, as the layout scripts and the checks default it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include tools/eco.mk
include scripts/checks.mk

# the speed grade: empty for 1.0 GHz, or 1g2 for the 1.2 GHz grade, which builds a patched copy of the rtl
# against its own constraints under build/1g2
GRADE ?=
export GRADE
GRADE_NAME := $(if $(GRADE),_$(GRADE))
GRADE_BUILD := build$(if $(GRADE),/$(GRADE))
GRADE_SETTINGS = $(if $(GRADE),flow/$(1)/grade_$(GRADE).tcl)

# the derivative RF128 (GRADE rf128) builds only its top, which places the 1.0 GHz grade's lane
LANE_GRADE := $(filter-out rf128,$(GRADE))
LANE_GRADE_NAME := $(if $(LANE_GRADE),_$(LANE_GRADE))
LANE := build$(if $(LANE_GRADE),/$(LANE_GRADE))/svr_lane
TOP := $(GRADE_BUILD)/svr_top
RTL := $(sort $(wildcard $(if $(GRADE),build/$(GRADE)/src/rtl,rtl)/*.sv))
LANE_RTL := $(sort $(wildcard $(if $(LANE_GRADE),build/$(LANE_GRADE)/src/rtl,rtl)/*.sv))
COMMON := tools/tools.mk flow/common/kit.tcl flow/common/setup.tcl
LANE_SETTINGS := flow/svr_lane/settings.tcl constraints/svr_lane$(LANE_GRADE_NAME).func.sdc \
  $(if $(LANE_GRADE),flow/svr_lane/grade_$(LANE_GRADE).tcl)
TOP_SETTINGS := flow/svr_top/settings.tcl constraints/svr_top$(GRADE_NAME).func.sdc $(call GRADE_SETTINGS,svr_top)
LANE_VIEWS := $(LANE)/views/svr_lane.lef $(LANE)/views/svr_lane_ss.lib $(LANE)/views/svr_lane_tt.lib $(LANE)/views/svr_lane_ff.lib

# the later stages of each level use the variables above
include tools/workload.mk
include flow/svr_lane/backend.mk
include flow/svr_top/backend.mk
include flow/handoff.mk
include eco/eco1/eco.mk
include eco/eco2/eco.mk
include grade/1g2/grade.mk
include grade/1g2/checks.mk
include derivative/rf128/derivative.mk
include derivative/rf128/tests.mk
include derivative/rf128/checks.mk
include eco/eco3/eco.mk

.PHONY: all svr_lane svr_top place check clean FORCE
.PHONY: svr_lane-synth svr_lane-floorplan svr_lane-place svr_lane-report svr_lane-views
.PHONY: svr_top-synth svr_top-floorplan svr_top-place svr_top-report

all: svr_lane svr_top
svr_lane: svr_lane-report svr_lane-views
svr_top: svr_top-report
place: svr_lane-place svr_top-place

svr_lane-synth: $(LANE)/synth/svr_lane.v
svr_lane-floorplan: $(LANE)/floorplan/svr_lane.odb
svr_lane-place: $(LANE)/place/svr_lane.odb
svr_lane-report: $(LANE)/place/reports/summary.txt $(LANE)/place/svr_lane.png
svr_lane-views: $(LANE_VIEWS)
svr_top-synth: $(TOP)/synth/svr_top.v
svr_top-floorplan: $(TOP)/floorplan/svr_top.odb
svr_top-place: $(TOP)/place/svr_top.odb
svr_top-report: $(TOP)/place/reports/summary.txt $(TOP)/place/svr_top.png

# A stage runs again when the content of its inputs changes, not their dates: each stage depends on a file of
# input hashes, which is rewritten only when a hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(TOOL_VERSIONS) threads $(THREADS)'; sha256sum $(1); } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# lane partition
$(LANE)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(LANE_RTL) tools/tools.mk tools/synth.tcl flow/common/kit.tcl $(LANE_SETTINGS))
$(LANE)/synth/svr_lane.v: $(LANE)/synth/inputs.sha256
	$(call synthesize,svr_lane,$(LANE)/logs/synth.log)

$(LANE)/floorplan/inputs.sha256: $(LANE)/synth/svr_lane.v FORCE
	$(call hash_inputs,$(LANE)/synth/svr_lane.v flow/svr_lane/floorplan.tcl flow/common/scan_swap.tcl flow/common/spares.tcl $(COMMON) $(LANE_SETTINGS))
$(LANE)/floorplan/svr_lane.odb: $(LANE)/floorplan/inputs.sha256
	$(call lay_out,,flow/svr_lane/floorplan.tcl,$(LANE)/logs/floorplan.log)

$(LANE)/place/inputs.sha256: $(LANE)/floorplan/svr_lane.odb $(LANE_WORKLOAD) FORCE
	$(call hash_inputs,$(LANE)/floorplan/svr_lane.odb flow/common/place.tcl flow/common/scan_stitch.tcl $(COMMON) $(LANE_SETTINGS) \
	  tools/power_hooks.tcl $(LANE_WORKLOAD))
$(LANE)/place/svr_lane.odb: $(LANE)/place/inputs.sha256
	$(call lay_out,LEVEL=svr_lane PLACE_HOOKS=tools/power_hooks.tcl WORKLOAD_VCD=$(LANE_WORKLOAD),flow/common/place.tcl,$(LANE)/logs/place.log)

$(LANE)/place/reports/inputs.sha256: $(LANE)/place/svr_lane.odb FORCE
	$(call hash_inputs,$(LANE)/place/svr_lane.odb flow/common/report.tcl flow/common/image.tcl $(COMMON) $(LANE_SETTINGS))
$(LANE)/place/reports/summary.txt: $(LANE)/place/reports/inputs.sha256
	$(call lay_out,LEVEL=svr_lane,flow/common/report.tcl,$(LANE)/logs/report.log)

$(LANE)/place/svr_lane.png: $(LANE)/place/reports/inputs.sha256
	QT_QPA_PLATFORM=offscreen LEVEL=svr_lane RESOLUTION=0.08 $(OPENROAD) -exit flow/common/image.tcl > $(LANE)/logs/image.log 2>&1

# top
$(TOP)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL) tools/tools.mk tools/synth.tcl flow/common/kit.tcl $(TOP_SETTINGS))
$(TOP)/synth/svr_top.v: $(TOP)/synth/inputs.sha256
	$(call synthesize,svr_top,$(TOP)/logs/synth.log)

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/svr_top.v $(LANE_VIEWS) FORCE
	$(call hash_inputs,$(TOP)/synth/svr_top.v $(LANE_VIEWS) flow/svr_top/floorplan.tcl flow/common/scan_swap.tcl flow/common/spares.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/floorplan/svr_top.odb: $(TOP)/floorplan/inputs.sha256
	$(call lay_out,,flow/svr_top/floorplan.tcl,$(TOP)/logs/floorplan.log)

# the 1.0 GHz tops' placement repairs a few cells at a time; the 1.2 GHz grade's sizes without buffering (its settings)
TOP_PLACE_HOOKS := $(if $(LANE_GRADE),,PLACE_HOOKS=tools/top_place_hooks.tcl)
$(TOP)/place/inputs.sha256: $(TOP)/floorplan/svr_top.odb FORCE
	$(call hash_inputs,$(TOP)/floorplan/svr_top.odb $(LANE_VIEWS) flow/common/place.tcl flow/common/scan_stitch.tcl $(COMMON) $(TOP_SETTINGS) \
	  tools/top_place_hooks.tcl)
$(TOP)/place/svr_top.odb: $(TOP)/place/inputs.sha256
	$(call lay_out,LEVEL=svr_top $(TOP_PLACE_HOOKS),flow/common/place.tcl,$(TOP)/logs/place.log)

$(TOP)/place/reports/inputs.sha256: $(TOP)/place/svr_top.odb FORCE
	$(call hash_inputs,$(TOP)/place/svr_top.odb $(LANE_VIEWS) flow/common/report.tcl flow/common/image.tcl $(COMMON) $(TOP_SETTINGS))
$(TOP)/place/reports/summary.txt: $(TOP)/place/reports/inputs.sha256
	$(call lay_out,LEVEL=svr_top,flow/common/report.tcl,$(TOP)/logs/report.log)

$(TOP)/place/svr_top.png: $(TOP)/place/reports/inputs.sha256
	QT_QPA_PLATFORM=offscreen LEVEL=svr_top RESOLUTION=0.25 $(OPENROAD) -exit flow/common/image.tcl > $(TOP)/logs/image.log 2>&1

# floorplan and scan targets of the placed levels
check: svr_lane-place svr_top-place
	$(PYTHON) scripts/check_floorplan.py svr_lane
	$(PYTHON) scripts/check_floorplan.py svr_top

clean:
	rm -rf $(LANE) $(TOP)

# power of the signed-off levels of both grades, broken down into a file of tables per configuration. The timer
# reads each level's layout and parasitics again, as sign-off's power step did.
POWER_RESULTS ?= build/signoff
POWER_TABLES ?= build/power
POWER_BANKS ?= 15
power_breakdown = $(PYTHON) scripts/power_breakdown.py $(POWER_RESULTS)/$(1) $(2) --banks $(POWER_BANKS) \
	--timer "$(OPENROAD) -no_splash -no_init -threads 1 -exit" > $(POWER_TABLES)/$(1).rst.new && \
	mv $(POWER_TABLES)/$(1).rst.new $(POWER_TABLES)/$(1).rst

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_TABLES)
	$(call power_breakdown,svr_lane)
	$(call power_breakdown,svr_top,--lane $(POWER_RESULTS)/svr_lane)
	$(call power_breakdown,svr_lane_1g2)
	$(call power_breakdown,svr_top_1g2,--lane $(POWER_RESULTS)/svr_lane_1g2)
	$(call power_breakdown,svr_top_rf128,--lane $(POWER_RESULTS)/svr_lane)

FORCE:

include ci.mk


# every level of both grades from a clean build to GDS, the sign-off command on the 1.0 GHz lane and top,
# the top with eco1, eco2 and eco3, both levels of the 1.2 GHz grade and its top with eco2 and eco3, the
# derivative RF128's top with and without eco3, the project's own checks on the released top of each grade
# before and after eco2, after eco3 and on the derivative with and without eco3, eco1's new tests on release
# 1.0, eco2's on the base without eco2 and eco3's on the base without eco3, where they must fail, and the
# metal revision's equivalence with release 1.2's rtl. The patched sources come first; then the grades run side by
# side, and the derivative beside them once the 1.0 GHz lane is signed off, each into a log of its own. Every
# step runs, and the target fails if any of them did.
.PHONY: signoff signoff-1g0 signoff-1g2 signoff-rf128
signoff:
	@$(MAKE) --no-print-directory 1g2-src rf128-src
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory signoff-1g2 > build/signoff-1g2.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory svr_lane-signoff > build/signoff-1g0.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-rf128 > build/signoff-rf128.log 2>&1 & third=$$!; \
	$(MAKE) --no-print-directory signoff-1g0 >> build/signoff-1g0.log 2>&1 || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	grep -h "^SIGNOFF\|PASS$$\|FAIL\|^make.*Error" build/signoff-1g0.log build/signoff-1g2.log build/signoff-rf128.log; \
	exit $$status

# the 1.0 GHz lane is signed off first by the target above
signoff-1g0:
	@status=0; \
	$(MAKE) --no-print-directory svr_top-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory svr_top_eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-on-release-1.0 || status=1; \
	$(MAKE) --no-print-directory equiv-revision || status=1; \
	$(MAKE) --no-print-directory svr_top_eco2-signoff || status=1; \
	$(MAKE) --no-print-directory equiv-eco2 equiv-eco2-reference || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco3-1g0-signoff || status=1; \
	$(MAKE) --no-print-directory equiv-eco3-1g0 equiv-eco3-1g0-revised equiv-eco3-1g0-reference || status=1; \
	$(MAKE) --no-print-directory eco3-1g0-own-checks || status=1; \
	$(MAKE) --no-print-directory eco3-on-base || status=1; \
	exit $$status

signoff-rf128:
	@status=0; \
	$(MAKE) --no-print-directory svr_top_rf128-signoff || status=1; \
	$(MAKE) --no-print-directory rf128-handoff-views || status=1; \
	$(MAKE) --no-print-directory rf128-own-checks || status=1; \
	$(MAKE) --no-print-directory eco3-rf128-signoff || status=1; \
	$(MAKE) --no-print-directory equiv-eco3-rf128 equiv-eco3-rf128-revised equiv-eco3-rf128-reference || status=1; \
	$(MAKE) --no-print-directory eco3-rf128-own-checks || status=1; \
	exit $$status

signoff-1g2:
	@status=0; \
	$(MAKE) --no-print-directory svr_lane_1g2-signoff || status=1; \
	$(MAKE) --no-print-directory svr_top_1g2-signoff || status=1; \
	$(MAKE) --no-print-directory handoff-1g2 || status=1; \
	$(MAKE) --no-print-directory 1g2-own-checks || status=1; \
	$(MAKE) --no-print-directory svr_top_1g2_eco2-signoff || status=1; \
	$(MAKE) --no-print-directory equiv-1g2-eco2 equiv-1g2-eco2-reference || status=1; \
	$(MAKE) --no-print-directory 1g2-eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-on-base || status=1; \
	$(MAKE) --no-print-directory eco3-1g2-signoff || status=1; \
	$(MAKE) --no-print-directory equiv-eco3-1g2 equiv-eco3-1g2-reference || status=1; \
	$(MAKE) --no-print-directory eco3-1g2-own-checks || status=1; \
	exit $$status
