Release 1.1 drain change
========================

Release 1.1 changes one condition of the top: the end of the power-down
drain. The interface specification (section Power handshake) ends the
drain in the first cycle in which every accepted CLEAR has taken effect in
the top and at whose end every accepted tile's update has landed, and a
returned credit does not count. It allows at most 14 cycles after
``pwr_req`` is sampled high, so ``pwr_ack`` rises by r+18. Release 1.0 ends
the drain later on two counts, and release 1.1 removes both. Nothing else
in the function, the ports, the timing budgets or the power sequence
changes.

Cause in release 1.0
--------------------

The drain ends on ``drained``, which release 1.0 forms from the CLEAR
barrier's ``clear_ready`` and three more terms: no port register is valid,
no update register is valid and no level-2 holding register is valid.

``clear_ready`` holds while no port register holds a tile and every link is
idle, and a link is idle only with its buffer empty, no second beat
pending, every tile's update in the top's update register and all four
credits home. The credit term is right for releasing a CLEAR, which must
not pass a tile whose update has not reached the top. It is wrong for the
drain, because a CLEAR spends one credit on every link and gives no
update, and its credit comes back 6 cycles after it is sent. In ``mixed``
seed 16 of the testbench, a CLEAR accepted in cycle r behind a tile for a
busy slice was released at r+10, and the drain waited until its credits
came home at r+16, so ``pwr_ack`` rose at r+20.

The update and holding register terms make the drain wait for the cycle
after the last write. An update in a slice's update register at the top is
written into level 1 at the end of that cycle, and into level 2 unless its
update port serves another update first. Both registers are in the
always-on top and load from the slice only while its valid output is high,
so the clamps, which close in d+1, cannot stop these writes. The extra
cycle matters under the heaviest load on one slice: in the one-slice
stream on both ports, the last tile accepted in r waits behind three
others for its link and for the slice's paired bank reads, its update
reaches the top's update register in r+14, and release 1.0 ends the drain
in r+15.

A shorter wait on the link is not possible at the ports. A port's ready
comes from registers and cannot depend on the packet it is offered, and
the state in which the stream's last tile waits behind three others (a
tile in the link buffer, another sending its second beat, and both ports
ready) also arises at each row end of the row-major order. A crossbar that
closed a port in that state would cost that order its two tiles a cycle.

The change
----------

Each link gets a second status output, ``link_empty``: its buffer is
empty, no second beat is pending and every tile sent has its update in the
top's update register. It is ``link_idle`` without the credit term.

Level 2 gives one more output for each update port, ``hold_after``: at
least two of the port's two update registers and two holding registers are
valid. A port serves one update a cycle and holds every other one, so an
update waits in a holding register after the cycle exactly when two or
more are present in it. This count equals the OR of the port's two
holding registers' next state in all 32 combinations of the four valid
bits and the port's age bit, outside reset and CLEAR.

The drain ends in the first cycle in which both port registers are empty,
every link is empty and neither update port has an update to hold after
the cycle. Updates then in the update registers or in a holding register
that is served in that cycle land at the end of it. ``clear_ready`` and the
credit counters are unchanged, so a CLEAR is released exactly as before.

The drain still waits for every accepted CLEAR to leave its port
register, which is the cycle in which it takes effect in the top. The
slice supply may then be cut while a CLEAR's credit is still out. This is
safe for three reasons:

- the CLEAR has already set every level-1 cleared flag, level 2, the bin
  and the top's CLEAR pair in the cycle it was released, and it discards
  any update still held for level 2, so its effect on queries is
  complete;
- what the CLEAR does inside the slice is lost at power-down and rebuilt by
  the refill, which writes every leaf tile from level 1 and leaves no tile
  cleared;
- the clamps hold ``upd_credit`` low from d+1, and the slice reset at d+3
  sets every link's credit count back to four, so no late credit is counted
  after power-up.

The slice is unchanged: its outputs, its queue and its credit return act as
in release 1.0, and the slice keeps its 1.0 views.

Drain by case
-------------

Without contention, a tile that starts on its link in cycle t has its
update on the slice pins at t+7 and in the top's update register at t+8,
and lands at the end of t+8, so it ends the drain at d = t+8 at the
earliest. A tile accepted in cycle c starts at c+1 at the earliest. Under
full load on one slice the slice pairs its bank reads, and a tile's read
can wait one cycle, so d = t+9.

The figures below are d - r, read from the ports as the cycle in which
``pwr_ack`` rises less 4, in the testbench's ``drain`` and
``drain_stream`` tests on the RTL of each build. The first build of
release 1.1 (commit 1f22f78) removed the credit term alone. Where a case
depends on the phase of ``pwr_req`` against the traffic, four consecutive
phases were run.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycle by cycle
     - 1.0
     - 1.1, first build
     - 1.1
   * - Tile alone, accepted in r
     - starts r+1, update in the top's update register at r+9, landed at
       the end of r+9
     - 10
     - 10
     - 9
   * - CLEAR alone, accepted in r
     - held in its port register in r+1 and released there, so it has
       taken effect from r+2; in 1.0 the drain then waits 5 more cycles
       for its credits
     - 7
     - 2
     - 2
   * - CLEAR accepted in r behind tiles for a busy slice, same port
     - the CLEAR is released once the last tile ahead of it has its update
       in the top, at r+9 or r+10, and leaves its port register
     - 15, 16
     - 10, 11
     - 10, 11
   * - CLEAR accepted in r beside a one-slice stream on the other port
     - as above, with up to three tiles of the stream ahead of the
       CLEAR's release
     - 15 to 17
     - 10 to 12
     - 10 to 12
   * - Last updates of slices 0 and 1 in one cycle
     - both reach update port 0 together, one is held for a cycle and is
       served in the drain's last cycle
     - 13, 14
     - 13, 14
     - 12, 13
   * - CLEAR over a held level-2 update
     - tiles for slices 0 and 1 in one cycle and a CLEAR 1 to 10 cycles
       later, with ``pwr_req`` sampled in the cycle of the CLEAR; the CLEAR
       discards the update still held for level 2
     - 7 to 14
     - 2 to 9
     - 2 to 9
   * - Two tiles for one idle slice in r-1 and two more offered in r
     - port 1 is not ready in r behind the second tile, so three tiles
       drain
     - 13
     - 13
     - 12
   * - Four tiles for one idle slice as fast as the ports take them, the
       last in r
     - the fourth tile is the third behind the link's first, as in the
       stream below
     - 15
     - 15
     - 14
   * - One-slice stream on both ports
     - in r the link of slice 0 sends the second beat of tile A, tile B
       moves into its buffer, tile C waits in port register 0 and tile D is
       accepted on port 1; B starts at r+1, C at r+3 and D at r+5; D's
       read waits one cycle for the paired reads (r+9), its update is on
       the slice pins at r+13, in the top's update register at r+14, and
       landed at the end of r+14
     - 14, 13, 15, 14
     - 14, 13, 15, 14
     - 13, 12, 14, 13

The change meets the specification's 14 cycles in every case. The
worst case is the last one, and the four-tile burst that reaches the same
state. Its 14 cycles rest on the depth of the path to one slice (a port
register on each port, the link buffer and the second beat, with one tile
start every two cycles), on the slice's paired bank reads, and on the
write of the last update in the drain's last cycle. The integration notes
give 18 cycles from the request to ``pwr_ack``.

Layout change
-------------

The change is made on the routed database of release 1.0 by a script, not
by a new run of the flow. ``make`` first rebuilds release 1.0 from its
frozen RTL and scripts, which stay as they are, and then applies the
change. The RTL change is a patch in ``eco/`` that make applies to a copy
of the sources, as is the testbench's change (its ``drain`` tests, and
``mixed`` seed 16 in the sign-off's run list).

Synthesis of release 1.0 forms ``clear_ready`` as one tree of AND gates
over the link, port and credit registers, grouped by kind of register
rather than by link, and the drain condition reads it through one
inverter. That inverter and two terms formed from the update and holding
registers, one for each update port, meet in one OR4 gate, whose output is
the inverse of ``drained`` within the power state's next-state logic. The
change therefore needs no gate of its own for each link:

1. ``scripts/eco_find.py`` reads the release 1.0 netlist, finds the net
   that carries ``clear_ready`` by simulating the power state's next-state
   cone over 4,000 drawn register values, finds the inverter that takes it
   to the drain condition, and keeps the inputs of the AND tree that read
   no credit register. It checks that their AND equals ``clear_ready``
   without the credit term over the same draws. It then finds the OR4 gate
   that the inverter drives, and the two inputs of that gate that read the
   update and holding registers alone, and checks that their OR is the OR
   of those eight registers. It stops if any step finds other than one
   answer.
2. ``flow/hiz_top/eco.tcl`` reads the routed database and locks every
   cell. It ANDs the six kept inputs again in two new AND gates and moves
   the inverter's input to their output. Beside the OR4 gate it adds, for
   each update port, an AOI22 and an OAI22 gate on the inverted outputs of
   the port's four registers, whose OR is ``hold_after``, and an OR4 gate
   that joins the four, and it moves both update inputs of the drain's OR4
   gate to that output. It removes the fill cells in the rows of the two
   changed gates and the rows above and below them within 1.5 um,
   legalizes the seven new gates, fills the gaps again, and routes again
   the 24 nets that gained or lost a pin. The router also moves the wires
   of two neighbouring nets aside from the new gates' pins, so 26 nets
   change in all. Every other wire stays.
3. The flow's finish step then writes the final database, DEF, netlist
   and GDS, and its view step the hand-off views.

A metal-only change is not possible. It needs spare gates in the base
layers, and the top has none, since every cell serves the function.

The change keeps the pins, their order, the outline, the clock tree and
the place of every unchanged cell. Its own sign-off configuration holds
the layout to that with a [frozen] table that starts from the routed DEF
of release 1.0. The sign-off counts standard cells and leaves fill out,
so the refilled rows do not show as changes. Its own targets are goals: at
most seven cells added, no cell moved and at most 26 nets routed again.
The configuration includes the same locked limits as release 1.0, reads
the slice's release 1.0 views, and proves the changed netlist equal to the
netlist of the patched RTL.

Tests
-----

On the patched RTL, every run of the sign-off's list passes, with
``mixed`` seed 16 and ``drain`` added. The directed ``drain`` test runs the
cases of the table and ``drain_stream`` the one-slice stream at its four
phases and the four-tile burst into each slice. Both fail where
``pwr_ack`` is not high at r+18. The seed sweep (``make bench-seeds-eco``)
runs 160 seeds of random traffic with power-downs. On the changed netlist,
the gate simulations, the four-state power-down simulation (with the cases
of the table), flat timing at both corners in every mode, the UPF check,
the clock-path slew and the other own checks of the top run as for release
1.0.
