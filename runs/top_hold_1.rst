Top hold repair of release 1.2
==============================

The top of release 1.1 added 7,695 hold buffers, 7,023 of them on the
footprint port bits (run inserted_cells_1). These runs lay out the release
1.2 top (the RTL of 1.1 with the one-entry slice queue, against the routed
1.2 slice's views) from placement to its final database with the flow's
own timing, and count the inserted cells with ``make inserted-cells
BUILD_DIR=build/1.2``. No sign-off ran on them. Each run is deterministic
at 8 threads: the last run repeated the second cell for cell.

The first run keeps the release 1.1 clock and routing scripts. The second
feeds each port clock gate from a chain of buffers on a net nearer the root
once the tree stands (``release/1.2/flow/hiz_top/clock.tcl``), so that the
port registers are clocked 35 ps ahead of the mean arrival, and lets the
hold repair on the global routes pad only the ends below its margin
(``release/1.2/flow/hiz_top/route.tcl``). The third also does so after the
tree, and the fourth asks for a 40 ps lead. The search steps in whole
buffers, about 10 ps at the slow corner each::

  clock: u_port0.u_gate.u_gate from clknet_3_0_0__07405_, 3 levels up, through 3 buffers, registers -34.7 ps from the mean, 1.6 ps before
  clock: u_port1.u_gate.u_gate from clknet_2_0_0__07405_, 4 levels up, through 5 buffers, registers -37.4 ps from the mean, 3.3 ps before

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (port bits)
     - Setup repair
     - Placement repeaters
     - Top cells, final
     - Setup / hold, slow, final
     - Hold, fast, final
   * - 1.1 scripts
     - 7,581 (5,015)
     - 1,448
     - 4,506
     - 42,494
     - +36.7 / +25.9 ps
     - +9.1 ps
   * - port gates 35 ps early, padding at global route only below the margin
     - 3,755 (2,462)
     - 993
     - 4,622
     - 38,320
     - +42.6 / +12.4 ps
     - +6.7 ps
   * - the same after the tree too
     - 3,555 (2,407)
     - 605
     - 4,621
     - 37,712
     - +48.6 / +15.7 ps
     - +6.8 ps
   * - 40 ps lead
     - 3,571 (2,035)
     - not read
     - 4,597
     - 38,558
     - +46.2 / +16.1 ps
     - +9.9 ps

The third run is kept. The 40 ps lead saves 372 buffers on the port bits
but loses them again on the level-1 macro inputs and the scan stitches, and
it brings one port register group within 8 ps of the sign-off's window of
47 ps. The remaining 2,407 port bit buffers follow from the 5% derates on a
tree of about 420 ps, which the lead inside the window cannot take back in
full. Of the other hold buffers, 586 serve scan stitches and 411 the
level-1 macro inputs, whose clock pins are reached at 469 ps, about 50 ps
after the registers that drive them.

Not checked here: the sign-off's timing of these layouts, the extracted
hold at every corner, and the window for registers on port paths, which
the sign-off's clocks check judges.
