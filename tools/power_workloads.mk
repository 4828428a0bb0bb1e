# Activity of the routed block on the peak and idle workloads, dumped by poppy for power analysis.
# Included by the top Makefile after power.mk.
#
# FLOW_BUILD names the routed build, as for power.mk, and these rules only read its final netlist.
# POWER_SOURCE is the patched source copy whose RTL, model and bench components a level uses.

POWER_WORKLOAD_DIR := build/power/$(patsubst build/%,%,$(FLOW_BUILD))
POWER_WORKLOAD_NETLIST := $(FLOW_BUILD)/results/6_final.v
POWER_SOURCE ?= build/eco3/src
POWER_IDLE_BENCH ?= tb/mbd_idle_tb.sv
POWER_SEED ?= 1
POWER_THREADS ?= 4

POWER_WORKLOAD_VCD := $(POWER_WORKLOAD_DIR)/workload.vcd
POWER_WORKLOAD_LOG := $(POWER_WORKLOAD_DIR)/workload_sim.log
POWER_IDLE_VCD := $(POWER_WORKLOAD_DIR)/idle.vcd
POWER_IDLE_LOG := $(POWER_WORKLOAD_DIR)/idle_sim.log

POWER_KIT_CELLS := $(KIT_LIB)/sg13g2_stdcell/verilog
POWER_KIT_SRAMS := $(KIT_LIB)/sg13g2_sram/verilog
POWER_KIT_MODELS := $(POWER_KIT_CELLS)/sg13g2_udp.v $(POWER_KIT_CELLS)/sg13g2_stdcell.v \
	$(POWER_KIT_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(addprefix $(POWER_KIT_SRAMS)/,$(addsuffix .v,$(MACROS)))
POWER_COMPONENTS = $(addprefix $(POWER_SOURCE)/,model/mbd_reference.sv tb/mbd_bench.sv tb/mbd_mac_driver.sv \
	tb/mbd_framer.sv tb/mbd_ring_master.sv)

# The flops start from random values (-initreg), as in the shift power run, so that registers
# without a reset hold no unknown values in the dump. The benches must still pass.
POWER_GATE_SIM := poppy sim -nospecify +define+FUNCTIONAL --threads $(POWER_THREADS) \
	--build-threads $(POWER_THREADS) -initreg random:$(POWER_SEED) $(POWER_KIT_MODELS) $(POWER_WORKLOAD_NETLIST)

.PHONY: power-workload-sim power-idle-sim power-idle-rtl

# Peak: the top-level bench's sustained run, dumped from time zero to its end
power-workload-sim: $(POWER_SOURCE)/patched
	@test -f $(POWER_WORKLOAD_NETLIST) || { echo "power workload: $(POWER_WORKLOAD_NETLIST) not found"; exit 1; }
	@mkdir -p $(POWER_WORKLOAD_DIR)
	rm -f $(POWER_WORKLOAD_VCD)
	$(POWER_GATE_SIM) --top mbd_tb --top mbd_power_window $(POWER_COMPONENTS) $(POWER_SOURCE)/tb/mbd_tb.sv \
		flow/power_window.sv +test=workload +power_vcd=$(POWER_WORKLOAD_VCD) > $(POWER_WORKLOAD_LOG) 2>&1 \
		|| (tail -20 $(POWER_WORKLOAD_LOG); exit 1)
	grep -x 'power window: dump of the whole run from 0.000 ns' $(POWER_WORKLOAD_LOG)
	grep '^FIGURE ingress_words_per_kcycle ' $(POWER_WORKLOAD_LOG)
	grep -qx 'BENCH PASS' $(POWER_WORKLOAD_LOG) || (tail -20 $(POWER_WORKLOAD_LOG); exit 1)
	test -s $(POWER_WORKLOAD_VCD)
	ls -l $(POWER_WORKLOAD_VCD)

# Idle: the idle window alone. The dump is cut at its $dumpoff line, so that it ends 1 ps after the
# window's last edge and holds no unknown values from switching the dump off.
power-idle-sim: $(POWER_SOURCE)/patched
	@test -f $(POWER_WORKLOAD_NETLIST) || { echo "power idle: $(POWER_WORKLOAD_NETLIST) not found"; exit 1; }
	@mkdir -p $(POWER_WORKLOAD_DIR)
	rm -f $(POWER_IDLE_VCD)
	$(POWER_GATE_SIM) --top mbd_idle_tb --top mbd_idle_power_window $(POWER_COMPONENTS) $(POWER_IDLE_BENCH) \
		flow/power_window.sv +power_vcd=$(POWER_IDLE_VCD) > $(POWER_IDLE_LOG) 2>&1 \
		|| (tail -20 $(POWER_IDLE_LOG); exit 1)
	grep -E '^idle window: from [0-9.]+ ns to [0-9.]+ ns, [0-9]+ core cycles from cycle [0-9]+$$' $(POWER_IDLE_LOG)
	grep -qx 'BENCH PASS' $(POWER_IDLE_LOG) || (tail -20 $(POWER_IDLE_LOG); exit 1)
	test -s $(POWER_IDLE_VCD)
	offset=$$(grep -b -m1 -xF '$$dumpoff' $(POWER_IDLE_VCD) | cut -d: -f1); \
		test -n "$$offset" || { echo "power idle: no \$$dumpoff in $(POWER_IDLE_VCD)"; exit 1; }; \
		truncate -s $$offset $(POWER_IDLE_VCD)
	grep -E '^power window: dump (of the idle window from|switched off at) [0-9.]+ ns$$' $(POWER_IDLE_LOG)
	end=$$(sed -n 's/^power window: dump switched off at \([0-9]*\)\.\([0-9]\{3\}\) ns$$/#\1\2/p' $(POWER_IDLE_LOG)); \
		test "$$(tail -1 $(POWER_IDLE_VCD))" = "$$end" || { echo "power idle: the dump does not end at $$end"; exit 1; }
	ls -l $(POWER_IDLE_VCD)

# The idle bench on the source copy's RTL, in Verilator, as sign-off runs benches, and in poppy
POWER_RTL_DIR := $(POWER_WORKLOAD_DIR)/rtl
POWER_RTL_FILES = $(POWER_KIT_MODELS) $(sort $(wildcard $(POWER_SOURCE)/rtl/*.sv)) $(POWER_COMPONENTS) $(POWER_IDLE_BENCH)

power-idle-rtl: $(POWER_SOURCE)/patched
	@mkdir -p $(POWER_RTL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(POWER_THREADS) \
		--top-module mbd_idle_tb --Mdir $(POWER_RTL_DIR)/obj -o mbd_idle_tb $(POWER_RTL_FILES) \
		> $(POWER_RTL_DIR)/verilator_build.log 2>&1 || (tail -20 $(POWER_RTL_DIR)/verilator_build.log; exit 1)
	$(POWER_RTL_DIR)/obj/mbd_idle_tb > $(POWER_RTL_DIR)/verilator.log 2>&1 || (tail -20 $(POWER_RTL_DIR)/verilator.log; exit 1)
	grep '^idle window: ' $(POWER_RTL_DIR)/verilator.log
	grep -qx 'BENCH PASS' $(POWER_RTL_DIR)/verilator.log || (tail -20 $(POWER_RTL_DIR)/verilator.log; exit 1)
	poppy sim +define+FUNCTIONAL --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --top mbd_idle_tb \
		$(POWER_RTL_FILES) > $(POWER_RTL_DIR)/poppy.log 2>&1 || (tail -20 $(POWER_RTL_DIR)/poppy.log; exit 1)
	grep '^idle window: ' $(POWER_RTL_DIR)/poppy.log
	grep -qx 'BENCH PASS' $(POWER_RTL_DIR)/poppy.log || (tail -20 $(POWER_RTL_DIR)/poppy.log; exit 1)

# Power by group and by unit at the typical corner, from each dump, on the routed database with its
# own typical SPEF (as for shift power) and the functional constraints. The analysis runs with four threads.
POWER_BREAKDOWN_ENV = FLOW_DIR=flow RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) NUM_CORES=$(POWER_THREADS) \
	SDC_FILE=$(SDC_FUNC) CORNERS=typ SPEF_FILE=$(RESULTS_DIR)/6_final.spef
POWER_BREAKDOWN := laypnr -exit -no_init -threads $(POWER_THREADS) flow/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-workload power-breakdown-idle power-breakdown-fails
power-breakdown: power-breakdown-workload power-breakdown-idle

power-breakdown-workload:
	$(POWER_BREAKDOWN_ENV) VCD_FILE=$(POWER_WORKLOAD_VCD) VCD_SCOPE=mbd_tb/dut WORKLOAD=peak \
		POWER_REPORT=$(REPORTS_DIR)/power_peak.txt $(POWER_BREAKDOWN) > $(POWER_WORKLOAD_DIR)/breakdown_peak.log 2>&1 \
		|| (tail -5 $(POWER_WORKLOAD_DIR)/breakdown_peak.log; exit 1)
	grep "^power breakdown: " $(POWER_WORKLOAD_DIR)/breakdown_peak.log

power-breakdown-idle:
	$(POWER_BREAKDOWN_ENV) VCD_FILE=$(POWER_IDLE_VCD) VCD_SCOPE=mbd_idle_tb/dut WORKLOAD=idle \
		POWER_REPORT=$(REPORTS_DIR)/power_idle.txt $(POWER_BREAKDOWN) > $(POWER_WORKLOAD_DIR)/breakdown_idle.log 2>&1 \
		|| (tail -5 $(POWER_WORKLOAD_DIR)/breakdown_idle.log; exit 1)
	grep "^power breakdown: " $(POWER_WORKLOAD_DIR)/breakdown_idle.log

# The breakdown must stop on a missing dump, on a file that is no dump, and on a dump whose scope
# names nothing in the design, so that no pin takes its activity from it: the activity reader
# refuses such a scope (STA-0800), or the annotation falls under 95%
POWER_BREAKDOWN_BAD := $(POWER_WORKLOAD_DIR)/breakdown_fails
power-breakdown-fails:
	@mkdir -p $(POWER_BREAKDOWN_BAD)
	! $(POWER_BREAKDOWN_ENV) VCD_FILE=$(POWER_BREAKDOWN_BAD)/missing.vcd VCD_SCOPE=mbd_idle_tb/dut WORKLOAD=idle \
		POWER_REPORT=$(POWER_BREAKDOWN_BAD)/missing.txt $(POWER_BREAKDOWN) > $(POWER_BREAKDOWN_BAD)/missing.log 2>&1
	grep -q "power breakdown: .*missing.vcd not found" $(POWER_BREAKDOWN_BAD)/missing.log
	! $(POWER_BREAKDOWN_ENV) VCD_FILE=tests/cases/power_not_a_dump.vcd VCD_SCOPE=mbd_idle_tb/dut WORKLOAD=idle \
		POWER_REPORT=$(POWER_BREAKDOWN_BAD)/unreadable.txt $(POWER_BREAKDOWN) > $(POWER_BREAKDOWN_BAD)/unreadable.log 2>&1
	grep -qE "power breakdown: (.*cannot be read|.* pins annotated from .*, under 95%)" $(POWER_BREAKDOWN_BAD)/unreadable.log
	! $(POWER_BREAKDOWN_ENV) VCD_FILE=$(POWER_IDLE_VCD) VCD_SCOPE=mbd_idle_tb/no_such_block WORKLOAD=idle \
		POWER_REPORT=$(POWER_BREAKDOWN_BAD)/scope.txt $(POWER_BREAKDOWN) > $(POWER_BREAKDOWN_BAD)/scope.log 2>&1
	grep -qE "power breakdown: .* cannot be read: .*|power breakdown: .* pins annotated from .*, under 95%" \
		$(POWER_BREAKDOWN_BAD)/scope.log
