F7: F6's last repair database renamed and signed off again
==========================================================

F7 takes F6's second repair round's database (``5_4_eco.odb``) in a
worktree at commit 36e9b9b and runs only the stages after it:
``make -o build/ofe/5_4_eco.odb THREADS=14 views`` (the final stage renamed
1,538 nets that had an instance's name, then filler cells, GDS and the
hand-off views, about ten minutes), then ``signoff run signoff/ofe.toml -j 12
--record`` (about 55 minutes). The layout is F6's: no cell was moved or
added. F7 is the first sign-off that read every net of the clock tree's far
repeaters (run C3) fully annotated.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed, ``slack`` failed, ``clocks`` and
``electrical`` were open on their rows in ``signoff/pending``.
``runs/signoff.csv`` holds its figures (written by ``--record``).

- Every check that F6 could not judge passed: ``gatesim``, ``equiv``,
  ``rtl``, ``structure``, ``crossings``, ``power`` (162.58 mW) and ``ir``
  (12.34 mV, 1.03% of the supply, against 1.6%), and ``parasitics`` now
  finds every loaded net annotated. ``lock``, ``design``, ``size``,
  ``placement``, ``bench``, ``grid``, ``coverage``, ``antenna``,
  ``macros``, ``mutants``, ``corners``, ``exceptions``, ``constrained``,
  ``sdc``, ``routing``, ``lvs``, ``drc`` and ``goals`` passed as in F6.
- ``slack`` failed on hold. Setup is F6's, +0.0119 ns at the slow corner in
  ``func`` and ``capture``. Hold is -0.254 ns at the slow corner (19
  endpoints), -0.258 ns typical (38) and -0.231 ns fast (59). The worst
  path runs from the input port ``axi_rd_rdata[101]`` into
  ``u_axi_read.u_data_slice.spare_data[101]``, whose clock arrives at
  3.856 ns through the far repeaters ``clknet_8_236_0_clk_regs_far_0_1`` to
  ``_3``, against 2.49 ns at the reference pin of the port budgets.
- ``clocks`` (open): port clock skew 1.054 ns against 0.5 ns at the slow
  corner, 121 of 595 port registers over, the worst
  ``u_results.u_slice.out_data[127]`` at 3.676 ns against a mean of
  2.622 ns; 0.721 ns at the typical and 0.519 ns at the fast corner. Clock
  slew passed (140 ps against 150 ps).
- ``electrical`` (open): the same six slew pins and eleven capacitance pins
  as F6.

Why F6 read better
------------------

F6's sign-off passed hold at +0.050 ns and read a port skew of 0.534 ns,
with 1,230 far-repeater nets carrying no or partial parasitics. With those
nets fully annotated, the registers behind the far repeaters get their
clock up to 1.23 ns after the mean (``spare_data[101]`` at 3.856 ns against
2.622 ns), and the input ports' registers among them lose their hold margin
to the port's minimum input delay. F6's figures for hold and port skew are
superseded by F7's. Setup read the same +0.0119 ns in both.

What is open after F7
---------------------

- The port registers behind the far repeaters: their clock arrival (port
  skew) and, from it, hold at the input ports. The repair stage written for
  it is recorded in ``e4-port-skew-repair.rst``.
- The fill unit's net ``u_engine.u_fill._68_`` and the capacitance pins
  (F6).
- The project's own checks were not run on F7, and F7 is not a run from an
  empty build folder.
