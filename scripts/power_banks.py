#!/usr/bin/env python3
# Usage: python3 scripts/power_banks.py [--signoff DIR] [--out DIR] [--simulate]
# DIR defaults: the sign-off folder of build/, and build/power_banks.
import argparse
import collections
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# CLOCK TREE TRACE
# This part runs inside openroad -python, started by the main part below.

PASS_THROUGH = {
    "buf": ("A", "X"),
    "inv": ("A", "Y"),
    "slgcp": ("CLK", "GCLK"),
}
SINK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}


def cell_kind(master):
    for kind in ("buf", "inv", "slgcp", "mux2", "dfrbpq", "sdfrbpq", "RM_IHPSG13", "IOPad"):
        if kind in master:
            return kind
    return "other"


def plain(name):
    return name.replace("\\", "")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trace(signoff, out):
    import odb
    import openroad

    tech = openroad.Tech()
    for lib in os.environ["TYP_LIB_FILES"].split():
        tech.readLiberty(lib)
    design = openroad.Design(tech)
    design.readDb(os.path.join(signoff, "layout", "final.odb"))
    design.evalTclString("read_spef %s" % os.path.join(signoff, "parasitics", "typ_1p20V_25C.spef"))
    timing = openroad.Timing(design)
    corner = timing.getCorners()[0]
    block = design.getBlock()

    # Pad outputs of the three clocks
    roots = {}
    for port in ("clk", "adc_clk", "tck"):
        net = block.findBTerm(port).getNet()
        for iterm in net.getITerms():
            if "IOPad" in iterm.getInst().getMaster().getName():
                roots[port] = output_net(iterm.getInst())

    cells = open(os.path.join(out, "tree_cells.tsv"), "w")
    cells.write("instance\tcell\ttree\tparent\tdepth\tnet\n")
    nets = open(os.path.join(out, "tree_nets.tsv"), "w")
    nets.write("net\tdriver\ttree\tloads\tsinks\tdummies\tpin_cap_f\twire_cap_f\n")
    sinks = open(os.path.join(out, "tree_sinks.tsv"), "w")
    sinks.write("instance\tpin\tcell\ttree\tdriver\tnet\n")
    listed = set()

    # Walk every net of each tree from its pad, one cell level at a time
    seen = set()
    queue = [(net, port, "pad_" + port, 0) for port, net in roots.items()]
    while queue:
        net, tree, driver, depth = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = sink_count = dummies = 0
        pin_cap = 0.0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            name = plain(inst.getName())
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            kind = cell_kind(master)
            loads += 1
            pin_cap += timing.getPortCap(iterm, corner, timing.Max)
            through = (kind in PASS_THROUGH and pin == PASS_THROUGH[kind][0]) or (kind == "mux2" and pin in ("A0", "A1"))
            if through:
                next_net = output_net(inst)
                next_tree = tree
                if kind == "mux2":
                    next_tree = "sample"
                elif kind == "slgcp":
                    next_tree = tree + ":" + name
                if name not in listed:
                    listed.add(name)
                    cells.write("%s\t%s\t%s\t%s\t%d\t%s\n" % (name, master, next_tree, driver, depth + 1,
                                                              plain(next_net.getName()) if next_net else ""))
                if next_net is None:
                    dummies += 1
                    continue
                queue.append((next_net, next_tree, name, depth + 1))
            else:
                sink_count += 1
                sinks.write("%s\t%s\t%s\t%s\t%s\t%s\n" % (name, pin, master, tree, driver, plain(net.getName())))
        total_cap = timing.getNetCap(net, corner, timing.Max)
        nets.write("%s\t%s\t%s\t%d\t%d\t%d\t%.6g\t%.6g\n" % (plain(net.getName()), driver, tree, loads, sink_count,
                                                              dummies, pin_cap, total_cap - pin_cap))
    for handle in (cells, nets, sinks):
        handle.close()


if __name__ == "__main__" and os.environ.get("POWER_BANKS_TRACE"):
    trace(*os.environ["POWER_BANKS_TRACE"].split(":"))
    sys.exit(0)


# INPUTS

def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_power(signoff):
    power = {}
    for row in read_tsv(os.path.join(signoff, "power", "instances.tsv")):
        power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]))
    return power


def read_activity(signoff):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(os.path.join(signoff, "activity", "activity.tcl")) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def peak_window(signoff):
    # The window that the sign-off activity was counted over
    command = open(os.path.join(signoff, "activity", "run.log.cmd")).read()
    start = float(re.search(r"\+so_from_ns=(\S+)", command).group(1))
    end = float(re.search(r"\+so_to_ns=(\S+)", command).group(1))
    return start, end


# GROUPS

PHYSICAL = re.compile(r"fill|Filler|decap|tie|antenna|bondpad|Corner")


def group_of(instance, cell, tree_cells):
    if instance in tree_cells:
        return "clock tree"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "IOPad" in cell:
        return "pads"
    if "dfrbpq" in cell:
        return "sequential"
    if PHYSICAL.search(cell):
        return "fill, decap, tie and antenna"
    return "combinational"


# CLOCK TREE LEVELS

TRUNK = re.compile(r"^(clk_trunk_|clk_repeater|clk_slew_)")
FALL = re.compile(r"^clk_fall")
HTREE = re.compile(r"^(clk_htree_root|clk_h[1-4]_)")


def level_of(name, row, cells):
    if name.startswith("clkload"):
        return "dummy loads"
    if "slgcp" in row["cell"] or "mux2" in row["cell"]:
        return "clock gates and mux"
    if row["tree"] == "tck":
        return "tck tree"
    if row["tree"] in ("sample", "adc_clk"):
        return "sample clock tree"
    if TRUNK.match(name):
        return "trunk"
    if FALL.match(name) or FALL.match(row["parent"]):
        return "falling-edge branch"
    if HTREE.match(name):
        return "H-tree"
    if name.startswith("clk_balance_"):
        return "balance buffers"
    if ":" in row["tree"]:
        return "gated trees"
    depth = 0
    parent = name
    while parent.startswith("clkbuf_"):
        depth += 1
        parent = cells[parent]["parent"] if parent in cells else ""
    return "builder depth %d" % depth


LEVEL_ORDER = ["trunk", "falling-edge branch", "H-tree"]


def level_key(level):
    if level in LEVEL_ORDER:
        return (0, LEVEL_ORDER.index(level), level)
    if level.startswith("builder"):
        return (1, 0, level)
    return (2, 0, level)


# REGISTER BANKS

FLOP = re.compile(r"^(.*?)(\[\d+\])?\$_(\w+)_$")


def module_of(scopes):
    module = "divest_isl"
    for scope in scopes:
        name = re.sub(r"\[\d+\]$", "", scope)
        if name.startswith("g_"):
            continue
        text = open(os.path.join(ROOT, "rtl", module + ".sv")).read()
        match = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b%s\s*\(" % re.escape(name), text)
        if match is None:
            raise SystemExit("FAIL no instance %s in rtl/%s.sv" % (name, module))
        module = match.group(1)
    return module


def unit_of(register):
    parts = register.split(".")
    return module_of(parts[:2] if parts[0] == "u_core" and len(parts) > 2 else parts[:1])


# WORKLOAD SIMULATION

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
MODELS = [
    PDK + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    PDK + "/sg13g2_stdcell/verilog/sg13g2_udp.v",
    PDK + "/sg13g2_io/verilog/sg13g2_io.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    PDK + "/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CLOCKS = {
    "clk": "divest_isl_tb.dut.u_core.clk",
    "sample": "divest_isl_tb.dut.u_core.u_smp_port.sample_clk",
    "tck": "divest_isl_tb.dut.tck_core",
}


def rtl_value(register, width):
    # A packed register is read whole. An unpacked array is joined element by element, because
    # Verilator 5.046 emits C++ that does not compile for a stream of a small array.
    scopes = register.split(".")
    module = module_of(scopes[:-1])
    text = open(os.path.join(ROOT, "rtl", module + ".sv")).read()
    path = "divest_isl_tb.dut." + register
    array = re.search(r"logic\s+(?:signed\s+)?\[(\d+):(\d+)\]\s+%s\s*\[(\w+)\]" % re.escape(scopes[-1]), text)
    if array is None:
        return path
    element = int(array.group(1)) - int(array.group(2)) + 1
    count = int(array.group(3)) if array.group(3).isdigit() else width // element
    return "{" + ", ".join("%s[%d]" % (path, index) for index in range(count)) + "}"


def simulate(banks, window, out):
    work = os.path.join(out, "sim")
    os.makedirs(work, exist_ok=True)

    # Monitor bound into the testbench top, one counter per bank
    lines = ["module bank_monitor;"]
    for index, bank in enumerate(banks):
        clock = CLOCKS[bank["tree"].split(":")[0]]
        lines.append('  bank_duty #(.NAME("%s")) bank_%d (.clk(%s), .value(%s));'
                     % (bank["register"], index, clock, rtl_value(bank["register"], bank["width"])))
    lines += ["endmodule", "", "bind divest_isl_tb bank_monitor u_bank_monitor ();", ""]
    monitor = os.path.join(work, "bank_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write("\n".join(lines))

    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--Mdir", os.path.join(work, "obj"), "--top-module", design["bench"]["top"],
               "-o", "bench", "-j", "4", "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl")]
    command += MODELS + sources + [os.path.join(ROOT, "scripts", "bank_duty.sv"), monitor]
    started = time.monotonic()
    with open(os.path.join(work, "compile.log"), "w") as log:
        build = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        raise SystemExit("FAIL verilator stopped (%s)" % os.path.join(work, "compile.log"))
    compiled = time.monotonic()

    # The bench reads its cases relative to the checkout.
    command = [os.path.join(work, "obj", "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=8.51",
               "+peak_from_ns=%s" % window[0], "+peak_to_ns=%s" % window[1]]
    with open(os.path.join(work, "run.log"), "w") as log:
        run = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    finished = time.monotonic()
    output = open(os.path.join(work, "run.log")).read()
    if run.returncode != 0 or not re.search(r"^BENCH PASS$", output, re.M):
        raise SystemExit("FAIL the workload run did not pass (%s)" % os.path.join(work, "run.log"))

    # Same window as the sign-off activity, or the duties would describe another interval
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M))
    seen = (float(figures.get("peak_start_ns", "nan")), float(figures.get("peak_end_ns", "nan")))
    if seen != window:
        raise SystemExit("FAIL the peak slot ran from %s to %s ns, the activity from %s to %s ns" % (seen + window))

    duty = {}
    for name, run_cycles, run_changes, peak_cycles, peak_changes in re.findall(
            r"^BANK (\S+) (\d+) (\d+) (\d+) (\d+)$", output, re.M):
        duty[name] = {"whole": int(run_changes) / int(run_cycles), "peak": int(peak_changes) / int(peak_cycles),
                      "cycles": int(peak_cycles)}
    missing = [bank["register"] for bank in banks if bank["register"] not in duty]
    if missing:
        raise SystemExit("FAIL no count for %d banks (%s)" % (len(missing), ", ".join(missing[:3])))
    wall = re.search(r"walltime (\S+) s", output)
    timing = {"compile_s": round(compiled - started, 1), "run_s": round(finished - compiled, 1),
              "simulated_ms": float(re.search(r"\$finish at (\S+)ms", output).group(1))
              if re.search(r"\$finish at (\S+)ms", output) else None,
              "verilator_walltime_s": float(wall.group(1)) if wall else None}
    with open(os.path.join(work, "duty.json"), "w") as handle:
        json.dump({"timing": timing, "duty": duty}, handle, indent=1)
    return duty, timing


# TABLES

def table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return "%.3f" % (watts * 1e3)


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "0.0"


def cell_list(counter):
    return ", ".join("%d %s" % (count, cell.replace("sg13g2_", "")) for cell, count in counter.most_common())


def analyse(signoff, out, duty):
    power = read_power(signoff)
    activity = read_activity(signoff)
    tree_cells = {row["instance"]: row for row in read_tsv(os.path.join(out, "tree_cells.tsv"))}
    tree_nets = {row["net"]: row for row in read_tsv(os.path.join(out, "tree_nets.tsv"))}
    tree_sinks = {row["instance"]: row for row in read_tsv(os.path.join(out, "tree_sinks.tsv")) if row["pin"] == "CLK"}
    text = []
    summary = {}

    # POWER BY GROUP
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    sequential = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage) in power.items():
        group = group_of(instance, cell, tree_cells)
        for target in [groups[group]] + ([sequential[cell]] if group == "sequential" else []):
            target[0] += 1
            target[1] += internal
            target[2] += switching
            target[3] += leakage
    total = [sum(value[i] for value in groups.values()) for i in range(4)]
    order = ["clock tree", "sequential", "combinational", "pads", "SRAMs", "fill, decap, tie and antenna"]
    rows = [[name, groups[name][0], mw(groups[name][1]), mw(groups[name][2]), mw(groups[name][3]),
             mw(sum(groups[name][1:])), percent(sum(groups[name][1:]), sum(total[1:]))] for name in order]
    rows.append(["total", total[0], mw(total[1]), mw(total[2]), mw(total[3]), mw(sum(total[1:])), "100.0"])
    text.append("Power by group (mW)\n\n" + table(
        ["group", "cells", "internal", "switching", "leakage", "total", "%"], rows))
    rows = [[cell.replace("sg13g2_", ""), value[0], mw(value[1]), mw(value[2]), mw(value[3]), mw(sum(value[1:]))]
            for cell, value in sorted(sequential.items(), key=lambda item: -sum(item[1][1:]))]
    text.append("Sequential cells (mW)\n\n" + table(["cell", "cells", "internal", "switching", "leakage", "total"], rows))
    # Flops on the full-rate clk with and without data transitions in the window
    idle, busy = [], []
    for instance, (cell, internal, switching, leakage) in power.items():
        if cell == "sg13g2_sdfrbpq_1" and abs(activity.get(instance + ".CLK", (0.0, 0.0))[0] - 2 * 117.5e6) < 1e5:
            quiet = activity.get(instance + ".D", (0.0, 0.0))[0] == 0 and activity.get(instance + ".Q", (0.0, 0.0))[0] == 0
            (idle if quiet else busy).append(internal)
    summary["full_rate_flops"] = {"idle": [len(idle), round(statistics.mean(idle) * 1e6, 2)],
                                  "toggling": [len(busy), round(statistics.mean(busy) * 1e6, 2)]}
    summary["groups_mw"] = {name: round(sum(groups[name][1:]) * 1e3, 3) for name in order}
    summary["total_mw"] = round(sum(total[1:]) * 1e3, 3)

    # CLOCK TREE LEVELS
    levels = collections.defaultdict(lambda: [collections.Counter(), 0.0, 0.0, 0.0])
    level_of_cell = {}
    for name, row in tree_cells.items():
        level = level_of(name, row, tree_cells)
        level_of_cell[name] = level
        cell, internal, switching, leakage = power[name]
        entry = levels[level]
        entry[0][cell] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    # A leaf net drives register or SRAM clock pins and dummy loads only.
    leaf_nets = {net: row for net, row in tree_nets.items()
                 if int(row["sinks"]) > 0 and int(row["loads"]) == int(row["sinks"]) + int(row["dummies"])}
    for row in leaf_nets.values():
        if row["driver"] in level_of_cell and level_of_cell[row["driver"]].startswith("builder"):
            level_of_cell[row["driver"]] = "builder leaves"
    levels = collections.defaultdict(lambda: [collections.Counter(), 0.0, 0.0, 0.0])
    for name, level in level_of_cell.items():
        cell, internal, switching, leakage = power[name]
        entry = levels[level]
        entry[0][cell] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    clock_total = sum(sum(entry[1:]) for entry in levels.values())
    rows = []
    for level in sorted(levels, key=level_key):
        entry = levels[level]
        rows.append([level, sum(entry[0].values()), cell_list(entry[0]), mw(entry[1]), mw(entry[2]),
                     mw(sum(entry[1:])), percent(sum(entry[1:]), clock_total)])
    rows.append(["total", sum(sum(entry[0].values()) for entry in levels.values()), "",
                 mw(sum(entry[1] for entry in levels.values())), mw(sum(entry[2] for entry in levels.values())),
                 mw(clock_total), "100.0"])
    text.append("Clock tree by level (mW)\n\n" + table(
        ["level", "cells", "cell types", "internal", "switching", "total", "%"], rows))
    summary["levels_mw"] = {level: round(sum(entry[1:]) * 1e3, 3) for level, entry in levels.items()}

    # LEAF NETS
    by_level = collections.defaultdict(list)
    for net, row in leaf_nets.items():
        driver = row["driver"]
        level = level_of_cell.get(driver, "pad")
        by_level[level].append(row)
    rows = []
    bins = [(1, 1), (2, 2), (3, 4), (5, 8), (9, 12), (13, 16), (17, 10000)]
    for level in sorted(by_level, key=level_key):
        nets = by_level[level]
        fanout = [int(row["sinks"]) for row in nets]
        histogram = [sum(1 for value in fanout if low <= value <= high) for low, high in bins]
        driver_power = sum(sum(power[row["driver"]][1:]) for row in nets if row["driver"] in power)
        rows.append([level, len(nets), sum(fanout), "%.1f" % statistics.mean(fanout), max(fanout)] + histogram + [
            "%.1f" % (statistics.mean(float(row["wire_cap_f"]) for row in nets) * 1e15),
            "%.1f" % (statistics.mean(float(row["pin_cap_f"]) for row in nets) * 1e15), mw(driver_power)])
    text.append("Leaf nets by driver level (capacitance in fF per net, power of the drivers in mW)\n\n" + table(
        ["driver level", "nets", "sinks", "mean", "max", "1", "2", "3-4", "5-8", "9-12", "13-16", ">16",
         "wire", "pins", "power"], rows))
    leaf_total = sum(sum(power[row["driver"]][1:]) for row in leaf_nets.values() if row["driver"] in power)

    # REGISTER BANKS
    banks = collections.defaultdict(list)
    for instance, (cell, internal, switching, leakage) in power.items():
        match = FLOP.match(instance)
        if match and "dfrbpq" in cell:
            banks[match.group(1)].append((instance, match.group(2), match.group(3)))
    sequential_total = sum(sum(value[1:]) for value in sequential.values())
    gates = [sum(power[name][1:]) for name, row in tree_cells.items() if "slgcp" in row["cell"]]
    gate_power = statistics.mean(gates)
    summary["gate_power_uw"] = round(gate_power * 1e6, 2)
    bank_rows = []
    for register, members in banks.items():
        if len(members) < 16:
            continue
        bank = {"register": register, "unit": unit_of(register), "width": len(members)}
        bank["load"] = sum(1 for _, _, kind in members if kind.startswith("DFFE"))
        internal = switching = clock_pin = leaf = 0.0
        trees = collections.Counter()
        rates = []
        for instance, _, _ in members:
            cell = power[instance][0]
            internal += power[instance][1]
            switching += power[instance][2]
            # The clock pin's energy depends on the flop's state, so the data part of the internal
            # power cannot be split off. Idle flops draw more than busy ones, and the whole
            # internal power is taken for the clock pin.
            clock_pin += power[instance][1]
            rates.append(activity.get(instance + ".Q", (0.0, 0.0))[0])
            sink = tree_sinks.get(instance)
            if sink is None:
                trees["none"] += 1
                continue
            trees[sink["tree"]] += 1
            net = tree_nets[sink["net"]]
            shared = int(net["loads"]) - int(net["dummies"])
            if sink["driver"] in power:
                leaf += sum(power[sink["driver"]][1:]) / shared
        tree = trees.most_common(1)[0][0]
        bank["clock"] = tree if ":" not in tree else tree.split(":")[1].replace("u_core.", "").replace(".u_cell", "")
        bank["tree"] = tree
        bank["internal"] = internal
        bank["switching"] = switching
        bank["clock_pin"] = clock_pin
        bank["leaf"] = leaf
        frequency = {"clk": 117.5e6, "sample": 58.75e6, "adc_clk": 58.75e6, "tck": 20.0e6}[tree.split(":")[0]]
        changes = [rate / frequency for rate in rates]
        bank["bit_duty_max"] = min(1.0, max(changes))
        bank["bit_duty_sum"] = min(1.0, sum(changes))
        bank["sim"] = duty.get(register)
        bank_rows.append(bank)
    bank_rows.sort(key=lambda bank: -(bank["internal"] + bank["switching"]))
    summary["banks"] = len(bank_rows)

    # Duty: counted in the workload run, else bounded by the bits' own toggle rates
    for bank in bank_rows:
        simulated = bank["sim"]
        bank["peak"] = simulated["peak"] if simulated else None
        bank["whole"] = simulated["whole"] if simulated else None
        bank["duty"] = bank["peak"] if simulated else bank["bit_duty_sum"]
        bank["saving"] = (bank["clock_pin"] + bank["leaf"]) * (1.0 - bank["duty"]) - gate_power
        bank["gateable"] = bank["load"] == bank["width"] and bank["tree"] == "clk"
    outside = [bank["register"] for bank in bank_rows if bank["peak"] is not None
               and not bank["bit_duty_max"] - 0.002 <= bank["peak"] <= bank["bit_duty_sum"] + 0.002]
    summary["duty_outside_activity_bounds"] = len(outside)

    def duty_text(value):
        return "%.3f" % value if value is not None else "-"

    rows = []
    for bank in bank_rows:
        load = "yes" if bank["load"] == bank["width"] else ("no" if bank["load"] == 0 else "%d bits" % bank["load"])
        rows.append([bank["register"].replace("u_core.", ""), bank["unit"], bank["width"], load, bank["clock"],
                     mw(bank["internal"]), mw(bank["switching"]),
                     percent(bank["internal"] + bank["switching"], sequential_total),
                     mw(bank["leaf"]), percent(bank["leaf"], leaf_total), duty_text(bank["peak"]),
                     duty_text(bank["whole"])])
    text.append("Register banks of 16 or more flops (power in mW, shares in %, change duty per clock cycle)\n\n" + table(
        ["register", "unit", "width", "load", "clock", "internal", "switching", "of seq.", "leaf", "of leaf",
         "peak", "whole run"], rows))

    # GATING ESTIMATE
    gateable = [bank for bank in bank_rows if bank["gateable"]]
    gateable.sort(key=lambda bank: -bank["saving"])
    rows = [[bank["register"].replace("u_core.", ""), bank["width"], mw(bank["clock_pin"]), mw(bank["leaf"]),
             duty_text(bank["duty"]), mw(bank["saving"])] for bank in gateable]
    rows.append(["total (%d banks)" % len(gateable), sum(bank["width"] for bank in gateable),
                 mw(sum(bank["clock_pin"] for bank in gateable)), mw(sum(bank["leaf"] for bank in gateable)), "",
                 mw(sum(bank["saving"] for bank in gateable))])
    text.append("Gating estimate for banks with a load condition on clk (mW)\n\n" + table(
        ["register", "width", "flop power", "leaf share", "peak duty", "saving"], rows))
    classes = [("load condition, on clk", lambda bank: bank["gateable"]),
               ("no load condition, on clk", lambda bank: bank["tree"] == "clk" and not bank["gateable"]),
               ("behind an existing gate", lambda bank: ":" in bank["tree"]),
               ("sample clock and tck", lambda bank: bank["tree"] in ("sample", "tck"))]
    rows = []
    for label, test in classes:
        some = [bank for bank in bank_rows if test(bank)]
        rows.append([label, len(some), sum(bank["width"] for bank in some),
                     mw(sum(bank["clock_pin"] + bank["leaf"] for bank in some)),
                     mw(sum(bank["saving"] for bank in some))])
    text.append("Banks by class (mW)\n\n" + table(["class", "banks", "flops", "clock power", "saving"], rows))
    summary["gateable_banks"] = len(gateable)
    summary["saving_mw"] = round(sum(bank["saving"] for bank in gateable) * 1e3, 3)
    summary["classes"] = {row[0]: row[1:] for row in rows}
    summary["leaf_total_mw"] = round(leaf_total * 1e3, 3)
    summary["sequential_mw"] = round(sequential_total * 1e3, 3)
    return "\n".join(text), summary, bank_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff", "divest_isl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "power_banks"))
    parser.add_argument("--simulate", action="store_true")
    options = parser.parse_args()
    signoff = os.path.abspath(options.signoff)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    for name in ("power/instances.tsv", "activity/activity.tcl", "activity/run.log.cmd", "layout/final.odb",
                 "parasitics/typ_1p20V_25C.spef"):
        if not os.path.exists(os.path.join(signoff, name)):
            print("FAIL %s is missing" % os.path.join(signoff, name))
            return 1

    if not os.path.exists(os.path.join(out, "tree_sinks.tsv")):
        environment = dict(os.environ, POWER_BANKS_TRACE="%s:%s" % (signoff, out))
        subprocess.run(["openroad", "-python", "-threads", "4", "-exit", os.path.abspath(__file__)],
                       env=environment, check=True, stdout=subprocess.DEVNULL)

    duty = {}
    text, summary, banks = analyse(signoff, out, duty)
    saved = os.path.join(out, "sim", "duty.json")
    if options.simulate:
        duty, timing = simulate(banks, peak_window(signoff), out)
    elif os.path.exists(saved):
        record = json.load(open(saved))
        duty, timing = record["duty"], record["timing"]
    if duty:
        text, summary, banks = analyse(signoff, out, duty)
        summary["simulation"] = timing
    with open(os.path.join(out, "tables.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(text)
    print(json.dumps(summary, indent=1))
    if abs(summary["total_mw"] - 87.32) > 0.005:
        print("FAIL groups add up to %.3f mW, not 87.32" % summary["total_mw"])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
