Iksano-ROI release notes
========================

Release 1.5
-----------

Release 1.5 (commit e4195f6) mends the register port: a register reset
clears the adapter's registered request pin, so a request that the master
still holds when the reset ends is performed again, and its acknowledge
could reach the master's next access (a read of ``THRESHOLD`` returned
``GATE``'s value). The adapter now raises ``reg_ack`` only for a request
that the master still holds (``rtl/register_adapter.v``, commit ba56ee8),
and the interface's rule to lower ``reg_req`` within 3 ``clk_reg`` cycles
is gone. The block is laid out anew from synthesis on, with release 1.2's
outline, pins and timing budgets.

Its layout is run r15 (``runs/r15.rst``): ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` at commit 8451229, whose layout inputs the release
commit keeps. Both configurations passed, and every own check passed::

    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/NAME.toml --release -j 6`` then ran on a copy of that
build folder, from a clean clone of the release commit e4195f6 with the
run's ``runs/signoff.csv``, for both configurations side by side::

    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iksano_roi_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views passed their read-back and comparison (worst optimism 1.9 ps at
SS, 1.3 ps at FF), and ``make views-lef-compare`` read release 1.4's outline
and all 327 pins.

What changed:

* ``test=reset_port`` holds an acknowledged read 4 to 16 ``clk_reg`` cycles
  over a register reset started in each quarter cycle, then reads another
  register and writes one back (546 trials). It fails on release 1.4's
  adapter and passes on release 1.5's (``runs/held_reset.rst``).
* The tree stage finds the delays again after each round of the split of
  slow upper clock nets. It had read stale slews: release 1.4's tree kept
  16 loads on ``clknet_5_7_0_clk_core_regs``, 86.8 ps at TT routed. The leaf
  balance buffers only the registers of a leaf net that also feeds tree
  buffers, and ICGx1 clock gates whose gated net reads over 55 ps become
  ICGx2 (``runs/tree_split.rst``). The clock step may take 80 steps.
* The scan chains are those of release 1.4.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.4
     - release 1.5
   * - setup WNS in ``func`` at SS, 888.88 ps / 800 ps
     - +59.7 / +13.7 ps
     - +101.9 / +26.8 ps
   * - setup WNS in ``shift`` at SS, 888.88 ps / 800 ps
     - +101.7 / +12.9 ps
     - +89.1 / +0.2 ps
   * - hold WNS at SS / TT / FF
     - +22.1 / +20.7 / +9.8 ps
     - +15.8 / +15.5 / +9.6 ps
   * - clock skew at SS / TT / FF, mean insertion at SS
     - 25.8 / 22.2 / 25.2 ps, 372.8 ps
     - 25.7 / 22.5 / 22.0 ps, 369.2 ps
   * - clock slew at TT: register pins, tree pins
     - 41.1, 86.8 ps
     - 47.5, 52.4 ps
   * - stage spread at 800 ps
     - 90.9 ps against 96.0 ps
     - 90.6 ps against 96.0 ps
   * - SLVT share
     - 6.2%
     - 6.5%
   * - power at TT, 1.125 / 1.25 GHz
     - 61.27 / 67.94 mW
     - 60.79 / 67.41 mW
   * - static IR drop, 1.125 / 1.25 GHz
     - 2.30% / 2.55%
     - 2.29% / 2.54%

Open items:

* The reset pins' shift budget at 800 ps holds by 0.2 ps at SS.
* The latency of a request that waits behind a dropped repeat is derived,
  not measured, and a held write over a register reset is not tested.
* Release 1.4's open items on flat timing in a parent, the parent's IR share
  at 1.25 GHz, the placement period, the clock step, the models and the two
  surviving control mutants stand.

Release 1.4
-----------

Release 1.4 (commit 42d170e) delivers the specification's second revision:
``CONTROL[1]`` enables an error interrupt, ``irq`` also rises on a weight or
pixel error flag while it is set, and ``ID`` reads 0x524F4902. It also takes
the register port's command fields with the request, so that a register
reset just after a request can no longer make the core perform a command
that no request carried. Both changes are in ``rtl/`` (commit 04275da), and
the block is laid out anew from synthesis on, with release 1.3's outline,
pins and timing budgets.

Its layout is run r14d (``runs/r14d.rst``): ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` at commit 73322dc, whose layout inputs the release
commit keeps. Both configurations passed::

    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/NAME.toml --release -j 6`` then ran on a copy of that
build folder, from a clean clone of the release commit 42d170e with the
run's ``runs/signoff.csv``, for both configurations side by side::

    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iksano_roi_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed but ``clock-skew``, which passed its skew limit
(25.8, 22.2 and 25.2 ps at SS, TT and FF, against 30 ps) and failed the
project's 54 ps target for the slew at the pins inside the clock tree at TT
(86.8 ps); see the open items. The views passed their read-back and
comparison (worst optimism 1.7 ps at SS, 1.1 ps at FF), and the LEF has
release 1.3's outline and 327 pins.

What changed:

* ``rtl/register_file.v`` holds revision 2, and ``rtl/register_adapter.v``
  registers a new request only at an edge that also loads the command
  fields, and keeps them one edge past a register reset that ends a
  request.
* The model, the generated cases and the bench carry the revision, with the
  run ``test=error_irq``. ``test=reset_port`` starts a register reset in
  each quarter of the first two ``clk_reg`` cycles of a read and of a write
  while the master drives another write, and then reads every register. It
  fails on the former adapter and passes on the new one
  (``runs/request_reset.rst``).
* The interface document and the integration notes give the register
  port's limits: ``clk_core`` at least three times as fast as ``clk_reg``,
  ``reg_req`` lowered within 3 ``clk_reg`` cycles of ``reg_ack``, and
  ``reg_ack`` ignored while ``rst_reg_n`` is low
  (``runs/register_port_audit.rst``).
* The tree stage builds the branch levels of a clock-gate subtree again
  from its leaf buffers where the tree builder left a last branch net
  spread over more than 60 um (``flow/gated_subtree.tcl``), and places the
  copies that split slow upper clock nets halfway between their feeding
  buffer and their loads. On release 1.4's placement the first layout, run
  r14c, had the snapshot gate's branch buffers bunched at one end of its
  780 flops and failed sign-off on clock slew (335 ps) and on the reset
  pins' shift budget at 800 ps, with 81.6 ps of skew (``runs/r14c.rst``).
  With the change the tree stage read 47.5 ps of skew at SS instead of
  78.7 ps (``runs/tree_rebuild.rst``), and the routed block 53.7 ps before
  the clock step and 25.8 ps after sign-off's extraction.
* The scan chains are stitched anew: 599 flops on chains 0, 2, 5, 7, 10 and
  12, 600 on the other ``clk_core`` chains and 91 on chain 15, so chains 0,
  2, 5, 7, 10, 12 and 15 invert the pattern (integration notes, Port
  timing).
* Sign-off's size check holds the synthesized netlist to 75,000 cells, 1.5
  times the specification's 50,000, and read 49,598.
* The functional ECO that first carried the revision onto release 1.3's
  layout stays in ``eco/``, outside the build, and runs at commit 5ca5416.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.3
     - release 1.4
   * - setup WNS in ``func`` at SS, 888.88 ps / 800 ps
     - +83.6 / +12.1 ps
     - +59.7 / +13.7 ps
   * - setup WNS in ``shift`` at SS, 888.88 ps / 800 ps
     - +118.0 / +29.1 ps
     - +101.7 / +12.9 ps
   * - hold WNS at SS / TT / FF
     - +22.8 / +18.3 / +8.4 ps
     - +22.1 / +20.7 / +9.8 ps
   * - clock skew at SS / TT / FF, mean insertion at SS
     - 25.9 / 21.5 / 20.9 ps, 360.8 ps
     - 25.8 / 22.2 / 25.2 ps, 372.8 ps
   * - clock slew at TT: register pins, tree pins
     - 39.2, 49.4 ps
     - 41.1, 86.8 ps
   * - stage spread at 800 ps
     - 91.0 ps against 96.0 ps
     - 90.9 ps against 96.0 ps
   * - SLVT share
     - 6.2%
     - 6.2%
   * - placed cells (logic cells)
     - 60,285 (49,604)
     - 60,654 (49,598)
   * - power at TT, 1.125 / 1.25 GHz
     - 60.57 / 67.16 mW
     - 61.27 / 67.94 mW
   * - static IR drop, 1.125 / 1.25 GHz
     - 2.29% / 2.53%
     - 2.30% / 2.55%

Open items:

* The own ``clock-skew`` check fails on slew inside the clock tree: 34 of
  its 4,981 pins read over the project's 54 ps at TT, up to 86.8 ps at the
  inputs of eleven split copies that one register-tree branch buffer feeds
  from 40 um away. Sign-off's 60 ps limit at the register and SRAM clock
  pins holds (41.1 ps). The register tree's level-5 branch buffers stand 40
  to 70 um from their leaves, and the split step did not split the copies'
  shared feeding net. A fix needs a new run from the tree stage on.
* The tree stage's leaf balance puts its buffers in front of a leaf net's
  driver even where that net also feeds tree buffers, which delays every
  leaf below that branch.
* The two control mutants that survive since release 1.2 cannot be killed
  by a test, because each changes the design only where its outputs are
  not used (Iksano-ROI verification, section Mutants).
* Release 1.3's open items on flat timing in a parent, the parent's IR share
  at 1.25 GHz, the placement period, the clock step and the models stand.

Release 1.3
-----------

Release 1.3 adds a 1.25 GHz grade. One layout, built for 800 ps at SS, is
signed off twice: as ``iksano_roi`` against the specification's 1.125 GHz
limits, and as ``iksano_roi_1250`` against the same limits at a core period
of 800 ps, with the SRAM power of the IR analysis scaled to the clock. The
parent sees one LEF, one GDS and one set of Liberty models, and the
constraints of each grade. The RTL and the bench are those of release 1.2.

* The outline is release 1.2's, fixed in the flow's settings (die
  254.34 x 127.17 um, core 250.02 x 125.01 um). The flow no longer sizes
  the core from the synthesized area, since a change of under 1% in cell
  area would add a row and move every pin. ``make views-lef-compare`` read
  the same size and all 327 pins as release 1.2's LEF.
* The constraints take the core period from ``CORE_PERIOD`` (800 ps unless
  set). The scan ports' budget in ``func`` is half the period, rounded down
  to whole picoseconds (444 ps or 400 ps), and the crossing and reset-pin
  bounds are one period of the grade in both modes.
* Synthesis, floorplan and placement run at 888.88 ps and rebuild release
  1.2's netlist, placement and clock tree to the last digit printed. The
  timing repair from the clock tree stage on, and the stage balance, work
  at 800 ps. Placed at 800 ps, the block had given a tree with a slow
  branch and 66.7 ps of estimated skew (run g1).
* The stage balance aims the slower stages 5 ps inside the spread limit
  (was 15 ps) with an SLVT cap of 25% (was 20%), and gains a round that
  swaps the cells of any path still under 5 ps of setup slack at SS to
  SLVT. In the release build that round found nothing to do. The hold
  round now slows cells on paths under 8 ps of hold slack at FF, where it
  acted under 3 ps before.
* ``make signoff`` runs both configurations side by side, and the stage
  table and the timing correlation once per grade. CI runs the bench at
  800 ps and the early checks in the faster grade's configuration as well.
* The views carry ``iksano_roi_1125_func.sdc``, ``iksano_roi_1125_shift.sdc``,
  ``iksano_roi_1250_func.sdc`` and ``iksano_roi_1250_shift.sdc``, and a stage
  table for each grade.

The parent's share of the 3% IR limit falls from 0.71% to 0.47% at
1.25 GHz, because the block's own drop rises from 2.29% to 2.53%. Power
rises at 1.125 GHz too, by 0.05 mW, since the shared layout carries the
faster grade's cells. Release 1.3 is signed off in both grades: the sign-off
command passed under both configurations in its release run, every own
check passed, and every target of the specification is met in both. Every
figure of a layout in these notes rests on the abstract SRAM views and is
an estimate.

Sign-off
~~~~~~~~

Release 1.3 is commit 3e2faa3. Run r13a built commit 784d5e3 from a fresh
clone with an empty build folder, by ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` once (2 h 19 min), and passed in both
configurations, also with ``--release``. Its hold at FF was +3.6 ps, so
commit 3e2faa3 raised the stage balance's hold round from 3 ps to 8 ps (run
hold_trial). The release build ran ``make signoff`` at 3e2faa3 on a copy of
r13a's build folder, which kept the stages up to detailed routing, whose
inputs are unchanged, and redid the stage balance onward (run
release_1_3). Its verdicts were::

    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iksano_roi_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run ... --release`` then passed on the release build's database
in both configurations (29 passed, with ``record`` against its figures). A
build of 3e2faa3 from an empty folder was not run.

In the same run ``make views-compare`` passed over every signal port::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (scan_out[2] early fall), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (scan_out[8] early fall), limit 3.0 ps, 0 failures

``make timing-correlation`` read the same worst setup and hold slack as
sign-off in all twelve pairs of each grade, to the 0.001 ps printed.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - release 1.2
     - release 1.3, 1.125 GHz
     - release 1.3, 1.25 GHz
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +40.4 / +171.4 / +214.3 ps
     - +83.6 / +164.1 / +211.9 ps
     - +12.1 / +119.2 / +167.0 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +77.3 ps
     - +118.0 ps
     - +29.1 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +10.6 / +12.1 / +7.8 ps
     - +22.8 / +18.3 / +8.4 ps
     - the same
   * - stage spread
     - 12% of the period
     - 91.4 ps against 106.6 ps
     - 91.0 ps against 106.6 ps
     - 91.0 ps against 96.0 ps
   * - SLVT share
     - at most 28%
     - 5.4%
     - 6.2%
     - the same
   * - ``clk_core`` skew at SS / TT / FF
     - under 30 ps
     - 24.7 / 22.7 / 23.2 ps
     - 25.9 / 21.5 / 20.9 ps
     - the same
   * - ``clk_core`` mean insertion at SS
     - no later than 364.5 ps
     - 364.5 ps
     - 360.8 ps
     - the same
   * - worst clock slew at TT, register pins / tree / SRAM pins
     - at most 54 ps
     - 40.5 / 49.9 / 46.2 ps
     - 39.2 / 49.4 / 46.3 ps
     - the same
   * - port register skew
     - within sign-off's bar
     - 11.6 ps
     - 11.0 ps
     - 11.0 ps
   * - IR drop, worst rail
     - at most 3%
     - 2.29%
     - 2.29%
     - 2.53%
   * - power at TT
     -
     - 60.52 mW
     - 60.57 mW
     - 67.16 mW
   * - placed cells
     - about 50,000
     - 60,112
     - 60,285
     - the same
   * - mutants caught, all / control
     - 26 of 30, 14 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The two surviving control mutants are those of release 1.2
(``u_detection_decoder.step[2]`` stuck at 1, and ``capture_lane == lane``
stuck at 1 in the operand stage). The bench is locked for this release, so
no test was added for them.

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No item is pending in ``signoff/`` or ``tb/``. The known weaknesses are:

* The block has not been timed flat in a parent. Hold inside a block has
  read 4 to 6 ps worse there than alone, and the block keeps +8.4 ps at FF
  (release 1.2: +7.8 ps).
* The parent's share of the IR limit is 0.47% at 1.25 GHz (Iksano-ROI
  integration notes, Supply and IR drop).
* The floorplan and placement stages keep the 1.125 GHz period, because the
  block placed at 800 ps gave a tree with a slow branch. The cause inside
  the tree builder was not traced (run g1).
* The routed tree spreads its flops over 56.9 ps at SS before the clock
  step (release 1.2: 46.1 ps), and the step took 29 swaps to reach 26.2 ps.
  The causes of release 1.2 stand.
* CI runs coverage and mutants in the ``iksano_roi`` configuration only,
  and the bench at 800 ps in ``iksano_roi_1250``. ``make signoff`` runs all
  of them in both configurations.
* The weaknesses of release 1.2 below that concern the tree pin at the
  port buffer, the routing ECO stage, the models and the reset sweep runs
  hold for release 1.3.

Release 1.2
-----------

Release 1.2 delivers the block of release 1.1 with a changed clock tree,
new timing models and sessions that time the routed block as sign-off does.
The RTL and the constraints are those of release 1.1.

* The clock tree stage gathers far clock pins into groups of at most 20 um,
  each with its own buffer, and splits the upper clock nets whose slew
  exceeds 55 ps at SS on its estimate by a copy of their driver. Release 1.2
  holds every clock pin to 54 ps of slew at TT, 10% under sign-off's bar
  (Iksano-ROI floorplan, Clock tree). Far SRAM clock pins get a BUFx12.
  The clock nets keep the platform's layers, M4 to M7.
* A routing ECO stage (``make eco``) follows the stage balance. It reroutes
  the nets of a listed sign-off routing marker; the list is empty in this
  release, so the stage passes the database through.
* The Liberty models are measured on the routed block with its derates,
  with the latest and the earliest clock-to-output arrival as separate arcs
  and without output pin capacitance. ``make views-compare`` holds every
  signal port of them to the block within 3 ps, and the integration notes
  say which derates and margins a parent applies (Iksano-ROI integration
  notes, Timing models).
* Every session on the routed block reads the extraction before the
  constraints, and ``make timing-correlation`` holds them to sign-off's slack
  within 0.5 ps. ``make clock-skew`` measures TT as well as SS and FF.
* The bench covers a core reset at each cycle of the map swap's crossing to
  ``irq`` (Iksano-ROI verification, Reset tests).

Release 1.2 is signed off: the sign-off command passed in its release run,
every own check passed, and every target of the specification and every
project target of release 1.2 is met. Every figure of a layout in these
notes rests on the abstract SRAM views and is an estimate.

Sign-off
~~~~~~~~

Run release_1_2 built the block from a fresh clone of the release commit
64a6875 with an empty build folder, by ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` once, and then applied the release bars to the same
database. The verdicts were::

    make signoff (64a6875):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same run ``make views-compare`` passed over every signal port::

    views-compare ss: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.7 ps (scan_out[8] early rise), limit 3.0 ps, 0 failures
    views-compare ff: PASS, 321 ports compared (1282 figures, 2 held by the mode), worst optimism 1.2 ps (map_rd_data[53] early fall), limit 3.0 ps, 0 failures

and ``make timing-correlation`` read the same worst setup and hold slack as
sign-off in all twelve pairs of mode and corner, to the 0.001 ps that the
sessions print. The build repeated run r4 to the last digit printed.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - release 1.1
     - release 1.2
   * - worst register clock pin slew at TT (``make clock-skew``; sign-off
       reads the same)
     - at most 54 ps (sign-off: 60 ps)
     - 58.5 ps
     - 40.5 ps
   * - worst register clock pin slew at SS / FF
     -
     - 76.6 ps at SS
     - 52.5 / 34.7 ps
   * - worst slew inside the tree at TT (SS / FF)
     - at most 54 ps at TT
     - 98.9 ps (105.8 ps at SS)
     - 49.9 ps (67.8 / 46.7 ps)
   * - worst SRAM clock pin slew at TT
     - at most 54 ps
     - 46.4 ps
     - 46.2 ps
   * - ``clk_core`` skew at SS / TT / FF
     - at most 30 ps
     - 24.8 / 23.0 / 23.6 ps
     - 24.7 / 22.7 / 23.2 ps
   * - ``clk_core`` mean insertion at SS / FF
     - no later than 372.9 ps at SS
     - 372.9 / 228.0 ps
     - 364.5 / 225.1 ps
   * - clock cells swapped by the clock step
     -
     - 19 (16 to SLVT, 3 to RVT)
     - 21 (10 to SLVT, 11 to RVT)
   * - models' worst optimism against the block, SS / FF
     - at most 3 ps
     - 76.8 / 42.2 ps (derate 1.0 on the model)
     - 1.7 / 1.2 ps
   * - sessions' WNS against sign-off's, worst of 12 pairs
     - within 0.5 ps
     - 6.4 ps in the balance session of run rc1
     - 0.000 ps
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +44.3 / +167.4 / +211.1 ps
     - +40.4 / +171.4 / +214.3 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +80.1 ps
     - +77.3 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +6.6 / +9.4 / +4.8 ps
     - +10.6 / +12.1 / +7.8 ps
   * - port register skew at SS (sign-off)
     - at most 44.4 ps
     - 11.3 ps
     - 11.6 ps
   * - stage spread, SLVT share
     - 106.6 ps, 28%
     - 91.6 ps, 5.3%
     - 91.4 ps, 5.4%
   * - IR drop ``VDD`` / ``VSS``, power at TT
     - 3%
     - 2.23% / 2.29%, 60.55 mW
     - 2.23% / 2.29%, 60.52 mW
   * - placed cells
     - about 50,000
     - 60,156
     - 60,112
   * - mutants caught
     -
     - 48 of 54
     - 48 of 54

Release 1.1's slew and skew at TT were read by release 1.2's ``make
clock-skew`` on release 1.1's database (run r3's record), its worst slews at
SS by the tree1_trial probe. The bench, coverage, gate simulation,
equivalence, scan and reset results are those of release 1.1, with the two
reset sweep runs added (Iksano-ROI verification, Reset tests).

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The known weaknesses are:

* The clock step on the routed block still closes the skew: the routed tree
  spreads its flops over 46.1 ps at SS before the step, against 23.5 ps on
  the tree stage's estimate. Two causes are known. The tree stage estimates
  clock wires with M5's figures, which put about 1.7 times the extracted
  capacitance on them and hide how early the wire-heavy branches come out
  once routed (run clock_estimate), and its leaf balance only delays
  leaves, toward a 90th-percentile target, so the latest tenth stays late. An earlier record gave the clock wire on M2 and M3
  as the cause; that wire is pin access. Run r5 tried the calibrated
  estimate: the spread before the step fell only from 46.1 to 42.8 ps,
  because the leaf balance leaves the latest tenth of the leaves up to 22 ps
  late, and one tree pin read 60.2 ps at TT, since the split thresholds
  were set on the old estimate. It was not adopted.
* The worst tree pin at TT is the port buffer's input, 49.9 ps against the
  54 ps target, because its slew follows the port driver that the
  constraints assume (``BUFx2_ASAP7_75t_L``).
* The routing ECO stage has not finished a route; its list is empty and it
  passes the database through. A router-clean ECO would still need
  sign-off's routing check, since run r3 showed a corner spacing marker that
  the detailed router had not reported.
* The models describe ``func`` only and need a timer that keeps both
  clock-to-output arcs (OpenSTA does). ``make views-compare`` drives the
  clock pins with a BUFx12; with a BUFx2 the models read up to 3.8 ps
  optimistic, so the integration notes ask for a BUFx12 or stronger.
* The two reset sweep runs run in coverage and mutants only, not in the
  bench or on the netlists, because each takes about 30 s.
* Release 1.1's Liberty models must not be used with the rules of the
  integration notes for release 1.2, which set the parent's derate on the
  models to 1.0.

What was not run is listed under release 1.0 and holds for 1.2 as well.

Release 1.1
-----------

Release 1.1 delivers the same block as release 1.0, with one flow step
added. The stage balance on the routed block now starts with a clock step,
which swaps buffers, inverters and clock gates of the ``clk_core`` tree to a
faster or slower threshold flavour of the same footprint until the flops'
clock arrivals lie within about 24 ps at SS and at FF (Iksano-ROI floorplan,
Clock tree). It swapped 19 cells, 16 to SLVT and 3 to RVT. No wire moved,
and the RTL, the constraints and every other stage are those of release
1.0. The routed-database sessions now share one setup file, which changed
none of their results on run rc1's database. The views and documents of
release 1.0 are delivered again, built from the new database.

The block is signed off: the sign-off command passed, every own check passed
and every target of the specification is met. Every figure of a layout in
these notes rests on the abstract SRAM views and is an estimate.

Sign-off
~~~~~~~~

Run release_1_1 built the block from a fresh clone of the release commit
97da30c with an empty build folder, by ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` once, and then applied the release bars to the same
database. The verdicts were::

    make signoff (97da30c):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that changed from release 1.0 are:

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - release 1.0
     - release 1.1
   * - ``clk_core`` skew at SS / FF (``make clock-skew``)
     - at most 30 ps
     - 45.0 / 31.1 ps
     - 24.8 / 23.6 ps
   * - ``clk_core`` insertion at SS
     - about 300 ps
     - 349.1 to 394.1 ps
     - 359.1 to 383.9 ps
   * - ``clk_core`` port register skew at SS
     - within sign-off's bar
     - 15.7 ps
     - 11.3 ps
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +44.3 / +168.8 / +211.9 ps
     - +44.3 / +167.4 / +211.1 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +79.5 ps
     - +80.1 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +4.7 / +7.2 / +5.2 ps
     - +6.6 / +9.4 / +4.8 ps
   * - power at TT
     -
     - 60.54 mW
     - 60.55 mW

Every other figure of the release 1.0 table below is unchanged: stage spread
91.6 ps, clock slew 58.5 ps at TT, IR drop 2.23% and 2.29%, no judged DRC
marker, SLVT share 5.3%, and the bench, coverage, mutant, equivalence and
scan results. The Liberty models' port timing against the block's own is the
same as in release 1.0 (``make views-compare`` in run release_1_1).

Open items and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The known weaknesses are:

* The worst register clock pin reads 58.5 ps of slew at TT against 60 ps
  (sign-off's figure, at ``u_writeback/staged[73]``), and
  ``u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]`` reads 76.6 ps at SS,
  because its far-pin buffer stands 57.8 um away.
* The Liberty models read input setup and hold up to 31 ps better at SS and
  18 ps at FF than the block's own port timing, and output arrivals later
  (see the integration notes). The cause has not been traced.
* The sessions of the stage balance and of the post-route checks read the
  constraints before the parasitics, so the register that the port budgets
  count from is chosen on unextracted timing. In run rc1 the balance session
  read a worst setup slack of 37.9 ps, on a path from ``scan_in[8]``, where
  sign-off read 44.3 ps. A session that read the parasitics first gave
  44.3 ps. Sign-off's port timing is the judged figure.
* The core reset is placed at one cycle of the map swap's crossing to
  ``irq``, not at each (Iksano-ROI verification, Reset tests).

What was not run is listed under release 1.0 and holds for 1.1 as well.

Release 1.0
-----------

Release 1.0 delivers ``iksano_roi``, the region-of-interest QP offset engine,
as a flat ASAP7 hard macro of 254.34 x 127.17 um for the encoder partition.
The RTL is frozen at commit 3dcd36e. The layout and the views come from
run release_1_0, a ``make signoff`` from a clean checkout of the release
commit 0c306ce, and the release bars were applied to the same database. The
sign-off command gave SIGNOFF PASS in both, and every figure equals that of
the earlier run rc1. Release 1.0 is not signed off against all of its own
targets, because the project's clock-skew check misses the planned 30 ps at
the flops. Release 1.1 meets it.

Every figure of a layout in these notes rests on the abstract SRAM views
(timing at a typical corner only, power from the fakeram Liberty and the
specification's figures), so it is an estimate.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of the final database
   * - routed database
     - the final OpenROAD database
   * - LEF abstract
     - outline, signal pins on M5 at the north edge, ``VDD`` and ``VSS`` pins
       on the M9 straps, obstructions on every layer used
   * - Liberty
     - ``func`` at SS and at FF, one corner a session, without
       ``set_driving_cell``
   * - netlists
     - logical, without the physical-only cells, and complete, with every
       cell
   * - SPEF
     - one for each corner, from one extraction with the sign-off rules
   * - SDC
     - ``func`` and ``shift``
   * - stage table
     - worst post-route setup slack of each arithmetic stage

``make views`` builds these views from the final database, and ``make
signoff`` runs it. In run rc1 every view was read back: the LEF into OpenROAD
(325 signal pins, ``VDD`` and ``VSS`` on 23 M9 straps each, obstructions on
M1 to M9), both Liberty files (327 ports each, matching the LEF), the SPEF
onto the logical netlist (every loaded driver annotated) and the GDS in
KLayout (one top cell, 254.34 x 127.17 um). The netlist with the physical
cells is written but not read back. The views are not committed.

The documents of the release are:

* Iksano-ROI specification, with the latency bound, the pipeline and the
  reset rules
* Iksano-ROI interface, with every port, register and the outcome wherever
  requests meet
* Iksano-ROI floorplan, with the outline, macro and pin placement, power grid,
  scan and clock tree
* Iksano-ROI integration notes, with the clock insertion delays, port
  timing, resets, scan, pins, supply feed and views
* Iksano-ROI verification, with the bench runs, the reset tests, mutants and
  the project's own layout checks
* Design review, with each failing case found in the plan and its fix
* the run table and one record for each run that decided something, in
  ``runs/``

Sign-off
~~~~~~~~

Run release_1_0 built the block from a fresh clone of the release commit
0c306ce with an empty build folder, by ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` once, and then applied the release bars to the same
database (``runs/release_1_0.rst``). A first attempt was killed by the
machine's out-of-memory killer during detailed routing, because a second
detailed route ran beside it, and was started again from a new clone. The
verdicts were::

    make signoff (0c306ce):
    SIGNOFF PASS iksano_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    signoff run signoff/iksano_roi.toml --release, on the same database:
    SIGNOFF PASS iksano_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its stage balance wrote the same swaps as run rc1 and its sign-off report
has the same figures. Run rc1 had been built from commit fd72b24, moved to
f026fe0 before its stage balance, and judged again at bed595b, with the same
two verdicts after its stale pending rows were removed (``runs/rc1.rst``).

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - result (runs release_1_0 and rc1)
   * - setup WNS, ``func`` at SS / TT / FF
     - 0 ps or more
     - +44.3 / +168.8 / +211.9 ps
   * - setup WNS, ``shift`` at SS
     - 0 ps or more
     - +79.5 ps
   * - hold WNS at SS / TT / FF, both modes
     - 0 ps or more
     - +4.7 / +7.2 / +5.2 ps
   * - ``clk_core`` port register skew at SS
     - within sign-off's bar
     - 15.7 ps
   * - ``clk_core`` skew at SS / FF (``make clock-skew``)
     - at most 30 ps
     - 45.0 / 31.1 ps (open)
   * - clock slew at the register clock pins, TT
     - at most 60 ps
     - 58.5 ps
   * - stage balance spread (``make stage-table``)
     - at most 106.6 ps
     - 91.6 ps
   * - static IR drop, ``VDD`` / ``VSS``
     - at most 3%
     - 2.23% / 2.29%
   * - DRC markers beyond a stock block's (68 of 338 windows)
     - 0
     - 0
   * - router markers
     - 0
     - 0
   * - SLVT share of the logic cells
     - at most 28%
     - 5.3%
   * - register fanout
     - at most 24 sinks
     - 24
   * - requantizer latency (bench)
     - at most 16 cycles
     - 13 cycles
   * - cycles per pixel group of a 16-to-16 layer (bench)
     - at most 288
     - 288 (72 per pixel, 4 pixels in parallel)
   * - die area
     - at most 32,345 um2
     - 32,344.4 um2
   * - placed cells
     - about 50,000
     - 60,156 (49,604 logic cells)
   * - power at TT
     -
     - 60.5 mW, of which 38.8 mW in the SRAMs
   * - RTL coverage, lines / branches
     -
     - 100% / 99.3%
   * - mutants caught, all / control logic
     -
     - 100% / 90%

The bench passed all eleven runs on the RTL and, in the ``gatesim`` check,
on the synthesized and final netlists. The final netlist was proved equal to
the synthesized one with ``scan_en`` held low. The scan shift simulation
passed on all 16 chains of the final netlist, and the four-state reset
simulation passed. The project's own checks of ``make signoff`` passed except
``clock-skew``.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure (runs release_1_0 and rc1)
     - cause
   * - ``clk_core`` skew at the flops (``signoff/pending``)
     - 45.0 ps at SS and 31.1 ps at FF against the planned 30 ps, insertion
       349.1 to 394.1 ps at SS
     - the earliest flops hang on the leaves of the ``u_tracker`` clock gate
       (349.1 ps), the latest on a far-pin BUFx4 group of ``u_writeback``
       (394.1 ps) and the gated leaves of ``u_writeback`` and
       ``u_operand_stage`` (387 to 388 ps). The tree stage had estimated the
       spread at 29.6 ps. Three trees have missed 30 ps (54.1, 101.9 and
       45.0 ps at SS). Sign-off's own clock checks pass. Release 1.1
       closes the item with the clock step.

Known weaknesses
~~~~~~~~~~~~~~~~

* The worst register clock pin reads 58.5 ps of slew at TT against 60 ps
  (sign-off's figure, at ``u_writeback/staged[73]``), and
  ``u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]`` reads 76.6 ps at SS,
  because its far-pin buffer stands 57.8 um away.
* The Liberty models' port timing differs from the block's own by up to
  33 ps at SS, better for input setup and hold (see the integration notes).
* The core reset is placed at one cycle of the map swap's crossing to
  ``irq``, not at each (Iksano-ROI verification, Reset tests).

Not run
~~~~~~~

* The DRC deck ran on 68 of the die's 338 windows, and its 24,736 markers in
  rules that stock blocks break too were not judged.
* The kit has no antenna rules and no LVS deck. LVS traced the metal and vias
  of the GDS to the cells' pins, and took the SRAMs as their LEF pins.
* The SRAMs have abstract views only, with typical timing, so timing, power
  and IR drop are estimates.
* Equivalence compared the netlists with ``scan_en`` held low and left the 16
  ``scan_out`` ports out.
* The scan simulation shifts only. Capture is not simulated, and no test
  patterns were made.
* The four-state reset simulation ran on the RTL only, from all unknown
  values.
* Power took its activity from a simulation without cell delays, so glitch
  power is left out.
* The block has not been timed flat inside a parent.
* The netlist with the physical cells is not read back.
