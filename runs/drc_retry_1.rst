DRC tool rows tried again
=========================

``signoff run signoff/NAME.toml --only drc`` ran on each level with the
default window draw and its own ``--out``, with sign-off version 1.6d, on
the layouts of commit 40646f1 (built from the same flow as run
``signoff_release_3``; the top's GDS reads the same 640 markers). The aim
was to see whether the ``tool:`` rows for M4.S.2 still stand.

Excerpts of the two reports::

  hiz_slice:
  PASS  drc          3 of 3 items passed, 180 s
          note: the deck ran on 36 of the die's 171 windows; --seed draws others
          note: nothing fails under the pending row hiz_slice:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended

  hiz_top:
  OPEN  drc          3 of 4 items passed, 1018 s
          fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.31, 28.09) in hiz_top, (114.29, 28.09) in hiz_top, (114.31, 29.58) in hiz_top and 637 more; stock blocks have none [open: tool: ...]
          note: the deck ran on 352 of the die's 1760 windows; --seed draws others

The top still marks the 24 nm gaps between a level-1 macro's signal pins
and its own M4 rails, as in run ``drc_draws_1``, and the slice's default
draw still meets none of its banks' gaps (30 markers with ``--seed 1`` in
that run). Both rows stay in ``signoff/pending``. The slice's row stays as
well, since its pass depends on the draw. ``make check-macro-spacing``
stands in at both levels.
