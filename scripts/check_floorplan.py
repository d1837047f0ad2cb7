#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import spares
from spares import is_spare

ROOT = Path(__file__).resolve().parent.parent

# Utilization bounds in percent, by stage. The final layout is held to 55%,
# and the placed design must leave room for the clock tree, timing repair and
# hold buffers, which add 3 to 6 points, so a placement between 48% and 53%
# can end inside the final window. Release 2.0 added 3.8 points; release
# 2.1, whose word gate copies come with the tree, 4.8 (49.5% to 54.3% on its
# derived outline), under the placed window of 50 to 54% that release 2.0
# had used.
UTILIZATION = {"placed": (48.0, 53.0), "final": (54.0, 56.0)}

EXPECTED_CHAINS = {"clk_smp": 14, "clk_fab": 1, "clk_ring": 1}
PIN_SIDES = [
    (r"^(clk_smp|rst_smp_n|adc_.*)$", "W"),
    (r"^pps_in$", "N"),
    (r"^(clk_fab|rst_fab_n|rng_.*|clk_ring|rst_ring_n|ring_.*)$", "E"),
    (r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$", "S"),
]
SRAM_MASTERS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
TURNED = {"E", "W", "FE", "FW"}
TIER_ORIENT = {"south": "E", "north": "FW"}    # R270 and MXR90, control edge toward the band
BAND_ORIENT = "N"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_")
CLOCK_PASS = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|inv|clkinv|clkinvlp|bufinv|dlclkp|sdlclkp)_\d+$")
SITE = 0.46                             # rows are cut to whole sites
SKIPPED_CELLS = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|fakediode)")

# Spare fabric. The grid of the settings gives 230 clusters on this outline
# (25 columns by 17 rows, less the points in macros). A 119.16 um grid cell
# has a half diagonal of 84 um. The band's rows next to the north tier stand
# 68 um above the last grid row, whose next point falls in the tier, so the
# largest distance is about 90 um, and the bound leaves 5 um for placement.
# A channel between tier macros holds a cluster for each grid pitch of its
# length, the pitch being a quarter of the slot pitch.
SPARE_CLUSTERS = (200, 260)
SPARE_AREA_SHARE = 1.5                  # percent of the standard cells, at most
SPARE_DISTANCE = 95.0                   # um, cell centre to cluster centre
SPARE_REGIONS = [
    (f"lane {index}", rf"^g_lane\[{index}\]\.") for index in range(6)
] + [
    ("channelizer", r"^u_chan\."), ("excision", r"^u_exc\."), ("range compression", r"^u_range\."),
    ("output FIFO", r"^u_fifo\."), ("ring", r"^u_(ring|map)\."), ("settings", r"^u_cfg\."),
    ("ADC front end", r"^u_adc\."), ("scheduler", r"^u_sched\."),
]
PORT_REGISTER_REACH = 20.0              # um from the west or east core edge


class Failure(Exception):
    pass


# READERS

def read_settings(path):
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            values[match.group(1)] = text[start + 1:end - 1]
        else:
            values[match.group(1)] = re.match(r"[^\s;]+", text[start:]).group(0)
    return values


def read_lef(path, masters):
    name = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "class": None, "pins": {}}
        elif name is None:
            continue
        elif words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = words[1]
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"direction": None, "shapes": []}
        elif words[0] == "DIRECTION" and pin:
            masters[name]["pins"][pin]["direction"] = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            masters[name]["pins"][pin]["shapes"].append((layer, tuple(float(v) for v in words[1:5])))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "routed_layers": set()}
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][unescape(name)] = {"master": master, "location": location,
                                                "status": place.group(1) if place else None}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", record)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        design["pins"].setdefault(unescape(match.group(1)), []).append({
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "special": bool(re.search(r"\+ SPECIAL|\+ USE (POWER|GROUND)", record)),
        })

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for record in re.split(r";\s*\n", section):
        match = re.search(r"-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        design["nets"][unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", rest):
            design["routed_layers"].add(layer)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            box = [int(v) / units for v in match.groups()[1:]]
            design["blockages"].append(("SOFT" in match.group(1), box))
    return design


def unescape(name):
    return name.replace("\\", "")


def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                raise Failure("unbalanced braces in a Tcl list")
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
            continue
        else:
            word += char
        if not depth and char == "}":
            words.append(word)
            word = ""
    if depth:
        raise Failure("unbalanced braces in a Tcl list")
    if word:
        words.append(word)
    return words


# GEOMETRY

ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def placed_box(component, masters):
    x, y, orient = component["location"]
    w, h = masters[component["master"]]["size"]
    if orient in TURNED:
        w, h = h, w
    return (x, y, x + w, y + h)


def pin_centre(component, masters, pin):
    x, y, orient = component["location"]
    w, h = masters[component["master"]]["size"]
    layer, (x0, y0, x1, y1) = masters[component["master"]]["pins"][pin]["shapes"][0]
    px, py = ORIENT[orient]((x0 + x1) / 2, (y0 + y1) / 2, w, h)
    return x + px, y + py


def side_of(box, point):
    x, y = point
    distance = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distance, key=distance.get)


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def check(report, name, function):
    try:
        ok, detail = function()
    except Failure as error:
        ok, detail = False, f"cannot check: {error}"
    except (KeyError, IndexError, ValueError, TypeError, ZeroDivisionError) as error:
        ok, detail = False, f"cannot check: {type(error).__name__} {error}"
    report.item(name, ok, detail)


def main():
    parser = argparse.ArgumentParser(description="Check a placed buea_crx DEF against the floorplan and scan plan.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="placed")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = {}
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
        read_lef(platform / "sky130_fd_sc_hd_merged.lef", masters)
        macro_dir = Path(args.def_file).resolve().parent / "macro"
        kit_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef"
        for master in SRAM_MASTERS:
            lef = macro_dir / f"{master}.lef"
            read_lef(lef if lef.exists() else kit_dir / f"{master}.lef", masters)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL inputs: cannot read ({error})")
        return 2

    halo = float(settings["halo"])
    channel = float(settings["data_channel"])
    grid = float(settings["edge_grid"])
    offset = float(settings["edge_offset"])
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72)
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in SRAM_MASTERS}
    boxes = {name: placed_box(c, masters) for name, c in macros.items()}
    report = Report()

    # OUTLINE AND UTILIZATION
    def outline():
        width, height = die[2] - die[0], die[3] - die[1]
        ok = 1.38 <= width / height <= 1.42 and width * height <= 7.0e6
        return ok, f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, aspect {width / height:.3f}"
    check(report, "outline", outline)

    def utilization():
        unplaced = [n for n, c in components.items() if c["location"] is None]
        if unplaced:
            raise Failure(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")
        cells = 0.0
        for c in components.values():
            if c["master"] in SRAM_MASTERS or SKIPPED_CELLS.match(c["master"]):
                continue
            w, h = masters[c["master"]]["size"]
            cells += w * h
        kept = [(max(b[0] - halo, core[0]), max(b[1] - halo, core[1]),
                 min(b[2] + halo, core[2]), min(b[3] + halo, core[3])) for b in boxes.values()]
        free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
        value = 100 * cells / free
        low, high = UTILIZATION[args.stage]
        return low <= value <= high, (f"{value:.1f}% ({cells / 1e6:.3f} mm2 of cells over {free / 1e6:.3f} mm2 "
                                      f"outside macros and halos), {args.stage} window {low}..{high}%")
    check(report, "utilization", utilization)

    # MACROS
    # Turned macros form the tiers, the unturned one stands in the band.
    tiers = {"south": [], "north": []}
    for name, box in boxes.items():
        if macros[name]["location"][2] in TURNED:
            tiers["south" if box[1] < (die[1] + die[3]) / 2 else "north"].append(name)
    for tier in tiers.values():
        tier.sort(key=lambda n: boxes[n][0])
    standing = sorted((n for n in macros if macros[n]["location"][2] not in TURNED), key=lambda n: boxes[n][0])
    wanted = {"south": settings["south_slots"].split(), "north": settings["north_slots"].split()}
    band_words = tcl_words(settings["band_slots"])
    band_slots = {name: tcl_words(where) for name, where in zip(band_words[::2], band_words[1::2])}

    def macro_count():
        ok = (len(macros) == len(wanted["south"]) + len(wanted["north"]) + len(band_slots)
              and all(len(tiers[t]) == len(wanted[t]) for t in tiers) and len(standing) == len(band_slots))
        return ok, f"{len(macros)} macros, tiers of {len(tiers['south'])} and {len(tiers['north'])}, {len(standing)} in the band"
    check(report, "macros", macro_count)

    # Every slot must hold the instance that the settings name for it.
    def slots():
        wrong = []
        for tier in ("south", "north"):
            for index, (name, planned) in enumerate(zip(tiers[tier], wanted[tier])):
                if name != planned:
                    wrong.append(f"{tier} slot {index + 1} holds {name}, the plan has {planned}")
        if sorted(standing) != sorted(band_slots):
            wrong.append(f"band holds {', '.join(standing)}, the plan has {', '.join(band_slots)}")
        else:
            pitch = boxes[tiers["south"][1]][0] - boxes[tiers["south"][0]][0]
            for name, (kind, index) in band_slots.items():
                west = boxes[tiers["south"][int(index) - 1]]
                middle = (west[0] + west[2]) / 2 if kind == "slot" else west[2] + (pitch - (west[2] - west[0])) / 2
                box = boxes[name]
                if abs((box[0] + box[2]) / 2 - middle) > 0.01:
                    wrong.append(f"{name} centred at x {(box[0] + box[2]) / 2:.2f}, not on {kind} {index} at {middle:.2f}")
                band = (max(boxes[n][3] for n in tiers["south"]), min(boxes[n][1] for n in tiers["north"]))
                if not band[0] + 2 * halo <= box[1] < box[3] <= band[1] - 2 * halo:
                    wrong.append(f"{name} outside the band")
        summary = "every slot holds its planned instance" if not wrong else "; ".join(wrong[:4])
        return not wrong, summary
    check(report, "macro slots", slots)

    def orientation():
        wrong = []
        for tier, names in tiers.items():
            band_side = "N" if tier == "south" else "S"
            for name in names:
                orient = macros[name]["location"][2]
                control = side_of(boxes[name], pin_centre(macros[name], masters, "csb0"))
                data = side_of(boxes[name], pin_centre(macros[name], masters, "din0[0]"))
                if orient != TIER_ORIENT[tier] or control != band_side or data != "W":
                    wrong.append(f"{name} {orient} control {control} data {data}")
        for name in standing:
            if macros[name]["location"][2] != BAND_ORIENT:
                wrong.append(f"{name} {macros[name]['location'][2]}")
        return not wrong, ("tiers turned, port-0 data pins face west and control pins face the band" if not wrong
                           else "; ".join(wrong))
    check(report, "macro orientation", orientation)

    def edges():
        wrong = []
        for name, box in boxes.items():
            remainder = (box[3] - offset) % grid
            if min(remainder, grid - remainder) > 0.003:
                wrong.append(f"{name} top {box[3]:.3f}")
        for name in tiers["south"]:
            if not 0 <= boxes[name][1] - core[1] < grid:
                wrong.append(f"{name} {boxes[name][1] - core[1]:.2f} um off the core bottom")
        for name in tiers["north"]:
            if not 0 <= core[3] - boxes[name][3] < grid:
                wrong.append(f"{name} {core[3] - boxes[name][3]:.2f} um off the core top")
        east = max(boxes[n][2] for n in tiers["south"] + tiers["north"])
        if abs(east - core[2]) > 0.5:
            wrong.append(f"east tier edge {east:.2f} against core {core[2]:.2f}")
        return not wrong, "top edges 0.8 um above a multiple of 6.9 um, tiers at the core edges" if not wrong else "; ".join(wrong)
    check(report, "macro edges", edges)

    def channels():
        narrow = []
        for names in tiers.values():
            for west, east in zip(names, names[1:]):
                gap = boxes[east][0] - boxes[west][2]
                if gap < channel - 0.01:
                    narrow.append(f"{west} to {east} {gap:.2f} um")
        for name in standing:
            for other, box in boxes.items():
                if other == name:
                    continue
                gap = max(box[0] - boxes[name][2], boxes[name][0] - box[2], box[1] - boxes[name][3], boxes[name][1] - box[3])
                if gap < 2 * halo:
                    narrow.append(f"{name} to {other} {gap:.2f} um")
        return not narrow, f"channels of {channel} um or more, band memories clear by {2 * halo} um" if not narrow else "; ".join(narrow)
    check(report, "channels", channels)

    def halos():
        inside = []
        kept = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
        for name, c in components.items():
            if c["master"] in SRAM_MASTERS or c["location"] is None:
                continue
            box = placed_box(c, masters)
            box = (box[0] + SITE, box[1], box[2] - SITE, box[3])
            if any(overlaps(box, k) for k in kept):
                inside.append(name)
        return not inside, (f"no cell within {halo} um of a macro, to a site" if not inside
                            else f"{len(inside)} cells in halos, such as {inside[0]}")
    check(report, "halos", halos)

    def mouths():
        soft = [box for is_soft, box in design["blockages"] if is_soft]
        missing = []
        found = 0
        for names in tiers.values():
            for west, east in zip(names, names[1:]):
                gap = (boxes[west][2], boxes[east][0])
                if any(abs(b[0] - gap[0]) < 0.01 and abs(b[2] - gap[1]) < 0.01 for b in soft):
                    found += 1
                else:
                    missing.append(f"{west} to {east}")
        return not missing, f"{found} soft blockages over channel mouths" if not missing else "none between " + "; ".join(missing)
    check(report, "channel mouths", mouths)

    # PINS
    def pin_sides():
        wrong = []
        for name, shapes in design["pins"].items():
            if shapes[0]["special"]:
                continue
            wanted = [side for pattern, side in PIN_SIDES if re.match(pattern, name)]
            if not wanted or shapes[0]["location"] is None:
                wrong.append(f"{name} unplaced or without a side")
                continue
            found = side_of(die, shapes[0]["location"])
            if found != wanted[0]:
                wrong.append(f"{name} on {found}")
        return not wrong, "every port on its edge" if not wrong else f"{len(wrong)} misplaced: " + "; ".join(wrong[:5])
    check(report, "pin sides", pin_sides)

    def pin_places():
        wrong = []
        middle = (die[1] + die[3]) / 2
        clock = design["pins"]["clk_smp"][0]["location"]
        if abs(clock[1] - middle) > 10:
            wrong.append(f"clk_smp at y {clock[1]:.1f}")
        band = (max(boxes[n][3] for n in tiers["south"]), min(boxes[n][1] for n in tiers["north"]))
        for name, shapes in design["pins"].items():
            side = side_of(die, shapes[0]["location"]) if shapes[0]["location"] else None
            if side in ("N", "S") and not shapes[0]["special"]:
                names = tiers["north" if side == "N" else "south"]
                x = shapes[0]["location"][0]
                if not any(boxes[w][2] < x < boxes[e][0] for w, e in zip(names, names[1:])):
                    wrong.append(f"{name} at x {x:.1f} outside the channel mouths")
            if side == "E" and not shapes[0]["special"] and not band[0] < shapes[0]["location"][1] < band[1]:
                wrong.append(f"{name} at y {shapes[0]['location'][1]:.1f} outside the band")
        return not wrong, "clk_smp mid-west, north and south pins in channel mouths, east pins on the band" if not wrong else "; ".join(wrong[:5])
    check(report, "pin places", pin_places)

    # Along each edge the signal pins must run exactly as the plan lists them:
    # its groups in order, each contiguous, every bus in bit order.
    def ports_of(name):
        if name in design["pins"]:
            return [name]
        bits = sorted((int(m.group(1)), pin) for pin in design["pins"]
                      for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m)
        if not bits:
            raise Failure(f"the plan names {name}, which is no port")
        return [pin for _, pin in bits]

    def pin_order():
        plan = {}
        for edge, groups in zip(*[iter(tcl_words(settings["pin_groups"]))] * 2):
            words = tcl_words(groups)
            plan[edge[0].upper()] = [(group, [p for name in tcl_words(names) for p in ports_of(name)])
                                     for group, names in zip(words[::2], words[1::2])]
        mouths = len(tiers["south"]) - 1
        per_mouth = int(settings["scan_chains"]) // mouths
        plan["S"] = []
        for mouth in range(mouths):
            ports = [p for name in tcl_words(settings["scan_controls"]) for p in ports_of(name)] if mouth == 0 else []
            for chain in range(mouth * per_mouth, (mouth + 1) * per_mouth):
                ports += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
            plan["S"].append((f"scan mouth {mouth + 1}", ports))
        wrong = []
        summary = []
        for side in "WENS":
            axis = 1 if side in "WE" else 0
            found = sorted((shapes[0]["location"][axis], name) for name, shapes in design["pins"].items()
                           if not shapes[0]["special"] and shapes[0]["location"] and side_of(die, shapes[0]["location"]) == side)
            found = [name for _, name in found]
            wanted = [p for _, ports in plan.get(side, []) for p in ports]
            summary.append(f"{side} {len(plan.get(side, []))} groups")
            if found == wanted:
                continue
            index = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            seen = found[index] if index < len(found) else "the edge's end"
            expected = wanted[index] if index < len(wanted) else "the edge's end"
            group = next((g for g, ports in plan.get(side, []) if expected in ports), "no group")
            wrong.append(f"{side} edge: pin {index + 1} from the {'south' if side in 'WE' else 'west'} end is {seen}, "
                         f"the plan has {expected} ({group})")
        return not wrong, ("every edge in plan order, " + ", ".join(summary)) if not wrong else "; ".join(wrong)
    check(report, "pin order", pin_order)

    # LAYERS
    def layers():
        wanted = settings["signal_layers"]
        pins = {s["layer"] for shapes in design["pins"].values() for s in shapes if not s["special"]}
        above = sorted(l for l in pins | design["routed_layers"] if l in ("met5",))
        ok = wanted == "met1-met4" and not above
        return ok, f"signals on {wanted}, port pins on {', '.join(sorted(pins))}"
    check(report, "signal layers", layers)

    # SCAN
    sinks = defaultdict(list)
    drivers = {}
    unknown = set()
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                if design["pins"][pin][0]["direction"] == "OUTPUT":
                    sinks[net].append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            if owner not in components:
                unknown.add(owner)
                continue
            master = components[owner]["master"]
            direction = masters[master]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                sinks[net].append((owner, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    report.item("net pins", not unknown, "every net pin on a component" if not unknown
                else f"nets name {len(unknown)} missing components, such as {sorted(unknown)[0]}")

    # Spare states, from the pins of the DEF's nets
    spare_pins = defaultdict(dict)
    for (owner, pin), net in net_of.items():
        if owner != "PIN" and is_spare(owner):
            spare_pins[owner][pin] = net
    directions = {master: {pin: entry["direction"] for pin, entry in info["pins"].items()}
                  for master, info in masters.items()}
    try:
        spare_states = spares.classify({n: (c["master"], spare_pins[n]) for n, c in components.items() if is_spare(n)},
                                       design["nets"], directions)
        spare_error = None
    except spares.SpareError as error:
        spare_states, spare_error = {}, str(error)
    unused_spares = {n for n, (state, _) in spare_states.items() if state == spares.UNUSED}
    used_spares = spares.used_spares(spare_states)
    odd_spares = spares.odd_spares(spare_states)

    # Walk back from a pin through cells that pass the signal, to a port or
    # to the first other cell; an odd number of inverters on the way counts
    # as a separate source.
    def upstream(owner, pin, passing):
        net = net_of.get((owner, pin))
        inverted = False
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, source_pin = drivers[net]
            if source == "PIN":
                return f"~{source_pin}" if inverted else source_pin
            master = components[source]["master"]
            if not passing.match(master):
                return f"{source}/{source_pin}"
            inverted ^= bool(INVERTER.match(master))
            net = net_of.get((source, "CLK" if "lclkp" in master else "A"))
        return None

    # Scan data may pass buffers and inverter pairs that repair inserted.
    def next_in_chain(net):
        found, queue = [], [(net, False)]
        while queue:
            net, inverted = queue.pop()
            for owner, pin in sinks.get(net, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                elif owner != "PIN" and pin == "SCD":
                    found.append((owner, pin, inverted))
                elif owner != "PIN" and BUFFER.match(components[owner]["master"]):
                    output = "Y" if INVERTER.match(components[owner]["master"]) else "X"
                    queue.append((net_of.get((owner, output)), inverted ^ (output == "Y")))
        return found

    chains = {}
    chain_error = []
    # Unused spare flops take no chain and have their scan enable tied low.
    # A spare flop in use is a chain flop like any other.
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"]) and n not in unused_spares}
    for index in range(int(settings["scan_chains"])):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net is not None:
            found = next_in_chain(net)
            if len(found) != 1:
                chain_error.append(f"chain {index} forks or stops after {len(members)} flops")
                break
            owner, _, inverted = found[0]
            if inverted:
                chain_error.append(f"chain {index} inverts before {owner}")
            if owner == "PIN":
                if found[0][1] != f"scan_out[{index}]":
                    chain_error.append(f"chain {index} ends on {found[0][1]}")
                break
            members.append(owner)
            if len(members) > len(scan_flops):
                chain_error.append(f"chain {index} loops")
                break
            net = net_of.get((owner, "Q"))
        chains[index] = members

    def stitched():
        if spare_error:
            raise Failure(spare_error)
        seen = [f for members in chains.values() for f in members]
        plain = [n for n, c in components.items() if PLAIN_FLOP.match(c["master"])]
        problems = list(chain_error)
        if len(seen) != len(set(seen)):
            problems.append("a flop stands in two chains")
        if set(seen) != scan_flops:
            problems.append(f"{len(scan_flops - set(seen))} scan flops outside the chains")
        if plain:
            problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
        used_flops = sum(1 for f in scan_flops if is_spare(f))
        return not problems, (f"{len(chains)} chains hold all {len(scan_flops)} scan flops "
                              f"(spare flops in use {used_flops})" if not problems
                              else "; ".join(problems[:5]))
    check(report, "scan chains", stitched)

    def enables():
        wrong = [f for f in scan_flops if upstream(f, "SCE", BUFFER) != "scan_en"]
        return not wrong, "every SCE on scan_en" if not wrong else f"{len(wrong)} flops, such as {sorted(wrong)[0]}"
    check(report, "scan enable", enables)

    def domains():
        counts = defaultdict(int)
        lengths = defaultdict(list)
        mixed = []
        for index, members in chains.items():
            clocks = {upstream(f, "CLK", CLOCK_PASS) for f in members}
            if len(clocks) != 1:
                mixed.append(f"chain {index} on {sorted(str(c) for c in clocks)}")
                continue
            clock = clocks.pop()
            counts[clock] += 1
            lengths[clock].append(len(members))
        unbalanced = [f"{c} {min(l)}..{max(l)}" for c, l in lengths.items() if max(l) - min(l) > 1]
        ok = not mixed and dict(counts) == EXPECTED_CHAINS and not unbalanced
        summary = ", ".join(f"{c}: {counts[c]} chains of {min(lengths[c])}..{max(lengths[c])}" for c in sorted(counts))
        return ok, summary + ("; " + "; ".join(mixed + unbalanced) if mixed or unbalanced else "")
    check(report, "scan domains", domains)

    def chain_ends():
        pattern = re.compile(settings["sync_first_stage"])
        bad = [f"chain {i} ends on {m[-1]}" for i, m in chains.items() if m and pattern.search(m[-1])]
        return not bad, "no chain ends on a synchroniser's first stage" if not bad else "; ".join(bad)
    check(report, "chain ends", chain_ends)

    def captures():
        found = 0
        missing = []
        in_chains = {f for members in chains.values() for f in members}
        for name in macros:
            for pin in masters[macros[name]["master"]]["pins"]:
                if not pin.startswith("dout"):
                    continue
                for owner, sink_pin in sinks.get(net_of.get((name, pin)), []):
                    if owner != "PIN" and sink_pin == "D" and owner in scan_flops:
                        found += 1
                        if owner not in in_chains:
                            missing.append(owner)
        return found > 0 and not missing, f"{found} SRAM capture registers in chains" + (f", {len(missing)} outside" if missing else "")
    check(report, "capture registers", captures)

    # SPARE CELLS
    # Clusters by the name spare_NNN_*, each centred on the mean of its cells.
    spare_mix = [cell for row in tcl_words(settings["spare_rows"]) for cell in row.split() if cell != "-"]
    flop_mix = settings["spare_flop_row"].split()
    every = int(settings["spare_flop_every"])
    cluster_cells = defaultdict(list)
    for name, c in components.items():
        if is_spare(name):
            match = re.match(r"^(spare_\d+)_", name)
            cluster_cells[match.group(1) if match else "spare_unnumbered"].append(name)
    centres = {}
    for cluster, names in cluster_cells.items():
        points = []
        for name in names:
            box = placed_box(components[name], masters)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    logic = {}
    for name, c in components.items():
        if c["master"] in SRAM_MASTERS or SKIPPED_CELLS.match(c["master"]) or is_spare(name) or c["location"] is None:
            continue
        box = placed_box(c, masters)
        logic[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Nearest cluster by buckets of the grid pitch.
    bucket = 120.0
    buckets = defaultdict(list)
    for cluster, (x, y) in centres.items():
        buckets[(int(x // bucket), int(y // bucket))].append((x, y, cluster))

    def nearest(x, y):
        best = (math.inf, None)
        column, row = int(x // bucket), int(y // bucket)
        for reach in range(0, 40):
            for i in range(column - reach, column + reach + 1):
                for j in range(row - reach, row + reach + 1):
                    if max(abs(i - column), abs(j - row)) != reach:
                        continue
                    for cx, cy, cluster in buckets.get((i, j), []):
                        distance = math.hypot(cx - x, cy - y)
                        if distance < best[0]:
                            best = (distance, cluster)
            if best[1] is not None and best[0] <= reach * bucket:
                return best
        return best

    distances = {name: nearest(*point) for name, point in logic.items()} if centres else {}

    def spare_cells():
        if not cluster_cells:
            raise Failure("no spare cell")
        wrong = []
        flops = 0
        area = 0.0
        for cluster, names in sorted(cluster_cells.items()):
            kinds = sorted(components[n]["master"].replace("sky130_fd_sc_hd__", "") for n in names)
            if cluster == "spare_unnumbered":
                wrong.append(f"{len(names)} spare cells without a cluster number, such as {names[0]}")
                continue
            index = int(cluster.split("_")[1])
            wanted = sorted(spare_mix + (flop_mix if index % every == 0 else []))
            if kinds != wanted:
                wrong.append(f"{cluster} holds {' '.join(kinds)}")
            flops += sum(1 for k in kinds if k in flop_mix)
            for n in names:
                if components[n]["status"] != "FIXED":
                    wrong.append(f"{n} is {components[n]['status']}")
                w, h = masters[components[n]["master"]]["size"]
                area += w * h
        cells = sum(masters[components[n]["master"]]["size"][0] * masters[components[n]["master"]]["size"][1]
                    for n in logic) + area
        share = 100 * area / cells
        low, high = SPARE_CLUSTERS
        ok = low <= len(cluster_cells) <= high and share <= SPARE_AREA_SHARE and not wrong
        return ok, (f"{len(cluster_cells)} clusters (bounds {low}..{high}) with {flops} flops, "
                    f"{sum(len(v) for v in cluster_cells.values())} cells ({len(used_spares)} in use), "
                    f"{area:.0f} um2, {share:.2f}% of the "
                    f"standard cells (at most {SPARE_AREA_SHARE}%)" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    check(report, "spare cells", spare_cells)

    # A spare is unused, with every input on its cluster's tie net and its
    # output open, or used, with its output on logic. Anything between is a
    # change left half made.
    def spare_use():
        if spare_error:
            raise Failure(spare_error)
        flops = sum(1 for n in used_spares if SCAN_FLOP.match(components[n]["master"]))
        detail = f"spare cells in use {len(used_spares)} (flops {flops}), unused {len(unused_spares)}"
        if odd_spares:
            detail += f", neither {len(odd_spares)}: " + "; ".join(f"{n} ({reason})" for n, reason in odd_spares[:5])
        return not odd_spares, detail
    check(report, "spare use", spare_use)

    # Each unit's cells, and the port registers along the west and east
    # edges, are served by the clusters nearest to them.
    def spare_regions():
        if not distances:
            raise Failure("no spare cluster")
        regions = [(label, re.compile(pattern)) for label, pattern in SPARE_REGIONS]
        members = defaultdict(list)
        for name, point in logic.items():
            for label, pattern in regions:
                if pattern.search(name):
                    members[label].append(name)
            if components[name]["master"] and SCAN_FLOP.match(components[name]["master"]):
                if point[0] < core[0] + PORT_REGISTER_REACH:
                    members["west port registers"].append(name)
                elif point[0] > core[2] - PORT_REGISTER_REACH:
                    members["east port registers"].append(name)
        lines = []
        bad = []
        for label in [label for label, _ in SPARE_REGIONS] + ["west port registers", "east port registers"]:
            names = members.get(label, [])
            if not names:
                bad.append(f"{label} has no cells")
                continue
            serving = {distances[n][1] for n in names}
            worst = max(distances[n][0] for n in names)
            lines.append(f"{label} {len(serving)} clusters, {worst:.0f} um")
            if worst > SPARE_DISTANCE:
                bad.append(f"{label} {worst:.0f} um from its nearest cluster")
        return not bad, ("; ".join(lines) if not bad else "; ".join(bad)) + f" (bound {SPARE_DISTANCE:.0f} um)"
    check(report, "spare regions", spare_regions)

    def spare_channels():
        pitch = (boxes[tiers["south"][1]][0] - boxes[tiers["south"][0]][0]) / 4
        lines = []
        bad = []
        for tier, names in tiers.items():
            for west, east in zip(names, names[1:]):
                x0, x1 = boxes[west][2] + halo, boxes[east][0] - halo
                y0, y1 = max(boxes[west][1], boxes[east][1]), min(boxes[west][3], boxes[east][3])
                inside = [c for c, (x, y) in centres.items()
                          if x0 <= x - 0.5 and x + 0.5 <= x1 and y0 <= y <= y1]
                wanted = int((y1 - y0) // pitch)
                lines.append(f"{len(inside)} of {wanted}")
                if len(inside) < wanted:
                    bad.append(f"{tier} channel east of {west} holds {len(inside)} of {wanted}")
        return not bad, (f"clusters by channel, south then north: {', '.join(lines)}, at least one for each "
                         f"{pitch:.2f} um of channel") if not bad else "; ".join(bad)
    check(report, "spare channels", spare_channels)

    def spare_distance():
        if not distances:
            raise Failure("no spare cluster")
        name = max(distances, key=lambda n: distances[n][0])
        worst = distances[name][0]
        return worst <= SPARE_DISTANCE, (f"largest {worst:.1f} um, from {name} at {logic[name][0]:.1f} "
                                         f"{logic[name][1]:.1f} (bound {SPARE_DISTANCE:.0f} um)")
    check(report, "spare distance", spare_distance)

    print(f"{'FAIL' if report.failed else 'PASS'} floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
