Outline check of the top's abstract
===================================

Since commit 582e663, the top's views step redraws each obstruction of the
LEF abstract that covers the bounding box as the two rectangles of the L
that the final DEF gives as its die area (``scripts/lef_outline.py``), so
every layer is free over the notch::

  lef-outline: build/1.2/hiz_top/views/hiz_top.lef: 20 layers now blocked on the 6-corner die outline, 2 rectangles each in place of the bounding box

That commit had put the check of it into the hand-off read-back, whose
files belong to the release 1.1 source list, so its CI failed the source
check (run signoff_release_12). Commit cededb0 restores those files and
checks the outline in files of its own.

What was run
------------

``make check-outline-1.2 test-check-outline-1.2`` on commit cededb0, in a
development build with the layouts of run signoff_release_9 (its hand-off
assembled anew, naming cededb0)::

  outline: hiz_top.gds: die boundary of 6 corners, bounding box 357.264 by 435.780 um
  outline: hiz_top.lef: 20 obstruction layers read against the die boundary
  outline: PASS, no obstruction of hiz_top.lef outside the die boundary of hiz_top.gds, 5 s
  FAULT: hiz_top.lef obstructions: outside the die boundary of hiz_top.gds, layer M3: 38922.1 um2
  test: PASS, the outline check failed on M3 over the notch

The fault case blocks M3 over the whole bounding box again, and the check
finds the notch's 178.632 by 217.890 um outside the die. The abstract of
the release 1.2 hand-off (run signoff_release_11), read by the same check
in an earlier form, had 38,922.1 um2 outside on each of its 20 layers.
OpenROAD reads the new abstract with 40 obstruction boxes, two a layer.

What was not run
----------------

The release run of this change is run signoff_release_13. The macro's
size stays the bounding box, as LEF requires, and the kit's technology
LEF has no overlap layer to describe the L.
