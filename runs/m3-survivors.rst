M3: the five survivors of M2
============================

Each M2 survivor was applied by hand to a copy of the RTL outside the
repository and run through the ten bench runs of commit 0f428f6, with a hash
of every ``clk``-domain output (``pix_tready``, both AXI masters, the result
stream and ``irq``) folded in each cycle and printed every 4,096 cycles. The
bench is unchanged: none of the five can be caught by a run that keeps the
bench near its 40 s budget. The sign-off command's mutants check on the same
commit, at ``-j 3``, draws them again::

    PASS  mutants      2 of 2 items passed, 1090 s
    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - number
     - place and change
     - what the outputs show
     - why no run catches it
   * - 21
     - ``rtl/ofe_pyramid_level0.sv:139``, ``hold`` never reset
     - the same hash as the RTL in all ten runs, the three ``rst_n`` in mid-traffic of ``resets`` included
     - every group of four pixels loads ``hold`` from the row history before its first pixel is computed, and a frame always starts at column 0, so the reset value is never read
   * - 24
     - ``rtl/ofe_cluster_table.sv:112``, ``read_first_column[5]`` stuck at 1
     - a first box record with first column 51 instead of 0, once the frame is tracked to the end
     - changes only box records, which follow a fully tracked frame
   * - 27
     - ``rtl/ofe_pyramid_level1.sv:402``, ``column2_valid`` stuck at 0 in the busy term
     - the same data, one ``clk`` cycle early after each frame's level-2 flush: in ``slot_error`` ``pix_tready`` rises at cycle 309,359 instead of 309,360
     - the term covers only the cycle after the last level-2 column of a row, so the framer leaves its wait for the level-2 flush a cycle sooner; no document gives the length of the flush
   * - 28
     - ``rtl/ofe_cluster.sv:91``, ``union_first_column[3]`` stuck at 1
     - a first box record with first column 8 instead of 0, once the frame is tracked to the end
     - changes only box records, which follow a fully tracked frame
   * - 97 (control)
     - ``rtl/ofe_tensor_gradient.sv:54``, the level-2 ``column_valid`` stuck at 1 for ``middle1``
     - the same hash as the RTL in all ten runs
     - ``middle1`` then also follows the columns of level-2 row 0, which carry no valid; column 0 of row 1 loads it again before column 1 reads it

A whole frame costs the same whatever the scene. Over 40,000 cycles of the
still band texture of ``resets``, the 121 features that ran no iteration took
241.6 cycles each on average and the 44 that iterated 240.4, in alternate gaps
of about 71 and 430 cycles of the two cache contexts: the fetch unit reads each
level's descriptor, template and region whether or not the level iterates. No
register setting, texture or model case brings a frame below 4,800 features
of about 240 cycles.

To measure it, the last frame of ``resets`` was tracked to its summary in a
copy of the bench, with ``H2`` at three pixels and an ``ITER_MAX`` of 0. The
frame gave 4,803 records, one box of columns 0 to 19 and rows 0 to 59 with
1,200 cells, and the box check failed on 24 and 28 and passed on the RTL.
The run grew from 84,918 cycles and 2.7 s to 1,241,593 cycles and 43.9 s,
which nearly doubles the bench, so the check is not in the bench.
