008: trial run with the register bus stage and the fitted layer values
======================================================================

The flow ran from a clean clone of commit 4daf3c7 to detailed routing at eight threads, and
the new post-route repair stage of commit 7d7bb2b was then run by hand on its routed database
at four threads. It was the first run with the RTL change after the freeze (bus stages,
registered packet class, per-queue relay counters), the layer values fitted to run 007's
extraction (``flow/layer_rc.tcl``) with the 0.25 ns setup and 0.07 ns hold margins, the fixed
2,599 um die, and the pad ring joined to VDD and VSS. It still had the clock tree of run 007
and the 10 um core ring.

Synthesis gave 48,451 logic cells and 8,844 registers (run 007: 47,230 and 8,459). Stitching
made two chains of 4,337 flops.

Global route
------------

Global routing had no overflow (Metal2 39%, Metal3 35%). Repair at global route ended with::

   setup at global route -0.057 ns without the forwarded-clock outputs, floor -0.25 ns

Run 007 entered detailed routing at +0.053 ns on the platform's layer values and read
-1.204 ns once extracted. With the fitted values the estimate is meant to be a little
pessimistic, and it was: the routed database read -0.326 ns at the slow corner once
extracted, 0.88 ns better than run 007 before any post-route repair.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - run 007
     - run 008
   * - setup at global route, estimated
     - +0.053 ns
     - -0.057 ns
   * - setup after routing, extracted, before repair
     - -1.204 ns
     - -0.326 ns
   * - slew and capacitance violators, extracted, before repair
     - 277 and 42
     - 76 and 23
   * - detailed routing with antenna rounds
     - 36.5 min
     - 31.1 min (three antenna rounds)

Starting utilization
--------------------

``scripts/check_floorplan.tcl`` read 53.42% on the stitched database (the floorplan stage's
own print leaves out spares and ties and read 52.92%), so the CI check would fail at 52% within
a point. The core box was widened to 1,905.60 x 1,901.34 um inside the fixed die, with the core
ring cut from 10 to 8 um and kept 3 um clear of the pad cells (commit 4552eea). The release run
uses that core.

Post-route repair
-----------------

The repair stage of commit 7d7bb2b ran on this routed database with one repaired round
allowed (``last_round`` 1), as the release run uses it::

   EXTRACTED AFTER ROUND 0: setup -0.326 ns hold -2.307 ns slew violators 76 cap violators 23
   REPAIRED IN ROUND 1, BEFORE ROUTING
   func_slow    setup    0.050 ns  hold    0.198 ns
   EXTRACTED AFTER ROUND 1: setup -0.219 ns hold 0.068 ns slew violators 53 cap violators 10
   final.odb is round 1

The round took 45 minutes at four threads on a loaded machine (detailed route 10.7 minutes,
the rest antenna rounds). The stage's setup figure comes from a session with both corners
loaded, where the forwarded clocks mix corners. Timed alone at the slow corner in mode func
on the same database and SPEF, the worst register path is -0.01 ns (the BIST collar of
``sched_sram1``, ``dout_q[17]`` to ``fail``), the next +0.21 ns, and every output port meets
its budget (``tdo`` +0.97 ns, ``mod_valid`` +3.31 ns). Sign-off was not run on this database.

.. list-table::
   :header-rows: 1

   * - figure (extracted, slow corner)
     - run 007 after repair (sign-off)
     - run 008 round 0
     - run 008 round 1
   * - worst register setup, mode func
     - -0.904 ns
     - -0.326 ns
     - -0.01 ns (own STA, one corner)
   * - worst hold over the six scenes
     - -0.093 ns
     - -2.307 ns
     - +0.068 ns
   * - slew and capacitance violators
     - 65 and 30
     - 76 and 23
     - 53 and 10
