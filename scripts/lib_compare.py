#!/usr/bin/env python3
"""Differences between the timing arcs of two timing models of the block.

usage: lib_compare.py OLD.lib NEW.lib [COUNT]
Prints the largest change of each arc table (ps), the COUNT largest first,
and the tables that only one model has. Exits 1 when the two models do not
have the same tables, and 2 on a file that can't be read or an arc without
tables.
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{")
VALUES = re.compile(r'^\s*values\((.*)\);?\s*$')


def fail(message):
    sys.stderr.write(f"lib compare: {message}\n")
    sys.exit(2)


# {(pin, related pin, timing type, table): [values]}
def read_arcs(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    arcs = {}
    pin = arc = table = None
    depth = timing_depth = 0
    for number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            if pin is None:
                fail(f"{path}:{number}: timing group outside a pin")
            arc = {"tables": {}}
            timing_depth = depth + 1
        elif arc is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                arc[attribute.group(1)] = attribute.group(2)
            match = TABLE.match(line)
            if match:
                table = match.group(1)
            values = VALUES.match(line)
            if values and table:
                text = values.group(1).replace('"', "").replace("\\", "")
                arc["tables"].setdefault(table, []).extend(float(v) for v in text.split(",") if v.strip())
        depth += line.count("{") - line.count("}")
        if arc is not None and depth < timing_depth:
            if not arc["tables"]:
                fail(f"{path}:{number}: arc of pin {pin} has no table")
            for name, values in arc["tables"].items():
                arcs[(pin, arc.get("related_pin", ""), arc.get("timing_type", "combinational"), name)] = values
            arc = table = None
    if depth != 0:
        fail(f"{path} ends inside a group")
    if not arcs:
        fail(f"{path} has no timing arcs")
    return arcs


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.strip())
    old = read_arcs(sys.argv[1])
    new = read_arcs(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20

    changes = []
    for key in sorted(old.keys() & new.keys()):
        if len(old[key]) != len(new[key]):
            fail(f"table {' '.join(key)} has {len(old[key])} values in one model and {len(new[key])} in the other")
        delta = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        changes.append((delta, key))
    changes.sort(key=lambda change: -abs(change[0]))

    print(f"{len(changes)} tables in both models, largest change {abs(changes[0][0]):.1f} ps")
    print(f"{'change':>9}  pin, related pin, timing type, table")
    for delta, key in changes[:count]:
        print(f"{delta:9.1f}  {', '.join(key)}")
    missing = 0
    for name, only in (("old", old.keys() - new.keys()), ("new", new.keys() - old.keys())):
        for key in sorted(only)[:count]:
            print(f"only in the {name} model: {', '.join(key)}")
        if only:
            print(f"{len(only)} tables only in the {name} model")
        missing += len(only)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
