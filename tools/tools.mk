# Tool calls

# Tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOL_THREADS ?= 4

# Kit views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Synthesis
# Writes $(SYNTH_NETLIST) with reports and the stages that guide the equivalence
# check beside it.
define run-synthesis
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files"
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Layout
# Runs the stage script $(1) and logs it to $(2).
run-layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(TOOL_THREADS) $(1) 2>&1 | tee $(2)

# Simulation
# Runs a bench from the file list $(1) with the top $(2) and the seed $(3).
run-simulation = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS)

# Equivalence check
# NETLIST is the synthesized netlist by default. Any other netlist is the layout's,
# with scan flip-flops and chains, and is compared in normal operation. The checker
# refuses paths through symbolic links and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below. The pads go in as plain
# models, in the designs and in the stages that guide the search, since the checker
# would take them for boxes, and the mode pins held at the ports would then not
# reach the core. Bond pads, I/O fillers and corners, fill, decap and antenna cells
# have no function and are taken off the copy of the netlist.
EQUIV_PHYSICAL := ^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+|sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+|sg13g2_antennanp)$$
EQUIV_JOB = $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),synth,layout)

define run-equivalence
	@echo "equivalence: $(NETLIST) against the RTL ($(EQUIV_JOB) job)"
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	awk -v physical='$(EQUIV_PHYSICAL)' 'dropping { dropping = !/;/; next } $$1 ~ physical { dropping = !/;/; next } { print }' $(NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/eqcheck/pads.v $(EQUIV_DIR)/in/
	for stage in $(EQUIV_DIR)/in/stages/*.v; do cat tools/eqcheck/pads.v >> $$stage; done
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@TOP@|$(TOP)|g' tools/eqcheck/$(EQUIV_JOB).yaml > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee equiv.log
	@echo "equivalence: $(NETLIST) equals the RTL"
endef
