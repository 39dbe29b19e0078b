#!/usr/bin/env python3
"""LEF outline and pin comparison"""

import argparse
import re
import sys


def read_macro(path):
    """Return the macro's size and, for each pin, its direction, use and shapes"""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if size is None:
        sys.exit(f"compare-lef: ERROR, no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit(f"compare-lef: ERROR, pin {name} of {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"compare-lef: ERROR, no pin read from {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("reference")
    arguments = parser.parse_args()

    # Read both views
    size, pins = read_macro(arguments.lef)
    reference_size, reference_pins = read_macro(arguments.reference)
    print(f"compare-lef: {arguments.lef} against {arguments.reference}")

    # Compare outline and pins
    differences = []
    if size != reference_size:
        differences.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            differences.append(f"pin {name} missing")
        elif name not in reference_pins:
            differences.append(f"pin {name} not in the reference")
        elif pins[name] != reference_pins[name]:
            differences.append(f"pin {name} differs: {pins[name]} against {reference_pins[name]}")
    for line in differences[:20]:
        print(f"compare-lef: {line}")
    if differences:
        print(f"compare-lef: FAIL, {len(differences)} differences in outline and pins")
        return 1
    print(f"compare-lef: PASS, size {size[0]} x {size[1]} um and all {len(pins)} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
