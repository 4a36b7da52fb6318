Power intent
============

Sebastopol-HZ has two power domains. The four slices ``u_slice0`` to
``u_slice3`` form the domain SLICES on the switched supply VDD_SW, which the
chip's power manager removes during passes that write no depth. Everything
else in ``hiz_top`` forms the domain TOP on VDD, which stays on and keeps
answering queries. VSS is shared. The UPF of the block is
``upf/hiz_top.upf``, written in IEEE 1801 (UPF 2.1).

Domains and supplies
--------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Contents
     - Power
     - Ground
     - States
   * - TOP
     - the top scope: ports, crossbar and links, level 1 and level 2,
       queries, power control, clock gates, clamps
     - VDD
     - VSS
     - on
   * - SLICES
     - ``u_slice0``, ``u_slice1``, ``u_slice2``, ``u_slice3``
     - VDD_SW
     - VSS
     - on, off

Both rails are on at 0.63 V, 0.70 V or 0.77 V, the voltages of the kit's
slow, typical and fast corners. The power state table has two states:

.. list-table::
   :header-rows: 1

   * - State
     - VDD
     - VDD_SW
     - VSS
   * - ``slices_on``
     - on
     - on
     - ground
   * - ``slices_off``
     - on
     - off
     - ground

The switch for VDD_SW belongs to the chip. The kit has no power switch cell,
so the UPF has no ``create_power_switch`` and VDD_SW enters the block as a
supply port like VDD. You may remove VDD_SW only while ``pwr_ack`` is high,
as the interface specification describes under Power handshake.

Clamps
------

Every output bit of every slice passes a clamp in the top before anything
else in the top reads it. A clamp is a kit AND gate (``AND2x2_ASAP7_75t_R``
in the RTL), instantiated by the RTL in the generate loop ``g_clamp`` through
the wrapper ``hiz_clamp``. Its other input is ``clamp_transparent``, so it
holds its output low while that signal is low.

.. list-table::
   :header-rows: 1

   * - Slice output
     - Bits
     - Clamp bits in ``g_clamp[s]``
   * - ``upd_credit``
     - 1
     - 0
   * - ``upd_valid``
     - 1
     - 1
   * - ``upd_addr``
     - 8
     - 9 to 2
   * - ``upd_bound``
     - 32
     - 41 to 10
   * - ``scan_out``
     - 6
     - 47 to 42

That makes 48 clamps a slice and 192 in all. ``clamp_transparent`` is
``(reset_n && !clamp_closed) || scan_en``. The register ``clamp_closed`` in
the power control ``u_power`` rises in the cycle after the drain ends and
falls when the slice reset is released, and it resets high. The clamps are
therefore closed during reset and while the slices are off. In scan shift
they are transparent.

What the UPF describes
----------------------

The UPF names the supply ports, the supply nets, one supply set for each
domain, the two domains, the port states and the state table, and one
isolation strategy, ``slice_clamps``. The strategy applies to the outputs of
SLICES, clamps to 0 and is powered from the always-on supply set. It names
``clamp_transparent`` as its isolation signal with sense low and places its
cells in the parent, the top. Because the RTL already holds the clamps,
``use_interface_cell`` lists the kit's AND gates that may stand for them.
These are all drive strengths and threshold flavours of ``AND2``, since
repair resizes gates.

What the layout does
--------------------

The slices carry their own grid of VDD_SW and VSS with supply pins VDD_SW
and VSS on M6. The top's grid carries VDD and VSS to its own rows and joins
the slice grids from M7 to M9. The router connects supply pins by rules, and
the final DEF of the top keeps only these rules: every VDD pin is on VDD,
every VDD_SW pin on VDD_SW and every VSS pin on VSS. Every standard cell of
the top, clamps included, has a VDD pin and so sits on VDD. The slices have
no VDD pin, so their VDD_SW pins are the only connections to VDD_SW.

Checking the UPF against the layout
-----------------------------------

``make check-upf`` reads the UPF, the top's final netlist and DEF, and the
slice's final DEF (for its pins and outline). It fails with a ``FAULT:`` line
unless all of the following hold:

- every supply port of the UPF is a power or ground pin of the DEF on its
  net, and every supply net of the UPF is a special net of the DEF;
- every domain element of the UPF is an instance of the netlist;
- every output bit of every slice, as connected in the netlist, reaches the
  top only through a clamp of the RTL for that slice, of a cell that the
  strategy lists, whose other input is the isolation control. Buffers
  between the slice pin and the clamp are followed;
- every clamp, every flop of the power control (``u_power``) and every slice
  clock gate (``g_gate``) has its VDD pin on VDD and its VSS pin on VSS, and
  is placed outside every slice's outline;
- the supply pins of every slice join VDD_SW and VSS.

Synthesis does not keep the net name ``clamp_transparent``, so the check
takes as the isolation control the one net that the clamps copy through
buffers and inverters, and it requires that net to be driven from a
power-control flop within four gates. A pin named in a special net of the
DEF counts ahead of a wildcard of another net. A UPF command or option that
the check does not read, and any file or section that it cannot read, is a
fault.

``make test-check-upf`` writes damaged copies to the build folder's
``upf-test`` folder and expects the check to fail on each of them with the
matching fault, and to pass the real inputs. The copies are a UPF that names
a missing supply net, a UPF that names a slice that does not exist, a
netlist in which one slice output bypasses its clamp, a DEF in which a
clamp's VDD pin is on VDD_SW, and a DEF in which a slice's VDD_SW pin joins
VDD.

Results
-------

``make check-upf`` and ``make test-check-upf`` passed on the final
databases that the flow built from commit fa0c262. The check fails on each
of its six damaged copies.

.. list-table::
   :header-rows: 1

   * - Class
     - Found
     - Passing
   * - Supply ports
     - 3
     - 3
   * - Supply nets
     - 3
     - 3
   * - Domain elements
     - 4
     - 4
   * - Slice output bits
     - 192
     - 192, none through a buffer
   * - Clamps of the RTL in the netlist
     - 192 of 192
     - 192 on VDD and outside the slices
   * - Power-control flops
     - 26
     - 26
   * - Slice clock gates
     - 4
     - 4
   * - Slice supply pins
     - 8
     - 8

Two faults of earlier layouts are mended in the flow and held by the check.
Setup repair in the clock-tree stage had merged eight clamps into wider
gates (AND3, AO32), which still took the control but were no clamp cells,
so the clamps are now kept from repair. Synthesis had also put buffers
between 175 slice outputs and their clamps. Such a buffer is on VDD and its
input floats while VDD_SW is off, so it can draw crossover current. The
placement now removes them, puts each clamp beside its slice pin and keeps
the net into it from repair, and the check fails on any buffer ahead of a
clamp.

Sign-off of the power intent
----------------------------

No tool on this machine reads the UPF for sign-off. No step of the flow
reads it, and ``make check-upf`` compares its names and the clamp structure
with the layout without interpreting its states. What the UPF intends is
checked by the four-state power-down simulation of the final netlists,
``make power-down-top`` (in ``mk/netlist_sims.mk``). While VDD_SW is off, it
forces every slice output unknown and makes every slice flop and bank word
unknown, and it fails if any top output or always-on flop goes unknown or if
the refilled leaf differs from the reference model. In run ``signoff_release_3`` (commit 0e70bd7) it passed:
nothing always-on went unknown and the refilled leaf matched the model.

Neither check covers the slices' inputs and clock pin while VDD_SW is off,
the logic function of ``clamp_transparent``, or the electrical behaviour of
a floating net.
