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

.PHONY: all synth equiv equiv-layout equiv-placed views extra-rules reset-units bench-misses test model-test bench-check early-check

# The layout and its equivalence
all: synth equiv flow gds equiv-layout

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include flow/checks.mk
include tools/lanes.mk
include tools/gating.mk
include tools/destuffer.mk
include tools/store.mk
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
# Every view of the layout, each checked that it can be used
views: views-check

# The kit's extra DRC rules
# They run once a release, from a copy of the configuration with the rules on and
# an output folder of its own, since they outlast the rest of the sign-off.
extra-rules: $(FLOW_DIR)/final.gds
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1i name = "$(TOP)"' \
	  signoff/$(TOP).toml > build/signoff/extra_rules.toml
	signoff run build/signoff/extra_rules.toml --only drc --out build/signoff/extra_rules

# Reset unit benches
# Each reset alone and together at its minimum length, in each cycle of a bus FIFO
# transfer and from random start states, each with the bad input it must fail on
reset-units:
	tests/unit/reset/run.sh

# Listed misses of the chip bench
# Each listed case must still fail as listed, outside the sign-off's runs
bench-misses:
	tests/misses/run.sh

# Continuous integration
# The reference model, the bench on the RTL with coverage and mutants, its listed
# misses, the reset
# unit benches, the store and destuffer unit benches, the clock-gate enables against release 1.1, the flow through
# placement with its equivalence, early sign-off with the Liberty rule on its timing
# sessions, the floorplan check and the bad
# inputs that each own check must fail on
# The bench group runs beside the other parts, two at a time, since the two share no
# files and together fit the machine's cores. Each part prints its output when it ends.
TEST_PARTS := model-test bench-check reset-units store-units destuffer-unit bench-misses gating-check early-check equiv-placed \
  floorplan-check floorplan-cases check-cases

test:
	$(MAKE) -j 2 --output-sync=target $(TEST_PARTS)

model-test:
	python3 -m pytest -q tests/model tests/power

# The bench group
# The deliberate faults are replayed by the whole sign-off, since their runs would
# double the time of continuous integration.
bench-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff/bench

early-check: $(FLOW_DIR)/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early
	python3 scripts/check_liberty.py --timing build/signoff/early/timing --def $< --out build/checks/early
