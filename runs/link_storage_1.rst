Link storage under the link rules
=================================

Each of the four links holds a whole-tile buffer ahead of its beat
serializer, a beat register that drives the slice's link pins, two counts
and four flags. Together they take 3,316 of the top's 6,956 registers and
12,656 of its 26,772 cells (the plan's section Size, from run
unit_sizes_1). Release 1.2 cuts storage that a proof shows can never fill,
so every register of a link was measured under the testbench's runs and
bounded by proof under the link rules. Every buffer, beat register and
flag fills, the two counts leave only unused codes, and no RTL change
follows.

.. list-table::
   :header-rows: 1

   * - Register of one link
     - Bits
     - Holds
   * - buffer (``buffer_address``, ``buffer_mask``, ``buffer_quads``)
     - 536
     - a tile that waits for its link, the quads of every tile's second
       beat, and the second refill bound of a word (bits 287:256)
   * - beat register (``link_kind``, ``link_address``, ``link_mask``,
       ``link_quads``)
     - 282
     - the beat on the slice pins
   * - ``credits``
     - 3
     - credits at the top, 4 after every slice reset
   * - ``outstanding``
     - 4
     - tiles started whose update has not reached the top's update register
   * - ``credit_return_held``, ``buffer_waiting``, ``buffer_second``,
       ``pkt_valid``
     - 4
     - one flag each

Measurement
-----------

A monitor bound into every link (``tests/monitors/``) samples each register
after every clock edge and reports its occupancy at the end of a run, and a
second one bound into the top counts the links that hold a waiting tile or
send a second beat in the same cycle. ``make bench-links-1.2`` runs the
sign-off's run list, the longest drains (``+test=drain_stream``) and the
seed sweep (``mixed`` 1 to 120, ``reset`` 1 to 40), 170 distinct runs, on
the release 1.2 sources with the monitors, and ``scripts/link_occupancy.py``
takes the worst of every run and link. Every run passed::

  link-occupancy: 170 runs, 4 links each
  link-occupancy: buffer, tiles held at most 1, in 170 runs (clear, drain, drain_stream, ...)
  link-occupancy: buffer, longest wait in cycles 1, in 169 runs (clear, drain, drain_stream, ...)
  link-occupancy: beat register, beats at most 1, in 170 runs (clear, drain, drain_stream, ...)
  link-occupancy: credits, fewest 1, in 169 runs (clear, drain, drain_stream, ...)
  link-occupancy: held credit returns at most 1, in 170 runs (clear, drain, drain_stream, ...)
  link-occupancy: tiles without an update at most 5, in 169 runs (clear, drain, drain_stream, ...)
  link-occupancy: links with a waiting tile in one cycle at most 2, in 167 runs (clear, drain, inphase, ...)
  link-occupancy: links sending a second beat in one cycle at most 4, in 165 runs (clear, mixed_1, mixed_10, ...)
  link-occupancy: workload, most cycles with a waiting tile 896, first wait at edge 44, 5 tiles without an update first at edge 38
  link-occupancy: PASS

In the workload a tile waits in the buffer in 888 to 896 of the 3,624
cycles of each link, always for one cycle, behind the second beat of the
tile ahead. Only ``latency``, which sends single tiles into idle slices,
never fills a buffer with a waiting tile.

Proofs
------

``formal/links.sby`` runs on the release 1.2 RTL with real slices, free
macro outputs and the rules of the top's other proofs (the clock, ``scan_en``
low, the reset length, ``pwr_req`` stable at the rising edge and the
four-phase handshake, each from the interface specification). The bounds
are asserted together with invariants that tie each link's credits and
count to the packets in its slice, as the top's lemma set does, and
``abc pdr`` proves them for each link. The invariants read the slice's
input queue at its ports only, so they hold for the one-entry queue of
release 1.2 and, as a check, for the four-entry queue of release 1.1
(task ``bounds_link2`` passed on both). The cover task reaches each filled
state on link 2 with ``smtbmc z3`` and writes each trace to
``engine_0`` of its task folder.

.. list-table::
   :header-rows: 1

   * - Element
     - Most in the 170 runs
     - Proof
     - Trace that fills it (task ``fill``, half-cycle steps)
   * - buffer, one waiting tile
     - 1 tile, 1 cycle
     - reached
     - ``trace3``, step 45, with the tile's port register already holding
       the next packet, so the buffer is its only copy
   * - buffer, quads of a second beat
     - every tile
     - reached
     - ``trace1``, step 43
   * - buffer, second refill bound
     - every refill word
     - reached
     - ``trace0``, step 43
   * - buffer, a waiting tile beside a second beat (two tiles)
     - never
     - proved never, every link
     - none
   * - beat register
     - 1 beat
     - reached for every kind
     - first beat ``trace1`` and CLEAR ``trace2`` at step 43, second beat
       ``trace3`` and refill ``trace4`` at step 45
   * - ``credits``
     - 1 to 4
     - proved at least 1 while the slices are on, at most 4 always
     - 1 in ``trace6``, step 51
   * - ``outstanding``
     - 0 to 5
     - proved at most 5, so bit 3 is never set
     - 5 in ``trace7``, step 63
   * - ``credit_return_held``
     - 1
     - proved never set with four credits home
     - ``trace5``, step 51

Three fault runs must fail, and did. With ``scan_en`` free
(``bounds_drop``) the slice reset is released during the wake step, so
slice 2 keeps an update from before the power-down. That update reaches
the top's update register after the open step with no tile started, and
``outstanding`` drops from 0 to 15 (step 49). Asking for at most 4 tiles
without an update (``bounds_short_outstanding``, bounded model check)
fails at step 63, and asking for at least 2 credits
(``bounds_short_credits``) at step 54, so both bounds are exact.

The monitor and the summary were each seen to fail once
(``make test-bench-links-1.2``). With link 0 forced to hold a waiting tile
and a second beat together, the monitor reports ``buffer holds 2 tiles``
and the run exits with an error, and the summary stops on a log that lacks
one link's count.

Narrower storage
----------------

The unused codes are in the two counts. ``outstanding`` never passes 5 and
would fit in 3 bits, and ``credits`` takes four values and would fit in
2 bits as a count of credits out. Both together save 8 of the 6,956
registers (0.1%) and a few cells of their adders, which were not
synthesized. They are kept. The bound
of 5 rests on the depth and timing of the slice pipeline, which the slice
change of this release touches. A 3-bit count that wrapped would end the
CLEAR barrier's wait and the drain early without any other sign. The
credit count is the link's flow control. A 2-bit count cannot show four
credits out, so the link would no longer stop on an empty count and its
safety would rest on the slice's timing alone.

At most two links hold a waiting tile in one cycle, one for each port
register, because a waiting tile always starts in the next cycle. A
holding register per port for the first beat of a waiting tile, with the
second-beat quads left in each link, would therefore serve the same
traffic with up to 560 fewer registers. It adds a source to every link's
first-beat multiplexer and changes the architecture, so it needs its own
review and timing study and is not part of this change.

Commands and results
--------------------

Every target ran from the release 1.2 build file on commit 185ee01, with a
build folder of its own (``BUILD`` given on the command line), so
``source-1.2`` applied the drain and power testbench patches and the slice
input queue patch of release 1.2 as it stood during the runs. The
occupancy runs took their design file from ``designs/hiz_top-1.2.json``
with the source paths moved to that build folder. The occupancy runs on
the release 1.1 RTL, before the queue patch, printed the same summary in
every line.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench-links-1.2``
     - 170 runs pass, output above, in 40 s
   * - ``make test-bench-links-1.2``
     - both faults caught (``test: PASS`` twice)
   * - ``make formal-links-1.2`` (``FORMAL_LINKS_JOBS=2``)
     - ``bounds_link0`` to ``bounds_link3`` PASS in 30 to 41 s each,
       ``fill`` PASS with every cover reached in 27 minutes
   * - ``make test-formal-links-1.2``
     - all 3 tasks end in FAIL as required, each within 22 s

Open and unchecked
------------------

No synthesis, netlist simulation, mutant check or sign-off was run, since
the link RTL is unchanged. The cover task runs on link 2 alone, and the
other links run the same RTL. The proofs cover the functional modes only.
The per-port holding register above rests on the simulation count and the
proved credit fact, and was not proved as a bound over all four links. The
queue patch may still change before release 1.2 is built, so the four
targets above must pass again on the final sources.
