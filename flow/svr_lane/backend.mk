# lane: clock tree, routing, finishing and views

SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= python3
ASAP7 := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ASAP7_VTS := R L SL
LANE_HOOKS := LAYOUT_HOOKS=tools/lane_hooks.tcl WORKLOAD_VCD=$(LANE_WORKLOAD)
LANE_BACKEND := $(COMMON) $(LANE_SETTINGS) constraints/svr_lane.shift.sdc flow/common/summary.tcl tools/lane_hooks.tcl \
  tools/power_hooks.tcl $(LANE_WORKLOAD)

.PHONY: svr_lane-cts svr_lane-route svr_lane-recover svr_lane-final svr_lane-signoff

svr_lane-cts: $(LANE)/cts/svr_lane.odb
svr_lane-route: $(LANE)/route/svr_lane.odb
svr_lane-recover: $(LANE)/recover/svr_lane.odb
svr_lane-final: $(LANE)/final/svr_lane.gds
svr_lane-signoff: $(LANE)/final/svr_lane.gds
	$(SIGNOFF) run signoff/svr_lane$(LANE_GRADE_NAME).toml $(SIGNOFF_OPTIONS)

$(LANE)/cts/inputs.sha256: $(LANE)/place/svr_lane.odb FORCE
	$(call hash_inputs,$(LANE)/place/svr_lane.odb flow/common/cts.tcl $(LANE_BACKEND))
$(LANE)/cts/svr_lane.odb: $(LANE)/cts/inputs.sha256
	$(call lay_out,LEVEL=svr_lane $(LANE_HOOKS),flow/common/cts.tcl,$(LANE)/logs/cts.log)

$(LANE)/route/inputs.sha256: $(LANE)/cts/svr_lane.odb FORCE
	$(call hash_inputs,$(LANE)/cts/svr_lane.odb flow/common/route.tcl $(LANE_BACKEND))
$(LANE)/route/svr_lane.odb: $(LANE)/route/inputs.sha256
	$(call lay_out,LEVEL=svr_lane $(LANE_HOOKS),flow/common/route.tcl,$(LANE)/logs/route.log)

# sizing recovered on the routed wires
$(LANE)/recover/inputs.sha256: $(LANE)/route/svr_lane.odb FORCE
	$(call hash_inputs,$(LANE)/route/svr_lane.odb flow/common/recover.tcl $(LANE_BACKEND))
$(LANE)/recover/svr_lane.odb: $(LANE)/recover/inputs.sha256
	$(call lay_out,LEVEL=svr_lane $(LANE_HOOKS),flow/common/recover.tcl,$(LANE)/logs/recover.log)

# the GDS is streamed from the final DEF by KLayout, with the kit's cell layouts
$(LANE)/final/inputs.sha256: $(LANE)/recover/svr_lane.odb FORCE
	$(call hash_inputs,$(LANE)/recover/svr_lane.odb flow/common/finish.tcl flow/common/stream.py $(LANE_BACKEND))
$(LANE)/final/svr_lane.odb $(LANE)/final/svr_lane.def $(LANE)/final/svr_lane.gds &: $(LANE)/final/inputs.sha256
	$(call lay_out,LEVEL=svr_lane $(LANE_HOOKS),flow/common/finish.tcl,$(LANE)/logs/finish.log)
	$(KLAYOUT_PYTHON) flow/common/stream.py --def $(LANE)/final/svr_lane.def --top svr_lane \
	  --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(ASAP7_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --cells $(foreach vt,$(ASAP7_VTS),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --output $(LANE)/final/svr_lane.gds > $(LANE)/logs/stream.log 2>&1 || { tail -5 $(LANE)/logs/stream.log; exit 1; }

# abstract and timing views of the routed lane, one corner a session
$(LANE)/views/inputs.sha256: $(LANE)/final/svr_lane.odb FORCE
	$(call hash_inputs,$(LANE)/final/svr_lane.odb flow/svr_lane/views.tcl constraints/svr_lane$(LANE_GRADE_NAME).views.sdc $(COMMON) $(LANE_SETTINGS))
$(LANE_VIEWS) &: $(LANE)/views/inputs.sha256
	$(call lay_out,CORNER=SS,flow/svr_lane/views.tcl,$(LANE)/logs/views_ss.log)
	$(call lay_out,CORNER=TT,flow/svr_lane/views.tcl,$(LANE)/logs/views_tt.log)
	$(call lay_out,CORNER=FF,flow/svr_lane/views.tcl,$(LANE)/logs/views_ff.log)
