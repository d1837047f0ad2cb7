#!/usr/bin/env python3
"""Spare cells of a netlist, and a copy of the netlist without them."""
import argparse
import re
import sys
from pathlib import Path

# Spare cells are known by their names alone. A spare's inputs are tied to
# its cluster's tie cell and its outputs are open, so a netlist without the
# spares has the same function, as long as no other cell shares a net with
# one. strip checks exactly that before it drops them.
PREFIX = "spare_"

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*?\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def is_spare(name):
    return name.lstrip("\\").startswith(PREFIX)


def strip(text):
    """Returns the text without spare cells, and their count."""
    spare_nets = set()
    other_nets = set()
    spans = []
    spares = 0
    for match in STATEMENT.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        nets = {net.strip().lstrip("\\").rstrip() for _, net in PIN.findall(body) if net.strip()}
        if is_spare(name):
            spares += 1
            spare_nets |= nets
            spans.append(match.span())
        else:
            other_nets |= nets
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports |= {item.strip().lstrip("\\") for item in match.group(1).split(",")}
    shared = sorted((spare_nets & other_nets) | (spare_nets & ports))
    if shared:
        sys.exit(f"spares: {len(shared)} nets join a spare cell to other logic or a port, "
                 f"such as {', '.join(shared[:4])}")
    for net in spare_nets:
        if not net.startswith(PREFIX):
            sys.exit(f"spares: a spare cell drives or reads {net}, which is not a spare net")
    kept = []
    last = 0
    for start, end in spans:
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    stripped = "".join(kept)
    stripped = re.sub(rf"^\s*wire\s+{PREFIX}\w+\s*;\s*\n", "", stripped, flags=re.M)
    return stripped, spares, len(spare_nets)


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist without its spare cells.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    stripped, spares, nets = strip(text)
    if PREFIX in stripped:
        sys.exit(f"spares: a name beginning with {PREFIX} is left in {arguments.output}")
    Path(arguments.output).write_text(stripped)
    print(f"spares: {spares} spare cells on {nets} tie nets left out of {arguments.netlist}")


if __name__ == "__main__":
    main()
