J2: release 2.0, a new layout from the changed RTL
==================================================

Release 2.0 is built from the RTL itself rather than as an ECO: the
descriptor stall and the bank's load enable change several units, and the
flow from synthesis puts them through the same scan stitching, clock tree
and repair as the rest. The RTL is release 1.1's (``eco/bank_reset.patch``
applied to ``rtl/``) with the framer's descriptor term and ``bank_load``
(commit b141811); the floorplan stage draws release 1.2's 23 um TopMetal1
straps (``flow/straps.py``); mode ``shift`` leaves out
``constraints/crossings.sdc``.

The stages ran under make from an empty build folder on a new machine,
``make views`` started at 18:01 with the stage inputs that commits b141811
to 5ebbfde hold (the RTL without the comment changed in ce9b46e), up to the
repair pass 5_7. Synthesis of the RTL at 67f2405 gives the same
``1_synth.v``, byte for byte. From there the last violations were closed by
two ECO stages on the routed database, added at commit 67f2405 and run with
``make -o build/ofe/5_7_eco.odb`` and then ``-o build/ofe/5_8_eco.odb``, so
that make did not restamp the stages before them:

- 5_8, the repair pass of ``flow/eco_fix.tcl`` once more, from 5_7's
  extraction after its reroute, which read setup -0.031 ns (``ex[1]`` to
  ``u_solver.carry_y[33]``) and hold -0.011 ns (``bank_read_address[8]``
  to an SRAM's ``B_ADDR[0]`` at the fast corner), the figures of the first
  sign-off of 5_7's layout. The sign-off also read
  ``u_pyramid.u_line0_high.u_macro/B_DOUT[22]`` at 64.79 fF against 64,
  where the stage's extraction put it under the limit, so the stage takes
  that pin as a listed driver (``LOAD_PINS``) and gives it a buffer.
- 5_9 (``flow/eco_unbuffer.tcl``): 5_8's reroute still read -0.030 ns at
  ``carry_y[33]``, whose path ran through a chain of six ``sg13g2_buf_1``
  cells, each with one load of 3 to 4 fF, left by the repair rounds. The
  six are removed and their two nets joined; after the reroute the stage
  read +0.011 ns.

The shift-mode constraints gained one exception after the first sign-off
(commit 67f2405, ``constraints/shift.sdc``): the functional paths between
``clk`` and ``pclk`` that end at flop D pins are false paths in shift,
since ``scan_en`` at 1 selects every flop's scan input. The first sign-off
had read 442 hold misses there, to -1.58 ns at ``bank_outlier_threshold[7]``
into ``cfg_outlier_threshold[7]``. The flow reads only ``func`` for its
repairs, so the exception changes no stage's result, but make's stamps
cover every constraint file and will redo the stages from placement.

.. list-table:: Stage figures (the flow's own: estimates up to global route, then the extraction read by each pass)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - other
   * - placement
     - -0.231
     -
     - solver paths
   * - clock tree
     - -0.295
     - 0.039
     -
   * - global route
     - -2.689
     - -0.135
     - overflow 0; worst at the descriptor clock gates of ``u_engine.u_fetch``
   * - detailed route
     -
     -
     - 0 router violations
   * - 5_3
     - -2.825 read, -0.663 repaired
     - 0.050
     - 319 hold buffers; ``makeBufferedNet`` failed on two fill nets
   * - 5_4
     - -1.038 read, -0.003 repaired
     - 0.050
     -
   * - 5_5
     - +0.029 repaired
     - 0.050
     - 16 drivers strengthened; 172 port registers over 0.45 ns, 10 moved, 33 leaves moved
   * - 5_6
     - -0.014 read, +0.026 repaired
     - 0.050
     - 88 hold buffers
   * - 5_7
     - -0.039 read, +0.063 repaired; -0.031 after its reroute
     - 0.050; -0.011 after its reroute
     - 19 hold buffers
   * - 5_8
     - -0.031 read, +0.059 repaired; -0.030 after its reroute
     - 0.050
     - 1 SRAM output buffered, 109 hold buffers, 4 port registers and 37 leaves moved
   * - 5_9
     - +0.011 after its reroute
     -
     - 6 buffers removed; 8,652,557 um of wire, 1,109,204 vias, 0 router and antenna violations

The route stage's own after-report read hold -0.234 ns after 5_8 and 5_9;
that report reads the constraints before the extraction and misreads port
paths (run F9), and the sign-off below is the figure.

Sign-off
--------

``signoff run signoff/ofe.toml -j 12 --record`` on the final database of
5_9 (``6_final.odb`` aa9df589..., ``6_final.gds`` 8471e99e...), at commit
67f2405 with the shift exception, gave ``SIGNOFF FAIL``, 26 passed::

    FAIL  slack        42 of 51 items passed
            fail hold/func/fast_1p32V_m40C: -0.27808 ns (at least 0), axi_rd_rdata[82] to u_axi_read.u_data_slice.spare_data[82]$_DFFE_PN0P_/D; 258 of 35003 endpoints miss
    FAIL  constrained  25 of 26 items passed
            fail crossings/shift: clk to pclk: no bound on the paths to u_registers.bist_done_value[0]$_DFFE_PN0P_/D, ...
    FAIL  clocks       18 of 24 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 1.0047 ns (at most 0.5), u_results.u_slice.spare_valid$_DFF_PN0_/CLK at 3.686, mean 2.681; 177 of 595 port registers over

Setup read +0.0106 ns in ``func`` and ``capture``, the shift latches
+16.283 ns, clock slew 101.2 ps, IR 0.997% at 160.1 mW, and electrical,
routing, antenna, DRC, LVS, equivalence, ``rtl``, bench (16 runs), gate
simulation, mutants (26 of 30, 19 of 20 in control) and coverage (96.9% of
lines, 94.3% of branches) passed. Its figures are J2's rows in
``runs/signoff.csv``. The hold and skew failures stand in ``signoff/pending``.

The port skew and the hold at the input ports grew in the last passes: 5_7
left 7 port registers over 0.45 ns by its own reading, while 5_8 read 193
from 5_7's extraction after the reroute and moved 37 leaf buffers up their
chains. The route stage's after-report read hold -0.234 ns after 5_8 and
5_9, which was taken for its known misreading of port paths and was in fact
the sign-off's figure. The constrained check wants a bound on every path
between the clocks, so the shift exception became the other modes' maximum
delay (8.51 ns, without clock latency) with only hold set false. ``signoff
run --early`` on J2's placed database then passed ``constrained`` (26 of 26),
``exceptions`` and ``sdc``; the full sign-off has not run with it.

Own checks on the final database: the scan shift simulation (8 chains, five
phases, both outside phases seen one cycle off at the lockup latches, 0
failures), ``make shift-window`` (pclk may lead clk by 16.283 ns and lag it
by 19.691 ns), the four-state simulation and the final floorplan check
passed. The IR maps, the per-unit power and the views read-back were not
run, nor ``--release``.
