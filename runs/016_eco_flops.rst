016: post-route rounds with the flop upsizing
=============================================

The post-route rounds ran again from run 015's routed database in a copy of its clone, at
commit 41a65ca: ahead of repair, each scan flop whose own output net is over a limit takes
sg13g2_sdfrbpq_2. A first try stopped at once on a NULL net, because a bus net's database name
differs from its timing name (``u_core.seq_reg_wdata[19]``); the flops are now found through
the timer.

.. list-table::
   :header-rows: 1

   * - round
     - extracted setup (ns)
     - extracted hold (ns)
     - slew / capacitance violators
     - flops upsized
   * - 0 (routed)
     - -0.174
     - -2.406
     - 95 / 13
     - 12
   * - 1
     - +0.240
     - +0.067
     - 2 / 1
     - 2
   * - 2
     - +0.200
     - +0.070
     - 0 / 0
     -

Round 2 was clean and became the final database. The sign-off command on it, for the checks
that run 015 failed and the timing::

   signoff run signoff/divest_isl.toml --only parasitics,electrical,slack --out build/so_elec
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   figures: period_ns=8.51 setup_slack_ns=0.19967 hold_slack_ns=0.069775

The project's clock tree check on the same database still fails at slow, with the same sinks
as in run 015::

   registers   8530 sinks, 2.622 to 3.403 ns, earliest u_core.u_relay.u_framer.mod_sym[4]$_DFF_NN0_/CLK, latest u_core.u_host_if.scratch_q[8]$_DFFE_PN0P_/CLK
   FAIL clk skew 0.781 ns over 8550 sinks at slow in func (at most 0.7)

The late arrivals of the rising-edge ``clk`` registers (sample domain, TAP and boundary scan
left out) at slow on the same parasitics spread from 2.719 to 3.403 ns, 0.684 ns:

.. list-table::
   :header-rows: 1

   * - arrival (ns)
     - 2.7
     - 2.8
     - 2.9
     - 3.0
     - 3.1
     - 3.2
     - 3.3
     - 3.4
   * - registers
     - 606
     - 1,681
     - 2,025
     - 1,734
     - 1,359
     - 752
     - 234
     - 8

So the 22 falling-edge pin registers alone take the skew over the limit, at 2.622 ns on the
check's count. Raising them by 0.1 ns would leave 0.684 ns, too little margin to close on it
alone; the 242 latest registers (from 3.3 ns, gated banks such as ``u_host_if.scratch_q`` and
``u_trk_chan.word_next``) are the other side to work on.

Not run: the whole sign-off and the other own checks on this database. A whole run was started
on it but had not ended when this record was written.
