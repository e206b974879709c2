# Chip bench runs outside the sign-off

BENCH_SEED ?= 1

.PHONY: bench-run

# Run the chip bench from the file list BENCH_FILES with the plusargs BENCH_ARGS
# The first error ends the run, so that a failed assertion leaves no BENCH line
# behind it, as in the sign-off's bench.
bench-run:
	@mkdir -p $(dir $(BENCH_LOG))
	$(call run-simulation,$(BENCH_FILES),flatiron_vtm_tb,$(BENCH_SEED)) -DFUNCTIONAL --timescale 1ns/1ps \
	  --stop-after-errors 1 $(BENCH_ARGS) > $(BENCH_LOG) 2>&1
