release_1_1: the release run of release 1.1
============================================

This run built release 1.1 from a fresh clone of its release commit 97da30c,
beside the project folder and with an empty build folder, by
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``, once. It then ran
``signoff run signoff/iksano_roi.toml --release -j 4 --out
build/signoff/release`` on the database that the first command built. Every
figure rests on the abstract SRAM views and is an estimate.

Stage times, on 12 threads: synthesis 58 s, floorplan 1.6 min, placement
7.8 min, tree 8.9 min, global route 8.0 min with no overflow, detailed route
77.4 min, and the final report 3.4 min. The machine ran a second flow at the
same time for most of this, so the times are longer than run rc1's. Detailed
routing went through the same marker counts as rc1's (17,142 after the first
pass, then 1,989, 1,365, 74, 7, 7 and 0, from the ``Number of violations``
lines of its own log) and peaked at 24.1 GB. An earlier version of this
record gave 10,934, 1,476, 1,057, 58, 7, 7 and 0, which are the progress
counts at 100% of each pass, not the counts at the end of each pass.

Verdicts
--------

::

    make signoff (97da30c):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: ``power-sources``,
``check-final``, ``slvt-share``, ``clock-skew``, ``stage-table``,
``scan-shift`` and ``reset-x``. ``make views`` built every view and read it
back (LEF with 325 signal pins, both Liberty files with 327 ports matching
the LEF, the SPEF annotating every loaded driver of the logical netlist, and
the GDS with one top cell).

The sign-off figures, the stage balance's log and the own checks are the
same, to the last digit printed, as those of run r2, which rebuilt only the
stage balance and the final database on a copy of run rc1's build folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - result
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +44.3 / +167.4 / +211.1 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +80.1 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +6.6 / +9.4 / +4.8 ps
   * - ``clk_core`` skew at SS / FF (``make clock-skew``)
     - at most 30 ps
     - 24.8 / 23.6 ps
   * - ``clk_core`` insertion at SS / FF
     - about 300 ps
     - 359.1 to 383.9 ps, mean 372.9 / 217.1 to 240.6 ps, mean 228.0
   * - ``clk_core`` port register skew at SS
     - within sign-off's bar (44.4 ps)
     - 11.3 ps
   * - clock slew at the register clock pins, TT
     - at most 60 ps
     - 58.5 ps
   * - stage balance spread (``make stage-table``)
     - at most 106.6 ps
     - 91.6 ps
   * - static IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 2.23% / 2.29%
   * - SLVT share of the logic cells
     - at most 28%
     - 5.3% (3,165 of 60,156)
   * - power at TT
     -
     - 60.55 mW
   * - wire length
     -
     - 332,734 um
