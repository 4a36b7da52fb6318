Second release run of 1.2
=========================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit a804f20 with an empty build folder, under ``env -i`` with only
``PATH`` and an empty ``HOME``, from 11:40 to 12:58 (4,727 s), with
sign-off 1.6d. The commit adds to run signoff_release_7 the flat timing
check read from the tables (run flat_timing_3), the hold trim of the top's
ECO with its 14 ps margin (run hold_trim_1), the fixed power breakdown and
a default ``PYTHON_EXE``. Every one of its 21 steps passed::

  signoff: every step passed

Verdicts::

  SIGNOFF OPEN hiz_slice-1.2 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top-1.2 (not signed off): 27 passed; open: mutants, drc, levels; not applicable: frozen, antenna, faults, record

The slice is the same as in run signoff_release_7 (setup +55.9 ps, hold
+12.5 ps, 40.04 mW). The top's sign-off setup is +29.8 ps and its hold
+12.8 ps (+12.3 and +10.2 in run signoff_release_7), with 38,059 cells on
its final layout, of which 3,319 hold buffers. Flat timing passed in every
mode and corner, worst setup +21.4 ps (slow) and hold +13.1 ps (fast,
``scan_shift``). The power breakdown passed at 205.80 mW (45.65 on VDD,
160.15 on VDD_SW).

This run is not the release. Its bump map, read against the integration
notes, holds two VDD bumps over the channel between ``u_slice0`` and
``u_slice1`` with no strap of their net under their pads::

  VDD,88.0,264.0,0
  VDD,88.0,360.0,0

They fed nothing, and the sign-off's drop analysis had no source there.
Commit f71a26a moves each such bump to the power net whose straps lie under
its pad and stops the flow on a bump that feeds nothing (design review row
H12-1). The release run of that commit is run signoff_release_9. The
figures of this run are not kept in ``runs/signoff.csv``.
