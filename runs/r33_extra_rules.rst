r33: the kit's extra DRC rules on the 1.3 GDS
=============================================

``make extra-rules`` ran the sign-off's DRC once on the GDS of release 1.3, with
the kit's extra rules on, from a copy of ``signoff/flatiron_vtm.toml`` with
``decks.extra_rules = true`` and an output folder of its own. The GDS is the one
that ``make`` built in the release build of run r32 (commit e9a9f46, a clean
checkout), so the final DEF is the release's, ``6af6cfb6...``. The run started
once ``make`` had ended and took 41 minutes 38 seconds beside ``make views`` and
the first 40 minutes of the whole sign-off of run r32 on the same machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2495 s
           note: not counted: 1347 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density, as on the 1.1, 1.2 and 1.2.1 GDS in runs
r21, r26 and r30, and found no marker in the project's own geometry, the 59
spare islands and their tie cells included. No shape of the database was missing
from the GDS and no cell differed. The 1,347 markers that the check does not
count are the kit's recommended pad exit rules where the 70 um bond pad abuts the
kit's I/O cell, the same in number and rule as in the earlier runs.

The run took 8 minutes longer than run r30, which ran beside the sign-off's later
steps; the deck's time was not analysed further.

Not checked: the inside of the kit's cells (pads, fillers, corners and the two
SRAM macros), which the deck reads as black boxes.
