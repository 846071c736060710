# eco3: the block output enable. blk_valid and blk_start leave the framer's registers through an AND with
# block_output_enable, a clk_sample register that is low from the first sample edge at which the dividers are
# forced to the first at which they run again, so that the receiver takes 0 at every rise of blk_clk from the
# release to the first block whatever state the registers powered up in. The patches apply to the copies of
# eco2 at each grade and to the derivative RF128's copy, and a metal-only stage changes each routed top in
# spare cells. Three variants: 1g0 (the 1.0 GHz top with eco2), 1g2 (the 1.2 GHz top with eco2) and rf128 (the
# derivative's top).

ECO3_PATCHES := eco/eco3/rtl.patch eco/eco3/bench.patch
ECO3_VARIANTS := 1g0 1g2 rf128

# per variant: its folder, the copy it patches with that copy's description, the routed start, the grade that
# its layout stages read, the lane, its sign-off configuration and the synthesis settings copied beside the rtl
ECO3_DIR_1g0 := build/eco3
ECO3_BASE_SRC_1g0 := $(ECO2_SRC)
ECO3_BASE_DESIGN_1g0 := $(ECO2)/design.json
ECO3_START_1g0 := $(ECO2)/final
ECO3_GRADE_1g0 :=
ECO3_LANE_1g0 := build/svr_lane
ECO3_CONFIG_1g0 := svr_top_eco3
ECO3_SYNTH_COPIED_1g0 := tools/synth.tcl flow/common/kit.tcl flow/svr_top/settings.tcl constraints/svr_top.func.sdc
ECO3_SYNTH_OUT_1g0 := build/svr_top/synth

ECO3_DIR_1g2 := build/1g2/eco3
ECO3_BASE_SRC_1g2 := $(ECO2_1G2_SRC)
ECO3_BASE_DESIGN_1g2 := $(ECO2_1G2)/design.json
ECO3_START_1g2 := $(ECO2_1G2)/final
ECO3_GRADE_1g2 := 1g2
ECO3_LANE_1g2 := build/1g2/svr_lane
ECO3_CONFIG_1g2 := svr_top_1g2_eco3
ECO3_SYNTH_COPIED_1g2 := tools/synth.tcl flow/common/kit.tcl flow/svr_top/settings.tcl flow/svr_top/grade_1g2.tcl \
	constraints/svr_top_1g2.func.sdc
ECO3_SYNTH_OUT_1g2 := build/1g2/svr_top/synth

ECO3_DIR_rf128 := build/rf128/eco3
ECO3_BASE_SRC_rf128 := $(RF128_SRC)
ECO3_BASE_DESIGN_rf128 := $(RF128)/design.json
ECO3_START_rf128 := $(RF128)/svr_top/final
ECO3_GRADE_rf128 := rf128
ECO3_LANE_rf128 := build/svr_lane
ECO3_CONFIG_rf128 := svr_top_rf128_eco3
ECO3_SYNTH_COPIED_rf128 := tools/synth.tcl flow/common/kit.tcl flow/svr_top/settings.tcl flow/svr_top/grade_rf128.tcl \
	constraints/svr_top_rf128.func.sdc
ECO3_SYNTH_OUT_rf128 := build/rf128/svr_top/synth

ECO3_LAYOUT_SCRIPTS := eco/eco3/route.tcl eco/eco3/queries.tcl

# The sign-off's proof of the layout against a netlist of the patched RTL. Against the resynthesized top it
# passed at 1.2 GHz, and at 1.0 GHz and in RF128 it was still undecided at its time-out: that synthesis
# differs in structure throughout from the one under the layout. There the reference is the revised netlist,
# the start's own synthesized top with eco3's logic added, which the project's equivalence check proves equal
# to the patched RTL (equiv-eco3-1g0-revised, equiv-eco3-rf128-revised).
ECO3_REVISED_BASE_1g0 := $(ECO2)/synth/svr_top.v
ECO3_REVISED_BASE_1g2 := $(ECO2_1G2)/synth/svr_top.v
ECO3_REVISED_BASE_rf128 := $(RF128)/svr_top/synth/svr_top.v
ECO3_REFERENCE_SOURCE_1g0 := build/eco3/revised/svr_top.v
ECO3_REFERENCE_SOURCE_1g2 := build/1g2/eco3/synth/svr_top.v
ECO3_REFERENCE_SOURCE_rf128 := build/rf128/eco3/revised/svr_top.v

# $(call eco3_variant,VARIANT)
define eco3_variant
ECO3_SRC_$(1) := $$(ECO3_DIR_$(1))/src

.PHONY: eco3-$(1)-src eco3-$(1)-synth eco3-$(1)-final eco3-$(1)-signoff eco3-$(1)-fourstate
eco3-$(1)-src: $$(ECO3_DIR_$(1))/design.json
eco3-$(1)-synth: $$(ECO3_DIR_$(1))/synth/svr_top.v
eco3-$(1)-final: $$(ECO3_DIR_$(1))/final/svr_top.gds $$(ECO3_DIR_$(1))/final/svr_top_eco3_spares.png

# the patched copy of the rtl, the testbench and the simulation benches, and its description, which keeps the
# copy's runs
$$(ECO3_SRC_$(1))/inputs.sha256: $$(ECO3_BASE_DESIGN_$(1)) FORCE
	$$(call hash_inputs,$$(wildcard $$(ECO3_BASE_SRC_$(1))/rtl/*.sv $$(ECO3_BASE_SRC_$(1))/tb/*.sv \
	  $$(ECO3_BASE_SRC_$(1))/tb/models/*.sv $$(ECO3_BASE_SRC_$(1))/tests/*/*.sv) \
	  $$(ECO3_BASE_DESIGN_$(1)) $$(ECO3_PATCHES) scripts/eco2_design.py)
$$(ECO3_DIR_$(1))/design.json: $$(ECO3_SRC_$(1))/inputs.sha256
	rm -rf $$(ECO3_SRC_$(1))/rtl $$(ECO3_SRC_$(1))/tb $$(ECO3_SRC_$(1))/tests
	cp -r $$(ECO3_BASE_SRC_$(1))/rtl $$(ECO3_BASE_SRC_$(1))/tb $$(ECO3_BASE_SRC_$(1))/tests $$(ECO3_SRC_$(1))/
	for patch in $$(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $$(ECO3_SRC_$(1)) < $$$$patch || exit 1; done
	$$(PYTHON) scripts/eco2_design.py $$(ECO3_BASE_DESIGN_$(1)) $$(ECO3_BASE_SRC_$(1)) $$(ECO3_SRC_$(1)) > $$@

# synthesis of the patched rtl, with the synthesis script and its settings copied beside it; a grade's
# settings read the rtl from build/GRADE/src inside the copy
$$(ECO3_DIR_$(1))/synth/inputs.sha256: $$(ECO3_DIR_$(1))/design.json FORCE
	$$(call hash_inputs,$$(wildcard $$(ECO3_SRC_$(1))/rtl/*.sv) $$(ECO3_SYNTH_COPIED_$(1)) tools/eco.mk)
$$(ECO3_DIR_$(1))/synth/svr_top.v: private export GRADE := $$(ECO3_GRADE_$(1))
$$(ECO3_DIR_$(1))/synth/svr_top.v: $$(ECO3_DIR_$(1))/synth/inputs.sha256
	for file in $$(ECO3_SYNTH_COPIED_$(1)); do mkdir -p $$(ECO3_SRC_$(1))/$$$$(dirname $$$$file) && \
	  cp $$$$file $$(ECO3_SRC_$(1))/$$$$file; done
	$$(if $$(ECO3_GRADE_$(1)),rm -rf $$(ECO3_SRC_$(1))/build/$$(ECO3_GRADE_$(1))/src && \
	  mkdir -p $$(ECO3_SRC_$(1))/build/$$(ECO3_GRADE_$(1))/src && \
	  cp -r $$(ECO3_SRC_$(1))/rtl $$(ECO3_SRC_$(1))/build/$$(ECO3_GRADE_$(1))/src/)
	$$(call synthesize_copy,svr_top,$$(ECO3_SRC_$(1)),$$(ECO3_DIR_$(1))/logs/synth.log)
	mkdir -p $$(@D) && cp $$(ECO3_SRC_$(1))/$$(ECO3_SYNTH_OUT_$(1))/svr_top.v \
	  $$(ECO3_SRC_$(1))/$$(ECO3_SYNTH_OUT_$(1))/*.rpt $$(ECO3_SRC_$(1))/$$(ECO3_SYNTH_OUT_$(1))/registers.tsv $$(@D)/

# the revised netlist: the synthesized top of the start's RTL with eco3's logic added as a netlist change
$$(ECO3_DIR_$(1))/revised/svr_top.v: $$(ECO3_REVISED_BASE_$(1)) scripts/eco3_revised_netlist.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/eco3_revised_netlist.py $$< $$@

# the reference netlist of the sign-off, the resynthesized or the revised netlist (ECO3_REFERENCE_SOURCE), with
# every register named as in the start and the enable named as the spare flop that holds it, so that the proof
# pairs each register by its name
$$(ECO3_DIR_$(1))/reference/svr_top.v: $$(ECO3_REFERENCE_SOURCE_$(1)) $$(ECO3_START_$(1))/svr_top.v \
    $$(ECO3_DIR_$(1))/route/svr_top.odb scripts/start_register_names.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/start_register_names.py $$(ECO3_START_$(1))/svr_top.v $$< $$@ \
	  --spares $$(ECO3_DIR_$(1))/route/spares_used.csv > $$(@D)/names.txt

# four-state reset, phase and clock gates on the patched rtl
eco3-$(1)-fourstate: $$(ECO3_DIR_$(1))/design.json
	$$(MAKE) --no-print-directory fourstate RTL_SOURCE_DIR=$$(ECO3_SRC_$(1))/rtl TESTS_SOURCE_DIR=$$(ECO3_SRC_$(1))/tests \
	  FOURSTATE_DIR=$$(ECO3_DIR_$(1))/fourstate $$(if $$(filter rf128,$(1)),SRAM_MODELS=$$(RF128_MODEL))

# the layout stage on the routed start, in spare cells and metal alone
$$(ECO3_DIR_$(1))/route/inputs.sha256: $$(ECO3_START_$(1))/svr_top.odb FORCE
	$$(call hash_inputs,$$(ECO3_START_$(1))/svr_top.odb $$(ECO3_LANE_$(1))/views/svr_lane.lef \
	  $$(ECO3_LANE_$(1))/views/svr_lane_ss.lib $$(ECO3_LANE_$(1))/views/svr_lane_ff.lib $$(ECO3_LAYOUT_SCRIPTS) \
	  $$(TOP_BACKEND) $$(if $$(ECO3_GRADE_$(1)),flow/svr_top/grade_$$(ECO3_GRADE_$(1)).tcl))
$$(ECO3_DIR_$(1))/route/svr_top.odb: $$(ECO3_DIR_$(1))/route/inputs.sha256
	$$(call lay_out,GRADE=$$(ECO3_GRADE_$(1)) ECO3_START=$$(ECO3_START_$(1))/svr_top.odb ECO3_DIR=$$(ECO3_DIR_$(1)) \
	  $$(TOP_HOOKS),eco/eco3/route.tcl,$$(ECO3_DIR_$(1))/logs/route.log)

# extraction, the final database and the new paths' timing, and the GDS with the lanes' layout
$$(ECO3_DIR_$(1))/final/inputs.sha256: $$(ECO3_DIR_$(1))/route/svr_top.odb $$(ECO3_LANE_$(1))/final/svr_lane.gds FORCE
	$$(call hash_inputs,$$(ECO3_DIR_$(1))/route/svr_top.odb $$(ECO3_LANE_$(1))/final/svr_lane.gds eco/eco3/finish.tcl \
	  constraints/svr_top_eco3.func.sdc flow/common/stream.py $$(TOP_BACKEND) \
	  $$(if $$(ECO3_GRADE_$(1)),flow/svr_top/grade_$$(ECO3_GRADE_$(1)).tcl))
$$(ECO3_DIR_$(1))/final/svr_top.odb $$(ECO3_DIR_$(1))/final/svr_top.def $$(ECO3_DIR_$(1))/final/svr_top.v \
    $$(ECO3_DIR_$(1))/final/svr_top.gds &: $$(ECO3_DIR_$(1))/final/inputs.sha256
	$$(call lay_out,GRADE=$$(ECO3_GRADE_$(1)) ECO3_DIR=$$(ECO3_DIR_$(1)) $$(TOP_HOOKS),eco/eco3/finish.tcl,\
	  $$(ECO3_DIR_$(1))/logs/finish.log)
	$$(KLAYOUT_PYTHON) flow/common/stream.py --def $$(ECO3_DIR_$(1))/final/svr_top.def --top svr_top \
	  --tech $$(ASAP7)/KLayout/asap7.lyt \
	  --lef $$(ASAP7)/lef/asap7_tech_1x_201209.lef $$(foreach vt,R L SL,$$(ASAP7)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	    $$(ASAP7)/lef/$$(if $$(filter rf128,$(1)),fakeregfile_128x64,fakeregfile_64x64).lef \
	    $$(abspath $$(ECO3_LANE_$(1))/views/svr_lane.lef) \
	  --cells $$(foreach vt,R L SL,$$(ASAP7)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) \
	    $$(abspath $$(ECO3_LANE_$(1))/final/svr_lane.gds) \
	  --allow-empty $$(if $$(filter rf128,$(1)),fakeregfile_128x64,fakeregfile_64x64) \
	  --output $$(ECO3_DIR_$(1))/final/svr_top.gds > $$(ECO3_DIR_$(1))/logs/stream.log 2>&1 \
	  || { tail -5 $$(ECO3_DIR_$(1))/logs/stream.log; exit 1; }

# the used spares and the wires of the change
$$(ECO3_DIR_$(1))/final/svr_top_eco3_spares.png: $$(ECO3_DIR_$(1))/final/svr_top.def eco/eco3/image.tcl
	GRADE=$$(ECO3_GRADE_$(1)) ECO3_DIR=$$(ECO3_DIR_$(1)) QT_QPA_PLATFORM=offscreen RESOLUTION=0.02 IMAGE=$$@ \
	  $$(OPENROAD) -exit eco/eco3/image.tcl > $$(ECO3_DIR_$(1))/logs/image.log 2>&1

# sign-off of the layout with eco3
eco3-$(1)-signoff: $$(ECO3_DIR_$(1))/final/svr_top.gds $$(ECO3_DIR_$(1))/final/svr_top_eco3_spares.png \
    $$(ECO3_DIR_$(1))/design.json $$(ECO3_DIR_$(1))/reference/svr_top.v
	$$(SIGNOFF) run signoff/$$(ECO3_CONFIG_$(1)).toml $$(SIGNOFF_OPTIONS)
endef

$(foreach variant,$(ECO3_VARIANTS),$(eval $(call eco3_variant,$(variant))))

.PHONY: eco3-src eco3-final eco3-fourstate
eco3-src: $(foreach variant,$(ECO3_VARIANTS),eco3-$(variant)-src)
eco3-final: $(foreach variant,$(ECO3_VARIANTS),eco3-$(variant)-final)
eco3-fourstate: $(foreach variant,$(ECO3_VARIANTS),eco3-$(variant)-fourstate)

# The new checks on the rtl that eco3 patches, where they must fail: the four-state reset bench, and the
# testbench's run from a start of all ones, on eco2's copy of the 1.0 GHz grade with eco3's benches alone. The
# bench run must end in the bench's own verdict with the power-up check as its failure, so that a run that
# could not start does not count as the expected failure.
ECO3_BASE := $(ECO3_DIR_1g0)/on-base
ECO3_ON_BASE_RUN := +test=random +verilator+rand+reset+1
.PHONY: eco3-on-base
eco3-on-base: $(ECO3_DIR_1g0)/design.json
	@rm -rf $(ECO3_BASE) && mkdir -p $(ECO3_BASE)/src
	@cp -r $(ECO2_SRC)/rtl $(ECO3_BASE)/src/ && cp -r $(ECO3_SRC_1g0)/tb $(ECO3_SRC_1g0)/tests $(ECO3_BASE)/src/
	@status=0; \
	$(MAKE) --no-print-directory fourstate RTL_SOURCE_DIR=$(ECO3_BASE)/src/rtl TESTS_SOURCE_DIR=$(ECO3_BASE)/src/tests \
	  FOURSTATE_DIR=$(ECO3_BASE)/fourstate > $(ECO3_BASE)/fourstate.log 2>&1; \
	if grep -q "^fourstate reset FAIL" $(ECO3_BASE)/fourstate.log && \
	   grep -q "after blk_clk stopped low in the power-up reset" $(ECO3_BASE)/fourstate/reset.log && \
	   grep -q "^fourstate phase PASS" $(ECO3_BASE)/fourstate.log && grep -q "^fourstate gate PASS" $(ECO3_BASE)/fourstate.log; then \
	  echo "four-state reset on the rtl without eco3: FAIL, as expected: $$(grep -c 'after blk_clk stopped low' $(ECO3_BASE)/fourstate/reset.log) error lines"; \
	else \
	  echo "four-state reset on the rtl without eco3 did not fail on the power-up check alone, see $(ECO3_BASE)/fourstate.log"; \
	  status=1; \
	fi; \
	$(PYTHON) scripts/eco2_design.py --bench-only --new-runs-only $(ECO2)/design.json $(ECO2_SRC) $(ECO3_BASE)/src \
	  --run '$(ECO3_ON_BASE_RUN)' > $(ECO3_BASE)/design.json || status=1; \
	sed 's|^design = .*|design = "$(ECO3_BASE)/design.json"|' signoff/svr_top_eco2.toml > $(ECO3_BASE)/bench.toml; \
	$(SIGNOFF) run $(ECO3_BASE)/bench.toml --only design,bench --out $(ECO3_BASE)/bench -j 4 > $(ECO3_BASE)/bench.log 2>&1; \
	log=$$(ls $(ECO3_BASE)/bench/bench/run.test=random*.log 2>/dev/null | head -1); \
	if [ "$$(grep -c '^ *fail ' $(ECO3_BASE)/bench.log)" = 1 ] && grep -q '^ *fail run/test=random' $(ECO3_BASE)/bench.log \
	   && [ -n "$$log" ] && grep -qx "BENCH FAIL" $$log && grep -q "in the power-up reset or its release" $$log; then \
	  echo "the all-ones start on the rtl without eco3: FAIL, as expected: $$(grep -c '^ERROR' $$log) error lines"; \
	else \
	  echo "the all-ones start on the rtl without eco3 did not end in the bench's FAIL verdict, see $(ECO3_BASE)/bench.log"; \
	  status=1; \
	fi; \
	exit $$status

# The own checks read build/ through a folder of relative links in which eco3's top and its sign-off stand in
# place of the base top's, and write their results there
# $(call eco3_view,VIEW,SIGNOFF_TOP,SIGNOFF_LANE,LANE,PLACED)
define eco3_view
	rm -rf $(1)
	mkdir -p $(1)/svr_top $(1)/signoff
	ln -s $(abspath $(4)) $(1)/svr_lane
	ln -s ../../final $(1)/svr_top/final
	ln -s $(abspath $(5))/place $(1)/svr_top/place
	ln -s $(abspath $(5))/floorplan $(1)/svr_top/floorplan
	ln -s $(abspath build/signoff/$(2)) $(1)/signoff/svr_top
	ln -s $(abspath build/signoff/$(3)) $(1)/signoff/svr_lane
endef

ECO3_PLACED_1g0 := build/svr_top
ECO3_PLACED_1g2 := build/1g2/svr_top
ECO3_PLACED_rf128 := build/rf128/svr_top
ECO3_LANE_SIGNOFF_1g0 := svr_lane
ECO3_LANE_SIGNOFF_1g2 := svr_lane_1g2
ECO3_LANE_SIGNOFF_rf128 := svr_lane
# the spares that eco2 took into use on the start
ECO3_EARLIER_SPARES_1g0 := $(ECO2)/route/spares_used.csv
ECO3_EARLIER_SPARES_1g2 := $(ECO2_1G2)/route/spares_used.csv
ECO3_EARLIER_SPARES_rf128 :=
ECO3_LOOP_RUN_1g0 := run.test=loop.log
ECO3_LOOP_RUN_1g2 := run.test=loop,period_ns=$(GRADE_1G2_BENCH_PERIOD).log
ECO3_LOOP_RUN_rf128 := run.test=loop.log
# the Liberty comparison of each variant's views, as each grade and the derivative make it
ECO3_LIBERTY_CHECK_1g0 = liberty-check HANDOFF=$(ECO3_DIR_1g0)/handoff LIBERTY_EXTRA_SDC=constraints/svr_top_eco3.views.sdc
ECO3_LIBERTY_CHECK_1g2 = 1g2-liberty-check GRADE_1G2_HANDOFF=$(ECO3_DIR_1g2)/handoff \
	GRADE_1G2_LIBERTY=$(ECO3_DIR_1g2)/view/checks/liberty LIBERTY_EXTRA_SDC=constraints/svr_top_eco3.views.sdc
ECO3_LIBERTY_CHECK_rf128 = rf128-liberty-check RF128_HANDOFF=$(ECO3_DIR_rf128)/handoff \
	RF128_LIBERTY=$(ECO3_DIR_rf128)/view/checks/liberty LIBERTY_EXTRA_SDC=constraints/svr_top_eco3.views.sdc

# $(call eco3_checks,VARIANT)
define eco3_checks
ECO3_VIEW_$(1) := $$(ECO3_DIR_$(1))/view
ECO3_CHECK_VARIABLES_$(1) := GRADE=$$(ECO3_GRADE_$(1)) CHECKS_BUILD=$$(ECO3_DIR_$(1))/view \
	CHECKS=$$(ECO3_DIR_$(1))/view/checks FLAT_EXTRA_SDC=constraints/svr_top_eco3.func.sdc

.PHONY: eco3-$(1)-view eco3-$(1)-own-checks eco3-$(1)-dividers
eco3-$(1)-view:
	$$(call eco3_view,$$(ECO3_VIEW_$(1)),$$(ECO3_CONFIG_$(1)),$$(ECO3_LANE_SIGNOFF_$(1)),$$(ECO3_LANE_$(1)),$$(ECO3_PLACED_$(1)))

# flat timing with eco3's constraints, the clock and floorplan targets with the used spares, the scan shift
# through every chain with the new register on its chain, and the dividers on the patched rtl and the netlist;
# every check runs, and the goal fails if one of them does
eco3-$(1)-own-checks: eco3-$(1)-view
	@status=0; \
	rm -f $$(ECO3_VIEW_$(1))/checks/flat/sessions.done; \
	for check in flat-timing clock-targets; do \
	  $$(MAKE) --no-print-directory $$$$check $$(ECO3_CHECK_VARIABLES_$(1)) FLAT_INPUTS= || status=1; \
	done; \
	$$(MAKE) --no-print-directory targets $$(ECO3_CHECK_VARIABLES_$(1)) \
	  LOOP_LOG=build/signoff/$$(ECO3_CONFIG_$(1))/bench/$$(ECO3_LOOP_RUN_$(1)) \
	  USED_SPARES="$$(ECO3_EARLIER_SPARES_$(1)) $$(ECO3_DIR_$(1))/route/spares_used.csv" || status=1; \
	$$(MAKE) --no-print-directory scan-shift $$(ECO3_CHECK_VARIABLES_$(1)) || status=1; \
	$$(MAKE) --no-print-directory eco3-$(1)-liberty-check || status=1; \
	$$(MAKE) --no-print-directory eco3-$(1)-dividers || status=1; \
	exit $$$$status

# hand-off views of the top with eco3, with its constraints, and their Liberty against flat timing
ECO3_HANDOFF_$(1) := GRADE=$$(ECO3_GRADE_$(1)) TOP=$$(ECO3_VIEW_$(1))/svr_top LEVEL_DIR=$$(ECO3_DIR_$(1)) \
	HANDOFF_EXTRA_SDC=constraints/svr_top_eco3.views.sdc
.PHONY: eco3-$(1)-handoff-views eco3-$(1)-liberty-check
# the view's links must stand (eco3-VARIANT-view, which the own checks make first)
eco3-$(1)-handoff-views:
	$$(MAKE) --no-print-directory handoff-views $$(ECO3_HANDOFF_$(1)) HANDOFF=$$(or $$(ECO3_HANDOFF_DIR),$$(ECO3_DIR_$(1))/handoff)
eco3-$(1)-liberty-check: eco3-$(1)-handoff-views
	$$(MAKE) --no-print-directory $$(ECO3_LIBERTY_CHECK_$(1))

eco3-$(1)-dividers: $$(ECO3_DIR_$(1))/design.json
	$$(MAKE) --no-print-directory dividers RTL_SOURCE_DIR=$$(ECO3_SRC_$(1))/rtl TESTS_SOURCE_DIR=$$(ECO3_SRC_$(1))/tests \
	  DIVIDERS_DIR=$$(ECO3_VIEW_$(1))/checks/dividers DIVIDERS_TOP_NETLIST=$$(ECO3_DIR_$(1))/final/svr_top.v \
	  DIVIDERS_LANE_NETLIST=$$(ECO3_LANE_$(1))/final/svr_lane.v $$(if $$(filter rf128,$(1)),SRAM_MODELS=$$(RF128_MODEL))
endef

$(foreach variant,$(ECO3_VARIANTS),$(eval $(call eco3_checks,$(variant))))

# hand-off views of the three tops with eco3, each with its own lane, into build/handoff/eco3/VARIANT
.PHONY: eco3-handoff
eco3-handoff: svr_lane-views svr_lane_1g2-views $(foreach variant,$(ECO3_VARIANTS),$(ECO3_DIR_$(variant))/final/svr_top.gds)
	@$(foreach variant,$(ECO3_VARIANTS),$(MAKE) --no-print-directory eco3-$(variant)-view > /dev/null && \
	  $(MAKE) --no-print-directory eco3-$(variant)-handoff-views ECO3_HANDOFF_DIR=build/handoff/eco3/$(variant) &&) true
