r14d: release 1.4's layout with the snapshot gate's branches rebuilt
=====================================================================

Run r14d built release 1.4's RTL (commit 04275da) with the tree stage of
commit 73322dc: the snapshot clock gate's branch levels built again from its
leaf buffers (``flow/gated_subtree.tcl``, run tree_rebuild) and the split
copies placed halfway to their loads (trial split_trial). Both sign-off
configurations passed. The own ``clock-skew`` check passed its skew limit
at every corner and failed the project's 54 ps slew target at TT on the
inputs of split copies on two register-tree nets. Release 1.4 (commit
42d170e) is this layout. Every figure rests on the abstract SRAM views and
is an estimate.

How it ran
----------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 73322dc beside the project folder, with a copy of run r14c's build
folder from which every file of the tree stage and later had been deleted.
The stamps kept synthesis, floorplan and placement (their inputs are those
of r14c), and the run rebuilt the rest: tree 11.3 min, global route
16.0 min with no overflow, detailed route 85.1 min (peak 24.4 GB; 17,942
markers after the first pass, then 2,067, 1,086, 33, 4, 4 and 0), stage
balance about 9 min, final database and GDS about 6 min, then both
sign-off runs side by side (30 min), the own checks and the views; 3 h 0 min
in all. Commit 42d170e, the release commit, keeps every layout input of
73322dc and adds this run's ``runs/signoff.csv`` and layout picture.

Tree stage (the same figures as the taken trial of run tree_rebuild)::

    Rebuilt the branch levels under u_conv_array/u_snapshot_gate.u_icg: 3 levels, 88 loads, widest last branch net 110.4 um
    Split slow upper clock nets with 69 copies of their drivers
    Clock balance: 958 buffers added
    Corner slow: setup WNS -63.6 ps, TNS -13735.6 ps; hold WNS 29.2 ps, TNS 0.0 ps
    Clock clk_core at slow: 8994 flops, insertion 399.1 to 446.6 ps (mean 427.9), skew 47.5 ps
    Clock clk_core at fast: 8994 flops, insertion 248.7 to 274.4 ps (mean 259.5), skew 25.6 ps

Global routing ended at -56.2 ps of setup at SS after its repair (run r14c:
-67.5 ps). On the routed block the stage balance read 53.7 ps of skew at SS
and 36.9 ps at FF, and its clock step took it to 24.5 and 24.0 ps with 40
swaps, against 113.3 to 86.9 ps in run r14c::

    BALANCE clock: 2634 cells, 8994 flops, skew 53.7 ps at SS and 36.9 ps at FF, target 24.0 ps
    BALANCE clock: 40 cells swapped, skew 24.5 ps at SS and 24.0 ps at FF
    BALANCE 2802 cells swapped to SLVT, SLVT share 6.2%, setup WNS 13.7 ps, hold WNS 9.8 ps
    BALANCE spread 90.9 ps against 96.0 ps

Verdicts
--------

::

    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: ``power-sources``, ``check-final``, ``slvt-share``,
``scan-shift`` (16 chains shift the 664-bit pattern through), ``reset-x``,
and ``stage-table`` and ``timing-correlation`` in each grade (every pair
within 0.5 ps) passed. ``clock-skew`` failed::

    CLOCK clk_core func  SS   flops  8994  insertion  358.9 to  384.7 ps, mean  372.8  skew  25.8 ps (limit 30)  PASS
    CLOCK clk_core func  TT   flops  8994  insertion  269.8 to  292.0 ps, mean  281.1  skew  22.2 ps (limit 30)  PASS
    CLOCK clk_core func  TT   slew   register clock pins  41.1 ps at u_map_port/map_rd_data[2]$_SDFF_PP0_/CLK  (limit 54)  PASS
    CLOCK clk_core func  TT   slew   tree pins  86.8 ps at clock_clone_17/A, 4981 pins  (limit 54)  FAIL
    CLOCK clk_core func  TT   slew   SRAM clock pins 37.2 ps  (limit 54)  PASS
    CLOCK clk_core func  FF   flops  8994  insertion  219.2 to  244.4 ps, mean  229.9  skew  25.2 ps (limit 30)  PASS

The lines of ``shift`` are the same.

``signoff run signoff/NAME.toml --release -j 6`` for both configurations
side by side, on a copy of this build folder from a clean clone of the
release commit 42d170e, whose ``runs/signoff.csv`` holds this run's
``--record`` figures (34 min)::

    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iksano_roi_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults ``make views`` wrote and read back
every view, and ``make views-compare`` passed::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (map_rd_data[37] early fall), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.1 ps (wgt_tready early fall), limit 3.0 ps, 0 failures

``make views-lef-compare`` against the abstract of release 1.3's floorplan
(see run r14c) and against run r14c's LEF::

    compare-lef: PASS, size 254.34 x 127.17 um and all 327 pins equal

.. list-table::
   :header-rows: 1

   * - quantity
     - ``iksano_roi`` (888.88 ps)
     - ``iksano_roi_1250`` (800 ps)
   * - setup WNS, ``func`` at SS / TT / FF
     - +59.7 / +170.8 / +214.3 ps
     - +13.7 / +125.9 / +169.5 ps
   * - setup WNS, ``shift`` at SS
     - +101.7 ps
     - +12.9 ps
   * - hold WNS at SS / TT / FF, both modes
     - +22.1 / +20.7 / +9.8 ps
     - the same
   * - clock skew at SS / TT / FF (own check), mean insertion at SS
     - 25.8 / 22.2 / 25.2 ps, 372.8 ps
     - the same
   * - clock slew at TT: register pins, SRAM pins, tree pins (own check)
     - 41.1, 37.2, 86.8 ps
     - the same
   * - port register skew
     - 12.8 ps
     - the same
   * - stage spread
     - 90.9 ps against 106.6 ps
     - 90.9 ps against 96.0 ps
   * - synthesized cells, logic cells, registers
     - 53,114, 49,598, 9,104
     - the same
   * - placed cells, utilization, SLVT share
     - 60,654, 57.4%, 6.2%
     - the same
   * - power at TT
     - 61.27 mW (38.77 mW in the SRAMs)
     - 67.94 mW (42.99 mW in the SRAMs)
   * - static IR drop
     - 2.30% (16.1 mV)
     - 2.55% (17.8 mV)
   * - router violations, judged deck markers
     - 0, 0
     - 0, 0

Scan chains: 599 flops on chains 0, 2, 5, 7, 10 and 12, 600 on the other
``clk_core`` chains and 91 on chain 15, so chains 0, 2, 5, 7, 10, 12 and 15
invert the pattern (the same as run r14c).

The tree-pin slew
-----------------

A list of every tree pin over 50 ps at TT in ``func`` (a script on the
sign-off extraction of ``iksano_roi``, trial code not in the tree) found 34
pins over 54 ps, on five nets, and 19 over 60 ps, all on the first two:

.. list-table::
   :header-rows: 1

   * - net and driver
     - pins over 54 ps
     - worst
   * - ``clknet_5_7_0_clk_core_regs``, BUFx12 at (88, 79), 16 loads from
       x = 89 to 128 um
     - 15
     - 86.8 ps at ``clock_clone_17/A``
   * - ``clknet_5_6_0_clk_core_regs``, BUFx12 at (90, 57), 17 loads out to
       x = 129 um
     - 14
     - 60.7 ps at ``clock_clone_48/A``
   * - ``clknet_5_4_0_clk_core_regs``, BUFx12 at (90, 65)
     - 3
     - 54.6 ps
   * - ``clknet_0_u_conv_array/snapshot_clk``, the rebuilt subtree's root
     - 1
     - 55.6 ps at ``clock_clone_44/A``
   * - ``clknet_2_0_0`` of ``u_requantizer`` lane 0's gate
     - 1
     - 54.8 ps

Eleven of the loads of ``clkbuf_5_7_0_clk_core_regs`` are split copies that
stand together at x = 128 um, halfway between it and leaves near x = 155 um,
and their inputs read 80.9 to 86.8 ps. The copies come from different slow
nets that share this feeding net. The split step did not split the feeding
net itself; the tree stage's log does not show whether its estimate stayed
under 55 ps there or its three rounds ran out. The cause upstream is the
register tree's H-tree, whose level-5 branch buffers stand 40 to 70 um from
their leaves; the rebuild of run tree_rebuild leaves that tree as the
builder made it. Sign-off's clock-pin limit (60 ps) holds at every register
and SRAM clock pin (41.1 ps at TT).

A trial on this run's balanced block (trial code, not in the tree) moved
``clkbuf_5_7_0``, ``clkbuf_5_6_0`` and ``clkbuf_5_4_0_clk_core_regs``
halfway toward the centroids of their loads (18 um for the first),
legalized them with every other cell locked and routed their input and
output nets again.
The detailed router worked over the whole block (2,261 markers at 30% of
its first pass, 11 min in, 19 GB) and was stopped, so no figure came of
it; a fix of these nets is left to a new run from the tree stage on.

A clock ECO stage for the routed block, which puts buffers in front of the
drivers of early leaves, was written and started on a copy of this run's
routed block. It planned 334 buffers (leaf means at SS of 351.4 to
402.8 ps, expected 362.3 to 403.6 ps after) and was stopped in its routing
once the clock step had met the skew target; it is not in the tree.

The tree stage's leaf balance puts its buffers in front of a leaf net's
driver even where that net also feeds tree buffers, since a few flops hang
on branch nets; such a buffer delays every leaf below that branch (run
r14c: four balance buffers in front of ``clkbuf_3_0_0`` of the snapshot
subtree). That is listed in the README as a weakness of the tree stage.

The layout picture is ``doc/routed.png``.
