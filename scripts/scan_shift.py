#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
REGISTER_CHAIN = 15
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")
BENCH_FILES = ["tb/scan/scan_shift_tb.sv", "tb/scan/scan_shift_macros.v"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},\\]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


class TraceError(Exception):
    pass


def log(message):
    print("scan_shift: " + message, flush=True)


def cell_type(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Copy the kit's cell models for every threshold flavour
def write_cell_models(model_dir, path):
    texts = []
    for name in CELL_FILES:
        source = os.path.join(model_dir, name)
        if not os.path.isfile(source):
            raise TraceError("no cell model " + source)
        with open(source) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)

    # The models have no delays, so a flop that is clocked through more cells
    # than its neighbour can take that neighbour's new value. A 1 ns clock to
    # output delay on every flop keeps the shift free of such races.
    patched = [0]

    def delay_output(match):
        body, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #(1) (\2, ", match.group(0), flags=re.M)
        patched[0] += count
        return body

    text = re.sub(r"^module (?:SDF|DFF)\w+.*?^endmodule", delay_output, text, flags=re.S | re.M)
    if patched[0] == 0:
        raise TraceError("found no flop output to delay in the cell models")

    # Keep one copy of the primitives, which every flavour shares
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    primitives = {}
    for body in primitive.findall(text):
        primitives.setdefault(body.split("(")[0].split()[1], body)
    cells = primitive.sub("", text)
    with open(path, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, cells))

    # Collect the output pins of each cell
    outputs = {}
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", cells, re.S | re.M):
        names = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(0), re.M):
            names.update(name.strip() for name in declaration.split(","))
        outputs[match.group(1)] = names
    return outputs


# Read the instances and ports of the netlist
def read_netlist(path):
    if not os.path.isfile(path):
        raise TraceError("no netlist " + path)
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise TraceError(path + " must hold exactly one module")

    inputs = set()
    outputs = set()
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "endmodule")):
            continue
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                bits = [name]
            else:
                bits = ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
            continue
        if statement.startswith("assign"):
            raise TraceError("the netlist has an assign statement, which this reader does not follow: " + statement[:80])
        instance = INSTANCE.match(statement)
        if not instance:
            raise TraceError("cannot read netlist statement: " + statement[:80])
        master, name, connections = instance.groups()
        pins = {pin: net for pin, net in PIN.findall(connections) if net}
        instances.append((master, name, pins))
    return inputs, outputs, instances


# Find the driver of every net
def drivers_of(instances, outputs):
    drivers = {}
    for master, name, pins in instances:
        output_pins = outputs.get(cell_type(master))
        if output_pins is None:
            if master.startswith("fakeram"):
                continue
            raise TraceError("no cell model for %s (%s)" % (master, name))
        for pin, net in pins.items():
            if pin in output_pins:
                drivers[net] = (master, name, pins)
    return drivers


# Walk back from a net through buffers and inverters to a flop or a port
def walk_back(net, drivers, inputs):
    inverters = 0
    buffers = 0
    while True:
        if net in inputs:
            return ("port", net, None), inverters, buffers
        if net not in drivers:
            raise TraceError("net %s has no driver" % net)
        master, name, pins = drivers[net]
        kind = cell_type(master)
        if kind.startswith("SDFH"):
            if pins.get("QN") != net:
                raise TraceError("net %s comes from pin other than QN of %s" % (net, name))
            return ("flop", name, pins), inverters, buffers
        if re.match(r"(BUF|HB)", kind):
            buffers += 1
        elif re.match(r"(INV|CKINV)", kind):
            inverters += 1
        else:
            raise TraceError("net %s is driven by %s (%s), not by a buffer, inverter or scan flop" % (net, name, master))
        if "A" not in pins:
            raise TraceError("%s (%s) has no input" % (name, master))
        net = pins["A"]


# Find the clock port and edge of a flop
def clock_root(net, drivers, inputs):
    inverted = 0
    for depth in range(256):
        if net in inputs:
            return net, inverted
        if net not in drivers:
            return "undriven " + net, inverted
        master, name, pins = drivers[net]
        kind = cell_type(master)
        if kind.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|HB)", kind):
            net = pins.get("A")
        elif re.match(r"(INV|CKINV)", kind):
            inverted ^= 1
            net = pins.get("A")
        else:
            return "%s (%s)" % (name, master), inverted
    return "a loop", inverted


# Trace every chain from its scan output back to its scan input
def trace_chains(inputs, outputs, instances, drivers):
    chains = []
    seen = {}
    for index in range(CHAINS):
        port_out = "scan_out[%d]" % index
        port_in = "scan_in[%d]" % index
        if port_out not in outputs or port_in not in inputs:
            raise TraceError("the netlist lacks %s or %s" % (port_in, port_out))
        flops = []
        inverters = 0
        buffers = 0
        net = port_out
        while True:
            (kind, name, pins), net_inverters, net_buffers = walk_back(net, drivers, inputs)
            inverters += net_inverters
            buffers += net_buffers
            if kind == "port":
                if name != port_in:
                    raise TraceError("chain %d starts at %s, not at %s" % (index, name, port_in))
                break
            if name in seen:
                raise TraceError("chain %d reaches %s, which is already on chain %d" % (index, name, seen[name]))
            seen[name] = index
            flops.append((name, pins))
            if "SI" not in pins:
                raise TraceError("chain %d: %s has no SI connection" % (index, name))
            net = pins["SI"]
        flops.reverse()
        if not flops:
            raise TraceError("chain %d holds no flop" % index)

        # Check that the chain stays on the clock of its ports
        expected = "clk_reg" if index == REGISTER_CHAIN else "clk_core"
        for name, pins in flops:
            root, inverted = clock_root(pins.get("CLK", ""), drivers, inputs)
            if root != expected or inverted:
                raise TraceError("chain %d: %s is clocked from %s%s, not from the rising edge of %s"
                                 % (index, name, "the falling edge of " if inverted else "", root, expected))

        chains.append({
            "index": index,
            "clock": expected,
            "flops": [name for name, pins in flops],
            "inverters": inverters,
            "buffers": buffers,
            "parity": (len(flops) + inverters) % 2,
        })

    # Every scan flop must sit on a chain
    scan_flops = [name for master, name, pins in instances if cell_type(master).startswith("SDFH")]
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        raise TraceError("%d scan flops are on no chain, first %s" % (len(missing), missing[0]))
    others = [name for master, name, pins in instances if re.match(r"(DFF|SDFL|DHL|DLL)", cell_type(master))]
    if others:
        raise TraceError("%d flops or latches have no scan input, first %s" % (len(others), others[0]))
    return chains, len(scan_flops)


def run(command, log_path, echo):
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print(line, end="", flush=True)
        process.wait()
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)
    started = time.time()

    # Trace the chains
    try:
        model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        cells_path = os.path.join(build, "asap7_cells.v")
        log("copying the cell models of %s" % model_dir)
        cell_outputs = write_cell_models(model_dir, cells_path)
        log("reading %s" % netlist)
        inputs, outputs, instances = read_netlist(netlist)
        log("%d instances, tracing %d chains" % (len(instances), CHAINS))
        drivers = drivers_of(instances, cell_outputs)
        chains, flop_count = trace_chains(inputs, outputs, instances, drivers)
    except TraceError as error:
        log("ERROR " + str(error))
        print("SCAN SHIFT FAIL")
        return 1
    log("%d scan flops, all on the %d chains" % (flop_count, CHAINS))

    # Write the chain table for the testbench and for the reader
    with open(os.path.join(build, "chains.hex"), "w") as handle:
        for chain in chains:
            handle.write("%08x\n" % len(chain["flops"]))
        for chain in chains:
            handle.write("%08x\n" % chain["parity"])
    with open(os.path.join(build, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write("chain %d %s %d flops, %d inverters, %d buffers, parity %d\n"
                         % (chain["index"], chain["clock"], len(chain["flops"]), chain["inverters"], chain["buffers"], chain["parity"]))
            for position, name in enumerate(chain["flops"]):
                handle.write("  %5d %s\n" % (position, name))

    # Compile the testbench with the netlist
    missing = [name for name in BENCH_FILES if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        log("ERROR missing " + " ".join(missing))
        print("SCAN SHIFT FAIL")
        return 1
    simulation = os.path.join(build, "scan_shift.vvp")
    log("compiling with iverilog")
    compile_started = time.time()
    status, lines = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation]
                        + BENCH_FILES + [cells_path, netlist], os.path.join(build, "compile.log"), False)
    errors = [line for line in lines if "error" in line.lower() or "unknown module" in line.lower()]
    if status != 0 or errors:
        for line in (errors or lines)[:20]:
            print(line)
        log("ERROR iverilog failed, see %s" % os.path.join(build, "compile.log"))
        print("SCAN SHIFT FAIL")
        return 1
    log("compiled in %.0f s" % (time.time() - compile_started))

    # Shift the pattern through every chain
    log("simulating")
    simulation_started = time.time()
    status, lines = run(["vvp", "-n", simulation, "+chains=" + os.path.join(build, "chains.hex")],
                        os.path.join(build, "simulation.log"), True)
    log("simulated in %.0f s" % (time.time() - simulation_started))

    # Collect the result of each chain
    results = {}
    for line in lines:
        match = re.match(r"chain\s+(\d+): checked (\d+) bits, (\d+) wrong, (\d+) unknown, first known at cycle (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    print()
    print("chain  clock     length  inverters  buffers  parity  known at  checked  wrong  unknown  result")
    failed = status != 0 or not any(line.strip() == "SCAN SHIFT PASS" for line in lines)
    for chain in chains:
        result = results.get(chain["index"])
        if result is None:
            verdict = "no result"
            checked = wrong = unknown = first_known = "-"
        else:
            checked, wrong, unknown, first_known = result
            verdict = "pass" if checked > len(chain["flops"]) and wrong == 0 and unknown == 0 else "FAIL"
        if verdict != "pass":
            failed = True
        print("%5d  %-8s  %6d  %9d  %7d  %6d  %8s  %7s  %5s  %7s  %s"
              % (chain["index"], chain["clock"], len(chain["flops"]), chain["inverters"], chain["buffers"],
                 chain["parity"], first_known, checked, wrong, unknown, verdict))
    print()
    log("netlist %s" % netlist)
    log("chain table in %s" % os.path.join(build, "chains.txt"))
    log("total time %.0f s" % (time.time() - started))
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
