# top: clock tree, routing and finishing

SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= python3
ASAP7 := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TOP_BACKEND := $(COMMON) $(TOP_SETTINGS) flow/svr_top/backend.tcl flow/svr_top/reports.tcl tools/layout_hooks.tcl
TOP_HOOKS := LAYOUT_HOOKS=tools/layout_hooks.tcl
# the SRAM of the top, an empty cell in its GDS
SRAM_MASTER := $(if $(filter rf128,$(GRADE)),fakeregfile_128x64,fakeregfile_64x64)
# the tree waits for the lanes' own insertion, taken from the routed lane's report
LANE_INSERTION := $(LANE)/final/reports/summary.txt

.PHONY: svr_top-cts svr_top-route svr_top-final svr_top-signoff

svr_top-cts: $(TOP)/cts/svr_top.odb
svr_top-route: $(TOP)/route/svr_top.odb
svr_top-final: $(TOP)/final/svr_top.gds $(TOP)/final/svr_top.png
svr_top-signoff: $(TOP)/final/svr_top.gds
	$(SIGNOFF) run signoff/svr_top$(GRADE_NAME).toml $(SIGNOFF_OPTIONS)

$(TOP)/cts/inputs.sha256: $(TOP)/place/svr_top.odb $(LANE_VIEWS) FORCE
	$(call hash_inputs,$(TOP)/place/svr_top.odb $(LANE_VIEWS) $(LANE_INSERTION) flow/svr_top/cts.tcl flow/svr_top/tree.tcl $(TOP_BACKEND))
$(TOP)/cts/svr_top.odb: $(TOP)/cts/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),flow/svr_top/cts.tcl,$(TOP)/logs/cts.log)

# global routing is judged on its own, and detailed routing starts from its database
$(TOP)/route/inputs.sha256: $(TOP)/cts/svr_top.odb FORCE
	$(call hash_inputs,$(TOP)/cts/svr_top.odb flow/svr_top/global_route.tcl flow/svr_top/route.tcl $(TOP_BACKEND))
$(TOP)/route/svr_top.odb: $(TOP)/route/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),flow/svr_top/global_route.tcl,$(TOP)/logs/global_route.log)
	$(call lay_out,$(TOP_HOOKS),flow/svr_top/route.tcl,$(TOP)/logs/route.log)

# the GDS holds the lane's layout, and the SRAM, which has none, stays an empty cell
# a grade closes its last misses in a stage of its own on the routed database
ROUTED := $(if $(GRADE),$(TOP)/close/svr_top.odb,$(TOP)/route/svr_top.odb)
$(TOP)/close/inputs.sha256: $(TOP)/route/svr_top.odb FORCE
	$(call hash_inputs,$(TOP)/route/svr_top.odb flow/svr_top/close.tcl $(TOP_BACKEND))
$(TOP)/close/svr_top.odb: $(TOP)/close/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),flow/svr_top/close.tcl,$(TOP)/logs/close.log)

$(TOP)/final/inputs.sha256: $(ROUTED) $(LANE)/final/svr_lane.gds FORCE
	$(call hash_inputs,$(ROUTED) $(LANE)/final/svr_lane.gds flow/svr_top/finish.tcl flow/common/stream.py $(TOP_BACKEND))
$(TOP)/final/svr_top.odb $(TOP)/final/svr_top.def $(TOP)/final/svr_top.gds &: $(TOP)/final/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),flow/svr_top/finish.tcl,$(TOP)/logs/finish.log)
	$(KLAYOUT_PYTHON) flow/common/stream.py --def $(TOP)/final/svr_top.def --top svr_top \
	  --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/$(SRAM_MASTER).lef $(abspath $(LANE)/views/svr_lane.lef) \
	  --cells $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(LANE)/final/svr_lane.gds) \
	  --allow-empty $(SRAM_MASTER) \
	  --output $(TOP)/final/svr_top.gds > $(TOP)/logs/stream.log 2>&1 || { tail -5 $(TOP)/logs/stream.log; exit 1; }

$(TOP)/final/svr_top.png: $(TOP)/final/inputs.sha256
	QT_QPA_PLATFORM=offscreen LEVEL=svr_top STAGE=final RESOLUTION=0.25 $(OPENROAD) -exit flow/common/image.tcl > $(TOP)/logs/image_final.log 2>&1
