Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and again after the first review's fixes. Each row gives a case that broke
the plan, its severity, the fix now in the specification, and the test or
run that shows the fix. Test names are the testbench's ``+test=`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - An interleave of {ty[0], tx[0]} sends a row-major stream split across
       the ports (even x on ``fp0``, odd x on ``fp1``) to two slices only,
       so the block takes one tile a cycle instead of two.
     - major
     - Slice {ty[0] ^ tx[1], tx[0]}; the specification names the two
       orders that reach two tiles a cycle.
     - ``workload`` prints ``tiles_per_kcycle`` (goal 2000);
       ``order2x2`` measures the 2x2 order.
   * - DR2
     - A CLEAR on one port and a tile on the other in one cycle, or a tile
       right after a CLEAR, reach a slice in either order when the ports
       take turns, so a tile is erased or survives at random. Two CLEARs
       in one cycle had no outcome.
     - major
     - Tiles of a CLEAR's cycle go first; the ports stop until the CLEAR
       has taken effect; of two CLEARs in one cycle the pair of ``fp1``
       stands.
     - ``clear``, against the reference model.
   * - DR3
     - A CLEAR that sweeps the banks and level-1 macros takes about 256
       cycles, so a later tile misses the 12-cycle visibility and queries
       read stale or never-written words.
     - major
     - Cleared flags per leaf tile and per level-1 entry, set in one cycle
       by a CLEAR or by reset; a flagged entry reads as the CLEAR pair.
     - ``latency`` after a CLEAR; ``query`` in the first cycles after
       reset and after a CLEAR; four-state reset simulation.
   * - DR4
     - The read, read, write, write schedule sends a slice's updates in
       pairs, so an update port shared by two slices gets four updates in
       two cycles; one holding register per port drops one, and level 2
       and the bin end up narrower than level 1.
     - major
     - A holding register per slice, oldest first; two cycles of wait in
       the latency budget.
     - ``inphase`` checks level 2 and the bin; an RTL assertion fails on a
       dropped update.
   * - DR5
     - After a power-up, slice flops without reset are unknown and reach
       ``scan_out`` through the open clamps, and a top register that loads
       slice data every cycle goes unknown.
     - major
     - ``scan_out`` gated by ``scan_en``; top registers load slice data only
       with the slice's valid bit.
     - Power-down four-state simulation of the final netlists
       (``make power-down-top``): no top output or always-on flop goes
       unknown, and the refilled leaf matches the model.
   * - DR6
     - A level-1 read and write of one word in one cycle leaves the
       unwritten half undefined, and the first bypass covered only the
       written half.
     - minor
     - The written tile takes the write data, the other tile of the word is
       answered from level 2; the macro model returns unknown on a
       same-word collision.
     - ``query`` on both tiles of a word in the cycle of its write.
   * - DR7
     - ``pwr_ack`` had no reset value that keeps the four-phase order for a
       reset with the slices on and with them off, and the clamps could open
       onto an unpowered slice during reset.
     - minor
     - Power control resets into the off state; ``pwr_ack`` follows
       ``pwr_req`` through a register while reset is asserted, and from
       release 1.4 the power state takes the same sample of ``pwr_req`` at
       the last edge of reset. Until then it read ``pwr_req`` one edge
       later, and a change in the first cycle out of reset hung the
       handshake.
     - ``reset`` with the slices on and off, checking the handshake order;
       the power-reset bench (``make bench-power-reset``, an extra bench of
       both top configurations and ``make power-reset-top`` on the final
       netlists), which changes ``pwr_req`` in each cycle from k-1 to k+5
       in both directions and fails on the power control of release 1.3
       (``make test-bench-power-reset``).
   * - DR8
     - ``LANES`` moves a slice by about 1,200 of 23,000 cells, and 8 lanes
       halve the throughput, so it cannot steer the size.
     - minor
     - ``LANES`` stays at 16; the size is corrected from the first
       synthesis.
     - First synthesis cell count in the run table.
   * - R1
     - Aligned 2x2 groups sent left to right reach slice pairs 0/1, 2/3,
       2/3, 0/1, and a row-major stream repeats a pair at every row end.
       With only beat 1 held per link, the repeated pair waits in its port
       register and blocks both ports: 1,333 and 1,882 tiles per 1,000
       cycles against 2,000.
     - major
     - A whole-tile buffer per link ahead of the beat serializer, so a
       waiting tile frees its port register. It adds no cycle without
       contention.
     - ``workload`` and ``order2x2`` at 2000 tiles per 1,000 cycles.
   * - R2
     - Shift starts after a reset with ``pwr_req`` high: the slice reset,
       driven by scanned power-control flops, is asserted and changes as the
       top's chains shift, so slice flops are cleared in mid-shift.
     - major
     - The slice reset is forced inactive while ``scan_en`` is high, in the
       always-on top, and held so by case analysis in ``scan_shift``.
       Slice flops also use a synchronous reset, which the scan flop's
       shift path bypasses.
     - Top-level scan shift simulation of the final netlists
       (``make scan-shift-top``), started after a reset with ``pwr_req``
       high: every power-control flop toggles, the slice resets stay
       inactive, and all 34 chains deliver their patterns.
   * - R3
     - Every bench run holds at most one packet in a slice's input queue,
       because the link brings at most one tile every two cycles and a tile
       is read within two cycles of its first beat. Three of the four queue
       entries, and the logic that keeps their cleared bits, never work, so
       no test at the ports can reach them.
     - minor
     - Kept at four entries. The credit loop of about five cycles holds
       three tiles in flight at one tile every two cycles, and the fourth
       covers a read that waits for a write slot. A queue smaller than its
       credits would rest on a proof of its occupancy, which the models do
       not give.
     - Mutants of the queue's count and entry flags survive in the slice's
       draw (run record of the first function checks, and run
       mutant_survivors_1 for the release run's draw).
   * - R4
     - A CLEAR accepted in the cycle in which ``pwr_req`` is sampled high
       waits behind a tile for a busy slice. Once it leaves, a link counts
       as idle only with its four credits home, so the drain waits for the
       CLEAR's credits from all four links and ends at r+16, with
       ``pwr_ack`` at r+20. The specification gives at most 14 cycles.
     - minor
     - Fixed in release 1.1 by an ECO: the drain no longer waits for
       returned credits. The one-slice stream's 15 cycles remained in the
       first build of 1.1 (E3), and its second build ends the drain in the
       cycle of the last write, so they are 14 (rows F1 to F6).
     - ``make bench-seeds`` fails on ``mixed`` with seed 16 on the RTL of
       release 1.0 (run bench_seeds_1); the ECO's run list holds that seed
       and passes it, and ``make bench-seeds-eco`` passes all 160 seeds.
       The netlist power-down simulation's one-slice worst cases drain in
       up to 14 cycles (run signoff_release_6).

Release 1.1 drain change
------------------------

The plan of the release 1.1 drain change was reviewed against the
requirements by a reviewer who had no part in it and who had only the
requirements, the change's plan and the interface specification. Each
row gives a case that the reviewer worked cycle by cycle, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Tiles for slices 0 and 1 are accepted in one cycle and a CLEAR in
       the next. The CLEAR is released once both updates are in the top's
       update registers, while one of them still waits in its level-2
       holding register, so the plan's text lets that update widen its
       block and the bin after the CLEAR.
     - minor
     - The RTL already discards held level-2 updates when a CLEAR takes
       effect. The specification (section Levels in the top) now says so.
     - ``drain``, case of a CLEAR over a held update, with block and bin
       queries after the window.
   * - E2
     - A CLEAR accepted in r on the other port beside a one-slice stream
       waits for three tiles of the stream and is released at r+11, so
       d = r+12, where the plan gave r+11 at most.
     - minor
     - The plan's table now gives the measured figures for both ports
       (10 to 12 cycles in 1.1, 15 to 17 in 1.0).
     - ``drain``, both CLEAR cases at four phases each.
   * - E3
     - Four tiles for one idle slice, two in r-1 and two in r, drain in
       16 cycles if a link can start one tile and buffer another in the
       same cycle.
     - minor
     - A link takes one tile from the port registers a cycle, and port 1
       is not ready in r behind the second tile, so that burst drains in
       13. The specification (section Interleave and throughput) now
       states the rule. Four tiles offered at the ports' rate, the last in
       r, and the one-slice stream at one phase of four drained in 15 in
       the first build of release 1.1, and drain in 14 since the drain ends
       in the cycle of the last write (F-rows below).
     - ``drain``, burst case (d = r+12); ``make bench-drain-stream`` runs
       the four-tile burst and the stream (d = r+14 at worst).
   * - E4
     - After a drain that ends while a CLEAR's credit is out, nothing
       showed that the slice reset sets each link's credit count back to
       four, and a link short of credits would stall the first CLEAR after
       power-up.
     - major
     - The link's credit counter is loaded by the slice reset, as the
       specification (section Slice partition ports) states. The
       power-message model now removes the credit at power-down and checks
       four credits after power-up; a variant without the reload fails.
     - ``drain``, CLEAR-only drain followed by a power-up, a CLEAR and
       five tiles into each slice; ``make model``.
   * - E5
     - With only a CLEAR accepted, the specification's d (tiles landed)
       is r+1, while the plan's drain waits for the CLEAR to leave its
       port register (r+2).
     - minor
     - The specification's d now also waits for every accepted CLEAR to
       take effect in the top.
     - ``drain``, CLEAR alone (d = r+2).
   * - E6
     - The plan did not say that the RTL and test changes are patches on
       a copy, how the 1.0 database is rebuilt, which targets the change
       has, or what happens to the fill beside the new gates.
     - minor
     - The plan's section Layout change now gives them.
     - ``make signoff`` builds release 1.0 and applies the change
       (release run of 1.1).

Release 1.1 drain change, second build
--------------------------------------

The second build of release 1.1 also ends the drain in the cycle that
writes the last update. Its plan was reviewed against the requirements by a
reviewer who had no part in it and who had only the requirements, the
change's plan and the interface specification. The reviewer worked the
cases of the first review again and found them sound: a CLEAR behind a
tile for a busy slice (d = r+11 for ``mixed`` seed 16), the one-slice
stream at each phase (worst r+14), a held level-2 update and a CLEAR over
it, a CLEAR alone, the count behind ``hold_after``, and the argument
that no admission rule at the ports can shorten the stream without costing
the row-major order its rate.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The drain tests check only that ``pwr_ack`` is high by r+18. A tile
       alone with the drain of release 1.0 (d = r+10) passes them, and so
       would a ``pwr_ack`` that rises too early.
     - minor
     - Every directed drain case now places d exactly, and the cases whose
       cycles the specification gives are checked against them.
     - ``drain`` and ``drain_stream`` place d by a bin query in every
       cycle (the final bin first shows in d, or the CLEAR pair in d-1) and
       check d = r+9 for a tile alone and r+2 for a CLEAR alone; the netlist
       power-down simulation measures d inside and fails where ``pwr_ack``
       is not at d+4. A copy of the RTL that ends the drain a cycle late
       fails both.
   * - F2
     - After a drain that ends with a CLEAR's credit still out, only the
       slice reset brings each link's count back to four, and a link left
       at three would hold the next CLEAR at its port for good.
     - minor
     - Covered since row E4: the slice reset loads every credit counter.
     - ``drain``, CLEAR-only drain on each port followed by a power-up and
       48 tiles (longest wait 3 cycles); ``make model`` (variant without
       the reload fails).
   * - F3
     - The specification did not say whether CLEARs accepted on both ports
       in one cycle go out as one beat or two. As two, the second would
       hold every link in r+2 and the drain would end at r+3.
     - minor
     - The specification (section Slice partition ports) now says that
       they go out as one CLEAR beat with the pair of ``fp1`` and spend
       one credit.
     - ``drain``, CLEARs on both ports in r (d = r+2, the bin shows the
       pair of ``fp1``) and a CLEAR beside a tile in either port order
       (d = r+2).
   * - F4
     - The specification's link-buffer sentence allowed a reading under
       which a tile that waited in the buffer frees it as it starts. The
       stream's last tile would then start at r+6 and drain in 15 cycles.
     - minor
     - The specification (section Interleave and throughput) now states
       that a tile enters the buffer only in a cycle in which no tile
       waits there.
     - ``drain``, five tiles into one idle slice at the ports' rate, the
       nearest state that the ports reach (d = r+13). A state with a tile
       waiting in the buffer while a second beat is sent was not reached in
       any burst or stream.
   * - F5
     - A CLEAR accepted on ``fp0`` in r beside a one-slice stream with a
       tile waiting in port register 1 is released at r+12 at the phase
       where that tile's read waits, so d = r+13, above the plan's 12.
     - note
     - The plan's row for a CLEAR beside a one-slice stream holds the
       case. It stays within 14 cycles even at r+13.
     - ``drain``, CLEAR on ``fp0`` beside a one-slice stream with a tile
       waiting in port register 1, at four phases (d = r+11 to r+12;
       r+13 was not reached).
   * - F6
     - If the drain inverter also drove the CLEAR release, moving its
       input would release CLEARs with credits out.
     - note
     - ``scripts/eco_find.py`` already stops unless the inverter's one
       load is the drain's OR4 gate, and equivalence to the patched RTL
       would also fail.
     - ``make eco-find`` log (run eco_drain_2).


Release 1.2 recoveries
----------------------

The plan of release 1.2 (document Sebastopol-HZ design plan, section
Release 1.2) was reviewed against the requirements by a reviewer who had no
part in it and who had only the requirements, the plan and the interface
specification. The reviewer worked the one-entry queue through the
row-major stream and the refill, the CLEAR and the drain with the smaller
queue (worst d = r+14, found sound), the power sequence, the port timing
after the early port clock, scan and the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12-1
     - In the full-rate row-major stream a slice's second tile is read
       three cycles after its first beat, and the next tile's second beat
       lands at the edge that reads it. One entry serves only if it can be
       freed and loaded at the same edge. The cited proof ran on the
       four-entry RTL, and at most three credits are ever out, so nothing
       at the ports would stop an overrun.
     - major
     - The entry loads on a push whether or not its tile leaves at that
       edge, and a refill beat writes the banks from the beat register
       without entering the queue. The plan states the rule. An assertion
       in the queue fails a push into a held entry that does not leave.
     - ``make formal`` task queue:queue on the 1.2 RTL (no overflow, every
       credited tile finds the entry, four credits); ``workload`` and the
       160 seeds of ``make bench-seeds``.
   * - R12-2
     - With the port registers clocked 35 ps early, hold moves to their
       outputs: port register to link buffer and beat register paths, and
       scan stitches out of the port registers.
     - minor
     - None needed: the hold repair pads these paths where they miss, and
       the counts show no growth there.
     - Run top_hold_1: hold buffers on register to register paths 98 in
       release 1.1's scripts and 54 to 129 with the early port clock; the
       sign-off's hold check of every mode and corner (runs
       signoff_release_7 and signoff_release_9).
   * - R12-3
     - The lead of 35 ps has no stated check against the sign-off's window
       for registers on port paths, no fast-corner figure and no way to
       build it, since the tree builder sets no latency per group.
     - minor
     - The clock script builds it: once the tree stands, each port gate is
       fed by a chain of buffers from a net nearer the root, chosen by the
       timer, never more than 40 ps from the mean at the slow corner (the
       window is 5% of the period, 47 ps, at every corner).
     - The clock stage's log gives each gate's offset (run top_hold_1);
       the sign-off's clocks check on the 1.2 top (runs signoff_release_7
       and signoff_release_9).
   * - R12-4
     - A gated register group must load on every cause. Without the refill
       in the cleared flags' enable, every flag stays set after power-up
       and the first tile merges onto the full range. Without reset in a
       gate's enable, the registers keep an unknown value.
     - major
     - Every group's enable holds reset, CLEAR, the read drop and the
       refill drop of its 32 flags, and the CLEAR pair's gate opens on
       reset and CLEAR. The top's level 2 is not gated in release 1.2.
     - ``power`` (power-down and refill against the model), the reset
       seeds, ``make reset-x`` on the 1.2 RTL, and ``make formal`` task
       gates:flags, which proves the gated flags load as those of release
       1.1 and fails with the refill, read or CLEAR term dropped.
   * - R12-5
     - If the forwarding state sits in a gated group and loads only on a
       read, a tile after a CLEAR at the address of the tile before it
       forwards that tile's merged result and loses the CLEAR.
     - major
     - The merge operands and the forwarding selects load on ``read`` and
       the merged tile on ``merge_valid``, the load enables that release
       1.1 gave them, so they load in the same cycles.
     - ``clear``, ``sameaddr``, the 160 seeds, and ``make formal`` task
       gates:merge, which proves the gated merge registers load as those
       of release 1.1.
   * - R12-6
     - The SLVT share is a ratio of cells, so removing cells raises it:
       above 20.7% (slice) or 23.7% (top) in release 1.1 it would break 28%.
     - note
     - Release 1.1 has 1.83% (slice) and 3.47% (top).
     - ``make check-slvt`` on the 1.2 layouts.
   * - R12-7
     - The test enable of the new clock gates is not stated. A gate whose
       enable comes from shifting flops would hold them in shift and break
       the chain.
     - major
     - Every new gate takes ``scan_en`` as its test enable, as the slice
       and port gates do.
     - ``make scan-shift-slice`` and ``make scan-shift-top`` on the 1.2
       netlists.
   * - R12-8
     - The slice's chains shrink to about 400 flops, against about 700 in
       the interface specification and at most about 1,000 in the plan.
     - minor
     - The plan's release 1.2 section gives the 1.2 chains. The interface
       specification keeps the figures of release 1.1, which still reads
       it.
     - ``make check-floorplan-slice`` lists the chains.
   * - R12-9
     - A saving of about 6,500 cells a slice in the queue alone cannot be
       right by the plan's unit table.
     - minor
     - The plan gives the saving of the whole slice at synthesis, 17,354
       to 10,864 cells with the queue cut alone.
     - Synthesis of the 1.2 slice.
   * - R12-10
     - The macro rows of the power table add to 177.0 mW, not the 181.7 mW
       of the text, and the figures per macro differ from the table's.
     - minor
     - The plan gives the macros' power by their models with and without
       leakage (114.6 and 119.3 mW), so that 119.3 and the 62.4 mW of
       estimates add to 181.7 mW.
     - Run power_breakdown_1.
   * - R12-11
     - Every leaf bank is busy in every cycle at full rate, so an 8 mW
       saving from its gate is not derived.
     - minor
     - The plan gives the power measured on the 1.2 layouts.
     - The sign-off's power check (runs signoff_release_7 and
       signoff_release_9).
   * - R12-12
     - A gated macro holds its output after an idle edge where the model
       drives an unknown value, so a mis-timed use of macro data shows a
       plausible stale value in simulation.
     - minor
     - A monitor checks that nothing uses a gated macro's output after an
       edge of its clock without a read.
     - ``make bench-gating``, and its fault case
       ``make test-bench-gating``.

Release 1.2 release runs
------------------------

The outputs of the release runs of 1.2 were read against the integration
notes and the project's own checks before the release was handed off. Each
finding below has its fix or its reason to stay.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H12-1
     - Two power bumps of the north half (x 88 um, y 264 and 360 um) stand
       over the channel between ``u_slice0`` and ``u_slice1`` of the
       narrower 1.2 top. The grid step made them VDD bumps, no VDD strap
       runs under their pads, and they fed nothing.
     - major
     - Each power bump that reaches no strap of its net takes the other
       power net whose straps lie under its pad (here VDD_SW), and the flow
       stops on a bump that feeds nothing.
     - ``make test-bumps-top``; the bump map and drop of run
       signoff_release_9.
   * - H12-2
     - The flat timing check failed in ``func_off`` at the slow corner by
       184.8 ps on the slice's compare chain, which the slice's own
       sign-off meets by 55.9 ps.
     - major
     - The check reads each arc from its table, as the sign-off does, and
       prints the layout tool's reading with inputs that switch together
       as a note.
     - Run flat_timing_3; ``make flat-timing`` and its fault case in
       run signoff_release_9.
   * - H12-3
     - Hold buffers that the routing stage put on the global routes stand
       on the top's worst setup paths with over 30 ps of hold to spare on
       the extracted wires (worst setup +12.3 ps).
     - minor
     - The hold ECO takes them out before it pads, while hold through each
       stays 10 ps above its 14 ps margin.
     - Run hold_trim_1; the sign-off's slack in run signoff_release_9.
   * - H12-4
     - The top's LEF abstract is the L's bounding box with every layer
       blocked over it, so a tool that reads the abstract alone sees the
       notch as taken.
     - minor
     - The top's views step redraws each obstruction over the bounding box
       as the two rectangles of the L that the final DEF gives as its die
       area, so every layer is free over the notch. ``make
       check-outline`` fails an obstruction of the hand-off's abstract
       outside its GDS's die boundary. The macro's size stays the bounding
       box, as LEF requires.
     - ``make check-outline`` and ``make test-check-outline`` (M3
       blocked over the notch again, 38,922.1 um2 outside, run
       outline_check_1); document Integration notes, section Outline and
       pins.
   * - H12-5
     - The top's mutant draw holds one leaf bank's enable high, so the bank
       is written with every tile and read in idle cycles. No bench output
       changes, and no proof showed that a write that skips a bank loses
       no word, nor that a skipped bank's read data is never taken.
     - minor
     - None in the RTL. ``formal/banks.sby`` proves both under the link
       rules, and fails without the refill rule and with a bank enable's
       write or read term dropped. The sign-off's proof takes any inputs,
       so it cannot set the mutant aside, and H12-7 gives the mutant a
       test.
     - ``make formal-proofs`` and ``make test-formal-proofs`` (run
       write_skip_proof_1), both in the release run.
   * - H12-6
     - A partition's timing views written with several corners loaded in
       one session carry the slow corner's clock-to-output in every view,
       which hides hold misses at the top; nothing checked that the views
       of 1.2 differ by corner.
     - minor
     - None in the flow, which writes each corner's view in a session of
       its own from an SDC without input drivers. ``make check-views``
       fails a view whose clock-to-output does not grow from the fast
       corner to the slow one.
     - ``make check-views`` and ``make test-check-views`` in
       ``make own-checks``.
   * - H12-7
     - The bank-enable survivor of H12-5 has no test that the sign-off's
       mutant build can run. The monitor of ``make bench-gating`` binds
       into the slice and its bank wrapper, which that build flattens, so the
       sign-off counted the mutant as a survivor (25 of 30 against 26).
     - minor
     - None in the RTL. An extra bench of the top runs six of the
       testbench's tests with a watch bound into each macro model, which
       stays a module in every build. A leaf bank must take no enabled
       clock edge once the ports have been quiet for 32 cycles, and a
       level-1 macro no read or write edge once queries have also been
       quiet for 8. The sign-off runs it as ``[[extra_bench]]`` of the 1.2
       top.
     - ``make bench-bank-watch`` and ``make test-bench-bank-watch``
       (both faults caught in all six runs); the sign-off's mutants of the
       1.2 top, 26 of 30 caught with the bank-enable mutant failing every
       watched run (run bank_watch_1).

Release 1.3 review
------------------

The release 1.3 plan (two speed grades from one tree) was reviewed against the
requirements by a reviewer who had no part in it, and worked through on the
first 1.15 GHz layouts and the 1.06 GHz layouts of the tree. Each row gives the case, its severity, the fix
or the reason for none, and the run that shows it. Figures on paths through a
leaf bank or a level-1 macro rest on their typical-only models and are
estimates. Quick sign-off figures were read from the timing-only sign-off
reports that stand beside the frozen 1.15 GHz layouts, and were not run again.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13-1
     - A path retimed to close the 1.15 GHz grade would move a register of
       the merge and forwarding loop or of the leaf write-back, and break
       the one-cycle merge. The plan claims no RTL change. The claim holds.
       ``rtl/`` equals the patched release 1.2 source with no difference,
       synthesis keeps every register, and both grades' final netlists hold
       the same 2,420 sequential cells and clock gates in the slice and
       6,970 at the top, name for name. In the flat netlist of the grade at
       the slow corner the merged register passes through forwarding back
       to itself with +54.7 ps (1.06 GHz: +142.9 ps), the CLEAR pair into
       the merge with +58.6 ps, bank read data into the merge with
       +22.5 ps (an estimate) and the write-back to the bank write data
       with +393.9 ps. At the fast corner the loop holds with +14.8 ps and
       the write-back with +29.4 ps.
     - none
     - None needed, because no register moved and every path of the loop
       passes at 869.6 ps.
     - ``make flat-timing GRADE=1150``: PASS, slow ``func_on`` setup
       +22.5 ps. Path queries of the same flat setup for the loop, the
       write-back and the gates (not a make target).
   * - R13-2
     - At 869.6 ps a clock-gate enable misses its setup, so a gate opens a
       cycle late or clips a pulse, or the gating proofs no longer describe
       the netlist. On the release 1.2 layouts the level-1 read gate
       enables failed by 52.3 ps flat. On the 1.15 GHz layouts every
       enable passes. Flat at the slow corner: level-1 read gates
       +44.5 ps (1.06 GHz: +21.4 ps), level-1 write gates +307.7 ps,
       slice gates at the top +106.3 ps, port gates +416.8 ps, leaf bank
       gates +121.5 ps and slice register gates +134.4 ps. Flat hold at the
       fast corner is at least +52.1 ps on every gate. The quick sign-off
       reads +55.6 ps at the top's read gates and +88.6 ps at the slice's
       register gates. The proofs read ``rtl/``, which is the same for both
       grades.
     - none
     - None needed.
     - ``make flat-timing GRADE=1150`` with the gate queries of R13-1.
       ``make bench-gating GRADE=1150``: PASS, 169 runs at 0.8696 ns.
       ``make test-bench-gating GRADE=1150``: PASS, every fault caught.
       ``make formal-proofs GRADE=1150``: 12 of 12 tasks PASS (the gate
       proofs ``flags`` in 14 s and ``merge`` in 206 s), and ``make
       test-formal-proofs GRADE=1150``: 15 of 15 fault tasks FAIL.
   * - R13-3
     - Hold at the fast corner is thinner in the 1.15 GHz grade than in the
       1.06 GHz part. Flat hold reads +8.4 ps in ``func_on`` and
       ``func_off`` and +7.6 ps in ``scan_shift`` (1.06 GHz: +14.1 and
       +13.1 ps), all on the footprint port registers of ``u_port1`` fed
       from ``fp1_data``. The flat view sets the input budget at the mean
       clock arrival of every core clock sink, slices included (232.9 ps),
       and the 1.15 GHz tree clocks these port registers 17.2 ps after it
       (1.06 GHz: 6.0 ps) behind the same 41.6 ps of input and hold
       buffers. The top's hold ECO reads 14.3 ps in the layout's own timing
       and the quick sign-off +12.6 ps (+11.7 ps in ``scan_shift``), so the
       ECO's 14 ps margin does not reach the flat reading. The levels pass
       (slice +13.2 ps in the quick sign-off). The plan's "hold is
       unchanged" holds for the 1.2 layouts alone.
     - minor
     - None in the layouts, since the flat check passes. Reading the hold
       ECO's port inputs against the flat reference is left for a later
       release, and the README gives the flat hold of each grade.
     - ``make flat-timing GRADE=1150`` and ``GRADE=1060`` (both PASS, fast
       hold +8.4 / +7.6 ps and +14.1 / +13.1 ps).
   * - R13-4
     - A register of the 1.15 GHz layouts is left off its chain, or a
       chain breaks. Every scan flop is on a chain. The slice has 2,387 in
       six chains (397 and five of 398), and the top 6,954 in ten chains
       plus the 24 slice chains. Every chain delivers its pattern, the 26
       power-control flops rise and fall during shift and every slice reset
       stays high. The two flops of the reset synchronizer are not scan
       flops, in both grades as in release 1.2, so "every register on a
       chain" in the plan holds for all registers but those two.
     - none
     - None needed. The plan names the two reset synchronizer flops as the
       registers outside the chains.
     - ``make netlist-sims GRADE=1150``: ``scan-shift-slice`` and
       ``scan-shift-top`` PASS, and each cut case fails its one chain.
   * - R13-5
     - A CLEAR in flight when ``pwr_req`` rises is lost, or the drain of
       the 1.15 GHz netlists runs past r+14. The four-state power-down
       bench of the grade's netlists drains with a CLEAR behind a
       one-slice stream in r+11 (``pwr_ack`` at r+15) and with a CLEAR
       alone, and its longest drain is r+14 (worst case 3, one-slice
       stream). The sequence differs from the interface specification
       nowhere. On the RTL at 0.8696 ns the longest drain is also r+14.
     - none
     - None needed.
     - ``make power-down-top GRADE=1150`` (in ``make netlist-sims``): PASS.
       ``make bench-drain-stream GRADE=1150``: PASS, r+14. The sign-off's
       gate-level runs of ``clear`` and ``drain`` on the 1.15 GHz netlists
       were not run.
   * - R13-6
     - After power-down and refill at the 1.15 GHz netlists an always-on
       flop or a top output goes unknown, or the refilled leaf differs from
       the model. With 6,956 always-on flops watched and 9,548 slice flops
       forced unknown, no output and no always-on flop went unknown in any
       cycle, 2,975 tiles and 5,801 answers were checked with no failure,
       and the refilled leaf matches the model. The fault case fails on the
       upset flop.
     - none
     - None needed.
     - ``make power-down-top`` and ``make test-power-down-top`` with
       ``GRADE=1150``: both PASS (simulator 179 s).
   * - R13-7
     - The grades do not share an outline. The floorplan sizes the slice
       from each grade's synthesis, so the 1.15 GHz slice is 79.380 um
       wide against 79.272 um, and the top 357.696 um against 357.264 um.
       819 of the top's 1,218 pins sit elsewhere, so the grades are not
       interchangeable in the chip. The top's box of 155,876.8 um2 exceeds
       its die goal of 155,700 um2. 135 of the 330 bump feed points differ
       by up to 0.336 um from ``signoff/hiz_top.power.toml``, which both
       grades' configurations include. The 1.15 GHz sign-off therefore
       compares its built bump map with the 1.06 GHz one, and its drop
       analysis feeds the grid at the other grade's points.
     - major
     - Each grade has bump feed points of its own
       (``signoff/hiz_top-GRADE.power.toml``, which its bump map writes)
       and a die goal that its floorplan sets (155,900 um2 at the 1.15 GHz
       top). Each grade is a hard macro of its own, and the integration
       notes give both outlines. A slice die fixed for both grades was not
       taken, because the floorplan sizes the slice for 54% utilization
       from its own cells.
     - The ``rebuilt`` and ``goals`` checks of the 1.15 GHz top in the
       release run, signoff_release_14.
   * - R13-8
     - A layout of the 1.15 GHz grade built at another period is taken as
       up to date. The stage hashes hold each command and its input files,
       but the period reaches the constraints through ``CORE_PERIOD_PS`` in
       the environment. With the grade's period set to 850.0 ps, all 16
       layout stages of ``build/1150`` read as up to date, so the layouts
       are never rebuilt and only the sign-off's timing shows the change.
       The sign-off itself cannot slip, since the mode periods, the
       design's target and the period goal all hold 0.8696 ns.
     - minor
     - Each stage's command carries ``CORE_PERIOD_PS``, so its stamp
       changes with the period.
     - Stamps of ``build/1150`` recomputed with ``CORE_PERIOD_PS_1150=850.0``
       (16 of 16 up to date). ``make check-grade-configs`` and ``make
       test-check-grade-configs``: both PASS.
   * - R13-9
     - A hand edit of a 1.15 GHz sign-off configuration (a scan budget or
       a power goal) lands unseen. ``make check-grade-configs`` catches it
       but runs in neither CI nor ``make signoff``, and CI builds and
       checks the 1.06 GHz grade alone.
     - minor
     - ``check-grade-configs`` and its fault case join the CI steps and
       the steps of ``make signoff``.
     - ``make check-grade-configs`` and ``make test-check-grade-configs``
       in CI.
   * - R13-10
     - A target of one grade reads another build. ``before-repair-top``,
       ``before-repair-slice``, ``place-buffers-top`` and ``port-gates-top``
       take ``BUILD_DIR`` as ``build``, so with ``GRADE=1150`` they read
       ``build/hiz_top/place.odb`` and ``build/hiz_slice/views``, which in
       a working tree can hold older layouts, and write
       ``build/inserted_cells``, which ``make inserted-cells`` of a grade
       never reads, so its before-repair summary is skipped without a word.
     - minor
     - ``BUILD_DIR`` defaults to the grade's ``build/GRADE``.
     - ``make -n before-repair-top GRADE=1150`` now names
       ``build/1150/hiz_top/place.odb``.
   * - R13-11
     - The plan's section on how the 1.15 GHz layouts close each class is
       an unfilled placeholder, and run rebuild_1_2_1, which the plan cites
       for the byte-equal rebuild of release 1.2, has no record in runs/.
       The claim itself holds. The final DEFs of both levels at 1.06 GHz
       equal those of the release 1.2 build, and every 1.06 GHz stamp
       matches the tree.
     - minor
     - The plan's section gives the fix of each class (run period_869_2),
       and run rebuild_1_2_1 has its record and row.
     - Comparison of the final DEFs, and the stamps recomputed from the
       tree. ``make check-slvt GRADE=1150``: PASS, 4.34% in the slice and
       14.45% at the top.
   * - R13-12
     - The plan asks for link budgets of the grade that the layouts keep,
       but every link pin keeps 410 ps. In the 1.15 GHz layouts a link
       beat to slice 3 reaches the slice pin 532 ps after the launching
       register's clock, where the budget allows about 360 ps, and passes
       flat with +39.5 ps (slice 2 +48.2 ps) only because the paths inside
       the slice are short. The slice's own sign-off checks a budget that
       the top does not keep.
     - minor
     - None in the constraints. The 410 ps are set by the wires and stay
       for both grades, and the flat check, which times these paths through
       both levels, is the check that covers them.
     - ``make flat-timing GRADE=1150`` and a query through the slice pins
       in its setup.
   * - R13-13
     - The period is the one setting that differs in the constraints, the
       sign-off configurations and the design lists, and the sign-off's
       bench takes the design's period. The project's own netlist benches
       (scan shift, power-down) and the reset check keep 0.9433 ns in every
       grade. They run without delays, so no result changes.
     - minor
     - None. The benches keep their period, since it changes no result.
     - ``make netlist-sims GRADE=1150`` runs at 0.9433 ns.

Weaknesses without a fix
~~~~~~~~~~~~~~~~~~~~~~~~

- The flat reading with inputs that switch together gives -230.5 ps at the
  slow corner in ``func_off`` on the 1.15 GHz layouts (release 1.2:
  -184.8 ps). It judges nothing, but the cause still stands open.
- CI covers the 1.06 GHz grade alone. The 1.15 GHz synthesis, placement,
  equivalence and early sign-off run only in ``make signoff``.
- The top's SLVT share rises from 4.20% to 14.45% in the 1.15 GHz grade,
  within the 28% limit.
- The release 1.2 goal comments copied into the 1.15 GHz configurations
  name the figures of release 1.2 (40.04 mW against a goal of 45 mW).
- The slice scan budget of the 1.15 GHz configuration is 0.390 ns, scaled
  from the rounded 0.424 ns, while 45% of the period is 391.3 ps. It is
  tighter, so nothing fails.
- The review itself did not run the 1.15 GHz sign-off, ``make
  formal-links``, ``make bench-links``, ``make bench-seeds`` or ``make
  check-clock-slew``. The release run runs them for both grades.
