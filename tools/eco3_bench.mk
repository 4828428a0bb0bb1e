# Release 1.3 checks of the patched copy and its bench in poppy. Included by the top Makefile after
# eco3.mk; every path is relative to the repository root.

ECO3_BENCH_DIR := build/eco3/bench

.PHONY: eco3-scan-shift eco3-xcheck eco3-random-start

# Scan shift through the 1.3 routed netlist with the patched bench, which also holds every SRAM
# enable low at each shift edge. The chains are those of 1.0 until the ECO layout reports its own.
ECO3_SCAN_NETLIST := $(ECO3_RESULTS)/6_final.v
ECO3_SCAN_REPORT := $(firstword $(wildcard $(ECO3_REPORTS)/scan_chains.txt) $(REPORTS_DIR)/scan_chains.txt)

eco3-scan-shift: $(ECO3_SRC)/patched
	sh tools/scan_shift.sh $(ECO3_SCAN_NETLIST) $(ECO3_SCAN_REPORT) $(ECO3_BENCH_DIR)/scan_shift \
		$(ECO3_SRC)/tb/mbd_scan_shift_tb.sv

# X-check and random starts of the patched copy, with its bench and runs
eco3-xcheck: $(ECO3_SRC)/patched
	sh tools/xcheck.sh $(ECO3_SRC)/rtl $(ECO3_BENCH_DIR)/xcheck $(ECO3_SRC)/tb/mbd_xcheck_tb.sv

eco3-random-start: $(ECO3_SRC)/patched
	SIM_JOBS=$(SIM_THREADS) bash tools/random_start.sh $(ECO3_SRC)/rtl $(ECO3_BENCH_DIR)/random_start "1 2" \
		eco/eco3/design.json
