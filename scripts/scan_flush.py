#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import spares

CHAINS = 16
MARGIN = 8

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        cells, _, connections = spares.read_netlist(text)
        self.spare_states = spares.netlist_states(cells, connections)
        self.alias = {}
        self.loads = {}
        self.scan_flops = 0
        self.spare_flops = 0
        self.used_spare_flops = []
        self.plain_flops = []
        for kind, name, body in INSTANCE.findall(text):
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
            # Only an unused spare flop stays off the chains. A used one, or
            # one that is neither, is a chain flop like any other.
            state = self.spare_states.get(net_name(name), (None,))[0]
            if "SCD" in pins and state == spares.UNUSED:
                self.spare_flops += 1
            elif "SCD" in pins:
                self.scan_flops += 1
                if state == spares.USED:
                    self.used_spare_flops.append(net_name(name))
            elif "CLK" in pins and ("Q" in pins or "Q_N" in pins):
                self.plain_flops.append(net_name(name))
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((net_name(name), pin, pins))
        for left, right in ASSIGN.findall(text):
            self.join(net_name(left), net_name(right))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


def trace_chain(netlist, chain, classes):
    """Follows scan_in[chain] through scan flops, buffers and inverters.

    A buffer is a cell with pins A and X alone, an inverter one with A and Y.
    """
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    inversions = 0
    flops = []
    seen = set()
    while True:
        next_flops = []
        reached_end = False
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, parity = stack.pop()
            root = netlist.find(current)
            if root in visited:
                continue
            visited.add(root)
            if end in classes.get(root, ()):
                reached_end = True
                end_parity = parity
            for member in classes.get(root, [current]):
                for name, pin, pins in netlist.loads.get(member, ()):
                    if pin == "SCD":
                        next_flops.append((name, parity, pins))
                    elif set(pins) == {"A", "X"}:
                        stack.append((pins["X"], parity))
                    elif set(pins) == {"A", "Y"}:
                        stack.append((pins["Y"], parity ^ 1))
        if len(next_flops) > 1:
            names = ", ".join(name for name, _, _ in next_flops[:4])
            return None, inversions, f"branches after {len(flops)} flops into {names}"
        if next_flops:
            name, parity, pins = next_flops[0]
            if name in seen:
                return None, inversions, f"loops back to {name}"
            seen.add(name)
            flops.append(name)
            inversions ^= parity
            if "Q" not in pins:
                return None, inversions, f"{name} has no Q net"
            net = pins["Q"]
            continue
        if reached_end:
            return flops, inversions ^ end_parity, "reaches scan_out"
        return None, inversions, f"stops after {len(flops)} flops at net {net}"


def prepare(arguments):
    try:
        netlist = Netlist(arguments.netlist)
    except spares.SpareError as error:
        sys.exit(f"scan flush: {error}")
    if netlist.scan_flops == 0:
        sys.exit(f"scan flush: {arguments.netlist} holds no scan flop")

    classes = {}
    for net in set(netlist.loads) | set(netlist.alias) | {f"scan_out[{c}]" for c in range(CHAINS)}:
        classes.setdefault(netlist.find(net), []).append(net)

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    on_chains = 0
    longest = 0
    for chain in range(CHAINS):
        flops, inversions, note = trace_chain(netlist, chain, classes)
        if flops is None:
            rows.append(f"{chain}\t-\t{inversions}\t{note}")
            print(f"scan flush: chain {chain:2d} {note}")
            continue
        on_chains += len(flops)
        longest = max(longest, len(flops))
        rows.append(f"{chain}\t{len(flops)}\t{inversions}\t{flops[0]} .. {flops[-1]}")
    (folder / "chains.tsv").write_text("chain\tlength\tinversions\tflops\n" + "\n".join(rows) + "\n")
    for name, reason in spares.odd_spares(netlist.spare_states):
        print(f"scan flush: {name} is neither a used nor an unused spare: {reason}")
    print(f"scan flush: {on_chains} of {netlist.scan_flops} scan flops on traced chains, longest {longest}, "
          f"spare flops in use {len(netlist.used_spare_flops)}, unused spare flops off the chains {netlist.spare_flops}")

    # A chain that could not be traced may be up to every flop long.
    if on_chains < netlist.scan_flops:
        longest = max(longest, netlist.scan_flops - on_chains)
    words = [stream(chain) for chain in range(CHAINS)]
    cycles = longest + len(words[0]) + MARGIN
    with open(folder / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            bits = [words[chain][cycle] if cycle < len(words[chain]) else 0 for chain in range(CHAINS)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    (folder / "plusargs.f").write_text(
        f"+pattern={folder.resolve()}/pattern.mem\n+trace={folder.resolve()}/trace.txt\n+cycles={cycles}\n"
    )
    (folder / "flops.txt").write_text(
        f"scan\t{netlist.scan_flops}\nplain\t{len(netlist.plain_flops)}\n"
        + "".join(f"plain\t{name}\n" for name in netlist.plain_flops[:20])
    )


def stream(chain):
    """Alternating bits, walking ones and zeros, then a chain's own pseudo-random bits."""
    bits = [index % 2 for index in range(32)]
    bits += [0, 0, 1, 1] * 4
    for gap in range(1, 9):
        bits += [1] + [0] * gap
    for gap in range(1, 9):
        bits += [0] + [1] * gap
    state = 0xACE1 ^ (chain * 0x1F35 + 1)
    for _ in range(64):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def judge(arguments):
    folder = Path(arguments.folder)
    trace_path = folder / "trace.txt"
    if not trace_path.exists():
        sys.exit(f"scan flush: no trace in {folder}")
    lines = trace_path.read_text().split()
    if len(lines) < 2 or lines[-2] != "end":
        sys.exit(f"scan flush: {trace_path} ends before the last cycle")
    cycles = int(lines[-1])
    samples = lines[:-2]
    if len(samples) != cycles or any(len(word) != CHAINS for word in samples):
        sys.exit(f"scan flush: {trace_path} holds {len(samples)} words of {cycles}")

    expected = {}
    for row in (folder / "chains.tsv").read_text().splitlines()[1:]:
        chain, length, inversions, note = row.split("\t", 3)
        expected[int(chain)] = (None if length == "-" else int(length), int(inversions), note)
    if sorted(expected) != list(range(CHAINS)):
        sys.exit(f"scan flush: {folder}/chains.tsv does not list {CHAINS} chains")

    passed = 0
    failed = 0
    for chain in range(CHAINS):
        pattern = stream(chain)
        observed = [word[CHAINS - 1 - chain] for word in samples]
        length, inversions, note = expected[chain]
        found = measure(observed, pattern)
        if found is None:
            measured = "no match"
        else:
            measured = f"{found[0]}{' inverted' if found[1] else ''}"
        if length is not None and found == (length, inversions):
            verdict = "PASS"
            passed += 1
        else:
            verdict = "FAIL"
            failed += 1
        traced = "untraced" if length is None else f"{length}{' inverted' if inversions else ''}"
        print(f"scan flush: chain {chain:2d} length {traced:>14} measured {measured:>14} {verdict}"
              + ("" if verdict == "PASS" else f" ({note})"))

    # Every flop must sit on a chain, so flops off the chains count as one more failure.
    counts = dict(line.split("\t", 1) for line in (folder / "flops.txt").read_text().splitlines()[:2])
    scan_flops = int(counts["scan"])
    plain_flops = int(counts["plain"])
    on_chains = sum(length for length, _, _ in expected.values() if length is not None)
    if on_chains == scan_flops and plain_flops == 0:
        print(f"scan flush: all {scan_flops} flops on the chains PASS")
        passed += 1
    else:
        print(f"scan flush: {on_chains} of {scan_flops} scan flops on traced chains, {plain_flops} flops without scan FAIL")
        failed += 1

    print(f"scan flush: {passed} passed, {failed} failed")
    if failed:
        sys.exit(1)


def measure(observed, pattern):
    """Finds the delay and polarity at which scan_out repeats the whole pattern."""
    for delay in range(len(observed) - len(pattern) + 1):
        window = observed[delay:delay + len(pattern)]
        for inverted in (0, 1):
            if all(bit == str(value ^ inverted) for bit, value in zip(window, pattern)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan flush test of a stitched netlist.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="trace the chains and write the pattern and plusargs")
    step.add_argument("netlist")
    step.add_argument("folder")
    step.set_defaults(run=prepare)
    step = steps.add_parser("judge", help="compare the scan_out trace with the pattern")
    step.add_argument("folder")
    step.set_defaults(run=judge)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
