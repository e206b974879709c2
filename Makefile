# flatiron-vtm build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

TOP := flatiron_vtm
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := build/equiv
NETLIST ?= $(SYNTH_NETLIST)

.PHONY: all synth equiv equiv-layout equiv-placed views views-1.0 reset-units test model-test bench-check early-check \
  eco1-model-test eco1-bench-check bench-checks

# Release 1.0's layout, then release 1.1's ECO on it
all: synth equiv flow gds equiv-layout eco1-layout eco1-equiv

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include flow/checks.mk
include tools/lanes.mk
include flow/views.mk

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(run-synthesis)

# Equivalence
# A layout netlist is compared with the reference of the synthesis it came from.
equiv: $(NETLIST)
	$(run-equivalence)

equiv-layout: NETLIST = $(FLOW_DIR)/final.v
equiv-layout: EQUIV_DIR = build/equiv/layout
equiv-layout: $(FLOW_DIR)/final.v
	$(run-equivalence)

equiv-placed: NETLIST = $(FLOW_DIR)/placed.v
equiv-placed: EQUIV_DIR = build/equiv/placed
equiv-placed: $(FLOW_DIR)/placed.v
	$(run-equivalence)

# Hand-off views
# Every view of release 1.1's layout, each checked that it can be used. The second
# make takes the ECO's folders as the flow's and its synthesis as the reference,
# and holds the ECO's results as given, so that none of 1.0's stages runs there.
views: eco1-layout
	$(MAKE) --no-print-directory $(ECO1_AS_FLOW) VIEWS_WORK=build/views_work_eco1 views-check

# Views of release 1.0's layout
views-1.0: views-check

# Reset unit benches
# Each reset alone and together at its minimum length, in each cycle of a bus FIFO
# transfer and from random start states, each with the bad input it must fail on
reset-units:
	tests/unit/reset/run.sh

# Continuous integration
# The reference model, the bench on the RTL with coverage and mutants, the reset
# unit benches, the flow through placement with its equivalence, early sign-off,
# the floorplan check and the bad inputs that each own check must fail on; for
# release 1.1 the patched model, bench, coverage and mutants, the equivalence of
# the patched synthesis, and the bad inputs of the cone copy.
test: model-test eco1-model-test bench-checks reset-units early-check equiv-placed eco1-equiv-synth \
  floorplan-check floorplan-cases check-cases eco1-cases

model-test:
	python3 -m pytest -q tests/model

eco1-model-test: eco1-copy
	python3 -m pytest -q $(ECO1_DIR)/tests/model

# The bench group of configuration $(1) with $(2) jobs into build/signoff/$(3)
bench-signoff = signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(2) --out build/signoff/$(3)

bench-check:
	$(call bench-signoff,$(TOP),12,bench)

eco1-bench-check: eco1-copy
	$(call bench-signoff,$(TOP)_eco1,12,eco1_bench)

# Both benches side by side, with their logs shown in turn
BENCH_JOBS ?= 7
bench-checks: eco1-copy
	@mkdir -p build/signoff
	status=0; \
	$(call bench-signoff,$(TOP),$(BENCH_JOBS),bench) > build/signoff/bench.log 2>&1 & release=$$!; \
	$(call bench-signoff,$(TOP)_eco1,$(BENCH_JOBS),eco1_bench) > build/signoff/eco1_bench.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	cat build/signoff/bench.log build/signoff/eco1_bench.log; \
	exit $$status

early-check: $(FLOW_DIR)/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early

# Release 1.1, an ECO on the routed layout of release 1.0
include eco/eco1.mk
