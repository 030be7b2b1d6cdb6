# DIVEST-ISL

DIVEST-ISL is the ranging and time-transfer baseband chip of an inter-satellite-link
terminal. It takes 8-bit complex samples from the Ka-band converter, searches for the peer's
spreading code with a bank of correlator lanes, tracks it with early, prompt and late
correlators, and logs a time-stamped record each slot so that two terminals can solve for
range and clock offset. It also sends its own code with relay data to the modulator, and it
is configured by CRC-checked packets on a byte-wide host port. The chip is flat in IHP SG13G2
at 117.5 MHz, with ten SRAMs and 78 pads, on a fixed 2,599 um square die.

This repository holds revision 2.1: the low-power design of revision 2.0 with three faults
mended in a new layout on the same floorplan, pads and pins. Under a drift of the converter
phase the sample port's `LOCK_LOST` is set, in RTL, exactly when a tag moves, and on the layout
within the slip pointer's skew given in the sample port specification. The tracking hand-off
takes 7 cycles from an idle channel and at most 11 with a read in flight for every prompt position,
and the link outputs' 3.7 ns hold window is constrained and kept by delay cells ahead of their
pads. Register banks with a load condition run on clock gates, each synchronized reset is
spread by a tree that the flow builds, and the clock tree's leaves are smaller
(`doc/power.rst`). Hand-off 2.1.1 is the same design laid out again with an antenna diode at
every SRAM input and at every gate that an SRAM drives, and with a flow stage that checks the
streamed GDS against the kit's antenna rule, the SRAMs' own metal and gates included. Hand-off
2.1.2 sets the two rings of the core ring 5 um apart, so that their 8 um TopMetal2 sides meet the
kit's rule TM2.bR, and adds that rule to sign-off's DRC as an own deck.

![Floorplan and upper routing](doc/img/route.png)

Left: pads (grey) with their bond pads, the ten SRAMs (blue) and the standard-cell density
in 40 um tiles (light to dark green). Right: the signal wires on Metal4 (orange) and Metal5
(blue) over the SRAM and pad outlines. The placement and routing are run 023's
(`make picture`).

## Targets and results

The 2.1.2 figures come from run 023 (`runs/023_topmetal2_ring.rst`): the layout built from
synthesis with eight threads and an empty `HOME`, every stage's inputs equal to those of commit
fe5d338, then `signoff run signoff/divest_isl.toml --record` there, with the own checks run by
their make targets beside it. The sign-off command gives **SIGNOFF PASS** with 29 checks passed,
its DRC including the own deck `rules/topmetal2_wide_space.drc` (TM2.bR). Every own check passes
and fails on its bad input, and the tapeout checklist has 46 of 46 rows met. Sign-off's antenna
check can't see the faults that the project's GDS antenna check finds, so that item stays open
in `signoff/pending` with a 'tool:' reason and the GDS check standing in (it passes). The release
bars (`--release`) pass on the same build with 30 checks, the record check 20 of 20. The 2.1.1 figures come from run 022
(`runs/022_antenna_gds.rst`, commit 433d86c), whose GDS broke TM2.bR on the core ring. The 2.1
figures come from run 021 (`runs/021_2v1_signoff.rst`), whose GDS held an antenna fault. The 2.0
figures are in run 018's record and release 1.1's in run 013's.

| target | required | 2.1 (run 021) | 2.1.1 (run 022) | 2.1.2 (run 023) | state |
|---|---|---|---|---|---|
| power, peak slot | at most 70.0 mW (goal of 2.0), typical corner, peak slot of the workload run | 56.55 mW (clock tree 18.97, sequential 25.01, combinational 5.54, pads 7.01) | 56.50 mW (clock tree 18.93, sequential 25.00, combinational 5.56, pads 7.00) | 56.50 mW (clock tree 18.93, sequential 25.00, combinational 5.55, pads 7.00) | met |
| power, whole workload | reported (`make average-power`) | 49.60 mW (`make average-power` on run 021's build) | 49.55 mW (`make average-power` on run 022's build) | 49.55 mW (`make average-power` on run 023's build) | reported |
| timing, setup | slow 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode; goal of 2.0 at least +0.05 ns with recovery | +0.320 ns (func, mbist), +1.027 ns (shift), recovery included | +0.230 ns (func, mbist), +0.971 ns (shift), recovery included | +0.267 ns (func, mbist), +1.034 ns (shift), recovery included | met |
| timing, hold | slow and fast, 50 ps uncertainty, every mode; goal of 2.0 at least +0.05 ns with removal | +0.070 ns at fast, +0.214 ns at slow, every mode | +0.065 ns at fast, +0.206 ns at slow, every mode | +0.070 ns at fast, +0.169 ns at slow, every mode | met |
| link hold window | the board is given 3.7 ns after each rise of `mod_clk` and `host_clk` (integration notes) | 4.16 ns at slow and typical, 4.18 ns at fast (`mod_valid` falling), with 5% OCV, 0.3 ns `clk` edges and 2% duty tolerance in sign-off | 4.26 ns at fast, 4.33 ns at typical, 4.42 ns at slow (`host_rx_ready` falling), same conditions | 4.24 ns at fast, 4.30 ns at typical, 4.37 ns at slow (`host_rx_ready` falling), same conditions | met |
| clock `clk` | 117.5 MHz (8.51 ns) | 8.51 ns | 8.51 ns | 8.51 ns | met |
| clock insertion | at most 3.5 ns from the pad | 3.432 ns at slow | 3.429 ns at slow | 3.420 ns at slow | met |
| clock skew | at most 0.7 ns over every sink | 0.516 / 0.435 / 0.522 ns | 0.569 / 0.451 / 0.524 ns | 0.549 / 0.452 / 0.528 ns | met |
| clock-path slew | 0.23 ns at slow | 0.210 ns at slow, 0 pins over; 0.160 ns typical | 0.190 ns at slow, 0 pins over; 0.145 ns typical | 0.189 ns at slow, 0 pins over; 0.142 ns typical | met |
| die and utilization | square, 52% starting utilization, outline 2,599 um | 51.94% (CI's check on the stitched database, placement of run 020) | 51.94% (CI's check on the stitched database, the placement of runs 020 and 021) | 51.94% (the same placement inputs) | met |
| pads, pin places, SRAM places, power grid | as 1.1 | unchanged scripts, checked again | unchanged scripts, checked again | core ring sides 5 um apart and 2.5 um from the core (TM2.bR); the rest unchanged, checked again | met |
| IR drop | at most 2% per rail at 1.25 times the peak power | VDD 0.35%, VSS 0.28% (`doc/ir.rst`) | VDD 0.35%, VSS 0.28% at 1.25 times the peak (`doc/ir.rst`) | VDD 0.35%, VSS 0.28% at 1.25 times the peak (`doc/ir.rst`) | met |
| decap | at least 10% of cell area, none in SRAM halos | 10.45%, none in a halo | 10.33%, none in a halo (one decap cell gave its place to an antenna diode) | 10.33%, none in a halo | met |
| spare cells | within 200 um of every core point, complete groups | 197.1 um, 78 of 78 groups complete | 197.1 um, 78 of 78 groups complete | 197.1 um, 78 of 78 groups complete | met |
| scan | two balanced chains, shift simulated on the final netlist | 4,342 and 4,342 (the slip pointer adds eight flops), 0 wrong bits | 4,342 and 4,342, 0 wrong bits | 4,342 and 4,342, 0 wrong bits | met |
| BIST | all ten SRAMs through the TAP, replayed on the final netlist | all ten pass; the faulted replay reads `rq_sram0` alone | all ten pass; the faulted replay reads `rq_sram0` alone | all ten pass; the faulted replay reads `rq_sram0` alone | met |
| four-state run | no control output unknown after reset | none unknown | none unknown | none unknown | met |
| electrical | Liberty and SDC slew, capacitance and fanout | 0 pins over (28 of 28) | 0 pins over (28 of 28) | 0 pins over (28 of 28) | met |
| final GDS | antennas, fill, DRC and LVS on the merged GDS, no waivers | DRC 0, LVS 26 of 26, antenna pass | DRC 0, LVS 26 of 26, sign-off's antenna check passes; the project's GDS antenna check finds 0 gates over the limit | DRC 0 with TM2.bR checked by the own deck (`own/topmetal2_wide_space`), LVS 26 of 26, antenna checks pass on the database and the GDS | met |
| equivalence and crossings | netlists against RTL; every crossing synchronized | 6 of 6, 6 of 6, 15 of 15 | 6 of 6, 6 of 6, 15 of 15 | 6 of 6, 6 of 6, 15 of 15 | met |
| clock-gated units against 1.2 | sequentially equal | 19 of 19, the 1.2 reference with the 2.1 change (`make formal-gates`) | RTL unchanged since 2.1 (19 of 19 there) | RTL unchanged since 2.1 (19 of 19 there) | met |
| gate-level simulation | the bench on both netlists | 24 of 24 (2.1 bench with drift and hand-off cases) | 24 of 24 | 24 of 24 | met |
| coverage | 90% of lines and branches | 99.0% / 98.0% | 99.0% / 98.0% | 99.0% / 98.0% | met |
| mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 (survivors 7, 14, 95, 103, each proved) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | met |
| search and hand-off | at most 131,000 cycles per dwell (`SRCH_T_START` to `SRCH_T_LASTWR`); hand-off at most 16 cycles | 130,980; hand-off 7 from idle and at most 11 with a read in flight at every prompt position (bench and `make handoff-sweep`) | 130,980; hand-off 7 (RTL unchanged) | 130,980; hand-off 7 (RTL unchanged) | met |
| pin-to-timestamp latency | constant | 8; under drift `LOCK_LOST` set when the tag moves (bench, RTL) | 8 (RTL unchanged) | 8 (RTL unchanged) | met, with the layout limit below |
| cells | about 32,000 (estimate) | 46,914 logic cells at LANES = 16 | 46,914 logic cells at LANES = 16, and 2,751 antenna diodes | 46,914 logic cells at LANES = 16, and 2,792 antenna diodes | over the estimate |
| bench time | the twelve runs under 40 s together (the sign-off command's advice) | 61 s in run 020's sign-off beside other checks; about 52 s alone at a load of 10 to 15 (RTL and bench unchanged in run 021) | 45.1 s inside run 022's sign-off | 38.9 s inside run 023's sign-off | open |
| sign-off | SIGNOFF PASS under the release bars | PASS, 28 checks; release bars pass (29 checks, the record check 20 of 20); every own check passes | PASS, 29 checks; release bars pass (30 checks, the record check 20 of 20); antenna item listed as a 'tool:' row with the GDS check standing in | PASS, 29 checks (DRC with the own TM2.bR deck); release bars pass (30 checks, the record check 20 of 20); antenna item listed as a 'tool:' row with the GDS check standing in | met |

## What is closed and what is open

Closed with hand-off 2.1.2 (run 023):

- TopMetal2 beside a wide line (the kit's TM2.bR). The south and north sides of the core ring are
  8 um TopMetal2 lines along the whole core, and they stood 3 um apart against the rule's 5 um.
  They now stand 5 um apart, with the inner ring 2.5 um from the core, and the span, the outer
  ring and the pads are unchanged. Sign-off's DRC runs `rules/topmetal2_wide_space.drc` as an own
  deck, which finds nothing on the final GDS and flags its bad input.

Closed with hand-off 2.1.1 (run 022):

- Antennas on the GDS. Every SRAM input has a diode just outside its halo and every gate that an
  SRAM output drives has one beside it, and `make antennas` checks the streamed GDS with the
  SRAMs' own metal and gates, where a driver or diode counts only from the layer that joins it.
  Its first check found three nets over the limit (534.4, 203.0 and 200.8 against 200), and a
  diode straight above or below each pin mended them. The final GDS has no gate over the limit
  (`make check-antenna-gds`), and its bad input fails.

Closed with revision 2.1 (run 021):

- Sample port under converter phase drift. `LOCK_LOST` comes from a second copy of the write
  pointer taken through `sync_fall` (first stage on the falling edge of `clk`), which turns
  exactly where a tag moves by the specification's rule in RTL. The `phase` run drifts the
  converter 26.5 ns earlier and later from three start phases, and `LOCK_LOST` first reads set
  at the same 0.5 ns step as the tag first leaves the rule in all six passes (2.0: tags a sample
  off with the flag clear over about 13 ns of earlier drift).
- Hand-off. Every request for the current code word names the word that holds the prompt at
  the first sample that can use it. `peers` hands off from an idle channel with the prompt on the
  last chip of a word and while tracking (7 each), and with the channel's read in flight (at
  most 11). The hand-off sweep covers all 2,046 prompt positions with and without a read in
  flight and after a resume (`make handoff-sweep`, in CI).
- Link hold window. The constraints put the board's 3.7 ns on the modulator and host outputs in
  every mode, with `clk` edges down to 0.3 ns and a 2% duty tolerance, and the links stage puts
  delay cells ahead of their pads. The least window is 4.24 ns at fast (run 023); the hand-off views
  publish it for both data edges at every corner, and their read-back fails on a short window.
- The plan of 2.1 was reviewed before it was built (design review, Revision 2.1), and the
  review's four findings are mended as listed there.
- Clock-path slew: 0.210 ns at slow over 14,845 clock pins in every mode, against the 0.23 ns
  limit (run 021's own check). Each small clock gate now stands beside its tree's root buffer;
  in run 020 one gate drove its root over 120 um with 0.242 ns of slew.

Open:

- On the layout the slip pointer's first stage has a crossing skew of its own: +0.05 to +0.11 ns
  at slow, -0.28 to -0.32 ns at typical and -0.44 to -0.48 ns at fast (run 023). A tag can
  therefore be a sample off with `LOCK_LOST` clear over up to 0.11 ns of earlier drift at slow
  and 0.48 ns of later drift at fast. The links stage balances the skew at slow with delay
  cells, which scale less than the clock tree between corners (sample port specification).
- With the test enable on `test_mode`, faults on the gates' own enable pins are not observed
  by scan (design review P7).
- Bench time: the twelve runs took 49 to 53 s alone at a load of 10 to 15 with the drift
  passes and the fifth `peers` slot, and 61 s inside the sign-off command in run 020, over its
  advised 40 s. Inside run 023's sign-off they took 38.9 s, which varies with the load. The simulated time of `peers`, `range`, `frames` and the drift passes
  of `phase` is set by the specification, and every simulator time step evaluates the triggers
  of the 82 gated clocks (`doc/verification.rst`, Bench time).
- Survivors of the seed-21 probe draw with a reason and no test or proof: 11 (early
  correlator sum bit 17; the reference model has no early or late sums), 15 (queue slot 4 of
  the code feed; read only at even distances during a search) and 26 (`RELAY_DRAINED` bit 6;
  shows only with `test_mode` high, where no register value is specified).
- The proofs of mutant 95 hold `test_mode` at one static level each; a change of `test_mode`
  while the chip runs, and a scan unload after a BIST write in test mode, are outside them.
- The tree stage still repairs the forwarded-clock outputs' setup with both corners loaded (the
  global-route stage leaves them out of setup repair), and the ECO session's output pad pins
  carry 0 pF instead of the 5 pF board load (`doc/flow.rst`).
- After a first error a bench run goes on, so a mutant that breaks the TAP link makes `tap` run
  to the time limit (mutants 10, 28, 29 and 97 of the probe draw).
- Sign-off's antenna check runs `check_antennas` on the routed database, which reads each SRAM
  from its LEF view and credits a driver that only a higher metal joins. It passed 2.1's layout,
  whose GDS held an SRAM address net at 226 against the kit's 200. The item stays open in
  `signoff/pending` with a 'tool:' reason, and the project's GDS check
  (`scripts/check_antenna_gds.py`, `make check-antenna-gds`) stands in for it.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, the hand-off sweep and its bad input, the flow through global placement and scan
stitching with its constraint, floorplan, supply and chain checks (each also on its bad input),
and the early sign-off on the stitched database. It takes 15 to 25 minutes, most of it the
mutant runs (14 min 45 s on a clean clone of commit b8b9e7d with an empty `HOME`, and
17 min 42 s at b1f620b beside a flow run, 22 min 36 s at 94e4af1, 19 min 33 s at 865a14d beside a sign-off run).

`make help` lists the flow's stages. `make route` builds through detailed routing in
`build/` (a link to a folder outside the checkout is fine), `make links` puts the delay cells
of the link outputs and of the slip pointer after the clock tree, `make eco` repairs the routed
database in rounds on extracted parasitics, `make antennas` checks the streamed GDS for antenna
faults and puts diodes beside the pins over the limit, `make gds` and `make handoff` build the GDS and
the hand-off views and read each view back, and `make signoff` runs everything with the
sign-off command in all three modes and the project's own checks (`scripts/checks.mk`).
`make signoff SIGNOFF_ARGS="--record"` also renews `runs/signoff.csv`, and
`SIGNOFF_ARGS="--release"` applies the release bars. `make reports` writes the IR report and
the tapeout checklist from a sign-off run, `make average-power` the power over the whole
workload run, `make pinout` the pinout page and `make picture` the pictures. `make formal`
runs the equivalence proofs of surviving mutants and the code feed's idle rule, each with its
bad input (12 min 27 s beside a flow run), `make formal-probe` the proof of mutant 93 of the
seed-21 probe draw, and `make formal-gates` proves every unit with clock gates equal to its 1.2
RTL with the 2.1 change applied (3 min 34 s). `make handoff-sweep` hands the tracking channel
off at every prompt position (about 20 s).

Revision 2.1 is a new layout run, so no ECO script or metal patch belongs to it. Releases 1.1
and 1.2 are built from commit 848eb4c (tag v1.2 where tags are kept): check it out and run
`make signoff` there, which builds 1.1 from synthesis and then the metal-only change of 1.2
(`make eco1` and its targets, `doc/eco1.rst`). Revision 2.0 and hand-off 2.0.1 are built from
commit 66770ca.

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
| `scripts/` | BIST SVF generator and replay, GDS fill, pictures, pinout, IR and checklist reports, power analysis by register bank, and the own checks: floorplan, supplies and chains, final floorplan, clock tree, clock slew, decap, spares, scan shift simulation, four-state run after reset, antennas on the GDS |
| `formal/` | the equivalence proofs of surviving mutants 7, 12 and 94 (14 and 95 of the 2.0 draw, with test mode at the SRAM wrapper and the BIST read rule on `mbist`), the code feed's idle rule (mutant 103), the probe proof of mutant 93, and the clock-gated units against their 1.2 RTL |
| `signoff/` | locked limits, the sign-off configuration with the 2.0 goals and the list of open items |
| `doc/` | specification, interface, unit specifications, design review, power note, integration notes, pinout, IR report, tapeout checklist, flow, verification, release notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
