Top: every slice output through its own clamp
==============================================

``make check-upf``, new in this run, failed on the final top of commit
ca7acda::

  check-upf: slice outputs: 192 bits of 4 slices, 184 reach the top only through their clamps (175 of them through buffers first), 8 do not
  check-upf: clamps of the RTL in the netlist: 184 of 192

Cause
-----

- Setup repair in the clock-tree stage had rebuilt eight clamps into wider
  gates (``remap14137`` AND3x1, ``remap14161`` AO32x1, five renamed AND2).
  Each still took the clamp control, so the power-down simulation passed,
  but none was a clamp cell that the power intent names.
- Synthesis had put buffers between 175 slice outputs and their clamps,
  and the placement stage added more: 301 buffers in all. Each is on VDD,
  and its input floats while VDD_SW is off, so it can draw crossover
  current. An AND clamp does not, since its low control turns its pull-down
  path off.

Fix
---

- The clock-tree stage marks the 192 clamp gates do-not-touch, and stops if
  it does not find 192.
- Before repair, the placement stage removes every buffer between a slice
  output and its clamp (301), puts each clamp beside its slice pin, 2.5 um
  below the slice's south edge, and marks the clamp and the net into it
  do-not-touch. The top then buffers only the clamp's output, which is on
  VDD at both ends.
- The first layout with the kept clamps lost 5.6 ps of setup on the
  ``qry_index`` port paths, which do not pass a clamp. The top's repair now
  aims 15 ps above zero (``SETUP_SLACK_MARGIN``), since the flow's own figure
  read about 6 ps above sign-off's.
- The new placement left two end-of-line markers on M5 at a level-1 pin
  (102.19, 11.18) through both routing passes. The route stage now rips up
  the nets of any markers left after the second pass and routes them again
  from new guides, which cleared them.
- ``make check-upf`` now fails on a buffer ahead of a clamp, with a damaged
  copy for it in its fault case.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, slow and fast corners)
     - ca7acda
     - clamps kept
     - with the placement and 15 ps margin (fa0c262)
   * - Clamps of the RTL in the final netlist
     - 184
     - 192
     - 192
   * - Slice outputs through a buffer first
     - 175
     - 175
     - 0
   * - Setup WNS (ps)
     - 23.0
     - 17.4
     - 66.2
   * - Hold WNS (ps)
     - 7.2
     - 10.3
     - 10.6
   * - Router markers
     - 0
     - 0
     - 0

On fa0c262, ``signoff run --only slack,electrical,routing,clocks`` passed
slack (63 items), electrical (19) and routing (5). Flat timing passed at every
corner and mode with hold +9.3 ps at the fast corner, and the SLVT share
of the top is 4.69% of its logic cells. ``make check-upf`` and its fault case
passed.
