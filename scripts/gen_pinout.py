#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import defaultdict

SIDES = ("west", "east", "north", "south")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "supplies": {}}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                macros[name]["supplies"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "special": defaultdict(list)}
    section = None
    statement = ""
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(word) for word in re.findall(r"-?\d+", line)][:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        # Only the connections of a net are read, never its wiring.
        if section in ("NETS", "SPECIALNETS"):
            key = "nets" if section == "NETS" else "special"
            if words[0] == "-":
                net = words[1]
            elif words[0] == "+" or net is None:
                net = None
                continue
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
                design[key][net].append((instance, pin))
            if ";" in line or " + " in line:
                net = None
            continue

        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if found:
                name, master, x, y, orient = found.groups()
                design["components"][name] = (master, float(x), float(y), orient)
        elif section == "PINS":
            name = text.split()[1]
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][name] = (direction.group(1) if direction else "", use.group(1) if use else "")
    return design


def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    clocks, forwarded, delays, bounded, held = {}, {}, defaultdict(set), set(), {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = re.findall(r"get_ports \{([^}]+)\}", line)
        named = re.search(r"-name (\S+)", line)
        if words[0] == "create_clock":
            clocks[ports[-1]] = named.group(1)
        elif words[0] == "create_generated_clock":
            divide = re.search(r"-divide_by (\d+)", line)
            forwarded[ports[-1]] = (named.group(1), ports[0], divide.group(1) if divide else "1")
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            if clock:
                delays[ports[-1]].add(clock.group(1))
        elif words[0] == "set_max_delay" and "-from" in line and "-to" not in line:
            bounded.update(ports)
        elif words[0] == "set_case_analysis" and ports:
            held[ports[0]] = words[1]
    return {"clocks": clocks, "forwarded": forwarded, "delays": delays, "bounded": bounded, "held": held}


def timing(port, modes):
    func = modes["func"]
    clock_names = {}
    for mode in modes.values():
        clock_names.update(mode["clocks"])
    if port in func["clocks"]:
        return f"clock ``{func['clocks'][port]}``"
    if port in func["forwarded"]:
        name, source, divide = func["forwarded"][port]
        return f"forwarded clock ``{name}``, ``{clock_names.get(source, source)}`` / {divide}"

    def describe(mode):
        if port in mode["held"]:
            return f"held at {mode['held'][port]}"
        clocks = sorted(mode["delays"].get(port, ()))
        if not clocks:
            return "untimed"
        names = " and ".join(f"``{clock}``" for clock in clocks)
        if port in mode["bounded"]:
            return f"asynchronous into {names}"
        return names

    texts = {name: describe(mode) for name, mode in modes.items()}
    if len(set(texts.values())) == 1:
        return texts["func"]
    grouped = defaultdict(list)
    for name, text in texts.items():
        grouped[text].append(name)
    return ", ".join(f"{text} ({', '.join(names)})" for text, names in grouped.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE, written by the hand-off")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    modes = {}
    for item in args.sdc:
        mode, path = item.split("=", 1)
        modes[mode] = read_sdc(path)
    if "func" not in modes:
        sys.exit("the func mode's SDC is needed")

    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])

    # PADS AND BOND PADS
    def outline(name):
        master, x, y, orient = design["components"][name]
        width, height = macros[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    pads, bonds = [], []
    for name, (master, *_) in design["components"].items():
        if master not in macros:
            continue
        kind = macros[master]["class"]
        if kind.startswith("PAD") and kind != "PAD SPACER":
            pads.append(name)
        elif kind == "COVER":
            bonds.append(name)

    def side_of(box):
        left, bottom, right, top = box
        distance = {"west": left - x0, "east": x1 - right, "south": bottom - y0, "north": y1 - top}
        return min(distance, key=distance.get)

    bond_boxes = {name: outline(name) for name in bonds}
    rows = defaultdict(list)
    problems = []
    for pad in pads:
        box = outline(pad)
        side = side_of(box)
        vertical = side in ("west", "east")
        start, end = (box[1], box[3]) if vertical else (box[0], box[2])
        matches = []
        for bond, bond_box in bond_boxes.items():
            centre = [(bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2]
            position = centre[1] if vertical else centre[0]
            if side_of(bond_box) == side and start <= position <= end:
                matches.append((bond, centre))
        if len(matches) != 1:
            problems.append(f"pad {pad} has {len(matches)} bond pads")
            continue
        bond, centre = matches[0]
        rows[side].append((pad, bond, centre))

    # SIGNALS AND SUPPLIES
    port_of = {}
    supply_of_bond = {}
    for net, members in list(design["nets"].items()) + list(design["special"].items()):
        ports = [pin for instance, pin in members
                 if instance == "PIN" and design["pins"].get(pin, ("", ""))[1] in ("SIGNAL", "CLOCK")]
        for instance, pin in members:
            if instance in pads and ports:
                port_of[instance] = ports[0]
            elif instance in bonds and not ports:
                supply_of_bond[instance] = net.split(".")[-1].removesuffix("_RING").upper()
    ring_names = {}
    for net, members in design["special"].items():
        for instance, pin in members:
            if instance == "*":
                ring_names[pin] = net.split(".")[-1].removesuffix("_RING").upper()

    lines = []
    counts = {}
    for side in SIDES:
        vertical = side in ("west", "east")
        entries = sorted(rows[side], key=lambda row: row[2][1] if vertical else row[2][0])
        counts[side] = len(entries)
        table = []
        for index, (pad, bond, centre) in enumerate(entries, 1):
            master = design["components"][pad][0]
            if pad in port_of:
                signal = port_of[pad]
                direction = design["pins"][signal][0].lower()
                if macros[master]["class"] == "PAD OUTPUT" and "TriOut" in master:
                    direction = "output, three-state"
                clock = timing(signal, modes)
                powers = [ring_names.get(pin, pin) for pin, use in macros[master]["supplies"].items()
                          if use == "POWER"]
                supply = ", ".join(sorted(set(powers)))
                signal = f"``{signal}``"
            elif bond in supply_of_bond:
                signal = supply_of_bond[bond]
                direction = "supply"
                clock = ""
                supply = signal
            else:
                problems.append(f"pad {pad} has neither a port nor a supply net")
                continue
            table.append([str(index), pad, master, signal, direction, clock, supply,
                          f"{centre[0]:.1f}", f"{centre[1]:.1f}"])
        lines.append((side, table))

    if problems:
        sys.exit("\n".join(problems))

    # DOCUMENT
    die = f"{x1 - x0:,.0f} x {y1 - y0:,.0f} um"
    out = []
    out.append("Pinout")
    out.append("======")
    out.append("")
    paragraphs = [
        f"The die is {die} with {len(pads)} pads, {counts['west']} on the west side, "
        f"{counts['east']} on the east, {counts['north']} on the north and {counts['south']} on "
        "the south. The origin is the die's southwest corner, and x and y are the centres of the "
        "bond pads in um.",
        "This page is generated from the final DEF and the hand-off SDC of each mode by "
        "scripts/gen_pinout.py (make pinout), so it is never edited by hand.",
        "The clock column gives the clock that times each port in the written constraints, with "
        "the modes in parentheses where they differ. Signal pads drive and receive on the I/O "
        "supply and take their core side from VDD.",
    ]
    for paragraph in paragraphs:
        out.extend(textwrap.wrap(paragraph, 96))
        out.append("")
    out.pop()
    order = {"west": "south to north", "east": "south to north",
             "north": "west to east", "south": "west to east"}
    header = ["#", "instance", "pad cell", "signal", "direction", "clock", "supply", "x", "y"]
    for side, table in lines:
        title = f"{side.capitalize()} side, {order[side]}"
        out.append("")
        out.append(title)
        out.append("-" * len(title))
        out.append("")
        out.append(".. csv-table::")
        out.append("   :header: " + ", ".join(f'"{cell}"' for cell in header))
        out.append("")
        for row in table:
            out.append("   " + ", ".join(f'"{cell}"' for cell in row))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: die {die}, " + ", ".join(f"{side} {counts[side]}" for side in SIDES))


if __name__ == "__main__":
    main()
