# Release 1.1 ECO stages with laypnr, included by the top Makefile after
# flow.mk and synth.mk, whose stamps, settings and netlists it uses

ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_SYNTH_DIR)/rqe_top.synth.v
ECO_ENV := FLOW_RESULTS=$(abspath $(ECO_FLOW_DIR)) FLOW_NETLIST=$(abspath $(ECO_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOOKS=$(abspath tools/hooks) \
	ECO_START=$(abspath $(ECO_FLOW_DIR))/eco_0_release.odb ECO_CHANGES=$(abspath $(ECO_FLOW_DIR))/changes.tcl \
	ECO_CHAIN_START=$(abspath $(FLOW_DIR))/scan_chains.txt
ECO_COMMON := $(FLOW_COMMON) eco/settings.tcl

# Runs one ECO stage script in laypnr at the flow's thread count
define run_eco_stage
	@mkdir -p $(ECO_FLOW_DIR)
	@echo "eco stage $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(2) > $(ECO_FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_FLOW_DIR)/$(1).time
	@grep -h "^eco:\|^rules:\|^route:\|^worst slack\|^tns" $(ECO_FLOW_DIR)/$(1).log || true
endef

# The flow's own rules run the ECO's folder from the finish stage on, in a
# second make with FLOW_DIR pointed there. The ECO's stages stand in for the
# flow's up to the routed database, so that make leaves them alone.
ECO_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) FLOW_NETLIST=$(ECO_NETLIST) \
	HANDOFF_DIR=$(ECO_DIR)/views CHECKS_DIR=$(ECO_DIR)/checks CHECKS_SYNTH_NETLIST=$(ECO_NETLIST) \
	CHECKS_TB="$(ECO_BENCH_TB)" -o $(ECO_FLOW_DIR)/13_eco.odb -o $(ECO_FLOW_DIR)/scan_chains.txt

ifeq ($(FLOW_DIR),build/flow)

# Changed cones, by simulation of the release netlist against the patched one
$(ECO_FLOW_DIR)/changes.tcl: $(call stamp,$(FLOW_DIR)/rqe_top.final.v $(ECO_NETLIST) eco/cones.py)
	@mkdir -p $(ECO_FLOW_DIR)
	python3 eco/cones.py --routed $(FLOW_DIR)/rqe_top.final.v --target $(ECO_NETLIST) \
		--liberty $(ECO_SYNTH_DIR)/liberty.txt --inserted-port 'scan_out*' \
		--tcl $@.part --report $(ECO_FLOW_DIR)/changes.txt > $(ECO_FLOW_DIR)/cones.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/cones.log; exit 1; }
	mv $@.part $@
	@sed -n '/^changed/,/^routed endpoints/p' $(ECO_FLOW_DIR)/changes.txt

# The release database, copied so that the ECO never writes beside it
$(ECO_FLOW_DIR)/eco_0_release.odb: $(call stamp,$(FLOW_DIR)/14_final.odb)
	@mkdir -p $(ECO_FLOW_DIR)
	cp $(FLOW_DIR)/14_final.odb $@

$(ECO_FLOW_DIR)/eco_1_edit.odb: $(call stamp,$(ECO_FLOW_DIR)/eco_0_release.odb $(ECO_FLOW_DIR)/changes.tcl \
		$(FLOW_DIR)/scan_chains.txt $(ECO_COMMON) eco/edit.tcl)
	$(call run_eco_stage,edit,eco/edit.tcl)
	@cat $(ECO_FLOW_DIR)/eco_edit.rpt

$(ECO_FLOW_DIR)/13_eco.odb: $(call stamp,$(ECO_FLOW_DIR)/eco_1_edit.odb $(ECO_COMMON) eco/route.tcl)
	$(call run_eco_stage,route,eco/route.tcl)
	@cat $(ECO_FLOW_DIR)/eco_route.rpt

.PHONY: eco-changes eco-edit eco-route

eco-changes: $(ECO_FLOW_DIR)/changes.tcl
eco-edit: $(ECO_FLOW_DIR)/eco_1_edit.odb
eco-route: $(ECO_FLOW_DIR)/13_eco.odb

# make views builds the ECO's hand-off set too, into build/eco/views
views: eco-views

endif

.PHONY: eco-views eco-final eco-gds eco-layout eco-equivalence eco-route-slack eco-route-checks eco-own-checks

# Fill, netlist, parasitics and the final report, by the flow's finish stage
eco-final: $(ECO_FLOW_DIR)/13_eco.odb
	$(ECO_MAKE) final

eco-gds: eco-final
	$(ECO_MAKE) gds

# The ECO's abstract must keep release 1.0's pins and supply pins; its open
# reserved tracks are checked with the rest of its views.
eco-views: eco-final $(HANDOFF_DIR)/MANIFEST
	$(ECO_MAKE) views
	python3 scripts/same_pins.py $(HANDOFF_DIR)/rqe_top.lef $(ECO_DIR)/views/rqe_top.lef

eco-layout: eco-final
	$(ECO_MAKE) gds views

# The ECO's netlist against the patched RTL, with the stages of the patched
# RTL's synthesis as hints. With the release synthesis's stages, eqcheck had
# not decided after five minutes; with these it proved the netlist in 17 s.
eco-equivalence: eco-final
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_FLOW_DIR)/rqe_top.final.v \
		SYNTH_RTL="$(ECO_SYNTH_RTL)" EQ_LIBERTY=$(ECO_SYNTH_DIR)/liberty.txt EQ_HINTS=$(ECO_SYNTH_DIR)/stages \
		EQ_DIR=$(realpath build)/eqcheck-eco1

# Router violations and slack of the flow's final report, for CI
eco-route-slack: eco-final
	$(ECO_MAKE) route-drc route-slack

eco-route-checks: eco-final
	$(ECO_MAKE) route-checks

eco-own-checks: eco-final
	$(ECO_MAKE) own-checks

# The new cells and their nets over the placement, from the ECO's final DEF
$(ECO_FLOW_DIR)/pictures/eco-cells.png: $(ECO_FLOW_DIR)/rqe_top.final.def eco/picture.tcl
	@mkdir -p $(dir $@) && mkdir -p -m 700 /tmp/xdg-$$(id -u)
	$(ECO_ENV) FLOW_PICTURE=$(abspath $@) XDG_RUNTIME_DIR=/tmp/xdg-$$(id -u) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(FLOW_THREADS) -exit eco/picture.tcl \
		> $(ECO_FLOW_DIR)/eco_picture.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$@ -rd target=$(ECO_FLOW_DIR)/pictures/eco-cells-small.png \
		-rd width=640 -r flow/shrink_picture.py

.PHONY: eco-pictures

eco-pictures: $(ECO_FLOW_DIR)/pictures/eco-cells.png
	$(ECO_MAKE) route-pictures
