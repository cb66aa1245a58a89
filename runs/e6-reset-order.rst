E6: the order of presetn at the bank's copy enable (review R22), timed
======================================================================

Design review R22 (``doc/design_review.rst``) names a case that no
zero-delay simulation shows: a ``COMMIT`` written while a transfer of the
bank is in flight leaves a copy pending, and a ``presetn`` that clears the
transfer's flops before the pending copy's flop would let the copy enable
pulse, so that the bank (which has no reset in release 1.1) loads the
shadow registers as they are being reset. The review's entry gave the order
in release 1.0's netlist without naming a run or a script. E6 times it on
both releases' final databases, with ``tests/flow/reset_order.tcl`` at
commit df517b4, run by ``make reset-order`` (release 1.0, ``build/ofe``)
and ``make eco-reset-order`` (release 1.1, ``build/ofe_eco``) in F11's
build folder.

What the script times
---------------------

In both netlists the enable is ``u_registers._1943_``, an
``sg13g2_nand2_2`` of ``commit_copy`` and the idle term, which is an
``sg13g2_nor2_1`` of ``bank_request`` and ``bank_release``; the script
finds the gate from the nets, not by its name. The three flops are cleared
from ``presetn`` through the reset synchronizer and one reset tree. At one
corner a session, with the functional constraints (their derates included)
and the views' extraction at that corner, the script takes:

- the latest fall of ``commit_copy`` at the gate from ``presetn``;
- for each of ``bank_request`` and ``bank_release``, the earliest rise of
  the idle term at the gate through that flop;
- the difference, with the late-minus-early arrival at the last pin that
  both paths share given back (here the output of the reset tree's buffer
  ``place41981``, which drives all three reset pins), as clock
  reconvergence pessimism is for clocks.

A positive margin means that ``commit_copy`` has fallen at the gate before
the idle term can rise, so the enable does not pulse at all. The timer's
preset and clear arcs are switched on, and the constraints' ``-hold``
false path from ``presetn`` is lifted for the session, since it would hide
the earliest arrivals.

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - release 1.0, through ``bank_request``
     - release 1.0, through ``bank_release``
     - release 1.1, through ``bank_request``
     - release 1.1, through ``bank_release``
   * - slow
     - +0.1920 ns
     - +0.1646 ns
     - +0.1921 ns
     - +0.1647 ns
   * - typ
     - +0.1197 ns
     - +0.1024 ns
     - +0.1196 ns
     - +0.1023 ns
   * - fast
     - +0.0743 ns
     - +0.0627 ns
     - +0.0742 ns
     - +0.0626 ns

Release 1.1's lines at the slow corner, for example::

    slow, through u_registers.bank_request: commit_copy falls at the gate by 3.8017 ns, the idle term rises from 3.6587 ns; shared to place41981/X (0.3351 ns given back): margin +0.1921 ns
    slow, through u_registers.bank_release: commit_copy falls at the gate by 3.8017 ns, the idle term rises from 3.6313 ns; shared to place41981/X (0.3351 ns given back): margin +0.1647 ns

Both targets exited 0. The order holds at every corner in both releases,
by 63 ps at the least (fast corner, through ``bank_release``). The margin
is the idle term's own delay (the ``nor2`` and the flops' clear-to-output
times), not a constraint: nothing in the flow or the sign-off keeps it, and
a later layout could lose it.

Without the pessimism given back, the earliest rise through
``bank_release`` at the slow corner (3.6313 ns) lies before the latest fall
of ``commit_copy`` (3.8017 ns): the two arrivals come through the same
3.4 ns of reset tree, read once with the late and once with the early
derate. That reading is not a race between the flops, which share every
cell and wire up to ``place41981``.

Bad input
---------

``LATE_COPY=2.0 make eco-reset-order`` derates the late cell delays of
the ``commit_copy`` flop by 2 on release 1.1's database. The script then
fails at every corner and through both flops (margins -0.0608 to
-0.1655 ns, ``FAIL: the copy enable can pulse while presetn clears ...``),
and make stops with an error.

What was not timed
------------------

- A pulse shorter than the gate's and the enable tree's delays might be
  filtered, and a pulse is only captured at a ``pclk`` edge; the script
  judges the gate's inputs only, which is the stricter reading.
- The sign-off's own extraction was not used: the views' SPEF at each
  corner was.
- ``reset-order`` is not one of the own checks that ``make signoff`` and
  ``make release`` run, so the release runs do not repeat it.
