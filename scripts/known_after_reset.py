#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import CELL_MODELS, cell_models

REPO = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Resets are held for the specification's minimum lengths, with every clock running.
RESET_NS = {"rst_n": 68.08, "adc_rst_n": 68.08, "trst_n": 100.0}
RUN_NS = 20000.0
TIMEOUT_S = 1800

# Outputs that must be 0 or 1 from the last reset release on, each with the test for
# unknown. tdo may float while its enable is low.
CONTROLS = {name: f"$isunknown({name})" for name in ["mod_valid", "mod_tx_en", "host_rx_ready", "host_tx_valid",
                                                     "mod_clk", "host_clk", "scan_out[0]", "scan_out[1]", "dut.tdo_en"]}
CONTROLS["tdo"] = "dut.tdo_en !== 1'b0 && $isunknown(tdo)"
DATA = ["mod_sym", "host_tx_data"]


def fail(message):
    print(f"FAIL {message}")
    print("known_after_reset: failed")
    sys.exit(1)


def bench(unknown):
    values = {
        "clk": "1'b0", "adc_clk": "1'b0", "tck": "1'b0", "rst_n": "1'b0", "adc_rst_n": "1'b0", "trst_n": "1'b0",
        "adc_i": "8'h35", "adc_q": "8'hca", "slot_pulse": "1'b0", "host_rx_data": "8'h00", "host_rx_valid": "1'b0",
        "host_tx_ready": "1'b1", "tms": "1'b0", "tdi": "1'b0", "test_mode": "1'b0", "scan_en": "1'b0", "scan_in": "2'b00",
    }
    if unknown:
        if unknown not in values:
            fail(f"{unknown} is not an input of the bench")
        values[unknown] = "'x"
    widths = {"adc_i": "[7:0] ", "adc_q": "[7:0] ", "host_rx_data": "[7:0] ", "scan_in": "[1:0] "}
    outputs = {"host_clk": "", "host_rx_ready": "", "host_tx_data": "[7:0] ", "host_tx_valid": "", "mod_clk": "",
               "mod_sym": "[7:0] ", "mod_valid": "", "mod_tx_en": "", "tdo": "", "scan_out": "[1:0] "}
    released = max(RESET_NS.values())

    lines = ["`timescale 1ns/10ps", "module known_after_reset_bench;", ""]
    lines += [f"  reg {widths.get(name, '')}{name} = {value};" for name, value in values.items()]
    lines += [f"  wire {width}{name};" for name, width in outputs.items()]
    connections = ", ".join(f".{name}({name})" for name in list(values) + list(outputs))
    lines += ["", f"  divest_isl dut ({connections});", ""]

    # CLOCKS
    # adc_clk starts at an offset that is no fraction of the core period.
    if unknown not in ("clk", "adc_clk", "tck"):
        lines += ["  always #4.255 clk = ~clk;", "  initial #3.1 forever #8.51 adc_clk = ~adc_clk;", "  always #25.0 tck = ~tck;"]
    for name, length in RESET_NS.items():
        if name != unknown:
            lines.append(f"  initial #{length} {name} = 1'b1;")

    # CHECKS
    # A forwarded clock that runs shows that the core left reset with its clock.
    lines += ["", "  integer mod_clk_edges = 0;", f"  always @(posedge mod_clk) if ($realtime > {released}) mod_clk_edges = mod_clk_edges + 1;"]
    lines += ["", "  integer unknown_count [0:%d];" % (len(CONTROLS) - 1), "  integer data_count [0:%d];" % (len(DATA) - 1),
              "  integer index;", "", "  initial begin",
              f"    for (index = 0; index < {len(CONTROLS)}; index = index + 1) unknown_count[index] = 0;",
              f"    for (index = 0; index < {len(DATA)}; index = index + 1) data_count[index] = 0;",
              f"    #{released};", f"    repeat ({int(RUN_NS - released)}) begin", "      #1.0;"]
    for index, (name, test) in enumerate(CONTROLS.items()):
        lines += [f"      if ({test}) begin",
                  f"        if (unknown_count[{index}] == 0) $display(\"FIRST {name} %b at %0.2f\", {name}, $realtime);",
                  f"        unknown_count[{index}] = unknown_count[{index}] + 1;", "      end"]
    for index, name in enumerate(DATA):
        lines.append(f"      if ($isunknown({name})) data_count[{index}] = data_count[{index}] + 1;")
    lines += ["    end"]
    for index, name in enumerate(CONTROLS):
        lines.append(f"    $display(\"CONTROL {name} UNKNOWN %0d\", unknown_count[{index}]);")
    for index, name in enumerate(DATA):
        lines.append(f"    $display(\"DATA {name} UNKNOWN %0d\", data_count[{index}]);")
    lines.append("    $display(\"MOD_CLK EDGES %0d\", mod_clk_edges);")
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top through reset, on the RTL or a netlist.")
    parser.add_argument("work", help="folder for the bench and the logs")
    parser.add_argument("--design", default=str(REPO / "design.json"), help="design.json naming the RTL files")
    parser.add_argument("--netlist", help="gate netlist of the top, simulated in place of the RTL")
    parser.add_argument("--unknown", help="an input left unknown for the whole run, for the failing test case")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "known_after_reset_bench.v").write_text(bench(args.unknown))
    models = [str(model) for model in MODELS]
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
        sources = [str(netlist)]

        # The clock tree is evaluated in zero time, so the netlist takes the cell models with
        # a delay on every flop output. The bond pad is metal alone and gets an empty module.
        models = [str(model) for model in cell_models(work) + [model for model in MODELS if model not in CELL_MODELS]]
        if re.search(r"^\s*bondpad_70x70\s", netlist.read_text(), re.M):
            (work / "bondpad.v").write_text("module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
            models.append(str(work / "bondpad.v"))
    else:
        design = Path(args.design)
        if not design.is_file():
            fail(f"no design description {design}")
        sources = [str(REPO / name) for name in json.loads(design.read_text())["files"]]

    # SIMULATION
    # Icarus has no concurrent assertions, so it leaves them out.
    compiled = work / "known_after_reset.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "known_after_reset_bench",
               "-o", str(compiled), str(work / "known_after_reset_bench.v")] + sources + models
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog stopped ({work / 'iverilog.log'})")
    try:
        run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIMEOUT_S} s")
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "DONE" not in run.stdout:
        fail(f"simulation did not finish ({work / 'vvp.log'})")

    # RESULTS
    failures = 0
    released = max(RESET_NS.values())
    for name in CONTROLS:
        found = re.search(rf"^CONTROL {re.escape(name)} UNKNOWN (\d+)$", run.stdout, re.M)
        if not found:
            fail(f"no result for {name} in {work / 'vvp.log'}")
        count = int(found.group(1))
        first = re.search(rf"^FIRST {re.escape(name)} (\S+) at (\S+)$", run.stdout, re.M)
        where = f", first {first.group(1)} at {first.group(2)} ns" if first else ""
        failures += count > 0
        print(f"{'PASS' if count == 0 else 'FAIL'} {name} unknown in {count} of {int(RUN_NS - released)} samples "
              f"after {released:.0f} ns{where}")
    edges = re.search(r"^MOD_CLK EDGES (\d+)$", run.stdout, re.M)
    if not edges:
        fail(f"no count of mod_clk edges in {work / 'vvp.log'}")
    running = int(edges.group(1)) > 0
    failures += not running
    print(f"{'PASS' if running else 'FAIL'} mod_clk runs after reset ({edges.group(1)} rising edges)")
    for name in DATA:
        found = re.search(rf"^DATA {re.escape(name)} UNKNOWN (\d+)$", run.stdout, re.M)
        if not found:
            fail(f"no result for {name} in {work / 'vvp.log'}")
        print(f"NOTE {name} unknown in {found.group(1)} samples")
    if failures:
        print(f"known_after_reset: {failures} failed")
        sys.exit(1)
    print("known_after_reset: all passed")


if __name__ == "__main__":
    main()
