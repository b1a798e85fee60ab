#!/usr/bin/env python3
"""The flow's stages that one make signoff invocation built: each stage log
under the given log folders written since START (seconds since the epoch),
with the time at which it ended (UTC) and the elapsed time that the flow's
tools print. A log without that line (an own step, or one that stopped) shows
'-' and is listed all the same.

usage: stage_times.py START LOG_FOLDER...
"""
import datetime
import os
import re
import sys

ELAPSED = re.compile(r'Elapsed time: (\S+)\[h:\]min:sec')


def main():
    start = float(sys.argv[1])
    rows = []
    for root in sys.argv[2:]:
        if not os.path.isdir(root):
            continue
        for folder, _, names in os.walk(root):
            for name in names:
                if not name.endswith('.log'):
                    continue
                path = os.path.join(folder, name)
                ended = os.path.getmtime(path)
                if ended < start:
                    continue
                elapsed = '-'
                with open(path, errors='replace') as log:
                    for line in log:
                        match = ELAPSED.search(line)
                        if match:
                            elapsed = match.group(1)
                rows.append((ended, os.path.relpath(path), elapsed))
    rows.sort()
    print(f'stages built since {datetime.datetime.fromtimestamp(start, datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC: {len(rows)}')
    print(f'{"ended (UTC)":<20}  {"elapsed":>10}  log')
    for ended, path, elapsed in rows:
        print(f'{datetime.datetime.fromtimestamp(ended, datetime.timezone.utc):%Y-%m-%d %H:%M:%S}  {elapsed:>10}  {path}')


if __name__ == '__main__':
    main()
