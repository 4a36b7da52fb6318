Release 1.2 layouts timed at 869.6 ps
=====================================

Run period_869_1 times the routed databases of release 1.2 at 869.6 ps
(1.15 GHz), without rebuilding them, to find which paths a 1.15 GHz grade
of the same RTL has to fix. Nothing in the layouts changed. Only the clock
period moved: ``create_clock -period`` of both levels and the
``set_max_delay`` of ``rst_n`` went from 943.3 to 869.6, and the clocks of
both release 1.2 design files from 0.9433 to 0.8696 ns. Every uncertainty
(30 ps setup, 8 ps hold), the 5% derates, the 10% macro derates, the three
modes and every port budget in ps stayed as they are. Figures that touch a
leaf bank or a level-1 macro rest on their typical-only models and are
estimates.

What was run
------------

The runs read commit a4d871a and copies of the release build's ``hiz_slice``
and ``hiz_top`` folders from the build of run signoff_release_13, whose final DEFs equal those of run
signoff_release_9 that release 1.2 signed off. The stage
stamps and the hashes of every final database, netlist and view were the
same after the runs as before them, so no layout stage ran again. Each
command used 4 threads, and at most two ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - slice sign-off timing at 943.3 ps, to check the copies
     - ``signoff run signoff/hiz_slice-1.2.toml -j 4 --only slack``
     - 100 s
   * - slice sign-off timing at 869.6 ps
     - the same, on the changed constraints
     - 99 s
   * - top sign-off timing at 869.6 ps
     - ``signoff run signoff/hiz_top-1.2.toml -j 4 --only slack``
     - 347 s
   * - flat timing at 869.6 ps, slow and fast, every mode
     - ``make flat-timing-1.2 OWN_CORNERS="slow fast"``, with the top's
       parasitics extracted again by its own rule
     - 19 s
   * - SLVT share of both levels
     - ``make check-slvt``
     - 1 s

The slice at 943.3 ps reproduced release 1.2 exactly (setup +55.9 ps, hold
+12.5 ps), and the extracted top parasitics equal the release run's file
byte for byte. The failing endpoints were then listed, and the worst path of
each group reported with its clock and data stages, in timing sessions that
read each run's own database, parasitics and constraints and give the same
WNS to the last digit (flat -52.3 ps, slice -17.8 ps, top -43.9 ps).

Results
-------

The sign-off ends ``SIGNOFF FAIL`` at both levels, on setup at the slow
corner in both functional modes only::

  fail setup/func_on/SS: -0.017794 ns (at least 0), u_merge.merged_quads[82]$_DFF_P_/QN to u_reduce.partial_bounds[28]$_DFF_P_/D; 19 of 5399 endpoints miss, by 0.1871 ns in all
  fail setup/func_on/SS: -0.043927 ns (at least 0), u_power.state[2]$_SDFFE_PP0P_/QN to u_level1.g_macro[0].u_ram.u_read_gate.u_gate/ENA; 45 of 15659 endpoints miss, by 0.5156 ns in all
  FAULT: setup slack -52.3 ps (TNS -2528.0 ps) in func_on at the slow corner, worst at u_level1.g_macro[0].u_ram.u_read_gate.u_gate/ENA

Figures are in ps. ``func_off`` gives the same figures as ``func_on``
everywhere except the slice's typical setup. No hold, recovery, pulse-width
or output check fails anywhere, and hold, which does not depend on the
period, reads as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - ``func_on`` and ``func_off`` setup WNS, TNS, endpoints
     - ``scan_shift`` setup WNS
     - Hold WNS, every mode
   * - slice, slow
     - -17.8, -187.1, 19
     - +5,192.3
     - +37.4
   * - slice, typical
     - +166.9 (``func_off`` +175.9), 0, 0
     - +5,270.8
     - +24.1
   * - slice, fast
     - +224.5, 0, 0
     - +5,314.9
     - +12.5
   * - top, slow
     - -43.9, -515.6, 45
     - +841.7 (``rst_n`` recovery)
     - +31.2
   * - top, typical
     - +97.4, 0, 0
     - +853.7
     - +19.8
   * - top, fast
     - +153.1, 0, 0
     - +857.2
     - +12.8
   * - flat, slow
     - -52.3, -2,528.0, 233
     - +839.6
     - +31.1
   * - flat, fast
     - +154.8, 0, 0
     - +856.6
     - +14.1 (``scan_shift`` +13.1)

Every functional setup figure moved by exactly 73.7 ps from release 1.2.

.. list-table::
   :header-rows: 1

   * - Setup WNS, slow, ``func_on`` (ps)
     - 943.3 ps
     - 869.6 ps
   * - slice sign-off
     - +55.9 (this run)
     - -17.8
   * - top sign-off
     - +29.8 (run signoff_release_13)
     - -43.9
   * - flat
     - +21.4 (run signoff_release_13)
     - -52.3

Failing classes
---------------

Each failing endpoint was put in a class by its endpoint and start point.
Counts and slacks are at the slow corner in ``func_on``, the same in
``func_off``. The flat count of a slice class covers the four slices. The
flat check reads 1 to 16 ps below the level sign-offs on the same paths.
On the link path the clocks agree within 2 ps and the difference is in the
parasitics, which carry 2% to 8% more capacitance on its nets (6.9 against
6.4 fF on the long net, for example). The flat figure is the one to close.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Flat
     - Worst (ps), level then flat
   * - level-1 read clock-gate enable and ``ren_in``
     -
     - 6
     - 8
     - -43.9, -52.3
   * - crossbar to link register
     -
     - 12
     - 24
     - -24.7, -40.9
   * - query read stage (``read_alternate_bound``, ``res_bound``)
     -
     - 5
     - 19
     - -27.3, -37.5
   * - slice reduction, first half (merged register to ``partial_bounds``)
     - 17
     -
     - 148
     - -17.8, -24.7
   * - level 2 and bin recompute
     -
     - 16
     - 20
     - -13.9, -20.9
   * - footprint port input (``fp1_data`` to ``ready_held``)
     -
     - 1
     - 1
     - -13.0, -16.3
   * - query port inputs (``qry_*`` to the query registers)
     -
     - 4
     - 4
     - -12.9, -14.4
   * - power handshake input (``pwr_req``)
     -
     - 1
     - 1
     - -4.6, -8.1
   * - leaf bank read to merge
     - 2
     -
     - 8
     - -4.0, -7.3
   * - total
     - 19
     - 45
     - 233
     -

The worst path of each class at its own level is below. Launch and capture
are clock arrivals at the register pins, late and early with the 5% derate,
with the capture edge taken back by one period. The data column counts
cells from the launch clock pin, with their delay and the wire delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Launch, capture, CRPR
     - Data path
     - Setup
     - Hold buffers on the path (ps at slow)
   * - level-1 read gate
     - 450.3, 384.5, 18.5
     - 17 cells, 697.9 + 11.6 wire
     - 126.8 (ICGx8DC, ENA slew 70.8)
     - none (87.1 on the ``ren_in`` path)
   * - crossbar to link
     - 450.5, 405.3, 18.5
     - 14 cells, 777.1 + 16.6 wire
     - 44.0
     - 67.6
   * - query read stage
     - 452.4, 404.8, 18.5
     - 17 cells, 807.1 + 6.4 wire
     - 24.1
     - 75.1
   * - slice reduction
     - 205.1, 180.2, 18.1
     - 17 cells, 826.4 + 3.6 wire
     - 20.3
     - 49.1
   * - level 2 and bin
     - 451.8, 404.6, 18.5
     - 20 cells, 790.1 + 7.7 wire
     - 26.9
     - 79.5
   * - footprint port
     - mean edge + 420, 388.6
     - 10 cells, 346.3 + 13.2 wire
     - 13.3
     - 41.7
   * - query port
     - mean edge + 520, 404.0
     - 10 cells, 272.3 + 4.1 wire
     - 11.8
     - 233.8 (8 buffers)
   * - power handshake
     - mean edge + 380, 388.0
     - 10 cells, 381.4 + 6.6 wire
     - 16.2
     - 45.0
   * - bank read to merge
     - 208.1 (bank gate), 184.6, 19.1
     - 13 cells, 797.7 + 5.0 wire, of which 239.8 is the macro
     - 36.5
     - none

The mean register clock arrival of the top is 417.8 ps at the slow corner.

Causes
~~~~~~

Level-1 read clock-gate enable. The path starts at the power control's
state, decodes the refill read, picks the word between refill and query,
looks up the two cleared flags of that word and forms the read enable,
which drives both the gate's ``ENA`` and the macro's ``ren_in``. The gate
added in release 1.2 is clocked 65.8 ps before the launching register and
its setup is 126.8 ps, so the gate alone takes 193 ps of the period. This
is a clock gate's early clock on a logic path of 17 cells.

Crossbar to link register. The arbitration state (``erased``) selects the
source of each link register through three rebuffered selects of 18 to 27
loads (182 ps), and the path runs about 80 um from the crossbar to the link
registers of slices 2 and 3 on weak drivers (an OA332x1 into 6.4 fF takes
104.7 ps). Logic depth and fan-out set it, with the wire across the top.

Query read stage. The slice select, the address compares with the
level-1 writes and a 25-load select (86.8 ps) lie in front of the bound
mux. This is logic depth.

Slice reduction. A row's four 16-bit minimum and maximum compares take 17
cells, five of them OA332 in series. This is logic depth. The merge loop
itself (merged register, forwarding and lane back to the merged register)
passes with +77.4 ps at the slice and +69.2 ps flat, and the CLEAR pair
into the merge with +43.8 ps.

Level 2 and bin. The bin picks each update port's bound (held or new),
compares the two ports' bounds and then the result with the bin, two 16-bit
compares in series behind a select, 20 cells in one cycle. This is logic
depth.

Port inputs. The specification's budgets are fixed in ps, so the time left
inside the block shrinks by the whole 73.7 ps. The port registers are also
clocked 14 to 30 ps before the mean arrival, and the query inputs carry
233.8 ps of hold buffers.

Bank read to merge. The bank's clock-to-output, 239.8 ps with its 10%
derate (an estimate), is 28% of the period, and the lane's compare chain
follows it. With the derates, the bank clock, behind its own gate, also
arrives 23.5 ps after the merged register's.

Two effects add to every class. First, hold buffers sit on most failing
setup paths, and most of them have more hold slack at the fast corner than
their own delay there. The hold slack through them, against their delay, is
61.4 ps for
38.9 ps (``ren_in``), 76.0 for 25.5 (link), 79.3 for 33.4 (query read
stage), 64.0 for 33.5 (bin), 53.1 for 93.7 (``qry_index``, of which about
three of eight buffers can go at the 14 ps margin), 31.0 for 16.2
(footprint port) and 17.8 for 19.8 (``pwr_req``, needed). In the slice, 16
of the 17 failing reduction paths pass ``hold1805`` (49.1 ps) on the output
of ``u_merge.merged_quads[82]``, with 134.6 ps of hold slack through it at
the slow corner and 50.9 ps at the fast one. The one failing reduction
endpoint whose worst path has no hold buffer reads -0.3 ps. Second, the
top's clock insertion of about 420 ps costs each of its register paths 27
to 29 ps, because the 5% derates part launch and capture by 45 to 48 ps and
the common path gives back only 18.5 ps. The slice's insertion of about
190 ps costs 7 ps.

The cells on the failing paths are mostly RVT. At the slow corner the
kit's tables give SLVT about 37% less delay than RVT for OA332x1, AO32x1,
AO221x1 and BUFx4 (20 ps input slew, 1.44 fF), and LVT about 23% less.
These are estimates from the tables, not timing runs.

Paths that pass narrowly
~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off reads the slice view's minimum period as 853.3 ps
(+16.3 ps at 869.6 ps). That view is written without derates, so it
misses the -17.8 ps that the slice's own sign-off reads. Flat, the links
into the slices beyond the notch pass with +14.1 ps (slice 3) and +29.1 ps
(slice 2), against +139.6 and +138.6 ps for slices 0 and 1. Output setup
of ``fp1_ready`` reads +36.9 ps at the top.

Budgets that depend on the period
---------------------------------

The link budgets of the slice (410 ps each way) are set by the wires and
not by the period. Their derivation in the slice's link constraints reads
70 ps from the top's register, 290 ps of repeated wire and 50 ps of skew on
the way in, and 290 ps back, 30 ps of clamp, 40 ps of setup and 50 ps of
skew on the way out. They stay at 410 ps, so the slice's own share falls
from 533.3 to 459.6 ps each way. The design plan gives no derivation of its
own.

The top's layout does not deliver 410 ps on the way in. The table gives the
latest top-side arrival at each slice's link pins, after the top's mean
register clock at the slow corner, and the time the top needs after each
slice's update pins before the next mean edge. The margin is, pin by pin,
what the slice takes at that pin (410 ps plus its own slack there) less
what the top gives or needs.

.. list-table::
   :header-rows: 1

   * - Slice
     - Link in, latest (ps)
     - Least margin in (ps)
     - Update out, most (ps)
     - Least margin out (ps)
   * - 0
     - 472.0
     - 16.6 (``rst_n``)
     - 424.1
     - 173.7
   * - 1
     - 451.4
     - 24.3 (``rst_n``)
     - 365.2
     - 211.8
   * - 2, beyond the notch
     - 570.1
     - 30.1 (``pkt_valid``)
     - 440.6
     - 220.7
   * - 3, beyond the notch
     - 629.4
     - 16.0 (``pkt_data[265]``)
     - 462.7
     - 142.6

To slice 3, ``g_link[3].u_link.link_mask[9]`` takes 145.6 ps from clock to
output (an SDFHx1 into 7.7 fF) and its wire 451.6 ps through six
repeaters, five of them BUFx2 or INVx1, over about 271 um, 145 um of it
east of the notch corner. The derivation's 70 ps and 290 ps are exceeded at
every slice. Data bits reach the slices 41 to 219 ps later than 410 ps and
still pass, because their paths inside the slice are short. The two pins
with long paths inside the slice arrive earlier: ``pkt_valid`` at 355 to
462 ps, where the slice takes 491.6 ps, and ``rst_n`` at 390 to 454 ps,
where it takes 470.3 ps. A single 410 ps budget therefore does not
describe the layout. At 869.6 ps the least margin in is 16.0 ps, flat
+14.1 ps.

The other budgets that follow the period:

.. list-table::
   :header-rows: 1

   * - Budget
     - 943.3 ps
     - 869.6 ps
     - Note
   * - slice scan ports, 45% of the period
     - 424.5
     - 391.3
     - the slice's sign-off configuration holds 0.424 ns
   * - top scan ports in the functional modes, 40% of the period
     - 377.3
     - 347.8
     - the top's sign-off configuration holds 0.377 ns
   * - ``rst_n`` to the reset synchronizer
     - 943.3
     - 869.6
     - recovery +841.7 ps at the top
   * - window for registers on port paths, 5% of the period
     - 47.2
     - 43.5
     - the port registers lead by 35 ps
   * - clock slew limit, 80 ps
     - 8.5%
     - 9.2%
     - fixed in ps

The SLVT share is 4.13% in the slice (475 of 11,509 cells) and 4.20% at the
top (1,599 of 38,059), against the limit of 28% (``make check-slvt``). At
the limit the slice could hold 3,222 SLVT cells and the top 10,656.

Other uses of the period
------------------------

Besides the changed files, these hold 943.3 ps or 0.9433 ns and were left
as they are: the locked limits of both levels (``period_ns``, the longest
allowed period, which 869.6 ps meets), the release 1.1 design file of the
slice, the testbench period of the seed sweep and of the link benches, the
integration notes (section Port budgets) and the comments of both levels'
clock constraints (80 ps given as 8.5% of the period).

What was not run
----------------

- The sign-off's other timing checks (``sdc``, ``clocks``, ``constrained``,
  ``electrical``) were not run. The ``sdc`` check would fail both levels,
  since their scan budgets in the SDC (391.3 and 347.8 ps) fall below the
  0.424 and 0.377 ns that the configurations state.
- The top and the flat check were not timed again at 943.3 ps. Their
  figures in run signoff_release_13 are exactly 73.7 ps above this run's.
- The flat check did not run at the typical corner.
- The slice views were not written again at 869.6 ps. Their arcs do not
  depend on the period, but their minimum period (853.3 ps) came from the
  943.3 ps layout.
- No hold buffer was removed, no cell changed threshold and no path was
  retimed. Every gain named above is an estimate from the reports.
- Power was not measured at 869.6 ps.

The reports were kept in the run's build folder, outside the repository.
