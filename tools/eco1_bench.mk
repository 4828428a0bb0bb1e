# Release 1.1 checks of the patched copy and its bench in poppy. Included by the top Makefile after
# eco1.mk; every path is relative to the repository root.

ECO1_BENCH_DIR := build/eco1/bench
ECO1_FLOW := build/eco1/flow

.PHONY: scan-enable-check scan-enable-check-fails scan-enable-run-fails
.PHONY: eco1-scan-shift eco1-scan-shift-fails eco1-xcheck eco1-random-start

# The scan_enable run under a top that watches every SRAM enable pin while scan_en is high
scan-enable-check: $(ECO1_SRC)/patched
	sh tools/scan_enable_check.sh $(ECO1_SRC)/rtl $(ECO1_SRC) $(ECO1_BENCH_DIR)/scan_enable_check

# The same bench on the 1.0 RTL, whose enables follow the logic, must name the first pin it caught
scan-enable-check-fails: $(ECO1_SRC)/patched
	! sh tools/scan_enable_check.sh rtl $(ECO1_SRC) $(ECO1_BENCH_DIR)/scan_enable_check_old
	grep -m1 '^ERROR' $(ECO1_BENCH_DIR)/scan_enable_check_old/scan_enable_check.log \
		| grep -q 'ns: u_egress_eb.u_sram_low.u_macro B_MEN is 1 at a clock edge while scan_en is high'
	grep -q '^MACRO ENABLE CHECK FAIL' $(ECO1_BENCH_DIR)/scan_enable_check_old/scan_enable_check.log

# With the 512x32 read port let through, the bench's own scan_enable run must fail at its ports
scan-enable-run-fails: $(ECO1_SRC)/patched
	rm -rf $(ECO1_BENCH_DIR)/read_ungated
	mkdir -p $(ECO1_BENCH_DIR)/read_ungated/$(ECO1_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_BENCH_DIR)/read_ungated/$(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_BENCH_DIR)/read_ungated < tests/cases/sram_read_ungated_eco1.patch
	poppy sim +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top mbd_tb \
		$(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
		$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		$(ECO1_BENCH_DIR)/read_ungated/$(ECO1_SRC)/rtl/*.sv \
		$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco1/design.json"))["bench"]["files"]))') \
		+test=scan_enable > $(ECO1_BENCH_DIR)/read_ungated/bench.log 2>&1; test $$? -ne 0
	grep -m1 '^ERROR' $(ECO1_BENCH_DIR)/read_ungated/bench.log \
		| grep -q 'ns: E-band word 4 of [0-9]* taken while scan_en was high is [0-9a-f]* after [0-9a-f]*: an SRAM was read'
	grep -qx 'BENCH FAIL: [0-9]* errors' $(ECO1_BENCH_DIR)/read_ungated/bench.log

# Scan shift through the 1.1 routed netlist with the patched bench, which also holds every SRAM
# enable low at each shift edge. The chains are those of 1.0 until the ECO layout reports its own.
ECO1_SCAN_NETLIST := $(ECO1_FLOW)/results/6_final.v
ECO1_SCAN_REPORT := $(firstword $(wildcard $(ECO1_FLOW)/reports/scan_chains.txt) $(REPORTS_DIR)/scan_chains.txt)

eco1-scan-shift: $(ECO1_SRC)/patched
	sh tools/scan_shift.sh $(ECO1_SCAN_NETLIST) $(ECO1_SCAN_REPORT) $(ECO1_BENCH_DIR)/scan_shift \
		$(ECO1_SRC)/tb/mbd_scan_shift_tb.sv

# The 1.0 routed netlist lets the enables follow the shifted flops, which must fail
eco1-scan-shift-fails: $(ECO1_SRC)/patched
	! sh tools/scan_shift.sh $(RESULTS_DIR)/6_final.v $(REPORTS_DIR)/scan_chains.txt \
		$(ECO1_BENCH_DIR)/scan_shift_old $(ECO1_SRC)/tb/mbd_scan_shift_tb.sv
	grep -q '^[0-9.]* ns: u_packet_buffer.u_bank0.u_macro A_MEN is [1x] at a shift edge' \
		$(ECO1_BENCH_DIR)/scan_shift_old/scan_shift.log
	grep -q 'SCAN SHIFT FAIL: 0 of 8 chains, 36 macro enable pins not low in shift' \
		$(ECO1_BENCH_DIR)/scan_shift_old/scan_shift.log

# X-check and random starts of the patched copy, with its bench and runs
eco1-xcheck: $(ECO1_SRC)/patched
	sh tools/xcheck.sh $(ECO1_SRC)/rtl $(ECO1_BENCH_DIR)/xcheck $(ECO1_SRC)/tb/mbd_xcheck_tb.sv

eco1-random-start: $(ECO1_SRC)/patched
	bash tools/random_start.sh $(ECO1_SRC)/rtl $(ECO1_BENCH_DIR)/random_start "1 2" eco/eco1/design.json
