#!/usr/bin/env python3
"""Derive the die outline from a final layout at 55% utilization and 1.40:1.

Utilization is counted as in the floorplan check: standard cells, without
taps, fill and decap, over the core area left outside the macros and their
halos. The macros and halos keep their area when the core grows by rows, so
the script measures them on the given layout and scans row counts around the
layout's own. Each row count gives a core height, the die height with the
core margins, the die width at 1.40:1 (to 0.01 um) and a core width of whole
sites from the first whole site inside the margin. The row count whose
utilization lies nearest the aim is the derived outline. Given several final
layouts of one netlist, it takes the mean of their cell areas and of their
macro and halo areas.
"""
import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROW = 2.72
ASPECT = 1.40
AIM = 55.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_files", nargs="+")
    parser.add_argument("--settings", default=str(floorplan.ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--span", type=int, default=6, help="row counts on each side of the layout's own")
    args = parser.parse_args()

    try:
        settings = floorplan.read_settings(args.settings)
        masters = {}
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
        floorplan.read_lef(platform / "sky130_fd_sc_hd_merged.lef", masters)
        kit_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef"
        for master in floorplan.SRAM_MASTERS:
            floorplan.read_lef(kit_dir / f"{master}.lef", masters)
        designs = [(path, floorplan.read_def(path)) for path in args.def_files]
        margin = float(settings["core_margin"])
        halo = float(settings["halo"])
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL inputs: cannot read ({error})")
        return 2

    measured = []
    for path, design in designs:
        rows = design["rows"]
        if not rows:
            print(f"FAIL inputs: {path} has no rows")
            return 2
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + ROW)
        components = design["components"]
        unplaced = [name for name, c in components.items() if c["location"] is None]
        if unplaced:
            print(f"FAIL inputs: {path} has {len(unplaced)} unplaced instances, such as {unplaced[0]}")
            return 2
        cells = 0.0
        boxes = []
        for c in components.values():
            if c["master"] in floorplan.SRAM_MASTERS:
                b = floorplan.placed_box(c, masters)
                boxes.append((max(b[0] - halo, core[0]), max(b[1] - halo, core[1]),
                              min(b[2] + halo, core[2]), min(b[3] + halo, core[3])))
            elif not floorplan.SKIPPED_CELLS.match(c["master"]):
                w, h = masters[c["master"]]["size"]
                cells += w * h
        if not boxes or cells <= 0:
            print(f"FAIL inputs: no macros or no cells in {path}")
            return 2
        kept = floorplan.union_area(boxes)
        own_rows = round((core[3] - core[1]) / ROW)
        die = design["die"]
        print(f"layout {path}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {own_rows} rows, "
              f"cells {cells / 1e6:.4f} mm2, macros and halos in the core {kept / 1e6:.4f} mm2, "
              f"utilization {100 * cells / ((core[2] - core[0]) * (core[3] - core[1]) - kept):.2f}%")
        measured.append((cells, kept, own_rows))
    cells = sum(m[0] for m in measured) / len(measured)
    kept = sum(m[1] for m in measured) / len(measured)
    own_rows = round(sum(m[2] for m in measured) / len(measured))
    if len(measured) > 1:
        print(f"mean of {len(measured)} layouts: cells {cells / 1e6:.4f} mm2, macros and halos {kept / 1e6:.4f} mm2")
    best = None
    for count in range(own_rows - args.span, own_rows + args.span + 1):
        core_h = count * ROW
        die_h = core_h + 2 * margin
        die_w = round(ASPECT * die_h, 2)
        # rows start at the first whole site inside the margin
        start = math.ceil(margin / floorplan.SITE - 1e-6) * floorplan.SITE
        core_w = int((die_w - margin - start) / floorplan.SITE + 1e-6) * floorplan.SITE
        free = core_w * core_h - kept
        value = 100 * cells / free
        print(f"rows {count}: die {die_w:.2f} x {die_h:.2f} um ({die_w * die_h / 1e6:.3f} mm2), "
              f"core {core_w:.2f} x {core_h:.2f} um, {free / 1e6:.4f} mm2 free, utilization {value:.2f}%")
        if best is None or abs(value - AIM) < abs(best[1] - AIM):
            best = (count, value, die_w, die_h)
    count, value, die_w, die_h = best
    print(f"derived: {count} rows, die {die_w:.2f} x {die_h:.2f} um, {die_w * die_h / 1e6:.3f} mm2, "
          f"utilization {value:.2f}% against the aim of {AIM:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
