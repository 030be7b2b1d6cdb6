# DIVEST-ISL

DIVEST-ISL is the ranging and time-transfer baseband chip of an inter-satellite-link
terminal. It takes 8-bit complex samples from the Ka-band converter, searches for the peer's
spreading code with a bank of correlator lanes, tracks it with early, prompt and late
correlators, and logs a time-stamped record each slot so that two terminals can solve for
range and clock offset. It also sends its own code with relay data to the modulator, and it
is configured by CRC-checked packets on a byte-wide host port. The chip is flat in IHP SG13G2
at 117.5 MHz, with ten SRAMs and 78 pads, on a fixed 2,599 um square die.

This repository holds revision 2.0, an all-layer re-spin of release 1.1 for power with the
same function, pins, package, outline and floorplan, as hand-off 2.0.1: the 2.0 layout with
more verification (memory BIST seen failing on stuck bits, tests and proofs for the surviving
mutants, a faster bench). It behaves as revision 1.2 at every port and register: `mod_tx_en`
stays high for one `mod_clk` period after the last symbol. Register banks with a load
condition run on clock gates, each synchronized reset is spread by a tree that the flow
builds, and the clock tree's leaves are smaller (`doc/power.rst`).

![Floorplan and upper routing](doc/img/route.png)

Left: pads (grey) with their bond pads, the ten SRAMs (blue) and the standard-cell density
in 40 um tiles (light to dark green). Right: the signal wires on Metal4 (orange) and Metal5
(blue) over the SRAM and pad outlines. Both are drawn from the final database of run 018
(`make picture`); run 019 builds the same final database.

## Targets and results

The 2.0.1 figures come from run 019 (`runs/019_2v0_1_handoff.rst`): `make signoff` with an
empty `HOME` in a clean clone whose flow was built at commit c3caa3f and whose sources were
then moved to commit 3bac60d, where make redid no stage; eight threads. **SIGNOFF PASS** on
divest_isl, the record check passing against run 018's rows (20 of 20), every own check
passing, and the release bars (`--release`) passing on the same build with 29 checks passed.
The final netlist, the views and the GDS equal those that a rebuild of run 018's commit
a03ef24 gives on the same machine (`sha256sum`, and `strmcmp` for the GDS).

The 2.0 figures come from run 018 (`runs/018_2v0_signoff.rst`): `make signoff SIGNOFF_ARGS="--record"`
from a clean clone at commit 896a781, eight threads. Its first sign-off failed only on a stale
pending row, so the pending list was emptied (commit fe6ba95, no build input changed) and the
sign-off command and own checks ran again on the same build: **SIGNOFF PASS** on divest_isl,
every own check passing, and the release bars (`--release`) passing on the recorded rows.
`signoff lock` gives LOCK PASS. Release 1.1 figures are from run 013.

| target | required | 1.1 (run 013) | 2.0 (run 018) | 2.0.1 (run 019) | state |
|---|---|---|---|---|---|
| power, peak slot | at most 70.0 mW (goal of 2.0), typical corner, peak slot of the workload run | 87.32 mW | 56.55 mW (clock tree 18.33, sequential 25.02, combinational 6.12, pads 7.07) | 56.55 mW (same breakdown) | met |
| power, whole workload | reported (`make average-power`) | 77.63 mW (on run 013's build) | 49.39 mW | 49.39 mW (`make average-power` on run 019's build) | reported |
| timing, setup | slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode; goal of 2.0 at least +0.05 ns with recovery | +0.254 ns; recovery +0.019 ns | +0.253 ns (func, mbist), +0.910 ns (shift), recovery included | +0.253 ns (func, mbist), +0.910 ns (shift) | met |
| timing, hold | slow and fast, 50 ps uncertainty, every mode; goal of 2.0 at least +0.05 ns with removal | +0.015 ns (fast, shift) | +0.070 ns at fast, +0.206 ns at slow, every mode | +0.070 ns at fast, +0.206 ns at slow | met |
| clock `clk` | 117.5 MHz (8.51 ns) | 8.51 ns | 8.51 ns in every functional mode | 8.51 ns | met |
| clock insertion | at most 3.5 ns from the pad | 3.31 ns at slow | 3.39 ns at slow | 3.39 ns at slow | met |
| clock skew | at most 0.7 ns over every sink | 0.637 / 0.409 / 0.466 ns | 0.509 / 0.378 / 0.478 ns (slow, typical, fast) | 0.509 / 0.378 / 0.478 ns | met |
| clock-path slew | 0.23 ns at slow | 0.170 ns | 0.216 ns at slow, 0 pins over | 0.216 ns at slow, 0 pins over | met |
| die and utilization | square, 52% starting utilization, outline 2,599 um | 52.64% | 52.15% | 52.15% | met |
| pads, pin places, SRAM places, power grid | as 1.1 | | unchanged scripts, checked on the stitched and final database | same database as 2.0, checked again | met |
| IR drop | at most 2% per rail at 1.25 times the peak power | VDD 0.60%, VSS 0.43% | VDD 0.38%, VSS 0.30% (`doc/ir.rst`) | VDD 0.38%, VSS 0.30% | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.44% | 10.44%, none in a halo | 10.44%, none in a halo | met |
| spare cells | within 200 um of every core point, complete groups | 197.1 um | 197.1 um, 78 of 78 groups complete | 197.1 um, 78 of 78 | met |
| scan | two balanced chains, shift simulated on the final netlist | 4,337 and 4,337 | 4,338 and 4,338 (tail flops on the chains), 0 wrong bits | 4,338 and 4,338, 0 wrong bits | met |
| BIST | all ten SRAMs through the TAP, replayed on the final netlist | all pass | all ten pass | all ten pass; each of the ten seen failing on a stuck bit in `tap` or `resets`; the faulted replay reads `rq_sram0` alone | met |
| four-state run | no control output unknown after reset | none unknown | none unknown | none unknown | met |
| electrical | Liberty and SDC slew, capacitance and fanout | 0 pins over | 0 pins over (28 of 28) | 0 pins over (28 of 28) | met |
| final GDS | antennas, fill, DRC and LVS on the merged GDS, no waivers | DRC 0, LVS 26 of 26 | DRC 0, LVS 26 of 26, antenna pass | DRC 0, LVS 26 of 26, antenna pass; equal to 2.0 (`strmcmp`) | met |
| equivalence and crossings | netlists against RTL; every crossing synchronized | 6 of 6, 6 of 6, 15 of 15 | 6 of 6, 6 of 6, 15 of 15 | 6 of 6, 6 of 6, 15 of 15 | met |
| clock-gated units against 1.2 | sequentially equal | | 19 of 19 proofs (`make formal-gates`) | as 2.0 (RTL unchanged, not rerun) | met |
| gate-level simulation | the bench on both netlists | 24 of 24 | 24 of 24 (locked 1.2 bench) | 24 of 24 (2.0.1 bench with stuck bits) | met |
| coverage | 90% of lines and branches | 98.8% / 97.8% | 98.8% / 97.9% | 98.8% / 97.9% | met |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 (new draw) | 28 of 30, 18 of 20; probe draw (seed 21) 27 of 30, 19 of 20 | met |
| search and hand-off | at most 131,000 cycles per dwell (`SRCH_T_START` to `SRCH_T_LASTWR`); hand-off at most 16 cycles | 130,980 and 7 | 130,980 and 7 | 130,980 and 7 | met |
| cells | about 32,000 (estimate) | 48,451 logic cells | 48,406 logic cells at LANES = 16 | 48,406 | over the estimate |
| bench time | the twelve runs under 40 s together (the sign-off command's advice) | | 55.1 s alone on an idle machine (timed beside run 019); 64 to 86 s in sign-off | 42.4 and 42.8 s alone on an idle machine (two passes); 57 s in sign-off beside other checks | open |
| sign-off | SIGNOFF PASS under the release bars | PASS, record 20 of 20 | PASS, release bars pass | PASS, record 20 of 20 against run 018, release bars pass | met |

## What is closed and what is open

Closed with hand-off 2.0.1 (run 019, same layout as 2.0):

- Memory BIST is seen failing. The bench's SRAM models hold a bit stuck where `+sram_fault`
  says; `tap` and both `resets` runs end with a BIST run over the TAP that must read exactly
  their faulted SRAMs as failing, and every one of the ten collars fails in some run (first
  and last address, both halves of the word, stuck at 0 and at 1). The BIST replay on the
  final netlist also runs with `rq_sram0` faulted and expects its fail bit alone.
- Mutant 29 is caught by `tap` and `resets` with seed 7. The code feed's idle rule is in the
  specification and the interface, and its proof fails on mutant 103 (`make formal`). Mutant
  95 is proved with `test_mode` low and, at the SRAM wrapper, with `test_mode` high.
- A probe draw with seed 21 (outside CI): 27 of 30 and 19 of 20; mutant 93 is proved.
- The flow notes give the cause of the forwarded-clock misses in the tree and ECO stage
  reports: a session with two corners takes the generated clock's capture latency from the
  other corner. Sign-off reads +3.52 ns setup on `mod_tx_en`.

Closed with revision 2.0:

- Power in the peak slot falls from 87.32 to 56.55 mW (-35.2%): 77 new clock gates on the
  banks' own load conditions, each gated unit proved equal to its 1.2 RTL, and smaller clock
  buffers below the taps.
- The transmit tail is RTL: its flops are reset by the core reset and sit on the scan chains.
- The reset nets are built as trees by the place stage; no reset net is left to post-route
  repair. Setup (recovery included) is +0.253 ns and hold (removal included) +0.070 ns.
- Clock skew at slow is 0.509 ns. The balance step now aims at the latest sinks of the
  estimate, up to 3.45 ns, and the falling-edge pin registers inside the rising-edge window
  (run 017).
- Electrical: the post-route rounds find bus nets through the timer, so no pin is over a limit.

Open:

- Two bench runs fail on this RTL and are listed in `signoff/pending`. In `phase`, a converter
  phase that drifts by 20 ps steps moves the sample tag a sample off the pin time while
  `LOCK_LOST` stays clear. In `peers`, a hand-off takes 13 cycles when the first prompt chip is
  the last of a code word, and 15 with the channel's own read in flight, where the tracking
  specification gives 7 and at most 11.
- With the test enable on `test_mode`, faults on the gates' own enable pins are not observed
  by scan (design review P7).
- Bench time: alone on an idle machine the twelve runs took 42.4 and 42.8 s in two passes
  (55.1 and 55.3 s for the bench of 2.0), over the sign-off command's advised 40 s. The drift
  passes of `phase` and the fifth slot of `peers` add 2.58 ms of simulated time, about 4 s at a
  load of 10 to 15. The simulated time of `peers`, `range` and
  `frames` is set by the specification, and every simulator time step evaluates the triggers
  of the 82 gated clocks (`doc/verification.rst`, Bench time). In run 019 the
  sign-off command summed 57 s, with its other checks and a second flow build beside it.
- Survivors of the seed-21 probe draw with a reason and no test or proof: 11 (early
  correlator sum bit 17; the reference model has no early or late sums), 15 (queue slot 4 of
  the code feed; read only at even distances during a search) and 26 (`RELAY_DRAINED` bit 6;
  shows only with `test_mode` high, where no register value is specified).
- The proofs of mutant 95 hold `test_mode` at one static level each; a change of `test_mode`
  while the chip runs, and a scan unload after a BIST write in test mode, are outside them.
- Noticed and left for the next layout revision: the tree and ECO stages should judge the
  forwarded-clock ports with one corner loaded, and the ECO session's output pad pins carry
  0 pF instead of the 5 pF board load (`doc/flow.rst`).
- Noticed in the bench: after a first error a run goes on, so a mutant that breaks the TAP
  link makes `tap` run to the time limit (mutants 10, 28, 29 and 97 of the probe draw).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the flow through global placement and scan stitching with its constraint, floorplan,
supply and chain checks (each also on its bad input), and the early sign-off on the stitched
database. It takes 15 to 20 minutes, most of it the mutant runs (15 min on a clean clone of
commit c3caa3f with an empty `HOME`).

`make help` lists the flow's stages. `make route` builds through detailed routing in
`build/` (a link to a folder outside the checkout is fine), `make eco` repairs the routed
database in rounds on extracted parasitics, `make gds` and `make handoff` build the GDS and
the hand-off views and read each view back, and `make signoff` runs everything with the
sign-off command in all three modes and the project's own checks (`scripts/checks.mk`).
`make signoff SIGNOFF_ARGS="--record"` also renews `runs/signoff.csv`, and
`SIGNOFF_ARGS="--release"` applies the release bars. `make reports` writes the IR report and
the tapeout checklist from a sign-off run, `make average-power` the power over the whole
workload run, `make pinout` the pinout page and `make picture` the pictures. `make formal`
runs the equivalence proofs of surviving mutants and the code feed's idle rule, each with its
bad input (7 min 32 s on the machine of run 019), `make formal-probe` the proof of mutant 93 of
the seed-21 probe draw, and `make formal-gates` proves every unit with clock gates equal to its
1.2 RTL (about 2 minutes).

Releases 1.1 and 1.2 are built from commit 848eb4c (tag v1.2 where tags are kept): check it
out and run `make signoff` there, which builds 1.1 from synthesis and then the metal-only
change of 1.2 (`make eco1` and its targets, `doc/eco1.rst`).

The project needs these installed tools: `signoff` (the project's sign-off command; only
SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with its built-in slang front end and SymbiYosys, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; top `divest_isl` |
| `tb/`, `model/`, `tests/cases/` | the top-level testbench, the BIST replay bench, the bench's SRAM models (one stuck bit by `+sram_fault`), the reference model, and the bench's inputs written by the model and the BIST scripts |
| `constraints/` | the SDC for the modes func, shift and mbist |
| `flow/`, `Makefile` | synthesis settings, the flow's own stages (reset trees, clock trunk and trees, ECO rounds) and the hand-off views |
| `scripts/` | BIST SVF generator and replay, GDS fill, pictures, pinout, IR and checklist reports, power analysis by register bank, and the own checks: floorplan, supplies and chains, final floorplan, clock tree, clock slew, decap, spares, scan shift simulation, four-state run after reset |
| `formal/` | the equivalence proofs of surviving mutants 7, 12 and 94 (14 and 95 of the 2.0 draw, with test mode at the SRAM wrapper and the BIST read rule on `mbist`), the code feed's idle rule (mutant 103), the probe proof of mutant 93, and the clock-gated units against their 1.2 RTL |
| `signoff/` | locked limits, the sign-off configuration with the 2.0 goals and the list of open items |
| `doc/` | specification, interface, unit specifications, design review, power note, integration notes, pinout, IR report, tapeout checklist, flow, verification, release notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
