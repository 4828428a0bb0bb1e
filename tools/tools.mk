# Make rules that call the team's synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)
# tools. Included by the top Makefile; every path is relative to the repository root.

FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC ?= constraints/mbd_func.sdc
SDC_SHIFT ?= constraints/mbd_shift.sdc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SYNTH_DIR := $(FLOW_BUILD)/synth
RESULTS_DIR := $(FLOW_BUILD)/results
REPORTS_DIR := $(FLOW_BUILD)/reports
LOG_DIR := $(FLOW_BUILD)/logs
EQ_DIR := $(FLOW_BUILD)/eqcheck
EARLY_DIR := $(FLOW_BUILD)/early

LAYPNR_ENV := FLOW_DIR=flow RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	NUM_CORES=$(NUM_CORES) NETLIST=$(SYNTH_DIR)/mbd.v
LAYPNR := laypnr -exit -no_init -threads $(NUM_CORES)

# Slow-corner views for the reference: the flow platform's where it has them, as in layout
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(firstword $(wildcard $(PLATFORM_LIB)/$(macro)_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)))

# The layout log's words for a constraint that names nothing or does nothing
SDC_NO_MATCH := STA-0(34[0-9]|35[0-9]|36[0-9]|47[0-9])|STA-3294

# Synthesis
$(SYNTH_DIR)/mbd.v: tools/synth.tcl $(RTL_FILES) $(SDC_FUNC)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	grep -E "FLOW-04[02]" $(LOG_DIR)/1_synth.log || true

# Layout stages, each from the saved result of the one before
$(RESULTS_DIR)/2_1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl flow/setup.tcl $(SYNTH_DIR)/mbd.v
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(LAYPNR_ENV) $(LAYPNR) flow/floorplan.tcl > $(LOG_DIR)/2_1_floorplan.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/2_1_floorplan.log; exit 1)

$(RESULTS_DIR)/2_2_pdn.odb: flow/pdn.tcl $(RESULTS_DIR)/2_1_floorplan.odb $(SDC_FUNC)
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) $(LAYPNR) flow/pdn.tcl > $(LOG_DIR)/2_2_pdn.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/2_2_pdn.log; exit 1)

$(RESULTS_DIR)/3_2_scan.odb: flow/place.tcl flow/scan.tcl $(RESULTS_DIR)/2_2_pdn.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) PLACE_STEP=stitch $(LAYPNR) flow/place.tcl > $(LOG_DIR)/3_1_place.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/3_1_place.log; exit 1)

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_scan.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) PLACE_STEP=final $(LAYPNR) flow/place.tcl > $(LOG_DIR)/3_3_place.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/3_3_place.log; exit 1)

# The placed block in each mode: every endpoint constrained, every constraint matching, macros legal
# and every supply pin on the grid
$(REPORTS_DIR)/checks_%.txt: flow/check.tcl constraints/mbd_%.sdc $(RESULTS_DIR)/3_3_place.odb
	$(LAYPNR_ENV) SDC_FILE=constraints/mbd_$*.sdc $(LAYPNR) flow/check.tcl > $(LOG_DIR)/check_$*.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/check_$*.log; exit 1)
	! grep -E "$(SDC_NO_MATCH)" $(LOG_DIR)/check_$*.log
	cp $(LOG_DIR)/check_$*.log $@

# Equivalence of the placed netlist, scan stitched, with the RTL. eqcheck takes no link in a path and
# no input beside its job, so it runs in the real folder with its inputs one folder below.
$(EQ_DIR)/passed: tools/eqcheck.yaml tools/drop_port.py $(RESULTS_DIR)/3_3_place.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mbd $(addprefix --lib ,$(VIEW_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOG_DIR)/eqcheck_ref.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/eqcheck_ref.log; exit 1)
	python3 tools/drop_port.py $(RESULTS_DIR)/3_3_place.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(VIEW_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	touch $@

# Sign-off's early checks on the placed DEF
$(EARLY_DIR)/passed: $(RESULTS_DIR)/3_3_place.odb $(SDC_FUNC) $(SDC_SHIFT)
	signoff run signoff/mbd.toml --early $(RESULTS_DIR)/3_3_place.def --out $(EARLY_DIR)
	touch $@

.PHONY: synth floorplan place flow-checks eqcheck early check-floorplan check-floorplan-fails flow-ci
synth: $(SYNTH_DIR)/mbd.v
floorplan: $(RESULTS_DIR)/2_2_pdn.odb
place: $(RESULTS_DIR)/3_3_place.odb
flow-checks: $(REPORTS_DIR)/checks_func.txt $(REPORTS_DIR)/checks_shift.txt
eqcheck: $(EQ_DIR)/passed
early: $(EARLY_DIR)/passed

check-floorplan: $(RESULTS_DIR)/3_3_place.odb
	python3 scripts/check_floorplan.py --start $(RESULTS_DIR)/2_2_pdn.def --placed $(RESULTS_DIR)/3_3_place.def \
		--settings flow/setup.tcl

# The floorplan check must find the faults of a crafted layout, and exit 1 there
check-floorplan-fails:
	python3 scripts/check_floorplan.py --start tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
		--settings flow/setup.tcl; test $$? -eq 1

# CI: synthesis and layout through global placement, their checks, early sign-off, equivalence and
# the floorplan targets
flow-ci: flow-checks early eqcheck check-floorplan check-floorplan-fails
