Workload power by rail, unit and kind
=====================================

Release 1.1 takes 264.2 mW at the sustained workload (run signoff_release_6,
commit a8d26a2, changed top ``hiz_top_eco``). The sign-off gives that figure
by group only. ``make power-breakdown`` shares it out by rail, RTL unit and
kind, from the per-instance table of the sign-off's own power check, and
this record gives the result and the recoveries that it points to.

What was run
------------

``make -f Makefile -f mk/power_breakdown.mk power-breakdown`` and
``test-power-breakdown`` ran on commit 4f1b93a, with ``BUILD`` and
``SIGNOFF_DIR`` set to the build of run signoff_release_6. At that
commit no make file included the fragment, so it was named on the command
line.
The script read, for ``hiz_slice`` and ``hiz_top_eco``, the power check's
``instances.tsv``, its macro Liberty models and ``unannotated.txt``, the
activity file and run log, the report's figures, the final netlist and the
clock nets of the final DEF, and the macro estimates of the locked limits.
The tables took 8 s and the two fault cases 11 s. Power was not run again.

::

  power-breakdown: hiz_slice: 57664 instances, 42359 named by their RTL instance, 15305 made by the flow and shared among the units they drive, 102 drive a clock net
  power-breakdown: hiz_slice: 50.03 mW, equal to the sign-off's power_mw 50.03 and to its clock, sequential, combinational and macro figures within 0.005 mW
  power-breakdown: hiz_top_eco: 220709 instances, 185697 named by their RTL instance, 35012 made by the flow and shared among the units they drive, 245 drive a clock net
  power-breakdown: hiz_top_eco: 264.20 mW, equal to the sign-off's power_mw 264.20 and to its clock, sequential, combinational and macro figures within 0.005 mW
  power-breakdown: PASS

A cell that names its RTL instance counts in that unit. A cell that the flow
made (synthesis, repair, hold and clock buffers) is shared among the units
of the cells it drives, in proportion to its loads. Logic that drives a
macro counts in the port in front of it, and a buffer that drives a slice
pin counts in the top unit that the pin belongs to. A cell that drives a
clock net is clock tree, a flip-flop is a register, and the rest is logic.
The script stops on any line of the table it cannot read, on a cell of no
unit, and on a sum that differs from the sign-off's figure. Both fault
cases were refused::

  case: line 218099 of the top's table lost its total
  FAULT: .../hiz_top_eco/power/instances.tsv: unparsed line 218099: u_level2.bin[0]$_SDFFE_PP0P_ ...
  test: PASS, the tables were refused
  case: g_clamp[0].u_clamp.g_bit[0].u_and renamed u_level3.g_bit[0].u_and
  FAULT: hiz_top_eco: u_level3.g_bit[0].u_and (AND2x2_ASAP7_75t_R) lies in no unit
  test: PASS, the tables were refused

Activity
--------

The activity is the sign-off's own: the testbench's ``workload`` test, seed
1, run in Verilator at the 0.9433 ns period on the final netlist of each
level (the top's netlist with RTL slices, and the slice's netlist in all
four places with an RTL top). It runs 3,636 cycles (3,433 ns). After reset
and a CLEAR, a row-major stream of 7 passes over the bin runs from cycle 25
to 3,608 at 2,000 tiles per 1,000 cycles, 7,168 tiles in all, with a random
query in about 99% of the cycles (3,604 results). ``pwr_req`` stays low, so
no power-down is in it. Quad data is random and toggles about half its bits
per tile. The mask is full for 20% of the tiles, empty for 5%, one quad for
20% and random for 55%. Every pin of both levels carries activity (0 pins in
``unannotated.txt``). The run has no cell delays, so glitches are left out.

Results
-------

.. list-table:: By rail
   :header-rows: 1

   * - Rail
     - Power (mW)
   * - VDD, the top
     - 64.10
   * - VDD_SW, 4 slices at 50.03 mW
     - 200.10
   * - block
     - 264.20

.. list-table:: By kind (mW)
   :header-rows: 1

   * - Kind
     - VDD
     - VDD_SW
     - block
   * - clock tree (clock buffers, gates and nets)
     - 3.90
     - 7.85
     - 11.76
   * - register internal
     - 10.64
     - 21.76
     - 32.40
   * - register outputs
     - 1.61
     - 1.71
     - 3.32
   * - logic
     - 19.67
     - 15.35
     - 35.02
   * - macros, Liberty models
     - 22.93
     - 91.68
     - 114.61
   * - macros, the specification's estimates
     - 4.80
     - 57.60
     - 62.40
   * - leakage
     - 0.54
     - 4.15
     - 4.69
   * - total
     - 64.10
     - 200.10
     - 264.20

.. list-table:: ``hiz_top_eco`` by unit (VDD, mW)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Register internal
     - Logic and outputs
     - Macros
     - Total
   * - level-1 macros (Liberty 22.93 and leakage 0.52, estimate 4.80)
     -
     -
     -
     - 28.25
     - 28.25
   * - links
     - 1.65
     - 5.34
     - 14.96
     -
     - 21.95
   * - port registers
     - 0.74
     - 2.02
     - 4.34
     -
     - 7.09
   * - level 2 and bin
     - 0.61
     - 1.51
     - 0.71
     -
     - 2.83
   * - level-1 wrappers and cleared flags
     - 0.66
     - 1.29
     - 0.35
     -
     - 2.30
   * - slice update registers
     - 0.08
     - 0.24
     - 0.49
     -
     - 0.81
   * - query pipeline
     - 0.05
     - 0.15
     - 0.31
     -
     - 0.51
   * - clamps, CLEAR barrier, power control, clock mux, slice clock
       gates, crossbar, reset synchronizer, scan ports
     - 0.13
     - 0.09
     - 0.16
     -
     - 0.38
   * - total
     - 3.90
     - 10.64
     - 21.31
     - 28.25
     - 64.10

.. list-table:: ``hiz_slice`` by unit (one slice on VDD_SW, mW)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Register internal
     - Logic and outputs
     - Macros
     - Total
   * - leaf banks (Liberty 22.92 and leakage 1.03, estimate 14.40)
     -
     -
     -
     - 38.35
     - 38.35
   * - input queue
     - 0.97
     - 2.70
     - 0.81
     -
     - 4.48
   * - merge: operands, lanes, merged register
     - 0.49
     - 1.61
     - 1.94
     -
     - 4.04
   * - link beat register
     - 0.13
     - 0.50
     - 0.69
     -
     - 1.32
   * - reduction and update register
     - 0.08
     - 0.26
     - 0.49
     -
     - 0.83
   * - cleared flags
     - 0.13
     - 0.36
     - 0.04
     -
     - 0.53
   * - bank port
     - 0.17
     -
     - 0.30
     -
     - 0.47
   * - total
     - 1.96
     - 5.44
     - 4.27
     - 38.35
     - 50.03

Leakage of the standard cells is 0.03 mW at the top and under 0.01 mW in a
slice at the typical corner, so the leakage kind is almost all macros.

Macros
------

The sign-off counts each macro with its Liberty model and adds the
specification's estimate on top (1.8 mW a leaf bank, 1.2 mW a level-1
macro). The macros take 181.7 of the 264.2 mW: 119.3 mW from the models
(114.6 mW dynamic and 4.6 mW leakage) and 62.4 mW from the estimates.

.. list-table:: One macro of each kind
   :header-rows: 1

   * - Macro
     - Clock pins
     - Other pins
     - Leakage
     - Liberty
     - Estimate
     - Sign-off
     - Enables high
   * - leaf bank ``fakeram_256x64`` (32)
     - 2.838 mW
     - 0.03 mW
     - 0.129 mW
     - 2.99 mW
     - 1.80 mW
     - 4.79 mW
     - ``ce_in`` 91.5%, ``we_in`` 49.3%
   * - level-1 ``fakeregfile_128x64`` (4)
     - 5.699 mW
     - 0.03 mW
     - 0.129 mW
     - 5.86 mW
     - 1.20 mW
     - 7.06 mW
     - ``ren_in`` 13.7%, ``wen_in`` 49.3%

The models set 1.345 pJ on each rise and each fall of a clock pin, with no
condition on the chip enable, 0.013 pJ a toggle on the other pins and 129 uW
of leakage. At 1.06 GHz a clock pin alone takes 2.85 mW, whether the macro
is accessed or not. A leaf bank therefore takes 2.99 mW by its model, 1.19
mW more than the estimate, and a level-1 macro, whose two ports are both
clocked, takes 5.86 mW, 4.66 mW more. The estimates stand for the macros'
real access power, which the models do not give. Counted with the estimates
alone, the block would take 145.0 mW. Both the models and the
estimates are typical-only, so every macro figure here is an estimate.

Recoveries
----------

The macros' clocks and the registers that load seldom take most of what can
be saved. Each gain below is an estimate at the workload. A flip-flop whose
data never toggles takes 1.27 to 1.28 uW internal (SDFHx1, RVT), and the
clock tree adds 0.45 to 0.51 uW per flip-flop in the units concerned. A gain
counts both for the share of cycles that the register does not load, less
3 uW for each clock gate added (the ICGx2 of the port registers take 2.6 to
3.3 uW). A macro's gain is its clock pins' power for the share of cycles that
its enable is low. No RTL was changed.

.. list-table::
   :header-rows: 1

   * - Proposal
     - Activity that supports it
     - Gain (mW)
   * - Level-1 macros: gate ``rclk`` with ``read_enable`` and ``wclk`` with
       ``write_enable`` inside ``hiz_l1_ram``, two gates per macro
     - ``ren_in`` high 13.7%, ``wen_in`` 49.3%, both clocks toggle every
       cycle
     - 15.6 (VDD)
   * - Leaf banks: gate each bank's clock with its own enable inside
       ``hiz_leaf_bank``, and enable bank b only for a tile that covers quad
       2b or 2b+1, or for a cleared tile's write
     - ``ce_in`` high 91.5%; a bank is needed in 63.75% of tile accesses
       under the workload's masks, so its enable would be high 60.9%
     - 35.5 (VDD_SW), of which 7.7 come from the gate on today's
       ``bank_enable`` alone
   * - Input queue: keep one entry (``DEPTH`` 1, credits kept at four),
       which the proof of run mutant_survivors_2 allows
     - occupancy at most 1; each of the four entries loads in 12.4% of
       cycles (``entry_low`` and ``entry_high`` toggle 0.062 per cycle)
     - 13.3 (VDD_SW), and 1.8 more with the entry's clock gated on ``push``
       and ``fill``
   * - Input queue, if it keeps four entries: gate each entry's halves on
       ``push`` and ``fill`` at its pointer
     - as above
     - 12.6 (VDD_SW)
   * - Links: gate ``buffer_quads``, ``buffer_mask`` and
       ``buffer_address`` on ``enter || refill_first``
     - every tile passes the buffer, ``buffer_second`` high 49.3%
     - 1.9 (VDD)
   * - Level 2: one gate per block on ``write_block[0][i] ||
       write_block[1][i]``
     - two updates a cycle over 32 blocks, about 6% of cycles per block,
       ``blocks`` toggle 0.001 per cycle
     - 1.6 (VDD)
   * - Level-1 cleared flags: one gate per 32 flags on ``reset || clear ||
       update_valid[s]`` with ``update_address[s][7:5]`` of the group
     - ``cleared`` toggle 0.001 per cycle, ``update_valid`` high 49.3%
     - 1.6 (VDD)
   * - Merge: gate ``merge_quads`` and its operands on ``read``, and
       ``merged_quads`` on ``merge_valid``
     - ``merge_valid`` and ``write_valid`` high 49.3%
     - 3.7 (VDD_SW)
   * - Slice cleared flags: one gate per 32 flags on ``clear`` or a
       ``read`` or ``refill`` in the group
     - ``cleared`` toggle 0.001 per cycle, reads in 42% of cycles
     - 1.6 (VDD_SW)
   * - Footprint inputs: give the min input delay the sender's own clock
       latency instead of 0, with its written reason, so that hold repair
       does not delay 1,088 data inputs
     - 7,051 hold buffers in front of the port registers take 3.08 mW; the
       data toggles 0.49 per cycle
     - up to 3.1 (VDD)

The two macro proposals rest on the kit's models, which charge the clock on
every edge. A memory whose model charges per access already takes most of
that gain, so they must be measured again with the real memories' models.
A gated bank with a per-bank enable changes the forwarding rule, so a
forwarded tile must read bank b when the tile one ahead did not cover it, and
the bank schedule's proofs must be run again. Gating the merged register
takes its enable out of the merge loop, which helps its timing, but adds a
gate to its clock. The reduction loads ``partial_bounds`` every cycle on
purpose, and gating it would save only 0.5 mW. The links' logic takes 14.0
mW, most of it repair buffers on the link nets to the far slices (7.8 mW in
3,530 rebuffers and 2.2 mW in 1,251 slew buffers). It follows from the
distance and the beat data, which changes every cycle, so no change is
proposed for it.

Together the proposals come to about 80 mW of the 264.2 mW (about 24 mW on
VDD and 56 mW on VDD_SW), with the one-entry queue in place of the gated
four-entry one. The estimates of 62.4 mW are fixed per macro and do not
change with any of them.

What was not run
----------------

Power was not run again with any proposal. The gains are computed from the
per-instance table and the activity, not measured. The clock tree's share of
a gated register is taken as its unit's average. The hold-buffer gain
assumes that hold repair removes the buffers once the constraint changes,
which was not tried. The whole analysis is at the typical corner of the
sign-off's power check, on one test and seed.
