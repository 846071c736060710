# synthesis and layout commands, and the versions that every stage's input hash includes

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null; $(LAYOUT) --version 2>/dev/null)

# $(call synthesize,LEVEL,LOG)
synthesize = mkdir -p $(dir $(2)) && THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# repair_design leaves the nets of ports under case analysis unbuffered unless told
LAYOUT_OPTIONS := REPAIR_DESIGN_OPTIONS=-case_ports

# $(call lay_out,ENVIRONMENT,SCRIPT,LOG)
lay_out = mkdir -p $(dir $(3)) && $(1) $(LAYOUT_OPTIONS) THREADS=$(THREADS) $(LAYOUT) -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
