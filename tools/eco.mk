# synthesis of an ECO's patched copy, which holds the synthesis script and its settings beside the rtl

# $(call synthesize_copy,LEVEL,COPY,LOG)
synthesize_copy = mkdir -p $(dir $(3)) && THREADS=$(THREADS) $(SYNTHESIS) $(2)/tools/synth.tcl $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
