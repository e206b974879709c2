r08: third pass, with the reset bypass as a kit multiplexer
===========================================================

r06 left the reset scheme open in the crossing check. A trace of the final
netlist from the reset pin of a lane register led through eleven buffers to an
``a21o`` whose inputs were the core reset synchronizer's output, the raw
``rst_n`` and a multiplexer selected by ``test_mode``. Synthesis had built the
bypass ``test_mode ? rst_n : release`` with a consensus term, so the raw pin
stayed wired to all 7,964 reset pins in normal operation even with
``test_mode`` held at 0. Each bypass is now a kit multiplexer, which synthesis
keeps, and the crossing check passes. The 116 re-encoded per-VT flags of r06
are listed as retimed, and the rtl check passes.

The whole flow was rebuilt from synthesis and sign-off ran with ``--record``,
which wrote ``runs/signoff.csv``. The verdict was FAIL, for two reasons that
stand in ``signoff/pending`` now: one setup path, and the pending rows of r06
under which nothing failed any more (crossings, rtl, record), since removed.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold fast
   * - func
     - -0.016
     - +4.054
     - +6.243
     - +0.164
     - +0.039
   * - bist
     - -0.016
     - +4.054
     - +6.210
     - +0.164
     - +0.039
   * - shift
     - +3.578
     - +10.029
     - +9.973
     - +0.164
     - +0.039
   * - capture
     - +9.615
     - +9.729
     - +9.783
     - +0.164
     - +0.039

Slack in ns from sign-off's extraction. The one failing endpoint is
``u_vt_pointer_gen`` ``column[2]`` to ``slot_pending_addr[1]``, missed by
16 ps, where the flow's own estimate after global routing had +0.05 ns. It is
left for an ECO on the routed database.

Other figures of this run: power 118.3 mW (macros 49.1 mW, clock 21.6 mW), drop
1.24% (14.9 mV) against 1.6%, utilization 57.4%, cell area 924,401 um2, 3.17 m
of wire, clock slew 34 ps. LVS, grid, routing, antenna, electrical, gatesim,
coverage and power pass. DRC fails only the Metal2 to Metal5 density rules in
the same windows as r06. Mutants: 22 of 30.

The project's own checks (``make checks``) on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - insertion from the clk pad, func slow
     - 2.380 ns late (2.233 midpoint)
     - 3.5 ns
     - pass
   * - skew, func slow
     - 0.186 ns
     - 0.6 ns
     - pass
   * - skew within shift groups, slow
     - 0.875 ns (group 0), 0.611 ns (group 3)
     - 0.6 ns
     - fail
   * - shift edge separation
     - 2.186 ns, fast, groups 2 to 3
     - 2.0 ns
     - pass
   * - DS1 pair skew
     - 1.188 ns, slow, channel 24
     - 2 ns
     - pass
   * - hold buffers
     - 3.41% of cell area
     - under 8%
     - pass
   * - IR at 1.25 times, func / shift
     - VDD 1.78%, VSS 1.56% / VDD 0.47%, VSS 0.44%
     - 2%
     - pass
   * - utilization of the placed design
     - 55.3%
     - 54% +- 3
     - pass

The shift-group skew comes from the receive and transmit bus registers, which
take the group clock through the bus clock multiplexers and their own small
trees. The tree build balances those trees for normal operation only. The
grid is still fed only from the west and east supply pads.
