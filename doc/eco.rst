Release 1.1 drain change
========================

Release 1.1 changes one condition of the top: the end of the power-down
drain. The interface specification (section Power handshake) ends the drain
at the first cycle d in which every accepted tile's update has landed, and a
returned credit does not count. Release 1.0 ends it only once every link
also has its four credits home, so a CLEAR sent to the slices late in the
drain holds it open until the CLEAR's credits return. Release 1.1 ends the
drain on the specification's condition alone. Nothing else in the
function, the ports, the timing budgets or the power sequence changes.

Cause in release 1.0
--------------------

The drain ends on ``drained``, which release 1.0 forms from the CLEAR
barrier's ``clear_ready``. That signal holds while no port register holds
a tile and every link is idle, and a link is idle only with its buffer
empty, no second beat pending, every tile's update in the top's update
register and all four credits home. The last term is right for releasing a
CLEAR, which must not pass a tile whose update has not reached the top. It
is wrong for the drain, because a CLEAR spends one credit on every link
and gives no update, and its credit comes back 6 cycles after it is sent.

In ``mixed`` seed 16 of the testbench, a CLEAR was accepted in cycle r,
the cycle in which ``pwr_req`` was sampled high, behind a tile for a busy
slice. It was released at r+10, when that tile's update had reached the
top, and the drain waited until its credits came home at r+16, so
``pwr_ack`` rose at r+20.

The change
----------

Each link gets a second status output, ``link_empty``: its buffer is
empty, no second beat is pending and every tile sent has its update in the
top's update register. It is ``link_idle`` without the credit term. The
drain ends in the first cycle in which both port registers are empty,
every link is empty and no update waits in an update register or a level-2
holding register. ``clear_ready`` and the credit counters are unchanged, so
a CLEAR is released exactly as before.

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
update on the slice pins at t+7, in the top's update register at t+8, and
landed at the end of t+8, so it ends the drain at d = t+9 at the earliest.
A tile accepted in cycle c starts at c+1 at the earliest. Under full load
on one slice the slice pairs its bank reads, and a tile's read can wait one
cycle, so d = t+10.

The figures below are d - r, read from the ports as the cycle in which
``pwr_ack`` rises less 4, in the testbench's ``drain`` and
``drain_stream`` tests on the RTL of each release. Where a case depends on
the phase of ``pwr_req`` against the traffic, four consecutive phases were
run.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycle by cycle
     - 1.0
     - 1.1
   * - Tile alone, accepted in r
     - starts r+1, update in the top at r+9, landed at the end of r+9
     - 10
     - 10
   * - CLEAR alone, accepted in r
     - held in its port register in r+1 and released there, so it has
       taken effect from r+2; in 1.0 the drain then waits 5 more cycles
       for its credits
     - 7
     - 2
   * - CLEAR accepted in r behind tiles for a busy slice, same port
     - the CLEAR is released once the last tile ahead of it has its update
       in the top, at r+9 or r+10, and leaves its port register
     - 15, 16
     - 10, 11
   * - CLEAR accepted in r beside a one-slice stream on the other port
     - as above, with up to three tiles of the stream ahead of the
       CLEAR's release; the last of them reads at r+7 at the latest
     - 15 to 17
     - 10 to 12
   * - Update waiting in a slice's holding register
     - slices 0 and 1 give their last updates in the same cycle on update
       port 0, and one waits one cycle in its holding register
     - 13, 14
     - 13, 14
   * - CLEAR over a held level-2 update
     - tiles for slices 0 and 1 in one cycle and a CLEAR 1 to 10 cycles
       later, with ``pwr_req`` sampled in the cycle of the CLEAR; the CLEAR
       discards the update still held for level 2
     - 7 to 14
     - 2 to 9
   * - Two tiles for one idle slice in r-1 and two more offered in r
     - port 1 is not ready in r behind the second tile, so three tiles
       drain
     - 13
     - 13
   * - Four tiles for one idle slice as fast as the ports take them, the
       last in r
     - the fourth tile is the third behind the link's first, as in the
       stream below
     - 15
     - 15
   * - One-slice stream on both ports
     - in r the link of slice 0 sends the second beat of tile A, tile B
       moves into its buffer, tile C waits in port register 0 and tile D is
       accepted on port 1; B starts at r+1, C at r+3 and D at r+5; D's
       read waits one cycle for the paired reads (r+9), its update is on
       the slice pins at r+13, in the top at r+14, and landed at the end of
       r+14
     - 13, 14, 15, 14
     - 13, 14, 15, 14

The change meets the specification's 14 cycles in every case that a CLEAR
or the credits decide. Four tiles for one slice at the ports' rate, and
the one-slice stream at one phase of four, need 15 in both releases, and
random traffic reaches that case too: the seed sweep of
the testbench on the patched RTL ends 14 of its 160 runs on such a drain,
where the sign-off's own run list does not. The cause is the depth of
the path to one slice (a port register on each port, the link buffer and
the second beat, with one tile start every two cycles) and the paired bank
reads of the slice, all as the interface specification gives them. A tile
accepted in r can wait behind three others for the same link. Meeting 14
there needs a crossbar that admits at most two tiles ahead of a new one
on a link, which changes the ready look-ahead and its timing path, and is
not part of this change. The case stays listed with its figure, and the
integration notes give 19 cycles from the request to ``pwr_ack`` as the
figure to allow, in place of the 20 of release 1.0.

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
inverter. The change therefore needs no gate of its own for each link. It
ANDs again the six inputs of that tree that read no credit register, in
two new AND gates, and moves the inverter's input to their output:

1. ``scripts/eco_find.py`` reads the release 1.0 netlist, finds the net
   that carries ``clear_ready`` by simulating the power state's next-state
   cone over 4,000 drawn register values, finds the inverter that takes it
   to the drain condition, and keeps the inputs of the AND tree that read
   no credit register. It checks that their AND equals ``clear_ready``
   without the credit term over the same draws, and stops if any step
   finds other than one answer.
2. ``flow/hiz_top/eco.tcl`` reads the routed database, locks every cell,
   adds the two AND gates beside the inverter and connects them, removes
   the fill cells in the inverter's row and the rows above and below it
   within 1.5 um, legalizes the new gates, fills the gaps again, and
   routes again the nine nets that gained or lost a pin (the six kept
   inputs, ``clear_ready``, and the two new nets). Every other wire stays.
3. The flow's finish step then writes the final database, DEF, netlist
   and GDS, and its view step the hand-off views.

A metal-only change is not possible. It needs spare gates in the base
layers, and the top has none, since every cell serves the function.

The change keeps the pins, their order, the outline, the clock tree and
the place of every unchanged cell. Its own sign-off configuration holds
the layout to that with a [frozen] table that starts from the routed DEF
of release 1.0. The sign-off counts standard cells and leaves fill out,
so the refilled rows do not show as changes. Its own targets are goals: at most two cells added,
no cell moved and at most nine nets routed again. The configuration includes the same locked limits
as release 1.0, reads the slice's release 1.0 views, and proves the
changed netlist equal to the netlist of the patched RTL.

Tests
-----

On the patched RTL, every run of the sign-off's list passes, with
``mixed`` seed 16 and ``drain`` added. The directed ``drain`` test runs the
cases of the table that the change meets and fails where ``pwr_ack`` is
not high at r+18. ``drain_stream`` runs the one-slice stream at its four
phases and fails on the phase that needs 15 cycles, and the seed sweep
(``make bench-seeds-eco``) fails on the 14 seeds that reach it. Both stay
in the project as listed misses, outside the sign-off's run list. On
the changed netlist, the gate simulations, the four-state power-down
simulation (with the cases of the table), flat timing at both corners in
every mode, the UPF check, the clock-path slew and the other own checks of
the top run as for release 1.0.
