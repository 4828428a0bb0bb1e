# Release 1.3: the metal-only functional ECO on the routed 1.2 database, drawn with 1.2's spares.
# Included by the top Makefile after eco2.mk; every path is relative to the repository root.
#
# The RTL and bench changes are patches in eco/eco3/, applied after 1.1's to a copy under
# build/eco3/src. The copy is synthesized by the 1.0 script, and its netlist is the reference.

ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_SYNTH := $(ECO3_FLOW)/synth
ECO3_RESULTS := $(ECO3_FLOW)/results
ECO3_REPORTS := $(ECO3_FLOW)/reports
ECO3_LOGS := $(ECO3_FLOW)/logs
ECO3_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch) eco/eco3/rtl.patch $(wildcard eco/eco3/bench.patch)

ifneq ($(FLOW_BUILD),$(ECO3_FLOW))
ifneq ($(FLOW_BUILD),$(ECO2_FLOW))
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))

# The patched copy, made again whenever a source or a patch changes in content
$(ECO3_SRC)/patched: $(call by_content,$(ECO3_PATCHES) $(ECO1_SOURCES))
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	touch $@

ECO3_RTL_FILES = $(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))

# Synthesis of the copy by the 1.0 script; a bench change leaves the netlist as it is
$(ECO3_SYNTH)/mbd.v: $(call by_content,tools/synth.tcl $(SDC_FUNC) eco/eco1/rtl.patch eco/eco3/rtl.patch $(RTL_FILES)) \
		| $(ECO3_SRC)/patched
	@mkdir -p $(ECO3_SYNTH) $(ECO3_LOGS)
	rm -rf $(ECO3_SYNTH)/stages
	gatesyn tools/synth.tcl $(ECO3_SYNTH) $(SDC_FUNC) $(ECO3_RTL_FILES) > $(ECO3_LOGS)/1_synth.log 2>&1 \
		|| (tail -20 $(ECO3_LOGS)/1_synth.log; exit 1)

# The changed endpoints, by function, between the routed 1.2 netlist and the 1.3 netlist
$(ECO3_RESULTS)/cones.txt: scripts/eco_cones.py $(ECO2_RESULTS)/6_final.v $(ECO3_SYNTH)/mbd.v
	@mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	python3 scripts/eco_cones.py --old $(ECO2_RESULTS)/6_final.v --new $(ECO3_SYNTH)/mbd.v \
		--liberty $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib --ignore 'scan_out*' --output $@ \
		> $(ECO3_LOGS)/9_0_cones.log || (cat $(ECO3_LOGS)/9_0_cones.log; rm -f $@; exit 1)
	grep "^eco_cones" $(ECO3_LOGS)/9_0_cones.log

# The change list, committed as eco/eco3/changes.txt, written again from the cones, the 1.2 layout
# and 1.2's slacks at the slow corner; make eco3-changes-check compares the two
ECO3_CHANGES := eco/eco3/changes.txt
ECO3_LIBERTY := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO3_RESULTS)/changes.txt: scripts/eco_patch.py scripts/eco_cones.py $(ECO3_RESULTS)/cones.txt \
		$(ECO2_RESULTS)/6_final.odb $(ECO2_REPORTS)/slacks_eco2_func_slow.txt
	python3 scripts/eco_patch.py --old $(ECO2_RESULTS)/6_final.v --new $(ECO3_SYNTH)/mbd.v \
		--cones $(ECO3_RESULTS)/cones.txt --def $(ECO2_RESULTS)/6_final.def --liberty $(ECO3_LIBERTY) \
		--slacks $(ECO2_REPORTS)/slacks_eco2_func_slow.txt --output $@ > $(ECO3_LOGS)/9_0_changes.log \
		|| (cat $(ECO3_LOGS)/9_0_changes.log; rm -f $@; exit 1)
	grep "^eco_patch" $(ECO3_LOGS)/9_0_changes.log

.PHONY: eco3-changes eco3-changes-check
eco3-changes: $(ECO3_RESULTS)/changes.txt
	cp $< $(ECO3_CHANGES)

eco3-changes-check: $(ECO3_RESULTS)/changes.txt
	diff $(ECO3_CHANGES) $<

# The stage on the 1.2 final database: the listed pins rewired, then the listed nets routed alone
# in a scratch session where every other net is held as special wiring, and their wires spliced in
ECO3_ENV := FLOW_DIR=flow RESULTS_DIR=$(ECO3_RESULTS) REPORTS_DIR=$(ECO3_REPORTS) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(SDC_FUNC) CORNERS=slow CHANGES_FILE=$(ECO3_CHANGES)

$(ECO3_RESULTS)/9_1_edited.odb: $(call by_content,eco/eco3/eco.tcl $(ECO3_CHANGES) flow/setup.tcl flow/clocks.tcl) \
		$(ECO2_RESULTS)/6_final.odb
	@mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS) $(ECO3_LOGS)
	$(ECO3_ENV) ECO_STEP=edit START_DB=$(ECO2_RESULTS)/6_final.odb $(LAYPNR) eco/eco3/eco.tcl \
		> $(ECO3_LOGS)/9_1_edited.log 2>&1 || (tail -20 $(ECO3_LOGS)/9_1_edited.log; exit 1)
	grep "^eco3:" $(ECO3_LOGS)/9_1_edited.log

$(ECO3_RESULTS)/9_2_routed.def: $(ECO3_RESULTS)/9_1_edited.odb
	$(ECO3_ENV) ECO_STEP=route $(LAYPNR) eco/eco3/eco.tcl > $(ECO3_LOGS)/9_2_routed.log 2>&1 \
		|| (tail -20 $(ECO3_LOGS)/9_2_routed.log; exit 1)
	grep "^eco3:" $(ECO3_LOGS)/9_2_routed.log

$(ECO3_RESULTS)/9_3_spliced.def: $(ECO3_RESULTS)/9_2_routed.def
	$(SPARES) splice --def $(ECO3_RESULTS)/9_1_edited.def --ties $< --changes $(ECO3_CHANGES) --out $@

$(ECO3_RESULTS)/9_3_patched.odb: $(ECO3_RESULTS)/9_3_spliced.def
	$(ECO3_ENV) ECO_STEP=final $(LAYPNR) eco/eco3/eco.tcl > $(ECO3_LOGS)/9_3_patched.log 2>&1 \
		|| (tail -20 $(ECO3_LOGS)/9_3_patched.log; exit 1)
	grep -E "^eco3:|^worst" $(ECO3_LOGS)/9_3_patched.log

# From here the build folder is a layout build like 1.0's, as for 1.1 and 1.2
ECO3_INHERITED := 2_2_pdn.def 3_3_place.def
$(ECO3_RESULTS)/5_5_eco_shift.odb: $(ECO3_RESULTS)/9_3_patched.odb
	ln -sf 9_3_patched.odb $@
	for file in $(ECO3_INHERITED); do ln -sf $$(realpath $(RESULTS_DIR)/$$file) $(ECO3_RESULTS)/$$file; done
	ln -sf $$(realpath $(REPORTS_DIR)/scan_chains.txt) $(ECO3_REPORTS)/scan_chains.txt

# The 1.0 rules on this build, with the 1.3 netlist and RTL as the reference
ECO3_MAKE = $(MAKE) FLOW_BUILD=$(ECO3_FLOW) RTL_FILES="$(ECO3_RTL_FILES)" \
	-o $(ECO3_RESULTS)/5_4_eco_hold.odb -o $(ECO3_SYNTH)/mbd.v

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) final

.PHONY: eco3-src eco3-synth eco3-cones eco3 eco3-final eco3-handoff eco3-views eco3-signoff-run eco3-test
eco3-src: $(ECO3_SRC)/patched
eco3-synth: $(ECO3_SYNTH)/mbd.v
eco3-cones: $(ECO3_RESULTS)/cones.txt
eco3: $(ECO3_RESULTS)/5_5_eco_shift.odb

eco3-final: $(ECO3_RESULTS)/5_5_eco_shift.odb $(ECO3_SRC)/patched $(ECO3_SYNTH)/mbd.v
	$(ECO3_MAKE) final gds $(ECO3_FLOW)/6_final.png handoff

eco3-handoff: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) handoff

# The committed views of release 1.3
ECO3_VIEWS := eco/eco3/views
eco3-views: eco3-handoff
	@mkdir -p $(ECO3_VIEWS)
	rm -f $(ECO3_VIEWS)/*.lef $(ECO3_VIEWS)/*.lib
	sed $(HANDOFF_LEF_SED) $(ECO3_FLOW)/handoff/mbd.lef > $(ECO3_VIEWS)/mbd.lef
	for model in $(HANDOFF_MODELS); do \
		sed $(HANDOFF_LIB_SED) $(ECO3_FLOW)/handoff/mbd_$$model.lib > $(ECO3_VIEWS)/mbd_$$model.lib || exit 1; \
	done
	head -qn1 $(ECO3_VIEWS)/*.lef $(ECO3_VIEWS)/*.lib

eco3-signoff-run: eco3-final
	signoff run signoff/mbd_eco3.toml --out $(SIGNOFF_OUT)/mbd_eco3 -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# CI: the configuration's lock, design and bench runs on the patched copy
eco3-test: $(ECO3_SRC)/patched
	signoff run signoff/mbd_eco3.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco3-test

# The 1.0 checks of what sign-off does not measure, on this build
.PHONY: eco3-targets eco3-hold-report eco3-routed-equivalence eco3-pin-table-check eco3-handoff-check
eco3-targets: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) targets

eco3-hold-report: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) hold-report

eco3-routed-equivalence: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) routed-equivalence

eco3-pin-table-check: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) pin-table-check

eco3-handoff-check: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) handoff-check

# Hand-off constraints of each mode and corner from release 1.3's final database, checked against
# sign-off of mbd_eco3
.PHONY: eco3-handoff-corners eco3-handoff-corners-check eco3-handoff-corners-check-fails
eco3-handoff-corners: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) handoff-corners

eco3-handoff-corners-check: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) HANDOFF_SIGNOFF_LEVEL=mbd_eco3 handoff-corners-check

eco3-handoff-corners-check-fails: $(ECO3_RESULTS)/5_5_eco_shift.odb
	$(ECO3_MAKE) HANDOFF_SIGNOFF_LEVEL=mbd_eco3 handoff-corners-check-fails

endif
endif
endif

ifneq ($(FLOW_BUILD),$(ECO3_FLOW))
ifneq ($(FLOW_BUILD),$(ECO2_FLOW))
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))

# The spare checks after the change: every unused spare as in 1.2, every used spare and cut pin
# against the change list, and the reach that each region keeps of each kind
ECO3_BAD := $(ECO3_REPORTS)/spare_check_fails

.PHONY: eco3-spare-check eco3-spare-check-fails eco3-spare-report
eco3-spare-check: $(ECO3_RESULTS)/6_final.odb
	@mkdir -p $(ECO3_REPORTS)
	$(SPARES) check --def $(ECO3_RESULTS)/6_final.def --lef $(ECO2_LEFS) --plan doc/plan.rst \
		--changes $(ECO3_CHANGES) | tee $(ECO3_REPORTS)/spare_check.txt; test $${PIPESTATUS[0]} -eq 0

# Seen to fail on the 1.2 layout, where the spares that the list uses are still tied, and on a
# change list with a line that cannot be read
eco3-spare-check-fails: $(ECO2_RESULTS)/6_final.odb
	@mkdir -p $(ECO3_BAD)
	$(SPARES) check --def $(ECO2_RESULTS)/6_final.def --lef $(ECO2_LEFS) --plan doc/plan.rst \
		--changes $(ECO3_CHANGES) > $(ECO3_BAD)/release_1_2.txt; test $$? -eq 1
	grep "^MISS" $(ECO3_BAD)/release_1_2.txt
	grep -q "^MISS .* is still on the tie net" $(ECO3_BAD)/release_1_2.txt
	sed -f tests/cases/spare_changes_unreadable.sed tests/cases/spare_changes_example.txt \
		> $(ECO3_BAD)/unreadable_changes.txt
	$(SPARES) check --def $(ECO2_RESULTS)/6_final.def --lef $(ECO2_LEFS) --plan doc/plan.rst \
		--changes $(ECO3_BAD)/unreadable_changes.txt; test $$? -eq 2

# The spare list of the hand-off, with the used spares marked
eco3-spare-report: $(ECO3_RESULTS)/6_final.odb
	@mkdir -p $(ECO3_FLOW)/handoff
	$(SPARES) report --def $(ECO3_RESULTS)/6_final.def --lef $(ECO2_LEFS) --plan doc/plan.rst \
		--changes $(ECO3_CHANGES) --out $(ECO3_FLOW)/handoff/mbd_spares.txt

# Every endpoint's slack of 1.2 and 1.3 in each mode at each corner, by the layout's own timing and
# 1.2's hand-off constraints. Those name the register that each port budget counts from, picked
# once on 1.2 at the three corners. The mode's own constraints pick it again in every session among
# hundreds of registers within 1 ps of the mean, and the layout's timer credits an output port only
# with the part of that register's clock path that the port's own register shares, so a pick on
# another branch moved scan_out[6] by 72.5 ps from 1.1 to 1.2 with no clocked cell changed.
eco3_sdc = $(ECO2_FLOW)/handoff/mbd_$(1).sdc
ECO3_SLACKS := $(foreach release,eco2 eco3,$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	$(ECO3_REPORTS)/slacks_$(release)_$(mode)_$(corner).txt)))
eco3_slacks_db = $(if $(filter eco2,$(1)),$(ECO2_RESULTS),$(ECO3_RESULTS))/6_final.odb

define eco3_slack_rule
$(ECO3_REPORTS)/slacks_$(1)_$(2)_$(3).txt: $(call by_content,eco/eco2/spares.tcl) $(call eco3_sdc,$(2)) \
		$(call eco3_slacks_db,$(1))
	@mkdir -p $(ECO3_REPORTS) $(ECO3_LOGS) $(ECO3_FLOW)/slacks/$(1)_$(2)_$(3)
	FLOW_DIR=flow RESULTS_DIR=$(ECO3_FLOW)/slacks/$(1)_$(2)_$(3) REPORTS_DIR=$(ECO3_REPORTS) NUM_CORES=$(NUM_CORES) \
		SDC_FILE=$(call eco3_sdc,$(2)) CORNERS=$(3) ECO_STEP=slacks START_DB=$(call eco3_slacks_db,$(1)) \
		REPORT_FILE=$$@ $(LAYPNR) eco/eco2/spares.tcl > $(ECO3_LOGS)/slacks_$(1)_$(2)_$(3).log 2>&1 \
		|| (tail -20 $(ECO3_LOGS)/slacks_$(1)_$(2)_$(3).log; rm -f $$@; exit 1)
endef
$(foreach release,eco2 eco3,$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	$(eval $(call eco3_slack_rule,$(release),$(mode),$(corner))))))

# Endpoint slack of 1.2 against 1.3 by cause. Every endpoint that falls by more than 5 ps is traced
# on its worst setup and hold path in 1.3, as are the endpoints in the fanout of the cut pins and
# used spares; the report names the nets on each path that the change routed or whose capacitance
# in the corner's hand-off SPEF moved, and fails on a fall outside the changed cones with neither.
ECO3_CAUSES := $(ECO3_REPORTS)/slack_causes
ECO3_CAUSE_PATHS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(ECO3_CAUSES)/paths_$(mode)_$(corner).txt))
ECO3_CAUSE_SPEFS := $(foreach release,$(ECO2_FLOW) $(ECO3_FLOW),\
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(release)/handoff/mbd_$(corner).spef))
ECO3_CAUSE_ARGS := --changes $(ECO3_CHANGES) --spef-before $(ECO2_FLOW)/handoff/mbd --spef-after $(ECO3_FLOW)/handoff/mbd

define eco3_cause_rule
$(ECO3_CAUSES)/endpoints_$(1)_$(2).txt: scripts/slack_causes.py $(ECO3_CHANGES) \
		$(ECO3_REPORTS)/slacks_eco2_$(1)_$(2).txt $(ECO3_REPORTS)/slacks_eco3_$(1)_$(2).txt
	@mkdir -p $(ECO3_CAUSES)
	python3 scripts/slack_causes.py endpoints --before $(ECO3_REPORTS)/slacks_eco2_$(1)_$(2).txt \
		--after $(ECO3_REPORTS)/slacks_eco3_$(1)_$(2).txt --changes $(ECO3_CHANGES) --output $$@ || (rm -f $$@; exit 1)

$(ECO3_CAUSES)/paths_$(1)_$(2).txt: $(call by_content,eco/eco3/path_nets.tcl) $(call eco3_sdc,$(1)) \
		$(ECO3_CAUSES)/endpoints_$(1)_$(2).txt $(ECO3_RESULTS)/6_final.odb
	@mkdir -p $(ECO3_LOGS) $(ECO3_FLOW)/path_nets/$(1)_$(2)
	FLOW_DIR=flow RESULTS_DIR=$(ECO3_FLOW)/path_nets/$(1)_$(2) REPORTS_DIR=$(ECO3_CAUSES) NUM_CORES=$(NUM_CORES) \
		SDC_FILE=$(call eco3_sdc,$(1)) CORNERS=$(2) START_DB=$(ECO3_RESULTS)/6_final.odb \
		ENDPOINTS_FILE=$(ECO3_CAUSES)/endpoints_$(1)_$(2).txt REPORT_FILE=$$@ $(LAYPNR) eco/eco3/path_nets.tcl \
		> $(ECO3_LOGS)/path_nets_$(1)_$(2).log 2>&1 || (tail -20 $(ECO3_LOGS)/path_nets_$(1)_$(2).log; rm -f $$@; exit 1)
	grep "^path nets:" $(ECO3_LOGS)/path_nets_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,slow typ fast,$(eval $(call eco3_cause_rule,$(mode),$(corner)))))

.PHONY: eco3-slack-causes eco3-slack-causes-fails
eco3-slack-causes: scripts/slack_causes.py $(ECO3_SLACKS) $(ECO3_CAUSE_PATHS) $(ECO3_CAUSE_SPEFS)
	python3 scripts/slack_causes.py report --before $(ECO3_REPORTS)/slacks_eco2 --after $(ECO3_REPORTS)/slacks_eco3 \
		--paths $(ECO3_CAUSES)/paths $(ECO3_CAUSE_ARGS) > $(ECO3_REPORTS)/slack_causes.txt; \
		status=$$?; sed -n '/^Summary/,$$p;/cannot run/p' $(ECO3_REPORTS)/slack_causes.txt; exit $$status

# Seen to fail on a crafted pair in which u_egress_s6.skid_count[0] falls by 20 ps with nothing of
# the change on its path, and to stop on a missing slack file
ECO3_CAUSES_BAD := $(ECO3_REPORTS)/slack_causes_fails
eco3-slack-causes-fails: scripts/slack_causes.py $(call by_content,eco/eco3/path_nets.tcl) $(call eco3_sdc,func) \
		$(ECO3_RESULTS)/6_final.odb $(ECO3_CAUSE_SPEFS)
	@mkdir -p $(ECO3_CAUSES_BAD) $(ECO3_LOGS) $(ECO3_FLOW)/path_nets/fails
	python3 scripts/slack_causes.py endpoints --before tests/cases/slack_causes_before_func_slow.txt \
		--after tests/cases/slack_causes_after_func_slow.txt --changes $(ECO3_CHANGES) \
		--output $(ECO3_CAUSES_BAD)/endpoints_func_slow.txt
	FLOW_DIR=flow RESULTS_DIR=$(ECO3_FLOW)/path_nets/fails REPORTS_DIR=$(ECO3_CAUSES_BAD) NUM_CORES=$(NUM_CORES) \
		SDC_FILE=$(call eco3_sdc,func) CORNERS=slow START_DB=$(ECO3_RESULTS)/6_final.odb \
		ENDPOINTS_FILE=$(ECO3_CAUSES_BAD)/endpoints_func_slow.txt REPORT_FILE=$(ECO3_CAUSES_BAD)/paths_func_slow.txt \
		$(LAYPNR) eco/eco3/path_nets.tcl > $(ECO3_LOGS)/path_nets_fails.log 2>&1 \
		|| (tail -20 $(ECO3_LOGS)/path_nets_fails.log; exit 1)
	python3 scripts/slack_causes.py report --before tests/cases/slack_causes_before \
		--after tests/cases/slack_causes_after --paths $(ECO3_CAUSES_BAD)/paths $(ECO3_CAUSE_ARGS) \
		--modes func --corners slow > $(ECO3_CAUSES_BAD)/crafted.txt; test $$? -eq 1
	grep "^NO CAUSE" $(ECO3_CAUSES_BAD)/crafted.txt
	grep -q '^NO CAUSE func slow setup u_egress_s6.skid_count\[0\]' $(ECO3_CAUSES_BAD)/crafted.txt
	python3 scripts/slack_causes.py report --before tests/cases/slack_causes_before \
		--after tests/cases/slack_causes_missing --paths $(ECO3_CAUSES_BAD)/paths $(ECO3_CAUSE_ARGS) \
		--modes func --corners slow; test $$? -eq 2

# Reference register of each port budget, release beside release, in each mode at each corner, as
# the endpoint slack step times each database with the mode's own constraints. The table fails
# where a reference arrival moves by more than 5 ps from one release to the next.
PORT_REFERENCE_RELEASES := eco1 eco2 eco3
port_reference_db = $(if $(filter eco1,$(1)),$(ECO1_RESULTS),$(if $(filter eco2,$(1)),$(ECO2_RESULTS),$(ECO3_RESULTS)))/6_final.odb
PORT_REFERENCES := $(foreach release,$(PORT_REFERENCE_RELEASES),$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	$(ECO3_REPORTS)/port_reference_$(release)_$(mode)_$(corner).txt)))

define port_reference_rule
$(ECO3_REPORTS)/port_reference_$(1)_$(2)_$(3).txt: \
		$(call by_content,eco/eco3/port_reference.tcl flow/setup.tcl flow/clocks.tcl constraints/mbd_$(2).sdc) \
		$(call port_reference_db,$(1))
	@mkdir -p $(ECO3_REPORTS) $(ECO3_LOGS) $(ECO3_FLOW)/port_reference/$(1)_$(2)_$(3)
	FLOW_DIR=flow RESULTS_DIR=$(ECO3_FLOW)/port_reference/$(1)_$(2)_$(3) REPORTS_DIR=$(ECO3_REPORTS) \
		NUM_CORES=$(NUM_CORES) SDC_FILE=constraints/mbd_$(2).sdc CORNERS=$(3) START_DB=$(call port_reference_db,$(1)) \
		REPORT_FILE=$$@ $(LAYPNR) eco/eco3/port_reference.tcl > $(ECO3_LOGS)/port_reference_$(1)_$(2)_$(3).log 2>&1 \
		|| (tail -20 $(ECO3_LOGS)/port_reference_$(1)_$(2)_$(3).log; rm -f $$@; exit 1)
endef
$(foreach release,$(PORT_REFERENCE_RELEASES),$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	$(eval $(call port_reference_rule,$(release),$(mode),$(corner))))))

# Sign-off's slack in each mode at each corner, 1.2 beside 1.3: every mission target holds (setup
# at slow, hold at slow and fast) and fast-corner hold keeps the flow's aim of 50 ps
ECO3_FLOORS := --floor 'setup_slack_*_slow_*=0' --floor 'hold_slack_*_slow_*=0' --floor 'hold_slack_*_fast_*=0.05'

.PHONY: eco3-timing eco3-timing-fails eco2-shift-power eco3-shift-power
eco3-timing:
	@mkdir -p $(ECO3_REPORTS)
	python3 scripts/compare_signoff.py --before $(SIGNOFF_OUT)/mbd_eco2/report.json \
		--after $(SIGNOFF_OUT)/mbd_eco3/report.json $(ECO3_FLOORS) | tee $(ECO3_REPORTS)/eco3_timing.txt; \
		test $${PIPESTATUS[0]} -eq 0

eco3-timing-fails:
	python3 scripts/compare_signoff.py --before tests/cases/signoff_before.json \
		--after tests/cases/signoff_hold_aim_missed.json $(ECO3_FLOORS); test $$? -eq 1

# Shift power of the 1.2 and 1.3 routed netlists, by the rules that measure 1.0's and 1.1's
eco2-shift-power: eco2-handoff $(ECO1_SRC)/patched
	$(MAKE) FLOW_BUILD=$(ECO2_FLOW) shift-power

eco3-shift-power: eco3-handoff $(ECO3_SRC)/patched
	$(MAKE) FLOW_BUILD=$(ECO3_FLOW) shift-power

.PHONY: port-reference port-reference-fails
port-reference: $(PORT_REFERENCES)
	python3 scripts/port_reference_table.py --limit 0.005 --output $(ECO3_REPORTS)/port_reference.txt \
		$(foreach release,$(PORT_REFERENCE_RELEASES),--release $(subst eco,1.,$(release))=$(ECO3_REPORTS)/port_reference_$(release))

# The crafted pair moves the shift reference 72.5 ps late, and 1.2 counts from other registers than
# 1.1 at every corner in shift, so both fail; a missing report stops the table
port-reference-fails: $(PORT_REFERENCES)
	python3 scripts/port_reference_table.py --release before=tests/cases/port_reference_before \
		--release after=tests/cases/port_reference_after; test $$? -eq 1
	python3 scripts/port_reference_table.py --release 1.1=$(ECO3_REPORTS)/port_reference_eco1 \
		--release 1.2=$(ECO3_REPORTS)/port_reference_eco2 --same-reference | grep "^MISS"; test $${PIPESTATUS[0]} -eq 1
	python3 scripts/port_reference_table.py --release before=tests/cases/port_reference_before \
		--release after=tests/cases/port_reference_missing; test $$? -eq 2

endif
endif
endif
