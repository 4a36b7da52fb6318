Settling time of scan_en
========================

Every mode holds ``scan_en`` by case analysis, so no sign-off mode times
its tree to the scan-enable pins, the clock gates' test pins, the clock
mux select and the clamps. The integration notes ask the tester to stop
both clocks low while ``scan_en`` changes and to wait one ``scan_clk``
period (10 ns) before the next edge of either clock. This run checks that
figure against the tree on the final layouts of release 1.4 (commit
610f243), with ``make scan-en-settle`` (``scripts/scan_en_settle.tcl``).

The check links both final netlists flat, reads each slice's parasitics at
the slow corner by its path and the top's own, and reads the
``scan_shift`` constraints. It then lifts the case analysis on
``scan_en``, launches it at the scan clock's edge with no external delay,
walks its tree through buffers, inverters and partition pins, and takes the
latest rising or falling arrival at any load::

  scan-en: 16686 loads on 747 nets
  scan-en: slow corner, latest arrival 2411.8 ps at u_slice3/u_queue.entry_high[209]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
  scan-en: PASS, 2411.8 ps within the settling time of 10000.0 ps

.. list-table::
   :header-rows: 1

   * - Grade
     - Loads
     - Latest arrival, slow
     - Load
   * - 1.06 GHz
     - 16,686
     - 2,411.8 ps
     - a scan-enable pin of slice 3's input queue
   * - 1.15 GHz
     - 16,686
     - 1,982.1 ps
     - a scan-enable pin of slice 1's input queue

Both lie well within 10 ns, so one ``scan_clk`` period is a safe settling
time. ``make test-scan-en-settle`` runs the same check against 100 ps, and
it failed as it should (``scan-en: FAIL, 2411.8 ps is over the settling
time of 100.0 ps``).

The arrivals come from the sign-off's slow libraries and the extraction
of the final layouts. They include no tester or package delay ahead of the
``scan_en`` pin. The typical and fast corners were not run, since they can
only be faster.
