Layouts of release 1.2 with the clock gates
===========================================

These runs lay out both levels of release 1.2 with the one-entry queue and
the clock gates of patches 30 to 32, judge them by the flow's own timing and
by ``make inserted-cells BUILD_DIR=build/1.2``, and run parts of the
sign-off on them. Every layout ran at 8 threads.

With every patch in, the top's own register gates (the level-1 cleared
flags and the level-2 blocks) hung 70 ps behind the rest of the tree. Their
registers pulled the mean arrival, from which the port budgets count, later
by about as much, so the query inputs took 11 hold buffers a bit and one
missed setup by 10.7 ps::

  u_query.accepted_index[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1372.53 1383.23  -10.71 (VIOLATED)
  ... 33.99  459.18 ^ u_level1.g_flags[1].g_group[1].u_gate.u_gate/GCLK (ICGx2_ASAP7_75t_R)

The top's register gates were taken out (they saved about 3 mW), and the
macro gates and the slice's gates stay. The slice's hold buffers then rose
from 223 to 1,502: each bank's gate, moved beside its pin, clocked the bank
30 to 78 ps after the registers that drive its 74 inputs. The slice's clock
script now feeds each bank buffer from the tree net that clocks the bank
nearest the mean register arrival (``clock: g_bank[3].u_bank.u_macro from
clknet_leaf_3_clk, 2 levels up, 2.2 ps from the mean``), and the slice's
hold buffers fell to 489.

A sign-off of the first complete top (``--only slack``) found 54 ends that
missed hold in ``scan_shift`` at the fast corner, by up to 16 ps, from scan
inputs into the early port registers. The hold repair on the global routes
pads only ends below its margin now, and on the extracted wires the port
budgets count from a register other than the one chosen on the global
routes. A scripted ECO on the routed top (``make hold-eco-top``,
``release/1.2/flow/hiz_top/hold_eco.tcl``) extracts, reads the modes again,
pads the ends within 12 ps of hold, and routes the changed nets again. At
a margin of 5 ps it added nothing and one end still missed by 0.9 ps in
the sign-off. At 12 ps it added 6 cells, moved one and routed 14 nets.

The first slice reached 56.1% utilization on its final layout, beyond the
1.5 points that the own check allows around 54%. Its floorplan now sizes
the core at 52% of the synthesized area, and the die grows from 76.464 to
79.272 um wide.

.. list-table::
   :header-rows: 1

   * - Layout
     - Slice cells, final (hold)
     - Top cells, final (hold)
     - Slice setup / hold, slow / fast
     - Top setup / hold, slow / fast
   * - every gate, 1.1 slice clock script changes only
     - 12,315 (not read)
     - 37,731 (3,860)
     - +20.8 / +14.5 ps
     - -10.7 / +9.5 ps
   * - top register gates out
     - 12,315
     - 37,746 (3,587)
     - +20.8 / +14.5 ps
     - +21.4 / +4.0 ps
   * - slice sized at 52%, hold ECO at 12 ps
     - 12,494 (1,502)
     - 37,309 (3,326)
     - not read
     - +38.8 / +13.2 ps
   * - banks clocked at the mean
     - 11,509 (489)
     - 37,936 (3,247)
     - +41.1 / +13.5 ps
     - +14.5 / +13.2 ps

The top's worst setup end is now the enable of a level-1 macro's read
gate (+14.5 ps), a check that the macro gates bring in. The figures above
are the flow's own timing on extracted wires at the slow and fast corners,
not the sign-off's.

Sign-off of the last slice (``signoff run signoff/hiz_slice-1.2.toml
--record``) ended SIGNOFF OPEN, open on DRC alone, with 14 M4.S.2 markers in
the 24 nm gaps between a leaf bank's signal pins and its own rails, which
its ``tool:`` row lists (``make check-macro-spacing``: 560 markers with the
design, 560 from the macros alone, none made by the design). Setup +55.9
ps, hold +12.5 ps, 40.04 mW, drop 0.26%, utilization 53.6%. The top's
``--only slack`` run on the layout before the last passed all 63 items. The
own checks on that layout found one leaf buffer of the top's tree left with
no load by a moved port gate, which the clock script now removes, and a
flat setup miss in ``func_off`` at the slow corner (below).

The flat timing of both levels misses setup by 184.8 ps in ``func_off`` at
the slow corner, on the slice's first reduction stage (merged tile to
``u_reduce.partial_bounds``). The same path meets setup in ``func_on`` by
41.1 ps with the same clock arrivals at both ends, and the slice's own
sign-off times it in ``func_off`` with no miss. In the flat ``func_off`` run
the path's gates switch on the falling edge and take 74 to 94 ps each
where they take 41 to 62 ps in ``func_on``. The cause was not found. In
``func_off`` the slices are held in reset with their clamps closed, and the
merged tile loads only on a merge, which reset prevents, so the path
carries nothing in that mode, but the check stays failed and listed.
