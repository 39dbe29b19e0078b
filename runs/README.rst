Runs
====

Each row is one flow run of the full-size block at SS in ``func``. Slack is
setup slack in ps, with ideal clocks for runs that stop at placement and
with the built tree and extracted wires for routed runs, against the 888.88 ps
period with uncertainty and 5% derates, unless the row names 800 ps. Cell counts leave out taps. Every
figure rests on the abstract SRAM views and is an estimate. A record of each
run that decided something is in its own file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - PIXELS
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells synthesized
     - cells placed
     - core area (um2)
   * - trial_p4
     - d3d9bf1
     - 4
     - placement
     - +126.0
     - 0
     - -11.5 (ideal)
     - 0
     - not run
     - 60,265
     - 60,207
     - 33,901
   * - trial_p2
     - 1e5656d
     - 2
     - placement
     - +86.2
     - 0
     - -11.7 (ideal)
     - 0
     - not run
     - 44,756
     - 44,429
     - 29,132
   * - trial_p3
     - 1e5656d
     - 3
     - placement
     - -4.4
     - -4.4
     - -12.0 (ideal)
     - 0
     - not run
     - 53,130
     - 53,013
     - 31,661
   * - trial_p3_clean
     - e8618d4
     - 3
     - placement
     - +31.5
     - 0
     - -12.2 (ideal)
     - 0
     - not run
     - not recorded
     - 43,953
     - 29,132
   * - trial_p4_clean
     - e8618d4, copies in progress
     - 4
     - placement
     - +12.6
     - 0
     - -11.8 (ideal)
     - 0
     - not run
     - 53,349
     - 50,749
     - 31,255
   * - final_p4
     - 3dcd36e
     - 4
     - placement
     - +52.2
     - 0
     - -11.9 (ideal)
     - 0
     - not run
     - 53,132
     - 50,589
     - 31,255
   * - route_trial
     - 35baf27
     - 3
     - GDS
     - +25.0
     - 0
     - -9.7 (SS), -7.1 (FF)
     - 0
     - 0 router markers
     - 52,727
     - 59,771 after routing
     - 31,527
   * - first_pass
     - f0f34af (RTL 3dcd36e)
     - 4
     - GDS, ``signoff`` FAIL
     - +35.0
     - 0
     - +7.5 (SS), +3.2 (FF)
     - 0
     - 0 router markers, 135 deck markers
     - 53,124
     - 59,885 after routing
     - 31,255
   * - first_pass_tree
     - a3b0a0b (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` FAIL
     - +29.7
     - 0
     - +9.2 (SS), -1.7 (FF)
     - 0
     - 0 router markers, 135 deck markers
     - 53,124
     - 62,032 after routing
     - 31,255
   * - rc1
     - fd72b24 and f026fe0, judged at bed595b (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` and ``--release`` PASS
     - +44.3
     - 0
     - +4.7 (SS), +5.2 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,156 after routing
     - 31,255
   * - r2
     - 7e688ad on rc1's build, balance and final rebuilt (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` PASS
     - +44.3
     - 0
     - +6.6 (SS), +4.8 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,156 after routing
     - 31,255
   * - release_1_0
     - 0c306ce, release 1.0 (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` and ``--release`` PASS (own clock-skew FAIL)
     - +44.3
     - 0
     - +4.7 (SS), +5.2 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,156 after routing
     - 31,255
   * - release_1_1
     - 97da30c, release 1.1 (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` and ``--release`` PASS
     - +44.3
     - 0
     - +6.6 (SS), +4.8 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,156 after routing
     - 31,255
   * - r3
     - f817cdc
     - 4
     - GDS, ``make signoff``: sign-off FAIL (1 routing marker), ``clock-skew`` FAIL (55.9 ps tree pin at TT)
     - +43.4
     - 0
     - +11.2 (SS), +7.1 (FF)
     - 0
     - 0 router markers, 1 judged routing marker
     - 53,124
     - 60,130 after routing
     - 31,255
   * - r4
     - 4653deb
     - 4
     - GDS, ``make signoff``: sign-off PASS, every own check passed
     - +40.4
     - 0
     - +10.6 (SS), +7.8 (FF)
     - 0
     - 0 router markers, 0 judged markers
     - 53,124
     - 60,112 after routing
     - 31,255
   * - release_1_2
     - 64a6875, release 1.2 (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` and ``--release`` PASS
     - +40.4
     - 0
     - +10.6 (SS), +7.8 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,112 after routing
     - 31,255
   * - g1
     - 120681a, placed at 800 ps
     - 4
     - tree stage, then stopped
     - -119.4 at 800 ps (estimate, test controls free)
     - -70,524
     - -6.2 (FF, estimate)
     - not run
     - not run
     - 53,124
     - 46,807 placed
     - 31,255
   * - g2
     - 4273fdc, placed at 800 ps again
     - 4
     - tree stage, then stopped (repeated g1)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - 53,124
     - 46,807 placed
     - 31,255
   * - r13a
     - 784d5e3 (RTL 3dcd36e)
     - 4
     - GDS, ``make signoff`` and ``--release`` PASS in both grades
     - +12.1 at 800 ps, +83.6 at 888.88 ps
     - 0
     - +10.8 (SS), +3.6 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,285 after routing
     - 31,255
   * - release_1_3
     - 3e2faa3, release 1.3, on r13a's build up to routing
     - 4
     - GDS, ``make signoff`` PASS in both grades
     - +12.1 at 800 ps, +83.6 at 888.88 ps
     - 0
     - +22.8 (SS), +8.4 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,124
     - 60,285 after routing
     - 31,255
   * - r14b
     - 76b5b9f, release 1.4's first candidate, on release 1.3's build
     - 4
     - GDS of the ECO, ``make signoff`` FAIL in both grades (``routing``,
       ``drc``)
     - +12.1 at 800 ps, +85.2 at 888.88 ps
     - 0
     - +21.7 (SS), +8.4 (FF)
     - 0
     - 0 router markers, 22 corner-spacing markers in sign-off's routing
       check, 5 M3.S.6 in the deck
     - 53,124 (base)
     - 9 cells added and 2 removed by the ECO
     - 31,255
   * - r14c
     - 04275da (layout), 69e822b (sign-off); release 1.4's RTL
     - 4
     - GDS, ``make signoff`` FAIL in both grades (``electrical``: clock
       slew at ``clock_clone_24/A``; ``slack`` in ``shift`` at 800 ps;
       own check ``clock-skew`` 81.6 ps at SS)
     - +20.5 at 800 ps, +104.2 at 888.88 ps (``func``); -31.7 in ``shift``
       at 800 ps
     - -0.31 ns in ``shift`` at 800 ps, else 0
     - +8.2 (SS), +8.9 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,114
     - 63,929 after routing
     - 31,255
   * - r14d
     - 73322dc (layout and sign-off); release 1.4 (42d170e)
     - 4
     - GDS, ``make signoff``: SIGNOFF PASS in both grades; own check
       ``clock-skew`` FAIL on tree-pin slew at TT (86.8 ps against the
       project's 54 ps), skew 25.8 ps at SS
     - +13.7 at 800 ps, +59.7 at 888.88 ps (``func``); +12.9 in ``shift``
       at 800 ps
     - 0
     - +22.1 (SS), +9.8 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,114
     - 60,654 after routing
     - 31,255

   * - r15
     - 8451229 (layout and sign-off); release 1.5 (e4195f6)
     - 4
     - GDS, ``make signoff``: SIGNOFF PASS in both grades, every own check
       passed; skew 25.7 ps at SS, tree-pin slew 52.4 ps at TT
     - +26.8 at 800 ps, +101.9 at 888.88 ps (``func``); +0.2 in ``shift``
       at 800 ps
     - 0
     - +15.8 (SS), +9.6 (FF)
     - 0
     - 0 router markers, 0 judged deck markers
     - 53,116
     - 60,278 logic cells after routing
     - 31,255

Trials on a saved database
--------------------------

These changed one step on the database of an earlier run and are recorded in
their own files. They are not flow runs and have no row above.

.. list-table::
   :header-rows: 1

   * - trial
     - database
     - what it decided
   * - tree_split
     - r15, placed
     - the split step finds the delays again after each round (13 copies
       instead of 54, no upper net of two or more loads over 55 ps at SS),
       the leaf balance buffers only the registers of a leaf net that also
       feeds tree buffers, and slow ICGx1 clock gates become ICGx2 (the
       snapshot subtree about 24 ps earlier)
   * - held_reset
     - none, bench only
     - the bench step of a register reset across a held, acknowledged read
       fails on the adapter before commit ba56ee8 (120 of 546 trials) and
       passes on ba56ee8
   * - tree_rebuild
     - r14c, placed
     - the snapshot gate's branch levels built again from its leaf buffers:
       tree stage skew 47.5 ps at SS (r14c 78.7 ps, split_trial 74.2 ps);
       the same rebuild of the register tree read 78.6 ps and was not taken
   * - split_trial
     - r14c, placed
     - split clock copies placed halfway to their loads: routed skew 48.0 ps
       at SS (r14c 81.6 ps), sign-off's slew and the shift budget at 800 ps
       met; not in the flow
   * - request_reset
     - none, bench only
     - the bench step of a register reset just after a request fails on the
       adapter of commit 5ca5416 and passes on commit 04275da
   * - register_port_audit
     - none, the register port alone in Icarus
     - the register port's clock ratio, the bound on lowering ``reg_req``
       and the rule on ``reg_ack`` during a register reset
   * - grid_trial
     - first_pass_tree, routed
     - the power grid of commit f7c0af2 (M5 pairs every 5.4 um, a macro grid
       over the SRAMs, 3-row stacks): 2.24% and 2.30% drop in the trial
       against 3.58% and 3.53%
   * - tree_trial
     - first_pass, placed
     - the parallel far-pin buffers and moved branch buffers of commit
       fcab590: skew 29.6 ps at SS and 30.7 ps at FF at the tree stage
   * - stage_trial
     - first_pass_tree, routed
     - the threshold-swap stage balance of commits fd72b24 and f026fe0:
       spread 91.6 ps against 242.0 ps, and hold at FF from -1.7 to +5.5 ps
   * - clock_trial
     - rc1, routed
     - the clock step of commit 7e688ad, threshold swaps of 19 clock cells:
       skew 24.8 ps at SS and 23.6 ps at FF against 45.0 and 31.1 ps
   * - tree1_trial
     - release_1_1, placed
     - the tree stage of commit 9441577: far-pin groups of 20 um and copies
       of the drivers of slow upper nets, worst slew at TT 42.8 ps at the
       register pins and 47.2 ps in the tree on the estimate, against
       54.2 ps and 102.2 ps
   * - views_trace
     - release_1_1, final
     - the timing models measured on the derated block: worst optimism
       1.7 ps at SS and 1.2 ps at FF over 321 ports, against 76.8 ps and
       42.2 ps for release 1.1's models
   * - session_order
     - rc1 and release_1_1, final
     - parasitics before constraints in every session, and the clock-gate
       library copy for ``shift``: every slack within 0.001 ps of sign-off's
   * - clock_estimate
     - r4, routed before the clock step
     - the tree stage's clock estimate against the extraction: flops 40 to
       76 ps late on M5's figures and within 13.1 ps at 0.10 fF/um; the
       clock wire on M2 and M3 is pin access, three quarters in segments
       under 2 um
   * - r5
     - release_1_1, placed
     - the tree stage at 0.10 fF/um (branch ``clock-rc``, commit f8a2f54):
       sign-off PASS, but ``make clock-skew`` failed on a tree pin at
       60.2 ps at TT; spread before the clock step 42.8 ps at SS against
       46.1 ps, and 27 step swaps; not adopted
   * - eco_route_trial
     - release 1.3's final database with the ECO's edits, placed and
       globally routed
     - detailed routing of the ECO's changed nets: a router run with every
       guide routes the whole block, one with the other nets' guides taken
       off reads 3,786 markers after its first pass, and one with the other
       nets held as special wires routes 85 nets cleanly but leaves 22
       corner-spacing markers that only sign-off's check sees; three
       checked rounds leave 10
