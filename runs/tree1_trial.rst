tree1_trial: clock slew at the tree stage
=========================================

Release 1.1 met sign-off's 60 ps clock slew limit at TT with little margin,
and the project's target for release 1.2 is 54 ps at every pin of the tree.
This trial traced the slew on release 1.1's final database and rebuilt the
tree stage on release 1.1's placement three times. Every figure rests on the
abstract SRAM views and is an estimate.

Cause
-----

A session at TT on release 1.1's final database with the sign-off SPEF
listed the worst register clock pins and tree pins with their drivers
(``slew``, pin, driver, fanout, span of the net's pins, distance to the
driver):

.. code-block:: text

     58.5 u_writeback/staged[73]/CLK             clock_split_652997 BUFx4  fo  6  span 77.9  dist 59.4
     57.3 u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]/CLK
                                                 clock_split_602992 BUFx4  fo 11  span 72.9  dist 57.8
     98.9 clkbuf_leaf_80_u_conv_array/snapshot_clk/A
                                    net clknet_3_6_0_u_conv_array/snapshot_clk BUFx12  fo  9  span 150.5
     61.2 clkbuf_leaf_34_u_conv_array/snapshot_clk/A
                                    net clknet_3_5_0_u_conv_array/snapshot_clk BUFx12  fo 17  span 71.3

Every register pin over 45 ps hung on a far-pin buffer, which served all the
far pins of its leaf from their centroid, up to 59.9 um from the furthest.
Inside the tree, the worst nets were upper nets under the snapshot clock
gate whose leaf buffers spread over 71 to 150 um. The same session on the
tree stage's own database (``4_cts.odb``, placement estimates) read 54.2 ps
and 102.2 ps at the same pins, so the stage could see both. The routed
clock wire lay 55% on M2 and M3 (14,905 of 27,094 um), whose resistance is
about twice that of the M5 that the estimate assumes.

Attempts
--------

Each attempt rebuilt only the tree stage (``make cts``) on a copy of release
1.1's build folder. Attempts 1 and 2 ran versions of ``flow/post_cts.tcl``
that were not committed. Slew and skew are the tree stage's estimates.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - copies, balance buffers
     - skew SS / FF, mean at SS
     - worst slew at TT, register / tree
   * - release 1.1
     - one far-pin buffer a leaf
     - none, 777
     - 29.6 / 30.7 ps, 424.9 ps
     - 54.2 / 102.2 ps
   * - 1
     - far-pin groups of 20 um, and a copy of the driver for every upper
       net spread over 50 um, ahead of the far-pin step
     - 44, 1,938
     - 33.7 / 42.2 ps, 439.6 ps
     - 42.8 / 102.7 ps
   * - 2
     - copies only where a load reads over 55 ps at SS, nets under a clock
       gate left alone, still ahead of the far-pin step
     - 11, 700
     - 25.7 / 24.6 ps, 423.9 ps
     - 42.8 / 71.8 ps
   * - 3 (commit 9441577)
     - as 2, after the far-pin step
     - 15, 693
     - 23.5 / 19.8 ps, 423.7 ps
     - 42.8 / 47.2 ps

Attempt 1 copied 44 drivers, some onto the output of a clock gate
(``u_requantizer/constant_clk``, 102.7 ps at an ICGx1), and the extra load
on the upper nets made some leaves later, so the balance target rose by
13 ps and skew grew. Attempt 2 fixed the snapshot nets, but the far-pin
buffers, added after the split, widened the nets that feed their leaf
buffers (165.6 um, 71.8 ps at ``clock_split_602992/A``). Attempt 3 splits
after the far-pin step and reported no net fed by a gate or the port. Its
far-pin buffers stand at most 14.0 um from their pins, against 59.9 um in
release 1.1. The port's own input pin (``wire2931/A``) reads 76.6 ps on the
estimate, set by the port driver that the constraints assume. Global
routing of attempt 3 gave no overflow
(15.25% of the capacity used) and a worst setup slack of -60.4 ps before
its repair, against -63.4 ps in release 1.1. The clock layer range of M4 to
M7 that attempt 3 set before global routing was already the platform's, and
its guides still ran on M2 and M3 (17,431 and 11,729 um of guide against
9,397 um on M4), as did a global route in a scratch session with the range
set. The routed figures are in the record of run r3.

Correction (run clock_estimate): the clock wire on M2 and M3 is the way up
from the sinks' M1 pins, three quarters of it in segments under 2 um; the
tree's long wires run on M4 to M6. The routed spread comes from the tree
stage's estimate, which puts about 1.7 times the extracted capacitance on the
clock wires.
