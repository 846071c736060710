# equivalence of the placed lane netlist with its RTL, scan held off

REFERENCE ?= gatesyn
CHECKER ?= eqcheck

# the checker refuses a path through a link and inputs in its working folder
EQUIV_DIR = $(realpath build)/equiv/svr_lane
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
EQUIV_RTL = rtl/svr_pkg.sv $(filter-out rtl/svr_pkg.sv,$(wildcard rtl/svr_lane*.sv)) rtl/svr_clock_mux.sv rtl/svr_clock_gate.sv rtl/svr_sync.sv rtl/svr_reset_sync.sv

.PHONY: equiv-lane
equiv-lane: build/svr_lane/place/svr_lane.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(REFERENCE) ref --top svr_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) scripts/drop_scan_outputs.py svr_lane $< $(EQUIV_DIR)/in/net.v
	$(PYTHON) scripts/equiv_job.py svr_lane clk_sample $(EQUIV_DIR)/job.yaml $(EQUIV_LIBS)
	cd $(EQUIV_DIR) && timeout 1800 $(CHECKER) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m1 "Verdict" out/eq.log || tail -5 run.log; exit $$status
