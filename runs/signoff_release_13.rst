Release run of 1.2 with the outlined abstract
=============================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit a4d871a with an empty build folder, under ``env -i`` with only
``PATH`` and an empty ``HOME``, from 22:01 to 23:18 (4,595 s), with
sign-off 1.6d. It built both levels of release 1.2 to GDS, built the
hand-off and read it back, checked the top's abstract against its die
outline, ran the sign-off command on the slice and on the top, every own
check, netlist simulation and bench of the release, and every proof of
release 1.2 with its fault runs. Every one of its 27 steps passed::

  signoff: every step passed
  exit 0

Verdicts::

  SIGNOFF OPEN hiz_slice-1.2 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top-1.2 (not signed off): 28 passed; open: drc, levels; not applicable: frozen, antenna, faults, record

Against run signoff_release_11 (commit c5bf370), the commits between block
the top's LEF abstract over the L alone, add its outline check with a
fault case as two new steps (run outline_check_1), and add a probe and its
record (run flat_timing_5). They keep the release 1.1 sources, which run
signoff_release_12 (commit 582e663) had not. The steps that are new in this
run::

  lef-outline: build/1.2/hiz_top/views/hiz_top.lef: 20 layers now blocked on the 6-corner die outline, 2 rectangles each in place of the bounding box
  outline: PASS, no obstruction of hiz_top.lef outside the die boundary of hiz_top.gds, 5 s
  test: PASS, the outline check failed on M3 over the notch

The final DEFs of both levels are byte-equal to those of the development
build that ran outline_check_1 (the layouts of run signoff_release_9).
Every sign-off figure equals that of run signoff_release_11, ``--record`` left ``runs/signoff.csv`` as it
was, and the hand-off manifest names commit a4d871a with no ``-dirty``.

The slice is open on DRC alone, on its ``tool:`` row (14 M4.S.2 markers in
the gaps between a leaf bank's own pins and rails). The top is open on DRC
(668 markers at the level-1 macros, its ``tool:`` row) and on the slice's
verdict. Its mutants pass at 26 of 30 and 20 of 20, with the idle macro
watch (run bank_watch_1). The locked testbench alone catches 25 of 30,
which is what the sign-off's ``--release`` bars count.

The rest matches run signoff_release_11: the hand-off read-back with its 7
damaged copies, flat timing from the tables in every mode and corner, the
scan shift through all 34 chains, the four-state power-down with the drain
measured in every case, the 160 seeds, the longest drains (d = r+14), the
gate monitors (169 runs), the idle macro watch (6 runs, 12 of 12 faults
caught), the link monitors, the census with its goals, the power breakdown
(205.80 mW), the views check, formal-1.2 with 12 of 12 tasks PASS and 15 of
15 fault tasks FAIL, and formal-links with 5 PASS and 3 fault tasks FAIL.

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
   * - mutants of the top, all / control
     - 86.7% / 100%
     - 86.7% / 100% (83.3% by the testbench alone)
   * - run time of make signoff
     - about 7,900 s (two tops)
     - 4,595 s (5,144 s in run signoff_release_11)

The top's setup loss against release 1.1 is the price of the macro clock
gates: its worst end is the enable of a level-1 macro's read gate, as in
run signoff_release_9.

Not run in this run: ``make model``, ``make signoff-1.1`` and ``make
probe-joint-inputs``. ``.ci/run`` passed on a clean clone of a4d871a, the
release commit, under ``env -i`` with an empty ``HOME``: 12 of 12 steps in
831 s.
