#!/usr/bin/env python3
"""Timing model from measured port figures"""

import argparse
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Write the Liberty model of the block from its measured port figures.")
parser.add_argument("skeleton", help="Liberty from write_timing_model, for the ports, bus types and clock pins")
parser.add_argument("figures", help="table of figures from timing_model.tcl")
parser.add_argument("target")
args = parser.parse_args()


def fail(message):
    print(f"model_liberty: FAIL, {message}")
    sys.exit(1)


# Read the figures
tables = defaultdict(dict)
with open(args.figures) as source:
    for row in csv.DictReader(source, delimiter="\t"):
        key = (row["port"], row["clock"], row["figure"], row["transition"])
        tables[key][(float(row["clock_slew"]), float(row["index"]))] = float(row["value"])
if not tables:
    fail(f"no figures in {args.figures}")

# Check that every table is complete
clock_slews = sorted({point[0] for table in tables.values() for point in table})
indices = {}
for kind, figures in (("constraint", ("setup", "hold")), ("delay", ("late", "early", "late_slew", "early_slew"))):
    indices[kind] = sorted({point[1] for key, table in tables.items() if key[2] in figures for point in table})
for key, table in tables.items():
    kind = "constraint" if key[2] in ("setup", "hold") else "delay"
    if len(table) != len(clock_slews) * len(indices[kind]):
        fail(f"{' '.join(key)} has {len(table)} of {len(clock_slews) * len(indices[kind])} points")
arcs = defaultdict(lambda: defaultdict(set))
for port, clock, figure, edge in tables:
    arcs[port][clock].add((figure, edge))
for port, clocks in arcs.items():
    for clock, figures in clocks.items():
        names = {figure for figure, edge in figures}
        if not ({"setup"} <= names or {"late", "early"} <= names):
            fail(f"{port} against {clock} has only {', '.join(sorted(names))}")
        if any({(figure, "rise"), (figure, "fall")} - figures for figure in names):
            fail(f"{port} against {clock} lacks a rising or a falling figure")


def number_list(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table_group(name, template, key, indent):
    table = tables[key]
    kind = "constraint" if template == "port_constraint" else "delay"
    rows = [number_list(table[(slew, index)] for index in indices[kind]) for slew in clock_slews]
    pad = " " * indent
    lines = [f"{pad}{name}({template}) {{",
             f'{pad}  index_1("{number_list(clock_slews)}");',
             f'{pad}  index_2("{number_list(indices[kind])}");',
             f"{pad}  values(" + f", \\\n{pad}         ".join(f'"{row}"' for row in rows) + ");",
             f"{pad}}}"]
    return lines


def timing_groups(port, indent):
    pad = " " * indent
    lines = []
    for clock in sorted(arcs[port]):
        figures = {figure for figure, edge in arcs[port][clock]}
        for figure in ("setup", "hold"):
            if figure in figures:
                lines += [f"{pad}timing() {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : {figure}_rising;"]
                for edge in ("rise", "fall"):
                    lines += table_group(f"{edge}_constraint", "port_constraint", (port, clock, figure, edge), indent + 2)
                lines.append(f"{pad}}}")
        # Give the latest and the earliest arrival an arc each, because one
        # Liberty timing group holds one delay. Their conditions are always
        # true, so a timer keeps both and takes the larger for setup and the
        # smaller for hold.
        for figure, condition in (("late", f"{clock} | !{clock}"), ("early", f"!{clock} | {clock}")):
            if figure in figures:
                lines += [f"{pad}/* {'latest' if figure == 'late' else 'earliest'} arrival */",
                          f"{pad}timing() {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : rising_edge;",
                          f'{pad}  when : "{condition}";']
                for edge in ("rise", "fall"):
                    lines += table_group(f"cell_{edge}", "port_delay", (port, clock, figure, edge), indent + 2)
                    lines += table_group(f"{edge}_transition", "port_delay", (port, clock, f"{figure}_slew", edge), indent + 2)
                lines.append(f"{pad}}}")
    return lines


# Rewrite the skeleton's pins
with open(args.skeleton) as source:
    skeleton = source.read().splitlines()
output = []
templates_written = False
written = set()
line_number = 0
while line_number < len(skeleton):
    line = skeleton[line_number]
    if not templates_written and re.match(r"\s*(type|cell) \(", line):
        output += ["  lu_table_template(port_constraint) {",
                   "    variable_1 : related_pin_transition;",
                   "    variable_2 : constrained_pin_transition;",
                   f'    index_1("{number_list(clock_slews)}");',
                   f'    index_2("{number_list(indices["constraint"])}");',
                   "  }",
                   "  lu_table_template(port_delay) {",
                   "    variable_1 : input_net_transition;",
                   "    variable_2 : total_output_net_capacitance;",
                   f'    index_1("{number_list(clock_slews)}");',
                   f'    index_2("{number_list(indices["delay"])}");',
                   "  }"]
        templates_written = True
    match = re.match(r'(\s*)pin\("([^"]+)"\) \{$', line)
    if not match or match.group(2) not in arcs:
        output.append(line)
        line_number += 1
        continue

    # Take the pin's attributes and drop its timing groups
    indent, port = len(match.group(1)), match.group(2)
    depth = 0
    body = []
    while True:
        line = skeleton[line_number]
        depth += line.count("{") - line.count("}")
        body.append(line)
        line_number += 1
        if depth == 0:
            break
    attributes = [line for line in body[1:-1] if re.match(" " * (indent + 2) + r"\w+ : [^;]*;$", line)]
    output.append(body[0])
    output_pin = any("direction : output;" in line for line in attributes)
    for attribute in attributes:
        # Leave the output capacitance out, since the tables already hold the
        # wiring inside the block and a load would be counted twice.
        if output_pin and attribute.strip().startswith("capacitance :"):
            attribute = re.sub(r": [^;]*;", ": 0.0000;", attribute)
        output.append(attribute)
    output += timing_groups(port, indent + 2)
    output.append(body[-1])
    written.add(port)

missing = sorted(set(arcs) - written)
if missing:
    fail(f"the skeleton has no pin {missing[0]} ({len(missing)} ports missing)")
if not templates_written:
    fail(f"no type or cell group in {args.skeleton}")
with open(args.target, "w") as target:
    target.write("\n".join(output) + "\n")
print(f"model_liberty: wrote {args.target}, {len(written)} ports, {sum(len(clocks) for clocks in arcs.values())} port and clock pairs, "
      f"{len(clock_slews)} clock slews by {len(indices['constraint'])} data slews or {len(indices['delay'])} loads")
