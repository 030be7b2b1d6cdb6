010: post-route repair of the electrical misses
===============================================

Run 009 met setup and hold everywhere but left the electrical check open: 58 pins over their
slew limit and 7 over their capacitance limit at the slow corner, in every mode. This run took
run 009's routed database (``5_3_route.odb`` of commit 44ef30a) and ran the ECO stage again
with the changes of 9cfb9c2 and bbc984c, at eight threads. Only the ECO stage and the
sign-off checks of timing were run.

Causes
------

Sign-off on run 009 listed::

   slew/func/slow_1p08V_125C: 58 pins over; worst _180214_/A1 3.071 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 7 pins over; worst _100842_/X 349.3 fF (at most 300),
     u_core.u_seq_stage.reg_wdata[21]$_DFFE_PN0P_/Q 334.3 fF (at most 300)

- All 58 slew pins are on ``pin_capture``, one ``sg13g2_sdfrbpq_1`` driving 30 capture gates
  on the west and east sides of the pad ring through 0.39 pF of wire. The constraints hold
  ``u_tap.pin_capture`` and ``u_tap.extest`` at 0, and ``repair_design`` skips a net with a
  constant driver. In a session with the case analysis lifted it buffered the net at once
  (31 pins down to 3).
- The capacitance pins were over their limit in round 0 already, and round 0's
  ``repair_design`` left them. It judges a net by its Steiner tree, which met the limit,
  while the extracted route detours: ``_025333_`` had 165 fF of wire for pins 400 um apart.
  Margins of 20% on slew and capacitance made ``repair_design`` touch 144 nets and still left
  ``_022415_`` as it was.

Fixes
-----

- The ECO stage lifts the case analysis on the two TAP outputs for ``repair_design`` and sets
  it again before timing repair.
- Every net that was over a limit before ``repair_design`` and that it left unchanged gets a
  ``sg13g2_buf_4`` halfway between its driver and the centre of its loads.
- The stage takes the fitted layer values, like the other stages.

The first trial round cleared every violator, and the stage stopped, but sign-off then read a
recovery miss::

   fail recovery/func/slow_1p08V_125C: -0.058785 ns (at least 0),
     u_core.u_rst_sync.stage2$_DFF_PN0_/Q to u_core.u_relay.u_framer.mod_sym[2]$_DFF_NN0_/RESET_B

Round 0 had split a reset net of nine loads, and ``fanout10289`` (``buf_2``) then drove 255 fF
with 0.81 ns of slew. The stage could not see the miss, because its worst slack was the
forwarded-clock groups' mixed-corner -0.32 ns. Three more fixes followed:

- The worst slack leaves out the ``mod_clk`` and ``host_clk`` groups, which are printed beside it, and
  the rounds stop at the first with no violator and setup and hold met.
- Setup and hold repair leave the forwarded-clock ports alone in this session. Before that,
  setup repair stopped with RSZ-0074 on ``mod_valid_core``.
- ``set_mode`` did not change the command mode, so the constraint edits now go through each
  mode's scene. An RSZ-0074 in a later round (it came next on the reset net itself) reruns
  setup repair without buffering.

Round 1 was then repaired and routed again as round 2.

Results
-------

===============================  ===========  ===========  ===========
figure at the slow corner        run 009      round 1      round 2
===============================  ===========  ===========  ===========
slew pins over (sign-off)        58           0            0
capacitance pins over (sign-off) 7 (+1 typ)   0            0
setup (ns)                       +0.228       +0.268       +0.270
recovery (ns)                    +0.065       -0.059       +0.282
hold, fast (ns)                  +0.070       +0.016       +0.070
nets routed again                377          423          8
===============================  ===========  ===========  ===========

Sign-off on round 2 (``--only slack,electrical,clocks,sdc,constrained,exceptions``)::

   PASS  slack        60 of 60 items passed
   PASS  clocks       30 of 30 items passed
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row divest_isl:electrical: remove the row
   figures: period_ns=8.51 setup_slack_ns=0.26969 hold_slack_ns=0.070067

The only failure is the pending row, which was then removed. The bench, coverage, gatesim and
mutants checks on the same build with the new ``bist`` case passed (gatesim 24 of 24, mutant
104 caught, survivors 7, 12, 29, 94 and 102). Every figure in the table comes from sign-off.
DRC, LVS, power and IR were not run on this database.
The whole run that follows (011) rebuilds it from a clean checkout.
