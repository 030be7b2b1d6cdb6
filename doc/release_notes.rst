Release notes
=============

Hand-off 2.1.2
--------------

Hand-off 2.1.2 is hand-off 2.1.1 with its core ring mended for the kit's rule TM2.bR. The RTL,
constraints, core box, pads, SRAM places and pins are those of 2.1, and the layout is built
again from synthesis (run 023, ``runs/023_topmetal2_ring.rst``).

What changes
~~~~~~~~~~~~

- The south and north sides of the core ring are 8 um TopMetal2 lines along the whole core. In
  2.1.1 they stood 3 um apart, and TM2.bR asks for 5 um beside a line over 5 um wide. The rings
  now stand 5 um apart and the inner ring 2.5 um from the core, so the span of 23.5 um, the outer
  ring and its pad connections stay where they were.
- Sign-off's DRC runs ``rules/topmetal2_wide_space.drc``, which checks TM2.bR, as an own deck.

Verdict
~~~~~~~

Run 023 built the layout from synthesis with an empty ``HOME``; every stage's inputs equal those
of commit fe5d338. ``signoff run signoff/divest_isl.toml --record`` there gave::

   SIGNOFF PASS divest_isl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC check passed its four items, the own deck among them. Every own check passed, and
failed on its bad input. The checklist has 46 of 46 rows met. Power is 56.50 mW in the peak slot
and 49.55 mW over the whole workload, setup +0.267 ns and hold +0.070 ns, LVS 26 of 26. The
least link hold window is 4.24 ns. The release bars on the same build gave SIGNOFF PASS with
30 checks passed and the record check 20 of 20.

Known limits
~~~~~~~~~~~~

- The limits of hand-off 2.1.1 below still hold. The slip pointer's crossing skew is now +0.05 to
  +0.11 ns at slow and -0.44 to -0.48 ns at fast (run 023).

Hand-off 2.1.1
--------------

Hand-off 2.1.1 is revision 2.1 with its antenna faults mended. The RTL, constraints, floorplan,
pads and pins are those of 2.1, and the layout is built again from synthesis (run 022,
``runs/022_antenna_gds.rst``).

What changes
~~~~~~~~~~~~

- The GDS of 2.1 held an SRAM address net (``srch_sram1`` ``A_ADDR[1]``) at an antenna ratio of
  226 against the kit's 200 on Metal4, which sign-off's antenna check does not see. Every SRAM
  input now has an antenna diode just outside its halo, and every gate that an SRAM output drives
  has one beside it.
- A new stage checks the streamed GDS against the kit's antenna rule with the SRAMs' own metal
  and gates, where a driver or diode counts only from the layer that joins it, and puts a diode
  straight above or below each pin over the limit (flow notes, Antennas on the GDS). The final
  GDS is checked again in ``make signoff``.
- The layout holds 2,751 antenna diodes, 1.1 fF each.

Verdict
~~~~~~~

Run 022 built the layout from synthesis with an empty ``HOME``; every stage's inputs equal those
of commit 433d86c. ``make signoff SIGNOFF_ARGS="--record"`` there gave::

   SIGNOFF PASS divest_isl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, and failed on its bad input, the GDS antenna check among them. The
checklist has 46 of 46 rows met. Power is 56.50 mW in the peak slot and 49.55 mW over the whole
workload, setup +0.230 ns and hold +0.065 ns, DRC 0 and LVS 26 of 26. The least link hold window
is 4.26 ns. The release bars on the same build gave SIGNOFF PASS with 30 checks passed and
the record check 20 of 20.

Known limits
~~~~~~~~~~~~

- Sign-off's antenna check runs ``check_antennas`` on the routed database and can't see the
  nets above, so ``signoff/pending`` keeps the item with the project's GDS check standing in.
- The limits of revision 2.1 below still hold. The slip pointer's crossing skew is now +0.04 to
  +0.09 ns at slow and -0.45 to -0.48 ns at fast (run 022).

Revision 2.1
------------

Revision 2.1 mends three faults of revision 2.0 in a new layout run with the same floorplan, pad
ring, SRAM places, power grid, pins and register map (run 021, ``runs/021_2v1_signoff.rst``).

What changes
~~~~~~~~~~~~

- Sample port: ``LOCK_LOST`` comes from a second copy of the write pointer, taken through
  ``sync_fall`` with its first stage on the falling edge of ``clk``. While the converter phase
  drifts it is set, in RTL, no later than the strobe of the first sample whose tag moves,
  whichever way the phase moves, and on the layout within the slip pointer's skew (Known
  limits). In 2.0 a drift towards earlier edges gave tags a sample (17.02 ns, about 5 m of
  range) off with ``LOCK_LOST`` clear until the fill reached 4, and a drift towards later edges
  did so for half a core period. ``FILL`` reads 2 or 3 while no slip is flagged, and the
  pin-to-timestamp count is 8 as before.
- Tracking hand-off: each request for the current code word names the word that holds the
  prompt chip at the first sample that can use it. The hand-off takes 7 cycles from an idle
  channel and at most 11 with the channel's own read in flight, for every prompt position
  (2.0: 13 when the prompt chip was the last of a word, 15 and 17 with a read in flight). A
  resume reads each word once.
- Link outputs: the board's hold budget for the modulator and host outputs was 4.0 ns in
  release 1.2 and is 3.7 ns since revision 2.0, but 2.0's constraints checked only 0 ns and its
  published 3.79 ns came from late arrivals. The constraints now time the 3.7 ns window at every
  corner with OCV, ``clk`` edges down to 0.3 ns and a 2% duty-cycle tolerance, and delay cells
  ahead of the link pads keep it. The earliest data change is 4.16 ns after the forwarded
  clock's edge (integration notes, Forwarded clocks). The board's clock must meet the duty cycle
  and edge range that the integration notes now state.
- The hand-off views give each link output's window for both data edges at each corner
  (``handoff/divest_isl_CORNER.window``).
- Layout: each small clock gate stands beside its tree's root buffer, which keeps every clock
  pin under the 0.23 ns clock-path slew limit, and the global-route stage keeps data nets under
  half the kit's slew limit (flow notes, Clock tree and Global routing).

Verdict
~~~~~~~

Run 021 built the layout from a clean clone with an empty ``HOME``; every stage's inputs equal
those of commit 06ab1cc. ``make signoff SIGNOFF_ARGS="--record"`` there gave::

   SIGNOFF PASS divest_isl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The release bars on the same build (``signoff run signoff/divest_isl.toml --release``) gave
SIGNOFF PASS with 29 passed and the record check 20 of 20. Every own check passed, and failed on its bad input; the clock-path slew is
0.210 ns at slow against the 0.23 ns limit. The checklist has 46 of 46 rows met. Power is
56.55 mW in the peak slot and 49.60 mW over the whole workload, setup +0.320 ns and hold
+0.070 ns, DRC 0 and LVS 26 of 26.

Known limits
~~~~~~~~~~~~

- On the layout the slip pointer's first stage has a crossing skew of +0.03 to +0.10 ns at slow
  and -0.45 to -0.49 ns at fast, so a tag can be a sample off with ``LOCK_LOST`` clear over up
  to 0.10 ns of earlier drift at slow and 0.49 ns of later drift at fast (sample port
  specification, Phase and latency).
- With the test enable on ``test_mode``, faults on the clock gates' own enable pins and
  latches are not observed by scan (design review P7).
- The bench's runs take longer than the 40 s that the sign-off command advises (verification
  notes, Bench time).
- Mutants 11, 15 and 26 of the seed-21 probe draw survive with reasons and no test or proof, and
  the proofs of mutant 95 cover ``test_mode`` at either static level only.

Hand-off 2.0.1
--------------

Hand-off 2.0.1 is the layout of revision 2.0 with more verification. No build input changes:
the RTL, the constraints, the flow and the layout are those of run 018, and the final netlist
and GDS are compared against a rebuild of run 018's commit in run 019
(``runs/019_2v0_1_handoff.rst``). Only the bench, the proofs and the documents change.

What changes
~~~~~~~~~~~~

- The bench has a model of each of the three SRAM types, given to the sign-off command as the
  macros' models. ``+sram_fault`` holds one bit of one word stuck in the named instances, and
  without it the models behave as the kit's. ``tap`` and both ``resets`` runs end with a BIST
  run over the TAP that must read exactly their faulted SRAMs as failing. Every one of the ten
  collars fails in some run, at the first and the last address, at bits in both halves of the
  word, stuck at 0 and at 1 (verification notes, Memory BIST with stuck bits).
- The BIST replay on the final netlist runs a second time with ``rq_sram0`` faulted and expects
  its fail bit alone, beside the fault-free replay and the existing bad input.
- Mutant 29 (the collar's clear condition) is caught by ``tap`` and by ``resets`` with seed 7.
- The search specification and the interface state the code feed's idle rule: between two
  searches the search raises no code request. ``make formal`` proves it on ``srch_code`` and
  the proof fails on mutant 103, which breaks it and changes no pin in any run.
- Mutant 95 is proved in test mode at the SRAM wrapper, beside its proof with ``test_mode`` low.
- A probe draw with seed 21, outside CI: 27 of 30 and 19 of 20 caught. Mutant 93 is proved;
  11, 15 and 26 stay listed with their reasons.
- Bench time: alone on an idle machine the twelve runs take 42.4 and 42.8 s in two passes,
  against 55.1 and 55.3 s for the bench of 2.0, with every check, case and figure kept. The workload run is unchanged, so the
  power figures of run 018 stand.
- The tapeout checklist judges the stuck-bit replay by its closing line, which the replay
  prints only when the faulted SRAM alone failed.
- Flow notes: the tree and ECO stages read the forwarded-clock ports with the capture latency
  of the other corner; sign-off reads +3.52 ns setup on ``mod_tx_en``. The flow change waits for
  the next layout revision.

Verdict
~~~~~~~

Run 019 built the layout in a clean clone at commit c3caa3f, moved the clone's sources to
commit 3bac60d, where make redid no stage, and ran ``make signoff`` there::

   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/divest_isl.toml --release
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed against run 018's 20 rows, with none renewed. The lock is not
applicable in the build's clone, and ``signoff lock`` in the checkout gave ``LOCK PASS``. Every
own check passed and failed on its bad input, and the checklist has 46 of 46 rows met. The
final database, the netlist, the abstract and the timing views are equal byte for byte to
those of a rebuild of run 018's commit on the same machine, the parasitics but for their date
line, and ``strmcmp`` finds the merged and final GDS equal. Power is unchanged: 56.55 mW in
the peak slot and 49.39 mW over the whole workload.

Known limits
~~~~~~~~~~~~

- With the test enable on ``test_mode``, faults on the clock gates' own enable pins and
  latches are not observed by scan (design review P7).
- The bench's runs take 42.4 to 42.8 s alone on an idle machine, over the 40 s that the
  sign-off command advises. The simulated time of ``peers``, ``range`` and ``frames`` is set by the
  specification, and every time step evaluates the triggers of the 82 gated clocks.
- Mutants 11, 15 and 26 of the seed-21 probe draw survive with reasons and no test or proof:
  the bench does not check the early correlator sums (11), queue slot 4 of the code feed is
  read only at even distances (15), and bit 6 of ``RELAY_DRAINED`` shows only in test mode (26).
- The proofs of mutant 95 cover ``test_mode`` at either static level, not a change of
  ``test_mode`` while the chip runs, and not a scan unload after a BIST write in test mode.

Revision 2.0
------------

Revision 2.0 is an all-layer re-spin of release 1.1 for power, with the same function, pins,
package, outline, floorplan, pad ring, SRAM places and power grid. It behaves as revision 1.2
at every port and register. Run 018 (``runs/018_2v0_signoff.rst``) built it from a clean clone
and signed it off, with every own check passing and the release bars passing on its recorded
rows.

What changes
~~~~~~~~~~~~

- The ``mod_tx_en`` tail of revision 1.2 is ordinary RTL in ``rly_framer``. Its two flops are
  reset by the core reset with the pin registers and sit at the ends of the scan chains
  (4,338 flops each).
- 77 clock gates on register banks with a load condition, 82 gates in all in front of 5,647 of
  the 8,846 flops. Every gate's enable is its bank's load condition, the flops keep that
  condition, and each gated unit is proved equal to its 1.2 RTL (``make formal-gates``).
- A reset tree for every synchronized reset and the BIST-held functional reset, built in the
  place stage before repair. Post-route repair no longer builds reset nets.
- Clock tree: every gate at its registers' centroid, shallow trees behind the small gates,
  sg13g2_buf_4 leaves and tile trees, no dummy loads, and a balance step aimed at the latest
  sinks (flow notes, Clock tree).
- The link outputs change at least 3.79 ns after the rising edge of their forwarded clock (1.1:
  3.90 ns), and the board budget for the far end's hold is 3.7 ns (integration notes).
- Register map, pinout, constraints, the pin-to-timestamp latency (8 cycles), the hand-off
  bound and the search time are those of 1.2.

Figures
~~~~~~~

All at the typical corner for power, from the same locked bench and workload as 1.2. Power
figures rest on the SRAM views, which carry almost no power (design review P10).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 013)
     - 2.0 (run 018)
   * - power in the peak slot (mW)
     - 87.32
     - 56.55
   * - clock tree (mW)
     - 31.89
     - 18.33
   * - sequential cells (mW)
     - 42.92
     - 25.02
   * - combinational cells (mW)
     - 5.43
     - 6.12
   * - pads (mW)
     - 7.06
     - 7.07
   * - power over the whole workload run (mW, ``make average-power``)
     - 77.63
     - 49.39
   * - setup slack, recovery included (ns)
     - +0.019
     - +0.253
   * - hold slack, removal included (ns)
     - +0.015
     - +0.070
   * - clock insertion / skew at slow (ns)
     - 3.31 / 0.637
     - 3.39 / 0.509
   * - IR drop at 1.25 times the peak power, VDD / VSS
     - 0.60% / 0.43%
     - 0.38% / 0.30%
   * - standard-cell area (um^2)
     - 1,092,282
     - 1,112,708

Verdict
~~~~~~~

::

   SIGNOFF PASS divest_isl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff run signoff/divest_isl.toml --release
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars matched the 20 rows that run 018 recorded (record 20 of 20). The lock is not
applicable in the build's clone, and ``signoff lock`` in the checkout gave ``LOCK PASS``. The
goals of 2.0 (power at most 70.0 mW, setup and hold at least +0.05 ns) passed. Every own check
passed and failed on its bad input. The checklist (`checklist <checklist.rst>`__) has 46
of 46 rows met. ``make handoff`` builds the views of run 018 and reads each back.

Known limits
~~~~~~~~~~~~

- With the test enable on ``test_mode``, faults on the clock gates' own enable pins and
  latches are not observed by scan (design review P7).
- Surviving mutants 29 and 103 of the 2.0 draw have reasons that are not proved, mutant 29
  still needs a macro model that can fail, and the proof of mutant 95 (94 of 1.1) does not
  cover test mode (verification notes).
- The bench's runs took 64 to 86 s on a loaded machine, over the 40 s that the sign-off
  command advises.

Release 1.2
-----------

Release 1.2 of DIVEST-ISL is revision 1.2 of the design, made as a metal-only change (ECO 1)
on the final database of release 1.1, which it leaves as it was. ``make signoff`` builds 1.1
and then the ECO from a clean checkout and signs off both. The change is described in the ECO
document (``doc/eco1.rst`` at commit 848eb4c, tag v1.2, where 1.1 and 1.2 are built), and run
013 (``runs/013_signoff_both.rst``) is the whole run.

What changes
~~~~~~~~~~~~

- ``mod_tx_en`` stays high for one ``mod_clk`` period after T1 and after a memory BIST hold
  clears the output, then falls at the next rising edge of ``mod_clk``. ``mod_valid`` and
  ``mod_sym`` go to zero at T1 as before. A board reset still clears all three pins at once,
  and a new T0 on the tail's edge keeps ``mod_tx_en`` high without a gap.
- FRAMES bit 32 keeps its meaning: a transmission is running, from T0 to T1.
- Pins, pads, pinout, constraints, register map, the pin-to-timestamp latency, the hand-off
  bound and the scan chains are those of 1.1.

Layout
~~~~~~

Six spare cells of group 73 (two flops, NOR, NAND and two inverters) are wired in by metal
only. No cell is added, removed, moved or resized, and the base layers, the pins, the outline
and the top metals are unchanged (sign-off's frozen check against the 1.1 final database).
Spare group 73 is no longer complete. The farthest core point is then 197.7 um from a
complete group, within the 200 um target.

Verdict
~~~~~~~

Both revisions are signed off. Run 013 (``make signoff`` from a clean checkout) gave::

   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS divest_isl_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 1.1 run was under the release bars and matched run 011's rows (record 20 of 20). The ECO
recorded its 18 rows in ``runs/signoff.csv``, and the same build then gave under the release
bars::

   signoff run signoff/divest_isl_eco1.toml --release
   SIGNOFF PASS divest_isl_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed on both final databases and failed on its bad input, and the
revision 1.2 checklist (``doc/eco1_checklist.rst`` at commit 848eb4c) has 43 of 43 rows met. ``make handoff`` builds
the views of both revisions and reads each back.

Known limits
~~~~~~~~~~~~

- The two tail flops are outside the scan chains and their faults are not covered by scan
  (`test specification <spec/test.rst>`__).
- The limits of release 1.1 below still hold for 1.2.

Release 1.1
-----------

Release 1.1 of DIVEST-ISL is the design of commit 1ed3878, as built from a clean checkout by
run 011 (``make signoff SIGNOFF_ARGS="--record"``), with that run's records and the proofs of
surviving mutants added on top. The later commits change no RTL, testbench, constraint, flow
stage or sign-off setting. The run's record is ``runs/011_signoff_pass.rst``.

Verdict
~~~~~~~

The design is signed off. The sign-off command's verdict on run 011 was::

   SIGNOFF PASS divest_isl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The same build, with the recorded ``runs/signoff.csv``, gave under the release bars::

   signoff run signoff/divest_isl.toml --release
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check passed on the final database and failed on its bad input,
and the checklist (``doc/checklist.rst`` at commit 848eb4c) had 43 of 43 rows met. The hand-off views are the same set as in
release 1.0, built again from run 011's database.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Post-route repair (``flow/eco.tcl``) buffers the two boundary-scan nets that the
  constraints hold constant, and every net whose extracted route breaks a limit that
  ``repair_design`` left as it was. The stage takes the fitted layer values, leaves the
  forwarded-clock groups out of its worst slack and out of repair, edits each mode's
  constraints through a scene of that mode, and runs up to three rounds, stopping at the
  first without a miss. Run 009's 58 slew and 7 capacitance pins are now 0.
- The ``bist`` test has a case in which a hold starts in the cycle of a slot start, which
  kills mutant 104.
- ``make formal`` proves mutants 7, 12 and 94 equivalent (`verification <verification.rst>`__).

Open items
~~~~~~~~~~

``signoff/pending`` is empty. Outside the sign-off command, mutant 29 needs a macro model that
can fail, mutant 102 is argued without a proof, and the proof of mutant 94 does not cover test
mode. The recovery margin (0.019 ns) and the hold margin (0.015 ns) are met but below the
flow's own margins. The bench's runs took 47 s in all on a loaded machine, over the 40 s that
the sign-off command advises.

Release 1.0
-----------

Release 1.0 of DIVEST-ISL is the design of commit 44ef30a, as built from a clean checkout by
run 009 (``make signoff SIGNOFF_ARGS="--record --release"``), with the documents and
``runs/signoff.csv`` that record that run added on top. Between the two commits no RTL,
constraint or flow stage changes. The Makefile gets back the arguments of ``make signoff`` and
the ``reports`` and ``formal`` targets, ``scripts/checks.mk`` gets back the BIST replay check
and one fault case, and the checklist generator reads the own checks' log names, all of which
a copy of older files had dropped; none of them changes the layout. The release run's record is ``runs/009_release.rst``.

Verdict
~~~~~~~

The design is not signed off. The sign-off command's verdict on run 009 was::

   SIGNOFF FAIL divest_isl (not signed off): 26 passed; failed: slack; open: electrical, record;
   not applicable: lock, frozen, rebuilt, levels, faults

The slack check failed only on a pending row under which nothing failed any more, and the
record check was open because ``runs/signoff.csv`` did not exist yet. Run 009's Makefile had
lost the arguments of ``make signoff``, so the recording run and the release run of the sign-off
command were started by hand on run 009's build, with the pending rows of this release:

- ``signoff run signoff/divest_isl.toml --release``::

     SIGNOFF FAIL divest_isl (not signed off): 27 passed; failed: electrical, record;
     not applicable: lock, frozen, rebuilt, levels, faults

  With the release bars, the open electrical item fails, and ``record`` failed because the
  recording run had not yet written ``runs/signoff.csv``.
- ``signoff run signoff/divest_isl.toml --record``: ``SIGNOFF OPEN divest_isl (not signed off): 27 passed; open: electrical``, with 18 figures written to ``runs/signoff.csv``.

Hand-off
~~~~~~~~

``make signoff`` builds every view below into ``build/divest_isl/handoff``, and reads each one
back into the tool that consumes it. The `integration notes <integration.rst>`__ give what
each view holds and leaves out.

.. list-table::
   :header-rows: 1

   * - item
     - file or page
   * - merged final GDS, with seal ring and fill
     - ``divest_isl.gds``
   * - LEF abstract
     - ``divest_isl.lef``
   * - Liberty at slow, typical and fast
     - ``divest_isl_slow.lib``, ``divest_isl_typ.lib``, ``divest_isl_fast.lib``
   * - final netlist
     - ``divest_isl.v``
   * - SPEF at each corner
     - ``divest_isl_slow.spef``, ``divest_isl_typ.spef``, ``divest_isl_fast.spef``
   * - SDC of each mode
     - ``divest_isl_func.sdc``, ``divest_isl_shift.sdc``, ``divest_isl_mbist.sdc``
   * - pinout
     - `pinout <pinout.rst>`__, generated from the final DEF
   * - memory BIST vectors
     - ``tests/cases/mbist.svf`` and ``tests/cases/mbist.vec``, replayed on the final netlist
       by ``make check-bist-replay`` (`test specification <spec/test.rst>`__)
   * - IR report
     - `IR report <ir.rst>`__, generated from run 009
   * - tapeout checklist
     - `checklist <checklist.rst>`__, generated from run 009

Open items
~~~~~~~~~~

Each is a row of ``signoff/pending`` with its figure.

- Electrical (``divest_isl:electrical``): 58 slew pins over at slow in func and shift, all on
  ``u_tap.pin_capture``, which drives the 31 boundary-scan capture gates around the pad ring
  from one register with no buffer (3.07 ns against 2.507); 7 capacitance pins at slow, worst
  349 fF against 300, on bus-stage write-data registers toward ``slot_seq`` and one gate; one
  fanout of 9 against 8. The one post-route repair round did not reach these nets.

Outside the sign-off command, the equivalence proof set up for mutant 7 is undecided, and
mutants 12, 94, 102 and 104 survive on argument only (`verification <verification.rst>`__).
The bench's runs took 52 s in all on a loaded machine, over the 40 s that the sign-off command
advises.

Changes since run 007
~~~~~~~~~~~~~~~~~~~~~

- A register stage in front of each unit on the register bus, the packet class registered with
  the type byte, a write-data register of its own, and per-queue relay counters, for run 007's
  setup report. The change was reviewed before it was made, and its findings are rows B1 to
  B9 of the `design review <design_review.rst>`__. Every register access takes one more
  ``clk`` cycle.
- The pad ring's supply pins joined to VDD and VSS. Up to run 007 the ten core supply pads fed
  a ring net of their own, and the core was fed only at its straps in analysis.
- The die fixed at 2,599 um, with the core box widened inside it and an 8 um core ring.
- Layer values fitted to run 007's extraction, and setup and hold margins derived from the
  rest of the difference.
- Post-route repair in rounds that end on extracted figures, without ``sg13g2_buf_1`` in its
  buffering. One round is allowed, for the run time.
- SRAM read-data registers placed at their macros' pin edges.
- Clock tree: clock gates on the nearest trunk stage, falling-edge branches every 400 um, a
  clock slew step, and a 0.23 ns clock-path transition limit with its own check.
- Memory BIST replay on the final netlist, pinout, hand-off read-back, IR report and checklist.
- The testbench kills mutant 5 and holds the register bus cases.
