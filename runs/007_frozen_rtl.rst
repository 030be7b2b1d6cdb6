007: whole sign-off run on the frozen RTL
=========================================

``make signoff`` ran from a clean clone of commit f6f8e8d (the frozen RTL of 1f723ff and the
long-wire clock repeaters of eb364cd) with an empty home folder, at eight threads. Before the
sign-off command started, the clone was brought to 8407c3e, which changes only the testbench
(``test_mode`` high for the first nanosecond of a run) and a document, so no stage was rebuilt.

Verdict
-------

::

   SIGNOFF FAIL divest_isl (not signed off): 24 passed; failed: drc, electrical, record;
   open: slack, goals; not applicable: lock, frozen, rebuilt, levels, faults

The DRC deck found no marker again: ``drc`` failed only on the stale pending row of run 005,
removed since. Passed: design, bench, coverage, mutants (26 of 30 and 17 of 20), size,
structure, crossings, equiv, rtl, gatesim (24 of 24), placement, macros, grid, routing,
antenna, parasitics, corners, clocks, constrained, exceptions, sdc, power (74.2 mW), IR
(0.063%, 0.76 mV) and LVS (26 of 26). The design has 47,230 logic cells and 8,459 registers
after synthesis (8,160 before the freeze) and 61,387 placed cells at 56.4% final
utilization.

Flow
----

Global route started detailed routing at +0.053 ns of setup, with a clock arrival spread of
0.574 ns at slow. Detailed routing took 36.5 minutes with three antenna rounds on a machine
that also ran run 006's sign-off. The repair stage reworked 768 nets in 10.8 minutes::

   EXTRACTED BEFORE REPAIR
   func_slow    setup   -1.204 ns  hold   -0.060 ns
   func_fast    setup    2.571 ns  hold   -0.796 ns
   shift_slow   setup   -3.170 ns  hold   -2.491 ns
   ESTIMATED AFTER REPAIR
   func_slow    setup   -0.101 ns  hold    0.145 ns
   func_fast    setup    2.576 ns  hold   -0.057 ns
   shift_slow   setup    0.076 ns  hold    0.144 ns

Sign-off read -0.90 ns of setup at slow on 184 endpoints after that repair, 0.8 ns worse than
the repair's own estimate, because the rerouted nets detour. The worst paths leave the host
interface's decoded type and write-data registers for units across the die (the sample
port's capture tag, the sequencer's read data, the transmit CRC) and the relay's queue
selection for its abort counter:

.. list-table::
   :header-rows: 1

   * - endpoints below -0.5 ns
     - from
     - to
   * - 20
     - ``u_relay.open_queue``
     - ``u_relay.abort_count``
   * - 6
     - ``u_host_if.type_q``
     - ``u_smp_port.capture_tag``, ``smp_lock_lost``, ``u_slot_seq.reg_rdata``
   * - 3
     - ``u_host_if.reg_wdata``
     - ``u_host_if.u_tx.build_crc``

Run 006, on the RTL before the freeze, missed by 0.28 ns on other paths, so the margin on
these register paths is thin either way. The next step is a register stage on the host
interface's decoded access toward each unit, which the report gives as the reason for a
change after the freeze.

One hold miss is left (-0.093 ns at slow, ``rq_sram3.bist_data_q[1]`` to its own macro's
``A_BIST_DIN[14]``). The SRAM data inputs that run 006 missed, fed from another wrapper's
merged register, are met now that each wrapper keeps its own registers.

Clocks pass: the long-wire repeaters removed every ``tck`` clock-pin slew miss, and the port
registers lie within the bound of the mean arrival at every corner.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clk insertion slow / typ / fast
     - 3.273 / 2.071 / 1.634 ns (at most 3.5)
   * - clk skew slow / typ / fast
     - 0.746 (fails) / 0.308 / 0.438 ns (at most 0.7)
   * - decap
     - 10.42% of the standard-cell area, none in a halo
   * - spares
     - farthest core point 196.2 um
   * - scan shift
     - chains of 4,145 and 4,144 flops, 0 wrong bits
   * - four-state run after reset
     - no control output unknown
   * - final floorplan
     - passes

Each check failed again on its bad input. The skew at slow comes from the falling-edge port
registers, which the balance step sets 0.25 ns early at slow so that they are not late at
fast.
