# Iksano-ROI

Iksano-ROI is the region-of-interest QP offset engine of a surveillance
encoder SoC, built as one flat ASAP7 hard macro, `iksano_roi`. It runs a
small convolutional detector over 96x54 downscaled frames from eight
cameras, tracks the detected faces and salient regions of each camera
across frames, and writes a double-buffered map of signed QP offsets, one
for each 32x32 block of the 1080p frame, which the encoder's rate control
reads. One layout serves two speed grades: 1.125 GHz, the specification's
target, and 1.25 GHz, both at the SS corner.

![Routed layout](doc/routed.png)

Release 1.4, the specification's second revision (an error interrupt
enable in `CONTROL[1]` and `ID` 0x524F4902) made as a functional ECO on
release 1.3's layout, is not signed off. Its first release candidate, run
r14b at commit 76b5b9f, passed every finished check of both configurations
except `routing` and `drc`, which found 22 corner-spacing markers between
the ECO's routed nets and the nets that it held (`runs/r14b.rst`,
`runs/eco_route_trial.rst`, `signoff/pending`). The block to integrate is
release 1.3.

Release 1.3 (commit 3e2faa3) is signed off in both grades. Its release
build gave SIGNOFF PASS for `iksano_roi` (the specification's limits at
888.88 ps) and for `iksano_roi_1250` (the same limits at 800 ps, with the
SRAM power of the IR analysis scaled to the clock) on the same database, and
every own check passed (`runs/release_1_3.rst`). That build reused the
stages up to detailed routing of run r13a, a `make signoff` from a clean
checkout of commit 784d5e3 that passed both configurations and `--release`,
and redid the stage balance onward with the one changed setting, the hold
round at 8 ps. `signoff run ... --release` passed on the release build's
database in both configurations. Release 1.3 keeps the RTL of release 1.1
and 1.2 (frozen at commit 3dcd36e), release 1.2's outline, pins, macros,
grid, placement and clock tree, and repairs and balances the block at
800 ps from the clock tree stage on (`doc/release_notes.rst`). The commits
after 3e2faa3 add documents, run records, revision 2 and the ECO, and
change no file that the stages of release 1.3's layout read. Releases 1.2 (commit
64a6875), 1.1 (97da30c) and 1.0 (0c306ce) passed their release runs as well
and stay buildable from their own commits.

## Targets and results

Figures come from the release build of release 1.3 (`runs/release_1_3.rst`,
commit 3e2faa3), the signed-off layout. Release 1.4's candidate read the
same setup and hold within 1.5 ps (`runs/r14b.rst`). Figures that rest on the abstract SRAM models (timing
through the SRAMs, power, IR drop) are estimates. Rows without a grade
column entry hold for the one layout.

| target | specification | 1.125 GHz grade (`iksano_roi`) | 1.25 GHz grade (`iksano_roi_1250`) | check |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888.88 ps (faster grade 800 ps) | +83.6 ps setup, extracted (TNS 0) | +12.1 ps setup, extracted (TNS 0) | `signoff` slack |
| hold | met at FF | +8.4 ps at FF, +22.8 ps at SS | the same | `signoff` slack |
| scan shift at 100 MHz | met | +118.0 ps setup at SS | +29.1 ps setup at SS; 16 chains shift a pattern through | `signoff`, `make scan-shift` |
| placed cells | about 50,000 | 60,285 after routing (49,604 logic cells) | | `signoff` placement |
| pixels in parallel | 2 to 8, nearest 50,000 placed cells | 4 | | `runs/trial_netlist.rst` |
| cycles per pixel group, 16-to-16 layer | at most 288 | 288 (72 x 4) | 288 | bench `test=workload` |
| requantizer latency | at most 16 cycles | 13 | 13 | bench `test=workload` |
| stage balance | slack spread within 12% of the period | 91.0 ps against 106.6 ps | 91.0 ps against 96.0 ps: multiply 176.8 ps, the other stages 85.9 to 86.6 ps | `make stage-table` |
| register fanout | at most 24 sinks | worst 24 sinks | | `make check-final` |
| utilization at the floorplan | 54% | 53.8% with release 1.2's fixed outline (57.3% after routing) | | `signoff` placement |
| SLVT share | at most 28% of cells | 6.2% | | `make slvt-share` |
| clock skew and insertion | under 30 ps, about 300 ps | 25.9, 21.5 and 20.9 ps at SS, TT and FF; 347.0 to 372.8 ps at SS (mean 360.8) | | `make clock-skew` |
| clock slew | at most 60 ps at TT (project: 54 ps) | 39.2 ps at the register clock pins, 46.3 ps at the SRAM clock pins, 49.4 ps inside the tree | | `signoff` clocks, `make clock-skew` |
| port register skew | within the bar of `signoff` | 11.0 ps | 11.0 ps | `signoff` clocks |
| static IR drop | at most 3% per rail | 2.29% (16.0 mV) | 2.53% (17.7 mV) | `signoff` ir |
| DRC, LVS | clean | no marker beyond a stock block's; LVS clean | the same | `signoff` drc, lvs |
| power at TT | | 60.57 mW (38.8 mW of it in the SRAMs) | 67.16 mW (43.0 mW in the SRAMs) | `signoff` power |
| outline | 2:1 | core 250.02 x 125.01 um, die 254.34 x 127.17 um (32,344 um2), as in release 1.2 | | `signoff` placement and goals |

Acceptance of release 1.3 rests on the bench, which ran its eleven runs in the `bench`
check of both configurations, at 888.89 ps and at 800 ps, on the RTL and
on both netlists in `gatesim`. Run `test=workload` measured a requantizer
latency of 13 cycles against the bound of 16. The runs compare their
results bit-exact with the Python reference model: every layer output that
a case names, full map reads, track tables and weight words
(`doc/verification.rst`). The bench of revision 2 adds a twelfth run,
`test=error_irq`, and passed all twelve in both configurations on the RTL
and on both netlists of release 1.4's candidate (run r14b).

## What is closed and what is open

Closed:

- specification, interface, floorplan, integration notes, design review and
  release notes (`doc/`), with the 1.25 GHz grade
- Python reference model and the generated bench cases (`model/`,
  `tests/cases/`)
- RTL of every unit with all eight SRAMs behind wrappers (`rtl/`), with
  `PIXELS` = 4, frozen at commit 3dcd36e
- self-checking bench of twelve runs (eleven in release 1.3), which passes in `signoff` on the RTL
  and on both netlists in both configurations, with coverage (100% of lines,
  99.3% of branches) and mutants, two more runs of the core reset across the
  map swap's crossing to `irq`, and a table of the required reset tests
  (`tb/`, `doc/verification.rst`)
- constraints for `func` and `shift`, with the core period of each grade
  (`constraints/`)
- synthesis, floorplan on release 1.2's fixed outline, power grid, scan swap
  and stitch, placement, clock tree, routing, the clock step and stage
  balance by threshold swaps and GDS (`flow/`), driven by `make`
- hand-off views (GDS, database, LEF, Liberty at SS and FF, netlists, SPEF,
  SDC of each grade, stage table of each grade) by `make views`, each read
  back
- sign-off configurations of both grades, with crossings, inserted scan and
  feed points (`signoff/`), and the own checks of the layout: scan shift,
  four-state reset, SLVT share, clock skew and slew, stage table, floorplan
  and fanout, and the correlation of the project's sessions with sign-off
- releases 1.0 to 1.2, each with its release run, and release 1.3 with its
  release build (`runs/`)

- the specification's second revision in the model, cases, bench and
  interface document, with the RTL change as `eco/register_file.patch`
  (`make eco-rtl`), and the functional ECO stage in `eco/` with its own
  hold check, frozen check and synthesis of the changed RTL

Open:

- release 1.4 is not signed off: the ECO's detailed routing leaves
  corner-spacing markers against the nets that it holds, so `routing` and
  `drc` fail in both configurations (22 markers on r14b), and the routing
  step, which now checks its result and routes again in rounds, stops
  after three rounds with 10 markers left (six rounds left 8). `make signoff` therefore stops
  at the ECO's detailed routing. The rows are in `signoff/pending`.
- for release 1.4, `mutants` in sign-off, the own checks after sign-off,
  the views and the LEF comparison with release 1.3 have not run on a
  patched layout
- the block has not been timed flat in a parent. Hold inside a block has
  read 4 to 6 ps worse there than alone; the block keeps +8.4 ps at FF.
- the parent's share of the 3% IR limit is 0.47% at 1.25 GHz, against
  0.71% at 1.125 GHz (integration notes, Supply and IR drop)
- the placement at 800 ps gave a clock tree with a slow branch (run g1), so
  the floorplan and placement stages keep the 1.125 GHz period. The cause in
  the tree builder was not traced.
- the routed tree still needs the clock step: 56.9 ps of skew at SS before
  it, 29 swaps to 26.2 ps. The two known causes are the estimate's clock
  capacitance, about 1.7 times the extracted one (`runs/clock_estimate.rst`),
  and the leaf balance that only delays leaves toward its 90th-percentile
  target. Run r5 (`runs/r5.rst`) tried a calibrated estimate and was not
  adopted.
- the routing ECO stage (`make eco`) has not yet finished a route. Its list
  is empty, so runs pass the database through it.
- the worst tree pin at TT is the port buffer's input (49.4 ps, 4.6 ps
  under the target), whose slew follows the port driver that the
  constraints assume
- the models describe `func` only, and a parent must time them with a
  timer that keeps both clock-to-output arcs of each output (OpenSTA does).
  `make views-compare` drives the clock pins with a BUFx12; with a BUFx2
  the models read up to 3.8 ps optimistic (integration notes, Timing
  models).
- CI runs coverage and mutants in the `iksano_roi` configuration only, and
  the bench at 800 ps in `iksano_roi_1250`; `make signoff` runs them in both
- the two surviving control mutants of release 1.2 survive again
  (`u_detection_decoder.step[2]` and the operand stage's `capture_lane ==
  lane`, each stuck at 1). With the bench open for revision 2 each was
  traced, and neither changes an output that the design uses, so no test
  can kill it (`doc/verification.rst`, section Mutants).
- the two runs of the core reset at each cycle of the map swap's crossing to
  `irq` (`test=reset_swap_reg_first`, `test=reset_swap_core_first`) run in
  the coverage and mutants checks only, not in `bench` or on the netlists,
  because each takes about 30 s

## Using it

You need the `signoff` command, which is the project's sign-off, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy. `scripts/install_tools.sh` installs the Debian
packages and checks the rest.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants in `signoff` (and the bench at 800 ps in the faster grade's configuration), synthesis to global placement with its checks, `signoff --early` on the placed database in both configurations, and the floorplan check |
| `make bench` | the bench runs in `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make report-place` | placed cell count, utilization, slack and congestion |
| `make stage-slack` | worst setup slack of each arithmetic stage on the placed database |
| `make fanout` | register fanout on the placed database |
| `make cts`, `make global-route`, `make final` | clock tree, global routing, fill and GDS, each stage saved under `build/flow` |
| `make report-route` | routed timing in each mode at SS and FF, and the routed picture |
| `make doc-picture` | the layout picture of this README from the final database (needs ImageMagick) |
| `make clock-estimate` | the tree stage's clock estimate against the extraction of the routed block, and the routed clock wire per layer |
| `make route`, `make balance`, `make eco` | detailed routing, the clock step and the stage balance by threshold swaps on the routed block, and the routing ECO of the nets in `flow/eco_nets.tcl`, which build release 1.3's layout |
| `make eco-rtl` | applies the specification's second revision (`eco/register_file.patch`) to a copy of the register file in `build/eco/rtl`, which the design files name |
| `make eco-patch` | the functional ECO on release 1.3's final database: edits of `eco/error_irq.tcl`, placement in filler sites and incremental global routing (`eco/place.tcl`), hold of the changed paths on the global route, detailed routing of the changed nets with every other net held (`eco/route.tcl`), final database and GDS under `build/eco`, the frozen check's start copy and a synthesis of the changed RTL |
| `make eco-timing` | hold (at least 8 ps at FF, both modes) and setup of every path through a net that the ECO changed, on sign-off's extraction of the grade |
| `make signoff` | builds release 1.3's layout and the ECO to GDS, runs `signoff` under both configurations side by side (`signoff/iksano_roi.toml` at 1.125 GHz, `signoff/iksano_roi_1250.toml` at 1.25 GHz), the own checks below and `make views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/flow/views` (one LEF, GDS, netlist, SPEF and Liberty set, and the constraints of each grade), each read back, and `make views-compare`, which holds every signal port of the Liberty models to the block within 3 ps |
| `make views-lef-compare VIEWS_REFERENCE_LEF=...` | the LEF's outline and pins against another release's LEF |
| `make grid-trial` | rebuilds the power grid on a routed database and solves its static drop at a sign-off run's instance power |
| `make scan-shift`, `make reset-x` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL |
| `make slvt-share`, `make clock-skew`, `make stage-table`, `make check-final`, `make power-sources` | SLVT share, clock skew, insertion and slew at SS, TT and FF, post-route stage table, floorplan and fanout on the final database, and the IR feed points |
| `make timing-correlation` | the project's own sessions' setup and hold slack beside sign-off's, within 0.5 ps |
| `GRADE=iksano_roi` | runs `make stage-table`, `make timing-correlation` and `make eco-timing` at 888.88 ps against that grade's sign-off run; the default, `iksano_roi_1250`, runs them at 800 ps |
| `make <check>-broken` | runs each own check on a damaged copy and passes only if the check fails |
| `make doc/placed.png` | the layout picture of this file |
| `python3 model/make_cases.py`, `python3 tests/make_reset_swap.py` | regenerate `tests/cases/` from the model, and the two cases of the core reset across the swap's crossing to `irq` |

Continuous integration runs `.ci/run`, which calls `make ci`.

### Earlier releases

Each release builds from its own commit. Check it out in a fresh clone, link
or make an empty `build/`, and run `make signoff NUM_CORES=12`:

| release | commit | what it builds |
|---|---|---|
| 1.3 | 3e2faa3 | the 1.25 GHz layout of revision 1, signed off in both grades |
| 1.2 | 64a6875 | the 1.125 GHz layout of revision 1 |

Release 1.4's `make signoff` builds release 1.3's layout on the way
(`build/flow/final.odb`), from the same `rtl/`, `constraints/` and `flow/`
files as commit 3e2faa3, before the ECO patches a copy of it.
