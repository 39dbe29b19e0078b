Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the bench run or flow
run that covers it. Bench runs are named by their plusargs (``test=NAME``).
Rows 1 to 19 come from the first review of the plan, rows 20 to 25 from a
second one, rows 26 to 29 from the review of the moved requantizer cut
(the partial-product selection moved from the first stage to the second), rows 30 to 42 from the review of the closure changes: the power grid with its
macro grid, the parallel far-pin clock buffers and moved branch buffers, and
the stage balance by threshold swaps on the routed block. Rows 43 to 50 come
from the review of the clock step, which swaps the flavour of clock cells on
the routed block. Run r2 is ``make signoff`` at commit 7e688ad on a copy of
run rc1's build folder, which rebuilt the stage balance and the final
database only. Rows 51 to 62 come from the review of release 1.2's changes:
the timing models measured on the block, the session order with its
correlation check, and the clock tree's slew steps. Rows 63 to 68 come from
the review of the two changes after run r3: the BUFx12 in front of far SRAM
clock pins and the routing ECO stage. Rows 69 to 73 come from the review of
the 1.25 GHz grade, which worked cases through the plan with release 1.2's
documents and run records. Rows 74 to 78 come from the review of the
functional ECO of release 1.4, which worked the change through release 1.3's
RTL, flow, sign-off configurations and records. Release 1.4 was then built
as a new layout from its own RTL, so rows 74, 76 and 77 hold for the ECO
steps in ``eco/`` only, which the build no longer runs, and the chain of
row 78 is the new layout's (Iksano-ROI integration notes, section Test).
Rows 79 to 88 come from the review of release 1.5's changes: the register
adapter's acknowledge of a request held across a register reset, and the
tree stage's split, clock gate upsizing and leaf balance. The reviewer read
the requirements and the changed sections of the interface, specification
and floorplan documents only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Output tiles of 10x10 that abut give two detections, or none, for a
       face whose peak straddles a tile border.
     - serious
     - Tiles step by 8 pixels and the decoder judges only the inner 8x8
       pixels, 84 tiles a frame.
     - ``test=decoder``, peaks on both sides of a tile border
   * - 2
     - A plateau of saturated scores keeps neither pixel under a strict
       maximum and both under greater-or-equal.
     - serious
     - Strictly greater than earlier raster neighbours, greater or equal
       against later ones.
     - ``test=decoder``, 2x2 plateau of 127
   * - 3
     - The weight bank cannot hold an 8-16-16-4 detector with its constants.
     - serious
     - Reference network 4-16-16-4, 8x2 and 4x4 word layouts, 231 of 256
       words with three constant words a pass.
     - ``test=workload`` loads and runs the whole reference network
   * - 4
     - Units behind a closed clock gate miss their synchronous reset.
     - serious
     - Every clock gate's enable includes the synchronized reset.
     - ``test=reset_port`` and ``test=reset_frame``, from Verilator's random
       initial state; the four-state reset simulation is not written yet
   * - 5
     - State held in the SRAMs survives a reset, so old tracks and a half
       built map are used.
     - serious
     - Valid flags for the 128 track entries, written flags for the maps and
       the weights-loaded flag, all in registers that reset clears.
     - ``test=reset_frame``, core reset mid-frame with live tracks, map read after
       reset
   * - 6
     - One requantizer stage of about 810 ps against array stages of about
       450 ps breaks the 12% stage balance.
     - serious
     - Three requantizer stages, each stage at most 600 ps of logic, latency
       2 x ``PIXELS`` + 5.
     - stage slack table at placement and after routing
   * - 7
     - Two detections in one gate filter a track twice in a frame.
     - moderate
     - A matched flag for each track, cleared at frame start.
     - ``test=tracker``, two detections inside one gate
   * - 8
     - The budget summed block offsets instead of region offsets.
     - moderate
     - Region offsets of the valid tracks are summed as magnitudes and
       shifted toward zero, at most 8 times.
     - ``test=map``, budget needing k = 3 and budget of 0
   * - 9
     - A register reset clears ``irq`` while the core's status stays set.
     - moderate
     - The pending flag lives in the core, and its level is synchronized to
       drive ``irq``.
     - ``test=reset_frame``, each reset alone with an interrupt pending
   * - 10
     - A map read burst spanning the swap returns two frames' offsets.
     - moderate
     - Swap only after a release, and each read carries its map select.
     - ``test=mapport``, burst across a frame end and reads at the swap edge
   * - 11
     - A weight load straddling a tile start runs a tile on mixed weights.
     - moderate
     - Weights load between frames, and a started load holds tile starts
       until its last beat.
     - ``test=stream``, weight load racing a tile start
   * - 12
     - A register reset cannot undo a request that the core has performed.
     - moderate
     - The request completes in the core, the master sees no acknowledge and
       repeats it.
     - ``test=reset_port``, register reset in each cycle of a handshake
   * - 13
     - A hand-built clock trunk leaves gated branches unbalanced.
     - moderate
     - The tree builder builds the whole tree from the pin, SRAM clocks join
       the register tree afterwards.
     - skew and insertion report after clock tree synthesis
   * - 14
     - Sizing on synthesized cells misses the placed count by 10 to 16%.
     - moderate
     - ``PIXELS`` is set from the placed count of the trial run.
     - cell counts at synthesis and placement in the runs table
   * - 15
     - Stages of 700 ps leave no room for clock skew.
     - minor
     - At most 600 ps of logic a stage.
     - placed and post-route slack
   * - 16
     - The requantizer's scale register drives 25 partial-product gates a
       bit.
     - minor
     - Scale-digit and bias registers are copied so that no register drives
       more than 24 sinks.
     - own fanout check on the placed netlist
   * - 17
     - Unbounded filter fraction bits, and a floor shift that stalls a box
       0.75 pixel short.
     - minor
     - Two fraction bits and a quarter step rounded half up.
     - ``test=tracker``, convergence from below and from above
   * - 18
     - 12% of 888.88 ps is 106.67 ps, not 107.
     - minor
     - The spread bound is 106.6 ps.
     - stage slack table
   * - 19
     - The track table was said to ship no model, though its Liberty exists.
     - none
     - No change, since its Verilog model is an empty stub and an own
       behavioural model is still needed.
     - every bench run uses the own model
   * - 20
     - After a core reset the tail of an interrupted weight load is taken as
       a complete load, with words in the wrong places.
     - serious
     - The weights-loaded flag is set only when ``wgt_tlast`` ends a load at
       exactly ``2 N`` beats, otherwise the weight error flag is set. After a
       reset, pixel beats are discarded until ``pix_tuser``.
     - ``test=reset_port``, core reset during a weight load, and
       ``test=reset_frame``, core reset during a frame
   * - 21
     - A release repeated after a register reset releases the next map while
       it is still being read.
     - serious
     - ``MAP_RELEASE`` and ``IRQ_ACK`` carry the front map's sequence number,
       and a write with another number has no effect.
     - ``test=mapport``, repeated and stale releases
   * - 22
     - Two faces closer than the gate can never both be tracked, because the
       second always finds the first one's matched track.
     - moderate
     - Only tracks not yet matched in the frame are searched, and a new track
       is marked matched.
     - ``test=tracker``, two faces inside one gate
   * - 23
     - Scores outside the frame suppress detections at its edges, and rows 54
       and 55 give detections outside it.
     - moderate
     - Positions outside 96x54 are neither candidates nor neighbours.
     - ``test=decoder``, face at the top edge, peaks in rows 54 and 55
   * - 24
     - A core reset during a register read can give ``reg_ack`` with cleared
       read data, and a write acknowledged into a register that was cleared.
     - serious
     - ``rst_core_n`` is synchronized into ``clk_reg`` to block acknowledges,
       and the core's own reset is delayed by 32 cycles so that the block is
       in place first. A blocked request is performed after the reset.
     - ``test=reset_port``, core reset in each cycle of a register handshake
   * - 25
     - The offset-map output budget was said to omit the clock insertion
       delay, leaving about 20 ps.
     - none
     - No change. Port budgets are counted from the mean clock arrival at the
       block's registers, so the insertion delay is already taken out and
       about 416 ps remain for clock-to-output, buffer and wire, less skew.
     - ``map_*`` output slack after clock tree synthesis
   * - 26
     - The placed stage spread after the moved cut is 204 ps, about 214 ps
       with 5% OCV, against 106.6 ps. Power recovery over the whole block
       keeps only non-negative slack, so it can overshoot the multiply stage
       and fail the bound the other way.
     - serious
     - Open. The multiply stage's slack must end between the slowest stage's
       slack and that plus the bound, so its recovery is to be limited to
       that window, and the bound is judged on the post-route table.
     - stage slack table (``make stage-slack``), post-route table not run yet
   * - 27
     - The issue select of the first requantizer stage drives the
       accumulator, bias and digit multiplexers of a lane, over 24 sinks.
     - serious
     - The RTL copies the pixel and half selects (``select_low_copy_reg``,
       ``select_high_copy_reg``, ``bias_half_copy_reg``,
       ``digit_half_copy_reg``), each kept through synthesis.
     - own fanout check on the placed netlist (``make fanout``)
   * - 28
     - The sign bit of the registered bias sum feeds three gates in each of
       nine partial-product rows, 27 sinks.
     - minor
     - Checked on the netlist rather than assumed.
     - own fanout check on the placed netlist (``make fanout``)
   * - 29
     - If a lane's bias and digit slots were reloaded at a pass start, the
       last issues of the previous pass would use the next pass's constants.
     - moderate
     - The constants load on the same edge as the accumulator snapshot, and
       the operand stage holds them through that edge.
     - ``test=workload``, whose 16-output layers have different scales and
       biases on their two passes
   * - 30
     - The stage balance was measured on the first_pass_tree database, whose
       tree put a buffer at each far flop. The committed tree moves those
       flops about 50 ps earlier, and the spread had only 15 ps of margin.
     - serious
     - The balance stage runs in the flow on the routed block of its own
       run, after the tree that it judges, and sets its target from that
       block's multiply stage.
     - run rc1, ``make stage-table``: spread 91.6 ps, stages at 175.3 to 266.8 ps, pass
   * - 31
     - The hold guard is checked a cell at a time. Five cells of one short
       path, each at 16 ps of hold slack at FF, could all be swapped in one
       round and take the path under zero.
     - serious
     - The guard stays per cell, and the step reports hold WNS at both
       corners after it and slows the cells of any path under 3 ps to RVT.
       Sign-off's slack check judges the result in both modes.
     - run rc1, ``signoff`` slack: +4.7 ps at SS and +5.2 ps at FF in both modes, pass
   * - 32
     - The 15 ps setup margin of the balance is not derived, and clock
       pessimism between stages can move the spread by about 30 ps.
     - minor
     - The stage table is read with the sign-off extraction and the 5%
       derates of the constraints, as sign-off times it, so the margin only
       covers rounding and the difference between the two sessions.
     - run rc1, ``make stage-table`` against the balance stage's own table
   * - 33
     - A far-pin group whose pins lie on opposite sides of the leaf driver
       gets its BUFx4 near the driver, with up to 125 um of wire.
     - minor
     - No change in this release. The clock slew at every register pin is
       judged by sign-off at TT and by ``make clock-skew`` at SS and FF.
     - run rc1, ``signoff`` clocks and ``make clock-skew``: 58.5 ps at TT against 60 ps (sign-off, pass); 76.6 ps at SS at ``u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]``, whose group buffer stands 57.8 um away (own check, no bar at SS)
   * - 34
     - The leaf balancing delays a leaf buffer but not the BUFx4 that runs in
       parallel with it, so far pins could stay early.
     - none
     - No change. The balancing groups registers by the net at their clock
       pin, so a far-pin group is a leaf of its own and is delayed in front
       of its BUFx4.
     - tree_trial v6, skew counted over every register
   * - 35
     - The 20 um far-pin distance was chosen from the slew at TT with clock
       wires estimated on M5, while the leaves route lower.
     - minor
     - No change. The routed clock slew is measured at every register pin by
       sign-off at TT and by ``make clock-skew`` at SS and FF.
     - run rc1: 58.5 ps at TT against 60 ps (sign-off, pass); 76.6 ps at SS at ``u_requantizer/gen_lane[3].u_lane/bias_sum_reg[15]``, whose group buffer stands 57.8 um away (own check, no bar at SS)
   * - 36
     - Moving a branch buffer halfway to its loads lengthens its parent's net
       and may land in a halo, from where the legalizer moves it.
     - minor
     - No change. 13 buffers moved, and detailed placement legalizes them.
     - run rc1, tree stage log and ``signoff`` placement
   * - 37
     - The mean clock arrival grows with the balancing, so the port budgets
       must count from the final tree.
     - minor
     - The constraints are read again after the tree, and sign-off takes the
       mean arrival on the extracted block. The integration notes give the
       routed insertion delay.
     - run rc1, ``signoff`` clocks (port skew)
   * - 38
     - The leaves are balanced at SS only, so gate-delay balancing may leave
       skew at FF.
     - minor
     - No change. ``make clock-skew`` reports FF too.
     - run rc1: 45.0 ps at SS and 31.1 ps at FF against 30 ps, open
   * - 39
     - The SLVT cap of the balance step could be read as a share added on
       top of the cells that were SLVT already.
     - minor
     - The specification now says that the step stops if the whole SLVT share
       of the placed standard cells would pass 20%.
     - run rc1, ``make slvt-share``: 5.3% of the logic cells
   * - 40
     - Raising the slow stages costs leakage, and downsizing the multiply
       stage was not tried first.
     - minor
     - A timing-only trial that downsized the multiply stage made it faster,
       because its drivers saw less load (stage_trial). The power of the
       balanced block is sign-off's power figure.
     - run rc1, ``signoff`` power: 60.5 mW at TT, 1.11 mW of it leakage, against 61.5 mW and 1.09 mW in first_pass_tree
   * - 41
     - The IR figures of the grid trial use the instance power of
       first_pass_tree, without the new buffers and SLVT cells.
     - minor
     - The routed block's drop is sign-off's own figure on its own power.
     - run rc1, ``signoff`` ir: 2.29% (16.0 mV), pass
   * - 42
     - The M5 macro grid takes about 26% of M5 over each SRAM and is exempt
       from the 5% check.
     - minor
     - No change. The SRAMs stand on the south edge, so few signals cross
       them, and global routing shows no overflow on any layer.
     - run rc1, global route (0 overflow) and router markers
   * - 43
     - The slew guard of the clock step allows up to 70 ps at SS, over the
       60 ps clock slew limit, and looks only at the net that the swapped
       cell drives.
     - minor
     - No change to the guard. The limit is sign-off's, at TT, and 70 ps at
       SS is about 53 ps at TT by run rc1's ratio (76.6 ps at SS for 58.5 ps
       at TT). The floorplan document now gives this derivation. A swap
       changes the input pin of the same footprint, so the upstream load
       hardly moves, and sign-off measures every clock pin.
     - run r2, ``signoff`` clocks: 58.5 ps at TT, 0 of 9,084 pins over, as in rc1
   * - 44
     - The step guards hold in ``func`` only, so a scan hop into a delayed
       flop could lose hold in ``shift``.
     - minor
     - No change. The scan inputs of the flops are timed in ``func`` as
       well, so the scan hops are among the paths that the step and the
       hold step guard, and their clocks are the same in both modes.
     - run r2, ``signoff`` slack: hold +6.6 ps at SS and +4.8 ps at FF in both modes, the worst on a scan input
   * - 45
     - The window of the step is not defined: where it sits, how many flops
       are taken, which clocks count and when the step stops.
     - minor
     - The floorplan document now says that each corner's window is centred
       on the midpoint of the earliest and latest arrival before any swap,
       that the six flops furthest out on each side at each corner give the
       candidates, that only ``clk_core`` is swapped, and that the step
       stops when the spread is within 24 ps at both corners, when no swap
       helps, or after 40 steps.
     - run r2, balance log: 19 steps, stopped with the spread within 24 ps at both corners (23.8 ps at SS, 23.3 ps at FF by the step's own estimate)
   * - 46
     - The specification promised a skew within 24 ps, and make's check read
       24.8 ps at SS.
     - minor
     - The specification now says that the step works toward 24 ps so that
       the 30 ps target holds with margin. The step's own estimate differs
       from make's one-corner sessions by about 1 ps, and make's check is the
       judged figure.
     - run r2, ``make clock-skew``: 24.8 ps at SS and 23.6 ps at FF in both modes, pass
   * - 47
     - The figures of the change contradicted the section (an estimate of
       under 30 ps beside 51 ps) and named no run, and the stage balance's
       cell count after the step was not given.
     - minor
     - The text now names run tree_trial (29.6 ps at SS, the estimate of the
       committed tree) and run clock_trial, whose record gives the stage
       balance's swaps (2,878 cells against 2,890 in rc1, same stage slacks).
     - runs clock_trial and r2
   * - 48
     - The port budgets count from the mean clock arrival, which the step
       moves, and far-pin groups of port registers may be sped up apart from
       their neighbours.
     - minor
     - No change. Sign-off takes the mean arrival of the final database and
       measures the skew of the port registers against it.
     - run r2, ``signoff`` clocks: port register skew 11.3 ps at SS against 15.7 ps in rc1, 0 of 249 over
   * - 49
     - The step may take hold to 0 ps, so fewer cells pass the stage
       balance's 15 ps hold guard, and the hold step's cost is not reported.
     - minor
     - No change. The hold step swaps flavours as well and adds no cell. The
       stage balance swapped 12 cells fewer for the same stage slacks.
     - run r2: 2,878 cells to SLVT, hold step slowed one flop, hold +4.8 ps at FF
   * - 50
     - SLVT and RVT move the insertion delay by different amounts at SS and
       FF, so the integration notes and the timing views must come from the
       database after the step.
     - minor
     - ``make views`` builds every view from the final database, which the
       step is part of, and the integration notes give the insertion delays
       of the release run.
     - run r2: insertion 359.1 to 383.9 ps at SS (mean 372.9) and 217.1 to 240.6 ps at FF (mean 228.0); ``make views`` passed
   * - 51
     - The integration notes' list of views still names the views of run
       release_1_1, whose models read up to 76.8 ps optimistic under the new
       rule of a cell derate of 1.0, and both sets of models carry the same
       file names.
     - serious
     - The views and the integration notes are renewed from the release
       run of release 1.2, which names its run and commit and gives the
       ``views-compare`` summary of each corner. The release notes say that
       release 1.1's models must not be used with the new rules.
     - release run of release 1.2, ``make views``
   * - 52
     - The notes asked for 6 ps of hold slack at the ports in one section and
       9 ps in another, and the 4 to 6 ps that flat timing may lose was not
       measured on this block.
     - minor
     - One rule for flat timing (6 ps, stated as an allowance) and one for
       the models (9 ps, the 3 ps of the comparison on top), each given once.
     - integration notes, Port timing and Timing models
   * - 53
     - ``views-compare`` holds the models to the block at one drive and one
       load only, while the tables reach 92.16 fF and 160 ps.
     - minor
     - The notes say that the comparison covers inputs driven by
       ``BUFx2_ASAP7_75t_L`` and 5 fF loads, and ask the parent to keep to
       that drive and load, as the port budgets already do.
     - integration notes, Timing models
   * - 54
     - The models describe ``func`` only, so a parent has no arcs for
       ``scan_en``, ``scan_mode`` or the resets in ``shift``.
     - minor
     - No shift model. The notes ask the parent to time the scan ports and
       resets against the block's own ``shift`` budgets, or to time the block
       flat. Listed as an open item.
     - integration notes, Timing models
   * - 55
     - The latest and earliest clock-to-output arcs are two groups with
       conditions that are always true, and a timer that merges them keeps
       one arc for both checks.
     - minor
     - The notes name OpenSTA as the timer for which the arcs hold. A min and
       a max library for each corner are not built. Listed as an open item.
     - run views_trace: OpenSTA took the later arc for setup and the earlier
       for hold
   * - 56
     - The stage balance and the clock step time SS and FF in one session,
       and a port budget has one reference register for both corners, which
       may differ from sign-off's one-corner choice. The constraints are not
       read again after the clock step.
     - minor
     - No change. Each budget counts from its reference register's own
       arrival at each corner, so the 145 ps between the SS and FF means is
       followed, and the reference follows the swaps. The two-corner session
       chose ``u_map_builder/right_half_width[6]`` where sign-off chose
       ``u_register_file/threshold[2]``. ``make timing-correlation`` holds the
       one-corner sessions of the post-route checks to sign-off, not the
       two-corner session.
     - run session_order: the two-corner session read 44.33 ps of setup and
       4.81 ps of hold on release 1.1's balanced database, as sign-off did
   * - 57
     - The sessions read a copy of the sequential libraries in which the
       clock gates pass the clock unconditionally. If sign-off left the gated
       flops unclocked in ``shift``, the correlation would compare different
       endpoints.
     - minor
     - No change. Sign-off times the gated flops in ``shift``, and the
       sessions match its figures there, which they did not before the copy.
     - run session_order: ``shift`` pairs within 0.001 ps on release 1.1, up
       to 9.9 ps apart without the copy
   * - 58
     - The correlation pairs the worst setup and hold slack only, and asked
       for TT figures that sign-off might not give.
     - minor
     - Sign-off's report gives setup and hold at SS, TT and FF in both modes,
       and a missing figure fails the check. Stage and port-group slacks are
       not paired, since sign-off reports no such groups.
     - run session_order: 12 pairs on release 1.1, every one within 0.001 ps
   * - 59
     - The requirements ask for a tree built to meet the clock slew limit at
       the slow corner, while the project targets 54 ps at TT, and the
       split (55 ps at SS) and the clock step's guard (54 ps at SS) use
       other corners, which may block the step's slowing swaps.
     - serious
     - No change to the targets. The constraints set no limit on clock-path
       transitions, so the requirement's slow-corner rule does not apply,
       and sign-off's clock slew bar (60 ps) is at TT. The split at 55 ps at
       SS on the estimate and the guard at 54 ps at SS both bound TT below
       54 ps. The guard did not stop the step short of 24 ps in run r3.
     - run r3: 19 steps (9 to SLVT, 10 to RVT), 23.2 ps at SS and 23.9 ps at
       FF by the step's estimate; ``make clock-skew`` 24.5, 22.7 and 23.2 ps
       at SS, TT and FF
   * - 60
     - The ``clk_core`` port's own input pin reads 76.6 ps at TT on the tree
       stage's estimate, from the driver that the constraints assume.
     - minor
     - ``make clock-skew`` counts that pin as a tree pin and holds it to
       54 ps at TT on the extracted block. Release 1.1 read it under 51.2 ps
       at TT there.
     - run r3: 49.7 ps at TT, the second worst tree pin after the SRAM's
       far-pin buffer (55.9 ps, since given a BUFx12)
   * - 61
     - A split or a far-pin group can add load to a net fed by a clock gate
       or the port, which the split only reports.
     - minor
     - The tree stage reports such nets, and none was reported. A tree stage
       that stops on them is not built.
     - run tree1_trial, attempt 3: 0 nets reported, 15 copies
   * - 62
     - A far-pin group takes pins within 20 um of its furthest pin and puts
       its buffer at their centroid, which can stand 31 um from a pin.
     - minor
     - No change. The largest distance is read from the tree stage's
       database.
     - run tree1_trial, attempt 3: at most 14.0 um from a far-pin buffer to
       its pins, 0 pins over 20 um (59.9 um and 16 pins in release 1.1)
   * - 63
     - The ECO stage passes when the router reports no marker, but in run r3
       the router had reported none where sign-off found one, so the nets may
       be routed the same way again.
     - serious
     - The stage's own pass only says that the router is clean. Sign-off's
       routing check on the final database, which the ECO feeds, is the
       judge. A blockage at the marker's place during the reroute is not
       built. Listed as an open item.
     - none yet; the ECO has not finished a route
   * - 64
     - Nothing after the ECO re-balances or repairs the block, and its route
       may move wires outside the list, including clock leaf nets.
     - serious
     - Sign-off, ``make clock-skew`` and ``make timing-correlation`` time
       the final database, which comes from the ECO, so a loss of slack or
       skew fails there. The stage does not count the nets whose wires it
       moved. Listed as an open item.
     - none yet; the ECO has not finished a route
   * - 65
     - The list names nets by repair names such as ``net2817``, which can
       move to another net after an earlier stage changes.
     - serious
     - Each entry now gives the marker's place, and the stage stops where the
       net's pins span no box within 5 um of it.
     - trial on run r3's balanced block: ``net2817`` listed at (10, 10) stopped the stage
   * - 66
     - The ECO stage has never finished a route, and the Routing section did
       not say that the final database, the views and sign-off read its
       output.
     - minor
     - The Routing section says where its database goes. The unfinished
       route is an open item.
     - run r3 record
   * - 67
     - The BUFx12 in front of far SRAM clock pins rests on one routed reading
       and no figure shows its effect.
     - minor
     - Run r4 rebuilt the tree with it and ``make clock-skew`` read the
       SRAM clock pins and the tree pins at TT.
     - run r4: 46.2 ps at the SRAM clock pins and 49.9 ps at the worst tree
       pin at TT (the port buffer's input), against 55.9 ps at the far SRAM
       buffer's output in run r3
   * - 68
     - ``make clock-skew`` reported the SRAM clock pins' slew without a limit,
       so the pins that the BUFx12 protects were not held to the target.
     - minor
     - The check now fails where an SRAM clock pin reads over 54 ps at TT,
       and ``make clock-skew-broken`` weakens the buffer in front of one
       SRAM clock pin and requires that line to fail.
     - run r3: 46.4 ps at TT at the SRAM clock pins; ``make
       clock-skew-broken`` on run r4's database: 223.2 ps at TT, FAIL, as it
       must
   * - 69
     - The flow sized the core from the synthesized area on every build. A
       netlist 73 um2 larger, as an 800 ps synthesis or repair might give,
       adds a row, a die of 32,482 um2 over the 32,345 um2 goal, and moves
       every pin.
     - serious
     - The outline is fixed at release 1.2's die (254.34 x 127.17 um) and
       core (250.02 x 125.01 um, 463 rows). The floorplan hook checks whole
       rows and the 2:1 shape and reports the utilization.
     - run release_1_3: die 32,344 um2 in the goals of both
       configurations; ``make views-lef-compare`` against release 1.2's LEF
       (see the run record)
   * - 70
     - The stage balance aimed the slower stages 15 ps past the spread
       limit and stopped at 20% SLVT. At 800 ps the target (multiply less
       96.0 ps plus 15 ps) lies above what an all-SLVT first requantizer
       stage reaches, so the step would end in its SLVT error.
     - moderate
     - The margin is 5 ps and the cap 25% (``flow/balance.mk``), with the
       FF hold guard of 15 ps kept.
     - run release_1_3: spread 91.0 ps against 96.0 ps, 2,870 cells
       swapped, SLVT 6.2%
   * - 71
     - Shift is not unchanged at 800 ps: the crossing and reset-pin bounds
       of one core period lose 88.9 ps (release 1.2's shift WNS of
       +77.3 ps reads -11.5 ps on its own layout), and the scan ports' func
       budget of half a period falls to 400 ps.
     - moderate
     - The constraints take the grade's period for both bounds and half of
       it for the scan ports, and repair from the tree stage on works at
       800 ps with the test controls free, so it sees the shift reset paths.
     - run release_1_3: ``shift`` setup at SS +29.1 ps and ``func``
       +12.1 ps in ``iksano_roi_1250``
   * - 72
     - With one design file, sign-off of ``iksano_roi_1250`` would run the
       workload at 888.89 ps, 11% off its constraints, and fail power and
       IR.
     - moderate
     - ``iksano_roi_1250`` has its own design file, ``design_1250.json``,
       with ``clk_core`` at 0.8 ns.
     - run release_1_3: power 67.16 mW and IR 2.53% in
       ``iksano_roi_1250``, against 60.57 mW and 2.29% in ``iksano_roi``
   * - 73
     - The integration notes left the parent 0.71% of the 3% IR limit. At
       the faster grade's drop a parent built to those notes would exceed
       the limit.
     - minor
     - The integration notes give the block's drop and the parent's share
       for each grade, and the release notes flag the change.
     - run release_1_3: 2.53%, leaving 0.47% at 1.25 GHz, and 2.29%,
       leaving 0.71% at 1.125 GHz
   * - 74
     - The routing ECO stage reroutes existing nets inside their old guides
       and stops on a net without a wire or guide, so the first new net of
       the patch would fail it, and a changed net would lose its whole wire.
       Listing the nets in its file would also change release 1.3's own
       build. The error flags come from the ingest units, not from the
       register file.
     - serious
     - The patch has its own steps in ``eco/``: edits, placement and
       incremental global routing (``eco/place.tcl``), then detailed routing
       of the changed nets with every other net held as it was
       (``eco/route.tcl``), with the fill taken out and put back.
       ``flow/eco_route.tcl`` and ``flow/eco_nets.tcl`` are unchanged.
     - run r14b: 25 changed nets and 60 neighbours routed with no open
       net and no router marker, ``nets_rerouted`` 78, but ``routing``
       fails on 22 corner-spacing markers against held nets (open, see
       ``runs/eco_route_trial.rst``); ``make eco-route-broken`` stops on a
       copy with an open net
   * - 75
     - The committed register case expected ID 0x524F4901 and CONTROL
       0x00000001 after a write with every bit set, so ``test=registers``
       would fail on the changed RTL and in gate simulation.
     - moderate
     - The model's ID, CONTROL mask and interrupt term changed first, and
       the cases were generated again.
     - ``make model-test``; ``bench`` (16 of 16) and ``gatesim`` (24 of 24)
       in run r14b, in both configurations
   * - 76
     - ``frozen`` with placement and clock tree kept reports the new flop as
       an extra sink and each replaced gate as a removed start cell, and a
       block-wide filler removal as many more. Running the stage balance
       again would let the clock step swap clock cells anew.
     - moderate
     - ``frozen.except`` names the two replaced gates and the new sink, with
       the reason. The start is a copy of release 1.3's final database that
       no ECO step writes. The routing step puts every filler back under
       its own name, and the balance and clock step are not run again.
     - ``--only frozen`` without the list failed on exactly the two
       replaced gates and the new sink, on the development database
       (``runs/r14b.rst``), ``cells_moved`` 0; ``frozen`` passes with the
       list in run r14b
   * - 77
     - The new scan hops are bare flop-to-flop wires, the block's worst
       hold class. A hop at +2 ps passes sign-off but reads about -2 to
       -4 ps when the block is timed flat in a parent.
     - moderate
     - ``make eco-timing`` requires 8 ps of hold at FF in both modes through
       every changed net, on the global route estimate before detailed
       routing and on sign-off's extraction after it. The new register is
       an RVT flop.
     - ``make eco-timing`` before detailed routing in run r14b (23.9 ps at
       FF in both modes) and on the development database's extraction
       (23.3 ps); sign-off hold at FF +8.4 ps in run r14b
   * - 78
     - Every SDFH shifts through its inverting output, so the chain that
       takes the new flop changes its length and polarity, and a parent
       test built from release 1.3's chain table compares that chain
       wrongly.
     - moderate
     - The flop goes into chain 12, a 599-flop chain, between
       ``release_request`` and ``write_control``, so the longest chain stays
       at 600. The integration and release notes give its new length and
       polarity from the chain table.
     - ``make scan-shift`` on the ECO netlist of the development database:
       chain 12 has 600 flops and passes the pattern as shifted in
   * - 79
     - The master lowers ``reg_req`` as the repeat's acknowledge arrives. If
       the adapter loaded ``reg_ack`` from its registered request pin alone,
       ``reg_ack`` would rise one edge after ``reg_req`` fell and the master's
       next request would take it, with the repeat's data. A master that
       lowers and raises ``reg_req`` again between two edges would pass a
       check of the level alone.
     - serious
     - Wrong for the RTL, whose ``reg_ack`` comes from ``reg_req`` as
       sampled at the acknowledge's own edge and-ed with the registered
       request pin, which stays low from the first edge that samples
       ``reg_req`` low while the command fields are held. The specification
       (Register port crossing) and the interface (Register port) now state
       the rule edge by edge.
     - ``test=reset_port`` ``held_reset``: 546 placements of the reset over
       holds of 4 to 16 cycles, the next request raised at the first edge
       that samples ``reg_ack`` low; passes on commit ba56ee8 and fails on
       the adapter before it (``runs/held_reset.rst``)
   * - 80
     - A request that waits behind a dropped repeat is acknowledged later
       than the interface's 4 to 6 cycles from its first sample, and the end
       of the repeat was not defined.
     - moderate
     - The interface says that the next request is taken 2 ``clk_reg``
       cycles after the repeat's core acknowledge reaches the adapter, and
       gives up to 12 cycles from its first sample at the rated rates. The
       figure is derived from the adapter's logic (the repeat's acknowledge
       at most 6 cycles after it was taken, the next request sampled at the
       earliest 2 cycles after that, and its own 4 to 6 cycles).
     - derived, not measured: ``held_reset`` checks data and acknowledges,
       not this latency
   * - 81
     - The end of a register reset is not defined at the port, so whether a
       request held near the rise of ``rst_reg_n`` is repeated is not
       either.
     - moderate
     - The interface says that the adapter leaves the reset 3 ``clk_reg``
       cycles after ``rst_reg_n`` rises (its three-stage synchronizer) and
       that a request held at the next edge is taken as new.
     - ``held_reset`` places the reset's start in every quarter cycle of the
       hold, so its end falls before, at and after the fall of ``reg_req``
   * - 82
     - Below a clock ratio of 3, a stale core acknowledge would reach the
       repeat, against the interface's "performed again".
     - moderate
     - Wrong for the allowed clocks: the integration notes (Clocks and
       resets) require ``clk_core`` at least three times as fast as
       ``clk_reg``, and the specification refers to that rule. An adapter
       that waits for the core to be idle after a register reset would drop
       the rule; it is listed as open in the README.
     - both grades' bench runs at their rated clocks
       (``runs/register_port_audit.rst`` for the ratio)
   * - 83
     - A master that holds a write through the reset and also repeats it, as
       the interface tells a master whose request reached the core, can
       have the write performed three times.
     - moderate
     - The interface now says that a master that holds its request through
       the reset must not repeat it. Repeating a write is harmless for the
       configuration registers, and ``MAP_RELEASE`` and ``IRQ_ACK`` carry
       the sequence number; a repeated ``ERROR_CLEAR`` clears again any
       flag set in between (integration notes, Register accesses).
     - ``held_reset`` (a held read); a held write is not tested
   * - 84
     - The slew target and the own check are set at TT, while the
       requirements ask for the tree to meet the limit at the slow corner.
     - serious
     - Wrong for this design: the requirement applies where the SDC limits
       the slew on clock paths, and the constraints set no such limit.
       Sign-off's clock slew limit is 60 ps at TT. ``make clock-skew`` reads
       every tree pin at SS, TT and FF in both modes and holds TT to 54 ps,
       and the tree stage steers by SS estimates.
     - ``make clock-skew`` in run r15 (``runs/r15.rst``)
   * - 85
     - The port net reads about 108 ps at SS on the estimate, so the split
       could never reach its stop condition, and the end after eight rounds
       was not said.
     - serious
     - The split counts upper nets with two or more loads only, so the port
       net (one load) does not hold it; the floorplan document now says so
       and that the stage reports the nets left after eight rounds. The
       port pin's slew follows the port driver that the constraints assume,
       and the routed block reads it at TT in ``make clock-skew``.
     - run r15's tree stage: the split stopped in its third round with no
       net left; ``make clock-skew`` in run r15
   * - 86
     - A split under a clock gate doubles the gate's load before the ICGx2
       step, and the nets of the clock gates' own tree are never checked by
       the split.
     - moderate
     - The ICGx2 step reads the gated net after the split, so a doubled load
       is upsized. The gates' own tree is left to the builder and read on
       the routed block by ``make clock-skew``; the floorplan document says
       so and words the rule as a net whose driver is fed by a gate.
     - run r15's tree stage (two gates upsized, no gate-fed net split);
       ``make clock-skew`` in run r15
   * - 87
     - The leaf balance's BUFx2 in front of the registers alone has no rule
       for SRAM clock pins and no slew check.
     - moderate
     - The buffer takes every sink of the net that the balance times,
       SRAM clock pins with the registers, at their centroid. Its slew is
       read on the routed block by ``make clock-skew`` (register, SRAM and
       tree pins).
     - run r15: two such buffers; ``make clock-skew``
   * - 88
     - The clock step's description counts 12 SLVT buffers after the step
       where it names 10 swaps.
     - minor
     - The counts are gone from the floorplan document, since release 1.2's
       database is not on this machine to trace them, and the sentence says
       which cells keep another flavour than LVT.
     - none
