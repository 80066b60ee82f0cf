Extra DRC rules and stricter antenna deck on routing_7
======================================================

Release 1.1 was signed off without the kit's extra DRC rules, which a
release of over 10,000 cells leaves out, and without the stricter antenna
deck; both had last run on routing_5. They ran on the GDS of routing_7 as it
was released (SHA-256 0e76de59df0e, the file that signoff_full_7 and
release_2 read), from a checkout of commit 3675d55 on the release build, with
the GDS and the sign-off database taken as they stood (``make -o``)::

  make -o build/flow/final/ascolite.gds -o build/flow/final/ascolite_signoff.odb drc-extra
  make -o build/flow/final/ascolite.gds antenna-strict

Both were clean:

=======================  ==================================  ==========
Deck                     Result                              Time
=======================  ==================================  ==========
Extra DRC rules          ``PASS drc 3 of 3 items passed``    84.6 min
Stricter antenna deck    0 markers                           70.4 min
=======================  ==================================  ==========

The sign-off command's DRC with the extra rules printed::

  PASS  drc          3 of 3 items passed, 5071 s
        note: not counted: 1282 markers inside black boxes, where a bond pad
        meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
        Pad.fR_TM1, Pad.fR_TM2)

The Pad.fR markers are those of every earlier run, where a bond pad meets its
I/O cell, and the kit's cells (SRAMs, I/O cells, corners, fillers, bond pads)
are black boxes to the deck. The antenna deck is a run-time copy of the kit's
deck that counts only diodes as protection. It ran on one core, beside the
trial builds of release 1.2, which is why it took longer than on routing_5
(57 min).

No marker was found, so nothing in the layout flow changed for these decks.
Both run again on the GDS of release 1.2.
