r3: release 1.2's flow from release 1.1's placement
===================================================

Run r3 is ``make signoff NUM_CORES=12`` at commit f817cdc on a copy of
release 1.1's build folder, so synthesis, floorplan and placement were
reused and every stage from the clock tree on was rebuilt with release 1.2's
tree, session order, correlation check, clock check and views. Every figure
rests on the abstract SRAM views and is an estimate.

The tree stage took 7.9 min, global routing 6.4 min with no overflow,
detailed routing 63.4 min (16,842 markers after the first pass, then 1,942,
1,124, 30, 4, 4 and 0), and the final report 4.1 min. Before its clock step
the routed block spread its flops over 45.8 ps at SS and 29.7 ps at FF,
against the tree stage's estimate of 23.5 ps and 19.8 ps, and 19 swaps
(9 to SLVT, 10 to RVT) brought that to 23.2 ps and 23.9 ps by the step's own
estimate. The stage balance then swapped 2,886 cells to SLVT and gave a
spread of 91.2 ps.

Sign-off failed on one routing marker::

    FAIL  routing      5 of 6 items passed, 1243 s
        fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_178_clk_core_regs and net2817 at 189.819 119.007 um
    SIGNOFF FAIL iksano_roi (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The detailed router had reported no marker there. Neither net carries a
non-default rule. ``make clock-skew`` failed on one tree pin at TT::

    CLOCK clk_core func  TT   slew   tree pins  55.9 ps at u_feature_bank_0/clock_split_923024/Y, 4392 pins  (limit 54)  FAIL

That pin is the output of the BUFx4 that the far-pin step put in front of
the clock pin of one SRAM, whose input load a BUFx4 drives slowly. The next
tree pin read 49.7 ps (``wire2931/A``, the port buffer's input, set by the
port driver that the constraints assume). Every other own check passed:
``make timing-correlation`` matched all twelve pairs to 0.001 ps,
``make views-compare`` read at most 1.7 ps of optimism at SS and 1.2 ps at
FF over 321 ports, and the scan shift, reset, SLVT, stage and floorplan
checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run r3
   * - setup WNS at SS, ``func`` / ``shift``
     - +44.3 / +80.1 ps
     - +43.4 / +67.2 ps
   * - hold WNS at SS / TT / FF
     - +6.6 / +9.4 / +4.8 ps
     - +11.2 / +12.9 / +7.1 ps
   * - ``clk_core`` skew at SS / TT / FF (``make clock-skew``)
     - 24.8 / 23.0 / 23.6 ps
     - 24.5 / 22.7 / 23.2 ps
   * - ``clk_core`` mean insertion at SS
     - 372.9 ps
     - 365.4 ps
   * - worst register clock pin slew at TT
     - 58.5 ps
     - 39.1 ps
   * - worst tree pin slew at TT
     - 98.9 ps
     - 55.9 ps
   * - port register skew (sign-off)
     - 11.3 ps
     - 10.9 ps
   * - stage spread
     - 91.6 ps
     - 91.2 ps
   * - SLVT share
     - 5.3%
     - 5.3%
   * - IR drop, power at TT
     - 2.29%, 60.55 mW
     - 2.29%, 60.51 mW
   * - placed cells
     - 60,156
     - 60,130

Two fixes followed. A far-pin group that holds an SRAM clock pin now gets a
BUFx12 (commit 4653deb). A routing ECO stage after the stage balance routes
the nets of ``flow/eco_nets.tcl`` again. A trial of it on r3's balanced
block, with the two nets above, was stopped after about 7 minutes, because
the router was working through every gcell of the filled block and had
reached 1,838 markers at 30% of its first pass. A second trial with the
fillers taken out first read no marker at 10% of its first pass and was
stopped after 4 minutes to leave memory for run r4. The ECO stage
therefore removes the fillers before the route and places them again after
it (commit 75e1c69). It has not yet finished a route, and the list is empty,
since a new tree reroutes the block.

The clock layer range that commit f817cdc set before global routing was
already the platform's (M4 to M7), and the router still put 53% of the
clock wire on M2 and M3 (14,278 of 26,988 um), so the setting was removed.

Correction (run clock_estimate): the clock wire on M2 and M3 is the way up
from the sinks' M1 pins, three quarters of it in segments under 2 um; the
tree's long wires run on M4 to M6. The routed spread comes from the tree
stage's estimate, which puts about 1.7 times the extracted capacitance on the
clock wires.

The release run started from commit 7a7bd9c, whose flow is that of r3, was
stopped during its detailed route once r3 had shown both failures. Its
first pass had reached the same 16,842 markers as r3's.
