include = "signoff/flatiron_vtm.limits.toml"
design = "design.json"
# the whole run on the flat 2.7 mm die outlasts the default time-outs
patience = 3

[files]
synth = "build/synth/flatiron_vtm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the extra rules take over an hour on a die of this size; as at a release
[decks]
extra_rules = false

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's pad cells and bond pads, which the layout reads from their own LEFs
[[macro]]
name = "sg13g2_io"

[[macro]]
name = "bondpad_70x70"

# board load of 10 pF on every output pad
[[timing.macro_pin]]
name = ["u_pad_tx_data_*/pad", "u_pad_tx_spe/pad", "u_pad_tx_c1j1v1/pad", "u_pad_ds1_data_*/pad", "u_pad_ds1_clk_*/pad"]
reason = "the 10 pF board load is above the pad's Liberty max_capacitance of 2.6 pF at the slow corner but inside its characterized tables"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset pin, asserted asynchronously and released through one synchronizer per clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "BIST request pin, synchronized in the BIST controller"

[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"
