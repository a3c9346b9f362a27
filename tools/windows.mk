# Port handshakes of each release's workload run, in Poppy, for the power windows

WINDOWS_DIR ?= build/windows
WINDOW_RELEASES := 1.0 1.1 1.2 1.3

# Each release's design description and the period of its own sign-off
WINDOW_DESIGN_1.0 := design.json
WINDOW_DESIGN_1.1 := eco/design.json
WINDOW_DESIGN_1.2 := grade/design.json
WINDOW_DESIGN_1.3 := lp/design.json
WINDOW_SOURCES_1.0 := $(FROZEN_SOURCES)
WINDOW_SOURCES_1.1 := $(ECO_SOURCES)
WINDOW_SOURCES_1.2 := $(GRADE_SOURCES)
WINDOW_SOURCES_1.3 := $(LP_SOURCES)

window_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
window_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' $(1))

WINDOW_MODELS := $(sort $(wildcard rtl/models/*.sv)) tb/models/ICGx2_ASAP7_75t_L.sv

.PHONY: workload-windows

workload-windows: $(foreach release,$(WINDOW_RELEASES),$(WINDOWS_DIR)/$(release)/windows.json)

# The sign-off bench runs at the period of design.json, so this run takes the same one.
define window_rule
$(WINDOWS_DIR)/$(1)/windows.json: $(WINDOW_DESIGN_$(1)) $(WINDOW_SOURCES_$(1)) scripts/traffic_window.py
	mkdir -p $(WINDOWS_DIR)/$(1)
	rm -f $(WINDOWS_DIR)/$(1)/workload.vcd
	python3 scripts/traffic_window.py probe $(WINDOWS_DIR)/$(1)/window_dump.sv --dump $(WINDOWS_DIR)/$(1)/workload.vcd
	printf '%s\n' $$(call window_files,$(WINDOW_DESIGN_$(1))) $(WINDOW_MODELS) $(WINDOWS_DIR)/$(1)/window_dump.sv \
	  > $(WINDOWS_DIR)/$(1)/files.f
	poppy sim -f $(WINDOWS_DIR)/$(1)/files.f --top rqe_tb --seed 1 --threads 1 --build-threads 4 --timescale 1ns/1ps \
	  +test=workload +seed=1 +period_ns=$$(call window_period,$(WINDOW_DESIGN_$(1))) \
	  > $(WINDOWS_DIR)/$(1)/workload.log 2>&1; \
	  status=$$$$?; $$(call bench_verdict,$(WINDOWS_DIR)/$(1)/workload.log,workload of release $(1))
	python3 scripts/traffic_window.py derive $(WINDOWS_DIR)/$(1)/workload.vcd --json $$@.new \
	  > $(WINDOWS_DIR)/$(1)/windows.txt
	mv $$@.new $$@
	cat $(WINDOWS_DIR)/$(1)/windows.txt
endef

$(foreach release,$(WINDOW_RELEASES),$(eval $(call window_rule,$(release))))
