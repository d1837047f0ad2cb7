#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "north", "south")

# DEF pin orientations as (x, y) -> (x', y') about the pin origin
TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# READING THE DEF

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( *-?\d+ +-?\d+ *\) *)+);", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( *(-?\d+) +(-?\d+) *\)", die.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise Failure(f"{path}: the die is not a rectangle")
    return int(units.group(1)), (xs[0], ys[0], xs[1], ys[1]), parse_pins(pins.group(1))


def parse_pins(section):
    pins = []
    for body in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        words = body.replace("(", " ( ").replace(")", " ) ").split()
        pin = {"name": words[0], "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 1
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else ""
            if word != "+":
                index += 1
                continue
            if following == "DIRECTION":
                pin["direction"] = words[index + 2].lower()
            elif following == "USE":
                pin["use"] = words[index + 2]
            elif following == "PORT" or (following == "LAYER" and port is None):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if following == "LAYER":
                start = words.index("(", index)
                coordinates = [int(word) for word in words[start:start + 8] if re.fullmatch(r"-?\d+", word)]
                if len(coordinates) < 4:
                    raise Failure(f"pin {pin['name']}: unread LAYER shape")
                port["shapes"].append((words[index + 2], coordinates[:4]))
            elif following in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                port["place"] = (x, y, orient)
            elif following in ("POLYGON", "VIA"):
                raise Failure(f"pin {pin['name']}: {following} shapes are not read")
            index += 2
        pins.append(pin)
    return pins


# PLACING ON EDGES

def port_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise Failure(f"pin {pin['name']} is not placed")
        x, y, orient = port["place"]
        if orient not in TURNS:
            raise Failure(f"pin {pin['name']}: orientation {orient}")
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [TURNS[orient](x0, y0), TURNS[orient](x1, y1)]
            boxes.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                  x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
    if not boxes:
        raise Failure(f"pin {pin['name']} has no shape")
    return boxes


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touched = [edge for edge, hit in zip(EDGES, (x0 == die[0], x1 == die[2], y1 == die[3], y0 == die[1])) if hit]
    if len(touched) != 1:
        return None
    return touched[0]


def place(pins, die, units):
    signals = {edge: [] for edge in EDGES}
    supplies = {edge: {} for edge in EDGES}
    unplaced = []
    for pin in pins:
        for layer, box in port_boxes(pin):
            edge = edge_of(box, die)
            if edge is None:
                unplaced.append(pin["name"])
                continue
            along = (box[1] + box[3]) if edge in ("west", "east") else (box[0] + box[2])
            width = (box[3] - box[1]) if edge in ("west", "east") else (box[2] - box[0])
            position = along / 2 / units
            if pin["use"] in ("POWER", "GROUND"):
                supplies[edge].setdefault((pin["name"], layer, width / units), []).append(position)
            else:
                signals[edge].append((position, pin["name"], pin["direction"], layer))
    if unplaced:
        names = sorted(set(unplaced))
        raise Failure(f"pins on no single die edge ({len(names)}): {', '.join(names[:6])}")
    return signals, supplies


# WRITING

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def positions(values):
    values = sorted(values)
    steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
    if len(steps) == 1:
        return f"{values[0]:.2f}", f"{values[-1]:.2f}", f"{steps.pop():.2f}"
    return ", ".join(f"{value:.2f}" for value in values), "", ""


def write(path, source, signals, supplies, die, units):
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    lines = [
        f".. Generated by scripts/pin_table.py from {source} (make pin-table). Do not edit.",
        "",
        f"The die is {width:.2f} x {height:.2f} um. A position is the centre of the pin shape in um from the",
        "south-west corner of the die, taken along the edge: y on the west and east edges, x on the north",
        "and south edges. Pins are listed from the south end of the west and east edges and from the west",
        "end of the north and south edges.",
        "",
    ]
    for edge in EDGES:
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "~" * len(heading), ""]
        rows = [(f"``{name}``", direction, layer, f"{position:.3f}")
                for position, name, direction, layer in sorted(signals[edge], key=lambda row: (row[0], row[1]))]
        if rows:
            lines += table(("pin", "direction", "layer", "position (um)"), rows) + [""]
        else:
            lines += ["No signal pin.", ""]
        if supplies[edge]:
            rows = []
            for (name, layer, size), values in sorted(supplies[edge].items()):
                first, last, pitch = positions(values)
                rows.append((f"``{name}``", layer, f"{size:.2f}", len(values), first, last, pitch))
            lines += [f"Supply pins on the {edge} edge, each the end of a strap:", ""]
            lines += table(("pin", "layer", "width (um)", "ends", "first (um)", "last (um)", "pitch (um)"), rows) + [""]
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin table of the final DEF, one table per die edge.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        units, die, pins = read_def(arguments.def_file)
        signals, supplies = place(pins, die, units)
        write(arguments.output, Path(arguments.def_file).name, signals, supplies, die, units)
    except (Failure, OSError) as error:
        sys.exit(f"pin table: {error}")
    counts = ", ".join(f"{edge} {len(signals[edge])}" for edge in EDGES)
    print(f"pin table: {sum(len(rows) for rows in signals.values())} signal pins ({counts}), "
          f"{sum(len(v) for edge in EDGES for v in supplies[edge].values())} supply strap ends, written to {arguments.output}")


if __name__ == "__main__":
    main()
