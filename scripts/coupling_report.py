#!/usr/bin/env python3
"""Verdict of the timing runs with the top level's bus beside the block.

usage: coupling_report.py COUPLING_DIR SOURCE_FILE
Judges setup and hold of the bound runs in both modes at SS and FF, and the
endpoints of every run. Exits 1 on any negative slack at the bound, on any
unconstrained endpoint that BOUNDED_ENDPOINTS does not list for its mode or
that its run does not bound, and on a shift check that times fewer endpoints
than the func check of the same corner and parasitics. Exits 2 on a missing
or unreadable run or one that times no endpoint.
"""

import math
import re
import sys
from pathlib import Path

CONSTRAINTS = re.compile(r"constraints (\S+)$")
UNCONSTRAINED = re.compile(r"unconstrained endpoints ([0-9]+)$")
UNCONSTRAINED_ENDPOINT = re.compile(r"  unconstrained  (\S+)  (bounded|free)$")
RESULT = re.compile(r"(setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+) endpoints ([0-9]+) failing ([0-9]+)$")
ENDPOINT = re.compile(r"\s+(-?[0-9.]+)\s+(\S+)$")
SPEF_LINE = re.compile(r"coupling spef: .*")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")
RUNS = ("bound", "plain")

# Endpoints that check_setup lists and a run may keep, by mode, each only
# while a set_max_delay bounds it in that run.
BOUNDED_ENDPOINTS = {
    # rst_n has no clock outside the block, so the functional constraints bound
    # its wire to the first synchroniser stage with set_max_delay alone
    ("func", "u_reset_sync.sync_meta$_DFF_P_/D"),
}


def fail(message):
    sys.exit(f"coupling report: {message}")


# The runs print slacks to 0.1 ps, so a slack just below zero reads -0.0 and
# is kept as negative by its sign.
def negative(slack):
    return math.copysign(1.0, slack) < 0


# check: (WNS, TNS, failing count, {failing endpoint: slack}, timed endpoints),
# and "unconstrained": {endpoint: "bounded" or "free"}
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
    unconstrained = None
    listed = {}
    for line in lines[1:]:
        count = UNCONSTRAINED.match(line)
        if count:
            if unconstrained is not None or check is not None:
                fail(f"{path}: misplaced line '{line}'")
            unconstrained = int(count.group(1))
            continue
        endpoint = UNCONSTRAINED_ENDPOINT.match(line)
        if endpoint:
            if unconstrained is None or check is not None or endpoint.group(1) in listed:
                fail(f"{path}: misplaced line '{line}'")
            listed[endpoint.group(1)] = endpoint.group(2)
            continue
        result = RESULT.match(line)
        if result:
            check = result.group(1)
            if unconstrained is None:
                fail(f"{path} has no count of unconstrained endpoints")
            if check in checks:
                fail(f"{path}: misplaced line '{line}'")
            checks[check] = (float(result.group(2)), float(result.group(3)), int(result.group(5)), {},
                             int(result.group(4)))
            continue
        endpoint = ENDPOINT.match(line)
        if not endpoint or check is None:
            fail(f"{path}: unread line '{line}'")
        checks[check][3][endpoint.group(2)] = float(endpoint.group(1))
    if unconstrained is None:
        fail(f"{path} has no count of unconstrained endpoints")
    if len(listed) != unconstrained:
        fail(f"{path} lists {len(listed)} unconstrained endpoints of {unconstrained}")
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
    checks["unconstrained"] = listed
    return checks


def table(title, runs, run, judge):
    print(title)
    print(f"{'mode':6} {'check':6} {'corner':6} {'WNS':>9} {'TNS':>11} {'endpoints':>10} {'unconstrained':>13} "
          f"{'failing':>8}  verdict")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                wns, tns, count, _, timed = runs[(mode, corner, run)][check]
                unconstrained = len(runs[(mode, corner, run)]["unconstrained"])
                verdict = "FAIL" if judge(mode, corner, check) else "pass"
                print(f"{mode:6} {check:6} {corner.upper():6} {wns:9.1f} {tns:11.1f} {timed:10d} {unconstrained:13d} "
                      f"{count:8d}  {verdict}")
    print()


# unconstrained endpoints of a run that BOUNDED_ENDPOINTS does not cover
def unconstrained_failures(runs, mode, corner, run):
    return {endpoint: state for endpoint, state in runs[(mode, corner, run)]["unconstrained"].items()
            if (mode, endpoint) not in BOUNDED_ENDPOINTS or state != "bounded"}


# a shift check that times fewer endpoints than the func check beside it
def short(runs, corner, run, check):
    return runs[("shift", corner, run)][check][4] < runs[("func", corner, run)][check][4]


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
            for mode in MODES for corner in CORNERS for run in RUNS}

    print(f"database: {source_path.read_text().split()[0]}")
    for mode in MODES:
        files = sorted({runs[(mode, corner, run)]["constraints"] for corner in CORNERS for run in RUNS})
        print(f"{mode} constraints: {', '.join(files)}")
    print(spef[0])
    print("bound: bus coupling 2 on late paths and 0 on early ones, clock branches included")
    print("alone: the block without the bus, every coupling capacitance kept as extracted")
    print("every run: no unconstrained endpoint beyond the listed ones, and shift timing at least the endpoints of func")
    print("slacks in ps")
    print()

    unconstrained = {key: unconstrained_failures(runs, *key) for key in runs}
    shortfalls = [(corner, run, check) for corner in CORNERS for run in RUNS for check in CHECKS
                  if short(runs, corner, run, check)]

    def endpoints_fail(mode, corner, run, check):
        return bool(unconstrained[(mode, corner, run)]) or (mode == "shift" and (corner, run, check) in shortfalls)

    table("judged, the bound:", runs, "bound",
          lambda mode, corner, check: runs[(mode, corner, "bound")][check][2] > 0
          or endpoints_fail(mode, corner, "bound", check))
    table("the block alone, endpoints judged and slack not:", runs, "plain",
          lambda mode, corner, check: endpoints_fail(mode, corner, "plain", check))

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

    kept = sorted({(mode, endpoint) for (mode, corner, run), checks in runs.items()
                   for endpoint in checks["unconstrained"] if endpoint not in unconstrained[(mode, corner, run)]})
    for mode, endpoint in kept:
        print(f"listed, {mode}: {endpoint}, unconstrained and bounded by set_max_delay")
    for (mode, corner, run), endpoints in unconstrained.items():
        if endpoints:
            print(f"unconstrained endpoints, {mode} {run} at {corner.upper()}: {len(endpoints)}")
            for endpoint, state in sorted(endpoints.items()):
                print(f"  {endpoint}  {state}")
    for corner, run, check in shortfalls:
        print(f"short, shift {check} {run} at {corner.upper()}: {runs[('shift', corner, run)][check][4]} endpoints "
              f"timed, func {runs[('func', corner, run)][check][4]}")
    print()

    count = sum(len(failing) for _, _, _, failing, _ in failures)
    judged = len(MODES) * len(CORNERS) * len(CHECKS)
    untimed = [key for key, endpoints in unconstrained.items() if endpoints]
    print(f"failing endpoints: {count} in {len(failures)} of {judged} checks")
    print(f"runs with unconstrained endpoints: {len(untimed)} of {len(runs)}, "
          f"shift checks with fewer endpoints than func: {len(shortfalls)} of {len(CORNERS) * len(RUNS) * len(CHECKS)}")
    passed = not failures and not untimed and not shortfalls
    print("COUPLING PASS" if passed else "COUPLING FAIL")
    return 0 if passed else 1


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
