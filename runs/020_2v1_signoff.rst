020: revision 2.1 signed off
============================

Revision 2.1 mends three faults of 2.0 (the sample port's lock-lost flag under converter phase
drift, the hand-off when the prompt enters the next code word first, and the link outputs' hold
window) in a whole new layout run. The floorplan, pad ring, SRAM places and power grid scripts
are those of 2.0.

How the build was made
----------------------

A clean clone, eight threads, an empty ``HOME`` (``env -i``). The stages ran at the commits
below, and make's content stamps show that each stage's inputs equal those of commit 7045a9d:

- synthesis to spares at 39c485c (the 2.1 RTL), global placement to the tree at 6cc73ab (the
  constraints with the link window, the board clock's edge and duty tolerance), links to the
  ECO rounds at 0c8cdb5;
- the first ``make signoff SIGNOFF_ARGS="--record"`` at 7499303 failed in ``grid`` (below);
- the ECO rounds again, and ``make signoff SIGNOFF_ARGS="--record"``, in a second clone at
  7045a9d that started from a copy of the first one's build, so make redid only the ECO stage.

The first start of the clone at 39c485c was stopped in placement when the constraints changed,
and placement was redone from global placement.

Links stage
-----------

On the placement estimate after the tree, each session with one corner's Liberty alone:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - link hold window at slow, least (ns)
     - 2.28 (``mod_sym[7]``)
     - 4.65 (``mod_sym[0]``)
   * - link hold window at fast, least (ns)
     - 4.04 after the slow session's cells (``host_tx_data[1]``)
     - 4.24 (``host_tx_data[2]``)
   * - link setup slack at slow, least (ns)
     - 3.49
     - 1.20
   * - slip pointer skew at slow (ns)
     - -0.90 to -1.09
     - -0.03 to -0.14
   * - slip pointer skew at fast (ns)
     - not measured
     - -0.60 to -0.64
   * - delay cells
     - none
     - 61 at slow and 13 at fast on the link outputs (2 to 4 a pin), 15 on the slip pointer

The window is measured with ``clk`` edges of 0.3 ns for the data and the 2% duty tolerance in the
hold uncertainty. A delay cell gives about 0.65 ns at slow and 0.27 ns at fast, so the fast
session added the last cells.

Routing and ECO rounds
----------------------

Setup at global route was -0.197 ns without the forwarded-clock outputs (floor -0.25 ns), with
no overflow. Detailed routing took 29.4 min with two antenna rounds and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - round
     - extracted setup (ns)
     - extracted hold (ns)
     - slew / capacitance violators
   * - 0 (routed)
     - -0.419
     - -2.308
     - 98 / 10
   * - 1
     - +0.256
     - +0.066
     - 12 / 0
   * - 2
     - +0.256
     - +0.069
     - 0 / 0

The second clone's rounds gave the same figures.

First sign-off: grid
--------------------

::

   FAIL  grid         10 of 11 items passed
           fail pins: 178 supply pins are on no net of their kind (global_connect ties cells
           that were added late): link_hold9911/VDD, link_hold9911/VSS, ...

The links stage marks its 89 delay cells don't-touch before any later ``global_connect``, and
``global_connect`` leaves don't-touch cells alone, so their VDD and VSS pins reached
``final.odb`` on no net. The rails join them in the GDS by abutment (LVS 26 of 26 in that run),
but the database was wrong. The ECO stage's final step now lifts don't-touch for one
``global_connect`` call (commit 7045a9d), which tied the supplies of the 1,337 don't-touch cells
(spares, tie cells and the delay cells). Every other check of the first sign-off that had
finished passed: slack, clocks, electrical, equivalence, crossings, gate-level simulation, power,
mutants and LVS among them.

Second sign-off
---------------

::

   PASS  grid         11 of 11 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  lvs          26 of 26 items passed, 2422 s
   PASS  goals        7 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS divest_isl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks passed but one, the clock-path slew at the slow corner in all three modes::

   FAIL clock slew 0.242 ns at clk_gate58_level2_0/A over 14899 pins at slow in func, 2 over the limit (at most 0.230)
   slew 0.242 ns clk_gate58_level2_0/A (sg13g2_buf_8)
   slew 0.242 ns u_core.u_srch_bank.g_group[1].g_lane[3].u_lane.u_dump_gate.u_cell/GCLK (sg13g2_slgcp_1)
   slew 0.204 ns clk_gate24_level2_0/A (sg13g2_buf_8)

The two pins are the ends of one net: a lane's dump-bank gate, the kit's only size of gate cell,
drives its level-2 buffer over a wire that the tree stage's estimate let through. Run 018's
largest slew was 0.216 ns. This stands in ``signoff/pending`` (key ``clock_slew``); mending it
needs the tree stage to place that buffer nearer its gate or split the net, and another run.

Every other own check passed, and every own check failed on its bad input (``make
check-own-faults``): decap 10.44% of 1,089,810 um^2, spares 197.1 um with 78 of 78 groups
complete, scan shift of 4,342 and 4,342 flops with 0 wrong bits, the four-state run, the BIST
replay of all ten SRAMs on the final netlist and its faulted replay (``0x102``, ``rq_sram0``
alone), and the clock tree's insertion and skew (3.425 ns and 0.548 ns at slow). ``make handoff-faults`` saw
every bad view fail, the short window as ``FAIL link hold window at slow 3.500 ns``, once its
fault folder took the window files from the start (commit 4f91c1c, which changes no view). The
checklist (``make reports``) has 45 of 46 rows met and the clock-path slew open. ``make signoff`` took
94 min 41 s, DRC 70 min of it (the kit's extra rules run in this mode).

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (2.0)
     - run 020 (2.1)
   * - power, peak slot (mW)
     - 56.55
     - 56.29
   * - clock tree / sequential / combinational / pads (mW)
     - 18.33 / 25.02 / 6.12 / 7.07
     - 18.76 / 24.99 / 5.47 / 7.05
   * - power over the whole workload (mW)
     - 49.39
     - 49.38
   * - setup, func and mbist / shift at slow (ns)
     - +0.253 / +0.910
     - +0.256 / +1.059
   * - hold at fast / at slow (ns)
     - +0.070 / +0.206
     - +0.069 / +0.195
   * - link hold window, least at slow / typical / fast (ns)
     - not constrained
     - 4.56 / 4.39 / 4.31
   * - slip pointer skew at slow / typical / fast (ns)
     - no slip pointer
     - +0.03 to +0.10 / -0.28 to -0.34 / -0.44 to -0.49
   * - skew at slow / typical / fast (ns)
     - 0.509 / 0.378 / 0.478
     - 0.548 / 0.451 / 0.520
   * - insertion at slow (ns)
     - 3.390
     - 3.425
   * - clock-path slew at slow (ns)
     - 0.216
     - 0.242 (2 pins over)
   * - electrical
     - 0 pins over
     - 0 pins over
   * - DRC / LVS
     - 0 / 26 of 26
     - 0 / 26 of 26
   * - logic cells / standard-cell area (um^2)
     - 48,406 / 1,112,708
     - 46,914 / 1,089,810

The release bars on the same build, 33 min, with the kit's extra DRC rules left out as for
every release of over 10,000 cells::

   signoff run signoff/divest_isl.toml --release --out build/so_release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its bench runs summed 48 s. ``signoff lock`` in the checkout gave ``LOCK PASS``.

Not run in this record: ``make formal-probe`` (its proof reads no changed unit), and the
forwarded-clock setup in the tree and global-route stages, which still reads both corners.

