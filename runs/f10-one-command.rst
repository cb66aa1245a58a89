F10: one make signoff from an empty build folder at one commit
==============================================================

F10 is the whole flow, its hand-off views, the sign-off and the project's
own checks, run by one command in a clean worktree of commit 2927193 with
an empty build folder::

    make signoff

2927193 pins the thread count of each stage in the Makefile at the counts
that runs F8 and F9 used (6 for the clock tree stages, 7 for global
routing, 14 for the rest); nothing on make's command line set them. The
run took from 22:42 on 2026-12-22 to 01:59 on 2026-12-23, the own checks
included; make exited 0.

Against F9
----------

F9 (``f9-three-pass-repair.rst``) ran the same stage files at several
commits with make's ``-o``. F10's results are the same, byte for byte
where a file carries no date:

- ``5_1_grt.odb``, ``5_4_eco.odb``, ``5_5_eco.odb``, ``5_6_eco.odb``,
  ``5_7_eco.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, the
  LEF abstract and the three Liberty views have equal SHA-1 sums in both
  build folders; ``4_cts.odb`` differs in its bytes, and the stage logs of
  the tree and of global routing print the same slack and overflow;
- ``6_final.gds`` has the same size, and its records are equal apart from
  the dates in the library and cell headers (read record by record);
- the three SPEF views differ in their ``*DATE`` line alone.

Sign-off
--------

``SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (``signoff run signoff/ofe.toml -j 12 --record`` inside
``make signoff``). The ``runs/signoff.csv`` that it wrote equals F9's,
figure for figure: setup +0.005821 ns, hold +0.050044 ns, power
161.996 mW, 127,503 cells, cell area 2.55311e+06 um², wire
8.98422e+06 um, 418 cycles a feature. Each check passed with F9's item
counts (slack 51, clocks 24, electrical 28, lvs 11, drc 3 of 3 with 0
markers from the main deck; the kit's extra rules and density are left out,
as the command does for a design of over 10,000 cells).

Release run
-----------

``signoff run signoff/ofe.toml --release --out build/signoff/release -j 12``
on the same build folder at 2927193, from 02:03 to 02:27 after ``make
signoff`` had ended: ``SIGNOFF PASS ofe: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. Its ``record`` check compared the figures with
the committed ``runs/signoff.csv`` (21 of 21 items passed).

Own checks
----------

``make -k own-checks``, inside ``make signoff``; all passed, with F9's
figures:

- scan shift: 16,679 flops in 8 chains of 2,085 (one of 2,084), 2 lockup
  latches, 0 failures in phase and with either clock a quarter late;
- four-state: 566 clk edges, 0 unknown control outputs, 0 access errors;
- IR map: VDD 12.28 mV (15.35 mV at 1.25 times), VSS 11.58 mV (14.47 mV),
  against 24 mV;
- per-unit power: virus 142.495 mW against the workload's 129.224 mW of
  standard cells, above it in every unit; SRAMs 19.500 against 12.539 mW;
  the workload's total 141.76 mW;
- final floorplan check: utilization 60.5%, 162,710 routed nets, 0 without
  a wire;
- views read back: 569 signal pins, port arcs within their allowance
  (differences 0.056 to 0.283 ns).

The layout picture and IR maps of F9 (``f9-routed.png``,
``f9-ir-vdd.png``, ``f9-ir-vss.png``) are those of this layout too, since
the DEF and the sign-off's IR figures are equal.

Still open
----------

The items of the README's Open list other than the single command: thin
margins (5.8 ps of setup), the three-pass repair, the route stage's
after-report, SRAM clock leads, port skew repaired after routing, and the
unfilled block (D1). A run with one thread count for every stage has not
been made.
