# Top-level testbench runs in Poppy, and in Verilator as sign-off builds them

BENCH_DESIGN ?= design.json
BENCH_DIR ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.6896
BENCH_STARTS ?= 1 2 3
BENCH_RESET_RUNS ?= reset_main reset_reg reset_both

# Runs and sources as the design description lists them
BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(arg.partition("=")[2] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
BENCH_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN))
BENCH_TB := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(BENCH_DESIGN))
BENCH_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x28.sv \
  rtl/models/fakeregfile_64x64.sv tb/models/ICGx2_ASAP7_75t_L.sv
BENCH_SOURCES := $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS)

# The reset runs also stand alone where the run list leaves one out
BENCH_TARGETS := $(sort $(BENCH_RUNS) $(BENCH_RESET_RUNS))

POPPY_BENCH := poppy sim -f $(BENCH_DIR)/files.f --top rqe_tb --seed $(BENCH_SEED) --threads 1 --build-threads 4 \
  --timescale 1ns/1ps

# A run passes when the simulator exits 0 and the last line of the bench (Verilator adds notices
# that start with a dash after $finish) is BENCH PASS
bench_verdict = { [ $$status -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'; } \
  || { tail -n 20 $(1); echo "$(2) failed, see $(1)"; exit 1; }

.PHONY: sim-all sim-random-start vl-all $(addprefix sim-,$(BENCH_TARGETS)) $(addprefix vl-,$(BENCH_TARGETS))

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) tools/sim.mk $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

sim-all: $(addprefix sim-,$(BENCH_RUNS))

$(addprefix sim-,$(BENCH_TARGETS)): sim-%: $(BENCH_DIR)/files.f
	$(POPPY_BENCH) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; $(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

# The reset runs again with the design in two states from random flop values
sim-random-start: $(BENCH_DIR)/files.f
	for start in $(BENCH_STARTS); do \
	  for run in $(BENCH_RESET_RUNS); do \
	    log=$(BENCH_DIR)/$$run.start$$start.log; \
	    $(POPPY_BENCH) --two-state=random:$$start --two-state-module rqe_top \
	      +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; $(call bench_verdict,$$log,$$run from start $$start); \
	  done; \
	done

# The latency run on a set one step wider than the latency condition allows
# (P1 - P of 10): its eight-neighbor requests take 41 cycles, so the run must
# fail on the bound. LATENCY_WIDE_P1=19 gives the widest legal set under the
# condition, on which the run passes and so this target fails.
LATENCY_WIDE_P1 ?= 20

.PHONY: sim-latency-wide-set

sim-latency-wide-set: $(BENCH_DIR)/files.f
	$(POPPY_BENCH) +test=latency +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) +latency_p1=$(LATENCY_WIDE_P1) \
	  > $(BENCH_DIR)/latency_wide_set.log 2>&1; status=$$?; \
	  grep -h "latency measured\|FIGURE\|ERROR" $(BENCH_DIR)/latency_wide_set.log; \
	  [ $$status -ne 0 ] && grep -q "first word after 41 cycles, above 40" $(BENCH_DIR)/latency_wide_set.log \
	  || { echo "the latency run did not fail at 41 cycles on the wide set, see $(BENCH_DIR)/latency_wide_set.log"; exit 1; }

$(BENCH_DIR)/vl/rqe_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module rqe_tb -o rqe_tb --Mdir $(BENCH_DIR)/vl $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator_build.log; exit 1; }

vl-all: $(addprefix vl-,$(BENCH_RUNS))

$(addprefix vl-,$(BENCH_TARGETS)): vl-%: $(BENCH_DIR)/vl/rqe_tb
	$(BENCH_DIR)/vl/rqe_tb +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.vl.log 2>&1; \
	  status=$$?; $(call bench_verdict,$(BENCH_DIR)/$*.vl.log,$*)

# Release 1.1 ECO: every target above on the patched copy, as eco-sim-RUN, eco-vl-RUN,
# eco-sim-all, eco-vl-all and eco-sim-random-start. The order run holds the reset_main sequence.
ECO_BENCH := BENCH_DESIGN=eco/design.json BENCH_DIR=build/eco/bench BENCH_RESET_RUNS="order reset_reg reset_both"

eco-sim-%: eco-sources
	$(MAKE) --no-print-directory $(ECO_BENCH) sim-$*

eco-vl-%: eco-sources
	$(MAKE) --no-print-directory $(ECO_BENCH) vl-$*
