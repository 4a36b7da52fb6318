Integration notes
=================

These notes are for you if you place Sebastopol-HZ in a render back end. The
block is delivered as the top level ``hiz_top`` with its four slice
partitions already placed inside it.

Hand-off views
--------------

``make`` builds every view from the checkout. They are written under
``build/`` and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - Note
   * - GDS of ``hiz_top`` with the slices merged
     - ``make signoff``
     - layout
   * - netlists of both levels
     - ``make signoff``
     - after routing and scan stitching
   * - SPEF of both levels
     - ``make views-slice``, ``make views-top``
     - one file per corner
   * - LEF and Liberty of ``hiz_top``
     - ``make views-top``
     - one Liberty file per corner, each written in a session of its own
   * - SDC by mode
     - ``constraints/``
     - ``func_on``, ``func_off``, ``scan_shift``
   * - UPF
     - ``upf/hiz_top.upf``
     - two domains, the switched supply, the clamps

Outline and pins
----------------

The outline is an L with its northeast quarter notched for the color cache.
The footprint ports are on the west edge, and queries, results, the power
handshake, clock, reset and scan are on the south edge. The notch edges have
no pins, so you can abut the color cache there. Routing stays on M1 to M7;
M8 and M9 carry the power grid and its bumps.

Clocks and reset
----------------

Drive ``clk`` at 1.06 GHz and ``scan_clk`` at up to 100 MHz for shift. The
clocks are asynchronous to each other and must never run together while
``scan_en`` changes. Hold ``rst_n`` low for at least 8 cycles of a running
``clk``; it may be asserted at any time and is released inside the block
through a two-stage synchronizer.

Power sequence
--------------

VDD must stay on whenever the block is used. VDD_SW may be removed only
while ``pwr_ack`` is high after your ``pwr_req`` rose, and must be stable
before you lower ``pwr_req``. The interface specification gives the cycle
counts; a power-up takes 267 cycles from ``pwr_req`` low to ``pwr_ack`` low.
Queries keep being answered while the slices are off, at block or tile
resolution.

Power grid
----------

Bumps stand at 48 um pitch with VDD and VDD_SW interleaved, VDD_SW over the
slices and VDD over the top. VSS is shared. The static drop budget inside
the block is 1.6% at the top and 0.8% in the slices at the workload's power.

Test
----

The block has 34 scan chains: ``scan_in[9:0]`` and ``scan_out[9:0]`` run
through the top, and chains 10 to 33 run through the slices, six a slice.
Hold ``scan_en`` high for shift and low for capture and for function.
``scan_out`` is low whenever ``scan_en`` is low.
