# Floorplan to placement with laypnr, included by the top Makefile

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/rqe_top.synth.v
FLOW_SDC ?= constraints/rqe_top_func.sdc
FLOW_THREADS := 8
FLOW_STAMPS := $(FLOW_DIR)/stamps
# A variant's settings file, the files that it sources, and its stage scripts,
# empty and stock for the releases
FLOW_VARIANT ?=
FLOW_VARIANT_FILES ?=
# The global placement script comes first, and the files that it sources after it
FLOW_GLOBAL_SCRIPT ?= flow/global_place.tcl
FLOW_CTS_SCRIPT ?= flow/clock_tree.tcl
FLOW_ECO_SCRIPT ?= flow/eco.tcl
# Constraints of each mode, for the checks and views of the routed design
MODE_SDC_func ?= constraints/rqe_top_func.sdc
MODE_SDC_shift ?= constraints/rqe_top_shift.sdc

FLOW_ENV := FLOW_RESULTS=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOOKS=$(abspath tools/hooks) \
	FLOW_VARIANT=$(if $(FLOW_VARIANT),$(abspath $(FLOW_VARIANT)))
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/rules.tcl $(wildcard tools/hooks/*.tcl) $(FLOW_VARIANT) \
	$(FLOW_VARIANT_FILES)

# A stage's inputs are compared by content: a stamp is rewritten, and its
# time moves, only when the sum of its file changes.
stamp = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .md5,$(1)))

$(FLOW_STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE

# Runs one stage script in laypnr at a fixed thread count, with its log and time
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(2) > $(FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/$(1).time
	@grep -h "^floorplan:\|^macros:\|^scan:\|^rules:\|^cts:\|^repair:\|^route:\|^abstract:\|LPN-0001\|^worst slack\|^tns" $(FLOW_DIR)/$(1).log || true
endef

$(FLOW_DIR)/1_floorplan.odb: $(call stamp,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) flow/floorplan.tcl)
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/2_macros.odb: $(call stamp,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/macros.tcl)
	$(call run_stage,macros,flow/macros.tcl)

$(FLOW_DIR)/3_pins.odb: $(call stamp,$(FLOW_DIR)/2_macros.odb $(FLOW_COMMON) flow/pins.tcl)
	$(call run_stage,pins,flow/pins.tcl)

$(FLOW_DIR)/4_pdn.odb: $(call stamp,$(FLOW_DIR)/3_pins.odb $(FLOW_COMMON) flow/pdn.tcl)
	$(call run_stage,pdn,flow/pdn.tcl)

$(FLOW_DIR)/5_scan.odb: $(call stamp,$(FLOW_DIR)/4_pdn.odb $(FLOW_COMMON) flow/scan_replace.tcl)
	$(call run_stage,scan_replace,flow/scan_replace.tcl)

$(FLOW_DIR)/6_global.odb: $(call stamp,$(FLOW_DIR)/5_scan.odb $(FLOW_SDC) $(FLOW_COMMON) flow/global_place.tcl \
		$(FLOW_GLOBAL_SCRIPT))
	$(call run_stage,global_place,$(firstword $(FLOW_GLOBAL_SCRIPT)))

$(FLOW_DIR)/7_stitch.odb: $(call stamp,$(FLOW_DIR)/6_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl)
	$(call run_stage,scan_stitch,flow/scan_stitch.tcl)

$(FLOW_DIR)/8_placed.odb: $(call stamp,$(FLOW_DIR)/7_stitch.odb $(FLOW_SDC) $(FLOW_COMMON) flow/detail_place.tcl)
	$(call run_stage,detail_place,flow/detail_place.tcl)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/8_placed.odb

# Pictures come from OpenROAD's viewer, which reads the DEF
$(FLOW_DIR)/pictures/placed-placement.png: $(call stamp,$(FLOW_DIR)/placed.def flow/settings.tcl flow/rules.tcl flow/picture.tcl)
	@mkdir -p $(FLOW_DIR)/pictures && mkdir -p -m 700 /tmp/xdg-$$(id -u)
	$(FLOW_ENV) FLOW_PICTURE=$(abspath $(FLOW_DIR))/pictures/placed XDG_RUNTIME_DIR=/tmp/xdg-$$(id -u) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_THREADS) -exit flow/picture.tcl \
		> $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	for view in placement congestion; do \
		QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(FLOW_DIR)/pictures/placed-$$view.png \
			-rd target=$(FLOW_DIR)/pictures/placed-$$view-small.png -rd width=640 \
			-r flow/shrink_picture.py || exit 1; \
	done

.PHONY: floorplan macros pins pdn scan-replace global-place scan-stitch place place-pictures \
	check-rules check-floorplan place-early place-checks

floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
pins: $(FLOW_DIR)/3_pins.odb
pdn: $(FLOW_DIR)/4_pdn.odb
scan-replace: $(FLOW_DIR)/5_scan.odb
global-place: $(FLOW_DIR)/6_global.odb
scan-stitch: $(FLOW_DIR)/7_stitch.odb
place: $(FLOW_DIR)/8_placed.odb
	@cat $(FLOW_DIR)/detail_place.rpt
place-pictures: $(FLOW_DIR)/pictures/placed-placement.png

# Checks of the placed design
RULES_LAYOUT ?= $(FLOW_DIR)/placed.def

check-rules: $(RULES_LAYOUT)
	CHECK_LAYOUT=$(RULES_LAYOUT) laypnr -no_splash -exit scripts/check_rules.tcl > $(FLOW_DIR)/check_rules.log 2>&1; \
		status=$$?; grep -v "^\[\|^read\|^generated-by\|^wrote" $(FLOW_DIR)/check_rules.log; exit $$status

check-floorplan: $(FLOW_DIR)/placed.def
	$(FLOW_ENV) CHECK_LAYOUT=$(FLOW_DIR)/placed.def CHECK_RESULTS=$(FLOW_DIR) \
		laypnr -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -v "^\[\|^read\|^generated-by\|^wrote" $(FLOW_DIR)/check_floorplan.log; exit $$status

place-early: $(FLOW_DIR)/placed.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/$(basename $(notdir $(CONFIG))).place-early

place-checks: check-rules check-floorplan place-early

# Clock tree to GDS
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
FLOW_KIT := $(FLOW_HOME)/platforms/asap7
FLOW_CORNERS := SS TT FF

$(FLOW_DIR)/9_cts.odb: $(call stamp,$(FLOW_DIR)/8_placed.odb $(FLOW_SDC) $(FLOW_COMMON) $(FLOW_CTS_SCRIPT))
	$(call run_stage,cts,$(FLOW_CTS_SCRIPT))

$(FLOW_DIR)/10_repair.odb: $(call stamp,$(FLOW_DIR)/9_cts.odb $(FLOW_SDC) $(FLOW_COMMON) flow/repair.tcl)
	$(call run_stage,repair,flow/repair.tcl)
	@cat $(FLOW_DIR)/repair.rpt

$(FLOW_DIR)/11_groute.odb: $(call stamp,$(FLOW_DIR)/10_repair.odb $(FLOW_SDC) $(FLOW_COMMON) \
		$(FLOW_HOOK_FILES) flow/global_route.tcl)
	$(call run_stage,global_route,flow/global_route.tcl)
	@grep -h "GRT-9010\|GRT-9011" $(FLOW_DIR)/global_route.log || true
	@cat $(FLOW_DIR)/global_route.rpt

$(FLOW_DIR)/12_route.odb: $(call stamp,$(FLOW_DIR)/11_groute.odb $(FLOW_SDC) $(FLOW_COMMON) \
		$(FLOW_HOOK_FILES) flow/detail_route.tcl)
	$(call run_stage,detail_route,flow/detail_route.tcl)

$(FLOW_DIR)/13_eco.odb: $(call stamp,$(FLOW_DIR)/12_route.odb $(FLOW_SDC) $(FLOW_COMMON) \
		$(FLOW_HOOK_FILES) flow/eco.tcl $(FLOW_ECO_SCRIPT))
	$(call run_stage,eco,$(FLOW_ECO_SCRIPT))
	@cat $(FLOW_DIR)/eco.rpt

$(FLOW_DIR)/14_final.odb: $(call stamp,$(FLOW_DIR)/13_eco.odb $(FLOW_SDC) $(FLOW_COMMON) flow/finish.tcl)
	$(call run_stage,finish,flow/finish.tcl)
	@cat $(FLOW_DIR)/final.rpt

# The finish stage writes these beside the final database. The recipe has
# make read their times again once the stage has run, so the GDS follows.
$(FLOW_DIR)/rqe_top.final.def $(FLOW_DIR)/rqe_top.final.v: $(FLOW_DIR)/14_final.odb
	@test -f $@

# GDS from the final DEF, merged in KLayout with the cells' layouts. The
# fakeram macros have no layout in the kit and stay empty.
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
	$(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64,$(FLOW_KIT)/lef/$(macro).lef)
FLOW_CELL_GDS := $(FLOW_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/rqe_top.final.gds: $(FLOW_DIR)/rqe_top.final.def flow/gds_merge.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd lyt=$(FLOW_KIT)/KLayout/asap7.lyt -rd "lef_files=$(FLOW_LEFS)" \
		-rd def_file=$< -rd "gds_files=$(FLOW_CELL_GDS)" -rd top=rqe_top -rd 'allow_empty=fake.*' \
		-rd out=$@.part -r flow/gds_merge.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(FLOW_DIR)/gds.log

.PHONY: cts repair global-route route eco final gds layout route-pictures check-clocks \
	check-rules-final route-drc route-slack route-checks route-signoff ir setup-groups

cts: $(FLOW_DIR)/9_cts.odb
repair: $(FLOW_DIR)/10_repair.odb
global-route: $(FLOW_DIR)/11_groute.odb
route: $(FLOW_DIR)/12_route.odb
eco: $(FLOW_DIR)/13_eco.odb
final: $(FLOW_DIR)/14_final.odb
gds: $(FLOW_DIR)/rqe_top.final.gds
layout: gds views

# Picture of the routed design
$(FLOW_DIR)/pictures/routed.png: $(FLOW_DIR)/rqe_top.final.def flow/route_picture.tcl
	@mkdir -p $(FLOW_DIR)/pictures && mkdir -p -m 700 /tmp/xdg-$$(id -u)
	$(FLOW_ENV) FLOW_PICTURE=$(abspath $@) XDG_RUNTIME_DIR=/tmp/xdg-$$(id -u) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -threads $(FLOW_THREADS) -exit flow/route_picture.tcl \
		> $(FLOW_DIR)/route_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/route_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$@ -rd target=$(FLOW_DIR)/pictures/routed-small.png \
		-rd width=640 -r flow/shrink_picture.py

route-pictures: $(FLOW_DIR)/pictures/routed.png

# Checks of the routed design
# Clock skew and insertion at every corner and mode, from the final database
# and the extracted parasitics
CLOCK_SKEW_LIMIT ?= 60
check-clocks: $(FLOW_DIR)/14_final.odb
	@status=0; for mode in func shift; do for corner in $(FLOW_CORNERS); do \
		$(FLOW_ENV) CLOCK_LAYOUT=$(FLOW_DIR)/14_final.odb CLOCK_SPEF=$(FLOW_DIR)/rqe_top.$$corner.spef \
		CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SDC=$$(case $$mode in func) echo $(MODE_SDC_func);; shift) echo $(MODE_SDC_shift);; esac) \
		CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_MAIN=clk \
		laypnr -threads $(FLOW_THREADS) -no_splash -exit scripts/clock_report.tcl \
			> $(FLOW_DIR)/clock_report_$${mode}_$$corner.log 2>&1; \
		result=$$?; grep -h "^clock_report\|^clk \|^reg_clk " $(FLOW_DIR)/clock_report_$${mode}_$$corner.log; \
		[ $$result -gt $$status ] && status=$$result; \
	done; done; exit $$status

# Kept as a report file for the hand-off, see views.mk
check-rules-final: rules-report

# The router's count of rule violations on the final wiring
route-drc: $(FLOW_DIR)/14_final.odb
	@line=$$(grep "^router_violations [0-9]" $(FLOW_DIR)/final.rpt) || { echo "route-drc: no count in final.rpt"; exit 2; }; \
		echo "$$line"; test "$$line" = "router_violations 0"

# Setup and hold met at every corner, by the final report of the flow
route-slack: $(FLOW_DIR)/14_final.odb
	@awk '/ setup .* hold / { print; found++; if ($$3 < 0 || $$7 < 0) missed++ } \
		END { if (!found) { print "route-slack: no slack in final.rpt"; exit 2 } exit missed > 0 }' $(FLOW_DIR)/final.rpt

route-checks: route-drc route-slack check-rules-final check-clocks

# Sign-off's layout and timing groups on the routed design
route-signoff: layout
	signoff run signoff/rqe_top.toml --only slack,electrical,clocks,routing,placement,macros,grid,power,ir \
		--out build/signoff-route -j 4

# Worst setup paths by group on the final database at SS, with its parasitics
setup-groups: $(FLOW_DIR)/14_final.odb
	$(FLOW_ENV) GROUPS_LAYOUT=$(FLOW_DIR)/14_final.odb GROUPS_SPEF=$(FLOW_DIR)/rqe_top.SS.spef GROUPS_CORNER=SS \
		GROUPS_SDC=$(FLOW_SDC) GROUPS_REPORT=$(FLOW_DIR)/setup_groups.rpt \
		laypnr -threads $(FLOW_THREADS) -no_splash -exit scripts/setup_groups.tcl > $(FLOW_DIR)/setup_groups.log 2>&1; \
		status=$$?; tail -3 $(FLOW_DIR)/setup_groups.log; [ $$status -eq 0 ] && sed -n '1,/^$$/p;/^group/,/^$$/p' $(FLOW_DIR)/setup_groups.rpt

# First look at static IR drop, fed at the bump points of the sign-off configuration
ir: $(FLOW_DIR)/14_final.odb
	@echo "stage ir"
	$(FLOW_ENV) FLOW_SIGNOFF_CONFIG=$(abspath $(CONFIG)) laypnr -threads $(FLOW_THREADS) -no_splash -exit flow/ir.tcl \
		> $(FLOW_DIR)/ir.log 2>&1 || { tail -20 $(FLOW_DIR)/ir.log; exit 1; }
	@tail -2 $(FLOW_DIR)/ir.rpt
