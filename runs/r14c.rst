r14c: release 1.4's layout, built anew from its RTL
===================================================

Run r14c built the RTL of commit 04275da (revision 2 in the register file,
and the register adapter's capture of the command fields with the request)
from synthesis to GDS with the flow of release 1.3, and ran ``make signoff``
on it. The layout routed clean, and the block passes its function, logic,
power, IR, DRC and LVS checks in both configurations, but its clock tree has
a late branch under the snapshot clock gate. That branch fails the
specification's skew target and sign-off's slew limit, and its lateness
costs the reset pins' shift budget at 800 ps, so release 1.4 is not signed
off. Every figure rests on the abstract SRAM views and is an estimate.

How it ran
----------

``make final NUM_CORES=12`` on a fresh clone of commit 04275da with an empty
build folder took 2 h 5 min: synthesis 0.8 min, floorplan 1.3 min,
placement 5.0 min, tree 9.8 min, global route 27.2 min with no overflow,
detailed route 69.5 min (peak 24.8 GB), final report 3.2 min. Detailed
routing went through 18,181 markers after the first pass, then 2,068,
1,351, 53, 1 and 0. ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then
ran on a fresh clone of commit 69e822b beside the project folder, with a
copy of that build folder, whose stamps kept every stage, since no input of
the layout changed between the two commits (23 min for both sign-off runs
side by side). Its ``--record`` rewrote ``runs/signoff.csv`` in that
clone. The file on main keeps release 1.3's figures, because a failed
candidate is no reference for a release's ``record`` check.

Sign-off's size check ran on the synthesized netlist first, in both
configurations (``--only lock,size``), and again in the full runs::

    PASS  size         2 of 2 items passed
            pass cells: 49598 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=53114 logic_cells=49598 registers=9104

Verdicts
--------

::

    SIGNOFF FAIL iksano_roi (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL iksano_roi_1250 (not signed off): 24 passed; failed: routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` and ``drc`` failed only on the pending rows of the earlier ECO,
which no longer matched anything (``nothing fails under the pending row
...: remove the row``). Their items read 0 router violations and 0 judged
deck markers, and commit 79ec0e2 removed the rows. The real failures are::

    fail slew/func/SS: 8 pins over; worst clock_clone_24/A 0.3343 ns (at most 0.32), clock_clone_1/A 0.3312 ns (at most 0.32)
    fail slew/func/FF: 10 pins over; worst clock_clone_24/A 0.3473 ns (at most 0.32), clock_clone_1/A 0.3438 ns (at most 0.32)
    fail setup/shift/SS: -0.031674 ns (at least 0), rst_core_n to u_requantizer/gen_lane[2].u_lane_gate.u_icg/ENA; 31 of 19095 endpoints miss, by 0.3137 ns in all

The slew items fail in both modes at every corner in both configurations;
the setup item only at 800 ps. Every other check passed in both
configurations: lock, design, bench (16 of 16), coverage (100% of lines,
99.3% of branches), mutants (30 of 30, 18 of 20), gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions.

Of the own checks, ``check-final``, ``slvt-share`` (4.4%), ``scan-shift``,
``reset-x``, ``stage-table`` and ``timing-correlation`` (every pair within
0.5 ps) passed in both grades, and ``clock-skew`` failed at every corner::

    CLOCK clk_core func  SS   flops  8994  insertion  379.6 to  461.2 ps, mean  403.6  skew  81.6 ps (limit 30)  FAIL
    CLOCK clk_core func  TT   flops  8994  insertion  282.9 to  372.1 ps, mean  301.1  skew  89.2 ps (limit 30)  FAIL
    CLOCK clk_core func  TT   slew   tree pins 335.4 ps at clock_clone_24/A, 5493 pins  (limit 54)  FAIL
    CLOCK clk_core func  FF   flops  8994  insertion  229.1 to  324.6 ps, mean  243.2  skew  95.6 ps (limit 30)  FAIL

The cause
---------

The RTL change moved the placement, and the tree builder gave the snapshot
clock gate's subtree (780 flops of the array's snapshot, spread from x = 45
to 191 um) a branch buffer ``clkbuf_1_1_0_u_conv_array/snapshot_clk`` at
(185, 83) that drives leaves as far as x = 62 um. The stage that splits slow
upper clock nets placed copies of its loads at the centroids of their far
halves, fed from the same net, so ``clock_clone_24`` at (95, 101) hangs on
108 um of wire. The tree stage's leaf balance read leaf means of 353.4 to
482.4 ps, set its target at the 90th percentile (438.8 ps, against about
400 ps in release 1.3) and added 1,201 buffers, where release 1.3 added 693.

On the routed block, at SS with the stage balance's extraction, the leaf
means of every domain lie between 350.1 and 410.8 ps except the snapshot
gate's (84 leaves, 362.6 to 455.5 ps); the 95th percentile of all 1,011
leaves is 403.7 ps. The latest leaves are those behind ``clock_clone_24``
and ``clock_clone_1`` (452 to 456 ps), whose inputs also carry the slew
misses. The clock step then swapped 28 cells and brought the skew from
113.3 to 86.9 ps at SS, against 56.9 to 26.2 ps in release 1.3::

    BALANCE clock: 2890 cells, 8994 flops, skew 113.3 ps at SS and 101.2 ps at FF, target 24.0 ps
    BALANCE clock: 28 cells swapped, skew 86.9 ps at SS and 89.5 ps at FF
    BALANCE 1719 cells swapped to SLVT, SLVT share 4.4%, setup WNS 11.4 ps, hold WNS 8.2 ps
    BALANCE spread 90.9 ps against 96.0 ps

The mean insertion at SS rose from 360.8 to 403.6 ps. The reset pins'
bound in ``shift`` is one core period from the reference register's clock
arrival, so the later tree took 43 ps from those paths, which read +29.1 ps
at 800 ps in release 1.3 and -31.7 ps here.

Three trials of the tree stage alone, on copies of this run's placement,
were judged on the tree stage's own report. None was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - leaf means before the balance, target
     - balance buffers
     - flops at SS: insertion mean, skew
   * - this run
     - 353.4 to 482.4 ps, 438.8 ps
     - 1,201
     - 432.1 ps, 78.7 ps
   * - a clock gate's input moved one level up when its flops' mean lies
       over 10 ps past the target
     - the same (no gate qualified, since the late leaves are a part of the
       snapshot subtree, not the whole)
     - 1,201
     - the same
   * - ``-balance_levels`` in ``CTS_ARGS``
     - the same (the gates hang on their own shallow tree)
     - 1,201
     - the same
   * - each split copy placed halfway between its feeding buffer and the
       centroid of its far half
     - 353.4 to 450.8 ps, 429.2 ps
     - 687
     - 416.9 ps, 74.2 ps (40.7 ps at FF, against 58.5 ps)

The last trial shortens the copies' input wires, but the tree stage's skew
stays near 75 ps, because each balance buffer also loads the net above its
leaf and slows the late leaves on it (the latest leaf went from 450.8 to
480.7 ps over the balance rounds). Its routed result is in run
split_trial.

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - ``iksano_roi`` (888.88 ps)
     - ``iksano_roi_1250`` (800 ps)
   * - setup WNS, ``func`` at SS / TT / FF
     - +104.2 / +169.5 / +211.6 ps
     - +20.5 / +114.1 / +164.4 ps
   * - setup WNS, ``shift`` at SS
     - +57.2 ps
     - -31.7 ps
   * - hold WNS at SS / TT / FF, both modes
     - +8.2 / +12.9 / +8.9 ps
     - the same
   * - clock skew at SS / TT / FF (own check)
     - 81.6 / 89.2 / 95.6 ps
     - the same
   * - clock insertion mean at SS
     - 403.6 ps
     - the same
   * - stage spread
     - 90.9 ps against 106.6 ps
     - 90.9 ps against 96.0 ps
   * - synthesized cells, logic cells, registers
     - 53,114, 49,598, 9,104
     - the same
   * - placed cells, utilization
     - 63,929, 58.2%
     - the same
   * - power at TT
     - 61.54 mW (38.77 mW in the SRAMs)
     - 68.25 mW (42.99 mW in the SRAMs)
   * - static IR drop
     - 2.30% (16.1 mV)
     - 2.55% (17.8 mV)
   * - router violations, judged deck markers
     - 0, 0
     - 0, 0

Scan: 16 chains shift the 664-bit pattern through (``make scan-shift``),
with 599 or 600 flops on each ``clk_core`` chain and 91 on chain 15; chains
0, 2, 5, 7, 10, 12 and 15 invert the pattern.

``make views`` wrote and read back every view, and ``make views-compare``
passed::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 2.1 ps (scan_out[6] early fall), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (scan_out[9] early rise), limit 3.0 ps, 0 failures

No build of release 1.3 was on this machine, so ``make views-lef-compare``
took as its reference an abstract that ``write_abstract_lef`` wrote from
release 1.3's floorplan database (``make floorplan`` at commit 3e2faa3),
which places the pins that no later stage moves::

    compare-lef: PASS, size 254.34 x 127.17 um and all 327 pins equal

``make views-lef-compare-broken`` failed on its moved pin, as it must. Not
run: ``--release``.

The layout picture of this run is ``runs/r14c_routed.png``.
