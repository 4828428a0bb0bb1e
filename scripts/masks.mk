# Mask comparison of two releases of the block's GDS. Included by the top Makefile; every path is
# relative to the repository root.

MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS ?= 4
MASK_DIFF = $(MASK_PYTHON) scripts/mask_diff.py --layers $(MASK_LAYERS) --threads $(MASK_THREADS)

# 1.3 against 1.2: the metal-only change must leave every layer below Metal1 as it was.
# The GDS files are no prerequisites, so that this target never starts a layout run.
MASK_BEFORE ?= build/eco2/flow/results/6_final.gds
MASK_AFTER ?= build/eco3/flow/results/6_final.gds
MASK_REPORT ?= build/eco3/flow/handoff/mbd_mask_changes.txt

.PHONY: mask-diff mask-diff-fails
mask-diff:
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_DIFF) --before $(MASK_BEFORE) --after $(MASK_AFTER) --report $(MASK_REPORT)

# 1.2 added spare cells to 1.1, so base layers differ and the comparison must exit 1 naming them.
# A missing GDS and a cut-off one must exit 2.
MASK_FAILS_DIR := build/eco3/flow/reports/mask_diff_fails
mask-diff-fails:
	@mkdir -p $(MASK_FAILS_DIR)
	$(MASK_DIFF) --before build/eco1/flow/results/6_final.gds --after build/eco2/flow/results/6_final.gds \
		--report $(MASK_FAILS_DIR)/eco1_eco2.txt > $(MASK_FAILS_DIR)/eco1_eco2.log; test $$? -eq 1
	grep -E "^(FAIL|mask_diff|Masks that change):" $(MASK_FAILS_DIR)/eco1_eco2.txt
	grep -q "^FAIL: Activ.drawing (1/0) is below Metal1 and differs" $(MASK_FAILS_DIR)/eco1_eco2.txt
	grep -q "^FAIL: GatPoly.drawing (5/0) is below Metal1 and differs" $(MASK_FAILS_DIR)/eco1_eco2.txt
	$(MASK_DIFF) --before $(MASK_FAILS_DIR)/absent.gds --after build/eco2/flow/results/6_final.gds \
		--report $(MASK_FAILS_DIR)/absent.txt; test $$? -eq 2
	head -c 100000 build/eco2/flow/results/6_final.gds > $(MASK_FAILS_DIR)/cut.gds
	$(MASK_DIFF) --before build/eco2/flow/results/6_final.gds --after $(MASK_FAILS_DIR)/cut.gds \
		--report $(MASK_FAILS_DIR)/cut.txt; test $$? -eq 2
	test ! -e $(MASK_FAILS_DIR)/absent.txt && test ! -e $(MASK_FAILS_DIR)/cut.txt
