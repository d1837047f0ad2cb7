#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bh][0-9a-fA-F]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


# NETLIST
# A flat structural netlist as synthesis writes it: ports, wires, and cell
# instances with named pin connections. Buses are split into bits, most
# significant first, as in the text.
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif name is not None:
                self.tokens.append(("id", name))
            elif constant is not None:
                self.tokens.append(("const", constant))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("sym", symbol))
        self.position = 0
        self.parse()
        del self.tokens

    def error(self, message):
        nearby = " ".join(word for _, word in self.tokens[max(0, self.position - 4):self.position + 4])
        raise NetlistError(f"{self.path}: {message} near '{nearby}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, word):
        if self.next()[1] != word:
            self.position -= 1
            self.error(f"expected '{word}'")

    def parse(self):
        while self.next()[1] != "module":
            pass
        self.top = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.error("assign statements are not supported")
            elif kind == "id":
                self.instance(word)
            else:
                self.position -= 1
                self.error("unexpected token")

    def declaration(self, kind):
        width = None
        if self.tokens[self.position][1] == "[":
            self.next()
            msb = int(self.next()[1])
            self.expect(":")
            lsb = int(self.next()[1])
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.next()[1]
            if width:
                self.vectors[name] = width
            if kind != "wire":
                self.ports[name] = kind
            separator = self.next()[1]
            if separator == ";":
                return
            if separator != ",":
                self.position -= 1
                self.error("bad declaration")

    def instance(self, cell):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while True:
            word = self.next()[1]
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                self.position -= 1
                self.error("expected a named pin")
            pin = self.next()[1]
            self.expect("(")
            if self.tokens[self.position][1] == ")":
                bits = []
            else:
                bits = self.expression()
            self.expect(")")
            pins[pin] = bits
        self.expect(";")
        if name in self.instances:
            self.error(f"instance {name} twice")
        self.instances[name] = (cell, pins)

    def expression(self):
        kind, word = self.next()
        if word == "{":
            bits = []
            while True:
                if self.tokens[self.position][1] == "}":
                    self.next()
                    return bits
                if self.tokens[self.position][1] == ",":
                    self.next()
                    continue
                bits.extend(self.expression())
        if kind == "const":
            width, value = word.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if kind != "id":
            self.position -= 1
            self.error("bad expression")
        if self.tokens[self.position][1] == "[":
            self.next()
            high = int(self.next()[1])
            low = high
            if self.tokens[self.position][1] == ":":
                self.next()
                low = int(self.next()[1])
            self.expect("]")
        elif word in self.vectors:
            high, low = self.vectors[word]
        else:
            return [word]
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)]


# LIBRARY
# Pin directions, and whether a cell holds state, from the Liberty views.
# An output whose function names only the cell's own inputs is combinational.
def read_library(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                cell = {"pins": {}, "state": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    cell["state"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                    if match:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise NetlistError("no cell in the libraries")
    for name, cell in cells.items():
        inputs = {pin for pin, value in cell["pins"].items() if value["direction"] == "input"}
        outputs = [value for value in cell["pins"].values() if value["direction"] == "output"]
        cell["logic"] = not cell["state"] and bool(outputs) and all(
            value["function"] is not None and set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value["function"])) <= inputs
            for value in outputs)
    return cells


def read_registers(path):
    """source name -> instance, from the register record of synthesis."""
    registers = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            raise NetlistError(f"{path}: unreadable line '{line}'")
        if fields[1] == "kept":
            registers[fields[0]] = fields[2]
    if not registers:
        raise NetlistError(f"{path}: no kept register")
    return registers


class Design:
    def __init__(self, netlist_path, registers_path, cells):
        self.netlist = Netlist(netlist_path)
        self.cells = cells
        self.registers = read_registers(registers_path)
        self.source_of = {instance: source for source, instance in self.registers.items()}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in cells:
                raise NetlistError(f"{netlist_path}: cell {cell} ({name}) is in no library")
            for pin, bits in pins.items():
                if pin not in cells[cell]["pins"]:
                    raise NetlistError(f"{netlist_path}: {cell} has no pin {pin} ({name})")
                direction = cells[cell]["pins"][pin]["direction"]
                for index, net in enumerate(bits):
                    place = (name, pin, len(bits) - 1 - index)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"{netlist_path}: net {net} has two drivers")
                        self.driver[net] = place
                    else:
                        self.loads.setdefault(net, []).append(place)
        for instance in self.registers.values():
            if instance not in self.netlist.instances:
                raise NetlistError(f"{netlist_path}: register {instance} is not in the netlist")

    def is_logic(self, instance):
        return self.cells[self.netlist.instances[instance][0]]["logic"]

    def cone(self, net, cone):
        """Adds the logic cells behind net to cone."""
        stack = [net]
        while stack:
            net = stack.pop()
            if net.startswith("1'b") or net not in self.driver:
                continue
            instance = self.driver[net][0]
            if instance in cone or not self.is_logic(instance):
                continue
            cone.add(instance)
            for pin, bits in self.netlist.instances[instance][1].items():
                if self.cells[self.netlist.instances[instance][0]]["pins"][pin]["direction"] == "input":
                    stack.extend(bits)


def boundary_nets(design, cone):
    nets = set()
    for instance in cone:
        cell, pins = design.netlist.instances[instance]
        for pin, bits in pins.items():
            if design.cells[cell]["pins"][pin]["direction"] == "input":
                nets.update(net for net in bits if design.driver.get(net, (None,))[0] not in cone)
    return nets


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/$'\-]+", text):
        return text
    return "{" + text + "}"


def library_paths(arguments):
    return arguments.liberty


# PLACEHOLDERS
# The frozen netlist gets each register that only the patched netlist has,
# with its data tied low and no clear, so that every register pairs by name
# and a register whose next state reads a new one shows as changed.
def placeholders(arguments):
    cells = read_library(library_paths(arguments))
    frozen = Design(arguments.frozen, arguments.frozen_registers, cells)
    patched = Design(arguments.patched, arguments.patched_registers, cells)
    added = sorted(set(patched.registers) - set(frozen.registers))
    removed = sorted(set(frozen.registers) - set(patched.registers))
    if removed:
        raise NetlistError(f"the patch removes registers, which this ECO flow does not handle: {' '.join(removed[:8])}")
    if not added:
        print("registers: the patched netlist adds no register")

    lines = []
    wires = []
    for source in added:
        instance = patched.registers[source]
        cell, pins = patched.netlist.instances[instance]
        connections = []
        for pin, bits in pins.items():
            direction = cells[cell]["pins"][pin]["direction"]
            if direction == "output":
                for net in bits:
                    if net in frozen.driver or net in frozen.loads or net in frozen.netlist.ports:
                        raise NetlistError(f"net {net} of the new register {source} is also a net of the frozen netlist")
                    wires.append(net)
                connections.append(f".{pin}({' , '.join(chr(92) + net + ' ' for net in bits)})")
            elif pin == "D":
                connections.append(f".{pin}(1'b0)")
            elif pin in ("RESET_B", "SET_B"):
                connections.append(f".{pin}(1'b1)")
            elif pin == "CLK":
                if bits[0] not in frozen.netlist.ports:
                    raise NetlistError(f"the new register {source} is clocked by {bits[0]}, not by a clock port")
                connections.append(f".{pin}({bits[0]})")
            else:
                raise NetlistError(f"the new register {source} has a pin {pin} that no placeholder rule covers")
        lines.append(f"  {cell} \\{instance} ( {', '.join(connections)} );\n")

    text = Path(arguments.frozen).read_text()
    first_wire = text.index("\n  wire ") + 1
    end = text.rindex("endmodule")
    text = text[:first_wire] + "".join(f"  wire \\{net} ;\n" for net in wires) + text[first_wire:end] + "".join(lines) + text[end:]
    Path(arguments.output).write_text(text)
    print(f"registers: {len(added)} new registers as placeholders in {arguments.output}: {' '.join(added)}")
    return 0


# CONES
# Every register whose next state differs, and every new register, gets the
# whole logic cone behind its data pin from the patched netlist. The cones
# are written as Tcl data for the layout, with each net that leaves a cone
# named by the register, port or macro pin that drives it.
def cones(arguments):
    cells = read_library(library_paths(arguments))
    frozen = Design(arguments.frozen, arguments.frozen_registers, cells)
    patched = Design(arguments.patched, arguments.patched_registers, cells)
    added = sorted(set(patched.registers) - set(frozen.registers))

    changed = set()
    for line in Path(arguments.points).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+):(\w+)", line)
        if not match:
            raise NetlistError(f"{arguments.points}: unreadable point '{line}'")
        instance, point = match.groups()
        source = patched.source_of.get(instance)
        if source is None:
            raise NetlistError(f"{arguments.points}: {instance} is not a register of the patched netlist")
        if source in added:
            continue
        if point != "data":
            raise NetlistError(f"{arguments.points}: the {point} of {source} differs, and only data cones are copied")
        changed.add(source)
    if not changed and not added:
        raise NetlistError(f"{arguments.points}: no register changes")

    targets = sorted(changed) + added
    per_register = {}
    union = set()
    for source in targets:
        cell, pins = patched.netlist.instances[patched.registers[source]]
        cone = set()
        patched.cone(pins["D"][0], cone)
        per_register[source] = cone
        union |= cone

    # Buffers of the patched netlist serve its own fanout, so the copy passes
    # through them, and each copied gate starts at the smallest drive of its
    # kind. Timing repair in the layout sizes what the copy needs.
    buffers = set()
    for instance in union:
        cell, pins = patched.netlist.instances[instance]
        inputs = [pin for pin, value in cells[cell]["pins"].items() if value["direction"] == "input"]
        outputs = [value["function"] for value in cells[cell]["pins"].values() if value["direction"] == "output"]
        if inputs == ["A"] and [re.sub(r"[()\s]", "", function or "") for function in outputs] == ["A"]:
            buffers.add(instance)
    copied = union - buffers

    def resolve(net):
        while net in patched.driver and patched.driver[net][0] in buffers:
            net = patched.netlist.instances[patched.driver[net][0]][1]["A"][0]
        return net

    def smallest(cell):
        family = re.sub(r"_\d+$", "", cell)
        if cell.endswith("_0"):
            return cell
        return f"{family}_1" if f"{family}_1" in cells else cell

    # nets of the cones, inside or at the edge
    new_registers = {patched.registers[source] for source in added}
    boundary = {}
    internal = set()
    for instance in sorted(copied) + sorted(new_registers):
        cell, pins = patched.netlist.instances[instance]
        for pin, bits in pins.items():
            direction = cells[cell]["pins"][pin]["direction"]
            for net in map(resolve, bits):
                if instance in new_registers and pin != "D" and direction != "output":
                    continue
                if net.startswith("1'b"):
                    boundary[net] = ("constant", net[-1], "")
                    continue
                driver = patched.driver.get(net)
                if driver is None:
                    if net not in patched.netlist.ports:
                        raise NetlistError(f"net {net} in a cone has no driver")
                    boundary[net] = ("port", net, "")
                elif driver[0] in copied or driver[0] in new_registers:
                    internal.add(net)
                else:
                    driver_name, driver_pin, bit = driver
                    driver_cell = patched.netlist.instances[driver_name][0]
                    if driver_name in patched.source_of:
                        source = patched.source_of[driver_name]
                        boundary[net] = ("register", frozen.registers[source], driver_pin)
                    elif len(patched.netlist.instances[driver_name][1][driver_pin]) > 1:
                        boundary[net] = ("macro", driver_name, f"{driver_pin}[{bit}]")
                    else:
                        boundary[net] = ("cell", driver_name, driver_pin)
                        if driver_name not in frozen.netlist.instances or frozen.netlist.instances[driver_name][0] != driver_cell:
                            raise NetlistError(f"net {net} leaves the cones from {driver_name} ({driver_cell}), which the frozen netlist lacks")

    # the other pins of a new register follow a register of the frozen
    # netlist that shares the net in the patched one
    siblings = {}
    for source in added:
        cell, pins = patched.netlist.instances[patched.registers[source]]
        for pin, bits in pins.items():
            if pin in ("D",) or cells[cell]["pins"][pin]["direction"] == "output":
                continue
            found = []
            for load, load_pin, _ in patched.loads.get(bits[0], []):
                load_source = patched.source_of.get(load)
                if load_pin == pin and load_source in frozen.registers and load_source not in added:
                    found.append(frozen.registers[load_source])
            if not found:
                raise NetlistError(f"no register of the frozen netlist shares the {pin} net of {source}")
            siblings[(source, pin)] = sorted(found)

    # registers near each new one: those at the edge of its cone and those
    # whose cones read it, where the layout puts it
    near = {}
    for source in added:
        instance = patched.registers[source]
        inputs = set()
        for net in boundary_nets(patched, per_register[source]):
            driver = patched.driver.get(net)
            if driver and patched.source_of.get(driver[0]) in frozen.registers:
                inputs.add(frozen.registers[patched.source_of[driver[0]]])
        outputs = [bits[0] for pin, bits in patched.netlist.instances[instance][1].items()
                   if cells[patched.netlist.instances[instance][0]]["pins"][pin]["direction"] == "output"]
        readers = set()
        for reader in changed:
            cone = per_register[reader]
            if any(load in cone for net in outputs for load, _, _ in patched.loads.get(net, [])):
                readers.add(frozen.registers[reader])
        if not inputs or not readers:
            raise NetlistError(f"the new register {source} has no register of the frozen netlist on one side")
        near[source] = (sorted(inputs), sorted(readers))

    # gates of the frozen netlist that only the replaced cones use, which
    # the layout's sweep is expected to remove
    loads = {net: len(places) for net, places in frozen.loads.items()}
    dead = []
    for source in changed:
        net = frozen.netlist.instances[frozen.registers[source]][1]["D"][0]
        loads[net] = loads.get(net, 1) - 1
        dead.append(net)
    swept = set()
    while dead:
        net = dead.pop()
        if loads.get(net, 0) > 0 or net in frozen.netlist.ports or net not in frozen.driver:
            continue
        instance = frozen.driver[net][0]
        if instance in swept or not frozen.is_logic(instance):
            continue
        cell, pins = frozen.netlist.instances[instance]
        outputs = [bits[0] for pin, bits in pins.items() if cells[cell]["pins"][pin]["direction"] == "output"]
        if any(loads.get(output, 0) > 0 for output in outputs):
            continue
        swept.add(instance)
        for pin, bits in pins.items():
            if cells[cell]["pins"][pin]["direction"] == "input":
                for input_net in bits:
                    loads[input_net] = loads.get(input_net, 1) - 1
                    dead.append(input_net)

    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)

    # register list
    with open(folder / "registers.tsv", "w") as handle:
        handle.write(f"# generated by eco/registers.py from {arguments.frozen} and {arguments.patched}\n")
        handle.write("# register\tchange\tinstance\tcone_cells\n")
        for source in targets:
            change = "added" if source in added else "next state"
            handle.write(f"{source}\t{change}\t{patched.registers[source]}\t{len(per_register[source] - buffers)}\n")

    # counts
    masters = {}
    for instance in copied:
        masters[smallest(patched.netlist.instances[instance][0])] = masters.get(smallest(patched.netlist.instances[instance][0]), 0) + 1
    groups = {}
    for source in targets:
        group = re.sub(r"\[\d+\]$", "", source)
        count, cells_in_group = groups.get(group, (0, set()))
        groups[group] = (count + 1, cells_in_group | (per_register[source] - buffers))
    with open(folder / "summary.txt", "w") as handle:
        handle.write(f"registers with a new next state {len(changed)}\n")
        handle.write(f"registers added                 {len(added)}\n")
        handle.write(f"cone cells, union               {len(copied)}\n")
        handle.write(f"buffers passed through          {len(buffers)}\n")
        handle.write(f"cone cells, summed per register {sum(len(cone - buffers) for cone in per_register.values())}\n")
        handle.write(f"frozen gates used only by them  {len(swept)}\n")
        handle.write(f"nets inside the cones           {len(internal)}\n")
        handle.write(f"nets entering the cones         {len(boundary)}\n")
        for group, (count, cells_in_group) in sorted(groups.items()):
            handle.write(f"group {group:40s} {count:3d} registers {len(cells_in_group):5d} cone cells\n")
    print((folder / "summary.txt").read_text(), end="")

    # Tcl data
    names = {net: f"eco_net_{index}" for index, net in enumerate(sorted(internal))}
    with open(folder / "cones.tcl", "w") as handle:
        handle.write(f"# generated by eco/registers.py from {arguments.patched}\n")
        handle.write("set eco_changed {\n")
        for source in sorted(changed):
            data = resolve(patched.netlist.instances[patched.registers[source]][1]["D"][0])
            handle.write(f"  {{{tcl_word(frozen.registers[source])} {names.get(data, tcl_word(data))}}}\n")
        handle.write("}\n")
        handle.write("set eco_added {\n")
        for source in added:
            instance = patched.registers[source]
            cell, pins = patched.netlist.instances[instance]
            connections = []
            for pin, bits in pins.items():
                if (source, pin) in siblings:
                    continue
                net = resolve(bits[0])
                connections += [pin, tcl_word(names.get(net, "")) if net in internal else tcl_word(net)]
            follow = []
            for (added_source, pin), found in siblings.items():
                if added_source == source:
                    follow += [pin, "{" + " ".join(tcl_word(name) for name in found) + "}"]
            handle.write(f"  {{{tcl_word(instance)} {cell} {{{' '.join(connections)}}} {{{' '.join(follow)}}}\n")
            for side in near[source]:
                handle.write(f"    {{{' '.join(tcl_word(name) for name in side)}}}\n")
            handle.write("  }\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for instance in sorted(copied):
            cell, pins = patched.netlist.instances[instance]
            connections = []
            for pin, bits in pins.items():
                net = resolve(bits[0])
                connections += [pin, names[net] if net in internal else tcl_word(net)]
            handle.write(f"  {{{tcl_word(instance)} {smallest(cell)} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            handle.write(f"  {tcl_word(net)} {{{kind} {tcl_word(name)} {tcl_word(pin) if pin else '{}'}}}\n")
        handle.write("}\n")
        handle.write("set eco_drivers {\n")
        for net in sorted(internal):
            instance, pin, _ = patched.driver[net]
            handle.write(f"  {names[net]} {{{tcl_word(instance)} {pin}}}\n")
        handle.write("}\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Registers and logic cones that a functional patch changes.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty view, once for each library")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--frozen-registers", required=True, help="register record of that synthesis")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--patched-registers", required=True, help="register record of that synthesis")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("placeholders", help="the frozen netlist with the new registers added")
    step.add_argument("output")
    step = steps.add_parser("cones", help="register list, counts and cone data")
    step.add_argument("--points", required=True, help="points whose next state differs, one INSTANCE:KIND a line")
    step.add_argument("output", help="folder for registers.tsv, summary.txt and cones.tcl")
    arguments = parser.parse_args()
    try:
        return placeholders(arguments) if arguments.step == "placeholders" else cones(arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"registers: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
