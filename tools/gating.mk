# Clock-gate enable check

GATING_DIR := build/gating
GATING_BASE := c5c0c31cdfa459a0baff82079cb63a5336c7f3c9

# Fixes after release 1.1 that change what registers load, applied to its RTL
# Each patch holds one fix at release 1.1's lines, so that the comparison judges the
# clock gates alone.
GATING_PATCHES := tests/gating/b1.patch tests/gating/b2.patch tests/gating/b3.patch
GATING_JOB := tools/eqcheck/gating.yaml

# Compared units
# Each name maps to the module and the parameters it has in the chip, NAME=VALUE
# pairs joined by commas. The chip's clocks pass through the stagger's multiplexers
# and its resets through the test controller's, which the register-by-register
# comparison refuses, so each unit is compared alone with clk and rst_n at its pins.
GATING_UNITS := config_regs packet_decoder rx_framer rx_bus_if tx_bus_if vt_pointer_interp \
  vt_pointer_gen elastic_store desync_lane_0 desync_lane_1 desync_lane_2 desync_lane_3
GATING_UNIT.config_regs := config_regs -
GATING_UNIT.packet_decoder := packet_decoder -
GATING_UNIT.rx_framer := rx_framer -
GATING_UNIT.rx_bus_if := rx_bus_if -
GATING_UNIT.tx_bus_if := tx_bus_if -
GATING_UNIT.vt_pointer_interp := vt_pointer_interp -
GATING_UNIT.vt_pointer_gen := vt_pointer_gen -
GATING_UNIT.elastic_store := elastic_store LANES=4
GATING_UNIT.desync_lane_0 := desync_lane LANE=0,LANES=4
GATING_UNIT.desync_lane_1 := desync_lane LANE=1,LANES=4
GATING_UNIT.desync_lane_2 := desync_lane LANE=2,LANES=4
GATING_UNIT.desync_lane_3 := desync_lane LANE=3,LANES=4

# Clocks of each unit, clk where none is named
GATING_CLOCKS.rx_bus_if := 'rx_clk', 'clk'
GATING_CLOCKS.tx_bus_if := 'clk', 'tx_clk'
gating-clocks = $(or $(GATING_CLOCKS.$(1)),'clk')

# Units whose gates also open in reset
# Their enables read rst_n, which the checker's control rule refuses in an enable.
# The rule is dropped for them alone, so glitches on those enables go unjudged here;
# the gates' timing is the sign-off's.
GATING_RESET_ENABLES := config_regs packet_decoder rx_framer rx_bus_if elastic_store desync_lane_0 \
  desync_lane_1 desync_lane_2 desync_lane_3

# Clock gates outside the compared units
# The stagger's shift gate, in release 1.1 as well, drives delay cells and no register.
GATING_OTHER_GATES := 1

GATING_RUNS := $(addprefix gating-unit-,$(GATING_UNITS))
GATING_GATE_CELL := sg13g2_slgcp_1

# Synthesis of one unit
# Builds unit $(1) from the sources $(4) into $(GATING_DIR)/$(1)/$(2), as a netlist
# or a reference by $(3).
run-gating-synthesis = $(SYNTH_TOOL) tools/gating.tcl $(GATING_DIR)/$(1)/$(2) $(TOOL_THREADS) \
  $(GATING_UNIT.$(1)) $(3) $(4) > $(GATING_DIR)/$(1)/$(2).log 2>&1 \
  || { tail -20 $(GATING_DIR)/$(1)/$(2).log; echo "gating: $(1): FAIL: synthesis of $(2) did not finish"; exit 1; }

.PHONY: gating-check gating-base $(GATING_RUNS)

gating-check: $(GATING_RUNS) $(SYNTH_NETLIST)
	@chip=$$(grep -c '^ *$(GATING_GATE_CELL) ' $(SYNTH_NETLIST) || true); \
	  units=$$(cat $(foreach unit,$(GATING_UNITS),$(GATING_DIR)/$(unit)/gates) | awk '{ sum += $$1 } END { print sum }'); \
	  echo "gating: $$chip clock gates in the chip, $$units in the compared units, $(GATING_OTHER_GATES) outside them by design"; \
	  test "$$chip" -eq $$((units + $(GATING_OTHER_GATES))) \
	    || { echo "gating: FAIL: $$((chip - units - $(GATING_OTHER_GATES))) clock gates lie outside the compared units"; exit 1; }
	@echo "gating: $(words $(GATING_UNITS)) units pass"

# Release 1.1's RTL
gating-base:
	@echo "gating: taking release 1.1's RTL from $(GATING_BASE)"
	@rm -rf $(GATING_DIR)/base
	@mkdir -p $(GATING_DIR)/base
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_DIR)/base
	@for fix in $(GATING_PATCHES); do \
	  echo "gating: applying $$fix to release 1.1"; \
	  patch -p1 -F 0 -s -d $(GATING_DIR)/base < $$fix \
	    || { echo "gating: FAIL: $$fix does not apply to release 1.1"; exit 1; }; \
	done
	@echo "gating: $$(ls $(GATING_DIR)/base/rtl/*.sv | wc -l) files of release 1.1"

# Compare one unit
# The checker refuses paths through symbolic links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below. Only exit status 0
# with a register-by-register claim passes.
$(GATING_RUNS): gating-unit-%: gating-base
	@rm -rf $(GATING_DIR)/$*
	@mkdir -p $(GATING_DIR)/$*/check/in
	@echo "gating: $*: synthesizing release 1.2's $(word 1,$(GATING_UNIT.$*))"
	@$(call run-gating-synthesis,$*,new,netlist,$(RTL_FILES))
	@echo "gating: $*: writing the reference of release 1.1"
	@$(call run-gating-synthesis,$*,base,reference,$$(ls $(GATING_DIR)/base/rtl/*.sv | sort))
	@cp $(GATING_DIR)/$*/base/reference.v $(GATING_DIR)/$*/base/reference.v.boxes $(GATING_DIR)/$*/check/in/
	@cp $(GATING_DIR)/$*/new/netlist.v $(GATING_DIR)/$*/check/in/
	@cp -r $(GATING_DIR)/$*/new/stages $(GATING_DIR)/$*/check/in/stages
	@sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@UNIT@|$(word 1,$(GATING_UNIT.$*))|g' \
	  -e "s|@CLOCKS@|$(call gating-clocks,$*)|g" \
	  $(GATING_JOB) > $(GATING_DIR)/$*/check/job.yaml
	@if [ -n "$(filter $*,$(GATING_RESET_ENABLES))" ]; then echo 'control_rule: off' >> $(GATING_DIR)/$*/check/job.yaml; fi
	@gates=$$(grep -c '^ *$(GATING_GATE_CELL) ' $(GATING_DIR)/$*/new/netlist.v || true); \
	  echo "$$gates" > $(GATING_DIR)/$*/gates; \
	  if [ "$$gates" -eq 0 ]; then echo "gating: $*: no clock gate yet, compared all the same"; fi; \
	  echo "gating: $*: comparing with release 1.1, $$gates clock gates taken as enables"
	@cd -P $(GATING_DIR)/$*/check; \
	  start=$$(date +%s); status=0; \
	  $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' equiv.log | sed 's/^.*Verdict: /gating: $*: /' || true; \
	  echo "gating: $*: checked in $$(( $$(date +%s) - start )) s"; \
	  if [ "$$status" -ne 0 ]; then grep -h 'diagnosis:' equiv.log | sed -n 's/^.*diagnosis: /gating: $*: /; 1,8p' || true; fi; \
	  if [ "$$status" -eq 1 ]; then echo "gating: $*: FAIL: registers differ from release 1.1"; exit 1; fi; \
	  if [ "$$status" -ne 0 ]; then echo "gating: $*: FAIL: no verdict, exit status $$status"; exit 1; fi; \
	  grep -q 'Verdict: EQUIVALENT (exit 0): .*mode strict, register by register' equiv.log \
	    || { echo "gating: $*: FAIL: the pass is not register by register"; exit 1; }; \
	  echo "gating: $*: pass"
