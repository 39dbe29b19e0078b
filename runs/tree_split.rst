tree_split: the split step's slews, the leaf balance's mixed nets and the slow clock gates
=========================================================================================

Release 1.4's routed tree read up to 86.8 ps of slew at TT at the inputs of
split copies on ``clknet_5_7_0_clk_core_regs``, 16 BUFx12 loads 40 um from
their driver, although the split step is meant to leave no upper clock net
over 55 ps at SS on the tree stage's estimate. On release 1.4's tree
database the same estimate read 81.5 ps on that net, so the step had left
it slow. These trials ran the tree stage on release 1.5's placement (run
r15's build folder, commit ba56ee8 with the tree changes named below, 6 or
12 threads) and were judged on the tree stage's report and on a session that
listed every upper clock net over 45 ps at SS (``flow/session.tcl`` with
placement parasitics and M5 clock wires, as the stage times them). That
listing and the debug prints were trial code and are not in the tree.

Causes
------

Run r15's first tree stage (commit ef35224, the split allowed eight rounds)
made 54 copies in six rounds and ended with 82.2 ps of skew at SS. One flop
on ``clknet_6_8__leaf_clk_core_regs``, a net that also fed six leaf buffers,
had drawn three balance buffers in front of ``clkbuf_6_8__f_clk_core_regs``,
and the six leaves below ended 76 ps past the balance target. The leaf
balance now buffers only the registers of such a net (commit 2d2e72d).

With that, the skew was 53.3 ps, but six upper nets still read 65 to 85 ps
at the end of the stage::

    NET SS clknet_2_2_0_u_requantizer/gen_lane\[0\].lane_clk  13 84.0
    NET SS clknet_2_0_0_u_requantizer/gen_lane\[0\].lane_clk  12 76.5
    NET SS clknet_5_2_0_clk_core_regs                     13 72.9
    NET SS clknet_0_u_conv_array/snapshot_clk              8 67.6
    NET SS clknet_5_0_0_clk_core_regs                     13 67.2
    NET SS clknet_1_1_0_u_requantizer/gen_lane\[2\].lane_clk  11 65.4

while the split's last round had counted none over 55 ps. A run with prints
after each step read 110 to 119 ps on one-load copy nets right after the
split, which read under 50 ps once the leaf balance had run, with no change
to those nets in between. The split copies drivers by database edits, and
the slews that its next round read were those of an earlier state. Finding
the delays again after each round (``sta::delays_invalid``,
``sta::find_delays``; trial trA) made the step take 13 copies in two rounds
and leave no upper net of two or more loads over 55 ps. A second trial,
trB, ran the old split a second time after the balance; it was stopped once
trA had shown the cause.

In trA the snapshot gate's subtree was the latest part of the tree: its
leaves came about 24 ps after the latest leaves elsewhere, and the balance
only delays early leaves. Its ICGx1 drives the subtree's top buffer at
87.1 ps of slew on the estimate. In a session on trA's tree database,
swapping that gate (and the tracker's gate, 58.1 ps) for ICGx2 moved two of
the snapshot leaf buffers from 491.1 and 482.7 ps to 466.8 and 458.5 ps of
arrival (session figures, which read about 30 ps above the stage's report),
where the other late leaves stand at up to 469.4 ps. Upsizing the subtree's
branch buffers to BUFx16f moved them 18 ps, and to SLVT 29 ps; those were
not taken, since the routed clock step swaps clock cells to SLVT where it
needs to. The tree stage now upsizes every ICGx1 whose gated net reads over
55 ps (commit a80e1e7).

Results
-------

.. list-table::
   :header-rows: 1

   * - tree stage
     - split: copies, rounds
     - leaf balance: first round's means, target, buffers
     - flops at SS: insertion, skew
     - skew at FF
     - setup WNS at SS (800 ps)
   * - r15 first (ef35224)
     - 54, 6
     - 359.7 to 471.7 ps, 439.0 ps, 1,337
     - 402.4 to 484.5 ps, 82.2 ps
     - 43.3 ps
     - -69.4 ps
   * - balance of mixed nets (2d2e72d)
     - 54, 6
     - 359.7 to 471.7 ps, 439.0 ps, 1,343
     - 402.4 to 455.6 ps, 53.3 ps
     - 30.3 ps
     - -69.4 ps
   * - trA: delays found again after each round
     - 13, 2
     - 359.7 to 477.6 ps, 433.8 ps, 1,069
     - 396.7 to 461.2 ps, 64.5 ps
     - 34.0 ps
     - -58.5 ps

The stage with the gate upsizing is run r15's own (``runs/r15.rst``).

Not checked: whether the one-load nets that still read over 55 ps on the
estimate (the port net ``clk_core`` at 108.0 ps, the snapshot gate's output
at 87.1 ps) read as high routed. On release 1.4's routed block they read
49.0 and 34.2 ps at TT.
