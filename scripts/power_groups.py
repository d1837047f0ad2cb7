#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"sky130_(?:fd|ef)_sc_[a-z]+__(\w+?)(?:_\d+)?$")
FLOP = re.compile(r"(s?e?df|dl[xr])")                  # flip-flops, scan or not, and latches
CLOCK_GATE = re.compile(r"s?dlclkp$")
BUFFER = re.compile(r"(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$")
PHYSICAL = re.compile(r"(fill|decap|tapvpwrvgnd|diode|fakediode)$")
TREE_NAME = re.compile(r"(clk_|clkbuf_|clkload)")        # names that clock tree synthesis and the clock plan give
CLASSES = ["flip-flops", "clock gates", "clock tree", "other logic", "macros"]
GATE_CELL = r"\.u_gate\.u_cell"
GROUPS = [
    ("staging storage", r"g_lane\[\d+\]\.u_lane\.u_staging\.(storage|g_word\[\d+\]\.word)",
     r"g_lane\[\d+\]\.u_lane\.u_staging\.g_word\[\d+\]" + GATE_CELL),
    ("CIC comb value", r"g_lane\[\d+\]\.u_lane\.u_cic\.g_channel\[\d+\]\.comb_value\w*",
     r"g_lane\[\d+\]\.u_lane\.u_cic\.u_comb_value_gate\.u_cell"),
    ("CIC comb delays", r"g_lane\[\d+\]\.u_lane\.u_cic\.g_channel\[\d+\]\.comb_delay\w*",
     r"g_lane\[\d+\]\.u_lane\.u_cic\.u_comb_delay_gate\.u_cell"),
    ("output FIFO words", r"u_fifo\.(words|g_word\[\d+\]\.word)", r"u_fifo\.g_word\[\d+\]" + GATE_CELL),
    ("settings registers", r"u_cfg\.(slot_\w+|pps_period|pps_tolerance|ashift|threshold|blank_enable|gain_\w+)",
     r"u_cfg\.u_settings_gate" + GATE_CELL),
]
HELP = """\
A cell outside the standard-cell library is a macro, and the report holds
only its Liberty power (the sign-off adds power.macro_mw on top). Flops and
latches are flip-flops, sdlclkp and dlclkp cells are clock gates. A buffer,
inverter or delay cell is in the clock tree when it is a top-level cell named
clk_*, clkbuf_* or clkload*, or when a GROUP line puts it in class clock. The
cell type alone does not decide, so the clkbuf and clkinv cells that repair
inserts (rebuffer*, hold*) are other logic, as is every remaining cell.

Units are the first level of the name, and the second below g_lane[N].u_lane.
Cells without hierarchy form the rows clock tree, fillers, taps and diodes,
top-level buffers and top-level logic.
"""


class Failure(Exception):
    pass


# READER

def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read the power report {path}: {error}")
    places = {}
    cells = {}
    header_seen = False
    for number, line in enumerate(lines, 1):
        unparsed = Failure(f"{path}:{number}: cannot parse '{line[:100]}'")
        words = line.split(None, 2)
        if not words:
            continue
        if words[0] == "GROUP":
            if len(words) != 3:
                raise unparsed
            places[words[2].replace("\\", "").strip()] = words[1]
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != HEADER:
                raise Failure(f"{path}:{number}: no header '{' '.join(HEADER)}' before the instances")
            header_seen = True
            continue
        # Escaped names lose their backslashes, so both forms of a flop name match.
        name = fields[0].replace("\\", "").strip()
        try:
            internal, switching, leakage, total = values = [float(field) for field in fields[2:]]
        except ValueError:
            raise unparsed
        if not name or not fields[1] or not all(map(math.isfinite, values)):
            raise unparsed
        if name in cells:
            raise Failure(f"{path}:{number}: {name} is listed twice")
        parts = internal + switching + leakage
        if abs(total - parts) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)) + 1e-15:
            raise Failure(f"{path}:{number}: total {total:.6g} W of {name} is not the sum of its parts {parts:.6g} W")
        cells[name] = (fields[1], total * 1e3)
    if not header_seen:
        raise Failure(f"{path}: no header '{' '.join(HEADER)}'")
    if not cells:
        raise Failure(f"{path}: no instances")
    missing = sorted(set(places) - set(cells))
    if missing:
        raise Failure(f"{path}: GROUP line for {missing[0]}, which the table does not list")
    return cells, places


# CLASSES AND UNITS

def classify(name, cell, place):
    match = STANDARD_CELL.match(cell)
    if not match:
        return "macros", ""
    kind = match.group(1)
    if FLOP.match(kind):
        return "flip-flops", kind
    if CLOCK_GATE.match(kind):
        return "clock gates", kind
    if BUFFER.match(kind) and (place == "clock" or ("." not in name and TREE_NAME.match(name))):
        return "clock tree", kind
    return "other logic", kind


def unit_of(name, cell_class, kind):
    if "." not in name:
        if cell_class == "clock tree" or TREE_NAME.match(name):
            return "clock tree"
        if PHYSICAL.match(kind):
            return "fillers, taps and diodes"
        return "top-level buffers" if BUFFER.match(kind) else "top-level logic"
    parts = name.split(".")
    if re.fullmatch(r"g_lane\[\d+\]", parts[0]) and len(parts) > 2:
        # The lane's own clock gate stays with the lane.
        if len(parts) > 3 and parts[2].startswith("u_") and not re.fullmatch(r"u_(\w+_)?gate", parts[2]):
            return ".".join(parts[:3])
        return ".".join(parts[:2])
    return parts[0]


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def tabulate(path):
    cells, places = read_report(path)
    classes = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0, 0.0])
    groups = {label: [0, 0.0, 0, 0.0, 0, 0.0] for label, _, _ in GROUPS}
    patterns = [(label, re.compile(flop + r"(\[|\$|$)"), re.compile(gate + r"(_copy\d+)?$"),
                 re.compile(re.sub(r"\\[][.]", "_", gate) + r"(_copy\d+)?_"))
                for label, flop, gate in GROUPS]
    total = 0.0
    for name, (cell, power) in cells.items():
        cell_class, kind = classify(name, cell, places.get(name))
        classes[cell_class][0] += 1
        classes[cell_class][1] += power
        unit = units[unit_of(name, cell_class, kind)]
        unit[0] += 1
        unit[1] += cell_class == "flip-flops"
        unit[2] += power
        total += power
        for label, flop, gate, tree in patterns:
            for column, wanted, found in ((0, "flip-flops", flop.match), (2, "clock gates", gate.match),
                                          (4, "clock tree", tree.search)):
                if cell_class == wanted and found(name):
                    groups[label][column] += 1
                    groups[label][column + 1] += power

    class_rows = [(label, classes[label][0], classes[label][1]) for label in CLASSES]
    unit_rows = [(label, *units[label]) for label in sorted(units, key=natural)]
    for label, rows, column in (("class", class_rows, 2), ("unit", unit_rows, 3)):
        summed = sum(row[column] for row in rows)
        if abs(summed - total) > 1e-9 * sum(abs(power) for _, power in cells.values()) + 1e-12:
            raise Failure(f"{path}: the {label} rows add up to {summed:.6f} mW, the instances to {total:.6f} mW")
    group_rows = [(label, *groups[label], sum(groups[label][1::2])) for label, _, _ in GROUPS]
    return {"class": class_rows, "unit": unit_rows, "group": group_rows,
            "total": (len(cells), total), "places": Counter(places.values())}


# OUTPUT

def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text):
    return [text, "-" * len(text), ""]


def share(power, total):
    return f"{100 * power / total:.1f}" if total else "-"


def report_lines(path, figures):
    count, total = figures["total"]
    lines = [f"Power report {path}: {count} instances, {total:.3f} mW."]
    if figures["places"]:
        lines.append("GROUP lines: " + ", ".join(f"{place} {number}" for place, number in sorted(figures["places"].items())))
    lines += ["The macros' row is the Liberty part of each SRAM only. The sign-off's power_mw adds power.macro_mw.", ""]
    lines += heading("Power by cell class")
    rows = [(label, number, f"{power:.3f}", share(power, total)) for label, number, power in figures["class"]]
    lines += table(["class", "cells", "mW", "%"], rows + [("total", count, f"{total:.3f}", "100.0")])
    lines += heading("Power by unit")
    rows = [(label, number, flops, f"{power:.3f}", share(power, total)) for label, number, flops, power in figures["unit"]]
    lines += table(["unit", "cells", "flops", "mW", "%"], rows + [("total", count, "", f"{total:.3f}", "100.0")])
    lines += heading("Release 2.1 groups")
    rows = [(label, flops, f"{flop_mw:.3f}", gates, f"{gate_mw:.3f}", tree, f"{tree_mw:.3f}", f"{power:.3f}")
            for label, flops, flop_mw, gates, gate_mw, tree, tree_mw, power in figures["group"]]
    lines += table(["group", "flops", "flops mW", "gates", "gates mW", "tree cells", "tree mW", "mW"], rows)
    return lines


def compare_lines(before_path, after_path, before, after):
    lines = [f"Before: {before_path}", f"After: {after_path}", ""]
    records = []
    titles = {"class": ("Power by cell class", "cells"), "unit": ("Power by unit", "cells"),
              "group": ("Release 2.1 groups, flops with their gates and tree", "flops")}
    for key, (title, counted) in titles.items():
        old = {row[0]: (row[1], row[-1]) for row in before[key]}
        new = {row[0]: (row[1], row[-1]) for row in after[key]}
        rows = [(label, *old.get(label, (0, 0.0)), *new.get(label, (0, 0.0)))
                for label in list(old) + [label for label in new if label not in old]]
        if key == "group":
            rows.append(("total", *(sum(row[column] for row in rows) for column in range(1, 5))))
        else:
            rows.append(("total", *before["total"], *after["total"]))
        records += [(key, label, count_before, count_after, power_before, power_after, power_after - power_before)
                    for label, count_before, power_before, count_after, power_after in rows]
        lines += heading(title)
        lines += table([key, f"{counted} before", f"{counted} after", "mW before", "mW after", "difference mW"],
                       [(label, count_before, count_after, f"{power_before:.3f}", f"{power_after:.3f}",
                         f"{power_after - power_before:+.3f}")
                        for label, count_before, power_before, count_after, power_after in rows])
    return lines, records


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off instance report by cell class, unit and "
                                     "release 2.1 group.", epilog=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run (the before, with --compare)")
    parser.add_argument("--compare", metavar="OTHER", help="a second report, the after")
    parser.add_argument("--csv", metavar="FILE", help="write the rows to FILE")
    arguments = parser.parse_args()
    try:
        figures = tabulate(arguments.report)
        if arguments.compare:
            lines, rows = compare_lines(arguments.report, arguments.compare, figures, tabulate(arguments.compare))
            header = ["table", "row", "count_before", "count_after", "before_mw", "after_mw", "difference_mw"]
        else:
            lines = report_lines(arguments.report, figures)
            header = ["table", "row", "cells", "flops", "mw", "gates", "gate_mw", "tree_cells", "tree_mw"]
            rows = [("class", label, number, "", power) for label, number, power in figures["class"]]
            rows += [("unit", *row) for row in figures["unit"]]
            rows += [("group", label, "", flops, power, gates, gate_mw, tree, tree_mw)
                     for label, flops, _, gates, gate_mw, tree, tree_mw, power in figures["group"]]
        if arguments.csv:
            with open(arguments.csv, "w", newline="") as handle:
                csv.writer(handle).writerows([header] + [[round(cell, 6) if isinstance(cell, float) else cell
                                                          for cell in row] for row in rows])
    except (Failure, OSError) as error:
        print(f"FAIL  power groups: {error}")
        return 1
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
