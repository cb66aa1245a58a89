E3: two rounds of post-route repair ahead of the final stage
============================================================

E3 ran ``make eco`` at commit b0aa5c6 on eight threads, from the routed
database of R1 and F1 (``5_2_route.odb``), and then ``make final`` on its
result. The stage now has two rounds: ``5_3`` repairs the routed database,
``5_4`` repairs the result of ``5_3``, and each round extracts its own input
first, so the second round sees the wires that the first round's changes
were given. Against E2 the stage gained:

* the typical corner beside the slow and fast ones (F1's typical-corner hold
  miss was seen at neither end);
* a tie cell for each group of at most eight loads of a net that a logic
  cell holds constant, found by the timer's constant propagation with the
  test-mode case analysis lifted; the logic cell that drove it and any tie
  cell left without a load are removed;
* a buffer beside each SRAM output that is still over its capacitance limit
  after ``repair_design``.

The machine was shared with other runs, so the times are long: round 1 took
83 minutes (13:24 to 14:47) and round 2 72 minutes, most of it in the two
routing passes of each round (one before and one after the antenna repair).

Round 1 (``5_3``)
-----------------

Two constant nets of the AXI read slice were split: ``_001987_`` (0, 132
loads, driven by a ``nor2b`` with a tie-high input) and ``_001988_`` (1, 133
loads, its inverse), into 34 tie cells; the ``nor2b``, the ``inv_16`` and
one tie-high cell were removed. ``repair_design`` found 96 slew, 26 fanout
and 58 capacitance misses and inserted 76 buffers on 180 nets; 23 SRAM
outputs got a ``buf_4``; ``repair_timing`` resized 117 cells and swapped
pins on 43 (its estimate -0.207 ns), and the hold repair inserted 200
buffers. 442 cells were new or changed. The router reached zero violations,
the antenna repair worked on 23 nets, and after the second routing pass one
net was left over the ratio.

Round 2 (``5_4``)
-----------------

No constant net was left to split and no SRAM output over its limit.
``repair_design`` found 79 slew, 3 fanout and 28 capacitance misses and
inserted 8 buffers on 108 nets; ``repair_timing`` worked on 112 setup
endpoints, resized 13 cells and swapped pins on 36 (its estimate -0.305
ns), and the hold repair added 5 buffers. 26 cells were new or changed and
43 wires were removed. The router reached zero violations, the antenna
repair fixed the last net, and the final stage's check found no antenna
violation.

Figures
-------

The stage's own extraction at the start and after each round (setup at the
slow corner in ``func``, hold the worst of the three corners):

.. list-table::
   :header-rows: 1

   * -
     - routed (``5_2``)
     - after round 1 (``5_3``)
     - after round 2 (``5_4``)
   * - setup WNS (ns)
     - -2.857
     - -1.178
     - -0.732
   * - setup TNS (ns)
     - -456.79
     - -24.36
     - -6.20
   * - hold (ns)
     - -0.143
     - 0.039
     - 0.049
   * - antenna nets over the ratio
     - 8
     - 1
     - 0
   * - pins over the slew limit (any corner)
     - 348
     - 187
     - 198
   * - pins over the capacitance limit
     - 36
     - 12
     - 11

Weaknesses seen
---------------

* Both rounds print ``[WARNING EST-0027] no estimated parasitics. Using wire
  load models.`` before ``repair_design`` and ``repair_timing``: the nets
  that the repair creates or changes carry no wire estimate, so the repair
  judges them without their wires. This is why the repair's own estimates
  (-0.207 and -0.305 ns) are far from the routed results (-1.178 and -0.732
  ns), and a cause of the remaining miss.
* 173 of the 198 slew misses after round 2 are SRAM inputs (limit 0.6 ns at
  the slow corner): address, BIST address and BIST enable pins of the
  engine's banks and of ``u_tensor.u_sums0`` and ``u_sums2``, the worst
  ``u_engine.u_bank1_low.u_macro/B_ADDR[1]`` at 1.23 ns, driven by a
  ``buf_2`` about 370 um from the pin. ``repair_design`` left them in both
  rounds; the same pins were over the limit in F1.
* Two register clock pins carry more than 150 ps of clock slew at the
  typical corner (``u_cluster.record_data[62]``: 236 ps, in a read of the
  routed database with the typical corner's extraction): the pin is about
  490 um from the level-8 ``buf_16`` that drives it. The stage does not
  touch clock nets.
