# Release 1.1: the functional ECO on the routed 1.0 database. Included by the top Makefile after
# tools.mk; every path is relative to the repository root.
#
# The RTL and bench changes are patches in eco/eco1/, applied to a copy under build/eco1/src. The
# copy is synthesized by the same script as 1.0, and its netlist is the ECO's reference.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_SYNTH := $(ECO1_FLOW)/synth
ECO1_RESULTS := $(ECO1_FLOW)/results
ECO1_REPORTS := $(ECO1_FLOW)/reports
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.sv))

# The rules below are for the top build; the ECO's own build folder runs the 1.0 rules
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))

# The patched copy, made again whenever a source or a patch changes in content
$(ECO1_SRC)/patched: $(call by_content,$(ECO1_PATCHES) $(ECO1_SOURCES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

ECO1_RTL_FILES = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))

# Synthesis of the copy, by the script and constraints of 1.0. It follows the RTL patch and the RTL,
# so that a bench change leaves the netlist and the layout as they are.
$(ECO1_SYNTH)/mbd.v: $(call by_content,tools/synth.tcl $(SDC_FUNC) eco/eco1/rtl.patch $(RTL_FILES)) | $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_SYNTH) $(ECO1_LOGS)
	rm -rf $(ECO1_SYNTH)/stages
	gatesyn tools/synth.tcl $(ECO1_SYNTH) $(SDC_FUNC) $(ECO1_RTL_FILES) > $(ECO1_LOGS)/1_synth.log 2>&1 \
		|| (tail -20 $(ECO1_LOGS)/1_synth.log; exit 1)

# The changed endpoints and their gates, from the routed 1.0 netlist and the 1.1 netlist
$(ECO1_RESULTS)/cones.txt: scripts/eco_cones.py $(RESULTS_DIR)/6_final.v $(ECO1_SYNTH)/mbd.v
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	python3 scripts/eco_cones.py --old $(RESULTS_DIR)/6_final.v --new $(ECO1_SYNTH)/mbd.v \
		--liberty $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib --ignore 'scan_out*' --output $@ \
		> $(ECO1_LOGS)/7_0_cones.log || (cat $(ECO1_LOGS)/7_0_cones.log; rm -f $@; exit 1)
	grep "^eco_cones" $(ECO1_LOGS)/7_0_cones.log

# The ECO stage on the 1.0 final database, then one timing round for each mode and corner set
ECO1_ENV := FLOW_DIR=flow RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) NUM_CORES=$(NUM_CORES) \
	CONES_FILE=$(ECO1_RESULTS)/cones.txt

$(ECO1_RESULTS)/7_1_patch.odb: $(call by_content,eco/eco1/eco.tcl flow/setup.tcl flow/clocks.tcl $(SDC_FUNC)) \
		$(RESULTS_DIR)/6_final.odb $(ECO1_RESULTS)/cones.txt
	$(ECO1_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow ECO_STEP=patch START_DB=$(RESULTS_DIR)/6_final.odb \
		$(LAYPNR) eco/eco1/eco.tcl > $(ECO1_LOGS)/7_1_patch.log 2>&1 || (tail -20 $(ECO1_LOGS)/7_1_patch.log; exit 1)
	grep -E "^eco: [0-9]+|^worst" $(ECO1_LOGS)/7_1_patch.log

$(ECO1_RESULTS)/7_2_eco_setup.odb: $(ECO1_RESULTS)/7_1_patch.odb
	$(ECO1_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow ECO_STEP=func_slow $(LAYPNR) eco/eco1/eco.tcl \
		> $(ECO1_LOGS)/7_2_eco_setup.log 2>&1 || (tail -20 $(ECO1_LOGS)/7_2_eco_setup.log; exit 1)
	grep -E "^eco:|^worst" $(ECO1_LOGS)/7_2_eco_setup.log

$(ECO1_RESULTS)/7_3_eco_hold.odb: $(ECO1_RESULTS)/7_2_eco_setup.odb
	$(ECO1_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=fast ECO_STEP=func_fast $(LAYPNR) eco/eco1/eco.tcl \
		> $(ECO1_LOGS)/7_3_eco_hold.log 2>&1 || (tail -20 $(ECO1_LOGS)/7_3_eco_hold.log; exit 1)
	grep -E "^eco:|^worst" $(ECO1_LOGS)/7_3_eco_hold.log

$(ECO1_RESULTS)/7_4_eco_shift.odb: $(call by_content,$(SDC_SHIFT)) $(ECO1_RESULTS)/7_3_eco_hold.odb
	$(ECO1_ENV) SDC_FILE=$(SDC_SHIFT) CORNERS=fast ECO_STEP=shift $(LAYPNR) eco/eco1/eco.tcl \
		> $(ECO1_LOGS)/7_4_eco_shift.log 2>&1 || (tail -20 $(ECO1_LOGS)/7_4_eco_shift.log; exit 1)
	grep -E "^eco:|^worst" $(ECO1_LOGS)/7_4_eco_shift.log

# From here the ECO's build folder is a layout build like 1.0's: its last round stands where 1.0's
# final step reads, the floorplan and placement that it started from and the scan chains are 1.0's,
# and make runs the 1.0 rules on it, taking that round as done
ECO1_INHERITED := 2_2_pdn.def 3_3_place.def
$(ECO1_RESULTS)/5_5_eco_shift.odb: $(ECO1_RESULTS)/7_4_eco_shift.odb
	ln -sf 7_4_eco_shift.odb $@
	for file in $(ECO1_INHERITED); do ln -sf $$(realpath $(RESULTS_DIR)/$$file) $(ECO1_RESULTS)/$$file; done
	ln -sf $$(realpath $(REPORTS_DIR)/scan_chains.txt) $(ECO1_REPORTS)/scan_chains.txt

ECO1_MAKE = $(MAKE) FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL_FILES)" -o $(ECO1_RESULTS)/5_4_eco_hold.odb

# Setup and hold of the gated pins in each mode at each corner, before and after the ECO
ECO1_PIN_REPORTS := $(foreach when,before after,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(ECO1_REPORTS)/gated_pins_$(when)_$(mode)_$(corner).txt)))
eco1_pins_db = $(if $(filter before,$(1)),$(RESULTS_DIR)/6_final.odb,$(ECO1_RESULTS)/6_final.odb)

define eco1_pin_rule
$(ECO1_REPORTS)/gated_pins_$(1)_$(2)_$(3).txt: $(call eco1_pins_db,$(1)) $(ECO1_RESULTS)/cones.txt
	$(ECO1_ENV) SDC_FILE=constraints/mbd_$(2).sdc CORNERS=$(3) ECO_STEP=report START_DB=$(call eco1_pins_db,$(1)) \
		REPORT_FILE=$$@ $(LAYPNR) eco/eco1/eco.tcl > $(ECO1_LOGS)/gated_pins_$(1)_$(2)_$(3).log 2>&1 \
		|| (tail -20 $(ECO1_LOGS)/gated_pins_$(1)_$(2)_$(3).log; rm -f $$@; exit 1)
endef
$(foreach when,before after,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(eval $(call eco1_pin_rule,$(when),$(mode),$(corner))))))

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) final

.PHONY: eco1-src eco1-synth eco1-cones eco1-patch eco1 eco1-final eco1-pins eco1-handoff eco1-views
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_SYNTH)/mbd.v
eco1-cones: $(ECO1_RESULTS)/cones.txt
eco1-patch: $(ECO1_RESULTS)/7_1_patch.odb
eco1: $(ECO1_RESULTS)/5_5_eco_shift.odb

# The ECO's final database, timing, GDS, pictures and hand-off, by the 1.0 rules
eco1-final: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) final gds $(ECO1_FLOW)/6_final.png handoff

# The committed views of release 1.1 stand in a folder of their own, beside 1.0's views/
ECO1_VIEWS := eco/eco1/views

eco1-handoff: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) handoff

eco1-views: eco1-handoff
	@mkdir -p $(ECO1_VIEWS)
	rm -f $(ECO1_VIEWS)/*.lef $(ECO1_VIEWS)/*.lib
	sed $(HANDOFF_LEF_SED) $(ECO1_FLOW)/handoff/mbd.lef > $(ECO1_VIEWS)/mbd.lef
	for model in $(HANDOFF_MODELS); do \
		sed $(HANDOFF_LIB_SED) $(ECO1_FLOW)/handoff/mbd_$$model.lib > $(ECO1_VIEWS)/mbd_$$model.lib || exit 1; \
	done
	head -qn1 $(ECO1_VIEWS)/*.lef $(ECO1_VIEWS)/*.lib

# Sign-off of release 1.1: the ECO from the 1.0 database, every view, then the sign-off command
.PHONY: eco1-signoff-run eco1-test eco1-targets eco1-hold-report eco1-routed-equivalence eco1-pin-table-check \
	eco1-handoff-check
eco1-signoff-run: eco1-final
	signoff run signoff/mbd_eco1.toml --out $(SIGNOFF_OUT)/mbd_eco1 -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# CI: the ECO configuration's lock, design and every bench run on the patched copy
eco1-test: $(ECO1_SRC)/patched
	signoff run signoff/mbd_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-test

# The 1.0 checks of what sign-off does not measure, on the ECO's build
eco1-targets: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) targets

eco1-hold-report: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) hold-report

eco1-routed-equivalence: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) routed-equivalence

eco1-pin-table-check: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) pin-table-check

eco1-handoff-check: $(ECO1_RESULTS)/5_5_eco_shift.odb
	$(ECO1_MAKE) handoff-check

# Shift power of the ECO's routed netlist, by the rules that measure 1.0's
.PHONY: eco1-shift-power
eco1-shift-power: eco1-handoff $(ECO1_SRC)/patched
	$(MAKE) FLOW_BUILD=$(ECO1_FLOW) shift-power

eco1-pins: $(ECO1_PIN_REPORTS)
	@for report in $(ECO1_PIN_REPORTS); do echo "$$report"; cat "$$report"; done

endif
