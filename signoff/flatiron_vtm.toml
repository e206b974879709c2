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

# the kit's pad cells, which the layout reads from their own LEF. Their Liberty is
# each corner's extra_lib above, at the core supply of 1.2 V. The kit's folder also
# holds views for a core supply of 1.5 V, which would define the pads a second time:
# an empty lib here takes none from the folder.
[[macro]]
name = "sg13g2_io"
lib = {}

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
reason = "in scan shift the stagger clocks group g g delay steps (about 7.6 ns at the slow corner) after clk, so that the chains hop only to earlier groups; the registers at output pins in shift (DS1 and status outputs, and the transmit bus registers on group 3) sit in all four groups, and slack holds each of them to the tester's 36 ns strobe time. In normal operation, BIST and capture every group takes clk straight through its multiplexer."

# chain heads behind rx_data[k] and tails ahead of tx_data[k], but for those that the
# table above names already
# The table between the two marker lines is generated from the stitch's
# scan_chains.txt by scripts/chain_end_offsets.py (make chain-end-offsets) and is not
# edited by hand. The floorplan check fails when it and the stitch disagree.
# begin generated chain-end offsets
[[timing.offset]]
name = ["u_core.gen_lane[0].u_desync_lane.g_channel[5].u_channel.bit_queue[8]*", "u_core.gen_lane[0].u_desync_lane.g_channel[5].u_channel.c1_zeros[0]*",
        "u_core.gen_lane[0].u_desync_lane.u_bist_integ.fail*", "u_core.gen_lane[1].u_desync_lane.g_channel[6].u_channel.position[2]*",
        "u_core.gen_lane[1].u_desync_lane.g_channel[6].u_channel.rd_addr[7]*", "u_core.gen_lane[2].u_desync_lane.phase_e4[21]*",
        "u_core.gen_lane[2].u_desync_lane.phase_write[22]*", "u_core.gen_lane[2].u_desync_lane.u_bist_integ.check_valid*",
        "u_core.gen_lane[2].u_desync_lane.u_bist_integ.fail*", "u_core.u_elastic_store.gen_bank[0].u_bank.u_mbist.element[1]*",
        "u_core.u_elastic_store.gen_bank[0].u_bank.u_mbist.second_op*", "u_core.u_vt_pointer_gen.pending_valid[10]*",
        "u_core.u_vt_pointer_gen.waiting[10]*", "u_core.u_vt_pointer_interp.candidate[9][1]*",
        "u_core.u_vt_pointer_interp.pointer[9][1]*"]
reason = "the chain heads and tails shift in from the tester's inputs at 30 ns and out to its strobe at 36 ns of the 40 ns shift cycle, while their groups are clocked up to three stagger steps after clk; slack holds each of them to those tester times."
# end generated chain-end offsets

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

# bad inputs of the bench's VT state report checks, each planted in the RTL
[[fault]]
patch = "tests/faults/report_norm_zero.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/report_stale.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/report_position.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/report_tx_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/frame_late.patch"
fails = "bench:run/test=report_phase"

# release 1.3's faults of the receive byte loss and the reset after a BIST cut short, put back in the RTL
[[fault]]
patch = "tests/faults/steady_no_rebase.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/bist_reset_idle.patch"
fails = "bench:run/test=bist"

# bad input of the clock-gate check, planted in the RTL
[[fault]]
patch = "tests/faults/gate_follow.patch"
command = "make gating-check"
says = "gating: vt_pointer_gen: FAIL: registers differ from release 1.1"
