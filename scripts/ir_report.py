#!/usr/bin/env python3
"""Writes doc/ir.rst and its drop maps from a sign-off run's IR and power results."""

import argparse
import json
import os
import re
import struct
import sys
import zlib

LIMIT_PCT = 2.0          # static drop per rail at 1.25 times the peak workload's power
SCALE = 1.25
RING_LAYERS = ("TopMetal1", "TopMetal2")
PIXEL_UM = 7.56        # two rows, so that the rails do not stripe the map

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", help="sign-off output of the top, build/signoff/divest_isl")
parser.add_argument("stage_dir", help="flow stage folder holding final.def, build/divest_isl")
parser.add_argument("run", help="run name, as in runs/")
parser.add_argument("commit", help="commit of the flow that built the run")
parser.add_argument("--root", default=".", help="checkout whose flow settings built the run")
parser.add_argument("--out", default="doc/ir.rst")
parser.add_argument("--images", default="doc/img")
args = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)


def shown_path(path):
    parts = os.path.normpath(os.path.abspath(path)).split(os.sep)
    if "build" in parts:
        return "/".join(parts[len(parts) - 1 - parts[::-1].index("build"):])
    return path


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        miss(f"{shown_path(path)} is missing")
        return ""


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines + [""]


# SIGN-OFF REPORT
report_path = os.path.join(args.signoff_dir, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL {report_path} unreadable: {error}")
figures = report.get("figures", {})
checks = report.get("checks", {})
ir_check = checks.get("ir", {})
if not ir_check:
    miss("report.json has no ir check")
ir_items = {item["name"]: item for item in ir_check.get("items", [])}
ir_notes = ir_check.get("notes", [])

# SUPPLY, SOURCES AND CELL POWER PER NET
nets = {}
for net in ("VDD", "VSS"):
    script = read_text(os.path.join(args.signoff_dir, "ir", f"{net}.tcl"))
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', script)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", script)
    sources = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', script)
    cell_watts = 0.0
    if watts:
        values = watts.group(1).split('" "')
        cell_watts = sum(float(value.strip('"')) for value in values[1::2])
    nets[net] = {"volts": float(volts.group(1)) if volts else None, "cell_w": cell_watts,
                 "sources": sources, "worst": None, "drops": []}
    if not volts:
        miss(f"no supply voltage in ir/{net}.tcl")

# VOLTAGE AT EVERY NODE
for net, data in nets.items():
    path = os.path.join(args.signoff_dir, "ir", f"{net}.voltage.csv")
    supply = data["volts"] if net == "VDD" else 0.0
    rows = 0
    try:
        with open(path) as handle:
            header = handle.readline().strip().split(",")
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                miss(f"ir/{net}.voltage.csv has an unknown header: {','.join(header)}")
            for line in handle:
                fields = line.rstrip("\n").split(",")
                if len(fields) < 6:
                    miss(f"ir/{net}.voltage.csv: unreadable line '{line.strip()}'")
                    break
                drop = abs(supply - float(fields[5])) if supply is not None else 0.0
                x, y = float(fields[3]), float(fields[4])
                data["drops"].append((x, y, drop))
                # On a tie, a logic cell names the place better than a filler.
                if data["worst"] is None or drop > data["worst"][0] or \
                        (drop == data["worst"][0] and data["worst"][1].startswith("FILLER")):
                    data["worst"] = (drop, fields[0], fields[2], x, y)
                rows += 1
    except OSError:
        miss(f"ir/{net}.voltage.csv is missing")
    if rows == 0:
        miss(f"ir/{net}.voltage.csv holds no node")

# SUPPLY PADS IN THE LAYOUT
def_text_path = os.path.join(args.stage_dir, "final.def")
pads = []
pad_nets = {}
try:
    with open(def_text_path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS") or line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s+- (\S+) (sg13g2_IOPad(?:Vdd|Vss)) \+ \w+ \( (\d+) (\d+) \) (\w+)", line)
                if found:
                    pads.append(found.groups())
            elif section == "nets":
                head = re.match(r"    - (\S+)", line)
                if head:
                    net = head.group(1)
                for bond in re.findall(r"\( (IO_BOND_\S+) pad \)", line):
                    pad_nets[bond[len("IO_BOND_"):]] = net
                for cell in re.findall(r"\( (pad_v(?:dd|ss)_\w+) v(?:dd|ss) \)", line):
                    pad_nets.setdefault(cell, net)
except OSError:
    miss(f"{shown_path(def_text_path)} is missing, so the supply pads were not read")
if not pads and os.path.exists(def_text_path):
    miss("no sg13g2_IOPadVdd or sg13g2_IOPadVss in final.def")

die_match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", read_text(def_text_path)[:20000]) \
    if os.path.exists(def_text_path) else None
die_um = int(die_match.group(3)) / 1000 if die_match else None


def pad_side(x, y):
    if die_um is None:
        return "?"
    x, y = x / 1000, y / 1000
    distances = {"west": x, "east": die_um - x, "south": y, "north": die_um - y}
    return min(distances, key=distances.get)


# FLOW SETTINGS OF THE GRID
settings = {}
for name, value in re.findall(r"^set (\w+) ([0-9.]+)", read_text(os.path.join(args.root, "flow/settings.tcl")), re.M):
    settings[name] = float(value)
grid_keys = ["ring_width", "ring_spacing", "ring_offset", "rail_width", "strap_pitch",
             "vertical_strap_width", "horizontal_strap_width", "sram_strap_width", "sram_strap_pitch"]
for key in grid_keys:
    if key not in settings:
        miss(f"flow/settings.tcl sets no {key}")

# BENCH OUTPUT OF THE POWER RUN
run_log = read_text(os.path.join(args.signoff_dir, "activity", "run.log"))
bench_lines = [line for line in run_log.splitlines()
               if line.startswith(("test ", "FIGURE", "checks", "BENCH"))]
bench_figures = dict((name, float(value)) for name, value in re.findall(r"^FIGURE (\w+) ([0-9.]+)", run_log, re.M))
command = read_text(os.path.join(args.signoff_dir, "activity", "run.log.cmd"))
test_match = re.search(r"\+test=(\w+)", command)
test_name = test_match.group(1) if test_match else None
if test_name is None:
    miss("the power run's command names no test")
if "BENCH PASS" not in run_log:
    miss("the power run did not end with BENCH PASS")

# ACTIVITY OF THE UNITS
window_ns = figures.get("workload_ns")
activity = {}
for name, rate in re.findall(r'::so::activity\((.*?)\)" \{(\S+) \S+\}',
                             read_text(os.path.join(args.signoff_dir, "activity", "activity.tcl"))):
    activity[name.replace("\\", "")] = float(rate)
if not activity:
    miss("activity/activity.tcl holds no pin")


def transitions(rate):
    return rate * window_ns * 1e-9 if window_ns else 0.0


def register_activity(prefix):
    pins = [(name, rate) for name, rate in activity.items()
            if name.startswith(prefix) and re.search(r"\$_S?DFF\w*\.Q$", name)]
    active = [rate for _, rate in pins if rate > 0]
    return len(pins), len(active), transitions(sum(rate for _, rate in pins))


lane_total = set()
lane_active = set()
for name, rate in activity.items():
    lane = re.match(r"u_core\.u_srch_bank\.g_group\[(\d+)\]\.g_lane\[(\d+)\]\..*\$_S?DFF\w*\.Q$", name)
    if lane:
        lane_total.add(lane.groups())
        if rate > 0:
            lane_active.add(lane.groups())
if not lane_total:
    miss("no lane register of u_srch_bank in the activity")

units = [("search lanes", "u_core.u_srch_bank."), ("search accumulator", "u_core.u_srch_accum."),
         ("tracking channel", "u_core.u_trk_chan."), ("relay framer and queues", "u_core.u_relay.")]
unit_rows = []
for label, prefix in units:
    count, active, moves = register_activity(prefix)
    unit_rows.append([label, f"``{prefix[:-1]}``", count, active, f"{moves:,.0f}"])
    if active == 0:
        miss(f"{label}: no register of {prefix[:-1]} toggles in the measured window")

memory_rows = []
for wrapper in ["u_core.u_srch_accum.srch_sram0", "u_core.u_srch_accum.srch_sram1",
                "u_core.u_relay.rq_sram0", "u_core.u_relay.rq_sram1",
                "u_core.u_relay.rq_sram2", "u_core.u_relay.rq_sram3"]:
    enables = [activity.get(f"{wrapper}.{pin}_q$_DFF_PN0_.Q") for pin in ("men", "wen")]
    if None in enables:
        miss(f"no enable register of {wrapper} in the activity")
        continue
    memory_rows.append([f"``{wrapper.split('.')[-1]}``", f"{transitions(enables[0]) / 2:,.0f}",
                        f"{transitions(enables[1]) / 2:,.0f}"])

# POWER BY GROUP
groups = [("SRAM macros", "macro_power_mw"), ("clock tree", "clock_power_mw"),
          ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
          ("pads", "pad_power_mw"), ("total", "power_mw")]
power_rows = []
for label, key in groups:
    value = figures.get(key)
    if value is None:
        miss(f"report.json has no figure {key}")
        power_rows.append([label, "not measured", ""])
    else:
        total = figures.get("power_mw") or 1.0
        power_rows.append([label, f"{value:.2f}", f"{100 * value / total:.1f}"])

# DROP MAPS
def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 220)), (0.6, (120, 210, 60)),
             (0.8, (250, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


images = {}
os.makedirs(args.images, exist_ok=True)
for net, data in nets.items():
    if not data["drops"] or data["worst"] is None or data["worst"][0] <= 0:
        continue
    x_low = min(x for x, _, _ in data["drops"])
    y_low = min(y for _, y, _ in data["drops"])
    width = int((max(x for x, _, _ in data["drops"]) - x_low) / PIXEL_UM) + 1
    height = int((max(y for _, y, _ in data["drops"]) - y_low) / PIXEL_UM) + 1
    bins = {}
    for x, y, drop in data["drops"]:
        key = (int((x - x_low) / PIXEL_UM), int((y - y_low) / PIXEL_UM))
        bins[key] = max(bins.get(key, 0.0), drop)
    pixels = bytearray([235] * (width * height * 3))
    for (column, row), drop in bins.items():
        offset = ((height - 1 - row) * width + column) * 3
        pixels[offset:offset + 3] = bytes(color(drop / data["worst"][0]))
    path = os.path.join(args.images, f"ir_{net.lower()}.png")
    write_png(path, width, height, pixels)
    images[net] = (os.path.relpath(path, os.path.dirname(args.out)), x_low, y_low)

# FEED OF THE GRID
feeds_at_straps = all(len(data["sources"]) > 10 for data in nets.values())
pads_on_core_net = {pad[0]: pad_nets.get(pad[0]) for pad in pads}
detached = [name for name, net in pads_on_core_net.items() if net not in ("VDD", "VSS")]
if detached:
    miss(f"{len(detached)} of {len(pads)} core supply pads are bonded to a pad ring net and not to VDD or VSS, "
         f"so the core grid is fed by no pad (for example {detached[0]} on {pads_on_core_net[detached[0]]})")
if feeds_at_straps:
    count = len(nets["VDD"]["sources"])
    miss(f"sign-off fed each net as ideal over its {count} TopMetal2 pin shapes (every horizontal strap and "
         "both ring sides), so the drop along the straps and the ring from the pads is not in the figure")
peak_ns = bench_figures.get("peak_end_ns", 0) - bench_figures.get("peak_start_ns", 0)
if not window_ns:
    miss("report.json gives no workload_ns, so the measured window is unknown")
elif peak_ns <= 0:
    miss("the power run printed no peak_start_ns and peak_end_ns")
elif abs(window_ns - peak_ns) > 0.01 * peak_ns:
    miss(f"the power window is {window_ns / 1e6:.3f} ms of the run, not the peak slot of "
         f"{peak_ns / 1e6:.3f} ms ({bench_figures['peak_start_ns'] / 1e6:.3f} to "
         f"{bench_figures['peak_end_ns'] / 1e6:.3f} ms), so the power is averaged over slots that are not "
         "the peak workload")
if lane_total and len(lane_active) < len(lane_total):
    miss(f"only {len(lane_active)} of {len(lane_total)} search lanes toggle in the measured window")

# RESULTS PER NET
result_rows = []
states = {}
for net, data in nets.items():
    item = ir_items.get(f"drop/{net}")
    if data["worst"] is None or data["volts"] is None:
        result_rows.append([net, "not measured", "", "", "", "open"])
        states[net] = "open"
        continue
    drop_mv = data["worst"][0] * 1000
    percent = 100 * data["worst"][0] / data["volts"]
    scaled = SCALE * percent
    state = "met" if scaled <= LIMIT_PCT and item and item["status"] == "pass" and not misses else "open"
    if item is None:
        miss(f"report.json has no item drop/{net}")
    states[net] = state
    result_rows.append([net, f"{drop_mv:.3f} mV, {percent:.4f}%", f"{SCALE * drop_mv:.3f} mV, {scaled:.4f}%",
                        f"{LIMIT_PCT}%", item["status"] if item else "missing", state])

# STRAP ESTIMATE
strap_rows = []
if settings and all(data["volts"] for data in nets.values()):
    core_span = None
    if nets["VDD"]["sources"]:
        first = nets["VDD"]["sources"][0]
        core_span = (int(first[3]) - int(first[1])) / 1000
    sheet = 0.0145     # TopMetal2, ohm per square, as sign-off sets it in ir/NET.tcl
    sheet_match = re.search(r'"TopMetal2" "([0-9.]+)"', read_text(os.path.join(args.signoff_dir, "ir", "VDD.tcl")))
    if sheet_match:
        sheet = float(sheet_match.group(1))
    straps = max(len(nets["VDD"]["sources"]) - 2, 1)
    for net, data in nets.items():
        current = data["cell_w"] / data["volts"]
        if core_span:
            resistance = sheet * core_span / settings["horizontal_strap_width"]
            drop = current / straps * resistance / 8
            strap_rows.append([net, f"{1000 * current:.1f}", straps, f"{resistance:.2f}",
                               f"{1000 * drop:.2f}", f"{100 * SCALE * drop / data['volts']:.3f}%"])

# DOCUMENT
run_text = f"{args.run} (commit {args.commit})"
out = [f".. Generated by scripts/ir_report.py from {shown_path(args.signoff_dir)} of {run_text}; do not edit.",
       "", "Static IR drop", "==============", ""]
out += [f"The core supply nets VDD and VSS were analysed for static drop in {run_text}. "
        "Static drop is linear in current, so the drop at 1.25 times the peak workload's power is the "
        "measured drop times 1.25, and the specification's limit of 2% per rail at that power is 1.6% at "
        "the workload's own power.", ""]
out += ["Results", "-------", ""]
out += table(["net", "drop at the workload's power", "at 1.25 times", "limit", "sign-off item", "state"], result_rows)
worst_rows = []
for net, data in nets.items():
    if data["worst"]:
        drop, instance, layer, x, y = data["worst"]
        worst_rows.append([net, f"``{instance}``", layer, f"({x:.2f}, {y:.2f})", f"{1000 * drop:.3f} mV"])
out += ["The worst node of each net:", ""]
out += table(["net", "instance", "layer", "x, y (um)", "drop"], worst_rows)
if misses:
    out += ["Open items", "----------", "", "The figures above are not a pass of the target while these stand:", ""]
    out += [f"- {text}." for text in misses] + [""]
out += ["Workload", "--------", ""]
out += [f"Power comes from the bench run ``+test={test_name}`` on the final netlist. In slot 3 of that test "
        "the search runs a full dwell with every lane dumping, the tracking channel tracks and the host "
        "streams relay packets into queues 1 to 3 while the framer transmits. The bench printed:", "", "::", ""]
out += [f"   {line}" for line in bench_lines] + [""]
if window_ns:
    out += [f"The measured window is {window_ns / 1e6:.3f} ms long. Register activity of the units in that "
            "window, from the sign-off activity file:", ""]
out += table(["unit", "instance", "registers", "toggling", "transitions"], unit_rows)
out += [f"{len(lane_active)} of {len(lane_total)} lanes have toggling registers. SRAM accesses in the window "
        "(enable pulses of each wrapper):", ""]
out += table(["wrapper", "accesses", "writes"], memory_rows)
out += ["Power by group", "--------------", ""]
out += table(["group", "mW", "%"], power_rows)
for net, data in nets.items():
    out += [f"The cell power placed on {net} adds up to {1000 * data['cell_w']:.2f} mW."]
out += ["Sign-off leaves the pads' own current out of the analysis.", ""]
out += ["Feed pads", "---------", ""]
pad_rows = [[f"``{name}``", cell, pad_side(int(x), int(y)), f"({int(x) / 1000:.0f}, {int(y) / 1000:.0f})",
             f"``{pad_nets.get(name, 'none')}``"] for name, cell, x, y, _ in sorted(pads)]
out += table(["instance", "cell", "side", "origin (um)", "bond pad net"], pad_rows)
source_count = {net: len(data["sources"]) for net, data in nets.items()}
out += [f"The sign-off analysis fed VDD over {source_count['VDD']} and VSS over {source_count['VSS']} "
        "shapes on TopMetal2, each held at its ideal voltage.", ""]
out += ["Grid", "----", ""]
if settings:
    out += [f"- Core ring on {RING_LAYERS[0]} and {RING_LAYERS[1]}, {settings.get('ring_width')} um wide, "
            f"{settings.get('ring_spacing')} um apart, {settings.get('ring_offset')} um outside the core.",
            f"- Metal1 rails of {settings.get('rail_width')} um along every row.",
            f"- TopMetal1 straps {settings.get('vertical_strap_width')} um wide and TopMetal2 straps "
            f"{settings.get('horizontal_strap_width')} um wide, both every {settings.get('strap_pitch')} um.",
            f"- Metal5 straps {settings.get('sram_strap_width')} um wide every {settings.get('sram_strap_pitch')} um "
            "over each SRAM, crossing its Metal4 supply bars.", ""]
out += ["The layer choices and the narrow TopMetal1 straps are explained in the physical flow notes "
        "(Power grid). Those notes give no current-based sizing, so we check the straps here. With the "
        "whole cell current spread evenly over the TopMetal2 straps, each fed from the ring at both ends, "
        "the drop along a strap is its current times its resistance over eight. This is an estimate of the "
        "part that the sign-off figure leaves out:", ""]
out += table(["net", "current (mA)", "straps", "strap resistance (ohm)", "drop at the middle (mV)",
              "at 1.25 times"], strap_rows)
out += ["Drop maps", "---------", ""]
for net, (path, x_low, y_low) in images.items():
    worst = nets[net]["worst"][0] * 1000
    out += [f".. figure:: {path}", "   :width: 60%", "",
            f"   {net} drop over the core in {PIXEL_UM} um squares, north up, the lower left corner at "
            f"({x_low:.0f}, {y_low:.0f}) um. Blue is no drop and red the worst node's {worst:.3f} mV.", ""]
if ir_notes:
    out += ["Sign-off notes on the analysis:", ""] + [f"- {note}" for note in ir_notes] + [""]

os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(out).rstrip() + "\n")

for text in misses:
    print(f"OPEN {text}")
for net in nets:
    print(f"{net}: {states.get(net, 'open')}")
print(f"ir_report: wrote {args.out}, {len(misses)} open items")
sys.exit(1 if misses or any(state != "met" for state in states.values()) else 0)
