r11: setup at the slow corner, the flow's timing against sign-off's
====================================================================

r08 missed setup by 16 ps in func and bist at the slow corner, on one endpoint,
where the flow's own timing after routing read +0.378 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.015614 ns (at least 0), u_core.u_vt_pointer_gen.column[2]$_DFFE_PN0P_/Q
     to u_core.u_vt_pointer_gen.slot_pending_addr[1]$_DFFE_PN0P_/D; 1 of 9083 endpoints miss

The path. Sign-off's report of it has 24 cells and 9.28 ns from clock to data
at the slow corner. Two of them take 3.71 ns: a ``nand4_1`` drives 123 fF
(445 um east) with a 2.2 ns transition, and the ``nor3_1`` at the far end drives
61 fF back (244 um). The logic depth alone leaves some 3.5 ns of slack, so the
cause is the two weak drivers on long wires, not the RTL, and the RTL stays as
it is.

The gap. ``flow/measure_endpoints.tcl`` writes the flow's slack at every
endpoint of one layout, and ``scripts/slack_gap.py`` sets it against
sign-off's over sign-off's 200 worst setup endpoints (``make slack-gap``). On
the r08 database:

.. list-table::
   :header-rows: 1

   * - the flow's timing
     - mean
     - 95th percentile
     - largest
   * - extracted, one model for both corners (r08's final timing)
     - -0.015 ns
     - +0.024 ns
     - +0.394 ns
   * - extracted, capacitance x1.12 at slow, as sign-off's
     - -0.110 ns
     - +0.002 ns
     - +0.009 ns
   * - global routes, the platform's wire values (r08's repair)
     - -0.013 ns
     - +0.046 ns
     - +1.909 ns
   * - global routes, estimated from the extraction rules
     - -0.066 ns
     - +0.013 ns
     - +0.155 ns

Each largest gap is this path. Sign-off extracts with the kit's rules and
scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one; the
flow used one model for both corners. Before routing the flow estimated wires
with the platform's per-layer values, which gave the 445 um net 0.055 pF where
extraction gives 0.107 pF, so the repair saw +1.89 ns there and left it. In hold
at the fast corner the scaled extraction reads at most 12 ps kinder than
sign-off over its 200 worst endpoints.

Fix. Every stage estimates wires from the extraction rules. Repair from the
tree to global routing aims at 0.2 ns, above the 0.155 ns that remains. The
final stage and a new stage on the routed design time every mode and corner on
extracted wires scaled as sign-off's. That stage (``flow/eco.tcl``) repairs
setup below 0.03 ns and hold below 0.06 ns with incremental global and
detailed routing of the nets that it touched; it found nothing to repair on
the r10 layout. The derivation stands beside the settings and in the Design
plan, section Timing budgets.

Failed attempts and what they taught:

* The first trial of the routed-design stage ran both repairs unconditionally.
  Its extracted timing read hold +0.09 ns at worst, yet the hold repair found
  419 endpoints under its margin and added 2,234 buffers. Each repair now runs
  only below its margin.
* In the same trial the receive bus registers met capture setup by 0.05 ns
  where they had had 10 ns: hold repair on global routes had strung 120 buffers
  between ``rx_data`` and ``in_word`` "for coupling and variation", though
  every mode met hold there by over 1.9 ns. r08 kept hold repair off the pads'
  own nets, and it padded the next net. It is now kept off every net from an
  input pad through buffers and inverters to the first other cell.

Result (sign-off on the r10 layout, run in the working build folder):

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - setup, func and bist, slow
     - -0.016 ns
     - +0.909 ns (store bank 1 read data)
   * - setup, shift, slow
     - +3.578 ns
     - +3.203 ns
   * - setup, capture, slow
     - +9.615 ns
     - +9.242 ns
   * - the r08 path, column[2] to slot_pending_addr[1]
     - -0.016 ns
     - +2.037 ns (worst path to that endpoint)
   * - hold, fast, every mode
     - +0.039 ns
     - +0.083 ns
   * - hold, slow
     - +0.164 ns
     - +0.218 ns
   * - flow's final timing less sign-off, worst 200 setup endpoints
     - up to +0.394 ns
     - -0.010 ns at most (the flow is the stricter)
