# derivative RF128: the top on eight 128x64 register files at 1.0 GHz. Its sources are eco2's copy of the rtl
# and bench (release 1.4's 1.0 GHz top with eco1 and eco2) with the SRAM depth set, the derivative's
# identification and the bench's expected ID; it places four of the 1.0 GHz grade's lanes and builds under
# build/rf128.

RF128 := build/rf128
RF128_SRC := $(RF128)/src
# the parameter first, then the identification after eco2's patch, then the bench's expected ID
RF128_PATCHES := derivative/rf128/parameter.patch derivative/rf128/id.patch derivative/rf128/bench.patch
RF128_MODEL := tb/models/fakeregfile_128x64.sv

.PHONY: rf128-src
rf128-src: $(RF128)/design.json

$(RF128_SRC)/inputs.sha256: $(ECO2)/design.json FORCE
	$(call hash_inputs,$(wildcard $(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/tb/*.sv $(ECO2_SRC)/tb/models/*.sv $(ECO2_SRC)/tests/*/*.sv) \
	  $(ECO2)/design.json $(RF128_PATCHES) $(RF128_MODEL) scripts/derivative_design.py derivative/rf128/derivative.mk)
$(RF128)/design.json: $(RF128_SRC)/inputs.sha256
	rm -rf $(RF128_SRC)/rtl $(RF128_SRC)/tb $(RF128_SRC)/tests
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(RF128_SRC)/
	cp $(RF128_MODEL) $(RF128_SRC)/tb/models/
	for patch in $(RF128_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RF128_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/derivative_design.py $(ECO2)/design.json $(ECO2_SRC) $(RF128_SRC) \
	  --sdc constraints/svr_top_rf128.func.sdc --macro fakeregfile_64x64=fakeregfile_128x64 \
	  --add rtl/svr_sram_128x64.sv > $@

# every stage of the top, as svr_top_rf128-STAGE; the lane is the 1.0 GHz grade's
svr_top_rf128-%: $(RF128)/design.json
	$(MAKE) --no-print-directory svr_lane-views svr_lane-final
	$(MAKE) --no-print-directory GRADE=rf128 svr_top-$*
