R1: detailed route of the G2 database
======================================

``make route THREADS=12`` on the G2 database (flow of commit 321b4ea),
with Metal2 to Metal5 for signals and clocks and the default 64 search
iterations. The router reached zero violations at its 25th iteration, after
48 minutes on twelve threads, with a peak of 9.0 GB::

    [INFO DRT-0199]   Number of violations = 47712.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 16245.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 872.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 107.      (iteration 10)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 25)
    [INFO DRT-0198] Complete detail routing.

Wire length at the end of the first route, by layer (um):

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total
     - vias
   * - 2,440,920
     - 3,665,783
     - 1,152,494
     - 1,132,534
     - 8,391,732
     - 1,082,391

``check_antennas`` then found 283 nets (316 pins) over the antenna ratio.
``repair_antennas`` placed 500 diodes and 4 jumpers, after which its own
estimate found none, and the router ran again: 6,369 violations after its
first iteration and none after the last, in 8.7 minutes. Wire length
8,391,831 um, 1,084,415 vias. ``check_antennas`` on the final routes still
finds 8 nets (9 pins) over the ratio.

``make final`` then placed 255,371 filler cells (``sg13g2_fill_1`` to
``_8``, no decap), wrote the final database, DEF and netlist, and streamed
the GDS with the kit's cell and SRAM layouts (81 masters, no cell without a
layout).

A partial sign-off run, ``signoff run signoff/ofe.toml --only
placement,macros,grid,antenna`` (not a sign-off and not recorded), passed
placement, macros and grid and failed antenna on the same 8 nets::

    PASS  placement    3 of 3 items passed, 54 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  macros       11 of 11 items passed, 160 s
            fail nets: 8 nets break an antenna rule: u_tensor.memory_path[0].u_accumulate.stage[19]
            on Metal3 at ...stage[63]$_DFF_PN0_/D (ratio 378.19, at most 200.00), ...
    figures: die_area_um2=7.4773e+06 core_area_um2=7.2347e+06 cell_area_um2=2.4301e+06

The scan shift simulation (``tests/scan/scan_shift.py``) on the final
netlist found the eight chains of 2,065 and 2,064 flops and passed in all
three clock phases (220 s).

Not run on this database yet: timing with extracted parasitics, the
post-route repair of the -1.294 ns setup and -0.111 ns hold seen at global
route (G2), and the full sign-off run.
