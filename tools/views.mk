# Hand-off views of the routed block with laypnr, included by the top Makefile
# after flow.mk, whose stages, stamps and settings it uses

VIEWS_DIR := $(FLOW_DIR)/views
HANDOFF_DIR ?= build/views
HANDOFF_MODES := func shift
# Files that a variant's set adds, such as release 1.3's spare cell list
HANDOFF_EXTRA ?=
VIEWS_TECH_LEF := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef
VIEWS_FINAL := $(FLOW_DIR)/14_final.odb $(FLOW_COMMON)

# The finish stage writes these beside the final database
$(foreach corner,$(FLOW_CORNERS),$(FLOW_DIR)/rqe_top.$(corner).spef): $(FLOW_DIR)/14_final.odb
	@test -f $@

# Runs one view script in laypnr with its log; extra variables come first
define run_view
	@mkdir -p $(VIEWS_DIR)
	@echo "view $(1)"
	@$(FLOW_ENV) $(3) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(2) > $(VIEWS_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

# Abstract with the reserved M7 tracks open and the supply straps as pins
$(VIEWS_DIR)/rqe_top.lef: $(call stamp,$(VIEWS_FINAL) flow/abstract.tcl)
	$(call run_view,abstract,flow/abstract.tcl)
	@grep -h "^abstract:" $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/abstract_check.rpt: $(VIEWS_DIR)/rqe_top.lef $(FLOW_DIR)/rqe_top.final.def scripts/check_abstract.tcl
	tclsh scripts/check_abstract.tcl $< $(FLOW_DIR)/rqe_top.final.def $(VIEWS_TECH_LEF) > $@.part; \
		status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# Liberty at each corner, each in a session of its own, from the functional
# constraints without their input driving cells
$(VIEWS_DIR)/rqe_top.view.sdc: $(FLOW_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/rqe_top.%.lib: $(call stamp,$(VIEWS_FINAL) $(VIEWS_DIR)/rqe_top.view.sdc flow/timing_model.tcl) \
		$(FLOW_DIR)/rqe_top.%.spef
	$(call run_view,timing_model_$*,flow/timing_model.tcl,FLOW_SDC=$(abspath $(VIEWS_DIR)/rqe_top.view.sdc) FLOW_CORNER=$*)

# The Liberty view's arcs beside the block's own timing at the same corner
$(VIEWS_DIR)/arcs.%.rpt: $(VIEWS_DIR)/rqe_top.%.lib scripts/view_arcs.tcl
	$(call run_view,arcs_$*,scripts/view_arcs.tcl,FLOW_SDC=$(abspath $(VIEWS_DIR)/rqe_top.view.sdc) FLOW_CORNER=$*)
	@cat $@

# Stand-alone SDC of each mode, then each read alone against the netlist
define handoff_sdc
$(VIEWS_DIR)/rqe_top.$(1).sdc: $(call stamp,$(VIEWS_FINAL) $(MODE_SDC_$(1)) flow/handoff_sdc.tcl) \
		$(foreach corner,$(FLOW_CORNERS),$(FLOW_DIR)/rqe_top.$(corner).spef)
	$$(call run_view,handoff_sdc_$(1),flow/handoff_sdc.tcl,FLOW_MODE=$(1) FLOW_MODE_SDC=$(abspath $(MODE_SDC_$(1))))
	@grep -h "^handoff_sdc:" $(VIEWS_DIR)/handoff_sdc_$(1).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

$(VIEWS_DIR)/sdc_check.%.rpt: $(VIEWS_DIR)/rqe_top.%.sdc $(FLOW_DIR)/rqe_top.final.v scripts/check_sdc.tcl
	$(FLOW_ENV) CHECK_SDC=$< CHECK_NETLIST=$(FLOW_DIR)/rqe_top.final.v \
		laypnr -no_splash -exit scripts/check_sdc.tcl > $(VIEWS_DIR)/sdc_check.$*.log 2>&1; \
		status=$$?; grep "^sdc_\|^check_sdc\|^  " $(VIEWS_DIR)/sdc_check.$*.log > $@.part; \
		cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# Rule counts of the final database, with the layout's checksum and the commit
$(FLOW_DIR)/rules.rpt: $(call stamp,$(FLOW_DIR)/14_final.odb scripts/check_rules.tcl)
	@{ echo "layout $(FLOW_DIR)/14_final.odb md5 $$(md5sum < $(FLOW_DIR)/14_final.odb | cut -c1-32)"; \
		echo "commit $$(git describe --always --dirty)"; } > $@.part
	CHECK_LAYOUT=$(FLOW_DIR)/14_final.odb laypnr -no_splash -exit scripts/check_rules.tcl \
		> $(FLOW_DIR)/rules.log 2>&1; status=$$?; \
		grep -v "^\[\|^read\|^generated-by\|^wrote" $(FLOW_DIR)/rules.log >> $@.part; \
		[ $$status -eq 0 ] || { cat $@.part; exit 1; }; mv $@.part $@

# Pictures of the abstract, whole and close up
$(FLOW_DIR)/pictures/abstract-block.png: $(VIEWS_DIR)/rqe_top.lef flow/abstract_picture.py
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd abstract=$< -rd tech_lef=$(VIEWS_TECH_LEF) \
		-rd final_def=$(FLOW_DIR)/rqe_top.final.def -rd prefix=$(FLOW_DIR)/pictures/abstract \
		-r flow/abstract_picture.py

# The hand-off set under the names the chip sees. The manifest is written
# only once every check of the set has passed.
HANDOFF_FILES := rqe_top.gds rqe_top.def rqe_top.v rqe_top.lef \
	$(foreach corner,$(FLOW_CORNERS),rqe_top.$(corner).lib rqe_top.$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),rqe_top.$(mode).sdc) rqe_top.rules.rpt rqe_top.scan_chains.txt \
	$(HANDOFF_EXTRA)

define copy
	@mkdir -p $(dir $@)
	cp $< $@.part && mv $@.part $@
endef

$(HANDOFF_DIR)/rqe_top.gds: $(FLOW_DIR)/rqe_top.final.gds
	$(copy)
$(HANDOFF_DIR)/rqe_top.def: $(FLOW_DIR)/rqe_top.final.def
	$(copy)
$(HANDOFF_DIR)/rqe_top.v: $(FLOW_DIR)/rqe_top.final.v
	$(copy)
$(HANDOFF_DIR)/rqe_top.rules.rpt: $(FLOW_DIR)/rules.rpt
	$(copy)
$(HANDOFF_DIR)/rqe_top.scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
	$(copy)

$(HANDOFF_DIR)/rqe_top.spare_cells.txt: $(FLOW_DIR)/spare_cells.txt
	$(copy)

# Spare cells with their places, chains and ties, from the final database
$(FLOW_DIR)/spare_cells.txt: $(call stamp,$(FLOW_DIR)/14_final.odb scripts/spare_cells.tcl) $(FLOW_DIR)/scan_chains.txt
	CHECK_LAYOUT=$(FLOW_DIR)/14_final.odb CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt CHECK_SPARE_LIST=$@.part \
		laypnr -no_splash -exit scripts/spare_cells.tcl > $(FLOW_DIR)/spare_cells.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/spare_cells.log; exit 1; }
	@grep "^spare_cells:" $(FLOW_DIR)/spare_cells.log | tail -3
	mv $@.part $@

# The scan stitch stage writes the chain list beside its database
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/7_stitch.odb
	@test -f $@
$(foreach corner,$(FLOW_CORNERS),$(HANDOFF_DIR)/rqe_top.$(corner).spef): $(HANDOFF_DIR)/%: $(FLOW_DIR)/%
	$(copy)
$(addprefix $(HANDOFF_DIR)/,rqe_top.lef $(foreach corner,$(FLOW_CORNERS),rqe_top.$(corner).lib) \
		$(foreach mode,$(HANDOFF_MODES),rqe_top.$(mode).sdc)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	$(copy)

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(VIEWS_DIR)/abstract_check.rpt \
		$(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/sdc_check.$(mode).rpt)
	@{ echo "# rqe_top hand-off, written by make views from commit $$(git describe --always --dirty)"; \
		echo "# file bytes sha256"; \
		cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do \
			echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64)"; \
		done; } > $@.part
	mv $@.part $@
	@cat $@

.PHONY: views view-arcs rules-report abstract-picture spare-cells

views: $(HANDOFF_DIR)/MANIFEST
view-arcs: $(foreach corner,$(FLOW_CORNERS),$(VIEWS_DIR)/arcs.$(corner).rpt)
rules-report: $(FLOW_DIR)/rules.rpt
	@cat $<
spare-cells: $(FLOW_DIR)/spare_cells.txt
abstract-picture: $(FLOW_DIR)/pictures/abstract-block.png
