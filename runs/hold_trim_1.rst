Hold buffers that setup needs back, on the release 1.2 top
============================================================

Run ``signoff_release_7`` (commit 21d5ac4) signed the 1.2 top's setup off at
+12.3 ps, against +76.3 ps in release 1.1. Its worst path,
``g_link[1].u_link.outstanding[0]`` to
``g_link[3].u_link.link_quads[27]``, runs through four hold buffers
(``hold18026`` to ``hold18029``, 160 ps at the slow corner) between an
OA332 and the NAND2 in front of the register. The routing stage put them
there while it padded hold on the global routes. On the extracted wires the
sign-off reads +74.9 ps of hold at that end at the fast corner, so most of
that delay holds nothing.

What was read
-------------

A session of the layout tool read the top's final hold ECO database of that
run, extracted it, timed ``func_on`` and ``scan_shift`` at the slow and fast
corners as the hold ECO does, and read the setup and hold slack through the
output of each of the 3,353 hold buffers.

.. list-table::
   :header-rows: 1

   * - Setup slack through the buffer
     - Hold buffers
     - Of these, with over 30 ps of hold slack
   * - under 20 ps
     - 20
     - 20
   * - under 40 ps
     - 46
     - 44
   * - under 60 ps
     - 103
     - 100
   * - under 100 ps
     - 210
     - 205

The four buffers of the worst path read +0.4 ps of setup and +98.7 ps of
hold. Of all 3,353 buffers, 2,546 read under 30 ps of hold slack, so most of
the padding is needed; the excess sits on a few long paths.

The change
----------

Before it pads, the top's hold ECO (``make hold-eco-top``) now takes out
each hold buffer whose path has less than 60 ps of setup slack, worst setup
first, while the hold slack through it, less the buffer's own delay at the
slow corner, stays 10 ps above the hold margin. Slacks are read again after
each removal. The nets on both sides of each removed buffer are routed
again with the ECO's other changes. The padding then runs as before, now to
14 ps, because the sign-off read fast-corner hold 2.1 ps below the layout's
timing on the release layouts (+10.2 against +12.3 ps).

Trials on the same routed top (commit 80176af and a804f20, 8 threads), in
the layout's timing after the ECO:

.. list-table::
   :header-rows: 1

   * - Trim below (ps of setup), hold margin
     - Buffers taken out
     - Cells added by the padding
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - no trim, 12 ps (run signoff_release_7)
     - 0
     - 19
     - +0.4
     - +12.3
   * - 60, 12 ps
     - 51 of 103
     - 19
     - +21.0
     - +12.3
   * - 120, 12 ps
     - 88 of 219
     - 19
     - +21.0
     - +12.3
   * - every hold buffer, 12 ps
     - 264 of 3,334
     - 19
     - +21.0
     - +12.3
   * - 60, 14 ps (the setting kept)
     - 47 of 103
     - 32
     - +21.0
     - +14.1

A trim below 60 ps reaches the same worst setup as a trim of every buffer,
with the fewest wires changed. After it the worst setup end is the enable
of a level-1 macro's read gate (``u_level1.g_macro[0].u_ram.u_read_gate``,
from ``u_power.state[2]``), with no hold buffer on its way. The top's
final layout then holds 3,319 hold buffers, against 3,353.

The sign-off's timing of the kept setting (``--only slack,parasitics`` on
the trial top, both passing):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ps)
     - Hold slow / typical / fast (ps)
   * - ``func_on``, ``func_off``
     - +29.8 / +171.1 / +226.8
     - +31.2 / +21.0 / +12.8
   * - ``scan_shift``
     - +915.4 / +927.4 / +930.9
     - +31.2 / +19.8 / +12.8

Against run signoff_release_7 the top's setup rises from +12.3 to +29.8 ps
and its hold from +10.2 to +12.8 ps. The release run of this setting is
recorded on its own.
