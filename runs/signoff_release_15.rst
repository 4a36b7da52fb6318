Release run of 1.3
==================

Run signoff_release_15 is the release run of 1.3. It ran ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8`` on a fresh clone of commit 337a5fa, with
an empty build folder, under ``env -i`` with an empty HOME. It built both
speed grades to GDS side by side, ran the sign-off command on each level of
each grade and every step of the project's own, and then checked the
hand-off of both grades. It took 5,259 s. Every step passed::

    signoff 1060: every step passed
    signoff 1150: every step passed
    handoff-release: PASS, 2 grades from commit 337a5fa356c0b27baafb444f3aad25608a4e1984
    signoff: both grades and the hand-off passed

The final DEFs of the 1.06 GHz part are byte-equal to those of release 1.2,
and those of the 1.15 GHz grade to those of run signoff_release_14. The
only change between the two runs is the 1.15 GHz top's goal on inserted
cells. The hand-off's manifests name 337a5fa without ``-dirty``.

Verdicts
--------

Every level of both grades ends SIGNOFF OPEN::

    SIGNOFF OPEN hiz_slice-1060 (not signed off): 27 passed; open: drc
    SIGNOFF OPEN hiz_top-1060 (not signed off): 28 passed; open: drc, levels
    SIGNOFF OPEN hiz_slice-1150 (not signed off): 27 passed; open: drc
    SIGNOFF OPEN hiz_top-1150 (not signed off): 28 passed; open: drc, levels

DRC is open on the ``tool:`` rows of rule M4.S.2, in the gaps between a kit
macro's pins and its own rails (14 markers in each slice, 668 and 692 in the
sampled windows of the two tops), and the top's levels on the slice's open
verdict. Each was tried again with the sign-off of this machine, with the
same result as in release 1.2::

    OPEN  drc          3 of 4 items passed, 2131 s
            fail rule/M4.S.2: 692 of 'Min. horizontal spacing between M4 : 40nm' at (104.47, 18.49) in hiz_top, ...

Release 1.2 against both grades of 1.3
--------------------------------------

Figures that rest on the memory macros' typical-only models are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_release_13)
     - 1.3, 1.06 GHz
     - 1.3, 1.15 GHz
   * - period
     - 943.3 ps
     - 943.3 ps
     - 869.6 ps
   * - setup / hold slack, slice
     - +55.9 / +12.5 ps
     - +55.9 / +12.5 ps
     - +24.1 / +13.2 ps
   * - setup / hold slack, top
     - +29.8 / +12.8 ps
     - +29.8 / +12.8 ps
     - +26.3 / +11.7 ps
   * - setup / hold slack, flat (own check)
     - +21.4 / +13.1 ps
     - +21.4 / +13.1 ps
     - +22.5 / +7.6 ps
   * - slice cells at synthesis, on the layout, registers
     - 9,799, 11,509, 2,387
     - 9,799, 11,509, 2,387
     - 9,814, 11,711, 2,387
   * - slice cells added: hold, placement, port, setup buffers, rebuilt logic, clock tree
     - 489, 684, 288, 70, 367, 183
     - 489, 684, 288, 70, 367, 183
     - 820, 686, 290, 45, 52, 101
   * - top cells at synthesis, on the layout, registers
     - 26,751, 38,059, 6,956
     - 26,751, 38,059, 6,956
     - 27,181, 38,850, 6,956
   * - top cells added: hold, placement, port, setup buffers, rebuilt logic, electrical, clock tree
     - 3,319, 4,195, 1,174, 1,207, 461, 1,002, 241
     - 3,319, 4,195, 1,174, 1,207, 461, 1,002, 241
     - 3,495, 4,385, 1,174, 950, 835, 1,060, 273
   * - SLVT share of logic cells, slice / top
     - 4.13 / 4.20%
     - 4.13 / 4.20%
     - 4.34 / 14.45%
   * - die, slice / top
     - 14,468.7 / 155,688.5 um2
     - 14,468.7 / 155,688.5 um2
     - 14,488.4 / 155,876.8 um2
   * - slice utilization
     - 53.55%
     - 53.55%
     - 53.53%
   * - power at the workload, VDD / VDD_SW / block
     - 45.65 / 160.15 / 205.80 mW
     - 45.65 / 160.15 / 205.80 mW
     - 50.56 / 167.90 / 218.46 mW
   * - top power by kind: internal, switching, clock, macros, leakage
     - 23.86, 16.45, 3.83, 172.71, 0.54 mW
     - 23.86, 16.45, 3.83, 172.71, 0.54 mW
     - 26.54, 18.63, 4.48, 181.07, 0.59 mW
   * - static drop, top VDD / VDD_SW / VSS, slice
     - 0.92 / 1.31 / 0.88%, 0.26%
     - 0.92 / 1.31 / 0.88%, 0.26%
     - 1.00 / 1.37 / 0.95%, 0.25%
   * - longest drain
     - r+14
     - r+14
     - r+14
   * - mutants caught, top / slice
     - 86.7% / 93.3%
     - 86.7% / 93.3%
     - 86.7% / 93.3%
   * - run time of the release run
     - 4,595 s (one grade)
     - 5,259 s (both grades side by side)
     - 5,259 s

What was not run: a ``--release`` sign-off, since the DRC rows keep every
level open, and the netlist benches at the grade's own period, which run
without delays (design review row R13-13).
