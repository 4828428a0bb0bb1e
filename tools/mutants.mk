# White-box checks that kill the sign-off draw's surviving mutants, on the RTL of every level.
# Included by the top Makefile after the levels' includes; paths are relative to the repository root.

.PHONY: mutant-checks mutant-checks-fails

MUTANT_DIR := build/mutant-checks
MUTANT_LEVELS := mbd lp
MUTANTS := gate_clock counter_bit30 sync_reset buffer_reset

# Each level's folder with rtl/, model/ and tb/. The block and the derivative read release 1.3's
# patched copy.
MUTANT_SOURCE_mbd := $(ECO3_SRC)
MUTANT_SOURCE_lp := $(LP_SRC)
MUTANT_COPIES := $(ECO3_SRC)/patched $(LP_SRC)/patched

# The line that each mutant's run must report
MUTANT_MESSAGE_gate_clock := u_descriptor_queue: entry 21 changed to [0-9a-f]+ at a falling edge
MUTANT_MESSAGE_counter_bit30 := counter 35 reads 00000000 over the ring after an errored packet, expected 40000000
MUTANT_MESSAGE_sync_reset := u_ingress\.g_read_pointer_sync\[1\]\.u_sync: stage is [01]+ after a clock edge in reset
MUTANT_MESSAGE_buffer_reset := u_fragmenter\.u_lane_s6: read-ahead slot 0 holds [0-9a-f]+ with the reset held

# A level takes its own patch of a mutant where the common one does not fit its RTL
mutant_patch = $(or $(wildcard tests/cases/mutant_$(2)_$(1).patch),tests/cases/mutant_$(2).patch)

mutant_run = bash tools/mutant_checks.sh --mutant $(call mutant_patch,$(1),$(2)) --expect '$(MUTANT_MESSAGE_$(2))' \
	$(MUTANT_SOURCE_$(1))/rtl $(MUTANT_DIR)/$(1)/$(2) $(MUTANT_SOURCE_$(1))

# The bench on the RTL of every level
mutant-checks: $(MUTANT_COPIES)
	@status=0; passed=0; \
	$(foreach level,$(MUTANT_LEVELS),bash tools/mutant_checks.sh $(MUTANT_SOURCE_$(level))/rtl \
		$(MUTANT_DIR)/$(level)/original $(MUTANT_SOURCE_$(level)) && passed=$$((passed + 1)) || status=1;) \
	echo "mutant checks: $$passed of $(words $(MUTANT_LEVELS)) levels pass"; \
	exit $$status

# Every mutant on every level must fail the bench with its own check's message
mutant-checks-fails: $(MUTANT_COPIES)
	@status=0; killed=0; \
	$(foreach level,$(MUTANT_LEVELS),$(foreach mutant,$(MUTANTS),\
		$(call mutant_run,$(level),$(mutant)) && killed=$$((killed + 1)) || status=1;)) \
	echo "mutant checks: $$killed of $(words $(foreach level,$(MUTANT_LEVELS),$(MUTANTS))) mutant runs killed"; \
	exit $$status
