# four-state simulations of svr_top, and of one lane for its clock gates, from an unknown start

SIMULATOR ?= poppy
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_TIMEOUT := 600

STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_CELLS := $(addprefix $(STDCELL_MODELS)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
# an ECO runs these on its patched copy of the rtl and the benches
RTL_SOURCE_DIR ?= rtl
TESTS_SOURCE_DIR ?= tests
# a derivative names the model of its own SRAM macro
SRAM_MODELS ?= tb/models/fakeregfile_64x64.sv
FOURSTATE_SOURCES := $(sort $(wildcard $(RTL_SOURCE_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_SOURCE_DIR)/*.sv))) \
	$(SRAM_MODELS) $(FOURSTATE_CELLS) $(TESTS_SOURCE_DIR)/fourstate/svr_fourstate_harness.sv

# registers start unknown; the kit's cell models run without their timing checks
FOURSTATE_OPTIONS := --timescale 1ns/1ps -nospecify --seed 1 --threads 2 --build-threads 2

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@status=0; \
	for bench in reset phase gate; do \
	  log=$(FOURSTATE_DIR)/$$bench.log; \
	  start=$$(date +%s); \
	  if timeout $(FOURSTATE_TIMEOUT) $(SIMULATOR) sim $(FOURSTATE_OPTIONS) $(FOURSTATE_SOURCES) \
	       $(TESTS_SOURCE_DIR)/fourstate/svr_fourstate_$${bench}_tb.sv --top svr_fourstate_$${bench}_tb > $$log 2>&1 \
	     && grep -qx 'fourstate PASS' $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    status=1; \
	    grep -m 10 -e ERROR -e error $$log; \
	  fi; \
	  echo "fourstate $$bench $$result ($$(( $$(date +%s) - start )) s, $$log)"; \
	done; \
	exit $$status

# dividers in phase, on the RTL and on the final netlists of both levels

DIVIDERS_DIR ?= build/dividers
DIVIDERS_TIMEOUT := 900
DIVIDERS_LANE_NETLIST ?= build/svr_lane/final/svr_lane.v
DIVIDERS_TOP_NETLIST ?= build/svr_top/final/svr_top.v
DIVIDERS_BENCH := $(TESTS_SOURCE_DIR)/fourstate/svr_fourstate_harness.sv $(TESTS_SOURCE_DIR)/dividers/svr_dividers_tb.sv
# a run without netlists takes rtl alone
DIVIDERS_VIEWS ?= rtl netlist
DIVIDERS_OPTIONS := --timescale 1ns/1ps -nospecify --seed 1 --threads 2 --build-threads 2
# the kit models its RVT cells only, and the netlists also use LVT and SLVT cells of the same function, so
# copies of the models under those names are made in the run's folder
DIVIDERS_MODELS := $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v) $(STDCELL_MODELS)/empty.v
DIVIDERS_RTL := $(filter-out $(DIVIDERS_BENCH),$(FOURSTATE_SOURCES)) $(DIVIDERS_BENCH)
DIVIDERS_GATES := $(DIVIDERS_LANE_NETLIST) $(DIVIDERS_TOP_NETLIST) $(SRAM_MODELS) \
	$(DIVIDERS_MODELS) $(DIVIDERS_DIR)/cells/*.v $(DIVIDERS_BENCH)

.PHONY: dividers
dividers:
	@mkdir -p $(DIVIDERS_DIR)/cells
	@status=0; \
	for view in $(DIVIDERS_VIEWS); do \
	  log=$(DIVIDERS_DIR)/$$view.log; \
	  start=$$(date +%s); \
	  rm -f $$log; \
	  if [ $$view = rtl ]; then \
	    timeout $(DIVIDERS_TIMEOUT) $(SIMULATOR) sim $(DIVIDERS_OPTIONS) $(DIVIDERS_RTL) --top svr_dividers_tb > $$log 2>&1; \
	  elif [ ! -s $(DIVIDERS_LANE_NETLIST) ] || [ ! -s $(DIVIDERS_TOP_NETLIST) ]; then \
	    echo "missing netlist: $(DIVIDERS_LANE_NETLIST) or $(DIVIDERS_TOP_NETLIST)" > $$log; \
	  else \
	    rm -f $(DIVIDERS_DIR)/cells/*.v; \
	    for model in $(DIVIDERS_MODELS); do \
	      for vt in L SL; do \
	        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(DIVIDERS_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	      done; \
	    done; \
	    timeout $(DIVIDERS_TIMEOUT) $(SIMULATOR) sim $(DIVIDERS_OPTIONS) -DNETLIST $(DIVIDERS_GATES) --top svr_dividers_tb > $$log 2>&1; \
	  fi; \
	  if [ $$? -eq 0 ] && grep -qx 'dividers PASS' $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    status=1; \
	    grep -m 10 -i -e error -e missing -e time-out $$log; \
	  fi; \
	  echo "dividers $$view $$result ($$(( $$(date +%s) - start )) s, $$log)"; \
	done; \
	exit $$status

# runs of the top's testbench, four-state from unknown registers; a netlist run adds BENCH_NETLIST

BENCH_TIMEOUT := 300
BENCH_OPTIONS := --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1
BENCH_SIMULATE = $(SIMULATOR) sim $(BENCH_OPTIONS)
BENCH_NETLIST := -DNETLIST

# $(call bench_run,FILES,PLUSARGS,LOG)
bench_run = timeout $(BENCH_TIMEOUT) $(BENCH_SIMULATE) $(1) --top svr_top_tb $(2) > $(3) 2>&1

# $(call netlist_cells,DIR): the copies of the kit's cell models under the LVT and SLVT names, as for the dividers
define netlist_cells
	@rm -rf $(1) && mkdir -p $(1) && \
	for model in $(DIVIDERS_MODELS); do \
	  for vt in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(1)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
endef

# $(call bench_random_start,SEED): registers and memories of svr_top start from a random state; its assertions are
# dropped, since a random start arms them before any reset
bench_random_start = --two-state=random:$(1) --two-state-module svr_top --two-state-no-assert
