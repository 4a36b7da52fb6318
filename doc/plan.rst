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

The slice is sized for 54% utilization, cells and macros over its core. The
crossbar sits near the west pins; the level-1 macros, level 2 and the query
logic near the south pins; the power control beside the handshake pins.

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
whole sign-off of this grid reads 1.23% on VDD, 1.22% on VDD_SW and 1.50% on
VSS at the top (run signoff_release_2), VSS nearest its limit.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Contents
   * - ``hiz_slice``
     - about 23,000 cells and 8 banks
     - input queue, scheduler, cleared flags, 16 merge lanes, reduction
   * - ``hiz_top``
     - about 15,000 cells and 4 macros
     - port registers, crossbar and links, level-1 flags, level 2 and bin,
       query, power control, clamps

``LANES`` moves a slice by only about 1,200 cells, and 8 lanes would halve
the throughput, so it stays at 16. The run table records the count of the
first synthesis of each level.
