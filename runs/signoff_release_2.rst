Second make signoff from a clean checkout
=========================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit 4db50ba with an empty build folder. It rebuilt both levels from the
RTL to GDS, ran the whole sign-off of each level and then the project's own
checks. The top's layout equals, byte for byte in its DEF, the build of the
same flow in the working tree, so the flow repeats exactly at eight
threads.

::

  SIGNOFF PASS hiz_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN hiz_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record
  pass drop/VDD 1.2311 % (at most 1.6), 8.62 mV at level1_clock_buffer_3 (164.754, 39.15)
  pass drop/VDD_SW 1.2223 % (at most 1.6), 8.56 mV at u_slice2 (245.964, 120.836)
  pass drop/VSS 1.5023 % (at most 1.6), 10.5 mV at u_slice3 (344.364, 120.42)
  fail rule/M4.S.2: 656 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
  reset-x: PASS, no control output unknown after 1200 checked cycles
  flat: FAIL, 1 fault(s), corner fast, mode func_on
  scan-shift: PASS, 34 chains deliver their pattern
  power-down: PASS, nothing always-on went unknown and the refilled leaf matches the model

The ``levels`` check passed, with the slice's passing run on the same GDS.
With ``--record`` the record check does not apply, and the run renewed
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure (top, sign-off)
     - signoff_release_1 (e526ed2)
     - signoff_release_2 (4db50ba)
   * - Setup, hold slack (ps)
     - +60.9, +5.9
     - +16.7, +10.3
   * - Drop on VDD, VDD_SW, VSS
     - 1.32%, 4.23%, 5.67%
     - 1.23%, 1.22%, 1.50%
   * - Placed cells
     - 38,751
     - 41,261
   * - Power with the slices (mW)
     - 263.0
     - 263.4

Flat timing misses hold
-----------------------

The project's flat timing of both netlists misses hold at the fast corner
by 3.1 ps in ``func_on`` and ``func_off`` and by 3.4 ps in ``scan_shift``,
each on one path::

  0.0  228.1   clock network delay (propagated)
  0.0  228.1 v input external delay
 11.1  239.2 v scan_in[7] (in)
 32.7  271.8 v rebuffer6493/Y (BUFx4_ASAP7_75t_R)
  8.5  280.3 v g_link[3].u_link.link_quads[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      269.9   clock network delay (propagated), capture
       -3.1   slack (VIOLATED)

The top's sign-off meets hold on that path by 10.6 ps. Its budget for
``scan_in[7]`` is set against ``u_level2.blocks[47]``, whose clock arrives
at 241.0 ps. The flat script reads the constraints before the parasitics,
so its reference register is chosen on ideal wires, and that register's
clock arrives at 228.1 ps once the wires are read. A scratch copy of the
script that reads the constraints again after the parasitics chose
``u_port0.quads[9]`` (235.2 ps), and met hold at the fast corner in
``func_on`` by 4.0 ps::

  flat: fast func_on setup WNS 215.8 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps

In run signoff_release_1 the committed check passed. The miss stays listed,
with this weakness of the check. Neither the check nor the design was
changed for it.

The flat-timing failure stopped the own-checks step before the macro
spacing check, so ``make check-macro-spacing`` was then run on the same
build. ``make signoff`` now passes ``-k`` to each step, so that every check
of a step runs.
