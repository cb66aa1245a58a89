Integration notes
=================

``ofe`` is delivered as one flat hard block for the south-west corner of the
die, with its long north edge against the interconnect switch. Its outline,
3,313.44 x 2,256.66 um, was frozen with the first RTL freeze (commit
de44eef) and stays with the present one (commit a50142c). The block
needs the core supply on two rails, ``clk`` at 117.5 MHz, ``pclk`` at 50 MHz
and nothing else from the chip. The figures below are those of run F2
(commit b6d7a31) unless another run is named; the last layout, run F6,
changed the routing and repair but not the outline, pins, taps or grid, and
the last sign-off, run F7, judged F6's layout with its nets renamed; their
figures are given where they differ (timing, electrical rules, clocks). The block is not signed off, and its open misses are listed
at the end.

Outline and pins
----------------

Signal pins are 0.2 x 1 um rectangles at the edge, on Metal2 along the
north edge and on Metal3 along the west edge, 6.72 or 7.2 um apart on the
north edge and 7.14 or 7.56 um on the west edge, with wider gaps between
groups. ``ofe_pins.csv`` gives the centre
of each. The north edge carries the switch ports in the switch's order,
from west to east, in five groups. Within a group the pins follow the
alphabetical order of their names, each bus from bit 0 upward. The order is
frozen with the outline.

.. list-table:: North edge, west to east (Metal2)
   :header-rows: 1

   * - group
     - pins, west to east
     - x (um)
   * - pixel stream
     - ``pix_tdata[0]`` to ``[15]``, ``pix_tlast``, ``pix_tready``,
       ``pix_tuser``, ``pix_tvalid``
     - 12.96 to 142.56
   * - write master
     - ``axi_wr_awaddr``, ``awburst``, ``awlen``, ``awready``, ``awsize``,
       ``awvalid``, ``bready``, ``bresp``, ``bvalid``, ``wdata``, ``wlast``,
       ``wready``, ``wstrb``, ``wvalid``
     - 176.64 to 1,520.16
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 1,554.24 and 1,560.96
   * - read master
     - ``axi_rd_araddr``, ``arburst``, ``arlen``, ``arready``, ``arsize``,
       ``arvalid``, ``rdata``, ``rlast``, ``rready``, ``rresp``, ``rvalid``
     - 1,595.04 to 2,816.16
   * - results
     - ``res_tdata[0]`` to ``[63]``, ``res_tlast``, ``res_tready``,
       ``res_tvalid``
     - 2,850.24 to 3,300.0

.. list-table:: West edge, south to north (Metal3)
   :header-rows: 1

   * - group
     - pins, south to north
     - y (um)
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - 1,295.28 and 1,302.84
   * - APB
     - ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``
     - 1,340.22 to 1,942.08
   * - interrupt
     - ``irq``
     - 1,979.46
   * - test controls
     - ``scan_en``, ``test_mode``
     - 2,017.26 and 2,024.82
   * - scan inputs
     - ``scan_in[0]`` to ``[7]``
     - 2,062.2 to 2,114.7
   * - scan outputs
     - ``scan_out[0]`` to ``[7]``
     - 2,152.5 to 2,205.0

The south and east edges carry no signal pins.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - over the block, for the chip
   * - Metal1
     - cell pins and supply rails
     - obstructed
   * - Metal2 to Metal4
     - signals and clocks, pins on Metal2 and Metal3
     - obstructed
   * - Metal5
     - signals and clocks, supply straps and the south collectors
     - obstructed
   * - TopMetal1
     - supply straps, west collectors and supply pins
     - free between the grid's shapes, which the abstract lists one by one
   * - TopMetal2
     - not used
     - free over the whole block

The obstructions on Metal1 to Metal5 cover the block from (0, 0) to
(3,310.705, 2,256.66), the extent of what it draws on them. A TopMetal1 wire
of the chip over the block cannot drop to Metal5, since Metal5 is
obstructed. The abstract gives no antenna areas for its pins, so the
chip's antenna check sees the block's inputs without the gate area behind
them.

Power
-----

The block takes each rail at six block pins on TopMetal1, three on the
south edge at W/6, W/2 and 5W/6 and three along the west edge at H/6, H/2
and 5H/6. The positions and sizes below are those of F2's database. A
change to the supply grid can move or resize the pins, so the abstract and
``ofe_pins.csv`` of the signing run are the reference.

Inside the block, TopMetal1 straps of 10 um run north and south in 15 pairs,
a VDD strap 14 um west of a VSS strap, 220.9 um from pair to pair. Along the
west edge a 20 um VDD collector lies at x = 9.6 to 29.6 um and a 20 um VSS
collector at x = 34.6 to 54.6 um, both on TopMetal1, and two Metal5
collectors run along the south edge. Metal5 straps run east and west over
the cells and the SRAMs, and Metal1 rails follow the rows.

A south pin is 20 x 20 um, centred on the strap of its rail, and reaches
the south edge. A west VDD pin spans 29.6 x 20 um from the edge across the
VDD collector. A west VSS pin is 20 x 20 um on the VSS collector, 34.6 um
inside the edge behind the VDD collector, so the chip reaches it from
TopMetal2 through TopVia2.

The current of each pin is taken from the sign-off's static IR solution at
the virus power (149.0 mW in the solver's report, 1.2 V): for each pin, the
current of the solver's resistors that cross the edge of the pin's source
area is summed (``runs/h1-tap-current.py``). The six pins of each rail sum
to 124.11 mA (VDD) and 124.10 mA (VSS), against 124.17 mA from the power
and the voltage. The current at 1.25 times the virus power is computed by
scaling, since the grid is linear: 1.25 x 148.93 mW / 1.2 V = 155.14 mA a
rail.

.. list-table:: Supply pins and their current (F2, measured at the virus power)
   :header-rows: 1

   * - rail
     - edge
     - centre (um)
     - size (um)
     - current (mA)
     - at 1.25 times (mA)
   * - VDD
     - south
     - (540.24, 10.0)
     - 20 x 20
     - 8.11
     - 10.14
   * - VDD
     - south
     - (1,644.72, 10.0)
     - 20 x 20
     - 32.18
     - 40.22
   * - VDD
     - south
     - (2,749.2, 10.0)
     - 20 x 20
     - 36.67
     - 45.84
   * - VDD
     - west
     - (14.8, 376.11)
     - 29.6 x 20
     - 9.58
     - 11.97
   * - VDD
     - west
     - (14.8, 1,128.33)
     - 29.6 x 20
     - 22.79
     - 28.49
   * - VDD
     - west
     - (14.8, 1,880.55)
     - 29.6 x 20
     - 14.77
     - 18.47
   * - VSS
     - south
     - (564.24, 10.0)
     - 20 x 20
     - 7.87
     - 9.84
   * - VSS
     - south
     - (1,668.72, 10.0)
     - 20 x 20
     - 31.74
     - 39.67
   * - VSS
     - south
     - (2,773.2, 10.0)
     - 20 x 20
     - 35.89
     - 44.86
   * - VSS
     - west
     - (44.6, 376.11)
     - 20 x 20
     - 9.82
     - 12.27
   * - VSS
     - west
     - (44.6, 1,128.33)
     - 20 x 20
     - 22.94
     - 28.68
   * - VSS
     - west
     - (44.6, 1,880.55)
     - 20 x 20
     - 15.84
     - 19.80

The two eastern south pins carry 55% of each rail.

The power virus (bench run ``+test=virus``) draws 148.93 mW and the
sustained workload (``+test=workload``) 132.65 mW (F2). The block's static
drop limit is 24 mV (2%) at 1.25 times the virus power. The drop is
measured from the block's pins, so the chip's own drop from its supply to
those pins adds to it, and the chip's grid must be budgeted with the sum.
F2 measured 26.7 mV (2.23%) on VDD and 27.3 mV (2.27%) on VSS at the virus
power and 33.38 mV and 34.09 mV at 1.25 times, the worst at the engine's
north-east SRAM row, farthest from the pins. The IR maps are
``runs/f2-ir-vdd.png`` and ``runs/f2-ir-vss.png``, drawn from the voltage
of every cell's supply pin in the sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``.

Clocks and resets
-----------------

``clk`` (117.5 MHz, 8.51 ns) and ``pclk`` (50 MHz, 20 ns) are asynchronous
to each other, with any phase. Every crossing between them passes through
two-flop synchronizers or a request and acknowledge handshake inside the
block, so the chip needs no relation between them. In scan shift both run
at 25 MHz. The clocks enter the block on ``clk`` at the north edge and
``pclk`` at the west edge. A chip tree that balances the block's registers
with its own delivers the clock to the block's pins earlier by these
insertion delays, which the Liberty views also give as their clock tree
paths.

.. list-table:: Clock insertion from the block's pin to its registers, rising edge (ns)
   :header-rows: 1

   * - corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``clk`` mean
     - ``pclk`` earliest
     - ``pclk`` latest
     - ``pclk`` mean
   * - slow
     - 1.733
     - 2.868
     - 2.633
     - 0.668
     - 0.849
     - 0.916
   * - typical
     - 1.128
     - 1.887
     - 1.685
     - 0.436
     - 0.548
     - 0.583
   * - fast
     - 0.794
     - 1.338
     - 1.161
     - 0.306
     - 0.383
     - 0.397

The earliest and latest are the views' clock tree paths (H1), without a
driver on the clock port. The mean is the sign-off's mean arrival at the
registers (F2), against which the port budgets count. It includes the
``sg13g2_buf_8`` driver that the sign-off assumes on the clock port, which
is why the ``pclk`` mean lies above the latest tree path.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously, at any time, and released through a
two-flop synchronizer two edges of its own clock after the port rises.

.. list-table::
   :header-rows: 1

   * - reset asserted
     - effect
   * - ``rst_n`` alone
     - the frame in progress is lost and records stop without a summary.
       ``pix_tready``, ``res_tvalid`` and every AXI valid and ready are low,
       and outstanding AXI transactions are abandoned, so the interconnect
       port must be reset together with ``rst_n``. APB accesses complete
       normally, ``COMMIT`` and ``STATUS`` read their reset values, a commit
       written meanwhile waits until the core leaves reset, and the
       ``pclk`` side sends its committed bank again afterwards if a
       ``COMMIT`` has completed since ``presetn`` was released
   * - ``presetn`` alone
     - ``apb_pready``, ``apb_pslverr`` and ``irq`` are low and ``STATUS`` is
       cleared. The committed bank is lost, and the core goes on with the
       configuration it holds until the next ``COMMIT``
   * - both
     - the block starts without a configuration and drops pixel beats until
       a ``COMMIT`` has crossed

``rst_n`` must stay low for at least 40 ns (two ``pclk`` periods), so that
the ``pclk`` side sees the core reset. ``presetn`` must not be asserted
while ``COMMIT_PENDING`` is set. In test mode the reset synchronizers are
bypassed and the reset ports drive the flops directly.

Timing at the boundary
----------------------

Every north port is registered next to its pin. The block was signed off
with these budgets for the outside, counted from the mean clock arrival at
the block's registers (table above), with minimum delays of 0 ns:

.. list-table:: Port budgets, ``func`` and ``capture`` (``constraints/interface_at_speed.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - pixel stream (``pix_*``)
     - ``clk``
     - 4.3
     - 4.3
   * - AXI write and read masters (``axi_*``)
     - ``clk``
     - 3.4
     - 3.4
   * - results (``res_*``)
     - ``clk``
     - 3.8
     - 3.8
   * - APB and ``irq``
     - ``pclk``
     - 8.0
     - 8.0
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 16.0, hold only
     - 16.0

In ``shift`` every port has 16 ns for input and output against a 40 ns
period (``constraints/interface_shift.sdc``). ``rst_n`` and ``presetn`` are
bounded to 8.51 ns from the port to the synchronizers, and to every flop in
test mode, without a hold check (``constraints/crossings.sdc``).

The sign-off assumes each data input driven by an ``sg13g2_buf_4``, the
clocks by an ``sg13g2_buf_8``, 10 fF of load on each north output and 20 fF
on each west output, 5% early and late derates on cells and nets, and
0.26 ns of setup and 0.05 ns of hold uncertainty (``constraints/electrical.sdc``
and the mode files). A chip that times the block by its Liberty views
places the clock at the block's pins with its own tree and times with
propagated clocks, so that the arcs count from the clock at the pins. With
ideal clocks OpenSTA instead takes the earliest clock tree path from the
required time of each check and the latest from each clock-to-output
arrival (``macro clock tree delay``), as if the chip's tree delivered the
clock to the pin that much ahead of its own registers. With propagated clocks and
the budgets moved by the mean arrival, the slow view gave slacks 0.23 to
0.32 ns above the sign-off's on five inputs, the derate that the setup arcs
lack, and 0.04 to 0.07 ns above on six outputs (H1).

Test access
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.51 ns, ``pclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)
   * - ``capture``
     - 1
     - 0
     - ``clk`` 8.51 ns, ``pclk`` 20 ns

The tester holds ``rst_n`` and ``presetn`` released in ``shift`` and
``capture``. ``scan_en`` also opens every clock gate. Every flop is a scan
flop, 16,517 in all, on eight chains from ``scan_in[n]`` to
``scan_out[n]``, and ``scan_out`` is held low while ``scan_en`` is low. A
full load takes 2,065 shift cycles, 82.6 us at 25 MHz.

.. list-table:: Scan chains of the final netlist (F2)
   :header-rows: 1

   * - chains
     - flops each
     - domains
   * - 0, 1, 2, 4
     - 2,065
     - ``clk``
   * - 3
     - 2,065
     - ``clk`` 498, ``pclk`` 1,069, ``clk`` 498, with a lockup latch at each
       change
   * - 5, 6, 7
     - 2,064
     - ``clk``

The SRAMs are tested by the built-in March C- controller, started by a
rising edge of ``START`` (bit 0 of ``BIST_CONTROL``, offset 0x070) and read
back in ``BIST_STATUS`` (offset 0x074, bits 14:0 done and bits 29:15 pass,
one bit for each macro). ``STATUS`` bit 10 (``BIST_DONE``) is set when a
run ends. A run overwrites every macro, so it is started only while no frame
is streaming and is followed by ``rst_n``. The macro order is given in the
interface document (Register file).

Hand-off views
--------------

``make views`` writes the views into the build folder (``build/ofe``) from
the final database ``6_final.odb``, and ``make signoff`` builds them before
it runs the sign-off. They are not committed. The sign-off's copy of the
database and its reports are in ``build/signoff/ofe``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``6_final.gds``
     - layout, from the final DEF
     - ``flow/gds.py`` (final stage)
   * - ``ofe.v``
     - final netlist without physical cells (fill and antenna diodes, the
       only physical cells of the layout). Tie cells stay
     - ``flow/views_netlist.tcl``
   * - ``ofe_physical.v``
     - final netlist with every cell and the supply connections
     - ``flow/views_netlist.tcl``
   * - ``ofe.lef``
     - abstract: outline, pins, obstructions
     - ``flow/views_abstract.tcl``
   * - ``ofe_pins.csv``
     - edge, layer and centre of every pin, in pin order
     - ``flow/views_abstract.tcl``
   * - ``ofe_slow.lib``, ``ofe_typ.lib``, ``ofe_fast.lib``
     - timing model at each corner, functional mode
     - ``flow/views_liberty.tcl``
   * - ``ofe_slow.spef``, ``ofe_typ.spef``, ``ofe_fast.spef``
     - parasitics of the final database at each corner
     - ``flow/views_extract.tcl``
   * - ``ofe_func.sdc``, ``ofe_shift.sdc``, ``ofe_capture.sdc``
     - constraints of each mode as the sign-off reads them
     - ``flow/views_sdc.tcl``

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, the SRAMs at -55 C). The parasitics are extracted once with
the kit's OpenRCX rules and scaled to each corner by the spread of the kit's
maximum and minimum rule sets: 1.12 times the nominal capacitance at the
slow corner, 1.0 at the typical and 0.88 at the fast one, as the sign-off
scales them.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session of its own with only that corner loaded, from the extracted
database and the functional constraints. With several corners loaded the
tool merges their arrivals, and the fast view would carry the slow corner's
clock-to-output. The views are written without ``set_driving_cell`` on
``clk`` and ``pclk``, because the tool would count the clock driver into
every arc, and the chip times its own clock driver. The data inputs keep
their ``sg13g2_buf_4`` driver, whose delay into the block's input net
(0.015 ns at ``res_tready``, slow corner) is therefore in the setup arcs and
is counted again with the chip's own driver.
The standard cells are timed with the flow platform's Liberty, which the
sign-off reads. The kit's later revision of that Liberty, which the flow's
own stages read, puts the setup slack of the same layout at -0.732 ns
instead of -0.488 ns (both in run H1), which is the difference between
E3's and F2's figures.

Each view has setup and hold arcs on every input that reaches a register,
clock-to-output arcs on every registered output against the load, and the
clock tree paths of both clocks. ``rst_n`` and ``presetn`` have setup arcs
only, from their recovery checks, because the constraints take no hold
check from them. Inputs held constant in functional mode (``test_mode``,
``scan_en``), the ignored address bits ``apb_paddr[1:0]``, the constant
outputs (fixed AXI fields, ``axi_wr_wstrb``) and ``scan_out``, which is held
low while ``scan_en`` is low, have no arcs. ``scan_in`` has hold arcs only,
since the functional constraints take no setup check from it. The setup
arcs carry no derate, while the chip's derates apply to the clock-to-output
arcs like any cell delay.

The SDC of each mode is the mode's files in the order that
``signoff/ofe.toml`` lists them, joined into one file. It sources the
sign-off's ``sdc.tcl`` for ``at_mean_arrival``, so it is read where the
sign-off command is installed, on the flat netlist with its parasitics.

``make views-load`` reads ``ofe.lef`` and ``ofe_slow.lib`` back into
OpenROAD as the only instance of a small top, checks the outline, the edge
and layer of every pin, the supply pins and the obstruction layers, checks
that the Liberty view and the abstract have the same ports, and times a few
ports against the sign-off's slack of the same ports (run H1). It fails on
a pin moved off the edge and on the fast view read as the slow one.

.. list-table:: Time to build the views (run H1, two jobs of one thread each)
   :header-rows: 1

   * - view
     - time (s)
   * - netlists
     - 15
   * - abstract and pin table
     - 28
   * - extraction, three SPEF files
     - 101
   * - Liberty, slow
     - 91
   * - Liberty, typical
     - 91
   * - Liberty, fast
     - 81
   * - SDC, each mode
     - 0.3
   * - ``make views`` in all, ``-j2``
     - 292

Open items
----------

These misses are open in run F7, the last sign-off (F6's layout), each
listed in ``signoff/pending`` (the README names the runs behind each).
Setup is met in every mode at every corner (+0.012 ns at the slow corner);
hold is not.

.. list-table::
   :header-rows: 1

   * - item
     - figure (F7)
     - limit
   * - hold slack
     - -0.258 ns typical, -0.254 ns slow, -0.231 ns fast, the worst from
       ``axi_rd_rdata[101]`` into a port register whose clock arrives
       1.23 ns after the mean
     - 0 ns
   * - slew and capacitance
     - 6 pins over the slew limit at the slow corner, five on one fill-unit
       net into ``u_engine.u_bank0_low.u_macro/A_DIN[1]`` (4.16 ns against
       2.51 ns at a logic input); 11 pins over the capacitance limit (worst
       349.5 fF against 300 fF)
     - Liberty's and the SDC's limits
   * - port registers' clock arrival
     - 1.054 ns from the mean at the slow corner, 121 of 595 port registers
       over
     - 0.5 ns

The gate-level simulation, equivalence, RTL comparison, structure,
crossings, parasitics, power and static IR checks passed on F7 (IR drop
12.34 mV, 1.03%); the IR map at 1.25 times the virus power was not run on
it, so the IR maps above are F2's and I1's. The kit's extra DRC rules are
not run. LVS, the main DRC deck and the antenna check are clean in F7.
