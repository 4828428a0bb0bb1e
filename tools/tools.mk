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

# Layout scripts: a level's own folder (FLOW_SCRIPTS) holds its settings and whichever stage scripts
# differ from 1.0's, and every other stage runs 1.0's script with those settings
FLOW_SCRIPTS ?= flow
flow_script = $(firstword $(wildcard $(FLOW_SCRIPTS)/$(1)) flow/$(1))
FLOW_SETTINGS := $(sort flow/setup.tcl $(wildcard $(FLOW_SCRIPTS)/setup.tcl))
CTS_FROM ?= 3_4_spares
FINAL_FROM ?= 5_5_eco_shift
SIGNOFF_CONFIG ?= signoff/mbd.toml

LAYPNR_ENV := FLOW_DIR=$(FLOW_SCRIPTS) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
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

# Sources count by content, not by date: each has a stamp under the build folder that is written
# again only when the source's sha256 sum changes, so a fresh checkout over a kept build folder
# redoes only the stages whose sources really changed
STAMP_DIR := $(FLOW_BUILD)/stamps
by_content = $(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(1)))

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis; a level's own settings come in SYNTH_ENV. A level whose RTL is a patched copy names
# the files that the copy is made from in SYNTH_SOURCES and the copy's stamp in SOURCE_COPY, so that
# a bench change leaves the netlist as it is.
SYNTH_ENV ?=
SYNTH_SOURCES ?= $(RTL_FILES)
SOURCE_COPY ?=
$(SYNTH_DIR)/mbd.v: $(call by_content,tools/synth.tcl $(SYNTH_SOURCES) $(SDC_FUNC)) | $(SOURCE_COPY)
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/1_synth.log; exit 1)
	grep -E "FLOW-04[02]" $(LOG_DIR)/1_synth.log || true

# Layout stages, each from the saved result of the one before
$(RESULTS_DIR)/2_1_floorplan.odb: $(call by_content,$(call flow_script,floorplan.tcl) flow/scan.tcl flow/reference_pins.tcl eco/eco3/views/mbd.lef $(FLOW_SETTINGS)) \
		$(SYNTH_DIR)/mbd.v
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(LAYPNR_ENV) $(LAYPNR) $(call flow_script,floorplan.tcl) > $(LOG_DIR)/2_1_floorplan.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/2_1_floorplan.log; exit 1)

$(RESULTS_DIR)/2_2_pdn.odb: $(call by_content,$(call flow_script,pdn.tcl) $(SDC_FUNC)) $(RESULTS_DIR)/2_1_floorplan.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) $(LAYPNR) $(call flow_script,pdn.tcl) > $(LOG_DIR)/2_2_pdn.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/2_2_pdn.log; exit 1)

$(RESULTS_DIR)/3_2_scan.odb: $(call by_content,flow/place.tcl flow/scan.tcl) $(RESULTS_DIR)/2_2_pdn.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) PLACE_STEP=stitch $(LAYPNR) flow/place.tcl > $(LOG_DIR)/3_1_place.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/3_1_place.log; exit 1)

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_scan.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) PLACE_STEP=final $(LAYPNR) flow/place.tcl > $(LOG_DIR)/3_3_place.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/3_3_place.log; exit 1)

# Spare groups on the final placement, before the clock trees. The cover search runs on one
# thread, so that it repeats exactly. A level may aim them a margin inside each reach (SPARE_MARGIN).
# The derivative's spare script takes the keep-outs, rows and pins from the database, so it serves
# the full-size floorplan as it is.
SPARES := python3 scripts/spares.py
SPARE_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef

# A level may place them after the repair rounds instead (SPARES_FROM, SPARES_TO, ROUTE_FROM), so
# that the clock trees' and the repairs' buffers are covered too.
SPARES_FROM ?= 3_3_place
SPARES_TO ?= 3_4_spares
$(RESULTS_DIR)/sites.txt: $(call by_content,scripts/spares.py doc/plan.rst) $(RESULTS_DIR)/$(SPARES_FROM).odb
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(SPARES) sites --def $(RESULTS_DIR)/$(SPARES_FROM).def \
		--lef $(SPARE_LEFS) --plan doc/plan.rst --out $@ $(if $(SPARE_MARGIN),--margin $(SPARE_MARGIN))

$(RESULTS_DIR)/$(SPARES_TO).odb: $(call by_content,flow/compact/spares.tcl $(FLOW_SETTINGS)) $(RESULTS_DIR)/sites.txt
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) SITES_FILE=$(RESULTS_DIR)/sites.txt SPARES_FROM=$(SPARES_FROM) SPARES_TO=$(SPARES_TO) \
		$(LAYPNR) flow/compact/spares.tcl > $(LOG_DIR)/$(SPARES_TO).log 2>&1 || (tail -20 $(LOG_DIR)/$(SPARES_TO).log; exit 1)
	grep "^spares:" $(LOG_DIR)/$(SPARES_TO).log

# Clock trees, then one session for each mode and corner set of the repair
STAGE_DEPS := $(FLOW_SETTINGS) flow/scan.tcl flow/clocks.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(RESULTS_DIR)/4_1_cts.odb: $(call by_content,flow/cts.tcl $(STAGE_DEPS)) $(RESULTS_DIR)/$(CTS_FROM).odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CTS_FROM=$(CTS_FROM) $(LAYPNR) flow/cts.tcl > $(LOG_DIR)/4_1_cts.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/4_1_cts.log; exit 1)
	grep -A7 "^clocks: legalized" $(LOG_DIR)/4_1_cts.log

$(RESULTS_DIR)/4_2_scan_clock.odb: $(call by_content,flow/repair.tcl $(STAGE_DEPS)) $(RESULTS_DIR)/4_1_cts.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_SHIFT) CORNERS=slow REPAIR_STEP=scan_clock $(LAYPNR) flow/repair.tcl \
		> $(LOG_DIR)/4_2_scan_clock.log 2>&1 || (tail -20 $(LOG_DIR)/4_2_scan_clock.log; exit 1)

$(RESULTS_DIR)/4_3_setup.odb: $(RESULTS_DIR)/4_2_scan_clock.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow REPAIR_STEP=func_slow $(LAYPNR) flow/repair.tcl \
		> $(LOG_DIR)/4_3_setup.log 2>&1 || (tail -20 $(LOG_DIR)/4_3_setup.log; exit 1)

$(RESULTS_DIR)/4_4_hold.odb: $(RESULTS_DIR)/4_3_setup.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=fast REPAIR_STEP=func_fast $(LAYPNR) flow/repair.tcl \
		> $(LOG_DIR)/4_4_hold.log 2>&1 || (tail -20 $(LOG_DIR)/4_4_hold.log; exit 1)

$(RESULTS_DIR)/4_5_shift.odb: $(RESULTS_DIR)/4_4_hold.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_SHIFT) CORNERS="slow fast" REPAIR_STEP=shift $(LAYPNR) flow/repair.tcl \
		> $(LOG_DIR)/4_5_shift.log 2>&1 || (tail -20 $(LOG_DIR)/4_5_shift.log; exit 1)

# Routing, the ECO round on the routed database, and the final views
ROUTE_FROM ?= 4_5_shift
$(RESULTS_DIR)/5_1_grt.odb: $(call by_content,flow/route.tcl) $(RESULTS_DIR)/$(ROUTE_FROM).odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) ROUTE_STEP=global ROUTE_FROM=$(ROUTE_FROM) $(LAYPNR) flow/route.tcl > $(LOG_DIR)/5_1_grt.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/5_1_grt.log; exit 1)
	grep -E "GRT-9010|GRT-9011|^wns|^tns|^worst" $(LOG_DIR)/5_1_grt.log

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) ROUTE_STEP=detail $(LAYPNR) flow/route.tcl > $(LOG_DIR)/5_2_route.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/5_2_route.log; exit 1)

$(RESULTS_DIR)/5_2_branches.odb: $(call by_content,flow/eco.tcl $(STAGE_DEPS)) $(RESULTS_DIR)/5_2_route.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_SHIFT) CORNERS=slow ECO_STEP=scan_branches $(LAYPNR) flow/eco.tcl \
		> $(LOG_DIR)/5_2_branches.log 2>&1 || (tail -20 $(LOG_DIR)/5_2_branches.log; exit 1)
	grep -E "^clocks: .* pads taken out" $(LOG_DIR)/5_2_branches.log

$(RESULTS_DIR)/5_3_eco_setup.odb: $(RESULTS_DIR)/5_2_branches.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow ECO_STEP=func_slow $(LAYPNR) flow/eco.tcl \
		> $(LOG_DIR)/5_3_eco_setup.log 2>&1 || (tail -20 $(LOG_DIR)/5_3_eco_setup.log; exit 1)

# A level may put a stage of its own before the hold round
HOLD_FROM ?= 5_3_eco_setup
$(RESULTS_DIR)/5_4_eco_hold.odb: $(RESULTS_DIR)/$(HOLD_FROM).odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=fast ECO_STEP=func_fast ECO_FROM=$(HOLD_FROM) $(LAYPNR) flow/eco.tcl \
		> $(LOG_DIR)/5_4_eco_hold.log 2>&1 || (tail -20 $(LOG_DIR)/5_4_eco_hold.log; exit 1)

$(RESULTS_DIR)/5_5_eco_shift.odb: $(RESULTS_DIR)/5_4_eco_hold.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_SHIFT) CORNERS=fast ECO_STEP=shift $(LAYPNR) flow/eco.tcl \
		> $(LOG_DIR)/5_5_eco_shift.log 2>&1 || (tail -20 $(LOG_DIR)/5_5_eco_shift.log; exit 1)

$(RESULTS_DIR)/6_final.odb: $(call by_content,flow/final.tcl) $(RESULTS_DIR)/$(FINAL_FROM).odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) FINAL_STEP=write FINAL_FROM=$(FINAL_FROM) $(LAYPNR) flow/final.tcl > $(LOG_DIR)/6_1_final.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/6_1_final.log; exit 1)

# Routed timing with extracted wires, each mode at each corner in a session of its own
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS_DIR)/6_timing_mbd_$(mode)_$(corner).txt))
$(REPORTS_DIR)/6_timing_mbd_%.txt: $(RESULTS_DIR)/6_final.odb
	$(LAYPNR_ENV) SDC_FILE=constraints/mbd_$(word 1,$(subst _, ,$*)).sdc CORNERS=$(word 2,$(subst _, ,$*)) \
		FINAL_STEP=report $(LAYPNR) flow/final.tcl > $(LOG_DIR)/6_timing_$*.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/6_timing_$*.log; exit 1)

# GDS: the routed DEF with the cells' and SRAMs' layouts, streamed by KLayout
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
macro_view = $(firstword $(wildcard $(FLOW_PLATFORM)/$(1)/$(2).$(1) $(KIT_LIB)/sg13g2_sram/$(1)/$(2).$(1)))
GDS_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(call macro_view,lef,$(macro)))
GDS_CELLS := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call macro_view,gds,$(macro)))

$(RESULTS_DIR)/6_final.gds: $(call by_content,flow/gds.py) $(RESULTS_DIR)/6_final.odb
	klayout -zz -rd design=$(RESULTS_DIR)/6_final.def -rd out=$@ -rd lyt=$(FLOW_PLATFORM)/sg13g2.lyt \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -r flow/gds.py > $(LOG_DIR)/6_2_gds.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/6_2_gds.log; exit 1)

# Pictures of the placed and the routed block
$(FLOW_BUILD)/%.png: flow/image.tcl $(RESULTS_DIR)/%.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS_DIR)/$*.def IMAGE_FILE=$@ openroad -no_init -exit flow/image.tcl \
		> $(LOG_DIR)/image_$*.log 2>&1 || (tail -20 $(LOG_DIR)/image_$*.log; exit 1)

.PHONY: cts route eco final timing gds images signoff-run
cts: $(RESULTS_DIR)/4_5_shift.odb
route: $(RESULTS_DIR)/5_2_route.odb
eco: $(RESULTS_DIR)/5_5_eco_shift.odb
final: $(RESULTS_DIR)/6_final.odb $(TIMING_REPORTS)
	cat $(TIMING_REPORTS)
timing: $(TIMING_REPORTS)
gds: $(RESULTS_DIR)/6_final.gds
images: $(FLOW_BUILD)/3_3_place.png $(FLOW_BUILD)/6_final.png

# The level whose limits and targets the checks below hold this build to
CHECK_LEVEL ?= mbd
CHECK_LIMITS = signoff/$(CHECK_LEVEL).limits.toml
CHECK_ENV = CLOCK_LIMITS=$(CHECK_LIMITS)

# The placed block in each mode: every endpoint constrained, every constraint matching, each clock's
# and SRAM clock pin's uncertainty at the specification's figures, macros legal and every supply pin
# on the grid
$(REPORTS_DIR)/checks_%.txt: $(call by_content,flow/check.tcl constraints/mbd_%.sdc $(CHECK_LIMITS)) $(RESULTS_DIR)/3_3_place.odb
	$(LAYPNR_ENV) $(CHECK_ENV) CHECK_MODE=$* SDC_FILE=constraints/mbd_$*.sdc $(LAYPNR) flow/check.tcl > $(LOG_DIR)/check_$*.log 2>&1 \
		|| (tail -30 $(LOG_DIR)/check_$*.log; exit 1)
	! grep -E "$(SDC_NO_MATCH)" $(LOG_DIR)/check_$*.log
	cp $(LOG_DIR)/check_$*.log $@

# The same check must fail on constraints that except paths inside one clock: crossing lists that
# hold the first stages of both directions (func), and hold removed from the lockup latches (shift);
# on func constraints whose SRAM clock pins are given hold uncertainty alone or a setup figure below
# their clock's; and on constraints of each mode whose clocks' own figures fall below the
# specification's while the SRAM clock pins keep theirs
CHECK_FAILS_DIR := $(FLOW_BUILD)/checks_fails
.PHONY: flow-checks-fails
flow-checks-fails: $(RESULTS_DIR)/3_3_place.odb
	@mkdir -p $(CHECK_FAILS_DIR)
	! $(LAYPNR_ENV) $(CHECK_ENV) CHECK_MODE=func SDC_FILE=tests/cases/func_same_clock.sdc REPORTS_DIR=$(CHECK_FAILS_DIR) $(LAYPNR) flow/check.tcl \
		> $(CHECK_FAILS_DIR)/func.log 2>&1
	grep -q 'clock clk_mac to u_ingress.g_read_pointer_sync.*both on clk_mac' $(CHECK_FAILS_DIR)/func.log
	! $(LAYPNR_ENV) $(CHECK_ENV) CHECK_MODE=shift SDC_FILE=tests/cases/shift_lockup_excepted.sdc REPORTS_DIR=$(CHECK_FAILS_DIR) $(LAYPNR) flow/check.tcl \
		> $(CHECK_FAILS_DIR)/shift.log 2>&1
	grep -q 'to scan_lockup_[0-9_]*/D, both on clk_scan' $(CHECK_FAILS_DIR)/shift.log
	sed -f tests/cases/sram_uncertainty_broken.sed constraints/mbd_func.sdc > $(CHECK_FAILS_DIR)/func_uncertainty.sdc
	! $(LAYPNR_ENV) $(CHECK_ENV) CHECK_MODE=func SDC_FILE=$(CHECK_FAILS_DIR)/func_uncertainty.sdc REPORTS_DIR=$(CHECK_FAILS_DIR) $(LAYPNR) flow/check.tcl \
		> $(CHECK_FAILS_DIR)/func_uncertainty.log 2>&1
	grep -q 'uncertainty: u_packet_buffer.u_bank0.u_macro/A_CLK is given -hold alone: give both -setup and -hold' \
		$(CHECK_FAILS_DIR)/func_uncertainty.log
	grep -q 'uncertainty: u_egress_s6.u_sram_low.u_macro/B_CLK is given setup 0.244 ns, below the 0.488 ns of clk_s6' \
		$(CHECK_FAILS_DIR)/func_uncertainty.log
	for mode in func shift; do \
		sed -f tests/cases/clock_uncertainty_low_$$mode.sed constraints/mbd_$$mode.sdc > $(CHECK_FAILS_DIR)/clock_uncertainty_$$mode.sdc \
			&& ! cmp -s constraints/mbd_$$mode.sdc $(CHECK_FAILS_DIR)/clock_uncertainty_$$mode.sdc || exit 1; \
		! $(LAYPNR_ENV) $(CHECK_ENV) CHECK_MODE=$$mode SDC_FILE=$(CHECK_FAILS_DIR)/clock_uncertainty_$$mode.sdc \
			REPORTS_DIR=$(CHECK_FAILS_DIR) $(LAYPNR) flow/check.tcl > $(CHECK_FAILS_DIR)/clock_uncertainty_$$mode.log 2>&1 || exit 1; \
		grep -q 'uncertainty: .* 0 faults at the pins' $(CHECK_FAILS_DIR)/clock_uncertainty_$$mode.log || exit 1; \
	done
	grep -q 'uncertainty: clk_core is given setup 0.100 ns, below 0.244 ns' $(CHECK_FAILS_DIR)/clock_uncertainty_func.log
	grep -q 'uncertainty: clk_ring is given no setup uncertainty of its own' $(CHECK_FAILS_DIR)/clock_uncertainty_func.log
	grep -q 'uncertainty: clk_s6_out is given hold 0.020 ns, below 0.050 ns' $(CHECK_FAILS_DIR)/clock_uncertainty_func.log
	grep -q 'uncertainty: clk_scan is given setup 1.000 ns, below 1.200 ns' $(CHECK_FAILS_DIR)/clock_uncertainty_shift.log

# Equivalence of the placed netlist, scan stitched, with the RTL. A synthesis with clock gates leaves
# hints with its stages, and the keys that the job then needs head their file. Its registers are
# then compared one to one with the reference's, which the search for a relation did not find
# within its budget. eqcheck takes no link in a path and
# no input beside its job, so it runs in the real folder with its inputs one folder below. The scan
# outputs' port buffers are left unconnected before the ports are taken off.
# An x, z or undriven net in the reference weakens the proof, so the rule stops where the reference
# findings name one, a case pragma or a read past an end. The descriptor queue's reads are bounded
# in the RTL and read zeros past the last entry, which the findings still report.
EQ_KNOWN_X := mbd_descriptor_queue\.sv:[0-9]+: this read of entry_value can pass the end
EQ_OTHER_X := ^(undriven|z|full_case|parallel_case)[[:blank:]]|can pass the end

# A level with clock gates from synthesis proves its synthesized netlist register by register
# instead (EQ_NETLIST), since the placed one holds lockup latches that no reference register pairs
# with; sign-off's equivalence check carries the proof from there to the routed netlist.
EQ_NETLIST ?= $(RESULTS_DIR)/3_3_place.v
$(EQ_DIR)/passed: tools/eqcheck.yaml tools/drop_port.py $(RESULTS_DIR)/3_3_place.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mbd $(addprefix --lib ,$(VIEW_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOG_DIR)/eqcheck_ref.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/eqcheck_ref.log; exit 1)
	test -s $(EQ_DIR)/in/ref.findings
	grep -v -E "$(EQ_KNOWN_X)" $(EQ_DIR)/in/ref.findings | grep -E "$(EQ_OTHER_X)"; test $$? -eq 1
	sed -E 's/\.(X|Y)\(scan_out\[[0-9]+\]\)/.\1()/' $(EQ_NETLIST) > $(EQ_DIR)/placed.v
	python3 tools/drop_port.py $(EQ_DIR)/placed.v $(EQ_DIR)/in/net.v scan_out
	if [ -d $(SYNTH_DIR)/hints ]; then cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/stages; else cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; fi
	sed -e "s|@LIBS@|$(foreach lib,$(VIEW_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	sed -n 's/^# the job needs //p' $(EQ_DIR)/in/stages/hints.lec >> $(EQ_DIR)/job.yaml
	if [ -d $(SYNTH_DIR)/hints ]; then echo "registers: paired" >> $(EQ_DIR)/job.yaml; fi
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	touch $@

# The same proof on the routed netlist, after the clock tree, the repairs and the ECO rounds
EQ_FINAL_DIR := $(FLOW_BUILD)/eqcheck_final
$(EQ_FINAL_DIR)/passed: tools/eqcheck.yaml tools/drop_port.py $(RESULTS_DIR)/6_final.odb
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	gatesyn ref --top mbd $(addprefix --lib ,$(VIEW_LIBS)) --remove-port scan_out \
		--findings $(EQ_FINAL_DIR)/in/ref.findings -o $(EQ_FINAL_DIR)/in/ref.v $(RTL_FILES) \
		> $(LOG_DIR)/eqcheck_final_ref.log 2>&1 || (tail -20 $(LOG_DIR)/eqcheck_final_ref.log; exit 1)
	test -s $(EQ_FINAL_DIR)/in/ref.findings
	grep -v -E "$(EQ_KNOWN_X)" $(EQ_FINAL_DIR)/in/ref.findings | grep -E "$(EQ_OTHER_X)"; test $$? -eq 1
	sed -E 's/\.(X|Y)\(scan_out\[[0-9]+\]\)/.\1()/' $(RESULTS_DIR)/6_final.v > $(EQ_FINAL_DIR)/routed.v
	python3 tools/drop_port.py $(EQ_FINAL_DIR)/routed.v $(EQ_FINAL_DIR)/in/net.v scan_out
	if [ -d $(SYNTH_DIR)/hints ]; then cp -r $(SYNTH_DIR)/hints $(EQ_FINAL_DIR)/in/stages; else cp -r $(SYNTH_DIR)/stages $(EQ_FINAL_DIR)/in/stages; fi
	sed -e "s|@LIBS@|$(foreach lib,$(VIEW_LIBS),'$(lib)',)|; s|,\]|]|" tools/eqcheck.yaml > $(EQ_FINAL_DIR)/job.yaml
	sed -n 's/^# the job needs //p' $(EQ_FINAL_DIR)/in/stages/hints.lec >> $(EQ_FINAL_DIR)/job.yaml
	if [ -d $(SYNTH_DIR)/hints ]; then echo "registers: paired" >> $(EQ_FINAL_DIR)/job.yaml; fi
	cd $$(realpath $(EQ_FINAL_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	touch $@

# Sign-off's early checks on the placed DEF
$(EARLY_DIR)/passed: $(RESULTS_DIR)/$(CTS_FROM).odb $(SDC_FUNC) $(SDC_SHIFT)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/$(CTS_FROM).def --out $(EARLY_DIR)
	touch $@

.PHONY: synth floorplan place flow-checks eqcheck eqcheck-final routed-equivalence early check-floorplan \
	check-floorplan-fails flow-ci tools-present
synth: $(SYNTH_DIR)/mbd.v
floorplan: $(RESULTS_DIR)/2_2_pdn.odb
place: $(RESULTS_DIR)/3_3_place.odb
flow-checks: $(REPORTS_DIR)/checks_func.txt $(REPORTS_DIR)/checks_shift.txt
eqcheck: $(EQ_DIR)/passed
eqcheck-final: $(EQ_FINAL_DIR)/passed
# The names that the Makefile and CI use, free of the tools' own names
routed-equivalence: eqcheck-final
tools-present:
	bash tools/check_tools.sh
early: $(EARLY_DIR)/passed

# The plan's section with the frozen outline of the level (CHECK_LEVEL, above) that the floorplan and
# outline checks hold this build to. A level's settings are 1.0's with its own folder's over them.
# The placed design is the one that the clock trees start from, spares included.
CHECK_PLAN ?= doc/plan.rst
PLAN_SECTION ?= $(if $(filter mbd_compact mbd_compact_lp,$(CHECK_LEVEL)),Compact derivative,Floorplan)
CHECK_TARGETS = --level $(CHECK_LEVEL) --plan $(CHECK_PLAN) --section "$(PLAN_SECTION)"
CHECK_SETTINGS = flow/setup.tcl $(filter-out flow/setup.tcl,$(wildcard $(FLOW_SCRIPTS)/setup.tcl))

check-floorplan: $(RESULTS_DIR)/$(CTS_FROM).odb
	python3 scripts/check_floorplan.py $(CHECK_TARGETS) --start $(RESULTS_DIR)/2_2_pdn.def \
		--placed $(RESULTS_DIR)/$(CTS_FROM).def --settings $(CHECK_SETTINGS)

# The floorplan check must find the faults of a crafted layout, and exit 1 there. Each level's
# targets must also fail on the other level's outline, and the derivative's on a crafted layout
# with a far clk_core read wire, a narrow pin-row channel and two west pins out of 1.3's order,
# where a clk_s6 read wire of 385 um stays within its own bound and the spare flop must not count
# as a scan flop, and on the turned macro of the first layout. The crafted plan holds both
# outlines and the plan's read-wire bounds. A plan without the derivative's section cannot be
# checked.
FLOORPLAN_FAILS_DIR := $(FLOW_BUILD)/floorplan_fails
LEVELS_PLAN := tests/cases/plan_compact.rst
START_OF = --start tests/cases/$(1).def --placed tests/cases/$(1).def --settings flow/setup.tcl

check-floorplan-fails:
	python3 scripts/check_floorplan.py --start tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
		--settings flow/setup.tcl; test $$? -eq 1
	@mkdir -p $(FLOORPLAN_FAILS_DIR)
	python3 scripts/check_floorplan.py --level mbd --plan doc/plan.rst $(call START_OF,floorplan_compact) \
		| tee $(FLOORPLAN_FAILS_DIR)/mbd_on_compact.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS the (die|core) of the start design is" $(FLOORPLAN_FAILS_DIR)/mbd_on_compact.txt) -eq 2
	python3 scripts/check_floorplan.py --level mbd_compact --plan $(LEVELS_PLAN) $(call START_OF,outline_mbd) \
		| tee $(FLOORPLAN_FAILS_DIR)/compact_on_mbd.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS the (die|core) of the start design is" $(FLOORPLAN_FAILS_DIR)/compact_on_mbd.txt) -eq 2
	python3 scripts/check_floorplan.py --level mbd_compact --plan $(LEVELS_PLAN) $(call START_OF,floorplan_compact) \
		| tee $(FLOORPLAN_FAILS_DIR)/compact.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "^MISS A_DOUT\[1\] of u_packet_buffer.u_bank0.u_macro is 467.1 um from" $(FLOORPLAN_FAILS_DIR)/compact.txt
	test $$(grep -c "^MISS the pin row on the [a-z]* edge of u_egress_s6" $(FLOORPLAN_FAILS_DIR)/compact.txt) -eq 2
	grep -q "^MISS pins on the west edge leave release 1.3's order at mac_tdata\[61\]" $(FLOORPLAN_FAILS_DIR)/compact.txt
	! grep -E "^MISS (the (die|core) of the start design|.*scan flops|B_DOUT\[0\] of u_egress_s6)" $(FLOORPLAN_FAILS_DIR)/compact.txt
	python3 scripts/check_floorplan.py --level mbd_compact --plan $(LEVELS_PLAN) $(call START_OF,floorplan_bad) \
		| tee $(FLOORPLAN_FAILS_DIR)/compact_bad.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "^MISS u_ingress.u_sram_high.u_macro is E, a macro is R0 (N) or MX (FS)" $(FLOORPLAN_FAILS_DIR)/compact_bad.txt
	python3 scripts/check_floorplan.py --level mbd_compact --plan tests/cases/plan_no_core.rst \
		$(call START_OF,floorplan_compact); test $$? -eq 2

# CI: synthesis and layout through global placement, their checks, early sign-off, equivalence and
# the floorplan targets
flow-ci: flow-checks flow-checks-fails early eqcheck check-floorplan check-floorplan-fails

# Sign-off of the routed block: every view from a clean build, then the sign-off command
.PHONY: signoff-run
signoff-run: gds final images
	signoff run signoff/mbd.toml --out $(SIGNOFF_OUT)/mbd -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Scan shift through every chain of the routed netlist, or of another one given as SCAN_NETLIST,
# whose layout's scan report lies beside it in reports/
DFT_DIR ?= build/dft
SIM_THREADS ?= 4
SCAN_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))../reports/scan_chains.txt
SCAN_BENCH ?= tb/mbd_scan_shift_tb.sv
export SIM_THREADS

# The folder with the level's rtl/, tb/ and model/, and the design file that lists its bench runs
BENCH_SOURCE ?= .
BENCH_DESIGN ?= design.json

$(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.odb

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails
scan-shift: $(SCAN_NETLIST) $(SOURCE_COPY)
	sh tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(DFT_DIR)/scan_shift $(SCAN_BENCH)

# With scan_in[3] cut, chain 3 must fail and the seven others pass
scan-shift-fails: $(SCAN_NETLIST) $(SOURCE_COPY)
	@mkdir -p $(DFT_DIR)/scan_shift_cut
	sed -f tests/cases/scan_in_cut.sed $(SCAN_NETLIST) > $(DFT_DIR)/scan_shift_cut/mbd.v
	! sh tools/scan_shift.sh $(DFT_DIR)/scan_shift_cut/mbd.v $(SCAN_REPORT) $(DFT_DIR)/scan_shift_cut $(SCAN_BENCH)
	grep -q '^chain 3: pattern never seen' $(DFT_DIR)/scan_shift_cut/scan_shift.log
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(DFT_DIR)/scan_shift_cut/scan_shift.log

# The RTL's control outputs through a reset held from time zero
xcheck: $(SOURCE_COPY)
	sh tools/xcheck.sh $(BENCH_SOURCE)/rtl $(DFT_DIR)/xcheck $(BENCH_SOURCE)/tb/mbd_xcheck_tb.sv

# A divider without its clear leaves clk_s6_out unknown, which must fail
xcheck-fails: $(SOURCE_COPY)
	rm -rf $(DFT_DIR)/xcheck_bad
	mkdir -p $(DFT_DIR)/xcheck_bad
	cp -r $(BENCH_SOURCE)/rtl $(DFT_DIR)/xcheck_bad/rtl
	patch -s -p1 -d $(DFT_DIR)/xcheck_bad < tests/cases/divider_no_clear.patch
	! sh tools/xcheck.sh $(DFT_DIR)/xcheck_bad/rtl $(DFT_DIR)/xcheck_bad $(BENCH_SOURCE)/tb/mbd_xcheck_tb.sv
	grep -q ' ns: clk_s6_out is x' $(DFT_DIR)/xcheck_bad/xcheck.log

# The bench from random start states of the block, two seeds for each run
.PHONY: random-start random-start-fails
random-start: $(SOURCE_COPY)
	SIM_JOBS=$(SIM_THREADS) bash tools/random_start.sh $(BENCH_SOURCE)/rtl $(DFT_DIR)/random_start "1 2" $(BENCH_DESIGN)

# With the scheduler's checks enabled by any reset pulse, its invariants must fire before the
# reset has acted
random-start-fails: $(SOURCE_COPY)
	rm -rf $(DFT_DIR)/random_start_bad
	mkdir -p $(DFT_DIR)/random_start_bad
	cp -r $(BENCH_SOURCE)/rtl $(DFT_DIR)/random_start_bad/rtl
	patch -s -p1 -d $(DFT_DIR)/random_start_bad < tests/cases/checks_before_reset.patch
	! SIM_JOBS=$(SIM_THREADS) bash tools/random_start.sh $(DFT_DIR)/random_start_bad/rtl $(DFT_DIR)/random_start_bad/runs \
		"1 2" $(BENCH_DESIGN)
	grep -q 'FAIL .*mbd_scheduler.sv:[0-9]*: packet does not start where the previous one ended' \
		$(DFT_DIR)/random_start_bad/runs/summary.txt

# Targets that the sign-off command does not measure: skew and insertion delay of the routed trees in
# each mode at each corner, the hold-fix share by cause and the frozen outline
TARGETS_DIR := $(FLOW_BUILD)/targets
CLOCK_SINKS := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS_DIR)/6_clock_sinks_$(mode)_$(corner).txt))

$(REPORTS_DIR)/6_clock_sinks_%.txt: $(call by_content,flow/clock_sinks.tcl flow/clocks.tcl) $(RESULTS_DIR)/6_final.odb
	$(LAYPNR_ENV) SDC_FILE=constraints/mbd_$(word 1,$(subst _, ,$*)).sdc CORNERS=$(word 2,$(subst _, ,$*)) \
		$(LAYPNR) flow/clock_sinks.tcl > $(LOG_DIR)/6_clock_sinks_$*.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/6_clock_sinks_$*.log; exit 1)

# All three run, so that every figure is printed, and the rule fails if any of them misses
.PHONY: targets targets-fails
targets: targets-fails $(CLOCK_SINKS) $(RESULTS_DIR)/6_final.odb
	status=0; \
	python3 scripts/check_clocks.py $(CLOCK_SINKS) || status=1; \
	python3 scripts/check_hold_cells.py $(REPORTS_DIR)/6_hold_cells.txt --def $(RESULTS_DIR)/6_final.def || status=1; \
	python3 scripts/check_outline.py $(CHECK_TARGETS) --start $(RESULTS_DIR)/2_2_pdn.def \
		--placed $(RESULTS_DIR)/$(CTS_FROM).def --final $(RESULTS_DIR)/6_final.def || status=1; \
	exit $$status

# Each check must find the faults of its crafted input and exit 1, and exit 2 on an input that it
# cannot read. The outline check must also fail on the other level's frozen outline, and on neither
# level's own.
targets-fails:
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/check_clocks.py tests/cases/clock_sinks_bad.txt | tee $(TARGETS_DIR)/clocks_bad.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS (func slow core: skew|func fast s6: insertion|shift slow core\+s6: skew|shift fast: sinks reached by no clock)" \
		$(TARGETS_DIR)/clocks_bad.txt) -eq 4
	python3 scripts/check_hold_cells.py tests/cases/hold_cells_bad.txt | tee $(TARGETS_DIR)/hold_cells_bad.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS (the causes hold|inserted cells add up|lockup: |scan: |hold-fix cells take)" $(TARGETS_DIR)/hold_cells_bad.txt) -eq 5
	python3 scripts/check_outline.py --start tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
		--final tests/cases/outline_bad.def --plan doc/plan.rst | tee $(TARGETS_DIR)/outline_bad.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS (the die of the placed|the die is|utilization at the start)" $(TARGETS_DIR)/outline_bad.txt) -eq 3
	python3 scripts/check_outline.py --start tests/cases/outline_moved.def --placed tests/cases/outline_moved.def \
		--final tests/cases/outline_moved.def --plan doc/plan.rst | tee $(TARGETS_DIR)/outline_moved.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS the final (die|core) (width|height) is " $(TARGETS_DIR)/outline_moved.txt) -eq 4
	python3 scripts/check_clocks.py /dev/null; test $$? -eq 2
	python3 scripts/check_hold_cells.py /dev/null; test $$? -eq 2
	python3 scripts/check_outline.py --start /dev/null --placed /dev/null --final /dev/null --plan doc/plan.rst; test $$? -eq 2
	python3 scripts/check_outline.py --start tests/cases/outline_moved.def --placed tests/cases/outline_moved.def \
		--final tests/cases/outline_moved.def --plan tests/cases/plan_no_core.rst | tee $(TARGETS_DIR)/outline_no_plan.txt; \
		test $${PIPESTATUS[0]} -eq 2
	grep -q "no core row in section Floorplan" $(TARGETS_DIR)/outline_no_plan.txt
	python3 scripts/check_outline.py --level mbd --plan doc/plan.rst --start tests/cases/floorplan_compact.def \
		--placed tests/cases/floorplan_compact.def --final tests/cases/floorplan_compact.def \
		| tee $(TARGETS_DIR)/outline_mbd_on_compact.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS the final (die|core) (width|height) is " $(TARGETS_DIR)/outline_mbd_on_compact.txt) -eq 4
	python3 scripts/check_outline.py --level mbd_compact --plan $(LEVELS_PLAN) --start tests/cases/outline_mbd.def \
		--placed tests/cases/outline_mbd.def --final tests/cases/outline_mbd.def \
		| tee $(TARGETS_DIR)/outline_compact_on_mbd.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -cE "^MISS the final (die|core) (width|height) is " $(TARGETS_DIR)/outline_compact_on_mbd.txt) -eq 4
	python3 scripts/check_outline.py --level mbd --plan doc/plan.rst --start tests/cases/outline_mbd.def \
		--placed tests/cases/outline_mbd.def --final tests/cases/outline_mbd.def > $(TARGETS_DIR)/outline_mbd.txt; \
		test $$? -eq 1
	python3 scripts/check_outline.py --level mbd_compact --plan $(LEVELS_PLAN) --start tests/cases/floorplan_compact.def \
		--placed tests/cases/floorplan_compact.def --final tests/cases/floorplan_compact.def \
		> $(TARGETS_DIR)/outline_compact.txt; test $$? -eq 1
	! grep -E "^MISS the (final (die|core)|(die|core) aspect)" $(TARGETS_DIR)/outline_mbd.txt $(TARGETS_DIR)/outline_compact.txt
	python3 scripts/check_outline.py --level mbd_compact --plan tests/cases/plan_no_core.rst \
		--start tests/cases/floorplan_compact.def --placed tests/cases/floorplan_compact.def \
		--final tests/cases/floorplan_compact.def; test $$? -eq 2

# Hold endpoints of the routed block by cause, each mode at each corner in a session of its own on
# the hand-off parasitics of that corner. A shift session fails when a lockup latch's D pin has no
# hold check, and its summary is then removed.
hold_spef = $(FLOW_BUILD)/handoff/mbd_$(if $(filter fast,$(1)),fast_1p32V_m40C,slow_1p08V_125C).spef
HOLD_CLASSES := $(foreach mode,func shift,$(foreach corner,fast slow,$(REPORTS_DIR)/6_hold_classes_$(mode)_$(corner).txt))

define hold_report_rule
$(REPORTS_DIR)/6_hold_classes_$(1)_$(2).txt: $(call by_content,flow/hold_report.tcl flow/clocks.tcl constraints/mbd_$(1).sdc) \
		$(RESULTS_DIR)/6_final.odb $(call hold_spef,$(2))
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(LAYPNR_ENV) SDC_FILE=constraints/mbd_$(1).sdc CORNERS=$(2) SPEF_FILE=$(call hold_spef,$(2)) \
		$(LAYPNR) flow/hold_report.tcl > $(LOG_DIR)/6_hold_classes_$(1)_$(2).log 2>&1 \
		|| (tail -5 $(LOG_DIR)/6_hold_classes_$(1)_$(2).log; rm -f $$@; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,fast slow,$(eval $(call hold_report_rule,$(mode),$(corner)))))

.PHONY: hold-report hold-report-fails
hold-report: $(HOLD_CLASSES)
	@for report in $(HOLD_CLASSES); do echo "$$report"; cat "$$report"; done

# Shift constraints whose crossing-source exception also takes the hold checks off lockup latches'
# D pins must fail the report, which names those pins
HOLD_BAD_DIR := $(TARGETS_DIR)/hold_lockup_excepted
hold-report-fails: $(call by_content,flow/hold_report.tcl flow/clocks.tcl) $(RESULTS_DIR)/6_final.odb $(call hold_spef,fast)
	@mkdir -p $(HOLD_BAD_DIR)
	! $(LAYPNR_ENV) REPORTS_DIR=$(HOLD_BAD_DIR) SDC_FILE=tests/cases/shift_lockup_excepted.sdc CORNERS=fast \
		SPEF_FILE=$(call hold_spef,fast) $(LAYPNR) flow/hold_report.tcl > $(HOLD_BAD_DIR)/hold_report.log 2>&1
	test -s $(HOLD_BAD_DIR)/6_hold_classes_shift_fast.txt
	grep -E "^hold report: [1-9][0-9]* of [0-9]+ lockup latch D pins have no hold check in shift" \
		$(HOLD_BAD_DIR)/hold_report.log

# The pin table of the integration notes, from the abstract of the routed block
PIN_LEF ?= $(FLOW_BUILD)/handoff/mbd.lef

.PHONY: pin-table pin-table-check pin-table-check-fails
PIN_TABLE ?= doc/pins.rst
pin-table: $(PIN_LEF)
	python3 scripts/pin_table.py $(PIN_LEF) --output $(PIN_TABLE)

pin-table-check: $(PIN_LEF)
	python3 scripts/pin_table.py $(PIN_LEF) --check $(PIN_TABLE)

# A small abstract whose clk_eb has moved from the east edge to the south must fail against the
# table of its unmoved form on that pin alone, and an abstract that cannot be read must exit 2
pin-table-check-fails:
	@mkdir -p $(TARGETS_DIR)
	python3 scripts/pin_table.py tests/cases/pins_moved.lef --check tests/cases/pins_small.rst \
		| tee $(TARGETS_DIR)/pins_moved.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -c "^MISS" $(TARGETS_DIR)/pins_moved.txt) -eq 1
	grep -q "^MISS clk_eb is on the south edge in the LEF, the east edge in" $(TARGETS_DIR)/pins_moved.txt
	python3 scripts/pin_table.py /dev/null --check tests/cases/pins_small.rst; test $$? -eq 2
