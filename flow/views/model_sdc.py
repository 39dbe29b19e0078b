#!/usr/bin/env python3
"""Model SDC without port drivers"""

import argparse
import sys

parser = argparse.ArgumentParser(description="Copy an SDC without its set_driving_cell commands.")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Join continued lines, so that a command is dropped whole
commands = []
pending = ""
with open(args.source) as source:
    for line in source:
        pending += line
        if not line.rstrip("\n").endswith("\\"):
            commands.append(pending)
            pending = ""
if pending:
    commands.append(pending)

kept = [command for command in commands if command.split(maxsplit=1)[:1] != ["set_driving_cell"]]
removed = len(commands) - len(kept)

# Stop when nothing was removed, because the model would then count the driver
# into every input arc
if removed == 0:
    print(f"model_sdc: FAIL, no set_driving_cell in {args.source}")
    sys.exit(1)
left = [command for command in kept if "set_driving_cell" in command]
if left:
    print(f"model_sdc: FAIL, set_driving_cell left inside: {left[0].strip()}")
    sys.exit(1)

with open(args.target, "w") as target:
    target.writelines(kept)
print(f"model_sdc: removed {removed} set_driving_cell command(s), wrote {args.target}")
