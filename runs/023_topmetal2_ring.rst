023: core ring spacing on TopMetal2
===================================

The GDS of run 022 broke the kit's recommended rule TM2.bR twice while sign-off's DRC passed::

   rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than
   50.0 um, is 5.0 um' at (1299.36, 333.76), (1299.36, 2263.10)

Both markers lie midway along the south and north sides of the core ring. Those sides are
TopMetal2, 8 um wide and 1,950 um long, and the two rings stood 3 um apart. The vertical sides
are TopMetal1, which has no such rule. This run sets the rings 5 um apart and moves the inner
ring 2 um towards the core (offset 2.5 um instead of 4.5 um), so that the outer ring, its pad
connections and the whole span of 23.5 um stay where they were. The core box, pads, SRAMs and
straps do not move.

The kit's rule is not among those that sign-off's DRC runs, so ``rules/topmetal2_wide_space.drc``
now checks it inside sign-off's DRC as an own deck (``[decks] own`` in
``signoff/divest_isl.toml``, item ``own/topmetal2_wide_space``).

The own deck
------------

The deck takes the TopMetal2 shapes over 5 um wide and checks every TopMetal2 edge against them
for 5 um over a projected run of more than 50 um, as the kit's rule does, but with shielding off.
We added the old inner ring back into a copy of this run's first antenna-round GDS (3 um from the
outer ring on the south side, 1 um on the north side) and ran both decks on it:

.. list-table::
   :header-rows: 1

   * - deck
     - markers on the copy with the old ring
   * - the kit's ``topmetal2`` table, recommended rules on (``run_drc.py``)
     - 34 of TM2.b on the north side (1 um), none of TM2.bR
   * - ``rules/topmetal2_wide_space.drc``
     - 4 of TM2.bR, two on each side

The kit's rule checks the wide lines against all TopMetal2 with shielding on. Where a wide line
is a shape of its own, its edges in the second layer lie on its edges in the first and shield the
line beside it, so the 3 um gap on the south side went unreported on this copy. On run 022's GDS
the kit's rule gave the two markers quoted above. ``make check-own-faults`` now runs the deck on two 8 um lines 200
um long and 3 um apart (TM2.bR found), on the same lines 5 um apart and on two 5 um lines 3 um
apart (nothing found). A copy of the deck with a 2 um limit fails those lines.

How the build was made
----------------------

Eight threads, an empty ``HOME`` (``env -i``), the build folder empty at the start, every stage's
inputs equal to those of commit fe5d338. Only ``flow/settings.tcl`` differs from run 022, so
the power grid stage and every stage after it ran with new inputs.

- Global route: no overflow. The route stage's entry check passed.
- Detailed route: 0 violations.
- ECO: round 0 read setup +0.064 ns and hold -2.304 ns on the flow's extraction, and round 2
  ended at setup +0.267 ns and hold +0.070 ns with no slew or capacitance violators.
- Antenna stage: the first GDS check (13.5 min) found two gates at 203.0 on Metal2 near
  (511.9, 459.4), and one diode mended them. The second check passed with 0 items.

Sign-off
--------

The kit's ``topmetal2`` table with its recommended rules found nothing on the final GDS, nor did
the own deck (3.8 s on the first antenna round's GDS). ``signoff run signoff/divest_isl.toml --record``::

   PASS  lvs          26 of 26 items passed, 1234 s
   PASS  drc          4 of 4 items passed, 2728 s
         note: not counted: 874 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS divest_isl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC items are the deck, the own deck (``own/topmetal2_wide_space``, 1 rule ran) and the two
checks that hold the GDS to the database. The own checks ran through their make targets beside
the sign-off command. The clock checks' first start came before sign-off had written its
parasitics and failed on ``clock tree drivers carry parasitics``, as they should; started again
on sign-off's parasitics, they passed. The GDS antenna check passed on ``final.gds`` in 14.2 min.
``make reports`` gives 46 of 46 checklist rows met.

The release bars on the same build, after the record was renewed, took 34 min::

   signoff run signoff/divest_isl.toml --release --out build/so_release
   PASS  drc          4 of 4 items passed, 1174 s
   PASS  lvs          26 of 26 items passed, 1330 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS divest_isl: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of fe5d338 with an empty ``HOME`` passed in 12 min 55 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 023
   * - power, peak slot (mW)
     - 56.50
     - 56.50
   * - setup, func and mbist / shift at slow (ns)
     - +0.230 / +0.971
     - +0.267 / +1.034
   * - hold at fast / at slow (ns)
     - +0.065 / +0.206
     - +0.070 / +0.169
   * - link hold window, least at slow / typical / fast (ns)
     - 4.42 / 4.33 / 4.26
     - 4.37 / 4.30 / 4.24
   * - slip pointer skew at slow / typical / fast (ns)
     - +0.04..+0.09 / -0.29..-0.32 / -0.45..-0.48
     - +0.05..+0.11 / -0.28..-0.32 / -0.44..-0.48
   * - skew at slow / typical / fast (ns)
     - 0.569 / 0.451 / 0.524
     - 0.549 / 0.452 / 0.528
   * - insertion at slow (ns)
     - 3.429
     - 3.420
   * - clock-path slew at slow / typical (ns)
     - 0.190 / 0.145
     - 0.189 / 0.142
   * - IR drop at 1.25 times the peak, VDD / VSS
     - 0.35% / 0.28%
     - 0.35% / 0.28%
   * - decap share
     - 10.33%
     - 10.33%
   * - standard-cell area (um^2)
     - 1,111,942
     - 1,112,102
   * - bench time in sign-off (s)
     - 45.1
     - 38.9

Not checked in this run: the clock gate proofs (``make formal-gates``) and the hand-off sweep,
whose RTL is unchanged. The kit's other tables were not run with their recommended rules beyond
``topmetal2``, ``pad`` and ``mim``. The ``pad`` table gave only the 874 Pad.fR markers that
sign-off notes, all within 143 um of the die edge, where the kit's bond pads meet their I/O cells.
