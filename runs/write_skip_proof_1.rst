Write-skip of the leaf banks under the link rules
=================================================

Release 1.2 writes back only the leaf banks whose quads a tile changes
(``release/1.2/patches/32-bank-enables.patch``). The top's mutant draw of
the release runs (run signoff_release_9) holds one bank's enable high
(``u_slice1.bank_enable[0]`` stuck at 1): the bank is then written with
every tile and read in idle cycles. No bench output changed, and the
sign-off's proof, which cuts the banks out, saw their pins change and kept
the mutant as a survivor. Until this run nothing had shown that the skipped
writes lose no word.

What was run
------------

``make formal-1.2 test-formal-1.2`` with the task lists narrowed to the
tasks of ``formal/banks.sby``, on commit 2e24027, under sby with the
smtbmc engine and Yices, one task a process. Each task reads the release
1.2 slice in the link environment of the slice proofs, with a leaf bank
model that follows the word at one freely chosen address of each bank
(``formal/bank_words.sv``), and a clock that toggles at every other step.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
     - Time
   * - ``words``: k-induction of depth 16 over two facts of every bank
       (a skipped write carries the word that the bank holds; the merge
       takes a bank's read data only after an access to that bank) and
       the eight steps of the argument
     - PASS
     - PASS
     - 11 s
   * - ``words_reach``: cover of a write, a merge from the bank, a
       forwarded merge and a skipped write of the followed word of bank 0
     - PASS
     - PASS, reached at steps 17, 23, 25 and 29
     - 8 s
   * - ``words_refill_free``: the rule that refill beats come only before
       the link carries a tile or a CLEAR is dropped
     - FAIL
     - FAIL at step 25: a skipped write of bank 5 carries a word that a
       refill beat had replaced under the merge
     - 6 s
   * - ``words_drop_write``: bank 3's enable loses its tile writes
     - FAIL
     - FAIL at step 23: a skipped write of bank 3 carries a word that the
       bank does not hold
     - 5 s
   * - ``words_drop_read``: bank 5's enable loses its reads
     - FAIL
     - FAIL at step 25: the merge took bank 5's stale read data, and a
       skipped write carries it
     - 6 s

The fault tasks assert the two facts alone, so each fault is seen to
break a fact and not only a step of the argument.

What it shows
-------------

Under the link rules of the interface specification, a bank that a tile's
write skips would be written with the word that it holds at that address,
and a read in a cycle that the merge does not follow reaches nothing. A
bank enable held high therefore changes no output of the slice under those
rules: its extra writes store the words that the bank holds, and its extra
reads are never taken. The proof needs the refill rule, which the
interface specification puts on the top's side of each link; the
sign-off's proof takes any inputs, so the mutant stays a survivor there and
its row in ``tb/pending`` is not a tool row.

Before the induction, three runs with ABC's PDR engine on the same
properties, with the slice's clock free or toggling, had not ended after
about 20 minutes, and a run with no link rules failed at once on a refill
beat beside a read. Those runs were stopped and are not part of ``make
formal``.

What was not run
----------------

The proof is of the slice alone, under the link rules; the top's links
were not proved to keep the refill rule for any top inputs. It reads the
RTL, not the netlists.
