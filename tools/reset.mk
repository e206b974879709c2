# Reset unit benches

RESET_SEED ?= 1
RESET_START ?= x
RESET_PART ?=

# Start state of the modules named by RESET_PART
# x keeps four states, 0 starts them in two states at 0, and random:N in two states
# drawn from seed N.
reset-start = $(if $(filter x,$(1)),,--two-state=$(1) $(addprefix --two-state-module ,$(2)))

.PHONY: reset-unit-sim

# Run the bench RESET_TOP from the file list RESET_FILES with the plusargs RESET_ARGS
reset-unit-sim:
	@mkdir -p $(dir $(RESET_LOG))
	$(call run-simulation,$(RESET_FILES),$(RESET_TOP),$(RESET_SEED)) -DFUNCTIONAL \
	  $(call reset-start,$(RESET_START),$(RESET_PART)) $(RESET_ARGS) > $(RESET_LOG) 2>&1
