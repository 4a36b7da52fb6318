Sebastopol-HZ design plan
=========================

Sebastopol-HZ is the hierarchical-Z updater of one render back end. It keeps
four levels of depth bounds for a bin of 256x256 pixels: the leaf (one
min/max pair per 2x2 quad, 65,536 entries), level 1 (one pair per 8x8 tile,
1,024 entries), level 2 (one pair per block of 64x32 pixels, 32 entries)
and the bin bound. Two footprint ports from shader export each deliver one
tile a cycle, and one query port answers one cull query a cycle. The block
runs at 1.06 GHz (943.3 ps) at the slow corner of ASAP7 (SS, 0.63 V,
100 C).

What you see at the ports is specified in the interface specification. This
page describes how the block is built, clocked, powered and laid out.

Structure
---------

The design has two levels. ``hiz_slice`` is a hardened partition that holds
one quarter of the leaf, placed four times as ``u_slice0`` to ``u_slice3``
on the switched rail VDD_SW. ``hiz_top`` holds the slices, the four level-1
macros and all always-on logic on VDD.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - port registers
     - top
     - one 544-bit input register per footprint port, no logic ahead of it
   * - crossbar and links
     - top
     - 2x4 crossbar, a whole-tile buffer and a beat serializer per link,
       four credits per link
   * - CLEAR barrier
     - top
     - holds a CLEAR until everything before it has landed
   * - level-1 wrappers
     - top
     - four 128x64 1R1W macros with 256 cleared flags each, collision rule
   * - level 2 and bin
     - top
     - 32 block bounds and the bin bound in flops, two update ports,
       a holding register per slice
   * - query pipeline
     - top
     - port register, level read, result register
   * - power control
     - top
     - drain, clamps, slice clock gates, slice reset, refill, handshake
   * - clamps
     - top
     - an AND gate on every slice output, beside the slice's pin edge
   * - input queue
     - slice
     - four tile entries, credit return
   * - bank scheduler
     - slice
     - read and write slots, forwarding from the packet one ahead
   * - merge lanes
     - slice
     - 16 lanes (``LANES``) of 16-bit min and max under the mask
   * - cleared flags
     - slice
     - 256 flags and the CLEAR pair
   * - reduction
     - slice
     - merged tile to one bound in two cycles
   * - leaf banks
     - slice
     - eight ``fakeram_256x64`` banks behind wrappers

SRAMs, clock gates, the clock mux, the clamps and the reset synchronizer
stand behind wrappers, so a change of library touches only the wrappers.

Data flow
---------

A footprint is registered at its port. The crossbar sends it to its slice
``{ty[0] ^ tx[1], tx[0]}`` over a link of two beats, since a slice takes one
tile every two cycles. Each link has a whole-tile buffer ahead of the
serializer: where a stream sends one slice two tiles in adjacent cycles (at
row ends of a row-major stream, and in every second group of the 2x2 order)
the second tile waits in the buffer and its port register is free for the
next tile. When both ports target one link in one cycle, they take turns.

The slice merges the tile into the eight banks by read, merge and write. The
banks are single port, so under full load reads and writes fall in pairs
(read, read, write, write). The merge takes the registered bank output, the
CLEAR pair for a cleared tile, or the merged result of the packet one ahead
when it has the same address. This one-cycle loop through the merged
register is the slice's critical path. A two-cycle reduction gives the
tile's new bound, which the slice sends to the top.

The top writes the bound into level 1 at once and passes it to level 2 and
the bin through a holding register per slice. Update port 0 serves slices 0
and 1, port 1 slices 2 and 3. Leaf merges only widen a bound, so min and max
of the update into the block and the bin are exact.

A CLEAR costs no sweep: it sets a cleared flag per leaf tile and per
level-1 entry in one cycle, and loads level 2 and the bin. The ports stop
from the CLEAR until everything before it has landed, about twelve cycles.

Latency budget
--------------

Each step below ends with a register loaded at the end of its cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - footprint accepted into the port register
   * - 1
     - crossbar, link register (first beat)
   * - 2
     - slice input register (first beat)
   * - 3
     - slice input register (second beat)
   * - 4
     - bank read
   * - 5
     - merge into the merged register
   * - 6
     - bank write, first half of the reduction
   * - 7
     - second half of the reduction, slice update register
   * - 8
     - clamp, top update register
   * - 9
     - level-1 write, level-2 and bin update

A tile query accepted in cycle 8 reads level 1 in cycle 9 and takes the
write data, and a block or bin query accepted in cycle 9 reads the new
level 2. The requirement is 12 cycles. Contention on an update port can
delay level 2 and the bin by two cycles, and a tile that waits for a bank
slot adds one.

Clocking
--------

``clk`` (``core_clk``, 943.3 ps) and ``scan_clk`` (10 ns, shift only) meet in
one clock mux near the south pins, selected by ``scan_en``. The two clocks
are asynchronous and never active together, so they form exclusive groups
behind the mux. The top drives each slice's clock through its own clock gate
in the always-on logic; the power control opens the gate, and ``scan_en``
drives its test enable. The capture cycle of scan test uses ``core_clk``, so
``func_on`` covers it.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. Every other flop uses a synchronous reset, because the kit's
scan flops have none.

Power intent
------------

The slices form one domain on VDD_SW, which the chip's power manager cuts
during passes that write no depth. The top stays on VDD and keeps answering
queries. The UPF describes the two domains, the switched supply and the
clamps. The kit has no power switch cell: the switch is outside the block.

Before power-down the top drains every packet to level 2, closes the clamps,
stops the slice clock and asserts the slice reset, then acknowledges. After
power-up it runs the slice clock with the reset held, opens the reset and the
clamps, and refills every leaf tile from its level-1 bound. The sequence and
its cycle counts are in the interface specification.

Test
----

Scan flops are swapped in after the floorplan and chains are stitched by
location after a first global placement. Each slice has six chains and the
top ten, at most about 1,000 flops each. A slice's chains reach the top-level
scan ports through the clamps, which are transparent in shift, and every
``scan_out`` is gated by ``scan_en``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Case analysis
   * - ``func_on``
     - ``core_clk``
     - ``scan_en`` = 0
   * - ``func_off``
     - ``core_clk``
     - ``scan_en`` = 0, clamps and slice reset at their off values (top);
       slice held in reset with its clock running (slice)
   * - ``scan_shift``
     - ``scan_clk``
     - ``scan_en`` = 1

Floorplan
---------

The outline is an L: the northeast quarter of the bounding box is notched
for the color cache, so the block is three equal quadrants. The top's logic
takes the southwest quadrant, where the footprint pins on the west edge and
the query and handshake pins on the south edge meet. Slices 0 and 1 stand
side by side in the northwest quadrant above it, and slices 2 and 3 side by
side in the upper part of the southeast quadrant, beyond the notch corner,
over a strip of the top along the south edge. Every slice is placed R0, so
its link and update pins are on its south edge, facing the top. The two
channels between neighbouring slices are at most 12 um wide, and no signal
runs over a slice. The notch edges carry no pins.

Inside a slice the eight banks stand in two columns of four with their pin
edges facing a central column of logic: the left column is mirrored (MY) and
the right column is R0, because the macro's pins are on its left edge. The
merge lanes of each bank sit beside its pins, and the input queue and the
reduction sit at the south end near the slice pins.

The crossbar sits near the west pins; the level-1 macros, level 2 and the
query logic near the south pins; the power control beside the handshake pins.

Slice utilization
~~~~~~~~~~~~~~~~~

The slice is sized for the specification's partition utilization of 54%.
The floorplan sums the area of the synthesized cells, each flop at the area
of the scan flop that replaces it, and of the eight banks, and sets the core
width so that they fill 54% of the core. The height is fixed by the four
stacked banks and the 44 rows under them, which gives a core of 86.184 um by
180.360 um (15,544.1 um2).

Utilization is the area of the standard cells, the tap cells and the banks
over the core area, which is the extent of the rows. Fill and decap cells
are not counted, because they only take up the room that the rest leaves.
The partition check (``make check-partitions``) applies the same rule to the
final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um2)
     - Taps (um2)
     - Banks (um2)
     - Utilization
   * - floorplan, synthesized netlist
     - 2,775.7 (17,346 cells)
     - 49.9 (1,710 taps)
     - 5,617.9
     - 54.32%
   * - final layout
     - 2,938.9 (19,308 cells)
     - 49.9 (1,710 taps)
     - 5,617.9
     - 55.37%

The taps add 0.3 points to the 54% that the floorplan aims at. The final
layout adds 1,962 cells, the buffers and inverters of placement repair, port
buffering, the clock tree and hold repair, which add another point. Its
6,105.2 um2 of fill and decap cells are left out. Both figures come from
``make unit-sizes`` (run unit_sizes_1), which reads the slice's floorplan
and final layout in the build folder. That final layout is the one of run
hiz_slice_signoff_full_3 (19,308 cells, 2,938.9 um2).

Power grid
----------

Each rail has its own grid. The slices carry VDD_SW and VSS on M1 and M2
rails with M5 and M6 straps, and their supply pins are on M6. The top carries
VDD on its own cells and joins the slice grids from M7 to M9. Bumps stand at
48 um pitch with the rails interleaved, VDD_SW over the slices and VDD over
the top, and the sign-off configuration names each bump as a feed point.

The drop limit is 3% at 1.25 times the workload's power. Static drop scales
with power, so the limit is 2.4% at the workload's power, shared as 1.6% at
the top and 0.8% in the slice, since the two levels' drops on VDD_SW add.
The analysis adds 1.8 mW for each leaf bank and 1.2 mW for each level-1
macro; both are estimates, and so is every figure that rests on the
typical-only macro models.

At the top, M8 and M9 carry straps of 1.9 um every 6 um, the widest that
keep the deck's 1 um beside wide metal, so that a 16 um pad covers two or
three straps of its net. M7 stands every 5.4 um and M5 every 2.7 um over the
top's rows. Over the slices, where the top routes no signal, M7 stands every
1.8 um, because each slice draws some 71 mA through the 18 M6 rails of each
net. Each level-1 macro, at 7 mW, has M5 and M6 straps of its own. The
whole sign-off of this grid reads 1.33% on VDD, 1.33% on VDD_SW and 1.26% on
VSS at the top (run signoff_release_3), with the bumps' first column 40 um
from the west edge. With it at 24 um, run signoff_release_2 read 1.23%,
1.22% and 1.50%: VSS then stood nearest its limit, because the level-1
channel lay far from the VSS bumps (run hiz_top_drop_4).

Size
----

The sizes come from synthesis at the slow corner. ``make unit-sizes``
synthesizes each level a second time with the settings of its flat
synthesis, keeping every module but optimizing across its borders, and
counts each cell in the RTL instance that holds it. Its cells equal those of
the flat netlist type by type and its registers equal them name by name, so
the units add up to the flat count exactly. A unit without registers of its
own (the bank scheduler, the lanes, the unions) is counted in the module
around it. An inverter or buffer that synthesis places at the level itself
on a value that leaves a unit, mostly the output inverter of a flip-flop, is
counted in the unit that drives it. The figures below are those of run
unit_sizes_1 on commit fc93675, with the RTL of commit b9fcdfa. Cells
exclude macros, and registers are flip-flops.

.. list-table:: ``hiz_slice``
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
   * - slice level: link beat register, beat decode, bank scheduler, bank
       port
     - 1
     - 1,034
     - 283
   * - input queue
     - 1
     - 6,766
     - 2,164
   * - cleared flags
     - 1
     - 954
     - 288
   * - merge lanes
     - 1
     - 6,310
     - 1,090
   * - reduction
     - 1
     - 1,770
     - 178
   * - leaf banks (and 8 ``fakeram_256x64``)
     - 8
     - 512
     - 0
   * - total
     -
     - 17,346
     - 4,003

.. list-table:: ``hiz_top``
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Registers
   * - top level: slice update registers, refill bounds, slice reset and
       clamp enables
     - 1
     - 701
     - 164
   * - clock mux
     - 1
     - 2
     - 0
   * - reset synchronizer
     - 1
     - 9
     - 2
   * - port registers
     - 2
     - 2,166
     - 1,082
   * - crossbar
     - 1
     - 68
     - 5
   * - CLEAR barrier
     - 1
     - 96
     - 32
   * - links
     - 4
     - 12,656
     - 3,316
   * - power control
     - 1
     - 114
     - 26
   * - slice clock gates
     - 4
     - 4
     - 0
   * - clamps
     - 4
     - 196
     - 0
   * - level-1 wrappers and cleared flags (and 4 ``fakeregfile_128x64``)
     - 1
     - 3,827
     - 1,032
   * - level 2 and bin
     - 1
     - 5,854
     - 1,210
   * - query pipeline
     - 1
     - 1,044
     - 87
   * - scan output gate
     - 1
     - 35
     - 0
   * - total (and 4 ``hiz_slice`` partitions)
     -
     - 26,772
     - 6,956

The leaf banks' 512 cells are the selects of the bank write data, which
synthesis moved into the bank wrappers. In the slice, the input queue and the
merge take three quarters of the cells and 3,254 of the 4,003 registers,
because the queue holds four whole tiles and the merge holds its registered
operands and the merged tile. In the top the registers set the size: the
links' whole-tile buffers and beat registers, the port registers, level 2
and the level-1 cleared flags hold 6,640 of its 6,956 registers, and the
links alone take 47% of its cells.

The input queue never holds more than one entry: a proof under the link
rules of the interface specification shows it (``make formal``, run
mutant_survivors_2). A tile's beats come two cycles apart, a tile is read
within two cycles of its first beat, and a CLEAR is sent only to an empty
slice. Three of the four entries therefore never fill. They take 1,617 of
the slice's 4,003 registers (40%) and at least 3,257 of its 17,346 cells
(18.8%, counting each register with the cells whose only load it is, from
the unit netlist of ``make unit-sizes``). The four credits stay, since the
credit loop needs them in flight, but a queue of one entry with its credit
count kept apart would serve the same traffic. The RTL of release 1.0 and
1.1 keeps four entries.

The planned size of each level is the sum of its units.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Placed on the final layout
     - First estimate
   * - ``hiz_slice``
     - about 17,300 cells (17,346, 4,003 of them registers) and 8 banks
     - 19,308 cells, 1,710 taps and 8 banks
     - about 23,000 cells and 8 banks
   * - ``hiz_top``
     - about 26,800 cells (26,772, 6,956 of them registers), 4 macros and
       the 4 slices
     - 42,196 cells, 6,257 taps and 4 macros
     - about 15,000 cells and 4 macros
   * - whole block
     - about 96,200 cells (96,156, 22,968 of them registers) and 36 macros
     - 119,428 cells, 13,097 taps and 36 macros
     -

The slice is a quarter below the first estimate and the top 78% above it.
The design is neither padded nor cut to meet the estimates: the planned
sizes follow the design, and no logic is added or removed for size.
``LANES`` stays at 16, the top of its accepted range of 8 to 16, because 8
lanes would halve the throughput. The RTL builds the 16-lane merge alone.

The whole block holds 451,355 placed instances on its final layouts:
119,428 cells, 13,097 taps, 318,794 fill and decap cells and 36 macros, or
132,561 without fill and decap. This counts the top's final layout without
its four partitions, and the slice's final layout four times. The layouts
are those of run signoff_release_3 (top, 42,196 cells; slice, 19,308
cells). Most of the top's growth from synthesis to layout is hold buffers
(7,695) and setup repair buffers (4,714), with 1,098 input and 39 output
buffers at the ports, counted by name on the final DEF of that run.

Release 1.2
-----------

Release 1.2 is a new layout of both levels from the RTL of release 1.1,
with the recoveries below. It keeps the ports and their budgets, the locked
limits, the three modes and their constraints, the clock uncertainty, the
5% derates, the clocks, scan with every register on one of 34 chains, the
UPF, the clamps and the power sequence, the drain bound and the drain cycles
of release 1.1, the throughput and the latency. Release 1.1 is rebuilt from
its release commit (``make release-rebuild RELEASE=1.1``).

The RTL of release 1.2 is frozen at commit 20ebfa0: the RTL of release 1.1
with four changes, the one-tile slice queue, the macro clock gates, the slice
register clock gates and the bank enables. They were kept as patches until
release 1.3, which folds them into ``rtl/``.

Cells added by the layout flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of release 1.1 grows from 26,772 cells at synthesis to 42,196 on
its final layout, and the slice from 17,346 to 19,308 (run inserted_cells_1,
on the layouts of run signoff_release_6). ``make inserted-cells`` counts
each cell by class and by the path it serves, exactly to the final DEF.

.. list-table::
   :header-rows: 1

   * - Class
     - ``hiz_top``
     - ``hiz_slice``
   * - hold repair
     - 7,695
     - 166
   * - placement repair (repeaters of timing-driven placement)
     - 4,363
     - 1,403
   * - electrical repair and tie cells
     - 1,579
     - 6
   * - port buffers
     - 1,173
     - 290
   * - setup repair after the tree
     - 522
     - 146
   * - clock tree
     - 238
     - 102
   * - synthesized cells removed
     - -146
     - -151

Of the top's hold buffers, 7,023 sit on the footprint ports, about 6.5 for
each bit. A footprint input may change at the mean clock arrival, and the
port registers are clocked about 17 ps after it, behind their clock gates.
The hold check takes the mean arrival early and the register's late, so the
5% derates on about 400 ps of tree add another 41 ps, and each bit needs
about 60 ps of delay at the slow corner. At global route the repair also
padded bits that already met its margin, about 2,300 buffers. Another 391
serve scan stitches between flops on clock leaves up to 43 ps apart, and
118 the inputs of the level-1 macros, whose clock pins are reached after
the registers that drive them. The placement repeaters serve long wires,
1,687 of them on the links to slices 2 and 3 beyond the notch. The slice
shows the port effect on a smaller scale (111 hold buffers on its link
ports).

Workload power
~~~~~~~~~~~~~~

At the workload the block takes 264.2 mW (run signoff_release_6, typical
corner, activity of the testbench's ``workload`` test). VDD carries 64.1 mW
for the top and VDD_SW 200.1 mW for the four slices (run
power_breakdown_1, ``make power-breakdown``).

.. list-table::
   :header-rows: 1

   * - Kind
     - VDD (mW)
     - VDD_SW (mW)
   * - macros, by their Liberty models
     - 22.93
     - 91.68
   * - macros, the specification's estimates
     - 4.80
     - 57.60
   * - clock tree
     - 3.90
     - 7.85
   * - flip-flops, internal and outputs
     - 12.25
     - 23.47
   * - logic
     - 19.67
     - 15.35
   * - leakage
     - 0.54
     - 4.15

The macros take 181.7 mW: 114.6 mW by their models, 4.7 mW of their
leakage and 62.4 mW of estimates. The kit's models charge every edge of a
macro's clock pins whether the macro is enabled or not, so a leaf bank
takes 2.99 mW with its leakage and a level-1 macro, with two clocked ports,
5.86 mW, before the estimate is added. The links take 22.0 mW of the top, most of it in the
repeaters of the link wires, and the input queue and the merge take 4.5 and
4.0 mW of each slice. Every flip-flop's clock pin takes about 1.28 uW
whether it loads or not. Every figure rests on typical-only macro models and
is an estimate.

Recoveries
~~~~~~~~~~

Each recovery below keeps everything listed at the head of this section.
The savings are those measured on the 1.2 layouts, each named by its run.

The slice's input queue holds one tile (``rtl/slice/hiz_slice_queue.sv``).
Its entry loads on every push, also at the edge at which its tile is read,
which the full-rate row-major stream needs at every fourth edge, and a
refill beat writes the banks from the beat register without entering the
queue. The top keeps four credits per link, of which at most three are ever
out. With the queue cut alone the slice synthesizes to 10,864 cells and
2,379 registers, against 17,354 and 4,003 in release 1.1 (``make formal``
proves the queue, run layout_1_2_1).

The macros' clocks are gated by their enables (patch 30): the level-1
macros' read and write clocks and each leaf bank's clock. The slice's
cleared flags are clocked in groups of 32 by a gate that opens on reset,
CLEAR, a read drop or a refill drop in the group, and its merge operands
and merged tile through one gate per bank on the load enables that release
1.1 gave them (patch 31). A tile writes back only the banks whose quads it
changes (patch 32); under the link rules a skipped bank would be written
with the word that it holds, and the merge takes a bank's read data only
after an access to that bank (``make formal``, run write_skip_proof_1).
The sign-off also runs an extra bench that fails any leaf bank or level-1
macro clocked with its enable high while the block is idle (run
bank_watch_1).
Every new gate takes ``scan_en`` as its test enable. The
top's own registers are not gated: their gates clocked them 70 ps behind the
rest of the tree, which moved the mean arrival that the port budgets count
from, and the query inputs then missed setup (run layout_1_2_1). Each gated
bank is fed from the tree net that clocks it nearest the mean register
arrival, and each gated level-1 macro hangs on a register leaf as before.

Once the top's tree stands, each port clock gate is fed by a chain of
buffers from a net nearer the root, so that the port registers are clocked
about 35 ps before the mean arrival at the slow corner and never more than
40 ps from it (the sign-off's window for registers on port paths is 5% of
the period, 47 ps, at every corner). The chains are stitched again leaf by
leaf, each keeping its flops, its scan input and its scan output gate. Hold
repair pads only the ends below its margin, and a scripted ECO on the
routed top pads the ends that the extracted wires leave within 14 ps of
hold (``make hold-eco-top``); the sign-off reads fast-corner hold about
2 ps below the layout's timing, so that the top keeps the 12 ps of release
1.1. Before it pads, the ECO takes out the hold buffers that setup needs
back: the routing stage pads hold on the global routes, and on the
extracted wires 103 of its buffers stand on paths with under 60 ps of
setup slack, 100 of them with over 30 ps of hold slack. Each goes, worst
setup first, while the hold slack through it, less its delay at the slow
corner, stays 10 ps above the margin. On the release layouts 47 went, and
the top's sign-off setup rose from +12.3 to +29.8 ps (run hold_trim_1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - slice cells and registers at synthesis
     - 17,346 and 4,003
     - 9,799 and 2,387
   * - slice cells on the final layout (hold repair)
     - 19,308 (166)
     - 11,509 (489)
   * - slice die
     - 88.344 x 182.520 um
     - 79.272 x 182.520 um
   * - top cells at synthesis and registers
     - 26,772 and 6,956
     - 26,751 and 6,956
   * - top cells on the final layout (hold repair)
     - 42,196 (7,695)
     - 38,059 (3,319)
   * - top die, bounding box of the L
     - 393.552 x 435.780 um
     - 357.264 x 435.780 um
   * - slice power at the workload
     - 50.03 mW
     - 40.04 mW
   * - block power at the workload, VDD and VDD_SW
     - 264.2 mW (64.1 and 200.1)
     - 205.8 mW (45.7 and 160.2)

The figures of release 1.2 are those of run signoff_release_9, which run
signoff_release_13 repeated on the release commit, and those of
release 1.1 of run signoff_release_6. The macros take 140.2 mW of the
205.8 mW: 77.8 mW by their models, 4.7 mW of leakage and 62.4 mW of
estimates, against 181.7 mW in release 1.1. The rest of the saving comes
from the one-entry queue (the queue takes 1.6 mW of a slice, against 4.5)
and from the gated merge and flag registers.

The planned size of release 1.2 follows from these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned, at synthesis
     - Placed on the final layout
     - First estimate
   * - ``hiz_slice``
     - about 9,800 cells (9,799, 2,387 of them registers) and 8 banks
     - 11,509 cells, 1,710 taps and 8 banks
     - about 23,000 cells and 8 banks
   * - ``hiz_top``
     - about 26,800 cells (26,751, 6,956 of them registers), 4 macros and
       the 4 slices
     - 38,059 cells, 6,206 taps and 4 macros
     - about 15,000 cells and 4 macros
   * - whole block
     - about 66,000 cells (65,947) and 36 macros
     - 84,095 cells, 13,046 taps and 36 macros
     - about 107,000 placed instances

The slice is well below the first estimate, and the top is 78% above it,
because the links, the port registers, level 2 and the level-1 cleared
flags hold whole tiles and bounds in flops. The block places 97,141 cells
and taps against the estimate's 107,000 instances.

Of the slice's hold buffers, 159 now serve the bank inputs, 158 the link
ports and 166 scan stitches. The slice is sized at 52% of its synthesized
area, because taps, port buffers, placement repair, the clock tree and the
bank gates add about 3.8% of that area, and its final layout stands at
53.6%. Its six chains hold about 400 flops each; the interface
specification gives the figure of release 1.1.

The links' whole-tile buffers and beat registers stay as they are. Every one
of them fills under the link rules, and the buffer holds a waiting tile for
one cycle in about a quarter of the workload's cycles (run link_storage_1,
``make formal-links``), so cutting it would cost throughput. Only eight
counter bits of the four links never set, which is not worth a change.

The slice's outline shrinks with its cells, and the top's L outline follows
the slices, with the same channels, notch, pin edges and bump pitch. The
port buffers, which the sign-off requires at every switching port, and the
repeaters of the long link wires, which the L outline sets, stay. The
top's worst setup end is now the enable of a level-1 macro's read gate, a
check that the macro gates bring in.

The project's flat timing check of release 1.2 (``make flat-timing``)
reads every arc from its Liberty table, as the sign-off does. With the
layout tool's default, which times the inputs of a gate that carry one
signal as switching together, the flat reading of the slice's bound compare
chain lost 24 to 28 ps at each OA332 whenever the slice reset was held by
case analysis, and read 184.8 ps short in ``func_off`` at the slow corner,
where the slice's own sign-off reads +55.9 ps on the same path (run
flat_timing_3). The check prints that default reading as a note beside its
own.


Release 1.3
-----------

Release 1.3 adds a 1.15 GHz speed grade (period 869.6 ps) beside the
1.06 GHz part. Both grades are built from one source tree and one set of
flow scripts, and the core clock's period is the one setting that differs
between them. ``GRADE`` (1060 or 1150) sets the period that the constraints
read from ``CORE_PERIOD_PS`` and a build folder of its own,
``build/GRADE/``. The sign-off configurations of the 1.15 GHz grade are
written from those of the 1.06 GHz part (``make grade-configs``). They pass
the period to every mode, scale the scan budgets (a share of the period) and
the workload power goals with the clock rate, and add a goal that holds the
core clock's period to 0.8696 ns or less. ``make check-grade-configs``
fails when a committed copy differs from what the script writes.

The 1.06 GHz part keeps the requirements' targets as they are, and the
1.15 GHz grade keeps every one of them apart from the period. Both grades
keep the cycle behaviour at every port (the locked testbench passes
unchanged, so the accept-to-visible latency stays at most 12 cycles, the
merge with forwarding stays one cycle, the throughput stays two tiles a
cycle and the drain stays within 14 cycles), the three modes, the port
budgets in ps (420, 520, 470 and 380 ps), the uncertainty of 30 and 8 ps,
the 5% OCV and every derate, the scan clock and every register on a chain
(apart from the two flops of the reset synchronizer, as in release 1.2),
the UPF, the clamps and the power sequence, the 54% partition utilization,
channels of at most 12 um, the L outline with its notch and pin edges, the
bump pitch, an SLVT share of at most 28% at each level and the drop limits
at the grade's own workload power.

One source tree
~~~~~~~~~~~~~~~

Until release 1.2 the RTL was ``rtl/`` as frozen at release 1.0, with the
1.1 patch and four 1.2 patches applied to a copy, and the flow was
``flow/`` with some scripts replaced. Release 1.3 folds them in.
``rtl/`` holds the RTL of release 1.2, ``flow/`` its scripts, and one
Makefile builds it. The gate proof compares the gated flags and merge
stage with their ungated forms, which ``formal/ungated/`` keeps. Earlier
releases are rebuilt from their release commits with ``make
release-rebuild RELEASE=1.0``, ``1.1`` or ``1.2``, which clones the
commit into ``build/releases/`` and runs its own ``make signoff``.

Before any timing change, the tree rebuilt the final DEFs of both levels of
release 1.2 byte for byte at eight threads, and its sign-off figures equal
those of run signoff_release_13 (run rebuild_1_2_1).

The RTL of release 1.3 is frozen at commit 7b48c62, which folds the patches
in. It is the RTL of release 1.2, and no RTL change follows for either
grade.

The release 1.2 layouts at 869.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 1.15 GHz grade (869.6 ps) is planned from the RTL of release 1.2. Its
routed layouts were timed at that period without any change (run
period_869_1). Only the period moved. The uncertainties, the 5% derates, the
10% macro derates, the modes and the port budgets in ps stayed as they are.
Setup fails at the slow corner in ``func_on`` and ``func_off`` alone, by
17.8 ps at the slice, 43.9 ps at the top and 52.3 ps flat. Hold, recovery,
pulse width, scan shift and the typical and fast corners all pass. Every
functional setup figure is 73.7 ps below release 1.2, and hold is
unchanged.

Failing classes
^^^^^^^^^^^^^^^

The flat check reads 1 to 16 ps below the level sign-offs on the same
paths, so the slack to gain is the flat figure. Counts are endpoints at the
slow corner, the flat count of a slice class covering all four slices.
Figures on paths through a leaf bank or a level-1 macro rest on their
typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (level, flat)
     - Worst slack, level and flat (ps)
     - Cause
     - To gain (ps)
   * - level-1 read clock-gate enable and ``ren_in``
     - 6, 8
     - -43.9, -52.3
     - The gate is clocked 65.8 ps before the launching register and needs
       126.8 ps of setup, behind the refill select, the word select and the
       cleared-flag lookup (17 cells).
     - 52.3
   * - crossbar to link register
     - 12, 24
     - -24.7, -40.9
     - Logic depth with three selects of 18 to 27 loads (182 ps), and about
       80 um of wire to the link registers of slices 2 and 3 on weak
       drivers.
     - 40.9
   * - query read stage
     - 5, 19
     - -27.3, -37.5
     - Logic depth: slice select, write-address compares and a 25-load
       select in front of the bound mux.
     - 37.5
   * - slice reduction, first half
     - 17, 148
     - -17.8, -24.7
     - Logic depth: four 16-bit minimum and maximum compares of a row in
       one cycle (17 cells), and one hold buffer (49.1 ps) on the merged
       register's output.
     - 24.7
   * - level 2 and bin recompute
     - 16, 20
     - -13.9, -20.9
     - Logic depth: two 16-bit compares in series behind the port select
       (20 cells).
     - 20.9
   * - footprint port input
     - 1, 1
     - -13.0, -16.3
     - The 420 ps budget, a register clocked 29 ps before the mean arrival
       and a 41.7 ps hold buffer.
     - 16.3
   * - query port inputs
     - 4, 4
     - -12.9, -14.4
     - The 520 ps budget and 233.8 ps of hold buffers (8 per bit).
     - 14.4
   * - power handshake input
     - 1, 1
     - -4.6, -8.1
     - The 380 ps budget and a 45.0 ps hold buffer that hold still needs.
     - 8.1
   * - leaf bank read to merge
     - 2, 8
     - -4.0, -7.3
     - The bank's clock-to-output (239.8 ps with its 10% derate, an
       estimate) and the lane's compare chain.
     - 7.3

The merge loop that the specification fixes at one cycle is not among them.
The merged register through forwarding and the lane back to itself passes
with +77.4 ps at the slice and +69.2 ps flat, and the CLEAR pair into the
merge with +43.8 ps.

Two effects run through every class. Hold buffers from hold repair sit on
most failing paths, and wherever they do, the hold slack through them at
the fast corner exceeds their delay there, except on the power handshake
input. At the top the clock insertion of about 420 ps costs each
register path 27 to 29 ps, because the 5% derates part launch and capture
by 45 to 48 ps and the common path gives back 18.5 ps.

The SLVT share is 4.13% in the slice and 4.20% at the top, against the
specification's 28%. The cells on the failing paths are mostly RVT, and the
kit's slow tables give SLVT about 37% less delay than RVT for the cells on
these paths (an estimate from the tables).

Two figures pass narrowly and need watching. The slice view's minimum
period is 853.3 ps, which the top reads as +16.3 ps, while the slice's own
sign-off, with derates, fails by 17.8 ps. The links into the slices beyond
the notch pass flat with +14.1 ps (slice 3) and +29.1 ps (slice 2).

Budgets at 869.6 ps
^^^^^^^^^^^^^^^^^^^

The slice's link budgets are set by the wires between the levels, not by
the period. On the way in, a beat leaves the top's register 70 ps after the
clock, crosses 290 ps of repeated wire and allows 50 ps of skew between the
two trees, so it reaches the slice pin 410 ps after the mean clock edge. On
the way out, an update crosses the same 290 ps, the clamp (30 ps) and the
setup of the top's register (40 ps), with the same 50 ps of skew, so it must
leave the slice pin 410 ps before the next edge. Both stay at 410 ps, and
the slice's own share falls from 533.3 to 459.6 ps each way.

The layouts of release 1.2 do not keep to the 410 ps on the way in. The
table gives what the top delivers and needs at each slice, at the slow
corner, against the top's mean register clock. The margin is the least, pin
by pin, of what the slice takes at that pin (410 ps and its own slack)
less what the top gives or needs.

.. list-table::
   :header-rows: 1

   * - Slice
     - Link in, latest arrival (ps)
     - Least margin in (ps)
     - Update out, time needed (ps)
     - Least margin out (ps)
   * - 0
     - 472.0
     - 16.6
     - 424.1
     - 173.7
   * - 1
     - 451.4
     - 24.3
     - 365.2
     - 211.8
   * - 2, beyond the notch corner
     - 570.1
     - 30.1
     - 440.6
     - 220.7
   * - 3, beyond the notch corner
     - 629.4
     - 16.0
     - 462.7
     - 142.6

To slice 3 the link register's clock-to-output is 145.6 ps and its wire
451.6 ps, over about 271 um, of which 145 um lie east of the notch corner.
Data bits arrive up to 219 ps after the budget and pass only because their
paths inside the slice are short. ``pkt_valid`` arrives at 355 to 462 ps,
where the slice takes 491.6 ps, and ``rst_n`` at 390 to 454 ps, where it
takes 470.3 ps. When you set the budgets for the new grade, give the data
bits and these two pins their own figures, or drive the link wires so that
the 410 ps holds.

The other budgets that follow the period are these.

.. list-table::
   :header-rows: 1

   * - Budget
     - 943.3 ps
     - 869.6 ps
   * - slice scan ports, 45% of the period
     - 424.5 ps
     - 391.3 ps
   * - top scan ports in the functional modes, 40% of the period
     - 377.3 ps
     - 347.8 ps
   * - ``rst_n`` to the reset synchronizer, one period
     - 943.3 ps
     - 869.6 ps
   * - window for registers on port paths, 5% of the period
     - 47.2 ps
     - 43.5 ps

The constraints compute the scan budgets from the period, but both sign-off
configurations state them as 0.424 and 0.377 ns, which the new SDC no
longer meets. Those figures must move with the period. The port registers'
lead of 35 ps stays inside the narrower window. The reset path passes with
+841.7 ps.


How the 1.15 GHz layouts close each class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.15 GHz layouts come from the RTL and flow scripts of release 1.2
with the core period set to 869.6 ps, and nothing else changed. Synthesis
and every repair step read that period. Every endpoint that failed when the
release 1.2 layouts were timed at 869.6 ps (run period_869_1) passes on the
new layouts, none below +10 ps, at the slow corner in ``func_on`` (run
period_869_2). The slice signs off with +24.1 ps, the top with +26.3 ps and
the flat check with +22.5 ps. No RTL change and no change to the
constraints was needed.

The table gives, for each class, the cause, what the flow did at 869.6 ps,
and the worst slack of the same endpoints before and after (level, then
flat). Paths through a leaf bank or a level-1 macro rest on the macros'
typical-only models, so their figures are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause at 869.6 ps on the release 1.2 layout
     - Fix made by the flow at 869.6 ps
     - Worst slack before, after (ps)
     - What it keeps
   * - level-1 read clock-gate enable and ``ren_in``
     - The gate is clocked 65.8 ps before the launching register and needs
       126.8 ps of setup behind 17 cells.
     - The enable logic was rebuilt (15 cells, 10 SLVT) and is 115 ps
       faster. The clock got worse, with the gate now 87.9 ps early.
     - -43.9, -52.3 to +55.6, +44.5
     - No hold buffer on the path. The class passes on logic speed alone.
   * - crossbar to link register
     - Logic depth with three high-fanout selects, and about 80 um of wire
       on weak drivers.
     - SLVT and wider drivers on the selects (96 ps less data delay), a
       sharper D edge (30 ps less setup), 6 ps better clock.
     - -24.7, -40.9 to +107.0, +80.5
     - Three hold buffers (115 ps) instead of one, and more wire.
   * - query read stage
     - Logic depth with a 25-load select in front of the bound mux.
     - 15 of 19 cells SLVT and the select restructured (163 ps less data
       delay), against 23 ps of worse clock.
     - -27.3, -37.5 to +104.9, +65.6
     - Three hold buffers (69 ps).
   * - slice reduction, first half
     - Logic depth (17 cells, five ``OA332x1`` in series) and a 49.1 ps
       hold buffer on the merged register's output.
     - The hold buffer is gone and about 21 ps of logic was rebuilt, with
       the chain still RVT. The clock lost 20 ps.
     - -17.8, -24.7 to +30.1, +25.7
     - The narrowest class after bank to merge. No LVT or SLVT on the chain.
   * - level 2 and bin recompute
     - Two 16-bit compares in series behind the port select (20 cells).
     - Both hold buffers (80 ps) removed and the chain taken to LVT and
       SLVT (143 ps less data delay), against 22 ps of worse clock.
     - -13.9, -20.9 to +81.5, +70.4
     - ``u_level2.blocks[980]`` now reads +35.9, +26.1.
   * - footprint port input
     - The fixed 420 ps budget, a register clocked 29 ps before the mean
       arrival and a 41.7 ps hold buffer.
     - The hold buffer is gone and the logic after the input buffer is all
       SLVT (40 ps less data delay). The register's clock did not move.
     - -13.0, -16.3 to +27.4, +30.2
     - The budget and the early register, so little margin to spare.
   * - query port inputs
     - The fixed 520 ps budget and 233.8 ps of hold buffers (8 a bit).
     - ``qry_index[0]`` keeps 3 of its 8 hold buffers and has an SLVT input
       buffer (111 ps less data delay), although its register is clocked
       17.5 ps earlier.
     - -12.9, -14.4 to +35.0, +36.3
     - ``qry_index[1]`` gained hold buffers (6, 192.5 ps) and sets the
       top's WNS at +26.3 ps.
   * - power handshake input
     - The fixed 380 ps budget and a 45.0 ps hold buffer that hold needs.
     - The five-input OR (77 ps) left the path (61 ps less data delay), and
       setup fell by 6 ps.
     - -4.6, -8.1 to +67.7, +70.1
     - Two hold buffers (73 ps).
   * - leaf bank read to merge
     - The bank's clock-to-output (239.8 ps) and the lane's compare chain.
     - LVT on the compare chain (47 ps less data delay) and 9 ps less
       setup, against 8 ps of worse clock.
     - -4.0, -7.3 to +43.9, +42.9
     - The path from bank 5 into ``merged_quads[367]`` lost its SLVT cells
       and sets the slice WNS (+24.1) and the flat WNS (+22.5).

The three port classes met their fixed budgets inside the block. The
reference register of the budgets arrives 5.1 ps earlier than on the
release 1.2 layout, and no port register was given a later clock, so the
gain came from fewer hold buffers and faster drivers and logic.

The grade's repair spends more cells than release 1.2 does. The top holds
5,614 SLVT logic cells (14.45%) against 1,599 (4.20%), under the 28% limit,
and the slice holds 820 hold buffers against 489. Synthesis already picks
more LVT and SLVT cells at 869.6 ps. Leakage at the new count was not
measured.

When you change the 1.15 GHz build, watch the two classes that the flow
closed with the least room. These are the leaf bank read to merge, where
the lane's chain can lose its fast cells from one build to the next, and
the slice reduction, whose chain is still RVT and which gained mostly from
a hold buffer that happened not to land on it. Both lie between +22 and
+31 ps flat, with 48 and 16 endpoints below +30 ps.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` on a clean checkout of commit 337a5fa built and signed
off both grades (run signoff_release_15). The 1.06 GHz part keeps the
layouts and figures of release 1.2. The 1.15 GHz grade signs off with slice
setup and hold of +24.1 and +13.2 ps, top +26.3 and +11.7 ps, and flat
+22.5 and +7.6 ps. Its repair adds cells where release 1.2 had slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz part (release 1.2)
     - 1.15 GHz grade
   * - top cells at synthesis, on the layout
     - 26,751, 38,059
     - 27,181, 38,850
   * - top cells added: hold, placement repair, setup buffers, rebuilt logic
     - 3,319, 4,195, 1,207, 461
     - 3,495, 4,385, 950, 835
   * - slice cells at synthesis, on the layout
     - 9,799, 11,509
     - 9,814, 11,711
   * - slice cells added: hold, placement repair, rebuilt logic
     - 489, 684, 367
     - 820, 686, 52
   * - SLVT share of logic cells, slice and top
     - 4.13%, 4.20%
     - 4.34%, 14.45%
   * - die, slice and top
     - 14,468.7, 155,688.5 um2
     - 14,488.4, 155,876.8 um2
   * - power at the workload, block (VDD, VDD_SW)
     - 205.8 mW (45.65, 160.15)
     - 218.5 mW (50.56, 167.90)
   * - leakage, slice and top at the typical corner
     - 1.04, 0.54 mW
     - 1.04, 0.59 mW
   * - static drop, top VDD_SW and slice
     - 1.31%, 0.26%
     - 1.37%, 0.25%

Both grades stay well under the SLVT limit of 28%. Each level may use
SLVT up to that limit, so the faster grade still has room for Vt swaps if
a later change costs it slack.

Release 1.4
-----------

Release 1.4 mends the power control at the end of reset, for both speed
grades. ``pwr_ack`` takes ``pwr_req`` through a register while reset is
asserted, so it keeps the sample of the last clock edge of reset. Until
release 1.3 the power state machine read ``pwr_req`` again one edge later,
in its off state, and did not take the refill flag from reset. A
``pwr_req`` that changed between the two samples left them apart, and the
handshake hung in one of two ways:

- raised in the first cycle out of reset with the slices on, it left
  ``pwr_ack`` low and the slices off with the ports closed, so a power
  manager that waits for ``pwr_ack`` waited for ever;
- lowered in that cycle with the slices off, it powered the slices up
  without a refill and opened the ports with ``pwr_ack`` still high, which
  tells the power manager that VDD_SW may be removed.

The refill flag now loads ``pwr_req`` in reset, and the off state wakes
while ``pwr_ack`` is low. A block that leaves reset with ``pwr_ack`` low
powers the slices up without a refill and then serves a request as any
other, and one that leaves it with ``pwr_ack`` high stays off until the
release. The two registers hold the same value in every reachable state.
The protocol model of the power messages already released reset in one
step that reads ``pwr_req`` once, so it could not show the fault (document
Sebastopol-HZ protocol models, section Decisions).

The power-reset bench changes ``pwr_req`` in each cycle from k-1 to k+5,
where k is the cycle in which ``rst_n`` rises, in both directions and each
case after a reset of its own. Every case must then finish a whole
handshake within the counts of the specification, with no footprint port
ready while ``pwr_ack`` is high. It is an extra bench of both top
configurations, runs in CI and in the release run, and runs on the final
netlists of both grades in four states. On the power control of release
1.3 it fails at k+2 in both directions, on the RTL
(``make test-bench-power-reset``) and on the release 1.3 netlist.

The bench leaves these cases out. The simulator always releases reset on
the second edge, so the release on the third is handled but not
exercised. ``pwr_req`` changes at a fixed point of the cycle. Only port 0
is offered a tile, and that tile's effect is not checked.

Layout
~~~~~~

The change adds a few gates to the top, so the slice keeps its layout and
the top of both grades was laid out again. The first layout missed hold
by 8.2 ps on the footprint port registers of the 1.06 GHz top, behind a
port clock gate with 101.7 ps of slew on its clock pin (run
power_reset_layout_1). The flow feeds each port clock gate from a chain of
buffers on a tree net nearer the root, and had placed a single buffer
beside that net's driver, 176 um from the gate. The chain is now spread
from the driver towards the gate, and no chain with a wire over 60 um is
taken. Both grades then met timing with no slew miss (run
power_reset_layout_2). No ECO script was needed or retired.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff`` on a clean checkout of commit 610f243 built and signed
off both grades (run signoff_release_16). The slices keep their layouts
and figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz, 1.3
     - 1.06 GHz, 1.4
     - 1.15 GHz, 1.3
     - 1.15 GHz, 1.4
   * - top setup, hold
     - +29.8, +12.8 ps
     - +77.6, +11.3 ps
     - +26.3, +11.7 ps
     - +28.0, +12.4 ps
   * - flat setup, hold
     - +21.4, +13.1 ps
     - +49.0, +9.6 ps
     - +22.5, +7.6 ps
     - +22.5, +5.7 ps
   * - port registers from the mean arrival
     - 38.8 ps
     - 26.6 ps
     - 35.5 ps
     - 35.5 ps
   * - top cells at synthesis, on the layout
     - 26,751, 38,059
     - 26,758, 37,308
     - 27,181, 38,850
     - 27,202, 37,920
   * - top hold buffers
     - 3,319
     - 3,631
     - 3,495
     - 3,387
   * - SLVT share of the top's logic cells
     - 4.20%
     - 8.04%
     - 14.45%
     - 8.73%
   * - static drop, top VDD_SW
     - 1.31%
     - 1.31%
     - 1.37%
     - 1.38%
   * - block power at the workload
     - 205.8 mW
     - 205.8 mW
     - 218.5 mW
     - 216.8 mW

The flat hold figure is a footprint input into its port register in scan
shift at the fast corner, and both grades lost some of it (9.6 and
5.7 ps). In scan shift the port register's clock arrives about 30 ps after
the reference of the input budget, so three or four hold buffers carry the
path. It is still positive, but a later
change to either top should be checked against it first, since the
sign-off of each level reads the slice through its timing views and does
not see it.
