Hand-off views
==============

The finished flatiron-vtm layout is the whole chip, the core inside its ring of
97 pads on a die 2,710 um square, with ``flatiron_vtm`` as its top. It is handed
on as the views below. ``make views`` writes them into ``build/views`` from the
final database and GDS of the layout flow, then checks that each one can be
used. No view is committed. You run it after ``make``, and it takes about a
minute.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - how it is checked
   * - layout
     - ``flatiron_vtm.gds``
     - a copy of ``build/flow/final.gds``, with metal, Activ and GatPoly fill and
       the kit's seal ring
     - KLayout reads it. Its one top cell is ``flatiron_vtm``, its box is the die
       of the abstract, the seal ring and the fill of every filled layer are
       present, and every cell that the supply netlist places has a layout
   * - abstract
     - ``flatiron_vtm.lef``
     - ``write_abstract_lef`` on the final database
     - OpenROAD reads it after the technology LEF without a warning. The macro is
       a block, and its pins are the netlist's ports and the four supplies, each
       with a shape
   * - timing models
     - ``flatiron_vtm_CORNER.lib``
     - ``write_timing_model`` at each corner, in a session of its own, from the
       normal-operation constraints and that corner's parasitics
     - OpenSTA reads each without a warning and links a wrapper that ties every
       port of the netlist to the model. The pins are the netlist's ports, every
       output has a clock arc, and setup and hold checks are present
   * - netlist
     - ``flatiron_vtm.v``
     - ``write_verilog`` without row fill, I/O fillers and pad corners
     - the equivalence checker proves it equal to the RTL, as ``make
       equiv-layout`` does for the flow's netlist
   * - netlist with supply pins
     - ``flatiron_vtm_pg.v``
     - ``write_verilog -include_pwr_gnd``, with every cell
     - every supply pin of the kit's LEF is tied to ``VDD``, ``VSS``, ``IOVDD``
       or ``IOVSS``, no supply takes both power and ground pins, each pin name
       stays on one supply, and the signals are those of the netlist without
       supply pins
   * - parasitics
     - ``flatiron_vtm_CORNER.spef``
     - one extraction with the kit's rules, its capacitance scaled to each corner
     - OpenSTA reads each against the netlist, and every driver that has a load
       is annotated
   * - constraints
     - ``flatiron_vtm_MODE.sdc``
     - ``constraints/MODE.sdc`` followed by ``set_propagated_clock [all_clocks]``
     - OpenSTA reads each against the netlist at the slow corner, and any warning,
       such as an object that matches nothing, fails the check

The modes are ``func``, ``shift``, ``capture`` and ``bist``. The corners are
those of sign-off:

.. list-table::
   :header-rows: 1

   * - corner
     - cells and pads
     - memories
     - capacitance scale
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - 1.12
   * - ``typ_1p20V_25C``
     - typical, 1.2 V, 25 C
     - typical, 1.2 V, 25 C
     - 1.0
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - 0.88

The kit's extraction rules hold a single model, so the three SPEF files carry the
same wires and differ only in their capacitance unit. The scale of each corner is
``parasitics(cap_scale)`` in ``flow/settings.tcl``, which the flow's timing uses
too.

Both netlists are flat, so the constraints name only ports and the pins of leaf
cells. The constraints are those that the flow and sign-off read, with the clocks
propagated as they are in the routed layout.

Timing models
-------------

Each model describes the chip in normal operation, so it is made from
``constraints/func.sdc``. The ``set_driving_cell`` lines are taken out first,
because they name a buffer of the slow library, and a model takes its input
slews from the design that instantiates it. Each corner runs in a session of its
own, because with several corners loaded the timer can give the fast model the
slow corner's clock-to-output times.

``test_mode``, ``scan_en`` and ``bist_en`` are held low by the constraints, so
the models carry no check on them. The timer leaves out path exceptions that use
``-through`` or ``-to``, so a model can be tighter than the chip.

Open memory outputs
-------------------

Port A of each store bank only writes, with its read enable tied low, so the 32
``A_DOUT`` outputs of each of the two store banks drive nets without a load or a
wire. The extraction writes nothing for such a net, and the timer lists its
driver as unannotated. The parasitics check therefore passes a driver without
parasitics only when its net has no load, and counts these drivers in its
summary. Any other driver without parasitics, or one that is annotated only in
part, fails the check.

Checks
------

``make views-check`` runs every check on the views in ``build/views``, and
``make views`` runs it after writing them. Each check writes a summary,
``NAME.txt``, with a log of the tool beside it in ``build/views_work/check``. The
check fails on a warning or error of the reading tool as well as on its own
findings.

``make views-cases`` shows that each check fails on a bad input. A case in
``tests/cases/views`` names its check in ``rule`` and the words of the expected
failure in ``expect``. Its input is a view of its own (``NAME``), an edit of the
real view (``NAME.sed``) or a share of its bytes (``NAME.cut``), and the other
views are the real ones. You therefore run ``make views`` first.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - bad input
   * - ``gds_top_renamed``
     - ``gds``
     - a layout whose top cell is ``flatiron_vtm_core``
   * - ``gds_truncated``
     - ``gds``
     - the first half of the GDS
   * - ``lef_layer_unknown``
     - ``lef``
     - a pin shape on ``Metal9``, which the technology lacks
   * - ``lef_pin_missing``
     - ``lef``
     - the abstract without the pin ``rx_spe``
   * - ``liberty_truncated``
     - ``liberty_typ_1p20V_25C``
     - the first half of the typical model
   * - ``netlist_pad_tied``
     - ``netlist``
     - the pad of ``ds1_clk[0]`` driven from a constant 0
   * - ``supply_pin_swapped``
     - ``supply_netlist``
     - a memory's ``VDDARRAY!`` tied to ``VSS``
   * - ``spef_net_missing``
     - ``spef_slow_1p08V_125C``
     - the slow parasitics without the first net
   * - ``spef_truncated``
     - ``spef_slow_1p08V_125C``
     - the first half of the slow parasitics
   * - ``sdc_pin_missing``
     - ``sdc_func``
     - the ``bist_mode`` case analysis on a ``QN`` pin, which the register lacks

The cases take about a minute, most of it in the equivalence check of the bad
netlist.
