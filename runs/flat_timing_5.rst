Joint inputs of the slice compare chain, narrowed
=================================================

The flat check reads every arc from its table, as the sign-off does. The
layout tool's default delay for inputs of a gate that switch together
read the slice's compare chain -184.8 ps at the slow corner in
``func_off`` and +41.1 ps in ``func_on`` (runs flat_timing_3 and
flat_timing_4). This run looks for what in ``func_off`` makes the
difference.

What was run
------------

``make probe-joint-inputs`` (commit 5d60859) on the layouts of run
signoff_release_11, at the slow corner in ``func_on``, after the flat
check, which passed. Per-arc delays of the chain's gates were also read by
delay calculation in sessions of the same setup that are not kept.

.. list-table::
   :header-rows: 1

   * - Extra case value on top of ``func_on``
     - Worst path to ``u_slice0/u_reduce.partial_bounds``
   * - none
     - +41.1 ps, from ``u_merge.merged_quads[82]``
   * - ``u_slice0/rst_n`` at 0
     - -184.8 ps, the same path
   * - every clamp closed
     - +41.1 ps
   * - ``u_slice1/rst_n`` at 0 (separate session)
     - +41.1 ps in ``u_slice0``, while the design's worst setup slack reads
       -184.8 ps

So the slice's own held reset, one of the two case values that
``func_off`` adds, gives the whole reading, and only in that slice.

What it rules out
-----------------

The held reset reaches 894 cells combinationally. The worst path's fan-in,
with the gates of its launch clock, counts 796 cells. The two share no
gate, only 20 registers with a synchronous reset, which the reset sets and
whose outputs feed the chain: 16 cleared flags (``u_flags.clear_bound``),
``merge_valid``, ``write_valid``, ``beat_valid`` and the queue's
``entry_valid``. Holding each of these outputs at its reset value in turn,
in place of the reset, leaves the chain at +41.1 ps, except
``merge_valid``, whose 0 stops the launch clock's gate and removes the
path. No held register output gives the -184.8 ps reading. The case value
therefore reaches the chain neither through logic nor through the
registers it resets, and the pins' switching activities are the same with
and without it.

The delay calculation shows the extra delay (24.3 ps on the rising arc)
also on an input whose net no other input of the gate shares (``C2`` of
``u_slice0/_12681_``, driven by the previous gate of the chain). Under the
held reset, the layout tool also takes the worst path with the other edge
at the launch register.

What is still open
------------------

Why the layout tool groups those inputs as switching together under the
held reset was not found. Its grouping does not follow from the gate's
cones, its launch clock or its activities, so it is taken as a property of
that tool's delay model. The sign-off's timing has no such delay, and the
flat check reads as the sign-off does.
