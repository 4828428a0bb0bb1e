# Heidelberg-MBD build
# The tool-specific rules are in tools/tools.mk; every path is relative to this folder.

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_OUT ?= build/signoff

include tools/tools.mk
include tools/handoff.mk
include tools/eco1.mk
include tools/eco2.mk
include tools/eco3.mk
include tools/compact.mk
include tools/lp.mk
include tools/mutants.mk
-include tools/eco1_bench.mk
-include tools/eco3_bench.mk
-include tools/power.mk
-include tools/power_workloads.mk
include scripts/masks.mk
-include model/model.mk

.PHONY: all test latency eco1-latency eco3-latency ci signoff clean readme-image readme-image-eco1 readme-image-eco2 \
	readme-image-eco3 readme-image-spares readme-image-compact readme-image-lp

all: place

# The project's test command: the sign-off tool's lock, design, bench, coverage and mutant checks
test:
	signoff run signoff/mbd.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/test

# Latency from a packet's last ingress read to its first egress write, of 1.0 and of 1.1's copy
latency:
	bash scripts/latency.sh

eco1-latency: $(ECO1_SRC)/patched
	bash scripts/latency.sh 11 $(ECO1_SRC)

eco3-latency: $(ECO3_SRC)/patched
	bash scripts/latency.sh 11 $(ECO3_SRC)

# What CI runs on every landing
ci: test eco1-test eco2-test eco3-test latency random-start mutant-checks mutant-checks-fails flow-ci compact-ci lp-ci

# Everything from a clean build to GDS, the whole sign-off run, then the project's own checks of
# what the sign-off tool does not measure. Every part runs, and the target fails if any part fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS := latency targets check-floorplan check-floorplan-fails scan-shift scan-shift-fails \
	xcheck xcheck-fails random-start random-start-fails routed-equivalence hold-report hold-report-fails \
	pin-table-check pin-table-check-fails sram-hold sram-hold-fails handoff-check handoff-check-fails

# Release 1.1 follows on the same build: the ECO on the 1.0 database, its sign-off and its checks
ECO1_CHECKS := eco1-latency eco1-pins eco1-targets eco1-hold-report eco1-routed-equivalence eco1-pin-table-check \
	eco1-handoff-check eco1-scan-shift eco1-scan-shift-fails scan-enable-check scan-enable-check-fails \
	scan-enable-run-fails eco1-xcheck eco1-random-start shift-power eco1-shift-power shift-power-fails

# Release 1.2 follows on the same build again: the spares on the 1.1 database, its sign-off and its
# checks
ECO2_CHECKS := spare-check spare-check-fails spare-report spare-timing spare-timing-fails spare-endpoints-fails eco2-targets \
	eco2-hold-report eco2-routed-equivalence eco2-pin-table-check eco2-handoff-check

# Release 1.3 follows on the same build once more: the metal-only change on the 1.2 database, its
# sign-off and its checks
ECO3_CHECKS := eco3-latency eco3-changes-check eco3-spare-check eco3-spare-check-fails eco3-spare-report \
	eco3-timing eco3-timing-fails eco3-slack-causes eco3-slack-causes-fails mask-diff mask-diff-fails \
	port-reference port-reference-fails eco3-targets eco3-hold-report eco3-routed-equivalence \
	eco3-pin-table-check eco3-handoff-check eco3-scan-shift eco3-random-start eco3-xcheck \
	eco2-shift-power eco3-shift-power eco3-handoff-corners-check eco3-handoff-corners-check-fails

# The derivative's checks of what sign-off does not measure, on its own build
COMPACT_CHECKS := compact-targets compact-check-floorplan compact-check-floorplan-fails compact-spare-check \
	compact-spare-check-fails compact-spare-report compact-wires compact-scan-shift compact-hold-report \
	compact-routed-equivalence compact-pin-table-check compact-handoff-check compact-handoff-corners-check \
	compact-handoff-corners-check-fails compact-shift-power

# The power-recovered level's checks of what sign-off does not measure, on its own build, and the
# power of both derivatives on the peak and idle workloads
LP_CHECKS := lp-targets lp-check-floorplan lp-floorplan-reference lp-floorplan-reference-fails lp-spare-check \
	lp-spare-report lp-wires lp-scan-shift lp-hold-report lp-eqcheck lp-pin-table-check lp-handoff-check \
	lp-handoff-corners-check lp-handoff-parasitics-fails lp-shift-power lp-latency lp-random-start lp-xcheck compact-power lp-power \
	lp-power-breakdown-fails lp-power-targets lp-power-targets-fails lp-split-nets-fails lp-order-wires-fails lp-readback lp-own-parasitics

# The derivative's build, sign-off and checks, then the power-recovered level's; the 1.x chain runs
# beside them
.PHONY: compact-signoff lp-signoff
compact-signoff:
	status=0; \
	$(MAKE) $(COMPACT_KEEP) compact-signoff-run || status=1; \
	$(MAKE) $(COMPACT_KEEP) -k $(COMPACT_CHECKS) || status=1; \
	$(MAKE) $(COMPACT_KEEP) lp-signoff || status=1; \
	exit $$status

lp-signoff:
	status=0; \
	$(MAKE) $(COMPACT_KEEP) lp-signoff-run || status=1; \
	$(MAKE) $(COMPACT_KEEP) -k $(LP_CHECKS) || status=1; \
	exit $$status

# Release 1.4, the compact derivative, builds from RTL beside the 1.x chain with threads of its own,
# and release 1.5, its power-recovered level, follows it on the same threads. The patched copy
# that all of them read is made first, and the derivatives' chain takes it as it is.
COMPACT_KEEP := -o $(ECO1_SRC)/patched -o $(ECO3_SRC)/patched
COMPACT_CHAIN_LOG := $(COMPACT_DIR)/signoff_chain.log

signoff:
	status=0; \
	$(MAKE) $(ECO1_SRC)/patched $(ECO3_SRC)/patched || exit 1; \
	mkdir -p $(COMPACT_DIR); \
	$(MAKE) $(COMPACT_KEEP) compact-signoff > $(COMPACT_CHAIN_LOG) 2>&1 & compact=$$!; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) eco1-signoff-run || status=1; \
	$(MAKE) -k $(ECO1_CHECKS) || status=1; \
	$(MAKE) eco2-signoff-run || status=1; \
	$(MAKE) -k $(ECO2_CHECKS) || status=1; \
	$(MAKE) eco3-signoff-run || status=1; \
	$(MAKE) -k $(ECO3_CHECKS) || status=1; \
	wait $$compact || { status=1; echo "signoff: the derivative's chain failed, see $(COMPACT_CHAIN_LOG)"; }; \
	grep -E "^SIGNOFF|^make.*Error" $(COMPACT_CHAIN_LOG); \
	exit $$status

clean:
	rm -rf build/*

# The README's layout picture, from the final DEF at 4 um a pixel
readme-image: $(RESULTS_DIR)/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS_DIR)/6_final.def IMAGE_FILE=runs/images/mbd_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > $(LOG_DIR)/readme_image.log 2>&1

# The same picture of release 1.1's final layout
readme-image-eco1: build/eco1/flow/results/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/eco1/flow/results/6_final.def IMAGE_FILE=runs/images/mbd_eco1_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > build/eco1/flow/logs/readme_image.log 2>&1

# The same picture of release 1.2's final layout
readme-image-eco2: build/eco2/flow/results/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/eco2/flow/results/6_final.def IMAGE_FILE=runs/images/mbd_eco2_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > build/eco2/flow/logs/readme_image.log 2>&1

# The same picture of release 1.3's final layout
readme-image-eco3: build/eco3/flow/results/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/eco3/flow/results/6_final.def IMAGE_FILE=runs/images/mbd_eco3_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > build/eco3/flow/logs/readme_image.log 2>&1

# The same picture of the compact derivative's final layout
readme-image-compact: build/compact/flow/results/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/compact/flow/results/6_final.def IMAGE_FILE=runs/images/mbd_compact_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > build/compact/flow/logs/readme_image.log 2>&1

# The same picture of release 1.5's final layout
readme-image-lp: build/compact_lp/flow/results/6_final.odb
	@mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/compact_lp/flow/results/6_final.def IMAGE_FILE=runs/images/mbd_compact_lp_final.png \
		IMAGE_RESOLUTION=4.0 openroad -no_init -exit flow/image.tcl > build/compact_lp/flow/logs/readme_image.log 2>&1

# Release 1.2's spare groups over the logic, from its final DEF at 4 um a pixel
readme-image-spares: build/eco2/flow/results/6_final.odb
	@mkdir -p runs/images
	python3 scripts/spares.py map --def build/eco2/flow/results/6_final.def \
		--lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef --plan doc/plan.rst --out runs/images/mbd_eco2_spares.png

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
