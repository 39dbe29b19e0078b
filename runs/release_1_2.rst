release_1_2: the release run of release 1.2
============================================

This run built release 1.2 from a fresh clone of its release commit 64a6875,
beside the project folder and with an empty build folder, by
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``, once. It then ran
``signoff run signoff/iksano_roi.toml --release -j 4 --out
build/signoff/release`` on the database that the first command built. Every
figure rests on the abstract SRAM views and is an estimate.

Stage times, on 12 threads: synthesis 1.1 min, floorplan 1.4 min, placement
5.6 min, tree 8.1 min, global route 6.3 min with no overflow, detailed route
59.4 min, and the final report 4.3 min. Detailed routing went through
17,122 markers after the first pass, then 1,964, 1,154, 26, 1, 1 and 0
(the ``Number of violations`` lines of its log), and peaked at 24.8 GB. The
whole ``make signoff`` took 2 h 18 min. A trial flow (run r5) ran its tree
stage and global route beside this run's placement and detailed route, and
its own detailed route beside this run's sign-off. The ``--release`` run
took 33 minutes on 4 jobs.

Verdicts
--------

::

    make signoff (64a6875):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: ``power-sources``,
``check-final``, ``slvt-share``, ``clock-skew``, ``stage-table``,
``timing-correlation``, ``scan-shift`` and ``reset-x``. ``make views`` built
every view, read it back and compared the models with the block::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (scan_out[8] early rise), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (map_rd_data[53] early fall), limit 3.0 ps, 0 failures

``make timing-correlation`` read the same worst setup and hold slack as
sign-off in all twelve pairs, to the 0.001 ps that the sessions print (for
example ``func`` at SS: setup +40.398 ps, hold +10.640 ps; hold at FF
+7.835 ps).

The build repeated run r4 (commit 4653deb, on a copy of release 1.1's
placement) to the last digit printed: the same marker counts, the same
stage balance log and swap list (21 clock step swaps, 10 to SLVT and 11 to
RVT), every figure of sign-off's report but the simulation's run time, the
same stage table and the same clock-skew figures. Release 1.2's commits
after 4653deb changed the ECO stage, whose list is empty and which passed
the database through, the SRAM slew limit of ``make clock-skew``, whose
line now carries its verdict, and the documents.

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - result
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +40.4 / +171.4 / +214.3 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +77.3 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +10.6 / +12.1 / +7.8 ps
   * - ``clk_core`` skew at SS / TT / FF (``make clock-skew``)
     - at most 30 ps
     - 24.7 / 22.7 / 23.2 ps
   * - ``clk_core`` insertion at SS / TT / FF
     - about 300 ps; mean at SS no later than release 1.1's 372.9 ps
     - 352.6 to 377.3 ps, mean 364.5 / 262.8 to 285.5 ps, mean 275.0 /
       212.0 to 235.1 ps, mean 225.1
   * - worst register clock pin slew at SS / TT / FF
     - at most 54 ps at TT (sign-off: 60 ps)
     - 52.5 / 40.5 / 34.7 ps (``u_writeback/writeback_data[55]``)
   * - worst tree pin slew at SS / TT / FF
     - at most 54 ps at TT
     - 67.8 / 49.9 / 46.7 ps (the port buffer's input ``wire2931/A`` at SS
       and TT, ``clkbuf_leaf_106_clk_core_regs/A`` at FF)
   * - worst SRAM clock pin slew at SS / TT / FF
     - at most 54 ps at TT
     - 53.6 / 46.2 / 42.7 ps
   * - ``clk_core`` port register skew at SS
     - within sign-off's bar (44.4 ps)
     - 11.6 ps
   * - stage balance spread (``make stage-table``)
     - at most 106.6 ps
     - 91.4 ps: multiply 266.8 ps, the other stages 175.4 to 177.3 ps
   * - static IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 2.23% / 2.29%
   * - SLVT share of the logic cells
     - at most 28%
     - 5.4% (3,232 of 60,112)
   * - power at TT
     -
     - 60.52 mW (38.8 mW of it in the SRAMs)
   * - placed cells, utilization after routing
     - about 50,000
     - 60,112 (49,604 logic cells), 57.2%
   * - wire length
     -
     - 332,810 um

The bench (eleven runs), coverage (100% of 1,229 lines, 99.3% of 589
branches), mutants (30 of 30 and 18 of 20 caught, 3 proved equivalent, 1 set
aside), both gate simulations, equivalence, the RTL comparison, crossings,
LVS and DRC passed inside the sign-off command. The scan shift check shifted
a 664-bit pattern through all 16 chains, and the reset check passed at all
14 reset cases.

The layout picture (``doc/routed.png``) was drawn from this run's final
database by ``flow/route_picture.tcl`` and scaled to 700 pixels wide with
ImageMagick's ``convert`` (``make doc-picture``).
