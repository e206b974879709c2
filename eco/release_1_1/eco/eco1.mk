# ECO 1 on the routed 1.0 layout

ECO1_DIR := build/eco1
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_REGISTERS := eco/eco1_registers.txt

.PHONY: eco1-copy eco1-synth eco1-layout eco1-equiv eco1-equiv-synth eco1-equiv-layout

eco1-copy: $(ECO1_DIR)/copy.done
eco1-synth: $(ECO1_NETLIST)
eco1-layout: $(ECO1_FLOW)/final.gds $(ECO1_FLOW)/scan_chains.txt $(ECO1_FLOW)/placed.def
eco1-equiv: eco1-equiv-synth eco1-equiv-layout

# Patched copy
# The patches go on in a fixed order, the RTL's first, and any other patch after
# them by name. The copy is made anew each time, so that no earlier patch stays in.
# The model's tests come along, since the model's patch changes them too.
ECO1_PATCH_ORDER := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_PATCHES := $(wildcard $(ECO1_PATCH_ORDER)) $(filter-out $(ECO1_PATCH_ORDER),$(sort $(wildcard eco/*.patch)))
ECO1_SOURCES := design.json $(shell find rtl tb model tests/cases tests/model -type f -not -name '*.pyc' -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*')

$(ECO1_DIR)/copy.done: $(ECO1_SOURCES) $(ECO1_PATCHES) scripts/eco_design.py
	@echo "eco1 copy: $(words $(ECO1_PATCHES)) patches on rtl, tb, model, tests/cases and tests/model"
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/tests $(ECO1_DIR)/design.json $@
	mkdir -p $(ECO1_DIR)/tests
	cp -r rtl tb model design.json $(ECO1_DIR)/
	cp -r tests/cases tests/model $(ECO1_DIR)/tests/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1 copy: applying $$patch"; \
	  patch -p1 -d $(ECO1_DIR) --batch --forward --no-backup-if-mismatch < $$patch; \
	done
	python3 scripts/eco_design.py $(ECO1_DIR)/design.json $(ECO1_DIR)
	touch $@

# Note the patched RTL by its content
# The stamp keeps its date while the RTL reads the same, so that a new bench or
# model patch leaves the synthesis and the layout as they are.
$(ECO1_DIR)/rtl.sha256: $(ECO1_DIR)/copy.done
	cd $(ECO1_DIR) && sha256sum rtl/*.sv > rtl.sha256.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the copy
# The same script, constraints and settings as the release, on the patched sources
# A second make that takes this synthesis as its own holds the netlist as given.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_NETLIST): private SYNTH_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_NETLIST): private RTL_FILES = $(sort $(wildcard $(ECO1_DIR)/rtl/*.sv))
$(ECO1_NETLIST): $(ECO1_DIR)/rtl.sha256 $(FUNC_SDC) tools/synth.tcl
	$(run-synthesis)
endif

# The layout's rules stand only in the outer make. The inner one, which has the ECO
# folder as its flow folder, takes the release's rules alone.
ifneq ($(FLOW_DIR),$(ECO1_FLOW))

# Layout edits
# The cones are copied from the new netlist. The registers of both syntheses must
# agree, since the layout keeps its scan chains.
ECO1_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

$(ECO1_FLOW)/eco1_edits.tcl: $(ECO1_NETLIST) $(SYNTH_NETLIST) $(ECO1_REGISTERS) scripts/eco_cone.py
	@mkdir -p $(ECO1_FLOW)
	python3 scripts/eco_cone.py --netlist $(ECO1_NETLIST) --registers $(ECO1_REGISTERS) \
	  --record $(ECO1_SYNTH_DIR)/registers.tsv --start-record $(SYNTH_DIR)/registers.tsv \
	  $(addprefix --liberty ,$(ECO1_LIBERTY)) --prefix eco1 --out $@ 2>&1 | tee $(ECO1_FLOW)/eco1_cone.log

$(ECO1_FLOW)/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt $(ECO1_FLOW)/eco1_edits.tcl
	cp $< $@

# The ECO places no cell anew, so its placed design is the release's
$(ECO1_FLOW)/placed.def: $(FLOW_DIR)/placed.def $(ECO1_FLOW)/eco1_edits.tcl
	cp $< $@

# ECO stage
# It starts from the signed-off database and ends with the routed one before fill,
# under the release's name for it.
ECO1_STAGE := $(addprefix $(ECO1_FLOW)/,eco1_edit.odb eco1_place.odb eco1_route.odb 12_eco.odb eco1.rpt)

$(ECO1_STAGE) &: $(FLOW_DIR)/final.odb $(ECO1_FLOW)/eco1_edits.tcl flow/eco1.tcl $(FLOW_SCENES)
	FLOW_RESULTS=$(ECO1_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_EDITS=$(ECO1_FLOW)/eco1_edits.tcl \
	  $(call layout-stage,flow/eco1.tcl,$(ECO1_FLOW)/eco1.log)

# Fill, final views and GDS
# The release's rules make them, in a second make with the ECO folder as the flow's
# folder and the inputs of each step held as given, so that none of the release's
# stages runs there.
ECO1_FINAL := $(addprefix $(ECO1_FLOW)/,final.odb final.def final.v final.nofill)
ECO1_GDS_PARTS := $(addprefix $(ECO1_FLOW)/,sealring.gds merged.gds metal_fill.gds final.gds)

$(ECO1_FINAL) &: $(ECO1_FLOW)/12_eco.odb flow/final.tcl $(FLOW_SCENES)
	rm -f $(ECO1_FINAL)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) -o $(ECO1_FLOW)/12_eco.odb $(ECO1_FLOW)/final.def

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.nofill flow/gds.py flow/fill.py
	rm -f $(ECO1_GDS_PARTS)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) -o $(ECO1_FLOW)/final.def -o $(ECO1_FLOW)/final.nofill $@
endif

# Equivalence
# The patched synthesis with the patched RTL, and the ECO layout's netlist with the
# reference of that synthesis
eco1-equiv-synth: private SYNTH_DIR = $(ECO1_SYNTH_DIR)
eco1-equiv-synth: private SYNTH_NETLIST = $(ECO1_NETLIST)
eco1-equiv-synth: private NETLIST = $(ECO1_NETLIST)
eco1-equiv-synth: private EQUIV_DIR = $(ECO1_DIR)/equiv/synth
eco1-equiv-synth: $(ECO1_NETLIST)
	$(run-equivalence)

eco1-equiv-layout: private SYNTH_DIR = $(ECO1_SYNTH_DIR)
eco1-equiv-layout: private SYNTH_NETLIST = $(ECO1_NETLIST)
eco1-equiv-layout: private NETLIST = $(ECO1_FLOW)/final.v
eco1-equiv-layout: private EQUIV_DIR = $(ECO1_DIR)/equiv/layout
eco1-equiv-layout: $(ECO1_FLOW)/final.v $(ECO1_NETLIST)
	$(run-equivalence)

# Release checks on the ECO layout
# A second make takes the ECO's folders as the flow's, its synthesis as the
# reference and the patched bench for the workload, with the ECO's results held as
# given, so that none of the release's stages runs there.
ECO1_HELD := $(addprefix $(ECO1_FLOW)/,final.odb final.def final.v final.nofill final.gds 12_eco.odb \
  placed.def scan_chains.txt) $(ECO1_NETLIST)
ECO1_BENCH := $(addprefix $(ECO1_DIR)/tb/,bench_pkg.sv rx_source.sv tx_monitor.sv ds1_monitor.sv flatiron_vtm_tb.sv)
ECO1_AS_FLOW := FLOW_DIR=$(ECO1_FLOW) SYNTH_DIR=$(ECO1_SYNTH_DIR) CHECKS_DIR=$(ECO1_DIR)/checks \
  SIM_DIR=$(ECO1_DIR)/sim WORKLOAD_BENCH="$(ECO1_BENCH)" $(addprefix -o ,$(ECO1_HELD))

# Kit's extra DRC rules on the ECO's GDS
# They take over an hour on this die, so they run on demand, in a copy of the
# configuration with the rules on and its own output folder.
.PHONY: eco1-extra-rules
eco1-extra-rules: eco1-layout
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1i name = "$(TOP)_eco1"' \
	  signoff/$(TOP)_eco1.toml > $(ECO1_DIR)/extra_rules.toml
	signoff run $(ECO1_DIR)/extra_rules.toml --only drc --out build/signoff/eco1_extra_rules

.PHONY: eco1-checks eco1-netlist-sims
eco1-checks: eco1-layout
	$(MAKE) --no-print-directory $(ECO1_AS_FLOW) checks

eco1-netlist-sims: eco1-layout
	$(MAKE) --no-print-directory $(ECO1_AS_FLOW) netlist-sims

# Bad inputs of the cone copy
# It must stop on a register record that differs from the layout's (one polarity
# turned) and on a changed register that the new synthesis lacks.
.PHONY: eco1-cases
ECO1_CASES := $(ECO1_DIR)/cases
eco1-cases: $(ECO1_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(ECO1_CASES)
	awk -F'\t' -v OFS='\t' '!/^#/ && !done && $$5 == "same" { $$5 = "inverted"; done = 1 } { print }' \
	  $(ECO1_SYNTH_DIR)/registers.tsv > $(ECO1_CASES)/registers_turned.tsv
	printf 'u_core.u_vt_pointer_gen.no_such_register\n' > $(ECO1_CASES)/registers_unknown.txt
	@for case in turned unknown; do \
	  record=$(ECO1_SYNTH_DIR)/registers.tsv; registers=$(ECO1_REGISTERS); \
	  if [ $$case = turned ]; then record=$(ECO1_CASES)/registers_turned.tsv; fi; \
	  if [ $$case = unknown ]; then registers=$(ECO1_CASES)/registers_unknown.txt; fi; \
	  if python3 scripts/eco_cone.py --netlist $(ECO1_NETLIST) --registers $$registers \
	      --record $$record --start-record $(SYNTH_DIR)/registers.tsv \
	      $(addprefix --liberty ,$(ECO1_LIBERTY)) --prefix eco1 --out $(ECO1_CASES)/$$case.tcl \
	      > $(ECO1_CASES)/$$case.log 2>&1; then \
	    echo "bad input: the cone copy passed on $$case"; exit 1; fi; \
	  grep '^FAIL' $(ECO1_CASES)/$$case.log; \
	  echo "bad input: the cone copy failed on $$case as it must"; \
	done

# Picture of the region that the ECO touched, committed in doc/
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/final.def flow/picture_eco.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=doc/eco1_region.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture_eco.tcl 2>&1 | tee $(ECO1_FLOW)/eco1_picture.log

# Drop maps of release 1.1's layout, committed in doc/
.PHONY: eco1-ir-maps
eco1-ir-maps: eco1-layout
	$(MAKE) --no-print-directory $(ECO1_AS_FLOW) ir-maps
