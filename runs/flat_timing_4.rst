Flat timing of release 1.2: the joint-input delay in both modes
================================================================

Run flat_timing_3 found the layout tool's delay for inputs of a gate that
switch together on the slice's bound compare chain in ``func_off``, and
read it as absent in ``func_on``. This run read the delay calculation of
one gate of that chain, ``u_slice3/_12681_`` (OA332x1, inputs A1, B1 and
C1 on one net, ``_05304_``), in both modes.

What was run
------------

The flat timing session of ``make flat-timing-1.2`` at the slow corner,
on the layouts of run signoff_release_9 (commit f71a26a), with the layout
tool's joint-input delay on (its default), once with ``func_off.sdc`` and
once with ``func_on.sdc``. Each session then printed the tool's delay
calculation from A1, A2 and C2 to Y, the case and simulation values of the
gate's inputs, of the launching register ``u_merge.merged_quads[82]`` and
of the enable of its clock gate, and the worst path through C2. The
scripts were scratch copies of the check with its exit taken out, and are
not in the repository.

.. list-table::
   :header-rows: 1

   * - Arc of ``u_slice3/_12681_``
     - Table delay, ``func_on`` (ps)
     - Joint-input delay, ``func_on`` (ps)
     - Table delay, ``func_off`` (ps)
     - Joint-input delay, ``func_off`` (ps)
   * - A1 rising / falling (shared net)
     - 50.2 / 62.8
     - 8.0 / 10.8
     - 50.5 / 63.2
     - 23.9 / 26.1
   * - A2 rising / falling
     - 57.8 / 68.3
     - none
     - 57.8 / 68.3
     - 9.3 / 6.2
   * - C2 rising / falling
     - 46.6 / 41.5
     - none
     - 47.3 / 41.8
     - 24.3 / 28.1

Every input of the gate, the launching register's output and its clock
gate's enable have no case or simulation value in either mode (X), except
the gate's test enable, which both modes hold at 0. The gate's whole input
cone is ``u_merge.merged_quads`` registers, with no reset in it.

What it shows
-------------

The joint-input delay is not absent in ``func_on``: it adds 8 to 11 ps on
the arcs from the shared net. In ``func_off``, where the slice reset is
held at 0, it is two to three times larger on those arcs and appears on
arcs from other nets as well, which makes the 184.8 ps miss of run
flat_timing_3. The record of that run said that the delay is added only
when the slice reset is held; it is added in both modes, and differs in
size and reach. What in the held reset changes it was not found: no case
value reaches the gate or its launching registers. The sign-off reads
every arc from its table, and the flat check does the same since run
flat_timing_3.
