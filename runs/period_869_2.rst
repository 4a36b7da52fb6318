1.15 GHz layouts against the classes that failed at 869.6 ps
=============================================================

Run period_869_2 takes the endpoints that failed when the routed layouts of
release 1.2 were timed at 869.6 ps (run period_869_1) and times the same
endpoints on the layouts built for the 1.15 GHz grade (``make GRADE=1150``,
commit c8056bf and later). Both builds come from the same RTL and the same
flow scripts, and only the period that the constraints read differs. The
period still reaches every stage, because synthesis reads the constraints
too. The two synthesized netlists therefore differ (9,814 against 9,799
cells in the slice, 27,181 against 26,751 at the top), and logic cells
carry other names. Paths are compared by endpoint, by their stages and by
their clock arrivals, and not cell by cell.

Every figure is at the slow corner in ``func_on`` at 869.6 ps, with the
sign-off's libraries, parasitics, derates and SDC. Figures on paths
through a leaf bank or a level-1 macro rest on their typical-only models
and are estimates.

What was run
------------

The runs read a frozen copy of the 1.15 GHz build (layouts, slice views,
the top's extracted parasitics and the quick sign-off of both levels) and,
for comparison, the 1.06 GHz build of the same tree, whose layouts equal
those of release 1.2, with the sign-off exports that run period_869_1 made
of them. Nothing was rebuilt and no layout stage ran. Every session used 4
threads, and at most two ran side by side. The times given are those of
the 1.15 GHz sessions. The scripts and reports were kept in
the run's own folder, outside the repository.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - level sessions, slice and top, both layouts
     - ``scripts/run_level.sh LEVEL new|old``
     - 20 s (slice), 60 s (top)
   * - flat sessions, both layouts
     - ``scripts/run_flat.sh new|old``, which runs the project's flat
       check and then traces the same endpoints
     - 5 s
   * - per-class tables and path comparison
     - ``scripts/class_table.py``, ``scripts/parse_paths.py``,
       ``scripts/compare_paths.py``
     - not timed
   * - inserted cells, each grade
     - ``python3 scripts/inserted_cells.py`` with the arguments of
       ``make inserted-cells``, into ``cells/1060`` and ``cells/1150``
     - not timed
   * - SLVT and LVT counts, each grade and level
     - ``scripts/check_slvt.tcl`` through the layout tool, with the
       settings of ``make check-slvt``
     - not timed

Each level session reads the libraries, parasitics and SDC named in the
sign-off's own timing script for ``func_on`` at the slow corner, the
layout as the DEF that the sign-off exported, and ``CORE_PERIOD_PS=869.6``.
It reads every arc from its table alone, as the sign-off does. The layout
tool could not read the sign-off's exported database (an older schema), and
on the DEF it read the top 1.5 ps optimistic (setup +27.8 against +26.3 ps)
because of a different output slew at the clock mux. The level sessions were
therefore run with the sign-off's own timing engine, and they give the
sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Session, slow, ``func_on``
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Reference
   * - slice, 1.15 GHz layout
     - +24.1
     - +36.7
     - sign-off +24.1, +36.7
   * - top, 1.15 GHz layout
     - +26.3
     - +21.4
     - sign-off's timing table +26.3, +21.4
   * - flat, 1.15 GHz layout
     - +22.5
     - +18.7
     - the frozen flat check +22.5, +18.7
   * - slice, release 1.2 layout
     - -17.8
     - +37.4
     - run period_869_1 -17.8, +37.4
   * - top, release 1.2 layout
     - -43.9
     - +31.2
     - run period_869_1 -43.9, +31.2
   * - flat, release 1.2 layout
     - -52.3
     - +31.1
     - run period_869_1 -52.3, +31.1

Over the 19 slice and 45 top endpoints, each session's slack lies within
0.05 ps of the sign-off's own timing table. The frozen top sign-off has no
``report.json``, so its figures were read from its timing table
(``worst max 0.026271``, ``worst min 0.021441``) and not from the report.

Results
-------

Every one of the 297 endpoints that failed at 869.6 ps on the release 1.2
layouts passes on the 1.15 GHz layouts, and none is below +10 ps at any
level. The table gives the same endpoints on both layouts. Each slack pair
is the level figure and then the flat one.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (level, flat)
     - Release 1.2 layout, worst (ps)
     - 1.15 GHz layout, worst (ps)
     - Below 0, below +10 now
   * - level-1 read clock-gate enable and ``ren_in``
     - 6, 8
     - -43.9, -52.3
     - +55.6, +44.5
     - 0, 0
   * - crossbar to link register
     - 12, 24
     - -24.7, -40.9
     - +107.0, +80.5
     - 0, 0
   * - query read stage
     - 5, 19
     - -27.3, -37.5
     - +104.9, +65.6
     - 0, 0
   * - slice reduction, first half
     - 17, 148
     - -17.8, -24.7
     - +30.1, +25.7
     - 0, 0
   * - level 2 and bin recompute
     - 16, 20
     - -13.9, -20.9
     - +81.5, +70.4
     - 0, 0
   * - footprint port input
     - 1, 1
     - -13.0, -16.3
     - +27.4, +30.2
     - 0, 0
   * - query port inputs
     - 4, 4
     - -12.9, -14.4
     - +35.0, +36.3
     - 0, 0
   * - power handshake input
     - 1, 1
     - -4.6, -8.1
     - +67.7, +70.1
     - 0, 0
   * - leaf bank read to merge
     - 2, 8
     - -4.0, -7.3
     - +43.9, +42.9
     - 0, 0

Other endpoints of the same classes now come closer than the listed ones.
They passed at 869.6 ps on the release 1.2 layout and lost slack in the new
one. Three of them set the WNS of their level.

.. list-table::
   :header-rows: 1

   * - Class, endpoint
     - Release 1.2 layout (ps)
     - 1.15 GHz layout (ps)
   * - leaf bank read to merge, ``u_merge.merged_quads[367]`` from bank 5
     - +130.9 (slice)
     - +24.1 (slice WNS), +22.5 flat (flat WNS)
   * - query port inputs, ``qry_index[1]`` to ``u_query.accepted_index[1]``
     - +56.3 (top)
     - +26.3 (top WNS), +30.3 flat
   * - level 2, ``update_bound[124]`` to ``u_level2.blocks[980]``
     -
     - +35.9 (top), +26.1 flat

Flat, 48 endpoints of the bank-to-merge class and 16 of the reduction class
lie below +30 ps. No endpoint of the top lies below +26.3 ps or of the slice
below +24.1 ps.

Worst paths now
~~~~~~~~~~~~~~~

The worst listed path of each class on the 1.15 GHz layout, at its own
level, is below. Launch and capture are clock arrivals at the register pins,
late and early with the 5% derate, the capture edge taken back by one
period. For the port classes the launch is the arrival at the reference
register that the port budgets stand on, plus the budget. The data column
counts cells from the launch clock pin, with their delay and the wire
delay.

.. list-table::
   :header-rows: 1

   * - Class, endpoint
     - Launch, capture, CRPR
     - Data path
     - Setup
     - Hold buffers (ps at slow)
     - RVT, LVT, SLVT cells
   * - level-1 read gate, ``g_macro[0]`` ``ENA``
     - 464.2, 376.3, 16.6
     - 15 cells, 582.3 + 12.0 wire
     - 118.3
     - none
     - 1, 4, 10
   * - crossbar to link, ``g_link[3]`` ``link_quads[0]``
     - 445.1, 407.7, 16.6
     - 14 cells, 669.2 + 28.4 wire
     - 14.2
     - 3, 115.3
     - 7, 2, 5
   * - query read stage, ``read_alternate_bound[15]``
     - 457.6, 396.3, 49.1
     - 20 cells, 680.8 + 12.8 wire
     - 28.9
     - 3, 69.3
     - 2, 2, 16
   * - slice reduction, ``partial_bounds[31]``
     - 200.4, 164.3, 11.1
     - 17 cells, 768.5 + 1.7 wire
     - 14.2
     - none
     - 13, 4, 0
   * - level 2 and bin, ``bin[29]``
     - 446.9, 397.9, 20.7
     - 17 cells, 692.8 + 7.3 wire
     - 30.0
     - none
     - 1, 6, 10
   * - footprint port, ``fp1_valid`` to ``ready_held[1]``
     - 443.2 + 420, 383.2
     - 12 cells, 303.6 + 15.9 wire
     - 12.8
     - none
     - 1, 0, 10
   * - query port, ``qry_valid`` to ``accepted_valid``
     - 443.2 + 520, 402.5
     - 8 cells, 228.4 + 1.4 wire
     - 14.0
     - 5, 178.6
     - 5, 1, 1
   * - power handshake, ``pwr_req`` to ``state[1]``
     - 443.2 + 380, 388.2
     - 10 cells, 320.1 + 6.7 wire
     - 10.1
     - 2, 73.1
     - 4, 3, 2
   * - bank read to merge, ``merged_quads[505]``
     - 209.4 (bank gate), 177.6, 19.0
     - 13 cells, 752.9 + 2.8 wire, of which 239.8 is the macro
     - 27.3
     - none
     - 3, 8, 1

The mean register clock arrival of the top is 412.5 ps (417.8 ps on the
release 1.2 layout), and the slice's is 182.3 ps.

What changed on each path
-------------------------

The table takes the worst endpoint of each class in run period_869_1 and
splits the change of its slack into the clock (the capture arrival less the
launch arrival, with CRPR), the setup time and the data path. A positive
figure is a gain. The parts add up to the change within 0.5 ps of rounding.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack, 1.2 then 1.15 GHz
     - Clock
     - Setup
     - Data path
     - Hold buffers on the path
   * - level-1 read gate ``ENA``
     - -43.9, +55.6
     - -24.0
     - +8.5
     - +115.2
     - none, none
   * - ``g_link[3].u_link.link_quads[0]``
     - -24.7, +107.0
     - +5.9
     - +29.8
     - +96.1
     - 1 (67.6), 3 (115.3)
   * - ``u_query.read_alternate_bound[24]``
     - -27.3, +110.8
     - -23.4
     - -2.1
     - +163.3
     - 2 (75.1), 3 (69.3)
   * - ``u_reduce.partial_bounds[28]``
     - -17.8, +38.6
     - -19.9
     - +5.6
     - +70.4
     - 1 (49.1), none
   * - ``u_level2.bin[19]``
     - -13.9, +109.3
     - -22.4
     - +2.5
     - +142.9
     - 2 (79.5), none
   * - ``u_crossbar.ready_held[1]``
     - -13.0, +27.4
     - -0.3
     - +0.5
     - +40.0
     - 1 (41.7), none
   * - ``u_query.accepted_index[0]``
     - -12.9, +84.0
     - -12.4
     - -1.4
     - +110.9
     - 8 (233.8), 3 (130.4)
   * - ``u_power.state[1]``
     - -4.6, +67.7
     - +5.3
     - +6.1
     - +61.2
     - 1 (45.0), 2 (73.1)
   * - ``u_merge.merged_quads[505]``
     - -4.0, +43.9
     - -8.4
     - +9.2
     - +47.0
     - none, none

For the port endpoints the clock column holds the earlier reference
register (448.3 to 443.2 ps, a 5.1 ps gain on every port path) and the
capture register's own arrival.

Register paths. Every register path of the top closed in the data path,
against a clock that got worse. Level-1 read gate, query read stage and
level 2 lost 22 to 24 ps of clock each, since their capture registers
moved 8 to 20 ps earlier and their launch registers up to 14 ps later. The
level-1 gate is now clocked 87.9 ps before its launching register (65.8 ps
before). The data paths took the loss back, and more, with SLVT cells and
other logic.

- Level-1 read gate. The worst path no longer starts at the power
  control's state but at ``u_query.accepted_index[6]``, through 15 cells
  (17 before), 10 of them SLVT (6 before). The data path is 115.2 ps
  shorter and the gate's setup 8.5 ps smaller (118.3 ps). The enable logic
  was rebuilt, and names of the form ``remap`` appear on the path.
- Crossbar to link. The path carries three hold buffers (115.3 ps) against
  one (67.6 ps), and its wire grew from 16.6 to 28.4 ps. It still gained
  96.1 ps in the data path with five SLVT cells (none before) and wider
  drivers on the selects (``AND4x2``, ``AO33x2``, ``INVx4`` at SLVT), and
  29.8 ps of setup because the link register's D input now comes from a
  ``NAND2x1`` of 20.3 ps instead of 55.3 ps. The clock gained 5.9 ps.
- Query read stage. 15 of 19 cells are SLVT (2 of 17 before), and the
  25-load ``OR3x4`` (86.8 ps) is gone. The worst path starts at
  ``update_address[6]`` instead of ``accepted_index[1]``.
- Level 2 and bin. The path to ``bin[19]`` is 22 cells, none RVT, and both
  hold buffers (79.5 ps) are gone. The class's worst is now ``bin[29]`` at
  +81.5 ps.

Slice paths. The slice tree has 93 buffers against 175, and capture
arrivals on the traced paths came 7 to 16 ps earlier, while CRPR fell from
18.1 to 11.1 ps on the reduction paths.

- Slice reduction. The gain is the hold buffer ``hold1805`` (49.1 ps) on
  the output of ``u_merge.merged_quads[82]``, which the new layout does not
  have, and about 21 ps of rebuilt logic in the compare chain. The chain is
  still RVT (15 of 16 cells), with the same five ``OA332x1`` in series.
  The slice's 820 hold buffers against 489 are placed elsewhere.
- Bank read to merge. The macro's 239.8 ps is unchanged. The gain is
  LVT in place of RVT on the lane's compare chain (8 LVT cells against 1)
  and 9.2 ps of setup. The clock lost 8.4 ps.

The path from bank 5 into ``merged_quads[367]`` now sets the slice WNS.
It had 11 SLVT cells on the release 1.2 layout and has none, its data path
grew from 663.1 to 775.8 ps, and its slack fell from +130.9 to +24.1 ps.

Port paths
~~~~~~~~~~

The port budgets (420, 520 and 380 ps after the reference register) are
the same at both grades. No port register moved to a later clock. The
query register ``accepted_index[0]`` is clocked 17.5 ps earlier than
before, and the footprint and power registers stay 24 to 29 ps before the
mean arrival. The port classes were met inside the block.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Register clock
     - Drivers and logic
   * - footprint port
     - the 41.7 ps hold buffer is gone
     - 383.2 ps, 5.4 ps earlier
     - all 10 logic cells after the RVT input buffer at SLVT (3 of 9
       before), 40.0 ps less data delay
   * - query port
     - ``qry_index[0]`` keeps 3 of its 8 (130.4 against 233.8 ps)
     - 386.5 ps, 17.5 ps earlier
     - input buffer at SLVT, 110.9 ps less data delay
   * - power handshake
     - 2 hold buffers (73.1 ps) against 1 (45.0 ps)
     - 388.2 ps, unchanged
     - the ``OR5x1`` (77.2 ps) is gone, 61.2 ps less data delay, 6.1 ps
       less setup

The query inputs do not all improve. ``qry_index[1]`` carries 6 hold
buffers (192.5 ps) against 4 (139.9 ps) on the release 1.2 layout, and it
now sets the top's WNS at +26.3 ps.

Inserted cells and thresholds
-----------------------------

The census counts the cells that the flow added after synthesis, by the
name that each step gives them, at each grade.

.. list-table::
   :header-rows: 1

   * - Class of inserted cell
     - Slice, 1.06 GHz
     - Slice, 1.15 GHz
     - Top, 1.06 GHz
     - Top, 1.15 GHz
   * - placement repair, buffer
     - 684
     - 686
     - 4,195
     - 4,385
   * - hold repair
     - 489
     - 820
     - 3,319
     - 3,495
   * - setup repair, rebuilt logic
     - 367
     - 52
     - 461
     - 835
   * - setup repair, buffer
     - 70
     - 45
     - 1,207
     - 950
   * - electrical repair (slew, load, fanout)
     - 2
     - 1
     - 1,002
     - 1,059
   * - electrical repair (wire length)
     - 0
     - 0
     - 0
     - 1
   * - port buffers (input, output, by name)
     - 289
     - 291
     - 1,174
     - 1,174
   * - clock tree, with macro leaves, port gate feeds
     - 183
     - 101
     - 241
     - 273
   * - tie cell
     - 0
     - 0
     - 1
     - 1
   * - removed synthesized cells
     - -374
     - -99
     - -292
     - -504
   * - total inserted less removed
     - 1,710
     - 1,897
     - 11,308
     - 11,669

The synthesized netlists already differ in threshold. Synthesis chose LVT
and SLVT for more cells at 869.6 ps (slice 687 LVT and 249 SLVT against 302
and 164, top 2,346 and 1,559 against 1,395 and 1,099). The layout then
added more at the top. The SLVT share stays far under the 28% limit.

.. list-table::
   :header-rows: 1

   * - Level, grade
     - Logic cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - slice, 1.06 GHz
     - 11,509
     - 9,777
     - 1,257
     - 475
     - 4.13%
   * - slice, 1.15 GHz
     - 11,711
     - 9,817
     - 1,386
     - 508
     - 4.34%
   * - top, 1.06 GHz
     - 38,059
     - 34,083
     - 2,377
     - 1,599
     - 4.20%
   * - top, 1.15 GHz
     - 38,850
     - 30,189
     - 3,047
     - 5,614
     - 14.45%

Fill, tap and decap cells are left out of the share. At the top at
1.15 GHz, 9,894 of them are SLVT (1,600 at 1.06 GHz).

Weaknesses
----------

- The slice is closed by clock and hold-buffer placement more than by its
  logic. The reduction chain is still RVT with five ``OA332x1`` in series,
  and the bank-to-merge path that sets the slice WNS lost its SLVT cells.
  A repair that lands differently can bring both back near zero.
- Hold repair grew (820 against 489 buffers in the slice), and on the
  crossbar, power and ``qry_index[1]`` paths it added delay. The top's WNS
  is a hold-buffered port path.
- The top's SLVT count more than tripled, which costs leakage that was not
  measured.
- The level-1 gate is clocked 22.1 ps earlier relative to its launch than
  before. The class passes on logic speed alone.

What was not run
----------------

- Only ``func_on`` at the slow corner was traced. ``func_off``, the typical
  and fast corners, hold paths by class and scan shift were not traced.
  The slice sign-off gives the same slow setup in ``func_off`` as in
  ``func_on`` (+24.1 ps), and the frozen top sign-off has no report to read
  ``func_off`` from.
- The link budgets into and out of the slices, the slice view's minimum
  period and the narrow link paths beyond the notch were not measured
  again.
- No layout stage ran, and no repair was tried. Power and leakage were not
  measured.
- The flat figures come from the project's flat check, and the level
  figures from the sign-off's timing engine, since the layout tool read the
  top 1.5 ps away from the sign-off.
- The classifier of run period_869_1 was imported once in this run, and
  on import it wrote its endpoint table again into that run's folder. The
  table has the same 595 rows, and its ``func_on`` rows are identical to a
  copy taken before. Only its time stamp changed.
