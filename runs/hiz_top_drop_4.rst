Top drop: where the current enters and where the bumps stand
=============================================================

Run ``signoff_release_2`` read 1.50% (10.5 mV) on VSS at ``u_slice3``
(344.364, 120.42) against the top's share of 1.6%, and the margin asked of
every rail is 90% of its share (1.44%, 10.08 mV). VDD read 1.23% at
``level1_clock_buffer_3`` and VDD_SW 1.22% at ``u_slice2``.

Cause
-----

A scratch analysis in the open tool, set up as the sign-off's (the final
DEF, the sign-off's cell powers with 1.2 mW added to each level-1 macro,
50 mW in each slice, the layer resistances of the extraction rules and three
feed points on each M9 strap under each bump), gave the sign-off's figures
to 0.01 mV: VSS 10.51, VDD_SW 8.55, VDD 8.62 mV. It shows two hot spots:

- Each slice's current enters the top's grid at the middle of each of the
  slice's M6 pin rails, a column of points down the slice's centre line. The
  drop at a slice is the path from that column over the M8 and M9 mesh to the
  nearest bumps of the net. At ``u_slice3`` the last bump column stood at
  x 360, 28 um inside the slice's east edge.
- The cells in the channel between level-1 macros 0 and 1 (x 104 to 112)
  read 10.2 mV on VSS, since the nearest VSS bumps stood 35 um away while a
  VDD bump stood beside the channel.

The straps cannot carry more. M8 and M9 are at their widest (1.9 um every
6 um for each net) and M7 stands every 1.8 um over the slices. The 48 um
pitch of the bumps is a requirement. Their offset is not.

Fix
---

The scratch analysis ran the bump grid at first-column offsets of 8, 16,
24, 32 and 40 um with both checkerboard phases, and row offsets of 8, 16,
24, 32 and 40 um at the best columns. Each set took three analyses of about
two minutes. The worst of the three nets:

.. list-table::
   :header-rows: 1

   * - First column, first row (um)
     - VSS (mV)
     - VDD_SW (mV)
     - VDD (mV)
   * - 24, 24 (before)
     - 10.51
     - 8.55
     - 8.62
   * - 8, 24
     - 11.43
     - 5.79
     - 9.28
   * - 16, 24
     - 10.21
     - 8.63
     - 8.86
   * - 32, 24
     - 10.39
     - 9.30
     - 8.57
   * - 40, 24 (taken)
     - 8.84
     - 9.32
     - 9.38
   * - 40, 16
     - 9.35
     - 7.46
     - 7.91
   * - 40, 32
     - 10.20
     - 7.88
     - 13.40

The first column now stands 40 um from the west edge, so the last column
stands 12 um inside the east edge of ``u_slice3``. The rows are unchanged.
The grid and the layout do not change, only the feed points
(``signoff/hiz_top.power.toml``): VDD 102, VDD_SW 114 and VSS 213 points.
``signoff run --only power,ir`` on that layout read VDD 1.3401% (9.38 mV at
``level1_clock_buffer_0``), the same as the scratch analysis. That run gives
the slices no power, so its VDD_SW and VSS figures do not count.

The clamp placement that followed (run ``hiz_top_clamps_1``) changed the
layout. The scratch analysis on it read VSS 8.84, VDD_SW 9.32 and VDD
9.22 mV, the worst 1.33%. The sign-off figures are in the record of the
release run.

Not checked: the row offset was varied only at the 40 um columns, and
offsets of 40 um and 32 um differ by 4.2 mV on VDD, so the result is
sensitive to where the bumps fall on the level-1 channel.
