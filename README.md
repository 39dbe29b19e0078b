# Iksano-ROI

Iksano-ROI is the region-of-interest QP offset engine of a surveillance
encoder SoC, built as one flat ASAP7 hard macro, `iksano_roi`, for 1.125 GHz
at the SS corner. It runs a small convolutional detector over 96x54
downscaled frames from eight cameras, tracks the detected faces and salient
regions of each camera across frames, and writes a double-buffered map of
signed QP offsets, one for each 32x32 block of the 1080p frame, which the
encoder's rate control reads.

![Routed layout](doc/routed.png)

The block is routed to GDS and has been through `make signoff`, which it does
**not** pass yet: the static IR drop, two DRC rules of the power grid, a hold
miss of 1.7 ps at FF, the skew of two port registers, the clock skew target
and the stage balance are open (see `signoff/pending`, `runs/first_pass.rst`
and `runs/first_pass_tree.rst`). The RTL is frozen at commit 3dcd36e.

## Targets and results

Figures come from run first_pass_tree (`make signoff` on the RTL of commit
3dcd36e and the flow of commit a3b0a0b) unless another run is named. Those
that rest on the abstract SRAM models are estimates.

| target | specification | result | check |
|---|---|---|---|
| core clock | 888.88 ps at SS, 0.63 V, 100 C | +29.7 ps setup at SS, extracted (TNS 0) | `signoff` slack |
| hold | met at FF | -1.7 ps at FF on 2 scan inputs (open); +9.2 ps at SS | `signoff` slack |
| scan shift at 100 MHz | met | +61.0 ps setup at SS; 16 chains shift a pattern through | `signoff`, `make scan-shift` |
| placed cells | about 50,000 | 62,032 after routing (49,604 logic cells) | `signoff` placement |
| pixels in parallel | 2 to 8, nearest 50,000 placed cells | 4 | `runs/trial_netlist.rst` |
| cycles per pixel group, 16-to-16 layer | at most 288 | 288 (72 x 4) | bench `test=workload` |
| requantizer latency | at most 16 cycles | 13 | bench `test=workload` |
| stage balance | slack spread within 106.6 ps | 242.0 ps: multiply 271.7 ps, the other stages 29.7 to 89.0 ps (open) | `make stage-table` |
| register fanout | at most 24 sinks | worst 24 sinks | `make check-final` |
| utilization at the floorplan | 54% | 54.0% (57.7% after routing) | final_p4, `signoff` |
| SLVT share | at most 28% of cells | 0.5% | `make slvt-share` |
| clock skew and insertion | under 30 ps, about 300 ps | 101.9 ps, 349.3 to 451.1 ps at SS (open) | `make clock-skew` |
| clock slew | at most 60 ps at TT | 39.3 ps | `signoff` clocks |
| static IR drop | at most 3% per rail | 3.58% VDD, 3.53% VSS (open) | `signoff` ir |
| DRC, LVS | clean | LVS clean; 135 DRC markers of two power-grid rules (open) | `signoff` |
| outline | 2:1 | core 250.02 x 125.01 um, die 254.34 x 127.17 um | `signoff` placement |

## What is closed and what is open

Closed:

- specification, interface, integration notes and design review (`doc/`)
- Python reference model and the generated bench cases (`model/`,
  `tests/cases/`)
- RTL of every unit with all eight SRAMs behind wrappers (`rtl/`), with
  `PIXELS` = 4, frozen at commit 3dcd36e
- self-checking bench of ten runs, which passes in `signoff` on the RTL and
  on both netlists, with coverage (100% of lines, 99.3% of branches) and
  mutants (`tb/`, `doc/verification.rst`)
- constraints for `func` and `shift` (`constraints/`)
- synthesis, floorplan, power grid, scan swap and stitch, placement, clock
  tree, routing and GDS (`flow/`), driven by `make`
- sign-off configuration with crossings, inserted scan and feed points
  (`signoff/`), and the own checks of the layout: scan shift, four-state
  reset, SLVT share, clock skew, stage table, floorplan and fanout

Open:

- static IR drop over 3% at the track table, where the SRAM power counts the
  fakeram Liberty's own 3.16 mW a macro on top of the specification's figure
- DRC markers M6.W.2 and V7.M7.EN.1 at the stacked vias of the power grid
- hold at FF (-1.7 ps on 2 scan inputs) and the skew of 2 port registers
  (48.3 ps against 44.4 ps), both from the late buffered clock pins
- stage balance and clock skew
- the hand-off views (LEF, Liberty) are not built yet

## Using it

You need the `signoff` command, OpenROAD with OpenROAD-flow-scripts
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
| `make cts`, `make global-route`, `make route`, `make final` | clock tree, routing, fill and GDS, each stage saved under `build/flow` |
| `make report-route` | routed timing in each mode at SS and FF, and the routed picture |
| `make signoff` | builds to GDS, runs `signoff run signoff/iksano_roi.toml` and the own checks below; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make scan-shift`, `make reset-x` | scan shift simulation through all 16 chains of the final netlist, and the four-state reset simulation of the RTL |
| `make slvt-share`, `make clock-skew`, `make stage-table`, `make check-final`, `make power-sources` | SLVT share, clock skew and insertion, post-route stage table, floorplan and fanout on the final database, and the IR feed points |
| `make <check>-broken` | runs each own check on a damaged copy and passes only if the check fails |
| `make doc/placed.png` | the layout picture of this file |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

Continuous integration runs `.ci/run`, which calls `make ci`.
