# Saskatoon-RQE block build

.DEFAULT_GOAL := all
SHELL := /bin/bash

CONFIG := signoff/rqe_top.toml
PYTHON ?= python3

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

# Tool-specific stages. The ECO's and the grade's come last, since they build
# on the others.
include $(sort $(filter-out tools/eco.mk tools/grade.mk tools/lp.mk,$(wildcard tools/*.mk tools/*/*.mk))) \
	tools/eco.mk tools/grade.mk tools/lp.mk

.PHONY: all test check model-test signoff-function signoff-early-synth equivalence-final signoff released-layouts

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

# What CI runs on every landing: the function checks and the reset read test,
# then each release's flow at full size through detailed routing with its
# checks, then equivalence, for release 1.0, the ECO of release 1.1 and the
# grades of releases 1.2 and 1.3. The five parts run side by side, each in
# order within itself, and every flow keeps its pinned thread count.
TEST_PARTS := test-function-1.0 test-function-1.1 test-1.0 test-1.2 test-1.3

# The patched sources are shared between parts, so they come first
test:
	$(MAKE) -j 1 eco-sources grade-sources lp-sources
	$(MAKE) -j $(words $(TEST_PARTS)) --output-sync=target $(TEST_PARTS)

check: test

.PHONY: $(TEST_PARTS)

test-function-1.0:
	$(MAKE) -j 1 model-test signoff-function unit-reset-read

test-function-1.1:
	$(MAKE) -j 1 unit-sram-gates eco-function

test-1.0:
	$(MAKE) -j 1 synth place place-checks final route-checks equivalence-final \
		eco-route eco-route-slack eco-equivalence

test-1.2:
	$(MAKE) -j 1 grade-function-ci grade-synth grade-place-checks grade-final grade-route-slack grade-equivalence

test-1.3:
	$(MAKE) -j 1 lp-function-ci lp-synth lp-place-checks lp-final lp-route-slack lp-equivalence

# Whole sign-off of the level from a clean checkout: every stage to GDS and the
# hand-off views, the sign-off command, then the project's own checks. A
# release run adds SIGNOFF_ARGS=--release, under which nothing may be open.
SIGNOFF_ARGS ?=

# The four layouts are built side by side up to their final databases, then
# their GDS and views in turn. Each release is signed off and followed by the
# own checks of its layout, SIGNOFF_JOBS parts at a time, and every step runs
# even when an earlier one fails. Each release's part is also a target of its
# own (signoff-1.0 to signoff-1.3), so that a part can run again after a
# change that only it reads. The earlier releases' final DEFs are compared
# with their released hashes first.
SIGNOFF_PARTS := signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
SIGNOFF_JOBS ?= 2

signoff:
	$(MAKE) -j 4 final eco-final grade-final lp-final
	$(MAKE) -j 1 layout eco-layout grade-layout lp-layout
	status=0; \
	$(MAKE) released-layouts || status=1; \
	$(MAKE) -j $(SIGNOFF_JOBS) -k $(SIGNOFF_PARTS) || status=1; \
	exit $$status

# The released layouts of releases 1.0, 1.1 and 1.2 must come out exactly
released-layouts:
	sha256sum --check --strict releases.sha256

.PHONY: $(SIGNOFF_PARTS)

signoff-1.0: layout
	status=0; \
	signoff run $(CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/rqe_top || status=1; \
	$(MAKE) -j 1 route-checks own-checks || status=1; \
	exit $$status

signoff-1.1: eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/rqe_top_eco1 || status=1; \
	$(MAKE) -j 1 eco-route-checks eco-own-checks || status=1; \
	exit $$status

signoff-1.2: grade-layout
	status=0; \
	signoff run $(GRADE_CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/rqe_top_grade || status=1; \
	$(MAKE) -j 1 grade-route-checks grade-own-checks || status=1; \
	exit $$status

signoff-1.3: lp-layout
	status=0; \
	signoff run $(LP_CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/rqe_top_lp || status=1; \
	$(MAKE) -j 1 lp-route-checks lp-own-checks || status=1; \
	exit $$status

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

$(ECO_DIR)/src/copied: $(ECO_PATCHES) $(FROZEN_SOURCES)
	$(call patched_sources,$(ECO_DIR),$(ECO_PATCHES))

# Release 1.2: release 1.1's sources, with the grade's own RTL files and
# patches on top
$(GRADE_SOURCES): $(GRADE_DIR)/src/copied
	@test -f $@

$(GRADE_DIR)/src/copied: $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_RTL_FILES) $(FROZEN_SOURCES)
	$(call patched_sources,$(GRADE_DIR),$(ECO_PATCHES) $(GRADE_PATCHES),$(GRADE_RTL_FILES))

# Release 1.3: release 1.2's sources with the low-power patches on top
$(LP_SOURCES): $(LP_DIR)/src/copied
	@test -f $@

$(LP_DIR)/src/copied: $(ECO_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES) $(GRADE_RTL_FILES) $(FROZEN_SOURCES)
	$(call patched_sources,$(LP_DIR),$(ECO_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES),$(GRADE_RTL_FILES))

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

eco-sources: $(ECO_SOURCES)

# Function checks of the sign-off command on the patched design
eco-function: $(ECO_SOURCES)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function-eco1
