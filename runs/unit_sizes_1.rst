Cells and registers by unit
===========================

``make unit-sizes`` and ``make test-unit-sizes`` ran on commit fc93675, with
the RTL of commit b9fcdfa, at 4 threads. Each level was synthesized a second
time into ``build/unit-sizes`` with the settings of its flat synthesis, every
module kept and optimized across its borders. The top was built against the
routed slice's slow view, as the flat top netlist was. Both syntheses took
7 s and the tables 3 s.

The flat netlists read were the slice's of synthesis stamp ac924c75 and the
top's of stamp 6a8718a8. The layouts read were the slice's floorplan and
final layout (final stamp cdb44f26) and the top's final layout (final stamp
921dc31d).

::

  unit-sizes: hiz_slice: 17346 cells, 4003 registers and 8 macros in build/unit-sizes/hiz_slice/units.v, the same as build/hiz_slice/synth/synth.v by cell type and register name
  unit-sizes: hiz_top: 26772 cells, 6956 registers and 8 macros in build/unit-sizes/hiz_top/units.v, the same as build/hiz_top/synth/synth.v by cell type and register name
  unit-sizes: block: 450692 placed instances: 118493 cells, 13097 taps, 319066 fill and decap, 36 macros
  unit-sizes: build/hiz_slice/floorplan.def: core 86.184 x 180.360 um, cells 2775.7 um2, taps 49.9 um2, macros 5617.9 um2, fill and decap 0.0 um2, utilization 54.32%
  unit-sizes: build/hiz_slice/final.def: core 86.184 x 180.360 um, cells 2938.9 um2, taps 49.9 um2, macros 5617.9 um2, fill and decap 6105.2 um2, utilization 55.37%
  unit-sizes: PASS

The second synthesis gives the flat count exactly at both levels: the same
cells type by type and the same registers name by name, so no cell is left
over or counted twice. The 8 macros of the top are its 4 level-1 macros and
the 4 slices. The fault case drops five cells of the input queue, and the
tables are refused::

  case: 5 cells of u_queue dropped from the slice
  FAULT: hiz_slice: 17341 cells by unit, 17346 in build/hiz_slice/synth/synth.v
  test: PASS, the tables were refused

Synthesis put 1,085 inverters and buffers of the slice and 2,351 of the top at
the level itself, mostly the output inverters of flip-flops whose value
leaves their unit. Each is counted in the unit that drives it, so the port
registers, for example, count 2,166 cells for 1,082 registers instead of
1,086.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - slice: input queue
     - 6,766
     - 2,164
   * - slice: merge lanes
     - 6,310
     - 1,090
   * - slice: reduction
     - 1,770
     - 178
   * - slice: all units
     - 17,346
     - 4,003
   * - top: links (4)
     - 12,656
     - 3,316
   * - top: level 2 and bin
     - 5,854
     - 1,210
   * - top: level-1 wrappers and cleared flags
     - 3,827
     - 1,032
   * - top: port registers (2)
     - 2,166
     - 1,082
   * - top: all units
     - 26,772
     - 6,956

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Measured
   * - slice cells
     - about 23,000
     - 17,346
   * - top cells
     - about 15,000
     - 26,772
   * - placed instances of the block
     - about 107,000
     - 450,692 (131,626 without fill and decap)

Not measured: the bank scheduler and the lanes on their own. They hold no
registers, so they vanish into their parents. Kept by name, they hold their
borders, and the slice then comes out at 17,937 cells (scheduler 21 cells,
each lane 134 to 142), which no longer matches the flat netlist. A build at
``LANES`` = 8 was tried and stopped at elaboration, because the merge builds
16 lanes alone, so the plan's figure of about 1,200 cells for ``LANES`` is
not checked. Cells that synthesis optimized across a border are counted where
synthesis grouped them. The 512 cells of the leaf banks, for example, are
the selects of the bank write data.
