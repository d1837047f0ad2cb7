#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CHAINS, Netlist, trace_chain  # noqa: E402

NUMBER = r"([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
CLOCK_OUTPUTS = {"X": "A", "Y": "A", "GCLK": "CLK"}    # output pin and the input it follows, for clock cells


class Failure(Exception):
    pass


def read(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no {what}: {path}")
    return path.read_text()


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Failure(f"unparsed {what}")
    return match


# CLOCKS
# clk_smp from the clock check logs, clk_fab and clk_ring from the netlist
# sessions of the read-back check. A log counts only if its session came to
# its last line.

def clock_figures(clocks_dir, check_dir, corners):
    figures = {}
    for corner in corners:
        log = read(Path(clocks_dir) / f"clocks_{corner}.log", f"clock check log at {corner} (make check-clocks)")
        find(rf"^(PASS|FAIL) +{corner} +\d+ failed$", log, f"last line of the clock check at {corner}")
        mean = find(rf"^INFO +{corner} +mean free register arrival {NUMBER} ns", log, f"clk_smp mean arrival at {corner}")
        latest = find(rf"^(?:PASS|FAIL) +{corner} +insertion, limit \S+ ns +{NUMBER} ns", log, f"clk_smp insertion at {corner}")
        count = find(rf"^INFO +{corner} +(\d+) free registers", log, f"clk_smp register count at {corner}")
        figures[("clk_smp", corner)] = (float(mean.group(1)), float(latest.group(1)), int(count.group(1)))

        log = read(Path(check_dir) / corner / "netlist.log", f"read-back netlist log at {corner} (make check-views)")
        verdict = find(rf"^(PASS|FAIL) +{corner} +netlist (\d+) failed$", log, f"last line of the netlist session at {corner}")
        if verdict.group(1) != "PASS":
            raise Failure(f"the views do not read back at {corner}: {verdict.group(0)}")
        for clock in ("clk_fab", "clk_ring"):
            found = find(rf"^INFO +{corner} +{clock} mean register arrival {NUMBER} ns, latest {NUMBER} ns, (\d+) registers",
                         log, f"{clock} arrivals at {corner}")
            figures[(clock, corner)] = (float(found.group(1)), float(found.group(2)), int(found.group(3)))
    return figures


def model_figures(check_dir, corners):
    figures = {}
    for corner in corners:
        log = read(Path(check_dir) / corner / "abstract.log", f"read-back abstract log at {corner} (make check-views)")
        verdict = find(rf"^(PASS|FAIL) +{corner} +abstract (\d+) failed$", log, f"last line of the abstract session at {corner}")
        if verdict.group(1) != "PASS":
            raise Failure(f"the views do not read back at {corner}: {verdict.group(0)}")
        rows = re.findall(rf"^PORT +{corner} +(\S+) +(input|output) +(\S+) +{NUMBER} +{NUMBER} +{NUMBER} +(yes|no)$", log, re.M)
        if not rows:
            raise Failure(f"no port rows in the abstract log at {corner}")
        entry = {"ports": len(rows), "sram": sum(row[6] == "yes" for row in rows), "adc_output": None}
        for direction, label in (("input", "setup"), ("output", "clock to output")):
            found = find(rf"^INFO +{corner} +{label}, model minus block: {NUMBER} ns at (\S+) to {NUMBER} ns at (\S+), (\d+) ports",
                         log, f"{label} comparison at {corner}")
            entry[direction] = (float(found.group(1)), found.group(2), float(found.group(3)), found.group(4))
        adc = [(float(row[3]), row[0]) for row in rows if row[0].startswith(("adc_atten", "adc_blank"))]
        if not adc:
            raise Failure(f"no ADC output in the abstract log at {corner}")
        entry["adc_output"] = max(adc)
        figures[corner] = entry
    return figures


def adc_budget(sdc_path):
    text = read(sdc_path, "functional SDC")
    period = find(rf"^create_clock -name clk_smp -period {NUMBER}", text, "clk_smp period in the SDC")
    outside = find(rf"^set_output_delay .*-max {NUMBER} \$adc_outputs", text, "ADC output budget in the SDC")
    inside = find(rf"^set_input_delay .*-max {NUMBER} \$adc_inputs", text, "ADC input budget in the SDC")
    if outside.group(1) != inside.group(1):
        raise Failure("the ADC input and output budgets differ")
    return float(period.group(1)), float(outside.group(1))


# SCAN CHAINS

def clock_classes(netlist):
    classes = {}
    for net in set(netlist.loads) | set(netlist.alias) | {f"scan_out[{c}]" for c in range(CHAINS)}:
        classes.setdefault(netlist.find(net), []).append(net)
    return classes


def clock_source(netlist, classes, net, known):
    """Walks from a clock pin's net back through clock cells to the net that no cell drives."""
    path = []
    while True:
        root = netlist.find(net)
        if root in known:
            source = known[root]
            break
        path.append(root)
        drivers = [(pin, pins) for member in classes.get(root, [net])
                   for _, pin, pins in netlist.loads.get(member, ()) if pin in CLOCK_OUTPUTS or pin in ("Q", "Q_N", "HI", "LO")]
        if not drivers:
            source = root
            break
        pin, pins = drivers[0]
        if len(drivers) > 1 or pin not in CLOCK_OUTPUTS or CLOCK_OUTPUTS[pin] not in pins:
            raise Failure(f"clock net {root} is driven by {pin} of a cell the trace does not follow")
        if len(path) > 200:
            raise Failure(f"clock trace from {path[0]} does not end")
        net = pins[CLOCK_OUTPUTS[pin]]
    for step in path:
        known[step] = source
    return source


def scan_figures(netlist_path):
    netlist = Netlist(netlist_path)
    if netlist.scan_flops == 0:
        raise Failure(f"{netlist_path} holds no scan flop")
    classes = clock_classes(netlist)
    clock_pins = {}
    for member, entries in netlist.loads.items():
        for name, pin, pins in entries:
            if pin == "SCD" and "CLK" in pins:
                clock_pins[name] = pins["CLK"]
    known = {}
    chains = []
    for chain in range(CHAINS):
        flops, _, note = trace_chain(netlist, chain, classes)
        if flops is None:
            raise Failure(f"scan chain {chain}: {note}")
        clocks = {clock_source(netlist, classes, clock_pins[flop], known) for flop in flops}
        if len(clocks) != 1:
            raise Failure(f"scan chain {chain} runs on {', '.join(sorted(clocks))}")
        chains.append((chain, clocks.pop(), len(flops)))
    on_chains = sum(length for _, _, length in chains)
    if on_chains != netlist.scan_flops:
        raise Failure(f"{on_chains} of {netlist.scan_flops} scan flops are on the traced chains")
    return chains, netlist.scan_flops


# POWER AND IR DROP

def power_figures(signoff_dir):
    report = json.loads(read(Path(signoff_dir) / "report.json", "sign-off report"))
    checks = report.get("checks", {})
    items = {item["name"]: item["text"] for item in checks.get("power", {}).get("items", [])}
    if "total" not in items:
        raise Failure("no total in the sign-off's power check")
    total = find(rf"{NUMBER} mW on the run (\S+), mode (\S+), corner (\S+)", items["total"], "sign-off power total")
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        raise Failure("no power_mw in the sign-off report")
    drops = {item["name"]: item["text"] for item in checks.get("ir", {}).get("items", [])}
    notes = " ".join(checks.get("ir", {}).get("notes", []))
    rails = {}
    for rail in ("VDD", "VSS"):
        log = read(Path(signoff_dir) / "ir" / f"{rail}.log", f"IR log of {rail}")
        drop = find(rf"^Worstcase IR drop: {NUMBER} V", log, f"{rail} worst IR drop")
        share = find(rf"^Percentage drop +: {NUMBER} %", log, f"{rail} IR drop share")
        segment = find(rf"^Maximum current +: {NUMBER} A", log, f"{rail} largest grid current")
        if f"drop/{rail}" not in drops:
            raise Failure(f"no drop/{rail} item in the sign-off's IR check")
        limit = find(rf"\(at most {NUMBER}\)", drops[f"drop/{rail}"], f"{rail} IR limit")
        ends = find(rf"{rail} over its (\d+) pin shapes on (\w+)", notes, f"{rail} supply shapes")
        rails[rail] = {"drop_mv": float(drop.group(1)) * 1e3, "drop_pct": float(share.group(1)),
                       "segment_ma": float(segment.group(1)) * 1e3, "limit_pct": float(limit.group(1)),
                       "ends": int(ends.group(1)), "layer": ends.group(2)}
    log = read(Path(signoff_dir) / "ir" / "VDD.log", "IR log of VDD")
    volts = float(find(rf"^Supply voltage +: {NUMBER} V", log, "supply voltage").group(1))
    return {"power_mw": float(power_mw), "workload": total.group(2), "mode": total.group(3),
            "corner": total.group(4), "volts": volts, "rails": rails}


# OUTLINE
# The die from the final DEF, which the abstract LEF must repeat.

def outline_figures(def_path, lef_path):
    text = read(def_path, "final DEF")
    units = float(find(r"^UNITS DISTANCE MICRONS (\d+) ;", text, "DEF units").group(1))
    area = find(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, "DEF DIEAREA")
    x0, y0, x1, y1 = (int(value) / units for value in area.groups())
    width, height = x1 - x0, y1 - y0
    lef = read(lef_path, "abstract LEF (make views)")
    size = find(rf"^ *SIZE {NUMBER} BY {NUMBER} ;", lef, "SIZE of the abstract LEF")
    if abs(float(size.group(1)) - width) > 0.005 or abs(float(size.group(2)) - height) > 0.005:
        raise Failure(f"the abstract LEF's SIZE {size.group(1)} x {size.group(2)} um differs from the DEF's "
                      f"die {width:.2f} x {height:.2f} um")
    return width, height


# WRITING

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text):
    return [text, "~" * len(text), ""]


def write(arguments, corners, clocks, models, period, outside, chains, scan_flops, power, netlist_hash, outline):
    lines = [
        ".. Generated by scripts/integration_figures.py (make integration-figures). Do not edit.",
        "",
        f"These figures belong to the final layout whose netlist ``{Path(arguments.netlist).name}`` has a SHA-256",
        f"starting ``{netlist_hash[:16]}``. The clock figures come from ``make check-clocks`` and ``make check-views``",
        f"on that layout, and the scan chains are traced in its netlist. The power and IR figures come from",
        f"{arguments.run}.",
        "",
    ]

    lines += heading("Outline")
    width, height = outline
    lines += [f"The block is {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2, {width / height:.3f}:1), "
              "the die area of the final DEF,",
              "which the abstract LEF gives as its SIZE.", ""]

    lines += heading("Clock insertion")
    lines += ["Arrival at the registers after the edge at the clock pin, in ns. The mean is taken over the middle",
              "of early and late arrival, the latest is the latest late arrival, derates included. For ``clk_smp``",
              "the mean leaves out the SRAM capture registers, which the skew schedule may clock apart, and the",
              "latest includes the macro clock pins.", ""]
    rows = []
    for clock in ("clk_smp", "clk_fab", "clk_ring"):
        count = clocks[(clock, corners[0])][2]
        rows.append([f"``{clock}``", count] + [f"{clocks[(clock, corner)][0]:.3f}" for corner in corners]
                    + [f"{clocks[(clock, corner)][1]:.3f}" for corner in corners])
    lines += table(["clock", "registers"] + [f"mean {corner[:2]}" for corner in corners]
                   + [f"latest {corner[:2]}" for corner in corners], rows)

    lines += heading("ADC front end clocked from the pin")
    inside = period - outside
    lines += [f"The ADC budget leaves {period} - {outside} = {inside:.3f} ns of the ``clk_smp`` period inside the block,",
              "counted from the mean register arrival L. An ADC output must then leave the pin by",
              f"{inside:.3f} + L after the pin edge. A front end clocked at the pin edge instead of at L takes it",
              f"by {inside:.3f}, which leaves the block {inside:.3f} - L, while the inputs gain L of setup and lose L",
              "of hold. The arrival is the latest ``adc_atten`` or ``adc_blank`` arrival after the pin edge in the",
              "block's own timing, and the limits are before the clock uncertainty of the SDC.", ""]
    rows = []
    for corner in corners:
        mean = clocks[("clk_smp", corner)][0]
        arrival, port = models[corner]["adc_output"]
        rows.append([corner, f"{mean:.3f}", f"{arrival:.3f} (``{port}``)", f"{inside + mean:.3f}",
                     f"{inside + mean - arrival:+.3f}", f"{inside:.3f}", f"{inside - arrival:+.3f}"])
    lines += table(["corner", "L (ns)", "ADC output arrival (ns)", "limit, balanced (ns)", "margin, balanced (ns)",
                    "limit, from the pin (ns)", "margin, from the pin (ns)"], rows)

    lines += heading("Liberty model against the block")
    lines += ["Setup and clock-to-output of the Liberty model minus the block's own timing with its SPEF and",
              "``func.sdc``, over the ports with a budget, in ns (``make check-views``). A negative difference is a",
              "model that promises more than the block.", ""]
    rows = []
    for corner in corners:
        entry = models[corner]
        low, low_port, high, high_port = entry["input"]
        setup = f"{low:+.3f} (``{low_port}``) to {high:+.3f}"
        low, low_port, high, high_port = entry["output"]
        output = f"{low:+.3f} (``{low_port}``) to {high:+.3f}"
        rows.append([corner, entry["ports"], setup, output, entry["sram"]])
    lines += table(["corner", "ports", "setup", "clock to output", "ports with an SRAM on the worst path"], rows)

    lines += heading("Scan chains")
    longest = max(length for _, _, length in chains)
    lines += [f"Traced from ``scan_in[i]`` to ``scan_out[i]`` in the final netlist. The {len(chains)} chains hold all",
              f"{scan_flops} scan flops. The longest chain has {longest} flops and takes {longest * 0.04:.2f} us to load",
              "at 25 MHz.", ""]
    rows = [[chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"``{clock}``", length] for chain, clock, length in chains]
    lines += table(["chain", "in", "out", "clock", "flops"], rows)

    lines += heading("Supply current and IR drop")
    amperes = power["power_mw"] / power["volts"]
    lines += [f"The workload ``{power['workload']}`` in mode ``{power['mode']}`` at {power['corner']} draws "
              f"{power['power_mw']:.1f} mW, that is {amperes:.1f} mA",
              f"at {power['volts']:.2f} V through each rail. The drop is static, with every strap end held at its ideal",
              "supply. The chip's grid may take what the block leaves of the budget, up to the strap ends.", ""]
    rows = []
    for rail, entry in power["rails"].items():
        budget_mv = entry["limit_pct"] / 100 * power["volts"] * 1e3
        left_mv = budget_mv - entry["drop_mv"]
        rows.append([f"``{rail}``", f"{entry['ends']} on {entry['layer']}", f"{amperes:.1f}", f"{amperes / entry['ends']:.2f}",
                     f"{entry['segment_ma']:.2f}", f"{entry['drop_mv']:.2f} ({entry['drop_pct']:.2f}%)",
                     f"{budget_mv:.1f} ({entry['limit_pct']:g}%)",
                     f"{left_mv:.1f} ({left_mv / power['volts'] / 10:.2f}%)"])
    lines += table(["rail", "strap ends", "current (mA)", "per end (mA)", "largest in the grid (mA)",
                    "block drop (mV)", "budget (mV)", "left for the chip (mV)"], rows)
    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Layout figures for the integration notes.")
    parser.add_argument("--clocks", required=True, help="folder of the clock check logs")
    parser.add_argument("--views-check", required=True, help="folder of the read-back check")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="abstract LEF of the views")
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off's reports")
    parser.add_argument("--run", required=True, help="name of the sign-off run, as the notes give it")
    parser.add_argument("--corners", required=True, help="corners, slow to fast")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    try:
        clocks = clock_figures(arguments.clocks, arguments.views_check, corners)
        models = model_figures(arguments.views_check, corners)
        period, outside = adc_budget(arguments.sdc)
        netlist_hash = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
        chains, scan_flops = scan_figures(arguments.netlist)
        power = power_figures(arguments.signoff)
        outline = outline_figures(arguments.def_file, arguments.lef)
        write(arguments, corners, clocks, models, period, outside, chains, scan_flops, power, netlist_hash, outline)
    except (Failure, OSError, ValueError, KeyError) as error:
        sys.exit(f"integration figures: {error}")
    print(f"integration figures: {len(corners)} corners, {len(chains)} scan chains, "
          f"{power['power_mw']:.1f} mW, written to {arguments.output}")


if __name__ == "__main__":
    main()
