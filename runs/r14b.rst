r14b: the first release candidate of release 1.4
================================================

Run r14b was meant as the release run of release 1.4 and failed sign-off on
the routing of the functional ECO. Release 1.4 is therefore not signed off,
and release 1.3 (commit 3e2faa3) stays the signed-off release. Every figure
rests on the abstract SRAM views and is an estimate.

How it ran
----------

A base build from an empty folder (a clean clone of commit aecd456, whose
base stages have release 1.3's inputs) was started first and killed by the
kernel's out-of-memory handler in its detailed routing, when two sign-off
runs of the development database ran beside it::

    Out of memory: Killed process 8879 (openroad.bin) total-vm:24411840kB, anon-rss:23647516kB

Run r14b then used a fresh clone of the candidate commit and a copy of the
flow folder of release 1.3's release build (run release_1_3). Its
``final.odb`` and ``final.gds`` are byte-equal to release 1.3's. The copy
came from the development folder, whose synthesis stamp had been renewed by
hand after commit aecd456 took ``design.json`` out of the synthesis inputs
(the RTL files themselves are unchanged), and whose stage outputs were then
touched in order, so ``make`` kept every base stage. ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` at an earlier state of the candidate
ran the ECO's edits, hold check, routing and final stage, and stopped at the
synthesis of the changed RTL, because ``eco/eco.mk`` resolved the patch's
path before the folder existed. That state (commit 12928e0, which is not on
main) differed from commit 76b5b9f only in that recipe and in two sentences
of the verification document. ``make signoff`` at the fixed files, which
commit 76b5b9f holds (the run used them as commit e590495, whose message
was then corrected), in the same folder kept the ECO stages, whose inputs
are unchanged, and ran the synthesis and sign-off. The run was stopped during the mutant checks,
once ``routing`` and ``drc`` had failed, so ``rtl`` of ``iksano_roi_1250``,
``mutants``, the own checks and the views did not finish.

The ECO stage
-------------

::

    ECO added 9 cells, removed 2, took out 16 fill cells, changed 25 nets
    ECO-TIMING func FF: PASS, 45 checks, worst hold 23.9 ps (limit 8 ps), setup not judged
    ECO-TIMING shift FF: PASS, 45 checks, worst hold 23.9 ps (limit 8 ps), setup not judged
    ECO routes 25 changed nets and 60 nets with wires near the new cells, and holds 60949 nets with 1027001 shapes
    ECO routed every net with no router marker
    ECO put 86199 filler cells back and added 23 in the freed sites

Sign-off
--------

Both configurations passed every check that finished except ``routing`` and
``drc``:

.. list-table::
   :header-rows: 1

   * - check
     - ``iksano_roi``
     - ``iksano_roi_1250``
   * - lock, design, bench (16 of 16), coverage, gatesim (24 of 24), equiv, frozen
     - PASS
     - PASS
   * - rtl
     - PASS
     - not finished
   * - placement, size, structure, grid, macros, lvs, crossings, parasitics, electrical, slack, corners, clocks, exceptions, constrained, sdc, power, ir
     - PASS
     - PASS
   * - routing
     - FAIL, 22 corner-spacing markers on M2 to M4
     - FAIL, the same 22
   * - drc
     - FAIL, 5 markers of M3.S.6
     - FAIL, the same 5
   * - mutants
     - not finished
     - not finished

``frozen`` passed with ``frozen.except`` allowing the two replaced gates and
the one new clock sink. ``equiv`` proved the patched netlist against the
synthesis of the changed RTL, and ``rtl`` against the changed RTL in
``iksano_roi``.

Worst slack read from the timing reports of the sign-off runs, in ps:

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.3 (run release_1_3)
     - r14b, 1.125 GHz
     - r14b, 1.25 GHz
   * - setup, ``func`` at SS / TT / FF
     - +83.6 / +164.1 / +211.9 (1.125 GHz), +12.1 / +119.2 / +167.0 (1.25 GHz)
     - +85.2 / +164.2 / +213.4
     - +12.1 / +119.3 / +168.5
   * - setup, ``shift`` at SS
     - +118.0 (1.125 GHz), +29.1 (1.25 GHz)
     - +116.5
     - +27.6
   * - hold at SS / TT / FF, both modes
     - +22.8 / +18.3 / +8.4
     - +21.7 / +18.7 / +8.4
     - the same

The markers are those of ``runs/eco_route_trial.rst``: the router does not
judge corner spacing against the nets that the ECO holds as special wires.
The misses are in ``signoff/pending``.

Checks on the development database
----------------------------------

The own checks that r14b did not reach ran on the development build of the
same ECO (one routing round on 8 threads, before commit 3cd7803), with its
own sign-off extraction:

* ``signoff run ... --only frozen`` without ``frozen.except`` failed on
  exactly ``u_register_file._1820_`` and ``u_register_file._2394_``
  (removed) and ``u_register_file.error_irq_enable$_SDFFE_PP0P_`` (added to
  the clock tree), with ``cells_added`` 9, ``cells_removed`` 2,
  ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 78. The 16
  fillers taken out under the new cells are not among the check's items.
* ``make eco-timing GRADE=iksano_roi_1250`` on that run's extraction: worst
  hold 23.3 ps at FF in both modes and 54.7 ps at SS, setup at least 0,
  over 45 checks of each session.
* ``make eco-timing-broken``: the check failed at FF and SS with a 40 ps
  hold limit and a 400 ps period, as it must.
* ``make eco-route-broken``: the routing step's check stopped on a copy with
  the new register's output net open.
* ``make scan-shift``: all 16 chains shifted the pattern through; chain 12
  holds 600 flops and passes the pattern as shifted in (release 1.3: 599,
  inverted)::

      chain 12 clk_core 600 flops, 0 inverters, 295 buffers, parity 0
      SCAN SHIFT PASS

The min-delay report through the new and rewired scan pins is in that
run's ``eco-timing`` logs only; it was not copied here, because the layout
is not signed off.
