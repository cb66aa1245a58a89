J1: review probe of the descriptor stall and the bank load enable
=================================================================

The framer's descriptor term (commit b141811) and the bank's registered
load enable were worked through on a scratch copy of the bench, with the
first write of every window-sum slot logged against the framer's row and
with write channels held for 20,000 cycles at descriptor rows and pyramid
rows in the middle and at both ends of a frame. Every slot was first written
at the row that the framer's counts assume (180 of 180 on each level over
three frames, quarter 60 in ``FLUSH1`` each time), the slot-reuse monitor
stayed silent, every pyramid row and descriptor in DRAM was correct, and no
hold deadlocked, including short frames, frames discarded by ``OVERRUN`` and
the wrap of the 2-bit frame count. The end-of-frame stall stayed at 2,090
cycles. The probe's bench changes are not committed.

Two faults were found, both open (design review R32 and R33).

Frames back to back with a responsive write slave wait at row 4 of each
frame after the first::

    REVIEW wait frame 2 row 4 state 1 for 920 cycles, descriptor term binding, descriptor levels 010

Three frames took 927,620 cycles with ``pix_tready`` low for 6,020, against
925,780 and 4,180 (twice the end-of-frame stall) with the descriptor term
left out of ``row_ok``. The wait was 920 cycles with a gap of 2,000 cycles
between frames, 156 with 2,900 and none with 3,100 or 4,000. The previous
frame's level-1 row 59 is fetched only after its level-2 rows 57 to 59, so
it is read out during the next frame's row 4.

A ``presetn`` that reaches the shadow registers before the edge at which the
bank loads and the request rises, and ``bank_load`` and the request flops
after it, leaves the core with the reset bank::

    presetn 0.2 ns before the request edge, late resets 1.0 ns after it, C1 0.57 ns after it: bank slot 0 base 00000 after the edge, request taken at C1 1, core holds the reset bank, COMMIT 00000002, frame written for the reset bank

It also failed with the early resets 0.5, 1.0 and 2.0 ns before the edge
and the late ones 6 ns after it. With the RTL of release 1.1 and the same
forced order the core held the committed bank in all three cases, since
there the bank loads a ``pclk`` cycle before the request rises.

Not checked: the margin of the level-1 fetch against quarter 0's first write
without the descriptor term, stall lengths other than 20,000 cycles, and the
reset order in a layout (the order is forced in simulation).
