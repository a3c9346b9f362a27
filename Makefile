# Saskatoon-RQE block build

.DEFAULT_GOAL := all
SHELL := /bin/bash

CONFIG := signoff/rqe_top.toml
PYTHON ?= python3

# Tool-specific stages
include $(sort $(wildcard tools/*.mk tools/*/*.mk))

.PHONY: all test check model-test signoff-function signoff-early-synth equivalence-final signoff

all: synth place place-pictures

# Reference model and the test inputs it generates
model-test:
	$(PYTHON) -m pytest -q tests

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

# Constraints against the synthesized netlist, before any layout
signoff-early-synth: synth
	signoff run $(CONFIG) --early build/synth/rqe_top.synth.v --out build/signoff-early-synth

# The last netlist of the flow against the RTL
equivalence-final: $(FLOW_DIR)/rqe_top.final.v
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/rqe_top.final.v

# What CI runs on every landing: the function checks, then the flow at full
# size through detailed routing with its checks, then equivalence
test: model-test signoff-function synth place place-checks final route-checks equivalence-final

check: test

# Whole sign-off of the level from a clean checkout: every stage to GDS and the
# hand-off views, the sign-off command, then the project's own checks. A
# release run adds SIGNOFF_ARGS=--release, under which nothing may be open.
SIGNOFF_ARGS ?=

signoff: layout
	signoff run $(CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/rqe_top
	$(MAKE) route-checks own-checks
