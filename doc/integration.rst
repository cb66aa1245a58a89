Integration notes
=================

``ofe`` is delivered as one flat hard block for the south-west corner of the
die, with its long north edge against the interconnect switch. Its outline,
3,313.44 x 2,256.66 um, was frozen with the first RTL freeze (commit
de44eef) and stays with the present one (commit a50142c). The block
needs the core supply on two rails, ``clk`` at 117.5 MHz, ``pclk`` at 50 MHz
and nothing else from the chip. Release 1.0 is signed off by run F9 (``SIGNOFF
PASS``, every own check passing; its stages ran at commits 7d479eb to
2d09c8e and the sign-off at 9acff68), and again by run F10, one ``make
signoff`` from an empty build folder at commit 2927193, which gave the
same layout, views and sign-off figures. The figures below are F9's where F9
is named, and otherwise those of run F2 (commit b6d7a31) or of the run
named. The layouts after F2 changed the routing and repair, and release
1.2 widened the TopMetal1 straps, but none moved the outline, pins or taps.
Release 1.1 was signed off by run F11, release 1.2 by run I3, and release
2.0, the release to integrate, by run J4, a new layout of release 2.0's RTL
with the same outline, pins and taps (``make signoff`` from an empty
build folder, then ``--release``). Where this document gives a figure of
release 2.0, it is J4's.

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

Inside the block, TopMetal1 straps run north and south across the core at
109.3 um pitch for each rail, VDD and VSS alternating every 54.65 um, 30
of each rail, with one more VDD strap in each of the two macro channels
(specification, Power grid). They are 20 um wide in releases 1.0 and 1.1
and 23 um wide in release 1.2, whose only change they are; the abstract
lists each one. Along the south edge a VDD collector (y = 0 to 21 um) and
a VSS collector (y = 22.64 to 43.64 um) run on TopMetal1, with Metal5
plates where VDD crosses the VSS collector. Along the west edge a 20 um
VDD collector lies at x = 9.6 to 29.6 um and a 20 um VSS collector at x =
34.6 to 54.6 um, both on TopMetal1 (in release 1.2 the VDD collector
reaches x = 30.6 um and the VSS collector x = 33.6 to 55.49 um). Metal5
straps run east and west over the SRAMs, and Metal1 rails follow the rows.
The description of releases 1.0 and 1.1 here earlier gave a grid of F2's
time (10 um straps in 15 pairs); the figures above are read from release
1.1's database (run I3, the listing of ``flow/eco_straps.py`` at commit
6ab822f).

A south pin is 20 x 20 um, centred on the strap of its rail, and reaches
the south edge. A west VDD pin spans 29.6 x 20 um from the edge across the
VDD collector. A west VSS pin is 20 x 20 um on the VSS collector, 34.6 um
inside the edge behind the VDD collector, so the chip reaches it from
TopMetal2 through TopVia2.

The current of each pin is taken from F9's static IR solution at the virus
power (162.0 mW, 1.2 V): for each pin, the current of the solver's
resistors that cross the edge of the pin's source area is summed
(``runs/h1-tap-current.py``). The six pins of each rail sum to 135.00 mA
(VDD) and 134.99 mA (VSS), against 135.00 mA from the power and the
voltage. The current at 1.25 times the virus power is computed by scaling,
since the grid is linear: 1.25 x 162.0 mW / 1.2 V = 168.75 mA a rail.

.. list-table:: Supply pins and their current (F9, measured at the virus power)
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
     - 12.80
     - 16.00
   * - VDD
     - south
     - (1,644.72, 10.0)
     - 20 x 20
     - 40.36
     - 50.45
   * - VDD
     - south
     - (2,749.2, 10.0)
     - 20 x 20
     - 46.14
     - 57.68
   * - VDD
     - west
     - (14.8, 376.11)
     - 29.6 x 20
     - 10.01
     - 12.51
   * - VDD
     - west
     - (14.8, 1,128.33)
     - 29.6 x 20
     - 15.98
     - 19.98
   * - VDD
     - west
     - (14.8, 1,880.55)
     - 29.6 x 20
     - 9.71
     - 12.14
   * - VSS
     - south
     - (564.24, 10.0)
     - 20 x 20
     - 15.88
     - 19.85
   * - VSS
     - south
     - (1,668.72, 10.0)
     - 20 x 20
     - 42.65
     - 53.31
   * - VSS
     - south
     - (2,773.2, 10.0)
     - 20 x 20
     - 42.95
     - 53.69
   * - VSS
     - west
     - (44.6, 376.11)
     - 20 x 20
     - 6.97
     - 8.72
   * - VSS
     - west
     - (44.6, 1,128.33)
     - 20 x 20
     - 16.97
     - 21.21
   * - VSS
     - west
     - (44.6, 1,880.55)
     - 20 x 20
     - 9.57
     - 11.96

The two eastern south pins carry 64% of the VDD rail and 63% of the VSS rail.

The power virus (bench run ``+test=virus``) draws 162.0 mW and the
sustained workload (``+test=workload``) 141.8 mW (F9; standard cells 142.5
and 129.2 mW, SRAMs 19.5 and 12.5 mW). The block's static
drop limit is 24 mV (2%) at 1.25 times the virus power. The drop is
measured from the block's pins, so the chip's own drop from its supply to
those pins adds to it, and the chip's grid must be budgeted with the sum.
F9 measured 12.3 mV (1.023%) on VDD and 11.6 mV (0.965%) on VSS at the
virus power and 15.35 mV and 14.47 mV at 1.25 times, the worst among the
fill unit's cells and clock buffers near (2,090, 2,030) and (2,216, 1,603)
um. The IR maps are ``runs/f9-ir-vdd.png`` and ``runs/f9-ir-vss.png``,
drawn from the voltage of every cell's supply pin in the sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (F2's, before the grid
was derived from the virus power: 33.38 mV and 34.09 mV at 1.25 times).
Release 1.2, with its straps at 23 um, measured 11.7 mV (0.974%) on VDD
and 10.9 mV (0.910%) on VSS at the virus power, and 14.60 and 13.65 mV at
1.25 times (run I3; maps ``runs/i3-ir-vdd.png`` and
``runs/i3-ir-vss.png``). Release 2.0 measured 11.5 mV (0.960%) on VDD and
10.2 mV (0.849%) on VSS at its virus power of 158.9 mW, and 14.40 and
12.74 mV at 1.25 times (run J4; maps ``runs/j4-ir-vdd.png`` and
``runs/j4-ir-vss.png``). The currents of the pins in the table above are
F9's; they were not measured again for releases 1.2 and 2.0, whose wider
straps change how the current divides between the pins.

Clocks and resets
-----------------

``clk`` (117.5 MHz, 8.51 ns) and ``pclk`` (50 MHz, 20 ns) are asynchronous
to each other in functional operation, with any phase. Every crossing
between them passes through two-flop synchronizers or a request and
acknowledge handshake inside the block, so the chip needs no relation
between them. In scan shift both run at 25 MHz from one tester source, with
their edges aligned at the pins within the window given in Test access. The clocks enter the block on ``clk`` at the north edge and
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
     - 2.621
     - 0.668
     - 0.849
     - 1.002
   * - typical
     - 1.128
     - 1.887
     - 1.678
     - 0.436
     - 0.548
     - 0.636
   * - fast
     - 0.794
     - 1.338
     - 1.157
     - 0.306
     - 0.383
     - 0.431

The earliest and latest are the views' clock tree paths (H1, not read
again from F9's views), without a driver on the clock port. The mean is
the sign-off's mean arrival at the registers (F9), against which the port
budgets count; the port registers of ``clk`` arrive within 0.446 ns of it
at the slow corner (F9). It includes the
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
       cleared. The ``pclk`` side no longer sends its bank again after a
       later ``rst_n``, and the core goes on with the configuration it holds
       once a commit in flight has been captured or lost, until the next
       ``COMMIT`` (release 1.1; interface, Reset during a commit)
   * - both
     - the block starts without a configuration and drops pixel beats until
       a ``COMMIT`` has crossed

``rst_n`` must stay low for at least 40 ns (two ``pclk`` periods), so that
the ``pclk`` side sees the core reset. In release 1.1 ``presetn`` may be
asserted during a commit. The core then holds the configuration it held
before the commit, the whole committed bank or none, and software writes
its registers and ``COMMIT`` again after every ``presetn``. In release 1.0 ``presetn`` must not be
asserted while ``COMMIT_PENDING`` is set. In test mode the reset
synchronizers are bypassed and the reset ports drive the flops directly.

Timing at the boundary
----------------------

Every north output is driven by a register next to its pin. The handshake
inputs ``pix_tvalid``, ``axi_wr_awready``, ``axi_wr_wready``,
``axi_rd_arready`` and ``res_tready`` drive logic ahead of their first
register (interface, Ports). The block was signed off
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
clock to the pin that much ahead of its own registers. With propagated
clocks and the budgets moved by the mean arrival, release 1.0's slow view
gave slacks 0.23 to 0.32 ns above the sign-off's on five inputs, the derate
that its setup arcs lack, and 0.04 to 0.07 ns above on six outputs (H1).
Release 1.2's views are written by the same scripts (Hand-off views).

Read latency
------------

The engine's 420 cycles a feature (specification, Throughput and the loop)
hold while the first beat of each read burst arrives within 40 ``clk``
cycles of its address handshake, which is the read-latency budget of the
interconnect. Beyond it each feature waits for its reads. The pixel port
goes on meanwhile, and a frame whose slot tracking still reads is discarded
(``OVERRUN``). The figures below are run L1's, from the bench's ``virus``
run (every feature valid at five iterations on every level) against a
memory that answers every read burst at a fixed latency, counted from the
address handshake to that of the first beat (``tests/tb/read_latency.sh``).
They are rounded up to whole cycles.

.. list-table::
   :header-rows: 1

   * - read latency (``clk`` cycles)
     - 1 to 45
     - 50
     - 55
     - 60
     - 90
     - 110
     - 115
     - 120
   * - cycles a feature
     - 418
     - 419
     - 429
     - 449
     - 644
     - 768
     - 801
     - 834

At 120 cycles the 4,800 features of a frame take 34.1 ms. A latency that
varies from burst to burst was not measured.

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
``capture``. In ``shift`` both clocks must come from one tester source at
25 MHz, with the rising edge of ``pclk`` at its pin no more than 17.0 ns
before and no more than 19.6 ns after the rising edge of ``clk`` at its
pin. The window is the lockup latches' setup and hold slack at the slow and
fast corners of release 2.0 (``make shift-window``, run J4: 17.038 and
19.653 ns at the slow corner, 18.517 and 19.845 ns at the fast one). Outside it the
latches of chain 3 pass their bits a cycle early or late, and the chain's
``pclk`` flops load one position off. ``scan_en`` also opens every clock gate. Every flop is a scan
flop, 16,698 in all, on eight chains from ``scan_in[n]`` to
``scan_out[n]``, and ``scan_out`` is held low while ``scan_en`` is low. A
full load takes 2,088 shift cycles, 83.52 us at 25 MHz.

.. list-table:: Scan chains of the final netlist (J4)
   :header-rows: 1

   * - chains
     - flops each
     - domains
   * - 0, 1
     - 2,088
     - ``clk``
   * - 2, 4, 5, 6, 7
     - 2,087
     - ``clk``
   * - 3
     - 2,087
     - ``clk`` 508, ``pclk`` 1,070, ``clk`` 509, with a lockup latch at each
       change

The SRAMs are tested by the built-in March C- controller, started by a
rising edge of ``START`` (bit 0 of ``BIST_CONTROL``, offset 0x070) and read
back in ``BIST_STATUS`` (offset 0x074, bits 14:0 done and bits 29:15 pass,
one bit for each macro). ``STATUS`` bit 10 (``BIST_DONE``) is set when a
run ends. A run overwrites every macro, so it is started only while no frame
is streaming and is followed by ``rst_n``. The macro order is given in the
interface document (Register file).

Hand-off views
--------------

``make views`` writes the views of the final database ``6_final.odb`` into
the build folder (``build/ofe``), and ``make signoff`` builds them before it
runs the sign-off, which keeps its copy of the database and its reports in
``build/signoff/ofe``. The views are not committed. The views for
integration are release 2.0's, which ``make views`` writes at the commit
that run J4 was built from or later (Views of each release, below). In
J4's build their read-back (``make views-load``) passed against J4's
sign-off.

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
     - constraints of each mode in plain SDC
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
clock-to-output. The arcs count from the block's pins, and the chip times
its own drivers into them. Every input, ``clk`` and ``pclk`` among them, is
therefore characterized at the slew that the sign-off's driver gives it
(``sg13g2_buf_4`` on data inputs, ``sg13g2_buf_8`` on the clocks), taken
from a session of the corner with every functional constraint, and the
driver's delay is left out. The standard cells are timed with the flow
platform's Liberty, which the sign-off reads. The kit's later revision of
that Liberty, which the flow's own stages read, puts the setup slack of the
same layout at -0.732 ns instead of -0.488 ns (both in run H1), which is
the difference between E3's and F2's figures.

Each view has setup and hold arcs on every input that reaches a register,
clock-to-output arcs on every registered output against the load, and the
clock tree paths of both clocks. The setup and hold arcs carry the
sign-off's derates (0.95 early and 1.05 late, on cells and nets), and the
library's comment states them, so a chip does not derate these arcs again.
``write_timing_model`` sets derates aside, so the script times every check
arc again with them after the model is written, and it fails unless the
same timing without derates gives the tool's own values. The
clock-to-output arcs carry no derate, and the chip's derates apply to them
like any cell delay. ``rst_n`` and ``presetn`` have setup arcs only, from
their recovery checks, because the constraints take no hold check from
them. These arcs hold the path from the pin with the recovery time and
without the clock's latency, as the 8.51 ns ``set_max_delay
-ignore_clock_latency`` of the constraints times them. Inputs held constant
in functional mode (``test_mode``, ``scan_en``), the ignored address bits
``apb_paddr[1:0]``, the constant outputs (fixed AXI fields,
``axi_wr_wstrb``) and ``scan_out``, which is held low while ``scan_en`` is
low, have no arcs. ``scan_in`` has hold arcs only, since the functional
constraints take no setup check from it.

The SDC view of a mode holds the commands of the files that
``signoff/ofe.toml`` lists for the mode, in its order, as plain SDC. It
sources no file, defines no procedure and names no reference pin. A Tcl loop
is written out as the SDC commands that it runs, and a port collection such
as ``all_inputs -no_clocks`` as port names. The sign-off sets each port
budget against the clock's arrival at one register clock pin, that of the
register nearest the clock's mean arrival. The view gives each port delay as
a number counted from the clock at the block's clock pin instead, at the
slew of the sign-off's clock driver, without the driver's delay and with
the block's own tree propagated. An input's delay is its budget plus the
latency from the clock pin to that register, and an output's is its budget
less the latency. The -max delays take the late latency at the slow corner
and the -min delays the early latency at the fast corner, both with the
sign-off's derates. The view's header gives each clock's reference
register and both latencies, beside the sign-off's own arrival with the
driver.

The view keeps the sign-off's ``set_driving_cell`` on ``clk`` and ``pclk``.
A top that times the block by its Liberty views with the functional SDC view
leaves that command out, as ``make views-load`` does, because the arcs and
the delays already count from the clock at the pin. The exceptions that name
pins inside the block stay in the view as well, and a timer without the
block's netlist drops them with a warning.

``make views-load`` compares the views with the sign-off's reports of the
same layout (``build/signoff/ofe``, mode ``func``), so it runs after the
sign-off, as one of the own checks of ``make signoff``. It reads each
mode's SDC view in plain OpenSTA, with the slow Liberty view as the only
instance of a small top, and fails on an error, a sourced file, a
procedure that the view defines, a warning other than for the block's own
pins, or a port that lacks a -max or a -min delay against a clock. Clock sources, ports held by
``set_case_analysis`` and the resets, which only a ``set_max_delay`` bounds,
are set aside by name. It then reads the abstract and the slow and fast
views into OpenROAD and checks the outline, the edge and layer of every
signal pin, the six TopMetal1 pins of each rail, the obstruction layers and
that the slow view and the abstract have the same ports. With the
functional SDC view as the top's constraints, it checks that both Liberty
views state the SDC view's derates, that each clock's reference register is
the sign-off's and that each port's -max delay is the sign-off's budget
moved by the stated latency. Last it times every port of the sign-off's
report, setup on the slow view and hold on the fast one, and fails where a
view's slack exceeds the sign-off's by more than 0.02 ns.

Views of each release
~~~~~~~~~~~~~~~~~~~~~

Every release has the same view files, each release in its own build
folder, and a chip takes all of its views from one release's folder.

.. list-table::
   :header-rows: 1

   * - release
     - views
     - folder
     - sign-off and its reports
   * - 1.0
     - ``make views`` at commit 6ab822f
     - ``build/ofe``
     - ``make signoff`` at commit 6ab822f, ``build/signoff/ofe``
   * - 1.1
     - ``make eco-views`` at commit 6ab822f, from the ECO's final database
     - ``build/ofe_eco``
     - ``make eco-signoff`` at commit 6ab822f (``signoff/ofe_eco.toml``),
       ``build/signoff/ofe_eco``
   * - 1.2
     - ``make eco2-views`` at commit 6ab822f
     - ``build/ofe_eco2``
     - ``make eco2-signoff`` at commit 6ab822f (``signoff/ofe_eco2.toml``),
       ``build/signoff/ofe_eco2``
   * - 2.0
     - ``make views`` (run J4)
     - ``build/ofe``
     - ``make signoff`` (run J4), ``build/signoff/ofe``

Release 1.1 changes nothing at the pins. Its LEF abstract and pin table are
byte for byte release 1.0's (runs E5 and F11), and its Liberty views differ
in the cell area and in the timing of the arcs that pass near the changed
nets. Release 1.2 changes only the TopMetal1 straps (Power). Its netlists,
pin table and SDC views are byte for byte release 1.1's, its LEF abstract
differs in the 64 TopMetal1 obstruction rectangles of the straps, and its
Liberty and SPEF views differ by the capacitance that the wider straps add
to the wires below them (run I3).

The targets at commit 6ab822f run that commit's view scripts, so the views
of releases 1.0 to 1.2 differ from those described above in three ways.
Their setup and hold arcs carry no derate. Their clock ports are
characterized at an ideal edge, and their data inputs with the sign-off's
``sg13g2_buf_4`` driver, whose delay into the input net (0.015 ns at
``res_tready``, slow corner) is in the setup arcs and is counted again with
the chip's own driver. Their SDC views are the mode's files joined into one
file, which sources the sign-off's ``sdc.tcl`` for ``at_mean_arrival``, so
they are read where the sign-off command is installed, on the flat netlist
with its parasitics. Timed at a top, such a view reads more slack at the ports
than the sign-off (Timing at the boundary). The read-back of that commit's
``make views-load`` checks the abstract and the slow view and times a few
ports against the sign-off.

Open items
----------

Run J4 signed release 2.0 off: ``SIGNOFF PASS`` with ``--release`` and
nothing pending, and every own check passed (scan shift, shift-clock
window, four-state, IR maps, per-unit power, floorplan check, views
read-back). Its margins are thin, and the chip's own timing and grid should
leave room for them:

.. list-table::
   :header-rows: 1

   * - item
     - figure (J4)
     - release 1.2 (I3)
     - limit
   * - setup slack
     - +0.002039 ns at the slow corner, ``u_cluster.incoming_cells[0]`` to ``incoming_cells[12]``
     - +0.005297 ns
     - 0 ns
   * - hold slack
     - +0.050583 ns at the fast corner, +0.106089 ns slow
     - +0.05022 ns
     - 0 ns
   * - capacitance
     - 61.99 fF at ``u_engine.u_bank2_low.u_macro/B_DOUT[27]``, slow corner
     - 63.71 fF (F9)
     - 64 fF
   * - port registers' clock arrival
     - 0.4449 ns from the mean at the slow corner, 0 of 595 over
     - 0.44611 ns
     - 0.5 ns
   * - clock slew
     - 137.18 ps at the typical corner
     - 140.8 ps
     - 150 ps
   * - static IR drop at 1.25 times the virus power
     - 14.40 mV VDD, 12.74 mV VSS (0.960% and 0.849% at 158.9 mW)
     - 14.60 and 13.65 mV
     - 24 mV

The block has no fill. The sign-off does not run the kit's extra DRC
rules or its density rules for a design of this size; with both turned on
(``make drc-full``, run D1 on F9's GDS), the extra rules were clean and
the density rules failed: Activ 33.52% against the kit's 35% minimum,
Metal1 26.91%, Metal2 17.80%, Metal3 22.12%, Metal4 14.53%, Metal5 9.57%
(35% minimum each, and 25% in every 800 x 800 um window), TopMetal1
39.61% (45.1% in release 1.2 by ``flow/tm1_density.py``, run I3; the deck
was not run on release 1.2's GDS), TopMetal2 0% (25% minimum). The chip's fill must bring the block's
area to the kit's densities. The block's extraction and timing have no
fill coupling, and its setup margin at sign-off is 2.0 ps (J4). LVS, the main DRC deck and the antenna
check are clean in J4. The kit's density deck was not run on release 2.0's
GDS.
