# Synthesis of rqe_top with gatesyn, included by the top Makefile

# The slot count that the RTL builds by default
NUM_SLOTS ?= $(shell sed -n 's/.*parameter int NUM_SLOTS *= *\([0-9]*\).*/\1/p' rtl/rqe_top.sv)
SIZING_SLOTS ?= 6 7 8
SYNTH_DIR := build/synth
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(SYNTH_RTL) constraints/rqe_top_func.sdc tools/synth.tcl

.PHONY: synth synth-sizing

synth: $(SYNTH_DIR)/rqe_top.synth.v

$(SYNTH_DIR)/rqe_top.synth.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.json \
		tools/synth.tcl $(NUM_SLOTS) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1
	grep -h "FLOW-04[02]\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/vt_mix.txt

# One folder for each slot count, for the sizing rule
$(SYNTH_DIR)/slots-%/rqe_top.synth.v: $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)/slots-$*
	gatesyn tools/synth.tcl $* $(SYNTH_DIR)/slots-$* > $(SYNTH_DIR)/slots-$*/synth.log 2>&1

synth-sizing: $(foreach slots,$(SIZING_SLOTS),$(SYNTH_DIR)/slots-$(slots)/rqe_top.synth.v)
	grep -H "^cells\|^area\|^worst slack" $(foreach slots,$(SIZING_SLOTS),$(SYNTH_DIR)/slots-$(slots)/results.txt)

# Release 1.1 ECO: the patched RTL of build/eco/src, as eco/design.json lists it
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/rqe_top.synth.v

$(ECO_SYNTH_DIR)/rqe_top.synth.v: $(ECO_SOURCES) eco/design.json constraints/rqe_top_func.sdc tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json \
		tools/synth.tcl $(NUM_SLOTS) $(ECO_SYNTH_DIR) eco/design.json > $(ECO_SYNTH_DIR)/synth.log 2>&1
	grep -h "FLOW-04[02]\|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/vt_mix.txt
