DRC of both levels over three window draws
===========================================

The sign-off's DRC runs the kit's deck on a sample of 10 um windows: 36 of
the slice's 171 and 352 of the top's 1,760. ``signoff run --only drc``
ran on each level with the default draw and with ``--seed 1`` and
``--seed 2``, each with its own ``--out``. The slice's layout is the one of
run ``signoff_release_2`` (same DEF). The top's is the layout of commit
fa0c262, which the release run rebuilds unchanged.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - M4.S.2 markers
     - Other rules with markers
   * - slice, default (``signoff_release_2`` and a rerun)
     - 0
     - none
   * - slice, ``--seed 1``
     - 30
     - none
   * - slice, ``--seed 2``
     - 0
     - none
   * - top, ``--seed 1``
     - 678
     - none
   * - top, ``--seed 2``
     - 592
     - none

The top's default draw is in the record of the release run.

One marker of the top, from ``drc/violations.txt``::

  M4.S.2 114.288 29.568 114.288 29.592
  M4.S.2 114.312 29.568 114.312 29.592

Level-1 macro ``u_level1.g_macro[1]`` stands at (114.264, 7.296) unturned,
so the two edges lie at macro x 0.024 and 0.048, macro y 22.272 to 22.296.
Its abstract has pin ``wmask_in[3]`` at ``RECT 0.000 22.272 0.024 22.296``
on M4 and a VSS rail at ``RECT 0.048 22.272 8.312 22.368`` on M4, so the gap
between them is 24 nm against the rule's 40 nm. In the slice, seed 1 flags
(17.752 to 17.776, 58.752 to 58.776), between pin ``rd_out[12]``
(``RECT 0.000 3.504 0.024 3.528``) and a VDD rail
(``RECT 0.048 3.456 16.672 3.552``) of bank ``g_bank[1]``, which stands
flipped at (1.080, 55.248). Both macros put their first signal pins at x 0
to 0.024 and their rails from x 0.048. The marker lies between two shapes of
one macro and inside neither, so it is not a marker inside a macro's pin,
which the sign-off sets aside.

Of a bank's 139 pins on its pin edge, 35 face the end of a rail in this way,
280 places in a slice. They lie along two columns 10 um wide, so a draw
of 36 windows meets one or misses them all. The default draw and seed 2
missed them, and seed 1 met them in three windows. The slice's pass
therefore depends on the draw, and the slice has the same ``tool:`` row as
the top.

Every M4.S.2 marker of both top draws (678 and 592) lies within 60 nm of the
pin edge of a level-1 macro or of a bank inside a slice. No other rule has a
marker in any draw. ``make check-macro-spacing`` runs the deck around every
macro with and without the design's shapes and finds no marker that the
design adds.
