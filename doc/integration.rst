Integration notes
=================

These notes are for you if you place Sebastopol-HZ in a render back end. The
block is delivered as the top level ``hiz_top`` with its four slice
partitions already placed inside it. The top stays on VDD and keeps
answering queries, and the slices sit on the switched supply VDD_SW, which
your power manager may remove after a handshake.

The notes describe release 1.4, which comes in two speed grades from one
source tree: the 1.06 GHz part (period 943.3 ps) and the 1.15 GHz grade
(period 869.6 ps). Both have the same RTL, ports, budgets in ps, modes and
power sequence, and the same cycle behaviour at every port. Each grade has
its own layouts, because synthesis and every repair step read the period.
Release 1.4 changes the power control at the end of reset, which lies in
the top, so the slices keep their layouts and the tops were laid out again.
The top's pins keep their edges, layers and groups, but 788 of the 1.06 GHz
part's 1,218 pins moved along their edge since release 1.3, so read the
LEF of the release that you place. The figures below are those of the
1.06 GHz part from its release run signoff_release_16 unless another run is
named. The section Speed grades gives the figures of the 1.15 GHz grade.
Earlier releases are rebuilt from their release commits with ``make
release-rebuild RELEASE=1.0``, ``1.1``, ``1.2`` or ``1.3``.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the final databases
into ``build/GRADE/handoff/``, which is not kept in the repository, and
``make check-handoff-release`` puts both grades' folders side by side in
``build/handoff/1060/`` and ``build/handoff/1150/``. It builds
the layouts and their views first where they are missing or out of date, and
it copies again only when a source or the commit has changed. Each file is
named after its level (``hiz_top`` or ``hiz_slice``), corner (``slow``,
``typical``, ``fast``) or mode (``func_on``, ``func_off``, ``scan_shift``).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Note
   * - GDS
     - ``hiz_top.gds``, ``hiz_slice.gds``
     - the top with the four slices merged, and the slice alone
   * - Verilog netlists
     - ``hiz_top.v``, ``hiz_slice.v``
     - after routing and scan stitching
   * - LEF
     - ``hiz_top.lef``, ``hiz_slice.lef``
     - abstracts with every used layer blocked over the outline
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - one file per corner, each written in a session of its own
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - one file per corner
   * - SDC
     - ``LEVEL_MODE.sdc``
     - one self-contained file per mode
   * - UPF
     - ``hiz_top.upf``
     - two domains, the switched supply, the clamps
   * - Manifest
     - ``MANIFEST``
     - every file with its size in bytes, its SHA-256 and its source, and
       the commit, marked ``-dirty`` when the checkout had changes

The Liberty views are written from constraints with the core clock alone, no
input driver and no derate, so that you apply your own. The top's views hold
``scan_en`` at 0, so they time the functional mode alone. The memory macros
have a typical view alone, which every corner reads. Note that the kit has
one set of extraction rules, so the three SPEF files of a level hold the
same parasitics.

The SDC files are the committed mode constraints, read on the final layout
with the slow corner's parasitics and written back by the timer. Every
object is named in full, and each port budget refers to the clock pin of the
register nearest the mean clock arrival. Times are in ps and capacitances in
fF, as in the kit's libraries.

``make check-handoff`` reads the folder back and fails on any mismatch. It
compares the ports of each level's netlist, LEF and Liberty views bit by bit,
looks up every object that the SDC files name and every net of the SPEF files
in the netlist, and checks the size and checksum of every file against the
manifest. It also checks that the top's GDS contains the slice cell as the
slice's GDS has it, and that delays fall from the slow to the fast view.
``make test-check-handoff`` damages copies of the folder and expects the
check to fail on each.

Outline and pins
----------------

The outline is an L of 357.264 um by 435.780 um with its northeast quarter
notched for the color cache, from the corner at (178.632, 217.890) um. The
footprint ports are on the west edge and every other signal port is on the
south edge. The north edge, the east edge and the two notch edges have no
pins, so you can abut the color cache there. The top routes on M1 to M7 and
the slices on M1 to M6. M8 and M9 carry the power grid and its bumps.

The top's LEF gives the bounding box of the L as its size, since a LEF
macro's size is a rectangle, and blocks each layer over the L alone, in
two rectangles a layer, so the notch is free on every layer (run
outline_check_1). The kit's
technology LEF has no overlap layer to describe the L, so a tool that
judges macro overlap by the size alone still sees the notch as taken.
The GDS draws the L as its boundary shape, on layer 235/0, and ``make
check-outline`` fails an obstruction that reaches outside it.

The final layout of run signoff_release_16 has 1,215 signal pins (the LEF of
its hand-off, read back):

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports
     - Pins
     - Position along the edge (um)
   * - west, M4
     - ``fp0_data[543:0]``
     - 544
     - y 3.132 to 107.868
   * - west, M4
     - ``fp0_valid``, ``fp0_ready``
     - 2
     - y 62.076, 62.172
   * - west, M4
     - ``fp1_data[543:0]``
     - 544
     - y 109.980 to 213.180
   * - west, M4
     - ``fp1_valid``, ``fp1_ready``
     - 2
     - y 161.916, 161.820
   * - south, M5
     - ``scan_in[33:0]``
     - 34
     - x 3.132 to 274.236
   * - south, M5
     - ``scan_out[33:0]``
     - 34
     - x 30.108 to 297.468
   * - south, M5
     - ``scan_en``, ``scan_clk``, ``rst_n``, ``clk``
     - 4
     - x 63.612 to 67.836
   * - south, M5
     - ``qry_ready``
     - 1
     - x 82.044
   * - south, M5
     - ``res_bound[31:0]``, ``res_valid``, ``res_level[1:0]``
     - 35
     - x 115.740 to 121.596
   * - south, M5
     - ``qry_valid``, ``qry_level[1:0]``, ``qry_index[9:0]``
     - 13
     - x 121.116 to 133.788
   * - south, M5
     - ``pwr_ack``, ``pwr_req``
     - 2
     - x 173.340, 173.436

That makes 1,092 pins on the west edge and 123 on the south edge. The
supply pins are the M9 straps of the top's grid, 1.9 um wide on a 6 um
pitch, inside the outline: 59 shapes of VDD, 53 of VDD_SW and 112 of VSS.
One strap each of VDD_SW and VSS, beside the notch corner, is 1.6 um wide.

The slice's abstract is 79.272 um by 182.520 um. Its 340 signal pins are on
M5 along its south edge, from x 0.780 to 55.020 um, and its supply pins are
17 M6 straps each of VDD_SW and VSS across its core.

Port budgets
------------

The constraints of each mode set these external delays in ps, against
``core_clk`` in ``func_on`` and ``func_off`` and against ``scan_clk`` in
``scan_shift``. Every minimum is 0. Each input is driven by a ``BUFx2`` and
each output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func_on``, max
     - ``func_off``, max
     - ``scan_shift``, max
   * - ``fp0_valid``, ``fp0_data``, ``fp1_valid``, ``fp1_data``
     - in
     - 420
     - 420
     - 420
   * - ``fp0_ready``, ``fp1_ready``
     - out
     - 470
     - 470
     - 470
   * - ``qry_valid``, ``qry_level``, ``qry_index``
     - in
     - 520
     - 520
     - 520
   * - ``qry_ready``
     - out
     - 470
     - 470
     - 470
   * - ``res_valid``, ``res_level``, ``res_bound``
     - out
     - 470
     - 470
     - 470
   * - ``pwr_req``
     - in
     - 380
     - 380
     - 380
   * - ``pwr_ack``
     - out
     - 380
     - 380
     - 380
   * - ``scan_en``, ``scan_in``
     - in
     - 377.3
     - 377.3
     - 4,000
   * - ``scan_out``
     - out
     - 377.3
     - 377.3
     - 4,000

The scan budgets are 40% of the mode's clock period, since the tester
launches and samples 40% of a period from its own edge. The two ready
outputs take the result port's 470 ps, because the producer registers them
at its own pins. ``rst_n`` has no clocked budget: its path to the reset
synchronizer is bounded to 943.3 ps in every mode, with no hold check. In
the functional modes ``scan_en`` and ``scan_clk`` are held at 0, and in
``scan_shift`` ``scan_en`` is held at 1 and ``clk`` at 0. In ``func_off``
the clamps and the slice reset are also held at their off values.

Clocks and reset
----------------

Drive ``clk`` with a period of 943.3 ps or more (1.06 GHz), or of 869.6 ps
or more for the faster grade, and ``scan_clk`` with a period of 10 ns or
more for shift. The clocks are asynchronous to each other. Stop both clocks
low while ``scan_en`` changes, and wait at least one ``scan_clk`` period
(10 ns) before the next edge of either clock. The clock mux is a plain
AND-OR gate whose select must not change under a running clock, and every
mode holds ``scan_en`` constant, so no mode times its tree. ``make
scan-en-settle`` times it alone on the final layouts at the slow corner:
the latest arrival at any of its 16,686 loads is 2.41 ns in the 1.06 GHz
part and 1.98 ns in the 1.15 GHz grade (run scan_en_settle_1). Hold ``rst_n`` low for at least 8
cycles of a running ``clk``. It may be asserted at any time and is released
inside the block through a two-stage synchronizer.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` measured these in run signoff_release_16. Figures are
late rising-edge arrivals at register and memory clock pins, with extracted
parasitics of the final layouts and the 5% derate, from the clock port of
the level named. A slice alone is timed from its own ``clk`` pin, and the
top and flat rows from the top's ``clk`` or ``scan_clk`` port, so they
include the top's clock mux, the slice clock gates and the slices' own
trees. Every figure rests on the typical-only memory models and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock (mode)
     - Corner
     - Registers: insertion (ps)
     - Registers: skew (ps)
     - Memories: insertion (ps)
   * - ``hiz_slice``
     - ``core_clk`` (``func_on``)
     - slow
     - 202.8 to 222.2
     - 19.4
     - 192.2 to 217.1
   * - ``hiz_slice``
     - ``core_clk`` (``func_on``)
     - fast
     - 118.7 to 133.0
     - 14.3
     - 113.2 to 128.2
   * - ``hiz_slice``
     - ``scan_clk`` on ``clk`` (``scan_shift``)
     - slow
     - 202.8 to 222.2
     - 19.4
     - 192.2 to 217.1
   * - ``hiz_slice``
     - ``scan_clk`` on ``clk`` (``scan_shift``)
     - fast
     - 118.7 to 133.0
     - 14.3
     - 113.2 to 128.2
   * - ``hiz_top``, own registers
     - ``core_clk`` (``func_on``)
     - slow
     - 417.4 to 462.7
     - 45.3
     - 479.9 to 482.9
   * - ``hiz_top``, own registers
     - ``core_clk`` (``func_on``)
     - fast
     - 258.7 to 288.6
     - 29.9
     - 289.7 to 293.7
   * - ``hiz_top``, own registers
     - ``scan_clk`` (``scan_shift``)
     - slow
     - 460.8 to 506.1
     - 45.3
     - 523.3 to 526.3
   * - ``hiz_top``, own registers
     - ``scan_clk`` (``scan_shift``)
     - fast
     - 270.5 to 300.5
     - 29.9
     - 301.5 to 305.5
   * - flat, 16,504 registers
     - ``core_clk`` (``func_on``)
     - slow
     - 417.4 to 469.8
     - 52.4
     - 428.6 to 482.9
   * - flat, 16,504 registers
     - ``core_clk`` (``func_on``)
     - fast
     - 258.7 to 288.6
     - 29.9
     - 260.7 to 293.7
   * - flat, 16,504 registers
     - ``scan_clk`` (``scan_shift``)
     - slow
     - 460.8 to 513.2
     - 52.4
     - 472.0 to 526.3
   * - flat, 16,504 registers
     - ``scan_clk`` (``scan_shift``)
     - fast
     - 270.5 to 300.5
     - 29.9
     - 272.6 to 305.5

A slice's own tree adds 203 to 222 ps (slow) ahead of its registers. At the
top, each slice's ``clk`` pin is reached 245 to 256 ps (slow, ``func_on``)
and 152 to 157 ps (fast) after the top's ``clk`` port, so the slice
registers (439 to 470 ps, slow) end 7 ps after the top's own, and the flat
skew (52.4 ps) is a little wider than the top's (45.3 ps). The early end is
the footprint port registers, which the top's clock tree drives 20 to 35 ps
ahead of the mean register arrival, so that the footprint inputs need fewer
hold buffers. In ``scan_shift`` the path through the clock mux's scan leg
adds about 43 ps (slow) and 12 ps (fast) at every register alike, and skew
is unchanged.

Test
----

The block has 34 scan chains. Chains 0 to 9 run through the top and chains
10+6s to 15+6s through slice s. Hold ``scan_en`` high for shift and low for
capture and for function. ``scan_out`` is low whenever ``scan_en`` is low.
The scan shift simulation of run signoff_release_16 (``make netlist-sims``)
shifted a pattern through every chain of the final netlists and found these
lengths:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops per chain
   * - 0, 1, 3, 5, 6, 8
     - ``hiz_top``
     - 695
   * - 2, 4, 7, 9
     - ``hiz_top``
     - 696
   * - 10+6s
     - slice s
     - 397
   * - 11+6s to 15+6s
     - slice s
     - 398

That is 6,954 scan flops in the top and 2,387 in each slice, so a full
load takes 696 cycles of ``scan_clk``. Note that a chain of odd length
delivers its pattern inverted, as the interface specification says under
Clamps and scan.

Power grid and bumps
--------------------

Each rail has its own grid. Bumps stand on a 48 um grid with 16 um pads,
the first column 40 um from the west edge and the first row 24 um from the
south edge. Power and ground bumps alternate, so every power bump has
ground bumps on its four sides. A power bump over a slice is VDD_SW and
any other is VDD, unless no strap of that net lies under its pad, in which
case it takes the other power net. Each bump feeds the M9 straps of its net
under its pad, at three points along each strap, and every bump feeds at
least one strap. The map below is the one that the flow writes
(``bumps/bumps.csv`` in the top's build folder, ``make bumps-top``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Where
     - Current at the workload
   * - VDD
     - 10
     - 8 over the southwest quadrant (x 40 to 136 um, y 24 to 216 um) and
       2 in the top's strip under slices 2 and 3 (x 232 and 328 um, y 24 um)
     - 72.5 mA, 7.2 mA a bump
   * - VDD_SW
     - 12
     - 4 over slices 0 and 1 (x 40 and 136 um, y 312 and 408 um), 2 over
       the channel between them (x 88 um, y 264 and 360 um), which reach
       the westernmost strap of ``u_slice1``, and 6 over slices 2 and 3
       (x 184 to 328 um, y 72 to 168 um)
     - 254.2 mA, 21.2 mA a bump
   * - VSS
     - 21
     - between the power bumps over the whole outline
     - 326.7 mA, 15.6 mA a bump

The sign-off's drop analysis takes these bumps as its sources: 84 feed
points on VDD, 84 on VDD_SW and 162 on VSS
(``signoff/hiz_top.power.toml``, a copy of the flow's
``power_sources.toml``).

Run signoff_release_16 gives 40.04 mW for each slice and 205.83 mW for the
block with its four slices at the sustained full-rate workload. The
currents above are these powers at 0.63 V, with the slices' 160.15 mW on
VDD_SW and the remaining 45.69 mW on VDD (``make power-breakdown``).
These figures rest on the typical-only models of the two memory macros and
on the specification's estimates of their power (1.8 mW a leaf bank,
1.2 mW a level-1 macro), so they are estimates.

The static drop limit is 3% at 1.25 times the workload's power, which is
2.4% at the workload's power. The block shares it as 1.6% (10.1 mV) at the
top and 0.8% (5.0 mV) in the slices, because on VDD_SW the slice's drop
adds to the top's. Both are measured from the bumps, each taken as an ideal
source at its nominal voltage. Your package, bumps and chip grid drop is
therefore added on top of the block's drop, and your own budget must leave
room for it. Run signoff_release_16, on the bump map above, read 0.85% on
VDD, 1.31% on VDD_SW and 0.85% on VSS at the top, and 0.26% on VDD_SW and
0.23% on VSS in the slice. On VDD_SW the two add to 1.57%, within the 2.4%
of the whole block, and on VSS they add to 1.08%. These drops are estimates
for the same reason as the power.

Power sequence
--------------

VDD must stay on whenever the block is used. ``pwr_req`` and ``pwr_ack``
form a four-phase handshake. You may remove VDD_SW only while ``pwr_ack``
is high after your ``pwr_req`` rose, and it must be stable again before you
lower ``pwr_req``. The block sets no minimum time off. It acts on the level
of ``pwr_req`` only in its on and off states, so a request that changes in
mid-sequence is served when the sequence ends. The domains, the supply
states and the clamps are described in the document "Power intent".

The cycle counts below were measured at the ports and inside on the final
netlists of release 1.4 in run signoff_release_16 (``make power-down-top``,
part of ``make netlist-sims``). Cycle r is the cycle in which ``pwr_req`` is
first high and u the cycle in which it is first low. The normal case has
random traffic ahead of the request. The worst case has both ports offering
a tile every cycle, all into one slice, so that its input queue stays full.

.. list-table::
   :header-rows: 1

   * - Step
     - What you see
     - Specification
     - Normal
     - Worst case
   * - request
     - ``pwr_req`` high
     - r
     - r
     - r
   * - ports closed
     - ``fp0_ready`` and ``fp1_ready`` low
     - r+1
     - r+1
     - r+1
   * - drain done (d)
     - the last accepted tile's update lands in level 1 and level 2 at the
       end of d
     - r+14 at most
     - r+10
     - r+14
   * - clamps closed
     - every slice output held low
     - d+1
     - r+11
     - r+15
   * - slice clock off
     - slice clock gates off
     - d+2
     - r+12
     - r+16
   * - slice reset
     - slice reset asserted
     - d+3
     - r+13
     - r+17
   * - acknowledge
     - ``pwr_ack`` high, VDD_SW may be removed
     - d+4
     - r+14
     - r+18
   * - supply off and on
     - your power manager
     - while ``pwr_ack`` is high
     - 64 cycles off in the testbench
     - 64 cycles off
   * - release
     - ``pwr_req`` low
     - u
     - u
     - u
   * - wake
     - slice clock gates on, slice reset held for 8 slice clock edges
     - u+1
     - u+1
     - u+1
   * - open
     - slice reset released, clamps open
     - u+9
     - u+9
     - u+9
   * - refill
     - 256 refill beats into each slice
     - u+10 to u+266
     - beats at the slice pins u+12 to u+267
     - u+12 to u+267
   * - done
     - ``pwr_ack`` low
     - u+267
     - u+267
     - u+267
   * - ports open
     - ``fp0_ready`` and ``fp1_ready`` high
     - u+268
     - u+268
     - u+268

Allow 18 cycles from ``pwr_req`` high to ``pwr_ack`` high. The drain ends
in the cycle that writes the last accepted tile's update, once every
accepted CLEAR has taken effect, without waiting for the slices to return
link credits. The same simulation measured the drain in each of its 14
power-down cases:

.. list-table::
   :header-rows: 1

   * - Traffic ahead of the request
     - Drain done (d)
     - ``pwr_ack`` high
   * - random traffic (the normal case)
     - r+10
     - r+14
   * - one-slice stream on both ports, four cases (the worst case)
     - r+12 to r+14
     - r+16 to r+18
   * - row-major stream over all four slices, two cases
     - r+11, r+12
     - r+15, r+16
   * - one tile alone
     - r+9
     - r+13
   * - tiles into idle slices 0 and 1, accepted together
     - r+10
     - r+14
   * - last updates of slices 0 and 1 in one cycle
     - r+13
     - r+17
   * - CLEAR alone, or a tile dropped beside a CLEAR
     - r+2
     - r+6
   * - CLEAR behind a one-slice stream on ``fp1``
     - r+11
     - r+15
   * - CLEAR on ``fp0`` beside a one-slice stream on ``fp1``
     - r+12
     - r+16

Every case drained in the same cycle as on the netlists of release 1.1
(run signoff_release_6), against which the specification's bound of r+14
was set. The longest drain, 14 cycles, comes from a stream into one slice
on both ports, where a tile accepted in r waits behind three others for
the same link. The testbench's ``drain_stream`` test on the RTL of release
1.2 (``make bench-drain-stream``) found the same bound, r+14, for that
stream in each of four phases and for a burst of four tiles into each idle
slice. A power-up always takes 267 cycles from ``pwr_req`` low to
``pwr_ack`` low.

Queries are answered in every phase, and ``qry_ready`` stayed high
throughout. The footprint ports are not ready from r+1 until u+268, and a
footprint that you present in that time waits at the port. Run
signoff_release_16 counted the answers of each phase over the 14 power-down
cases, by the cycle in which the query read the levels:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Footprints
     - Tile query, ``res_level``
     - Block, bin
   * - on
     - before r and from u+268
     - accepted
     - 0 (1373 answers)
     - 1 (361), 2 (689)
   * - drain
     - r+1 to d
     - not ready
     - 0 (22)
     - 1 (27), 2 (51)
   * - clamp to acknowledge
     - d+1 to d+3
     - not ready
     - 0 (12)
     - 1 (4), 2 (12)
   * - off
     - d+4 to u
     - not ready
     - 0 (187)
     - 1 (154), 2 (357)
   * - wake
     - u+1 to u+9
     - not ready
     - 0 (21)
     - 1 (20), 2 (49)
   * - refill
     - u+10 to u+267
     - not ready
     - 0 (309) or 1 (295)
     - 1 (627), 2 (1231)

Level 1 stays in the top, so tile queries get tile bounds while the slices
are off. During the refill a tile query that meets the refill's read of
level 1 is answered from its block, with ``res_level`` 1, as the interface
specification describes under Queries.

Speed grades
------------

The 1.15 GHz grade is a hard macro of its own, with its own GDS, LEF,
netlists and views in ``build/handoff/1150/``. Its slices are synthesized
at the shorter period and come out two sites wider, so the top's L is
0.432 um wider and 833 of its 1,218 pins sit elsewhere (review row R13-7). Place the
grade that you order, and read its own LEF. Its figures come from run
signoff_release_16, and each rests on the typical-only memory models, so it
is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz part
     - 1.15 GHz grade
   * - period of ``clk``, at least
     - 943.3 ps
     - 869.6 ps
   * - top bounding box
     - 357.264 x 435.780 um
     - 357.696 x 435.780 um
   * - slice die
     - 79.272 x 182.520 um
     - 79.380 x 182.520 um
   * - setup / hold slack, slice
     - +55.9 / +12.5 ps
     - +24.1 / +13.2 ps
   * - setup / hold slack, top
     - +77.6 / +11.3 ps
     - +28.0 / +12.4 ps
   * - setup / hold slack, flat
     - +49.0 / +9.6 ps
     - +22.5 / +5.7 ps
   * - power at the workload, VDD / VDD_SW
     - 45.69 / 160.15 mW
     - 48.93 / 167.90 mW
   * - static drop, top VDD / VDD_SW / VSS
     - 0.85 / 1.31 / 0.85%
     - 0.96 / 1.38 / 0.92%
   * - latest arrival of ``scan_en`` at its loads, slow
     - 2.41 ns
     - 1.98 ns
   * - scan budget at the top's scan pins in the functional modes
     - 377.3 ps (40%)
     - 347.8 ps (40%)

Everything else in these notes holds for both grades: the ports and their
budgets in ps, the modes, the power sequence and the drain bound, the bump
pitch and rails, and the scan chains.

Open sign-off items
-------------------

The top is not signed off. Its DRC stands open on a ``tool:`` row for rule
M4.S.2 in ``tb/pending``, and the slice has the same row. The sign-off
draws each kit macro's abstract into the layout and marks the 24 nm gap
between a macro's signal pin and its own M4 supply rail, where no shape of
the design takes part (658 markers in the sampled windows of the top and
14 in those of the slice in run signoff_release_16). The project's own check
``make check-macro-spacing`` stands in. It runs the kit's deck around every
macro with and without the design's shapes, and it finds no marker that
the design adds at either level.

The top's sign-off is also open on its levels, because the slice's verdict
is open. Its mutant score passes in run signoff_release_16 (26 of 30
caught) with an extra bench that watches the memory macros for activity
while the block is idle. The locked testbench alone catches 25, which is
what the sign-off's release bars count.
