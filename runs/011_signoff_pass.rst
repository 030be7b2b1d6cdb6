011: whole run to SIGNOFF PASS
==============================

``make signoff SIGNOFF_ARGS="--record"`` ran from a clean clone of commit 1ed3878 with an empty
home folder, at eight threads, in 122 minutes. It rebuilt the design from synthesis with the
ECO stage of run 010, the new ``bist`` case and no pending row, then ran the sign-off command
and the project's own checks with their bad inputs. The make target ended with status 0.

Verdict
-------

::

   SIGNOFF PASS divest_isl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``record`` is not applicable in a recording run: it wrote 18 figures to ``runs/signoff.csv``,
which was committed in cbea30c. The sign-off command then ran once more on the same build with
the release bars, where ``record`` compares the run with that file::

   signoff run signoff/divest_isl.toml --release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
 ``lock`` is not applicable because a clean clone carries no
copy of the locked limits outside ``signoff/``.

Flow
----

Up to the routed database every stage gave the same result as run 009 (same synthesized
netlist, same global-route report), as expected at a fixed thread count. Routing took 23.6
minutes with two antenna rounds. The ECO stage ran one repair round and stopped on a clean
one::

   EXTRACTED AFTER ROUND 0: setup -1.118 ns hold -2.463 ns slew violators 110 cap violators 14
   nets over a limit before repair: 44, buffered here: 9
   [INFO RSZ-0038] Inserted 45 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 152 hold buffers.
   nets routed again: 407
   routing time 11.0 min, antenna rounds 1
   EXTRACTED AFTER ROUND 1: setup 0.019 ns hold 0.015 ns slew violators 0 cap violators 0

With the case analysis lifted in every mode (the trial of run 010 lifted it in one), and the
forwarded-clock ports left out of setup and hold repair, round 0 added 152 hold buffers where
run 010's round 0 added 99. It split the same reset net as in run 010, but ``fanout10289``
(``buf_2``) now drives 225 fF with 0.72 ns of slew (255 fF and 0.81 ns in run 010), and the
recovery path to the modulator symbol registers meets by 0.019 ns. The stage's figures of
round 1 and sign-off's agree to the picosecond.

Results
-------

=====================================  ==============  ==============
figure                                 run 009         run 011
=====================================  ==============  ==============
setup, func slow (ns)                  +0.228          +0.254
recovery, func slow (ns)               +0.065          +0.019
setup, shift slow (ns)                 +0.379          +0.432
hold, slow (ns)                        +0.146          +0.044
hold, fast (ns)                        +0.070          +0.015 (shift)
output setup, ``tdo`` (ns)             +0.681          +0.680
slew pins over (slow)                  58              0
capacitance pins over (slow, typical)  7, 1            0, 0
clock insertion, slow (ns)             3.314           3.314
clock skew slow / typ / fast (ns)      0.635 / 0.408   0.637 / 0.409
                                       / 0.465         / 0.466
clock-path slew, slow (ns)             0.170           0.170
power over the peak slot (mW)          87.32           87.32
IR drop VDD / VSS                      0.48% / 0.34%   0.48% / 0.34%
DRC markers, LVS                       0, 26 of 26     0, 26 of 26
cell area (um2)                        1,092,011       1,092,282
mutants (all, control)                 27/30, 17/20    27/30, 18/20
verdict                                FAIL            PASS
=====================================  ==============  ==============

The worst recovery path is the one above, and the worst hold path runs from ``u_seq_stage.reg_wdata[21]`` to a scan input in
``u_trk_chan`` (0.044 ns at slow, 0.015 ns at fast in shift mode). Both are met, but by less
than the flow's margins of 0.25 and 0.07 ns. The stage stops at the first round with no miss,
so it did not try to restore those margins.

Own checks
----------

Every own check passed on the final database, and each failed on its bad input: clock
insertion and skew at three corners, clock-path slew at three corners in three modes (0.170
ns worst at slow over 13,967 pins), final floorplan and supply joins, decap (10.44%), spares
(197.1 um), scan shift on both chains of 4,337 flops (0 wrong bits), the four-state run after
reset, and the BIST replay (all ten SRAMs, ``tdo`` compared at 58 bits). The bench's runs took
47 s in all on a loaded machine, which the sign-off command notes as over its advised 40 s.
