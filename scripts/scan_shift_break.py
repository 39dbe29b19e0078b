#!/usr/bin/env python3
# Scan shift check on a broken netlist

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

FAULTS = {
    "si_moved": "SI of flop {position} takes the output of flop {previous}, leaving flop {skipped} off the chain",
    "si_tied": "SI of flop {position} is tied low",
    "se_tied": "SE of flop {position} is tied low",
}


# Find the connection of a pin in the statement of one instance
def replace_pin(text, instance, pin, net):
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        raise scan_shift.TraceError("cannot find %s in the netlist" % instance)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+|[^\s()]+)\s*\)", lambda match: "." + pin + "(" + net + ")", statement)
    if count != 1:
        raise scan_shift.TraceError("%s has no %s connection" % (instance, pin))
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # Trace the intact netlist to pick the flops
    try:
        outputs = scan_shift.write_cell_models(
            os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"),
            os.path.join(build, "asap7_cells.v"))
        inputs, ports, instances = scan_shift.read_netlist(arguments.netlist)
        chains, flop_count = scan_shift.trace_chains(inputs, ports, instances, scan_shift.drivers_of(instances, outputs))
    except scan_shift.TraceError as error:
        print("scan_shift_break: the intact netlist fails already: %s" % error)
        return 1
    flops = chains[arguments.chain]["flops"]
    position = len(flops) // 2
    target = flops[position]
    pins = {name: pins for master, name, pins in instances if name in (target, flops[position - 2])}

    # Write the broken copy
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.fault == "si_moved":
        text = replace_pin(text, target, "SI", pins[flops[position - 2]]["QN"] + " ")
    elif arguments.fault == "si_tied":
        text = replace_pin(text, target, "SI", "1'b0")
    else:
        text = replace_pin(text, target, "SE", "1'b0")
    broken = os.path.join(build, "netlist.v")
    with open(broken, "w") as handle:
        handle.write(text)
    description = FAULTS[arguments.fault].format(position=position, previous=position - 2, skipped=position - 1)
    print("scan_shift_break: chain %d, %s (%s)" % (arguments.chain, description, target), flush=True)

    # Run the check on the copy, which must fail
    command = [sys.executable, os.path.join(scan_shift.ROOT, "scripts", "scan_shift.py"),
               "--netlist", broken, "--build", os.path.join(build, "check")]
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build, "check.log"), "w") as handle:
        handle.write(process.stdout)
    lines = process.stdout.splitlines()
    for line in lines:
        if "ERROR" in line or "FAIL" in line or re.match(r"chain\s+\d+: (bit|scan_out)", line):
            print("  " + line)

    # Accept only a failure that names the broken chain or the left-out flop
    if process.returncode == 0:
        print("scan_shift_break: the check passed a netlist with a broken chain")
        return 1
    if arguments.fault == "se_tied":
        reason = any(re.match(r"\s*%d\s.*FAIL$" % arguments.chain, line) for line in lines)
    elif arguments.fault == "si_moved":
        reason = any("ERROR" in line and "on no chain" in line for line in lines)
    else:
        reason = any("ERROR" in line and "1'b0 has no driver" in line for line in lines)
    if not reason:
        print("scan_shift_break: the check failed, but not on chain %d" % arguments.chain)
        return 1
    print("scan_shift_break: the check failed on the broken chain, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
