Seed sweep of the top's testbench
=================================

The sign-off's run list holds two seeds of each random test. ``make
bench-seeds`` ran the top's testbench on the RTL of commit 82c853c in the
simulator, for the ``mixed`` test with seeds 1 to 120 and the ``reset`` test
with seeds 1 to 40, in 33 s. One run failed::

  bench-seeds: mixed seed 16 FAIL: BENCH FAIL cycle 2103 (mixed): pwr_ack not high by r+18 (drain of at most 14 cycles, then d+4)
  bench-seeds: FAIL, mixed:16 of 160 runs

The sign-off's own build of the same bench gives the same failure on that
seed (``pwr_ack rose at r+20``). A CLEAR was accepted on ``fp1`` in cycle r,
the cycle in which ``pwr_req`` was sampled high. It waited behind a tile in
the port register that was queued for slice 0, which was busy, and left at
about r+10. The drain then waited 6 more cycles for the CLEAR's own credits
to come back from all four links, since a link counts as idle only with all
four credits home, so the drain ended at r+16. The interface specification
gives at most 14 cycles, and its power sequence table ends the drain at
the first cycle in which every accepted tile's update has landed, adding
that a returned credit does not count.

The RTL is frozen and was not changed. The run stays in the project as a
failing test (``make bench-seeds``), outside ``make signoff``, and the miss
is listed in row ``power-drain`` of signoff/pending. The seed was not added
to the sign-off's run list, because every run there must pass with no
mutant on for the mutant check to run.
