# Release 1.3, the low-power 1.55 GHz grade, with gatesyn, laypnr, eqcheck and
# Poppy: included by the top Makefile last. Release 1.3 is a new layout of
# release 1.2's RTL with gated SRAM clocks and spare cells, so it has its own
# synthesis and runs the flow's own rules in its own folder, with its own
# settings, global placement and clock tree scripts.

LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/rqe_top.synth.v
# Trial layouts may go to folders of their own, with other settings
LP_FLOW_DIR ?= $(LP_DIR)/flow
LP_VARIANT ?= flow/lp/settings.tcl
LP_GLOBAL_SCRIPT ?= flow/lp/global_place.tcl flow/lp/spares.tcl
LP_CTS_SCRIPT ?= flow/grade/clock_tree.tcl
LP_ECO_SCRIPT ?= flow/grade/eco.tcl
LP_SYNTH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')

.PHONY: lp-synth

lp-synth: $(LP_NETLIST)

$(LP_NETLIST): $(LP_SOURCES) lp/design.json $(GRADE_SDC) tools/synth.tcl
	mkdir -p $(LP_SYNTH_DIR)
	gatesyn --run-record $(LP_SYNTH_DIR)/run.json \
		tools/synth.tcl $(NUM_SLOTS) $(LP_SYNTH_DIR) lp/design.json $(GRADE_SDC) \
		> $(LP_SYNTH_DIR)/synth.log 2>&1
	grep -h "FLOW-04[02]\|PROOF-001" $(LP_SYNTH_DIR)/synth.log
	cat $(LP_SYNTH_DIR)/vt_mix.txt

LP_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW_DIR) FLOW_NETLIST=$(LP_NETLIST) \
	FLOW_SDC=$(GRADE_SDC) MODE_SDC_func=$(GRADE_SDC) FLOW_VARIANT=$(LP_VARIANT) \
	FLOW_VARIANT_FILES="flow/grade/settings.tcl flow/lp/parasitics.tcl" FLOW_GLOBAL_SCRIPT="$(LP_GLOBAL_SCRIPT)" FLOW_CTS_SCRIPT=$(LP_CTS_SCRIPT) FLOW_ECO_SCRIPT=$(LP_ECO_SCRIPT) \
	CONFIG=$(LP_CONFIG) HANDOFF_DIR=$(LP_DIR)/views CHECKS_DIR=$(LP_DIR)/checks CHECKS_SYNTH_NETLIST=$(LP_NETLIST) \
	CHECKS_TB="$(LP_BENCH_TB)" CHECKS_PERIOD_NS=$(GRADE_PERIOD_NS) CHECKS_MIN_GBPS=$(GRADE_MIN_GBPS) \
	CHECKS_EXTRA_MODELS=tests/netlist/models/ICGx5_ASAP7_75t_L.sv HANDOFF_EXTRA=rqe_top.spare_cells.txt

.PHONY: lp-place lp-place-checks lp-cts lp-repair lp-global-route lp-route lp-final lp-gds lp-views \
	lp-layout lp-equivalence lp-route-slack lp-route-checks lp-own-checks lp-pictures lp-ir lp-setup-groups

lp-place: lp-synth
	$(LP_MAKE) place
lp-place-checks: lp-synth
	$(LP_MAKE) place-checks
lp-cts: lp-synth
	$(LP_MAKE) cts
lp-repair: lp-synth
	$(LP_MAKE) repair
lp-global-route: lp-synth
	$(LP_MAKE) global-route
lp-route: lp-synth
	$(LP_MAKE) route
lp-final: lp-synth
	$(LP_MAKE) final
lp-gds: lp-synth
	$(LP_MAKE) gds

# Release 1.3's abstract must keep release 1.2's pins and supply pins, pin for pin
lp-views: lp-synth grade-views
	$(LP_MAKE) views
	python3 scripts/same_pins.py $(GRADE_DIR)/views/rqe_top.lef $(LP_DIR)/views/rqe_top.lef

lp-layout: lp-synth
	$(LP_MAKE) gds
	$(MAKE) --no-print-directory lp-views

# The routed netlist against release 1.3's RTL, with its own synthesis's stages
lp-equivalence: lp-final
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LP_FLOW_DIR)/rqe_top.final.v \
		SYNTH_RTL="$(LP_SYNTH_RTL)" EQ_LIBERTY=$(LP_SYNTH_DIR)/liberty.txt \
		EQ_HINTS=$(LP_SYNTH_DIR)/stages EQ_DIR=$(realpath build)/eqcheck-lp

lp-route-slack: lp-final
	$(LP_MAKE) route-drc route-slack

lp-route-checks: lp-final
	$(LP_MAKE) route-checks spare-cells

lp-own-checks: lp-final
	$(LP_MAKE) own-checks

lp-pictures: lp-final
	$(LP_MAKE) place-pictures route-pictures

lp-ir: lp-final
	$(LP_MAKE) ir

# make views builds release 1.3's hand-off set too, into build/lp/views
ifeq ($(FLOW_DIR),build/flow)
views: lp-views
endif

lp-setup-groups: lp-final
	$(LP_MAKE) setup-groups
