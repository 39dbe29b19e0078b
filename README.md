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

The picture shows release 1.5's routed layout (run r15). Run r14c's is in
`runs/r14c_routed.png`.

Release 1.5 (commit e4195f6) is the block to integrate. Its RTL (`rtl/`,
frozen at commit ba56ee8) holds the specification's second revision and a
register adapter that raises `reg_ack` only for a request that the master
still holds, so a request that a register reset makes the block perform
again can no longer pass its acknowledge to the master's next access
(`runs/held_reset.rst`). It is laid out anew from synthesis on, with
release 1.2's outline, pins and budgets. Its layout, run r15 (`make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record` at commit 8451229, whose layout inputs
the release commit keeps), gave SIGNOFF PASS for `iksano_roi` (the
specification's limits at 888.88 ps) and for `iksano_roi_1250` (the same
limits at 800 ps), and every own check passed (`runs/r15.rst`), the clock
tree's slew included: 52.4 ps at the worst tree pin at TT against the
project's 54 ps. `signoff run ... --release` on that database, from a clean
clone of the release commit, passed in both configurations (29 passed
each).

The tree stage changed for this layout (`runs/tree_split.rst`): the split of
slow upper clock nets finds the delays again after each round (it had read
stale slews, which left release 1.4's tree at 86.8 ps), the leaf balance
buffers only the registers of a leaf net that also feeds tree buffers, and
slow ICGx1 clock gates become ICGx2. The clock step may take 80 steps.

Release 1.4 (commit 42d170e) was the release before: revision 2, signed
off in both grades, with the own `clock-skew` check failing on tree-pin
slew (`runs/r14d.rst`). Releases 1.3 (commit 3e2faa3), 1.2 (64a6875), 1.1
(97da30c) and 1.0 (0c306ce) passed their release runs as well, and each
release builds from its own commit (see Earlier releases below).

The functional ECO that first carried revision 2 onto release 1.3's layout
stays in `eco/`. The build no longer runs it, and it runs at commit 5ca5416
(`make eco-patch` there), where its routing left corner-spacing markers
(`runs/r14b.rst`, `runs/eco_route_trial.rst`).

## Targets and results

Figures come from run r15 (`runs/r15.rst`), release 1.5's layout, and its
sign-off runs at commit 8451229. Figures that rest on the abstract SRAM
models (timing through the SRAMs, power, IR drop) are estimates. Rows
without a grade column entry hold for the one layout.

| target | specification | 1.125 GHz grade (`iksano_roi`) | 1.25 GHz grade (`iksano_roi_1250`) | check |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888.88 ps (faster grade 800 ps) | +101.9 ps setup, extracted (TNS 0) | +26.8 ps setup, extracted (TNS 0) | `signoff` slack |
| hold | met at FF | +9.6 ps at FF, +15.8 ps at SS | the same | `signoff` slack |
| scan shift at 100 MHz | met | +89.1 ps setup at SS | +0.2 ps setup at SS (the reset pin's bound); 16 chains shift a pattern through | `signoff`, `make scan-shift` |
| placed cells | about 50,000 | 60,278 logic cells after routing | | `signoff` placement |
| pixels in parallel | 2 to 8, nearest 50,000 placed cells | 4 | | `runs/trial_netlist.rst` |
| cycles per pixel group, 16-to-16 layer | at most 288 | 288 (72 x 4) | 288 | bench `test=workload` |
| requantizer latency | at most 16 cycles | 13 | 13 | bench `test=workload` |
| stage balance | slack spread within 12% of the period | 90.6 ps against 106.6 ps | 90.6 ps against 96.0 ps | `make stage-table` |
| register fanout | at most 24 sinks | worst 24 sinks | | `make check-final` |
| utilization at the floorplan | 54% | 54.0% with release 1.2's fixed outline | | `signoff` placement |
| SLVT share | at most 28% of cells | 6.5% | | `make slvt-share` |
| clock skew and insertion | under 30 ps, about 300 ps | 25.7, 22.5 and 22.0 ps at SS, TT and FF; 354.4 to 380.1 ps at SS (mean 369.2) | | `make clock-skew` |
| clock slew | at most 60 ps at TT (project: 54 ps at every tree pin) | 47.5 ps at the register clock pins, 47.1 ps at the SRAM clock pins, 52.4 ps inside the tree | | `signoff` clocks, `make clock-skew` |
| port register skew | within the bar of `signoff` | 10.8 ps | 10.8 ps | `signoff` clocks |
| static IR drop | at most 3% per rail | 2.29% (16.0 mV) | 2.54% (17.8 mV) | `signoff` ir |
| DRC, LVS | clean | no marker beyond a stock block's; LVS clean | the same | `signoff` drc, lvs |
| power at TT | | 60.79 mW (38.8 mW of it in the SRAMs) | 67.41 mW (43.0 mW in the SRAMs) | `signoff` power |
| outline | 2:1 | core 250.02 x 125.01 um, die 254.34 x 127.17 um (32,344 um2), as in release 1.2 | | `signoff` placement and goals |

Acceptance of release 1.5 rests on the bench, which ran its twelve runs in
the `bench` check of both configurations, at 888.89 ps and at 800 ps, on
the RTL and on both netlists in `gatesim` (16 of 16 and 24 of 24 items).
Run `test=workload` measured a requantizer latency of 13 cycles against the
bound of 16. The runs compare their results bit-exact with the Python
reference model: every layer output that a case names, full map reads,
track tables and weight words (`doc/verification.rst`). Revision 2 adds the
run `test=error_irq`, and `test=reset_port` also starts a register reset in
each quarter of the first two `clk_reg` cycles of a request and across a
held, acknowledged request. Sign-off's size check holds the synthesized
netlist to 1.5 times the specification's 50,000 planned cells: it read
49,600 cells (buffers and ties aside) of 53,116, against 75,000.

## What is closed and what is open

Closed:

- specification, interface, floorplan, integration notes, design review and
  release notes (`doc/`), with the 1.25 GHz grade
- Python reference model and the generated bench cases (`model/`,
  `tests/cases/`)
- RTL of every unit with all eight SRAMs behind wrappers (`rtl/`), with
  `PIXELS` = 4: release 1.5's RTL, frozen at commit ba56ee8 (release 1.4
  at commit 04275da, releases 1.1 to 1.3 at commit 3dcd36e)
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
- releases 1.0 to 1.2, each with its release run, release 1.3 with its
  release build, release 1.4 with its layout run r14d, and release 1.5 with
  its layout run r15 (`runs/`)
- the register adapter's acknowledge only for a request that the master
  still holds, with its bench step `held_reset` in `test=reset_port`
  (`runs/held_reset.rst`), laid out and signed off in both grades, every
  own check passing
- the specification's second revision in the RTL, model, cases, bench and
  interface document, and the register adapter's capture of the command
  fields with the request, with its bench step in `test=reset_port`
  (`runs/request_reset.rst`), laid out and signed off in both grades
- the register port's rules on the clock ratio and on `reg_ack` during a
  register reset, and what a request still held when a register reset ends
  does (interface document, Register port; integration notes, Clocks and
  resets; `runs/register_port_audit.rst`)

Open:

- the register port's adapter starts a request without waiting for its
  synchronized acknowledge to fall, or for the core to be idle after a
  register reset. The documents' clock ratio (`clk_core` at least three
  times `clk_reg`) keeps the port safe, but an adapter that waits would not
  need it (`runs/register_port_audit.rst`). The latency of a request that
  waits behind a dropped repeat (up to 12 `clk_reg` cycles at the rated
  rates) is derived, not measured, and a held write across a register reset
  is not tested. In four-state simulation an unknown
  `reg_req` at the register reset's release keeps the adapter's request
  flag unknown until `reg_req` has been low for 3 cycles.
- the block has not been timed flat in a parent. Hold inside a block has
  read 4 to 6 ps worse there than alone; the block keeps +9.6 ps at FF.
- the reset pins' shift budget at 800 ps holds by 0.2 ps at SS
  (`rst_core_n` to the requantizer lane 2 clock gate's enable)
- the parent's share of the 3% IR limit is 0.46% at 1.25 GHz, against
  0.71% at 1.125 GHz (integration notes, Supply and IR drop)
- the placement at 800 ps gave a clock tree with a slow branch (run g1), so
  the floorplan and placement stages keep the 1.125 GHz period. The cause in
  the tree builder was not traced.
- the routed tree still needs the clock step: in release 1.5, 51.5 ps of
  skew at SS before it, 59 swaps in 71 steps to 24.7 ps (release 1.4: 53.7
  to 24.5 ps in 40).
  The two known causes are the estimate's clock capacitance, about 1.7
  times the extracted one (`runs/clock_estimate.rst`), and the leaf balance
  that only delays leaves toward its 90th-percentile target. Run r5
  (`runs/r5.rst`) tried a calibrated estimate and was not adopted.
- the routing ECO stage (`make eco`) has not yet finished a route. Its list
  is empty, so runs pass the database through it.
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
| `make route`, `make balance`, `make eco` | detailed routing, the clock step and the stage balance by threshold swaps on the routed block, and the routing ECO of the nets in `flow/eco_nets.tcl` (an empty list) |
| `make signoff` | builds the layout to GDS, runs `signoff` under both configurations side by side (`signoff/iksano_roi.toml` at 1.125 GHz, `signoff/iksano_roi_1250.toml` at 1.25 GHz), the own checks below and `make views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/flow/views` (one LEF, GDS, netlist, SPEF and Liberty set, and the constraints of each grade), each read back, and `make views-compare`, which holds every signal port of the Liberty models to the block within 3 ps |
| `make views-lef-compare VIEWS_REFERENCE_LEF=...` | the LEF's outline and pins against another release's LEF |
| `make grid-trial` | rebuilds the power grid on a routed database and solves its static drop at a sign-off run's instance power |
| `make scan-shift`, `make reset-x` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL |
| `make slvt-share`, `make clock-skew`, `make stage-table`, `make check-final`, `make power-sources` | SLVT share, clock skew, insertion and slew at SS, TT and FF, post-route stage table, floorplan and fanout on the final database, and the IR feed points |
| `make timing-correlation` | the project's own sessions' setup and hold slack beside sign-off's, within 0.5 ps |
| `GRADE=iksano_roi` | runs `make stage-table` and `make timing-correlation` at 888.88 ps against that grade's sign-off run; the default, `iksano_roi_1250`, runs them at 800 ps |
| `make <check>-broken` | runs each own check on a damaged copy and passes only if the check fails |
| `make doc/placed.png` | the layout picture of this file |
| `python3 model/make_cases.py`, `python3 tests/make_reset_swap.py` | regenerate `tests/cases/` from the model, and the two cases of the core reset across the swap's crossing to `irq` |

Continuous integration runs `.ci/run`, which calls `make ci`.

### Earlier releases

Each release builds from its own commit. Check it out in a fresh clone, link
or make an empty `build/`, and run `make signoff NUM_CORES=12`:

| release | commit | what it builds |
|---|---|---|
| 1.5 | e4195f6 | the layout of revision 2 with the adapter's acknowledge only for a held request, signed off in both grades with every own check (the layout inputs of later commits are the same until the README says otherwise) |
| 1.4 | 42d170e | the layout of revision 2, signed off in both grades |
| 1.3 | 3e2faa3 | the 1.25 GHz layout of revision 1, signed off in both grades |
| 1.2 | 64a6875 | the 1.125 GHz layout of revision 1 |

The functional ECO of revision 2 on release 1.3's layout runs at commit
5ca5416, where `make signoff` builds release 1.3's layout and then the ECO
(`make eco-patch`). Its scripts stay in `eco/` at later commits, outside the
build and CI.
