# Iksano-ROI

Iksano-ROI is the region-of-interest QP offset engine of a surveillance
encoder SoC, built as one flat ASAP7 hard macro, `iksano_roi`, for 1.125 GHz
at the SS corner. It runs a small convolutional detector over 96x54
downscaled frames from eight cameras, tracks the detected faces and salient
regions of each camera across frames, and writes a double-buffered map of
signed QP offsets, one for each 32x32 block of the 1080p frame, which the
encoder's rate control reads.

![Routed layout](doc/routed.png)

Release 1.2 (commit 64a6875) is signed off. Its release run, a `make
signoff` from a clean checkout of that commit, gave SIGNOFF PASS for
`iksano_roi`, and so did `signoff run signoff/iksano_roi.toml --release` on
the database it built (`runs/release_1_2.rst`). Every own check passed, and
every target of the table below is met. Release 1.2 keeps the RTL and
constraints of release 1.1 and changes the clock tree stage for a clock
slew of at most 54 ps at TT, delivers Liberty models measured on the derated
block that `make views-compare` holds within 3 ps of the block at every
signal port, and times every session on the routed block on the extraction,
as sign-off does (`doc/release_notes.rst`). Release 1.1 (commit 97da30c)
and release 1.0 (commit 0c306ce) passed their release runs as well
(`runs/release_1_1.rst`, `runs/release_1_0.rst`); release 1.0 missed the
30 ps skew target. The RTL is frozen at commit 3dcd36e.

Main after the release commit adds two reports (`make clock-estimate`,
`make doc-picture`), lets `make clock-skew-broken` also weaken an SRAM
clock buffer, moves the clock tree tracing of `make clock-skew` into a
shared file (its figures on run r4's database did not change), and adds the
release record and the records of runs clock_estimate and r5. None of these
changes an input of a stage that builds the block, so the figures below
stand for main as well.

## Targets and results

Figures come from the release run of release 1.2 (`runs/release_1_2.rst`, commit 64a6875).
Figures that rest on the abstract SRAM models (timing through the SRAMs,
power, IR drop) are estimates.

| target | specification | result | check |
|---|---|---|---|
| core clock | 888.88 ps at SS, 0.63 V, 100 C | +40.4 ps setup at SS, extracted (TNS 0) | `signoff` slack |
| hold | met at FF | +7.8 ps at FF, +10.6 ps at SS | `signoff` slack |
| scan shift at 100 MHz | met | +77.3 ps setup at SS; 16 chains shift a pattern through | `signoff`, `make scan-shift` |
| placed cells | about 50,000 | 60,112 after routing (49,604 logic cells) | `signoff` placement |
| pixels in parallel | 2 to 8, nearest 50,000 placed cells | 4 | `runs/trial_netlist.rst` |
| cycles per pixel group, 16-to-16 layer | at most 288 | 288 (72 x 4) | bench `test=workload` |
| requantizer latency | at most 16 cycles | 13 | bench `test=workload` |
| stage balance | slack spread within 106.6 ps | 91.4 ps: multiply 266.8 ps, the other stages 175.4 to 177.3 ps | `make stage-table` |
| register fanout | at most 24 sinks | worst 24 sinks | `make check-final` |
| utilization at the floorplan | 54% | 54.0% (57.2% after routing) | `signoff` placement |
| SLVT share | at most 28% of cells | 5.4% | `make slvt-share` |
| clock skew and insertion | under 30 ps, about 300 ps | 24.7, 22.7 and 23.2 ps at SS, TT and FF; 352.6 to 377.3 ps at SS (mean 364.5) | `make clock-skew` |
| clock slew | at most 60 ps at TT (project: 54 ps) | 40.5 ps at the register clock pins, 46.2 ps at the SRAM clock pins, 49.9 ps inside the tree | `signoff` clocks, `make clock-skew` |
| port register skew | within the bar of `signoff` | 11.6 ps | `signoff` clocks |
| static IR drop | at most 3% per rail | 2.29% (16.0 mV) | `signoff` ir |
| DRC, LVS | clean | no marker beyond a stock block's; LVS clean | `signoff` drc, lvs |
| power at TT | | 60.52 mW (38.8 mW of it counted in the SRAMs) | `signoff` power |
| outline | 2:1 | core 250.02 x 125.01 um, die 254.34 x 127.17 um | `signoff` placement |

Acceptance rests on the bench, which ran its eleven runs in the `bench`
check of the release run on the RTL, and on both netlists in `gatesim`. Run
`test=workload` measured a requantizer latency of 13 cycles against the
bound of 16. The runs compare their results bit-exact with the Python
reference model: every layer output that a case names, full map reads,
track tables and weight words (`doc/verification.rst`).

## What is closed and what is open

Closed:

- specification, interface, floorplan, integration notes, design review and
  release notes (`doc/`)
- Python reference model and the generated bench cases (`model/`,
  `tests/cases/`)
- RTL of every unit with all eight SRAMs behind wrappers (`rtl/`), with
  `PIXELS` = 4, frozen at commit 3dcd36e
- self-checking bench of eleven runs, which passes in `signoff` on the RTL
  and on both netlists, with coverage (100% of lines, 99.3% of branches) and
  mutants, two more runs of the core reset across the map swap's crossing
  to `irq`, and a table of the required reset tests (`tb/`,
  `doc/verification.rst`)
- constraints for `func` and `shift` (`constraints/`)
- synthesis, floorplan, power grid, scan swap and stitch, placement, clock
  tree, routing, the clock step and stage balance by threshold swaps and
  GDS (`flow/`), driven by `make`
- hand-off views (GDS, database, LEF, Liberty at SS and FF, netlists, SPEF,
  SDC, stage table) by `make views`, each read back
- sign-off configuration with crossings, inserted scan and feed points
  (`signoff/`), and the own checks of the layout: scan shift, four-state
  reset, SLVT share, clock skew and slew, stage table, floorplan and fanout,
  and the correlation of the project's sessions with sign-off
- hand-off Liberty models measured on the derated block, within 3 ps of
  its port timing at every signal port at SS and FF (`make views-compare`)
- release 1.0, release 1.1 and release 1.2, each with its release run
  (`runs/`)

Open:

- the routing ECO stage (`make eco`) has not yet finished a route. Its list
  is empty, so runs pass the database through it; a router-clean ECO would
  still need sign-off's routing check, since run r3 showed one marker that
  the router had not reported.
- the worst tree pin at TT is the port buffer's input (49.9 ps, 4.1 ps
  under the target), whose slew follows the port driver that the
  constraints assume
- release 1.1's models read hold at the ports up to 33 ps better than the
  block's own port timing; they must not be used with release 1.2's
  integration rules
- the models describe `func` only, and a parent must time them with a
  timer that keeps both clock-to-output arcs of each output (OpenSTA does).
  `make views-compare` drives the clock pins with a BUFx12; with a BUFx2
  the models read up to 3.8 ps optimistic (integration notes, Timing
  models).
- the routed clock tree spreads about 20 ps wider at SS than the tree
  stage's estimate (46.1 against 23.5 ps in run r4, whose build the release
  run repeated), so the clock step on the routed block still closes the
  skew (21 swaps in the release run). Two causes are known: the
  estimate puts about 1.7 times the extracted capacitance on clock wires,
  which hides how early the wire-heavy branches come out once routed
  (`runs/clock_estimate.rst`), and the tree stage's leaf balance only
  delays leaves, toward its 90th-percentile target, so the latest tenth
  stays late. An earlier record blamed the clock wire on M2 and M3, which
  is pin access. Run r5 (`runs/r5.rst`) tried a calibrated estimate in the
  tree stage: it took only 3.3 ps off that spread, left the latest leaves up
  to 22 ps over the target, and one tree pin then read 60.2 ps at TT, so it
  was not adopted.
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
| `make ci` | the test command: bench, coverage and mutants in `signoff`, synthesis to global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | the bench runs in `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make report-place` | placed cell count, utilization, slack and congestion |
| `make stage-slack` | worst setup slack of each arithmetic stage |
| `make fanout` | register fanout on the placed database |
| `make cts`, `make global-route`, `make final` | clock tree, global routing, fill and GDS, each stage saved under `build/flow` |
| `make report-route` | routed timing in each mode at SS and FF, and the routed picture |
| `make doc-picture` | the layout picture of this README from the final database (needs ImageMagick) |
| `make clock-estimate` | the tree stage's clock estimate against the extraction of the routed block, and the routed clock wire per layer |
| `make route`, `make balance`, `make eco` | detailed routing, the clock step and the stage balance by threshold swaps on the routed block, and the routing ECO of the nets in `flow/eco_nets.tcl` |
| `make signoff` | builds to GDS, runs `signoff run signoff/iksano_roi.toml`, the own checks below and `make views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views under `build/flow/views`, each read back, and `make views-compare`, which holds every signal port of the Liberty models to the block within 3 ps |
| `make grid-trial` | rebuilds the power grid on a routed database and solves its static drop at a sign-off run's instance power |
| `make scan-shift`, `make reset-x` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL |
| `make slvt-share`, `make clock-skew`, `make stage-table`, `make check-final`, `make power-sources` | SLVT share, clock skew, insertion and slew at SS, TT and FF, post-route stage table, floorplan and fanout on the final database, and the IR feed points |
| `make timing-correlation` | the project's own sessions' setup and hold slack beside sign-off's, within 0.5 ps |
| `make <check>-broken` | runs each own check on a damaged copy and passes only if the check fails |
| `make doc/placed.png` | the layout picture of this file |
| `python3 model/make_cases.py`, `python3 tests/make_reset_swap.py` | regenerate `tests/cases/` from the model, and the two cases of the core reset across the swap's crossing to `irq` |

Continuous integration runs `.ci/run`, which calls `make ci`.
