clock_trial: clock skew by threshold swaps on the routed block
===============================================================

Run rc1 passed sign-off, but its flops' clock arrivals spread over 45.0 ps
at SS and 31.1 ps at FF (``make clock-skew``) against the planned 30 ps.
Three tree builds had missed it. The routed tree read about 15 ps more than
the tree stage's estimate, so this trial worked on the routed block, where
the arrivals are final, and changed only the threshold flavour of clock
cells. The flavours share one footprint, so no wire moved and the sign-off
SPEF stayed valid. Every figure rests on the abstract SRAM views and is an
estimate.

Run rc1's arrivals at SS in ``func`` (sign-off SPEF) lay mostly within
31 ps: 1% of the 8,993 flops were earlier than 353.9 ps and 1% later than
385.1 ps. The 12 flops under 350 ps were all on leaves of the
``u_tracker`` clock gate, ten tree cells from the pin, eight of them LVT.
The latest were on ``u_writeback`` and ``u_operand_stage`` gated
subtrees and on far-pin groups. The traced tree of ``clk_core`` holds 2,382
buffers, inverters and clock gates.

A first session at SS alone, on run rc1's final database, swapped the cell
above the extreme flops that most lowered their squared distance outside a
26 ps window. Eight swaps gave 25.5 ps at SS but 28.0 ps at FF, since the
flavours change delay by other ratios at FF. Sign-off's slack and clocks
checks passed on that database (``--only slack,clocks,electrical,corners,
parasitics``: setup +44.3 ps, hold +6.5 ps). That session was a scratch
script and is not in the repository.

The committed step (``flow/clock_swap.tcl``, commit 7e688ad) judges both
corners in one session with a 24 ps window each. It was run with make's
balance settings on run rc1's routed database, after the extraction and
the multiply recovery, which gave the same SPEF (all but its date line) and
the same recovery swaps as rc1.

.. list-table::
   :header-rows: 1

   * - database
     - swaps
     - skew at SS, FF (make clock-skew)
     - stage spread
     - setup, hold WNS (balance session)
   * - run rc1
     - none
     - 45.0 ps, 31.1 ps
     - 91.6 ps
     - +37.9 ps, +4.7 ps
   * - SS alone, 26 ps window
     - 8
     - 25.5 ps, 28.0 ps
     - not run
     - +44.3 ps, +7.1 ps (SS only)
   * - committed step, 24 ps at SS and FF
     - 19 (16 to SLVT, 3 to RVT)
     - 24.8 ps, 23.6 ps
     - 91.6 ps
     - +44.3 ps, +4.8 ps

The step's own estimate read 23.8 ps at SS and 23.3 ps at FF, within 1 ps
of the one-corner sessions. The first swap slowed ``clkbuf_leaf_6_clk_core``,
which feeds the ``u_tracker`` gate, and the second the ``u_conv_array``
snapshot subtree. The worst hold slack fell to +0.5 ps during the swaps, and
the stage balance's hold step brought it back to +4.8 ps by slowing one
launching flop, as in rc1. The stage balance after the clock step swapped
2,878 cells to SLVT, against 2,890 in rc1, for the same stage slacks.
