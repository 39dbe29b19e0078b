rc1: the closure run from a clean checkout
==========================================

This run built the block from a fresh clone of commit fd72b24, with an empty
build folder, by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``. It
carries every fix of the closure: the power grid of grid_trial, the clock tree
of tree_trial and the stage balance of stage_trial. Before the balance stage
started, the checkout was moved on to commit f026fe0, whose only flow change
is the hold step of ``flow/vt_balance.tcl`` (slowing the launching flop of a
scan hop). The stage read that file when it ran, with the same flop guard of
60 ps that the later Makefile passes. Every figure rests on the abstract SRAM
views and is an estimate.

Stage times, on 12 threads: synthesis 34 s, placement 3.6 min, tree 7.1 min,
global route 5.2 min with no overflow, detailed route 62.6 min (17,142
markers after the first pass, then 1,989, 1,365, 74, 7, 7 and 0), the stage
balance about 6 min, and the final step 3.1 min. Peak memory was 24.7 GB in
detailed routing.

Verdict
-------

The first ``make signoff`` ended::

    SIGNOFF FAIL iksano_roi (not signed off): 23 passed; failed: ir, drc, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each failed check failed only on its pending rows, which no longer matched a
miss (for example ``nothing fails under the pending row
iksano_roi:ir:drop/VDD: remove the row``). The rows were removed (commit
bed595b). The checkout, which had stood outside the project folder so that
``lock`` was not applicable, was moved beside it and brought to bed595b, and
``make signoff`` was run again on the same build. It rebuilt no stage and ran
the command, the own checks and the views again. Its verdict and that of
``signoff run signoff/iksano_roi.toml --release`` on the same database are
given below.

The three verdicts were::

    make signoff, first (fd72b24, then f026fe0):
    SIGNOFF FAIL iksano_roi (not signed off): 23 passed; failed: ir, drc, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    make signoff, again at bed595b:
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, at bed595b:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the second ``make signoff`` gave the same results as the
first: all passed except ``clock-skew``, and ``make views`` read back every
view. ``record`` is not applicable in ``make signoff`` and passed under
``--release``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - first_pass_tree
     - rc1
   * - setup WNS, ``func`` SS / TT / FF (ps)
     - +29.7 / n.r. / +194.2
     - +44.3 / +168.8 / +211.9
   * - setup WNS, ``shift`` SS (ps)
     - +61.0
     - +79.5
   * - hold WNS, SS / TT / FF (ps)
     - +9.2 / +6.1 / -1.7
     - +4.7 / +7.2 / +5.2
   * - port register skew at SS (ps)
     - 48.3 (2 of 249 over 44.4)
     - 15.7
   * - clock slew at the register pins, TT (ps)
     - 39.3
     - 58.5
   * - ``clk_core`` skew at SS / FF (ps, ``make clock-skew``)
     - 101.9 / 66.7
     - 45.0 / 31.1
   * - ``clk_core`` insertion at SS (ps)
     - 349.3 to 451.1
     - 349.1 to 394.1
   * - stage spread (ps, ``make stage-table``)
     - 242.0
     - 91.6
   * - static IR drop, worst rail
     - 3.58% (VDD)
     - 2.29% (16.0 mV)
   * - DRC markers beyond a stock block's (68 of 338 windows)
     - 135
     - 0
   * - placed cells
     - 62,032
     - 60,156
   * - SLVT share of the logic cells
     - 0.5%
     - 5.3%
   * - power at TT (mW)
     - 61.5
     - 60.5

The setup WNS at SS in ``func`` now lies outside the balanced stages, which
the stage table gives as follows (``make stage-table``)::

    STAGE multiply       registers   896  worst slack   266.8 ps
    STAGE accumulate     registers   768  worst slack   175.3 ps
    STAGE requantizer_1  registers   300  worst slack   177.0 ps
    STAGE requantizer_2  registers   312  worst slack   175.8 ps
    STAGE requantizer_3  registers    32  worst slack   176.1 ps
    STAGE spread 91.6 ps against 106.6 ps (12% of 888.88 ps) at slow in func
    stage-table: PASS

The balance stage found the stages at 266.8, 130.1, 51.0, 93.4 and 69.2 ps
after routing, swapped 288 multiply cells from LVT to RVT (the stage moved by
0.1 ps), then 2,890 cells of the other stages to SLVT in 8 rounds, and slowed
one launching flop of a scan hop to RVT for hold. Its own session read hold
WNS +4.7 ps and setup WNS +37.9 ps in ``func``. Sign-off gives the same hold
figure and +44.3 ps of setup. The 6.4 ps between the two setup figures has
not been traced.

Own checks
----------

``power-sources``, ``check-final`` (pins, floorplan, 16 chains, fanout),
``slvt-share`` (5.3%), ``stage-table`` (91.6 ps), ``scan-shift`` (all 9,084
scan flops on 16 chains, a pattern shifted through each) and ``reset-x`` (all
14 runs) passed, and ``make views`` wrote every view and read each back (LEF:
325 signal pins, VDD and VSS on 23 M9 straps each; Liberty at SS and FF: 327
ports; SPEF on the logical netlist: every loaded driver annotated; GDS: one
top cell of 254.34 x 127.17 um).

``clock-skew`` failed: 45.0 ps at SS and 31.1 ps at FF against 30 ps. The
tree stage had estimated 29.6 ps and 30.7 ps. The same check reports the
register clock pin ``u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]`` at
76.6 ps of slew at SS, the pin that tree_trial found 57.8 um from its
far-pin buffer. Sign-off's own clock slew bar, at TT, passed at 58.5 ps
against 60 ps.

Not checked
-----------

The physical netlist of the views is written but not read back. The earliest
and latest leaves of the routed tree have not been traced. The Liberty
models' port arcs are compared with the block in the integration notes.
