Chetwynd-OFE interface
======================

This document specifies what is seen at the ports of the ``ofe`` block: the
signals, the register file, the DRAM layout that the block writes and reads,
the result records, and the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the record fields is given in the
specification (:doc:`specification`).

Ports
-----

Every north output is driven by a register next to its pin, and every north
data input goes into a register next to its pin through at most its load
multiplexers. The handshake inputs ``pix_tvalid``, ``axi_wr_awready``,
``axi_wr_wready``, ``axi_rd_arready`` and ``res_tready`` also drive logic
ahead of their first register, up to seven gates deep: the load enables of
their register slices and the state that a handshake advances
(``res_tready``, for example, drives the result slice's load enables and the
tracked-frame count). Minimum input and output delays are 0 ns.

.. list-table:: Clock, reset and pixel stream (north)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low, asynchronous assertion, released through a synchronizer in the ``clk`` domain
   * - ``pix_tdata``
     - in
     - 16
     - luma sample
   * - ``pix_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``pix_tready``
     - out
     - 1
     - AXI4-Stream ready, low while ``rst_n`` is asserted
   * - ``pix_tuser``
     - in
     - 1
     - start of frame, on the first beat of a frame
   * - ``pix_tlast``
     - in
     - 1
     - end of line, on the last beat of each line

.. list-table:: AXI4 write master (north, ``clk`` domain)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``axi_wr_awaddr``
     - out
     - 32
     - burst address, 16-byte aligned
   * - ``axi_wr_awlen``
     - out
     - 8
     - beats minus one (at most 39)
   * - ``axi_wr_awsize``
     - out
     - 3
     - always 4 (16 bytes)
   * - ``axi_wr_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_wr_awvalid``, ``axi_wr_awready``
     - out, in
     - 1, 1
     - address handshake
   * - ``axi_wr_wdata``
     - out
     - 128
     - write data, byte 0 in bits 7 to 0
   * - ``axi_wr_wstrb``
     - out
     - 16
     - always all ones
   * - ``axi_wr_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``axi_wr_wvalid``, ``axi_wr_wready``
     - out, in
     - 1, 1
     - data handshake
   * - ``axi_wr_bresp``
     - in
     - 2
     - write response
   * - ``axi_wr_bvalid``, ``axi_wr_bready``
     - in, out
     - 1, 1
     - response handshake

.. list-table:: AXI4 read master (north, ``clk`` domain)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``axi_rd_araddr``
     - out
     - 32
     - burst address, 16-byte aligned
   * - ``axi_rd_arlen``
     - out
     - 8
     - beats minus one (at most 3)
   * - ``axi_rd_arsize``
     - out
     - 3
     - always 4 (16 bytes)
   * - ``axi_rd_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_rd_arvalid``, ``axi_rd_arready``
     - out, in
     - 1, 1
     - address handshake
   * - ``axi_rd_rdata``
     - in
     - 128
     - read data
   * - ``axi_rd_rresp``
     - in
     - 2
     - read response
   * - ``axi_rd_rlast``
     - in
     - 1
     - last beat of a burst
   * - ``axi_rd_rvalid``, ``axi_rd_rready``
     - in, out
     - 1, 1
     - data handshake

The masters carry no ID signals, so the interconnect returns read data and
write responses in request order. No burst crosses a 4 KB boundary. Both
masters may have several bursts outstanding.

.. list-table:: Result stream (north, ``clk`` domain)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``res_tdata``
     - out
     - 64
     - one record a beat (see Result records)
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``res_tlast``
     - out
     - 1
     - on the frame summary record, the last record of a frame

.. list-table:: APB3, interrupt and test (west)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, asserted low, asynchronous assertion, released through a synchronizer in the ``pclk`` domain
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1 and 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - always high outside reset (no wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - error response (see Register file)
   * - ``irq``
     - out
     - 1
     - interrupt, level, ``pclk`` domain: ``STATUS & IRQ_ENABLE`` is not zero
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, forced low while ``scan_en`` is low

Resets
------

``rst_n`` resets every register of the ``clk`` domain and ``presetn`` every
register of the ``pclk`` domain except the committed bank, which has no
reset (see Reset during a commit). Each is asserted asynchronously and released
two ``clk`` (or ``pclk``) edges after the port rises. No port accepts a
transfer while the logic behind it is in reset:

* While ``rst_n`` is asserted, ``pix_tready``, ``res_tvalid``, every AXI valid
  and every AXI ready are low. Outstanding AXI transactions are abandoned,
  since the interconnect port is reset with the block.
* While ``presetn`` is asserted, ``apb_pready`` and ``apb_pslverr`` are low
  and ``irq`` is low. The core finishes the frame in progress on its stream
  copy and goes on with later frames on the configuration that it holds once
  a commit in flight has been captured or lost (see Reset during a commit).
* While only ``rst_n`` is asserted, APB accesses complete normally. ``COMMIT``
  and ``STATUS`` read their reset values, because the ``STATUS`` bits are
  held cleared while the core is in reset. Writes of the shadowed registers
  and of ``COMMIT`` complete without error, the bank is copied at each
  ``COMMIT`` write, and the last copy crosses when the core leaves reset.

After ``rst_n`` is released the core has no configuration. It holds
``pix_tready`` high and drops every beat until a configuration has crossed
from the ``pclk`` domain. The ``pclk`` side sends its committed bank again
by itself once it sees the core out of reset, if a ``COMMIT`` has completed
since ``presetn`` was released; otherwise it sends nothing until the next
``COMMIT``. After ``presetn`` alone, the ``pclk`` side no longer sends its
bank again after a later ``rst_n``, and the core keeps the configuration it
holds until the next ``COMMIT``.

``rst_n`` must stay low for at least 40 ns (two ``pclk`` periods), so that
the ``pclk`` side sees the core reset and sends its committed bank again.
``presetn`` may be asserted at any time, a commit in flight included (see
Reset during a commit). While the core is in reset, ``LOOP_CYCLES_MAX``, ``FRAME_COUNT`` and
``BIST_STATUS`` read zero, and a ``START`` bit left set through ``rst_n``
starts no BIST run. Software clears it and sets it again.

An access in the first ``pclk`` cycle after the synchronized ``presetn`` is
released completes normally, and a beat offered in the first ``clk`` cycle
after the synchronized ``rst_n`` is released is dropped as unframed (or
accepted, if it carries ``pix_tuser`` and a configuration is held).

Reset during a commit
~~~~~~~~~~~~~~~~~~~~~

A ``presetn`` that arrives while a commit crosses leaves the core with one
of three configurations: the one it held before the ``COMMIT``, the whole
committed bank, or none, never a bank with reset or mixed fields. The
outcome follows from the phase of the handshake at which ``presetn``
reaches the core's synchronizers. The commit raises its request at the
third ``pclk`` edge after the edge that ends the access phase of the
``COMMIT`` write, and the core's request synchronizer takes it at the next
``clk`` edge (C1). The core captures the bank two ``clk`` edges later (C3)
whether or not ``presetn`` has been asserted in between, since its own view
of ``presetn`` passes through a synchronizer of the same depth. After
``rst_n`` alone the ``pclk`` side sends its bank again by the same
handshake, with C1 and C3 counted from that request.

.. list-table::
   :header-rows: 1

   * - ``presetn`` asserted
     - configuration held
     - ``CONFIGURED`` after the release
   * - before the ``COMMIT`` write completes
     - the one held before
     - as before
   * - from the ``COMMIT`` write until C1
     - the one held before, and the commit is lost
     - as before
   * - from C1 on, acknowledge and release included
     - the committed bank
     - 1
   * - during the send after ``rst_n`` alone, before its C1
     - none, until the next ``COMMIT``
     - 0
   * - during the send after ``rst_n`` alone, from its C1 on
     - the bank sent
     - 1
   * - while ``rst_n`` is asserted, or with ``rst_n`` asserted after it and before the next ``COMMIT`` completes
     - none, until the next ``COMMIT``
     - 0

In silicon the request synchronizer resolves the edge at C1 either way, and
the boundaries lie at the synchronizers, so measured at the pins the
outcome can change one ``clk`` period earlier or later than listed. Both
sides of it are whole banks. ``CONFIGURED`` passes through a synchronizer
that ``presetn`` clears, so it reads the core's state only from a read
whose setup phase ends at the fifth ``pclk`` edge after ``presetn`` rises,
or later. An earlier read returns 0, and so does ``COMMIT_PENDING``. No
bank is sent again after a later ``rst_n`` until a ``COMMIT`` written after
the release has completed.

The committed bank is never cleared. It is loaded only at a ``pclk`` edge
at which neither the request nor the release is up, and after ``presetn``
only by a ``COMMIT`` written after the release. That ``COMMIT`` loads it no
earlier than the sixth ``pclk`` edge after ``presetn`` rises (two for the
release, the setup and access edges, then the enable and the load), so more
than 100 ns after ``presetn`` is asserted however short the pulse, and 60 ns
in test mode, where the synchronizers are bypassed. The core captures for the last
time at most three ``clk`` edges (25.5 ns) after ``presetn`` reaches its
synchronizers, which the 8.51 ns bound on the reset wires puts within 34 ns
of the pin, so no capture can meet a change of the bank.

The bank loads from a registered enable that ``presetn`` clears, set at the
``pclk`` edge after the ``COMMIT`` write's access edge and loading the bank
at the next one. The request rises one edge after the load. A ``presetn``
that reaches the shadow registers before the load edge has therefore
cleared the request flop by the request edge, so a bank loaded while the
shadow registers are being reset is never requested. The send starts only
at an edge at which the bank loads, so a ``presetn`` that clears the
enable before that edge sends nothing, whatever the bank holds. This holds because
the reset tree behind the synchronizer is timed within one ``pclk`` period
by the recovery checks of its release, and in test mode the reset wires to
every flop are bounded to 8.51 ns (``constraints/crossings.sdc``). A
``COMMIT`` written while the ``pclk`` side sends its bank again after
``rst_n`` alone waits with its copy pending until that send has completed,
and a ``presetn`` in between clears the pending copy and the enable
together, so the bank is not loaded.

Software cannot tell which configuration the core holds after ``presetn``,
so the slot bases in use can differ from one reset to the next. After every
``presetn`` software writes the shadowed registers and ``COMMIT`` again.
Frames can be written at and tracked from the slot bases of either the
earlier or the interrupted commit until the frames-tracked count of
``FRAME_COUNT`` has advanced by three, counted from a read of ``FRAME_COUNT``
at least ten ``pclk`` cycles after ``COMMIT_PENDING`` reads 0, so both slot
sets stay reserved until then. Two frames can be queued for tracking when
the commit completes, and the frame after them is the first that is tracked
against a frame written on the new bases.

Release 1.0 lacks this. Its committed bank is reset by ``presetn``, and a
``presetn`` between C1 and C3 lets the core capture the reset values (slot
bases 0, identity homography) as a configuration, so on release 1.0
``presetn`` must not be asserted while ``COMMIT_PENDING`` is set.

Register file
-------------

The register file sits in the ``pclk`` domain. Every access takes two
``pclk`` cycles (setup and access). Shadowed registers are written by
software and copied into the committed bank when ``COMMIT`` is written,
which then crosses to the core by a four-phase request and acknowledge. A
write to a shadowed register while ``COMMIT_PENDING`` is set completes with
``apb_pslverr`` high and changes nothing. An access to an address not listed
completes with ``apb_pslverr`` high, reads zero and changes nothing. A
write of ``COMMIT`` while ``COMMIT_PENDING`` is set also fails with
``apb_pslverr``. Writes to read-only registers are ignored without an error.
Registers read back the value written. Out-of-range values of
``PIXEL_SHIFT`` and ``ITER_MAX`` are mapped where the core uses them.
Reserved bits read zero.

The core keeps two committed copies. The stream copy is taken when a frame
starts (``pix_tuser``). The tracking copy is taken at the same moment, queued
with that frame, and used when tracking of that frame begins.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - copy
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F464531
     - none
     - block identifier
   * - 0x004
     - ``COMMIT``
     - RW
     - 0
     - none
     - write bit 0 = 1 requests a commit. Read: bit 0 ``COMMIT_PENDING``, bit 1 ``CONFIGURED`` (the core holds a configuration)
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - none
     - sticky event bits, listed below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x7FF
     - none
     - one enable per ``STATUS`` bit
   * - 0x010
     - ``STREAM_CONFIG``
     - RW
     - 0
     - stream
     - bits 3:0 ``PIXEL_SHIFT`` (0 to 8, larger values act as 8), bit 8 ``PREVIOUS_VALID``
   * - 0x014
     - ``EIGEN_THRESHOLD``
     - RW
     - 0x1000
     - stream
     - bits 25:0, threshold t of the eigenvalue test
   * - 0x018, 0x01C, 0x020
     - ``SLOT_BASE0`` to ``SLOT_BASE2``
     - RW
     - 0
     - stream
     - bits 31:12, DRAM base address of each slot (4 KB aligned, bits 11:0 read zero)
   * - 0x024
     - ``TRACK_CONFIG``
     - RW
     - 0x0405
     - tracking
     - bits 2:0 ``ITER_MAX`` (0 acts as 1, 6 and 7 as 5), bits 15:8 ``EPSILON`` (1/64 pixel)
   * - 0x028
     - ``OUTLIER_THRESHOLD``
     - RW
     - 0x0080
     - tracking
     - bits 15:0, residual limit (1/64 pixel)
   * - 0x02C
     - ``W_MINIMUM``
     - RW
     - 0x00008000
     - tracking
     - signed, 16 fraction bits
   * - 0x030 to 0x050
     - ``H0`` to ``H8``
     - RW
     - identity
     - tracking
     - homography coefficients, signed 32 bits (``H0``, ``H4``, ``H8`` reset to 0x00010000, the others to 0)
   * - 0x060
     - ``LOOP_CYCLES_MAX``
     - RO, write clears
     - 0
     - none
     - bits 4:0, largest Gauss-Newton loop length seen since the last clear
   * - 0x064
     - ``FRAME_COUNT``
     - RO
     - 0
     - none
     - bits 15:0 frames built (counted at frame start), bits 31:16 frames tracked (counted when the summary record is sent)
   * - 0x070
     - ``BIST_CONTROL``
     - RW
     - 0
     - none
     - bit 0 ``START``: a rising edge starts one March C- run on every macro
   * - 0x074
     - ``BIST_STATUS``
     - RO
     - 0
     - none
     - bits 14:0 done, bits 29:15 pass, one bit each per macro, cleared when a run starts

``LOOP_CYCLES_MAX``, ``FRAME_COUNT`` and ``BIST_STATUS`` cross from the core
by a request and acknowledge handshake and can be up to about ten ``pclk``
cycles old when read.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``FRAME_DONE``
     - the summary record of a tracked frame has been sent
   * - 1
     - ``WRITE_ERROR``
     - a write response other than OKAY arrived
   * - 2
     - ``READ_ERROR``
     - a read response other than OKAY arrived
   * - 3
     - ``OVERRUN``
     - a frame was discarded because tracking still read its slot
   * - 4
     - ``BOX_OVERFLOW``
     - a 33rd box would have opened
   * - 5
     - ``SHORT_LINE``
     - a line ended before 640 beats and was padded
   * - 6
     - ``LONG_LINE``
     - beats beyond 640 in a line were dropped
   * - 7
     - ``SHORT_FRAME``
     - a frame started before 480 lines and the last one was padded
   * - 8
     - ``LONG_FRAME``
     - lines beyond 480 were dropped
   * - 9
     - ``UNFRAMED``
     - beats were dropped while waiting for ``pix_tuser`` (set again by each later run of dropped beats)
   * - 10
     - ``BIST_DONE``
     - a BIST run has finished

The BIST macro order is: 0 and 1 the level-0 line buffers, 2 the level-1 line
buffer, 3 to 6 the window-sum buffers, 7 to 14 the tile cache (bank 0 low and
high half, then banks 1, 2 and 3). A BIST run overwrites every macro, so it
is started only while no frame is streaming, and is followed by ``rst_n``.

DRAM layout
-----------

Each of the three slots holds one frame's pyramid and descriptors, at these
byte offsets from its ``SLOT_BASE``. Pixels are eight bits, one byte each, in
raster order. Frame number k (counting built frames from zero after
``rst_n``) is written into slot k mod 3.

.. list-table:: Slot layout
   :header-rows: 1

   * - offset
     - contents
     - row pitch (bytes)
     - size (bytes)
   * - 0x00000
     - level 0, 640 x 480
     - 640
     - 307,200
   * - 0x4B000
     - level 1, 320 x 240
     - 320
     - 76,800
   * - 0x5DC00
     - level 2, 160 x 120
     - 160
     - 19,200
   * - 0x62700
     - level 0 descriptors, 80 x 60, 8 bytes each
     - 640
     - 38,400
   * - 0x6BD00
     - level 1 descriptors
     - 640
     - 38,400
   * - 0x75300
     - level 2 descriptors
     - 640
     - 38,400

A slot takes 0x7E900 bytes (518,400). Software places the slots so that they
do not overlap. The descriptor of feature (i, j) on level L lies at
``0x62700 + 38400 L + 8 (80 j + i)``.

.. list-table:: Descriptor (64 bits, little-endian)
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - ``m_xx``, signed
   * - 35:18
     - ``m_xy``, signed
   * - 53:36
     - ``m_yy``, signed
   * - 59:54
     - exponent E
   * - 60
     - valid
   * - 63:61
     - zero

An invalid descriptor is all zero.

Every pyramid row and descriptor row is written as one burst of full beats,
split at 4 KB boundaries. Level 1 row y is written once level 0 row
min(2y + 2, 479) has arrived, and level 2 row y once level 1 row
min(2y + 2, 239) exists. The descriptors of grid row j on level L are
written once the gradient rows of that row's windows exist (level 0 row
8j + 9, level 1 row 4j + 7, level 2 row 2j + 6, each clamped to the level's
last row).

Result records
--------------

For each tracked frame the result stream carries 4,800 feature records in
raster order of the grid, then two records for each open box in box-table
order, then one summary record with ``res_tlast``. The stream waits for
``res_tready`` and never drops a record: back-pressure stalls tracking.

.. list-table:: Feature record (bits 63:62 = 00)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - flow x, signed, 1/64 pixel of level 0, from the previous frame to the current one
   * - 31:16
     - flow y
   * - 38:32
     - grid column i (0 to 79)
   * - 44:39
     - grid row j (0 to 59)
   * - 47:45
     - iterations on level 2
   * - 50:48
     - iterations on level 1
   * - 53:51
     - iterations on level 0
   * - 54
     - valid: all three descriptors valid and no error
   * - 55
     - outlying
   * - 56
     - clamped to the fetched region on some level
   * - 57
     - no prediction (the denominator was below ``W_MINIMUM``)
   * - 58
     - error: a read error on this feature's data, a write error in its own slot, or a write error in a pyramid row of its previous slot
   * - 61:59
     - zero

.. list-table:: Box record, first beat (bits 63:62 = 10)
   :header-rows: 1

   * - bits
     - field
   * - 61:57
     - box index (0 to 31)
   * - 56:50
     - first grid column
   * - 49:43
     - last grid column
   * - 42:37
     - first grid row
   * - 36:31
     - last grid row
   * - 30:18
     - number of cells
   * - 17:0
     - zero

.. list-table:: Box record, second beat (bits 63:62 = 11)
   :header-rows: 1

   * - bits
     - field
   * - 61:31
     - sum of the cells' flow x, signed
   * - 30:0
     - sum of the cells' flow y, signed

.. list-table:: Frame summary record (bits 63:62 = 01)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - number of boxes (0 to 32)
   * - 6
     - box overflow in this frame
   * - 7
     - some feature record of this frame had its error bit set
   * - 31:16
     - frame number (frames tracked since ``rst_n``, from zero)
   * - 61:32, 15:8
     - zero

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - fill (port A) and lane or template read (port B) of one tile-cache word in one cycle
     - cannot happen: a context's words are filled before the engine is allowed to read that context and level, and a context is refilled only after its last read
   * - pyramid write and template or region read of one DRAM row
     - the read is issued only after the write response of that row has arrived (committed-row counters per slot), so it returns the new data
   * - write of the slot being read by tracking
     - cannot happen: a frame whose slot is still read is discarded (``OVERRUN``)
   * - APB write to a shadowed register and ``COMMIT``
     - a write while ``COMMIT_PENDING`` is set fails with ``apb_pslverr`` and changes nothing. The commit copies the shadow registers as they are when ``COMMIT`` is written
   * - ``COMMIT`` and ``pix_tuser``
     - the frame takes the copy that the core holds at its first beat. A commit that completes later applies to the next frame
   * - result back-pressure
     - tracking stops after two records are held, the pixel port goes on, and a frame whose slot is still read is discarded
   * - write master held back by the interconnect (``axi_wr_awready`` or ``axi_wr_wready`` low, ``axi_wr_bvalid`` late), for any time
     - the pixel port stalls (``pix_tready`` low) before a row that would overwrite a pyramid row or window row not yet written out, and goes on once it is written. No pyramid row or descriptor is lost or changed, and with a write slave that answers at once the port takes a beat every cycle within a frame's lines
   * - ``rst_n`` alone during traffic
     - see Resets: the frame in progress is lost, records stop without a summary, AXI transactions are abandoned
   * - ``presetn`` alone during traffic
     - see Resets: the core goes on with its configuration, ``STATUS`` is cleared
   * - ``presetn`` and a commit in flight
     - see Reset during a commit: the core holds the configuration before the commit, the committed bank or none
   * - two write responses, or a write and a read error, for one frame
     - each sets its bit, the interrupt is raised once per bit
