Release 1.2 rebuilt from the one source tree
============================================

Run rebuild_1_2_1 asks whether the tree that folds the release 1.2 patches
and flow scripts into ``rtl/`` and ``flow/`` (commit 7b48c62) builds exactly
what release 1.2 built. It ran ``make signoff SIGNOFF_ARGS=--record
NUM_CORES=8`` on a fresh clone of 7b48c62, with an empty build folder, under
``env -i`` with an empty HOME. It took 4,631 s, and 26 of its 27 steps passed.

The layouts are those of release 1.2. The final DEFs of both levels are
byte-equal to those of run signoff_release_13, and so are the synthesized
netlists. The GDS files are equal record for record apart from the dates in
their library and structure headers.

Sign-off figures
----------------

Every figure that runs/signoff.csv holds for release 1.2 came out the same,
to the rounding of that file.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_release_13 (1.2)
     - rebuild_1_2_1
   * - slice setup / hold slack
     - +55.9 / +12.5 ps
     - +55.9 / +12.5 ps
   * - top setup / hold slack
     - +29.8 / +12.8 ps
     - +29.8 / +12.8 ps
   * - slice / top power at the workload
     - 40.04 / 205.80 mW
     - 40.04 / 205.80 mW
   * - slice / top static drop
     - 0.26 / 1.31%
     - 0.26 / 1.31%
   * - slice / top die
     - 14,468.7 / 155,688.5 um2
     - 14,468.7 / 155,688.5 um2
   * - DRC markers of the sampled windows, slice / top
     - 14 / 668
     - 14 / 668
   * - mutants caught, slice / top
     - 93.3% / 86.7%
     - 93.3% / 86.7%

The slice ended SIGNOFF OPEN on its DRC ``tool:`` row, as in release 1.2.
The top ended SIGNOFF FAIL on one item besides its open DRC and levels rows::

    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail signoff/hiz_top.power.toml: differs from build/1060/hiz_top/bumps/power_sources.toml

Only the first line of the two files differed. The bump map writes a
header that names the file it is a copy of, and the committed copy still
carried the release 1.2 header with the paths of that build. The feed
points were equal. The committed copy now holds the header that the bump
map writes, and each grade has a copy of its own.

Every other step passed: the hand-off and its read-back, the outline check,
the bump map's fault case, the timing summaries, the four-state reset check,
the own checks with their fault cases, the netlist simulations, the
160-seed sweep, the longest drains (d = r+14), the gate, bank and link
monitors, the inserted-cell census with its goals, the power breakdown, and
every proof (12 of 12 and 5 of 5) with every fault task failing (15 of 15
and 3 of 3).
