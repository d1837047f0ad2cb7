#!/usr/bin/env python3
"""Antenna verdict of the scratch session, before the splice."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antennas.py LOG REPORT")
    log = Path(sys.argv[1]).read_text()
    report = Path(sys.argv[2])
    if not report.exists():
        sys.exit(f"antennas: no report {report}")
    counts = {}
    for kind, code in (("net", "ANT-0002"), ("pin", "ANT-0001")):
        found = re.findall(rf"\[INFO {code}\] Found (\d+) {kind} violations", log)
        if len(found) != 1:
            sys.exit(f"antennas: {len(found)} lines of {code} in {sys.argv[1]}, expected one")
        counts[kind] = int(found[0])
    if re.search(r"diode", log, re.I):
        sys.exit(f"antennas: the scratch session mentions diodes, see {sys.argv[1]}")
    jumpers = sum(int(n) for n in re.findall(r"Inserted (\d+) jumpers", log))
    if counts["net"] or counts["pin"]:
        sys.exit(f"antennas: FAIL {counts['net']} nets and {counts['pin']} pins over the ratio, see {report}")
    print(f"antennas: 0 nets and 0 pins over the ratio, {jumpers} layer jumpers from the router, no diode")


if __name__ == "__main__":
    main()
