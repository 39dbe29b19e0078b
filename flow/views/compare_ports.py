#!/usr/bin/env python3
"""Model port timing against the block"""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Compare the port figures of the model with those of the block.")
parser.add_argument("block", help="table of the block session")
parser.add_argument("model", help="table of the model session")
parser.add_argument("--corner", required=True)
parser.add_argument("--limit", type=float, default=3.0, help="largest optimism allowed, in ps")
parser.add_argument("--report", help="table of every compared figure")
args = parser.parse_args()

# Count the model optimistic where it asks less of the parent than the block
# does: a smaller setup or hold requirement, an earlier latest arrival or a
# later earliest arrival
SIGN = {"setup": -1, "hold": -1, "early": 1, "late": -1}


def read_table(path):
    ports, held, figures = {}, set(), {}
    try:
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        print(f"views-compare {args.corner}: FAIL, can't read {path}: {error}")
        sys.exit(1)
    for number, row in enumerate(rows, start=2):
        try:
            if row["figure"] in ("input", "output"):
                ports[row["port"]] = row["figure"]
            elif row["figure"] == "held":
                held.add(row["port"])
            elif row["figure"] in SIGN:
                figures[(row["port"], row["clock"], row["figure"], row["transition"])] = float(row["value"])
            elif row["figure"] not in ("late_slew", "early_slew"):
                raise ValueError(f"unknown figure {row['figure']}")
        except (KeyError, TypeError, ValueError) as error:
            print(f"views-compare {args.corner}: FAIL, can't read line {number} of {path}: {error}")
            sys.exit(1)
    return ports, held, figures


block_ports, block_held, block = read_table(args.block)
model_ports, model_held, model = read_table(args.model)
failures = []

# Every port must be on both sides and timed on both
if not block_ports:
    failures.append(("-", f"no ports in {args.block}"))
for port in sorted(set(block_ports) | set(model_ports)):
    if port not in model_ports:
        failures.append((port, "missing in the model"))
    elif port not in block_ports:
        failures.append((port, "missing in the block"))
    elif block_ports[port] != model_ports[port]:
        failures.append((port, f"{block_ports[port]} in the block, {model_ports[port]} in the model"))
for side, ports, figures in (("block", block_ports, block), ("model", model_ports, model)):
    timed = {key[0] for key in figures}
    for port in sorted(set(ports) - timed):
        failures.append((port, f"no timing on the {side} side"))
if block_held != model_held:
    failures.append(("-", f"held ports differ: {sorted(block_held)} in the block, {sorted(model_held)} in the model"))

# Compare each figure
compared = []
for key in sorted(set(block) | set(model)):
    port, clock, figure, edge = key
    if key not in model:
        failures.append((port, f"{figure} {edge} against {clock} missing in the model"))
        continue
    if key not in block:
        failures.append((port, f"{figure} {edge} against {clock} missing in the block"))
        continue
    optimism = SIGN[figure] * (model[key] - block[key])
    compared.append((optimism, port, clock, figure, edge, block[key], model[key]))
    if optimism > args.limit:
        failures.append((port, f"{figure} {edge} against {clock} optimistic by {optimism:.1f} ps "
                               f"(block {block[key]:.1f}, model {model[key]:.1f})"))

if args.report:
    with open(args.report, "w") as report:
        report.write("port\tclock\tfigure\ttransition\tblock\tmodel\toptimism\n")
        for optimism, port, clock, figure, edge, block_value, model_value in sorted(compared, key=lambda row: row[1:5]):
            report.write(f"{port}\t{clock}\t{figure}\t{edge}\t{block_value:.2f}\t{model_value:.2f}\t{optimism:.2f}\n")

# Show the worst figure of each kind
print(f"{'figure':8} {'port':16} {'clock':8} {'edge':5} {'block':>9} {'model':>9} {'optimism':>9}")
for figure in SIGN:
    rows = [row for row in compared if row[3] == figure]
    if rows:
        optimism, port, clock, figure, edge, block_value, model_value = max(rows)
        print(f"{figure:8} {port:16} {clock:8} {edge:5} {block_value:9.1f} {model_value:9.1f} {optimism:9.1f}")
for port, message in failures[:20]:
    print(f"views-compare {args.corner}: {port}: {message}")
if len(failures) > 20:
    print(f"views-compare {args.corner}: {len(failures) - 20} more failures")

worst = max(compared, default=None)
worst_text = f"worst optimism {worst[0]:.1f} ps ({worst[1]} {worst[3]} {worst[4]})" if worst else "nothing compared"
ports = len(set(block_ports) & set(model_ports))
verdict = "FAIL" if failures or not compared else "PASS"
print(f"views-compare {args.corner}: {verdict}, {ports} ports compared ({len(compared)} figures, "
      f"{len(block_held)} held by the mode), {worst_text}, limit {args.limit:.1f} ps, {len(failures)} failures")
sys.exit(1 if verdict == "FAIL" else 0)
