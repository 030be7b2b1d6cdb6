013: whole run of both revisions to SIGNOFF PASS
================================================

``make signoff SIGNOFF_ARGS="--release" ECO1_SIGNOFF_ARGS="--record"`` ran from a clean clone
with an empty home folder, at eight threads. It built release 1.1 from synthesis to GDS and
its views, then ran its sign-off under the release bars and its own checks, while revision
1.2 was built beside it from the 1.1 final database (ECO stage, GDS, views, synthesis of the
patched copy) and signed off with its rows recorded. The clone was made at commit a73a2ea
and brought to ac8c836 while the 1.1 stages ran, before its ECO stage began. That step
changed ``flow/eco1.tcl`` (the tie cells of the used spares keep their nets) and the framer
proofs, which no 1.1 stage reads. The 1.1 build took 57 minutes and the whole run 144
minutes. The release run of revision 1.2 took 28 minutes.

Verdicts
--------

::

   SIGNOFF PASS divest_isl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS divest_isl_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 1.1 run compared its figures with the rows of run 011 (``record`` 20 of 20). Every 1.1
figure of the run equals run 011's, so the rebuild repeats exactly. The ECO run wrote its 18
rows to ``runs/signoff.csv`` under ``divest_isl_eco1``, and the same build then passed under
the release bars against them::

   signoff run signoff/divest_isl_eco1.toml --release --out build/so_release_eco1
   SIGNOFF PASS divest_isl_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed on both final databases and failed on its bad input.

Revision 1.2
------------

The ECO stage took spare group 73, 22.7 to 36.4 um from the framer's pin registers, routed 15
nets again with no routing violation or antenna fault, and ended on its extracted timing::

   worst before func slow setup 0.019 hold 0.044
   worst after func slow setup 0.011 hold 0.044
   electrical after func slow 0 over

The frozen check against the 1.1 final database::

   base_layers 0 changes, pins 0 changes, outline 0 changes,
   TopMetal1, TopMetal2, TopVia1, TopVia2 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 15

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, func slow (ns)
     - +0.254
     - +0.254
   * - recovery, func slow (ns)
     - +0.019
     - +0.011
   * - hold, shift fast (ns)
     - +0.015
     - +0.015
   * - power (mW)
     - 87.32
     - 87.34
   * - clock insertion, slow / fast (ns)
     - 3.314 / 1.629
     - 3.314 / 1.636
   * - clock skew, fast (ns)
     - 0.466
     - 0.473
   * - farthest core point from a complete spare group (um)
     - 197.1
     - 197.7
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26
   * - gatesim, coverage lines / branches, mutants
     - 24 of 24, 98.8% / 97.8%, 27 of 30 and 18 of 20
     - the same with the patched bench

The fast clock figures move because the two tail flops are new sinks behind the pin flop's
clock inverter. The four-state run after reset ran on the revision 1.2 netlist, not on RTL,
and found no control output unknown.

Not run
-------

``lock`` is not applicable in a clone outside the project's shared folder. The proofs of
``make eco1-formal`` are not part of ``make signoff``. They ran separately at commit 4b305bc
in 13 minutes, all passing, with the tail properties failing on 1.1 as they must.
