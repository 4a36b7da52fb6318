DRC tool rows of release 1.2, tried again
=========================================

Both DRC rows of release 1.2 in ``tb/pending`` start with ``tool:``. They
were run again on the layouts of run signoff_release_9 (commit f71a26a),
with the same sign-off, 1.6d, and its default windows::

  signoff run signoff/hiz_slice-1.2.toml -j 4 --only drc --out OUT/hiz_slice
  signoff run signoff/hiz_top-1.2.toml -j 4 --only drc --out OUT/hiz_top

.. list-table::
   :header-rows: 1

   * - Level
     - Windows checked
     - M4.S.2 markers
     - Other rules
     - Time
   * - ``hiz_slice-1.2``
     - 36 of 152
     - 14, first at (61.50, 124.24), as in the release run
     - 3 of 4 items passed; 21,314 markers in 10 rules that stock blocks
       break too, not judged
     - 307 s
   * - ``hiz_top-1.2``
     - 317 of 1,584
     - 668, first at (92.21, 19.64), as in the release run
     - 3 of 4 items passed; 451,138 markers in 16 rules that stock blocks
       break too, not judged
     - 1,994 s

Each run ended SIGNOFF PARTIAL, open on ``drc`` alone, with the rule's
pending row printed beside it. The markers are those of the release run:
the 24 nm gaps between a kit macro's signal pins and its own M4 supply
rails, which the sign-off draws from the macros' LEF abstracts. Nothing in
the sign-off or in the layouts changed between the runs, so the rows stay
as they are.
