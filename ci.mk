# continuous integration: function, the lane through placement with its equivalence, early sign-off
# of both levels, the floorplan targets of both placed levels, eco1's, eco2's and eco3's patched function and
# synthesis, eco3's revised netlists, eco3's new checks on the rtl without it,
# the metal revision's equivalence with release 1.2's rtl, the 1.2 GHz grade's synthesis and placement of
# both levels with their early sign-off and floorplan targets, and the derivative RF128's synthesis, placement,
# equivalence, early sign-off, floorplan targets, function and read-path tests
CI_OUT := build/ci

# Independent steps run side by side, CI_JOBS at a time, each at a fixed thread count: the layout tools and the
# equivalence checker at THREADS (4), the sign-off function runs at CI_SIGNOFF_JOBS, the read-path mutants at
# their own six. A step waits for the steps named after its colon: the patched copies of the sources, the placed
# lane, the synthesized top, eco1's synthesis and equivalence folder, the placed derivative and the derivative's
# patched testbench; the proofs of eco3's revised netlists wait for the synthesized tops that they revise
# (eco2's at 1.0 GHz, the derivative's). The steps start in this order, the ones that others wait for and the longest first.
CI_JOBS := 5
CI_SIGNOFF_JOBS := 4
CI_STEPS := ci-sources ci-lane ci-rf128:ci-sources,ci-lane ci-1g2:ci-sources ci-eco2:ci-sources \
	ci-rf128-function:ci-sources ci-function ci-eco1:ci-sources ci-early:ci-lane ci-rf128-early:ci-rf128 \
	ci-lane-function equiv-rf128:ci-rf128 ci-floorplan:ci-early equiv-lane:ci-lane equiv-eco1:ci-sources \
	equiv-revision:ci-early,equiv-eco1 equiv-eco2:ci-sources rf128-cases:ci-sources rf128-mutants:rf128-cases \
	rf128-testmode:ci-sources ci-eco3:ci-sources equiv-eco3:ci-sources eco3-on-base:ci-sources \
	equiv-eco3-revised:equiv-eco2,ci-rf128 \
	ci-model fourstate

.PHONY: ci ci-sources ci-model ci-function ci-lane-function ci-lane ci-early ci-floorplan ci-eco1 ci-eco2 ci-1g2 \
	ci-rf128 ci-rf128-early ci-rf128-function ci-eco3
ci:
	@$(PYTHON) scripts/ci_run.py --jobs $(CI_JOBS) --out $(CI_OUT) --make "$(MAKE) --no-print-directory" $(CI_STEPS)

# the patched copies that several steps read: eco1's, the 1.2 GHz grade's, eco2's, the derivative's and eco3's
ci-sources: eco1-src 1g2-src eco2-src rf128-src
	$(MAKE) --no-print-directory eco3-src

ci-model:
	$(PYTHON) -m pytest -q model/tests

ci-function:
	signoff run signoff/svr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/svr_top-function \
	  -j $(CI_SIGNOFF_JOBS)

# the lane's own bench, with the top's as its second, on the lane's RTL alone
ci-lane-function:
	signoff run signoff/svr_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/svr_lane-function \
	  -j $(CI_SIGNOFF_JOBS)

# the ECO's layout stage needs the routed top of release 1.0, which CI does not build
ci-eco1: eco1-src
	$(MAKE) --no-print-directory eco1-fourstate
	signoff run signoff/svr_top_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/svr_top_eco1-function \
	  -j $(CI_SIGNOFF_JOBS)

# eco2's patched function; its layout stage needs the routed tops, which CI does not build
ci-eco2: eco2-src
	$(MAKE) --no-print-directory eco2-fourstate
	signoff run signoff/svr_top_eco2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/svr_top_eco2-function \
	  -j $(CI_SIGNOFF_JOBS)

# eco3's patched function at the 1.0 GHz grade and in the derivative, and the four-state runs of all three
# copies; its layout stage needs the routed tops, which CI does not build
ci-eco3:
	$(MAKE) --no-print-directory eco3-fourstate
	signoff run signoff/svr_top_eco3.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/svr_top_eco3-function \
	  -j $(CI_SIGNOFF_JOBS)
	signoff run signoff/svr_top_rf128_eco3.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/svr_top_rf128_eco3-function -j $(CI_SIGNOFF_JOBS)

ci-lane: svr_lane-place
	LEVEL=svr_lane $(OPENROAD) -exit scripts/check_placed.tcl

ci-early: svr_lane-place svr_top-synth
	signoff run signoff/svr_lane.toml --early build/svr_lane/place/svr_lane.def --out $(CI_OUT)/svr_lane-early
	signoff run signoff/svr_top.toml --early build/svr_top/synth/svr_top.v --out $(CI_OUT)/svr_top-early

# the top is placed in a folder of its own against the lane's floorplan abstract, since its own placement
# waits for the routed lane's views
CI_LANE_ABSTRACT := build/ci/svr_lane
CI_TOP := build/ci/svr_top
ci-floorplan: svr_lane-place svr_top-synth
	$(PYTHON) scripts/check_floorplan.py svr_lane
	$(call lay_out,LANE_ABSTRACT=$(CI_LANE_ABSTRACT),flow/svr_lane/abstract.tcl,$(CI_OUT)/logs/lane_abstract.log)
	mkdir -p $(CI_TOP)/synth && cp $(TOP)/synth/svr_top.v $(CI_TOP)/synth/
	$(call lay_out,LANE_ABSTRACT=$(CI_LANE_ABSTRACT),flow/svr_top/floorplan.tcl,$(CI_OUT)/logs/top_floorplan.log)
	$(call lay_out,LANE_ABSTRACT=$(CI_LANE_ABSTRACT) LEVEL=svr_top PLACE_HOOKS=tools/top_place_hooks.tcl,flow/common/place.tcl,$(CI_OUT)/logs/top_place.log)
	$(PYTHON) scripts/check_floorplan.py svr_top $(CI_TOP)/place/svr_top.def $(CI_LANE_ABSTRACT)/svr_lane.lef

# the grade's top is placed against its lane's floorplan abstract, as above
CI_1G2_LANE_ABSTRACT := build/ci/1g2/svr_lane
ci-1g2: 1g2-src
	$(MAKE) --no-print-directory svr_lane_1g2-place svr_top_1g2-synth
	signoff run signoff/svr_lane_1g2.toml --early build/1g2/svr_lane/place/svr_lane.def --out $(CI_OUT)/svr_lane_1g2-early
	$(call lay_out,GRADE=1g2 LANE_ABSTRACT=$(CI_1G2_LANE_ABSTRACT),flow/svr_lane/abstract.tcl,$(CI_OUT)/logs/lane_1g2_abstract.log)
	mkdir -p build/ci/1g2/svr_top/synth && cp build/1g2/svr_top/synth/svr_top.v build/ci/1g2/svr_top/synth/
	$(call lay_out,GRADE=1g2 LANE_ABSTRACT=$(CI_1G2_LANE_ABSTRACT),flow/svr_top/floorplan.tcl,$(CI_OUT)/logs/top_1g2_floorplan.log)
	$(call lay_out,GRADE=1g2 LANE_ABSTRACT=$(CI_1G2_LANE_ABSTRACT) LEVEL=svr_top,flow/common/place.tcl,$(CI_OUT)/logs/top_1g2_place.log)
	signoff run signoff/svr_top_1g2.toml --early build/ci/1g2/svr_top/place/svr_top.def --out $(CI_OUT)/svr_top_1g2-early
	$(PYTHON) scripts/check_floorplan.py svr_lane build/1g2/svr_lane/place/svr_lane.def
	$(PYTHON) scripts/check_floorplan.py svr_top build/ci/1g2/svr_top/place/svr_top.def $(CI_1G2_LANE_ABSTRACT)/svr_lane.lef

# The derivative's top is synthesized in its own build and placed against an abstract of the 1.0 GHz lane's
# floorplan, in a folder of its own, and judged by its own plan. svr_top_rf128-synth would finish the 1.0 GHz
# lane to its views first, which CI does not build, so its synthesis is called directly.
CI_RF128_LANE_ABSTRACT := build/ci/rf128/svr_lane
CI_RF128_TOP := build/ci/rf128/svr_top
ci-rf128: rf128-src svr_lane-floorplan
	$(MAKE) --no-print-directory GRADE=rf128 svr_top-synth
	$(call lay_out,LANE_ABSTRACT=$(CI_RF128_LANE_ABSTRACT),flow/svr_lane/abstract.tcl,$(CI_OUT)/logs/lane_rf128_abstract.log)
	mkdir -p $(CI_RF128_TOP)/synth && cp build/rf128/svr_top/synth/svr_top.v $(CI_RF128_TOP)/synth/
	$(call lay_out,GRADE=rf128 LANE_ABSTRACT=$(CI_RF128_LANE_ABSTRACT),flow/svr_top/floorplan.tcl,$(CI_OUT)/logs/top_rf128_floorplan.log)
	$(call lay_out,GRADE=rf128 LANE_ABSTRACT=$(CI_RF128_LANE_ABSTRACT) LEVEL=svr_top PLACE_HOOKS=tools/top_place_hooks.tcl,flow/common/place.tcl,$(CI_OUT)/logs/top_rf128_place.log)
	GRADE=rf128 $(PYTHON) scripts/check_floorplan.py svr_top $(CI_RF128_TOP)/place/svr_top.def $(CI_RF128_LANE_ABSTRACT)/svr_lane.lef

ci-rf128-early:
	signoff run signoff/svr_top_rf128.toml --early $(CI_RF128_TOP)/place/svr_top.def --out $(CI_OUT)/svr_top_rf128-early

ci-rf128-function: rf128-src
	signoff run signoff/svr_top_rf128.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/svr_top_rf128-function \
	  -j $(CI_SIGNOFF_JOBS)
