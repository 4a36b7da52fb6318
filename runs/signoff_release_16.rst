Release run of 1.4
==================

Run signoff_release_16 is the release run of 1.4. It ran ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` on a fresh clone of commit 610f243, with
an empty build folder, under ``env -i`` with an empty HOME. It built both
speed grades to GDS side by side, ran the sign-off command on each level of
each grade and every step of the project's own, and then checked the
hand-off of both grades. It took 7,254 s. Every step passed::

    signoff 1060: every step passed
    signoff 1150: every step passed
    handoff-release: PASS, 2 grades from commit 610f24327d36916f1eab91d3d2a1516ab24bbf32
    signoff: both grades and the hand-off passed

The final DEFs of both levels of both grades are byte-equal to those of
run power_reset_layout_2, whose layout inputs are the same. The slices
keep the layouts of release 1.3, since the change lies in the top.

Verdicts
--------

Every level of both grades ends SIGNOFF OPEN::

    SIGNOFF OPEN hiz_slice-1060 (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hiz_top-1060 (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, faults, record
    SIGNOFF OPEN hiz_slice-1150 (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hiz_top-1150 (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, faults, record

DRC is open on the ``tool:`` rows of rule M4.S.2, in the gaps between a kit
macro's pins and its own rails, tried again here with the same result (14
markers in each slice, 658 and 686 in the sampled windows of the two
tops)::

    OPEN  drc          3 of 4 items passed, 2683 s
            fail rule/M4.S.2: 658 of 'Min. horizontal spacing between M4 : 40nm' at (104.33, 18.06) in hiz_top, ...

The lock check was not applicable in this run, because the clone stood in
a folder with no copy of the lock beside it. It was run on its own against
the same configurations, and passed at every level::

    PASS  lock         2 of 2 items passed, 0 s
    LOCK PASS

The record check wrote the run's figures into ``runs/signoff.csv``, which
this commit carries.

Power control at the end of reset
---------------------------------

The power-reset bench ran on the RTL and on the final netlists of both
grades, and its fault case failed on the unmended power control::

    power-reset: PASS, 2 runs on the final netlists
    bench-power-reset: PASS, 2 runs
    test: raise k+2 missed: in cycle k+12: footprint ports still not ready at L+10 (L = k+2, first cycle out of reset)
    test: lower k+2 missed: in cycle k+12: footprint port ready while pwr_ack is high (fp0_ready 1, fp1_ready 1)
    test: PASS, every run failed on the unmended power control

The four-state power-down, the four-state reset check and the top's proofs
of the slice reset and clamps passed on both grades.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz, 1.3
     - 1.06 GHz, 1.4
     - 1.15 GHz, 1.3
     - 1.15 GHz, 1.4
   * - top setup, hold
     - +29.8, +12.8 ps
     - +77.6, +11.3 ps
     - +26.3, +11.7 ps
     - +28.0, +12.4 ps
   * - flat setup, hold
     - +21.4, +13.1 ps
     - +49.0, +9.6 ps
     - +22.5, +7.6 ps
     - +22.5, +5.7 ps
   * - port registers from the mean arrival
     - 38.8 ps
     - 26.6 ps
     - 35.5 ps
     - 35.5 ps
   * - top drop, VDD, VDD_SW, VSS
     - 0.92, 1.31, 0.88%
     - 0.85, 1.31, 0.85%
     - 1.00, 1.37, 0.95%
     - 0.96, 1.38, 0.92%
   * - SLVT share, top
     - 4.20%
     - 8.04%
     - 14.45%
     - 8.73%
   * - block power (VDD, VDD_SW)
     - 205.8 mW (45.7, 160.2)
     - 205.8 mW (45.7, 160.2)
     - 218.5 mW (50.6, 167.9)
     - 216.8 mW (48.9, 167.9)
   * - top cells inserted (sign-off's count)
     - 11,308
     - 10,550
     - 11,669
     - 10,718

The slice figures equal those of release 1.3 at both grades. The top's
mutants (26 of 30, 30 of 30 in control logic) and coverage (100%) are
unchanged: the power-reset bench caught no mutant that the other benches
missed. Every timing, power and drop figure rests on the typical-only
models of the two memory macros and is an estimate.

What was not run
----------------

No ``--release`` run was made, since the DRC rows keep every level open in
any case. ``make release-rebuild`` was not run.
