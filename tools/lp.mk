# Release 1.5: the power-recovered compact derivative, release 1.3's function with one more RTL patch,
# laid out from RTL in release 1.4's die with 1.4's pins and macro places. Included by the top
# Makefile after compact.mk; every path is relative to the repository root.
#
# The 1.0 rules run on the level's own build folder through a sub-make, with the derivative's
# layout scripts and these settings: clock gating in synthesis, pins read from 1.4's abstract and
# kept in place, the capture registers of the ingress and sub-6 macros fenced, spare
# groups aimed 6 um inside each reach, gate root buffers sized to the tree's slew bound, a strong
# sub-6 root, clk_core's port path rebuilt with a repeater halfway and the scan clock's stops
# merged, clk_core and clk_s6 balanced within 0.20 ns, banks clocked 0.25 ns ahead, a downsizing
# stage after the routed setup round, a design repair at the slow corner after the shift round,
# and a last stage for stray repair buffers and hold at the fast corner. The hand-off
# parasitics are OpenROAD's extraction of the final DEF, as sign-off extracts it.

LP_DIR ?= build/compact_lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_RESULTS := $(LP_FLOW)/results
LP_REPORTS := $(LP_FLOW)/reports
LP_LOGS := $(LP_FLOW)/logs
LP_CORES ?= 6
LP_PATCHES := eco/lp/rtl.patch

# The patched copy: release 1.3's, and the power patch over it
$(LP_SRC)/patched: $(call by_content,$(LP_PATCHES)) $(ECO3_SRC)/patched
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

LP_RTL_FILES = $(sort $(wildcard $(LP_SRC)/rtl/*.sv))

LP_SETTINGS := PIN_REFERENCE=views/compact/mbd.lef PIN_PLACES=reference CAPTURE_FENCES="ingress_upper ingress_lower s6_upper s6_lower" \
	CTS_ROOT_BUFFER=sg13g2_buf_4 GATE_ROOT_SLEW=0.16 BANK_CLOCK_ADVANCE=0.20 ECO_CAP_MARGIN=25 \
	SUB6_ROOT_BUFFER=sg13g2_buf_16 PORT_PATH_BUFFER=sg13g2_buf_16 SCAN_STOP_MERGE=60 CORE_S6_BALANCE=0.20 CORE_ROOT_AT="1485 516" FORWARD_AT_LEAF=1
LP_MAKE = $(LP_SETTINGS) $(MAKE) FLOW_BUILD=$(LP_FLOW) FLOW_SCRIPTS=flow/compact RTL_FILES="$(LP_RTL_FILES)" \
	SYNTH_ENV=SYNTH_CLOCK_GATING=1 SPARE_MARGIN=6 CTS_FROM=3_4_spares HOLD_FROM=5_3_downsized FINAL_FROM=5_7_touch \
	NUM_CORES=$(LP_CORES) SIGNOFF_CONFIG=signoff/mbd_compact_lp.toml CHECK_LEVEL=mbd_compact_lp \
	DFT_DIR=$(LP_DIR)/dft SCAN_BENCH=$(LP_SRC)/tb/mbd_scan_shift_tb.sv PIN_TABLE=doc/pins_compact.rst \
	POWER_SOURCE=$(LP_SRC) EQ_NETLIST=$(LP_FLOW)/synth/mbd.v HANDOFF_PARASITICS=readback

ifeq ($(FLOW_BUILD),$(LP_FLOW))

# Cells downsized where the routed setup round left slack, before the hold rounds
$(RESULTS_DIR)/5_3_downsized.odb: $(call by_content,flow/eco.tcl $(STAGE_DEPS)) $(RESULTS_DIR)/5_3_eco_setup.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow ECO_STEP=downsize $(LAYPNR) flow/eco.tcl \
		> $(LOG_DIR)/5_3_downsized.log 2>&1 || (tail -20 $(LOG_DIR)/5_3_downsized.log; exit 1)
	grep -E "^eco: downsize" -A3 $(LOG_DIR)/5_3_downsized.log

# Nets that the fast-corner repair rounds left over the slow corner's slew or capacitance limit
$(RESULTS_DIR)/5_6_slew.odb: $(call by_content,flow/eco.tcl $(STAGE_DEPS)) $(RESULTS_DIR)/5_5_eco_shift.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=slow ECO_STEP=slew $(LAYPNR) flow/eco.tcl \
		> $(LOG_DIR)/5_6_slew.log 2>&1 || (tail -20 $(LOG_DIR)/5_6_slew.log; exit 1)
	grep -E "RSZ-00(34|35|36|37|38|39)|^eco: slew" -A2 $(LOG_DIR)/5_6_slew.log || true

# The last stage: stray repair buffers back beside their pins, then delay cells in front of the
# ends that the repair rounds left under the hold aim at the fast corner in func, each end keeping
# 0.5 ns of setup at that corner. The aim covers the 0.025 ns by which sign-off read an SRAM
# address input below the layout's own timing in build L19 (0.043 ns at sign-off, over 0.065 ns in
# the layout), so that sign-off's 0.050 ns aim holds.
$(RESULTS_DIR)/5_7_touch.odb: $(call by_content,flow/touch.tcl $(STAGE_DEPS)) $(RESULTS_DIR)/5_6_slew.odb
	$(LAYPNR_ENV) SDC_FILE=$(SDC_FUNC) CORNERS=fast TOUCH_FROM=5_6_slew TOUCH_TO=5_7_touch SPARE_REACH=150 STRAY_LIMIT=100 \
		HOLD_TOUCH_AIM=0.090 HOLD_TOUCH_SETUP_KEEP=0.5 $(LAYPNR) flow/touch.tcl \
		> $(LOG_DIR)/5_7_touch.log 2>&1 || (tail -20 $(LOG_DIR)/5_7_touch.log; exit 1)
	grep -E "^touch: [0-9]|^touch: hold, [0-9]|^touch: hold, routed, [0-9]" $(LOG_DIR)/5_7_touch.log

endif

# RV-8: the final DEF of every level is read back by OpenROAD, as sign-off reads it; the nets that
# its reader leaves in pieces are found by their wiring, and their paths are written again as trees
# grown from a pin. The shapes stay as they are; make readback and lp-readback then require every
# net whole.
$(RESULTS_DIR)/6_final.ordered: $(call by_content,scripts/order_wires.py scripts/split_nets.py flow/compact/readback.tcl) \
		$(RESULTS_DIR)/6_final.odb
	DEF_FILE=$(RESULTS_DIR)/6_final.def SPEF_FILE=$(RESULTS_DIR)/6_final_written.spef \
		openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/compact/readback.tcl > $(LOG_DIR)/6_final_written.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/6_final_written.log; exit 1)
	python3 scripts/split_nets.py $(RESULTS_DIR)/6_final_written.spef --out $(REPORTS_DIR)/written_split_nets.txt; test $$? -le 1
	python3 scripts/order_wires.py $(RESULTS_DIR)/6_final.def --nets $(REPORTS_DIR)/written_split_nets.txt \
		--out $(RESULTS_DIR)/6_final_ordered.def
	mv $(RESULTS_DIR)/6_final_ordered.def $(RESULTS_DIR)/6_final.def
	touch $@

# The hand-off parasitics: the final DEF, its split nets written as trees, read back by OpenROAD's
# DEF reader and extracted with the kit's rules, as sign-off extracts it. Every net must read whole.
$(RESULTS_DIR)/6_final_readback.spef: $(call by_content,flow/compact/readback.tcl scripts/split_nets.py) \
		$(RESULTS_DIR)/6_final.ordered
	DEF_FILE=$(RESULTS_DIR)/6_final.def SPEF_FILE=$@.new \
		openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/compact/readback.tcl > $(LOG_DIR)/6_final_readback.log 2>&1 \
		|| (tail -20 $(LOG_DIR)/6_final_readback.log; rm -f $@.new; exit 1)
	python3 scripts/split_nets.py $@.new --out $(REPORTS_DIR)/readback_split_nets.txt || (rm -f $@.new; exit 1)
	mv $@.new $@

.PHONY: lp-synth lp-floorplan lp-place lp-grt lp-route lp-final lp lp-source
lp-source: $(LP_SRC)/patched

lp-synth: $(LP_SRC)/patched
	$(LP_MAKE) synth

lp-floorplan: $(LP_SRC)/patched
	$(LP_MAKE) floorplan

lp-place: $(LP_SRC)/patched
	$(LP_MAKE) $(LP_RESULTS)/3_4_spares.odb $(LP_FLOW)/3_4_spares.png

lp-grt: $(LP_SRC)/patched
	$(LP_MAKE) $(LP_RESULTS)/5_1_grt.odb

lp-route: $(LP_SRC)/patched
	$(LP_MAKE) route

lp-final: $(LP_SRC)/patched
	$(LP_MAKE) final $(LP_RESULTS)/6_final.ordered gds $(LP_FLOW)/6_final.png handoff handoff-corners

.PHONY: lp-signoff-run lp-test lp-early lp-ci
lp-signoff-run: lp-final
	signoff run signoff/mbd_compact_lp.toml --out $(SIGNOFF_OUT)/mbd_compact_lp -j $(LP_CORES) $(SIGNOFF_FLAGS)

# CI: the configuration's lock, design and bench runs on the level's patched copy
lp-test: $(LP_SRC)/patched
	signoff run signoff/mbd_compact_lp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lp-test

lp-early: $(LP_SRC)/patched
	$(LP_MAKE) early

# CI: the level through global placement, sign-off's early checks, the placed-design checks and
# the proof of the placed netlist against the level's RTL
lp-ci: lp-test lp-early
	$(LP_MAKE) flow-checks check-floorplan lp-floorplan-reference lp-floorplan-reference-fails eqcheck

# The committed views of the level
LP_VIEWS := views/compact_lp
.PHONY: lp-views
lp-views: lp-final
	@mkdir -p $(LP_VIEWS)
	rm -f $(LP_VIEWS)/*.lef $(LP_VIEWS)/*.lib
	sed $(HANDOFF_LEF_SED) $(LP_FLOW)/handoff/mbd.lef > $(LP_VIEWS)/mbd.lef
	for model in $(HANDOFF_MODELS); do \
		sed $(HANDOFF_LIB_SED) $(LP_FLOW)/handoff/mbd_$$model.lib > $(LP_VIEWS)/mbd_$$model.lib || exit 1; \
	done
	head -qn1 $(LP_VIEWS)/*.lef $(LP_VIEWS)/*.lib

# The level's checks of what sign-off does not measure, on its own build
.PHONY: lp-targets lp-flow-checks lp-check-floorplan lp-hold-report lp-scan-shift lp-handoff-check \
	lp-pin-table-check lp-handoff-corners-check lp-handoff-parasitics-fails lp-shift-power lp-latency lp-random-start lp-xcheck lp-wires
lp-targets: $(LP_SRC)/patched
	$(LP_MAKE) targets

lp-check-floorplan: $(LP_SRC)/patched
	$(LP_MAKE) check-floorplan

lp-flow-checks: $(LP_SRC)/patched
	$(LP_MAKE) flow-checks

lp-hold-report: $(LP_SRC)/patched
	$(LP_MAKE) hold-report

lp-scan-shift: $(LP_SRC)/patched
	$(LP_MAKE) scan-shift

lp-handoff-check: $(LP_SRC)/patched
	$(LP_MAKE) handoff-check

lp-pin-table-check: $(LP_SRC)/patched
	$(LP_MAKE) pin-table-check

lp-handoff-corners-check: $(LP_SRC)/patched
	$(LP_MAKE) handoff-corners-check

lp-handoff-parasitics-fails: $(LP_SRC)/patched
	$(LP_MAKE) handoff-parasitics-fails

lp-shift-power: $(LP_SRC)/patched
	$(LP_MAKE) shift-power

lp-latency: $(LP_SRC)/patched
	bash scripts/latency.sh 11 $(LP_SRC)

# The level's bench runs, with release 1.3's bench patch (identity 0x4D42_4403), as its design lists them
lp-random-start: $(LP_SRC)/patched
	bash tools/random_start.sh $(LP_SRC)/rtl $(LP_DIR)/dft/random_start "1 2" eco/lp/design.json

lp-xcheck: $(LP_SRC)/patched
	sh tools/xcheck.sh $(LP_SRC)/rtl $(LP_DIR)/dft/xcheck

# Power by group and unit of this level on both workloads, measured as release 1.4's was
.PHONY: lp-power
lp-power: $(LP_SRC)/patched
	$(LP_MAKE) power-workload-sim power-idle-sim power-breakdown

# The check that holds this level to release 1.4's outline, rows, macro places, grid and abstract
# (doc/floorplan_compact.rst, which make compact-floorplan-reference wrote from 1.4's floorplan).
# It must fail on one moved pin and one moved macro, each named.
.PHONY: lp-floorplan-reference lp-floorplan-reference-fails
lp-floorplan-reference: $(LP_RESULTS)/2_2_pdn.odb
	python3 scripts/floorplan_reference.py $(LP_RESULTS)/2_2_pdn.def --check doc/floorplan_compact.rst \
		--lef views/compact/mbd.lef

LP_REFERENCE_BAD := $(LP_REPORTS)/floorplan_reference_fails
lp-floorplan-reference-fails: $(LP_RESULTS)/2_2_pdn.odb
	@mkdir -p $(LP_REFERENCE_BAD)
	sed -f tests/cases/floorplan_moved_pin_macro.sed $(LP_RESULTS)/2_2_pdn.def > $(LP_REFERENCE_BAD)/moved.def
	python3 scripts/floorplan_reference.py $(LP_REFERENCE_BAD)/moved.def --check doc/floorplan_compact.rst \
		--lef views/compact/mbd.lef | tee $(LP_REFERENCE_BAD)/moved.txt; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -c "^MISS" $(LP_REFERENCE_BAD)/moved.txt) -eq 2
	grep -q "^MISS macro u_packet_buffer.u_bank2.u_macro is " $(LP_REFERENCE_BAD)/moved.txt
	grep -q "^MISS pin clk_eb has 1 shapes" $(LP_REFERENCE_BAD)/moved.txt
	python3 scripts/floorplan_reference.py /dev/null --check doc/floorplan_compact.rst --lef views/compact/mbd.lef; \
		test $$? -eq 2

# The spares of the level, as for the derivative: each group against the plan, every input on a
# tie of its group, reach, keep-outs and share, and the uses that each region can take
.PHONY: lp-spare-check lp-spare-report
lp-spare-check: $(LP_RESULTS)/6_final.odb
	$(SPARES) check --def $(LP_RESULTS)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		| tee $(LP_REPORTS)/spare_check.txt; test $${PIPESTATUS[0]} -eq 0

lp-spare-report: $(LP_RESULTS)/6_final.odb
	@mkdir -p $(LP_FLOW)/handoff
	$(SPARES) report --def $(LP_RESULTS)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		--out $(LP_FLOW)/handoff/mbd_spares.txt
	$(SPARES) capacity --def $(LP_RESULTS)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		| tee $(LP_REPORTS)/spare_capacity.txt

# The longest register-to-register spans and every SRAM read wire of the routed level
LP_WIRES := $(LP_REPORTS)/wires_func_slow.txt
$(LP_WIRES): $(call by_content,flow/compact/wires.tcl) $(LP_RESULTS)/6_final.odb
	FLOW_DIR=flow/compact RESULTS_DIR=$(LP_RESULTS) REPORTS_DIR=$(LP_REPORTS) NUM_CORES=$(LP_CORES) \
		SDC_FILE=$(SDC_FUNC) CORNERS=slow REPORT_FILE=$@ $(LAYPNR) flow/compact/wires.tcl \
		> $(LP_LOGS)/wires_func_slow.log 2>&1 || (tail -20 $(LP_LOGS)/wires_func_slow.log; rm -f $@; exit 1)

lp-wires: $(LP_WIRES)
	cat $<

# The idle target: at most half of release 1.4's idle power, both by the same script on the same
# stimulus; the peak figures of both are printed beside it. Release 1.4's reports were made by make
# compact-power at commit 8464596, where that level is built.
.PHONY: lp-power-targets lp-power-targets-fails
lp-power-targets:
	python3 scripts/power_targets.py --before tests/cases/power_release_1.4 --after $(LP_REPORTS)

lp-power-targets-fails:
	python3 scripts/power_targets.py --before tests/cases/power_before --after tests/cases/power_after_high; \
		test $$? -eq 1
	python3 scripts/power_targets.py --before tests/cases/power_before --after /dev/null; test $$? -eq 2

# The final DEF, after its split nets were written as trees, read back by OpenROAD's DEF reader,
# which sign-off's extraction uses: every net must read whole. The layout's own SPEF, which the
# layout tool extracts from its database, must have no split net either.
.PHONY: lp-readback lp-own-parasitics
lp-readback: $(LP_SRC)/patched
	$(LP_MAKE) $(LP_RESULTS)/6_final_readback.spef
	python3 scripts/split_nets.py $(LP_RESULTS)/6_final_readback.spef --out $(LP_REPORTS)/readback_split_nets.txt

lp-own-parasitics: $(LP_RESULTS)/6_final.odb
	python3 scripts/split_nets.py $(LP_RESULTS)/6_final.spef

# The split-net script must name the split net of a crafted SPEF, and stop on a file that is no SPEF
.PHONY: lp-split-nets-fails
lp-split-nets-fails:
	python3 scripts/split_nets.py tests/cases/split_net.spef | tee $(LP_REPORTS)/split_nets_fails.txt; \
		test $${PIPESTATUS[0]} -eq 1
	grep -qx "SPLIT tie_split" $(LP_REPORTS)/split_nets_fails.txt
	! grep -q "SPLIT tie_whole" $(LP_REPORTS)/split_nets_fails.txt
	python3 scripts/split_nets.py /dev/null; test $$? -eq 2

# The wire order script must write a net listed out of order as a tree that starts at a pin's via,
# stop on a net whose paths do not join, and on a file that is no DEF
.PHONY: lp-order-wires-fails
lp-order-wires-fails:
	@mkdir -p $(LP_REPORTS)
	printf 'tie_order\n' > $(LP_REPORTS)/order_wires_nets.txt
	python3 scripts/order_wires.py tests/cases/order_wires.def --nets $(LP_REPORTS)/order_wires_nets.txt \
		--out $(LP_REPORTS)/order_wires_ordered.def
	grep -A1 -- "- tie_order " $(LP_REPORTS)/order_wires_ordered.def | grep -q "+ ROUTED Metal1 ( 1000 2000 ) Via1_XY"
	printf 'tie_apart\n' > $(LP_REPORTS)/order_wires_nets.txt
	python3 scripts/order_wires.py tests/cases/order_wires.def --nets $(LP_REPORTS)/order_wires_nets.txt \
		--out $(LP_REPORTS)/order_wires_apart.def | tee $(LP_REPORTS)/order_wires_fails.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "tie_apart: its paths do not all join" $(LP_REPORTS)/order_wires_fails.txt
	python3 scripts/order_wires.py /dev/null --nets $(LP_REPORTS)/order_wires_nets.txt --out /dev/null; test $$? -eq 2

.PHONY: lp-power-breakdown-fails
lp-power-breakdown-fails: $(LP_SRC)/patched
	$(LP_MAKE) power-breakdown-fails

# The placed and the routed netlists proved equal to the level's RTL
.PHONY: lp-eqcheck
lp-eqcheck: $(LP_SRC)/patched
	$(LP_MAKE) eqcheck
