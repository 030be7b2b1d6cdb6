015: first whole run of revision 2.0
====================================

``make signoff SIGNOFF_ARGS="--record"`` ran from a clean clone at commit c9fcec5, with an
empty home folder and eight threads. Two faults stopped or spoiled it on the way, and each was
mended in a commit that the clone took before the stage concerned ran again:

- Global routing stopped in its antenna repair, because a diode can't join a dont_touch net::

     [ERROR ODB-0373] Attempt to connect iterm to dont_touch net reset_tree1_main_level1_38_out

  The reset trees are now released for the antenna repair alone (``flow/antennas.tcl``,
  commit 54d8447), and the run went on from global routing.
- The post-route rounds on extracted parasitics did not close one path. Setup repair resized
  its cells and judged the resized nets by a wire-load model, while the routed long wires
  stayed, so the path got worse from round 0 to round 1:

  .. list-table::
     :header-rows: 1

     * - round
       - extracted setup (ns)
       - extracted hold (ns)
       - slew / capacitance violators
     * - 0 (routed)
       - -0.174
       - -2.406 (shift, before hold repair)
       - 95 / 13
     * - 1
       - -0.249
       - +0.069
       - 4 / 3
     * - 2
       - -0.089
       - +0.070
       - 0 / 3

  The path runs from the relay's queue select (``open_queue``) to the enable register of the
  relay queue SRAM 0, through a nand2_2 driving 0.195 pF into a single load and buffers of
  size 2 driving 0.19 pF into eight. Commit bd1b5a7 adds a step ahead of setup repair that
  takes each net above 0.1 pF on a path under the setup margin and gives a weak buffer
  driver sg13g2_buf_8, or splits the net with an sg13g2_buf_8 halfway to its loads. The
  reset tree nets that were over a limit, which the rounds had left alone, now take a larger
  driver. The rounds were run again from the routed database in a copy of the clone
  (the first rounds, killed after round 2, took the same routed database):

  .. list-table::
     :header-rows: 1

     * - round
       - extracted setup (ns)
       - extracted hold (ns)
       - slew / capacitance violators
     * - 0 (routed)
       - -0.174
       - -2.406
       - 95 / 13
     * - 1
       - +0.241
       - +0.068
       - 2 / 4
     * - 2
       - +0.222
       - +0.070
       - 0 / 4
     * - 3
       - +0.251
       - +0.070
       - 0 / 4

  In round 0 the step upsized eight buffers and split three nets, and three reset tree
  drivers went from sg13g2_buf_8 to sg13g2_buf_16. Round 2 became the final database.

Verdict and figures
-------------------

::

   SIGNOFF FAIL divest_isl (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core.u_seq_stage.reg_wdata[19]$_DFFE_PN0P_/Q 338.6 fF (at most 300)
   figures: power_mw=55.265 setup_slack_ns=0.22163 hold_slack_ns=0.070068

The goals passed (power at most 70.0 mW, setup and hold at least +0.05 ns). The capacitance
misses are the four bus stage flops that every round reported (the "4" of the table above):
repair's buffer sits beside the flop, and the routed net from the flop to it stays long.
Commit 07d90a5 gives such flops sg13g2_sdfrbpq_2 ahead of repair in each round; it has not
been through a whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (1.1)
     - run 015 (2.0)
   * - power, peak slot (mW)
     - 87.32
     - 55.27
   * - clock tree / sequential / combinational / pads (mW)
     - 31.89 / 42.92 / 5.43 / 7.06
     - 16.84 / 24.99 / 6.35 / 7.07
   * - setup, recovery included (ns)
     - +0.019
     - +0.222
   * - hold, removal included (ns)
     - +0.015
     - +0.070
   * - clock insertion / skew at slow (ns)
     - 3.314 / 0.637
     - 3.405 / 0.783
   * - clock-path slew at slow (ns)
     - 0.170
     - 0.230
   * - IR at 1.25 times the peak power, VDD / VSS
     - 0.60% / 0.43%
     - 0.37% / 0.29%
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - standard-cell area (um^2), starting utilization
     - 1,092,282, 52.64%
     - 1,109,081, 52.15%

Own checks on the final database: every one passed and failed on its bad input, except the
clock tree check at slow::

   registers   8530 sinks, 2.622 to 3.405 ns, earliest u_core.u_relay.u_framer.mod_sym[4]$_DFF_NN0_/CLK, latest u_core.u_host_if.scratch_q[8]$_DFFE_PN0P_/CLK
   PASS clk insertion delay 3.405 ns at slow in func (at most 3.5)
   FAIL clk skew 0.783 ns over 8550 sinks at slow in func (at most 0.7)

The earliest sinks are the falling-edge pin registers, which the balance step aims 0.25 ns
ahead of the latest arrival that it sees on the placement estimate. That estimate put the
latest sink at 3.62 ns and routing at 3.41 ns. The probable cause is that the lead was set
against the estimate, which has not been checked sink by sink. The next trial lowers that
lead or delays the falling-edge branches after routing. Scan shift (4,338 and 4,338 flops, 0 wrong
bits), the four-state run, the BIST replay of all ten SRAMs, decap (10.43%), spares (197.1 um,
78 of 78 groups complete), clock-path slew (0.230 ns at slow, none over) and the final
floorplan passed.

Not run: the release bars, and the sign-off command on the database that the ECO rounds of
commit 07d90a5 and 41a65ca would give.
