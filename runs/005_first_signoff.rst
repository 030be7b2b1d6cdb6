005: first whole sign-off run
=============================

``make signoff`` ran from a clean clone of commit d523f03 with an empty home folder, at eight
threads: every stage to the GDS and the hand-off views, then ``signoff run`` in the three
modes and the project's own checks. It took 126 minutes, of which the sign-off command took 95
and its DRC deck 76. The RTL was that of 1e4f466 and the flow that of run 004, with the trunk's
output nets renamed.

Verdict
-------

::

   SIGNOFF FAIL divest_isl (not signed off): 13 passed; failed: coverage, mutants, gatesim,
   equiv, rtl, structure, crossings, routing, clocks, electrical, constrained, record; open:
   bench, drc, slack, goals; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, placement, size, antenna, grid, macros, parasitics, corners, exceptions, sdc,
power (70.9 mW on the workload), ir (0.05% drop, 0.64 mV, fed from the supply pads) and lvs
(26 of 26 items). ``lock`` had no locked files to compare in the clone's surroundings.

What failed, and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - check
     - figure
     - cause and fix
   * - structure, constrained, equiv, gatesim (final netlist)
     - 340 undriven pins; 169 registers differ; every final-netlist run fails from a random or
       all-ones start (``tdo`` driven in reset, BIST vector 9 wrong)
     - The TAP and boundary-scan flops were given scan twins whose ``SCD`` and ``SCE`` were
       left unconnected. The stitching stage now ties them low (d20b09d).
   * - bench, coverage, gatesim (synthesized netlist)
     - resets runs: first converter strobe 16 cycles after the release, 17 to 19 expected
     - The expectation left out a converter edge in the release cycle. The bench now derives
       the exact cycle (fd06d9c).
   * - mutants
     - the workload run failed on the RTL as Yosys reads it
     - A variable part-select in ``rtl/relay.sv`` that Yosys writes as a negative-offset read
       (c20821d). The draw then gave 23 of 30 over all modules.
   * - crossings
     - 167 crossings without an entry in func and mbist, 33 in shift, and the shift-mode reset
       bypass taken as a synchronizer
     - Entries written for each scheme; the check passes on this database (581df94).
   * - slack
     - func setup -14.59 ns from ``scan_in`` and -2.38 ns on ``rq_sram3.men_q``; shift hold
       -1.96 ns (``adc_q`` to the sample registers), recovery -0.30 ns and setup -0.45 ns from
       ``rst_n``; func hold -0.03 ns at SRAM inputs
     - ``scan_in`` has no setup check in func and mbist. A post-route repair stage with
       extracted parasitics now follows routing (399be02).
   * - clocks
     - port registers 1.36 ns from the mean arrival at slow; clock-pin slew 185 ps at typical
       on ``tck`` leaves (31 pins)
     - The falling-edge port registers got their own trunk branches and a balance step
       (4be0d67); long ``tck`` leaf wires get repeaters (eb364cd).
   * - electrical
     - 151 slew and 33 capacitance violators at slow, SRAM ``A_DOUT`` at 72 fF against 64 fF
       at fast
     - No repair after extraction. The post-route repair stage runs ``repair_design``.
   * - routing, drc
     - 16,278, 2,357 and 849 minimum-area markers on Metal2 to Metal4 in the router's checker,
       62,368 in the deck; 2 Metal2 spacing markers; 64 signal ports on TopMetal2
     - The route stage wrote its database after ``extract_parasitics``, which drops the
       router's patches. It now writes first. The ports are moved to their bond pads' Metal5
       (399be02).
   * - rtl
     - 1,767 of 8,308 registers differ from the RTL, 368 RTL registers without a partner
     - Mostly the TAP and boundary-scan fault above and registers that synthesis merged
       across SRAM wrappers. Open.
   * - goals
     - 130,980 search cycles against 66,000
     - Listed: the goal assumes 32 lanes.
   * - record
     - no ``runs/signoff.csv``
     - Not yet recorded.

Own checks
----------

Clock insertion 4.14 ns at slow (limit 3.5) and skew 1.88, 1.49 and 1.21 ns at slow, typical
and fast (limit 0.7) failed, for the reason given under clocks. Decap (10.48%), spares
(196.4 um), the final floorplan, the scan shift simulation of both chains (0 wrong bits) and
the four-state run after reset passed, and every check failed on its bad input.
