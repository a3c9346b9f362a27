# SRAM enable duties on the workload run of release 1.2's RTL, in Poppy

DUTY_DIR ?= build/duty
DUTY_DESIGN ?= grade/design.json
DUTY_PERIOD_NS ?= 0.6451
# A sign-off run's activity file, to compare the counts with, where one is given
DUTY_ACTIVITY ?=

DUTY_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DUTY_DESIGN))
DUTY_TB = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DUTY_DESIGN))
DUTY_MODELS := $(sort $(wildcard rtl/models/*.sv)) tb/models/ICGx2_ASAP7_75t_L.sv

.PHONY: enable-duty

enable-duty: $(GRADE_SOURCES)
	mkdir -p $(DUTY_DIR)
	rm -f $(DUTY_DIR)/workload.vcd
	python3 scripts/enable_duty.py probe $(DUTY_DIR)/enable_dump.sv --dump $(DUTY_DIR)/workload.vcd
	printf '%s\n' $(DUTY_TB) $(DUTY_RTL) $(DUTY_MODELS) $(DUTY_DIR)/enable_dump.sv > $(DUTY_DIR)/files.f
	poppy sim -f $(DUTY_DIR)/files.f --top rqe_tb --seed 1 --threads 1 --build-threads 4 --timescale 1ns/1ps \
	  +test=workload +seed=1 +period_ns=$(DUTY_PERIOD_NS) > $(DUTY_DIR)/workload.log 2>&1; \
	  status=$$?; $(call bench_verdict,$(DUTY_DIR)/workload.log,workload)
	python3 scripts/enable_duty.py count $(DUTY_DIR)/workload.vcd $(if $(DUTY_ACTIVITY),--activity $(DUTY_ACTIVITY)) > $(DUTY_DIR)/duty.txt
	cat $(DUTY_DIR)/duty.txt
