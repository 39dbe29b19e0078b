r4: release 1.2's flow with the far SRAM clock buffer
=====================================================

Run r4 is ``make signoff NUM_CORES=12`` at commit 4653deb on a copy of
release 1.1's build folder, like run r3, so every stage from the clock tree
on was rebuilt. It differs from r3 by the BUFx12 in front of far SRAM clock
pins and by the routing ECO stage, whose list was empty, so the stage passed
the database through. Every figure rests on the abstract SRAM views and is
an estimate.

The tree stage took 8.7 min, global routing 6.6 min with no overflow
(15.25% of the capacity used), and detailed routing 61.3 min (17,122
markers after the first pass, then 1,964, 1,154, 26, 1, 1 and 0). The
routed block spread its flops over 46.1 ps at SS and 29.8 ps at FF before
the clock step, and 21 swaps (10 to SLVT, 11 to RVT) brought that to
23.9 ps at both corners by the step's estimate. The stage balance swapped
2,952 cells to SLVT and gave a spread of 91.4 ps.

Sign-off passed, with no routing marker this time::

    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make clock-skew`` passed in both modes at SS, TT and FF::

    CLOCK clk_core func  TT   flops  8993  insertion  262.8 to  285.5 ps, mean  275.0  skew  22.7 ps (limit 30)  PASS
    CLOCK clk_core func  TT   slew   register clock pins  40.5 ps at u_writeback/writeback_data[55]$_SDFF_PP0_/CLK  (limit 54)  PASS
    CLOCK clk_core func  TT   slew   tree pins  49.9 ps at wire2931/A, 4392 pins  (limit 54)  PASS
    CLOCK clk_core func  TT   slew   SRAM clock pins 46.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run r3
     - run r4
   * - setup WNS at SS, ``func`` / ``shift``
     - +44.3 / +80.1 ps
     - +43.4 / +67.2 ps
     - +40.4 / +77.3 ps
   * - hold WNS at SS / TT / FF
     - +6.6 / +9.4 / +4.8 ps
     - +11.2 / +12.9 / +7.1 ps
     - +10.6 / +12.1 / +7.8 ps
   * - ``clk_core`` skew at SS / TT / FF
     - 24.8 / 23.0 / 23.6 ps
     - 24.5 / 22.7 / 23.2 ps
     - 24.7 / 22.7 / 23.2 ps
   * - ``clk_core`` mean insertion at SS / FF
     - 372.9 / 228.0 ps
     - 365.4 / 225.5 ps
     - 364.5 / 225.1 ps
   * - worst register clock pin slew at TT
     - 58.5 ps
     - 39.1 ps
     - 40.5 ps
   * - worst tree pin slew at TT
     - 98.9 ps
     - 55.9 ps
     - 49.9 ps
   * - worst SRAM clock pin slew at TT
     - 46.4 ps
     - 46.4 ps
     - 46.2 ps
   * - port register skew (sign-off)
     - 11.3 ps
     - 10.9 ps
     - 11.6 ps
   * - stage spread, SLVT share
     - 91.6 ps, 5.3%
     - 91.2 ps, 5.3%
     - 91.4 ps, 5.4%
   * - IR drop, power at TT
     - 2.29%, 60.55 mW
     - 2.29%, 60.51 mW
     - 2.29%, 60.52 mW
   * - placed cells
     - 60,156
     - 60,130
     - 60,112
   * - sign-off
     - PASS
     - FAIL (1 routing marker)
     - PASS

``make timing-correlation`` matched all twelve pairs to 0.001 ps (setup
+40.398 ps and hold +10.640 ps at SS in ``func``, hold +7.835 ps at FF), and
``make views`` wrote and read back every view and compared the models::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (scan_out[8] early rise), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (map_rd_data[53] early fall), limit 3.0 ps, 0 failures

The scan shift, reset, SLVT, stage table, floorplan and feed-point checks
passed as well.

The worst tree pin at TT is now the port buffer's input (``wire2931/A``),
whose slew follows the port driver that the constraints assume
(``BUFx2_ASAP7_75t_L``), with 4.1 ps to the target. After the step the
cells that drive clock nets, in both trees, are 2,016 LVT, 12 SLVT and 10 RVT
buffers and 30 LVT and 1 RVT clock gates. The router still put 53%
of the clock wire on M2 and M3 (14,225 of 26,998 um).

Correction (run clock_estimate): the clock wire on M2 and M3 is the way up
from the sinks' M1 pins, three quarters of it in segments under 2 um; the
tree's long wires run on M4 to M6. The routed spread comes from the tree
stage's estimate, which puts about 1.7 times the extracted capacitance on the
clock wires.

The corner spacing marker of run r3 did not recur in this routing, so the
ECO list stays empty. Its route was
tried a third time on r3's balanced block, at 4 threads beside r4's
sign-off, and stopped after 17 minutes at 10% of the router's first pass
with no marker, so the ECO's route has still not run to its end.

Main changed after commit 4653deb in three ways that r4 did not run: the
ECO stage takes the fillers out around its route and checks each entry's
place, it runs through the flow's run target, and ``make clock-skew`` holds
the SRAM clock pins to 54 ps at TT. ``make eco`` at main on r4's balanced
block passed the database through with the empty list, and ``make
clock-skew`` at main on r4's final database passed in both modes at every
corner, with the SRAM clock pins at 46.2 ps at TT. ``make
clock-skew-broken`` at commit 0dc55a3 on r4's final database, with the
buffer in front of ``u_feature_bank_0/u_macro``'s clock pin also replaced by
a hold buffer, failed every limit as it must, the SRAM clock pins at
223.2 ps at TT.
