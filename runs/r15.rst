r15: release 1.5's layout
=========================

Run r15 built release 1.5's RTL (commit ba56ee8, the register adapter that
acknowledges only a request still held) from synthesis on, with the tree
stage of commit a80e1e7 (fresh slews in the split, the leaf balance of mixed
nets, upsized slow clock gates; run tree_split) and the clock step of commit
8451229 (80 steps). Both sign-off configurations passed, and so did every
own check. Release 1.5 (commit e4195f6) is this layout. Every figure rests
on the abstract SRAM views and is an estimate.

How it ran
----------

``make place NUM_CORES=12`` at commit ba56ee8 in a fresh clone beside the
project folder, with an empty build folder (about 11 min). The tree stage
was then tried there (run tree_split), and ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` ran at commit a80e1e7: tree 11.1 min, global route
16.6 min with no overflow, detailed route 93.9 min (peak 24.2 GB; 17,464
markers after the first pass, then 1,953, 1,202, 14, 6, 6 and 0), stage
balance, final database and GDS. Its clock step used all 40 steps and left
29.9 ps of skew at SS; ``scripts/post_route_clock.tcl`` on the balanced
database with the balance stage's extraction read 30.7 ps at SS against the
30 ps limit, so the run was stopped as its sign-off began. With the clock
step allowed 80 steps (commit 8451229), ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` ran again in the same build folder: the stamps kept
every stage up to detailed routing and redid the stage balance, final,
sign-off of both configurations side by side, the own checks and the views.
Commit e4195f6, the release commit, keeps every layout input of 8451229 and
adds this run's ``runs/signoff.csv`` and layout picture.

Tree stage::

    Rebuilt the branch levels under u_conv_array/u_snapshot_gate.u_icg: 3 levels, 87 loads, widest last branch net 110.5 um
    Split round 1: 8 upper clock nets over 55 ps
    Split round 2: 5 upper clock nets over 55 ps
    Split round 3: 0 upper clock nets over 55 ps
    Split slow upper clock nets with 13 copies of their drivers
    Clock gate u_conv_array/u_snapshot_gate.u_icg reads 87.1 ps at its loads, upsized
    Clock gate u_tracker/u_clock_gate.u_icg reads 58.1 ps at its loads, upsized
    Clock balance: 884 buffers added, 2 of them in front of the registers of nets that also feed tree buffers
    Corner slow: setup WNS -61.7 ps, TNS -6639.0 ps; hold WNS 26.2 ps, TNS 0.0 ps
    Clock clk_core at slow: 8994 flops, insertion 391.7 to 437.7 ps (mean 421.3), skew 46.0 ps
    Clock clk_core at fast: 8994 flops, insertion 244.2 to 271.1 ps (mean 256.2), skew 26.9 ps

Global routing ended at -72.1 ps of setup at SS (800 ps) after its repair
(run r14d: -56.2 ps). Stage balance of the second sign-off run::

    BALANCE clock: 2509 cells, 8994 flops, skew 51.5 ps at SS and 27.9 ps at FF, target 24.0 ps
    BALANCE clock step 72: no swap lowers the distance (0 tried)
    BALANCE clock: 59 cells swapped, skew 24.7 ps at SS and 22.0 ps at FF
    BALANCE 3258 cells swapped to SLVT, SLVT share 6.5%, setup WNS 26.8 ps, hold WNS 9.6 ps
    BALANCE spread 90.6 ps against 96.0 ps

Verdicts
--------

::

    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: ``power-sources``, ``check-final``, ``slvt-share`` (6.5%),
``clock-skew``, ``scan-shift`` (16 chains shift the 664-bit pattern
through), ``reset-x``, and ``stage-table`` and ``timing-correlation`` in
each grade passed::

    CLOCK clk_core func  SS   flops  8994  insertion  354.4 to  380.1 ps, mean  369.2  skew  25.7 ps (limit 30)  PASS
    CLOCK clk_core func  TT   flops  8994  insertion  266.1 to  288.6 ps, mean  278.6  skew  22.5 ps (limit 30)  PASS
    CLOCK clk_core func  TT   slew   register clock pins  47.5 ps at u_tile_sequencer/operand_pipe[62]$_DFF_P_/CLK  (limit 54)  PASS
    CLOCK clk_core func  TT   slew   tree pins  52.4 ps at wire2953/A, 4761 pins  (limit 54)  PASS
    CLOCK clk_core func  TT   slew   SRAM clock pins 47.1 ps  (limit 54)  PASS
    CLOCK clk_core func  FF   flops  8994  insertion  215.9 to  238.0 ps, mean  228.1  skew  22.0 ps (limit 30)  PASS

``signoff run signoff/NAME.toml --release -j 6`` for both configurations
side by side, on a copy of this build folder from a clean clone of the
release commit e4195f6, whose ``runs/signoff.csv`` holds this run's
``--record`` figures (42 min)::

    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iksano_roi_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines of ``shift`` are the same. The worst tree pin at TT is the input
of a buffer that the tree stage's repair put on the clock port's net, and
its slew follows the port driver that the constraints assume.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``iksano_roi`` (888.88 ps)
     - ``iksano_roi_1250`` (800 ps)
   * - setup WNS, ``func`` at SS / TT / FF
     - +101.9 / +169.6 / +212.4 ps
     - +26.8 / +124.7 / +167.5 ps
   * - setup WNS, ``shift`` at SS
     - +89.1 ps
     - +0.2 ps (``rst_core_n`` to the lane 2 clock gate's enable)
   * - hold WNS at SS / TT / FF, both modes
     - +15.8 / +15.5 / +9.6 ps
     - the same
   * - clock skew at SS / TT / FF (own check), mean insertion at SS
     - 25.7 / 22.5 / 22.0 ps, 369.2 ps
     - the same
   * - clock slew at TT: register pins, SRAM pins, tree pins (own check)
     - 47.5, 47.1, 52.4 ps
     - the same
   * - port register skew
     - 10.8 ps
     - the same
   * - stage spread
     - 90.6 ps against 106.6 ps
     - 90.6 ps against 96.0 ps
   * - synthesized cells, placed logic cells, SLVT share
     - 53,116, 60,278, 6.5%
     - the same
   * - power at TT
     - 60.79 mW
     - 67.41 mW
   * - static IR drop
     - 2.29% (16.0 mV)
     - 2.54% (17.8 mV)

The scan chains are those of release 1.4: 599 flops on chains 0, 2, 5, 7,
10 and 12, 600 on the other ``clk_core`` chains and 91 on chain 15, 9,085 in
all.

Not checked, or weak
--------------------

* The reset pins' shift budget at 800 ps holds by 0.2 ps at SS, on
  ``rst_core_n`` to the requantizer lane 2 clock gate's enable.
* Hold at FF is +9.6 ps, over the 4 to 6 ps by which hold reads worse when
  a block is timed flat; the block has not been timed flat in a parent.
* The clock step needed 71 swaps to bring the routed skew from 51.5 to
  24.7 ps at SS.
