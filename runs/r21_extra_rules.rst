r21: the kit's extra DRC rules on the 1.1 GDS
=============================================

``make eco1-extra-rules`` ran the sign-off's DRC once on the GDS of run r20 with
the kit's extra rules on, from a copy of ``signoff/flatiron_vtm_eco1.toml``
with ``decks.extra_rules = true`` and an output folder of its own. Release 1.0's
sign-offs had left these rules out, because they take over an hour on a die of
this size with the rest of the sign-off beside them. Alone, they took 28 minutes
36 seconds (83 minutes of processor time).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1714 s
           note: not counted: 1347 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules, density among them, and found no marker in the
project's own geometry. The 1,347 markers that the check did not count are all of
the recommended rules Pad.fR_M2 to Pad.fR_TM2 (a metal exit of at least 7 um
from a pad): 841 on Metal2, 118 on TopMetal2 and 97 on each of Metal3, Metal4,
Metal5 and TopMetal1, one a pad on those four layers. They are not the extra
rules' own: the main deck reports the same 1,347 on both releases' GDS (run
r22), so the extra rules added no marker. They lie where the platform's 70 um
bond pad abuts the kit's I/O cell, both cells that the layout places unchanged.
Curing them would take a different join between bond pad and I/O cell on all 97
pads, a change of the pad ring that the ECO's frozen pins forbid. They are
listed, not fixed. The extra rules were not run on release 1.0's GDS.
