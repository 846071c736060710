# the 1.2 GHz grade: release 1.1's rtl and bench (the frozen sources with eco1's patches), with the grade's own
# patches if it has any, built under build/1g2 against the grade's constraints

GRADE_1G2 := build/1g2
GRADE_1G2_SRC := $(GRADE_1G2)/src
GRADE_1G2_PATCHES := $(sort $(wildcard grade/1g2/*.patch))
GRADE_1G2_PERIOD := 0.8333
GRADE_1G2_BENCH_PERIOD := 0.832

.PHONY: 1g2-src
1g2-src: $(GRADE_1G2)/design.json

$(GRADE_1G2_SRC)/inputs.sha256: $(ECO1)/design.json FORCE
	$(call hash_inputs,$(wildcard $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/models/*.sv $(ECO1_SRC)/tests/*/*.sv) \
	  $(GRADE_1G2_PATCHES) design.json designs/svr_lane.json scripts/grade_design.py grade/1g2/grade.mk)
$(GRADE_1G2)/design.json: $(GRADE_1G2_SRC)/inputs.sha256
	rm -rf $(GRADE_1G2_SRC)/rtl $(GRADE_1G2_SRC)/tb $(GRADE_1G2_SRC)/tests
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(GRADE_1G2_SRC)/
	for patch in $(GRADE_1G2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_1G2_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/grade_design.py designs/svr_lane.json $(GRADE_1G2_SRC) --period $(GRADE_1G2_PERIOD) \
	  --bench-period $(GRADE_1G2_BENCH_PERIOD) --grade 1g2 > $(GRADE_1G2)/svr_lane.json
	$(PYTHON) scripts/grade_design.py design.json $(GRADE_1G2_SRC) --period $(GRADE_1G2_PERIOD) \
	  --bench-period $(GRADE_1G2_BENCH_PERIOD) --grade 1g2 > $@

# every stage of both levels, as svr_lane_1g2-STAGE and svr_top_1g2-STAGE
svr_lane_1g2-%: $(GRADE_1G2)/design.json
	$(MAKE) --no-print-directory GRADE=1g2 svr_lane-$*
svr_top_1g2-%: $(GRADE_1G2)/design.json
	$(MAKE) --no-print-directory GRADE=1g2 svr_top-$*

# views of the grade's top before eco2, for its Liberty comparison; the release's views are written from eco2
.PHONY: handoff-1g2
handoff-1g2: svr_top_1g2-final svr_lane_1g2-views
	@$(MAKE) --no-print-directory GRADE=1g2 handoff-views HANDOFF=build/1g2/handoff
