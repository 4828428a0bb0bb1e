# Heidelberg-MBD build
# The tool-specific rules are in tools/tools.mk; every path is relative to this folder.

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_OUT ?= build/signoff

include tools/tools.mk
-include model/model.mk

.PHONY: all test latency ci signoff clean

all: place

# The project's test command: design and bench checks of the sign-off tool, then the mutants
test:
	signoff run signoff/mbd.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/test

# Latency from a packet's last ingress read to its first egress write
latency:
	bash scripts/latency.sh

# What CI runs on every landing
ci: test latency flow-ci

clean:
	rm -rf build/*
