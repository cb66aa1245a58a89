Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner in ``func``, with 0.26 ns of setup uncertainty and 5%
derates, estimated from placement parasitics. Area is the standard-cell
area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - S1
     - de44eef
     - synthesis
     -
     -
     -
     -
     -
     - 1,767,843
     - ``s1-first-synthesis.rst``
   * - M1
     - d495e88
     - bench and mutants on the RTL
     -
     -
     -
     -
     -
     -
     - ``m1-mutants.rst``
   * - P0
     - de44eef
     - placement with unit regions
     - -1.215
     - -700.98
     - not run
     - not run
     - not run
     - 2,302,566
     - ``p0-unit-regions.rst``
   * - P1
     - b219163
     - placement
     - -0.118
     - -0.47
     - not run
     - not run
     - not run
     - 2,124,650
     - ``p1-placement.rst``
