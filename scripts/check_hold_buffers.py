#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 2.0
HOLD_NAME = re.compile(r"^hold\d+$")          # the name hold repair gives each buffer it inserts
SKIPPED_CELLS = re.compile(r"^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap|fakediode)")


class Failure(Exception):
    pass


# READERS

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = float(words[1]) * float(words[3])
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[:2] == ["END", master]:
                master = None
    if not sizes:
        raise Failure("no MACRO with a SIZE in " + " ".join(map(str, paths)))
    return sizes, blocks


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: cannot read component '{entry.strip()[:80]}'")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS gives {section.group(1)}, {len(components)} read")
    return components


# CHECK

def check(def_path, lef_paths, logged):
    sizes, blocks = read_lef_sizes(lef_paths)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in read_components(def_path):
        if master not in sizes:
            raise Failure(f"{def_path}: {name} is a {master}, which no LEF holds")
        if master in blocks or SKIPPED_CELLS.match(master):
            continue
        cell_area += sizes[master]
        if HOLD_NAME.match(name):
            hold_area += sizes[master]
            hold_count += 1
    if cell_area == 0:
        raise Failure(f"{def_path}: no standard cells")

    failed = False
    if logged is not None:
        # Later repair may take some out again, so only more cells than the
        # repair inserted, or none where it inserted some, mean a wrong rule.
        if hold_count > logged or (logged and not hold_count):
            print(f"FAIL  hold buffers by name {hold_count}, inserted by hold repair {logged}")
            failed = True
        else:
            print(f"INFO  hold buffers by name {hold_count}, inserted by hold repair {logged}")

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < LIMIT_PERCENT else "FAIL"
    print(f"{verdict}  hold-buffer share {share:.2f}% of {cell_area:.0f} um2 of standard cells, "
          f"limit {LIMIT_PERCENT:.1f}%: {hold_count} cells, {hold_area:.0f} um2")
    return not failed and verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer share of the standard-cell area of a layout.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("--logged", type=int, help="number of buffers that hold repair reported inserting")
    args = parser.parse_args()
    try:
        passed = check(args.def_file, args.lef, args.logged)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL  hold buffers not measured: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
