# Layout checks

CHECKS_DIR := build/checks
CHECKS_SPEF := $(CHECKS_DIR)/final.spef
CHECKS_SAIF := $(CHECKS_DIR)/workload.saif
# The bench's instance of the chip, under which the activity names the nets
CHECKS_SAIF_SCOPE := flatiron_vtm_tb/dut
CHECKS_CASES := tests/cases/checks
CHECK_ARRIVALS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(CHECKS_DIR)/arrivals_$(mode)_$(corner).tsv))
CHECK_IR := $(CHECKS_DIR)/ir_func.info $(CHECKS_DIR)/ir_shift.info
CHECK_SWITCHING := $(foreach view,scan_shift scan_capture bist,$(foreach corner,slow typ fast,$(CHECKS_DIR)/switching_$(view)_$(corner).tsv))
CHECK_TCL_COMMON := flow/measure_load.tcl flow/clocks.tcl $(FLOW_COMMON)

.PHONY: checks check-clocks check-layout check-ir check-gds check-switching check-cases slack-gap ir-maps

# Run one measuring script with its log, by the tool call of tools/tools.mk
check-stage = $(if $(value run-layout),$(call run-layout,$(1),$(2)),$(error tools/tools.mk defines no run-layout))

# Every check runs, and the target fails if any of them failed
# The core is sized for 54% at the floorplan, so utilization is judged on the
# placed design; the clock trees and hold repair add to it later.
checks: $(CHECK_ARRIVALS) $(CHECK_IR) $(CHECK_SWITCHING) $(FLOW_DIR)/final.def $(FLOW_DIR)/placed.def $(FLOW_DIR)/scan_chains.txt \
    $(FLOW_DIR)/spares_final.txt $(FLOW_DIR)/final.gds
	@status=0; \
	python3 scripts/check_clocks.py --arrivals $(CHECKS_DIR) --out $(CHECKS_DIR) || status=1; \
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.txt \
	  --spares $(FLOW_DIR)/spares.tsv --only $(FLOORPLAN_FINAL_RULES) | tee $(CHECKS_DIR)/floorplan_final.txt || status=1; \
	python3 scripts/check_layout.py --only scan_balance,hold_buffers,supply_feed --def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.txt --out $(CHECKS_DIR) || status=1; \
	python3 scripts/check_layout.py --only utilization --def $(FLOW_DIR)/placed.def --chains $(FLOW_DIR)/scan_chains.txt --out $(CHECKS_DIR)/placed || status=1; \
	python3 scripts/check_ir.py --ir $(CHECKS_DIR) --out $(CHECKS_DIR) || status=1; \
	python3 scripts/check_gds.py --gds $(FLOW_DIR)/final.gds --out $(CHECKS_DIR) || status=1; \
	python3 scripts/check_switching.py --timing $(CHECKS_DIR) --out $(CHECKS_DIR) || status=1; \
	echo "checks: $$(grep -h '^FAIL' $(CHECKS_DIR)/*.txt $(CHECKS_DIR)/placed/*.txt | wc -l) failed, summaries in $(CHECKS_DIR)"; \
	exit $$status

check-clocks: $(CHECK_ARRIVALS)
	python3 scripts/check_clocks.py --arrivals $(CHECKS_DIR) --out $(CHECKS_DIR)

check-layout: $(FLOW_DIR)/final.def $(FLOW_DIR)/scan_chains.txt
	python3 scripts/check_layout.py --def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.txt --out $(CHECKS_DIR)

check-ir: $(CHECK_IR)
	python3 scripts/check_ir.py --ir $(CHECKS_DIR) --out $(CHECKS_DIR)

check-gds: $(FLOW_DIR)/final.gds
	python3 scripts/check_gds.py --gds $< --out $(CHECKS_DIR)

check-switching: $(CHECK_SWITCHING)
	python3 scripts/check_switching.py --timing $(CHECKS_DIR) --out $(CHECKS_DIR)

# Parasitics of the final layout
$(CHECKS_SPEF): $(FLOW_DIR)/final.odb flow/measure_parasitics.tcl $(FLOW_COMMON)
	@mkdir -p $(CHECKS_DIR)
	CHECK_SPEF=$@ $(call check-stage,flow/measure_parasitics.tcl,$(CHECKS_DIR)/parasitics.log)

# Arrivals of one mode at one corner, named arrivals_MODE_CORNER.tsv
$(CHECKS_DIR)/arrivals_%.tsv: $(CHECKS_SPEF) flow/measure_clocks.tcl $(CHECK_TCL_COMMON) $(wildcard constraints/*.sdc)
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_SPEF=$(CHECKS_SPEF) CHECK_OUT=$@ \
	  $(call check-stage,flow/measure_clocks.tcl,$(CHECKS_DIR)/arrivals_$*.log)

# Slack of one mode switching view at one corner, named switching_VIEW_CORNER.tsv
$(CHECKS_DIR)/switching_%.tsv: $(CHECKS_SPEF) flow/measure_switching.tcl $(CHECK_TCL_COMMON) \
    constraints/scan_switch.sdc constraints/bist_switch.sdc
	CHECK_VIEW=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  CHECK_SPEF=$(CHECKS_SPEF) CHECK_OUT=$@ $(call check-stage,flow/measure_switching.tcl,$(CHECKS_DIR)/switching_$*.log)

# Activity of the workload on the final netlist
# The simulator's call is kept with the tools.
$(CHECKS_SAIF): $(FLOW_DIR)/final.v $(wildcard tb/*.sv)
	@mkdir -p $(CHECKS_DIR)
	$(if $(value run-workload-activity),$(call run-workload-activity,$(FLOW_DIR)/final.v,$@,$(CHECKS_DIR)/workload.log),$(error tools/sim.mk defines no run-workload-activity))

# IR drop of both rails at each load
$(CHECKS_DIR)/ir_func.info: $(CHECKS_SPEF) $(CHECKS_SAIF) flow/ir_maps.tcl $(CHECK_TCL_COMMON)
	IR_LOAD=func IR_SAIF=$(CHECKS_SAIF) IR_SAIF_SCOPE=$(CHECKS_SAIF_SCOPE) CHECK_SPEF=$(CHECKS_SPEF) CHECK_OUT=$(CHECKS_DIR) \
	  $(call check-stage,flow/ir_maps.tcl,$(CHECKS_DIR)/ir_func.log)

$(CHECKS_DIR)/ir_shift.info: $(CHECKS_SPEF) flow/ir_maps.tcl $(CHECK_TCL_COMMON)
	IR_LOAD=shift CHECK_SPEF=$(CHECKS_SPEF) CHECK_OUT=$(CHECKS_DIR) \
	  $(call check-stage,flow/ir_maps.tcl,$(CHECKS_DIR)/ir_shift.log)

# Bad inputs, each of which must fail its check
check-cases:
	python3 scripts/check_clocks.py --cases $(CHECKS_CASES)/clocks --out $(CHECKS_DIR)
	python3 scripts/check_layout.py --cases $(CHECKS_CASES)/layout --out $(CHECKS_DIR)
	python3 scripts/check_ir.py --cases $(CHECKS_CASES)/ir --out $(CHECKS_DIR)
	python3 scripts/check_gds.py --cases $(CHECKS_CASES)/gds --out $(CHECKS_DIR)
	python3 scripts/check_switching.py --cases $(CHECKS_CASES)/switching --out $(CHECKS_DIR)
	python3 scripts/check_liberty.py --cases $(CHECKS_CASES)/liberty --out $(CHECKS_DIR)

# Setup slack of the final layout's worst endpoints against sign-off's report of it
# Run after make signoff; the comparison sets the repair margins in flow/settings.tcl.
SIGNOFF_TIMING := build/signoff/$(TOP)/timing/func/slow_1p08V_125C/sta.tsv
$(CHECKS_DIR)/endpoints_func_slow.tsv: $(CHECKS_SPEF) flow/measure_endpoints.tcl $(CHECK_TCL_COMMON)
	CHECK_SPEF=$(CHECKS_SPEF) CHECK_OUT=$@ $(call check-stage,flow/measure_endpoints.tcl,$(CHECKS_DIR)/endpoints_func_slow.log)

slack-gap: $(CHECKS_DIR)/endpoints_func_slow.tsv
	python3 scripts/slack_gap.py $< $(SIGNOFF_TIMING)

# Drop maps of both rails at both loads, committed in doc/
# scripts/check_ir.py draws them from the solved rails; this copies them.
IR_MAPS := $(foreach load,func shift,$(foreach net,VDD VSS,ir_$(load)_$(net).png))
ir-maps: check-ir
	cp $(addprefix $(CHECKS_DIR)/,$(IR_MAPS)) doc/
