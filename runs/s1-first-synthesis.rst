S1: first synthesis and the lane count
======================================

Run S1 synthesized the RTL of commit de44eef with ``flow/synth.tcl`` (Yosys
0.69 with read_slang, the slow 1.08 V Liberty, ABC with the delay-oriented
script ``strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c``
at 8,510 ps). For comparison the same RTL was mapped with Yosys's default
ABC script at the same delay target (run S1a). Cells are counted from the
flattened netlist by the unit prefix of their names, macros excluded,
before scan replacement.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - S1 cells
     - S1a cells
     - S1 flops
   * - ``u_engine``
     - 18,000
     - 52,254
     - 34,048
     - 4,187
   * - ``u_tensor``
     - 3,500
     - 30,945
     - 24,439
     - 3,535
   * - ``u_cluster``
     - 2,500
     - 15,662
     - 9,037
     - 3,941
   * - ``u_pyramid``
     - 2,500
     - 11,561
     - 8,441
     - 1,716
   * - ``u_registers``
     - 2,500 with the interfaces
     - 6,029
     - 4,271
     - 1,612
   * - ``u_predictor``
     - 2,000
     - 3,570
     - 2,627
     - 268
   * - ``u_axi_read``
     - see above
     - 2,895
     - 2,016
     - 615
   * - ``u_axi_write``
     - see above
     - 2,502
     - 1,783
     - 459
   * - ``u_results``
     - see above
     - 595
     - 355
     - 133
   * - ``u_bist``
     - about 1,500
     - 303
     - 247
     - 47
   * - top level
     -
     - 64
     - 58
     - 4
   * - total
     - 31,000 and the BIST
     - 126,380
     - 87,322
     - 16,517

S1 has 1.77 mm² of cells and S1a 1.59 mm², against about 0.75 mm² in the
plan. The synthesized size is about four times the plan's estimate with the
flow's mapping and about 2.8 times with the default mapping. The largest
contributors are the engine's solver (16,704 cells in S1: the four 18 x 27
products of the update must finish within loop cycles 1 and 2), the box
table of the clustering unit (32 boxes of 97 bits held in flops, 9,687
cells), the tensor unit's three window-sum paths and its descriptor
arithmetic, and the register file, which holds the 438-bit configuration
three times (shadow, committed bank, core copy). Nothing was added to reach
a size, and nothing was cut to move the count.

Lane count
----------

``LANES`` stays at 4. The block is already far above 31,000 instances at four
lanes, and eight lanes would add four more lanes and a wider alignment
stage, so four lanes are nearest the planned size. Four lanes also meet the
throughput target: the workload run measures 418 cycles a feature at five
iterations on every level (limit 420).

What is open
------------

The specification's planned size (``cells = 62000`` in the limits) allows
93,000 logic cells in the synthesized netlist. S1 is over that bound, S1a
under it. The flow keeps the delay-oriented mapping for now, because the
placed timing below depends on it, and the size check stays open until the
mapping is chosen per unit or the large units are reworked.
