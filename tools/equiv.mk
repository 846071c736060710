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
	$(PYTHON) tools/equiv_job.py svr_lane clk_sample $(EQUIV_DIR)/job.yaml $(EQUIV_LIBS)
	cd $(EQUIV_DIR) && timeout 1800 $(CHECKER) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m1 "Verdict" out/eq.log || tail -5 run.log; exit $$status

# equivalence of the eco1 top netlist with the patched RTL, lanes and SRAMs compared at their pins

EQUIV_ECO1_DIR = $(realpath build)/equiv/svr_top_eco1
EQUIV_ECO1_NETLIST ?= build/eco1/synth/svr_top.v
EQUIV_ECO1_STAGES = build/eco1/src/build/svr_top/synth/stages
EQUIV_ECO1_RTL = build/eco1/src/rtl/svr_pkg.sv $(filter-out %/svr_pkg.sv,$(sort $(wildcard build/eco1/src/rtl/*.sv)))
EQUIV_ECO1_LIBS = $(EQUIV_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQUIV_ECO1_CLOCKS = clk_sample,clk_fabric,clk_scan

# The stages of the synthesis run guide the search. Without them the tracker's coefficient registers
# were still undecided after 13 minutes. The checker believes nothing in them, so a changed netlist still
# fails. scan_out stays on both sides because the netlist has no chains yet and ties the top's own chain
# outputs low, as the RTL does.
.PHONY: equiv-eco1
equiv-eco1: build/eco1/synth/svr_top.v $(EQUIV_ECO1_NETLIST)
	@rm -rf $(EQUIV_ECO1_DIR) && mkdir -p $(EQUIV_ECO1_DIR)/in $(EQUIV_ECO1_DIR)/out
	$(REFERENCE) ref --top svr_top $(addprefix --lib ,$(EQUIV_ECO1_LIBS)) --blackbox svr_lane --threads 4 \
	  -o $(EQUIV_ECO1_DIR)/in/ref.v --findings $(EQUIV_ECO1_DIR)/in/findings.txt $(EQUIV_ECO1_RTL) \
	  > $(EQUIV_ECO1_DIR)/ref.log 2>&1 || { tail -5 $(EQUIV_ECO1_DIR)/ref.log; exit 1; }
	cp $(EQUIV_ECO1_NETLIST) $(EQUIV_ECO1_DIR)/in/net.v
	cp -r $(EQUIV_ECO1_STAGES) $(EQUIV_ECO1_DIR)/in/stages
	$(PYTHON) tools/equiv_job.py --hints in/stages --budget 600 svr_top $(EQUIV_ECO1_CLOCKS) \
	  $(EQUIV_ECO1_DIR)/job.yaml $(EQUIV_ECO1_LIBS)
	cd $(EQUIV_ECO1_DIR) && timeout 720 $(CHECKER) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m1 "Verdict" out/eq.log || tail -5 run.log; \
	  if [ $$status -eq 0 ]; then echo "equiv-eco1: pass"; else echo "equiv-eco1: fail (exit $$status)"; fi; \
	  exit $$status

# equivalence of a synthesized top with the RTL of a copy, lanes and SRAMs compared at their pins, as for eco1

# $(call equiv_top,NAME,COPY,NETLIST,STAGES[,LIBS]); LIBS default to eco1's, with the 64x64 SRAM
define equiv_top
	@rm -rf $(realpath build)/equiv/$(1) && mkdir -p $(realpath build)/equiv/$(1)/in $(realpath build)/equiv/$(1)/out
	$(REFERENCE) ref --top svr_top $(addprefix --lib ,$(or $(5),$(EQUIV_ECO1_LIBS))) --blackbox svr_lane --threads 4 \
	  -o $(realpath build)/equiv/$(1)/in/ref.v --findings $(realpath build)/equiv/$(1)/in/findings.txt \
	  $(2)/rtl/svr_pkg.sv $(filter-out %/svr_pkg.sv,$(sort $(wildcard $(2)/rtl/*.sv))) \
	  > $(realpath build)/equiv/$(1)/ref.log 2>&1 || { tail -5 $(realpath build)/equiv/$(1)/ref.log; exit 1; }
	cp $(3) $(realpath build)/equiv/$(1)/in/net.v
	cp -r $(4) $(realpath build)/equiv/$(1)/in/stages
	$(PYTHON) tools/equiv_job.py --hints in/stages --budget 600 svr_top $(EQUIV_ECO1_CLOCKS) \
	  $(realpath build)/equiv/$(1)/job.yaml $(or $(5),$(EQUIV_ECO1_LIBS))
	cd $(realpath build)/equiv/$(1) && timeout 720 $(CHECKER) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m1 "Verdict" out/eq.log || tail -5 run.log; \
	  if [ $$status -eq 0 ]; then echo "$@: pass"; else echo "$@: fail (exit $$status)"; fi; \
	  exit $$status
endef

.PHONY: equiv-eco2 equiv-1g2-eco2
equiv-eco2: build/eco2/synth/svr_top.v
	$(call equiv_top,svr_top_eco2,build/eco2/src,build/eco2/synth/svr_top.v,build/eco2/src/build/svr_top/synth/stages)
equiv-1g2-eco2: build/1g2/eco2/synth/svr_top.v
	$(call equiv_top,svr_top_1g2_eco2,build/1g2/eco2/src,build/1g2/eco2/synth/svr_top.v,build/1g2/eco2/src/build/1g2/svr_top/synth/stages)

# the reference netlists that the eco2 sign-offs compare the layouts with, which need the routed starts, against
# the synthesized netlists that equiv-eco2 and equiv-1g2-eco2 prove: the synthesized netlist is the golden, with the
# lane's module header from the copy for its box. The stages do not serve as hints here, since the reference
# renames registers; the two netlists have the same gates, and the search needs none.

# $(call equiv_netlists,NAME,COPY,GOLDEN,CANDIDATE[,LIBS])
define equiv_netlists
	@rm -rf $(realpath build)/equiv/$(1) && mkdir -p $(realpath build)/equiv/$(1)/in $(realpath build)/equiv/$(1)/out
	$(REFERENCE) ref --top svr_top $(addprefix --lib ,$(or $(5),$(EQUIV_ECO1_LIBS))) --blackbox svr_lane --threads 4 \
	  -o $(realpath build)/equiv/$(1)/in/ref.v --findings $(realpath build)/equiv/$(1)/in/findings.txt \
	  $(2)/rtl/svr_pkg.sv $(2)/rtl/svr_lane.sv $(3) \
	  > $(realpath build)/equiv/$(1)/ref.log 2>&1 || { tail -5 $(realpath build)/equiv/$(1)/ref.log; exit 1; }
	cp $(4) $(realpath build)/equiv/$(1)/in/net.v
	$(PYTHON) tools/equiv_job.py --budget 600 svr_top $(EQUIV_ECO1_CLOCKS) $(realpath build)/equiv/$(1)/job.yaml \
	  $(or $(5),$(EQUIV_ECO1_LIBS))
	cd $(realpath build)/equiv/$(1) && timeout 720 $(CHECKER) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m1 "Verdict" out/eq.log || tail -5 run.log; \
	  if [ $$status -eq 0 ]; then echo "$@: pass"; else echo "$@: fail (exit $$status)"; fi; \
	  exit $$status
endef

.PHONY: equiv-eco2-reference equiv-1g2-eco2-reference
equiv-eco2-reference: build/eco2/reference/svr_top.v build/eco2/synth/svr_top.v
	$(call equiv_netlists,svr_top_eco2_reference,build/eco2/src,build/eco2/synth/svr_top.v,build/eco2/reference/svr_top.v)
equiv-1g2-eco2-reference: build/1g2/eco2/reference/svr_top.v build/1g2/eco2/synth/svr_top.v
	$(call equiv_netlists,svr_top_1g2_eco2_reference,build/1g2/eco2/src,build/1g2/eco2/synth/svr_top.v,build/1g2/eco2/reference/svr_top.v)

# The metal revision against release 1.2's RTL, with eco1's patch and without: the synthesized top of each is
# proved equal to release 1.2's RTL and to its own, so the two RTLs are equal. Release 1.2's RTL is taken
# from the repository's history.
RELEASE_1_2 := 9868c05243caeae96b1bf2be978d9f81677b1489
RELEASE_1_2_RTL := build/release-1.2

$(RELEASE_1_2_RTL)/eco1/rtl/svr_top.sv:
	rm -rf $(RELEASE_1_2_RTL) && mkdir -p $(RELEASE_1_2_RTL)/base $(RELEASE_1_2_RTL)/eco1
	git archive $(RELEASE_1_2) rtl | tar -x -C $(RELEASE_1_2_RTL)/base
	cp -r $(RELEASE_1_2_RTL)/base/rtl $(RELEASE_1_2_RTL)/eco1/
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_1_2_RTL)/eco1 < eco/eco1/rtl.patch

.PHONY: equiv-revision equiv-revision-base equiv-revision-base-1.2 equiv-revision-eco1-1.2
equiv-revision: equiv-revision-base equiv-revision-base-1.2 equiv-eco1 equiv-revision-eco1-1.2
equiv-revision-base: build/svr_top/synth/svr_top.v
	$(call equiv_top,revision_base,.,build/svr_top/synth/svr_top.v,build/svr_top/synth/stages)
equiv-revision-base-1.2: build/svr_top/synth/svr_top.v $(RELEASE_1_2_RTL)/eco1/rtl/svr_top.sv
	$(call equiv_top,revision_base_1.2,$(RELEASE_1_2_RTL)/base,build/svr_top/synth/svr_top.v,build/svr_top/synth/stages)
equiv-revision-eco1-1.2: build/eco1/synth/svr_top.v $(RELEASE_1_2_RTL)/eco1/rtl/svr_top.sv
	$(call equiv_top,revision_eco1_1.2,$(RELEASE_1_2_RTL)/eco1,build/eco1/synth/svr_top.v,build/eco1/src/build/svr_top/synth/stages)

# equivalence of the derivative's placed top with its RTL, lanes compared at their pins and the SRAMs at theirs,
# scan held off and the scan outputs taken off both sides; CI places the top against the lane's floorplan abstract.
# The stages of its synthesis guide the search, as for eco1.
EQUIV_RF128_DIR = $(realpath build)/equiv/svr_top_rf128
EQUIV_RF128_NETLIST ?= build/ci/rf128/svr_top/place/svr_top.v
EQUIV_RF128_STAGES = build/rf128/svr_top/synth/stages
EQUIV_RF128_LIBS = $(EQUIV_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv-rf128
equiv-rf128: $(EQUIV_RF128_NETLIST)
	@rm -rf $(EQUIV_RF128_DIR) && mkdir -p $(EQUIV_RF128_DIR)/in $(EQUIV_RF128_DIR)/out
	$(REFERENCE) ref --top svr_top $(addprefix --lib ,$(EQUIV_RF128_LIBS)) --blackbox svr_lane --remove-port scan_out \
	  --threads 4 -o $(EQUIV_RF128_DIR)/in/ref.v --findings $(EQUIV_RF128_DIR)/in/findings.txt \
	  build/rf128/src/rtl/svr_pkg.sv $(filter-out %/svr_pkg.sv,$(sort $(wildcard build/rf128/src/rtl/*.sv))) \
	  > $(EQUIV_RF128_DIR)/ref.log 2>&1 || { tail -5 $(EQUIV_RF128_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_scan_outputs.py svr_top $< $(EQUIV_RF128_DIR)/in/net.v
	cp -r $(EQUIV_RF128_STAGES) $(EQUIV_RF128_DIR)/in/stages
	$(PYTHON) tools/equiv_job.py --hints in/stages --budget 600 svr_top $(EQUIV_ECO1_CLOCKS) \
	  $(EQUIV_RF128_DIR)/job.yaml $(EQUIV_RF128_LIBS)
	cd $(EQUIV_RF128_DIR) && timeout 720 $(CHECKER) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -m1 "Verdict" out/eq.log || tail -5 run.log; \
	  if [ $$status -eq 0 ]; then echo "equiv-rf128: pass"; else echo "equiv-rf128: fail (exit $$status)"; fi; \
	  exit $$status

# eco3's patched copies: the synthesized top of each variant against its rtl, and the reference netlist of each
# eco3 sign-off, whose registers take the start's names, against the netlist it renames (the synthesized top at
# 1.2 GHz, the revised netlist at 1.0 GHz and in RF128)
.PHONY: equiv-eco3 equiv-eco3-reference
equiv-eco3: equiv-eco3-1g0 equiv-eco3-1g2 equiv-eco3-rf128
equiv-eco3-reference: equiv-eco3-1g0-reference equiv-eco3-1g2-reference equiv-eco3-rf128-reference
.PHONY: equiv-eco3-1g0 equiv-eco3-1g2 equiv-eco3-rf128
equiv-eco3-1g0: build/eco3/synth/svr_top.v
	$(call equiv_top,svr_top_eco3,build/eco3/src,build/eco3/synth/svr_top.v,build/eco3/src/build/svr_top/synth/stages)
equiv-eco3-1g2: build/1g2/eco3/synth/svr_top.v
	$(call equiv_top,svr_top_1g2_eco3,build/1g2/eco3/src,build/1g2/eco3/synth/svr_top.v,build/1g2/eco3/src/build/1g2/svr_top/synth/stages)
equiv-eco3-rf128: build/rf128/eco3/synth/svr_top.v
	$(call equiv_top,svr_top_rf128_eco3,build/rf128/eco3/src,build/rf128/eco3/synth/svr_top.v,build/rf128/eco3/src/build/rf128/svr_top/synth/stages,$(EQUIV_RF128_LIBS))
.PHONY: equiv-eco3-1g0-reference equiv-eco3-1g2-reference equiv-eco3-rf128-reference
equiv-eco3-1g0-reference: build/eco3/reference/svr_top.v build/eco3/revised/svr_top.v
	$(call equiv_netlists,svr_top_eco3_reference,build/eco3/src,build/eco3/revised/svr_top.v,build/eco3/reference/svr_top.v)
equiv-eco3-1g2-reference: build/1g2/eco3/reference/svr_top.v build/1g2/eco3/synth/svr_top.v
	$(call equiv_netlists,svr_top_1g2_eco3_reference,build/1g2/eco3/src,build/1g2/eco3/synth/svr_top.v,build/1g2/eco3/reference/svr_top.v)
equiv-eco3-rf128-reference: build/rf128/eco3/reference/svr_top.v build/rf128/eco3/revised/svr_top.v
	$(call equiv_netlists,svr_top_rf128_eco3_reference,build/rf128/eco3/src,build/rf128/eco3/revised/svr_top.v,build/rf128/eco3/reference/svr_top.v,$(EQUIV_RF128_LIBS))

# the revised netlists of eco3 at 1.0 GHz and in RF128 (the synthesized top of the start's RTL with eco3's logic
# added by scripts/eco3_revised_netlist.py), against eco3's patched RTL. The start's synthesis stages guide the
# search once tools/eco3_hint_stages.py has added eco3's logic to each: with the start's own stages every rung
# of the ladder differed from its ends, the search went without it, and 164 compare points of the tracker's
# datapath were still undecided at 600 s and at 3,000 s.
# The hint stages are written again at each run, in a few seconds.
ECO3_HINTS_1g0 := build/eco3/revised/stages
ECO3_HINTS_rf128 := build/rf128/eco3/revised/stages

.PHONY: equiv-eco3-revised equiv-eco3-1g0-revised equiv-eco3-rf128-revised
equiv-eco3-revised: equiv-eco3-1g0-revised equiv-eco3-rf128-revised
equiv-eco3-1g0-revised: build/eco3/revised/svr_top.v
	$(PYTHON) tools/eco3_hint_stages.py build/eco2/src/build/svr_top/synth/stages $(ECO3_HINTS_1g0)
	$(call equiv_top,svr_top_eco3_revised,build/eco3/src,build/eco3/revised/svr_top.v,$(ECO3_HINTS_1g0))
equiv-eco3-rf128-revised: build/rf128/eco3/revised/svr_top.v
	$(PYTHON) tools/eco3_hint_stages.py build/rf128/svr_top/synth/stages $(ECO3_HINTS_rf128)
	$(call equiv_top,svr_top_rf128_eco3_revised,build/rf128/eco3/src,build/rf128/eco3/revised/svr_top.v,$(ECO3_HINTS_rf128),$(EQUIV_RF128_LIBS))
