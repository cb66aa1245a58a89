E1 and E2: post-route repair on the routed database
===================================================

The repair stage (``make eco``) starts from ``5_2_route.odb`` of R1 and F1.
It extracts the routed wires with the kit's OpenRCX rules (the slow corner at
1.12 times their capacitance and the fast one at 0.88, cut resistances from
the technology LEF), repairs slew and load, setup and hold at both corners,
puts a delay cell before any hold endpoint that ``repair_timing`` leaves,
legalizes only the new and changed cells, removes the wires of every net
whose pins changed, and routes again with antenna repair. E1 ran it twice,
on four and then on eight threads, in a form that extracted and repaired in
one session; that form was not committed, and the committed stage is the
split one described below.

Repair
------

The stage's own timing, before and after the repair (the changed nets carry
estimated parasitics, the others the extracted ones):

.. list-table::
   :header-rows: 1

   * -
     - before
     - after the repair
   * - setup WNS, slow corner (ns)
     - -2.857
     - -0.207 (8 endpoints)
   * - setup TNS (ns)
     - -456.79
     - -0.8
   * - hold, worst corner (ns)
     - -0.143
     - 0.050

``repair_design`` inserted 58 buffers on 146 nets (84 slew and 37
capacitance misses found), ``repair_timing -setup`` resized 117 cells and
swapped pins on 43, and ``repair_timing -hold`` inserted 200 hold buffers,
leaving no endpoint for the delay-cell step. The placer moved 366 changed
or new cells, and 531 of the 789 touched nets lost their wires.

Detailed routing stopped
------------------------

In the first attempt the router stopped at the start of its first
iteration::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(20.64, 412.57) end=(22.08, 403.2), layer Metal2 on net net50708
    Error: eco.tcl, 204 DRT-1010

The message came for 92 nets, among them port nets such as
``apb_prdata[3]``. The routed database before the
stage has no such wire. A second attempt removed every wire with a
diagonal segment that a decoder of the database's wires could find (1,403
nets) before routing, and the router stopped the same way on other nets
(``res_tdata[60]`` among them), so the decoder does not see what the
router reads.

The cause is the extraction in the same session. ``signoff help layout``
notes that ``extract_parasitics`` drops the router's patches, and the stage
extracted its parasitics and then wrote the database that the router read.
The stage is now split: ``flow/eco_extract.tcl`` extracts and writes the
parasitics without writing the database, ``flow/eco.tcl`` reads the routed
database afresh with those parasitics and repairs, and
``flow/eco_route.tcl`` routes. The decoder step is dropped.

E2: the split stage
-------------------

E2 ran the committed stage on eight threads from the same routed database.
The extraction took 4 minutes and gave the same timing as E1's (setup
-2.857 ns, TNS -456.79 ns, hold -0.143 ns), and the repair session, reading
those parasitics, made the same changes in 5 minutes (366 cells, 789 nets
touched, 531 wires removed). The router then ran without DRT-1010 and
reached zero violations after eleven iterations, 29 minutes in::

    [INFO DRT-0199]   Number of violations = 2954.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 5.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 23 net violations.

``repair_antennas`` then worked on 23 nets (27 pins) over the antenna ratio,
and the second routing pass left one net over the ratio. The stage's own
extraction of the result, at both corners:

.. list-table::
   :header-rows: 1

   * -
     - routed database (before)
     - repaired and routed (after)
   * - setup WNS, slow corner (ns)
     - -2.857
     - -1.242
   * - setup TNS (ns)
     - -456.79
     - -24.72
   * - hold, worst corner (ns)
     - -0.143
     - 0.045
   * - antenna nets over the ratio
     - 8
     - 1

The repair had estimated -0.207 ns; the rerouted nets came out longer than
their estimates, and the worst path now starts at
``u_engine.u_sequencer.u_issue_position.index[1]``. The constant 132-load net
of the AXI read slice still has 5.28 ns of slew.

Left open
---------

No repaired and routed database has been judged by the sign-off command,
so the final database and F1 are still those of the unrepaired route, and
``make final`` still takes ``5_2_route.odb``. A sign-off run of E2's result
comes next, and a second repair round for the remaining -1.242 ns; the stage
goes ahead of the final stage once a run has judged it.

Since E2, the stage has a second round and goes ahead of the final stage;
see ``e3-two-round-repair.rst`` and the sign-off run F2.
