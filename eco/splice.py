#!/usr/bin/env python3
"""Splices the wiring of the rerouted nets into the patched DEF."""
import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"splice: no {name} section")
    return match


def entries(body):
    """Net entries by name, each as its full text."""
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", body, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def violations(report):
    """Sources of each violation in the router's report."""
    found = []
    for block in re.split(r"^violation type: ", report, flags=re.M)[1:]:
        kind = block.split("\n", 1)[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        nets = re.findall(r"net:(\S+)", sources.group(1)) if sources else []
        others = re.findall(r"(?:inst|obs|pin):(\S+)", sources.group(1)) if sources else []
        found.append((kind, nets, others))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("drc")
    parser.add_argument("output")
    arguments = parser.parse_args()
    patched = Path(arguments.patched).read_text()
    scratch = Path(arguments.scratch).read_text()
    names = Path(arguments.nets).read_text().split()

    # The scratch session may add no cell: its components must be those of
    # the patched layout.
    if section(patched, "COMPONENTS").group(0) != section(scratch, "COMPONENTS").group(0):
        sys.exit("splice: the scratch session changed the components")

    # Violations between held shapes come from the widened trunks and stay
    # behind in the scratch session. One that touches a rerouted net fails.
    routed = set(names)
    held = 0
    for kind, nets, others in violations(Path(arguments.drc).read_text()):
        if not nets or others or set(nets) & routed:
            sys.exit(f"splice: {kind} of the rerouted wiring: {' '.join(nets + others) or 'no source'}")
        held += 1

    nets = section(patched, "NETS")
    old = entries(nets.group(1))
    new = entries(section(scratch, "NETS").group(1))
    body = nets.group(1)
    for name in names:
        if name not in old or name not in new:
            sys.exit(f"splice: net {name} missing from the {'patched' if name not in old else 'scratch'} DEF")
        if "+ ROUTED" in old[name]:
            sys.exit(f"splice: net {name} still has wiring in the patched DEF")
        if "+ ROUTED" not in new[name]:
            sys.exit(f"splice: net {name} has no wiring in the scratch DEF")
        body = body.replace(old[name], new[name], 1)
    text = patched[:nets.start(1)] + body + patched[nets.end(1):]
    Path(arguments.output).write_text(text)
    print(f"splice: {len(names)} nets spliced into {arguments.output}, "
          f"{held} violations between held shapes left in the scratch session")


if __name__ == "__main__":
    main()
