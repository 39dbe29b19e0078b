# Iksano-ROI

Iksano-ROI is the region-of-interest QP offset engine of a surveillance
encoder SoC, built as one flat ASAP7 hard macro, `iksano_roi`, for 1.125 GHz
at the SS corner. It runs a small convolutional detector over 96x54
downscaled frames from eight cameras, tracks the detected faces and salient
regions of each camera across frames, and writes a double-buffered map of
signed QP offsets, one for each 32x32 block of the 1080p frame, which the
encoder's rate control reads.

![Placed layout](doc/placed.png)

The block is at its trial-netlist stage: synthesized at full size and placed
on its floorplan. The landed RTL has not been routed, and the block is **not
signed off**.

## Targets and results

Figures come from the runs named in the last column (see `runs/`). Those that
rest on the abstract SRAM models are estimates.

| target | specification | result | run |
|---|---|---|---|
| core clock | 888.88 ps at SS, 0.63 V, 100 C | +52.2 ps setup at placement, clocks ideal (TNS 0) | final_p4 |
| placed cells | about 50,000 | 50,589 placed (53,132 synthesized) | final_p4 |
| pixels in parallel | 2 to 8, nearest 50,000 placed cells | 4 | `runs/trial_netlist.rst` |
| cycles per pixel group, 16-to-16 layer | at most 288 | 288 (72 x 4) | bench `test=workload` |
| requantizer latency | at most 16 cycles | 13 | bench `test=workload` |
| stage balance | slack spread within 106.6 ps | 250.8 ps at placement (open) | final_p4 |
| register fanout | at most 24 sinks | worst 24 sinks | final_p4 |
| utilization at the floorplan | 54% | 54.0% at the floorplan, 53.6% placed | final_p4 |
| SLVT share | at most 28% of cells | 0% (LVT 36.6%, RVT 63.4%) | final_p4 |
| global route overflow | none | 0 (global route estimate at placement) | final_p4 |
| setup and hold with propagated clocks, IR drop, DRC, LVS | sign-off | not run on this commit; a routed trial of an earlier netlist missed hold by 9.7 ps and the skew plan | `runs/route_trial.rst` |

## What is closed and what is open

Closed:

- specification, interface, integration notes and design review (`doc/`)
- Python reference model and the generated bench cases (`model/`,
  `tests/cases/`)
- RTL of every unit with all eight SRAMs behind wrappers (`rtl/`), with
  `PIXELS` = 4 chosen from the placed cell count
- self-checking bench of ten runs, which passes in `signoff` with coverage
  and mutants (`tb/`, `doc/verification.rst`)
- constraints for `func` and `shift` (`constraints/`)
- synthesis, floorplan, power grid, scan swap and stitch, and placement
  (`flow/`), with the floorplan and scan check (`scripts/check_floorplan.tcl`)
  and the register fanout check (`scripts/fanout.tcl`)

Open:

- clock tree, routing, GDS and the whole `signoff` run on this commit (the
  `cts`, `global-route`, `route` and `final` targets exist and were tried on
  an earlier netlist)
- stage balance (see the table and `signoff/pending`)
- the own checks that need a routed layout (scan shift simulation, SLVT
  share after repair, clock skew and insertion, post-route stage table) and
  the four-state reset simulation

The figures in this file come from commit 3dcd36e (run final_p4).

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
| `make doc/placed.png` | the layout picture of this file |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

Continuous integration runs `.ci/run`, which calls `make ci`.
