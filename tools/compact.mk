# Release 1.4: the compact derivative, release 1.3's function laid out from RTL in 85% of the 1.x
# die. Built and signed off at commit 8464596, where the top Makefile includes this file; release
# 1.5 replaced it, and the top Makefile no longer includes it.
#
# The 1.0 rules run on the derivative's own build folder through a sub-make, with release 1.3's
# patched copy as the RTL and the layout scripts of flow/compact over 1.0's. No 1.x database is read.

COMPACT_DIR := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_RESULTS := $(COMPACT_FLOW)/results
COMPACT_REPORTS := $(COMPACT_FLOW)/reports
COMPACT_LOGS := $(COMPACT_FLOW)/logs
COMPACT_CORES ?= 6

COMPACT_MAKE = $(MAKE) FLOW_BUILD=$(COMPACT_FLOW) FLOW_SCRIPTS=flow/compact RTL_FILES="$(ECO3_RTL_FILES)" \
	CTS_FROM=3_4_spares FINAL_FROM=5_6_rerouted NUM_CORES=$(COMPACT_CORES) SIGNOFF_CONFIG=signoff/mbd_compact.toml CHECK_LEVEL=mbd_compact \
	DFT_DIR=$(COMPACT_DIR)/dft SCAN_BENCH=$(ECO3_SRC)/tb/mbd_scan_shift_tb.sv PIN_TABLE=doc/pins_compact.rst

ifeq ($(FLOW_BUILD),$(COMPACT_FLOW))

# Nets whose wiring a DEF reader took for open, routed again alone after the last repair round
$(RESULTS_DIR)/5_6_rerouted.odb: $(call by_content,flow/compact/reroute.tcl flow/compact/reroute_nets.txt) \
		$(RESULTS_DIR)/5_5_eco_shift.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow REROUTE_NETS=flow/compact/reroute_nets.txt \
		$(LAYPNR) flow/compact/reroute.tcl > $(LOG_DIR)/5_6_rerouted.log 2>&1 || (tail -20 $(LOG_DIR)/5_6_rerouted.log; exit 1)
	grep "^reroute:" $(LOG_DIR)/5_6_rerouted.log

# The floorplan takes its pin order from release 1.3's abstract
$(RESULTS_DIR)/2_1_floorplan.odb: $(call by_content,eco/eco3/views/mbd.lef)

endif

.PHONY: compact-synth compact-floorplan compact-place compact-grt compact-route compact-final compact
compact-synth: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) synth

compact-floorplan: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) floorplan

compact-place: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) $(COMPACT_RESULTS)/3_4_spares.odb $(COMPACT_FLOW)/3_4_spares.png

compact-grt: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) $(COMPACT_RESULTS)/5_1_grt.odb

compact-route: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) route

compact-final: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) final gds $(COMPACT_FLOW)/6_final.png handoff handoff-corners

.PHONY: compact-signoff-run compact-test compact-early compact-ci
compact-signoff-run: compact-final
	signoff run signoff/mbd_compact.toml --out $(SIGNOFF_OUT)/mbd_compact -j $(COMPACT_CORES) $(SIGNOFF_FLAGS)

# CI: the configuration's lock, design and bench runs on release 1.3's patched copy
compact-test: $(ECO3_SRC)/patched
	signoff run signoff/mbd_compact.toml --only lock,design,bench --out $(SIGNOFF_OUT)/compact-test

compact-early: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) early

# CI: the derivative through global placement, sign-off's early checks and the placed-design checks
compact-ci: compact-test compact-early
	$(COMPACT_MAKE) flow-checks check-floorplan

# Floorplan tries, each in a folder of its own, through global routing; spares are left out
ifdef FLOORPLAN_ARRANGEMENT
export FLOORPLAN_ARRANGEMENT
endif
compact-try-%: $(ECO3_SRC)/patched
	$(MAKE) FLOW_BUILD=$(COMPACT_DIR)/try_$*/flow FLOW_SCRIPTS=flow/compact RTL_FILES="$(ECO3_RTL_FILES)" \
		CTS_FROM=3_3_place NUM_CORES=$(COMPACT_CORES) FLOORPLAN_ARRANGEMENT=$* \
		$(COMPACT_DIR)/try_$*/flow/results/5_1_grt.odb $(COMPACT_DIR)/try_$*/flow/3_3_place.png

# The committed views of the derivative
COMPACT_VIEWS := views/compact
.PHONY: compact-views
compact-views: compact-final
	@mkdir -p $(COMPACT_VIEWS)
	rm -f $(COMPACT_VIEWS)/*.lef $(COMPACT_VIEWS)/*.lib
	sed $(HANDOFF_LEF_SED) $(COMPACT_FLOW)/handoff/mbd.lef > $(COMPACT_VIEWS)/mbd.lef
	for model in $(HANDOFF_MODELS); do \
		sed $(HANDOFF_LIB_SED) $(COMPACT_FLOW)/handoff/mbd_$$model.lib > $(COMPACT_VIEWS)/mbd_$$model.lib || exit 1; \
	done
	head -qn1 $(COMPACT_VIEWS)/*.lef $(COMPACT_VIEWS)/*.lib

# The longest register-to-register spans and every SRAM read wire of the routed derivative
COMPACT_WIRES := $(COMPACT_REPORTS)/wires_func_slow.txt
$(COMPACT_WIRES): $(call by_content,flow/compact/wires.tcl) $(COMPACT_RESULTS)/6_final.odb
	FLOW_DIR=flow/compact RESULTS_DIR=$(COMPACT_RESULTS) REPORTS_DIR=$(COMPACT_REPORTS) NUM_CORES=$(COMPACT_CORES) \
		SDC_FILE=$(SDC_FUNC) CORNERS=slow REPORT_FILE=$@ $(LAYPNR) flow/compact/wires.tcl \
		> $(COMPACT_LOGS)/wires_func_slow.log 2>&1 || (tail -20 $(COMPACT_LOGS)/wires_func_slow.log; rm -f $@; exit 1)

.PHONY: compact-wires
compact-wires: $(COMPACT_WIRES)
	cat $<

# The 1.0 checks of what sign-off does not measure, on the derivative's build and against its own
# targets. The latency bench probes the SRAM wrappers' enables, which the flat netlist does not
# have, so latency is measured on release 1.3's copy of the RTL, and the routed equivalence carries
# it to the derivative's netlist.
.PHONY: compact-targets compact-check-floorplan compact-check-floorplan-fails compact-hold-report compact-routed-equivalence \
	compact-scan-shift compact-handoff-check compact-pin-table compact-pin-table-check compact-shift-power
compact-targets: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) targets

compact-check-floorplan: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) check-floorplan

compact-check-floorplan-fails: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) check-floorplan-fails

compact-hold-report: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) hold-report hold-report-fails

compact-routed-equivalence: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) routed-equivalence

compact-scan-shift: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) scan-shift scan-shift-fails

compact-handoff-check: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) handoff-check handoff-check-fails

compact-pin-table: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) pin-table

compact-pin-table-check: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) pin-table-check

compact-shift-power: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) shift-power

# Hand-off constraints of each mode and corner, read back alone and held to sign-off's port slacks
.PHONY: compact-handoff-corners-check compact-handoff-corners-check-fails
compact-handoff-corners-check: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) handoff-corners-check

compact-handoff-corners-check-fails: $(ECO3_SRC)/patched
	$(COMPACT_MAKE) handoff-corners-check-fails

# The spares of the derivative: each group against the plan, every input on a tie of its group,
# reach, keep-outs and share; seen to fail on an untied spare and on a spare flop on the scan enable
COMPACT_SPARES_BAD := $(COMPACT_REPORTS)/spare_check_fails
.PHONY: compact-spare-check compact-spare-check-fails compact-spare-report
compact-spare-check: $(COMPACT_RESULTS)/6_final.odb
	$(SPARES) check --def $(COMPACT_RESULTS)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		| tee $(COMPACT_REPORTS)/spare_check.txt; test $${PIPESTATUS[0]} -eq 0

compact-spare-check-fails: $(COMPACT_RESULTS)/6_final.odb
	@mkdir -p $(COMPACT_SPARES_BAD)
	for case in spare_input_open spare_flop_on_scan_enable; do \
		sed -f tests/cases/$$case.sed $(COMPACT_RESULTS)/6_final.def > $(COMPACT_SPARES_BAD)/$$case.def; \
		$(SPARES) check --def $(COMPACT_SPARES_BAD)/$$case.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
			> $(COMPACT_SPARES_BAD)/$$case.txt; test $$? -eq 1 || exit 1; \
		grep "^MISS" $(COMPACT_SPARES_BAD)/$$case.txt || exit 1; \
	done

compact-spare-report: $(COMPACT_RESULTS)/6_final.odb
	@mkdir -p $(COMPACT_FLOW)/handoff
	$(SPARES) report --def $(COMPACT_RESULTS)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		--out $(COMPACT_FLOW)/handoff/mbd_spares.txt
	$(SPARES) capacity --def $(COMPACT_RESULTS)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		| tee $(COMPACT_REPORTS)/spare_capacity.txt

# Power by group and unit of the derivative on both workloads, which the power-recovered level's
# idle target is taken of
.PHONY: compact-power
compact-power: $(ECO3_SRC)/patched
	$(MAKE) FLOW_BUILD=$(COMPACT_FLOW) POWER_SOURCE=$(ECO3_SRC) power-workload-sim power-idle-sim power-breakdown

# The derivative's outline, rows, macro places and grid, from its floorplan, which the
# power-recovered level is held to
.PHONY: compact-floorplan-reference
compact-floorplan-reference: $(COMPACT_RESULTS)/2_2_pdn.odb
	python3 scripts/floorplan_reference.py $(COMPACT_RESULTS)/2_2_pdn.def --output doc/floorplan_compact.rst
