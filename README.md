# DIVEST-ISL

DIVEST-ISL is the ranging and time-transfer baseband chip of an inter-satellite-link
terminal. It takes 8-bit complex samples from the Ka-band converter, searches for the peer's
spreading code with a bank of correlator lanes, tracks it with early, prompt and late
correlators, and logs a time-stamped record each slot so that two terminals can solve for
range and clock offset. It also sends its own code with relay data to the modulator, and it
is configured by CRC-checked packets on a byte-wide host port. The chip is flat in IHP SG13G2
at 117.5 MHz, with ten SRAMs and 78 pads.

![Routed design](doc/img/route.png)

The picture shows Metal2 to Metal5 of the routed and repaired database of run 006 (`make picture`); the
placed design is in `doc/img/placement.png`.

## Targets and results

Figures come from run 006, the second whole sign-off run (`make signoff` from a clean clone
of commit 399be02, RTL of c20821d), unless the run column names another. Testbench, coverage
and mutant figures come from commit 8407c3e, whose RTL is the frozen RTL (1f723ff). The runs
are listed in `runs/index.rst`.

| target | required | measured | run | state |
|---|---|---|---|---|
| clock `clk` | 117.5 MHz (8.51 ns), setup at slow 1.08 V 125 C with 5% OCV and 0.25 ns uncertainty | setup -0.28 ns at slow on 27 endpoints (tracking chip to range time), after post-route repair | 006 | open |
| hold | at slow and fast, 50 ps uncertainty | -0.022 ns at fast on 2 SRAM data inputs fed from another wrapper's merged register; every other endpoint met in all modes | 006 | open |
| cells | about 32,000 (estimate) | about 46,700 logic cells after synthesis at LANES = 16 | 005 | over the estimate; LANES set to 16, the nearest |
| search time | at most 66,000 core cycles per dwell per Doppler bin | 130,980 (testbench figure) | bench | open: 16 lanes take 32 code periods |
| hand-off | at most 16 core cycles | 7 (testbench figure) | bench | met |
| pin-to-timestamp latency | one constant count | 8 cycles at every `adc_clk` phase, checked in every bench run, and on both netlists in the gate-level runs | 006 | met |
| starting utilization | 52% | 52.47% on the frozen RTL (CI) | CI | met |
| die | square | 2,599 x 2,599 um, core 1,876.8 x 1,878.7 um | 005 | met |
| pad sides | per the plan, `clk` at the southwest corner, 5 + 5 core supply pads | `scripts/check_floorplan.tcl` and `scripts/check_final_floorplan.tcl` | 006 | met |
| clock insertion and skew | at most 3.5 ns from the pad, at most 0.7 ns over every sink | see the own checks of run 006 below | 006 | see below |
| clock-pin slew | at most 150 ps at typical | 176 ps on 2 `tck` pins (185 ps on 31 in run 005); repeaters on long leaf wires since eb364cd | 006 | open until run 007 |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; signal ports on their bond pads' Metal5 | 006 | met |
| I/O budgets | 7.5 ns in, 8.0 ns and 14/15 ns out | constrained in every mode; port registers within 0.5 ns of the mean arrival | 006 | met |
| IR drop | at most 1.6% at the workload's power | 0.05% (0.64 mV at 70.9 mW), fed from the ten core supply pads | 005, 006 | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.50%, none in a halo | 006 | met |
| spare cells | within 200 um of every core point | 76 groups, farthest core point 196.4 um | 005 | met |
| scan | two balanced chains, stitched by placement | 2 x 3,995 flops; shift simulation of both chains on the final netlist, 0 wrong bits | 005 | met |
| electrical | Liberty and SDC limits | 59 slew and 28 capacitance violators at slow; SRAM `A_DOUT` loads up to 81 fF against 64 fF | 006 | open |
| final GDS | no antenna, density fill, DRC and LVS clean | antenna and LVS pass; the router's checker finds nothing (minimum-area patches kept) | 006 | see DRC below |
| coverage | 90% of lines and branches | 98.7% lines, 97.5% branches | CI | met |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 17 of 20 | CI | met |
| sign-off | SIGNOFF PASS at every level | run 006: see below | 006 | not signed off |

## What is closed and what is open

The design is not signed off. The RTL is frozen at commit 1f723ff (see the specification).
What holds today:

- The full-size design (every unit, ten SRAMs, 78 pads) goes from a clean checkout to a
  merged GDS with seal ring and fill, and the hand-off views, with `make signoff` (about two
  hours at eight threads, most of it in the sign-off command's DRC deck).
- In run 006 these checks of the sign-off command pass: design, bench, coverage, size,
  structure, crossings, equiv, rtl, gatesim (both netlists, every run from three random
  starts and from all ones), placement, macros, grid, routing, antenna, power, ir, lvs,
  parasitics, corners, exceptions, sdc and constrained.
- CI passes in about 14 minutes: lock, design, bench (twelve runs), coverage and mutants, the
  flow through scan stitching with its constraint, floorplan and chain checks and their bad
  inputs, and the early sign-off on the stitched database.

What is open, with each item in `signoff/pending`:

- Setup at slow misses by 0.28 ns on 27 endpoints and hold at fast by 0.022 ns on two SRAM
  inputs (run 006). The hold endpoints are fed from a register that synthesis merged across
  SRAM wrappers; the frozen RTL keeps those registers per wrapper.
- Slew and capacitance violators remain after post-route repair, and SRAM read-data nets
  load the macros' outputs above their 64 fF limit, since read data is captured with no
  buffer in between and the capture registers are not yet placed beside the macros.
- Clock-pin slew at typical: two `tck` pins at 176 ps in run 006. The repeater step that
  fixes it at global route (eb364cd) is in run 007.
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
