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
on its floorplan. It has not been routed and is **not signed off**.

## Targets and results

Figures come from the runs named in the last column (see `runs/`). Those that
rest on the abstract SRAM models are estimates.

| target | specification | result | run |
|---|---|---|---|
| core clock | 888.88 ps at SS, 0.63 V, 100 C | -4.4 ps setup at placement, clocks ideal | trial_p3 |
| placed cells | about 50,000 | 53,013 placed (53,130 synthesized) | trial_p3 |
| pixels in parallel | 2 to 8, nearest 50,000 placed cells | 3 | `runs/trial_netlist.rst` |
| cycles per pixel group, 16-to-16 layer | at most 288 | 288 (96 x 3) | bench `test=workload` |
| requantizer latency | at most 16 cycles | 11 | bench `test=workload` |
| stage balance | slack spread within 106.6 ps | 350.7 ps (open) | trial_p3 |
| utilization at the floorplan | 54% | 53.2% | trial_p3 |
| SLVT share | at most 28% of cells | 0% (barred in synthesis) | trial_p3 |
| global route overflow | none | 0 (estimate at placement) | trial_p3 |
| setup and hold with propagated clocks, IR drop, DRC, LVS | sign-off | not run yet | |

## What is closed and what is open

Closed:

- specification, interface and design review (`doc/`)
- Python reference model and the generated bench cases (`model/`, `tests/cases/`)
- RTL of every unit with all eight SRAMs behind wrappers (`rtl/`)
- self-checking bench of ten runs, which passes in `signoff` with coverage
  and mutants (`tb/`)
- constraints for `func` and `shift` (`constraints/`)
- synthesis, floorplan, power grid, scan swap and stitch, and placement
  (`flow/`), with the floorplan check (`scripts/check_floorplan.tcl`)

Open:

- clock tree, routing, GDS and the whole `signoff` run
- stage balance (see the table)
- the own checks that need a routed layout (scan shift simulation, fanout,
  SLVT share, clock skew and insertion, four-state reset simulation)

The figures in this file come from commit 1e5656d, with PIXELS = 3 as in trial_p3.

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
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |

Continuous integration runs `.ci/run`, which calls `make ci`.
