# eco2 on the routed top of each grade, in spare cells and metal alone; the 1.0 GHz grade starts from eco1's top

ECO2_LAYOUT_DIR := $(GRADE_BUILD)/eco2
ECO2_LAYOUT_START := $(if $(GRADE),$(TOP)/final/svr_top.odb,$(ECO1)/final/svr_top.odb)

.PHONY: eco2-route eco2-final 1g2-eco2-route 1g2-eco2-final
eco2-route: $(ECO2_LAYOUT_DIR)/route/svr_top.odb
eco2-final: $(ECO2_LAYOUT_DIR)/final/svr_top.gds $(ECO2_LAYOUT_DIR)/final/svr_top_eco2_spares.png

# the grade's stages read its settings with GRADE=1g2
1g2-eco2-route 1g2-eco2-final: 1g2-eco2-%:
	$(MAKE) --no-print-directory GRADE=1g2 eco2-$*

$(ECO2_LAYOUT_DIR)/route/inputs.sha256: $(ECO2_LAYOUT_START) FORCE
	$(call hash_inputs,$(ECO2_LAYOUT_START) $(LANE_VIEWS) eco/eco2/route.tcl eco/eco2/queries.tcl $(TOP_BACKEND))
$(ECO2_LAYOUT_DIR)/route/svr_top.odb: $(ECO2_LAYOUT_DIR)/route/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),eco/eco2/route.tcl,$(ECO2_LAYOUT_DIR)/logs/route.log)

# extraction and the final database, and the GDS with the lanes' layout
$(ECO2_LAYOUT_DIR)/final/inputs.sha256: $(ECO2_LAYOUT_DIR)/route/svr_top.odb $(LANE)/final/svr_lane.gds FORCE
	$(call hash_inputs,$(ECO2_LAYOUT_DIR)/route/svr_top.odb $(LANE)/final/svr_lane.gds eco/eco2/finish.tcl \
	  flow/common/stream.py $(TOP_BACKEND))
$(ECO2_LAYOUT_DIR)/final/svr_top.odb $(ECO2_LAYOUT_DIR)/final/svr_top.def $(ECO2_LAYOUT_DIR)/final/svr_top.gds &: \
    $(ECO2_LAYOUT_DIR)/final/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),eco/eco2/finish.tcl,$(ECO2_LAYOUT_DIR)/logs/finish.log)
	$(KLAYOUT_PYTHON) flow/common/stream.py --def $(ECO2_LAYOUT_DIR)/final/svr_top.def --top svr_top \
	  --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeregfile_64x64.lef $(abspath $(LANE)/views/svr_lane.lef) \
	  --cells $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(LANE)/final/svr_lane.gds) \
	  --allow-empty fakeregfile_64x64 \
	  --output $(ECO2_LAYOUT_DIR)/final/svr_top.gds > $(ECO2_LAYOUT_DIR)/logs/stream.log 2>&1 \
	  || { tail -5 $(ECO2_LAYOUT_DIR)/logs/stream.log; exit 1; }

# the used spares and the wires of the change
$(ECO2_LAYOUT_DIR)/final/svr_top_eco2_spares.png: $(ECO2_LAYOUT_DIR)/final/svr_top.def eco/eco2/image.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.02 IMAGE=$@ $(OPENROAD) -exit eco/eco2/image.tcl \
	  > $(ECO2_LAYOUT_DIR)/logs/image.log 2>&1
