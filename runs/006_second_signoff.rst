006: second whole sign-off run
==============================

``make signoff`` ran from a clean clone of commit 399be02 with an empty home folder, at eight
threads, in 137 minutes. Against run 005 it had the stitching stage's ties on the TAP and
boundary-scan flops, the corrected ``relay`` byte merge, the falling-edge trunk branches and
the clock balance step, the routing stage writing its database before extraction, the new
post-route repair stage, the signal ports on the bond pads' Metal5, the ``scan_in`` exception
and the crossing entries. The long-wire clock repeaters (eb364cd) and the frozen RTL
(1f723ff) came later and are not in it.

Verdict
-------

::

   SIGNOFF FAIL divest_isl (not signed off): 22 passed; failed: drc, clocks, electrical,
   record; open: mutants, slack, goals; not applicable: lock, frozen, rebuilt, levels, faults

The DRC deck found no marker: ``drc`` failed only because the pending row of run 005 had
nothing left under it, and ``mutants`` was open only under the row of that commit (the draw
passes from commit 81d889f on). Newly passing against run 005: structure, crossings, equiv,
rtl, gatesim (24 of 24, both netlists from three random starts and from all ones), routing
(no minimum-area or spacing marker, no signal above Metal5), constrained and coverage. LVS (26
of 26), IR (0.056%, 0.67 mV at 72.1 mW) and power passed again.

Post-route repair
-----------------

Routing started at +0.065 ns of setup at global route and took 23.4 minutes. The repair
stage read the extracted parasitics and reworked 592 nets incrementally (20.9 minutes of
routing with three antenna rounds), with no full reroute::

   EXTRACTED BEFORE REPAIR
   func_slow    setup   -1.719 ns  hold   -0.150 ns
   shift_slow   setup    0.428 ns  hold   -2.569 ns
   ESTIMATED AFTER REPAIR
   func_slow    setup    0.037 ns  hold    0.154 ns
   shift_slow   setup    0.428 ns  hold    0.154 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - worst setup (ns)
     - -14.59 (scan_in), -2.38 otherwise
     - -0.28 (27 endpoints)
   * - worst hold (ns)
     - -1.96 (shift)
     - -0.022 (2 endpoints)
   * - slew / capacitance violators at slow
     - 151 / 33
     - 59 / 28
   * - clock-pin slew at typical (ps)
     - 185 (31 pins)
     - 176 (2 pins)
   * - DRC markers in the GDS
     - 62,368
     - 0
   * - router checker markers
     - 19,486
     - 0
   * - own check: clk insertion at slow (ns)
     - 4.14
     - 3.49
   * - own check: clk skew slow / typ / fast (ns)
     - 1.88 / 1.49 / 1.21
     - 0.92 / 0.47 / 0.42

What is left
------------

- Setup at slow misses on paths from the tracking channel's chip register to the range
  time registers and on relay queue enables, after the repair's estimate read +0.037 ns:
  the estimate of rerouted nets is optimistic.
- The two hold misses are at ``rq_sram1`` data inputs driven by ``rq_sram3``'s write-data
  register, which synthesis had merged. The frozen RTL keeps these registers per wrapper.
- SRAM read-data nets load the macro outputs above their 64 fF limit. The capture registers
  must sit beside the macros, since no buffer may go between.
- The clk skew at slow comes from the falling-edge port registers, which the balance step
  puts 0.25 ns early at slow, against the tracking registers at the end of the trunk.
