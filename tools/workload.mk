# the lane's workload as a VCD of the bench, by which the layout stages price power (scope svr_lane_tb/dut)

LANE_DESIGN = $(if $(LANE_GRADE),build/$(LANE_GRADE)/svr_lane.json,designs/svr_lane.json)
WORKLOAD_CELLS := $(addprefix $(STDCELL_MODELS)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
WORKLOAD_OPTIONS := --timescale 1ns/1ps -nospecify --seed 1 --threads 2 --build-threads 2
LANE_WORKLOAD := $(LANE)/workload/svr_lane.vcd

$(LANE)/workload/inputs.sha256: FORCE
	$(call hash_inputs,$(LANE_DESIGN) $(shell $(PYTHON) scripts/bench_run.py $(LANE_DESIGN) workload | grep '\.sv$$') \
	  scripts/bench_run.py tools/sim.mk)
$(LANE_WORKLOAD): $(LANE)/workload/inputs.sha256
	$(SIMULATOR) sim $(WORKLOAD_OPTIONS) $(WORKLOAD_CELLS) $$($(PYTHON) scripts/bench_run.py $(LANE_DESIGN) workload) \
	  -vcd $@.new > $(LANE)/workload/sim.log 2>&1 && grep -qx 'BENCH PASS' $(LANE)/workload/sim.log \
	  || { tail -5 $(LANE)/workload/sim.log; rm -f $@.new; exit 1; }
	mv $@.new $@
