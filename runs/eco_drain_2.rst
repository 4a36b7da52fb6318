Drain ECO, second build
=======================

The first build of release 1.1 (run eco_drain_1) stopped the drain from
waiting for returned credits, but the one-slice stream on both ports and
four tiles into an idle slice at the ports' rate still drained in 15
cycles against the specification's 14. The drain also waited for the
cycle after the last write: it needed the update registers and the level-2
holding registers to be empty, although they are in the always-on top and
write level 1 and level 2 whatever the clamps do. The second build ends
the drain in the cycle of the last write (``eco/drain.patch``, level 2's
``hold_after``), and the layout change applies both conditions to the
routed top of release 1.0 (``make eco``). The plan is the document Release
1.1 drain change.

What the script found and did
-----------------------------

The release 1.0 databases were rebuilt by make and were unchanged.
``scripts/eco_find.py`` found the same AND tree and inverter as in the first
build, and then the OR4 gate in which the drain ends::

  eco-find: the drain ends in _28300_ (OR4x1_ASAP7_75t_R); inputs A D form the OR of the update and holding registers in 4000 draws
  eco-find: the holding and update registers of the two update ports drive _02516_ _02517_ _02331_ _02332_ _02518_ _02519_ _02333_ _02334_

Run on the changed netlist instead, as a bad input, the script stops with
``FAULT: 0 nets carry clear_ready in the cone, expected 1``.

The first try fed the new OR from the holding registers' next state (the
data pins of their flops). That net arrives late from the level-2 serve
logic, and the path to the power state missed setup by 73.6 ps at the slow
corner in the layout tool's timing. The count of two or more valid
registers per update port gives the same value from the register outputs
(all 32 combinations of the four valid bits and the age bit agree), so the
RTL patch and the script were changed to it::

  eco: eco_hold_aoi22_0 (AOI22xp5_ASAP7_75t_R) on _02516_ _02517_ _02331_ _02332_
  eco: eco_hold_oai22_0 (OAI22xp5_ASAP7_75t_R) on _02516_ _02517_ _02331_ _02332_
  eco: eco_hold_aoi22_1 (AOI22xp5_ASAP7_75t_R) on _02518_ _02519_ _02333_ _02334_
  eco: eco_hold_oai22_1 (OAI22xp5_ASAP7_75t_R) on _02518_ _02519_ _02333_ _02334_
  eco: eco_hold_or (OR4x1_ASAP7_75t_R) on eco_hold_aoi22_0_y eco_hold_oai22_0_y eco_hold_aoi22_1_y eco_hold_oai22_1_y
  eco: _28300_ pins A D now read eco_hold_after
  eco: 16 fill cells removed around _28300_
  eco: 24 nets routed again: ...
  eco: 0 markers left
  eco: slow corner, setup WNS 66.2 ps, TNS 0.0 ps, hold WNS 30.3 ps
  eco: fast corner, setup WNS 239.5 ps, TNS 0.0 ps, hold WNS 12.0 ps

The worst slack is that of release 1.0 in the same timing (66.2 ps and
10.6 ps). Through the new gates the least setup slack is 226.2 ps and the
least hold slack 57.0 ps. The layout change took 13 s on 8 threads.

The sign-off counts 26 nets routed again, two more than the script: to
reach the new gates' pins the router moved a short M4 piece of ``_08521_``
and an M2 piece of ``_10981_``, which pass over the removed fill. The goal
was set to 26 with that reason. A metal-only change was not possible, for
the reason given in run eco_drain_1.

Sign-off of the changed top in parts
------------------------------------

``signoff run signoff/hiz_top_eco.toml --only ...`` ran on the development
build in runs eco_a, eco_b and eco_m (sign-off 1.6d). Design, frozen,
rtl (the changed netlist against the netlist of the patched RTL, 6 of 6),
bench, slack (63 of 63), coverage, mutants, size, structure, placement,
equiv and crossings passed. Goals failed first on ``nets_rerouted`` (26
against 24), as above, and on ``die_area_um2``, which only a whole run
measures. Mutants caught 86.7% of all and 100% of the control mutants,
with the same four survivors as the first build (top 1, 11, 14 and 24),
each proved equivalent at the ports by ``make formal``; its ECO task
passes on the new sources and its fault run fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_release_4)
     - 1.1, first build (eco_drain_1)
     - 1.1 (eco_a, eco_b)
   * - Cells added, moved, removed
     - -
     - 2, 0, 0
     - 7, 0, 0
   * - Nets routed again
     - -
     - 9
     - 26
   * - Setup slack, slow corner, every mode
     - +76.3 ps
     - +76.3 ps
     - +76.3 ps
   * - Hold slack, fast corner
     - +10.6 ps
     - +10.6 ps
     - +12.1 ps
   * - Worst drain, CLEAR cases (RTL)
     - r+17
     - r+12
     - r+12
   * - Worst drain, one-slice stream and four-tile burst (RTL)
     - r+15
     - r+15
     - r+14
   * - Tile alone (RTL)
     - r+10
     - r+10
     - r+9

The drain figures are those of the testbench's ``drain`` and
``drain_stream`` tests on each build's RTL. Static drop, power, DRC and the
record were left to the release run, which repeats every check from a
clean checkout.
