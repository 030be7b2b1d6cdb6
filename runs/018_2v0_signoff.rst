018: revision 2.0 signed off
============================

Whole run, ``make signoff SIGNOFF_ARGS="--record"`` from a clean clone at commit 896a781, eight
threads. Its tree stage gave a database identical to run 017's (``4_cts.odb`` compared equal),
and its post-route rounds had the bus net lookup of run 017's record. The first sign-off passed
every item of every check but one::

   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row divest_isl:electrical: remove the row

The pending list was emptied (commit fe6ba95, which changes no build input), the run was
stopped during DRC, and ``make signoff SIGNOFF_ARGS="--record"`` ran again in the same clone at
fe6ba95. Make found every stage up to date and ran the sign-off command and the own checks
only. The release bars ran next on the same build (``signoff run signoff/divest_isl.toml
--release --out build/so_release``).

Post-route rounds
-----------------

.. list-table::
   :header-rows: 1

   * - round
     - extracted setup (ns)
     - extracted hold (ns)
     - slew / capacitance violators
     - flops upsized
   * - 0 (routed)
     - -0.175
     - -2.387
     - 109 / 17
     - 17
   * - 1
     - +0.014
     - +0.069
     - 3 / 1
     - 1
   * - 2
     - +0.253
     - +0.070
     - 0 / 0
     -

In round 0 the step for nets left over a limit buffered 11 nets, ``u_relay.merged_word[16]``
among them, and took two reset tree drivers from sg13g2_buf_8 to sg13g2_buf_16.

Verdict
-------

::

   SIGNOFF PASS divest_isl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in the clone, which has no lock folder beside it. ``signoff lock``
in the checkout gave ``LOCK PASS`` (7 locked files, 0 changed). The run wrote 18 figures to
``runs/signoff.csv``. The release bars on the same build, 28 minutes::

   signoff run signoff/divest_isl.toml --release --out build/so_release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 018
   * - power, peak slot (mW)
     - 55.27
     - 56.55
   * - clock tree / sequential / combinational / pads (mW)
     - 16.84 / 24.99 / 6.35 / 7.07
     - 18.33 / 25.02 / 6.12 / 7.07
   * - setup, func and mbist / shift at slow (ns)
     - +0.222 / +0.828
     - +0.253 / +0.910
   * - hold at fast / at slow (ns)
     - +0.070 / +0.203
     - +0.070 / +0.206
   * - skew at slow / typical / fast (ns)
     - 0.783 / 0.419 / 0.462
     - 0.509 / 0.378 / 0.478
   * - insertion at slow (ns)
     - 3.405
     - 3.390
   * - clock-path slew at slow (ns)
     - 0.230
     - 0.216
   * - electrical
     - 4 pins over at slow
     - 0 pins over
   * - DRC / LVS
     - 0 / 26 of 26
     - 0 / 26 of 26
   * - standard-cell area (um^2)
     - 1,109,081
     - 1,112,708

Every own check passed, and each failed on its bad input: decap 10.44%, spares 197.1 um with
every group complete, scan shift of 4,338 and 4,338 flops with 0 wrong bits, the four-state
run, and the BIST replay of all ten SRAMs on the final netlist.
