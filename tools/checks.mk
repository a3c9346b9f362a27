# The project's own checks of netlists and layouts, in Poppy and laypnr, included by the top Makefile

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks
CHECKS_SYNTH_NETLIST ?= build/synth/rqe_top.synth.v
CHECKS_PLACED_LAYOUT ?= $(FLOW_DIR)/8_placed.odb
CHECKS_FINAL_LAYOUT ?= $(FLOW_DIR)/rqe_top.final.def
CHECKS_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
CHECKS_TIMEOUT ?= 600
CHECKS_TB ?= $(BASE_BENCH_TB)
# The clock period of the bench runs on netlists, and the least throughput
CHECKS_PERIOD_NS ?= 0.6896
CHECKS_MIN_GBPS ?= 247.0

# One run of the checks: a layout, its netlist and a folder of results.
# The layout and the synthesized netlist are taken as they are, so that a
# check never starts a flow stage.
CHECKS_VARIANT ?= final
CHECKS_LAYOUT ?= $(CHECKS_FINAL_LAYOUT)
CHECKS_RUN := $(CHECKS_DIR)/$(CHECKS_VARIANT)
CHECKS_NETLIST ?= $(CHECKS_RUN)/rqe_top.v
checks_names = scan_shift reset_known_synth reset_known_$(1) vt_mix \
	repair_gbps_synth first_word_cycles_synth repair_gbps_$(1) first_word_cycles_$(1)

# Cell models come from the slow Liberty files that the layout uses. The
# clock gate gets none from them, so the bench's own model stands in, and a
# layout that uses another clock gate cell names its model too.
CHECKS_EXTRA_MODELS ?=
CHECKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBS := $(foreach vt,LVT SLVT,\
	$(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CHECKS_CELLS := $(CHECKS_DIR)/cells.v
CHECKS_MODELS := $(CHECKS_CELLS) tb/models/ICGx2_ASAP7_75t_L.sv rtl/models/fakeram_256x128.sv \
	rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_64x28.sv rtl/models/fakeregfile_64x64.sv \
	$(CHECKS_EXTRA_MODELS)

CHECKS_POPPY := timeout $(CHECKS_TIMEOUT) poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps
CHECKS_LAYPNR := timeout $(CHECKS_TIMEOUT) laypnr -threads 4 -no_splash -exit

# Runs a command into a log and turns the log and the exit status into a
# result file: name, command, log, options of check_result.py
check_run = mkdir -p $(CHECKS_RUN); start=$$(date +%s); \
	$(2) > $(3) 2>&1; status=$$?; \
	python3 scripts/check_result.py $(1) $(3) $$status $(CHECKS_RUN)/$(1).result \
		--seconds $$(( $$(date +%s) - start )) $(4)

.PHONY: own-checks own-checks-placed checks-all check-scan check-reset-synth check-reset-layout check-vt-mix \
	check-figures-synth check-figures-layout $(CHECKS_RUN)/rqe_top.v

$(CHECKS_CELLS): tools/checks.mk
	@mkdir -p $(CHECKS_DIR)
	gatesyn models $(addprefix --lib ,$(CHECKS_LIBS)) -o $@ > $(CHECKS_DIR)/cells.log 2>&1 \
		|| { cat $(CHECKS_DIR)/cells.log; rm -f $@; exit 1; }

# Netlist of the layout, without taps and fill
$(CHECKS_RUN)/rqe_top.v:
	@mkdir -p $(CHECKS_RUN)
	CHECK_LAYOUT=$(CHECKS_LAYOUT) CHECK_NETLIST=$@ $(CHECKS_LAYPNR) scripts/write_netlist.tcl \
		> $(CHECKS_RUN)/write_netlist.log 2>&1 || { tail -5 $(CHECKS_RUN)/write_netlist.log; rm -f $@; exit 1; }

# Scan shift through every chain, at 100 MHz on both clocks
check-scan: $(CHECKS_NETLIST) $(CHECKS_MODELS)
	@mkdir -p $(CHECKS_RUN)
	python3 scripts/scan_chains.py $(CHECKS_CHAINS) $(CHECKS_NETLIST) $(CHECKS_RUN)/chains.hex \
		> $(CHECKS_RUN)/scan_chains.log 2>&1 || { cat $(CHECKS_RUN)/scan_chains.log; exit 1; }
	@$(call check_run,scan_shift,$(CHECKS_POPPY) --top scan_shift_tb tests/netlist/scan_shift_tb.sv \
		$(CHECKS_NETLIST) $(CHECKS_MODELS) +chains=$(CHECKS_RUN)/chains.hex,$(CHECKS_RUN)/scan_shift.log,)

# Control outputs known after the minimum reset, from an unknown start
check-reset-synth: $(CHECKS_MODELS)
	@$(call check_run,reset_known_synth,$(CHECKS_POPPY) --top reset_known_tb tests/netlist/reset_known_tb.sv \
		$(CHECKS_SYNTH_NETLIST) $(CHECKS_MODELS),$(CHECKS_RUN)/reset_known_synth.log,)

check-reset-layout: $(CHECKS_NETLIST) $(CHECKS_MODELS)
	@$(call check_run,reset_known_$(CHECKS_VARIANT),$(CHECKS_POPPY) --top reset_known_tb \
		tests/netlist/reset_known_tb.sv $(CHECKS_NETLIST) $(CHECKS_MODELS),$(CHECKS_RUN)/reset_known_$(CHECKS_VARIANT).log,)

check-vt-mix:
	@$(call check_run,vt_mix,env CHECK_LAYOUT=$(CHECKS_LAYOUT) $(CHECKS_LAYPNR) scripts/vt_mix.tcl,$(CHECKS_RUN)/vt_mix.log,)

# Throughput and latency runs of the top-level bench
checks_bench = $(CHECKS_POPPY) --top rqe_tb --seed 1 $(CHECKS_TB) $(1) $(CHECKS_MODELS) \
	+test=$(2) +seed=1 +period_ns=$(CHECKS_PERIOD_NS)

check-figures-synth: $(CHECKS_MODELS) $(CHECKS_TB)
	-@$(call check_run,repair_gbps_synth,$(call checks_bench,$(CHECKS_SYNTH_NETLIST),workload),\
		$(CHECKS_RUN)/workload_synth.log,--figure repair_gbps --min $(CHECKS_MIN_GBPS))
	@$(call check_run,first_word_cycles_synth,$(call checks_bench,$(CHECKS_SYNTH_NETLIST),latency),\
		$(CHECKS_RUN)/latency_synth.log,--figure first_word_cycles --max 40)
	@! grep -q FAIL $(CHECKS_RUN)/repair_gbps_synth.result

check-figures-layout: $(CHECKS_NETLIST) $(CHECKS_MODELS) $(CHECKS_TB)
	-@$(call check_run,repair_gbps_$(CHECKS_VARIANT),$(call checks_bench,$(CHECKS_NETLIST),workload),\
		$(CHECKS_RUN)/workload_$(CHECKS_VARIANT).log,--figure repair_gbps --min $(CHECKS_MIN_GBPS))
	@$(call check_run,first_word_cycles_$(CHECKS_VARIANT),$(call checks_bench,$(CHECKS_NETLIST),latency),\
		$(CHECKS_RUN)/latency_$(CHECKS_VARIANT).log,--figure first_word_cycles --max 40)
	@! grep -q FAIL $(CHECKS_RUN)/repair_gbps_$(CHECKS_VARIANT).result

checks-all: check-scan check-reset-synth check-reset-layout check-vt-mix check-figures-synth check-figures-layout

# Every check runs even when one fails. A check that wrote no result counts
# as failed in the summary.
define own_checks
	rm -f $(CHECKS_DIR)/$(1)/*.result
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k checks-all CHECKS_VARIANT=$(1) CHECKS_LAYOUT=$(2)
	python3 scripts/checks_summary.py $(CHECKS_DIR)/$(1) $(CHECKS_DIR)/$(1)/summary.txt \
		--title "own checks of $(2) and $(CHECKS_SYNTH_NETLIST)" $(call checks_names,$(1)); \
	status=$$?; cp $(CHECKS_DIR)/$(1)/summary.txt $(CHECKS_DIR)/summary.txt; exit $$status
endef

own-checks:
	$(call own_checks,final,$(CHECKS_FINAL_LAYOUT))

own-checks-placed:
	$(call own_checks,placed,$(CHECKS_PLACED_LAYOUT))
