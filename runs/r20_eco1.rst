r20: ECO 1, the VT state report on the routed 1.0 layout
========================================================

Release 1.1's report (Interface, section VT state report) went into the routed
database of release 1.0 as ECO 1, by the stage that the ECO 1 document
describes, in the working build folder of commit a4f7da8's flow.

Release 1.0 first
-----------------

``make`` rebuilt release 1.0 in an empty build folder on a new machine. A clean
clone of 1ec8298, the commit of r19, built the same three files in a build folder
of its own. They are equal byte for byte:

.. code-block:: text

   b0516e223166b30e129822d7702fe07bf54df99b9d0710d28fb541be96b8bed3  build/flow/final.def
   9b497be5a7ff077f7c8f773fde44aa9df4b538ae4feafe4a5ab048963deaa42d  build/flow/final.v
   b3cd3a55fe8f543289c4acbb3a65dfb2ac77173b673ac4eab6cbdc011aad0b19  build/synth/flatiron_vtm.v

The ECO stage
-------------

The cone copy found 279 gates behind the eight ``slot_fixed_byte`` flip-flops
and 104 register outputs, and every register of the new synthesis matched 1.0's
by instance, pin and polarity. The stage swept 44 dead cells, placed the new ones
and routed 394 nets with no rule or antenna violation. Timed on the extracted
wires, the patched layout then missed setup badly:

.. code-block:: text

   max_delay/setup group clk
   u_core.u_vt_pointer_gen.slot_fixed_byte[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.98   17.68   -5.70 (VIOLATED)
   func_slow        setup worst -5.7
   Slew, load and fanout violations on the patch's pins: 11

The state flip-flops stand about 1.5 mm from the generator, across the channel
between the store banks, and the new gates drove that distance with minimum-size
cells. The repair held and locked every start cell, added 127 buffers (10 for the
slew and fanout limits, 117 for setup) and routed the 225 nets that they touched,
again with no violation. The stage's report:

.. code-block:: text

   cells added        406, cone copies and repair buffers
   cells removed      44, dead gates and their diodes
   start cells moved  0
   worst setup slack into the changed registers      6.47 ns before,    2.55 ns after
   worst hold  slack into the changed registers      0.17 ns before,    0.54 ns after
   worst setup slack through the cones' sources      1.34 ns before,    1.08 ns after
   worst hold  slack through the cones' sources      0.15 ns before,    0.16 ns after

Earlier versions of the stage, while it was written, reported +0.41 ns and then
+0.89 ns of setup at the slow corner after their repairs. Their logs were not
kept, so their causes are not recorded here. One fault of them is noted in the
script: start cells held by dont_touch alone were shifted by a site as the repair
placed its buffers, which is why the repair now also locks them.

Sign-off
--------

``signoff run signoff/flatiron_vtm_eco1.toml`` on this layout passed 30 checks.
It failed only ``record``, since ``runs/signoff.csv`` had no row for
``flatiron_vtm_eco1`` yet. ``faults`` was N/A in that run, and a run with
``--only faults`` then passed 5 of 5: each deliberate fault failed its bench item.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r19)
     - 1.1 (r20)
   * - setup, func and bist slow
     - +0.909 ns
     - +0.904 ns
   * - hold, fast
     - +0.083 ns
     - +0.083 ns
   * - logic cells
     - 35,859
     - 35,912
   * - cell area
     - 917,796 um2
     - 920,988 um2
   * - utilization routed
     - 57.2%
     - 57.3%
   * - IR drop at the plain load
     - 0.61%
     - 0.61%
   * - mutants, control
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - coverage, lines and branches
     - 98.8%, 97.6%
     - 98.8%, 97.6%
   * - cells added, removed, moved, nets rerouted
     -
     - 406, 44, 0, 753

``make eco1-checks`` passed every own check (insertion 2.458 ns, skew 0.370 ns
in shift group 3 and 0.147 ns in func, separation 2.165 ns, DS1 pairs 1.144 ns,
hold buffers 3.84%, chains of 1,010, IR 0.71% and 0.53% at the functional load,
0.21% and 0.17% in shift), ``make eco1-netlist-sims`` passed its four
simulations, ``make views`` passed its 14 checks on the ECO layout, and ``make
eco1-equiv`` proved both netlists. The mutant survivors are those of 1.0: 5, 15,
21 and 31, and 99, 101, 105, 107 and 112 in the control draw.

Not done in this run: the record, the kit's extra DRC rules (run r21) and a
clean checkout (run r22).
