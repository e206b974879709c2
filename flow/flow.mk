# Layout

FLOW_DIR := build/flow
FLOW_COMMON := flow/settings.tcl flow/load.tcl
FLOW_SCENES := $(FLOW_COMMON) flow/scenes.tcl $(wildcard constraints/*.sdc)

export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_RESULTS := $(FLOW_DIR)

.PHONY: flow route gds signoff floorplan-check floorplan-cases chain-end-offsets

# Run one stage script with its log, by the tool call of tools/tools.mk
layout-stage = $(if $(value run-layout),$(call run-layout,$(1),$(2)),$(error tools/tools.mk defines no run-layout))

flow: $(FLOW_DIR)/placed.def $(FLOW_DIR)/layout.png $(FLOW_DIR)/route_global.png route

route: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png

gds: $(FLOW_DIR)/final.gds

# Stages
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON)
	@mkdir -p $(FLOW_DIR)
	$(call layout-stage,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/scan_swap.tcl,$(FLOW_DIR)/2_scan_swap.log)

$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_scan_swap.odb flow/macros.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/macros.tcl,$(FLOW_DIR)/3_macros.log)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_macros.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/pdn.tcl,$(FLOW_DIR)/4_pdn.log)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/place.tcl,$(FLOW_DIR)/5_place.log)

$(FLOW_DIR)/6_scan_stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/5_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/scan_stitch.tcl,$(FLOW_DIR)/6_scan_stitch.log)

$(FLOW_DIR)/7_resize.odb: $(FLOW_DIR)/6_scan_stitch.odb flow/resize.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/resize.tcl,$(FLOW_DIR)/7_resize.log)

$(FLOW_DIR)/7_spares.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/spares.tsv &: $(FLOW_DIR)/7_resize.odb flow/spares.tcl \
    scripts/spare_islands.py $(FLOW_COMMON)
	$(call layout-stage,flow/spares.tcl,$(FLOW_DIR)/7_spares.log)

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_spares.odb flow/cts.tcl flow/clocks.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/cts.tcl,$(FLOW_DIR)/8_cts.log)

$(FLOW_DIR)/9_cts_repair.odb: $(FLOW_DIR)/8_cts.odb flow/cts_repair.tcl $(FLOW_SCENES)
	$(call layout-stage,flow/cts_repair.tcl,$(FLOW_DIR)/9_cts_repair.log)

$(FLOW_DIR)/10_route_global.odb $(FLOW_DIR)/10_route_global.def &: $(FLOW_DIR)/9_cts_repair.odb flow/route_global.tcl $(FLOW_SCENES)
	$(call layout-stage,flow/route_global.tcl,$(FLOW_DIR)/10_route_global.log)

$(FLOW_DIR)/11_route.odb: $(FLOW_DIR)/10_route_global.odb flow/route_detail.tcl $(FLOW_COMMON)
	$(call layout-stage,flow/route_detail.tcl,$(FLOW_DIR)/11_route.log)

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/11_route.odb flow/eco.tcl $(FLOW_SCENES)
	$(call layout-stage,flow/eco.tcl,$(FLOW_DIR)/12_eco.log)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.nofill &: $(FLOW_DIR)/12_eco.odb flow/final.tcl $(FLOW_SCENES)
	$(call layout-stage,flow/final.tcl,$(FLOW_DIR)/final.log)

# GDS
# The kit's seal ring and fill scripts need the kit named and KLayout pointed at it.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/gds/sg13g2_io.gds \
  $(KIT_PLATFORM)/gds/bondpad_70x70.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
# Die size in microns from the DEF
die_size = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(1))

$(FLOW_DIR)/sealring.gds: $(FLOW_DIR)/final.def
	@echo "seal ring: $(call die_size,$<) um a side"
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(call die_size,$<) -rd height=$(call die_size,$<) -rd output=$@

$(FLOW_DIR)/merged.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.nofill $(FLOW_DIR)/sealring.gds flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd map=$(KIT_PLATFORM)/sg13g2.map -rd seal=$(FLOW_DIR)/sealring.gds \
	  -rd nofill=$(FLOW_DIR)/final.nofill -rd out=$@ 2>&1 | tee $(FLOW_DIR)/merged.log

# The kit's fill runs for metal and top metal only: its Activ and GatPoly step took
# over 20 minutes and 21 GB on this die. Activ and GatPoly fill are our own.
$(FLOW_DIR)/metal_fill.gds: $(FLOW_DIR)/merged.gds
	$(KIT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$@ $< \
	  2>&1 | tee $(FLOW_DIR)/metal_fill.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/metal_fill.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd input=$< -rd output=$@ 2>&1 | tee $(FLOW_DIR)/fill.log

# Sign-off of the final layout
# The project's own checks and netlist simulations run after it, each to its end,
# and the target fails if any of them failed. The Liberty rule reads the files that
# its timing sessions loaded, which the sign-off holds to one view of each cell only
# at a corner with files of the project's own.
# SIGNOFF_ARGS passes options such as --record or --release to the sign-off run.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_liberty.py --timing build/signoff/$(TOP)/timing --def $(FLOW_DIR)/final.def \
	  --out $(CHECKS_DIR)/signoff || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) netlist-sims || status=1; \
	exit $$status

# Pictures
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  2>&1 | tee $(FLOW_DIR)/final_picture.log

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/placed.def flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/picture.log

# Placement with the clock trees and repairs, as global routing leaves it
$(FLOW_DIR)/route_global.png: $(FLOW_DIR)/10_route_global.def flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_GRID=0 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  2>&1 | tee $(FLOW_DIR)/route_global_picture.log

# Checks
floorplan-check: $(FLOW_DIR)/placed.def $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/spares_placed.txt
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --chains $(FLOW_DIR)/scan_chains.txt \
	  --spares $(FLOW_DIR)/spares.tsv

# The final layout's floorplan check, which make checks runs
# Utilization is judged on the placed design, before fill. The keep-out rule holds
# every cell, row and routed wire of the final layout, supply wires included, out of
# the process monitor's square.
FLOORPLAN_FINAL_RULES := die,keepout,pads,macros,layers,scan_chains,scan_cover,scan_nets,scan_enable,scan_offsets,spares

# Spare cells of the placed and the final layout
# The reports list every spare where the spare stage put it, or how a later stage
# changed it; the floorplan check judges them.
$(FLOW_DIR)/spares_%.txt: $(FLOW_DIR)/%.def $(FLOW_DIR)/spares.tsv scripts/spare_islands.py
	python3 scripts/spare_islands.py report --def $< --placed $(FLOW_DIR)/spares.tsv --out $@

floorplan-cases:
	python3 scripts/check_floorplan.py --cases tests/cases/floorplan

# Chain heads and tails of the stitch into the sign-off configuration's offset table
chain-end-offsets: $(FLOW_DIR)/scan_chains.txt
	python3 scripts/chain_end_offsets.py --chains $< --signoff signoff/$(TOP).toml

# Netlist of the placed design, for the equivalence check of every landing
$(FLOW_DIR)/placed.v: $(FLOW_DIR)/7_spares.odb
	SIM_DB=$< SIM_OUT=$@ $(call layout-stage,tools/sim/write_netlist.tcl,$(FLOW_DIR)/placed_netlist.log)

# Small picture of the final layout, committed for the README
.PHONY: picture
picture: $(FLOW_DIR)/final.def flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=600 PICTURE_GRID=0 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/readme_picture.log
