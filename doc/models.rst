Protocol models
===============

Two Murphi models check the rules of Sebastopol-HZ at the smallest size at
which requests collide. ``model/slice_pipeline.m`` follows the slice's
read-modify-write pipeline cycle by cycle, and ``model/power_messages.m``
follows the messages between the chip's power manager, the top and one
slice. You run both with ``make model``, which calls ``model/run.sh``. The
script needs the Debian package ``rumur`` and a C compiler, builds each
verifier in ``build/model/``, and fails on any error, invariant violation,
failed liveness property or a run longer than five minutes.

Results
-------

Both runs use four threads. The figures come from one run of ``make model``
on the tree that holds this version of the models, and the times are
wall-clock times.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``slice_pipeline``
     - 3,417,726
     - 28,047,576
     - 139 s
     - no error
   * - ``power_messages``
     - 3,846,292
     - 15,433,626
     - 166 s
     - no error

Most of the time of both models goes into the liveness proof, which runs on
one thread after a search of about 20 s. The whole of ``make model`` took
11 minutes in that run.

The script also runs altered copies of the models. Each of the first six
has one rule changed to a reading of the specification that the models
reject (see Counterexamples), and must fail with its own message, so you
can see that the checks catch a bad rule. The last two copies follow the
drain rules of release 1.1 and release 1.0 and must pass. The state counts
of the failing copies vary from run to run, because the search runs on four
threads.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Expected failure
   * - ``slice_pipeline_forward_first``
     - ``FORWARD_FIRST`` false: the cleared flag wins over forwarding
     - ``merge lost an update`` after 98,520 states
   * - ``power_messages_ack_from_state``
     - ``ACK_FROM_STATE`` true: ``pwr_ack`` is high in every power-up state
     - ``pwr_ack rose without pwr_req`` after 605 states
   * - ``power_messages_drain_on_credits``
     - ``DRAIN_ON_CREDITS`` true: the drain ends when every credit is back,
       whatever updates are outstanding
     - ``update lost at the clamps`` after 7,755 states
   * - ``power_messages_drain_ignores_slice_updates``
     - ``DRAIN_IGNORES_SLICE_UPDATES`` true: the drain counts an update as
       arrived while it is still in the slice's update register
     - ``update lost at the clamps`` after 2,737 states
   * - ``power_messages_reset_restores_credits``
     - ``RESET_RESTORES_CREDITS`` false: the slice reset leaves the link's
       credit count as it is
     - ``link short of credits after power-up`` after 229,711 states
   * - ``power_messages_clear_waits_for_updates``
     - ``CLEAR_WAITS_FOR_UPDATES`` false: a CLEAR is released without
       waiting for earlier updates
     - ``CLEAR released ahead of an update`` after 2,032 states
   * - ``power_messages_drain_waits_for_level1``
     - ``DRAIN_WAITS_FOR_LEVEL1`` true: the drain of release 1.1, which
       waits until every update has been written into level 1
     - none, passes with 3,846,292 states in 141 s
   * - ``power_messages_drain_waits_for_credits``
     - ``DRAIN_WAITS_FOR_CREDITS`` true: the drain of release 1.0, which
       also waits for every credit
     - none, passes with 3,845,830 states in 195 s

Slice pipeline model
--------------------

One rule firing is one clock cycle of the slice. In each cycle the top puts
one beat on the link (nothing, the first or second beat of a tile, or a
CLEAR), and the slice then writes back, starts a read or applies a CLEAR at
the queue head, and merges, all from the register values at the start of the
cycle.

The model contains:

- the top's four credits, spent on the first beat of a tile or on a CLEAR and
  returned one cycle after the packet leaves the input queue;
- the input queue of four entries, in which a tile becomes ready when its
  second beat arrives, so its read can start in that cycle;
- the bank schedule, under which a read may start in cycle c only if no read
  started in cycle c-2;
- the read register, the merged register and the write-back from the merged
  register;
- forwarding from the merged register when the tile read one cycle earlier
  has the same local address;
- the cleared flags and the CLEAR pair, set by reset and by a CLEAR, and
  dropped by the merge of a flagged tile;
- the CLEAR applied at the queue head once the tile ahead of it has merged.

The size is two local addresses, two quads per tile and depths 0 to 2. A
quad holds one value, and the merge takes the larger, so the minimum is left
out as the mirror image of the maximum. Each quad of a tile is either masked
off or carries a depth. The top may send any tile or CLEAR whenever it holds
a credit. It does not wait for the slice to be empty before a CLEAR, so the
slice's own rule for a CLEAR behind a tile is checked. The reduction and the
update register are abstracted, so the update leaves in the write-back
cycle, which does not change the order.

The model checks:

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - no lost update
     - A reference applies each packet in queue order. Every merge must equal
       the reference value of its tile at the time of its read, and every
       address that is not between read and write-back must read (bank or
       CLEAR pair) as the reference.
   * - no read before write
     - The banks start undefined, and reading an undefined bank is an error.
   * - order
     - Each tile carries a tag bit that alternates in the order of the tiles,
       and the updates must come out in that order.
   * - credits
     - The input queue never overflows, and credits, queued entries and the
       credit in return always add up to four.
   * - no stall on an address hazard
     - A queue head that is ready may wait at most two cycles.
   * - deadlock freedom
     - From every state, a state with an empty queue and pipeline can be
       reached (liveness).

Power and message model
-----------------------

The second model interleaves the actions of the power manager, shader
export, the top's crossbar and power control, and one slice. Each action
fires on its own, so every relative delay between them is covered, and a
message that arrives where its state does not expect it stops the check
with an error.

The model contains:

- the power manager, which raises ``pwr_req``, may remove and restore
  VDD_SW while ``pwr_ack`` is high, and lowers ``pwr_req`` only with the rail
  on;
- the two footprint ports, which may carry a tile or a CLEAR each in the
  same cycle, with the tiles of a cycle placed ahead of its CLEARs and the
  CLEAR on ``fp0`` ahead of the one on ``fp1``;
- the top's queue of two packets, the ports being ready only while it is
  empty, the slices are on and no CLEAR waits;
- the credit-based link and the slice's input queue of four entries;
- the slice updates, held in two registers in the slice, then in the top's
  update register, which lies past the clamps and writes level 1, and the
  credits on their way back;
- the CLEAR barrier, under which a CLEAR goes to the slice and sets the
  level-1 flags only once the link is empty and every earlier update has
  landed or waits in the top's update register. The CLEAR then drops the
  level-1 write of that register, because it covers the tile;
- the power sequence (drain, clamp, clock off, slice reset, acknowledge,
  release, wake, open, refill, done) and the refill of every leaf tile from
  level 1;
- the block reset, which may be asserted in any state and released in any
  state, during which ``pwr_ack`` follows ``pwr_req``. A run takes at most
  one block reset, chosen at its start, so that the liveness properties
  cannot be met by a reset alone;
- the removal of VDD_SW, after which the slice's queue count and credit
  register come back with any value until the slice reset clears them.

The size is one tile address and depths 0 to 2, and a tile is one value, its
bound. Level 2, the bin and queries are left out, because they follow
level 1. The drain also waits while an update port must hold an update for
level 2, and the model does not check that rule. The slice stalls when both
of its update registers are full, which stands in for the fixed timing that
lands an update within two cycles. Cycle counts (the 8 cycles of slice
reset and the 256 refill beats) are not modelled, only their order.

The model checks:

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - no tile or update lost or reordered across a CLEAR
     - A reference applies every accepted packet in port order. With nothing
       in flight and the slices on, level 1 and the leaf must both equal it,
       also after a refill.
   * - four-phase handshake
     - ``pwr_ack`` may rise only while ``pwr_req`` is high and fall only
       while it is low. VDD_SW may be removed only while the slice is
       clamped, stopped and in reset.
   * - no footprint while the slices are not on
     - A footprint accepted, or a packet or refill beat sent, while the rail
       is off, the slice clock is stopped, the slice reset is asserted or the
       clamps are on is an error.
   * - no message lost at the clamps
     - An update or credit that meets active clamps is an error, and an
       update that arrives with no tile outstanding is an error. When the
       clamps close, no tile may be queued, no update may be in the slice,
       and every tile's update must have been written into level 1.
   * - every tile tracked
     - While the clamps are open, the count of tiles without a landed
       update equals the tiles in the input queue, the updates in the
       slice and the update in the top's update register.
   * - deadlock freedom
     - From every state, each of these can be reached (liveness): nothing in
       flight, ``pwr_req`` equal to ``pwr_ack``, and the slices on.

Decisions
---------

The specification leaves a few points open, and the models take these
choices. Each one needs a sentence in the specification.

- Forwarding from the packet one ahead takes priority over the cleared flag
  (see Counterexamples).
- A tile's cleared flag is sampled with its read and dropped by its merge.
  The CLEAR waits until the tile ahead of it has merged, so the drop and a
  CLEAR never fall in one cycle. A write-back in the cycle of a CLEAR writes
  old data under a set flag, which is harmless.
- At the end of the block reset, ``pwr_ack`` takes the value of ``pwr_req``
  sampled at that edge, and the power-up without a refill keeps ``pwr_ack``
  low (see Counterexamples). The power state follows the same sample. The
  model releases reset in one rule that reads ``pwr_req`` once, so it cannot
  show a design that takes the acknowledge and the power state from two
  edges. The RTL of releases 1.0 to 1.3 did so, one edge apart, and a
  ``pwr_req`` that changed between them hung the handshake. The power-reset
  bench of the top covers that case.
- The drain ends when no CLEAR waits, no tile is queued or in the slice,
  and every update that has not landed is in the top's update register.
  That register and level 1 are in the always-on top, so the clamp step
  writes the update into level 1 before the clamps close, as the RTL does
  at the end of the last drain cycle. Release 1.1 waited until that write
  was done, and release 1.0 waited for every credit as well.
- The drain does not wait for every credit, because a credit returns before
  its tile's update leaves the slice. A CLEAR's credit can therefore still
  be out when the drain ends. The clamps then drop that credit, and the
  slice reset sets the link's count back to four, which the model checks
  after every power-up.
- A CLEAR may go while the last earlier update waits in the top's update
  register. The CLEAR then drops the level-1 write of that update, because
  a write after the CLEAR would leave the old bound in level 1 under a
  dropped flag.
- The slice's CLEAR rule is safe without the top's rule that a CLEAR is sent
  only to an empty slice. The model of the slice lets a CLEAR follow a tile
  directly, and no error is found.

Counterexamples
---------------

Cleared flag against forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The section Slice pipeline of the interface specification says that a tile
whose cleared flag is set starts its merge from the CLEAR pair, and that a
tile whose address was read one cycle earlier takes the merged result of that
tile. It does not say which rule wins when both hold. When the flag wins,
rumur reports ``merge lost an update``. In the trace, two tiles at address 0
are read in adjacent cycles right after a CLEAR. The first one is flagged
and merges from the CLEAR pair, and its merge drops the flag at the end of
the cycle in which the second one is read. The second tile therefore sees
the flag still set, starts from the CLEAR pair as well, and writes back over
the first tile's quads.

The fix is that forwarding takes priority over the cleared flag, which the
model now does. No stall is needed.

Acknowledge during the power-up after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power sequence table of the interface specification holds ``pwr_ack``
high from acknowledge to done, so it is high during wake and open. The
section Reset says that a reset released with ``pwr_req`` low powers the
slices up through the same wake, but does not say what ``pwr_ack`` does. If
``pwr_ack`` is derived from the power state, rumur reports ``pwr_ack rose
without pwr_req`` after three steps: reset asserted with the slices on and
``pwr_req`` low, reset released, and the wake state raises ``pwr_ack``. The
power manager then sees an acknowledge it did not request.

The fix is that ``pwr_ack`` takes the value of ``pwr_req`` at the end of reset
and stays low through a power-up without a refill.

Drain on credits
~~~~~~~~~~~~~~~~

This is a design choice rather than a fault in the specification. If the
drain ends when every credit is back, rumur reports ``update lost at the
clamps``. One tile is sent, the slice takes it and returns its credit, the
request is sampled, and the clamps close before the tile's update reaches the
top. The specification already asks for every packet to reach level 1 and
level 2 before the clamps close, and the model follows it.

Drain with an update in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is also a design choice. If the drain counts an update as arrived
while it is still in the slice's update register, rumur reports ``update
lost at the clamps``. One tile is sent, the slice takes it, the request is
sampled, and the clamps close before the update has left the slice. In
the trace the merged bound equals the full-range pair that reset left in
level 1, so only the check on the slice's update registers catches the
loss. The drain must wait until the update is in the top's update
register, which the model does.

Test cases for the bench
------------------------

Cycle numbers count from the first cycle of each case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - forward from a flagged tile (slice bench)
     - Send a CLEAR beat with pair {max 0x5000, min 0x4000} in cycle 0, then
       tile A at local address 1 in cycles 1 and 2, tile B at address 0 in
       cycles 3 and 4 with only quad 0 = {max 0x6000, min 0x1000}, and tile C
       at address 0 in cycles 5 and 6 with only quad 1 = {max 0x4800, min
       0x3000}. By the bank schedule, B is read in cycle 5 and C in cycle 6.
     - The update of C is {max 0x6000, min 0x1000}. A lost B shows as
       {max 0x5000, min 0x3000}.
   * - forward from a flagged tile (top bench)
     - Accept a CLEAR with pair {max 0x5000, min 0x4000} and wait for the
       ports to reopen. Then send on ``fp0`` back to back, each as soon as
       ``fp0_ready`` allows, tile
       (ty 0, tx 4) with any mask, tile (ty 0, tx 0) with only quad 0 =
       {max 0x6000, min 0x1000}, and tile (ty 0, tx 0) with only quad 1 =
       {max 0x4800, min 0x3000}. All three go to slice 0 and leave the link
       in adjacent slots.
     - A tile query of (ty 0, tx 0) accepted 12 cycles after the last tile
       returns {max 0x6000, min 0x1000}.
   * - reset with the slices on, released with ``pwr_req`` low
     - With the slices on and ``pwr_req`` low, hold ``rst_n`` low for 8
       cycles, release it, and keep ``pwr_req`` low.
     - ``pwr_ack`` stays low in every cycle. ``fp*_ready`` rises once the
       slices are on, and a tile accepted in its first ready cycle is visible
       within 12 cycles.
   * - reset released just after ``pwr_req`` falls
     - With the slices off (``pwr_req`` and ``pwr_ack`` high, VDD_SW back on), assert
       ``rst_n``, lower ``pwr_req`` in the last cycle of reset, and release
       ``rst_n``.
     - ``pwr_ack`` falls no later than the first cycle after reset and stays
       low. The slices power up without a refill and every tile reads as the
       full range.
   * - CLEAR in the cycle of the request
     - Accept a CLEAR in the cycle in which ``pwr_req`` is sampled high,
       power the slices down and up, then send a CLEAR and five tiles into
       each slice back to back.
     - The drain ends in 2 cycles, and every tile after the power-up is
       accepted and answered, so no link is short of a credit.
   * - power-down right behind a tile
     - Accept a tile on ``fp0`` in cycle 0 and raise ``pwr_req`` so that it
       is sampled in cycle 0. Complete the handshake and power the slices up.
     - The drain ends in cycle 9, with the update in the top's update
       register, and the tile is in level 1 before ``pwr_ack`` rises. After
       ``pwr_ack`` falls, a second tile on the same tile merges with the
       refilled leaf, and a tile query returns the hull of both tiles.
