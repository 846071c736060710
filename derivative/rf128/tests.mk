# tests of the derivative RF128's read path: directed cases in a copy of its testbench, the four-state and dividers
# simulations on its copy of the rtl, and mutants of the read path. The cases are new runs of the copy, so the
# testbench that sign-off runs keeps its twelve runs and differs from eco2's only in the expected ID.

RF128_CASES := $(RF128)/cases
RF128_CASES_PATCH := derivative/rf128/cases.patch
RF128_CASE_TESTS := readrealign readreset readbothresets
RF128_CASES_BENCH = $(addprefix $(RF128_CASES)/tb/,svr_tb_pkg.sv svr_ahb_master.sv svr_top_tb.sv)
RF128_RTL = $(sort $(wildcard $(RF128_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RF128_SRC)/rtl/*.sv)))

# a gate netlist of the top, such as build/rf128/svr_top/final/svr_top.v, runs with the lane's netlist
RF128_CASES_NETLIST ?=
RF128_CASES_LANE_NETLIST ?= build/svr_lane/final/svr_lane.v
RF128_CASES_RTL = $(RF128_RTL) $(RF128_MODEL) $(FOURSTATE_CELLS) $(RF128_CASES_BENCH)
RF128_CASES_GATES = $(BENCH_NETLIST) $(RF128_CASES_LANE_NETLIST) $(RF128_CASES_NETLIST) $(RF128_MODEL) $(DIVIDERS_MODELS) \
	$(RF128_CASES)/cells/*.v $(RF128_SRC)/rtl/svr_pkg.sv $(RF128_CASES_BENCH)

.PHONY: rf128-cases rf128-fourstate rf128-dividers rf128-mutants

# patched copy of the derivative's testbench
$(RF128_CASES)/inputs.sha256: $(RF128)/design.json FORCE
	$(call hash_inputs,$(wildcard $(RF128_SRC)/tb/*.sv) $(RF128_CASES_PATCH) derivative/rf128/tests.mk)
$(RF128_CASES)/tb/svr_top_tb.sv: $(RF128_CASES)/inputs.sha256
	rm -rf $(RF128_CASES)/tb $(RF128_CASES)/patched
	mkdir -p $(RF128_CASES)/patched
	cp -r $(RF128_SRC)/tb $(RF128_CASES)/patched/
	patch -p1 --no-backup-if-mismatch -d $(RF128_CASES)/patched < $(RF128_CASES_PATCH)
	mv $(RF128_CASES)/patched/tb $(RF128_CASES)/tb
	rmdir $(RF128_CASES)/patched

# every case on the rtl and, with RF128_CASES_NETLIST, on that netlist, side by side; a run passes on the bench's
# own verdict
rf128-cases: $(RF128_CASES)/tb/svr_top_tb.sv
	@views="rtl $(if $(RF128_CASES_NETLIST),netlist)"; \
	for view in $$views; do rm -rf $(RF128_CASES)/$$view; mkdir -p $(RF128_CASES)/$$view; done
	$(if $(RF128_CASES_NETLIST),$(call netlist_cells,$(RF128_CASES)/cells))
	@status=0; \
	for test in $(RF128_CASE_TESTS); do \
	  ( start=$$(date +%s); \
	    $(call bench_run,$(RF128_CASES_RTL),+test=$$test,$(RF128_CASES)/rtl/$$test.log); \
	    echo $$? $$(( $$(date +%s) - start )) > $(RF128_CASES)/rtl/$$test.status ) & \
	  if [ -n "$(RF128_CASES_NETLIST)" ]; then \
	    ( start=$$(date +%s); log=$(RF128_CASES)/netlist/$$test.log; \
	      if [ -s $(RF128_CASES_NETLIST) ] && [ -s $(RF128_CASES_LANE_NETLIST) ]; then \
	        $(call bench_run,$(RF128_CASES_GATES),+test=$$test,$$log); \
	      else \
	        echo "missing netlist: $(RF128_CASES_NETLIST) or $(RF128_CASES_LANE_NETLIST)" > $$log; false; \
	      fi; \
	      echo $$? $$(( $$(date +%s) - start )) > $(RF128_CASES)/netlist/$$test.status ) & \
	  fi; \
	done; \
	wait; \
	for view in rtl $(if $(RF128_CASES_NETLIST),netlist); do \
	  for test in $(RF128_CASE_TESTS); do \
	    log=$(RF128_CASES)/$$view/$$test.log; \
	    read code seconds < $(RF128_CASES)/$$view/$$test.status; \
	    if [ "$$code" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      result=PASS; \
	    else \
	      result=FAIL; status=1; \
	      grep -m 5 -i -e error -e missing $$log; \
	    fi; \
	    echo "rf128-cases $$test $$view $$result ($$seconds s, $$log)"; \
	  done; \
	done; \
	exit $$status

# four-state reset, phase and gate simulations, and the dividers in phase, on the derivative's rtl and with
# RF128_DIVIDERS_NETLIST on its netlists
RF128_SIM := RTL_SOURCE_DIR=$(RF128_SRC)/rtl TESTS_SOURCE_DIR=$(RF128_SRC)/tests SRAM_MODELS=$(RF128_MODEL)
RF128_DIVIDERS_NETLIST ?= $(RF128_CASES_NETLIST)

rf128-fourstate: $(RF128)/design.json
	$(MAKE) --no-print-directory fourstate $(RF128_SIM) FOURSTATE_DIR=$(RF128)/fourstate

rf128-dividers: $(RF128)/design.json
	$(if $(RF128_DIVIDERS_NETLIST),,@echo "dividers netlist: not run, no netlist given (RF128_DIVIDERS_NETLIST)")
	$(MAKE) --no-print-directory dividers $(RF128_SIM) DIVIDERS_DIR=$(RF128)/dividers \
	  DIVIDERS_VIEWS="rtl $(if $(RF128_DIVIDERS_NETLIST),netlist)" DIVIDERS_TOP_NETLIST=$(RF128_DIVIDERS_NETLIST) \
	  DIVIDERS_LANE_NETLIST=$(RF128_CASES_LANE_NETLIST)

# mutants of the read path and the 128-deep write side, each against the locked runs and the cases, six runs at
# a time; RF128_MUTANT_RUNS narrows the locked runs to a comma-separated list
RF128_MUTANT_RUNS ?=
rf128-mutants: $(RF128_CASES)/tb/svr_top_tb.sv
	$(PYTHON) scripts/rf128_mutants.py $(RF128)/design.json $(RF128_CASES)/tb --simulator "$(BENCH_SIMULATE)" \
	  $(addprefix --library ,$(RF128_MODEL) $(FOURSTATE_CELLS)) $(addprefix --case ,$(RF128_CASE_TESTS)) \
	  --runs "$(RF128_MUTANT_RUNS)" --timeout $(BENCH_TIMEOUT) --jobs 6 --out $(RF128)/mutants

# the locked testbench's test-mode run on the rtl from random starts, as sign-off's gate simulation starts its
# netlists; before the framer read the reader's row directly in test mode, the first beats after the reset carried
# the staging register and read data of no read, which only a random start shows
RF128_TESTMODE_SEEDS := 1 2 3
.PHONY: rf128-testmode
rf128-testmode: $(RF128)/design.json
	@mkdir -p $(RF128)/testmode
	@status=0; \
	for seed in $(RF128_TESTMODE_SEEDS); do \
	  log=$(RF128)/testmode/seed$$seed.log; \
	  $(call bench_run,$(RF128_MODEL) $(FOURSTATE_CELLS) $(call bench_random_start,$$seed) \
	    $$($(PYTHON) scripts/bench_run.py $(RF128)/design.json testmode | grep -v -e '^--top$$' -e '^svr_top_tb$$'),,$$log); \
	  if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e ERROR $$log; then \
	    echo "rf128-testmode seed $$seed PASS"; \
	  else \
	    echo "rf128-testmode seed $$seed FAIL ($$log)"; grep -m 3 'test mode' $$log; status=1; \
	  fi; \
	done; \
	exit $$status
