# Destuffer unit bench

DESTUFFER_SEED ?= 1
DESTUFFER_DEFINES ?=

.PHONY: destuffer-unit destuffer-unit-sim

# The bench on the fix, then on release 1.2.1's destuffer, which must fail
destuffer-unit:
	tests/unit/lane/destuffer.sh

# Run the bench DESTUFFER_TOP from the file list DESTUFFER_FILES into DESTUFFER_LOG
# The simulator's exit status is left to the caller, which reads the log.
destuffer-unit-sim:
	@mkdir -p $(dir $(DESTUFFER_LOG))
	$(call run-simulation,$(DESTUFFER_FILES),$(DESTUFFER_TOP),$(DESTUFFER_SEED)) \
	  $(addprefix -D,$(DESTUFFER_DEFINES)) > $(DESTUFFER_LOG) 2>&1 || true
