Chetwynd-OFE specification
==========================

Chetwynd-OFE tracks 4,800 features on an 80 x 60 grid between consecutive
640 x 480 luma frames with pyramidal Lucas-Kanade, compares each flow vector
with the motion that a road-plane homography predicts, and merges the
outlying vectors into at most 32 boxes a frame. It is one flat block,
``ofe``, in IHP SG13G2, clocked at 117.5 MHz (8.51 ns) with an asynchronous
50 MHz APB domain, and it holds 15 two-port SRAM macros. The ports,
registers, DRAM layout and record formats are given in :doc:`interface`.

The Lucas-Kanade formulation follows *Reliable FPGA-based real-time optical
flow estimation* (sections on the iterative solution and the pyramid), and
the streamed gradient and window-sum hardware follows the line-buffered
gradient stage of *Asynchronous high-speed feature extraction image sensor*
(chapter on the feature-extraction pipeline).

Frame flow
----------

Frame n enters on the pixel stream, one sample a beat in raster order. The
pyramid builder frames itself on ``pix_tuser`` and ``pix_tlast``, builds
three levels and writes them to DRAM slot n mod 3 for the next frame. The
tensor unit sits on the same stream and writes one descriptor per feature
and level beside the pyramid. The iteration engine tracks each feature of
frame n back into frame n - 1, reading the current frame's templates and
descriptors and the previous frame's pyramid from DRAM. The predictor gives
the displacement that the homography predicts for each feature, and the
clustering unit merges outlying features into boxes.

Tracking of grid row j starts once the write responses of every row it needs
have arrived: level 0 rows up to min(8j + 9, 479), level 1 rows up to
min(4j + 7, 239), level 2 rows up to min(2j + 6, 119), and the descriptor row
j of every level. The counters of committed rows are kept per slot, so the
tail of frame n is tracked while frame n + 1 is built. Tracking of a frame
also waits until every row of its previous slot is committed. Tracking runs
in raster order of the grid.

Framing
~~~~~~~

After ``rst_n``, and while the core holds no configuration, every beat is
accepted and dropped. Once a configuration is held, beats are dropped
(``UNFRAMED``) until one carries ``pix_tuser``. A line ends on
``pix_tlast``. A line that ends before 640 beats is padded by repeating its
last pixel (``SHORT_LINE``), and beats after the 640th of a line are dropped
up to ``pix_tlast`` (``LONG_LINE``). A line without ``pix_tlast`` ends after
its 640th beat as far as the builder is concerned, and later beats up to
``pix_tlast`` count as a long line. A ``pix_tuser`` before 480 lines ends the
frame: the beat that carries it is accepted at once and ``SHORT_FRAME`` is
set, the missing rows repeat the last complete row, and the new frame starts
after the padding. A ``pix_tuser`` inside a line, line 0 included, ends that
line as a short line, and the missing rows repeat it. Lines beyond 480 are
dropped up to the next ``pix_tuser`` (``LONG_FRAME``).

The port buffers two beats, so up to two beats after a short line are taken
before padding holds ``pix_tready`` low. After the 480th line the builder
forms the last rows of levels 1 and 2. Once the two beats are buffered, the
port takes no beat for 2,090 ``clk`` cycles with a write slave that accepts
every address and data beat and returns every response without wait states,
and for longer while the slave holds the write master back.

A row starts only once the rows that its data will overwrite have been
written out: the level-0 row history and the level-1 and level-2 rows by the
pyramid writer, and the window rows by the descriptor writer. Before level-0
row r, these are level-0 window row (r - 18) / 8 and level-2 window row
(r - 34) / 8, and on level 1 window row (r - 24) / 8, whose leaving the
one-row descriptor buffer lets the next row's window sums be fetched. Rows
4 and 10 of a frame wait for the previous frame's last level-1 row. While
the write master is held back, ``pix_tready`` therefore stays low at the
start of a row for as long as needed, and no row or descriptor is lost.
With a write slave that answers at once the port takes a beat every cycle
within a frame's lines.

Slots, overrun and the first frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each frame start the builder takes the stream copy and chooses the next
slot, (previous slot + 1) mod 3, starting at slot 0 after ``rst_n``. If
tracking still reads that slot, as the current or previous slot of a frame
being tracked or queued, the frame is accepted and discarded, ``OVERRUN`` is
set, and the next frame is built without tracking. The beats of a discarded
frame are dropped up to the next ``pix_tuser`` and set no framing bit.
Otherwise the slot's base address is stored with the slot from
``SLOT_BASE``, and every later read or write of the slot uses the stored
address, so software can move the buffers at any commit.

A frame is tracked when the frame before it in the stream was built, or,
for the first frame built after ``rst_n``, when ``PREVIOUS_VALID`` is set in
its stream copy. In that case slot 2 is taken as holding a complete pyramid
at the address in ``SLOT_BASE2``.

A frame being tracked or queued holds its slot and its previous slot until
its record of feature (79, 59) passes from the engine to the clustering
unit. At most two earlier records then wait in the result port, so the
record leaves the port after at most two others, and two ``clk`` cycles
later while ``res_tready`` is high. The frame's box and summary records
follow it.

Each slot keeps an error bit for its pyramid rows and one for its descriptor
rows. Both are cleared when a frame starts in the slot, and each is set by a
write response other than OKAY for a row of its kind.

Pyramid
~~~~~~~

Each sample is reduced to eight bits with s = ``PIXEL_SHIFT``::

    p = min(255, (tdata + (s > 0 ? 2^(s-1) : 0)) >> s)

Level 0 is the reduced frame. Level k + 1 is level k filtered with the
binomial kernel w = (1, 4, 6, 4, 1) in both directions and decimated by
two, with edge replication::

    L[k+1](x, y) = (sum over i, j in 0..4 of w[i] w[j] L[k](c(2x + j - 2), c(2y + i - 2)) + 128) >> 8

where c clamps to the level's row or column range.

Gradients, window and descriptor
--------------------------------

Feature (i, j) is centred at (8i + 4, 8j + 4) on level 0, (4i + 2, 4j + 2) on
level 1 and (2i + 1, 2j + 1) on level 2. Its window on each level is the
8 x 8 block from (cx - 3, cy - 3) to (cx + 4, cy + 4), and its template is the
10 x 10 block from (cx - 4, cy - 4) to (cx + 5, cy + 5). Every read outside a
level replicates the nearest edge pixel. The gradients at a window pixel are
the plain central differences::

    Ix = I(x + 1, y) - I(x - 1, y)
    Iy = I(x, y + 1) - I(x, y - 1)

The tensor unit sums a = sum Ix², b = sum Ix Iy and c = sum Iy² over the
window (a and c below 2^22, b a signed 23-bit value) and forms the
descriptor with the threshold t = ``EIGEN_THRESHOLD``::

    valid_eig = (a + c > 2t) and ((a - t)(c - t) > b²)
    det       = a c - b²
    L         = bit length of det                       (det >= 1)
    Dn        = det >> (L - 18) if L >= 18, else det << (18 - L)
    R         = floor((2^35 - 1) / Dn)                  (2^17 <= R < 2^18)
    K         = bit length of max(a, c, |b|)
    m_xx      = (c R) >> (K + 1)                         (arithmetic shifts)
    m_xy      = (-b R) >> (K + 1)
    m_yy      = (a R) >> (K + 1)
    E         = 16 + L - K

The descriptor is valid when valid_eig holds, det > 0 and 0 <= E <= 63;
otherwise it is all zero. The mantissas then satisfy \|m\| < 2^17, and
m 2^-E approximates the entries of the inverse matrix [[c, -b], [-b, a]] / det.
The smaller eigenvalue of the matrix exceeds t exactly when valid_eig holds,
so no square root is needed.

Prediction
----------

The homography maps a pixel of the current frame to the previous frame, both
in level-0 coordinates. At the level-0 centre (X, Y) = (8i + 4, 8j + 4)::

    U  = H0 X + H1 Y + H2
    V  = H3 X + H4 Y + H5
    W  = ((H6 X + H7 Y) >> 8) + H8
    d0x = sat16(floor(64 U / W) - 64 X)
    d0y = sat16(floor(64 V / W) - 64 Y)

H0 to H5 and H8 carry 16 fraction bits and H6 and H7 carry 24. If W is below
max(``W_MINIMUM``, 1) the feature has no prediction: d0 = (0, 0), its record
carries the no-prediction bit, and it is never outlying. Displacements are
signed 16-bit values in 1/64 pixel, and sat16 saturates to that range. The
engine's displacement d points from the current frame into the previous one,
so d0 is its prediction, and the reported flow is -d.

Iteration
---------

The engine runs level 2, then 1, then 0. The start displacement is
d0 >> 2 on level 2 and sat16(2 d) of the coarser level's result on levels 1
and 0. A level whose descriptor is invalid is skipped: it runs no iteration
and passes its start displacement on.

Each level fetches from the previous frame the region around its own start
displacement, so level 0 can follow the full reach of level 2. With
base = ds >> 6 for the start displacement ds, the integer part of d is held
within [base - 8, base + 8] on that level. The region is four 64-bit words
(32 pixels) wide, starting at the word that holds pixel
cx - 3 + base - 8, and 25 rows tall, starting at row cy - 3 + base_y - 8.
Rows outside the level repeat the edge row, and words outside it hold eight
copies of the edge pixel.

One iteration, with d = (dx, dy), ix = dx >> 6, fx = dx & 63 and likewise
for y, computes at every window pixel p = (cx - 3 + x, cy - 3 + y), for x
and y from 0 to 7, with P the previous frame and T the template::

    qx = px + ix,  qy = py + iy
    h0 = P(qx, qy) (64 - fx) + P(qx + 1, qy) fx
    h1 = P(qx, qy + 1) (64 - fx) + P(qx + 1, qy + 1) fx
    J  = (h0 (64 - fy) + h1 fy + 128) >> 8               (1/16 grey level)
    r  = 16 T(p) - J
    ex = sum r Ix(p),  ey = sum r Iy(p)                   (gradients of T)

and then, from the level's descriptor::

    delta_x = sat16((m_xx ex + m_xy ey) >> (E - 3))
    delta_y = sat16((m_xy ex + m_yy ey) >> (E - 3))

where a negative shift count is a left shift. The new displacement is
d + delta, each component saturated to 16 bits and then clamped: if its
integer part is below base - 8 or above base + 8 it is set to that bound
with a zero fraction, and the feature's clamp bit is set. The level ends
after ``ITER_MAX`` iterations, or earlier after an iteration in which
\|delta_x\| < ``EPSILON`` and \|delta_y\| < ``EPSILON`` (before clamping).

Outliers and records
--------------------

After level 0 the residual is \|dx - d0x\| + \|dy - d0y\|. A feature is
outlying when it is valid, has a prediction, and either its clamp bit is set
or its residual exceeds ``OUTLIER_THRESHOLD``. The record carries the flow
-d (saturated), the iteration counts, the flags and the error bit. The error
bit is set when a read response for the feature's data was not OKAY, when
either error bit of the frame's own slot is set, or when the pyramid bit of
its previous slot is set, at the time the record is formed. Tracking reads
no descriptor of the previous slot, so a failed descriptor write there marks
no record and is reported by ``WRITE_ERROR`` alone. A record with the error
bit set is not valid.

Clustering
~~~~~~~~~~

The clustering unit labels outlying grid cells in raster order with
4-connectivity. It keeps one label per column for the row above (80 entries)
and the label of the cell to the left. For an outlying cell:

* with no labelled neighbour, a box opens in the lowest free entry of the
  32-entry table. If none is free, the cell joins the box whose bounding box
  is nearest in Manhattan distance, the lowest index winning a tie, and the
  frame's box overflow is set;
* with one labelled neighbour, or two with the same label, the cell joins
  that box;
* with two different labels, the box with the higher index is merged into
  the lower, every label that named it is rewritten, its entry is freed, and
  the cell joins the merged box.

A box keeps its bounding box in grid units, its cell count and the sums of
its cells' flow. After grid row 59 the open boxes are sent in table order,
then the summary record.

Throughput and the loop
-----------------------

A feature takes at most 15 (64/LANES + 10) + 30 cycles with five iterations
on every level, 420 cycles at four lanes, while the first beat of each read
burst arrives within 40 ``clk`` cycles of its address handshake. An
iteration takes 64/LANES + 10 cycles: the seven-cycle loop below brings the
first patch row to the lanes, one beat of LANES pixels enters the lanes each
cycle, and the last beat needs three more stages (the lerps and the
residual, the products, their final add) before its products enter the
accumulators, which is loop cycle 0 of the next iteration.

.. list-table::
   :header-rows: 1

   * - loop cycle
     - stage
   * - 0
     - last row's products enter the accumulators
   * - 1, 2
     - update = inverse x sums, carry-save then final add
   * - 3
     - new displacement, convergence test, window origin and fraction, bank addresses
   * - 4
     - SRAM read
   * - 5
     - read data registered at the macro edge
   * - 6
     - row alignment into the lane registers
   * - 7
     - first patch row reaches the lanes

Loop cycle 3 does not wait for the new displacement. Besides d and the
window origin, the engine keeps for each component the integer part of d
less its low limit and less its high limit, where a limit is the clamp
bound or, where that bound lies beyond the 16-bit range, the saturation
bound. The delta is added to all three at once: the signs of the two
offset sums are the clamp tests, and the origin sum gives the next window.
The first read of the next iteration is formed for each of the nine pairs
of clamp outcomes, and the tests choose among them last.

The engine counts the cycles from loop cycle 0 to the cycle in which the next
iteration's first patch row reaches the lanes, and keeps the largest count
in ``LOOP_CYCLES_MAX``. The requirement's bound on the loop is 10 cycles.

Each level begins with loading the level's 10 x 10 template from the tile
cache into registers, one row a cycle (ten cycles), which with the record
makes the 30 cycles a feature beyond the iterations. The model's cycle count
of a feature is 30 + (64/LANES + 10) times the sum of its iteration counts.

The engine works on two features at a time, in two cache contexts, and
alternates them level by level: A on level 2, B on level 2, A on level 1, and
so on. The fetch of A's level-1 region, which depends on A's level-2 result,
runs while B iterates on level 2. A context's next feature is fetched while
the other context finishes level 0.

Tile cache
~~~~~~~~~~

The cache holds 1,024 64-bit words in four banks, each bank two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros side by side (pixel k of a word in
bits 8k + 7 to 8k). Word w of region row r lies in bank (w + 2r) mod 4, so
any 2 x 2 block of words lies in four different banks and port B serves one
such block a cycle. At four lanes a cycle's source pixels (five pixels of
two rows) lie within such a block. Each context takes 128 addresses of every
bank: 32 for each level's region (one per region row) and 32 for the
templates (ten rows per level). Port A takes fills, port B serves the lanes
and the template loads.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - everything except the APB register file
   * - ``pclk``
     - 20 ns (50 MHz)
     - APB register file and ``irq``

The clocks are asynchronous. Configuration crosses from ``pclk`` to ``clk``
as one bank, qualified by a four-phase request and acknowledge whose two
signals pass through two-flop synchronizers. Each side holds the handshake
idle while the other domain's reset, synchronized into its own, is asserted.
From release 1.1 the committed bank has no reset. It is loaded only by a
``COMMIT`` with no request or release up, and after ``presetn`` no earlier
than 80 ns after its assertion, later than the core's last capture
(interface, Reset during a commit).
Single events cross as toggles through two-flop synchronizers, and
multi-bit status through a second request and acknowledge handshake.
``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-flop synchronizers in their own domains.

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

In test mode the reset synchronizers are bypassed so that the reset ports
drive the flops directly, and ``scan_en`` opens every clock gate. Every flop
is a scan flop, on eight chains balanced by flop count and split by clock
domain, with a lockup latch where a chain changes domain. No chain ends on
a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` cells
behind ``ofe_clock_gate``, one for each unit enable.

Memories and stage budget
-------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um)
     - 7
     - level-0 row history (two), level-1 and level-2 rows (one), window sums (four)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um)
     - 8
     - tile cache, four 64-bit banks

A stage has 8.51 ns less 0.26 ns of setup uncertainty, 5% derates on its
clock and data paths (about 0.43 ns) and about 0.18 ns for the scan
multiplexer, which leaves about 7.6 ns of logic and wire. A read takes
6.56 ns at the slow corner on the 512x32 macro and 5.26 ns on the 256x32
macro, leaving about 1.3 ns and 2.7 ns. Every read is therefore registered
at the macro edge with no logic in front of the flop, inside the wrappers
``ofe_sram_line`` and ``ofe_sram_tile``, which also tie ``A_DLY`` and
``B_DLY`` high and route the memory test through the macros' own BIST pins,
so no test multiplexer lies in a functional path.

The macros' input hold times reach 1.07 ns at the slow corner and 0.40 ns at
the fast one. Each macro's clock pin is therefore driven from an earlier tap
of the clock tree, about 0.6 ns ahead of the registers that face it at the
slow corner, which clears hold at its inputs and gives the read path the
same margin. Every macro input is driven from its pin edge. A register that
alone feeds one macro's address or control pins is placed in front of them
after global placement, and any other net (a bank address shared by two
macros, a BIST control shared by all fifteen, an input from logic) reaches
each group of pins within 120 um through a buffer placed there. Write-data
registers stay with the logic that computes them, because moved to the pins
they stretched their input paths by 1.6 ns (run S3).

Memory test
~~~~~~~~~~~

The BIST controller runs March C- ({up w0} {up r0 w1} {up r1 w0} {down r0 w1}
{down r1 w0} {up r0}) on every macro, the seven 512-word macros first and
the eight 256-word macros after them. Writes go through port A's BIST pins
and reads through port B's, with all-zero and all-one data. Each wrapper
compares its registered read data and keeps a sticky fail bit. A run is
started through ``BIST_CONTROL`` and read back through ``BIST_STATUS``.

Size
----

The plan estimated 31,000 instances. The first synthesis (run S1) showed
every large unit well above its estimate, so the planned size was corrected
to 89,000 instances at four lanes, from the area-oriented mapping of each
unit (run S1a). The limits allow twice that as ``cells``, because the
mapping settings alone move the count by about half (S1 with the
delay-oriented mapping has 126,380 cells).

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - corrected (S1a)
     - reason
   * - ``u_engine``
     - 18,000
     - 34,048
     - four 18 x 27 products of the update within loop cycles 1 and 2
   * - ``u_tensor``
     - 3,500
     - 24,439
     - three window-sum paths and the descriptor arithmetic
   * - ``u_cluster``
     - 2,500
     - 9,037
     - 32 boxes of 97 bits held in flip-flops
   * - ``u_pyramid``
     - 2,500
     - 8,441
     -
   * - ``u_registers`` and the AXI and result interfaces
     - 2,500
     - 8,425
     - the 438-bit configuration held three times (shadow, committed bank, core copy)
   * - ``u_predictor``
     - 2,000
     - 2,627
     -
   * - ``u_bist``
     - about 1,500
     - 247
     - one March C- sequencer shared by the 15 macros
   * - top level
     -
     - 58
     -
   * - total
     - 31,000 and the BIST
     - 87,322, planned as 89,000
     -

Floorplan
---------

The block is a 3:2 rectangle whose long north edge abuts the interconnect
switch. Utilization is the standard-cell area of the scan-inserted netlist
plus the macro area, over the core area, as ``initialize_floorplan
-utilization`` counts it, and starts at 53%. The macros take 1.82 mm². With
about 0.75 mm² of cells the core is about 4.85 mm², or 2,700 x 1,800 um. The
outline is set from the first synthesis and frozen at RTL freeze.

The eight tile-cache macros form two columns of two facing pairs in the
north-east, bank k being two macros side by side. The upper macro of a pair
is placed R0 and the lower MX, so that both pin edges face a shared channel.
The seven line buffers form facing pairs in the south-west, four in the
column at the west edge and three in the column beside it, so that the
shorter column leaves room under the tile cache. Sides without pins get a
40 um halo. A pin edge gets a 10 um keep-out for pin access, and the channel
beyond it holds at least 60 um of rows for the logic that talks to the
macros. Every channel holds 120 um of rows and the two columns of each
block stand 160 um apart, because a channel of the tile cache carries about
3,000 nets that can leave it only by its open end and the gap between the
columns (run G0), and the line-buffer channels showed the same overflow at
their open end (run G1). Placement is flat: no unit is held in a region. Fitted
into boxes drawn from the plan's areas, the units lost 1.1 ns and took 3.5
times the wire length of the flat placement (run P0), so the placer is left
to group each unit by its connections. The channels are left open to it as
well: soft blockages that kept global placement out of them moved the tile
cache's fill and write-data logic west of the tile cache, and global route
then overflowed across the bank row (4,239 against 354, run F5). In the flat placement of run F2 the
engine lies east of the line buffers and south of the tile cache, the
tensor unit along the south edge, the pyramid builder and the clustering
unit in the middle, and the register file by the west edge.

Every north port has its register next to its pin, and the handshake inputs
also drive logic ahead of it (interface, Ports). The north pin order, from
west to east, is: pixel stream, write master, ``clk`` and ``rst_n``, read
master, results. APB, ``irq`` and the test ports are on the west edge.
Signals use Metal1 to Metal5.

Power grid
----------

The block takes supply at six taps per rail, three on the south edge and
three on the west edge, each a 20 um block pin on TopMetal1 at the points
frozen with the outline. TopMetal1 collectors run along the south edge,
below the core, and along the west edge. TopMetal1 straps, drawn 20 um
wide and widened to 23 um about their centres by the floorplan stage (20 um
in releases 1.0 and 1.1), run
north and south across the whole core at 109.3 um pitch for each rail, with
VDD and VSS alternating every 54.65 um, and end on the south collector of
their rail. Metal1 rails follow the rows and reach each strap of their rail
through a via stack six cuts wide. Over the macros, Metal5 straps (2.2 um at
18.9 um pitch) cross the Metal4 supply pins and meet the TopMetal1 straps
above them. TopMetal2 is left to the chip.

The taps of both rails lie on the south edge, 24 um apart, so the two south
collectors, both on TopMetal1, cannot both be whole. The VDD collector lies
along the edge (y 0 to 21 um) and passes through the VDD taps, and the VSS
collector lies above it (y 22.64 to 43.64 um). The VDD collector is cut
where each VSS tap rises to its collector, and the VDD straps stop short of
the VSS collector. Metal5 plates under both crossings carry VDD, joined to
the TopMetal1 above them by TopVia1 arrays. On the west edge the VDD
collector lies outside the VSS collector, as the taps do.

Rows cut short by the macros form two channels, one between the line-buffer
columns (x 735 to 815 um) and one between the tile-cache columns (x 2,481 to
2,560 um). A channel narrower than a strap pitch can fall between the straps
of one rail, and its rails then reach no strap of that rail. Each channel
therefore gets a strap of every rail that the regular pitch leaves out.

Metal5 runs east and west, parallel to the Metal1 rails, so a Metal5 strap
over the cells would reach the rails only through TopMetal1. The straps at
54.65 um keep every rail within 55 um of a stack of its rail, and the rails
stay within their current limit, so the cells get no Metal5 mesh and Metal5
is left to the signals. The grid takes 1.7% of the Metal5 track length over
the cells (the stack landings) and 39% over the macros.

Load
~~~~

The limit on static drop is 24 mV (2%) at 1.25 times the virus power, which
is 1.6% at the virus power itself. The virus draws 148.9 mW (129.8 mW in the
cells and 19.2 mW in the 15 SRAMs, none over 1.8 mW), which gives 155.1 mA a
rail at 1.25 times. The load follows the placed instances:

.. list-table::
   :header-rows: 1

   * - region
     - virus power
   * - west third of the core (x below 1,104 um)
     - 53.0 mW, 33.2 mW of it in the north half
   * - middle third
     - 48.2 mW
   * - east third
     - 47.7 mW
   * - mean over the core
     - 20.6 mW/mm²
   * - busiest strap column, x 775 to 884 um (the line-buffer channel), macros spread over their width
     - 7.6 mW, 1.5 times the mean column
   * - busiest 100 um square of cells
     - 0.84 mW (84 mW/mm²)

Budget
~~~~~~

The sheet and via resistances are the kit's, from the SG13G2 technology LEF
of the standard-cell library (sections ``LAYER Metal1`` to ``LAYER
TopMetal1`` and ``VIARULE viaTop1Array``): 0.135 ohm/sq for Metal1, 0.103
ohm/sq for Metal2 to Metal5, 0.021 ohm/sq for TopMetal1, 20 ohm for each cut
of Via1 to Via4 and 4 ohm for each cut of TopVia1. The 24 mV is split for
each rail as follows.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - sizing
   * - taps and south collectors
     - 8 mV
     - A south tap feeds about 550 um of collector each way. The east tap
       carries 54 mA, and half of it spread along 21 um of TopMetal1 drops
       27 mA x 0.021 ohm/sq x 550 um / (2 x 21 um) = 7.4 mV at the far end.
   * - TopMetal1 straps
     - 7 mV
     - A strap fed from the south end drops rho J L² / (2 w/P) at the north
       end. With J = 21.4 nA/um² (155.1 mA over the core) and L = 2,200 um,
       7 mV needs w/P = 0.155 of each rail. 20 um at 109.3 um gives 0.183,
       and the busiest column then takes 9 mV, 2 mV of it from the margin.
       Release 1.2's 23 um gives 0.210.
   * - crossings, stacks and rails
     - 3 mV
     - A Metal5 plate with its two TopVia1 arrays measures 0.16 ohm and
       carries one strap's current (10 mA at most). A stack of six cuts on
       each via level measures 14 ohm and carries 72 uA in the busiest
       square. A rail runs at most 55 um to its stack (0.3 mV there).
   * - margin
     - 6 mV
     - 25% of the limit

With this grid on the final layout of run F2, the sign-off's static
analysis at the virus power gives 0.95% (11.4 mV) on VDD and 0.94% (11.3 mV)
on VSS, which is 14.25 and 14.17 mV at 1.25 times (run I1). The worst drop of each rail lies at a
cluster of large clock buffers beside the tile cache: VDD in the channel
between its columns (2,548, 1,765 um) and VSS below bank 2 (2,239, 1,603 um).

Current density
~~~~~~~~~~~~~~~

The limits are the kit's average DC current densities (``DCCURRENTDENSITY
AVERAGE`` in the same sections of the technology LEF). The currents are
those of the analysis at 1.25 times the virus power.

.. list-table::
   :header-rows: 1

   * - place
     - current
     - limit
   * - busiest tap (VDD south, x 2,749 um)
     - 54 mA on a 20 um pin, 2.7 mA/um
     - 15 mA/um on TopMetal1
   * - TopVia1 arrays beside the cut in the VDD collector (408 cuts each)
     - 21 mA, 0.052 mA a cut
     - 1.4 mA a cut
   * - Metal5 plate under a VSS tap
     - 20 mA over 21 um, 0.97 mA/um
     - 2 mA/um
   * - TopVia1 arrays joining a VDD strap to its plate (161 cuts)
     - 10 mA, 0.064 mA a cut
     - 1.4 mA a cut
   * - rail stacks, Via1 to Via4 (6 cuts)
     - 0.22 mA, 0.037 mA a cut
     - 0.4 mA a cut
   * - Metal1 rails (0.44 um)
     - 0.26 mA, 0.59 mA/um
     - 1 mA/um

A tap pin needs at least 3.6 um of TopMetal1 for the busiest tap's current.
The pins stay 20 um wide, as frozen with the outline.

Hot spots
~~~~~~~~~

The hot spots of release 1.1 are the worst local maxima of each rail's
drop at 1.25 times the virus power: each the worst cell pin within 40 um of
itself and at least 40 um from a worse one, ten a rail. They are read from
the sign-off's power and IR checks alone on release 1.1's final database
(run I2, ``make hot-spots``, ``flow/ir_spots.py``). The drop of each is
split along its way from the taps: the collector part is the least drop
of a cell pin under the foot of the nearest strap of the rail (the taps,
the collector and one rail stack), the strap part is the least drop under
that strap within 40 um of the spot's height less the collector part, and
the local part is the rest (the rail stacks and rails around the spot and
its own cells' current). These are readings of cell pins, not of the
grid's nodes, so each part holds the last stack and rail piece of the pin
that it reads. The clock buffers are those within 40 um of the spot and
their share of the power of all cells there. "Expected" is the drop that
the quick analysis gives on release 1.2's database (straps at 23 um, no
buffer moved; ``make spread-expected``) with release 1.1's instance
powers; "1.2" is the figure of release 1.2's sign-off (``make
eco2-hot-spots``, run I3), at the same places. These three make targets
run at commit 6ab822f. "2.0" is the figure of release 2.0's sign-off at the
same places (``make hot-spots``, run J4), a new layout whose cells and
clock buffers around each place differ from release 1.2's. Eighteen spots
fell by 0.03 to 1.87 mV; VDD 9 and VSS 8, in the strip between the top row
of engine banks and the north edge, where release 2.0 has the clock feed's
branch, rose by 0.41 and 0.39 mV. Release 2.0's worst pins are 14.40 mV on
VDD and 12.74 mV on VSS, against a limit of 24 mV.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 20 12 8 8 8

   * - rail, spot (um)
     - beneath
     - 1.1 (mV)
     - collector / strap / local (mV), share from the taps
     - clock buffers (mW), share
     - expected (mV)
     - 1.2 (mV)
     - 2.0 (mV)
   * - VDD 1 (2,090.9, 2,029.9)
     - row channel between tile-cache banks 0 and 1, west column
     - 15.35
     - 8.49 / 5.19 / 1.67 (89%)
     - 0.190, 45%
     - 14.60
     - 14.60
     - 13.64
   * - VDD 2 (2,216.4, 1,606.0)
     - row below tile-cache bank 2, west column: ``clkbuf_6_61_0`` and ``clkbuf_6_60_0``
     - 14.99
     - 8.46 / 5.06 / 1.47 (90%)
     - 0.303, 63%
     - 14.30
     - 14.30
     - 13.06
   * - VDD 3 (1,691.8, 1,350.0)
     - west of tile-cache bank 3: the clock's delay buffers ``delaybuf_15`` to ``_18``, ``clkbuf_3_6_1``
     - 14.95
     - 4.14 / 7.60 / 3.22 (79%)
     - 0.228, 88%
     - 14.25
     - 14.26
     - 12.39
   * - VDD 4 (2,293.6, 2,022.6)
     - row channel between banks 0 and 1, west column, fill unit
     - 14.89
     - 8.46 / 5.05 / 1.38 (91%)
     - 0.185, 52%
     - 14.14
     - 14.15
     - 13.67
   * - VDD 5 (2,180.4, 2,029.4)
     - row channel between banks 0 and 1, west column
     - 14.82
     - 8.67 / 4.98 / 1.17 (92%)
     - 0.072, 19%
     - 14.08
     - 14.08
     - 13.72
   * - VDD 6 (2,405.0, 2,022.3)
     - row channel between banks 0 and 1, west column, AXI read unit
     - 14.80
     - 7.92 / 5.39 / 1.48 (90%)
     - 0.097, 41%
     - 14.05
     - 14.05
     - 13.49
   * - VDD 7 (2,100.4, 1,606.0)
     - row below bank 2, west column
     - 14.73
     - 8.67 / 4.73 / 1.34 (91%)
     - 0.152, 59%
     - 14.04
     - 14.04
     - 13.01
   * - VDD 8 (1,999.9, 2,234.0)
     - north of bank 0 at the core's north edge, AXI read unit
     - 14.72
     - 8.49 / 5.12 / 1.12 (92%)
     - 0.026, 14%
     - 13.98
     - 13.98
     - 13.95
   * - VDD 9 (2,068.6, 2,234.5)
     - north of bank 0 at the core's north edge
     - 14.69
     - 8.49 / 5.12 / 1.08 (93%)
     - 0.026, 14%
     - 13.94
     - 13.94
     - 14.35
   * - VDD 10 (2,551.7, 1,666.8)
     - channel between the tile-cache columns beside bank 2: ``clkbuf_6_62_0``
     - 14.68
     - 6.92 / 5.57 / 2.19 (85%)
     - 0.156, 68%
     - 13.97
     - 13.97
     - 12.84
   * - VSS 1 (2,216.4, 1,603.1)
     - as VDD 2
     - 14.47
     - 6.97 / 4.79 / 2.70 (81%)
     - 0.303, 61%
     - 13.65
     - 13.65
     - 12.01
   * - VSS 2 (2,127.4, 1,602.7)
     - row below bank 2, west column
     - 13.58
     - 6.67 / 4.92 / 1.99 (85%)
     - 0.136, 51%
     - 12.76
     - 12.76
     - 11.92
   * - VSS 3 (2,454.5, 1,602.7)
     - row below bank 2, at the channel between the columns
     - 13.58
     - 6.24 / 5.28 / 2.05 (85%)
     - 0.109, 72%
     - 12.75
     - 12.76
     - 12.07
   * - VSS 4 (2,075.3, 2,026.1)
     - row channel between banks 0 and 1, west column
     - 13.55
     - 6.67 / 5.28 / 1.60 (88%)
     - 0.141, 41%
     - 12.69
     - 12.70
     - 11.65
   * - VSS 5 (2,139.4, 2,026.1)
     - row channel between banks 0 and 1, west column
     - 13.49
     - 6.67 / 5.28 / 1.53 (89%)
     - 0.045, 14%
     - 12.63
     - 12.63
     - 12.00
   * - VSS 6 (2,257.9, 2,026.1)
     - row channel between banks 0 and 1, west column
     - 13.13
     - 6.80 / 5.06 / 1.27 (90%)
     - 0.102, 33%
     - 12.26
     - 12.27
     - 11.85
   * - VSS 7 (2,272.8, 1,950.5)
     - row channel between banks 0 and 1, just above bank 1
     - 13.01
     - 6.80 / 5.06 / 1.15 (91%)
     - 0.071, 32%
     - 12.15
     - 12.15
     - 12.01
   * - VSS 8 (2,169.6, 2,230.2)
     - north of bank 0 at the core's north edge
     - 13.00
     - 6.97 / 5.35 / 0.69 (95%)
     - 0.024, 16%
     - 12.14
     - 12.14
     - 12.53
   * - VSS 9 (2,499.8, 2,063.9)
     - channel between the tile-cache columns, at the row channel between banks 0 and 1
     - 13.00
     - 5.28 / 6.67 / 1.06 (92%)
     - 0.136, 38%
     - 12.09
     - 12.09
     - 11.89
   * - VSS 10 (2,559.4, 2,063.9)
     - as VSS 9
     - 12.98
     - 5.28 / 6.67 / 1.04 (92%)
     - 0.045, 19%
     - 12.07
     - 12.08
     - 11.84

At every spot 79% to 95% of release 1.1's drop lies in the collector and
the strap, so no placement change can move most of it; a clock-buffer move
can lower the local part alone, 0.7 to 3.2 mV. No move is made: those that
gain 0.3 mV give timing away once routed, and none that keeps its clock
nets gains anything (Release 1.2). Release 1.2 widens the straps from 20 to
23 um, which lowers the strap part at every spot; the collector part stays,
since tile-cache banks 0 to 2 lie 1,500 to 2,200 um north of the south
taps, at the far end of the straps and, for x 2,000 to 2,300 um, near the
midpoint between two south taps, the far point of the collector, which
lies along the die's edge below the core and cannot widen with the
outline and taps frozen. The local part runs through the rail stacks (Via1
to Via4) and the Metal1 rails, below TopMetal1, which a change on the
routed database would have to reroute signal wires to widen. No TopVia1
was added: the straps reach the rails through the stacks, and a TopVia1
joins TopMetal1 only to Metal5, which carries signals over the cells.

Power workload
~~~~~~~~~~~~~~

The power virus is the bench run ``+test=virus``. It preloads the previous
frame's pyramid, sets ``PREVIOUS_VALID``, sets ``EPSILON`` and the
eigenvalue threshold to zero so that every feature is valid and runs five
iterations on every level, drives a pixel every cycle and answers both AXI
ports with no wait states. It writes its configuration once, before the
stream. Tracking starts after about 20,000 cycles, and the power window is
the 40,000 cycles from the first feature record.

The texture is random bytes in which each pixel in columns 16 to 31 of every
32 is the complement of the pixel 16 columns to its left. Each level of the
preloaded pyramid is drawn on its own, because levels filtered from random
texture carry little contrast, and its rows repeat their first 32 columns,
so every 16-byte beat of a region row is the complement of the beat before
it. In the window at least 70% of the read data bits must change from one
beat to the next (about 73%), where random bytes change half of them.

The homography registers hold 5/3 times a move of 64 rows down with a
shear of 1/64 (``H0``, ``H4`` and ``H8`` 0x1AAAB, ``H1`` 0x6AA, ``H2``
-4 ``H1``, ``H5`` 64 ``H8``, the others zero), exact in fixed point. The
regions of the first grid rows then lie inside the frame, and every feature
is predicted 64 rows down and (Y - 4)/64 pixel across. The predictor's
coefficients and sums are full of bits, while its results change in few bits
from one feature to the next, as the workload's do: the power tool charges a
flop that holds its value more clock power than one that changes (run V2),
and the predictor clears its results for each feature.

The read port then carries every fill that the engine can issue. The write
port can carry no more than the pyramid and descriptors of one pixel a
cycle, about 13% of its beats, so it runs at that functional maximum rather
than saturated, and no logic is added only to make traffic.

The sustained workload ``+test=workload`` drives a textured road plane under
a road-plane homography with one vehicle moving against it, also with
``EPSILON`` at zero, so that it measures the throughput of features that run
every iteration. After the first record it slows the stream to a pixel every
six cycles and commits a new homography. The virus keeps a pixel every
cycle and makes no commit, which would be a single event within the window.

The virus must draw at least the workload's standard-cell power in every
unit of the top level. The SRAM macros are listed beside that comparison and
not judged. The engine, whose macros draw the most, makes the same macro
accesses in both runs, so their figures differ only with their data.

Release 2.0
-----------

Release 2.0 is a new layout from the RTL, with the frozen outline, pins and
taps. Its RTL is release 1.1's, whose committed bank has no reset, with
these changes. The framer holds a row until the descriptor writer has read
out the window rows that the row will overwrite (Framing). The descriptor
unit fetches a level-1 row of the previous frame ahead of level 2, because
the next frame's row 4 waits for it (Framing). The bank loads from
``bank_load``, a registered enable that ``presetn`` clears, and the request
rises one ``pclk`` edge after the load (interface, Reset during a commit).
The floorplan stage widens the TopMetal1 straps to 23 um as release 1.2 did
(Power grid). In mode ``shift`` the two clocks are timed as clocks of one
tester source, so the lockup latches of chain 3 are checked with their
insertion delays.

The register tree reaches the leaves in the channels between the rows of
engine banks, and in the strip between the top row and the north edge,
through wires that cross the banks. The clock stage gives those leaves a
feed of their own, a trunk of buffers up the channel between the two
columns of banks with a branch along each row channel that has such leaves.
Each branch is padded to the trunk's full depth and split in balance to its
leaves, and the feed's source is the tree net whose arrival puts the fed
port registers nearest the mean (``flow/clock_feed.tcl``).

The last repair stage (``flow/eco_drivers.tcl``) puts a buffer beside
three kinds of driver. The tree builder moves each clock gate to the middle
of the registers that it gates, which left the fetch unit's descriptor
gates over 400 um from the logic that computes their enables, so the
driver of each clock gate enable under 0.05 ns of setup slack, on a net
over 100 um long, gets an ``sg13g2_buf_8``. Each SRAM output within 3% of
its capacitance limit gets an ``sg13g2_buf_4`` beside the macro, and each
register that a repair pass moved over 250 um from its clock net's driver,
and over 100 um from the net's other sinks, gets an ``sg13g2_buf_8`` on a
clock branch of its own.

Run J4 signed release 2.0 off, from one ``make signoff`` in an empty build
folder:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (J4)
     - release 1.2 (I3)
   * - setup slack, slow corner
     - +0.002039 ns
     - +0.005297 ns
   * - hold slack, fast corner
     - +0.050583 ns
     - +0.05022 ns
   * - port registers of ``clk``, from their mean arrival
     - 0.4449 ns, 0 of 595 over 0.5 ns
     - 0.44611 ns
   * - clock slew, typical corner
     - 137.18 ps
     - 140.8 ps
   * - static IR drop at the virus power
     - 0.960% VDD, 0.849% VSS, at 158.9 mW
     - 0.974% VDD, 0.910% VSS, at 162.0 mW
   * - Gauss-Newton loop, cycles a feature
     - 7 and 418, on the RTL and on the final netlist
     - 7 and 418

Release 1.1
-----------

Release 1.1 takes the reset off the committed bank, so that ``presetn`` can
be asserted during a commit (interface, Reset during a commit). It is made
as an ECO on the final database of release 1.0, whose RTL and flow stay as
they are. The change of the RTL and bench is the patch in ``eco/``, and
``flow/eco_bank_reset.tcl`` makes the same change on the 1.0 database. The
release's make targets, among them ``make eco-copy``, which applies the
patch to a copy, run at commit 6ab822f. The changed RTL, synthesized alone
with release 1.0's script, is the netlist that the equivalence check
compares the ECO with.

The bank is 438 flops (``sg13g2_sdfrbpq_1``). They keep their cells, names,
places and scan chains, and their reset pins leave the ``presetn`` tree for
tie cells. No flop is added or removed, so the eight chains keep their
2,085 and 2,084 flops and the clock tree keeps its loads. The nine bank
bits whose 1.0 reset value is 1 are held inverted in release 1.0, by flops
that reset to 0 with the inversion folded into the logic at D and Q. Such a
flop gets an inverter at D and one at Q, so that it holds its bit true and
pairs with its RTL register. The scan chain reads its Q directly, as in
release 1.0.

The size of the change follows from the 1.0 database before any routing:

.. list-table::
   :header-rows: 1

   * - edit
     - count
     - reasoning
   * - tie cells (``sg13g2_tiehi``) added
     - 76
     - 438 reset pins, at most eight a tie cell (the fanout limit), in groups of flops within 60 um of the lowest, leftmost flop left; the bank lies in clusters of one to eight along the 109 reset nets that reach it
   * - inverters (``sg13g2_inv_1``) added
     - 18
     - two for each of the nine bits held inverted
   * - reset buffers removed
     - 25
     - the leaf buffers of the ``presetn`` tree that drive bank flops alone
   * - nets whose pins change
     - 201
     - the reset nets that the bank leaves, less the 25 that go with their buffers, the nets that feed those buffers, the 76 tie nets, and four nets at each inverted bit
   * - cells moved or resized
     - 0
     - new cells take free sites near their loads: a removed buffer's place or a filler's

The router also moves wires of neighbouring nets to reach the new cells'
pins. A trial on the same database without the inverters rerouted 58 such
nets beside 165 changed ones (35%), so the goal allows 300 nets in all.
The ECO's sign-off configuration holds these as goals: at most 94 cells
added, 25 removed, 300 nets rerouted and no cell moved. It keeps release
1.0's pins, pin order, outline and placement, except the 25 removed
buffers. Every path through the changed nets must meet its setup, hold,
recovery and removal check at every corner without repair
(``flow/eco_bank_check.tcl``), and the ECO must keep release 1.0's setup
and hold slack, port skew and IR drop.

Release 1.2
-----------

The requirements (Power) ask that the virus hot spots be cleared with
added straps and vias and by spreading clock buffers, without losing
timing. Release 1.2 is an ECO on release 1.1's final database, measured
before it was made (runs I2 and I3). What it changes is the grid on
TopMetal1 alone: the straps of both rails are widened from 20 to 23 um.
No clock buffer moves, and no cell, net or wire below TopMetal1 changes.
The make targets named in this section and ``flow/eco_straps.py`` run at
commit 6ab822f.

1. The hot spots of release 1.1 (Power grid, Hot spots; ``make
   hot-spots``, run I2).
2. The clusters: ``flow/clock_query.tcl`` takes the buffers and inverters
   that the clock ports reach through such cells, each with its power at
   the typical corner from its loads at the clock's frequency (the clock
   sets every activity of the tree, so no workload changes it), and
   groups those whose clock buffers within 40 um draw at least 0.15 mW,
   about 1.5 times the mean power of all cells in a circle of that size
   (20.6 mW/mm², Load). It lists the free runs within 60 um of each:
   abutting filler cells at least the buffer's width, and the pins of each
   buffer's input and output nets.
3. The trial of the moves (``make spread-trial``): for each spot, each
   cluster buffer within 40 um goes to a free run in another row within
   60 um, furthest from the spot, where neither its input net nor its
   output net changes its length (the rectilinear spanning tree of its
   pins) by more than 15 um; a buffer on a net that spans more than 800 um
   is not moved at all. Each spot's moves are judged alone on a scratch
   copy by the quick analysis (``flow/ir_quick.tcl``, equal to the
   sign-off's drop at every spot of release 1.1 to 0.01 mV) and kept
   where the spot gains at least 0.3 mV and no other spot rises by more
   than 0.05 mV (``flow/spread_keep.py``). Run I3 kept none
   (``eco/clock_spread_moves.tsv``, generated, holds no move; its comment
   lines give each spot's reason).
4. The straps (``flow/eco_straps.py``): each TopMetal1 strap of VDD and
   VSS, 20 um wide, grows about its centre to 23 um, less where a
   TopMetal1 shape that it does not touch would come within 3 um; it
   stays one box. TopMetal1 carries no signal
   wire, so nothing is rerouted; the via stacks and TopVia1 arrays stay.
5. The ECO's stages (``make eco2-final``): the straps, the final stage
   (fillers checked, none placed), GDS, views. The build stops if the
   table of moves holds a move, since the route and repair passes that a
   move needs are not stages of this release.
6. Without losing timing: setup and hold within 1 ps of release 1.1's at
   sign-off (at least +0.004954 and +0.049037 ns; 1.1 reads +0.005954 and
   +0.050037 ns), port skew within 0.45 ns, clock slew within 150 ps, clock
   fanout within 8, and each SRAM's clock lead no further from 0.6 ns than
   in release 1.1.

Why no buffer moves
~~~~~~~~~~~~~~~~~~~

Run I2's trial chose the free run furthest from each spot, and kept 15
moves of 47 to 60 um that took the VSS maximum from 14.47 to 13.61 mV in
the quick analysis. Routed on scratch copies before any repair, they
missed hold by 0.176 ns, and by 0.081 ns without the level-6 buffer
``clkbuf_6_61_0``: the moved level-6 buffers' nets grew by 284 and 383 um,
and the registers and SRAM below them were clocked late. The moves that
carried the gains were those buffers', so by step 6 they were to be made
shorter or dropped.

Run I3 made them shorter: with each move bound to change its two nets by at
most 15 um, only VDD 10's three moves (3.8 to 18.6 um) were left, with
0.81 mV at that spot. Made and routed (the ECO's first stage, by make),
they missed hold by 0.066 ns at the fast corner before any repair, at
``u_engine.u_bank1_high.u_macro/A_DIN[3]``: the 3.8 um move of
``clkbuf_6_62_0`` left its input net ``clknet_5_31_0`` as long between
its pins, but the router gave the net, 1,471 um of wire, a new path of
1,799 um, and that SRAM's clock buffer on the same net made its clock lead
0.459 ns where it had been 0.614 ns. A long clock net's route is thus not
kept by a short move. With buffers on nets over 800 um left in place, the
two moves left gain 0.00 mV, and every other spot either has no cluster
buffer within 40 um or none with a free run that keeps its nets. So no
move gains 0.3 mV without giving timing away, and none is made.

The straps
~~~~~~~~~~

At every spot 79% to 95% of the drop lies in the collector and the strap
(Hot spots). The collector lies along the die's edge, below the core, and
cannot widen with the outline frozen; the straps can, on TopMetal1, where
nothing but the grid lies. Their part falls with their width, but a wider
strap covers more of the signal and clock wires below it, whose capacitance
to it slows every path that they carry. Measured on the same database with
the views' extraction (``flow/eco_timing.tcl``, run I3):

.. list-table::
   :header-rows: 1

   * - strap width
     - VDD / VSS maximum, quick analysis (mV)
     - worst setup slack (ns)
     - worst hold slack (ns)
     - TopMetal1 density
   * - 20 um (release 1.1)
     - 15.35 / 14.47
     - +0.00609
     - +0.05005
     - 39.6%
   * - 23 um (release 1.2)
     - 14.60 / 13.65
     - +0.00535
     - +0.05022
     - 45.1%
   * - 25 um
     - 14.17 / 13.23
     - +0.00427
     - +0.05003
     -
   * - 30 um
     - 13.28 / 12.41
     - +0.003 (+0.002931 at sign-off)
     - +0.050
     - 57.1%
   * - 34 um
     - 12.82 / 11.92
     - not timed
     - not timed
     - 63.7%
   * - 40 um
     - 12.32 / 11.34
     - not timed
     - not timed
     - 73.7%, over the kit's 70% (TM1.d)

At 30 um the clock's mean arrival at the registers moved by +2.4 ps at the
slow corner (+7.2 ps at most at one register), and the worst paths, the
engine's solver (``u_engine.u_core.ex[2]`` to ``u_solver.carry_x[36]``)
and the port path ``res_tready`` to ``frames_tracked[10]``, lost 3 to 5 ps
along their wires. 23 um is the widest of those tried that stays within
the 1 ps of step 6. Keeping the new metal off the wires of the clock nets
and of the nets on the four setup paths within 0.05 ns of failing was
tried at 30 um and dropped. Off their Metal5 wires alone, the worst path
still lost 3 ps and the mean clock arrival 2.1 ps. Off all their wires,
timing stayed at release 1.1's (+0.006 / +0.050 ns, mean arrival +0.3 ps),
but 30% of the new metal was left out, and the quick analysis of straps
cut into a hundred boxes each gave no gain at all (15.36 / 14.58 mV), a
result that was not traced; a strap split once, as one test, gave 13.45 /
12.41 mV against 13.28 / 12.41 mV whole. Release 1.2's straps are one box
each.

The size of the change, from the sign-off's ``frozen`` check of run I3's
trial of the whole change (straps at 30 um; the 23 um build gives the same
counts): no cell added, removed, resized or moved, and two nets rerouted,
the supply nets VDD and VSS. The goals of ``signoff/ofe_eco2.toml`` are
these figures with no allowance, since a change on TopMetal1 alone can
change no cell; its ``[frozen]`` table keeps release 1.1's logic, netlist,
pins, pin order, outline, placement, clock tree, cells and fill, and every
layer from Metal1 to TopVia1, with nothing excepted.

Release 1.2's figures
~~~~~~~~~~~~~~~~~~~~~

Run I3 signed release 1.2 off with ``signoff/ofe_eco2.toml`` (``SIGNOFF
PASS``, 30 passed, with ``--record``; then ``SIGNOFF PASS``, 31 passed, with
``--release``, nothing unrun and its ``record`` check equal to the first
run's rows). Its figures
against release 1.1's (F11) and step 6's bars:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.1 (F11)
     - release 1.2 (I3)
   * - setup slack, every mode and corner
     - at least +0.004954 ns
     - +0.005954 ns
     - +0.005297 ns (``res_tready`` to ``frames_tracked[10]``)
   * - hold slack, every mode and corner
     - at least +0.049037 ns
     - +0.050037 ns
     - +0.05022 ns (fast corner, ``u_engine.u_bank1_high.u_macro/A_DIN[3]``)
   * - port registers' clock arrival from the mean
     - at most 0.45 ns
     - 0.446 ns
     - 0.446 ns (0.44611), 0 of 595 over
   * - clock slew
     - at most 150 ps
     - 140.7 ps
     - 140.8 ps
   * - clock fanout
     - at most 8
     - 8
     - 8
   * - SRAM clock leads (``make eco2-timing``)
     - none further from 0.6 ns than in 1.1
     - 0.370 to 0.784 ns
     - each within 1 ps of 1.1's, 0.370 to 0.783 ns
   * - slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - met
     - met; nearest 63.77 fF against 64 fF (63.71 in 1.1)
   * - static drop at the virus power (sign-off ``ir``)
     - 1.6%
     - 1.023% VDD, 0.965% VSS
     - 0.974% VDD, 0.910% VSS
   * - drop at 1.25 times the virus power
     - 24 mV
     - 15.35 mV VDD, 14.47 mV VSS
     - 14.60 mV VDD, 13.65 mV VSS
   * - power of the virus
     -
     - 162.0 mW
     - 162.0 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 2
     -
     - 0, 0, 0, 0; 2 (VDD, VSS)
   * - kept from release 1.1 (sign-off ``frozen``)
     - logic, netlist, pins, pin order, outline, placement, clock tree, cells, Metal1 to TopVia1
     -
     - all kept, nothing excepted
   * - TopMetal1 density (``make eco2-density``)
     - 25% to 70% (kit)
     - 39.6%
     - 45.1%
   * - LVS, DRC (main deck), antenna, routing
     - clean
     - clean
     - clean

The clock's mean arrival at the registers moved by +0.46 ps at the slow
corner and +0.16 ps at the fast one (``make eco2-arrivals``). The hot
spots' figures are in the table of Power grid, Hot spots.
