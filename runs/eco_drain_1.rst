Drain ECO on the routed top of release 1.0
==========================================

Release 1.0 ended the power-down drain only once every link had its four
credits home, so a CLEAR released late in the drain held it open for
another 6 cycles (``mixed`` seed 16: ``pwr_ack`` at r+20). The change
(``eco/drain.patch``) ends the drain on the specification's condition
alone, and the layout change applies it to the routed top of release 1.0
(``make eco-top finish-eco views-eco``). The plan is the document Release
1.1 drain change.

What the script found and did
-----------------------------

The release 1.0 databases were rebuilt by make from the frozen RTL and
scripts and were unchanged (every stage up to date). ``scripts/eco_find.py``
simulated the 111 gates of the power state's next-state cone over 4,000
drawn register values::

  eco-find: clear_ready is net _08514_, driven by _28291_
  eco-find: the drain condition reads clear_ready through inverter _28292_
  eco-find: 6 inputs of the AND tree read no credit register: _08493_ _08495_ _08500_ _08504_ _08506_ _08509_
  eco-find: the AND of the kept inputs equals clear_ready without the credit term in 4000 draws

Synthesis had grouped the AND tree by kind of register, so the credit
terms of all four links sat in two of its branches. Two new AND gates
rebuild the tree without them, and the drain inverter reads their output::

  eco: eco_drain_and_0 (AND3x1_ASAP7_75t_R) on _08493_ _08495_ _08500_
  eco: eco_drain_and_1 (AND4x1_ASAP7_75t_R) on _08504_ _08506_ _08509_ eco_drain_partial
  eco: 9 fill cells removed around _28292_
  eco: eco_drain_and_0 placed at (96.606, 60.480)
  eco: eco_drain_and_1 placed at (96.768, 60.750)
  eco: 9 nets routed again: _08514_ eco_drain_partial eco_drain_ready _08493_ _08495_ _08500_ _08504_ _08506_ _08509_
  eco: 0 markers left
  eco: 0 antenna violations

The first try removed the fill within 4 um of the inverter (133 cells),
which the frozen check would not have counted, but which touched far more
rows than the gates need. The window was cut to 1.5 um in the inverter's
row and the rows beside it (9 cells). The layout change took 13 s, the
finish step 25 s and the views 13 s on 8 threads.

A metal-only change was not possible: the top has no spare gates in its
base layers, and the new condition needs two gates that no existing cell
can provide.

Sign-off of the changed top
---------------------------

``signoff run signoff/hiz_top_eco.toml`` ran in three parts on the
development build (runs eco_dev1, eco_frozen1 and eco_dev3, sign-off
1.6d). Equivalence proved the changed netlist equal to the netlist of the
patched RTL (6 of 6 items), and every timing, layout, function and LVS
check passed. The frozen check first failed on its start: the sign-off's
reader does not take the layout tool's database (``incompatible database
schema revision 0.139 > 0.129``), so the [frozen] table starts from the
routed DEF instead. It also rejected an ``except`` entry for the fill
cells, since it leaves fill out of its counts, and that entry was removed::

  frozen: cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

In these partial runs the levels, goals and record checks failed for want
of inputs that only a whole run gives (the slice's whole run in the same
build, the bench's figures, and rows for the new configuration in
runs/signoff.csv), and the power figure (64.1 mW) left out the slices for
the same reason. DRC was left to the release run.

The design check rejected a run list of 14 runs (at most 12), so ``mixed``
seed 16 and ``drain`` took the places of the second seeds of ``reset`` and
``mixed``, which the seed sweep still runs. The mutant check passed with
four survivors, three of them those of release 1.0 (top 1, 11 and 14) and
one new: ``!buffer_waiting`` stuck at 1 in link 2's ``link_empty``. A
tile that waits in a link's buffer always has the tile ahead of it
outstanding, so the term is redundant in every state reached; see run
mutant_survivors_2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff_release_4)
     - Changed top (eco_dev1, eco_frozen1)
   * - Cells added, moved, removed
     - -
     - 2, 0, 0
   * - Nets routed again
     - -
     - 9
   * - Placed cells
     - 42,196
     - 42,198
   * - Setup slack, slow corner, every mode
     - +76.3 ps
     - +76.3 ps
   * - Hold slack, fast corner
     - +10.6 ps
     - +10.6 ps
   * - Slack through the new gates, slow setup and fast hold
     - -
     - +253.9 ps and +111.0 ps
   * - Static drop, VDD
     - 1.33%
     - 1.33%
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Worst drain, CLEAR cases (RTL)
     - r+17
     - r+12
   * - Worst drain, four tiles for one slice (RTL)
     - r+15
     - r+15

The drain figures are those of the testbench's ``drain`` and
``drain_stream`` tests on each release's RTL. The release run of 1.1
repeats every check from a clean checkout.
