Release run of release 1.1, second build
========================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit a8d26a2 with an empty build folder, from 01:43 to 03:55 (about
7,900 s), with sign-off version 1.6d. It rebuilt both levels of release
1.0 from their frozen RTL and scripts, applied the drain change to the
routed top (``eco-find``, ``eco-top``, ``finish-eco``, ``views-eco``),
synthesized the patched RTL, and ran the whole sign-off of the slice and
then of the top of release 1.0 and of the changed top side by side, at 7
threads each. The timing summary, the four-state reset check, the
project's own checks with their fault cases, the netlist simulations, the
seed sweep and the longest drains on the patched RTL, and the hand-off
with its read-back then ran on the changed top. Every step passed::

  SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top_eco (not signed off): 30 passed; open: drc; not applicable: antenna, faults, record
  SIGNOFF OPEN hiz_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
  drc fail 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.31, 28.09) in hiz_top ... [open: tool: ...]
  goal cells_added pass 7 (at most 7)
  goal cells_moved pass 0 (at most 0)
  goal nets_rerouted pass 26 (at most 26)
  ir drop/VDD 1.3334 % (at most 1.6), VDD_SW 1.3321 %, VSS 1.2636 %
  flat: slow func_on setup WNS 24.2 ps, TNS 0.0 ps, hold WNS 30.3 ps, TNS 0.0 ps
  flat: fast func_on setup WNS 244.4 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps
  slvt: share 3.47% of logic cells, 1.70% with fill, tap and decap, limit 28%
  macro-spacing: PASS, hiz_top: 2656 markers with the design, 2656 from the macros alone, 0 made by the design
  power-down: worst case 3 (one-slice stream): d = r+14, pwr_ack at r+18
  power-down: drain case, CLEAR on fp0 beside a one-slice stream on fp1: d = r+12, pwr_ack at r+16
  power-down: drain case, tile alone: d = r+9, pwr_ack at r+13
  power-down: differences from the interface specification's power sequence: 0
  power-down: PASS, nothing always-on went unknown and the refilled leaf matches the model
  bench-seeds: PASS, 160 runs
  bench-drain-stream: PASS, longest drain d = r+14
  handoff: PASS, 25 views and the manifest agree, 16 s
  signoff: every step passed

The changed top against release 1.0 and the first build of 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Top of release 1.0 (this run)
     - 1.1, first build (signoff_release_5)
     - Changed top (this run)
   * - Cells added, moved, removed, resized
     - 7, 0 (goals)
     - -
     - 2, 0, 0, 0
     - 7, 0, 0, 0
   * - Nets routed again
     - 26 (goal)
     - -
     - 9
     - 26
   * - Placed cells
     -
     - 42,196
     - 42,198
     - 42,203
   * - Setup, hold slack, every mode and corner
     - 0 or more
     - +76.3 ps, +10.6 ps
     - +76.3 ps, +10.6 ps
     - +76.3 ps, +12.1 ps
   * - Flat setup at the slow corner, hold at the fast corner
     - 0 or more
     - +24.2 ps, +10.6 ps (signoff_release_4)
     - +24.2 ps, +10.6 ps
     - +24.2 ps, +12.0 ps
   * - Drop on VDD, VDD_SW, VSS
     - 1.6%
     - 1.33%, 1.33%, 1.26%
     - 1.33%, 1.33%, 1.26%
     - 1.33%, 1.33%, 1.26%
   * - Power with the slices
     -
     - 264.2 mW
     - 264.2 mW
     - 264.2 mW
   * - Mutants caught, all and control
     - 85%, 70%
     - 90%, 95%
     - 86.7%, 100%
     - 86.7%, 100%
   * - Top M4.S.2 markers (``tool:`` row)
     - none
     - 640
     - 640
     - 640
   * - Worst drain, testbench on the RTL (``drain``, seed sweep)
     - 14 cycles
     - 17 (``drain`` fails)
     - 15
     - 14
   * - Worst drain, netlist power-down simulation
     - 14 cycles
     - 15 (signoff_release_4)
     - 15
     - 14 (one-slice stream), 12 with a CLEAR, 9 for a tile alone

The setup slack of the changed top is +76.268 ps against +76.278 ps for
release 1.0 on the same path (``scan_in[14]`` to ``u_slice0/scan_in[4]``),
0.010 ps less from the new loads on the drain logic's nets. Both round to
+76.3 ps. Hold improved from +10.6 to +12.1 ps, since the worst hold path of
release 1.0 (``update_valid[0]`` to a scan input of ``u_level2``) now has
a new load on the update register's output. The drop share of the top is
1.33% of its 1.6%, within 90%.

Mutants. The changed top drew the same four survivors as the first build
(top 1, 11, 14 and 24), each proved to change no port in run
mutant_survivors_2. In the top of release 1.0, control mutant 106 (the CLEAR
leaves ``entry_cleared`` low in slice 0's input queue) counts as a
survivor: the sign-off's own equivalence proof of it stopped undecided
after 26.6 s, while in the changed top's run, on the same slice RTL, the
same mutant was proved equivalent in 28.8 s. It is listed here, and the
1.0 top's control score is 95% against its 70%.

The timing summary of ``make signoff`` covers the slice and the top of
release 1.0 only. It was run on the changed top after the release run
(``make timing-summary-hiz_top_eco`` in the same build) and passed with
the figures above (worst setup 76.3 ps at the slow corner, worst hold 12.1
ps at the fast corner).

The hand-off's manifest names commit a8d26a2 as ``a8d26a2...-dirty``,
because the run's ``--record`` had renewed runs/signoff.csv in the
checkout before the hand-off step; no other file differed from the commit.

What failed or stayed open: DRC of both tops on the ``tool:`` row. Every
timing, power and drop figure rests on the typical-only models of the
memory macros and on the specification's estimates of their power, so it
is an estimate.
