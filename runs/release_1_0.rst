release_1_0: the release run of release 1.0
============================================

This run built release 1.0 from a fresh clone of its release commit 0c306ce,
beside the project folder and with an empty build folder, by
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``, once. It then ran
``signoff run signoff/iksano_roi.toml --release -j 4 --out
build/signoff/release`` on the database that the first command built, while
the first command ran its own checks and views. Every figure rests on the
abstract SRAM views and is an estimate.

A first attempt, started the same way at 00:22 UTC, was killed by the
kernel's out-of-memory killer 57 minutes into detailed routing, because the
release run of 1.1 had started its own detailed route beside it (two routes
of about 24 GB each on a 48 GB machine). Its log ends with ``Command
terminated by signal 9``. The run was started again from a new clone with an
empty build folder. Its detailed route was held (the process stopped, not
ended) from 02:20 to 02:37 UTC, until the other route had finished. Holding
a process does not change what it computes.

Stage times, on 12 threads: synthesis 47 s, floorplan 1.5 min, placement
7.1 min, tree 8.6 min, global route 6.6 min, detailed route 91.2 min of
wall time (17 minutes of it held), and the final report 3.6 min. The
machine ran other flows beside it for most of this. Detailed routing went
through the same marker counts as run rc1's (17,142 after the first pass,
then 1,989, 1,365, 74, 7, 7 and 0, from the ``Number of violations`` lines of
its own log) and peaked at 24.9 GB. An earlier version of this record gave
10,934, 1,476, 1,057, 58, 7, 7 and 0, which are the progress counts at 100%
of each pass, not the counts at the end of each pass.

Verdicts
--------

::

    make signoff (0c306ce):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed except ``clock-skew``, which read
45.0 ps at SS and 31.1 ps at FF against 30 ps in both modes, the open item
that release 1.0 lists in ``signoff/pending``. ``make`` therefore ended with
an error after the views, as it must where an own check fails. ``make
views`` built every view and read it back.

The stage balance wrote the same swap list as run rc1's, byte for byte, and
every figure of the sign-off report (slack, clocks, IR drop, power and
placement items) is the same as rc1's. The figures of rc1's record
(``runs/rc1.rst``) are therefore those of release 1.0: setup +44.3 ps at SS,
hold +4.7 ps at SS and +5.2 ps at FF, port register skew 15.7 ps, clock slew
58.5 ps at TT, IR drop 2.23% and 2.29%, power 60.54 mW at TT, stage spread
91.6 ps.
