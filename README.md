# DIVEST-ISL

DIVEST-ISL is the ranging and time-transfer baseband chip of an inter-satellite-link
terminal. It takes 8-bit complex samples from the Ka-band converter, searches for the peer's
spreading code with a bank of correlator lanes, tracks it with early, prompt and late
correlators, and logs a time-stamped record each slot so that two terminals can solve for
range and clock offset. It also sends its own code with relay data to the modulator, and it
is configured by CRC-checked packets on a byte-wide host port. The chip is flat in IHP SG13G2
at 117.5 MHz, with ten SRAMs and 78 pads.

![Routed design](doc/img/route.png)

The picture shows Metal2 to Metal5 of the routed and repaired database of run 006
(`make picture`); the placed design is in `doc/img/placement.png`.

## Targets and results

Figures come from run 007, a whole sign-off run (`make signoff`, 143 minutes at eight threads)
from a clean clone of commit f6f8e8d, whose RTL is the frozen RTL of 1f723ff, with the
testbench of 8407c3e. Coverage and mutant figures are from the same run. The runs are listed
in `runs/index.rst`, and run 006 (commit 399be02, RTL before the freeze) is given where it
differs.

| target | required | measured | run | state |
|---|---|---|---|---|
| clock `clk` | 117.5 MHz (8.51 ns), setup at slow 1.08 V 125 C with 5% OCV and 0.25 ns uncertainty | setup -0.90 ns at slow on 184 endpoints after post-route repair (run 006: -0.28 ns on 27) | 007 | open |
| hold | at slow and fast, 50 ps uncertainty | -0.093 ns on one SRAM BIST data input; every other endpoint met in all modes | 007 | open |
| cells | about 32,000 (estimate) | 47,230 logic cells and 8,459 registers after synthesis at LANES = 16 | 007 | over the estimate; LANES set to 16, the nearest |
| search time | at most 66,000 core cycles per dwell per Doppler bin | 130,980 (testbench figure) | 007 | open: 16 lanes take 32 code periods |
| hand-off | at most 16 core cycles | 7 (testbench figure) | 007 | met |
| pin-to-timestamp latency | one constant count | 8 cycles at every `adc_clk` phase, checked in every bench run, on the RTL and on both netlists | 007 | met |
| starting utilization | 52% | 52.47% | CI, 007 | met |
| die | square | 2,599 x 2,599 um | 007 | met |
| pad sides | per the plan, `clk` at the southwest corner, 5 + 5 core supply pads | `scripts/check_floorplan.tcl` and `scripts/check_final_floorplan.tcl` | 007 | met |
| clock insertion | at most 3.5 ns from the pad | 3.27 / 2.07 / 1.63 ns at slow / typical / fast | 007 | met |
| clock skew | at most 0.7 ns over every sink | 0.746 / 0.308 / 0.438 ns at slow / typical / fast | 007 | open at slow |
| clock checks of the sign-off command | slew, port registers near the mean arrival | pass (clock-pin slew 53 ps at typical) | 007 | met |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; signal ports on their bond pads' Metal5 | 007 | met |
| I/O budgets | 7.5 ns in, 8.0 ns and 14/15 ns out | constrained in every mode | 007 | met |
| IR drop | at most 1.6% at the workload's power | 0.063% (0.76 mV at 74.2 mW), fed from the ten core supply pads | 007 | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.42%, none in a halo | 007 | met |
| spare cells | within 200 um of every core point | farthest core point 196.2 um | 007 | met |
| scan | two balanced chains, stitched by placement | 4,145 and 4,144 flops; shift simulation on the final netlist, 0 wrong bits | 007 | met |
| electrical | Liberty and SDC limits | 65 slew and 30 capacitance violators at slow; SRAM `A_DOUT` loads up to 92 fF against 64 fF | 007 | open |
| final GDS | no antenna, density fill, DRC and LVS clean | DRC deck 0 markers, LVS 26 of 26, antenna and routing checks pass | 006, 007 | met |
| gate-level simulation | the bench on both netlists | 24 of 24 (three random starts and all ones), BIST replay included | 007 | met |
| coverage | 90% of lines and branches | 98.7% lines, 97.5% branches | 007 | met |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 17 of 20 | 007 | met |
| sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL: 24 checks pass; electrical and record fail, slack and goals open (drc failed only on a stale pending row, since removed) | 007 | not signed off |

## What is closed and what is open

The design is not signed off. The RTL is frozen at commit 1f723ff (see the specification).
What holds today:

- The full-size design (every unit, ten SRAMs, 78 pads) goes from a clean checkout to a
  merged GDS with seal ring and fill, and the hand-off views, with `make signoff`.
- In run 007 these checks of the sign-off command pass: design, bench, coverage, mutants,
  size, structure, crossings, equiv, rtl, gatesim, placement, macros, grid, routing, antenna,
  power, ir, lvs, parasitics, corners, clocks, constrained, exceptions and sdc, and the DRC
  deck finds no marker. The own checks pass but for the clock skew at slow, and each is seen
  to fail on its bad input.
- CI passes in about 14 minutes: lock, design, bench (twelve runs), coverage and mutants, the
  flow through scan stitching with its constraint, floorplan and chain checks and their bad
  inputs, and the early sign-off on the stitched database.

What is open, with each item in `signoff/pending`:

- Setup at slow misses by 0.90 ns on 184 endpoints (run 007). The worst paths run from the
  host interface's decoded registers to units across the die and through the relay's queue
  selection. The post-route repair estimates rerouted nets 0.4 to 0.8 ns too well. A register
  stage on the host interface's decoded access is the next step, with this report as the
  reason for a change after the freeze.
- Hold misses by 0.093 ns on one SRAM BIST data input.
- Slew and capacitance violators remain after post-route repair, and SRAM read-data nets load
  the macros' outputs above their 64 fF limit, because read data is captured with no buffer
  in between and the capture registers are not yet placed beside the macros.
- Clock skew at slow is 0.746 ns against 0.7, from the falling-edge port registers that the
  balance step sets early at slow.
- The search goal of 66,000 cycles assumes 32 lanes. At the 16 lanes that come nearest the
  cell estimate a dwell takes 130,980 cycles.
- `runs/signoff.csv` has not been recorded, so the record check fails.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the flow through global placement and scan stitching with its constraint, floorplan
and chain checks (each also on its bad input), and the early sign-off on the stitched
database. `make help` lists the flow's stages. `make route` builds through detailed routing in
`build/` (a link to a folder outside the checkout is fine), `make eco` repairs the routed
database with extracted parasitics, `make gds` and `make handoff` build the GDS and the
hand-off views, and `make signoff` runs everything with the sign-off command in all three
modes and the project's own checks (`scripts/checks.mk`).

The project needs these installed tools: `signoff` (the project's sign-off command; only
SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with its built-in slang front end, Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; top `divest_isl` |
| `tb/`, `model/`, `tests/cases/` | the top-level testbench, the reference model, and the bench's inputs written by the model and the BIST scripts |
| `constraints/` | the SDC for the modes func, shift and mbist |
| `flow/`, `Makefile` | synthesis settings and the flow's own stages |
| `scripts/` | BIST SVF generator, GDS fill, layout picture, and the own checks: floorplan and chains, final floorplan, clock tree, decap, spares, scan shift simulation, four-state run after reset |
| `signoff/` | locked limits, the sign-off configuration and the open items |
| `doc/` | specification, interface, unit specifications, design review, integration notes, flow |
| `runs/` | the table of runs and a record of each run that decided something |
