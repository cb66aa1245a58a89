Integration notes
=================

``ofe`` is delivered as a hard block for the south-west corner of the die,
with its long north edge against the interconnect switch. It needs the
core supply on two rails, ``clk`` at 117.5 MHz, ``pclk`` at 50 MHz (any
phase), and nothing else from the chip.

Pin order
---------

The north edge carries the switch ports in the switch's order, from west to
east:

.. list-table::
   :header-rows: 1

   * - group
     - pins, west to east
   * - pixel stream
     - ``pix_tdata[0]`` to ``pix_tdata[15]``, ``pix_tvalid``, ``pix_tready``, ``pix_tuser``, ``pix_tlast``
   * - write master
     - ``axi_wr_aw*``, ``axi_wr_w*``, ``axi_wr_b*`` (each bus from bit 0 upward)
   * - core clock and reset
     - ``clk``, ``rst_n``
   * - read master
     - ``axi_rd_ar*``, ``axi_rd_r*``
   * - results
     - ``res_tdata[0]`` to ``res_tdata[63]``, ``res_tvalid``, ``res_tready``, ``res_tlast``

The west edge carries ``pclk``, ``presetn``, the APB port, ``irq`` and the
test ports. The exact pin positions are those of the block's LEF abstract.
The order above is frozen with the outline at RTL freeze.

Timing at the boundary
----------------------

Every north port is registered next to its pin. The block's budgets assume
the outside uses the rest of each cycle: 3.4 ns of input and output delay on
both AXI masters, 4.3 ns on the pixel stream, 3.8 ns on the results and 8 ns
on the APB port and ``irq``, counted from the mean clock arrival at the
port registers. Inputs are driven by ``sg13g2_buf_4`` (``sg13g2_buf_8`` on
the clocks), and loads are 10 fF on the north edge and 20 fF on the west
edge. In scan shift both clocks run at 25 MHz with 16 ns budgets.

``irq`` is a level in the ``pclk`` domain. ``rst_n`` and ``presetn`` may be
asserted at any time and are released synchronously inside the block. The
AXI interconnect port must be reset together with ``rst_n``, because
outstanding transactions are abandoned.

Power
-----

The block takes each rail from the core ring at six 20 um TopMetal1 pins,
three on the south edge at W/6, W/2 and 5W/6 and three on the west edge at
H/6, H/2 and 5H/6. TopMetal2 is free for the chip over the block. The
block's static drop is signed off against the whole 2% budget, so the ring
must deliver the supply at those pins without further drop.

Hand-off views
--------------

The block is delivered as its GDS, LEF abstract, Liberty views at the slow,
typical and fast corners, final netlist, SPEF of each corner and SDC of each
mode. The flow reaches placement so far, and none of these views is built
yet. The SDC of each mode is in ``constraints``.
