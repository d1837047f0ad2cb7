#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BEGIN = "# REMOVED CELLS (written by eco/frozen_except.py from the ECO layout's list)"
END = "# END OF REMOVED CELLS"


def removed_cells(path):
    names = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise ValueError(f"{path}: unreadable line '{line}'")
        names.append(fields[0].replace("\\", ""))
    if not names:
        raise ValueError(f"{path}: no removed cell")
    return sorted(set(names))


def block(names):
    lines = [BEGIN]
    lines += [f'  "{name}",' for name in names]
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="The removed cells of the ECO layout in the sign-off's [frozen] except list.")
    parser.add_argument("--check", action="store_true", help="compare only, and fail where they differ")
    parser.add_argument("removed", help="the layout's list of removed cells, one NAME<TAB>MASTER a line")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    arguments = parser.parse_args()
    try:
        names = removed_cells(arguments.removed)
        text = Path(arguments.config).read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL  frozen list: {error}")
        return 1
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        print(f"FAIL  frozen list: {arguments.config} has no single block of removed cells")
        return 1
    current = re.findall(r'^\s*"([^"]+)",$', pattern.search(text).group(0), re.M)
    if arguments.check:
        missing = sorted(set(names) - set(current))
        extra = sorted(set(current) - set(names))
        if missing or extra:
            print(f"FAIL  frozen list: {len(missing)} removed cells not listed ({' '.join(missing[:5])}), "
                  f"{len(extra)} listed but not removed ({' '.join(extra[:5])})")
            return 1
        print(f"PASS  frozen list: the {len(names)} removed cells are listed")
        return 0
    Path(arguments.config).write_text(pattern.sub(lambda match: block(names), text))
    print(f"frozen list: {len(names)} removed cells written to {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
