# eco1: a complete datapath reset for a pulse of any length, as a functional ECO on the routed top
# of release 1.0. The patches apply to a copy of the sources, so the frozen rtl and bench still build
# release 1.0.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_COPIED := $(RTL) $(wildcard tb/*.sv tb/models/*.sv tests/dividers/*.sv tests/fourstate/*.sv)

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1)/design.json
eco1-synth: $(ECO1)/synth/svr_top.v

# patched copy of the rtl, the testbench and the simulation benches, and a design description
# that names it
$(ECO1)/src/inputs.sha256: FORCE
	$(call hash_inputs,$(ECO1_COPIED) $(ECO1_PATCHES) design.json scripts/eco_design.py)
$(ECO1)/design.json: $(ECO1)/src/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb $(ECO1_SRC)/
	cp -r tests/dividers tests/fourstate $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO1_SRC) > $@

# synthesis of the patched rtl, the netlist that equivalence compares the ECO with. The synthesis script
# and the settings it reads are copied beside the patched rtl unchanged, since the script takes its
# sources from its own tree.
ECO1_SYNTH_COPIED := tools/synth.tcl flow/common/kit.tcl $(TOP_SETTINGS)
$(ECO1)/synth/inputs.sha256: $(ECO1)/design.json FORCE
	$(call hash_inputs,$(wildcard $(ECO1_SRC)/rtl/*.sv) $(ECO1_SYNTH_COPIED) tools/eco.mk)
$(ECO1)/synth/svr_top.v: $(ECO1)/synth/inputs.sha256
	for file in $(ECO1_SYNTH_COPIED); do mkdir -p $(ECO1_SRC)/$$(dirname $$file) && cp $$file $(ECO1_SRC)/$$file; done
	$(call synthesize_copy,svr_top,$(ECO1_SRC),$(ECO1)/logs/synth.log)
	mkdir -p $(@D) && cp $(ECO1_SRC)/build/svr_top/synth/svr_top.v $(ECO1_SRC)/build/svr_top/synth/*.rpt $(ECO1_SRC)/build/svr_top/synth/registers.tsv $(@D)/

# simulations of the patched copy: four-state reset and phase, and the dividers in phase on the
# patched rtl and on the ECO netlist
ECO1_SIM := RTL_SOURCE_DIR=$(ECO1_SRC)/rtl TESTS_SOURCE_DIR=$(ECO1_SRC)/tests
.PHONY: eco1-fourstate eco1-dividers
eco1-fourstate: $(ECO1)/design.json
	$(MAKE) --no-print-directory fourstate $(ECO1_SIM) FOURSTATE_DIR=$(ECO1)/fourstate
eco1-dividers: $(ECO1)/design.json
	$(MAKE) --no-print-directory dividers $(ECO1_SIM) DIVIDERS_DIR=$(ECO1)/dividers DIVIDERS_TOP_NETLIST=$(ECO1)/final/svr_top.v

# the ECO stage on the routed top of release 1.0: the new cells, legalized with every start cell
# locked, routed where pins changed, then repaired, filled and extracted
ECO1_START := $(TOP)/final/svr_top.odb
ECO1_LAYOUT := $(TOP_BACKEND) flow/svr_top/reports.tcl
.PHONY: eco1-route eco1-final eco1
eco1-route: $(ECO1)/route/svr_top.odb
eco1-final: $(ECO1)/final/svr_top.gds $(ECO1)/final/svr_top.png
eco1: eco1-final

$(ECO1)/route/inputs.sha256: $(ECO1_START) FORCE
	$(call hash_inputs,$(ECO1_START) $(LANE_VIEWS) eco/eco1/route.tcl $(ECO1_LAYOUT))
$(ECO1)/route/svr_top.odb: $(ECO1)/route/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),eco/eco1/route.tcl,$(ECO1)/logs/route.log)

$(ECO1)/final/inputs.sha256: $(ECO1)/route/svr_top.odb $(LANE)/final/svr_lane.gds FORCE
	$(call hash_inputs,$(ECO1)/route/svr_top.odb $(LANE)/final/svr_lane.gds eco/eco1/finish.tcl flow/common/stream.py $(ECO1_LAYOUT))
$(ECO1)/final/svr_top.odb $(ECO1)/final/svr_top.def $(ECO1)/final/svr_top.gds &: $(ECO1)/final/inputs.sha256
	$(call lay_out,$(TOP_HOOKS),eco/eco1/finish.tcl,$(ECO1)/logs/finish.log)
	$(KLAYOUT_PYTHON) flow/common/stream.py --def $(ECO1)/final/svr_top.def --top svr_top \
	  --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(ASAP7)/lef/fakeregfile_64x64.lef $(abspath $(LANE)/views/svr_lane.lef) \
	  --cells $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(LANE)/final/svr_lane.gds) \
	  --allow-empty fakeregfile_64x64 \
	  --output $(ECO1)/final/svr_top.gds > $(ECO1)/logs/stream.log 2>&1 || { tail -5 $(ECO1)/logs/stream.log; exit 1; }

# the whole die, and the sequencer's corner with the new cells highlighted
$(ECO1)/final/svr_top.png: $(ECO1)/final/inputs.sha256 eco/eco1/image.tcl
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.25 IMAGE=$@ $(OPENROAD) -exit eco/eco1/image.tcl > $(ECO1)/logs/image.log 2>&1
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.03 AREA="10 50 50 72" IMAGE=$(ECO1)/final/svr_top_eco1_cells.png \
	  $(OPENROAD) -exit eco/eco1/image.tcl > $(ECO1)/logs/image_cells.log 2>&1

# sign-off of the ECO layout
.PHONY: svr_top_eco1-signoff
svr_top_eco1-signoff: $(ECO1)/final/svr_top.gds $(ECO1)/design.json $(ECO1)/synth/svr_top.v
	$(SIGNOFF) run signoff/svr_top_eco1.toml $(SIGNOFF_OPTIONS)

# The own checks read build/ through a folder of relative links in which the ECO's top and its sign-off
# stand in place of release 1.0's, and write their results there.
ECO1_VIEW := $(ECO1)/view
ECO1_CHECKS := CHECKS_BUILD=$(ECO1_VIEW) CHECKS=$(ECO1_VIEW)/checks
.PHONY: eco1-view eco1-own-checks
eco1-view:
	rm -rf $(ECO1_VIEW)
	mkdir -p $(ECO1_VIEW)/svr_top $(ECO1_VIEW)/signoff
	ln -s ../../svr_lane $(ECO1_VIEW)/svr_lane
	ln -s ../../final $(ECO1_VIEW)/svr_top/final
	ln -s ../../../svr_top/place $(ECO1_VIEW)/svr_top/place
	ln -s ../../../svr_top/floorplan $(ECO1_VIEW)/svr_top/floorplan
	ln -s ../../../signoff/svr_top_eco1 $(ECO1_VIEW)/signoff/svr_top
	ln -s ../../../signoff/svr_lane $(ECO1_VIEW)/signoff/svr_lane

# the flat sessions always run again here, since their inputs lie behind the links
eco1-own-checks: eco1-view
	@status=0; \
	rm -f $(ECO1_VIEW)/checks/flat/sessions.done; \
	for check in flat-timing clock-targets; do \
	  $(MAKE) --no-print-directory $$check $(ECO1_CHECKS) FLAT_INPUTS= || status=1; \
	done; \
	$(MAKE) --no-print-directory targets $(ECO1_CHECKS) LOOP_LOG=build/signoff/svr_top_eco1/bench/run.test=loop.log || status=1; \
	$(MAKE) --no-print-directory scan-shift $(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff-views liberty-check $(ECO1_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory eco1-dividers || status=1; \
	exit $$status

# the top's views for the Liberty comparison, beside the ECO's layout; the release's views are written from eco2
ECO1_HANDOFF := TOP=$(ECO1_VIEW)/svr_top LEVEL_DIR=$(ECO1) HANDOFF=$(ECO1)/handoff

# the patched shortreset run and dividers simulation on the rtl of release 1.0, which both must fail: the
# shortreset run as the only failing bench item, and the dividers bench by its own verdict after running to its
# end, so that a run that could not start does not count as the expected failure
ECO1_OLD := $(ECO1)/release-1.0
.PHONY: eco1-on-release-1.0
eco1-on-release-1.0: $(ECO1)/design.json
	@mkdir -p $(ECO1_OLD)
	@$(PYTHON) scripts/eco_design.py --bench-only design.json $(ECO1_SRC) > $(ECO1_OLD)/design.json
	@sed 's|^design = .*|design = "$(ECO1_OLD)/design.json"|' signoff/svr_top_eco1.toml > $(ECO1_OLD)/svr_top_eco1.toml
	@status=0; \
	$(SIGNOFF) run $(ECO1_OLD)/svr_top_eco1.toml --only design,bench --out $(ECO1_OLD)/bench > $(ECO1_OLD)/bench.log 2>&1; \
	if grep -q "fail run.test=shortreset" $(ECO1_OLD)/bench.log && [ "$$(grep -c '^ *fail ' $(ECO1_OLD)/bench.log)" = 1 ]; then \
	  echo "shortreset on release 1.0: FAIL, as expected"; \
	else \
	  echo "shortreset on release 1.0 did not fail as the only bench item, see $(ECO1_OLD)/bench.log"; status=1; \
	fi; \
	$(MAKE) --no-print-directory dividers RTL_SOURCE_DIR=rtl TESTS_SOURCE_DIR=$(ECO1_SRC)/tests \
	  DIVIDERS_DIR=$(ECO1_OLD)/dividers DIVIDERS_TOP_NETLIST=$(TOP)/final/svr_top.v > $(ECO1_OLD)/dividers.log 2>&1; \
	if grep -q "dividers rtl FAIL" $(ECO1_OLD)/dividers.log && grep -qx "dividers FAIL" $(ECO1_OLD)/dividers/rtl.log; then \
	  echo "dividers on release 1.0: FAIL, as expected"; \
	else \
	  echo "dividers on release 1.0 did not end in the bench's FAIL verdict, see $(ECO1_OLD)/dividers.log"; status=1; \
	fi; \
	exit $$status
