Drop, shift hold and macro spacing at the top
=============================================

Three items were open on the top after run hiz_top_grid_2: the static drop
on VDD and VSS, hold in scan shift at the fast corner, and the M4.S.2
markers at the macro pins. The layout of commit a4d073d was checked with
``signoff run --only grid,ir,slack,routing,lvs,electrical,macros`` (run
eco3), and the drop again after the bump feed points were copied
(``--only ir``, run eco3_ir).

Drop
----

Every bump feeds about 10 mA, and the four level-1 macros draw 7 mW each
(their Liberty power and the 1.2 mW estimate) within 80 um. A map of the
sign-off's voltage file showed a bowl of 15 to 20 mV over the whole top
region, deepest at the macros. A scratch analysis of the finished
database with the bumps as 16 um pads read 26.8 mV where the sign-off read
29.7 mV, and served to compare grids in a few seconds each:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (scratch, mV)
   * - M8 and M9 1.6 um every 12 um (before)
     - 26.8
   * - M8 and M9 every 6 um
     - 18.1
   * - and a grid over each level-1 macro (M5, M6)
     - 14.8
   * - and M5 every 2.7 um
     - 10.2
   * - and M8 and M9 1.9 um wide, M7 every 5.4 um (committed)
     - 8.8

The last drop sits in the rows beside the macros, whose halo keeps the
top's M5 away. The top's M8 and M9 now also stay out of the corner east of
``u_slice1``, where the wider straps first shorted the M9 column that joins
the slice grids (one router marker, ``Short`` between VDD_SW and VSS on
M9) and then met an M8 feed of that column 0.41 um away.

::

  pass drop/VDD 1.323 % (at most 1.6), 9.26 mV at level1_clock_buffer_3 (164.754, 39.15)
  pass drop/VSS 1.4427 % (at most 1.6), 10.1 mV at level1_clock_buffer_0 (104.814, 39.42)

VDD_SW reads 0 mV at the top, because the slices' timing views carry no
power and the sign-off gives each slice only what Liberty states. Run
eco3_slicepower repeats the drop with 50 mW for each slice (its own
whole run's figure).

Hold in scan shift
------------------

The sign-off missed hold in ``scan_shift`` at the fast corner by 15.3 ps
on the scan inputs of ``u_slice3``. Routing repaired hold in ``func_on``
alone. Each port budget is set against the register nearest the mean clock
arrival, chosen when the constraints are read. Read before any wires, the
flow took ``g_link[1].u_link.buffer_quads[268]``, whose clock came 14 ps
later than that of the register that the sign-off took, and so saw the
worst of these paths at -3.0 ps.

Routing now times ``func_on`` at the slow and fast corners and
``scan_shift`` at the fast one together, and reads both modes again on the
global routes, where the same paths read -21.0 ps. The repair then meets
hold in both.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ns)
     - hiz_top_signoff_full_1 layout
     - eco3
   * - Setup slack
     - 0.0104
     - 0.0609
   * - Hold slack
     - -0.0153
     - 0.0059
   * - VDD, VSS drop (%)
     - 4.25, 4.46
     - 1.32, 1.44

M4.S.2 at the macro pins
------------------------

The window of the first marker holds, on M4, the end of a level-1 macro's
supply rail at x = 102.144 um and that macro's pin from x = 102.168 um,
both as the kit's LEF draws them, 24 nm apart where the rule asks for
40 nm. Each of the 668 markers has its two edges on such a pin and rail,
at the four level-1 macros and at the leaf banks inside the slices. No
wire of the design takes part, so the item is listed as a tool item.
``make check-macro-spacing`` runs the kit's deck on windows around every
macro, with and without the design's shapes, and fails on any marker that
the design adds. It found none:

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Markers with the design
     - Markers of the macros alone
     - Design-made
   * - hiz_slice
     - 8
     - 560
     - 560
     - 0
   * - hiz_top
     - 36
     - 2,656
     - 2,656
     - 0

Its fault case, an M4 wire 30 nm from a bank pin, makes it fail with two
markers. The check counts edges in flat windows, so the top's count holds
every slice's banks. The sign-off's count of 668 was not matched to it.
