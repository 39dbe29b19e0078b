#!/usr/bin/env python3
"""Session slack against sign-off's figures."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(report_path, database):
    """Sign-off's WNS in ps by (mode, corner, check), and the problems found."""
    problems = []
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return {}, [f"can't read sign-off's report {report_path}: {error}"]

    # The report must belong to the database that the sessions read
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.odb")}
    if len(databases) != 1:
        problems.append(f"{report_path} names {len(databases)} final databases among its inputs, not one")
    elif sha256(database) != next(iter(databases.values())):
        problems.append(f"{database} is not the database that sign-off timed ({next(iter(databases))})")

    figures = {}
    found = report.get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                field = f"{check}_slack_{mode}_{corner}_ns"
                value = found.get(field)
                if not isinstance(value, (int, float)):
                    problems.append(f"sign-off's report has no figure {field}")
                    continue
                figures[mode, corner, check] = value * 1000.0
    return figures, problems


def session_figures(log_directory):
    """The sessions' WNS in ps by (mode, corner, check), and the problems found."""
    problems = []
    figures = {}
    line_pattern = re.compile(r"^SESSION (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$", re.MULTILINE)
    for mode in MODES:
        for corner in CORNERS:
            log = Path(log_directory) / f"{mode}_{corner}.log"
            try:
                text = log.read_text(errors="replace")
            except OSError:
                problems.append(f"no session log {log}")
                continue
            lines = [match for match in line_pattern.finditer(text) if match.group(1, 2) == (mode, corner)]
            if len(lines) != 1:
                problems.append(f"{log} holds {len(lines)} SESSION lines for {mode} at {corner}, not one")
                continue
            figures[mode, corner, "setup"] = float(lines[0].group(3))
            figures[mode, corner, "hold"] = float(lines[0].group(4))
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--database", required=True, help="the final database that the sessions read")
    parser.add_argument("--logs", required=True, help="folder of the session logs, MODE_CORNER.log")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    arguments = parser.parse_args()

    # Gather both sides
    signoff, problems = signoff_figures(arguments.report, arguments.database)
    session, session_problems = session_figures(arguments.logs)
    problems += session_problems

    # Compare each pair
    print(f"timing-correlation: sessions in {arguments.logs}, sign-off {arguments.report}")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'session (ps)':>13} {'sign-off (ps)':>14} {'difference':>11}  verdict")
    misses = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                if key not in session or key not in signoff:
                    shown = [f"{side[key]:13.3f}" if key in side else f"{'missing':>13}" for side in (session, signoff)]
                    print(f"{mode:<6} {corner:<6} {check:<6} {shown[0]} {shown[1]:>14} {'':>11}  FAIL")
                    misses += 1
                    continue
                difference = session[key] - signoff[key]
                verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
                if verdict == "FAIL":
                    misses += 1
                print(f"{mode:<6} {corner:<6} {check:<6} {session[key]:13.3f} {signoff[key]:14.3f} {difference:+11.3f}  {verdict}")

    for problem in problems:
        print(f"timing-correlation: ERROR {problem}")
    if misses or problems:
        print(f"timing-correlation: FAIL, {misses} of {len(MODES) * len(CORNERS) * len(CHECKS)} pairs differ by more than "
              f"{arguments.tolerance} ps or are missing, and {len(problems)} errors")
        return 1
    print(f"timing-correlation: PASS, every pair within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
