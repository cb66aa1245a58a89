Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in it, and again later on a second reading of the
plan. Each finding below was fixed in the plan, and each names the bench
run, model test or flow run that covers it. Bench runs are the entries of
``design.json`` (``+test=NAME``), model tests are in ``tests/model``, unit
benches are in ``tests/unit``, and runs are recorded in ``runs/``. The
runs ``clusters`` and ``slot_moves`` of the same bench each take about a
million cycles, beyond the sign-off's time budget for bench runs, so they
are not entries of ``design.json``, and ``make bench-frames`` runs them in
CI.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A vehicle whose flow differs from the prediction by 16 pixels leaves the prefetched region on level 0. The tile lookup misses, and the loop either waits for AXI or reads stale words without a flag.
     - high
     - The window is clamped to the fetched region on every iteration. A clamped feature carries a clamp bit and is outlying.
     - ``margin`` (clamp and outlier bits on the far vehicle, loop length unchanged), ``workload`` (``loop_cycles``)
   * - R2
     - A frame of 470 lines never commits the last level-2 row, so the last grid rows wait for ever, and the overrun rule then stops the pixel stream for good. A SLVERR write response did the same if only OKAY counted.
     - high
     - The builder frames itself on ``pix_tuser`` and ``pix_tlast``, pads short lines and frames and drops the excess. Any write response counts as committed and sets a sticky error bit. An overrun discards the frame instead of holding the stream.
     - ``boundary`` (beats before the first ``pix_tuser``, a short line, long lines, a short frame, an overrun), ``errors`` and ``slot_error`` (SLVERR and DECERR on both masters), ``slot_moves`` (a frame of 520 lines leaves its slot equal to that of its first 480 lines alone, sets ``LONG_FRAME``, and the next ``pix_tuser`` starts a frame)
   * - R3
     - With a toggle-based commit, a reset of ``clk`` alone left the ``pclk`` toggle set, so after an even number of commits the core ran on reset values, and a reset of ``pclk`` alone looked like a commit.
     - high
     - A four-phase request and acknowledge, held idle while the other domain is in reset. Writes to shadowed registers while ``COMMIT_PENDING`` is set fail.
     - ``resets`` (each reset alone in mid-traffic, an access in the first cycle after each reset), ``registers`` (write during ``COMMIT_PENDING``)
   * - R4
     - About 4,100 features of frame n remain when frame n + 1 starts. A commit at that frame start changed the homography under frame n's tail and marked it outlying.
     - high
     - A stream copy is taken at ``pix_tuser``, and a tracking copy is queued with its frame. Committed-row counters are kept per slot.
     - ``boundary`` (frame 0's records after frame 1 has started match the model under frame 0's homography)
   * - R5
     - A zero or negative denominator of the homography overflowed the reciprocal and filled the boxes with a band of false outliers.
     - high
     - The homography resets to identity. Below ``W_MINIMUM`` a feature has no prediction, is tracked from zero and is never outlying.
     - ``homography`` (denominator crossing zero in the image, reset values of ``H0`` to ``H8``)
   * - R6
     - With a one-row reuse buffer, each iteration waited two rows before its first output, which made 450 cycles a feature at four lanes.
     - high
     - Each lane has two horizontal lerps, so a cycle reads a 2 x 2 block of words, which the bank map spreads over four banks. The template is held in registers.
     - ``virus`` and ``workload`` (``cycles_per_feature`` at five iterations on every level against the model's count)
   * - R7
     - Choosing the lane count by instance count alone could pick two lanes (660 cycles a feature) once the BIST is counted.
     - high
     - ``LANES`` is 4 or 8, and the BIST has its own line in the estimates.
     - first synthesis, cell count per unit in ``runs/``
   * - R8
     - Two facing macros with 40 um halos left no rows in an 80 um channel, and the tile cache beside the line buffers needed 2,777 um of a 2,700 um width.
     - high
     - Halos only on sides without pins, 10 um keep-outs and 60 um of rows on pin edges, line buffers in a four-macro and a three-macro column with the tile cache over the shorter one.
     - floorplan check in CI (``tests/flow``) and the placed layout picture
   * - R9
     - The first frame after reset only builds the pyramid, so a 40,000-cycle run from reset tracked no feature.
     - high
     - ``PREVIOUS_VALID`` declares a preloaded previous pyramid, and each run prints ``track_start_ns``, where the power and throughput windows begin.
     - ``virus`` and ``workload`` windows, ``[power] from_ns`` in the sign-off configuration
   * - R10
     - Macro inputs need up to 1.07 ns of hold at the slow corner, which would take one or two delay cells on each of about 1,700 inputs.
     - medium
     - Each macro's clock pin is driven from an earlier tap of the tree, about 0.6 ns ahead of the registers facing it.
     - hold at every corner in every mode at sign-off (run F9: met, +0.050 ns at the fast corner and +0.100 ns at the slow one, with the macro input hold times; F8: -0.084 ns and F7: -0.258 ns before the last repair's later passes; run F2: 0.067 ns), macro clock arrivals in the clock-tree run record (C2) and F9's record
   * - R11
     - The write port carries only the pyramid and the descriptors, about 13% of its beats, so it cannot be saturated by function.
     - medium
     - The virus runs both ports at their functional maximum with no wait states, and the specification records the difference.
     - ``virus`` (``axi_read_busy_pct``, ``axi_write_busy_pct``)
   * - R12
     - Regions of levels 1 and 0 fetched around the prediction capped the measured motion at about 8 pixels from it, so a vehicle moving 20 pixels against the road got a wrong flow.
     - high
     - Each level fetches its region around its own start displacement, the coarser level's result, and two features alternate level by level to hide the fetch.
     - ``margin`` (the near vehicle, about 20 pixels off the prediction, is tracked without clamping and matches the model)
   * - R13
     - After a reset the core took both copies at the first frame start even though no configuration had crossed, and wrote a pyramid at the reset-value address.
     - high
     - After ``rst_n`` the core drops every beat until a configuration has crossed by the handshake. The ``pclk`` side resends the committed bank, and sends nothing before the first ``COMMIT``.
     - ``resets``
   * - R14
     - A failed pyramid write left a stale row in the slot, and the next frame, tracked against that slot, reported valid records.
     - high
     - Each slot keeps an error bit for its pyramid rows and one for its descriptor rows, cleared when a frame starts in it. Records carry the error bit when either bit of their own slot or the pyramid bit of their previous slot is set.
     - ``errors`` (write error in the frame's own slot), ``slot_error`` (write error, then the next frame's records)
   * - R15
     - The workload stopped iterating early, so it passed an engine that would exceed 420 cycles at five iterations.
     - high
     - ``EPSILON`` is zero in the workload too, so every valid feature runs five iterations on every level, and the virus has at least the workload's clustering activity.
     - ``workload`` (model: mean iterations 5.0 on every level), ``virus``
   * - R16
     - Slot addresses taken from the live registers redirected the reads of frames that were already in DRAM after a commit.
     - high
     - Each slot stores its base address when a frame starts in it, and every later access to the slot uses that address.
     - ``slot_moves`` (every slot base moved by a commit while tracking reads slots 0 and 1, which are still read and written at their stored bases, and the next frame is built at its moved base), stream unit bench (slot bases moved between frames)
   * - R17
     - The direction of the homography was undefined, and the natural choice put every road feature outside the 8-pixel margin.
     - medium
     - The homography maps current-frame to previous-frame coordinates, d0 = H(p) - p, and d0 is compared with the engine's displacement before negation.
     - ``workload`` (road features not outlying), model test of a known translation

Release 1.1 removes the reset of the committed bank so that ``presetn`` can
be asserted during a commit. That change was reviewed in the same way, by a
reader with the requirements, the specification and the change, who worked
``presetn`` through each cycle of the handshake, frame starts, releases in
the cycle of a capture, both resets together, pulses from 0.1 ns to 100 ns,
commits back to back and the send after ``rst_n`` alone, in small
simulations of the register file and in static timing of release 1.0's
netlist with the reset arcs enabled.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - On release 1.0, ``presetn`` between C1 and C3 of a commit clears the bank before the core's capture, which takes the reset values (slot bases 0) with ``CONFIGURED`` set, and the next frame's pyramid is written at address 0.
     - high
     - The committed bank has no reset and is loaded only with no request or release up (interface, Reset during a commit).
     - ``commit_reset`` (221 steps of 1 ns from the ``COMMIT`` write, 17 between C1 and C3; fails on the 1.0 RTL at those 17), ``commit_reset_frames`` (records of a tracked frame against the model at three steps)
   * - R19
     - Software freed the slots of the earlier commit when the frames-tracked count had advanced by two. A frame queued for tracking when the new commit completed was then tracked against a frame still written at the old bases.
     - medium
     - Both slot sets stay reserved until the count has advanced by three, counted from a read at least ten ``pclk`` cycles after ``COMMIT_PENDING`` reads 0.
     - not covered by a bench run
   * - R20
     - ``CONFIGURED`` read 0 in the first two accesses after the release, though the table gave it as 1 or as before.
     - low
     - The interface says from which edge ``CONFIGURED`` holds the core's state.
     - ``commit_reset`` (reads from the fifth edge; earlier reads are not checked)
   * - R21
     - The table gave no outcome for ``presetn`` during the send after ``rst_n`` alone, and "together with ``rst_n``" was wrong when ``rst_n`` came first.
     - low
     - Rows for the send after ``rst_n`` and a definition of the ``rst_n`` row.
     - ``commit_reset`` (both resets at three phases); the send after ``rst_n`` is not covered by a bench run
   * - R22
     - A ``COMMIT`` written during the send after ``rst_n`` leaves a copy pending while the request is up. A ``presetn`` just before a ``pclk`` edge that clears the request before the pending copy lets the bank load the shadow registers as they are being reset, and the core takes them at that send's C3. Timed on both releases' final databases (run E6, ``make reset-order`` and ``make eco-reset-order`` at commit 6ab822f), ``commit_copy`` falls at the enable gate 63 ps (fast corner) to 192 ps (slow corner) before the idle term can rise through either flop, so it does not happen in these layouts, but nothing in the flow or the sign-off constrains that order.
     - low
     - Fixed in release 2.0's RTL. The bank loads from ``bank_load``, a registered enable that ``presetn`` clears, in the scan chains like every flop.
     - bench run ``commit_order``: ``presetn`` 1, 3 and 5 ns before a ``pclk`` edge, with the reset reaching ``commit_copy`` and ``bank_load`` 0.3 ``pclk`` periods late
   * - R23
     - The integration notes and the interface's Resets section still gave release 1.0's rules (``presetn`` not during ``COMMIT_PENDING``, the bank lost).
     - medium
     - Both rewritten for release 1.1, with the 1.0 rule kept for release 1.0.
     - not a bench item
   * - R24
     - The VSS worst of release 1.1, 14.47 mV at ``clkbuf_6_61_0`` (2,216.4, 1,603.1 um), lies 4.6 um from the midpoint between the south VSS taps at x 1,668.72 and 2,773.2 um, the far point of the collector, where the budget puts about 7.4 mV, and the strap adds about 5 mV more. A plan that expects spreading to clear the spot overstates what a move can do.
     - medium
     - The hot-spot table splits each spot's drop into collector, strap and local parts and judges each change by a quick analysis before it is made; the strap part is lowered by widening the TopMetal1 straps, the collector part is recorded as set by the frozen taps (specification, Power grid, Hot spots; Release 1.2).
     - runs I2 and I3: the VSS worst splits into 6.97 / 4.79 / 2.70 mV; release 1.2's straps take the rail maxima from 15.35 / 14.47 to 14.60 / 13.65 mV (VDD / VSS) at sign-off, and the VSS worst's strap part from 4.79 to 4.10 mV
   * - R25
     - Repair passes read +0.025 to +0.029 ns inside the stage and -0.031 to +0.006 ns after their reroute (run F9), so one repair pass timed without its wires can lose 4 to 9 times release 1.1's setup margin.
     - high
     - Release 1.2 makes no change that needs a repair: no cell moves and no net below TopMetal1 is rerouted, and its timing is read from the extraction of the final database before the sign-off (specification, Release 1.2). A release that moves cells would repair in passes, each from the extraction that the pass before made after its route.
     - run I3 (``make eco2-timing`` at commit 6ab822f: setup +0.00535 ns, hold +0.05022 ns from the views' extraction); no repair pass was run
   * - R26
     - The port budgets count from the mean clock arrival of the registers. A change d at a level-4 buffer (about 965 of 15,449 registers) moves that mean by about d/16, so the worst path, ``res_tready`` to ``frames_tracked[10]``, a port path, changes though neither its clock nor its data arrival did.
     - medium
     - The trial keeps levels 0 to 4 of the tree in place and no buffer moves in release 1.2; ``make eco2-arrivals`` at commit 6ab822f gives the mean arrival of each clock before and after at the slow and fast corners, and the sign-off times every port path.
     - run I3: the wider straps move ``clk``'s mean arrival by +0.46 ps at the slow corner and +0.16 ps at the fast one (``make eco2-arrivals`` at commit 6ab822f); at 30 um it moved by +2.44 ps
   * - R27
     - The VSS cluster sits in the top row of the channel between tile-cache banks 2 and 3 (about 3,000 nets, bank 2's pin registers). A ``sg13g2_buf_16`` is 12 um wide and the widest filler 3.84 um, so a move needs a free run of abutting fillers, and the router also moves neighbouring wires and clock trunks.
     - medium
     - The query lists the free runs of at least the buffer's width within 60 um; a move lands on fillers alone or stops the ECO; a move is kept only where its two nets keep their length within 15 um, and a buffer on a net over 800 um does not move (R30).
     - runs I2 and I3: within 60 um five of the cluster's eight buffers find a run; in I3's trial six have no run that keeps their nets and two sit on nets over 800 um, so no move is made
   * - R28
     - A placement freeze and goals on ``cells_moved`` and ``cells_added`` set before the repair is known would either fail the release or be set loose after the fact; a repair that displaces a neighbour breaks ``[frozen]`` placement.
     - medium
     - The goals are the figures of a trial of the whole change with the allowance stated. ``flow/eco2_except.py`` writes the ``except`` list from the two final databases, and ``make eco2-except`` at commit 6ab822f compares it with the configuration (specification, Release 1.2).
     - run I3: trial and release both 0 cells added, removed, resized or moved and 2 nets rerouted (VDD, VSS); the except list is empty
   * - R29
     - One make target that builds release 1.2 from an empty folder runs release 1.0's flow, release 1.1's ECO, release 1.2's ECO and three sign-offs, about 8.5 hours at run F11's pace, more than a session.
     - low
     - ``make release-1.2`` at commit 6ab822f, planned as two invocations resumed by make's content stamps; the run records how it ran and the SHA-1 sums of the rebuilt databases.
     - runs I2 (releases 1.0 and 1.1 rebuilt with F11's sums) and I3 (release 1.2's stages and sign-off on them); no single invocation from an empty folder has run
   * - R30
     - A move of a clock buffer reroutes the whole of its input and output nets. A long clock net gets a new path whatever the length of the move: a 3.8 um move of ``clkbuf_6_62_0`` took its 1,471 um input net to 1,799 um, and an SRAM's clock buffer on that net then missed hold by 0.066 ns.
     - high
     - Moves are bound to keep each net's spanning tree within 15 um, and buffers on nets that span more than 800 um stay in place (``flow/spread_moves.py``, ``NET_UM``).
     - run I3 (the routed trial of VDD 10's three moves, and the trial after the bound, which keeps no move)
   * - R31
     - Wider TopMetal1 straps lie over more of the signal and clock wires below, and each wire under them gains capacitance: at 30 um the clock's mean arrival moved 2.4 ps and the worst setup path lost 3 ps, outside the 1 ps that release 1.2 may give away.
     - high
     - Each width is timed from the views' extraction before it is chosen; 23 um is the widest of those tried within 1 ps (specification, Release 1.2, The straps).
     - run I3 (widths 20, 23, 25 and 30 um timed; the sign-off of a 30 um trial read +0.002931 ns)
   * - R32
     - With frames back to back and a write slave that answers at once, each frame after the first waits at its row 4 for the previous frame's last level-1 descriptor row to be read out, 920 ``clk`` cycles when the next frame follows the end-of-frame stall within about 2,000 cycles, 156 at 2,900 and none from 3,100. The descriptor unit serves the previous frame's level-2 rows 57 to 59 first, so the fetch of level-1 row 59 starts only during the next frame's row 3.
     - medium
     - Fixed in release 2.0's RTL. A level-1 row of the previous frame (``level1_behind``) is fetched ahead of level 2, which has until row 10 of the next frame for the previous frame's row 57, row 18 for row 58 and row 26 for row 59.
     - bench run ``back_to_back``: three 640 x 480 frames back to back with a write slave that answers at once, with ``PREVIOUS_VALID`` 0 and with ``PREVIOUS_VALID`` 1 and tracking; ``pix_tready`` stays high within each frame's lines, and the wait after the 480th line is at most 2,090 cycles; run J4 signs off the layout of this RTL
   * - R33
     - Since the bank loads at the ``pclk`` edge at which the request rises, a ``presetn`` that reaches the shadow registers before that edge and ``bank_load`` and the request flops after it lets the bank load reset values while a request rises, which the core can take at C1. It was shown with the late resets 1.0 ns after the edge and the early ones 0.2 ns before it, and it depends on the order in which ``presetn`` reaches those flops, as R22 did.
     - low
     - Fixed in release 2.0's RTL. ``bank_start`` also waits for ``bank_load`` to fall, so the request rises one ``pclk`` edge after the load, and a ``presetn`` that reaches the shadow registers before the load edge has cleared the request flop by then. The send itself starts only at an edge at which the bank loads (``bank_send`` is set from ``bank_load``), so a ``presetn`` that clears ``bank_load`` before the load edge and reaches the request flops after it sends nothing, which would otherwise send a bank left from an earlier interrupted commit. A bank loaded under reset is never requested (interface, Reset during a commit).
     - bench run ``commit_order``: ``presetn`` at six phases about the load edge with the reset reaching the shadow registers early and ``bank_load`` and the request flops late, four other orders, and ``bank_load`` reset before the load edge of the commit that follows an interrupted one with the request flops after it; run J4 signs off the layout of this RTL
