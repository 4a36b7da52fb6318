Release run of 1.2 with the proofs
==================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit c8072c3 with an empty build folder, under ``env -i`` with only
``PATH`` and an empty ``HOME``, from 15:44 to 17:11 (5,216 s), with
sign-off 1.6d. It built both levels of release 1.2 to GDS, built the
hand-off and read it back, ran the sign-off command on the slice and on the
top, then every own check, netlist simulation and bench of the release,
and last, new in this run, every proof of release 1.2 with its fault runs
(``make formal-release``). Every one of its 23 steps passed::

  signoff: every step passed
  release-run: exit 0 in 5216 s

Verdicts::

  SIGNOFF OPEN hiz_slice-1.2 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top-1.2 (not signed off): 27 passed; open: mutants, drc, levels; not applicable: frozen, antenna, faults, record

Against run signoff_release_9 (commit f71a26a), the commits between add
only checks and proofs: the views check (``make check-views-1.2``, in the
own checks), the write-skip proof (``formal/banks.sby``) and the proof step
itself. The final DEFs of both levels are byte-equal to those of that run,
and the GDS files differ only in their time stamps (KLayout's layout
comparison finds them identical). The sign-off's figures equal those of
that run, so ``--record`` left ``runs/signoff.csv`` as it was, and the
hand-off manifest names commit c8072c3 with no ``-dirty``.

The slice is open on DRC alone, on its ``tool:`` row (14 M4.S.2 markers
in the gaps between a leaf bank's own pins and rails). The top is open on
DRC (668 markers at the level-1 macros, its ``tool:`` row), on the slice's
verdict, and on mutants: 25 of 30 caught against 26, with the same five
survivors as before. The fifth, a leaf bank's enable held high, changes no
slice output under the link rules (``banks.sby``, run write_skip_proof_1),
but the sign-off's proof takes any inputs, so its row is not a tool row.

Steps added in this run::

  views: PASS, hiz_slice: every output's clock-to-output grows from fast to slow
  views: PASS, hiz_top: every output's clock-to-output grows from fast to slow
  formal-1.2: all 12 tasks ended in PASS
  formal-1.2: all 15 tasks ended in FAIL
  formal-links: all 5 tasks ended in PASS
  formal-links: all 3 tasks ended in FAIL

The views grow from 458.3 / 548.2 / 768.0 ps (slice) and 545.2 / 722.0 /
1,036.5 ps (top) at the largest output, fast / typical / slow. The proof
step ran from 16:51 to 17:11: the longest tasks were the queue (975 s),
its cover (770 s) and the top's cover (518 s); the write-skip proof took
9 s and its cover 8 s. Every fault task ended in FAIL, as it must.

The rest matches run signoff_release_9: flat timing from the tables passed
in every mode and corner (slow ``func_on`` +21.4 ps setup, fast
``scan_shift`` +13.1 ps hold, with the layout tool's joint-input reading
of -184.8 ps in slow ``func_off`` printed as a note), the scan shift through
all 34 chains, the four-state power-down with the drain measured in every
case (longest d = r+14, ``pwr_ack`` at r+18), the 160 seeds, the longest
drains, the gate monitors (169 runs), the link monitors (170 runs), the census with
its goals, the power breakdown (205.80 mW) and the hand-off read-back.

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
     - 5,216 s (3,809 s in run signoff_release_9, before the proofs joined the run)

The top's setup loss against release 1.1 is the price of the macro clock
gates: its worst end is the enable of a level-1 macro's read gate, as in
run signoff_release_9.

Not run in this run: ``make model`` and ``make signoff-1.1``. ``.ci/run``
passed on a clean clone of 29eba35, the commit that records this run,
under ``env -i`` with an empty ``HOME``: 12 of 12 steps in 790 s.
