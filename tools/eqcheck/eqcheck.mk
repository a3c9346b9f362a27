# Equivalence of a netlist against the RTL with eqcheck, included by the top Makefile

EQ_NETLIST ?= build/synth/rqe_top.synth.v
EQ_MODE ?= replace
EQ_LIBERTY := build/synth/liberty.txt
EQ_HINTS := build/synth/stages
# Instances renamed in eqcheck's copy of the netlist, such as a spare flop
# that took a register of the RTL, so that the stages' names pair them
EQ_RENAME ?=

# eqcheck refuses a path through a symbolic link, and build is one
EQ_DIR = $(realpath build)/eqcheck

.PHONY: equivalence

equivalence: $(EQ_NETLIST) $(EQ_LIBERTY)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top rqe_top $(foreach lib,$(shell cat $(EQ_LIBERTY)),--lib $(lib)) \
		-G NUM_SLOTS=$(NUM_SLOTS) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/eqcheck/drop_port.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	$(if $(EQ_RENAME),python3 scripts/rename_instances.py $(EQ_RENAME) $(EQ_DIR)/in/net.v)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(shell sed "s/.*/'&'/" $(EQ_LIBERTY) | paste -sd, -)|" -e "s|@MODE@|$(EQ_MODE)|" \
		tools/eqcheck/rqe_top.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml
