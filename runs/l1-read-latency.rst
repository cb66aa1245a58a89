L1: cycles a feature against the read latency
=============================================

The bench memory answers every read burst at a fixed latency when a run is
given ``+read_latency=N``: the first beat of a burst is taken N ``clk``
cycles after the burst's address handshake, and the other beats follow back
to back. Bursts are answered in order, so a burst that is due waits behind
the one before it. Without the plusarg N is 1. ``tests/tb/run.sh`` passes
``PLUSARGS`` to every run, and ``tests/tb/read_latency.sh`` builds the bench
once and runs ``virus`` (every feature valid at five iterations on every
level) at each latency. Its figure, ``virus_cycles_per_feature``, is the
span from the first record to the last of the 40,000-cycle window divided
by the records between them, rounded up to a whole cycle.

The run, on the RTL of commit 6695cf2, four runs at a time::

    JOBS=3 RUNS=4 tests/tb/read_latency.sh 1 20 40 45 50 55 60 90 110 115 120

.. list-table::
   :header-rows: 1

   * - read latency (``clk`` cycles)
     - cycles a feature
   * - 1, 20, 40, 45
     - 418
   * - 50
     - 419
   * - 55
     - 429
   * - 60
     - 449
   * - 90
     - 644
   * - 110
     - 768
   * - 115
     - 801
   * - 120
     - 834

Every run passed. The figures are the earlier probe's (417.1 up to 45
cycles, 418.8, 428.9, 448.8, 643.5, 767.7, 800.9 and 833.1), which was a
copy of the bench memory outside the tree, rounded up. At 120 cycles a
frame's 4,800 features take 34.1 ms (computed, not simulated).

The script fails on a run without a verdict, on ``BENCH FAIL`` and on a
missing figure. It was seen to fail on each: at latency 0 the memory stops
the run (``+read_latency must be at least 1, not 0``, no verdict), at
200,000 cycles the run fails before its first record, and before
``virus`` printed its figure every row read ``missing``.

The latency is fixed, not a distribution. An interconnect whose latency
varies from burst to burst can average within 40 cycles and still delay
features, and that was not measured. The memory takes every read address
at once, and its write side answers without delay. Only ``virus`` was run,
over one window of its first frame with seed 1, so neither ``OVERRUN`` nor
a whole frame's time was observed.
