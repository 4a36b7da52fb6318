Idle macro watch of the 1.2 top
===============================

The sign-off's mutant draw of the 1.2 top held one leaf bank's enable high
(``u_slice1.bank_enable[0]`` stuck at 1, mutant 10). The bank is then
clocked and enabled in every cycle, idle ones included, and rewritten with
its own word during other banks' writes, so no output of the testbench
changes. The monitor of ``make bench-gating-1.2`` sees it, but it binds
into ``hiz_slice`` and ``hiz_leaf_bank``, which the sign-off's mutant build
flattens into the top, so the sign-off counted a survivor (25 of 30 caught
in run signoff_release_10, against 26).

The watch
---------

``tests/bench/hiz_bank_watch_tb.sv`` wraps the testbench and binds a watch
into each macro model, which stays a module in the RTL, the mutant build
and the netlists. It takes the block as idle from the ports alone:

.. list-table::
   :header-rows: 1

   * - Macro
     - Idle once
     - Fails on
   * - leaf bank (``fakeram_256x64``)
     - ``rst_n`` high and no ``fp0_valid``, ``fp1_valid``, ``pwr_req`` or
       ``pwr_ack`` for 32 cycles
     - a clock edge with ``ce_in`` high
   * - level-1 macro (``fakeregfile_128x64``)
     - the same, and no ``qry_valid`` for 8 cycles
     - a read edge with ``ren_in`` high or a write edge with ``wen_in`` high

The 32 cycles cover the latest macro access of a tile, its level-1 write,
which a query accepted 24 cycles after the tile must see. The sign-off
runs the watch as an ``[[extra_bench]]`` of ``signoff/hiz_top-1.2.toml``
on the six tests that have idle windows of both kinds. A run with no idle
window fails.

What was run
------------

On the files of commit c5bf370:

- ``make bench-bank-watch-1.2``: 6 runs pass, every one of the 36 watches
  clean, with 57 to 1,065 leaf idle cycles and 8 to 57 level-1 idle cycles
  a run. The same target with ``+test=workload`` in its list failed, with
  no idle cycle of either kind.
- ``make test-bench-bank-watch-1.2``: a fault case forces the enable of
  bank 0 of slice 1, or the read enable of level-1 macro 2, high for the
  whole run. The testbench passes under both, and the watch fails each in
  all six runs (12 of 12).
- ``signoff run signoff/hiz_top-1.2.toml --only
  lock,design,bench,coverage,mutants -j 6`` on a clean clone of the RTL of
  release 1.2::

    PASS  coverage     3 of 3 items passed, 65 s
    FAIL  mutants      2 of 3 items passed, 140 s
            fail pending/all: nothing fails under the pending row hiz_top-1.2:mutants:all: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

  The draw reads 26 of 30 caught (86.7%, at least 85) and 20 of 20 in
  control logic. Mutant 10 now fails the watched run ``test=latency``. The
  pending row was then taken out of ``tb/pending``. Lines and branches
  stay at 100%.
- ``signoff run signoff/hiz_top-1.2.toml --only gatesim -j 6`` on the
  layouts of run signoff_release_9: 24 of 24 items pass. The netlist
  simulations run the testbench's own tests alone, not the watch.

The four survivors left are those of release 1.1 (a link's buffer enable,
a clamp held open, the CLEAR wait of the merge, a link's empty term), which
``make formal`` of release 1.1 proves equivalent at the ports under the
specification's rules.

What was not run
----------------

The sign-off's ``--release`` bars count the design's own bench alone, and
the locked testbench still catches 25 of 30 (83.3%). No ``--release`` run
was made, since the DRC ``tool:`` rows keep both levels open.
