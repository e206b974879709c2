# Netlist simulations

SIM_DIR := build/sim
SIM_SEED ?= 1
CHAINS ?= $(FLOW_DIR)/scan_chains.txt

# The latest layout database, final or by stage number, taken once a call
ifeq ($(origin LAYOUT_DB),undefined)
LAYOUT_DB := $(lastword $(shell ls $(FLOW_DIR)/*.odb 2>/dev/null | sort -V))
endif
LAYOUT_NAME = $(basename $(notdir $(LAYOUT_DB)))

# The netlist named by NETLIST, else the one written from a layout database named
# by LAYOUT_DB, else the final netlist, else one written from the latest database
SIM_GIVEN = $(filter command line environment,$(origin $(1)))
SIM_NETLIST = $(if $(call SIM_GIVEN,NETLIST),$(NETLIST),$(if $(call SIM_GIVEN,LAYOUT_DB)$(if $(wildcard $(FLOW_DIR)/final.v),,none),$(SIM_DIR)/$(LAYOUT_NAME).v,$(FLOW_DIR)/final.v))

# Kit models
# The SRAMs run as their functional models. Bond pads have no model in the kit.
SIM_MODELS := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/scan/bond_pad.v

# Simulator call
# Runs bench file $(1) on netlist $(2) with options $(3) into log $(4). Zero-delay
# runs leave the cells' specify blocks off; timed runs annotate them.
run-netlist-sim = $(SIM_TOOL) sim --top $(basename $(notdir $(1))) --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
  -DFUNCTIONAL +seed=$(SIM_SEED) +incdir+tests/netlist $(3) $(1) $(2) $(SIM_MODELS) 2>&1 | tee $(4)
ZERO_DELAY := -nospecify

# Pass on a PASS line and exit status 0 only
define netlist-sim
	@mkdir -p $(dir $(4))
	@echo "simulation: $(basename $(notdir $(1))) on $(2)"
	$(call run-netlist-sim,$(1),$(2),$(3),$(4))
	@grep -q '^PASS' $(4) || { echo "simulation: $(4) has no PASS"; exit 1; }
endef

# Pass only when the bench fails
define netlist-sim-fails
	@mkdir -p $(dir $(4))
	@echo "bad input: $(5)"
	@if $(call run-netlist-sim,$(1),$(2),$(3),$(4)) > /dev/null; then \
	  echo "bad input: $(notdir $(1)) passed on $(5)"; exit 1; fi
	@grep -q 'FAIL $(basename $(notdir $(1)))' $(4) || { echo "bad input: $(4) shows no bench failure"; exit 1; }
	@grep -E '^(ERROR|FAIL)' $(4) | head -4
	@echo "bad input: $(notdir $(1)) failed as it must"
endef

.PHONY: scan-sim bist-sim reset-sim stagger-sim netlist-sims netlist-sim-cases layout-netlist stagger-sdf

netlist-sims: scan-sim bist-sim reset-sim stagger-sim

# Netlist of the layout database
# It is written anew on each call, and the layout is never remade from here.
SIM_NETLIST_STEP = $(if $(filter $(SIM_DIR)/%,$(SIM_NETLIST)),layout-netlist)

layout-netlist:
	@test -f "$(LAYOUT_DB)" || { echo "simulation: no layout database in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(SIM_DIR)
	SIM_DB=$(LAYOUT_DB) SIM_OUT=$(SIM_DIR)/$(LAYOUT_NAME).v $(call run-layout,tools/sim/write_netlist.tcl,$(SIM_DIR)/$(LAYOUT_NAME).netlist.log)

# Scan shift
scan-sim: $(SIM_NETLIST_STEP)
	python3 scripts/scan_probes.py --chains $(CHAINS) --out $(SIM_DIR)/scan/scan_probes.svh
	$(call netlist-sim,tests/scan/scan_shift_tb.sv,$(SIM_NETLIST),$(ZERO_DELAY) +incdir+$(SIM_DIR)/scan,$(SIM_DIR)/scan/scan.log)

# Memory BIST
bist-sim: $(SIM_NETLIST_STEP)
	$(call netlist-sim,tests/bist/bist_tb.sv,$(SIM_NETLIST),$(ZERO_DELAY),$(SIM_DIR)/bist/bist.log)

# Reset from unknown state
reset-sim: $(SIM_NETLIST_STEP)
	$(call netlist-sim,tests/reset/reset_tb.sv,$(SIM_NETLIST),$(ZERO_DELAY),$(SIM_DIR)/reset/reset.log)

# Clock stagger with the layout's delays
# The netlist and both delay files come from the one layout database. The slow
# corner takes the late delays of its file and the fast corner the early ones.
# Timing checks stay off, since the rest of the chip runs from unknown state.
STAGGER_DIR := $(SIM_DIR)/stagger
STAGGER_SDF = $(STAGGER_DIR)/$(LAYOUT_NAME)_$(1).sdf
STAGGER_RUN = -notimingchecks -sdf $(2):stagger_tb.dut=$(call STAGGER_SDF,$(1)) +corner=$(1) +incdir+$(STAGGER_DIR)

stagger-sdf: layout-netlist
	python3 scripts/scan_probes.py --chains $(CHAINS) --clocks --out $(STAGGER_DIR)/scan_probes.svh
	SIM_DB=$(LAYOUT_DB) SIM_CORNER=slow SIM_SDF=$(call STAGGER_SDF,slow) $(call run-layout,tools/sim/write_sdf.tcl,$(STAGGER_DIR)/slow.sdf.log)
	SIM_DB=$(LAYOUT_DB) SIM_CORNER=fast SIM_SDF=$(call STAGGER_SDF,fast) $(call run-layout,tools/sim/write_sdf.tcl,$(STAGGER_DIR)/fast.sdf.log)

stagger-sim: stagger-sdf
	$(call netlist-sim,tests/stagger/stagger_tb.sv,$(SIM_DIR)/$(LAYOUT_NAME).v,$(call STAGGER_RUN,slow,max),$(STAGGER_DIR)/slow.log)
	$(call netlist-sim,tests/stagger/stagger_tb.sv,$(SIM_DIR)/$(LAYOUT_NAME).v,$(call STAGGER_RUN,fast,min),$(STAGGER_DIR)/fast.log)

# Bad inputs
# Each bench must fail on one: two flops exchanged in the chain listing, a chain cut
# in the netlist, a macro with a stuck read bit, a register left out of reset, and
# the stagger's delay lines fed in capture too, as before the fix of review item R1.
CASES_DIR := $(SIM_DIR)/cases

netlist-sim-cases: $(SIM_NETLIST_STEP) stagger-sdf
	python3 scripts/scan_probes.py --chains $(CHAINS) --swap 2:500 2:504 --out $(CASES_DIR)/swap/scan_probes.svh
	$(call netlist-sim-fails,tests/scan/scan_shift_tb.sv,$(SIM_NETLIST),$(ZERO_DELAY) +incdir+$(CASES_DIR)/swap,$(CASES_DIR)/swap/scan.log,chain listing with two flops exchanged)
	python3 scripts/scan_probes.py --chains $(CHAINS) --out $(CASES_DIR)/cut/scan_probes.svh
	python3 scripts/netlist_tie.py --netlist $(SIM_NETLIST) --chains $(CHAINS) --chain-flop 5:300 --pin SCD --value 0 --out $(CASES_DIR)/cut/netlist.v
	$(call netlist-sim-fails,tests/scan/scan_shift_tb.sv,$(CASES_DIR)/cut/netlist.v,$(ZERO_DELAY) +incdir+$(CASES_DIR)/cut,$(CASES_DIR)/cut/scan.log,netlist with chain 5 cut at position 300)
	$(call netlist-sim-fails,tests/bist/bist_tb.sv,$(SIM_NETLIST),$(ZERO_DELAY) +stuck_macro=7,$(CASES_DIR)/stuck/bist.log,macro 7 with read bit 5 stuck at 0)
	python3 scripts/netlist_tie.py --netlist $(SIM_NETLIST) --cell 'u_core.gen_lane[1].u_desync_lane.slot[0]' --pin RESET_B --value 1 --out $(CASES_DIR)/unreset/netlist.v
	$(call netlist-sim-fails,tests/reset/reset_tb.sv,$(CASES_DIR)/unreset/netlist.v,$(ZERO_DELAY),$(CASES_DIR)/unreset/reset.log,netlist with the slot counter of lane 1 out of reset)
	python3 scripts/netlist_tie.py --netlist $(SIM_DIR)/$(LAYOUT_NAME).v --cell u_core.u_clock_stagger.u_shift_gate.u_cell --pin GATE --value 1 --out $(CASES_DIR)/ungated/netlist.v
	$(call netlist-sim-fails,tests/stagger/stagger_tb.sv,$(CASES_DIR)/ungated/netlist.v,$(call STAGGER_RUN,slow,max),$(CASES_DIR)/ungated/stagger.log,stagger without its shift clock gate)

# Workload activity
# Runs the bench's workload test on netlist $(1) without delays and writes the
# activity of the chip's nets to $(2), logging to $(3). Registers and memories
# start at 0, since unknown start values otherwise reached the transmit bus.
WORKLOAD_BENCH := tb/bench_pkg.sv tb/rx_source.sv tb/tx_monitor.sv tb/ds1_monitor.sv tb/flatiron_vtm_tb.sv
run-workload-activity = $(SIM_TOOL) sim --top flatiron_vtm_tb --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
  -DFUNCTIONAL -nospecify --x-initial 0 -initreg 0 +test=workload +cases=tests/cases +period_ns=10 +seed=$(SIM_SEED) \
  --activity $(2) --activity-scope flatiron_vtm_tb.dut $(WORKLOAD_BENCH) $(1) $(SIM_MODELS) 2>&1 | tee $(3)
