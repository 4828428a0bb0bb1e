# Heidelberg-MBD build
# The tool-specific rules are in tools/tools.mk; every path is relative to this folder.

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_OUT ?= build/signoff

# Release 1.3's patched copy of the RTL and bench: rtl/, tb/ and model/ with the RTL and bench
# patches of releases 1.1 and 1.3. The block, the derivative and the power-recovered level read it.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_RTL_PATCHES := eco/eco1/rtl.patch eco/eco3/rtl.patch
ECO3_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco3/rtl.patch eco/eco3/bench.patch
ECO3_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO3_RTL_FILES = $(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))

# The block is laid out and checked on that copy. A level that a sub-make builds names its own RTL.
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES = $(ECO3_RTL_FILES)
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv)) $(ECO3_RTL_PATCHES)
SOURCE_COPY := $(ECO3_SRC)/patched
BENCH_SOURCE := $(ECO3_SRC)
BENCH_DESIGN := eco/eco3/design.json
SCAN_BENCH := $(ECO3_SRC)/tb/mbd_scan_shift_tb.sv
HANDOFF_RTL_TOP := $(ECO3_SRC)/rtl/mbd.sv
# Spare groups go in after the repair rounds, ahead of routing: placed ahead of the clock trees
# (build B2) they left 23 clock and repair buffers, added later in the west and north, up to
# 328.8 um from every group's centre against the 150 um reach
CTS_FROM := 3_3_place
SPARES_FROM := 4_5_shift
SPARES_TO := 4_6_spares
ROUTE_FROM := 4_6_spares
# The hand-off parasitics are OpenROAD's extraction of the final DEF, as sign-off extracts it: on the
# layout's own extraction the func file at slow read scan_out[1] 7.8 ps from sign-off in run F32
HANDOFF_PARASITICS := readback
endif

# Releases 1.1 to 1.4 are built and signed off at commit 8464596 (tools/eco1.mk to eco3.mk and
# tools/compact.mk), and their configurations are kept in eco/
include tools/tools.mk
include tools/handoff.mk
include tools/lp.mk
include tools/mutants.mk
-include tools/power.mk
-include tools/power_workloads.mk
-include model/model.mk

# The patched copy, made again whenever a source or a patch changes in content. Its stamps stand
# beside it, so that every build folder's make sees the same ones; each is written under a name of
# its own first, because the derivative's chain may check them while the block's does.
ECO3_STAMPS := $(ECO3_DIR)/stamps

$(ECO3_STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO3_SRC)/patched: $(addprefix $(ECO3_STAMPS)/,$(addsuffix .sum,$(ECO3_PATCHES) $(ECO3_SOURCES)))
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: all test latency ci signoff clean readme-image readme-image-lp

all: place

# The project's test command: the sign-off tool's lock, design, bench, coverage and mutant checks
test: $(ECO3_SRC)/patched
	signoff run signoff/mbd.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/test

# Latency from a packet's last ingress read to its first egress write
latency: $(ECO3_SRC)/patched
	bash scripts/latency.sh 11 $(ECO3_SRC)

# What CI runs on every landing
ci: test latency random-start mutant-checks mutant-checks-fails flow-ci lp-ci

# Everything from a clean build to GDS, the whole sign-off run, then the project's own checks of
# what the sign-off tool does not measure. Every part runs, and the target fails if any part fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS := latency flow-checks flow-checks-fails targets check-floorplan check-floorplan-fails spare-check \
	spare-check-fails spare-report scan-shift scan-shift-fails xcheck xcheck-fails random-start random-start-fails \
	routed-equivalence hold-report hold-report-fails pin-table-check pin-table-check-fails sram-hold sram-hold-fails \
	handoff-check handoff-check-fails handoff-corners-check handoff-corners-check-fails shift-power shift-power-fails readback

# The power-recovered level's checks of what sign-off does not measure, on its own build, and its
# power on the peak and idle workloads against release 1.4's
LP_CHECKS := lp-targets lp-flow-checks lp-check-floorplan lp-floorplan-reference lp-floorplan-reference-fails lp-spare-check \
	lp-spare-report lp-wires lp-scan-shift lp-hold-report lp-eqcheck lp-pin-table-check lp-handoff-check \
	lp-handoff-corners-check lp-handoff-parasitics-fails lp-shift-power lp-latency lp-random-start lp-xcheck lp-power \
	lp-power-breakdown-fails lp-power-targets lp-power-targets-fails lp-split-nets-fails lp-order-wires-fails lp-readback lp-own-parasitics

# The power-recovered level's build, sign-off and checks; the block's chain runs beside them
.PHONY: lp-signoff
lp-signoff:
	status=0; \
	$(MAKE) $(KEEP_COPY) lp-signoff-run || status=1; \
	$(MAKE) $(KEEP_COPY) -k $(LP_CHECKS) || status=1; \
	exit $$status

# The second chip's block, the power-recovered level, builds from RTL beside the first chip's with
# threads of its own. The patched copies that both read are made first, and both chains take them
# as they are. Release 1.4, the compact derivative that 1.5 replaced, is built and signed off at
# commit 8464596.
KEEP_COPY := -o $(ECO3_SRC)/patched -o $(LP_SRC)/patched
LP_CHAIN_LOG := $(LP_DIR)/signoff_chain.log

signoff:
	status=0; \
	$(MAKE) $(ECO3_SRC)/patched || exit 1; \
	$(MAKE) -o $(ECO3_SRC)/patched $(LP_SRC)/patched || exit 1; \
	mkdir -p $(LP_DIR); \
	$(MAKE) $(KEEP_COPY) lp-signoff > $(LP_CHAIN_LOG) 2>&1 & chain=$$!; \
	$(MAKE) $(KEEP_COPY) signoff-run || status=1; \
	$(MAKE) $(KEEP_COPY) -k $(OWN_CHECKS) || status=1; \
	wait $$chain || { status=1; echo "signoff: the power-recovered level's chain failed, see $(LP_CHAIN_LOG)"; }; \
	grep -E "^SIGNOFF|^make.*Error" $(LP_CHAIN_LOG); \
	exit $$status

clean:
	rm -rf build/*

# The final DEF's nets that OpenROAD's DEF reader leaves in pieces are written again as trees before
# the GDS is streamed, and read back whole (RV-8). In run F30 sign-off's extraction left the flop
# clock pin of a spare tie net out of the net, whose DEF paths began away from every pin.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.ordered

.PHONY: readback
readback: $(RESULTS_DIR)/6_final_readback.spef
	python3 scripts/split_nets.py $(RESULTS_DIR)/6_final_readback.spef --out $(REPORTS_DIR)/readback_split_nets.txt

# The README's layout picture, from the final DEF at 4 um a pixel
readme-image: $(RESULTS_DIR)/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS_DIR)/6_final.def IMAGE_FILE=runs/images/mbd_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/readme_image.log 2>&1

# The same picture of release 1.5's final layout
readme-image-lp: build/compact_lp/flow/results/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/compact_lp/flow/results/6_final.def IMAGE_FILE=runs/images/mbd_compact_lp_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > build/compact_lp/flow/logs/readme_image.log 2>&1

# The spares of the block: each group against the plan, every input on a tie of its group, reach,
# keep-outs and share, and the uses that each region can take; seen to fail on an untied spare and on
# a spare flop on the scan enable
SPARES_BAD := $(REPORTS_DIR)/spare_check_fails
.PHONY: spare-check spare-check-fails spare-report
spare-check: $(RESULTS_DIR)/6_final.odb
	$(SPARES) check --def $(RESULTS_DIR)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		| tee $(REPORTS_DIR)/spare_check.txt; test $${PIPESTATUS[0]} -eq 0

spare-check-fails: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(SPARES_BAD)
	for case in spare_input_open spare_flop_on_scan_enable; do \
		sed -f tests/cases/$$case.sed $(RESULTS_DIR)/6_final.def > $(SPARES_BAD)/$$case.def; \
		$(SPARES) check --def $(SPARES_BAD)/$$case.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
			> $(SPARES_BAD)/$$case.txt; test $$? -eq 1 || exit 1; \
		grep "^MISS" $(SPARES_BAD)/$$case.txt || exit 1; \
	done

spare-report: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(FLOW_BUILD)/handoff
	$(SPARES) report --def $(RESULTS_DIR)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		--out $(FLOW_BUILD)/handoff/mbd_spares.txt
	$(SPARES) capacity --def $(RESULTS_DIR)/6_final.def --lef $(SPARE_LEFS) --plan doc/plan.rst \
		| tee $(REPORTS_DIR)/spare_capacity.txt

# Hold requirements of the SRAM inputs, from the views that the layout reads
.PHONY: sram-hold sram-hold-fails
sram-hold:
	@python3 scripts/sram_hold.py --lib-dirs $(PLATFORM_LIB) $(KIT_LIB)/sg13g2_sram/lib --macros $(MACROS)

# A hold table with a values line that cannot be read must exit 2 and name that line, and so must a
# missing view; an unknown option exits 1
sram-hold-fails:
	output=$$(python3 scripts/sram_hold.py --lib-dirs tests/cases --macros sram_hold_bad 2>&1); status=$$?; \
		echo "$$output"; test $$status -eq 2 && \
		grep -q "^sram_hold: tests/cases/sram_hold_bad_slow_1p08V_125C.lib:25: values line" <<< "$$output"
	python3 scripts/sram_hold.py --lib-dirs tests/cases --macros sram_hold_missing; test $$? -eq 2
	python3 scripts/sram_hold.py --corner fast; test $$? -eq 1

# Every clock gate of the power-recovered level with its registers and open share on both workloads
.PHONY: lp-gate-table
lp-gate-table:
	python3 scripts/gate_table.py $(LP_REPORTS)/power_peak.txt $(LP_REPORTS)/power_idle.txt --out runs/lp-gates.rst
