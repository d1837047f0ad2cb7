#!/usr/bin/env python3
"""Spare cells of a netlist, and a copy of the netlist without the unused ones."""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# A spare is known by its name, spare_NNN_<cell>. It is unused while every
# input sits on its own cluster's tie net (spare_NNN_lo, or spare_NNN_hi for
# RESET_B) and its output drives nothing. Once a metal-only change joins it
# to logic it is used, and every check treats it like any other cell. A spare
# in neither state is reported, never taken for an unused one.
PREFIX = "spare_"
CLUSTER = re.compile(r"^(spare_\d+)_")
TIE_NET = re.compile(r"^(spare_\d+)_(lo|hi)$")
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef" / "sky130_fd_sc_hd_merged.lef"

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*?\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(\\\S+|\w+)\s*;\s*\n", re.M)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
UNUSED, USED, ODD = "unused", "used", "odd"


class SpareError(Exception):
    def __init__(self, message, states=None):
        super().__init__(message)
        self.states = states or {}


def is_spare(name):
    return name.lstrip("\\").startswith(PREFIX)


def cluster_of(name):
    match = CLUSTER.match(name.lstrip("\\"))
    return match.group(1) if match else None


def tie_net(cluster, pin):
    return f"{cluster}_hi" if pin == "RESET_B" else f"{cluster}_lo"


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_directions(path=LEF):
    """Signal pin directions of every cell in a LEF, by master and pin."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SpareError(f"cannot read pin directions: {error}")
    directions = {}
    master = pin = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, pin = words[1], None
            directions[master] = {}
        elif words[0] == "PIN" and master:
            pin = words[1]
            directions[master][pin] = None
        elif words[0] == "DIRECTION" and pin:
            directions[master][pin] = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            del directions[master][pin]
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not directions:
        raise SpareError(f"no cell in {path}")
    return directions


# NETLIST

def read_netlist(text):
    """Cells with their pins' nets, and the pins on each net.

    A port is listed on its nets as ("PIN", port) and a net that an assign
    names as ("ASSIGN", net).
    """
    cells = {}
    spans = {}
    connections = defaultdict(list)
    for match in STATEMENT.finditer(text):
        kind, name, body = match.groups()
        if kind in KEYWORDS:
            continue
        name = net_name(name)
        pins = {}
        for pin, net in PIN.findall(body):
            parts = [net_name(part) for part in net.strip("{} \n").split(",")] if net.startswith("{") else [net_name(net)]
            parts = [part for part in parts if part]
            if not parts:
                continue
            pins[pin] = parts[0] if len(parts) == 1 else net_name(net)
            for part in parts:
                connections[part].append((name, pin))
        cells[name] = (kind, pins)
        spans[name] = match.span()

    ports = set()
    for match in PORT.finditer(text):
        ports |= {net_name(item) for item in match.group(1).split(",")}
    for net in connections:
        if net.split("[")[0] in ports:
            connections[net].append(("PIN", net.split("[")[0]))
    for match in ASSIGN.finditer(text):
        for side in match.groups():
            for net in NAME.findall(side):
                connections[net_name(net)].append(("ASSIGN", net_name(net)))
    return cells, spans, connections


# STATES

def classify(spares, connections, directions):
    """Sorts spare cells into unused, used and odd ones.

    spares maps each spare to its master and its pins' nets, connections
    each net to the (cell, pin) pairs on it. Returns the state of each spare
    and, for an odd one, what is wrong with it.
    """
    def others(net, name, pin):
        return [item for item in connections.get(net, ()) if item != (name, pin)]

    states = {}
    ties = []
    for name, (master, nets) in spares.items():
        if master not in directions:
            raise SpareError(f"no pin directions for {master}, the master of {name}")
        pins = directions[master]
        strange = [pin for pin in nets if pins.get(pin) not in ("INPUT", "OUTPUT")]
        if strange:
            raise SpareError(f"{name} has pin {strange[0]}, which {master} lists as neither input nor output")
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if not inputs:
            ties.append((name, nets, outputs))
            continue
        cluster = cluster_of(name)
        if cluster is None:
            states[name] = (ODD, "no cluster number in its name")
            continue

        # Gates and flops
        moved = [pin for pin in inputs if nets.get(pin) != tie_net(cluster, pin)]
        loads = [nets[pin] for pin in outputs if nets.get(pin) and others(nets[pin], name, pin)]
        if not moved and not loads:
            states[name] = (UNUSED, "")
            continue
        wiring = []
        problems = 0
        for pin in moved:
            net = nets.get(pin)
            tie = TIE_NET.match(net or "")
            if net is None:
                wiring.append(f"{pin} open")
                problems += 1
            elif tie and tie.group(1) != cluster:
                wiring.append(f"{pin} on {net}, the tie net of another cluster")
                problems += 1
            else:
                wiring.append(f"{pin} on {net}")
        for pin in outputs:
            if TIE_NET.match(nets.get(pin) or ""):
                wiring.append(f"{pin} drives the tie net {nets[pin]}")
                problems += 1
        if not loads:
            wiring.append("output open")
            problems += 1
        elif not moved:
            wiring.append(f"every input tied while the output drives {loads[0]}")
            problems += 1
        if problems:
            states[name] = (ODD, ", ".join(wiring))
            continue
        states[name] = (USED, "")

    # Tie cells, which are used while a kept spare of their cluster reads them
    for name, nets, outputs in ties:
        cluster = cluster_of(name)
        problems = []
        readers = []
        for pin in outputs:
            net = nets.get(pin)
            if net is None:
                continue
            if cluster is None or net != f"{cluster}_{pin.lower()}":
                problems.append(f"{pin} on {net}")
            readers += others(net, name, pin)
        foreign = [owner for owner, _ in readers if owner not in spares or cluster_of(owner) != cluster]
        if foreign:
            problems.append(f"its tie net also reaches {foreign[0]}")
        if problems:
            states[name] = (ODD, "; ".join(problems))
        elif any(states.get(owner, (USED,))[0] != UNUSED for owner, _ in readers):
            states[name] = (USED, "")
        else:
            states[name] = (UNUSED, "")
    return states


def netlist_states(cells, connections, directions=None):
    """States of the spare cells of a netlist read by read_netlist."""
    spares = {name: cell for name, cell in cells.items() if is_spare(name)}
    if not spares:
        return {}
    return classify(spares, connections, directions or read_directions())


def used_spares(states):
    return sorted(name for name, (state, _) in states.items() if state == USED)


def odd_spares(states):
    return sorted((name, reason) for name, (state, reason) in states.items() if state == ODD)


# STRIP

def strip(text, directions=None):
    """Returns the text without its unused spares, every spare's state and the nets left out."""
    cells, spans, connections = read_netlist(text)
    states = netlist_states(cells, connections, directions)
    unused = {name for name, (state, _) in states.items() if state == UNUSED}

    # An unused spare's nets are its cluster's tie nets, which only the
    # cluster's own spares may read, or an output net that nothing else reads.
    # A used spare may leave an input it does not need on its own tie net,
    # and its tie cell is then kept with it.
    shared = set()
    for name in unused:
        cluster = cluster_of(name)
        for net in cells[name][1].values():
            for owner, _ in connections.get(net, ()):
                if owner not in states or cluster_of(owner) != cluster:
                    shared.add(net)
    if shared:
        shared = sorted(shared)
        raise SpareError(f"{len(shared)} nets join an unused spare cell to other logic or a port, "
                         f"such as {', '.join(shared[:4])}", states)

    dropped_nets = set()
    for name in unused:
        for net in cells[name][1].values():
            if all(owner in unused for owner, _ in connections[net]):
                dropped_nets.add(net)
    kept = []
    last = 0
    for start, end in sorted(spans[name] for name in unused):
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    stripped = WIRE.sub(lambda match: "" if net_name(match.group(1)) in dropped_nets else match.group(0), "".join(kept))

    # The copy must hold every other cell and none of what was left out.
    left_cells, _, left_connections = read_netlist(stripped)
    if set(left_cells) != set(cells) - unused:
        raise SpareError(f"the copy holds {len(left_cells)} cells, not the {len(cells) - len(unused)} expected")
    declared = {net_name(match.group(1)) for match in WIRE.finditer(stripped)}
    left_over = sorted(dropped_nets & (set(left_connections) | declared))
    if left_over:
        raise SpareError(f"the copy still names {len(left_over)} nets of unused spares, such as {left_over[0]}")
    return stripped, states, dropped_nets


def report_odd(states):
    for name, reason in odd_spares(states):
        print(f"spares: {name} is neither used nor unused: {reason}")


def summary(states):
    counts = defaultdict(int)
    for state, _ in states.values():
        counts[state] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist without its unused spare cells, or lists its used ones.")
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--list", action="store_true", help="list the used and odd spares instead of writing a copy")
    arguments = parser.parse_args()
    if not arguments.list and arguments.output is None:
        parser.error("an output netlist is needed unless --list is given")

    text = Path(arguments.netlist).read_text()
    try:
        if arguments.list:
            cells, _, connections = read_netlist(text)
            states = netlist_states(cells, connections)
        else:
            stripped, states, nets = strip(text)
    except SpareError as error:
        report_odd(error.states)
        sys.exit(f"spares: {error}")

    counts = summary(states)
    report_odd(states)
    if arguments.list:
        for name in used_spares(states):
            print(f"used\t{name}\t{cells[name][0]}")
        print(f"spares: {len(states)} spare cells in {arguments.netlist}, {counts[USED]} used, "
              f"{counts[UNUSED]} unused, {counts[ODD]} neither")
        return
    Path(arguments.output).write_text(stripped)
    print(f"spares: {counts[UNUSED]} unused spare cells on {len(nets)} nets left out of {arguments.netlist}, "
          f"{counts[USED]} used and {counts[ODD]} odd ones kept")


if __name__ == "__main__":
    main()
