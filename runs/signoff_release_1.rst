First make signoff from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a fresh clone of
commit e526ed2 with an empty build folder. It rebuilt both levels from the
RTL to GDS, ran the whole sign-off of each level and then the project's own
checks, in 4,385 s. Every step passed but the top's sign-off.

::

  SIGNOFF PASS hiz_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL hiz_top (not signed off): 28 passed; failed: ir; open: drc; not applicable: frozen, antenna, faults, record
  fail drop/VDD_SW: 4.2274 % (at most 1.6), 29.6 mV at u_slice2 (245.964, 120.836)
  fail drop/VSS: 5.6719 % (at most 1.6), 39.7 mV at u_slice0 (49.212, 338.31)
  reset-x: PASS, no control output unknown after 1200 checked cycles
  own checks: macro_spacing_hiz_top exit 0 in 548 s
  scan-shift: PASS, 34 chains deliver their pattern
  power-down: PASS, nothing always-on went unknown and the refilled leaf matches the model

In the whole run, the top's drop analysis gives each slice the power of the
slice's own whole run, 50.0 mW. The runs with ``--only ir`` before it had
given the slices none, because their timing views carry no power, so
VDD_SW had read 0 mV there and VSS 1.44% (run hiz_top_grid_3). With 50 mW
set for each slice in a scratch configuration, ``--only ir`` on the same
layout read the same 4.23% and 5.67% (run eco3_slicepower).

The top's grid over the slices had stayed at M7 every 10.8 um and M8 and
M9 of 1.6 um every 12 um. Each slice draws 71 mA through its 18 M6 rails
of each net:

.. list-table::
   :header-rows: 1

   * - Grid over the slices
     - VDD_SW
     - VSS
   * - M7 every 10.8 um, M8 and M9 1.6 um every 12 um (e526ed2)
     - 4.23%
     - 5.67%
   * - M7 every 5.4 um, M8 and M9 1.9 um every 6 um
     - 1.42%
     - 2.39%
   * - M7 every 1.8 um, M8 and M9 1.9 um every 6 um
     - 1.22%
     - 1.50%

The top's M7 over the slices carries no signal, so the last grid costs no
routing. Its first build missed setup by 18 ps at the slow corner, from
``qry_index[0]`` to ``u_query.accepted_index[0]``, through nine hold
buffers. The tree reaches these registers 40 ps after the mean arrival at
the fast corner and 46 ps before it at the slow one, so their hold padding
costs setup. Routing now repairs setup once more after hold. Both changes
are in the next run.

The DRC deck found 640 markers of M4.S.2 on this layout's sampled windows,
each at a macro's own pin and rail, which stands as a tool item.
