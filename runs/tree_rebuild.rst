tree_rebuild: the snapshot gate's branch levels built again
===========================================================

Run r14c's tree builder gave the snapshot clock gate's subtree (780 flops)
an H-tree whose eight last branch buffers stood between x = 147 and 207 um,
while their leaf buffers spread from x = 61 to 245 um. A dump of the subtree
taken in the tree stage, before any step of the post-tree hook, read::

    clkbuf_0    at (154, 78)  2 branch buffers
    clkbuf_1_1_0 at (185, 82)  4 branch buffers
    clkbuf_1_0_0 at (167, 56)  4 branch buffers
    clkbuf_3_6_0 at (169, 102) 9 leaf buffers from x = 61 to 172, y = 96 to 121
    clkbuf_3_5_0 at (207, 91)  16 leaf buffers from x = 222 to 245
    (the other six last branch nets span 13 to 35 um)

The split step then hung copies of ``clkbuf_3_6_0`` on up to 108 um of wire.
``flow/gated_subtree.tcl`` builds such a subtree's branch levels again from
its leaf buffers, with the same buffers and depth (the method is in its
header and in the Iksano-ROI floorplan, Clock tree).

The trials ran ``make cts`` on copies of run r14c's placement (commit
04275da with the change, 7 or 8 threads) and were judged on the tree
stage's own report (``flow/clock_report.tcl``, placement parasitics, M5
clock wires) and on a script that grouped the leaf means at SS by clock
gate, with and without the balance buffers. That script was trial code and
is not in the tree.

.. list-table::
   :header-rows: 1

   * - tree stage
     - leaf balance: first round's leaf means, target, buffers
     - flops at SS: insertion, skew
     - skew at FF
     - setup WNS at SS before the later repairs
   * - run r14c
     - 353.4 to 482.4 ps, 438.8 ps, 1,201
     - 403.5 to 482.3 ps, 78.7 ps
     - 58.5 ps
     - -71.6 ps
   * - split_trial (copies halfway to their loads)
     - 353.4 to 450.8 ps, 429.2 ps, 687
     - 391.8 to 466.1 ps, 74.2 ps
     - 40.7 ps
     - -81.9 ps
   * - copies halfway, and the snapshot subtree halved by count
     - 360.6 to 473.0 ps, 438.0 ps, 1,041
     - 400.9 to 456.1 ps, 55.2 ps
     - 31.3 ps
     - -63.5 ps
   * - as above, then loads moved to the nearest centroid (taken)
     - 360.6 to 462.6 ps, 435.6 ps, 958
     - 399.1 to 446.6 ps, 47.5 ps
     - 25.6 ps
     - -63.6 ps
   * - as above, and the ungated register tree rebuilt the same way
     - 360.6 to 476.4 ps, 449.5 ps, 1,319
     - 412.9 to 491.5 ps, 78.6 ps
     - 37.9 ps
     - -80.8 ps

Halving by count alone cut the subtree into strips: a part that held the
two leaf buffers at x = 62 and 74 um was cut along x, and one last branch
buffer drove eleven leaves from y = 42 to 122 um, which came out at 452 to
456 ps. Moving each load to the nearest centroid gives those two leaves a
part of their own and keeps the dense middle compact. Rebuilding the
register tree's six levels the same way gave parts with uneven loads and a
later tree, so the rebuild stays with the clock-gate subtrees.

What remains in the taken trial, at SS after the balance and the repairs:

- the latest leaves (440 to 446 ps) are the snapshot subtree's branch at
  (184, 81) and register-tree leaves whose level-5 branch buffers stand
  40 to 70 um from them;
- the earliest flops (399 to 410 ps) hang on ``u_requantizer`` lane 2's
  gate. The timing repair after the balance swapped ``delaybuf_4_clk_core``
  and ``delaybuf_5_clk_core``, in front of that gate, to SLVT for the setup
  of its enable, which moved the lane's leaves about 25 ps earlier than the
  balance had left them (run r14c's tree stage did the same). The clock step
  of the stage balance on the routed block swaps clock cells against such
  spreads.
