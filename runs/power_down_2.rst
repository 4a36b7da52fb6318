Power sequence measured on the final netlists
=============================================

The power-down simulation of the final netlists now reports every step of
the power sequence as it runs, with its cycle and its distance from the
``pwr_req`` edge, and it runs the sequence six more times under full
footprint traffic. It ran in the simulator, four-state with the kit's cell
models and no delays, with 4 threads and seed 1::

  make power-down-top test-power-down-top \
    NETLIST_SIMS=<own folder> \
    TOP_NETLIST=<release build>/hiz_top/final.v SLICE_NETLIST=<release build>/hiz_slice/final.v

The netlists are the final ones of run signoff_release_2 (commit 4db50ba).
The testbench and the script are those of this change, and the macro
models, the reference model and the make rules are unchanged since 4db50ba.
The simulation took 611 s and its fault case 417 s.

How the steps are seen
----------------------

The testbench finds the clamps, the slice clock gates and a few top
registers in the netlist by name and reads them once a cycle, before the
clock edge that ends the cycle:

- the drain is done (d) in the first cycle after the request in which every
  accepted tile has given its update and no update waits in the top's update
  registers or level-2 holding registers;
- the clamps are closed when the enable input of every clamp gate is low,
  and open when every one is high;
- a slice clock gate is off when its enable is low, and the testbench also
  marks the cycle that each slice clock edge ends;
- the slice reset is the ``rst_n`` pin of every slice, and the refill beats
  are the link beats of kind 2 at the slice pins.

Each step is compared with the table in the interface specification,
section Power handshake. A step that is never seen fails the run. A step
seen at another cycle is printed as a difference and counted, but it does
not fail the run, so the pass and fail criteria of the check are those of
run netlist_sims_1.

For the worst case both ports offer a tile every cycle. Trials 1 to 4 send
random tiles of slice 0 on both ports, so the slice's input queue stays
full, and raise ``pwr_req`` 20, 21, 22 and 23 cycles after the stream
starts. A scratch simulation of the RTL had shown that the drain of such a
stream repeats every four cycles. Trials 5 and 6 send the row-major split
stream, which the block takes at two tiles a cycle. Each trial removes
VDD_SW for 64 cycles and powers up with a refill. The probe tiles and the
final read of every tile, block and the bin follow the last power-up.

Results
-------

::

  power-down: normal, cycle 924, r+0: pwr_req sampled high (r), slice credits in use 0 1 3 2 of 4
  power-down: normal, cycle 925, r+1: footprint ports not ready, as specified (r+1)
  power-down: normal, cycle 935, r+11: drain done (d), all 1433 accepted tiles landed in level 1 and level 2, the last update left its slice in cycle 933 (r+9), within the specification's r+14
  power-down: normal, cycle 936, r+12: clamps closed, all 184 clamp enables low, as specified (d+1)
  power-down: normal, cycle 937, r+13: slice clock gates off, every gate enable low, last slice clock edge ended cycle 936, as specified (d+2)
  power-down: normal, cycle 938, r+14: slice reset asserted, every slice rst_n low, as specified (d+3)
  power-down: normal, cycle 939, r+15: pwr_ack high, VDD_SW may be removed, as specified (d+4)
  power-down: normal, cycle 1007, u+0: pwr_req sampled low (u), 68 cycles after pwr_ack rose
  power-down: normal, cycle 1008, u+1: slice clock gates on, slice reset held, as specified (u+1)
  power-down: normal, cycle 1016, u+9: slice reset released after 8 8 8 8 slice clock edges, as specified (u+9)
  power-down: normal, cycle 1016, u+9: clamps open, all 184 clamp enables high, as specified (u+9)
  power-down: normal, cycle 1019, u+12: first refill beat at the slice pins
  power-down: normal, cycle 1274, u+267: pwr_ack low, as specified (u+267)
  power-down: normal, cycle 1275, u+268: footprint ports ready, as specified (u+268)
  power-down: normal, cycle 1275, u+268: refill done: 256 256 256 256 beats into the slices from cycle 1019 (u+12) to cycle 1274 (u+267)
  power-down: worst case 3 (one-slice stream), cycle 2089, r+0: pwr_req sampled high (r), slice credits in use 3 0 0 0 of 4
  power-down: worst case 3 (one-slice stream), cycle 2104, r+15: drain done (d), all 1508 accepted tiles landed in level 1 and level 2, the last update left its slice in cycle 2102 (r+13), differs: the specification gives at most r+14
  power-down: worst case 3 (one-slice stream), cycle 2108, r+19: pwr_ack high, VDD_SW may be removed, as specified (d+4)
  power-down: longest drain d = r+15 with pwr_ack high at r+19, in worst case 3 (one-slice stream); the specification gives at most r+14
  power-down: differences from the interface specification's power sequence: 1
  power-down: 2940 tiles, 4048 answers checked, 0 cycles with an output unknown, 0 with a flop unknown
  power-down: PASS, nothing always-on went unknown and the refilled leaf matches the model
  power-down: FAIL cycle 939 (off): always-on flop u_level2.bin[0]$_SDFFE_PP0P_ went unknown
  test: PASS, the power-down check failed on the upset flop

.. list-table::
   :header-rows: 1

   * - Sequence
     - Tiles accepted before r
     - d
     - Clamps, gates off, reset, ``pwr_ack``
     - Power-up
   * - normal (40 random tiles waiting)
     - random traffic
     - r+11
     - r+12, r+13, r+14, r+15
     - as below in every sequence
   * - worst case 1, one slice
     - 12 in 20 cycles
     - r+14
     - r+15, r+16, r+17, r+18
     -
   * - worst case 2, one slice
     - 13 in 21 cycles
     - r+13
     - r+14, r+15, r+16, r+17
     -
   * - worst case 3, one slice
     - 13 in 22 cycles
     - r+15
     - r+16, r+17, r+18, r+19
     -
   * - worst case 4, one slice
     - 14 in 23 cycles
     - r+14
     - r+15, r+16, r+17, r+18
     -
   * - worst case 5, row-major
     - 40 in 20 cycles
     - r+13
     - r+14, r+15, r+16, r+17
     -
   * - worst case 6, row-major
     - 42 in 21 cycles
     - r+12
     - r+13, r+14, r+15, r+16
     -

In all seven sequences the power-up took the same cycles: slice clock gates
on at u+1, slice reset and clamps released at u+9 after 8 slice clock edges,
refill beats at the slice pins from u+12 to u+267 (256 into each slice),
``pwr_ack`` low at u+267 and the footprint ports ready at u+268.

What footprints and queries saw, counted over all seven sequences, each
query in the phase of the cycle in which it read the levels:

::

  power-down: phase on, 2904 cycles: fp0_ready high in 2619, fp1_ready in 2627, 2940 tiles accepted, qry_ready low in 0
  power-down: phase on, answers at res_level 0/1/2: tile 1342/0/0, block 0/341/0, bin 0/0/651
  power-down: phase drain, 92 cycles: fp0_ready high in 0, fp1_ready in 0, 0 tiles accepted, qry_ready low in 0
  power-down: phase drain, answers at res_level 0/1/2: tile 14/0/0, block 0/15/0, bin 0/0/33
  power-down: phase clamp to acknowledge, 21 cycles: fp0_ready high in 0, fp1_ready in 0, 0 tiles accepted, qry_ready low in 0
  power-down: phase clamp to acknowledge, answers at res_level 0/1/2: tile 6/0/0, block 0/1/0, bin 0/0/8
  power-down: phase off, 483 cycles: fp0_ready high in 0, fp1_ready in 0, 0 tiles accepted, qry_ready low in 0
  power-down: phase off, answers at res_level 0/1/2: tile 89/0/0, block 0/91/0, bin 0/0/176
  power-down: phase wake, 63 cycles: fp0_ready high in 0, fp1_ready in 0, 0 tiles accepted, qry_ready low in 0
  power-down: phase wake, answers at res_level 0/1/2: tile 12/0/0, block 0/8/0, bin 0/0/28
  power-down: phase refill, 1806 cycles: fp0_ready high in 0, fp1_ready in 0, 0 tiles accepted, qry_ready low in 0
  power-down: phase refill, answers at res_level 0/1/2: tile 142/154/0, block 0/302/0, bin 0/0/635

The footprint ports were not ready from r+1 to u+267 in every sequence, and
``qry_ready`` never fell. Tile queries were answered from level 1 in every
phase, with the slices off too, and from level 2 only during the refill,
where about half of them (154 of 296) met the refill's read of level 1.

Drain longer than specified
---------------------------

In worst case 3 the drain ends at r+15 and ``pwr_ack`` rises at r+19. The
interface specification gives at most 14 drain cycles, so ``pwr_ack`` by
r+18. The steps after the drain keep their specified distances from d. The
stream keeps three of slice 0's four credits in use at r, and its last
update leaves the slice at r+13, since the slice takes one tile every two
cycles. The RTL testbench (run ``power``) raises ``pwr_req`` only under
row-major streams and its drain limit of 14 cycles was never reached there.
The scratch simulation of the RTL gave no drain longer than 15 cycles over
some 650 requests under one-slice, two-slice, same-tile and random streams.
The design was not changed, and neither was the specification. One of them
must change before the 14 cycles can be checked as a limit.

Not covered
-----------

Delays are not simulated. The slice input nets and clock pin are driven by
the top during the power-down and were not forced. The worst case rests on
the streams above and is not a proof of the bound. The clamps were read at
the 184 clamp gates that the final netlist of signoff_release_2 keeps under
their RTL names; the other eight slice outputs are isolated by rebuilt gates
(see the Power intent document), which the testbench does not read.

A run on a later rebuild of the top in the build folder, with all 192
clamp gates, gave the same cycle of every step and the same counts.
