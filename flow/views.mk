# Hand-off views

VIEWS_DIR := build/views
VIEWS_WORK ?= build/views_work
VIEWS_CASES := tests/cases/views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift capture bist
VIEWS_TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef

# Liberty of each corner, as sign-off reads it
VIEWS_LIBS_slow_1p08V_125C := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  views/bondpad_70x70_slow.lib
VIEWS_LIBS_typ_1p20V_25C := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  views/bondpad_70x70_typ.lib
VIEWS_LIBS_fast_1p32V_m40C := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  views/bondpad_70x70_fast.lib

VIEWS_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEWS_PG_NETLIST := $(VIEWS_DIR)/$(TOP)_pg.v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)

VIEWS_CHECK_ARGS = --views $(VIEWS_DIR) --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)" \
  $(foreach corner,$(VIEWS_CORNERS),--libs $(corner)="$(VIEWS_LIBS_$(corner))") \
  --tech-lef $(VIEWS_TECH_LEF) --equivalence "$(MAKE) --no-print-directory views-equivalence"

.PHONY: views-check views-cases views-equivalence

# Views of the final database
$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_SPEF) &: $(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(call layout-stage,flow/views.tcl,$(VIEWS_WORK)/views.log)

# Timing model of each corner, from normal operation without the board's driving cell
$(VIEWS_WORK)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/func_model.sdc $(FLOW_DIR)/final.odb flow/views_model.tcl $(FLOW_COMMON)
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$< VIEWS_MODEL=$@ FLOW_SDC=$(VIEWS_WORK)/func_model.sdc \
	  $(call layout-stage,flow/views_model.tcl,$(VIEWS_WORK)/model_$*.log)

# Constraints of each mode with the clocks propagated, as for the routed layout
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	{ cat $<; printf '\n# Clocks of the routed layout\nset_propagated_clock [all_clocks]\n'; } > $@

# Filled layout with its seal ring
$(VIEWS_GDS): $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Checks
views-check: $(VIEWS)
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGS) --out $(VIEWS_WORK)/check

# Equivalence of a netlist with the RTL
# The check script calls this with NETLIST and EQUIV_DIR on the command line, for the
# view and for each bad netlist.
views-equivalence: NETLIST = $(VIEWS_NETLIST)
views-equivalence: EQUIV_DIR = $(VIEWS_WORK)/equivalence
views-equivalence:
	$(run-equivalence)

# Bad inputs, each of which must fail its check
views-cases: $(VIEWS)
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGS) --out $(VIEWS_WORK) --cases $(VIEWS_CASES)
