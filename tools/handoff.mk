# Hand-off views for chip integration, from the routed block; included after tools.mk

HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_MODEL_DIR := $(FLOW_BUILD)/handoff_model
HANDOFF_CHECK_DIR := $(FLOW_BUILD)/handoff_check

# Corners as the layout scripts name them, as the views are named, and the capacitance scale of
# their parasitics
HANDOFF_CORNERS := slow typ fast
handoff_suffix = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))
handoff_corner = $(word 1,$(subst :, ,$(filter %:$(1),slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))
HANDOFF_SUFFIXES := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_suffix,$(corner)))

# A timing model for each mode and corner, named mbd_MODE_SUFFIX
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach suffix,$(HANDOFF_SUFFIXES),$(mode)_$(suffix)))
model_mode = $(word 1,$(subst _, ,$(1)))
model_suffix = $(patsubst $(call model_mode,$(1))_%,%,$(1))

# The kit's extraction rules are nominal only. The max and min corners take every capacitance
# 12% up and down, the spread of the kit's other rule sets, as sign-off does, through the SPEF's
# capacitance unit.
handoff_scale = $(word 2,$(subst :, ,$(filter $(1):%,slow:1.12 typ:1 fast:0.88)))

HANDOFF_VIEWS := $(HANDOFF_DIR)/mbd.gds $(HANDOFF_DIR)/mbd.v $(HANDOFF_DIR)/mbd.lef \
	$(foreach suffix,$(HANDOFF_SUFFIXES),$(HANDOFF_DIR)/mbd_$(suffix).spef) \
	$(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/mbd_$(model).lib) \
	$(HANDOFF_DIR)/mbd_func.sdc $(HANDOFF_DIR)/mbd_shift.sdc

$(HANDOFF_DIR)/mbd.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/mbd.v: $(RESULTS_DIR)/6_final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/mbd_%.sdc: constraints/mbd_%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/mbd.lef: flow/handoff.tcl flow/setup.tcl $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	$(LAYPNR_ENV) HANDOFF_STEP=lef HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR) flow/handoff.tcl \
		> $(LOG_DIR)/handoff_lef.log 2>&1 || (tail -20 $(LOG_DIR)/handoff_lef.log; rm -f $@; exit 1)

$(HANDOFF_DIR)/mbd_%.spef: $(RESULTS_DIR)/6_final.spef
	@mkdir -p $(HANDOFF_DIR)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(call handoff_scale,$(call handoff_corner,$*)) PF/' $< > $@
	grep -q -x '\*C_UNIT $(call handoff_scale,$(call handoff_corner,$*)) PF' $@ || (rm -f $@; exit 1)

# Each mode's constraints without their driving cells
$(HANDOFF_MODEL_DIR)/mbd_%.sdc: constraints/mbd_%.sdc
	@mkdir -p $(HANDOFF_MODEL_DIR)
	grep -v '^set_driving_cell ' $< > $@
	! grep -q set_driving_cell $@ || (rm -f $@; exit 1)

# One session for each mode and corner, with only that corner's views and parasitics
define handoff_model_rule
$(HANDOFF_DIR)/mbd_$(1).lib: flow/handoff.tcl flow/setup.tcl $(RESULTS_DIR)/6_final.odb \
		$(HANDOFF_MODEL_DIR)/mbd_$(call model_mode,$(1)).sdc $(HANDOFF_DIR)/mbd_$(call model_suffix,$(1)).spef
	@mkdir -p $(LOG_DIR)
	$(LAYPNR_ENV) HANDOFF_STEP=liberty HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(call model_mode,$(1)) \
		CORNERS=$(call handoff_corner,$(call model_suffix,$(1))) SDC_FILE=$(HANDOFF_MODEL_DIR)/mbd_$(call model_mode,$(1)).sdc \
		SPEF_FILE=$(HANDOFF_DIR)/mbd_$(call model_suffix,$(1)).spef \
		$(LAYPNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$(1).log 2>&1 || (tail -20 $(LOG_DIR)/handoff_$(1).log; rm -f $$@; exit 1)
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call handoff_model_rule,$(model))))

.PHONY: handoff handoff-check handoff-check-fails
handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

# Read-back in OpenROAD: the abstract's and the models' ports against the RTL and the routed DEF,
# the netlist and parasitics timed flat at each corner, and the abstract and model in a small top
# whose port budgets are the flat block's. The model may read up to HANDOFF_OPTIMISM more slack
# than the flat block at a port, and up to HANDOFF_PESSIMISM less.
HANDOFF_OPTIMISM ?= 0.05
HANDOFF_PESSIMISM ?= 0.25
HANDOFF_CHECK_ENV = FLOW_DIR=flow RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) NUM_CORES=$(NUM_CORES) \
	LEF_FILES="$(GDS_LEFS)" RTL_TOP=rtl/mbd.sv DEF_FILE=$(RESULTS_DIR)/6_final.def
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# The GDS holds the block as its only top cell, of the abstract's name and size
HANDOFF_GDS_CHECK := import re, sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); \
	size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+)", open(sys.argv[2]).read()).groups()]; \
	cell = layout.cell("mbd"); box = cell.dbbox() if cell else db.DBox(); \
	print(f"GDS: cell mbd spans {box}, {len(layout.top_cells()) - 1} other top cells"); \
	sys.exit(0 if cell and cell.is_top() and len(layout.top_cells()) == 1 and max(abs(box.left), abs(box.bottom), abs(box.right - size[0]), abs(box.top - size[1])) < 1e-3 else 1)

$(HANDOFF_CHECK_DIR)/views.passed: flow/handoff_check.tcl rtl/mbd.sv $(RESULTS_DIR)/6_final.odb $(HANDOFF_DIR)/mbd.gds \
		$(HANDOFF_DIR)/mbd.lef $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/mbd_$(model).lib)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 -c '$(HANDOFF_GDS_CHECK)' $(HANDOFF_DIR)/mbd.gds $(HANDOFF_DIR)/mbd.lef
	$(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) CHECK_STEP=views \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/views.log 2>&1 \
		|| (grep -E "FAIL|Error" $(HANDOFF_CHECK_DIR)/views.log | head -40; exit 1)
	grep -E "inputs|pins|stripes|obstructions|PASS|LEF:" $(HANDOFF_CHECK_DIR)/views.log
	touch $@

define handoff_flat_rule
$(HANDOFF_CHECK_DIR)/flat_$(1).txt: flow/handoff_check.tcl flow/setup.tcl $(HANDOFF_MODEL_DIR)/mbd_$(call model_mode,$(1)).sdc \
		$(HANDOFF_DIR)/mbd.v $(HANDOFF_DIR)/mbd_$(call model_suffix,$(1)).spef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) CHECK_STEP=flat \
		CORNERS=$(call handoff_corner,$(call model_suffix,$(1))) CORNER_SUFFIX=$(call model_suffix,$(1)) MODEL=$(1) \
		SDC_FILE=$(HANDOFF_MODEL_DIR)/mbd_$(call model_mode,$(1)).sdc \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/flat_$(1).log 2>&1 \
		|| (grep -E "FAIL|Error" $(HANDOFF_CHECK_DIR)/flat_$(1).log | head -40; rm -f $$@; exit 1)
	grep -E "^SPEF|^flat|PASS" $(HANDOFF_CHECK_DIR)/flat_$(1).log
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call handoff_flat_rule,$(model))))

$(HANDOFF_CHECK_DIR)/top_%.passed: $(HANDOFF_CHECK_DIR)/flat_%.txt $(HANDOFF_DIR)/mbd.lef $(HANDOFF_DIR)/mbd_%.lib
	$(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) CHECK_STEP=top MODEL=$* \
		SLACK_OPTIMISM=$(HANDOFF_OPTIMISM) SLACK_PESSIMISM=$(HANDOFF_PESSIMISM) \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/top_$*.log 2>&1 \
		|| (grep -E "FAIL|Error|^top" $(HANDOFF_CHECK_DIR)/top_$*.log | head -40; exit 1)
	grep -E "^top|bound from|PASS" $(HANDOFF_CHECK_DIR)/top_$*.log
	touch $@

.SECONDARY: $(HANDOFF_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MODEL_DIR)/mbd_$(mode).sdc) \
	$(foreach model,$(HANDOFF_MODELS),$(HANDOFF_CHECK_DIR)/flat_$(model).txt)

handoff-check: $(HANDOFF_CHECK_DIR)/views.passed $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_CHECK_DIR)/top_$(model).passed)

# Each read-back must fail on a broken view: a LEF with one output turned into an input, and a
# fast model that carries the slow corner's arcs, as one written with both corners loaded would
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
handoff-check-fails: $(HANDOFF_CHECK_DIR)/views.passed $(HANDOFF_CHECK_DIR)/top_func_fast_1p32V_m40C.passed
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)/lef $(HANDOFF_BAD_DIR)/model $(HANDOFF_BAD_DIR)/check
	sed '/^  PIN mac_tready$$/,/^  END mac_tready$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' $(HANDOFF_DIR)/mbd.lef \
		> $(HANDOFF_BAD_DIR)/lef/mbd.lef
	cp $(HANDOFF_DIR)/mbd_*.lib $(HANDOFF_BAD_DIR)/lef/
	! $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_BAD_DIR)/lef CHECK_DIR=$(HANDOFF_BAD_DIR)/check CHECK_STEP=views \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_BAD_DIR)/views.log 2>&1
	grep "^FAIL LEF mbd.lef: mac_tready is input, the RTL has output" $(HANDOFF_BAD_DIR)/views.log
	cp $(HANDOFF_DIR)/mbd.lef $(HANDOFF_BAD_DIR)/model/
	sed 's/mbd_func_slow_1p08V_125C/mbd_func_fast_1p32V_m40C/' $(HANDOFF_DIR)/mbd_func_slow_1p08V_125C.lib \
		> $(HANDOFF_BAD_DIR)/model/mbd_func_fast_1p32V_m40C.lib
	cp $(HANDOFF_CHECK_DIR)/flat_func_fast_1p32V_m40C.txt $(HANDOFF_CHECK_DIR)/top_func_fast_1p32V_m40C.sdc \
		$(HANDOFF_BAD_DIR)/check/
	! $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_BAD_DIR)/model CHECK_DIR=$(HANDOFF_BAD_DIR)/check CHECK_STEP=top \
		MODEL=func_fast_1p32V_m40C SLACK_OPTIMISM=$(HANDOFF_OPTIMISM) SLACK_PESSIMISM=$(HANDOFF_PESSIMISM) \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl > $(HANDOFF_BAD_DIR)/top.log 2>&1
	grep -E "^top|^HANDOFF CHECK FAIL" $(HANDOFF_BAD_DIR)/top.log
