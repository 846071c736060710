# eco2: STATUS.RESET_SEEN, a sticky record of the datapath resets that the fabric side sees, and metal
# revision 0x02 in ID. The patches apply to eco1's copy of the sources and to the 1.2 GHz grade's copy, which
# hold the same rtl and bench. The function comes first here, and the layout stage after it.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_1G2 := build/1g2/eco2
ECO2_1G2_SRC := $(ECO2_1G2)/src
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_RUNS := +test=resetseen

.PHONY: eco2-src eco2-synth 1g2-eco2-synth

eco2-src: $(ECO2)/design.json $(ECO2_1G2)/design.json
eco2-synth: $(ECO2)/synth/svr_top.v
1g2-eco2-synth: $(ECO2_1G2)/synth/svr_top.v

# $(call eco2_copy,SOURCE,COPY)
define eco2_copy
	rm -rf $(2)/rtl $(2)/tb $(2)/tests
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(1)/tests $(2)/
	for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(2) < $$patch || exit 1; done
endef

# patched copies of the rtl, the testbench and the simulation benches, and design descriptions that name
# them and add the new runs
$(ECO2_SRC)/inputs.sha256: $(ECO1)/design.json FORCE
	$(call hash_inputs,$(wildcard $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/models/*.sv $(ECO1_SRC)/tests/*/*.sv) \
	  $(ECO1)/design.json $(ECO2_PATCHES) scripts/eco2_design.py)
$(ECO2)/design.json: $(ECO2_SRC)/inputs.sha256
	$(call eco2_copy,$(ECO1_SRC),$(ECO2_SRC))
	$(PYTHON) scripts/eco2_design.py $(ECO1)/design.json $(ECO1_SRC) $(ECO2_SRC) $(foreach run,$(ECO2_RUNS),--run '$(run)') > $@

$(ECO2_1G2_SRC)/inputs.sha256: build/1g2/design.json FORCE
	$(call hash_inputs,$(wildcard build/1g2/src/rtl/*.sv build/1g2/src/tb/*.sv build/1g2/src/tb/models/*.sv build/1g2/src/tests/*/*.sv) \
	  build/1g2/design.json $(ECO2_PATCHES) scripts/eco2_design.py)
$(ECO2_1G2)/design.json: $(ECO2_1G2_SRC)/inputs.sha256
	$(call eco2_copy,build/1g2/src,$(ECO2_1G2_SRC))
	$(PYTHON) scripts/eco2_design.py build/1g2/design.json build/1g2/src $(ECO2_1G2_SRC) \
	  $(foreach run,$(ECO2_RUNS),--run '$(run) +period_ns=$(GRADE_1G2_BENCH_PERIOD)') > $@

# synthesis of the patched rtl, with the synthesis script and its settings copied beside it as for eco1
ECO2_SYNTH_COPIED := tools/synth.tcl flow/common/kit.tcl flow/svr_top/settings.tcl constraints/svr_top.func.sdc
$(ECO2)/synth/inputs.sha256: $(ECO2)/design.json FORCE
	$(call hash_inputs,$(wildcard $(ECO2_SRC)/rtl/*.sv) $(ECO2_SYNTH_COPIED) tools/eco.mk)
$(ECO2)/synth/svr_top.v: $(ECO2)/synth/inputs.sha256
	for file in $(ECO2_SYNTH_COPIED); do mkdir -p $(ECO2_SRC)/$$(dirname $$file) && cp $$file $(ECO2_SRC)/$$file; done
	$(call synthesize_copy,svr_top,$(ECO2_SRC),$(ECO2)/logs/synth.log)
	mkdir -p $(@D) && cp $(ECO2_SRC)/build/svr_top/synth/svr_top.v $(ECO2_SRC)/build/svr_top/synth/*.rpt $(ECO2_SRC)/build/svr_top/synth/registers.tsv $(@D)/

# The grade's settings take the rtl from build/1g2/src under the root and write to build/1g2, and synthesis
# reads them when GRADE is 1g2, as in the grade's own synthesis. The patched rtl is therefore copied to that
# place inside the copy as well.
ECO2_1G2_SYNTH_COPIED := tools/synth.tcl flow/common/kit.tcl flow/svr_top/settings.tcl flow/svr_top/grade_1g2.tcl \
	constraints/svr_top_1g2.func.sdc
ECO2_1G2_SYNTH_OUT := $(ECO2_1G2_SRC)/build/1g2/svr_top/synth
$(ECO2_1G2)/synth/inputs.sha256: $(ECO2_1G2)/design.json FORCE
	$(call hash_inputs,$(wildcard $(ECO2_1G2_SRC)/rtl/*.sv) $(ECO2_1G2_SYNTH_COPIED) tools/eco.mk)
$(ECO2_1G2)/synth/svr_top.v: private export GRADE := 1g2
$(ECO2_1G2)/synth/svr_top.v: $(ECO2_1G2)/synth/inputs.sha256
	for file in $(ECO2_1G2_SYNTH_COPIED); do mkdir -p $(ECO2_1G2_SRC)/$$(dirname $$file) && cp $$file $(ECO2_1G2_SRC)/$$file; done
	rm -rf $(ECO2_1G2_SRC)/build/1g2/src && mkdir -p $(ECO2_1G2_SRC)/build/1g2/src
	cp -r $(ECO2_1G2_SRC)/rtl $(ECO2_1G2_SRC)/build/1g2/src/
	$(call synthesize_copy,svr_top,$(ECO2_1G2_SRC),$(ECO2_1G2)/logs/synth.log)
	mkdir -p $(@D) && cp $(ECO2_1G2_SYNTH_OUT)/svr_top.v $(ECO2_1G2_SYNTH_OUT)/*.rpt $(ECO2_1G2_SYNTH_OUT)/registers.tsv $(@D)/

# The sign-off's equivalence check pairs registers by their names before it proves them, and the start of the
# 1.0 GHz grade carries release 1.0's synthesis, whose cell suffixes differ from those of a synthesis of the
# patched copy for 60 registers (u_framer.write_cycle[0]$_DFFE_PP_ against $_SDFFE_PP0P_). With those names the
# check's default draw paired u_regbank.power_floor[*] with u_tracker.config_floor[*], which hold the same values,
# and failed 20 registers that eco2 does not touch. The reference netlist of each eco2 sign-off is therefore the
# synthesized one with every register named as in the start; its logic is unchanged.
.PHONY: eco2-reference
eco2-reference: $(ECO2)/reference/svr_top.v $(ECO2_1G2)/reference/svr_top.v
$(ECO2)/reference/svr_top.v: $(ECO2)/synth/svr_top.v $(ECO1)/final/svr_top.v scripts/start_register_names.py
	mkdir -p $(@D)
	$(PYTHON) scripts/start_register_names.py $(ECO1)/final/svr_top.v $< $@ > $(@D)/names.txt
$(ECO2_1G2)/reference/svr_top.v: $(ECO2_1G2)/synth/svr_top.v build/1g2/svr_top/final/svr_top.v scripts/start_register_names.py
	mkdir -p $(@D)
	$(PYTHON) scripts/start_register_names.py build/1g2/svr_top/final/svr_top.v $< $@ > $(@D)/names.txt

# four-state reset and phase on the patched rtl, which both grades share
.PHONY: eco2-fourstate
eco2-fourstate: $(ECO2)/design.json
	$(MAKE) --no-print-directory fourstate RTL_SOURCE_DIR=$(ECO2_SRC)/rtl TESTS_SOURCE_DIR=$(ECO2_SRC)/tests \
	  FOURSTATE_DIR=$(ECO2)/fourstate

# The new runs of the patched bench on the rtl that eco2 patches, in each grade. Each must fail by the bench's
# own verdict, after running to its end, and be the only failing item, so that a run that could not start does
# not count as the expected failure.
ECO2_BASE := $(ECO2)/on-base
.PHONY: eco2-on-base
eco2-on-base: $(ECO2)/design.json $(ECO2_1G2)/design.json
	@mkdir -p $(ECO2_BASE)
	@$(PYTHON) scripts/eco2_design.py --bench-only --new-runs-only $(ECO1)/design.json $(ECO1_SRC) $(ECO2_SRC) \
	  $(foreach run,$(ECO2_RUNS),--run '$(run)') > $(ECO2_BASE)/1g0.json
	@$(PYTHON) scripts/eco2_design.py --bench-only --new-runs-only build/1g2/design.json build/1g2/src $(ECO2_1G2_SRC) \
	  $(foreach run,$(ECO2_RUNS),--run '$(run) +period_ns=$(GRADE_1G2_BENCH_PERIOD)') > $(ECO2_BASE)/1g2.json
	@sed 's|^design = .*|design = "$(ECO2_BASE)/1g0.json"|' signoff/svr_top_eco2.toml > $(ECO2_BASE)/1g0.toml
	@sed 's|^design = .*|design = "$(ECO2_BASE)/1g2.json"|' signoff/svr_top_1g2_eco2.toml > $(ECO2_BASE)/1g2.toml
	@status=0; \
	for grade in 1g0 1g2; do \
	  out=$(ECO2_BASE)/$$grade; \
	  rm -rf $$out; \
	  $(SIGNOFF) run $$out.toml --only design,bench --out $$out -j 4 > $$out.log 2>&1; \
	  failed=$$(grep -c '^ *fail ' $$out.log); \
	  for run in $(ECO2_RUNS); do \
	    name=$${run#+}; \
	    log=$$(ls $$out/bench/run.$$name*.log 2>/dev/null | head -1); \
	    if grep -q "^ *fail run/$$name\b" $$out.log && [ -n "$$log" ] && grep -qx "BENCH FAIL" $$log \
	       && grep -q "errors in test $${name#test=}" $$log; then \
	      echo "$$name on the rtl of $$grade without eco2: FAIL, as expected ($$(grep -c '^ERROR' $$log) errors)"; \
	    else \
	      echo "$$name on the rtl of $$grade without eco2 did not end in the bench's FAIL verdict, see $$out.log"; \
	      status=1; \
	    fi; \
	  done; \
	  if [ "$$failed" != "$(words $(ECO2_RUNS))" ]; then \
	    echo "$$failed failing items on the rtl of $$grade without eco2, expected only the new runs, see $$out.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

include eco/eco2/layout.mk

# sign-off of the two layouts with eco2
.PHONY: svr_top_eco2-signoff svr_top_1g2_eco2-signoff
svr_top_eco2-signoff: $(ECO2)/final/svr_top.gds $(ECO2)/design.json $(ECO2)/reference/svr_top.v
	$(SIGNOFF) run signoff/svr_top_eco2.toml $(SIGNOFF_OPTIONS)
svr_top_1g2_eco2-signoff: $(ECO2)/design.json
	$(MAKE) --no-print-directory 1g2-eco2-final
	$(MAKE) --no-print-directory $(ECO2_1G2)/reference/svr_top.v
	$(SIGNOFF) run signoff/svr_top_1g2_eco2.toml $(SIGNOFF_OPTIONS)

# The own checks read build/ through a folder of relative links in which eco2's top and its sign-off stand in
# place of the base top's, as for eco1, and write their results there.
ECO2_VIEW := $(ECO2)/view
ECO2_1G2_VIEW := $(ECO2_1G2)/view

# $(call eco2_view,VIEW,SIGNOFF_TOP,SIGNOFF_LANE,UP): UP climbs from the view's signoff folder to build/
define eco2_view
	rm -rf $(1)
	mkdir -p $(1)/svr_top $(1)/signoff
	ln -s ../../svr_lane $(1)/svr_lane
	ln -s ../../final $(1)/svr_top/final
	ln -s ../../../svr_top/place $(1)/svr_top/place
	ln -s ../../../svr_top/floorplan $(1)/svr_top/floorplan
	ln -s $(4)/signoff/$(2) $(1)/signoff/svr_top
	ln -s $(4)/signoff/$(3) $(1)/signoff/svr_lane
endef

.PHONY: eco2-view 1g2-eco2-view eco2-own-checks 1g2-eco2-own-checks eco2-dividers 1g2-eco2-dividers
eco2-view:
	$(call eco2_view,$(ECO2_VIEW),svr_top_eco2,svr_lane,../../..)
1g2-eco2-view:
	$(call eco2_view,$(ECO2_1G2_VIEW),svr_top_1g2_eco2,svr_lane_1g2,../../../..)

# the flat sessions always run again here, since their inputs lie behind the links
ECO2_CHECKS := CHECKS_BUILD=$(ECO2_VIEW) CHECKS=$(ECO2_VIEW)/checks
ECO2_HANDOFF := TOP=$(ECO2_VIEW)/svr_top LEVEL_DIR=$(ECO2) HANDOFF=$(ECO2)/handoff
eco2-own-checks: eco2-view
	@status=0; \
	rm -f $(ECO2_VIEW)/checks/flat/sessions.done; \
	for check in flat-timing clock-targets; do \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECKS) FLAT_INPUTS= || status=1; \
	done; \
	$(MAKE) --no-print-directory targets $(ECO2_CHECKS) LOOP_LOG=build/signoff/svr_top_eco2/bench/run.test=loop.log \
	  USED_SPARES=$(ECO2)/route/spares_used.csv || status=1; \
	$(MAKE) --no-print-directory scan-shift $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff-views liberty-check $(ECO2_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory eco2-dividers || status=1; \
	exit $$status

ECO2_1G2_CHECKS := GRADE=1g2 CHECKS_BUILD=$(ECO2_1G2_VIEW) CHECKS=$(ECO2_1G2_VIEW)/checks
ECO2_1G2_HANDOFF := TOP=$(ECO2_1G2_VIEW)/svr_top LEVEL_DIR=$(ECO2_1G2) HANDOFF=$(ECO2_1G2)/handoff
1g2-eco2-own-checks: 1g2-eco2-view
	@status=0; \
	rm -f $(ECO2_1G2_VIEW)/checks/flat/sessions.done; \
	for check in flat-timing clock-targets; do \
	  $(MAKE) --no-print-directory $$check $(ECO2_1G2_CHECKS) FLAT_INPUTS= || status=1; \
	done; \
	$(MAKE) --no-print-directory targets $(ECO2_1G2_CHECKS) \
	  LOOP_LOG=build/signoff/svr_top_1g2_eco2/bench/run.test=loop,period_ns=$(GRADE_1G2_BENCH_PERIOD).log \
	  USED_SPARES=$(ECO2_1G2)/route/spares_used.csv || status=1; \
	$(MAKE) --no-print-directory scan-shift $(ECO2_1G2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory GRADE=1g2 handoff-views $(ECO2_1G2_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory 1g2-liberty-check GRADE_1G2_HANDOFF=$(ECO2_1G2)/handoff \
	  GRADE_1G2_LIBERTY=$(ECO2_1G2_VIEW)/checks/liberty || status=1; \
	$(MAKE) --no-print-directory 1g2-eco2-dividers || status=1; \
	exit $$status

# dividers in phase on the patched rtl and on the routed netlists with eco2
eco2-dividers: $(ECO2)/design.json
	$(MAKE) --no-print-directory dividers RTL_SOURCE_DIR=$(ECO2_SRC)/rtl TESTS_SOURCE_DIR=$(ECO2_SRC)/tests \
	  DIVIDERS_DIR=$(ECO2_VIEW)/checks/dividers DIVIDERS_TOP_NETLIST=$(ECO2)/final/svr_top.v
1g2-eco2-dividers: $(ECO2_1G2)/design.json
	$(MAKE) --no-print-directory dividers RTL_SOURCE_DIR=$(ECO2_1G2_SRC)/rtl TESTS_SOURCE_DIR=$(ECO2_1G2_SRC)/tests \
	  DIVIDERS_DIR=$(ECO2_1G2_VIEW)/checks/dividers DIVIDERS_LANE_NETLIST=build/1g2/svr_lane/final/svr_lane.v \
	  DIVIDERS_TOP_NETLIST=$(ECO2_1G2)/final/svr_top.v

# hand-off views of the release: both grades with eco2, each with its own lane, and the derivative RF128 with the
# 1.0 GHz grade's lane
.PHONY: handoff
handoff: eco2-final 1g2-eco2-final svr_lane-views svr_lane_1g2-views eco2-view 1g2-eco2-view svr_top_rf128-final
	@$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF) HANDOFF=build/handoff/$(RELEASE)/1g0
	@$(MAKE) --no-print-directory GRADE=1g2 handoff-views $(ECO2_1G2_HANDOFF) HANDOFF=build/handoff/$(RELEASE)/1g2
	@$(MAKE) --no-print-directory GRADE=rf128 handoff-views HANDOFF=build/handoff/$(RELEASE)/rf128
