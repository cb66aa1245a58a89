M2: bench, mutants and coverage after the new tests
=====================================================

The top-level bench got tests for the M1 survivors and for parts of the
specification that no run had reached. The runs are those of M1; none was
dropped. The sign-off command judged
them with ``--only design,bench``, ``--only mutants`` and ``--only
coverage`` at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - figure
     - M1
     - M2
   * - bench runs passing
     - 10 of 10
     - 10 of 10
   * - bench CPU time, all runs
     - 51 s
     - 43 s
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20
   * - line coverage
     - not run
     - 97.0%
   * - branch coverage
     - not run
     - 94.4%

::

    PASS  bench        14 of 14 items passed, 179 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_track_start_ns=1.873e+05 bench_loop_cycles=7 bench_cycles_per_feature=418
    PASS  coverage     3 of 3 items passed, 190 s

The coverage figures need no exclusion. The mutants check passes its bars,
so its pending row was removed. Survivors left: 21 (the level-0 builder's
``hold`` register without reset), 24 and 28 (box records, which need a
fully tracked frame of about 1.3 million cycles), 27 (a term of the level-1
builder's ``busy``), and 97 in the control draw (the level-2 gradient's
``column_valid``).

Still over target: the ten runs take 43 s together against 40 s. The
``boundary`` run alone takes 18.3 s.
