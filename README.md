# DIVEST-ISL

DIVEST-ISL is the ranging and time-transfer baseband chip of an inter-satellite-link
terminal. It takes 8-bit complex samples from the Ka-band converter, searches for the peer's
spreading code with a bank of correlator lanes, tracks it with early, prompt and late
correlators, and logs a time-stamped record each slot so that two terminals can solve for
range and clock offset. It also sends its own code with relay data to the modulator, and it
is configured by CRC-checked packets on a byte-wide host port. The chip is flat in IHP SG13G2
at 117.5 MHz, with ten SRAMs and 78 pads, on a fixed 2,599 um square die.

Two revisions are built from this repository. Release 1.1 is the full flow from RTL to GDS.
Revision 1.2 holds `mod_tx_en` high for one `mod_clk` period after the last symbol, and is
made on the 1.1 final database by a change of metal only with spare cells (ECO 1,
`doc/eco1.rst`), with its RTL and bench changes as patches in `eco/eco1/`.

![Floorplan and upper routing](doc/img/route.png)

Left: pads (grey) with their bond pads, the ten SRAMs (blue) and the standard-cell density
in 40 um tiles (light to dark green). Right: the signal wires on Metal4 (orange) and Metal5
(blue) over the SRAM and pad outlines. Both are drawn from the 1.1 final database of run 011
(`make picture`). Revision 1.2 looks the same at this scale: it rewires six spare cells in one
row near the east edge.

## Targets and results

Figures come from run 013: `make signoff SIGNOFF_ARGS="--release" ECO1_SIGNOFF_ARGS="--record"`
from a clean clone at eight threads, which built 1.1 from synthesis and then ECO 1, and gave
SIGNOFF PASS on both (`runs/013_signoff_both.rst`). Its clone was started at commit a73a2ea
and brought to ac8c836 before its ECO stage began. That step changed only the ECO script and
the framer proofs, which no 1.1 stage reads. Revision 1.2 also passed under the release bars
against the rows that run 013 recorded. The 1.1 figures equal run 011's to the last digit.
The commits after ac8c836 add `make eco1-reports`, CI's bench run of 1.2, a longer time-out
for one framer proof, the 1.2 views in `make handoff`, the run's records and documents. They
change no RTL, bench patch, constraint, flow stage or sign-off setting. The runs are listed in
`runs/index.rst`.

| target | required | 1.1 | 1.2 | state |
|---|---|---|---|---|
| timing, setup | slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | +0.254 ns (func, mbist), +0.432 ns (shift); recovery +0.019 ns | +0.254 ns, +0.431 ns; recovery +0.011 ns | met |
| timing, hold | slow and fast, 50 ps uncertainty, every mode | +0.044 ns slow, +0.015 ns fast (shift) | the same | met |
| clock `clk` | 117.5 MHz (8.51 ns) | 8.51 ns in every functional mode | the same | met |
| I/O budgets | 7.5 ns in, 8.0 ns and 14/15 ns out, against the forwarded clocks | met with 5 pF per output; worst output margin 0.680 ns (`tdo`) | the same | met |
| clock insertion | at most 3.5 ns from the pad | 3.31 / 2.11 / 1.63 ns at slow / typical / fast | 3.31 / 2.11 / 1.64 ns | met |
| clock skew | at most 0.7 ns over every sink | 0.637 / 0.409 / 0.466 ns over 8,548 sinks | 0.637 / 0.409 / 0.473 ns over 8,550 sinks | met |
| clock-path slew | 0.23 ns at slow (derived from 150 ps at typical) | 0.170 ns worst at slow, over every clock-tree pin in all three modes | the same | met |
| die and utilization | square, 52% starting utilization, outline fixed at 2,599 um | 2,599 x 2,599 um; 52.64% starting utilization | outline, cells and places unchanged (frozen check) | met |
| pads | sides per plan, five VDD and five VSS core pads, one of each per side, joined to the core | checked on the stitched and the final database | checked on the final database | met |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; ports on their bond pads' Metal5 | 15 nets routed again on Metal2 to Metal5, TopMetal1 and TopMetal2 unchanged | met |
| IR drop | at most 2% per rail at 1.25 times the peak workload's power | VDD 0.60%, VSS 0.43% at 1.25 times 87.3 mW | the same (`doc/eco1_ir.rst`) | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.44%, none in a halo | the same cells | met |
| spare cells | within 200 um of every core point | farthest core point 197.1 um | 197.7 um, counting complete free groups only (group 73 gave six cells) | met |
| scan | two balanced chains, shift simulated on the final netlist | 4,337 and 4,337 flops, 0 wrong bits | the same chains, 0 wrong bits; the two tail flops are outside them | met |
| BIST | all ten SRAMs through the TAP, replayed on the final netlist | all ten pass, `tdo` matches at 58 bits | the same | met |
| four-state run | no control output unknown after reset | RTL: none unknown | revision 1.2 netlist: none unknown | met |
| electrical | Liberty and SDC slew, capacitance and fanout | 0 pins over in every mode and corner | the same | met |
| final GDS | antennas, fill, DRC and LVS on the GDS with seal ring and fill, no waivers | antenna pass; LVS 26 of 26; DRC 0 markers | the same on the 1.2 GDS | met |
| equivalence and crossings | netlists against RTL; every crossing synchronized | equiv 6 of 6, rtl 6 of 6, crossings 15 of 15 | the same, against the patched RTL | met |
| gate-level simulation | the bench on both netlists | 24 of 24 | 24 of 24 (patched bench) | met |
| coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | the same | met |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | met |
| search and hand-off | at most 131,000 cycles per dwell at 16 lanes; hand-off at most 16 cycles | 130,980 and 7 cycles (testbench figures) | the same | met |
| metal-only change (1.2) | no cell added, removed, moved or resized; at most 40 nets routed again | | 0, 0, 0, 0; 15 nets | met |
| cells | about 32,000 (estimate) | 48,451 logic cells and 8,844 registers at LANES = 16 | the same cells | over the estimate (16 lanes is the nearest) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 passed, record 20 of 20 | SIGNOFF PASS, 29 passed; under the release bars 30 passed, record 20 of 20 | signed off |

## What is closed and what is open

Both revisions are signed off: run 013 gave SIGNOFF PASS on each from a clean checkout, every
own check passed on both final databases, and each own check failed on its bad input.

Closed with revision 1.2:

- The `mod_tx_en` tail, made with six spare cells and 15 rerouted nets, and checked by the
  patched bench, by proofs on the framer for the two cases the pins can't reach (`make
  eco1-formal`) and by the sign-off command's frozen check against the 1.1 database.
- The specification now states the search goal as met (131,000 cycles at 16 lanes, 130,980
  measured).

Open, outside the sign-off command:

- The two tail flops are not on the scan chains, and their faults and those of their three
  gates are not covered by scan. They have no reset and rely on the board reset being held
  for two falling `clk` edges (the specified minimum is eight cycles).
- Spare group 73 is no longer complete. The farthest core point is 197.7 um from a complete
  group, 2.3 um inside the target, so the next change near the framer's east side has less
  reach.
- Mutant 29 (a collar's fail bit not cleared) needs a macro model that can fail, which the
  bench does not have, so no collar's fail-set path is tested. Mutant 102 differs at
  `srch_code` and is argued equivalent at the ports without a proof. The proof of mutant 94
  does not cover test mode.
- The recovery margin (0.019 ns in 1.1, 0.011 ns in 1.2, reset of the `mod_sym` pin flops) and
  the hold margin (0.015 ns at fast in shift mode) are met but thinner than the flow's 0.25 and
  0.07 ns.
- The bench's runs took 37 to 47 s in all on a loaded machine, against the 40 s that the
  sign-off command advises.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the same on the design and the patched testbench of revision 1.2, the flow through
global placement and scan stitching with its constraint, floorplan, supply and chain checks
(each also on its bad input), and the early sign-off on the stitched database. It takes about
11 minutes.

`make help` lists the flow's stages. `make route` builds through detailed routing in
`build/` (a link to a folder outside the checkout is fine), `make eco` repairs the routed
database in rounds on extracted parasitics, `make gds` and `make handoff` build the GDS and
the hand-off views and read each view back, and `make signoff` runs everything with the
sign-off command in all three modes and the project's own checks (`scripts/checks.mk`).
`make signoff SIGNOFF_ARGS="--record"` also renews `runs/signoff.csv`, and
`SIGNOFF_ARGS="--release"` applies the release bars. `make reports` writes the IR report and the tapeout checklist from a
sign-off run, `make pinout` the pinout page, `make picture` the pictures, and `make formal`
runs the committed equivalence proofs of surviving mutants.

Revision 1.2 builds in `build/divest_isl_eco1/`: `make eco1-src` applies the patches of
`eco/eco1/` to a copy of the project, `make eco1` makes the metal-only change on the 1.1 final
database and times it, `make eco1-gds` and `make eco1-handoff` build its GDS and views (`make
handoff` builds the views of both revisions), `make eco1-signoff` signs it off with its own
checks, `make eco1-reports` writes its IR report and checklist, and `make eco1-formal` runs
the framer proofs. `make signoff` runs both revisions.

The project needs these installed tools: `signoff` (the project's sign-off command; only
SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with its built-in slang front end and SymbiYosys, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; top `divest_isl` |
| `tb/`, `model/`, `tests/cases/` | the top-level testbench, the BIST replay bench, the reference model, and the bench's inputs written by the model and the BIST scripts |
| `constraints/` | the SDC for the modes func, shift and mbist |
| `flow/`, `Makefile` | synthesis settings, the flow's own stages, the ECO stage of revision 1.2 (`flow/eco1.tcl`) and the hand-off views |
| `scripts/` | BIST SVF generator and replay, GDS fill, pictures, pinout, IR and checklist reports, and the own checks: floorplan, supplies and chains, final floorplan, clock tree, clock slew, decap, spares, scan shift simulation, four-state run after reset |
| `formal/` | the equivalence proofs of surviving mutants 7, 12 and 94 |
| `eco/` | revision 1.2: the RTL and testbench patches, the framer proofs and the ECO's make targets |
| `signoff/` | locked limits, the sign-off configurations of 1.1 and 1.2 and the list of open items (empty) |
| `doc/` | specification, interface, unit specifications, design review, integration notes, pinout, IR reports and tapeout checklists of both revisions, ECO document, flow, verification, release notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
