Revision 1.2 (ECO 1)
====================

Revision 1.2 holds ``mod_tx_en`` high for one more ``mod_clk`` period after T1, so that the
modulator's output stage sees one symbol period with its enable high and no data before it is
switched off. ``mod_valid`` and ``mod_sym`` still go to zero at T1. The same tail follows when a
memory BIST hold ends the output, a board reset still clears all three pins at once, and a new
T0 on the tail's edge keeps ``mod_tx_en`` high without a gap. FRAMES bit 32 keeps its meaning
(a transmission is running, T0 to T1). The behaviour is specified in the relay specification,
section Transmission, and at the pins in the interface page.

The change is made as on a block whose base layers are committed: a metal-only edit of the
signed-off 1.1 database with spare cells. Release 1.1 keeps its RTL, testbench, constraints and
stage scripts, and ``make`` still builds its final database as before.

Logic
-----

The pin flop of ``mod_tx_en`` loads on the falling edge of ``clk``. In 1.2 its D input is the OR
of the symbol register ``mod_tx_en_q`` and two more falling-edge flops that hold
``mod_tx_en_q`` from the last two falling edges (``mod_tx_tail``). ``mod_tx_en_q`` changes only at
a rising edge of ``mod_clk``, and one ``mod_clk`` period holds two falling edges of ``clk``, so
the pin stays high for exactly one period after ``mod_tx_en_q`` falls. A single flop can't do
this without reading ``mod_clk``, whose register sits 700 um away. The FRAMES bit 32 read moves
from the pin flop to ``mod_tx_en_q``, which the pin flop equalled at every rising ``clk`` edge in
1.1.

The RTL and testbench changes are the patches ``eco/eco1/rtl.patch`` and
``eco/eco1/bench.patch``. ``make eco1-src`` applies them to a copy of the project in
``build/divest_isl_eco1/src``, and ``make eco1-synth`` synthesizes the copy for the equivalence
check.

Spare cells used
----------------

``flow/eco1.tcl`` takes the free spare cells nearest the framer's ten pin registers (centre at
2170.7, 1366.5 um). A spare is free while its output drives nothing and every input sits on its
tie cell. All six come from group 73.

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - place (um)
     - distance (um)
     - function
   * - ``spare_73_flop1``
     - sg13g2_dfrbpq_1
     - 2164.8, 1341.9
     - 22.7
     - ``mod_tx_tail[0]``, D from ``mod_tx_en_q``
   * - ``spare_73_flop0``
     - sg13g2_dfrbpq_1
     - 2149.9, 1341.9
     - 26.8
     - ``mod_tx_tail[1]``, D from ``mod_tx_tail[0]``
   * - ``spare_73_nor0``
     - sg13g2_nor2_1
     - 2187.4, 1341.9
     - 28.7
     - NOR of ``mod_tx_en_q`` and ``mod_tx_tail[0]``
   * - ``spare_73_inv0``
     - sg13g2_inv_1
     - 2195.0, 1341.9
     - 33.8
     - inverts ``mod_tx_tail[1]``
   * - ``spare_73_nand0``
     - sg13g2_nand2_1
     - 2179.7, 1341.9
     - 24.8
     - NAND of both, to the D pin of the ``mod_tx_en`` pin flop
   * - ``spare_73_inv1``
     - sg13g2_inv_1
     - 2198.4, 1341.9
     - 36.4
     - left on its tie, holds RESET_B of both tail flops high

Clock and reset of the new flops
--------------------------------

Every leaf net of the core clock tree within 200 um of the group already drives eight sinks,
the library's fanout limit, so a new flop can't join a leaf. The tail flops share the clock
net of the ``mod_tx_en`` pin flop instead (``net8590``, the output of its local clock inverter,
which drove that one flop), which gives them the falling edge with no skew to the pin flop.

The tail flops have no reset. While ``clk_rst_n`` is asserted ``mod_tx_en_q`` is 0, so the
copies are 0 from the second falling edge of ``clk`` in the reset on, inside the minimum reset
length of eight cycles, and the pin flop itself clears at once. Their RESET_B pins are held
high by the spare inverter ``spare_73_inv1`` (2198.4, 1341.9), left on its tie cell. A reset
from the ``clk_rst_n`` tree was tried first, and both branches within reach failed:

- The pin flops' own reset net (``net3075``) lies on the recovery path of the ``mod_sym`` pin
  flops, which has 19 ps of slack in 1.1. Two more loads there gave -40 ps.
- The nearest branch off that path (``net3079``, driven by ``max_cap3080``) is a long net, and
  its new route ran 370 um beside ``net10021``, which was 1 fF under the 300 fF limit of its
  driver ``fanout10022``. It ended 3.3 fF over in the sign-off command's electrical check.

The leaves of the reset tree nearby drive eight loads each, the fanout limit.

Nets changed
------------

Fifteen nets change their pins and are routed again: the ten below and the tie nets of the
five spares whose inputs were taken, which keep their tie cell with no load. The stage
destroys the wires of exactly these nets between the start and the end of incremental
global routing, routes them in detail with every other wire standing, and stops if the
route leaves a violation, an antenna fault or an open net.

.. list-table::
   :header-rows: 1

   * - net
     - change
   * - ``u_core.u_relay.u_framer.mod_tx_en_q``
     - loses the pin flop's D, gains ``mod_tx_tail[0]`` D and the NOR
   * - ``mod_tx_tail[0]``, ``mod_tx_tail[1]``, ``mod_tx_tail_none``, ``mod_tx_tail_last_n``, ``mod_tx_en_next``
     - new
   * - ``mod_tx_tail_reset_off``
     - new, from ``spare_73_inv1`` to the RESET_B pins of both tail flops
   * - ``net8590``
     - gains the clocks of both tail flops
   * - ``_027075_``
     - loses the FRAMES bit 32 read (keeps the boundary-scan capture)
   * - ``_012011_``
     - the inverted ``mod_tx_en_q``, gains the FRAMES bit 32 read
   * - ``spare_73_flop0_low`` and four more
     - lose their loads

``nets_rerouted`` is bounded at 40 in ``signoff/divest_isl_eco1.toml``: the 15 nets above,
and room for 25 neighbours that the detailed router may route again to clear a violation
beside the new wires (it took 2 in the trials of run 012).

Frozen check
------------

``signoff/divest_isl_eco1.toml`` compares the ECO's final database with the 1.1 final
database that ``make`` builds. It keeps the base layers (every cell, filler and decap in its
place), the pins, the outline, and TopMetal1 and TopMetal2 with their vias, which carry the
power grid. The netlist, the logic and the clock tree are left out, since they change by
design, and so are Metal1 to Metal5, on which the 15 nets are routed again. Its own goals
bound the cells added, removed, resized and moved at 0 and the nets routed again at 40. Run
013 gave:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - base layers, pins, outline
     - 0 changes
   * - TopMetal1, TopMetal2, TopVia1, TopVia2
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets routed again
     - 15

A first trial removed the tie nets of the used spares, and the check then counted the five
tie cells as removed, since a cell with no connection is written as an empty instance. The
ties now keep their nets with no load (run 012).

Timing at the touched endpoints
-------------------------------

The stage extracts the 1.1 and the 1.2 databases alike (the repair stage's rules and corner
scaling) and times every mode at both corners. Figures in ns, func mode, from the ECO stage
of run 013. The sign-off figures of both revisions are in the README.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup slow, 1.1
     - setup slow, 1.2
     - hold fast, 1.1
     - hold fast, 1.2
   * - ``mod_tx_en`` pin flop, D
     - 2.946
     - 2.709
     - 3.949
     - 0.229
   * - ``mod_tx_tail[0]``, D (from ``mod_tx_en_q``, half a cycle)
     - 
     - 3.099
     - 
     - 3.863
   * - ``mod_tx_tail[1]``, D
     - 
     - 7.691
     - 
     - 0.097
   * - ``reg_rdata[32]``, D
     - 0.926
     - 2.003
     - 0.482
     - 0.482
   * - worst of the design, forwarded-clock groups aside (recovery of the ``mod_sym`` pin flops)
     - 0.019
     - 0.011
     - 0.015
     - 0.015

The recovery of the ``mod_sym`` pin flops lost 8 ps, though none of their nets changed pins:
the new net ``mod_tx_en_next`` runs beside ``net3075``, the weak reset branch in that path,
and adds 0.7 fF of coupling to it. The hold of the pin flop's D fell
from 3.9 ns to 0.23 ns, because it now comes from a falling-edge flop on the same clock net,
and ``mod_tx_tail[1]`` has the shortest new path at 97 ps. No pin outside the pads is over a
slew, capacitance or fanout limit after the change.
