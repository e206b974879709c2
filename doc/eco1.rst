ECO 1: the VT state report
==========================

Release 1.1 adds the VT state report of the Interface (section VT state report)
to release 1.0 as a functional ECO on its routed database. Release 1.0's RTL,
model, bench, constraints and flow scripts are unchanged, and ``make`` still
builds 1.0's database byte for byte. The layout of 1.1 is 1.0's final layout
with 406 cells added and 44 removed, and no start cell moved.

The change
----------

The pointer interpreter keeps a 2-bit state for each VT. The generator decodes
rows 5 to 7 (counted from 0) of the transport overhead, sends the interpreter
the byte's index (0 to 6), and the interpreter returns the four VTs of that byte
with each state coded as the state plus one. The generator takes that byte into
``slot_fixed_byte``, the register that already holds E1, F1 and the other fixed
overhead bytes when a byte slot is loaded. The selection stands in the
interpreter, which lies west of the store banks, so that only the index and the
byte run to the generator east of them (review row T9).

No register is added or removed. Only the fan-in of the eight flip-flops
``u_core.u_vt_pointer_gen.slot_fixed_byte[7:0]`` changes, and these are the
registers that ``eco/eco1_registers.txt`` names.

The patch
---------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/rtl.patch``
     - ``vt_pointer_interp.sv``, ``vt_pointer_gen.sv`` and ``vtm_core.sv``: the index, the selection and the report bytes
   * - ``eco/model.patch``
     - the report in the reference model's transmit frame, and its tests in ``tests/model``
   * - ``eco/bench.patch``
     - the report check in the transmit monitor, write edges in the receive model, run ``report_phase``, and the review's cases in runs ``bist`` and ``resets``
   * - ``eco/faults/*.patch``
     - five deliberate faults of the patched RTL, one for each new check
   * - ``eco/eco1.mk``
     - the copy, its synthesis, the ECO stage, the equivalence checks and the release checks on the ECO layout

``make eco1-copy`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases``,
``tests/model`` and ``design.json`` into ``build/eco1/`` and applies the
patches there in the order rtl, model, bench. ``scripts/eco_design.py`` points
the copy's ``design.json`` at the copied files. ``make eco1-synth`` synthesizes
the copy with 1.0's script, constraints and settings.

The ECO stage
-------------

``flow/eco1.tcl`` runs on 1.0's ``final.odb`` with every mode and corner loaded:

#. ``scripts/eco_cone.py`` reads the new netlist and writes the edits. It first
   holds every register of the new synthesis to 1.0's by instance, pin and
   polarity, since the layout keeps its scan chains, and stops if one differs.
   It then walks back from each changed register's D input to register outputs,
   ports and macro pins: 279 gates behind 104 register outputs. The new cells
   and nets are named ``eco1_*``.
#. The stage takes the fill out, makes the cells, moves the eight D inputs to
   the new cones and sweeps the old gates that then drive nothing (44 cells:
   gates and their antenna diodes).
#. Each new cell is put at the weighted mean of the cells it connects to,
   repeated over twenty sweeps, and legalized with every start cell locked.
   41 cells found no free site near their ideal place and moved up to 240 um.
#. The wires of every net whose pins changed (394 nets) are taken off and
   routed again incrementally, then checked for rule and antenna violations.
#. The patched layout missed setup by 5.70 ns into ``slot_fixed_byte[5]``, and
   11 new pins broke a slew or fanout limit. A repair with every start cell held
   and locked added 127 buffers (10 for the limits, 117 for timing), named them
   ``eco1_*``, legalized them alone and routed the 225 nets that they touched.
#. 1.0's final stage lays the fill again and writes the views, and 1.0's rules
   stream the GDS: seal ring, merge, the kit's metal fill and the own Activ and
   GatPoly fill.

Floorplan, placement, clock tree and routing of the whole are not run again. The
scan chains are 1.0's, and ``scan_chains.txt`` and the chain-end timing offsets
carry over unchanged. ``make eco1-cases`` shows the cone copy stopping on a
register record with one polarity turned and on a register that the new
synthesis lacks.

Where the new cells went
------------------------

.. image:: eco1_region.png
   :width: 600
   :alt: the cells and nets of ECO 1 between the store banks

The picture (``make eco1-picture``, from the ECO layout of run r20) shows the
new cells and their nets, with the other cells' wires left out. The selection
gates sit beside the state flip-flops west of the store banks, the report byte
logic beside the generator to the east, and the repair's buffers along the
channel between the two banks. 23 of the 510 nets on new cells cross the
channel's midline, not the 11 of the review's plan, because the placement
spreads a cone's gates between its sources and its registers.

Frozen figures and the ECO's targets
------------------------------------

The sign-off configuration ``signoff/flatiron_vtm_eco1.toml`` keeps ports, pins,
pin order, outline, placement and clock tree from 1.0's final DEF, and the
TopVia1, TopMetal1, TopVia2 and TopMetal2 shapes of the grid. Its ``except``
lists the 44 swept cells and the fill. The goals follow from what the patch
needs, with about 10% margin:

.. list-table::
   :header-rows: 1

   * - figure
     - needed
     - goal
     - r20
   * - cells_added
     - 279 cone gates and the repair's buffers, 127 in the first run
     - 450
     - 406
   * - cells_removed
     - the dead old gates and their diodes
     - 50
     - 44
   * - cells_moved
     - none: every start cell is locked
     - 0
     - 0
   * - nets_rerouted
     - the 394 nets whose pins changed, the 225 of the repair, and the neighbours that the router moves
     - 830
     - 753

``cells_resized`` is 0. The frozen check passes with those exceptions.

Slack on the touched paths
--------------------------

Worst over every mode and corner, from the stage's own extracted timing (run
r20). The whole design's figures are the sign-off's.

.. list-table::
   :header-rows: 1

   * - paths
     - 1.0
     - 1.1
   * - setup into ``slot_fixed_byte``
     - +6.47 ns
     - +2.55 ns
   * - hold into ``slot_fixed_byte``
     - +0.17 ns
     - +0.54 ns
   * - setup through the cones' sources
     - +1.34 ns
     - +1.08 ns
   * - hold through the cones' sources
     - +0.15 ns
     - +0.16 ns
   * - setup, whole design (sign-off)
     - +0.909 ns
     - +0.904 ns
   * - hold, whole design (sign-off)
     - +0.083 ns
     - +0.083 ns

Checks
------

``make signoff`` signs off both configurations and runs ``make checks`` and the
four netlist simulations on both layouts (``make eco1-checks`` and ``make
eco1-netlist-sims`` for the ECO's alone). ``make eco1-equiv`` proves the patched
synthesis equal to the patched RTL and the ECO layout's netlist equal to that
synthesis. ``make views`` writes release 1.1's hand-off views from the ECO
layout, and ``make views-1.0`` writes 1.0's. ``make eco1-extra-rules`` runs the
kit's extra DRC rules on the 1.1 GDS. CI runs the ECO configuration's lock,
design, bench, coverage and mutants beside 1.0's, the patched model's tests, the
equivalence of the patched synthesis and the cone copy's bad inputs. The run
records give the results.

Known weaknesses
----------------

* The frozen table names the 44 swept gates of this synthesis. A new RTL patch
  can sweep others, and the list must then be copied again from
  ``build/eco1/flow/eco1_removed.txt``.
* The equivalence of the ECO layout was not seen to fail on a bad input: checked
  against 1.0's netlist, the checker stopped undecided after 2,264 s, which is
  not a pass but not a shown failure either.
* The report check's history keeps eight states a VT. A window that reaches
  past them is not checked, and how often that happens was not counted.
* No run changes a VT's state while ``tx_clk`` is stopped (review row T5).
