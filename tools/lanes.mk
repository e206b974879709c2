# Lane count runs

# Core at 3 and 6 lanes
# Review item R4, outside continuous integration. Each lane count is elaborated
# by the synthesizer, which must place two context macros a lane, and simulated
# on the normal case; the bench checks the DS1 step grid, the DS1 rates at the
# nominal and the preset word and the transmit frames at the core's pins. The bad
# input expects a 7-cycle grid at 3 lanes and must fail. Include after tools.mk
# and sim.mk.

LANES_DIR := build/lanes
LANES_VALUES := 3 6
LANES_BENCH := tests/lanes/lanes_tb.sv
LANES_CASE := tests/cases/normal
LANES_RTL := $(filter-out rtl/$(TOP).sv,$(RTL_FILES))
LANES_CONTEXT_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist

# Kit views
# The core has no pads, so the standard cells and both SRAMs suffice.
LANES_LIBS := \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
LANES_MODELS := \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Tool calls
# Elaborates vtm_core at $(1) lanes into $(2); runs the bench at $(1) lanes with
# the plusargs $(2), without cell delays.
run-lanes-elab = $(SYNTH_TOOL) elab --top vtm_core -G LANES=$(1) --ignore-assertions \
  $(addprefix --lib ,$(LANES_LIBS)) -o $(2) $(LANES_RTL)
run-lanes-sim = $(SIM_TOOL) sim --top lanes_tb -GLANES=$(1) --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
  -DFUNCTIONAL -nospecify +case=$(LANES_CASE) $(2) $(LANES_BENCH) $(LANES_RTL) $(LANES_MODELS)

LANES_RUNS := $(addprefix lanes-run-,$(LANES_VALUES))

.PHONY: lanes-check lanes-bad $(LANES_RUNS)

lanes-check: $(LANES_RUNS) lanes-bad
	@echo "lanes: $(LANES_VALUES) lanes pass, the bad input fails"

# Elaborate and simulate one lane count
$(LANES_RUNS): lanes-run-%:
	@mkdir -p $(LANES_DIR)/$*
	@echo "lanes: elaborating vtm_core at $* lanes"
	$(call run-lanes-elab,$*,$(LANES_DIR)/$*/vtm_core.v) > $(LANES_DIR)/$*/elab.log 2>&1 || { tail -20 $(LANES_DIR)/$*/elab.log; exit 1; }
	@macros=$$(grep -c '^ *$(LANES_CONTEXT_MACRO) ' $(LANES_DIR)/$*/vtm_core.v || true); \
	  echo "lanes: $$macros context macros at $* lanes"; \
	  test "$$macros" -eq $$((2 * $*)) || { echo "lanes: $$((2 * $*)) context macros expected"; exit 1; }
	@echo "lanes: simulating $* lanes"
	start=$$(date +%s%N); \
	  $(call run-lanes-sim,$*,) 2>&1 | tee $(LANES_DIR)/$*/sim.log; \
	  echo "lanes: $* lanes took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@grep -q '^PASS lanes_tb' $(LANES_DIR)/$*/sim.log || { echo "lanes: $(LANES_DIR)/$*/sim.log has no PASS"; exit 1; }

# Bad input
lanes-bad:
	@mkdir -p $(LANES_DIR)/bad
	@echo "bad input: a 7-cycle grid expected at 3 lanes"
	$(call run-lanes-sim,3,+step_cycles=7) > $(LANES_DIR)/bad/sim.log 2>&1 || true
	@if grep -q '^PASS' $(LANES_DIR)/bad/sim.log; then echo "bad input: the bench passed"; exit 1; fi
	@grep -q '^FAIL lanes_tb' $(LANES_DIR)/bad/sim.log || { echo "bad input: $(LANES_DIR)/bad/sim.log shows no bench failure"; exit 1; }
	@grep -m 4 'ERROR' $(LANES_DIR)/bad/sim.log
	@grep '^FAIL' $(LANES_DIR)/bad/sim.log
	@echo "bad input: the bench failed as it must"
