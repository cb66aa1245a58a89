P0: placement with the units fitted into their regions
=======================================================

Run P0 placed the S1 netlist (commit de44eef) with the unit groups of the
floorplan as regions: the pixel path, builder and tensor unit north of the
line buffers, the engine's control, solver and predictor south of the tile
cache, the register file by the west edge, and the channels beside the
macros kept for the logic that talks to them. The placer's own region
legalization stopped with

::

    [ERROR DPL-0017] cannot place instance u_tensor.memory_path\[0\].u_bank.write_address\[1\]$_DFFE_PN0P_.

so each group's global placement was scaled into its box by a script and
legalized there. That run reached a legal placement, but at a cost:

::

    tns max -700.98
    wns max -1.22
    legalized HPWL       22619817.0 u

Every unit but the register file and the BIST failed timing, with the
tensor unit (-1.215 ns, 510 endpoints) and the engine (-1.137 ns, 669
endpoints) worst. The legalized wire length was 3.5 times that of the same
netlist placed without regions (P1), so the boxes pull connected logic
apart. The synthesized cell area (1.77 mm² in S1) is 2.4 times the plan's
0.75 mm², and the regions were not redrawn for it.

The placement stages were changed to drop the unit groups before global
placement, and the regions remain an open item of the floorplan check
(``check_floorplan`` in ``signoff/pending``). They are to be redrawn from
the synthesized area of each unit.
