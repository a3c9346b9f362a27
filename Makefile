# Saskatoon-RQE block build

.DEFAULT_GOAL := all
SHELL := /bin/bash

CONFIG := signoff/rqe_top.toml
PYTHON ?= python3

# The latency run's case for the widest set that the latency condition
# allows. Every release's bench copy applies it after the locked files and
# the release's own patches; release 1.0's copy is the frozen bench with it.
LATENCY_PATCHES := latency/tb.patch
BASE_DIR := build/base
BASE_SOURCES := $(BASE_DIR)/src/sources.md5
BASE_BENCH_TB := $(BASE_DIR)/src/tb/rqe_ref_pkg.sv $(BASE_DIR)/src/tb/rqe_tb.sv

# Release 1.1 ECO, on the routed database of release 1.0
ECO_DIR := build/eco
ECO_CONFIG := signoff/rqe_top_eco1.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(ECO_DIR)/src/sources.md5
ECO_BENCH_TB := $(ECO_DIR)/src/tb/rqe_ref_pkg.sv $(ECO_DIR)/src/tb/rqe_tb.sv

# Release 1.2, the 1.55 GHz grade: release 1.1's function in a new layout
GRADE_DIR := build/grade
GRADE_CONFIG := signoff/rqe_top_grade.toml
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RTL_FILES := $(sort $(wildcard grade/rtl/*.sv))
GRADE_SOURCES := $(GRADE_DIR)/src/sources.md5
GRADE_BENCH_TB := $(GRADE_DIR)/src/tb/rqe_ref_pkg.sv $(GRADE_DIR)/src/tb/rqe_tb.sv

# Release 1.3, the low-power 1.55 GHz grade: release 1.2's RTL with gated SRAM
# clocks, in a new layout with spare cells
LP_DIR := build/lp
LP_CONFIG := signoff/rqe_top_lp.toml
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_SOURCES := $(LP_DIR)/src/sources.md5
LP_BENCH_TB := $(LP_DIR)/src/tb/rqe_ref_pkg.sv $(LP_DIR)/src/tb/rqe_tb.sv

# Release 1.4: release 1.3 with the output stall flag, STATUS bit 22, as a
# metal-only ECO on layout L2
ECO2_DIR := build/eco2
ECO2_CONFIG := signoff/rqe_top_eco2.toml
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_SOURCES := $(ECO2_DIR)/src/sources.md5
ECO2_BENCH_TB := $(ECO2_DIR)/src/tb/rqe_ref_pkg.sv $(ECO2_DIR)/src/tb/rqe_tb.sv

# Tool-specific stages. The ECO's and the grade's come last, since they build
# on the others.
include $(sort $(filter-out tools/eco.mk tools/grade.mk tools/lp.mk tools/eco2.mk,$(wildcard tools/*.mk tools/*/*.mk))) \
	tools/eco.mk tools/grade.mk tools/lp.mk tools/eco2.mk

.PHONY: all test check model-test signoff-function signoff-early-synth equivalence-final signoff released-layouts

all: synth place place-pictures

# Reference model and the test inputs it generates
model-test:
	$(PYTHON) -m pytest -q tests

# Function checks of the sign-off command: lock, design, bench, coverage and mutants
signoff-function: $(BASE_SOURCES)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

# Constraints against the synthesized netlist, before any layout
signoff-early-synth: synth
	signoff run $(CONFIG) --early build/synth/rqe_top.synth.v --out build/signoff-early-synth

# The last netlist of the flow against the RTL
equivalence-final: $(FLOW_DIR)/rqe_top.final.v
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/rqe_top.final.v

# What CI runs on every landing: the function checks and the unit tests,
# then each release's flow at full size through detailed routing with its
# checks, then equivalence, for release 1.0, the ECO of release 1.1, the
# grades of releases 1.2 and 1.3 and the metal-only ECO of release 1.4. The
# five parts run side by side, each in order within itself, and every flow
# keeps its pinned thread count. Release 1.4's ECO starts from release 1.3's
# routed database, so it runs in that part, beside release 1.3's own checks.
TEST_PARTS := test-function-1.0 test-function-1.1 test-1.0 test-1.2 test-1.3

# The patched sources are shared between parts, so they come first
test:
	$(MAKE) -j 1 base-sources eco-sources grade-sources lp-sources eco2-sources
	$(MAKE) -j $(words $(TEST_PARTS)) --output-sync=target $(TEST_PARTS)

check: test

.PHONY: $(TEST_PARTS)

test-function-1.0:
	$(MAKE) -j 1 model-test signoff-function sim-latency-wide-set unit-reset-read

test-function-1.1:
	$(MAKE) -j 1 unit-sram-gates eco-function lp-function-ci eco2-function-ci unit-stall-flag

test-1.0:
	$(MAKE) -j 1 synth place place-checks final route-checks equivalence-final \
		eco-route eco-route-slack eco-equivalence

test-1.2:
	$(MAKE) -j 1 grade-function-ci grade-synth grade-place-checks grade-final grade-route-slack grade-equivalence

test-1.3:
	$(MAKE) -j 2 lp-synth eco2-synth
	$(MAKE) -j 1 lp-place-checks lp-final
	$(MAKE) -j 2 --output-sync=target test-1.3-checks test-1.4

.PHONY: test-1.3-checks test-1.4

test-1.3-checks:
	$(MAKE) -j 1 lp-route-slack lp-equivalence

test-1.4:
	$(MAKE) -j 1 eco2-route-slack eco2-changed-masks eco2-equivalence eco2-map-gated

# Whole sign-off of the level from a clean checkout: every stage to GDS and the
# hand-off views, the sign-off command, then the project's own checks. A
# release run adds SIGNOFF_ARGS=--release, under which nothing may be open.
SIGNOFF_ARGS ?=

# The four layouts are built side by side up to their final databases, then
# release 1.4's ECO on release 1.3's, then their GDS and views in turn. Each
# release is signed off and followed by the own checks of its layout,
# SIGNOFF_JOBS parts at a time, and every step runs even when an earlier one
# fails. Each release's part is also a target of its own (signoff-1.0 to
# signoff-1.4), so that a part can run again after a change that only it
# reads. The earlier releases' final DEFs are compared with their released
# hashes first. A part's bulky working files (parasitics, activity, the rule
# deck's and the simulations' folders) are removed once its checks are done,
# so that the run stays within the disk, and its report and logs are kept.
SIGNOFF_PARTS := signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0
SIGNOFF_JOBS ?= 2
SIGNOFF_BULK := parasitics activity gatesim drc layout frozen mutants coverage routing

signoff:
	$(MAKE) -j 4 final eco-final grade-final lp-final
	$(MAKE) -j 1 eco2-final
	$(MAKE) -j 1 layout eco-layout grade-layout lp-layout eco2-layout
	status=0; \
	$(MAKE) released-layouts || status=1; \
	$(MAKE) -j $(SIGNOFF_JOBS) -k $(SIGNOFF_PARTS) || status=1; \
	df -h $(realpath build) | tail -1; du -sh $(realpath build); \
	exit $$status

# The released layouts of releases 1.0 to 1.3 must come out exactly
released-layouts:
	sha256sum --check --strict releases.sha256

# Changed masks of a metal-only change against the layout that it starts
# from: the cells, the frozen layers and every net outside the change's list
# must be as they were
CHANGED_MASKS_START ?=
CHANGED_MASKS_NETS ?=
CHANGED_MASKS_FROZEN ?= M7 M8 M9 V6 V7 V8

$(FLOW_DIR)/changed_masks.txt: $(FLOW_DIR)/rqe_top.final.def $(CHANGED_MASKS_START) $(CHANGED_MASKS_NETS) \
		scripts/changed_masks.py
	python3 scripts/changed_masks.py --metal-only --frozen-layers $(CHANGED_MASKS_FROZEN) \
		$(if $(CHANGED_MASKS_NETS),--nets $(CHANGED_MASKS_NETS)) -o $@.part $(CHANGED_MASKS_START) $< \
		> $(FLOW_DIR)/changed_masks.log 2>&1 || { cat $(FLOW_DIR)/changed_masks.log; exit 1; }
	mv $@.part $@
	cat $(FLOW_DIR)/changed_masks.log

$(HANDOFF_DIR)/rqe_top.changed_masks.txt: $(FLOW_DIR)/changed_masks.txt
	cp $< $@

.PHONY: changed-masks eco2-map-gated

changed-masks: $(FLOW_DIR)/changed_masks.txt

# The mapping of release 1.4 must refuse a spare flop whose clock passes a
# gate: a copy of L2's netlist with one spare flop moved onto a gate's output
eco2-map-gated: $(LP_FLOW_DIR)/rqe_top.final.v $(ECO2_NETLIST)
	mkdir -p $(ECO2_DIR)/gated
	set -- $$(python3 eco2/gated_copy.py $(LP_FLOW_DIR)/rqe_top.final.v $(ECO2_DIR)/gated/routed.v); \
	if python3 eco2/map.py --routed $(ECO2_DIR)/gated/routed.v --target $(ECO2_NETLIST) \
		--def $(LP_FLOW_DIR)/rqe_top.final.def --liberty $(ECO2_SYNTH_DIR)/liberty.txt --flop $$1 \
		--tcl $(ECO2_DIR)/gated/spares.tcl --report $(ECO2_DIR)/gated/spares.txt > $(ECO2_DIR)/gated/map.log 2>&1; then \
		echo "the mapping took $$1 behind $$2"; exit 1; \
	fi; \
	grep -qF "spare flop $$1 is clocked through the gate $$2" $(ECO2_DIR)/gated/map.log \
		|| { cat $(ECO2_DIR)/gated/map.log; exit 1; }; \
	echo "the mapping refuses $$1 behind the gate $$2"
	rm -f $(ECO2_DIR)/gated/routed.v

.PHONY: $(SIGNOFF_PARTS)

# Sign-off of one release and the own checks of its layout: configuration,
# its folder, the layout target and the checks' targets
define signoff_part
	status=0; \
	signoff run $(1) -j 4 $(SIGNOFF_ARGS) --out build/signoff/$(2) || status=1; \
	$(MAKE) -j 1 $(3) || status=1; \
	python3 scripts/power_table.py build/signoff/$(2) --config $(1) > build/signoff/$(2)/power_table.txt || status=1; \
	cat build/signoff/$(2)/power_table.txt; \
	du -sh build/signoff/$(2); \
	cd build/signoff/$(2) && rm -rf $(SIGNOFF_BULK); \
	exit $$status
endef

signoff-1.0: layout $(BASE_SOURCES)
	$(call signoff_part,$(CONFIG),rqe_top,route-checks own-checks)

signoff-1.1: eco-layout
	$(call signoff_part,$(ECO_CONFIG),rqe_top_eco1,eco-route-checks eco-own-checks)

signoff-1.2: grade-layout
	$(call signoff_part,$(GRADE_CONFIG),rqe_top_grade,grade-route-checks grade-own-checks)

signoff-1.3: lp-layout
	$(call signoff_part,$(LP_CONFIG),rqe_top_lp,lp-route-checks lp-own-checks)

signoff-1.4: eco2-layout
	$(call signoff_part,$(ECO2_CONFIG),rqe_top_eco2,eco2-route-checks eco2-own-checks eco2-equivalence eco2-map-gated)

# Release 1.1 ECO
# The frozen RTL and bench stay as they are. The ECO's sources are a copy of
# them with the patches of eco/ applied, and a copied file keeps its time
# while its content stays the same, so later stages follow content alone.

$(ECO_SOURCES): $(ECO_DIR)/src/copied
	@test -f $@

# Copies the frozen RTL and bench into a folder with patches applied:
# folder, patches, new RTL files that go beside the frozen ones
define patched_sources
	rm -rf $(1)/patched && mkdir -p $(1)/patched $(1)/src
	cp -r rtl tb $(1)/patched/
	$(if $(3),cp $(3) $(1)/patched/rtl/)
	for patch in $(2); do \
		patch -d $(1)/patched -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(1)/patched && for file in $$(find rtl tb -type f); do \
		cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	cd $(1)/patched && find rtl tb -type f | sort | xargs md5sum > ../sources.new
	cmp -s $(1)/sources.new $(1)/src/sources.md5 || mv $(1)/sources.new $(1)/src/sources.md5
	rm -rf $(1)/patched $(1)/sources.new
	touch $@
endef

FROZEN_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.rst tb/pending tb/models/*.sv)

$(ECO_DIR)/src/copied: $(ECO_PATCHES) $(LATENCY_PATCHES) $(FROZEN_SOURCES)
	$(call patched_sources,$(ECO_DIR),$(ECO_PATCHES) $(LATENCY_PATCHES))

# Release 1.0's bench: the frozen sources with the latency run's case. The
# RTL stays the frozen one, as design.json lists it.
$(BASE_SOURCES): $(BASE_DIR)/src/copied
	@test -f $@

$(BASE_DIR)/src/copied: $(LATENCY_PATCHES) $(FROZEN_SOURCES)
	$(call patched_sources,$(BASE_DIR),$(LATENCY_PATCHES))

# Each bench copy comes with its folder
$(BASE_BENCH_TB): $(BASE_SOURCES)
$(ECO_BENCH_TB): $(ECO_SOURCES)
$(GRADE_BENCH_TB): $(GRADE_SOURCES)
$(LP_BENCH_TB): $(LP_SOURCES)
$(ECO2_BENCH_TB): $(ECO2_SOURCES)

.PHONY: base-sources

base-sources: $(BASE_SOURCES)

# Release 1.2: release 1.1's sources, with the grade's own RTL files and
# patches on top
$(GRADE_SOURCES): $(GRADE_DIR)/src/copied
	@test -f $@

$(GRADE_DIR)/src/copied: $(ECO_PATCHES) $(GRADE_PATCHES) $(LATENCY_PATCHES) $(GRADE_RTL_FILES) $(FROZEN_SOURCES)
	$(call patched_sources,$(GRADE_DIR),$(ECO_PATCHES) $(GRADE_PATCHES) $(LATENCY_PATCHES),$(GRADE_RTL_FILES))

# Release 1.3: release 1.2's sources with the low-power patches on top
$(LP_SOURCES): $(LP_DIR)/src/copied
	@test -f $@

$(LP_DIR)/src/copied: $(ECO_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES) $(LATENCY_PATCHES) $(GRADE_RTL_FILES) $(FROZEN_SOURCES)
	$(call patched_sources,$(LP_DIR),$(ECO_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES) $(LATENCY_PATCHES),$(GRADE_RTL_FILES))

# Release 1.4: release 1.3's sources with the stall flag's patches on top
$(ECO2_SOURCES): $(ECO2_DIR)/src/copied
	@test -f $@

ECO2_CHAIN := $(ECO_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES) $(ECO2_PATCHES) $(LATENCY_PATCHES)

$(ECO2_DIR)/src/copied: $(ECO2_CHAIN) $(GRADE_RTL_FILES) $(FROZEN_SOURCES)
	$(call patched_sources,$(ECO2_DIR),$(ECO2_CHAIN),$(GRADE_RTL_FILES))

.PHONY: eco2-sources

eco2-sources: $(ECO2_SOURCES)

.PHONY: eco-sources eco-function grade-sources grade-function grade-function-ci lp-sources lp-function lp-function-ci

grade-sources: $(GRADE_SOURCES)

# Function checks of the sign-off command on the grade, at its period
grade-function: $(GRADE_SOURCES)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function-grade

# In CI, the grade's RTL runs the bench at the grade's period; its coverage
# and mutants are those of release 1.1's RTL but for the gate copies, and run
# in the whole sign-off
grade-function-ci: $(GRADE_SOURCES)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff-function-grade

lp-sources: $(LP_SOURCES)

# Function checks of the sign-off command on release 1.3, at the grade's period
lp-function: $(LP_SOURCES)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function-lp

lp-function-ci: $(LP_SOURCES)
	signoff run $(LP_CONFIG) --only lock,design,bench -j 4 --out build/signoff-function-lp

.PHONY: eco2-function eco2-function-ci

# Function checks of the sign-off command on release 1.4, at the grade's period
eco2-function: $(ECO2_SOURCES)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function-eco2

eco2-function-ci: $(ECO2_SOURCES)
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j 4 --out build/signoff-function-eco2

eco-sources: $(ECO_SOURCES)

# Function checks of the sign-off command on the patched design
eco-function: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function-eco1

# Power and IR of each released layout under sustained traffic. The workload
# run's windows come from each release's RTL at its own period, and each
# window is signed off on a copy of the release's configuration that sets
# only [power] from_ns and to_ns. The copy keeps the configuration's file
# name, so that its figures carry the release's name. Three runs go at a time,
# release 1.3 first.
POWER_WINDOW_CONFIG_1.0 := $(CONFIG)
POWER_WINDOW_CONFIG_1.1 := $(ECO_CONFIG)
POWER_WINDOW_CONFIG_1.2 := $(GRADE_CONFIG)
POWER_WINDOW_CONFIG_1.3 := $(LP_CONFIG)
POWER_WINDOWS := traffic load idle
POWER_WINDOW_RUNS := $(foreach release,1.3 1.2 1.1 1.0,$(foreach window,$(POWER_WINDOWS),power-window-$(release)-$(window)))

# Make keeps no order among parallel goals, so the runs are dealt to three
# lanes, one for each window, that each take theirs in turn. The whole run's
# power table comes from each release's part of make signoff; a target such
# as power-window-1.3-whole signs off the released configuration again for
# power and IR alone.
POWER_WINDOW_LANES := 1 2 3
$(foreach lane,$(POWER_WINDOW_LANES),$(eval POWER_WINDOW_LANE_$(lane) := \
	$(foreach release,1.3 1.2 1.1 1.0,power-window-$(release)-$(word $(lane),$(POWER_WINDOWS)))))

.PHONY: power-windows $(foreach lane,$(POWER_WINDOW_LANES),power-window-lane-$(lane)) $(POWER_WINDOW_RUNS)

power-windows: workload-windows
	$(MAKE) -j $(words $(POWER_WINDOW_LANES)) -k $(foreach lane,$(POWER_WINDOW_LANES),power-window-lane-$(lane))

$(foreach lane,$(POWER_WINDOW_LANES),power-window-lane-$(lane)): power-window-lane-%:
	$(MAKE) -j 1 -k $(POWER_WINDOW_LANE_$*)

# Release, window. A copy is only replaced when its text changes, so that a
# new run of the windows' script alone starts no sign-off run again.
define power_window_rule
$(WINDOWS_DIR)/$(1)/$(2)/$(notdir $(POWER_WINDOW_CONFIG_$(1))): $(WINDOWS_DIR)/$(1)/windows.json $(POWER_WINDOW_CONFIG_$(1))
	mkdir -p $$(@D)
	python3 scripts/traffic_window.py config $(POWER_WINDOW_CONFIG_$(1)) $$< $(2) $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(WINDOWS_DIR)/$(1)/$(2)/signoff.done: $(WINDOWS_DIR)/$(1)/$(2)/$(notdir $(POWER_WINDOW_CONFIG_$(1)))
	rm -f $$@
	signoff run $$< --only power,ir -j 3 --out build/signoff/window-$(1)-$(2) > $$(@D)/signoff.log 2>&1; \
	  status=$$$$?; tail -n 3 $$(@D)/signoff.log; [ $$$$status -eq 0 ]
	touch $$@

power-window-$(1)-$(2): $(WINDOWS_DIR)/$(1)/$(2)/signoff.done
	python3 scripts/traffic_window.py check-run build/signoff/window-$(1)-$(2) $(WINDOWS_DIR)/$(1)/windows.json $(2)
	python3 scripts/power_table.py build/signoff/window-$(1)-$(2) --config $(POWER_WINDOW_CONFIG_$(1)) \
	  > $(WINDOWS_DIR)/$(1)/$(2)/power_table.txt
	cat $(WINDOWS_DIR)/$(1)/$(2)/power_table.txt
endef

$(foreach release,1.0 1.1 1.2 1.3,$(foreach window,$(POWER_WINDOWS) whole,$(eval $(call power_window_rule,$(release),$(window)))))
