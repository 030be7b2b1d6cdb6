#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import IO_MODELS, SRAM_DIR, SRAMS, cell_models

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tb" / "bist_replay.sv"

CLK_PERIOD_NS = 8.51
SRAM_ORDER = ["srch_sram0", "srch_sram1", "rec_sram0", "rec_sram1", "sched_sram0", "sched_sram1",
              "rq_sram0", "rq_sram1", "rq_sram2", "rq_sram3"]
TIMEOUT_S = 1800
REPORTED = ("replay of", "read data bit", "MISMATCH", "MBIST_STATUS", "PASS ", "FAIL ", "ERROR", "tdo compared",
            "replay ended", "fail bits expected")


def fail(message):
    print(f"FAIL {message}")
    print("bist_replay: failed")
    sys.exit(1)


def tck_period_ns(svf):
    found = re.search(r"^\s*FREQUENCY\s+([0-9.Ee+-]+)\s+HZ\s*;", svf.read_text(), re.M | re.I)
    if not found:
        fail(f"{svf} states no TCK frequency")
    return 1e9 / float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Replay the memory BIST vectors on a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("work", help="folder for the models, the build and the logs")
    parser.add_argument("--svf", default=str(REPO / "tests" / "cases" / "mbist.svf"))
    parser.add_argument("--vectors", default=str(REPO / "tests" / "cases" / "mbist.vec"))
    parser.add_argument("--stuck", metavar="SRAM:BIT", help="hold one read data bit of one SRAM low")
    parser.add_argument("--fault", metavar="SRAM:ADDRESS:BIT:VALUE",
                        help="run on the bench's SRAM models with one stuck bit, and expect that SRAM alone to fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    svf = Path(args.svf).resolve()
    vectors = Path(args.vectors).resolve()
    for path in (netlist, svf, vectors):
        if not path.is_file():
            fail(f"no file {path}")
    period = tck_period_ns(svf)

    # The delivered vectors must be the conversion of the delivered SVF.
    converted = work / "mbist.vec"
    conversion = subprocess.run([sys.executable, str(REPO / "scripts" / "svf_to_vectors.py"), str(svf), str(converted)],
                                capture_output=True, text=True)
    if conversion.returncode != 0:
        fail(f"svf_to_vectors.py stopped: {conversion.stdout}{conversion.stderr}")
    if converted.read_text() != vectors.read_text():
        fail(f"{vectors} is not the conversion of {svf}")

    defines = []
    if args.stuck:
        name, _, bit = args.stuck.partition(":")
        if name not in SRAM_ORDER or not bit.isdigit():
            fail(f"--stuck wants SRAM:BIT with an SRAM of {', '.join(SRAM_ORDER)}")
        defines = [f"-DSTUCK_SRAM={SRAM_ORDER.index(name)}", f"-DSTUCK_BIT={bit}"]

    # A stuck bit in the bench's SRAM models must set its own fail bit and no other.
    expected = []
    plusargs = []
    if args.fault:
        found = re.fullmatch(r"(\w+):(\d+):(\d+):([01])", args.fault)
        if not found or found.group(1) not in SRAM_ORDER:
            fail(f"--fault wants SRAM:ADDRESS:BIT:VALUE with an SRAM of {', '.join(SRAM_ORDER)}")
        expected = [found.group(1)]
        plusargs = [f"+sram_fault={args.fault}", f"+expected_fails={1 << SRAM_ORDER.index(expected[0]):03x}"]

    # The bond pad is metal alone, so an empty module stands in for its missing model.
    models = cell_models(work) + IO_MODELS
    if args.fault:
        models += sorted((REPO / "tb").glob("sram_*_model.sv"))
    else:
        models += [SRAM_DIR / f"{name}.v" for name in SRAMS]
        models.append(SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if re.search(r"^\s*bondpad_70x70\s", netlist.read_text(), re.M):
        (work / "bondpad.v").write_text("module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
        models.append(work / "bondpad.v")

    # BUILD
    started = time.monotonic()
    compiled = work / "bist_replay.vvp"
    # -I at the root: the bench's SRAM models include tb/sram_model_body.svh.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(REPO), *defines,
               "-s", "bist_replay", "-o", str(compiled),
               str(BENCH), str(netlist)] + [str(model) for model in models]
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog stopped ({work / 'iverilog.log'})")
    built = time.monotonic()

    # REPLAY
    command = ["vvp", "-n", str(compiled), f"+vectors={vectors}", f"+tck_period_ns={period:.3f}",
               f"+clk_period_ns={CLK_PERIOD_NS}", *plusargs]
    with open(work / "vvp.log", "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"the replay ran past {TIMEOUT_S} s ({work / 'vvp.log'})")
    output = (work / "vvp.log").read_text()
    finished = time.monotonic()

    # RESULTS
    for line in output.splitlines():
        if line.startswith(REPORTED):
            print(f"  {line}")
    print(f"  build {built - started:.0f} s, replay {finished - built:.0f} s")
    verdicts = re.findall(r"^BIST REPLAY (PASS|FAIL)$", output, re.M)
    results = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+)", output, re.M)}
    if run.returncode != 0 or len(verdicts) != 1:
        fail(f"the replay did not finish ({work / 'vvp.log'})")
    missing = [name for name in SRAM_ORDER if name not in results]
    if missing:
        fail(f"no status for {', '.join(missing)}")
    failed = [name for name in SRAM_ORDER if results[name] != "PASS"]
    if failed != expected:
        print(f"FAIL SRAMs failed: {', '.join(failed) or 'none'}" + (f", expected {expected[0]}" if expected else ""))
    if verdicts[0] != "PASS" or failed != expected or re.search(r"^ERROR", output, re.M):
        fail("memory BIST replay")
    if expected:
        print(f"bist_replay: {expected[0]} alone failed, and tdo matched the SVF at every other compared bit")
    else:
        print("bist_replay: all ten SRAMs passed and tdo matched the SVF at every compared bit")


if __name__ == "__main__":
    main()
