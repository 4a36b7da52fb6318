Flat timing with the constraints read after the parasitics
===========================================================

Flat timing reads both final netlists, each slice's SPEF by its path and the
top's SPEF, then the top's constraints of one mode. Each port budget in those
constraints stands against the mean clock arrival of the registers at one
corner (``at_mean_arrival``). Run ``signoff_release_2`` found a hold miss of
3.1 ps at the fast corner on ``scan_in[7]`` to
``g_link[3].u_link.link_quads[50]/SI``, which the top's sign-off meets by
10.6 ps.

The script read the constraints before the parasitics, so the mean arrival
was taken on ideal wires (228.1 ps). Sign-off reads the constraints on the
wired layout. The script now reads them after the parasitics, and the same
path starts from 235.2 ps::

  235.2  235.2   clock network delay (propagated)
    0.0  235.2 v input external delay
   11.1  246.3 v scan_in[7] (in)
   32.7  278.9 v rebuffer6493/Y (BUFx4_ASAP7_75t_R)
    8.5  287.4 v g_link[3].u_link.link_quads[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
  269.9  269.9   clock network delay (propagated), capture
           4.0   slack (MET)

``make flat-timing test-flat-timing`` ran on commit fc93675 with the layouts
of the working tree, whose slice DEF is the same file as in
``signoff_release_2``. Every mode ran at the slow, typical and fast corners,
nine sessions in 35 s. The fault case (the last slice without parasitics, one
slice derated late by 30%) still fails with 20,080 nets without parasitics
and a setup miss of 190.3 ps.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup slack before (ps)
     - Setup slack after (ps)
     - Hold slack before (ps)
     - Hold slack after (ps)
   * - slow, ``func_on`` and ``func_off``
     - +24.2
     - +24.2
     - not recorded
     - +17.7
   * - slow, ``scan_shift``
     - not recorded
     - +907.5
     - not recorded
     - +14.6
   * - typical, functional modes
     - not recorded
     - +150.8
     - not recorded
     - +9.7
   * - typical, ``scan_shift``
     - not recorded
     - +923.0
     - not recorded
     - +9.2
   * - fast, ``func_on`` and ``func_off``
     - not recorded
     - +215.8
     - -3.1
     - +4.0
   * - fast, ``scan_shift``
     - not recorded
     - +927.4
     - -3.4
     - +3.1

The worst hold path is the same port path in every mode. Its flat slack
(+3.1 ps in ``scan_shift``) stays 7 ps under the top's sign-off figure. The
cause of that difference was not traced. No layout change was made for it.
