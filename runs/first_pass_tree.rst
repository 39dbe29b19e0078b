first_pass_tree: the changed tree stage, routed and signed off
==============================================================

This run took the placement of first_pass through the tree stage of commit
a3b0a0b, which buffers register clock pins far from their leaf driver and
repairs slew with 10% margin, then through global and detailed routing and
GDS, and ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on it. The
figures in ``runs/signoff.csv`` come from this run. Every figure rests on the
abstract SRAM views and is an estimate.

Detailed routing took about 2 h 20 min on 8 threads, with other jobs on the
machine, and went from 16,878 to 1,884, 1,125, 12 and then 0 markers.

The command ended::

    SIGNOFF FAIL iksano_roi (not signed off): 23 passed; failed: slack, clocks, electrical; open: ir, drc

``clocks`` and ``electrical`` failed only because their first_pass rows in
the pending list no longer matched a miss: the clock slew at the register
pins fell from 87.2 ps to 39.3 ps at TT, and no flop input is over its slew
limit. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - quantity
     - first_pass
     - first_pass_tree
   * - setup WNS, ``func`` SS / FF (ps)
     - +35.0 / +202.8
     - +29.7 / +194.2
   * - setup WNS, ``shift`` SS (ps)
     - +77.1
     - +61.0
   * - hold WNS, SS / TT / FF (ps)
     - +7.5 / +9.8 / +3.2
     - +9.2 / +6.1 / -1.7
   * - clock slew at the register pins, TT (ps)
     - 87.2
     - 39.3
   * - port register skew at SS (ps)
     - 15.2
     - 48.3 (2 of 249 over 44.4)
   * - ``clk_core`` skew at SS, FF (ps, ``make clock-skew``)
     - 54.1, 40.3
     - 101.9, 66.7
   * - placed cells
     - 59,885
     - 62,032
   * - power at TT (mW)
     - 60.4
     - 61.5
   * - static IR drop, VDD and VSS
     - 3.57%, 3.51%
     - 3.58%, 3.53%
   * - DRC markers (68 of 338 windows)
     - 135
     - 135

New misses::

    fail hold/func/FF: -0.001704 ns (at least 0), u_tracker/step_y[2]$_DFFE_PP_/QN to u_operand_stage/buffer[1].set[3].word[3]$_DFF_P_/SI; 2 of 19087 endpoints miss
    fail port_skew/func/SS/clk_core: 0.048307 ns (at most 0.044444), u_operand_stage/buffer[0].set[1].word[18]$_DFF_P_/CLK at 0.4314, mean 0.3831; 2 of 249 port registers over

Both come from the clock pins that now have a buffer of their own. The
buffer stands next to its flop, at the end of the long leaf wire, so its
input is slow and those flops are clocked about 50 ps late. The next tree
should put the buffer next to the leaf driver, or only buffer pins beyond
40 um, and the hold repair then needs the sign-off parasitics' margin.

The own checks of ``make signoff`` gave: feed points, floorplan, pins, chains
and fanout (worst 24 sinks) pass, SLVT 0.5% of the logic cells, clock skew
over 30 ps in every mode and corner (fails), and the stage table below.

.. list-table::
   :header-rows: 1

   * - stage (SS, ``func``, sign-off parasitics)
     - registers
     - worst setup slack (ps)
   * - multiply
     - 896
     - 271.7
   * - accumulate
     - 768
     - 89.0
   * - requantizer 1
     - 300
     - 29.7
   * - requantizer 2
     - 312
     - 43.6
   * - requantizer 3
     - 32
     - 50.2

The spread is 242.0 ps against 106.6 ps. Without the multiply stage it would
be 59.3 ps, so the multiply stage is the one to slow by power recovery.

The scan shift simulation passed on all 16 chains of this netlist (172 s of
simulation), and the four-state reset simulation passed. ``make signoff``
ended::

    == signoff: failed: signoff clock-skew stage-table

With the pending rows renewed after this run, every miss of the command is
listed, so its verdict on this database would be OPEN. That has not been run.
