Runs
====

One row per run of the flow that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, on placement parasitics
until the design is routed. Area is the standard-cell area in the core after the stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um^2)
     - record
   * - 001
     - 1a05747
     - detailed placement
     - -1.45
     - -435.05
     - not timed
     - not routed
     - not run
     - 884,533
     - :doc:`001_first_placement`
   * - 002
     - f8bc310
     - detailed placement
     - +0.05
     - 0.00
     - not timed
     - 0 (trial global route)
     - not run
     - 919,139
     - :doc:`002_timing_fixes`
   * - 003
     - 37aec7f
     - global route
     - 0.00
     - 0.00
     - -6.16 (forwarded-clock outputs)
     - 0
     - not run
     - 979,083
     - :doc:`003_clock_tree`
   * - 004
     - 1a31909
     - detailed route
     - -1.56
     - -12.10
     - -0.80
     - 0
     - 0 router, 62,368 in the GDS
     - 1,007,046
     - :doc:`004_first_route`
   * - 005
     - d523f03
     - whole sign-off run
     - -14.59 (scan_in); -2.38 otherwise
     - not recorded
     - -1.96 (shift)
     - 0
     - 62,368 in the GDS
     - 1,009,322
     - :doc:`005_first_signoff`
   * - 006
     - 399be02
     - whole sign-off run
     - -0.28
     - -2.86
     - -0.022
     - 0
     - 0
     - 1,018,063
     - :doc:`006_second_signoff`
   * - 007
     - f6f8e8d
     - whole sign-off run
     - -0.90
     - -61.94
     - -0.093
     - 0
     - 0
     - 1,046,452
     - :doc:`007_frozen_rtl`
   * - 008
     - 4daf3c7
     - detailed route and one repair round
     - -0.01 (own STA, one corner)
     - not recorded
     - +0.068
     - 0
     - 0 router
     - not recorded
     - :doc:`008_bus_stage_trial`
   * - 009
     - 44ef30a
     - whole sign-off run (release)
     - +0.228 (setup); +0.065 (recovery)
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,092,011
     - :doc:`009_release`
   * - 010
     - bbc984c
     - post-route repair on run 009's routed database
     - +0.270 (setup); +0.282 (recovery)
     - 0.00
     - +0.070
     - 0
     - not run
     - not measured
     - :doc:`010_eco_electrical`
   * - 011
     - 1ed3878
     - whole sign-off run, SIGNOFF PASS
     - +0.254 (setup); +0.019 (recovery)
     - 0.00
     - +0.015
     - 0
     - 0
     - 1,092,282
     - :doc:`011_signoff_pass`
   * - 012
     - 3813311 to ac8c836
     - ECO stage of revision 1.2 on run 011's final database, three reset choices, one full sign-off
     - +0.005 to +0.011 (recovery); -0.040 in trial A
     - 0.00
     - +0.015
     - 0
     - 0 (trial B)
     - 1,092,282
     - :doc:`012_eco1_trials`
   * - 013
     - a73a2ea, ac8c836
     - whole run of 1.1 and revision 1.2, SIGNOFF PASS on both
     - 1.1: +0.254 (setup); +0.019 (recovery). 1.2: +0.254; +0.011
     - 0.00
     - +0.015
     - 0
     - 0
     - 1,092,282
     - :doc:`013_signoff_both`
   * - 014
     - 45edb24 to c9fcec5
     - clock tree stage of the gated RTL, seven trials, and the tree and reset trials on the 1.1 placement
     - +0.25 internal, -0.58 (outputs)
     - -1.96
     - -1.24 (forwarded-clock outputs)
     - not routed
     - not run
     - not measured
     - :doc:`014_gated_tree_trials`
   * - 015
     - c9fcec5, 54d8447, bd1b5a7
     - whole run of revision 2.0, SIGNOFF FAIL (electrical, four pins); own skew check over
     - +0.222 (setup, recovery included)
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,109,081
     - :doc:`015_first_2v0_signoff`
   * - 016
     - 41a65ca
     - post-route rounds again on run 015's routed database; sign-off of electrical and timing only
     - +0.200
     - 0.00
     - +0.070
     - 0
     - not run
     - not measured
     - :doc:`016_eco_flops`
   * - 017
     - 1d1cf9c
     - whole run with the new balance ceiling and falling-edge lead; skew 0.509 ns at slow;
       SIGNOFF OPEN (electrical, one bus net)
     - +0.260
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,112,645
     - :doc:`017_balance_ceiling`
   * - 018
     - 896a781, fe6ba95
     - whole run of revision 2.0 with the bus net lookup in the post-route rounds; SIGNOFF PASS,
       every own check passing
     - +0.253 (setup, recovery included)
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,112,708
     - :doc:`018_2v0_signoff`
   * - 019
     - c3caa3f, 3bac60d
     - hand-off 2.0.1: run 018's layout built again from a clean clone (equal to a rebuild of
       a03ef24), with the 2.0.1 bench; SIGNOFF PASS, every own check passing
     - +0.253 (setup, recovery included)
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,112,708
     - :doc:`019_2v0_1_handoff`
   * - 020
     - 39c485c to 7045a9d
     - whole run of revision 2.1 (sample port slip pointer, hand-off prediction, link hold
       window with delay cells); SIGNOFF PASS, own clock-path slew check over at two pins
     - +0.256 (setup, recovery included)
     - 0.00
     - +0.069
     - 0
     - 0
     - 1,089,810
     - :doc:`020_2v1_signoff`
   * - 021
     - 5c1deac to 06ab1cc
     - revision 2.1 from the tree on (small gates beside their tree roots, global-route slew
       margin, fill width filter); SIGNOFF PASS, every own check passes
     - +0.320 (setup, recovery included)
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,099,436
     - :doc:`021_2v1_signoff`
   * - 022
     - 626524b to 433d86c
     - hand-off 2.1.1 from synthesis (diodes at every SRAM pin and at the gates SRAMs drive,
       antenna stage on the streamed GDS); SIGNOFF PASS and release bars pass, every own check
       passes, the GDS antenna check included
     - +0.230 (setup, recovery included)
     - 0.00
     - +0.065
     - 0
     - 0
     - 1,111,942
     - :doc:`022_antenna_gds`
   * - 023
     - fe5d338
     - hand-off 2.1.2 from synthesis (core ring sides 5 um apart for TM2.bR, own TM2.bR deck in
       sign-off's DRC); SIGNOFF PASS and release bars pass, every own check passes
     - +0.267 (setup, recovery included)
     - 0.00
     - +0.070
     - 0
     - 0
     - 1,112,102
     - :doc:`023_topmetal2_ring`
