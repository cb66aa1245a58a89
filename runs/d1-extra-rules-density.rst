D1: the kit's extra DRC rules and density rules on F9's GDS
===========================================================

The sign-off's ``drc`` check runs the kit's main deck. For a design of over
10,000 cells it leaves out the kit's extra rules, and it checks density
only when asked (``[decks] density = true``). D1 ran the same ``drc`` check
with both turned on, on run F9's final GDS (``build/ofe/6_final.gds`` of
F9, commit 9acff68), in F9's worktree:

- configuration: ``signoff/ofe.toml`` with ``extra_rules = true`` and
  ``density = true`` in ``[decks]``, the copy that ``make drc-full`` now
  writes (this run used the same two lines in a scratch copy);
- command: ``signoff run ... --only drc -j 6`` with its own ``--out``
  folder; signoff 1.6d; 4,879 s, on 2026-12-22 from 22:49.

Result: SIGNOFF FAIL on ``drc``, 3 of 15 items passed. The layout was held
to the database (0 shapes missing, 0 cells differing), and 862 KLayout rules
ran. Every one of the 149 markers is a density rule; the main and extra
decks' reports hold no marker.

Global densities that the density deck printed, over the die's outline of
3,313.44 x 2,256.66 um, the SRAMs' layout included:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - the kit's bounds
     - rule broken
   * - Activ
     - 33.52%
     - 35% to 55%
     - AFil.g
   * - GatPoly
     - 20.83%
     - 15% at least
     -
   * - Metal1
     - 26.91%
     - 35% to 60%
     - M1.j; M1Fil.h in 8 windows of 800 x 800 um
   * - Metal2
     - 17.80%
     - 35% to 60%
     - M2.j; M2Fil.h in 35 windows
   * - Metal3
     - 22.12%
     - 35% to 60%
     - M3.j; M3Fil.h in 25 windows
   * - Metal4
     - 14.53%
     - 35% to 60%
     - M4.j; M4Fil.h in 34 windows
   * - Metal5
     - 9.57%
     - 35% to 60%
     - M5.j; M5Fil.h in 40 windows
   * - TopMetal1
     - 39.61%
     - 25% to 70%
     -
   * - TopMetal2
     - 0.00%
     - 25% to 70%
     - TM2.c (the block draws nothing on TopMetal2)

What it decided: the kit's extra rules are clean on the signed-off layout,
and the block is not filled. Its Activ and metal densities are under the
kit's minimums, so the chip's fill must cover the block's area, or a fill
stage must be added to the block. Fill is not in the database, so the block's
extraction and timing have no fill coupling; its effect was not measured,
and setup has 5.8 ps of margin at sign-off (F9). Both are listed as open in the README and the
integration notes.
