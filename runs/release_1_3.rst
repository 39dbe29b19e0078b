release_1_3: the release build of release 1.3
==============================================

Release 1.3 is commit 3e2faa3. Its build ran in two steps on one build
folder. Every figure rests on the abstract SRAM views and is an estimate.

Run r13a built commit 784d5e3 from a fresh clone, beside the project folder
and with an empty build folder, by ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` (2 h 19 min). ``make signoff`` signed the one layout
off under both configurations side by side, ``iksano_roi`` at 888.88 ps and
``iksano_roi_1250`` at 800 ps, and ran the own checks and the views. Both
verdicts were SIGNOFF PASS, every own check passed, and ``signoff run ...
--release -j 4`` on its database then passed in both configurations (29
passed). Its hold at FF was +3.6 ps, so the hold trial (``runs/hold_trial.rst``)
ran the stage balance again with its hold round at 8 ps, and commit
3e2faa3 took that setting into ``flow/balance.mk``.

The release build then copied r13a's build folder to a fresh clone of
3e2faa3 and ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` there.
The stamps of synthesis, floorplan, placement, tree and routing read no
changed input, so those stages were kept, and the stage balance, the
routing ECO, the final stage, sign-off, the own checks and the views ran
again. ``flow/balance.mk`` is the only input of the build that differs
between the two commits. A build of 3e2faa3 from an empty folder was not
run; it would repeat r13a up to detailed routing, since those stages have
the same inputs and the flow repeats exactly at 12 threads (release 1.2's
build was repeated to the last digit printed).

Stage times of r13a, on 12 threads: synthesis 0.5 min, floorplan 1.3 min,
placement 4.9 min, tree 8.1 min, global route 9.9 min with no overflow,
detailed route 55.9 min (peak 24.8 GB), and the final report 3.4 min. The
two sign-off runs took about 33 minutes side by side, on 6 jobs each.
Detailed routing went through 17,229 markers after the first pass, then
1,874, 1,094, 37, 1 and 0.

How it was closed
-----------------

The floorplan and placement stages worked at 888.88 ps and rebuilt release
1.2's placement and tree to the last digit printed (global placement HPWL
242,731,128 in both, leaf means of 363.2 to 437.2 ps before the leaf
balance, 693 balance buffers). From the tree on, repair worked at 800 ps.
The flow's own view, with both corners loaded and the test controls free,
read -64.5 ps after the tree stage and -64.7 ps after global routing,
because it also times shift paths at the functional period. A session with
sign-off's view of ``func`` at SS, on the placement estimate of the globally
routed block, read +1.0 ps with no failing endpoint, and ``shift`` read
-43.3 ps on the reset pin's paths through the scan reset selection, where
release 1.2's globally routed block had read -97.8 ps and its routed block
-11.5 ps.

The stage balance of r13a on the routed block::

    BALANCE clock: 2332 cells, 8993 flops, skew 56.9 ps at SS and 33.7 ps at FF, target 24.0 ps
    BALANCE clock: 29 cells swapped, skew 26.2 ps at SS and 21.5 ps at FF
    BALANCE before: multiply 176.8 accumulate 45.3 requantizer_1 -5.5 requantizer_2 10.4 requantizer_3 7.3 ps
    BALANCE target 85.8 ps, spread limit 96.0 ps, margin 5.0 ps; 885 of 60268 logic cells SLVT
    BALANCE after: multiply 176.8 accumulate 86.4 requantizer_1 86.6 requantizer_2 86.1 requantizer_3 85.9 ps
    BALANCE 0 cells swapped to SLVT on setup misses
    BALANCE 2870 cells swapped to SLVT, SLVT share 6.2%, setup WNS 12.1 ps, hold WNS 3.1 ps
    BALANCE spread 91.0 ps against 96.0 ps

Verdicts
--------

::

    r13a, make signoff (784d5e3):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    r13a, --release on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iksano_roi_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    release build, make signoff (3e2faa3):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    release build, --release -j 5 on the same database, with its runs/signoff.csv (795d56a):
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iksano_roi_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed in both steps: ``power-sources``,
``check-final``, ``slvt-share`` (6.2%), ``clock-skew``, ``scan-shift``,
``reset-x``, and ``stage-table`` and ``timing-correlation`` in each grade.
The sessions read the same worst setup and hold slack as sign-off in all
twelve pairs of each grade, to the 0.001 ps printed. The release build's
``make signoff`` took 1 h 0 min, and its views held the models to the
block::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (scan_out[2] early fall), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (scan_out[8] early fall), limit 3.0 ps, 0 failures

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity (release build)
     - target
     - 1.125 GHz grade
     - 1.25 GHz grade
     - release 1.2
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +83.6 / +164.1 / +211.9 ps
     - +12.1 / +119.2 / +167.0 ps
     - +40.4 / +171.4 / +214.3 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +118.0 ps
     - +29.1 ps
     - +77.3 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +22.8 / +18.3 / +8.4 ps
     - +22.8 / +18.3 / +8.4 ps
     - +10.6 / +12.1 / +7.8 ps
   * - stage spread (``make stage-table``)
     - 12% of the period
     - 91.0 ps against 106.6 ps
     - 91.0 ps against 96.0 ps
     - 91.4 ps against 106.6 ps
   * - static IR drop, worst rail
     - at most 3%
     - 2.29% (16.0 mV)
     - 2.53% (17.7 mV)
     - 2.29% (16.0 mV)
   * - power at TT
     -
     - 60.57 mW (38.8 mW in the SRAMs)
     - 67.16 mW (43.0 mW in the SRAMs)
     - 60.52 mW
   * - ``clk_core`` skew at SS / TT / FF
     - under 30 ps
     - 25.9 / 21.5 / 20.9 ps
     - same layout
     - 24.7 / 22.7 / 23.2 ps
   * - ``clk_core`` mean insertion at SS
     - no later than 364.5 ps
     - 360.8 ps (347.0 to 372.8 ps)
     - same layout
     - 364.5 ps
   * - worst clock slew at TT: register pins, tree pins, SRAM pins
     - at most 54 ps
     - 39.2, 49.4 (``wire2931/A``), 46.3 ps
     - same layout
     - 40.5, 49.9, 46.2 ps
   * - port register skew
     - within sign-off's bar
     - 11.0 ps
     - 11.0 ps
     - 11.6 ps
   * - SLVT share
     - at most 28%
     - 6.2% (3,755 of 60,285)
     - same layout
     - 5.4%
   * - placed cells, utilization after routing
     - about 50,000
     - 60,285 (49,604 logic cells), 57.3%
     - same layout
     - 60,112, 57.2%
   * - die
     - 32,345 um2 at most
     - 254.34 x 127.17 um (32,344 um2)
     - same layout
     - the same
   * - wire length
     -
     - 334,257 um
     - same layout
     - 332,810 um

Sign-off's bench, coverage (100% of lines, 99.3% of branches), mutants,
both gate simulations, equivalence, the RTL comparison, crossings, LVS and
DRC passed in both configurations. The workload ran at 888.89 ps in
``iksano_roi`` and at 800 ps in ``iksano_roi_1250``, which gives each its
own power and IR drop.

Outline and pins
----------------

After each step, ``make views-lef-compare`` held its LEF to release 1.2's
(built by run release_1_2), with the same line both times::

    compare-lef: PASS, size 254.34 x 127.17 um and all 327 pins equal

Hold
----

r13a read hold at +10.8 / +11.9 / +3.6 ps at SS / TT / FF, its worst path at
FF a scan hop from ``u_tracker/step_y[2]`` to
``u_operand_stage/buffer[1].set[3].word[3]``, and every other figure above
as the release build. The hold round at 8 ps slowed three cells to RVT, and
the release build reads +22.8 / +18.3 / +8.4 ps, its worst path at FF now
from ``u_tracker/held_y[1]`` to ``u_operand_stage/buffer[0].set[3].word[83]``.
Setup, power, IR drop, skew and the stage table did not move.
