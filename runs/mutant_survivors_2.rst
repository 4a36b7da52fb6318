Surviving mutants proved equivalent
===================================

Release 1.0 left eight mutants alive in the sign-off's mutant check, each
with a written argument and no test (run record of the surviving mutants
of the release run). The mutant check of the release 1.1 drain ECO left
one more, survivor 24 of its draw. No port can see any of them, so each
now has a proof instead of a test. The proofs are in ``formal/`` and run
with ``make formal``. ``make test-formal`` runs the proofs again with one
rule of the specification removed and passes only when each of them fails.

Every proof reads the RTL as frozen and adds a shadow of the mutant's own
register in a harness. The shadow is loaded by the mutant's rule from the
RTL's own signals, and the proof checks that it equals the RTL's register
in every cycle in which any logic reads it (or, for an output, in every
cycle in which the top can see it). Where this holds in every reachable
state, the mutant's runs are the RTL's runs. The proofs run on abc pdr,
so a pass is unbounded. The leaf banks, the level-1 macros and, in the
proofs of the slice reset and the clamps, the slices themselves drive
free values, which only widens the set of runs. The kit cells of the
clamps, clock gates and clock mux are modelled in ``formal/cells.sv``, and
the top's proofs run with both clock edges (``multiclock on``).

The proof of the ECO survivor reads the patched RTL. ``make formal``
builds it with ``make eco-source`` (every patch of ``eco/`` applied to a
copy of ``rtl/``) and runs the task from a copy of ``formal/`` whose
``rtl`` is that patched copy.

Rules assumed
-------------

Every assumption is a rule of the specification and names its section.
The ECO proof uses the same rules as the other proofs of the top.

.. list-table::
   :header-rows: 1

   * - Rule in the harness
     - Source
   * - slice reset held for 8 slice clock edges at the start and at every
       assertion (``RESET_LENGTH``, slice)
     - interface specification, section Reset
   * - no link beat while the slice reset is held (``SILENT_IN_RESET``)
     - interface specification, section Power handshake
   * - the second beat follows its first beat in the next cycle, and never
       comes otherwise (``BEAT_PAIRS``)
     - interface specification, section Slice partition ports
   * - four credits after every slice reset, one spent on each tile or
       CLEAR, one back on each ``upd_credit`` (``CREDITS``)
     - interface specification, section Slice partition ports
   * - a CLEAR only to an empty slice, with every credit back and every
       tile's update out (``CLEAR_WHEN_EMPTY``)
     - interface specification, section Slice partition ports
   * - refill beats only before the first tile or CLEAR after a slice
       reset (``REFILL_FIRST``)
     - interface specification, sections Slice partition ports and Power
       handshake
   * - ``scan_en`` low (``MODE``)
     - interface specification, sections Top-level ports and Clamps and
       scan
   * - ``rst_n`` low for 8 cycles at the start and at every assertion
       (``RESET_LENGTH``, top)
     - interface specification, section Reset
   * - ``pwr_req`` moves only once ``pwr_ack`` has followed it
       (``HANDSHAKE``)
     - interface specification, section Power handshake
   * - slice outputs are seen only while the slice reset is released, and
       slice data only with its valid bit
     - interface specification, sections Power handshake (wake and open)
       and Clamps and scan

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Before
     - After
     - Proof (file, task)
     - Rule dropped in its fault run
   * - slice 6: ``merge_valid`` loses its reset
     - survived, argued
     - proved
     - ``slice.sby``, ``merge``
     - ``RESET_LENGTH`` (fails in step 1)
   * - slice 14: ``drop_address[5]`` stuck at 1
     - survived, argued
     - proved
     - ``slice.sby``, ``cleared``
     - ``BEAT_PAIRS`` (fails in step 17)
   * - slice 93: ``upd_credit`` loses its reset
     - survived, argued
     - proved
     - ``slice.sby``, ``credit``
     - ``RESET_LENGTH`` (fails in step 1)
   * - slice 94: bit 1 of the count's reset value stuck at 0
     - survived, argued
     - proved
     - ``slice.sby``, ``queue``
     - ``CLEAR_WHEN_EMPTY`` (fails in step 17)
   * - slice 100: bit 1 of the count's increment stuck at 0
     - survived, argued
     - proved
     - ``slice.sby``, ``queue``
     - ``CLEAR_WHEN_EMPTY`` (fails in step 17)
   * - top 1: link 1 loads ``buffer_address`` every cycle
     - survived, argued
     - proved
     - ``top.sby``, ``buffer``
     - ``MODE`` (fails in step 45 to 47, task ``credits_drop``)
   * - top 11: one clamp of slice 2's ``upd_addr`` stuck transparent
     - survived, argued
     - proved
     - ``top.sby``, ``clamp``
     - none needed; the fault run drops the load condition (fails in step 1)
   * - top 14: slice 2's CLEAR does not wait for ``merge_valid``
     - survived, argued
     - proved
     - ``slice.sby``, ``clearwait``
     - ``CLEAR_WHEN_EMPTY`` (fails in step 14)
   * - ECO 24: ``!buffer_waiting`` stuck at 1 in link 2's ``link_empty``
       (patched RTL)
     - survived
     - proved
     - ``top.sby``, ``eco``
     - ``MODE`` (fails in step 48, task ``eco_drop``)

Mutant 14 of the slice changes only the cleared flags of entries that are
not live, which the next push rewrites before any read. Mutants 6 and 93
differ from the RTL only after the first edge of a slice reset, and the
proofs show that the difference never reaches a reader: the clamps hide
the credit output, and the merged register is loaded again before the
next write or update. Top mutant 11 needs no rule at all, because the
update register loads the address only while the clamped valid bit is
high. Top mutant 14 is a slice mutant placed in slice 2, so its proof runs
on ``hiz_slice`` under the link rules.

Top mutant 1 follows from the credit fact below. A link always has a
credit while its slices are on, so a tile waits in the buffer only behind
the second beat of the tile ahead and starts in the next cycle, and the
buffer address is read in the cycle after it was loaded from the same
port register. ECO mutant 24 follows from the same fact. A waiting tile
entered in the previous cycle, while the tile ahead of it was sending its
second beat, so that tile is still on its way to the slice and the link's
count of tiles without an update is larger than the update bit. The
proof checks that ``link_empty`` equals the mutant's expression in every
reachable state.

Lemmas
------

With the credit and buffer checks alone, abc pdr did not decide within
20 to 30 minutes. The harness now adds the invariants below as further
assertions of the same tasks, so that abc pdr proves them together with
the checks. They are assertions, never assumptions, and hold only for
the link under test (``LINK_ONLY``) or, in the combined task, for all
four. The slices are "on" from the open step to the end of the drain.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Holds
   * - the power state is one of the ten states, and the slice clock
       enable, slice reset, clamps and clock gate latches agree with it
     - always
   * - credits plus the packets that hold a credit equal 4 (first beat or
       CLEAR in the link register, tile or CLEAR in the slice's input
       register, queue count, ``upd_credit``, ``credit_return_held``)
     - slices on
   * - ``outstanding`` equals the tiles between the link register and the
       top's update register (link register, slice input register, queue,
       merge, write, partial and update registers of the slice, and
       ``update_valid``)
     - slices on
   * - the queue holds at most one entry, its pointers agree with its count,
       and the link has a credit
     - slices on
   * - the buffer never holds a waiting tile while it sends a second
       beat, and no port register holds a packet outside the on and drain
       states
     - always
   * - the link is empty with four credits
     - off and wake states; after the drain too, in the release 1.0 RTL
   * - no tile is in the link, the slice or the update register
     - clamp, clock-off and slice-reset states (patched RTL)
   * - the slice is empty
     - from the first slice clock edge of the wake step, and after the
       drain in the release 1.0 RTL

The patched drain ends without waiting for credits, so a CLEAR can still
be in the link or the slice when the clamps close. Its task therefore
asks for the tiles alone to be gone after the drain, and the slice reset
of the next power-up empties the rest. The two fault runs of these tasks
leave the lemmas out, so each of them fails on the fact or the mutant
itself.

Facts
-----

.. list-table::
   :header-rows: 1

   * - Fact
     - Result
     - Proof
   * - the slice reset gets at least 8 slice clock edges before release,
       and the clamps are closed whenever it is held
     - proved
     - ``top.sby``, ``slicereset``; fails without ``MODE`` (step 1)
   * - the slice input queue never holds more than one entry
     - proved, under the slice link rules alone, and again in the top
       with real slices as a lemma
     - ``slice.sby``, ``queue``; fails without ``CLEAR_WHEN_EMPTY``
   * - a tile that enters or waits in a link buffer always finds a credit
     - proved, for each link
     - ``top.sby``, ``credits_link0`` to ``credits_link3``; fails without
       ``MODE`` (step 45 to 47)

The queue proof fails when the CLEAR rule is dropped: a CLEAR sent right
behind a tile waits a cycle at the head for the merge, and the next tile
lands behind it, so the count reaches 2. The rule is what keeps the queue
at one entry.

The queue holds four entries of 539 bits. Since at most one is ever
occupied, the capacity of three entries is never used. In the unit-sizes
netlist of the slice (``make unit-sizes`` of commit 0e70bd7, RTL of
commit b9fcdfa, which is the RTL of release 1.0), those three entries take
1,617 of the slice's 4,003 registers (40%). Counting with each register
the cells whose only load it is (its load multiplexer and inverter), they
take 3,257 of the slice's 17,346 cells (18.8%) and of the input queue's
6,766. The queue's read multiplexer and the register output inverters are
left out of that count, so it is a lower bound. The RTL is unchanged.

The fault run of the ECO proof shows what the mode rule guards. With
``scan_en`` high during the wake step, the slice reset is forced
inactive, so slice 2 keeps an update from before the power-down. After the
open step that update reaches the top's update register in the cycle after
link 2 starts its first tile, which counts the tile as arrived
(``outstanding`` 1 to 0). The next tile enters the buffer behind the
second beat and waits with ``outstanding`` and ``update_valid[2]`` both 0,
so ``link_empty`` is 0 and the mutant's expression is 1 (step 48).

Commands and results
--------------------

All runs used a build folder of their own on commit 35e8015
with the files of ``formal/`` and ``mk/formal.mk`` as recorded here.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make formal`` (``FORMAL_JOBS=2``)
     - 15 of 15 tasks PASS (``formal: all 15 tasks ended in PASS``) in
       18 minutes 39 seconds, of which the cover task ``reach`` took 17
       minutes 16 seconds
   * - ``make test-formal`` (``FORMAL_JOBS=1``)
     - 9 of 9 fault runs FAIL as expected (``formal: all 9 tasks ended in
       FAIL``) in 3 minutes 25 seconds; ``credits_drop`` fails on link 2's
       credit check in step 47 and ``eco_drop`` on the ECO check in step 48
   * - ``top.sby`` tasks ``credits_link0`` to ``credits_link3`` and
       ``buffer``, with the lemmas (abc pdr)
     - PASS, each in 31 to 52 s over two runs (``buffer`` in 43 and 44 s)
   * - the same tasks before the lemmas (abc pdr)
     - undecided after 20 minutes, stopped (the combined task ``credits``
       after 30 minutes)
   * - task ``credits_link1`` with the lemmas as k-induction
       (smtbmc yices, depth 24, outside the project)
     - PASS in 2 minutes 20 seconds, which confirms the pdr result
   * - ``top.sby`` task ``credits``, all four links and the buffer in one
       run with the lemmas (abc pdr, outside ``make formal``)
     - undecided after 18 minutes, stopped
   * - ``top.sby`` task ``eco`` on the patched RTL (abc pdr)
     - PASS in 33 s and 59 s over two runs
   * - ``make formal`` and ``make test-formal`` again on the final harness
       (comments added), limited to the six top tasks with lemmas and
       the two fault runs of the top that changed (``FORMAL_PROOFS`` and
       ``FORMAL_FAULTS`` given on the command line)
     - 6 of 6 PASS (``formal: all 6 tasks ended in PASS``), and both fault
       runs FAIL (``formal: all 2 tasks ended in FAIL``), ``credits_drop``
       this time on link 0's credit check in step 45
   * - ``top.sby`` task ``reach`` (cover, smtbmc z3, 80 half cycles, real
       slices)
     - every cover reached, an acknowledge with the request low in step
       20, a CLEAR in step 41, a start from a link buffer in step 45 and a
       slice update in the top's register in step 57

Open and unchecked
------------------

Nothing of the mutant list is open. The combined task ``credits`` of
``top.sby``, which checks all four links and the buffer in one run with
the lemmas of all four links, was still undecided after 18 minutes
(abc pdr at frame 46) and was stopped. It is not part of ``make formal``,
because the four per-link tasks and ``buffer`` prove the same
assertions one link at a time. ``make formal`` takes about 19 minutes,
most of it in the cover task ``reach``.

No test was added to the testbench, and the sign-off's mutant check was
not run again, since the RTL is unchanged and no test changed. The
proofs cover the functional modes only; scan shift is not modelled. The
top's proofs model ``rst_n`` changing on either clock edge, not at any
time within a cycle. The rule that a CLEAR reaches only an empty slice is
modelled as every credit back and every tile's update out, which is how
the top's CLEAR barrier reads it. The ECO proof covers link 2, where the
mutant was placed. The other three links run the same RTL and were not
proved separately. The cell count of the unused queue capacity rests on a
netlist trace of single-load cells and leaves the read multiplexer out.

Both targets ran again on commit e48001b, with a build folder of their own
and two jobs: ``make formal`` ended with all 15 tasks in PASS and ``make
test-formal`` with all 9 tasks in FAIL.
