# DIVEST-ISL

DIVEST-ISL is the ranging and time-transfer baseband chip of an inter-satellite-link
terminal. It takes 8-bit complex samples from the Ka-band converter, searches for the peer's
spreading code with a bank of correlator lanes, tracks it with early, prompt and late
correlators, and logs a time-stamped record each slot so that two terminals can solve for
range and clock offset. It also sends its own code with relay data to the modulator, and it
is configured by CRC-checked packets on a byte-wide host port. The chip is flat in IHP SG13G2
at 117.5 MHz, with ten SRAMs and 78 pads, on a fixed 2,599 um square die.

![Floorplan and upper routing](doc/img/route.png)

Left: pads (grey) with their bond pads, the ten SRAMs (blue) and the standard-cell density
in 40 um tiles (light to dark green). Right: the signal wires on Metal4 (orange) and Metal5
(blue) over the SRAM and pad outlines. Both are drawn from the final database of run 011
(`make picture`).

## Targets and results

Figures come from run 011: `make signoff SIGNOFF_ARGS="--record"` from a clean clone of
commit 1ed3878 at eight threads, which gave SIGNOFF PASS (`runs/011_signoff_pass.rst`). The
commits after it add that run's records and documents and the equivalence proofs of surviving
mutants (`make formal`), and change no RTL, testbench, constraint, flow or sign-off setting.
The runs are listed in `runs/index.rst`.

| target | required | measured | state |
|---|---|---|---|
| timing, setup | slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | +0.254 ns (func, mbist), +0.432 ns (shift); recovery +0.019 ns | met |
| timing, hold | slow and fast, 50 ps uncertainty, every mode | +0.044 ns slow, +0.015 ns fast (shift mode) | met |
| clock `clk` | 117.5 MHz (8.51 ns) | 8.51 ns in every functional mode | met |
| I/O budgets | 7.5 ns in, 8.0 ns and 14/15 ns out, against the forwarded clocks | met with 5 pF per output; worst output margin 0.680 ns (`tdo`) | met |
| clock insertion | at most 3.5 ns from the pad | 3.31 / 2.11 / 1.63 ns at slow / typical / fast | met |
| clock skew | at most 0.7 ns over every sink | 0.637 / 0.409 / 0.466 ns at slow / typical / fast | met |
| clock-path slew | 0.23 ns at slow (derived from 150 ps at typical) | 0.170 ns worst at slow, over every clock-tree pin in all three modes (85.9 ps at typical in the sign-off command's clock check) | met |
| die and utilization | square, 52% starting utilization, outline fixed at 2,599 um | 2,599 x 2,599 um; 52.64% starting utilization | met |
| pads | sides per plan, five VDD and five VSS core pads, one of each per side, joined to the core | checked on the stitched and the final database | met |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; ports on their bond pads' Metal5 | met |
| IR drop | at most 2% per rail at 1.25 times the peak workload's power | VDD 0.60%, VSS 0.43% at 1.25 times 87.3 mW, fed from the ten core supply pads | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.44%, none in a halo | met |
| spare cells | within 200 um of every core point | farthest core point 197.1 um | met |
| scan | two balanced chains, shift simulated on the final netlist | 4,337 and 4,337 flops; shift simulation on the final netlist, 0 wrong bits | met |
| BIST | all ten SRAMs through the TAP, replayed on the final netlist | all ten SRAMs pass on the final netlist, `tdo` matches at 58 bits; a stuck bit in one SRAM fails it | met |
| electrical | Liberty and SDC slew, capacitance and fanout | 0 pins over in every mode and corner | met |
| final GDS | antennas, fill, DRC and LVS on the GDS with seal ring and fill, no waivers | antenna pass; LVS 26 of 26; DRC 0 markers | met |
| equivalence and crossings | netlists against RTL; every crossing synchronized | equiv 6 of 6, rtl 6 of 6, crossings 15 of 15 | met |
| gate-level simulation | the bench on both netlists | 24 of 24 | met |
| coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | met |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | met |
| search and hand-off | at most 131,000 cycles per dwell at 16 lanes; hand-off at most 16 cycles | 130,980 and 7 cycles (testbench figures) | met |
| cells | about 32,000 (estimate) | 48,451 logic cells and 8,844 registers at LANES = 16 | over the estimate (16 lanes is the nearest) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in run 011 (28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable), and SIGNOFF PASS with `--release` on the same build (29 pass, record included) | signed off |

## What is closed and what is open

The design is signed off: run 011 gave SIGNOFF PASS from a clean checkout, every own check
passed on its final database, and each own check failed on its bad input.

Closed since release 1.0:

- Electrical: the post-route repair now buffers the two boundary-scan nets that the
  constraints hold constant (`u_tap.pin_capture` had 3.07 ns of slew round the pad ring), and
  every net whose extracted route breaks a limit that `repair_design` left as it was. Its
  worst slack leaves out the forwarded-clock groups, whose view mixes corners, and the rounds
  stop at the first with no miss (`doc/flow.rst`, runs 010 and 011).
- Mutants: a bench case now kills mutant 104 (its written argument was wrong), and `make
  formal` proves mutants 7, 12 and 94 equivalent in 2 min 30 s (`doc/verification.rst`).

Open, outside the sign-off command:

- Mutant 29 (a collar's fail bit not cleared) needs a macro model that can fail, which the
  bench does not have, so no collar's fail-set path is tested. Mutant 102 differs at
  `srch_code` and is argued equivalent at the ports without a proof. The proof of mutant 94
  does not cover test mode.
- The recovery margin (0.019 ns, reset of the modulator symbol registers) and the hold
  margin (0.015 ns at fast in shift mode) are met but thinner than the flow's 0.25 and 0.07
  ns, because the repair stage stops at its first round without a miss.
- The bench's runs took 47 s in all in run 011 on a loaded machine, over the 40 s that the
  sign-off command advises.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the flow through global placement and scan stitching with its constraint, floorplan,
supply and chain checks (each also on its bad input), and the early sign-off on the stitched
database. It takes about 16 minutes.

`make help` lists the flow's stages. `make route` builds through detailed routing in
`build/` (a link to a folder outside the checkout is fine), `make eco` repairs the routed
database in rounds on extracted parasitics, `make gds` and `make handoff` build the GDS and
the hand-off views and read each view back, and `make signoff` runs everything with the
sign-off command in all three modes and the project's own checks (`scripts/checks.mk`).
`make signoff SIGNOFF_ARGS="--record"` also renews `runs/signoff.csv`, and
`SIGNOFF_ARGS="--release"` applies the release bars. `make reports` writes the IR report and the tapeout checklist from a
sign-off run, `make pinout` the pinout page, `make picture` the pictures, and `make formal`
runs the committed equivalence proofs of surviving mutants.

The project needs these installed tools: `signoff` (the project's sign-off command; only
SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with its built-in slang front end and SymbiYosys, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; top `divest_isl` |
| `tb/`, `model/`, `tests/cases/` | the top-level testbench, the BIST replay bench, the reference model, and the bench's inputs written by the model and the BIST scripts |
| `constraints/` | the SDC for the modes func, shift and mbist |
| `flow/`, `Makefile` | synthesis settings, the flow's own stages and the hand-off views |
| `scripts/` | BIST SVF generator and replay, GDS fill, pictures, pinout, IR and checklist reports, and the own checks: floorplan, supplies and chains, final floorplan, clock tree, clock slew, decap, spares, scan shift simulation, four-state run after reset |
| `formal/` | the equivalence proofs of surviving mutants 7, 12 and 94 |
| `signoff/` | locked limits, the sign-off configuration and the list of open items (empty) |
| `doc/` | specification, interface, unit specifications, design review, integration notes, pinout, IR report, tapeout checklist, flow, verification, release notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
