#!/usr/bin/env python3
import argparse
import json
import sys


def ports_of(design, module):
    ports = {}
    for name, port in design["modules"][module]["ports"].items():
        ports[name] = (port["direction"], len(port["bits"]))
    return ports


def escaped(name):
    if name.replace("_", "a").isalnum() and not name[0].isdigit():
        return name
    return "\\" + name + " "


parser = argparse.ArgumentParser()
parser.add_argument("ports")
parser.add_argument("top")
parser.add_argument("--reset-once", action="append", default=[])
arguments = parser.parse_args()

with open(arguments.ports) as handle:
    design = json.load(handle)
gold = ports_of(design, "gold")
gate = ports_of(design, "gate")

# PORT CHECK
# The test enable of the new clock gates is the only port that 1.2 lacks. It stays free, since
# the gated registers keep their load conditions and so must not depend on it.
test_inputs = [name for name in gate if name not in gold and name == "test_mode" and gate[name] == ("input", 1)]
for name in test_inputs:
    del gate[name]
if gold != gate:
    for name in sorted(set(gold) | set(gate)):
        if gold.get(name) != gate.get(name):
            print(f"port {name}: 1.2 {gold.get(name)}, current {gate.get(name)}", file=sys.stderr)
    sys.exit("the unit's ports differ from 1.2")

resets = [name for name, (direction, width) in gold.items()
          if direction == "input" and width == 1 and name.endswith("rst_n")]
if not resets:
    sys.exit("no reset input found")
for name in arguments.reset_once:
    if name not in resets:
        sys.exit(f"{name} is not a reset input")

lines = ["module gates_top ("]
inputs = [name for name, (direction, width) in gold.items() if direction == "input"] + test_inputs
outputs = [name for name, (direction, width) in gold.items() if direction == "output"]
if len(inputs) + len(outputs) != len(gold) + len(test_inputs):
    sys.exit("inout ports are not handled")
declarations = []
for name in inputs:
    width = 1 if name in test_inputs else gold[name][1]
    declarations.append(f"  input wire [{width - 1}:0] {escaped('in_' + name)}")
lines.append(",\n".join(declarations))
lines.append(");")
lines.append("")

# RESET WINDOW
# Every reset is held low for the first two steps. A reset named with --reset-once stays
# high after that, because the two revisions are specified to differ on its later assertion.
lines.append("  reg [1:0] step = 2'd0;")
lines.append("")
lines.append("  always @($global_clock) begin")
lines.append("    if (step != 2'd2) begin")
lines.append("      step <= step + 2'd1;")
lines.append("    end")
lines.append("  end")
lines.append("")
lines.append("  always @* begin")
lines.append("    if (step != 2'd2) begin")
for name in resets:
    lines.append(f"      assume ({escaped('in_' + name)} == 1'b0);")
lines.append("    end")
for name in arguments.reset_once:
    lines.append(f"    if (step == 2'd2) begin")
    lines.append(f"      assume ({escaped('in_' + name)} == 1'b1);")
    lines.append("    end")
lines.append("  end")
lines.append("")

# BOTH REVISIONS
for side in ("gold", "gate"):
    for name in outputs:
        width = gold[name][1]
        lines.append(f"  wire [{width - 1}:0] {escaped(side + '_' + name)};")
    lines.append("")
    lines.append(f"  {side} u_{side} (")
    connections = []
    for name in inputs:
        if side == "gold" and name in test_inputs:
            continue
        connections.append(f"    .{escaped(name)}({escaped('in_' + name)})")
    for name in outputs:
        connections.append(f"    .{escaped(name)}({escaped(side + '_' + name)})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

# OUTPUTS EQUAL
lines.append("  always @* begin")
for name in outputs:
    lines.append(f"    assert ({escaped('gold_' + name)} == {escaped('gate_' + name)});")
lines.append("  end")
lines.append("")
lines.append("endmodule")

with open(arguments.top, "w") as handle:
    handle.write("\n".join(lines) + "\n")
