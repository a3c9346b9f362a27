# Release 1.2, the 1.55 GHz grade, with gatesyn, laypnr, eqcheck and Poppy:
# included by the top Makefile last. The grade is a new layout of release
# 1.1's RTL, so it has its own synthesis and runs the flow's own rules in its
# own folder, in a second make with the grade's constraints, settings and
# clock tree script.

GRADE_SDC := constraints/grade/rqe_top_func.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/rqe_top.synth.v
# Trial layouts may go to folders of their own, with other settings or trees
GRADE_FLOW_DIR ?= $(GRADE_DIR)/flow
GRADE_VARIANT ?= flow/grade/settings.tcl
GRADE_CTS_SCRIPT ?= flow/grade/clock_tree.tcl
GRADE_ECO_SCRIPT ?= flow/grade/eco.tcl
GRADE_SYNTH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')
GRADE_PERIOD_NS := 0.6451
GRADE_MIN_GBPS := 264.5

.PHONY: grade-synth

grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(GRADE_SOURCES) grade/design.json $(GRADE_SDC) tools/synth.tcl
	mkdir -p $(GRADE_SYNTH_DIR)
	gatesyn --run-record $(GRADE_SYNTH_DIR)/run.json \
		tools/synth.tcl $(NUM_SLOTS) $(GRADE_SYNTH_DIR) grade/design.json $(GRADE_SDC) \
		> $(GRADE_SYNTH_DIR)/synth.log 2>&1
	grep -h "FLOW-04[02]\|PROOF-001" $(GRADE_SYNTH_DIR)/synth.log
	cat $(GRADE_SYNTH_DIR)/vt_mix.txt

GRADE_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_NETLIST=$(GRADE_NETLIST) \
	FLOW_SDC=$(GRADE_SDC) MODE_SDC_func=$(GRADE_SDC) FLOW_VARIANT=$(GRADE_VARIANT) \
	FLOW_CTS_SCRIPT=$(GRADE_CTS_SCRIPT) FLOW_ECO_SCRIPT=$(GRADE_ECO_SCRIPT) CONFIG=$(GRADE_CONFIG) \
	HANDOFF_DIR=$(GRADE_DIR)/views CHECKS_DIR=$(GRADE_DIR)/checks CHECKS_SYNTH_NETLIST=$(GRADE_NETLIST) \
	CHECKS_TB="$(GRADE_BENCH_TB)" CHECKS_PERIOD_NS=$(GRADE_PERIOD_NS) CHECKS_MIN_GBPS=$(GRADE_MIN_GBPS) \
	CHECKS_EXTRA_MODELS=tests/netlist/models/ICGx5_ASAP7_75t_L.sv

.PHONY: grade-place grade-place-checks grade-cts grade-repair grade-global-route grade-route grade-final \
	grade-gds grade-views grade-layout grade-equivalence grade-route-slack grade-route-checks \
	grade-own-checks grade-pictures grade-ir

grade-place: grade-synth
	$(GRADE_MAKE) place
grade-place-checks: grade-synth
	$(GRADE_MAKE) place-checks
grade-cts: grade-synth
	$(GRADE_MAKE) cts
grade-repair: grade-synth
	$(GRADE_MAKE) repair
grade-global-route: grade-synth
	$(GRADE_MAKE) global-route
grade-route: grade-synth
	$(GRADE_MAKE) route
grade-final: grade-synth
	$(GRADE_MAKE) final
grade-gds: grade-synth
	$(GRADE_MAKE) gds

# The grade's abstract must keep release 1.1's pins and supply pins, pin for pin
grade-views: grade-synth eco-views
	$(GRADE_MAKE) views
	python3 scripts/same_pins.py $(ECO_DIR)/views/rqe_top.lef $(GRADE_DIR)/views/rqe_top.lef

grade-layout: grade-synth
	$(GRADE_MAKE) gds
	$(MAKE) --no-print-directory grade-views

# The grade's routed netlist against its RTL, with its own synthesis's stages
grade-equivalence: grade-final
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(GRADE_FLOW_DIR)/rqe_top.final.v \
		SYNTH_RTL="$(GRADE_SYNTH_RTL)" EQ_LIBERTY=$(GRADE_SYNTH_DIR)/liberty.txt \
		EQ_HINTS=$(GRADE_SYNTH_DIR)/stages EQ_DIR=$(realpath build)/eqcheck-grade

grade-route-slack: grade-final
	$(GRADE_MAKE) route-drc route-slack

grade-route-checks: grade-final
	$(GRADE_MAKE) route-checks

grade-own-checks: grade-final
	$(GRADE_MAKE) own-checks

grade-pictures: grade-final
	$(GRADE_MAKE) place-pictures route-pictures

grade-ir: grade-final
	$(GRADE_MAKE) ir

# make views builds the grade's hand-off set too, into build/grade/views
ifeq ($(FLOW_DIR),build/flow)
views: grade-views
endif
