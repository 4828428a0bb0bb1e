# Scan shift power at the typical corner, from a shift window of the routed netlist. Included by the
# top Makefile after tools.mk.
#
# FLOW_BUILD names the routed build (build/flow for the block, build/compact/flow for the derivative).
# These rules only read its final files and never call the layout rules, which would rebuild that
# folder.

POWER_DIR := build/power/$(patsubst build/%,%,$(FLOW_BUILD))
POWER_NETLIST := $(RESULTS_DIR)/6_final.v
POWER_DB := $(RESULTS_DIR)/6_final.odb
# The layout's own extraction at typical, which is also the hand-off SPEF at typical up to release
# 1.4; release 1.5 hands off OpenROAD's extraction, and its power is read on its own extraction as
# 1.4's is, so that both databases are measured alike
POWER_SPEF := $(RESULTS_DIR)/6_final.spef
POWER_REPORT := $(REPORTS_DIR)/shift_power.txt
POWER_VCD := $(POWER_DIR)/shift.vcd
POWER_SCOPE := mbd_scan_shift_tb/dut
POWER_WINDOW ?= 200
POWER_SEED ?= 1
POWER_THREADS ?= 4
# Set to hold the functional clocks low in the window, as a tester would; the bench runs them
POWER_QUIET_CLOCKS ?=

# The block and the derivative run release 1.3's copy of the bench, from the patched source, which
# also holds every SRAM enable low at each shift edge
ifneq ($(filter build/flow build/compact/%,$(FLOW_BUILD)),)
POWER_BENCH ?= $(ECO3_SRC)/tb/mbd_scan_shift_tb.sv
POWER_BENCH_SOURCE := $(ECO3_SRC)/patched
else
POWER_BENCH ?= tb/mbd_scan_shift_tb.sv
POWER_BENCH_SOURCE :=
endif
POWER_CHAINS := $(REPORTS_DIR)/scan_chains.txt

POWER_CELLS := $(KIT_LIB)/sg13g2_stdcell/verilog
POWER_SRAMS := $(KIT_LIB)/sg13g2_sram/verilog
POWER_MODELS := $(POWER_CELLS)/sg13g2_udp.v $(POWER_CELLS)/sg13g2_stdcell.v \
	$(POWER_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(addprefix $(POWER_SRAMS)/,$(addsuffix .v,$(MACROS)))

POWER_ENV := FLOW_DIR=flow RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) NUM_CORES=$(POWER_THREADS) \
	SDC_FILE=$(SDC_SHIFT) CORNERS=typ SPEF_FILE=$(POWER_SPEF) VCD_SCOPE=$(POWER_SCOPE)
POWER_LAYPNR := laypnr -exit -no_init -threads $(POWER_THREADS)

.PHONY: shift-power shift-power-sim shift-power-fails

# The scan shift bench with the window dump beside it, on the routed netlist. The flops start from
# random values (-initreg), so every cycle of the window shifts known bits through every chain. From
# X, only the bench's last 128 cycles have every chain loaded. The bench must still pass.
shift-power-sim: $(POWER_BENCH_SOURCE)
	@for file in $(POWER_NETLIST) $(POWER_CHAINS) $(POWER_BENCH); do \
		test -f $$file || { echo "shift power: $$file not found"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_VCD)
	poppy sim -nospecify +define+FUNCTIONAL --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
		-initreg random:$(POWER_SEED) --top mbd_scan_shift_tb --top mbd_shift_power_window \
		$(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) flow/shift_power_window.sv \
		$$(awk '$$2 == "flop" { count[$$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' \
			$(POWER_CHAINS)) \
		+shift_power_vcd=$(POWER_VCD) +shift_power_cycles=$(POWER_WINDOW) \
		$(if $(POWER_QUIET_CLOCKS),+shift_power_quiet_clocks) > $(POWER_DIR)/shift_sim.log 2>&1 \
		|| (tail -20 $(POWER_DIR)/shift_sim.log; exit 1)
	grep -x "shift power: dump of $(POWER_WINDOW) cycles from [0-9]*" $(POWER_DIR)/shift_sim.log
	grep -qx 'SCAN SHIFT PASS' $(POWER_DIR)/shift_sim.log || (tail -20 $(POWER_DIR)/shift_sim.log; exit 1)
	test -s $(POWER_VCD)

# Power of the window at the typical corner, with the typical SPEF and the shift constraints. The
# analysis takes an SRAM clock pin's conditions (A_MEN & A_WEN & !A_REN) as a product of each pin's
# duty, which misses that the enables move together (A_MEN and A_WEN are one net on the two-port
# macros), so the clock-pin energy is also counted from the enable states at each edge of the dump.
shift-power: shift-power-sim
	@test -f $(POWER_DB) || { echo "shift power: $(POWER_DB) not found"; exit 1; }
	$(POWER_ENV) VCD_FILE=$(POWER_VCD) POWER_REPORT=$(POWER_REPORT) $(POWER_LAYPNR) flow/shift_power.tcl \
		> $(POWER_DIR)/shift_power.log 2>&1 || (tail -5 $(POWER_DIR)/shift_power.log; exit 1)
	python3 scripts/sram_clock_energy.py --vcd $(POWER_VCD) --scope $(POWER_SCOPE) --netlist $(POWER_NETLIST) \
		--lib-dirs $(PLATFORM_LIB) $(KIT_LIB)/sg13g2_sram/lib > $(POWER_DIR)/sram_clock_energy.txt
	(echo; cat $(POWER_DIR)/sram_clock_energy.txt) >> $(POWER_REPORT)
	grep -E "^(annotated|SRAM clock|SRAMs|shift power:)" $(POWER_REPORT)

# A dump whose block sits one scope further down must stop the power run with no figure, on the
# annotation check, and the clock-pin count on the missing nets. A missing dump must stop the run too.
POWER_FAILS_DIR := $(POWER_DIR)/fails
shift-power-fails: shift-power-sim
	@mkdir -p $(POWER_FAILS_DIR)
	rm -f $(POWER_FAILS_DIR)/*
	sed -f tests/cases/shift_power_scope.sed $(POWER_VCD) > $(POWER_FAILS_DIR)/wrong_scope.vcd
	! $(POWER_ENV) VCD_FILE=$(POWER_FAILS_DIR)/wrong_scope.vcd POWER_REPORT=$(POWER_FAILS_DIR)/wrong_scope.txt \
		$(POWER_LAYPNR) flow/shift_power.tcl > $(POWER_FAILS_DIR)/wrong_scope.log 2>&1
	grep -E "^FAIL 0 of [0-9]+ pins annotated from .*, 0.0%, under 95%$$" $(POWER_FAILS_DIR)/wrong_scope.txt
	! grep -q "^SRAMs" $(POWER_FAILS_DIR)/wrong_scope.txt
	python3 scripts/sram_clock_energy.py --vcd $(POWER_FAILS_DIR)/wrong_scope.vcd --scope $(POWER_SCOPE) \
		--netlist $(POWER_NETLIST) --lib-dirs $(PLATFORM_LIB) $(KIT_LIB)/sg13g2_sram/lib \
		2> $(POWER_FAILS_DIR)/wrong_scope_clock.txt; test $$? -eq 2
	grep -E "^sram clock energy: .*wrong_scope.vcd: no net .* under scope $(POWER_SCOPE) \([0-9]+ missing\)$$" \
		$(POWER_FAILS_DIR)/wrong_scope_clock.txt
	! $(POWER_ENV) VCD_FILE=$(POWER_FAILS_DIR)/missing.vcd POWER_REPORT=$(POWER_FAILS_DIR)/missing.txt \
		$(POWER_LAYPNR) flow/shift_power.tcl > $(POWER_FAILS_DIR)/missing.log 2>&1
	grep -q "shift power: $(POWER_FAILS_DIR)/missing.vcd not found" $(POWER_FAILS_DIR)/missing.log
