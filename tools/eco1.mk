# Release 1.1: the functional ECO on the routed 1.0 database. Included by the top Makefile after
# tools.mk; every path is relative to the repository root.
#
# The RTL and bench changes are patches in eco/eco1/, applied to a copy under build/eco1/src. The
# copy is synthesized by the same script as 1.0, and its netlist is the ECO's reference.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.sv))

# The patched copy, made again whenever a source or a patch changes in content
$(ECO1_SRC)/patched: $(call by_content,$(ECO1_PATCHES) $(ECO1_SOURCES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

ECO1_RTL_FILES = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))

# Synthesis of the copy, by the script and constraints of 1.0
$(ECO1_SYNTH)/mbd.v: $(call by_content,tools/synth.tcl $(SDC_FUNC)) $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_SYNTH) $(ECO1_DIR)/logs
	rm -rf $(ECO1_SYNTH)/stages
	gatesyn tools/synth.tcl $(ECO1_SYNTH) $(SDC_FUNC) $(ECO1_RTL_FILES) > $(ECO1_DIR)/logs/1_synth.log 2>&1 \
		|| (tail -20 $(ECO1_DIR)/logs/1_synth.log; exit 1)

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_SYNTH)/mbd.v
