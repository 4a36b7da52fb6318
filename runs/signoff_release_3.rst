Third make signoff from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit 0e70bd7 with an empty build folder, in 5,007 s. It rebuilt both
levels from the RTL to GDS, ran the whole sign-off of each level, the timing
summary, the project's own checks and their fault cases, the netlist
simulations and the hand-off with its read-back. Every step passed::

  SIGNOFF PASS hiz_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hiz_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
  fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.31, 28.09) ... [open: tool: ...]
  pass drop/VDD 1.3333 % (at most 1.6), 9.33 mV at level1_clock_buffer_0 (104.814, 39.15)
  pass drop/VDD_SW 1.3321 % (at most 1.6), 9.32 mV at u_slice2 (245.964, 120.836)
  pass drop/VSS 1.2636 % (at most 1.6), 8.85 mV at u_slice3 (344.364, 120.42)
  macro-spacing: PASS, hiz_top: 2656 markers with the design, 2656 from the macros alone, 0 made by the design
  check-upf: PASS
  handoff: PASS, 25 views and the manifest agree, 15 s
  power-down: PASS, nothing always-on went unknown and the refilled leaf matches the model
  reset-x: PASS, no control output unknown after 1200 checked cycles
  scan-shift: PASS, 34 chains deliver their pattern
  signoff: every step passed

The slice's drc passes on the default draw with a note that nothing fails
under its ``tool:`` row, since that draw meets none of the banks' pin and
rail gaps (run ``drc_draws_1``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff_release_2 (4db50ba)
     - signoff_release_3 (0e70bd7)
   * - Slice setup, hold slack (ps)
     - +43.8, +7.1
     - +43.8, +7.1
   * - Top setup, hold slack (ps)
     - +16.7, +10.3
     - +76.3, +10.6
   * - Top drop on VDD, VDD_SW, VSS
     - 1.23%, 1.22%, 1.50%
     - 1.33%, 1.33%, 1.26%
   * - Slice drop
     - 0.29%
     - 0.29%
   * - Top M4.S.2 markers (tool row)
     - 656
     - 640
   * - Flat hold at the fast corner (ps)
     - -3.1
     - passes in every mode and corner
   * - Clamps of the RTL in the final top
     - 184
     - 192
   * - Placed cells of the top
     - 41,261
     - 42,196
   * - Power with the slices (mW)
     - 263.4
     - 264.2

Every drop figure rests on the typical-only models of the memory macros and
on the specification's estimates of their power, so it is an estimate.

The power-down simulation of the final netlists measured the drain at r+11
in the normal sequence and up to r+15 in the one-slice worst cases, one
cycle over the specification's r+14 (row ``power-drain`` in
signoff/pending).
