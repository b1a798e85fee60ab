#!/usr/bin/env python3
"""Verdict of the timing runs with the top level's bus beside the block.

usage: coupling_report.py COUPLING_DIR SOURCE_FILE
Judges setup and hold of the bound runs in both modes at SS and FF. Exits 1
on any negative slack, and 2 on a missing or unreadable run or one that times
no endpoint.
"""

import math
import re
import sys
from pathlib import Path

CONSTRAINTS = re.compile(r"constraints (\S+)$")
RESULT = re.compile(r"(setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+) endpoints ([0-9]+) failing ([0-9]+)$")
ENDPOINT = re.compile(r"\s+(-?[0-9.]+)\s+(\S+)$")
SPEF_LINE = re.compile(r"coupling spef: .*")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")


def fail(message):
    sys.exit(f"coupling report: {message}")


# The runs print slacks to 0.1 ps, so a slack just below zero reads -0.0 and
# is kept as negative by its sign.
def negative(slack):
    return math.copysign(1.0, slack) < 0


# check: (WNS, TNS, failing count, {failing endpoint: slack}, timed endpoints)
def read_run(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not text:
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path} ends inside a line")
    lines = text.splitlines()
    constraints = CONSTRAINTS.match(lines[0]) if lines else None
    if not constraints:
        fail(f"{path} does not name its constraints")
    checks = {}
    check = None
    for line in lines[1:]:
        result = RESULT.match(line)
        if result:
            check = result.group(1)
            checks[check] = (float(result.group(2)), float(result.group(3)), int(result.group(5)), {},
                             int(result.group(4)))
            continue
        endpoint = ENDPOINT.match(line)
        if not endpoint or check is None:
            fail(f"{path}: unread line '{line}'")
        checks[check][3][endpoint.group(2)] = float(endpoint.group(1))
    for check in CHECKS:
        if check not in checks:
            fail(f"{path} has no {check} result")
        wns, _, count, failing, timed = checks[check]
        if len(failing) != count:
            fail(f"{path} lists {len(failing)} {check} endpoints of {count}")
        if timed == 0:
            fail(f"{path} times no {check} endpoint")
        if negative(wns) != bool(count):
            fail(f"{path} gives {check} WNS {wns:.1f} with {count} failing endpoints")
    checks["constraints"] = constraints.group(1)
    return checks


def table(title, runs, run, judged):
    print(title)
    print(f"{'mode':6} {'check':6} {'corner':6} {'WNS':>9} {'TNS':>11} {'endpoints':>10} {'failing':>8}"
          + ("  verdict" if judged else ""))
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                wns, tns, count, _, timed = runs[(mode, corner, run)][check]
                verdict = ("  FAIL" if count else "  pass") if judged else ""
                print(f"{mode:6} {check:6} {corner.upper():6} {wns:9.1f} {tns:11.1f} {timed:10d} {count:8d}{verdict}")
    print()


def main():
    if len(sys.argv) != 3:
        fail(__doc__)
    folder = Path(sys.argv[1])
    source_path = Path(sys.argv[2])
    if not source_path.is_file() or len(source_path.read_text().split()) != 2:
        fail(f"{source_path} does not name a database")
    spef_log = folder / "spef.log"
    spef = [line for line in spef_log.read_text().splitlines() if SPEF_LINE.match(line)] \
        if spef_log.is_file() else []
    if len(spef) != 1:
        fail(f"{spef_log} has no summary")
    runs = {(mode, corner, run): read_run(folder / f"{mode}_{corner}_{run}.txt")
            for mode in MODES for corner in CORNERS for run in ("bound", "plain")}

    print(f"database: {source_path.read_text().split()[0]}")
    for mode in MODES:
        files = sorted({runs[(mode, corner, run)]["constraints"] for corner in CORNERS for run in ("bound", "plain")})
        print(f"{mode} constraints: {', '.join(files)}")
    print(spef[0])
    print("bound: bus coupling 2 on late paths and 0 on early ones, clock branches included")
    print("alone: the block without the bus, every coupling capacitance kept as extracted")
    print("slacks in ps")
    print()

    table("judged, the bound:", runs, "bound", True)
    table("not judged, the block alone:", runs, "plain", False)

    failures = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                failing = runs[(mode, corner, "bound")][check][3]
                if failing:
                    failures.append((mode, corner, check, failing, runs[(mode, corner, "plain")][check][3]))
    for mode, corner, check, failing, alone in failures:
        print(f"failing, {mode} {check} at {corner.upper()}: slack at the bound, alone (ps), endpoint")
        for endpoint, slack in sorted(failing.items(), key=lambda item: item[1]):
            before = f"{alone[endpoint]:.1f}" if endpoint in alone else "met"
            print(f"  {slack:8.1f} {before:>8}  {endpoint}")
        print()

    count = sum(len(failing) for _, _, _, failing, _ in failures)
    judged = len(MODES) * len(CORNERS) * len(CHECKS)
    print(f"failing endpoints: {count} in {len(failures)} of {judged} checks")
    print("COUPLING FAIL" if failures else "COUPLING PASS")
    return 1 if failures else 0


# A run that can't be read exits 2. read_run raises the message alone, so that
# xtalk_report.py can read the runs through it.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as error:
        if isinstance(error.code, str):
            sys.stderr.write(error.code + "\n")
            sys.exit(2)
        raise
