# Unit tests of the gather engine, run with Verilator and with the simulator Poppy

UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UNIT_BUILD ?= $(UNIT_ROOT)/build/unit
UNIT_SEED ?= 1

GATHER_RTL := $(addprefix $(UNIT_ROOT)/rtl/,rqe_slot.sv rqe_sched.sv rqe_bank.sv rqe_clock_gate.sv rqe_sram_256x128.sv)
GATHER_MODELS := $(UNIT_ROOT)/tests/unit/ICGx2_ASAP7_75t_L.sv $(UNIT_ROOT)/rtl/models/fakeram_256x128.sv
GATHER_TB := $(UNIT_ROOT)/tests/unit/gather_tb.sv
GATHER_TESTS := latency mixed workload

.PHONY: unit unit-gather unit-gather-lint unit-gather-poppy unit-gather-verilator

unit: unit-gather

unit-gather: unit-gather-lint unit-gather-poppy unit-gather-verilator

unit-gather-lint:
	verilator --lint-only -Wall --top-module rqe_slot $(GATHER_RTL) $(GATHER_MODELS)
	verilator --lint-only -Wall --top-module rqe_sched $(GATHER_RTL) $(GATHER_MODELS)
	verilator --lint-only -Wall --top-module rqe_bank $(GATHER_RTL) $(GATHER_MODELS)
	poppy sim --lint-only --build-threads 4 --top gather_tb $(GATHER_RTL) $(GATHER_MODELS) $(GATHER_TB)

unit-gather-poppy:
	for test in $(GATHER_TESTS); do \
	  poppy sim --threads 1 --build-threads 4 --seed $(UNIT_SEED) --top gather_tb \
	    $(GATHER_RTL) $(GATHER_MODELS) $(GATHER_TB) +test=$$test +seed=$(UNIT_SEED) || exit 1; \
	done

unit-gather-verilator:
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module gather_tb -Mdir $(UNIT_BUILD)/gather \
	  $(GATHER_RTL) $(GATHER_MODELS) $(GATHER_TB)
	for test in $(GATHER_TESTS); do \
	  $(UNIT_BUILD)/gather/Vgather_tb +test=$$test +seed=$(UNIT_SEED) || exit 1; \
	done

# Smoke test of the whole top, with the behavioral macro models, in Verilator and in Poppy

TOP_RTL := $(addprefix $(UNIT_ROOT)/,$(shell cd $(UNIT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
TOP_MODELS := $(addprefix $(UNIT_ROOT)/rtl/models/,fakeram_256x128.sv fakeram7_256x32.sv fakeram7_64x28.sv fakeregfile_64x64.sv) \
  $(UNIT_ROOT)/tests/unit/ICGx2_ASAP7_75t_L.sv
TOP_TB := $(UNIT_ROOT)/tests/unit/top_smoke_tb.sv

.PHONY: unit-top unit-top-lint unit-top-poppy unit-top-verilator

unit: unit-top

unit-top: unit-top-lint unit-top-poppy unit-top-verilator

unit-top-lint:
	verilator --lint-only -Wall --top-module rqe_top $(UNIT_ROOT)/tests/unit/top_lint.vlt $(TOP_RTL) $(TOP_MODELS)

unit-top-poppy:
	mkdir -p $(UNIT_BUILD)
	poppy sim --threads 1 --build-threads 4 --seed $(UNIT_SEED) --timescale 1ps/1ps --top top_smoke_tb \
	  $(TOP_RTL) $(TOP_MODELS) $(TOP_TB) > $(UNIT_BUILD)/top_smoke_poppy.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/top_smoke_poppy.log; exit 1; }
	grep -E "^(latency|burst|held)" $(UNIT_BUILD)/top_smoke_poppy.log
	grep -q "^SMOKE PASS" $(UNIT_BUILD)/top_smoke_poppy.log

unit-top-verilator:
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing --assert --timescale 1ps/1ps -j 4 --top-module top_smoke_tb -Mdir $(UNIT_BUILD)/top_smoke \
	  $(TOP_RTL) $(TOP_MODELS) $(TOP_TB) > $(UNIT_BUILD)/top_smoke_build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/top_smoke_build.log; exit 1; }
	$(UNIT_BUILD)/top_smoke/Vtop_smoke_tb > $(UNIT_BUILD)/top_smoke_verilator.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/top_smoke_verilator.log; exit 1; }
	grep -E "^(latency|burst|held)" $(UNIT_BUILD)/top_smoke_verilator.log
	grep -q "^SMOKE PASS" $(UNIT_BUILD)/top_smoke_verilator.log

# STATUS and COUNT reads across the fall of either reset, in Poppy, on release 1.0's RTL
# and on release 1.1's patched copy

RESET_READ_TB := $(UNIT_ROOT)/tests/unit/reset_read_tb.sv
ECO_TOP_RTL := $(addprefix $(UNIT_ROOT)/,$(shell cd $(UNIT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
RESET_READ_POPPY := poppy sim --threads 1 --build-threads 4 --seed $(UNIT_SEED) --timescale 1ps/1ps --top reset_read_tb

# A run passes when the simulator exits 0 and the bench prints RESET READ PASS:
# log, release
reset_read_verdict = grep -E "^(release|rst_n|reads after|reg_rst_n|requests at|COUNT sampled|latest|RESET READ)" $(1); \
	grep -q "^RESET READ PASS" $(1) || { grep -m 20 "^MISS" $(1); echo "reset reads of release $(2) failed, see $(1)"; exit 1; }

.PHONY: unit-reset-read unit-reset-read-1.0 unit-reset-read-1.1

unit: unit-reset-read

unit-reset-read: unit-reset-read-1.0 unit-reset-read-1.1

unit-reset-read-1.0:
	mkdir -p $(UNIT_BUILD)
	$(RESET_READ_POPPY) $(TOP_RTL) $(TOP_MODELS) $(RESET_READ_TB) > $(UNIT_BUILD)/reset_read_1.0.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/reset_read_1.0.log; exit 1; }
	$(call reset_read_verdict,$(UNIT_BUILD)/reset_read_1.0.log,1.0)

unit-reset-read-1.1: eco-sources
	mkdir -p $(UNIT_BUILD)
	$(RESET_READ_POPPY) $(ECO_TOP_RTL) $(TOP_MODELS) $(RESET_READ_TB) +release_1_1 > $(UNIT_BUILD)/reset_read_1.1.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/reset_read_1.1.log; exit 1; }
	$(call reset_read_verdict,$(UNIT_BUILD)/reset_read_1.1.log,1.1)

# Release 1.3's SRAM clock gates, in Poppy: the latency run passes on its RTL with the
# gate checks armed, and fails with the right check on every copy in which a gate's
# enable is tied high. Such a copy changes nothing at the ports.

SRAM_GATE_DIR := $(UNIT_ROOT)/build/unit/sram-gates
SRAM_GATE_MUTANTS := $(UNIT_ROOT)/tests/unit/sram_gate_mutants.txt
SRAM_GATE_NAMES = $(shell awk -F '\t' '!/^#/ && NF { print $$1 }' $(SRAM_GATE_MUTANTS))
SRAM_GATE_POPPY := poppy sim --threads 1 --build-threads 4 --seed $(UNIT_SEED) --timescale 1ns/1ps --top rqe_tb \
  +test=latency +seed=$(UNIT_SEED) +period_ns=0.6451

# Bench, models and release 1.3's RTL, with the RTL taken from a folder: list, RTL folder
sram_gate_files = { printf '%s\n' $(UNIT_ROOT)/build/lp/src/tb/rqe_ref_pkg.sv $(UNIT_ROOT)/build/lp/src/tb/rqe_tb.sv; \
  for file in $(notdir $(LP_SYNTH_RTL)); do echo $(2)/$$file; done; \
  printf '%s\n' $(BENCH_MODELS); } > $(1)

.PHONY: unit-sram-gates

unit: unit-sram-gates

unit-sram-gates: $(LP_SOURCES)
	mkdir -p $(SRAM_GATE_DIR)
	$(call sram_gate_files,$(SRAM_GATE_DIR)/files.f,$(UNIT_ROOT)/build/lp/src/rtl)
	$(SRAM_GATE_POPPY) -f $(SRAM_GATE_DIR)/files.f > $(SRAM_GATE_DIR)/lp.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && grep -v '^- ' $(SRAM_GATE_DIR)/lp.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(SRAM_GATE_DIR)/lp.log; echo "release 1.3 RTL failed"; exit 1; }
	@echo "release 1.3 RTL: BENCH PASS with every gate check"
	@for name in $(SRAM_GATE_NAMES); do \
	  check=$$(python3 scripts/mutant_copy.py $(SRAM_GATE_MUTANTS) $$name $(UNIT_ROOT)/build/lp/src/rtl \
	    $(SRAM_GATE_DIR)/$$name/rtl) || exit 1; \
	  $(call sram_gate_files,$(SRAM_GATE_DIR)/$$name/files.f,$(SRAM_GATE_DIR)/$$name/rtl); \
	  $(SRAM_GATE_POPPY) -f $(SRAM_GATE_DIR)/$$name/files.f > $(SRAM_GATE_DIR)/$$name/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "Scope: .*\.$$check$$" $(SRAM_GATE_DIR)/$$name/run.log; then \
	    echo "gate $$name tied open: fails with $$check"; \
	  else \
	    echo "gate $$name tied open: not caught by $$check (exit $$status), see $(SRAM_GATE_DIR)/$$name/run.log"; exit 1; \
	  fi; \
	done

# Release 1.4's output stall flag, in Poppy: the bench passes on its RTL in every run that
# the list names, and each broken copy and mutant of the flag's lines fails its listed run.

STALL_FLAG_DIR := $(UNIT_ROOT)/build/unit/stall-flag
STALL_FLAG_MUTANTS := $(UNIT_ROOT)/tests/unit/stall_flag_mutants.txt
STALL_FLAG_NAMES = $(shell awk -F '\t' '!/^#/ && NF { print $$1 }' $(STALL_FLAG_MUTANTS))
STALL_FLAG_RUNS = $(sort $(shell awk -F '\t' '!/^#/ && NF { print $$5 }' $(STALL_FLAG_MUTANTS)))
STALL_FLAG_RTL = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("eco2/design.json"))["files"]))'))
STALL_FLAG_POPPY := poppy sim --threads 1 --build-threads 4 --seed $(UNIT_SEED) --timescale 1ns/1ps --top rqe_tb \
  +seed=$(UNIT_SEED) +period_ns=0.6451

# Bench, models and release 1.4's RTL, with the RTL taken from a folder: list, RTL folder
stall_flag_files = { printf '%s\n' $(UNIT_ROOT)/build/eco2/src/tb/rqe_ref_pkg.sv $(UNIT_ROOT)/build/eco2/src/tb/rqe_tb.sv; \
  for file in $(STALL_FLAG_RTL); do echo $(2)/$$file; done; \
  printf '%s\n' $(BENCH_MODELS); } > $(1)

.PHONY: unit-stall-flag

unit: unit-stall-flag

unit-stall-flag: $(ECO2_SOURCES)
	mkdir -p $(STALL_FLAG_DIR)
	$(call stall_flag_files,$(STALL_FLAG_DIR)/files.f,$(UNIT_ROOT)/build/eco2/src/rtl)
	@for run in $(STALL_FLAG_RUNS); do \
	  log=$(STALL_FLAG_DIR)/release_1.4.$$run.log; \
	  $(STALL_FLAG_POPPY) -f $(STALL_FLAG_DIR)/files.f +test=$$run > $$log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { tail -20 $$log; echo "release 1.4 RTL failed $$run, see $$log"; exit 1; }; \
	  echo "release 1.4 RTL: $$run passes, $$(grep -h '^stall flag: [0-9]' $$log)"; \
	done
	@for name in $(STALL_FLAG_NAMES); do \
	  run=$$(python3 scripts/mutant_copy.py $(STALL_FLAG_MUTANTS) $$name $(UNIT_ROOT)/build/eco2/src/rtl \
	    $(STALL_FLAG_DIR)/$$name/rtl) || exit 1; \
	  $(call stall_flag_files,$(STALL_FLAG_DIR)/$$name/files.f,$(STALL_FLAG_DIR)/$$name/rtl); \
	  log=$(STALL_FLAG_DIR)/$$name/$$run.log; \
	  $(STALL_FLAG_POPPY) -f $(STALL_FLAG_DIR)/$$name/files.f +test=$$run > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log; then \
	    echo "$$name: $$run fails, first with$$(grep -m 1 '\] ERROR ' $$log | sed 's/^.*\] ERROR//')"; \
	  else \
	    echo "$$name: not caught by $$run (exit $$status), see $$log"; exit 1; \
	  fi; \
	done
