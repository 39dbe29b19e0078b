#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift

TESTS = ["both", "core_alone", "reg_alone", "core_power_up", "reg_power_up"]
PHASES_PS = [0, 500, 1000, 1500, 2000, 2500, 3000, 3500, 4000, 4500]
MODELS = ["tb/models/sram_probe_pkg.sv", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v",
          "tb/models/fakeram7_128x64.v"]
BENCH = "tb/reset/reset_x_tb.sv"

# The broken copy loses the reset of the offset maps' written flags
BROKEN_FILE = "rtl/map_port.v"
BROKEN_LINE = "            written <= 2'b00;\n"
BROKEN_OUTPUT = "map_rd_data"


def log(message):
    print("reset_x: " + message, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--broken", action="store_true")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    started = time.time()

    with open(os.path.join(ROOT, "design.json")) as handle:
        sources = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    missing = [name for name in sources + [os.path.join(ROOT, name) for name in MODELS + [BENCH]] if not os.path.isfile(name)]
    if missing:
        log("ERROR missing " + " ".join(missing))
        print("RESET X FAIL")
        return 1

    # Patch a copy of the RTL for the broken run
    if arguments.broken:
        with open(os.path.join(ROOT, BROKEN_FILE)) as handle:
            text = handle.read()
        if text.count(BROKEN_LINE) != 1:
            log("ERROR cannot find the reset of the written flags in " + BROKEN_FILE)
            return 1
        copy = os.path.join(build, os.path.basename(BROKEN_FILE))
        with open(copy, "w") as handle:
            handle.write(text.replace(BROKEN_LINE, ""))
        sources = [copy if name == os.path.join(ROOT, BROKEN_FILE) else name for name in sources]
        log("removed the reset of the written flags in a copy of " + BROKEN_FILE)

    # Compile the RTL with the SRAM models and the kit's clock gate
    try:
        cells = os.path.join(build, "asap7_cells.v")
        scan_shift.write_cell_models(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms/asap7/verilog/stdcell"), cells)
    except scan_shift.TraceError as error:
        log("ERROR " + str(error))
        print("RESET X FAIL")
        return 1
    simulation = os.path.join(build, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", simulation] + \
        [os.path.join(ROOT, name) for name in MODELS] + sources + [cells, os.path.join(ROOT, BENCH)]
    log("compiling %d RTL files with iverilog" % len(sources))
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build, "compile.log"), "w") as handle:
        handle.write(process.stdout)
    if process.returncode != 0:
        print("\n".join(line for line in process.stdout.splitlines() if "sorry: ifnone" not in line)[:4000])
        log("ERROR iverilog failed")
        print("RESET X FAIL")
        return 1

    # Run every test, the first at several reset phases
    runs = [(test, 0) for test in TESTS] + [("both", phase) for phase in PHASES_PS[1:]]
    results = []
    for test, phase in runs:
        name = "%s_%d" % (test, phase)
        process = subprocess.run(["vvp", "-n", simulation, "+test=" + test, "+phase_ps=%d" % phase],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(build, name + ".log"), "w") as handle:
            handle.write(process.stdout)
        lines = process.stdout.splitlines()
        passed = process.returncode == 0 and "RESET X PASS" in lines and "RESET X FAIL" not in lines
        failures = [line for line in lines if line.startswith("FAIL")]
        samples = next((line for line in lines if line.startswith("reset_x: ") and "samples" in line), "")
        log("%-14s phase %4d ps  %-4s  %s" % (test, phase, "pass" if passed else "FAIL", samples[len("reset_x: "):]))
        for line in failures[:5]:
            print("    " + line)
        results.append((test, phase, passed, failures))

    log("total time %.0f s" % (time.time() - started))
    failed = [result for result in results if not result[2]]

    # A broken copy must fail through the output behind the lost reset
    if arguments.broken:
        unknown = [result for result in failed if any((BROKEN_OUTPUT + " is") in line for line in result[3])]
        if unknown:
            log("the check failed on the copy without the reset, as it must")
            return 0
        log("the check did not find the missing reset")
        return 1

    print("RESET X FAIL" if failed else "RESET X PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
