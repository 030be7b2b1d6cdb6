012: trials of the revision 1.2 metal-only change
=================================================

The ECO stage (``flow/eco1.tcl``) was run on the 1.1 final database of run 011, which the
Makefile rebuilds unchanged, to choose how the two new tail flops of ``mod_tx_en`` are clocked
and reset. Timing comes from the stage's own extraction (``flow/eco1_timing.tcl``), which gave
exactly run 011's sign-off figures on the 1.1 database (recovery +0.019 ns, hold +0.015 ns).
Trial B also ran the sign-off command in full.

Clock
-----

Every leaf net of the core clock tree within 200 um of spare group 73 drives eight sinks, the
library's fanout limit, so no trial put a new flop on a leaf. The tail flops share the clock
net of the ``mod_tx_en`` pin flop (``net8590``, the output of its own clock inverter), which
gives the falling edge with no skew to the pin flop.

Reset
-----

.. list-table::
   :header-rows: 1

   * - trial
     - RESET_B of the tail flops
     - result
   * - A
     - ``net3075``, the pin flops' own reset
     - recovery of the ``mod_sym`` pin flops from +0.019 to -0.040 ns: ``fanout3076`` (buf_1)
       drives the branch that ``fanout3075`` takes to them
   * - B
     - ``net3079``, the nearest branch off that path (``max_cap3080``)
     - sign-off FAIL on electrical and goals, every other check passing (below)
   * - B'
     - as B, with the wire of ``net3079`` kept
     - the router routed ``net3079`` again from its new guides, same capacitance miss
   * - C
     - held high by a spare inverter on its tie, no reset
     - electrical clean, recovery +0.011 ns; taken

Trial B's sign-off lines::

   FAIL  electrical   25 of 28 items passed
         fanout10022/X   300.000000  303.314972  -3.314948 (VIOLATED)   (func, shift, mbist at slow)
   FAIL  goals        8 of 9 items passed   cells_removed: 5
   SIGNOFF FAIL divest_isl_eco1 (not signed off): 28 passed; failed: electrical, goals

- ``net3079`` feeds two far buffers, and its new route ran 370 um up Metal4 beside ``net10021``
  (``fanout10022``), adding 5.8 fF of coupling at slow to a net that was 1 fF under its 300 fF
  limit in 1.1. ``net10021`` itself kept its wires.
- The stage removed the tie nets of the used spares. A tie cell with no connection at all is
  written as an empty instance, which the frozen check counts as removed. The ties now keep
  their nets, with no load.

Everything else in trial B passed: equiv 6 of 6, rtl 6 of 6, frozen 7 of 7 (base layers, pins,
outline, TopMetal1 and TopMetal2 unchanged), gatesim 24 of 24, coverage, mutants 27 of 30 and
18 of 20, LVS 26 of 26, DRC 0 markers on the merged GDS, setup +0.005 ns (recovery), hold
+0.015 ns, 17 nets rerouted.

Trial C needs no reset on the tail flops: a board reset holds ``mod_tx_en_q`` at 0, so both
copies are 0 from the second falling ``clk`` edge of the reset on, inside the minimum reset
length of eight cycles, and the pin flop itself clears at once. The RTL patch writes them
without a reset, and the framer proofs assume the board reset length that this needs.

.. list-table::
   :header-rows: 1

   * - figure (own extraction, func, slow)
     - 1.1
     - trial A
     - trial B
     - trial C
   * - worst setup or recovery (ns)
     - +0.019
     - -0.040
     - +0.005
     - +0.011
   * - pins over an electrical limit, pads aside
     - 0
     - not run
     - 1
     - 0
   * - ``mod_tx_en`` pin flop D, hold at fast (ns)
     - 3.949
     - 0.230
     - 0.226
     - 0.229

Trial C's stage ran at six threads. The whole run that follows (run 013) builds it at eight.
