# commands of the project's own checks (scripts/checks.mk)

# flat timing and the levels' parasitics, in OpenROAD Tcl
CHECK_TIMER = $(LAYOUT) -exit

# $(call scan_simulate,FILE_LIST,LOG): the shift bench with the netlists, four-state, registers from x
scan_simulate = $(SIMULATOR) sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	-f $(1) --top svr_scan_tb > $(2) 2>&1
