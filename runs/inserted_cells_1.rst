Cells inserted by the layout flow of release 1.1
================================================

The top grows from 26,772 cells at synthesis to 42,196 on its final layout,
and the slice from 17,346 to 19,308. This run counts every cell that the
flow adds after synthesis, names the step and the path that each serves,
and times the top and the slice again up to each repair call to see the
paths that the repair was given. It read the layouts of run
signoff_release_6 (commit a8d26a2) and rebuilt nothing of them.

Counts
------

``make -f mk/inserted_cells.mk inserted-cells`` classifies each cell of the
final DEF that the synthesized netlist lacks by the name that its step
gives it, finds the stage netlist where it first appears, and traces its
startpoints and endpoints through the final netlist. The counts add up to
the final DEF exactly, and the census stops on any cell it cannot
classify::

  inserted-cells: PASS, hiz_slice: 17346 + 2113 - 151 = 19308
  inserted-cells: PASS, hiz_top: 26772 + 15570 - 146 = 42196
  inserted-cells: PASS, hiz_top_eco: 26772 + 15577 - 146 = 42203

.. list-table:: Top, cells added after synthesis
   :header-rows: 1

   * - Class
     - Stage and call
     - Mode and corner that drove it
     - Cells
   * - hold repair
     - clock tree, hold repair after the tree
     - ``func_on`` slow (4,888), fast (268), ends in no report (7)
     - 5,163
   * - hold repair
     - global route, hold repair
     - ``scan_shift`` fast (2,180), ``func_on`` fast (243), ends in no report (109)
     - 2,532
   * - placement repair
     - placement, timing-driven global placement
     - ``func_on`` slow, ideal clocks
     - 4,363
   * - electrical repair (slew, load, fanout)
     - placement, clock tree, global route
     - ``func_on`` slow; slow and fast from the tree on
     - 1,577 and 1 for wire length
   * - port buffers
     - clock tree, port buffering and the ports it leaves out
     - none (one buffer per switching port)
     - 1,098 input, 39 output, 36 by name
   * - setup repair
     - clock tree and global route, setup repair
     - ``func_on`` slow
     - 351 buffers, 171 rebuilt gates
   * - clock tree
     - clock tree
     - ``func_on`` slow
     - 234 and 4 level-1 leaf buffers
   * - tie cell
     - placement repair
     -
     - 1
   * - synthesized cells removed
     - placement, clock tree, global route
     -
     - -146
   * - net growth
     -
     -
     - 15,424

Taps (6,257) and fill and decap cells (172,242) are counted apart. The same
target matches each hold buffer to the scene in which its endpoint had the
least slack before its stage's repair, from the reports of the next
section. At the clock tree the footprint ports bind at the slow corner. At global route, 2,128 of the
2,532 went to ends that already met the 10 ps margin by up to 20 ps in
``scan_shift`` at the fast corner, and only 60 to ends below it.

.. list-table:: Top, hold buffers by the path they serve
   :header-rows: 1

   * - Path
     - Hold buffers
   * - footprint port to port register
     - 7,023 (6,667 on the 1,024 quad bits, 6.5 a bit)
   * - scan stitching inside the top
     - 391
   * - register to level-1 macro, and back
     - 118
   * - register to register
     - 58
   * - query port to register
     - 53
   * - scan input ports to the chains
     - 35
   * - other ports and the power control
     - 17

The placement buffers serve top registers to slice inputs (1,687, the links
to the slices beyond the notch), register to register (1,616), scan
stitching (486) and the scan enable (276). A count of each placement call
shows that the second timing-driven placement replaces the buffers of the
first (5,622 after the first call, 5,615 after the second), so the two
placements do not add up.

Paths before repair
-------------------

``before-repair-top`` and ``before-repair-slice`` run the committed clock
and route scripts from the level's own databases, with each repair call
wrapped so that the paths below the margin are written first, at 4
threads. The run reproduced the release's figures (hold WNS -50.8 ps after
the top's tree, 1,178 hold endpoints before hold repair, and 0.8 ps of hold
in ``scan_shift`` before the hold repair at global route). Clock figures are
the arrival at the launch clock pin (the reference register for an input
port) and at the capture clock pin, derates included::

  before-repair: cts_call1_hold_slow: 1114 paths within 30 ps, 1092 below the margin of 10 ps
  before-repair:     538 port fp0_data -> u_port0 D, worst -50.8 ps, clock 382.0 -> 440.1 ps, shared trunk 15.9 ps, crpr 0.0 ps
  before-repair:     535 port fp1_data -> u_port1 D, worst -50.0 ps, clock 382.0 -> 440.4 ps, shared trunk 15.9 ps, crpr 0.0 ps
  before-repair: cts_call1_hold_fast: 4840 paths within 30 ps, 1191 below the margin of 10 ps
  before-repair:      49 g_link -> g_link SI, worst -10.9 ps, clock 245.2 -> 280.9 ps, shared trunk 31.9 ps, crpr -31.9 ps
  before-repair: cts_call1_setup_slow: 146 paths within 35 ps, 133 below the margin of 15 ps
  before-repair:      96 u_reset_sync -> update_bound D, worst -236.3 ps, clock 441.9 -> 389.0 ps, shared trunk -15.9 ps, crpr 15.9 ps

.. list-table:: Worst paths before repair
   :header-rows: 1

   * - Class, scene
     - Path
     - Slack (ps)
     - Launch, capture clock (ps)
   * - hold, ``func_on`` slow
     - ``fp0_data[263]`` (reference ``u_level2.blocks[843]``) to ``u_port0.quads[263]``
     - -50.8
     - 382.0, 443.6
   * - hold, ``func_on`` fast
     - ``fp1_data[173]`` to ``u_port1.quads[173]``
     - -45.1
     - 245.3, 287.3
   * - hold, ``func_on`` fast
     - ``g_link[1].u_link.link_quads[30]`` to ``link_quads[8]`` SI
     - -10.9
     - 242.2, 285.6
   * - setup, ``func_on`` slow
     - ``u_reset_sync.reset_out_n`` to ``update_bound[12]``
     - -236.3
     - 441.9, 389.0
   * - hold, slice, ``func_on`` fast
     - ``pkt_data`` to ``beat_data``
     - -1.5
     - 104.3, 119.9

Causes
------

Hold at the footprint ports. Each footprint input has an input delay of 0
ps at least, counted from the register nearest the mean clock arrival. The
1,082 port registers hang behind the two port clock gates, whose own
sub-tree ends about 17 ps (slow corner) after that register. The hold check
then takes the reference path early and the capture path late, so the 5%
derates on some 400 ps of tree add about 41 ps, and 15.9 ps of that lies on
the trunk that both paths share, which no pessimism removal credits for a
delay with a reference pin. With the 8 ps uncertainty and the 10 ps margin
each port bit needs about 60 ps at the slow corner and 55 ps at the fast
one, which the tree stage met with 4.6 buffers a bit. At global route the
bits stood 10 to 20 ps above the margin, and the hold repair padded them
again by its own default (1.9 buffers a bit), although they met it.

Scan stitching. The top's chains follow a serpentine of 10.8 um bands,
so neighbours in a chain often hang on different leaves. The worst pair
above lies 1.4 um apart on two leaves whose arrivals differ by 43 ps, and
the later one (``clkbuf_leaf_12``) shares its input net with the clock
buffers of two level-1 macros, which were added after the tree was
balanced.

Setup. The placement buffers are repeaters and fanout buffers of long
wires, most of them on the links to slices 2 and 3, which the floorplan
places beyond the notch. The setup repair after the tree serves the clamp
enable: 123 of its 133 endpoints are reached from the reset synchronizer
through ``clamp_transparent``, which the top decodes from the synchronized
reset and sends to all 192 clamps. The worst path leaves
``u_reset_sync.reset_out_n`` (among the last registers of the tree, at
441.9 ps) near the south pins, climbs about 200 um to the clamp of
``u_slice0`` bit 1 and returns to ``update_bound[12]``, 1,026 ps of data
path in one cycle.

Port buffers are one buffer for each switching port, as the flow and the
sign-off's electrical check require, so they have no cause to remove.

Slice. The slice adds 1,403 placement buffers (689 register to register,
201 on the scan enable, 158 to the banks, 164 on scan stitching, 153 on
the link ports), 289 input
buffers, 102 clock buffers, 146 cells of setup repair, 166 hold buffers, 6
buffers of electrical repair and the scan enable buffer, and loses 151
synthesized cells. Of the hold buffers, 111 serve the link ports into the
beat registers, with the same cause as at the top on a
smaller scale (15.6 ps from reference to capture at the fast corner,
8.1 ps of it on the shared trunk, a 15 ps margin), and 44 serve scan
stitching.

Trial of early port registers
-----------------------------

``port-gates-top`` builds the top's tree again from place.odb with the
committed clock script, then feeds each port clock gate from the net one or
two buffers nearer the root, and runs the route script up to the setup
repair that follows its hold repair. With the gates left where the tree put
them, it gives the release's counts exactly.

.. list-table::
   :header-rows: 1

   * - Port gates fed from
     - Port register clock, slow, late (ps)
     - Hold buffers after the tree
     - Hold buffers after global route
     - Setup slack before the last repair (ps)
   * - the tree's own net
     - 440.1, 440.4
     - 5,163
     - 7,695
     - +60.7
   * - one buffer nearer the root
     - 429.2, 426.0
     - 3,923
     - 6,356
     - +36.5
   * - two buffers nearer the root
     - 439.4, 411.2
     - 3,647
     - 5,242
     - +1.8

Two levels up, ``u_port1`` moved 29 ps earlier and saved 2,453 hold buffers
alone, while ``u_port0`` landed on a net that the move had loaded and
stayed late. The gates' pins also load the trunk, so the reset
synchronizer came 43 ps later and its setup repair grew. Rewiring after the
tree is therefore no fix in itself: the tree must be built with the port
registers' earlier arrival as its goal.

Proposed fixes
--------------

None of these loosens a constraint, uncertainty, derate, budget or mode.
The savings are estimates from the buffers that each class took a bit, at
about 11 ps a buffer at the tree stage, and from the trial above.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells saved (estimate)
   * - Build the tree so that the port registers behind their two clock
       gates are clocked about 30 ps (slow corner) before the mean, inside
       the sign-off's port window of 47 ps (5% of the period)
     - about 2,800 hold buffers at the tree stage, and up to 4,900 in all
       (one port moved 29 ps saved 2,453)
   * - Let the hold repair at global route pad only ends below the margin
       (a hook under tools/), and check the ends on the extracted layout
     - up to 2,300 hold buffers at the top
   * - Stitch the top's chains by clock leaf after the tree
     - about 300 hold buffers
   * - Drive each slice's clamp enable from a register of its own beside
       its clamps, set with the reset as the synchronizer's stages are (an
       RTL change for a later release)
     - most of the 331 cells of setup repair after the tree
   * - Clock the slice's beat registers about 10 ps early, and stitch its
       chains by leaf
     - about 120 hold buffers in each slice

The first two overlap on the same port bits, so together they save about
5,000 of the 7,023 footprint hold buffers rather than their sum.

What was run and what was not
-----------------------------

Run: the census on the slice, the top and the changed top; the clock and
route stages of the top and the clock stage of the slice up to their
repair calls, from place.odb and cts.odb of the release build; the trial
of early port registers at zero, one and two levels; and the
top's placement twice (``place-buffers-top``), once as committed and once
with a plain first placement, to count its buffers. The plain first
placement left the second with 5,620 buffers against 5,615, so the timing of
the first placement costs no cells.

``make -f mk/inserted_cells.mk test-inserted-cells`` gives the census a DEF
(tests/cases/inserted_cells_unknown.def) with a cell named
``spare_gate_1``, and the census exits 1 with::

  FAULT: hiz_top: spare_gate_1 (NAND2xp5_ASAP7_75t_R) has no class

Not run: no fix was built as proposed, and the trial stopped before
detailed routing, so every saving above is an estimate,
and so is every figure that rests on the typical-only macro models. The
slice's route stage was not timed again (its 18 hold buffers are read from
the log). The path that a cell serves comes from its netlist neighbourhood,
not from the timer, so a cell whose cone mixes several kinds of startpoint
is named by the first that applies.
