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
(blue) over the SRAM and pad outlines. Both are drawn from the final database of run 009
(`make picture`).

## Targets and results

Figures come from run 009, the release run: `make signoff` from a clean clone of commit
44ef30a at eight threads, whose sign-off command runs with `--record` and `--release` were made
on the same build (`runs/009_release.rst`). Release 1.0 adds the documents and recorded figures
of that run, and restores Makefile and check lines that an older copy had dropped, without
changing the layout (`doc/release_notes.rst`). The runs are listed in `runs/index.rst`.

| target | required | measured | state |
|---|---|---|---|
| timing, setup | slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | +0.228 ns (func, mbist), +0.379 ns (shift) | met |
| timing, hold | slow and fast, 50 ps uncertainty, every mode | +0.146 ns slow, +0.070 ns fast | met |
| clock `clk` | 117.5 MHz (8.51 ns) | 8.51 ns in every functional mode | met |
| I/O budgets | 7.5 ns in, 8.0 ns and 14/15 ns out, against the forwarded clocks | met with 5 pF per output; worst output margin 0.681 ns (`tdo`) | met |
| clock insertion | at most 3.5 ns from the pad | 3.31 / 2.11 / 1.63 ns at slow / typical / fast | met |
| clock skew | at most 0.7 ns over every sink | 0.635 / 0.408 / 0.465 ns at slow / typical / fast | met |
| clock-path slew | 0.23 ns at slow (derived from 150 ps at typical) | 0.170 ns worst at slow, over every clock-tree pin in all three modes (85.9 ps at typical in the sign-off command's clock check) | met |
| die and utilization | square, 52% starting utilization, outline fixed at 2,599 um | 2,599 x 2,599 um; 52.64% starting utilization | met |
| pads | sides per plan, five VDD and five VSS core pads, one of each per side, joined to the core | checked on the stitched and the final database | met |
| signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; ports on their bond pads' Metal5 | met |
| IR drop | at most 2% per rail at 1.25 times the peak workload's power | VDD 0.60%, VSS 0.43% at 1.25 times 87.3 mW, fed from the ten core supply pads | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.45%, none in a halo | met |
| spare cells | within 200 um of every core point | farthest core point 197.1 um | met |
| scan | two balanced chains, shift simulated on the final netlist | 4,337 and 4,337 flops; shift simulation on the final netlist, 0 wrong bits | met |
| BIST | all ten SRAMs through the TAP, replayed on the final netlist | all ten SRAMs pass on the final netlist, `tdo` matches at 58 bits; a stuck bit in one SRAM fails it | met |
| electrical | Liberty and SDC slew, capacitance and fanout | 58 slew pins (one net, `u_tap.pin_capture`), 7 capacitance pins, one fanout of 9 | open |
| final GDS | antennas, fill, DRC and LVS on the GDS with seal ring and fill, no waivers | antenna pass; LVS 26 of 26; DRC 0 markers | met |
| equivalence and crossings | netlists against RTL; every crossing synchronized | equiv 6 of 6, rtl 6 of 6, crossings 15 of 15 | met |
| gate-level simulation | the bench on both netlists | 24 of 24 | met |
| coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | met |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 17 of 20 | met |
| search and hand-off | at most 131,000 cycles per dwell at 16 lanes; hand-off at most 16 cycles | 130,980 and 7 cycles (testbench figures) | met |
| cells | about 32,000 (estimate) | 48,451 logic cells and 8,844 registers at LANES = 16 | over the estimate (16 lanes is the nearest) |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL in run 009 (26 checks pass; electrical open; slack failed only on a stale pending row); SIGNOFF OPEN with the pending rows of this release (27 pass, electrical open), SIGNOFF FAIL with `--release` | not signed off |

## What is closed and what is open

The design is not signed off: the sign-off command's electrical check is open. Everything
else measured in run 009 meets its target.

Closed in this release:

- Setup and hold in every mode at slow, typical and fast (run 007 missed setup by 0.90 ns on
  184 endpoints). The register bus now has a stage in front of each unit, the packet class is
  registered, and the relay counters have an incrementer each; the change was reviewed before
  it was made (`doc/design_review.rst`, B1 to B9). The flow's estimates use layer values fitted
  to extraction, with margins derived from what is left (`doc/flow.rst`), and the post-route
  repair works in rounds that end on extracted figures.
- The ten core supply pads are joined to VDD and VSS. Up to run 007 they fed a ring net of
  their own, which neither LVS nor the grid check could see; CI's floorplan check and the final
  floorplan check now test it.
- Clock skew at slow (0.746 ns in run 007, 0.635 ns now), and a clock-path transition limit of
  0.23 ns with its own check over three corners and modes.
- SRAM read-data loads: no `A_DOUT` pin is over its limit.
- The die is fixed at 2,599 um and every goal of the locked limits passes.
- BIST vectors are replayed on the final netlist, the hand-off views are read back into their
  tools, and the pinout, IR report and checklist are generated from the run.

Open, each in `signoff/pending`:

- Electrical: 58 slew pins at slow, all on `u_tap.pin_capture`, which drives the 31
  boundary-scan capture gates around the pad ring unbuffered (3.07 ns against 2.51); 7
  capacitance pins (worst 349 fF against 300) and one fanout of 9 against 8. The one
  post-route repair round did not reach them. A second round or an ECO that buffers these
  nets, and a whole run after it, is the next step.

Also open, outside the sign-off command:

- The equivalence proof set up for mutant 7 is undecided, and mutants 12, 94, 102 and 104
  survive on argument only (`doc/verification.rst`).
- The bench's runs took 52 s in all in run 009 on a loaded machine, over the 40 s that the
  sign-off command advises.
- Run 009's Makefile had lost the arguments of `make signoff` and the BIST replay target, so
  the recording and release runs of the sign-off command and the replay were started by hand
  on run 009's build (`runs/009_release.rst`).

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
`make signoff SIGNOFF_ARGS="--record --release"` also renews `runs/signoff.csv` and applies
the release bars. `make reports` writes the IR report and the tapeout checklist from a
sign-off run, `make pinout` the pinout page, `make picture` the pictures, and `make formal`
runs the committed equivalence proof of a surviving mutant.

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
| `formal/` | the equivalence proof set up for a surviving mutant |
| `signoff/` | locked limits, the sign-off configuration and the open items |
| `doc/` | specification, interface, unit specifications, design review, integration notes, pinout, IR report, tapeout checklist, flow, verification, release notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
