Seed sweep with the exact drain bound
=====================================

The testbench failed a drain only when ``pwr_ack`` was still low at r+19,
so a rise at r+19 (d = r+15) passed, one cycle beyond the interface
specification's bound. The check now fails where ``pwr_ack`` is not high
at r+18. The sign-off's run list still passes on both releases.

``make bench-seeds`` (release 1.0 RTL) and ``make bench-seeds-eco``
(release 1.1, the patched sources) then ran the 160 seeds each, on commit
6999890 with the test patches of cdeb655::

  bench-seeds: FAIL, mixed:10 mixed:16 mixed:18 mixed:25 mixed:35 mixed:65 mixed:84 mixed:92 mixed:93 mixed:107 reset:7 reset:22 reset:23 reset:37 of 160 runs
  bench-seeds: FAIL, mixed:10 mixed:18 mixed:35 mixed:65 mixed:84 mixed:92 mixed:93 mixed:107 mixed:109 mixed:114 reset:7 reset:22 reset:23 reset:37 of 160 runs

Every failure is ``pwr_ack not high by r+18``. On release 1.0, seed 16 is
the CLEAR that waits for its credits (r+20), and the other 13 are drains of
15 cycles with ``pwr_ack`` at r+19. On release 1.1, seed 16 passes, and
all 14 failures are drains of 15 cycles: random traffic puts three tiles
for one slice ahead of a tile accepted in r, as in the one-slice stream of
``make bench-drain-stream``. Seeds 109 and 114 differ between the lists
because the shorter CLEAR drains of release 1.1 change the traffic that
follows them.

Both sweeps stay in the project as failing targets outside ``make
signoff``, and the misses are listed in row ``power-drain`` of
signoff/pending.
