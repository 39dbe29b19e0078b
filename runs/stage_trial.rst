stage_trial: balancing the stages on the routed block
=====================================================

Run first_pass_tree gave a post-route stage spread of 242.0 ps against
106.6 ps (12% of the period), at SS in ``func`` with the sign-off
parasitics (``make stage-table``). These trials worked on the routed database
of that run and its sign-off SPEF, and changed only the threshold flavour of
cells, which shares one footprint, so no wire moved and the SPEF stayed valid.
Every figure rests on the abstract SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - multiply
     - accumulate
     - requantizer 1, 2, 3
     - spread
     - cells changed
   * - first_pass_tree
     - 271.7
     - 89.0
     - 29.7, 43.6, 50.2
     - 242.0
     -
   * - multiply recovery, LVT to RVT
     - 271.6
     - 89.0
     - 29.7, 43.6, 50.2
     - 242.0
     - 288
   * - every requantizer cell to SLVT
     - 271.7
     - 89.0
     - 184.6, 239.7, 226.5
     - 182.7
     - 10,546
   * - ``flow/vt_balance.tcl``, worst paths to SLVT
     - 271.7
     - 180.2
     - 181.2, 180.2, 180.1
     - 91.6
     - 3,727

Slacks and spread are in ps.

Multiply recovery
-----------------

``flow/recover_power.tcl`` traced the cone of the 896 multiply registers:
6,372 cells, of which 2 also reach other endpoints. Of the other 6,370, 6,082
were already RVT and 288 LVT, and none SLVT. All 288 went to RVT, and the
stage moved by 0.1 ps. Power at TT with the sign-off run's workload activity
fell from 48.259 to 48.250 mW in the project's own ``report_power`` session
(sign-off's power figure, 61.5 mW, also counts the specification's SRAM
power). The stage is therefore as slow as its threshold can make it. A
timing-only trial that downsized its 2,368 x2 cells to x1 made the stage
faster (307.6 ps), because their drivers saw less load, so downsizing was
not pursued.

Moving work across the multiply and accumulate cut was judged from these
figures and not tried. With the requantizer at 29.7 ps, the multiply stage
would have to give up 136 ps, and by the same amount the accumulate stage
would rise to about 225 ps, a spread of about 195 ps.

Requantizer and accumulate in SLVT
----------------------------------

The requantizer sets the block's setup slack, and the SLVT share was 0.5%
against a limit of 28%. Swapping every requantizer cell to SLVT raised its
stages by about 155 to 196 ps, which left the accumulate stage as the
slowest at 89.0 ps. ``flow/vt_balance.tcl`` then swaps only the cells on the
worst paths of the accumulate and requantizer stages, 200 paths a stage each
round, until each stage lies within the spread limit of the multiply stage
with 15 ps of margin. A cell is swapped only while the hold slack through it
at FF stays above 15 ps. It took 11 rounds and 3,727 cells, and the SLVT share
went to 6.5% (``make slvt-share``). The own ``make stage-table`` on the result
reads::

    STAGE spread 91.6 ps against 106.6 ps (12% of 888.88 ps) at slow in func
    stage-table: PASS

Setup WNS stayed at 29.1 ps in the trial's own session, outside the stages,
and hold WNS at -1.7 ps on the two scan inputs, whose paths hold no logic
cell to slow. The stage runs in the flow between detailed routing and the
final step (fd72b24).

Hold ECO by new buffers
-----------------------

A scripted ECO that inserts hold buffers on the routed database and reroutes
incrementally inserted 2 buffers for the 2 hold misses, but its detailed route
works over the whole block: iteration 0 was 20% done after 16 minutes at
21 GB, and the trial was stopped after 24.5 minutes. It is not part of the
flow. The misses are treated at their cause, in the clock tree (see the
tree_trial record).
