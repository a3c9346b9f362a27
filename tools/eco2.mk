# Release 1.4, the metal-only ECO on layout L2, with gatesyn, laypnr and
# eqcheck: included by the top Makefile after lp.mk, whose folders and
# netlists it uses

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/rqe_top.synth.v
ECO2_SYNTH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco2/design.json"))["files"]))')

.PHONY: eco2-synth

eco2-synth: $(ECO2_NETLIST)

# The patched RTL's netlist is the equivalence reference and shows the
# changed cones; the layout takes none of its cells
$(ECO2_NETLIST): $(ECO2_SOURCES) eco2/design.json $(GRADE_SDC) tools/synth.tcl
	mkdir -p $(ECO2_SYNTH_DIR)
	gatesyn --run-record $(ECO2_SYNTH_DIR)/run.json \
		tools/synth.tcl $(NUM_SLOTS) $(ECO2_SYNTH_DIR) eco2/design.json $(GRADE_SDC) \
		> $(ECO2_SYNTH_DIR)/synth.log 2>&1
	grep -h "FLOW-04[02]\|PROOF-001" $(ECO2_SYNTH_DIR)/synth.log
	cat $(ECO2_SYNTH_DIR)/vt_mix.txt

# The ECO's own stages, on a copy of L2's final database, at the flow's
# pinned thread count
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_ENV := FLOW_RESULTS=$(abspath $(ECO2_FLOW_DIR)) FLOW_NETLIST=$(abspath $(ECO2_NETLIST)) \
	FLOW_SDC=$(abspath $(GRADE_SDC)) FLOW_HOOKS=$(abspath tools/hooks) FLOW_VARIANT=$(abspath $(LP_VARIANT)) \
	ECO2_START=$(abspath $(ECO2_FLOW_DIR))/eco2_0_release.odb ECO2_CHANGES=$(abspath $(ECO2_FLOW_DIR))/spares.tcl
ECO2_COMMON := $(FLOW_COMMON) $(LP_VARIANT) flow/grade/settings.tcl flow/lp/parasitics.tcl eco2/settings.tcl \
	tools/hooks/eco2/crossings.tcl

define run_eco2_stage
	@mkdir -p $(ECO2_FLOW_DIR)
	@echo "eco2 stage $(1)"
	@start=$$(date +%s); \
	$(ECO2_ENV) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(2) > $(ECO2_FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(ECO2_FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO2_FLOW_DIR)/$(1).time
	@grep -h "^eco2:\|^route:\|^worst slack\|^tns" $(ECO2_FLOW_DIR)/$(1).log || true
endef

# From the finish stage on, the flow's own rules run in the ECO's folder with
# release 1.3's settings, and take the ECO's stages for the routed database.
ECO2_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_FLOW_DIR) FLOW_NETLIST=$(ECO2_NETLIST) \
	FLOW_SDC=$(GRADE_SDC) MODE_SDC_func=$(GRADE_SDC) FLOW_VARIANT=$(LP_VARIANT) \
	FLOW_VARIANT_FILES="flow/grade/settings.tcl flow/lp/parasitics.tcl" \
	CONFIG=$(ECO2_CONFIG) HANDOFF_DIR=$(ECO2_DIR)/views CHECKS_DIR=$(ECO2_DIR)/checks CHECKS_SYNTH_NETLIST=$(ECO2_NETLIST) \
	CHECKS_TB="$(ECO2_BENCH_TB)" CHECKS_PERIOD_NS=$(GRADE_PERIOD_NS) CHECKS_MIN_GBPS=$(GRADE_MIN_GBPS) \
	CHECKS_EXTRA_MODELS=tests/netlist/models/ICGx5_ASAP7_75t_L.sv \
	HANDOFF_EXTRA="rqe_top.spare_cells.txt rqe_top.changed_masks.txt" \
	CHANGED_MASKS_START=$(LP_FLOW_DIR)/rqe_top.final.def CHANGED_MASKS_NETS=$(ECO2_FLOW_DIR)/eco2_nets.txt \
	-o $(ECO2_FLOW_DIR)/13_eco.odb -o $(ECO2_FLOW_DIR)/scan_chains.txt

ifeq ($(FLOW_DIR),build/flow)

# Spares for the new logic, by function and distance
$(ECO2_FLOW_DIR)/spares.tcl: $(call stamp,$(LP_FLOW_DIR)/rqe_top.final.v $(LP_FLOW_DIR)/rqe_top.final.def \
		$(ECO2_NETLIST) eco2/map.py eco/cones.py)
	@mkdir -p $(ECO2_FLOW_DIR)
	python3 eco2/map.py --routed $(LP_FLOW_DIR)/rqe_top.final.v --target $(ECO2_NETLIST) \
		--def $(LP_FLOW_DIR)/rqe_top.final.def --liberty $(ECO2_SYNTH_DIR)/liberty.txt \
		--tcl $@.part --report $(ECO2_FLOW_DIR)/spares.txt --renamed $(ECO2_FLOW_DIR)/renamed.txt \
		> $(ECO2_FLOW_DIR)/map.log 2>&1 \
		|| { tail -20 $(ECO2_FLOW_DIR)/map.log; exit 1; }
	mv $@.part $@
	@sed -n '/^spares taken/,$$p' $(ECO2_FLOW_DIR)/spares.txt

# L2's final database and chains, copied so that the ECO never writes beside them
$(ECO2_FLOW_DIR)/eco2_0_release.odb: $(call stamp,$(LP_FLOW_DIR)/14_final.odb)
	@mkdir -p $(ECO2_FLOW_DIR)
	cp $(LP_FLOW_DIR)/14_final.odb $@

$(ECO2_FLOW_DIR)/scan_chains.txt: $(call stamp,$(LP_FLOW_DIR)/scan_chains.txt)
	@mkdir -p $(ECO2_FLOW_DIR)
	cp $(LP_FLOW_DIR)/scan_chains.txt $@

$(ECO2_FLOW_DIR)/eco2_1_edit.odb: $(call stamp,$(ECO2_FLOW_DIR)/eco2_0_release.odb $(ECO2_FLOW_DIR)/spares.tcl \
		$(ECO2_COMMON) eco2/edit.tcl)
	$(call run_eco2_stage,edit,eco2/edit.tcl)
	@cat $(ECO2_FLOW_DIR)/eco2_edit.rpt

$(ECO2_FLOW_DIR)/13_eco.odb: $(call stamp,$(ECO2_FLOW_DIR)/eco2_1_edit.odb $(ECO2_COMMON) eco2/route.tcl) \
		$(ECO2_FLOW_DIR)/scan_chains.txt
	$(call run_eco2_stage,route,eco2/route.tcl)
	@cat $(ECO2_FLOW_DIR)/eco2_route.rpt

.PHONY: eco2-map eco2-edit eco2-route

eco2-map: $(ECO2_FLOW_DIR)/spares.tcl
eco2-edit: $(ECO2_FLOW_DIR)/eco2_1_edit.odb
eco2-route: $(ECO2_FLOW_DIR)/13_eco.odb

endif

.PHONY: eco2-final eco2-gds eco2-layout eco2-views eco2-equivalence eco2-route-slack eco2-changed-masks \
	eco2-route-checks eco2-own-checks

eco2-final: $(ECO2_FLOW_DIR)/13_eco.odb
	$(ECO2_MAKE) final

eco2-gds: eco2-final
	$(ECO2_MAKE) gds

# Release 1.4's abstract must keep release 1.3's pins and supply pins
eco2-views: eco2-gds
	@test -f $(LP_DIR)/views/rqe_top.lef || { echo "release 1.3's views are not built: make lp-views"; exit 1; }
	$(ECO2_MAKE) views
	python3 scripts/same_pins.py $(LP_DIR)/views/rqe_top.lef $(ECO2_DIR)/views/rqe_top.lef

eco2-layout: eco2-gds
	$(MAKE) --no-print-directory eco2-views

# The routed netlist against the patched RTL, with the stages of its synthesis
eco2-equivalence: eco2-final
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO2_FLOW_DIR)/rqe_top.final.v \
		SYNTH_RTL="$(ECO2_SYNTH_RTL)" EQ_LIBERTY=$(ECO2_SYNTH_DIR)/liberty.txt \
		EQ_HINTS=$(ECO2_SYNTH_DIR)/stages EQ_DIR=$(realpath build)/eqcheck-eco2 EQ_RENAME=$(ECO2_FLOW_DIR)/renamed.txt

eco2-route-slack: eco2-final
	$(ECO2_MAKE) route-drc route-slack

eco2-changed-masks: eco2-final
	$(ECO2_MAKE) changed-masks

eco2-route-checks: eco2-final
	$(ECO2_MAKE) route-checks spare-cells changed-masks

eco2-own-checks: eco2-final
	$(ECO2_MAKE) own-checks

# The spares taken and the change's nets over the placement, from the final DEF
$(ECO2_FLOW_DIR)/pictures/eco2-spares.png: $(ECO2_FLOW_DIR)/rqe_top.final.def eco2/picture.tcl
	@mkdir -p $(dir $@) && mkdir -p -m 700 /tmp/xdg-$$(id -u)
	$(ECO2_ENV) FLOW_PICTURE=$(abspath $@) XDG_RUNTIME_DIR=/tmp/xdg-$$(id -u) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(FLOW_THREADS) -exit eco2/picture.tcl \
		> $(ECO2_FLOW_DIR)/eco2_picture.log 2>&1 || { tail -20 $(ECO2_FLOW_DIR)/eco2_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$@ -rd target=$(ECO2_FLOW_DIR)/pictures/eco2-spares-small.png \
		-rd width=1200 -r flow/shrink_picture.py

.PHONY: eco2-pictures

eco2-pictures: $(ECO2_FLOW_DIR)/pictures/eco2-spares.png

# make views builds release 1.4's hand-off set too, into build/eco2/views
ifeq ($(FLOW_DIR),build/flow)
views: eco2-views
endif
