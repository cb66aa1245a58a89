E4: the last repair on the routed database (port skew, electrical, hold)
=======================================================================

E4 tries the last repair stage (``flow/eco_names.tcl``, ``flow/eco_fix.tcl``,
then the unchanged ``flow/eco_route.tcl``) on F7's database: F6's
``5_4_eco.odb`` with 1,538 nets renamed apart from the instances of their
names, extracted again at the slow, typical and fast corners by
``flow/eco_extract.tcl`` (``5_5_before_*.spef``). Both trials ran by hand in
F7's worktree (commit 36e9b9b with the stage's files added, not yet
committed), with the make recipe's commands and environment. The trials
decided the stage's form; the stage as committed has not yet run in full
under make, and its routed result has not been judged by the sign-off.

What the stage does
-------------------

1. Each signal net with a pin over a slew or capacitance limit (the timer's
   ``report_check_types -violators`` on the extraction) gets a stronger
   driver (``buf_1``/``buf_2`` to ``buf_4``, ``inv_1``/``inv_2`` to
   ``inv_4``, ``sdfrbpq_1`` to ``_2``, ``dfrbpq_1`` to ``_2``), or a
   ``buf_4`` beside its driver, in up to three passes.
2. The port registers (found through the logic from each port of the
   interface budgets) whose clock arrives over 0.45 ns from the mean are
   moved, in this order: the register's clock pin to the nearest branch
   within 150 um of the same clock root (the top of its chain of buffers, so
   that no register leaves its clock gate) whose registers arrive within
   0.25 ns of the mean and that has fewer than eight loads; else its leaf
   buffer's input to the input net of such a branch's buffer within 250 um;
   else its leaf buffer's input one to three buffers up its chain of far
   repeaters, to the first net whose predicted arrival is within 0.25 ns of
   the mean. Clock buffers left without loads are then removed up their
   chain.
3. Setup is repaired if the worst slack is under 0.02 ns, then hold with a
   margin of 0.05 ns and ``scan_en`` free; the unchanged cells are locked
   while the placer legalizes the rest; the changed nets lose their wires
   for the reroute.

Trial 1: branches without the root check (discarded)
----------------------------------------------------

The first two moves of step 2, without the check of the clock
root. Routed by ``flow/eco_route.tcl`` on twelve threads (45 minutes, 0
router violations, 0 antenna violations) and extracted again:

- setup -0.095 ns (TNS -0.22 ns) at the slow corner, hold -0.007 ns;
- one pin over the fanout limit, ``u_results.u_slice.out_data[43]/Q``
  with nine loads against eight, whose cause was not found;
- the clock ``clk`` at its register pins: earliest 2.346 ns, mean 2.750 ns,
  latest 3.919 ns.

The trial moved some registers onto gated clock nets (for example the
branches behind ``u_cluster.u_table.entry[..].entry_clk_far``), which
would take them out of their clock gate's control. That result is wrong by
construction and was discarded; the root check of step 2 comes from it.

Trial 2: with the root check and the moves up the chain (repair only)
---------------------------------------------------------------------

The stage's repair with the root check and the third move (tag ``5_5t``,
about 11 minutes on two threads), as the timer read it inside the stage,
the changed nets without their extracted parasitics:

- electrical: 16 drivers strengthened or buffered, no pin over a limit
  left in the stage's own reading;
- port skew of ``clk``: 163 port registers over 0.45 ns, 29 moved to a
  branch, 28 leaf buffers moved (15 of them up their chain), none left;
- setup -0.186 ns after the edits, +0.021 ns after ``repair_timing
  -setup``; hold -0.181 ns after the edits, +0.050 ns after 102 hold
  buffers;
- 121 cells changed; the legalizer's largest displacement was 166.7 um,
  which was not explained.

Trial 2 was not routed. After it, the stage was given the removal of clock
buffers left without loads (a leaf buffer moved up its chain leaves the
skipped repeaters driving nothing) and a list of the pins over the fanout
limit after the repair, with their nets' pin counts before the stage, for
trial 1's unexplained fanout pin. Neither addition has run yet.

Open
----

- The stage in full under make, routed and judged by the sign-off.
- The fanout pin of trial 1 and the 166.7 um displacement of trial 2.
- The port skew is repaired after the route, around its cause in the
  clock stage: the far repeaters (run C3) that reach registers placed away
  from their branch delay those registers' clocks.
