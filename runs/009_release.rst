009: release run
================

``make signoff SIGNOFF_ARGS="--record --release"`` ran from a clean clone of commit 44ef30a
with an empty home folder, at eight threads, in 149 minutes. It rebuilt the design from
synthesis with the register bus stage, the fitted layer values and margins, the new clock
tree steps, the read-data register placement, the post-route repair in rounds, and the pad
ring joined to VDD and VSS, then ran the sign-off command and the project's own checks and their bad inputs.

That commit's Makefile had lost ``SIGNOFF_ARGS`` (an older copy of the file had been written
over it), so the sign-off command ran without ``--record`` and ``--release``, and
``check-bist-replay`` was missing from the own checks for the same reason. On the same build,
the sign-off command then ran again with ``--record``, which wrote ``runs/signoff.csv``, and
once more with ``--release``. The replay and its bad input were run by hand with the restored
target. The Makefile and ``scripts/checks.mk`` were restored in ca787a5 and bf9a1d6.

Verdict
-------

::

   SIGNOFF FAIL divest_isl (not signed off): 26 passed; failed: slack; open: electrical, record;
   not applicable: lock, frozen, rebuilt, levels, faults

The slack check failed only on its own pending row, under which nothing failed any more: setup
and hold are met everywhere. The record check was open because ``runs/signoff.csv`` did not yet
exist. Passed: design, bench, coverage (98.8% of lines, 97.8% of branches), mutants (27 of 30
and 17 of 20), gatesim (24 of 24), size, structure, crossings, equiv, rtl, placement, macros,
grid, routing, antenna, power (87.3 mW over the workload's peak slot), IR (VDD 0.48%, VSS 0.34%,
now fed from the pads), DRC (no marker on the merged GDS with seal ring and fill), LVS (26 of
26), corners, parasitics, clocks, sdc, constrained, exceptions and goals (die 6,754,801 um2,
search 130,980 cycles). The recording run, with the stale rows removed, gave
::

   SIGNOFF OPEN divest_isl (not signed off): 27 passed; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record

and wrote 18 figures to ``runs/signoff.csv``. The run with ``--release`` gave
``SIGNOFF FAIL divest_isl (not signed off): 27 passed; failed: electrical, record`` (the open
electrical item fails under the release bars, and the recording run had not yet written its
file).

Flow
----

Synthesis gave 48,451 logic cells and 8,844 registers. The starting utilization was 52.13% in
the floorplan stage's count and 52.64% in the floorplan check's (spares and ties included),
against the 1,905.60 x 1,901.34 um core of the fixed 2,599 um die. The two chains hold 4,337
flops each. The read-data registers were placed at their macros' pin edges, and the largest
``A_DOUT`` load at placement was 15.9 fF.

Global routing had no overflow, and repair left it at::

   setup at global route -0.002 ns without the forwarded-clock outputs, floor -0.25 ns

The clock slew step met its 0.184 ns target in three rounds, and the arrival spread of ``clk``
at global route was 0.642 ns at slow. Detailed routing took 30.4 minutes with two antenna
rounds. The post-route repair ran its one round::

   EXTRACTED AFTER ROUND 0: setup -1.118 ns hold -2.463 ns slew violators 110 cap violators 14
   REPAIRED IN ROUND 1, BEFORE ROUTING
   func_slow    setup    0.031 ns  hold    0.143 ns
   EXTRACTED AFTER ROUND 1: setup -0.361 ns hold 0.061 ns slew violators 58 cap violators 7
   final.odb is round 1

Before repair, mode func already met setup at slow (+0.034 ns extracted); the -1.118 ns was in
shift mode. The stage's figure after the round, -0.361 ns, comes from its session with every
scene loaded, where the forwarded clocks mix corners. The sign-off command, one corner at a
time, read +0.228 ns.

Timing
------

Setup and hold are met in every mode at every corner. Worst slack from the sign-off command's
reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, mbist
     - +0.228 ns
     - +1.896 ns
     - +2.481 ns
     - +0.146 ns
     - +0.096 ns
     - +0.070 ns
   * - shift
     - +0.379 ns
     - +3.285 ns
     - +4.803 ns
     - +0.146 ns
     - +0.096 ns
     - +0.070 ns

Recovery is met by 0.065 ns at slow (``mod_sym[2]`` reset), removal by 0.343 ns, and the
output budgets by 0.681 ns (``tdo``).

The classes of run 007's setup report, at slow in mode func:

.. list-table::
   :header-rows: 1

   * - class
     - run 007 endpoints failing, worst
     - run 009 endpoints, worst
   * - ``u_host_if.reg_wdata`` to ``u_tx.build_crc``
     - 6, -0.904 ns
     - 32, +0.972 ns
   * - ``u_relay.open_queue`` to ``abort_count``
     - 63, -0.888 ns
     - 128, +2.058 ns
   * - ``u_host_if.type_q`` to ``data_q``
     - 36, -0.763 ns
     - 128, +0.423 ns
   * - ``u_host_if.type_q`` to ``u_smp_port.capture_tag``
     - 27, -0.607 ns
     - 96, +1.802 ns
   * - ``u_host_if.type_q`` to ``u_slot_seq.reg_rdata``
     - 25, -0.567 ns
     - 128, +0.731 ns
   * - to ``u_smp_port.smp_lock_lost`` and ``capture_valid``
     - 2, -0.561 ns
     - 4, +2.980 ns
   * - ``u_host_if.reg_wdata`` to ``u_tx.fifo_mem``
     - 16, -0.538 ns
     - 256, +0.985 ns
   * - ``u_relay.open_queue`` to relay SRAM enables and byte select
     - 7, -0.228 ns
     - +0.228 ns (``rq_sram2.men_q``, now from ``type_q``)
   * - ``u_trk_chan.chip`` to ``miss_count``
     - 2, -0.082 ns
     - 32, +0.594 ns

Electrical
----------

The electrical check is open:

::

   fail slew/func/slow_1p08V_125C: 58 pins over; worst _180214_/A1 3.071 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst _100842_/X 349.3 fF (at most 300),
        u_core.u_seq_stage.reg_wdata[21]$_DFFE_PN0P_/Q 334.3 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst _100842_/X 314.6 fF (at most 300)

The same pins fail in shift mode, and ``fanout10286`` drives nine loads against the kit's
eight. Every slew miss is on one net: ``u_tap.pin_capture`` drives the 31 capture gates of the
boundary-scan register around the pad ring from one ``sg13g2_sdfrbpq_1`` with no buffer. The
capacitance misses are the bus stage's write-data registers toward ``slot_seq`` and a
mid-path gate. Run 007 had 65 slew and 30 capacitance violators, 18 of them on ``A_DOUT``; no
``A_DOUT`` pin is over its limit now. The repair round's ``repair_design`` did not reach these
nets. We have not found why for ``pin_capture``; the flow's case analysis holds the TAP's
instruction in func, and repair leaves nets it takes as constant alone, which would explain
it. The fix is a second repair round or an ECO that buffers these nets, and a whole run
after it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clk insertion slow / typ / fast
     - 3.314 / 2.110 / 1.629 ns (at most 3.5)
   * - clk skew slow / typ / fast
     - 0.635 / 0.408 / 0.465 ns (at most 0.7)
   * - clock-path slew, three corners and modes
     - worst 0.170 ns at slow (``clk_repeater8_1/A``), 0.130 typical, 0.109 fast (at most 0.23)
   * - final floorplan and supply joins
     - passes
   * - decap
     - 10.45% of the standard-cell area, none in a halo
   * - spares
     - farthest core point 197.1 um
   * - scan shift
     - chains of 4,337 and 4,337 flops, 0 wrong bits
   * - four-state run after reset
     - no control output unknown
   * - memory BIST replay on the final netlist
     - all ten SRAMs pass, ``tdo`` matches at 58 bits (run by hand, see above)

Every check failed on its bad input, the BIST replay with a stuck bit in ``rq_sram3``
included. Run 007's skew miss at slow (0.746 ns) is closed by the tree changes.
