017: balance ceiling and falling-edge lead
==========================================

Whole run, ``make signoff SIGNOFF_ARGS="--record"`` from a clean clone at commit 1d1cf9c, eight
threads, 2 h 05 min. Its placed database was identical to run 015's (``3_place.odb`` compared
equal), so the changes below act from the clock tree stage on.

Cause
-----

Run 016 left the ``clk`` skew at 0.781 ns at slow. The balance step works on the placement
estimate, and it capped its target at 3.2 ns. The estimate put 2,767 of the rising-edge
registers at 3.35 to 3.62 ns, among them banks behind small gates with three buffer levels
(``u_host_if.scratch_q``, ``u_trk_chan.word_next``), so the
balance could not raise the rest to them. For the same registers, the estimate ran 0.06 to
0.43 ns (mean 0.27 ns) over the arrivals on sign-off's parasitics. After routing, the
rising-edge registers spread from 2.719 to 3.403 ns.

The falling-edge pin registers (``mod_sym``, ``mod_valid``, ``mod_tx_en``, the tail,
``host_tx_data``, ``host_tx_valid``, ``host_rx_ready``) aimed 0.25 ns early on the estimate.
Their long repeated branches on Metal4 and Metal5 were estimated 0.39 ns over the extraction,
0.12 ns more than the other registers, so they came out at 2.622 ns, before every rising-edge
register.

Fix
---

- Balance ceiling 3.45 ns on the estimate. The closest estimate seen was 0.055 ns over the
  extraction, so a balanced sink stays below the 3.5 ns insertion limit.
- Falling-edge lead 0.05 ns on the estimate, about 0.17 ns after routing. At fast the pin
  registers were the latest sinks with 0.24 ns to spare, so a smaller lead was not used.

Before the run, the tree stage was run on run 015's placement, and the new estimates were
shifted by each register's estimate error in run 016. That predicted 2.88 to 3.40 ns for the
rising-edge registers and about 0.52 ns of skew at slow. The step added 573 balance buffers
(157 in run 015).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - skew at slow / typical / fast (ns)
     - 0.783 / 0.419 / 0.462
     - 0.509 / 0.378 / 0.478
   * - insertion at slow (ns)
     - 3.405
     - 3.390
   * - earliest sink at slow (ns)
     - 2.622 (``mod_sym[4]``, falling edge)
     - 2.881 (``sched_sram0`` clock pin)
   * - worst clock-path slew at slow (ns)
     - 0.230
     - 0.218
   * - setup / hold (ns)
     - +0.222 / +0.070
     - +0.260 / +0.070
   * - power, peak slot (mW)
     - 55.27 (clock tree 16.84)
     - 56.56 (clock tree 18.33)

The latest sink at slow is now a search lane register (``head_i[15]``, 3.390 ns). At fast the
falling-edge pin registers are still the latest (``mod_sym[1]``, 1.721 ns). Every other own
check passed: clock slew 0.218 ns at slow, decap 10.44%, spares 197.1 um, scan shift 4,338 and
4,338 flops with 0 wrong bits, four-state run, BIST replay, and each check failed on its bad
input.

The sign-off command gave ``SIGNOFF OPEN``, 27 passed, open electrical (DRC 0, LVS 26 of 26)::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _105202_/Y 312.5 fF (at most 300)

Electrical
----------

``_105202_`` is an sg13g2_inv_1 driving ``u_core.u_relay.merged_word[16]`` to the write data
registers of all four relay queue wrappers, 0.30 pF of wire. The post-route rounds counted it
in rounds 2 and 3 and left it. Their step for nets that repair leaves over a limit looked the
net up under its timing name, which has no escapes, so a bus net was never found and was
skipped without a message. The step now finds the database net through the timer (commit
896a781), as the flop upsizing of run 016 does.

The changed round was run by hand on a copy of this run's build, from round 2. The net got a
buffer halfway to its loads, and round 3 extracted clean::

   buffered u_core.u_relay.merged_word[16]: 4 loads, buffer at (1912.6, 966.7)
   EXTRACTED AFTER ROUND 3: setup 0.260 ns hold 0.070 ns slew violators 0 cap violators 0

Sign-off was not run on that copy. Run 018 is the whole run with the fix.
