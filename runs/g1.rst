g1: the block placed and repaired at 800 ps (stopped after the tree stage)
=========================================================================

Run g1 was the first build of the 1.25 GHz grade, ``make global-route
NUM_CORES=12`` at commit 120681a from an empty build folder. Every stage ran
at the constraints' default core period of 800 ps, on release 1.2's fixed
outline. It was stopped during global routing, once the tree stage's
report had been read. Every figure rests on the abstract SRAM views and is
an estimate.

What it showed
--------------

Synthesis at 800 ps gave the same netlist as release 1.2's at 888.88 ps
(the two ``1_2_yosys.v`` files differ only in their source path comments),
so the outline check read the same 53.8% as before::

    Outline: cells 8025.2 um2, macros 8788.0 um2, core 250.020 x 125.010 um (463 rows) at 53.8%, sized for 54%

Placement at 800 ps took 50,827 cells (4,020 taps) to 53.7% of the core,
with a worst setup slack of -47.7 ps on ideal clocks (``scan_out[4]``, whose
chain ends on a flop at the west edge, about 290 um from its pin) and the bank switch's state decode at
-12.0 ps.

The tree stage then built a worse tree than on release 1.2's placement:

.. list-table::
   :header-rows: 1

   * - tree stage, estimate at SS
     - release 1.2
     - g1
   * - leaf means before the leaf balance
     - 363.2 to 437.2 ps
     - 361.6 to 500.4 ps
   * - copies of slow upper net drivers
     - 15
     - 73
   * - leaf balance buffers
     - 693
     - 1,798
   * - register insertion after repair
     - 413.9 to 437.4 ps, skew 23.5 ps
     - 438.3 to 505.0 ps, skew 66.7 ps
   * - setup WNS and TNS after repair
     - -22.4 ps, -25.0 ps
     - -119.4 ps, -70,524 ps
   * - hold WNS at FF after repair
     - +18.7 ps
     - -6.2 ps

The late leaves were a block of about twenty ungated leaves of
``clk_core_regs`` (``clknet_leaf_108`` to ``123`` and ``354`` to ``359``) and
four leaves of the map builder's gated clock, about 70 ps after the bulk of
the ungated leaves on the same depth of twelve BUFx12 stages. The leaf
balance only delays leaves, toward the 90th percentile, so it moved every
other leaf later to meet them. Repair at the tree stage started from
-309.4 ps with 1,232 failing endpoints, mostly clock gate enables and the
bank switch, and stalled at about -115 ps.

Decision
--------

The tree builder's result follows the placement, and the placement at
800 ps, with its timing-driven moves, gave a tree with a slow branch that
the leaf balance cannot speed up. Release 1.2's placement gave a tree with a
spread of 74 ps before the balance, and its routed block, timed at 800 ps
with sign-off's extraction, failed only 55 endpoints by up to 48.5 ps (the
bank switch's take flags, the tracker's clock gate enable and
``wgt_tready``). The floorplan and placement stages therefore keep the
1.125 GHz grade's period (``PLACE_PERIOD`` in the Makefile), which rebuilds
release 1.2's placement and tree, and the repair from the tree stage on
works at 800 ps (run g2).

The first attempt at that (run g2) gave the period to the floorplan and
placement stages alone. Those stages read the constraints that synthesis
writes out with every value evaluated, so g2 placed at 800 ps again: its
tree stage repeated g1's to the last digit printed (314 far pins, 73
copies, leaf means 361.6 to 500.4 ps), and it was stopped there. Synthesis
now gets the period as well, and the scan ports' budget is rounded down to
whole picoseconds (444 ps at 888.88 ps, as in release 1.2). The constraints
that synthesis then writes equal release 1.2's line for line, and the
netlist is unchanged.

Not done: the placement at 800 ps was not tried with another tree setting,
and the cause of the slow branch inside the tree builder was not traced.
