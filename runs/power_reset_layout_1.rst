Top layouts with the mended power control
=========================================

The power control now takes the power state from the same sample of
``pwr_req`` as ``pwr_ack`` at the end of reset (commit f7725f6). The change
adds a few gates to ``hiz_power`` in the top, so the slice keeps its
layout and the top of both grades was laid out again with ``make
finish-top views-top NUM_CORES=8``. The figures below are the flow's own
final reports at the slow and fast corners, with no sign-off run.

First run
---------

The first run (power_reset_layout_1) used the flow of release 1.3 unchanged (commit f7725f6). The
1.06 GHz top missed hold at the fast corner, and the 1.15 GHz top missed
setup at the slow one::

  final: fast corner, setup WNS 217.0 ps, TNS 0.0 ps, hold WNS -8.2 ps
  u_port0.quads[392]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  275.72  267.51   -8.21 (VIOLATED)
  u_port0.u_gate.u_gate/CLK              80.00  101.69  -21.69 (VIOLATED)

The hold misses are all on footprint port registers behind the clock gate
of port 0, and that gate's clock pin has a slew of 101.7 ps against 80 ps.
The flow feeds each port clock gate from a chain of buffers on a tree net
nearer the root, so that the port registers are clocked about 35 ps ahead
of the mean arrival. It chose one buffer on a net four levels up, and
placed it beside that net's driver, 176 um from the gate. The search times
each choice on placement estimates with the tree's M5 wire values, so the
long wire looked harmless. On the routed wire the gate's clock arrives
late and slowly, and the registers behind it lose their early clock. The
hold repair before routing saw +3.8 ps and added nothing there. The
1.15 GHz top had the same fault on both port gates (slew 102.4 and
111.8 ps). Its setup miss of -7.1 ps (TNS -10.8 ps) was not traced before
the fix.

Fix
---

The chain's first buffer still stands beside the driver, so the tree net
gains no wire, and the others are spread evenly towards the gate. A chain
whose wires would exceed 60 um is not taken (commit 00f9b5d). The tree
builder's own slew target is 55 ps.

Second run
----------

The second run (power_reset_layout_2) is the first with the fix, on commit
00f9b5d.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz, first run
     - 1.06 GHz, second run
     - 1.15 GHz, first run
     - 1.15 GHz, second run
   * - setup WNS, slow
     - +46.9 ps
     - +65.2 ps
     - -7.1 ps
     - +8.6 ps
   * - hold WNS, slow / fast
     - -5.8 / -8.2 ps
     - +32.8 / +14.5 ps
     - +32.0 / +14.1 ps
     - +31.9 / +14.1 ps
   * - slew misses
     - 1 (port 0 gate)
     - none
     - 2 (both port gates)
     - none
   * - port gate chains, buffers (port 0, port 1)
     - 1, 6
     - 4, 3
     - 3, 1
     - 3, 4

In the second run the port registers stand 23.2 and 26.9 ps (1.06 GHz) and
34.5 and 28.0 ps (1.15 GHz) ahead of the mean arrival. The quick sign-off
of both tops (``--only slack,clocks,electrical``) passed slack and
electrical. Its clocks check was stopped before it ended, and ran in full
in the release run.

The census of inserted cells (``make inserted-cells``) passed every goal
but one on both grades: 1,102 input port buffers against a goal of 1,101.
The count of ports that keep a buffer of that name moves between layouts
(1,099 to 1,102 seen), so the goal is now the top's 1,139 input bits other
than the clocks and the reset (commit f2a717d).

.. list-table::
   :header-rows: 1

   * - Top cells
     - 1.06 GHz, release 1.3
     - 1.06 GHz, second run
     - 1.15 GHz, release 1.3
     - 1.15 GHz, second run
   * - at synthesis, on the layout
     - 26,751, 38,059
     - 26,758, 37,308
     - 27,181, 38,850
     - 27,202, 37,920
   * - hold repair
     - 3,319
     - 3,631
     - 3,495
     - 3,387

The power-reset bench (``make power-reset-top``) passed both of its runs on
the final netlists of both grades in four states, and failed on the final
netlist of the 1.06 GHz top of release 1.3 (``raise k+2`` and ``lower
k+2``).
