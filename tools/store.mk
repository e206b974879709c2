# Store unit benches

STORE_SEED ?= 1

.PHONY: store-units store-unit-sim

# Every store and pointer bench
store-units:
	tests/unit/store/run.sh

# Run the bench STORE_TOP from the file list STORE_FILES into STORE_LOG
# The simulator's exit status is left to the caller, which reads the log.
store-unit-sim:
	@mkdir -p $(dir $(STORE_LOG))
	$(call run-simulation,$(STORE_FILES),$(STORE_TOP),$(STORE_SEED)) -DFUNCTIONAL > $(STORE_LOG) 2>&1 || true
