Sebastopol-HZ interface
=======================

Sebastopol-HZ keeps the hierarchical-Z bounds of one bin of 256x256 pixels.
The bin is 32x32 tiles of 8x8 pixels, and each tile has 16 quads of 2x2
pixels. Shader export sends footprints on two ports, and the block merges
each footprint into the leaf level (one min/max entry per quad), keeps the
bound of every tile in level 1, the bound of every block of 64x32 pixels in
level 2, and the bound of the whole bin. A query port returns one of these
bounds per cycle.

This page states what you can see at the ports of ``hiz_top`` and of its
partition ``hiz_slice``, and the rules that a testbench checks. A depth bound
is a pair of unsigned 16-bit values, minimum and maximum, written as
``{max, min}`` in 32 bits with the minimum in bits 15:0.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``
(asserted asynchronously) and the scan ports in shift. A transfer on a
valid/ready port happens in cycle *n* when ``valid`` and ``ready`` are both
high at the rising edge that ends cycle *n*; the packet is then *accepted in
cycle n*. Cycle counts below are counted this way.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, with a period of 943.3 ps or more (1.06 GHz), or of
       869.6 ps or more for the faster speed grade (1.15 GHz)
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; selects ``scan_clk`` and shifts every chain
   * - ``scan_in``
     - in
     - 34
     - scan chain inputs (chains 0 to 9 in the top, 10+6s to 15+6s in slice s)
   * - ``scan_out``
     - out
     - 34
     - scan chain outputs, low whenever ``scan_en`` is low
   * - ``fp0_valid``, ``fp1_valid``
     - in
     - 1
     - footprint packet present
   * - ``fp0_ready``, ``fp1_ready``
     - out
     - 1
     - footprint port can accept
   * - ``fp0_data``, ``fp1_data``
     - in
     - 544
     - footprint packet
   * - ``qry_valid``
     - in
     - 1
     - query present
   * - ``qry_ready``
     - out
     - 1
     - query port can accept; low only in reset
   * - ``qry_level``
     - in
     - 2
     - 0 tile, 1 block, 2 bin (3 is answered as 2)
   * - ``qry_index``
     - in
     - 10
     - tile {ty, tx} for level 0, block {by, bx} in bits 4:0 for level 1,
       ignored for the bin
   * - ``res_valid``
     - out
     - 1
     - result present, for exactly one cycle
   * - ``res_level``
     - out
     - 2
     - level that answered (see Queries)
   * - ``res_bound``
     - out
     - 32
     - answered bound ``{max, min}``
   * - ``pwr_req``
     - in
     - 1
     - power-down request from the power manager
   * - ``pwr_ack``
     - out
     - 1
     - power-down acknowledge

The result port has no ready. ``fp*_ready`` and ``qry_ready`` are driven
from registers through logic that does not depend on ``fp*_valid``,
``fp*_data`` or ``qry_*`` of the same cycle.

Footprint packet
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 511:0
     - 16 quad bounds, quad *q* in bits 32q+31:32q, quads in raster order
       within the tile (quad q covers pixels x = 2(q mod 4), y = 2(q div 4))
   * - 527:512
     - quad mask, bit *q* for quad *q*
   * - 537:528
     - tile index {ty[4:0], tx[4:0]}
   * - 541:538
     - reserved, ignored
   * - 543:542
     - kind: 0 tile, 1 CLEAR, 2 and 3 reserved

A **tile** merges every quad whose mask bit is set into the leaf entry of
that quad: the entry's minimum becomes the smaller of the two minima and
its maximum the larger of the two maxima (unsigned). Entries of quads
whose mask bit is clear keep their value. A tile with an empty mask is
processed like any other and changes nothing. Bounds only widen between two
CLEARs.

A **CLEAR** sets every leaf entry, every tile, every block and the bin to
the pair in bits 31:0. All other fields of a CLEAR are ignored.

A **reserved** packet is accepted and dropped without effect.

Interleave and throughput
-------------------------

Tile {ty, tx} lives in slice ``s = {ty[0] ^ tx[1], tx[0]}`` at local address
``a = {ty[4:1], tx[4:1]}``. Any four tiles in a row that start at an even
``tx``, and every aligned 2x2 group of tiles, fall into four different
slices. A slice accepts one tile every two cycles, so the block accepts two
tiles a cycle when both ports are kept busy with tiles on non-overlapping
footprints in either of these orders:

- Row-major split: the tiles of the bin in raster order (row by row, ``tx``
  rising), tile 2k on ``fp0`` and tile 2k+1 on ``fp1`` in the same cycle.
- 2x2 order: aligned 2x2 groups from left to right and then down, each
  group in two cycles: first ``fp0`` = (x, y) with ``fp1`` = (x+1, y), then
  ``fp0`` = (x, y+1) with ``fp1`` = (x+1, y+1).

Both orders send the same slice two tiles in adjacent cycles at some points
(row ends, and every second group). Each link therefore has a whole-tile
buffer ahead of its beat serializer, so a waiting tile frees its port
register and the stream keeps its rate. A link takes at most one tile from
the port registers in a cycle, and a tile that starts on the link in the
cycle it arrives still holds the buffer until its second beat is sent. A
tile enters the buffer only in a cycle in which no tile waits there, so a
tile that waited in the buffer lets the next one in from the cycle after it
starts, when its second beat is sent. A
stream that feeds only two slices is limited to one tile a cycle.

In the on state with no CLEAR waiting, a port is ready exactly when its
register is empty or moves on in the next cycle. When both port registers
hold tiles for one slice, the ports take turns.

Ordering
--------

Within one port, packets take effect in the order accepted. The ports
order packets as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tiles on both ports, different tiles or slices
     - order free; both merge
   * - tiles on both ports in one cycle, same tile
     - both merge; min and max commute, so the order does not show
   * - same tile in adjacent cycles (either port)
     - both merge; the second forwards from the first without a stall
   * - CLEAR and a tile on the other port in one cycle
     - the tile first, then the CLEAR, so the tile is erased; the top drops
       it at the port, so it never reaches its slice
   * - tile in the cycle after a CLEAR
     - not possible: both ports are not ready from the cycle after a
       CLEAR is accepted until the CLEAR has taken effect (see Visibility)
   * - CLEAR on both ports in one cycle
     - ``fp0`` first and ``fp1`` second; both take effect in one step, so
       only the pair of ``fp1`` is ever seen
   * - query and tile on one tile
     - see Visibility
   * - query and CLEAR
     - the query sees the state before or after the CLEAR, as Visibility
       states
   * - tile query and a level-1 write of the same word
     - the written tile is answered with the write data; the other tile of
       the word is answered from level 2 (``res_level`` = 1)
   * - tile query and the refill on the same level-1 macro
     - answered from level 2 (``res_level`` = 1)

Queries
-------

A query accepted in cycle *n* returns its result in cycle *n+3*:
``res_valid`` is high for exactly that cycle. Results come back in the
order of the queries.

.. list-table::
   :header-rows: 1

   * - ``qry_level``
     - Index
     - Normal answer
     - ``res_level``
   * - 0
     - tile {ty, tx} = ``qry_index[9:0]``
     - bound of the tile from level 1
     - 0, or 1 when answered from the tile's block
   * - 1
     - block {by, bx} = ``qry_index[4:0]``, by = ty[4:2], bx = tx[4:3]
     - bound of the block (8 tiles wide, 4 tall)
     - 1
   * - 2 or 3
     - none
     - bound of the bin
     - 2

A block answer stands in for a tile answer in two cases: while the refill
uses the tile's level-1 read port, and when the tile's level-1 word is
written in the cycle of the query's read by an update of the other tile
of that word. Such an answer is the block's bound under the Visibility
rule. Level 2 and the bin can trail level 1 by up to two cycles, so a block
or bin answer, also one that stands in for a tile, can lack an update that
a tile answer up to two cycles earlier showed.

Visibility
----------

Let ``state(t)`` be the contents of every level after all packets accepted
in cycles up to *t*, by the rules above, and let W be the visibility window:
12 cycles for the two orders of "Interleave and throughput" and for tiles
into idle slices (no contention), and 24 cycles under any other traffic,
where tiles wait behind earlier tiles of the same slice. A slice is idle
for a tile when no other tile of that slice was accepted in the 12 cycles
before it. A query accepted in
cycle *n* returns a bound B for the level and index that ``res_level``
names, and:

- B contains the value of ``state(n-W)``, or that of ``state(c)`` for a
  CLEAR accepted in a cycle c with n-W < c <= n (every footprint is visible
  to queries within W cycles, and a CLEAR may show before that).
- B lies within the hull of the values of ``state(t)`` for n-W <= t <= n
  (the answer never shows a packet that was not yet accepted, and never a
  value that no state in that window had).

Under contention a tile waits behind the earlier tiles of its slice, two
cycles for each, and an update port adds at most two more. A port holds a
tile only until its register can move on, so few tiles wait ahead of any
tile, and the window of 24 cycles leaves a wide margin. The
testbench's runs under contention print their worst latency as
``visible_cycles_contended``.

Without contention (a single tile into an idle block), a tile accepted in
cycle 0 is visible in level 1 to a tile query accepted in cycle 8, and in
level 2 and the bin to a query accepted in cycle 9. Contention on an update
port can delay level 2 and the bin by up to two more cycles.

A CLEAR accepted in cycle 0 takes effect in level 1, level 2 and the bin
together by cycle 12 under any traffic, and both footprint ports are ready
again from the next cycle, by cycle 13, unless a power-down request closes
them. A tile accepted right after the ports reopen is again visible within
12 cycles.

Reset
-----

``rst_n`` must be held low for at least 8 cycles of ``clk``, with ``clk``
running. It is asserted asynchronously and released through a two-stage
synchronizer, so the block leaves reset on the second or third rising edge
after ``rst_n`` rises.

Reset acts as a CLEAR to the full range (minimum 0x0000, maximum 0xFFFF) on
every level. ``res_valid``, ``fp*_ready`` and ``qry_ready`` fall as soon as
``rst_n`` falls, without waiting for a clock edge. Packets and queries in
flight are dropped, and ``res_valid`` stays low until a query accepted after
reset returns. ``qry_ready`` is low
while the block is in reset and high from the first cycle after the
synchronizer releases it. ``fp*_ready`` is low in reset and until the slices
are on.

The power control resets into the off state: clamps on, slice clock stopped,
slice reset asserted. While reset is asserted, ``pwr_ack`` follows
``pwr_req`` through a register. When reset ends:

- with ``pwr_req`` low, the block powers the slices up without a refill
  (their reset already leaves every tile cleared to the full range) and
  then accepts footprints. It takes the wake and open steps of Power
  handshake with u the first cycle out of reset, so ``fp*_ready`` is high
  from u+10. ``pwr_ack`` keeps the value of ``pwr_req`` sampled at the last
  clock edge of reset, so it is low and stays low through this power-up;
- with ``pwr_req`` high, the slices stay off and ``pwr_ack`` stays high.

The power state follows the same sample of ``pwr_req`` as ``pwr_ack``, so a
``pwr_req`` that changes in the first cycles after reset is served as a
request or a release once the block has reached the state that this sample
gave.

The slice reset (``rst_n`` of ``hiz_slice``) is synchronous and driven by
the top. It is held for 8 cycles of the running slice clock at every
power-up, and is forced inactive while ``scan_en`` is high.

Power handshake
---------------

``pwr_req`` and ``pwr_ack`` form a four-phase handshake with the chip's
power manager: ``pwr_req`` rises, ``pwr_ack`` rises, the power manager may
remove VDD_SW, restores it, lowers ``pwr_req`` once the rail is stable, and
``pwr_ack`` falls. The top acts on the level of ``pwr_req`` only in the on
and off states, so a request that changes in mid-sequence is served when
the sequence ends.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Action
   * - request
     - r
     - ``pwr_req`` high sampled in the on state; footprint ports go not
       ready from cycle r+1
   * - drain
     - r+1 to d
     - every accepted packet reaches level 1, level 2 and the bin. d is the
       first cycle in which every accepted packet has left its port
       register, so that every accepted CLEAR has taken effect in the top,
       and at whose end every accepted tile's update has landed (a returned
       credit does not count)
   * - clamp
     - d+1
     - clamps hold every slice output low; every accepted packet has
       landed
   * - clock off
     - d+2
     - slice clock stopped
   * - slice reset
     - d+3
     - slice reset asserted
   * - acknowledge
     - d+4
     - ``pwr_ack`` high; VDD_SW may be removed
   * - release
     - u
     - ``pwr_req`` low sampled in the off state
   * - wake
     - u+1 to u+8
     - slice clock running, slice reset held
   * - open
     - u+9
     - slice reset and clamps released
   * - refill
     - u+10 to u+266
     - every leaf tile is written with its level-1 bound, one tile per
       cycle in each slice
   * - done
     - u+267
     - ``pwr_ack`` low; footprint ports ready from the next cycle

The refill writes every quad of every tile with that tile's level-1 value as
a query would read it (the CLEAR pair where the tile is cleared), and
leaves no tile of the slice cleared. During the refill, level-1 read ports
are shared with queries in alternate cycles. Queries are served in every
state.

The last update of the drain is written from the top's own registers at the
end of d, so the clamps that close in d+1 cannot hold it back. A tile
accepted alone in r drains in 9 cycles (d = r+9), a CLEAR or a reserved
packet accepted alone in r in 2, and a drain with nothing accepted in r
ends at r+1.

The drain takes at most 14 cycles after ``pwr_req`` is sampled high, so
``pwr_ack`` rises by r+18. From ``pwr_req`` low to ``pwr_ack`` low takes 267
cycles.

Clamps and scan
---------------

Every output of every slice passes an AND clamp in the top, which holds it
low while the slices are off. In scan shift the clamps are transparent.
``scan_out`` is gated by ``scan_en``, so it is low outside shift even while
flops without reset are unknown after a power-up. The top loads a register
from slice data only when the slice's valid output is high.

In ``scan_shift`` (``scan_en`` high) ``scan_clk`` clocks every flop through
the clock mux and the slice clock gates, and each chain shifts one bit per
``scan_clk`` cycle from ``scan_in[k]`` to ``scan_out[k]``. Scan flops and
chains are added by the flow; the RTL carries the ports. Each chain holds
about 700 flops, balanced within one flop at each level, and the scan shift
simulation prints the length of every chain. The kit's scan flop shifts
through its inverting output, so a chain of odd length delivers its pattern
inverted.

Slice partition ports
---------------------

``hiz_slice`` is one quarter of the leaf, placed four times. Its ports are
registered on the slice side, and no ready crosses its edge: the link is
credit based.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - slice clock from its clock gate in the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan chains of the slice
   * - ``pkt_valid``
     - in
     - 1
     - link beat present
   * - ``pkt_data``
     - in
     - 282
     - link beat
   * - ``upd_credit``
     - out
     - 1
     - one input-queue entry freed, for one cycle per credit
   * - ``upd_valid``
     - out
     - 1
     - update present
   * - ``upd_addr``
     - out
     - 8
     - local tile address of the update
   * - ``upd_bound``
     - out
     - 32
     - new bound ``{max, min}`` of the whole tile

Link beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``pkt_data[281:280]``
     - ``[279:272]``
     - ``[271:256]``
     - ``[255:0]``
   * - tile, first beat
     - 0
     - local address
     - quad mask
     - quads 7 to 0
   * - CLEAR
     - 1
     - ignored
     - ignored
     - pair in bits 31:0
   * - refill
     - 2
     - local address
     - ignored
     - bound in bits 31:0
   * - tile, second beat
     - 3
     - ignored
     - ignored
     - quads 15 to 8

The second beat of a tile always follows its first beat in the next cycle.
The top holds four credits per slice after every slice reset and spends one
on each tile or CLEAR. CLEARs accepted on both ports in one cycle go out as
one CLEAR beat with the pair of ``fp1`` and spend one credit. The slice
returns one on ``upd_credit`` when the packet leaves its input queue. Refill beats take no credit: the top sends
them only during the refill, at most one a cycle, and the slice takes one
every cycle.

Each tile gives exactly one update, the bound of the whole tile after the
merge, in the order of the tiles. A CLEAR or a refill gives none. A CLEAR
takes effect in the slice when it reaches the head of the input queue and
the tile ahead of it has merged; the top sends it only once the slices are
empty.

Slice pipeline
--------------

The slice keeps its 256 tiles in eight single-port banks of 256x64 bits.
Bank b holds quads 2b (bits 31:0) and 2b+1 (bits 63:32) of the tile at its
local address, so one access of all eight banks reads or writes a tile. A
tile is read, merged in the next cycle into the merged register, and written
back in the cycle after that. A read may start in cycle c only if no read
started in cycle c-2, because that tile's write owns the banks in cycle c;
reads and writes therefore fall in pairs (read, read, write, write) under
full load.

If the tile read in cycle c-1 has the same local address, the merge takes
that tile's merged result in place of the bank data (forwarding from the
packet one ahead); no other in-flight tile can hold that address, so the
slice never stalls on an address hazard. A tile whose cleared flag is set,
and that does not forward from the packet one ahead, is not read from the
banks: its merge starts from the CLEAR pair and writes the whole tile, and
its flag is dropped as its read starts. Forwarding takes priority over the
flag, so a tile right behind a cleared tile at the same address merges onto
that tile's result. The reduction takes the merged tile to its
bound in two cycles, and the update register drives ``upd_*``.

Without contention, for a tile accepted by the port in cycle 0, the link
register is loaded at the end of cycle 1, so the first beat is on the slice
pins in cycle 2 and in the slice input register at the end of cycle 2. The
second beat follows in cycle 3, the read starts in cycle 4, the merge is in
cycle 5, the write and the first half of the reduction in cycle 6, and the
update register is loaded at the end of cycle 7, so ``upd_valid`` is high in
cycle 8. The top's update
register is loaded at the end of cycle 8, and level 1 is written, and level
2 and the bin updated, at the end of cycle 9.

Levels in the top
-----------------

Level 1 of slice s lives in one 128x64 1R1W macro: word ``a[7:1]``, half
``a[0]`` (half 0 in bits 31:0). The top keeps one cleared flag per level-1
entry; a CLEAR sets all 1,024, a level-1 write drops the written tile's
flag, and a read of a flagged entry returns the CLEAR pair. No word is read
before it is written.

Level 2 holds the 32 blocks in flops, and the bin bound is one more pair.
Two update ports each serve two slices (port 0 slices 0 and 1, port 1
slices 2 and 3). Each slice has its own holding register, a port serves the
oldest held update first, and a block or the bin hit by both ports in one
cycle takes both bounds. An update waits at most two cycles, and none is
dropped. Because leaf updates only widen, these incremental updates are
exact. A CLEAR that takes effect while an update waits in a holding
register discards that update, since the CLEAR covers its tile. In the
same way, a CLEAR that takes effect in the cycle in which an update sits in
the top's update register wins over that update's level-1 write, and the
tile reads as cleared.
