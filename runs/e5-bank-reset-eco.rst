E5: the committed bank without reset, as an ECO on release 1.0
================================================================

E5 is the development of release 1.1's ECO (specification, Release 1.1) on
run F10's final database, which equals release 1.0's. The stages ran one
by one at 8 threads in a build folder whose ``build/ofe`` is F10's, with
the scripts of commit b1c79cc (trial 2 also with the inverter pairs of
49eb4a2's ``flow/eco_bank_reset.tcl``), and each trial was judged by
``signoff run signoff/ofe_eco.toml -j 12`` into its own folder.

Bench
-----

The bench run ``commit_reset`` steps ``presetn`` in 1 ns steps from the
``COMMIT`` write over a commit of configuration B on top of A, with a frame
started after each step. On the 1.0 RTL with release 1.1's bench it fails
at the 17 steps between C1 and C3, where the core captured the cleared
bank and wrote the next frame at slot base 0::

    d 44 ns: reset 0.66 ns before C1, COMMIT 00000002, frame written for A
    d 45 ns: reset 0.33 ns after C1, before C3, COMMIT 00000002, frame written for the reset bank -- expected COMMIT 00000002 and B
    d 61 ns: reset 16.45 ns after C1, before C3, COMMIT 00000002, frame written for the reset bank -- expected COMMIT 00000002 and B
    d 62 ns: reset 0.38 ns after C3, COMMIT 00000002, frame written for B
    steps 221: 17 between C1 and C3, 45 gave A, 159 gave B, 17 other
    BENCH FAIL sweep: 17 of 221 steps differ from the table (cycle 281253, 2393467.3 ns)

``commit_reset_frames`` fails on the 1.0 RTL as well (``axi: write burst at
00000000, 40 beats, lies outside every slot``). On the changed RTL both
pass: 221 steps, 17 between C1 and C3, 45 gave A and 176 gave B, one change
of outcome, at C1. ``commit_reset`` takes 3.5 s and ``commit_reset_frames``
1.9 s on their own. A copy of the bench that expected the change at C3
instead of C1 failed at the same 17 steps.

Trial 1
-------

The first script tied the 438 reset pins high and removed the 25 reset
buffers that drove bank flops alone. The sign-off failed ``equiv`` and
``rtl`` at 19 registers, the nine bank bits whose 1.0 reset value is 1 and
the core copies that they feed::

    FAIL  equiv        5 of 6 items passed, 960 s
            fail registers: 19 of 16679 registers' next states differ from the synthesised netlist: u_registers.bank_eigen_threshold[12], u_registers.bank_epsilon[2], ...

Release 1.0 maps those nine onto flops that reset to 0 and hold the bit
inverted (``$_DFFE_PN1P_``), with the inversion folded into the logic at D
and Q. With a reset the comparison pairs them by their reset value;
without one it pairs each flop with its register as it stands. The script
now adds an inverter at D and one at Q of each, so that the flop holds its
bit true, and the scan chain keeps reading Q directly. The trial also
failed ``frozen`` on the 25 removed buffers, which the configuration now
lists with their reason, and ``record``, which needs a first ``--record``.

Trial 2
-------

``flow/eco_bank_reset.tcl`` on the 1.0 database::

    bank flops: 438, reset nets left: 109
    reset buffers removed: 25
    tie groups: 76
    tie cells added: 76
    inverters added: 18, fillers replaced: 89
    nets touched: 201, wires destroyed: 107

Tie cells lie 0.4 to 12.0 um from the centre of their flops (median
3.7 um). The route (``flow/eco_route.tcl``) went from 410 to 0 violations
in four passes, with no antenna violation; the final stage placed 89
fillers in the sites that the new cells left. The region check
(``flow/eco_bank_check.tcl``) on the route's extraction::

    region slow max worst slack +6.612 ns against +0.000 ns: met
    region typ  max worst slack +7.388 ns against +0.000 ns: met
    region typ  min worst slack +0.291 ns against +0.000 ns: met
    region fast min worst slack +0.168 ns against +0.000 ns: met

Run with a margin of 0.2 ns (``CHECK_MARGIN=0.2``) the same check fails at
the fast corner (``1 of 4 corner checks of the touched region miss``). No
repair was needed, so none was made.

The sign-off gave 30 passed and failed ``record`` alone, since no row of
``ofe_eco`` was recorded yet. ``frozen`` passed 5 of 5, ``equiv`` and
``rtl`` passed, and ``goals`` 7 of 7. The same configuration run again on
the same database with ``--record`` gave ``SIGNOFF PASS`` (30 passed) and
wrote the ``ofe_eco`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (F10)
     - ECO (E5 trial 2)
   * - cells added, removed, resized, moved
     - 
     - 94, 25, 0, 0
   * - nets rerouted
     - 
     - 267 (goal 300)
   * - setup slack, slow corner
     - +0.005821 ns
     - +0.005954 ns
   * - hold slack, fast corner (``shift``)
     - +0.050044 ns
     - +0.050037 ns
   * - port skew
     - 0.445727 ns
     - 0.445745 ns
   * - electrical
     - 28 of 28
     - 28 of 28
   * - static IR drop, sign-off ``ir``
     - 1.023%
     - 1.023%
   * - IR map at 1.25 times the virus power
     - 15.35 mV VDD, 14.47 mV VSS
     - 15.35 mV VDD, 14.47 mV VSS
   * - virus power
     - 161.996 mW
     - 161.995 mW
   * - synthesized cells (the changed RTL alone)
     - 127,503
     - 127,372

Hold is 7 fs lower and port skew 18 fs higher. The worst hold path is the
same in both (``u_cluster.box_count[5]`` to
``u_cluster.incoming_flow_y_sum[7]``, in the ``clk`` domain), outside the
touched region, and the clock arrivals of both domains moved by less than
0.02 ps. The cause was not traced further than that: the router moved 66
nets beside the 201 that changed, and their coupling reaches the clock
nets. The scan shift check failed on the ECO netlist at first, since it
expected every flop to shift out a reset state; it now takes a flop whose
reset pin a tie cell holds high as having none (438 such flops in chain 3).

The project's own checks on trial 2's database all passed (run one by one,
with trial 2's sign-off folder): scan shift through the eight chains of
2,085 and 2,084 flops with 0 failures, 438 flops of chain 3 without a
reset state; the four-state simulation of the final netlist, 566 ``clk``
edges with no unknown control output; the IR map, 15.35 mV VDD and
14.47 mV VSS at 1.25 times the virus power; per-unit power, the virus above
the workload in every unit (standard cells 142.495 mW against 129.223 mW);
the final floorplan check, 0 unwired nets; and the views read back as a
macro. The LEF abstract and pin table of the ECO's views are byte for byte
release 1.0's.

What was not checked
--------------------

The case that the review left open (R22, a ``COMMIT`` during the send after
``rst_n`` followed by ``presetn`` just before a ``pclk`` edge) was not run:
no zero-delay simulation can show it. The order of the reset at the three
flops that decide it was not timed on the ECO's netlist.
