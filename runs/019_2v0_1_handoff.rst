019: hand-off 2.0.1 signed off
===============================

Hand-off 2.0.1 is the layout of run 018 with the verification of 2.0.1: the bench's SRAM
models with stuck bits, the faulted BIST replay, the code feed's idle rule and the test-mode
proof of mutant 95. No build input of the layout changed.

How the build was made
----------------------

The machine of run 018 had been replaced, so nothing of run 018's build was left to compare
with. Two clean clones were built side by side on the new machine, eight threads each, with an
empty ``HOME`` (``env -i``), through ``make gds handoff``:

- at commit c3caa3f, the 2.0.1 sources, in 71 min 33 s;
- at commit a03ef24, the commit whose build run 018 signed off (the sources of run 018 plus
  its release documents), in 76 min 23 s.

Between the two, only ``design.json`` (the bench's plusargs), ``Makefile`` (help text),
``scripts/bist_replay.py`` and ``scripts/checks.mk`` (the faulted replay) and the bench,
proofs and documents differ. ``design.json`` is an input of the synthesis stamp, so the 2.0.1
clone ran every stage again from synthesis.

In the 2.0.1 clone the sources were then moved to commit 3bac60d (``git checkout``; commits
since c3caa3f change only ``tb/``, ``formal/``, ``scripts/bist_replay.py`` and
``doc/verification.rst``) and ``make signoff`` ran there with an empty ``HOME``. Make found
every stage up to date by its content stamps and ran the sign-off command and the own checks
only. The commits after 3bac60d change the documents and the checklist script, which only
``make reports`` runs; none of them is an input of ``make signoff``. A CI run (``.ci/run`` with
an empty ``HOME``) on a clean clone of commit 5e26ee0 passed in 13 min 10 s; the commits
after it change documents only.

Same layout as run 018
~~~~~~~~~~~~~~~~~~~~~~

Files of the two clones compared with ``sha256sum``, and the GDS files also with KLayout's
``strmcmp``:

.. list-table::
   :header-rows: 1

   * - file
     - result
   * - ``1_synth.v``, ``scan_chains.txt``, ``4_cts.odb``, ``5_3_route.odb``
     - equal byte for byte
   * - ``final.odb``, ``final.def``
     - equal byte for byte
   * - hand-off netlist ``divest_isl.v``, abstract ``divest_isl.lef``, timing views
       ``divest_isl_{slow,typ,fast}.lib``
     - equal byte for byte
   * - parasitics ``divest_isl_{slow,typ,fast}.spef``
     - equal but for the ``*DATE`` line
   * - ``merged.gds`` and ``final.gds`` (the hand-off GDS)
     - ``strmcmp`` exits 0 with no difference; 1,950 bytes differ, the structures' time stamps

``strmcmp`` was seen to fail on a bad input: ``final.gds`` against ``merged.gds`` (no fill)
exits 1 with ``Layer 1/22 is not present in layout b``. So the final netlist and the merged
GDS of 2.0.1 are those that run 018's commit builds, on the same machine. Before the machine
was replaced, a clean clone at a03ef24 had rebuilt run 018's own ``final.odb`` and
``final.def`` byte for byte, with a ``final.gds`` that ``strmcmp`` found equal. Those files are
gone, so that comparison cannot be repeated, and this line is its only record.

Verdict
-------

``make signoff`` took 71 min, of which DRC took 59 min::

   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed

The record check compared the 20 rows that run 018 wrote to ``runs/signoff.csv`` and found
every one within its tolerance; none was renewed (no ``--record``). The lock is not applicable
in the clone, which has no lock folder beside it; ``signoff lock`` in the checkout gives
``LOCK PASS``. The goals of 2.0 passed (7 of 7). The release bars ran next on the same build::

   signoff run signoff/divest_isl.toml --release --out build/so_release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 28 min 34 s, and its bench sum was 44 s. Its DRC notes that the kit's extra rules were
not run, since the release has over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - power, peak slot (mW)
     - 56.55
     - 56.55
   * - setup at slow, func and mbist / shift (ns)
     - +0.253 / +0.910
     - +0.253 / +0.910
   * - hold at fast / at slow (ns)
     - +0.070 / +0.206
     - +0.070 / +0.206
   * - skew at slow / typical / fast (ns)
     - 0.509 / 0.378 / 0.478
     - 0.509 / 0.378 / 0.478
   * - clock-path slew at slow (ns)
     - 0.216
     - 0.216
   * - IR drop at 1.25 times the peak power, VDD / VSS
     - 0.38% / 0.30%
     - 0.38% / 0.30%
   * - electrical
     - 0 pins over
     - 0 pins over
   * - DRC / LVS
     - 0 / 26 of 26
     - 0 / 26 of 26
   * - gate-level simulation
     - 24 of 24 (bench of 1.2)
     - 24 of 24 (bench of 2.0.1, with stuck bits), 646 s
   * - coverage, lines / branches
     - 98.78% / 97.88%
     - 98.84% / 97.95%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 18 of 20 (survivors 7, 14, 95, 103)
   * - bench, the command's sum of the twelve runs
     - 64 to 86 s
     - 57 s, with other checks and a flow build beside it

Every own check passed, and each failed on its bad input: decap 10.44%, spares 197.1 um with
78 of 78 groups complete, scan shift of 4,338 and 4,338 flops with 0 wrong bits, the four-state
run, the clock tree and slew checks, the BIST replay of all ten SRAMs on the final netlist
(MBIST_STATUS 0x002) and the replay with ``rq_sram0:511:20:1`` stuck (0x102, ``rq_sram0 alone
failed``); its bad input with ``rq_sram3`` also stuck failed with ``rq_sram0, rq_sram3, expected
rq_sram0``. The final netlist that the own checks write (``checks/final.v``) equals the one
written the same way from the a03ef24 clone's ``final.odb``.

Reports
-------

``make reports REPORT_RUN="run 019" REPORT_COMMIT=3bac60d`` wrote the IR report and the
checklist, with the checklist script of commit cef9136. The first pass read the BIST row as open,
because the script took the faulted SRAM's ``FAIL`` line of the stuck-bit replay as a miss. The
script now judges that replay by its closing line, which the replay prints only when the
faulted SRAM alone failed. Seen on bad inputs: with the bad input's log in its place the row
reads open (``SRAMs failed: rq_sram0, rq_sram3, expected rq_sram0``), and with a log that has no
closing line it reads not measured. The checklist then had 46 of 46 rows met.
``make average-power`` on the same build gave 49.39 mW over the whole workload run (49.39 mW in
run 018).

Bench time
----------

Each bench run was timed alone on the idle machine, once before the flow builds started and
once after the release bars (``doc/verification.rst``, Bench time): 42.4 s and 42.8 s in all
for the 2.0.1 bench against 55.1 s and 55.3 s for the bench of run 018, still over the 40 s
that the sign-off command advises. It stays open.
