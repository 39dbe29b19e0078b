tree_trial: clock tree variants at the tree stage
=================================================

Run first_pass_tree missed the port skew (48.3 ps against 44.4 ps at 2 of 249
port registers) and hold at FF (-1.7 ps on 2 scan inputs), and its
``clk_core`` skew was 101.9 ps at SS and 66.7 ps at FF against the planned
30 ps (``make clock-skew``). This trial ran the tree stage alone on the
first_pass placement with seven changes of ``flow/post_cts.tcl`` and
``flow/balance_clock.tcl``, four threads each. The figures are the flow's own
tree report with estimated parasitics, not sign-off's, and rest on the
abstract SRAM views. Sign-off skew has come out 15 to 45 ps above this
estimate in earlier runs.

Cause
-----

The arrival map of first_pass_tree showed that its latest flops were all
far-pin sinks, at 485 to 494 ps against a mean of 428.7 ps. Each had a BUFx4
at the flop, below the leaf driver, so it saw the slow edge of the long leaf
wire and a buffer delay. Once those pins were split off, their leaf came out
early, and the leaf balancing then delayed the leaf driver and the far pins
with it. The next latest leaves hung on ``clkbuf_6_15__f_clk_core_regs``,
which drove 12 leaf buffers 60 to 80 um away, whose inputs saw 132.6 ps of
slew at TT.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - skew SS / FF
     - clock slew TT
     - worst port register from the mean
     - setup WNS SS
     - hold WNS SS / FF
     - balance buffers
   * - first_pass_tree (buffer at each far flop)
     - 79.9 / 56.5
     - 42.9
     - 43.0
     - -22.1
     - 20.4 / 17.1
     - 2,003
   * - v1: buffer at the leaf driver
     - 95.1 / 61.1
     - 95.2
     - 40.8
     - -22.1
     - 21.0 / 9.7
     - 1,992
   * - v2: one buffer a leaf at the far pins' centroid, below the leaf
     - 80.1 / 50.0
     - 54.0
     - 40.7
     - -4.9
     - 18.0 / 11.2
     - 783
   * - v3: that buffer in parallel with the leaf buffer, at the leaf driver
     - 46.1 / 42.4
     - 105.6
     - 17.8
     - -4.9
     - 21.7 / 11.8
     - 687
   * - v4: in parallel, at the centroid
     - 39.6 / 41.6
     - 54.2
     - 17.9
     - -4.9
     - 21.7 / 18.9
     - 684
   * - v5: v4, balanced to the latest leaf
     - 30.5 / 26.6
     - 54.1
     - 10.2
     - -21.4
     - 21.3 / 16.6
     - 2,249
   * - v6: v4, and branch buffers over 40 um from their loads moved halfway
     - 29.6 / 30.7
     - 54.2
     - 10.0
     - -22.5
     - 18.9 / 17.6
     - 777
   * - v7: v6, balanced to the latest leaf
     - 27.9 / 19.6
     - 54.0
     - 10.4
     - -6.9
     - 34.0 / 16.2
     - 2,375

Times are in ps. Clock slew is the worst register clock pin at TT, against
60 ps. The port register figure is the worst register at a port from the mean
flop arrival at SS, by the project's own count of 326 port registers where
sign-off counts 249.

Variant v6 was committed (fcab590). It meets about 30 ps at both corners at
the tree stage with 777 balance buffers, where v7 buys 11 ps at FF with 1,600
more buffers and 28 ps more insertion. The first v3 run stopped with
EST-0104 (inconsistent parasitics), because pins were reconnected before
``insert_buffer``. Estimating the parasitics again after the moves cured it.

Weaknesses
----------

* The worst register clock pin, ``u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]/CLK``,
  is 57.8 um from its group's buffer, and reads 54.2 ps at TT, which is
  59.6 ps with the 10% margin against 60 ps.
* Leaf-buffer inputs still see up to 102 ps at TT in v6.
* Skew at sign-off is judged by the routed run.
