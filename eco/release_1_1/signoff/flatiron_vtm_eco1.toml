include = "signoff/flatiron_vtm_eco1.limits.toml"
design = "build/eco1/design.json"
# the whole run on the flat 2.7 mm die outlasts the default time-outs
patience = 3

[files]
synth = "build/eco1/synth/flatiron_vtm.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# the extra rules take over an hour on a die of this size; as at a release
[decks]
extra_rules = false

# the layout of release 1.0 stands but for the new cones and the gates that they
# replace; the grid above Metal5 stays as it is
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["_45237_", "_45244_", "_45253_", "_45257_", "_45260_", "_45263_", "_45266_",
          "_45269_", "_45236_", "_45243_", "_45249_", "_45252_", "_45255_", "_45256_",
          "_45258_", "_45259_", "_45261_", "_45262_", "_45265_", "_45264_", "_45267_",
          "_45268_", "_45232_", "_45242_", "_45248_", "_45246_", "load_slew3676", "_45251_",
          "_45250_", "_45227_", "_45231_", "_45241_", "_45240_", "_45247_", "_45221_",
          "_45229_", "_45226_", "_45239_", "_45220_", "_45228_", "_45225_", "_45222_",
          "_45217_", "_45224_"]
reason = "the patch sweeps these gates of the 1.0 fan-in cone of u_core.u_vt_pointer_gen.slot_fixed_byte, which drive nothing once the eight flip-flops read the new cones"

# the 279 gates of the copied cones and 127 repair buffers on the 1.5 mm from the
# pointer interpreter's state flops to the generator, and 10% more
[[goal]]
figure = "cells_added"
max = 450

# the 44 gates of the old cones, listed under frozen.except, and 10% more
[[goal]]
figure = "cells_removed"
max = 50

# every start cell stays locked in place
[[goal]]
figure = "cells_moved"
max = 0

# 521 nets whose pins changed and 232 beside them that the router moved, and 10% more
[[goal]]
figure = "nets_rerouted"
max = 830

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

# the kit's pad cells, which the layout reads from their own LEF
[[macro]]
name = "sg13g2_io"

# the platform's bond pad has a LEF and a layout only: own views with its one pin
[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70_slow.lib", typical = "views/bondpad_70x70_typ.lib", fast = "views/bondpad_70x70_fast.lib" }
model = ["views/bondpad_70x70.v"]

# scan shift clocks the groups apart on purpose
[[timing.offset]]
name = ["u_core.gen_lane*.u_ds1_out.ds1_clk*", "u_core.gen_lane*.u_ds1_out.ds1_data*",
        "u_core.u_tx_bus_if.bus_word[8]*", "u_core.u_tx_bus_if.bus_word[9]*",
        "u_core.u_mbist_ctrl.bist_mode*", "u_core.u_mbist_ctrl.status_busy*"]
reason = "in scan shift the stagger clocks group g g delay steps (about 6.5 ns at the slow corner) after clk, so that the chains hop only to earlier groups; the registers at output pins in shift (DS1 and status outputs, and the transmit bus registers on group 3) sit in all four groups, and slack holds each of them to the tester's 36 ns strobe time. In normal operation, BIST and capture every group takes clk straight through its multiplexer."

# chain heads behind rx_data[k] and tails ahead of tx_data[k], from scan_chains.txt
# of the current stitch, but for those that the table above names already; the
# floorplan check fails when this list and the stitch disagree
[[timing.offset]]
name = ["u_core.gen_lane[0].u_desync_lane.integrator_e2[11]*", "u_core.u_config_regs.gain_ki[2]*",
        "u_core.gen_lane[1].u_desync_lane.u_bist_integ.addr[2]*", "u_core.gen_lane[0].u_desync_lane.u_bist_integ.read_data[28]*",
        "u_core.u_vt_pointer_interp.just[18][0]*", "u_core.gen_lane[1].u_desync_lane.u_bist_integ.addr[3]*",
        "u_core.u_vt_pointer_interp.candidate[27][3]*", "u_core.gen_lane[2].u_desync_lane.integrator_e2[26]*",
        "u_core.u_vt_pointer_gen.holdoff[23][1]*", "u_core.gen_lane[2].u_desync_lane.phase_e5[25]*",
        "u_core.u_elastic_store.tag_data[0][4]*", "u_core.u_vt_pointer_gen.v2_byte[22][3]*",
        "u_core.u_elastic_store.tag_read[0][4]*"]
reason = "the chain heads and tails shift in from the tester's inputs at 30 ns and out to its strobe at 36 ns of the 40 ns shift cycle, while their groups are clocked up to three stagger steps after clk; slack holds each of them to those tester times."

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
scheme = "reset"
from = ["u_core.u_test_ctrl.u_sync_rst_core.q", "u_core.u_test_ctrl.u_sync_rst_rx.q", "u_core.u_test_ctrl.u_sync_rst_tx.q"]
reason = "each domain's released reset, passed to the other side of its FIFO through a two-stage synchronizer (the FIFO ready chains)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_bus_if.wr_gray", "u_core.u_rx_bus_if.rd_gray", "u_core.u_tx_bus_if.wr_gray", "u_core.u_tx_bus_if.rd_gray"]
reason = "Gray-coded pointers of the receive and transmit FIFOs, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_bus_if.fifo_word"]
to = ["u_core.u_rx_bus_if.rx_byte", "u_core.u_rx_bus_if.rx_byte_mark", "u_core.u_rx_bus_if.rx_byte_spe"]
reason = "receive FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx_bus_if.fifo_word"]
to = ["u_core.u_tx_bus_if.bus_word"]
reason = "transmit FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "BIST request pin, synchronized in the BIST controller"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan; in scan test mode the transmit pins carry the chains' tails, which the RTL holds at 0"

# the straps from the core ring to the pad ring's rails, where the supply enters the
# core: two on the west side and one on the east for each net, on TopMetal2
[power]
workload = "test=workload"
# one feed point on each strap from a core supply pad to the core ring, where the strap
# crosses the pad row; the layout check supply_feed holds this list to the layout
sources.VDD = [["TopMetal2", 300.0, 688.0], ["TopMetal2", 300.0, 1809.0], ["TopMetal2", 2410.0, 1335.0],
               ["TopMetal2", 1287.0, 2410.0], ["TopMetal2", 1373.0, 300.0]]
sources.VSS = [["TopMetal2", 310.0, 714.7], ["TopMetal2", 310.0, 784.0], ["TopMetal2", 310.0, 1835.7],
               ["TopMetal2", 310.0, 1906.0], ["TopMetal2", 2400.0, 1361.7], ["TopMetal2", 2400.0, 1428.0],
               ["TopMetal1", 1287.0, 2400.0], ["TopMetal1", 1373.0, 310.0]]

# per-VT flags that synthesis re-encodes
[[retimed]]
registers = ["u_core.u_vt_pointer_gen.ndf_pending", "u_core.u_vt_pointer_gen.pending_valid", "u_core.u_vt_pointer_gen.waiting",
             "u_core.u_vt_pointer_gen.slot_ndf", "u_core.u_vt_pointer_gen.slot_pending_valid", "u_core.u_vt_pointer_gen.slot_waiting",
             "u_core.u_vt_pointer_interp.armed", "u_core.u_vt_pointer_interp.sel_armed"]
reason = "synthesis re-encodes these per-VT flags (waiting resets to 1 and is kept inverted on a reset-to-0 flop), which the register-by-register comparison cannot follow; the equivalence check proves the synthesized and the placed netlists equal to the RTL"

# bad inputs of the bench's report checks, each planted in the patched copy's RTL
[[fault]]
patch = "eco/faults/report_norm_zero.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "eco/faults/report_stale.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "eco/faults/report_position.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "eco/faults/report_tx_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "eco/faults/frame_late.patch"
fails = "bench:run/test=report_phase"
