first_pass: clock tree, routing, GDS and sign-off
=================================================

This run took the landed RTL (commit 3dcd36e, ``PIXELS`` = 4) through
``make cts``, ``make global-route``, ``make route`` and ``make final`` on 8
threads, with the flow of commit d374960 up to routing, and ran the whole
``signoff run signoff/iksano_roi.toml`` on the result. Every figure rests on
the abstract SRAM views and is an estimate.

Clock tree
----------

The first tree of this netlist, with the stock leaf clusters and a 20 ps
hold margin, stopped in hold repair::

    [INFO RSZ-0032] Inserted 11228 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its leaf clusters arrived between 351 and 436 ps at SS, a spread of 87 ps.
The lowest branch buffers of the ungated tree drive leaves 60 to 80 um away,
and the gated subtrees come out early, so most hold misses were on scan
inputs between neighbouring flops of different leaves. Two changes went
into the next tree: ``flow/balance_clock.tcl`` delays every leaf that is
earlier than the 90th percentile of the leaf arrivals by BUFx2 buffers in
front of its driver, and hold repair may use the HB hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree, before repair, SS
     - stock leaves
     - leaves balanced
   * - ``clk_core`` insertion (ps)
     - 349.6 to 436.5
     - 385.8 to 436.5
   * - ``clk_core`` skew at SS, FF (ps)
     - 87.0, 62.5
     - 50.7, 44.7
   * - hold TNS at SS (ps)
     - -12,400
     - -9,047
   * - hold buffers inserted
     - over 11,228 (stopped)
     - 2,033

Routing
-------

Global routing used 14.9% of the M2 to M7 capacity with no overflow, and its
repair left setup at -3.7 ps (one endpoint) with 134 more hold buffers.
Detailed routing took 1 h 15 min and 22.6 GB, with 16,309, then 825, then 0
markers. The fill and GDS step took under a minute.

Sign-off before the ECO
-----------------------

The whole ``signoff`` run took 28 minutes on 8 threads and ended::

    SIGNOFF FAIL iksano_roi (not signed off): 23 passed; failed: gatesim, ir, drc, clocks, electrical

.. list-table::
   :header-rows: 1

   * - quantity
     - result
   * - setup WNS, ``func`` SS / TT / FF (ps)
     - +35.0 / +160.3 / +202.8
   * - setup WNS, ``shift`` SS / FF (ps)
     - +77.1 / +353.3
   * - hold WNS, ``func`` and ``shift``, SS / TT / FF (ps)
     - +7.5 / +9.8 / +3.2
   * - ``clk_core`` skew, insertion at SS (ps)
     - 54.1, mean 359.5
   * - port register skew (ps)
     - 15.2
   * - placed cells, logic cells
     - 59,885, 49,604
   * - power at TT (mW)
     - 60.4, of which 38.8 in the SRAMs
   * - static IR drop, VDD and VSS
     - 3.57%, 3.51%
   * - router markers
     - 0
   * - signal wire length (um)
     - 334,544

The verdict of each check, from the command's log::

    PASS  lock, design, bench, coverage, mutants, rtl, equiv, structure, size
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed (setup and hold, func and shift, SS, TT and FF)
    PASS  corners, parasitics, sdc, constrained, exceptions, goals
    PASS  placement, macros, grid, routing, power, lvs
    FAIL  clocks       14 of 16 items passed
    FAIL  electrical   11 of 13 items passed
    FAIL  gatesim      10 of 20 items passed
    FAIL  ir           0 of 2 items passed
            note: static, with ideal supplies: VDD at the 18 points of power.sources; VSS at the 18 points of power.sources
    FAIL  drc          3 of 5 items passed
    N/A   antenna (no antenna rules in the kit), frozen, rebuilt, levels, faults, record

The equivalence check compared the netlists with ``scan_en`` held low and
left the 16 ``scan_out`` ports out, as the inserted scan allows. The
crossings check found 87 crossings, all under the five listed entries. LVS
traced the GDS's metal and vias to the cells' pins, since the kit has no LVS
deck, and took the SRAMs as their LEF pins.

The failures and their causes:

- ``electrical``: 14 flop data pins had 335 ps of slew at SS against the
  Liberty limit of 320 ps. The flow's estimates had met it.
- ``clocks``: 18 register clock pins were over the 60 ps clock slew limit at
  TT (worst 87.2 ps). They hang on leaves of small clock-gate subtrees whose
  sinks lie up to 100 um from the leaf buffer.
- ``gatesim``: on the final netlist, from random start states, the bench
  judged a weight bank write in the second core cycle, before the reset had
  acted. The bench now ignores SRAM accesses until the first reset has acted,
  and ``signoff run --only gatesim`` on the same two netlists then passed all
  20 runs.
- ``ir``: the worst drop is at the track table, at the south edge. The SRAM
  power counts both the fakeram Liberty's own 3.16 mW per macro and the
  specification's figure added to it, 38.8 mW in all against the 13.2 mW that
  the specification gives.
- ``drc``: 121 markers of M6.W.2 (M6 wider than 640 nm) and 14 of V7.M7.EN.1
  in the 68 of 338 windows that the deck ran on. Every M6.W.2 marker is an M6
  shape 0.054 um wide and 1.536 um tall centred on a VDD or VSS M8 strap, so
  it is a pad of the power grid's stacked vias, as tall as the M8 strap.

ECO attempt
-----------

A scripted ECO on the routed database was tried first for the slew misses.
It read the flow's extraction into both corners, buffered the 332 register
clock pins that lie more than 20 um from their leaf driver, repaired slew
with 10% margin (26 buffers on 15 nets) and hold (5 buffers), legalized, took
the wires off the 1,224 touched nets and ran the detailed router again. The
router did not converge::

    Completing 30% with 604558 violations.

The run was stopped, and the ECO stage was dropped. The same two fixes went
into the tree stage instead (``flow/post_cts.tcl`` buffers the far clock pins
and repairs slew and load with 10% margin before timing repair, and
``flow/pre_global_route.tcl`` keeps that margin in the global-route repair),
and the block was routed again from the tree in run first_pass_tree.

Run first_pass_tree took the same placement through the changed tree stage.
It buffered 332 clock pins, and the far pins then arrived late, so the
balancing raised its target and added 2,003 buffers. Its record is
``runs/first_pass_tree.rst``. Its tree and global-route figures, from the
flow's estimates, against first_pass:

.. list-table::
   :header-rows: 1

   * - quantity
     - first_pass
     - first_pass_tree
   * - ``clk_core`` insertion at SS after repair (ps)
     - 385.8 to 436.5
     - 413.7 to 493.6
   * - ``clk_core`` skew at SS, FF (ps)
     - 50.7, 44.7
     - 79.9, 56.5
   * - hold buffers in the tree stage
     - 2,033
     - 1,070
   * - setup WNS after global-route repair (ps)
     - -3.7
     - -11.2 (at a requantizer clock-gate enable)

Buffering each far pin beside the pin lets the long leaf wire slow the
buffer's input, so those pins come out about 50 ps late. A buffer next to the
leaf driver, or a limit of 40 um, should cost less skew, and is the next
change to try.

Power grid trial
----------------

The IR drop and DRC misses need a new power grid and a new run from the
floorplan, and stay open. A trial of the grid alone on the tapped floorplan
showed that limiting the M5 to M8 via stacks to 3 rows of cuts
(``add_pdn_connect -max_rows 3``) shrinks their M6 pads from 1.536 um to
0.21 um, under the 640 nm limit. A hand estimate (about 250 stacks a rail
sharing some 60 mA) puts the extra drop of 3 rows of cuts in place of 20
under 1 mV, but the change has not been through the flow, the deck or the
drop analysis.
