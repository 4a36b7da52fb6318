Release run of 1.2
==================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit 21d5ac4 with an empty build folder, from 08:07 to 09:19 (72
minutes), with sign-off 1.6d. It built both levels of release 1.2 to GDS,
built the hand-off and read it back, ran the sign-off command on the slice
and on the top, and then every own check, netlist simulation and bench of
the release. Two of its 21 steps failed::

  signoff: failed: own-checks power-breakdown-1.2

Verdicts::

  SIGNOFF OPEN hiz_slice-1.2 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top-1.2 (not signed off): 27 passed; open: mutants, drc, levels; not applicable: frozen, antenna, faults, record

The slice is open on DRC alone: 14 M4.S.2 markers in the gaps between a
leaf bank's own pins and rails (its ``tool:`` row). The top is open on DRC
(668 markers at the level-1 macros, its ``tool:`` row), on the slice's
verdict, and on mutants, 25 of 30 caught against 26, whose row is not a
tool row (see the README). Every other check of both levels passed,
among them slack in every mode and corner, clocks (port registers at most
38.8 ps from the mean, against 47.2 ps), drop, power, equivalence, LVS,
routing and the goals of 1.2 (6 of 6 at the top, 5 of 5 at the slice)::

  pass die_area_um2 1.5569e+05 (at most 1.557e+05)
  pass inserted_cells 11342 (at most 11600)
  pass power_mw 205.81 (at most 215)

The own check that failed is the flat timing in ``func_off`` at the slow
corner (-184.8 ps on the slice's first reduction stage, run
layout_1_2_1); the other 26 flat sessions, the SLVT shares (slice 4.13%,
top 4.20%), utilization (53.55%) and channels, clock-path slew, clock
report, macro spacing and the UPF check passed, and each fault case failed
as it must. The power breakdown stopped on the first cell that the 1.2
clock script names (``port_clock_buffer_0_0 lies in no unit``). Commit
0396b56 gives those names a unit, and the breakdown of this run's outputs
then passed: 205.81 mW, 45.66 on VDD and 160.15 on VDD_SW, equal to the
sign-off's figures.

The netlist simulations passed: scan shift through all 34 chains (top 695
and 696 flops, slices 397 and 398), the four-state power-down with the
drain measured in every case (normal d = r+10, worst one-slice stream
d = r+14 with ``pwr_ack`` at r+18, refilled leaf equal to the model), and
their fault cases. The 160 seeds, the longest drains (d = r+14), the gate
monitors (169 runs), the link monitors (170 runs), the census with its
goals and the hand-off read-back (25 views, 7 damaged copies) passed. The
hand-off manifest names commit 21d5ac4 with no ``-dirty``, since it was
built before the sign-off renewed ``runs/signoff.csv``.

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
     - 26,751 / 38,093, 6,206
   * - top hold, placement, setup, port, electrical cells added
     - 7,695, 4,363, 522, 1,173, 1,579
     - 3,353, 4,195, 1,668, 1,174, 1,002
   * - block cells and taps
     - 132,561
     - 97,175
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
     - +12.3 / +10.2 ps
   * - drop, top VDD / VDD_SW / VSS
     - 1.33 / 1.33 / 1.26%
     - 0.93 / 1.31 / 0.88%
   * - drop, slice
     - 0.29%
     - 0.26%
   * - worst drain on the netlists
     - r+14
     - r+14
   * - run time of make signoff
     - about 7,900 s (two tops)
     - 4,320 s

The top's setup loss is the price of two recoveries. Its worst path runs
from a link's outstanding count to another link's ``link_quads[27]`` and
carries four hold buffers (160 ps at the slow corner) on an input that it
shares with the path from a port register, which the early port clock
launches 35 ps sooner, and the hold repair now pads only that path's miss::

  0.0123   slack (MET)   g_link[1].u_link.outstanding[0] to g_link[3].u_link.link_quads[27]

Not run in this run: ``make formal`` (its 10 proofs and 9 fault tasks ran
on the same RTL before the freeze, all ending as they must, and
``make formal-links-1.2`` in run link_storage_1), ``make model``, and
``make signoff-1.1``.
