# four-state simulations of svr_top from an unknown start

SIMULATOR ?= poppy
FOURSTATE_DIR := build/fourstate
FOURSTATE_TIMEOUT := 600

STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_CELLS := $(addprefix $(STDCELL_MODELS)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
FOURSTATE_SOURCES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	tb/models/fakeregfile_64x64.sv $(FOURSTATE_CELLS) tests/fourstate/svr_fourstate_harness.sv

# registers start unknown; the kit's cell models run without their timing checks
FOURSTATE_OPTIONS := --timescale 1ns/1ps -nospecify --seed 1 --threads 2 --build-threads 2

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@status=0; \
	for bench in reset phase; do \
	  log=$(FOURSTATE_DIR)/$$bench.log; \
	  start=$$(date +%s); \
	  if timeout $(FOURSTATE_TIMEOUT) $(SIMULATOR) sim $(FOURSTATE_OPTIONS) $(FOURSTATE_SOURCES) \
	       tests/fourstate/svr_fourstate_$${bench}_tb.sv --top svr_fourstate_$${bench}_tb > $$log 2>&1 \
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
