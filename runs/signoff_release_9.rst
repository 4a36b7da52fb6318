Release run of 1.2
==================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit f71a26a with an empty build folder, under ``env -i`` with only
``PATH`` and an empty ``HOME``, from 13:13 to 14:17 (3,809 s), with
sign-off 1.6d. It built both levels of release 1.2 to GDS, built the
hand-off and read it back, ran the sign-off command on the slice and on the
top, and then every own check, netlist simulation and bench of the
release. Every one of its 22 steps passed::

  signoff: every step passed

Verdicts::

  SIGNOFF OPEN hiz_slice-1.2 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top-1.2 (not signed off): 27 passed; open: mutants, drc, levels; not applicable: frozen, antenna, faults, record

The slice is open on DRC alone: 14 M4.S.2 markers in the gaps between a
leaf bank's own pins and rails (its ``tool:`` row). The top is open on DRC
(668 markers at the level-1 macros, its ``tool:`` row), on the slice's
verdict, and on mutants, 25 of 30 caught against 26, whose row is not a
tool row (see the README). Every other check of both levels passed, among
them slack in every mode and corner, clocks (port registers at most
38.8 ps from the mean, against 47.2 ps), drop, power, equivalence, LVS,
routing, the rebuilt bump map and the goals of 1.2 (6 of 6 at the top,
5 of 5 at the slice)::

  pass die_area_um2 1.5569e+05 (at most 1.557e+05)
  pass inserted_cells 11308 (at most 11600)
  pass power_mw 205.8 (at most 215)

Against the first release run of 1.2 (run signoff_release_7, commit
21d5ac4) the layouts differ only in the top's hold ECO, which now takes out
47 hold buffers that setup needed back and pads to 14 ps (run hold_trim_1),
and the bump map gives the two power bumps over the channel between
``u_slice0`` and ``u_slice1`` the net whose straps lie under their pads
(design review row H12-1). The own checks read flat timing from the tables
(run flat_timing_3) and passed in every mode and corner::

  flat: slow func_on setup WNS 21.4 ps, TNS 0.0 ps, hold WNS 31.1 ps, TNS 0.0 ps
  flat: typical scan_shift setup WNS 926.4 ps, TNS 0.0 ps, hold WNS 19.7 ps, TNS 0.0 ps
  flat: fast scan_shift setup WNS 930.3 ps, TNS 0.0 ps, hold WNS 13.1 ps, TNS 0.0 ps

The netlist simulations passed: scan shift through all 34 chains (top 695
and 696 flops, slices 397 and 398), the four-state power-down with the
drain measured in every case (normal d = r+10, worst one-slice stream
d = r+14 with ``pwr_ack`` at r+18), and their fault cases. The 160 seeds,
the longest drains (d = r+14), the gate monitors (169 runs), the link
monitors (170 runs), the census with its goals, the power breakdown
(205.80 mW, 45.65 on VDD and 160.15 on VDD_SW, equal to the sign-off's)
and the hand-off read-back passed. The hand-off manifest names commit
f71a26a with no ``-dirty``, since it was built before the sign-off renewed
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff_release_6)
     - Release 1.2
   * - slice cells / registers at synthesis
     - 17,346 / 4,003
     - 9,799 / 2,387
   * - slice cells, taps on the final layout
     - 19,308, 1,710
     - 11,509, 1,710
   * - top cells at synthesis / final, taps
     - 26,772 / 42,203, 6,257
     - 26,751 / 38,059, 6,206
   * - top hold, placement, setup, port, electrical cells added
     - 7,695, 4,363, 522, 1,173, 1,579
     - 3,319, 4,195, 1,668, 1,174, 1,002
   * - block cells and taps
     - 132,561
     - 97,141
   * - die, slice / top
     - 16,125 / 171,502 um2
     - 14,469 / 155,689 um2
   * - power, block (VDD / VDD_SW)
     - 264.2 mW (64.1 / 200.1)
     - 205.8 mW (45.7 / 160.2)
   * - macros, by model and estimate
     - 181.7 mW
     - 140.2 mW
   * - setup / hold, slice
     - +43.8 / +7.1 ps
     - +55.9 / +12.5 ps
   * - setup / hold, top
     - +76.3 / +12.1 ps
     - +29.8 / +12.8 ps
   * - setup / hold, flat
     - +24.2 / +12.0 ps
     - +21.4 / +13.1 ps
   * - drop, top VDD / VDD_SW / VSS
     - 1.33 / 1.33 / 1.26%
     - 0.92 / 1.31 / 0.88%
   * - drop, slice
     - 0.29%
     - 0.26%
   * - worst drain on the netlists
     - r+14
     - r+14
   * - run time of make signoff
     - about 7,900 s (two tops)
     - 3,809 s

The top's setup loss against release 1.1 is the price of the macro clock
gates: its worst end is now the enable of a level-1 macro's read gate
(127 ps of setup time on the gate), with no hold buffer on its way. The
flat timing reads the same end worst, at +21.4 ps.

Not run in this run: ``make formal`` (its 10 proofs and 9 fault tasks ran
on the same RTL before the freeze, all ending as they must, and
``make formal-links-1.2`` in run link_storage_1), ``make model``, and
``make signoff-1.1``. ``.ci/run`` passed on a clean clone of f71a26a under
``env -i`` with an empty ``HOME``: 12 of 12 steps in 948 s.
