final_p4: placement at PIXELS = 4
=================================

This run placed commit 3dcd36e, with the register copies and the moved
requantizer cut, by ``make place``, and read it with ``make report-place``,
``make stage-slack`` and ``make fanout`` (SS, ``func``, ideal clocks, abstract
SRAM views, so every figure is an estimate).

::

    Placed cells 50589 (taps 4020), cell area 7959 um2, macros 8788 um2
    Utilization 53.6% of the core
    Threshold flavours: L 36.6%, R 63.4%
    worst slack max 52.2
    Total          3961326        524907           13.25%             0 /  0 /  0
    fanout: 9084 flip-flops, worst 24 sinks at u_map_builder/g_pair\[3\].block_x_copy\[3\]$_DFF_P_
    fanout: PASS, no register drives more than 24 sinks

Stage slack::

    STAGE multiply       registers   896  worst slack    306.5 ps
    STAGE accumulate     registers   768  worst slack    239.7 ps
    STAGE requantizer_1  registers   300  worst slack     55.8 ps
    STAGE requantizer_2  registers   312  worst slack     87.0 ps
    STAGE requantizer_3  registers    32  worst slack     93.0 ps
    STAGE spread 250.8 ps against 106.6 ps (12% of 888.88 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - trial_p4 (first datapath)
     - final_p4
   * - cells placed
     - 60,207
     - 50,589
   * - WNS (ps)
     - +126.0
     - +52.2
   * - SLVT share
     - 35.2%
     - 0%
   * - registers over 24 sinks
     - not checked
     - 0
   * - stage spread (ps)
     - not measured
     - 250.8

The three requantizer stages now lie within 37 ps of each other. The array's
multiply and accumulate stages are the fast ones, which the plan means to slow
by power recovery after the clock tree. Hold is not repaired before the clock
tree, so the -11.9 ps is not a result. Nothing after placement was run on
this commit.
