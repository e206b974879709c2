r30: the kit's extra DRC rules on the 1.2.1 GDS
===============================================

``make extra-rules`` ran the sign-off's DRC once on the GDS of release 1.2.1, with
the kit's extra rules on, from a copy of ``signoff/flatiron_vtm.toml`` with
``decks.extra_rules = true`` and an output folder of its own. The GDS was built by
``make`` from commit 834fde4 in the working copy. Its final DEF is byte for byte
that of the release build of run r29 (commit c44a9f2), whose later commits
change only the sign-off configuration, the pending list, continuous integration
and documents. The run took 33 minutes 38 seconds beside the whole sign-off of
run r29 on the same machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2014 s
           note: not counted: 1347 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 rules with density, as on 1.1's and 1.2's GDS in runs r21 and
r26, and found no marker in the project's own geometry. No shape of the database
was missing from the GDS and no cell differed. The 1,347 markers that the check
does not count are the kit's recommended pad exit rules where the 70 um bond pad
abuts the kit's I/O cell, the same in number and rule as in r21 and r26.

Not checked: the inside of the kit's cells (pads, fillers, corners and the two
SRAM macros), which the deck reads as black boxes.
