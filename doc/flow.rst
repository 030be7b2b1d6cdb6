Physical flow
=============

DIVEST-ISL is placed as one flat block inside its own ring of 78 kit pads. Synthesis runs in
OpenROAD-flow-scripts on ihp-sg13g2. Every later stage is a Tcl script of ours that reads the
previous stage's database from ``build/divest_isl`` and writes its own, so each stage can be
rerun and inspected alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - database
     - work
   * - ``synth``
     - ``flow/config.mk``
     - ``1_synth.odb``, ``1_synth.v``
     - Yosys with the slang front end, mapped at the slow corner
   * - ``scan``
     - ``flow/scan.tcl``
     - ``2_1_scan.odb``
     - one tie cell per load, ABC buffers removed, every flop replaced by its scan twin
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/macros.tcl``
     - ``2_2_floorplan.odb``, ``2_3_macros.odb``
     - core and die, rows, tracks, pad ring; SRAM placement, halos and channel blockages
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``2_4_pdn.odb``
     - core ring, grid and SRAM straps, then ``check_power_grid``
   * - ``global``
     - ``flow/global_place.tcl``
     - ``3_1_global.odb``
     - routability-driven global placement
   * - ``place``
     - ``flow/place.tcl``
     - ``3_place.odb``
     - reset trees, electrical and setup repair, detailed placement, timing at the slow corner

Settings are kept by stage in ``flow/settings.tcl``, and ``flow/common.tcl`` reads the views of
both corners. Every OpenROAD and Yosys run uses eight threads (``THREADS`` in the Makefile), since
the placer and router give the same result only at the same thread count. Each database has a stamp beside
it (``*.sum``) holding the digest of its inputs: the RTL files that ``design.json`` lists, the
scripts, the settings and, for the placement stages, the SDC. A stage is redone only when that
digest changes, so a file that is touched but not changed rebuilds nothing. ``make synth
LANES=n`` overrides the lane count for a trial.

Synthesis
---------

- The RTL list is read from ``design.json``.
- Mapping uses the slow Liberty, since setup is signed off there, and the ABC area script
  (``ABC_AREA = 1``), which gave faster logic than the speed script on this kit.
  ``SYNTH_ARGS = -noabc`` skips Yosys' generic ABC pass, so the fast adder structures survive
  to the Liberty mapping.
- All ``sg13g2_IOPad*`` cells are in ``DONT_USE_CELLS``, because ABC would otherwise use input
  pads as buffers. The top keeps every pad, supply pads included, with ``(* keep *)``.
- The ten SRAMs come with their LEF and their slow and fast Liberty from the PDK's
  ``sg13g2_sram`` library.
- ABC leaves roughly one buffer for each logic cell. The scan stage removes all of them (the
  job that ``REMOVE_ABC_BUFFERS`` does in a stock floorplan step), so placement starts from the
  unbuffered netlist and repair adds buffers where they are needed. Cell counts below are
  given without them.
- No step retimes registers, so the fixed register counts of the sample and transmit paths
  survive.

Constraints
-----------

``constraints/divest_isl.sdc`` serves the three sign-off modes and the flow. signoff names the
mode in ``SIGNOFF_MODE``. Without it the file gives the flow mode, which is functional clocking
with ``scan_en`` free, so that the shift paths are seen by repair once the chains exist.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - converter pins timed against
   * - ``func``
     - 0
     - 0
     - 8.51 ns
     - ``adc_clk``
   * - ``shift``
     - 1
     - free
     - 50 ns
     - ``clk``
   * - ``mbist``
     - 0
     - 0
     - 8.51 ns
     - ``adc_clk``
   * - flow
     - 0
     - free
     - 8.51 ns
     - ``adc_clk``

In ``mbist`` mode the A_BIST_EN pin of every SRAM is held at 1. In ``shift`` mode the sample
registers run on ``clk`` through ``clk_mux``, so the converter pins are timed against ``clk``
and the sample domain has no crossing exception.

Every input takes a 1 ns edge from the board, and every output drives 5 pF. The specification
names no driving cell, so the inputs get an input transition rather than one. The port delays
are those of the sign-off limits, against the clock at its pin. ``mod_clk`` and ``host_clk``
are generated clocks on their own output ports.

The exceptions, each with its reason in the file, are these.

- Modulator outputs: a setup multicycle of 2 and a hold multicycle of 1, both on the start
  clock, from ``clk`` to ``mod_clk``. The outputs are launched by falling-edge registers half
  a core cycle after ``mod_clk`` rises and then hold for a whole ``mod_clk`` period, so setup
  runs 1.5 core cycles and hold is checked against the preceding rise. The assertion
  ``mod_on_enable`` in ``rtl/rly_framer.sv`` holds this in every testbench run.
- Host links: 4 and 3 in both directions. The outputs are launched half a core cycle after
  ``host_clk`` rises and hold for a whole ``host_clk`` period (setup 3.5 core cycles), and the
  inputs are sampled only on the core edge on which ``host_clk`` rises. The assertions
  ``rx_on_enable`` and ``rx_take_in_packet`` in ``rtl/host_if.sv`` and ``tx_on_enable`` in
  ``rtl/host_tx.sv`` hold this in every testbench run.
- Resets and the slot pulse: bounded to one core period (8.51 ns, ignoring clock latency) with
  no hold check. Each gets an input delay of 0 at an edge of its own domain, because the timer
  leaves a path from a port without one unconstrained. ``scan_en`` is treated the same way in
  ``shift`` mode and in the flow.
- Crossings between the ``clk`` family (``clk``, ``mod_clk``, ``host_clk``), ``adc_clk`` and
  ``tck``: bounded to 8.51 ns with no hold check, in each direction.
- Flow mode only: a multicycle of 6 and 5 from ``scan_in``, whose 20 ns budget belongs to the
  50 ns shift clock.
- ``func`` and ``mbist``: no setup check from ``scan_in``. Both ``scan_in`` pins reach only the
  ``SCD`` pins of the chain heads, and the stitching stage connects the ``SCE`` pin of every
  chain flop to ``scan_en``, which these modes hold at 0 (case analysis and the configuration's
  hold of the scan ports). The kit's scan flop checks setup on ``SCD`` whatever ``SCE`` holds,
  so the case analysis alone leaves the path timed. The hold check at ``SCD`` stays. The scan
  shift simulation (``scripts/scan_shift.py``) passes only if every chain flop shifts with
  ``scan_en`` at 1, and the gate-level bench runs hold ``scan_en`` at 0 while the chain heads
  must keep their functional values.
- Boundary scan: the EXTEST select and the pin capture select (``u_tap.extest`` and
  ``u_tap.pin_capture``) are held at 0 by case analysis in every mode, because EXTEST and
  SAMPLE/PRELOAD are board tests run while the core's pins are not in functional use.

The scan ports stand in the RTL, so no second SDC is needed for ports that a tool adds. The
output pad pins that carry the 5 pF board load, above the pads' own Liberty limit, are
``pad_mod_clk/pad``, ``pad_mod_sym_*/pad``, ``pad_mod_valid/pad``, ``pad_mod_tx_en/pad``,
``pad_host_clk/pad``, ``pad_host_rx_ready/pad``, ``pad_host_tx_data_*/pad``,
``pad_host_tx_valid/pad``, ``pad_tdo/pad`` and ``pad_scan_out_*/pad``.

Core and die
------------

The starting utilization is the area of the standard cells entering placement (after scan
replacement, ties included, before any repair buffer) plus the ten SRAMs, over the core inside
the core ring, and it is set to 52%.

The SRAMs take

.. math::

   2 \times 784.48 \times 191.34 + 2 \times 784.48 \times 118.78 + 6 \times 416.64 \times 191.34
   = 964{,}891\ \mu m^2

so the core side is

.. math::

   S = \sqrt{(A_{cells} + 964{,}891\ \mu m^2) / 0.52}

with the width rounded to the 0.48 um site and the height to the 3.78 um row. At the RTL
freeze this gave a square die of 2,599 um, which is now fixed in ``flow/settings.tcl``
(``die_size``), so that a netlist change after the freeze moves no pad. The bus stages added
after the freeze raised the cell area by 4%, so the core box (``core_box``) was widened to
what the pad ring leaves with an 8 um core ring 3 um inside the pad cells: 1,905.60 x 1,901.34
um. The floorplan stage measures the starting utilization against that core and prints it,
and ``scripts/check_floorplan.tcl`` holds it to 52% within a point.

From the die edge, the 70 um seal ring offset, the 70 um bond pads and the 180 um pad cells
take 320 um, and the core ring (2.5 um offset, two 8 um rings and 5 um between them, 23.5 um in
all) leaves 3 um to the pad cells. The pad row is then ``D - 640`` um long. The longest segment
is the south half of the east edge with eleven modulator pads, which needs 11 x 81 + 1 = 892
um, far below the 979 um half row. The die is square.

Floorplan
---------

The SRAMs follow the data flow of the specification. None is rotated, because their supply
pins are vertical Metal4 bars that the horizontal Metal5 straps must cross.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``rec_sram0``, ``rec_sram1``
     - R0, pins south
     - north strip at the west and east core edges, facing the ranging logic
   * - ``sched_sram0``, ``sched_sram1``
     - MX, pins north
     - south strip against the east edge, 80 um apart, so the southwest corner stays open
       for the clock entry and the test pins
   * - ``srch_sram1`` above, ``srch_sram0`` below
     - R0 and MX
     - west edge, centred on the core's middle, 200 um apart with the search accumulator
       between them
   * - ``rq_sram0``, ``rq_sram1`` above, ``rq_sram2``, ``rq_sram3`` below
     - R0 and MX
     - east edge, two rows 200 um apart with the framer between them, starting 200 um above
       the south strip so the sequencer logic fits under them

- Each SRAM is found by query as the ``u_macro`` inside the wrapper of its name.
- Every SRAM is set off each core edge by its 40 um halo and two rows (47.56 um). The two rows
  are kept for spare cells.
- Lower left corners lie on the 0.48 um site grid across and the 3.78 um row grid upwards,
  rounded towards the core centre so that no edge distance shrinks. Both grids are multiples
  of the 5 nm manufacturing grid.
- ``cut_rows`` removes every row within 40 um of an SRAM, so no cell can sit in a halo.
- Soft blockages keep global placement out of the channel between the two record SRAMs and
  out of the edge rows behind every edge SRAM. The other channels inside a strip are no wider
  than the two halos.

Pad ring
--------

Each side is cut into segments, and the pads of a segment sit at the centres of equal slots
along it. Every gap holds an I/O filler, because some supply pads break the kit's rules where
they abut another pad. The corners take ``sg13g2_Corner``, and every pad gets a 70 um bond pad.

.. list-table::
   :header-rows: 1

   * - side
     - order
   * - west, south to north
     - VDD, VSS, ``adc_rst_n``, ``adc_q[0:7]``, ``adc_clk``, ``adc_i[0:7]``, VDD, VSS
   * - east, south half
     - ``mod_tx_en``, ``mod_valid``, ``mod_sym[0:3]``, ``mod_clk``, ``mod_sym[4:7]``
   * - east, north half
     - VDD, VSS, ``host_tx_data[0:7]``
   * - north, west to east
     - ``slot_pulse``, ``host_rx_valid``, ``host_rx_ready``, ``host_rx_data[0:3]``, VDD, VSS,
       ``host_clk``, IOVDD, IOVSS, ``host_rx_data[4:7]``, ``host_tx_valid``, ``host_tx_ready``
   * - south, west to east
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0:1]``, VDD, VSS, IOVDD,
       IOVSS, ``scan_out[0:1]``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``

Power grid
----------

- Core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides), 8 um wide with
  5 um spacing, 2.5 um outside the core, joined by ``-connect_to_pads`` to the core supply
  pins of every pad cell. The pad ring's ``vdd`` and ``vss`` pins take the nets VDD and VSS
  before ``connect_by_abutment``. Without those rules, abutment makes the ring nets of its own
  (``IO_CORNER_NORTH_WEST_INST.vdd_RING``), and the ten core supply pads feed nothing, which
  runs up to 007 had. ``scripts/check_final_floorplan.tcl`` checks the nets of every pad's
  supply pins and the ring's wires into the pad ring. The two TopMetal2 sides run the full
  width of the core at 8 um, so the kit's recommended rule TM2.bR asks for 5 um between them.
  Sign-off's DRC passed run 022's GDS, whose rings stood 3 um apart, so
  ``rules/topmetal2_wide_space.drc`` checks TM2.bR on the GDS as an own deck of the sign-off DRC
  (``[decks] own``).
- Metal1 rails along the rows.
- TopMetal1 straps 4 um wide every 60.48 um, stacked down to the rails, and TopMetal2 straps
  6 um wide every 60.48 um. The TopMetal1 straps are kept narrow because each via stack to the
  rails blocks the Metal2 to Metal5 tracks under it.
- Over each SRAM, Metal5 straps 2 um wide every 15.12 um cross the Metal4 bars of VDD!,
  VDDARRAY! and VSS! and rise to the TopMetal1 straps. VDDARRAY! is tied to VDD.
- ``check_power_grid`` runs on VDD and VSS after the grid (pads, rings, straps and SRAMs,
  since cells are not placed yet) and again after detailed placement, with every cell.

Spare cells
-----------

``make spares`` (``flow/spares.tcl``) places the spare groups on the database with the power
grid, ahead of global placement, and writes ``2_5_spares.odb``. A group holds two
sg13g2_dfrbpq_1, two nand2, two nor2, two inverters and a mux2, each beside its own
sg13g2_tielo, so an ECO can free one cell without touching the rest of its group.

- One group goes to each tile of a grid of at most 280 um. Where an SRAM covers the middle of
  a tile, the group moves to the free spot nearest the tile's farthest corner.
- A grid of test points 10 um apart covers the whole core, SRAMs included. While a point lies
  farther than 200 um from every group (less half a diagonal of the point grid), a group is
  added within reach of the farthest point. The first run needed 76 groups, and its farthest
  point was 192.9 um from a group.
- The groups are fixed, their inputs tied low and their supplies joined, and then set
  dont_touch. The spare flops stay free of dont_touch because the tree builder stops on such a
  flop (ODB-0370).

Scan stitching
--------------

``make stitch`` (``flow/stitch.tcl``) stitches the two chains on the globally placed
database, writes ``3_2_stitch.odb`` and lists every chain, position and flop, head first, in
``scan_chains.txt``. Detailed placement then takes the new wiring into account.

- Every scan flop outside the TAP and the boundary-scan register belongs to one of three
  groups: falling-edge flops of ``clk``, the sample domain (the flops that ``adc_clk``
  reaches, which shift on ``clk`` through the test clock mux), and rising-edge flops of
  ``clk``. A flop in no group or in two stops the stage.
- The falling-edge flops lead each chain. Behind a rising-edge flop, a falling-edge flop would
  take in the same shift pulse the value that the rising-edge flop had just taken, and one
  position would be lost. No lockup latch is needed in this order.
- The sample domain stays whole at the head of chain 0, behind its falling-edge flops, so
  the chain enters and leaves its tree once. The rising-edge flops are shared out west and
  east so that both chains have the same length (3,995 flops each in the first run).
- Inside a group the flops are taken in vertical strips of 40 um, up one strip and down the
  next, in the direction that ends nearest the chain's output gate at the south edge.
- A chain never ends on a synchronizer's first stage, which may be resolving when the chain
  is unloaded. The stage moves such a flop away from the tail.
- The tail replaces the tie on the chain's ``scan_out`` gate.
- The TAP and the boundary-scan flops were given scan twins too. Their ``SCD`` and ``SCE``
  pins are tied low, one sg13g2_tielo beside each flop, so none floats.

The scan records of the database's DFT object are not written, because ``write_def`` crashes
on unnamed chain records. ``scan_chains.txt`` is the record that the checks read.

Placement
---------

Global placement is routability driven at a target density of 0.60, with one site of padding
on each side of every cell. The placer raises the target to the lowest feasible density when
the free area is short. The reset trees below are built first, on the globally placed
design. Repair then buffers long and high-fanout nets and resizes for slew,
capacitance and fanout. Because repair leaves constant nets alone, ``test_mode`` is released
from its case analysis while the repair runs. Setup repair follows with a 0.05 ns margin over
all violating endpoints, then detailed placement, ``check_placement`` and the power grid
check. Timing-driven global placement is off, because it aborts inside the timer
(``RequiredCmp::requiredsSave``) on this design. Timing is reported at
the slow corner with placement parasitics, with the 30 worst endpoints by slack.

Reset tree
----------

Every synchronized reset gets a buffer tree of its own in the place stage, before
``repair_design`` and the clock tree (``flow/reset_tree.tcl``). The stage starts at the
output flop of each ``reset_sync`` and follows the logic below it (the test-mode bypass,
and for the SRAM owners the BIST hold) up to the registers. Any buffer found there is
removed, and every net of that logic that drives more than eight ``RESET_B`` pins gets a
tree. On the 1.1 netlist these are five nets:

=============================== ============ ========= ============== =====================
net (driver)                    domain       RESET_B   falling edge   levels and buffers
=============================== ============ ========= ============== =====================
SRAM owners (a21oi, BIST hold)  ``clk``      6,302     0              6 levels, 972
``core_rst_n`` (inv)            ``clk``      1,654     20             6 levels, 383 + 7
other owners (a21oi)            ``clk``      560       0              4 levels, 96
sample domain (bypass mux)      ``adc_clk``  154       0              3 levels, 24
TAP (mux)                       ``tck``      168       29 (``tck``)   5 levels, 38 + 6
=============================== ============ ========= ============== =====================

The buffer counts leave out each tree's root buffer and repeaters (nine in all). The loads are cut into leaves of at most eight pins (the kit's fanout limit), each at
most 100 um across, by splitting the pins across their longer side in proportion to the
leaves each half needs. The leaf buffers are grouped the same way at the next level, at
most 400 um across, and the span doubles at each level above up to 800 um. Where the
nodes left are farther apart than that, the span doubles for that level alone. Every buffer is placed at
the centroid of what it drives, moved off any SRAM keep-out and legalized. The top of
the tree is joined to a root buffer beside the driver by repeaters every 500 um. Logic
that reads a reset stays on the driver's net.

Registers on the falling edge of their clock (the framer and host pin registers of
``clk``, and the boundary-scan update registers of ``tck``) are found by
``all_registers -fall_clock``. They get a branch of their own that meets the main tree at
the root buffer, so their path has three buffers where the main tree has up to eight.

The tree nets are marked ``dont_touch``, because ``repair_design`` and post-route repair
would otherwise buffer them again by their own fanout rules. The drivers' nets are left
free, since ``repair_design`` stops with ODB-0372 when it resizes a cell on a
``dont_touch`` net.

Slew and cell sizes
~~~~~~~~~~~~~~~~~~~

The Liberty limit on a data pin is 2.507 ns, far above what the recovery check can take.
The ``sg13g2_sdfrbpq_1`` recovery time at the slow corner is 0.20 ns with a sharp reset
edge and grows by about 0.4 ns per ns of reset slew. We hold the tree to the clock
trees' 0.23 ns at the slow corner, which keeps the recovery time near 0.29 ns and leaves
room for the extra slew of routing on nets that post-route repair may no longer touch.

At the slow corner the buffers' output transition rises by about 3.3 ns/pF for
``sg13g2_buf_2``, and half as much for each size up, so at 0.23 ns they drive about:

================ ==================
cell             load at 0.23 ns
================ ==================
sg13g2_buf_2     70 fF
sg13g2_buf_4     140 fF
sg13g2_buf_8     280 fF
sg13g2_buf_16    560 fF
================ ==================

Wire is 0.21 fF/um at the slow corner (the placement estimate's 0.189 fF/um with the
corner scaling). A leaf carries 8 x 4.83 = 39 fF of ``RESET_B`` pins, which leaves a
``sg13g2_buf_2`` about 150 um of wire. That is a leaf about 60 um across, and a leaf of
the full 100 um takes a ``sg13g2_buf_4``. A level-1 buffer drives eight buffer inputs over
at most 400 um, up to about 1 mm of wire, which is a ``sg13g2_buf_8``. A 500 um repeater
span is 105 fF, a ``sg13g2_buf_4``. Every buffer starts as ``sg13g2_buf_2`` and steps up one
size for each doubling of its worst slew over the target, for up to six rounds on the
placement estimate. On the 1.1 netlist this gave 1,255 ``sg13g2_buf_2``, 215
``sg13g2_buf_4``, 50 ``sg13g2_buf_8`` and 15 ``sg13g2_buf_16``. Spans above 800 um are
split because a level-3 net 1.1 mm by 1.3 mm across carried 1.0 pF, and read 0.63 ns even
on ``sg13g2_buf_16``.

Recovery budget
~~~~~~~~~~~~~~~

The release of a reset starts at the synchronizer's clock edge. At the slow corner the
flop's clock-to-output is 0.34 ns and the bypass and BIST gates add about 0.41 ns. The
budget left for the tree is:

============================================ ================ ================
item (slow corner, ns)                       rising edge      falling edge
============================================ ================ ================
period, or half period                       8.51             4.255
setup uncertainty                            -0.25            -0.25
synchronizer clock-to-output and gates       -0.75            -0.75
recovery time at 0.23 ns                     -0.29            -0.29
flow setup margin                            -0.25            -0.25
falling-edge registers clocked early         0                -0.25
tree insertion delay, at most                6.97             2.47
============================================ ================ ================

A tree of 6,302 loads needs at least five levels of eight (8^4 = 4,096), and the span
limit adds one. With a root buffer and repeaters that is eight or nine buffers of 0.25 to
0.45 ns each, under 3 ns and well inside the rising-edge budget. The falling-edge branch has its leaves, one level and
the root buffer, about 0.9 ns against 2.47 ns.

In shift mode the synchronizer is bypassed and ``rst_n`` reaches the pins through its
pad, bounded by the 8.51 ns of the asynchronous inputs. The pad and its buffer take about
0.85 ns at the 1 ns input edge, so the same trees fit there too.

Results on the 1.1 netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

The place stage was run on the 1.1 ``3_2_stitch.odb`` with placement parasitics and ideal
clocks. Insertion delay is from each tree's driver to its ``RESET_B`` pins:

=============== ==================== ====================
tree            slow (ns)            fast (ns)
=============== ==================== ====================
SRAM owners     2.34 to 2.65         0.82 to 0.98
``core_rst_n``  0.81 to 3.02         0.26 to 1.10
other owners    1.40 to 1.61         0.46 to 0.53
sample domain   1.08 to 1.15         0.36 to 0.38
TAP             0.85 to 2.13         0.29 to 0.79
=============== ==================== ====================

Worst slack on the reset pins, against the 1.1 place stage:

======================================= ================ ================
check                                   1.1              with the trees
======================================= ================ ================
recovery, func, slow                    +0.353           +2.075
recovery, func, fast                    +2.677           +3.279
removal, func, slow                     +1.385           +1.614
removal, func, fast                     +0.482           +0.580
recovery, shift, slow                   -0.346           +3.251
recovery, shift, fast                   +5.180           +6.246
======================================= ================ ================

The worst recovery slack in ``func`` is now on a falling-edge host register
(``tx_valid``), and the worst removal slack on a sample FIFO register. The worst slew on
a tree is 0.245 ns at the slow corner (the input of one level-1 buffer of
``core_rst_n``), just over the 0.23 ns target, because the sizing stopped after its six
rounds.

After the clock-tree stage (``flow/cts.tcl`` unchanged, propagated clocks, placement
parasitics) the worst slack on the reset pins is:

======================================= ================ ================
check                                   1.1              with the trees
======================================= ================ ================
recovery, func, slow                    +0.305           +1.757
recovery, func, fast                    +3.015           +3.505
removal, func, slow                     +0.910           +1.418
removal, func, fast                     +0.364           +0.528
recovery, shift, slow                   -0.340           +3.261
recovery, shift, fast                   +5.181           +6.249
======================================= ================ ================

Shift mode has no removal check on these pins, because the asynchronous inputs have no
hold requirement. The worst recovery slack in ``func`` is on the modulator pin registers
(``mod_sym``), and the worst removal slack on a boundary-scan register. The clock tree,
its latency and the other slacks of the stage are the same as in 1.1. These figures are
on the placement estimate and have not been checked on a routed, extracted database.

Clock tree
----------

``make cts`` (``flow/cts.tcl`` with ``flow/trunk.tcl``) builds the clock structure of the
specification on the placed database and writes ``4_cts.odb``. The trunk and the H-tree are
our own sg13g2_buf_16 buffers, placed by ``insert_buffer``, and the tree builder works only
below them.

- The trunk starts with a buffer in the first row above the ``clk`` pad and has a repeater
  every 300 um. It runs north to 20% of the core height (above the south strip), east to 40%
  of the core width (the free column between the search pair and the relay queues), north to
  the middle row and east to the core centre.
- The H-tree root sits at the core centre. Four binary levels (across, up, across, up) give
  sixteen taps at the centres of a four by four grid of tiles. Each level splits the loads of
  its node by the node's own line, so every sink, SRAM clock pins and clock gates included,
  ends on the tap of its tile.
- A trunk or H-tree buffer that falls on an SRAM or its halo (plus one row) is moved to the
  nearest free edge of that keep-out. Where a tile centre lies on an SRAM, the macro splits the
  tile, so the tile gets one tap for the sinks on each side of it, each at the centroid of its
  own sinks. Six tiles are split this way, which gives 22 taps. The tree builder moves each tap
  buffer to the centre of its sinks in any case, and a tap that stood for both sides of the
  west search SRAMs ended up on the far side of a macro from half its registers.
- Before the trunk is built, every clock gate moves to the centroid of its registers, where its
  tree starts. The placer had left gates near their enable logic, up to 0.5 mm away, and the
  weak gate then needed three repeaters on the way to its tree (0.36 ns at slow). The enable,
  which is data, takes the longer wire.
- A clock gate hangs one level above its registers to make up for its own delay. Gates with
  more than 256 registers (the two search groups and the tracking loop processor), or with
  registers spread over more than 800 um (the tracking channel's unit gate, 1.7 mm), drive
  registers in several tiles, so they hang on the trunk ahead of the H-tree root, and their
  own trees take the place of the H-tree levels. The wider a gate's registers spread, the
  deeper its own tree, so it hangs one trunk stage earlier for every 800 um of spread. With
  the tracking channel's gate on an H-tree node, its registers came 0.9 ns after the rest.
  The small gates (78 in revision 2.0) hang on the last H-tree node above their tap, and
  where a node would drive more than eight loads, its gates share a sg13g2_buf_16 for every
  eight, placed at their centroid.
- Behind each small gate the registers are clustered by place, at most eight within 100 um
  under an sg13g2_buf_4 leaf at the centroid, and the leaves again by eight under sg13g2_buf_8
  levels, until one buffer is left under the gate. A bank of 64 registers sits two buffers
  below its gate. The tree builder had given a gate of 133 registers seven levels, one at each
  branch point of its H-structure, and the small gates' registers came 0.5 to 0.8 ns after
  those of the taps. The buffers are made in the database directly, which is much faster than
  ``insert_buffer`` on each.
- Each small gate then moves beside the root buffer of its tree, which stands at the centroid
  of the buffers below it. For a bank whose registers lie on two sides of a lane, the root is
  over 100 um from the registers' centroid, and the gate's single-strength output
  (``sg13g2_slgcp_1``, the kit's only gate cell with a test enable) drove that wire with
  0.242 ns of slew at slow after routing, against 0.18 ns on the placement estimate and the
  0.23 ns limit (run 020). Beside its root the gate drives a few micrometres.
- ``clock_tree_synthesis -clk_nets`` then builds trees below the taps, behind the gates on
  the trunk, for ``tck`` and for the sample clock mux. It uses clusters of at most 8 sinks
  (the kit's fanout limit) within 100 um under an sg13g2_buf_4 leaf, sg13g2_buf_8 inner
  levels with an _8 at each root, a buffer every 200 um, and a buffer at every branch point
  whose branch is longer than 60 um. Left to itself the builder sized every leaf for a wire
  across the core and took sg13g2_buf_8 throughout, although a leaf drives eight flops at
  most. The trees below the taps span about one tile, so their inner buffers are then resized
  to sg13g2_buf_4, all but each root. The trees behind the gates on the trunk and the ``tck``
  tree keep sg13g2_buf_8: with buf_4 there the tracking channel's tree reached 4.0 ns at slow.
  No dummy loads are added, since the balance step evens out the branches. On the 1.1
  placement these choices took the tree from 32.2 to 22.3 mW at the typical corner, with the
  same clock slew and insertion within 0.03 ns.
  sg13g2_buf_16 is left out of its list, because the builder skips a net whose driver is one
  of its own buffers (CTS-0105).
- Without branch-point buffers the builder merges the short top levels of a tree, and its
  first buffers drove 16 to 32 loads. In a trial with a buffer every 100 um, the tracking
  channel's tree, which spans most of the die, was 13 buffers deep.
- The SRAM clock pins are taken by the tree builder as plain sinks (``-no_insertion_delay``).
  With the macros' insertion delay counted, a trial clocked the relay queues 0.7 ns ahead of
  their capture registers, beyond the 0.4 ns lead of the specification, and the skew over all
  sinks was 0.77 ns. Their lead is set afterwards by the balance step below.
- The falling-edge registers that launch the output ports are clocked through 20 inverters.
  The pad's falling edge comes about 1.2 ns after its rising edge at the slow corner (the
  ``sg13g2_IOPadIn`` tables at a 1 ns input edge), so these inverters are split into a
  modulator and a host cluster, each on its own sg13g2_buf_16 branch from the first trunk
  buffer with a repeater every 400 um, and one buffer for each group of at most eight
  inverters. The tree builder does not work below them.
- The tree builder shares the sinks of a net out evenly over its leaves and never buffers a
  leaf wire, so ``tck`` leaves ran up to 1.8 mm to clusters of boundary-scan cells, with
  185 ps of slew at the typical corner (run 005, against 150 ps). After the tree, the sinks of
  each net are split into clusters by gap, and any load farther from its driver than a set
  reach gets sg13g2_buf_16 repeaters every 300 um, with one buffer at the centroid of a far
  cluster. On ``tck`` the tree's own arms are treated the same way beyond 400 um. On ``clk``
  only sinks beyond 250 um are moved, ahead of the balance step. At global route this took
  the worst ``tck`` clock pin from 244 ps to 98 ps at the typical corner.
- A balance step follows the tree. Working down from the pad, each net of ``clk`` gets as
  many sg13g2_buf_8 (0.12 ns each at the slow corner) ahead of its loads as fit before its
  latest sink reaches the latest arrival of the tree, capped at 3.45 ns on the placement
  estimate (3.2 ns up to run 016). Where a net drives sinks of two kinds, each kind is
  delayed on its own. SRAM clock pins aim 0.2 ns early, inside the 0.4 ns lead that their
  read path allows, and the falling-edge registers aim 0.05 ns early on the estimate (0.25 ns
  up to run 016) at the slow corner, because the pad's extra fall delay shrinks less at the
  fast corner than the buffers that make up for it. Their long branches on Metal4 and Metal5
  come out about 0.12 ns faster after routing than the estimate, relative to the other
  registers, so the lead after routing is about 0.17 ns. Three rounds added 328 buffers in the first trial.
- Before the tree is built, ``repair_clock_inverters`` clones the tck inverter of the TAP's
  falling-edge registers next to each of them. The builder takes the shared inverter for a
  sink, so its 29 loads were left unbuffered, over the fanout limit and 1.5 ns late.
- The SDC is read again with ``::clock_tree_built`` set, which propagates every clock. After
  detailed placement, setup is repaired with a 0.05 ns margin and hold with a 0.05 ns margin,
  at both corners, followed by detailed placement and ``check_placement``.

The stage reports the latency of ``clk`` from the pad at both corners, the arrival at every
SRAM ``A_CLK`` and ``A_BIST_CLK`` pin at the slow corner, and the smallest and largest late
arrival of ``clk`` at the slow corner over every register and SRAM clock pin. The insertion
delay and skew targets are judged on these two figures, which include the 5% late derate.
Setup and hold slack, the worst paths, and slew, capacitance and fanout violators follow.

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

The SDC limits the slew on the trees of ``clk``, ``adc_clk`` and ``tck`` to 0.23 ns
(``set_max_transition -clock_path``). The value is set for the slow corner, where
the tree is built to it, and it is derived from the tree's buffers and the
registers' Liberty tables.

Sign-off holds every register clock pin to 150 ps at the typical corner. The tree
is made of ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and at the loads that they drive
in the tree their output transition at the slow corner is 1.53 to 1.54 times the
typical one (input transition 0.097 ns):

============== =========== ============== ============== =======
cell           load (pF)   slow (ns)      typical (ns)   ratio
============== =========== ============== ============== =======
sg13g2_buf_8   0.187       0.162          0.105          1.54
sg13g2_buf_8   0.312       0.258          0.168          1.54
sg13g2_buf_16  0.374       0.163          0.106          1.53
============== =========== ============== ============== =======

A pin driven by a tree buffer that stays under 150 ps at typical therefore stays
under 150 x 1.53 = 0.23 ns at slow, which is the limit. The registers tolerate it.
The clock-to-output delay of ``sg13g2_sdfrbpq_1`` at the slow corner (0.023 pF
load) is 0.435 ns at 0.097 ns of clock slew, 0.469 ns at 0.174 ns and 0.522 ns at
0.329 ns. At the limit a register launches about 0.05 ns later than one at a usual
leaf slew of 0.1 ns, which is small against the 0.7 ns skew budget.

Note that a slew made mostly by a long wire scales less than the buffers do. In
run 007 the worst pin (an input of a leaf buffer of the tracking channel's gated
clock, 450 um from its driver) read 0.305 ns at slow and 0.214 ns at typical, a
ratio of 1.43. Long clock wires are therefore buffered (see below), so that the
0.23 ns limit at slow also holds the typical figure.

OpenSTA does not apply a clock-path limit to a propagated clock. Its slew check
takes the clock-path value only on ideal clock pins, and it skips those, so
neither timing repair nor sign-off's electrical check sees this limit. We measure
it ourselves twice:

- The tree stage (``flow/cts.tcl``, step CLOCK SLEW) reads the slew at every input
  of the clock trees at the slow corner on the placement estimate, before the
  balance. A buffer over the target takes the next size up (sg13g2_buf_2, _4, _8,
  _16, one size a round for up to six rounds), and a net that still misses gets a
  repeater halfway to its slow loads. The sizes are changed after each round's
  repeaters, because a resize followed by ``insert_buffer`` without new parasitics
  stops on EST-0104. The target is 80% of the
  limit (0.184 ns), because routing gave up to 0.09 ns more slew than the estimate
  on long clock wires in run 007 (0.173 ns estimated, 0.261 ns routed at one leaf
  buffer of the tracking channel).
- ``make check-clock-slew`` (``scripts/check_clock_slew.tcl``) reads the final
  database with sign-off's parasitics for each corner (slow, typical, fast) in each
  mode (func, shift, mbist). It takes every pin, input and output, of the cells that
  carry one of the limited clocks (buffers, inverters, clock gates, the sample
  clock mux) and the clock pins of registers and SRAMs, leaving out pads and
  antenna diodes. It prints the ten worst pins and fails on any pin over the limit,
  on a limited clock tree driver without parasitics, or when the SDC line is
  missing. ``make check-own-faults`` runs it once at slow on the final database
  with every clock buffer that drives a register clock pin swapped for
  ``sg13g2_buf_1`` (``tests/cases/clock_slew_faults.tcl``), where it must fail
  with over a thousand pins over the limit.

In run 007 the check fails at the slow corner in every mode, with 8 pins over the
limit, all of them on nets that the tree builder or the pads left long:

=================================================== ========= =============================
pin (run 007, slow, sign-off parasitics)            slew (ns) driven over
=================================================== ========= =============================
``clkbuf_leaf_143_u_core.u_trk_chan.gated_clk/A``   0.305     450 um from a tree builder arm
``clkbuf_leaf_70_u_core.u_trk_chan.gated_clk/A``    0.261     450 um from a tree builder arm
``u_core.u_smp_port.u_sample_clk_mux.u_cell/A0``    0.256     570 um from the ``adc_clk`` pad
=================================================== ========= =============================

Skew at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~

Run 007 measured 0.746 ns of skew at the slow corner over the 8,163 sinks of
``clk`` (limit 0.7 ns), 0.308 ns at typical and 0.438 ns at fast. Two groups of
sinks were early at slow, and both had been balanced on the placement estimate,
which uses one clock wire resistance for every layer:

- The falling-edge port registers (host and modulator pins) arrived at 2.53 to
  2.75 ns against a latest sink at 3.27 ns. Their branches had repeaters 600 um
  apart, and routing put 77% of that wire on Metal4 and Metal5, whose resistance
  is about a quarter of the estimate's. The branches came out 0.39 ns faster than
  estimated.
- The first two lane groups of the search bank arrived from 2.78 ns. Their clock
  gates hung on the last trunk stage with 1.2 mm and 0.44 mm of unbuffered wire,
  which the estimate put 0.31 ns later than routing did.

The falling-edge registers also drift against the rest over corners, because the
``clk`` pad passes a falling edge about 1.1 ns later than a rising one at slow and
0.8 ns later at fast, while a buffer at fast takes half its slow delay. A branch
that is short enough to meet the tree at slow is therefore 0.3 to 0.4 ns later
than the tree at fast, and the registers must sit in the early part of the window
at slow.

We changed the tree as follows:

- A gate that hangs on the trunk takes the trunk buffer that reaches it in the
  fewest stages, counting a repeater for every 300 um of wire, and the wire to it is
  repeated like the trunk. The first two lane groups now hang on trunk stage 3,
  next to the trunk's first leg.
- The falling-edge branches use the trunk's cell 400 um apart, from the first trunk
  buffer. With the trunk's 300 um they reached the port registers 0.3 ns after the
  balance target at slow and 0.4 ns after the mean arrival at fast.
- The CLOCK SLEW step above buffers the long CTS arms and the ``adc_clk`` and
  ``tck`` pad wires.

The run below starts from run 007's placed database (``3_place.odb``). Its CTS and
global routing were run again with the changed scripts at 4 threads. Detailed
routing, the post-route repair and sign-off's extraction were not run, so the
figures after the change are at global route and are estimates. At global route,
run 007 read 0.574 ns at slow and ended at 0.746 ns after routing, so the routed
figure can still move by about 0.1 to 0.2 ns.

Skew (ns):

=========== ============== =================== ================== ===================
corner      run 007 routed run 007 global route change, estimate  change, global route
=========== ============== =================== ================== ===================
slow        0.746          0.574               0.501              0.523
typical     0.308          0.329               0.499              0.411
fast        0.438          0.453               0.626              0.485
=========== ============== =================== ================== ===================

Insertion delay (ns):

=========== ============== =================== ================== ===================
corner      run 007 routed run 007 global route change, estimate  change, global route
=========== ============== =================== ================== ===================
slow        3.273          3.161               3.437              3.217
typical     2.071          2.110               2.522              2.168
fast        1.634          1.696               2.064              1.718
=========== ============== =================== ================== ===================

"Estimate" is the placement estimate at the end of the tree stage. Skew is over every register and SRAM clock pin on ``clk``, with the falling-edge
registers counted from the falling edge, as ``check-clock-tree`` counts it.
Insertion is the latest such arrival. At global route the falling-edge registers
arrive at 2.72 to 2.88 ns at slow (latest sink 3.22 ns) and at 1.64 to 1.72 ns at
fast, where the mean register arrival is 1.35 ns. Run 007 had them at 1.62 to
1.70 ns at fast at the same stage, and sign-off's port register check passed on
its routed layout.

Worst slew at a clock tree pin (every mode gives the same figure):

=========== ========================= ============================== ==========================
corner      run 007, routed (ns)      change, tree estimate (ns)     change, global route (ns)
=========== ========================= ============================== ==========================
slow        0.305                     0.179                          0.257
typical     0.214                     not read                       0.241
fast        0.162                     not read                       0.234
=========== ========================= ============================== ==========================

The run 007 figures are at ``clkbuf_leaf_143_u_core.u_trk_chan.gated_clk/A``, the
global route figures at ``clk_h4_5/A``, an H-tree arm that this change leaves as it
was. Global route is a poor forecast of clock slew here. On run 007 it read
0.257 ns at ``clk_h4_5/A``, where the routed layout gave 0.142 ns, and 0.245 ns at
the tracking channel's leaf buffers, where the routed layout gave 0.305 ns. Whether
the changed tree meets 0.23 ns at slow is therefore open until a routed database
is checked with ``make check-clock-slew``.

Not run: detailed routing, post-route repair and sign-off extraction of the changed
tree, and so ``check-clock-tree`` and ``check-clock-slew`` on its final database.
``check-clock-slew`` was run on run 007's final database in all nine corner and mode
pairs (it fails at slow in every mode, as listed above), and its fault case fails
on that database at slow (8,249 pins over the limit) and at typical (178 pins),
where the unaltered database passes.

Revision 2.0
~~~~~~~~~~~~

The gated tree of revision 2.0 first read 0.783 ns of skew at slow (run 015). The balance step
capped its target at 3.2 ns on the placement estimate, while the estimate put 2,767 rising-edge
registers at 3.35 to 3.62 ns, many of them behind small gates with three buffer levels. Those
came out at up to 3.40 ns after routing, and the rest from 2.72 ns. The falling-edge pin
registers, aimed 0.25 ns early on an estimate that ran 0.12 ns further over the extraction
than the others', came out at 2.62 ns, before all of them.

The ceiling is now 3.45 ns and the falling-edge lead 0.05 ns, both on the estimate. The
estimate ran at least 0.055 ns over the extraction for every rising-edge register of run 016
(mean 0.27 ns), so no balanced sink can pass the 3.5 ns insertion limit. At fast the pin
registers are still the latest sinks.

=========== ============== ==============
corner      run 015 (ns)   run 017 (ns)
=========== ============== ==============
slow        0.783          0.509
typical     0.419          0.378
fast        0.462          0.478
=========== ============== ==============

Insertion at slow went from 3.405 to 3.390 ns, and the balance buffers from 157 to 573, which
added about 1.5 mW to the clock tree in the peak slot (``runs/017_balance_ceiling.rst``).

Estimated against extracted parasitics
--------------------------------------

Placement, clock tree synthesis and global routing repair timing on estimated parasitics.
Placement and the clock tree estimate from Steiner trees with ``set_wire_rc``. Global routing
estimates from the global routes with ``set_layer_rc`` per layer and per via. Sign-off reads the
OpenRCX extraction of the routed database with the kit's rules, with capacitance scaled by 1.12
at the slow corner and 0.88 at the fast corner. ``flow/layer_rc.tcl`` holds the values that the
estimates use, and it is sourced after the platform's ``setRC.tcl`` wherever that is sourced.

Run 007 showed why the platform's values are not enough. It entered detailed routing with
setup at +0.053 ns on the global-route estimate and read -1.204 ns on the extracted database
(``func_slow``) before post-route repair.

How we measured
~~~~~~~~~~~~~~~

All figures below come from run 007's ``5_3_route.odb``, before post-route repair, in
functional mode with propagated clocks, one corner per session. The extracted side is
``5_4_eco_0_slow.spef`` (then named ``5_4_eco_slow.spef``) for setup and the fast one for hold. The nominal extraction
is identical to ``5_3_route.spef`` except for its date line.

- Nets: every net of the 50 worst setup paths (198 nets, 60 of them routed over 200 um), 500
  randomly drawn signal nets and 150 randomly drawn clock nets. The per-layer fits use all
  60,126 nets.
- Per net we compare total wire capacitance (ground and coupling), total resistance, and the
  Elmore delay to the worst sink with the sink pin capacitances from Liberty.
- Routed length and vias per layer come from the database's wires. Global-route length and
  vias per layer come from estimates written with one unit resistance on a single layer (or via)
  at a time.
- Path slack is read for the same endpoints under each set of parasitics.

Per-layer values
~~~~~~~~~~~~~~~~

.. list-table:: Resistance (ohm/um, ohm per via) and capacitance (fF/um, nominal)
   :header-rows: 1

   * - Layer
     - R platform
     - R extraction
     - R proposed
     - C platform
     - C extraction, routed length
     - C proposed, global-route length
   * - Metal2
     - 2.54
     - 0.44
     - 0.48
     - 0.169
     - 0.138
     - 0.125
   * - Metal3
     - 1.54
     - 0.44
     - 0.46
     - 0.183
     - 0.186
     - 0.154
   * - Metal4
     - 0.63
     - 0.44
     - 0.47
     - 0.166
     - 0.173
     - 0.171
   * - Metal5
     - 0.68
     - 0.44
     - 0.48
     - 0.086
     - 0.183
     - 0.179
   * - Via1 to Via4
     - 2
     - 20
     - 16
     -
     -
     -

The extraction's resistances match the rules file (0.44 ohm/um on Metal2 to Metal5) and the
technology LEF's 20 ohm per cut, to within 1% in a least-squares fit. The platform's Metal5
capacitance is less than half of what extraction gives, and Metal5 carries 35% of the length of
the worst paths' nets. Its layer resistances are 1.4 to 5.8 times too high, which partly offsets
the via resistance that is ten times too low.

The proposed values are a least-squares fit of the nominal extraction against the global
route's own lengths, over the 12,475 signal nets with at least 100 um of global route. They
therefore allow for detailed routes being shorter and having fewer vias than the global route,
which is why the via value sits below 20 ohm. The routed-length column comes from the 698 sampled
signal nets. A second sample gave 0.154, 0.165, 0.160 and 0.198 fF/um, so single layers are
known to about 0.02 fF/um, while the sums over a class agree within 1%. The Steiner values are
fitted the same way against Steiner length.

.. list-table:: Steiner-tree values (set_wire_rc, nominal)
   :header-rows: 1

   * - Nets
     - R platform (ohm/um)
     - R proposed
     - C platform (fF/um)
     - C proposed
   * - signal
     - 2.07
     - 1.26
     - 0.173
     - 0.189
   * - clock
     - 2.49
     - 2.48
     - 0.145
     - 0.146

Signal values come from nets with at least 300 um of Steiner length (0.186 fF/um and 1.10 ohm/um
over 2,768 nets), nudged towards the worst paths' own nets (0.193 fF/um and 1.27 ohm/um). The
clock fit agrees with the platform's clock values, so only the corner scaling is new there.

Correlation by net class
~~~~~~~~~~~~~~~~~~~~~~~~

Ratio of the estimate to the nominal extraction, summed over each class.

.. list-table::
   :header-rows: 1

   * - Class
     - Quantity
     - Global route, platform
     - Global route, proposed
     - Placement, platform
     - Placement, proposed
   * - worst paths, routed 200 um and more (60)
     - C
     - 0.76
     - 0.94
     - 0.90
     - 0.98
   * -
     - R
     - 0.90
     - 1.00
     - 1.65
     - 1.13
   * -
     - wire delay
     - 1.02
     - 1.09
     - 2.17
     - 1.50
   * - worst paths, all (198)
     - C
     - 0.81
     - 0.94
     - 0.91
     - 0.99
   * - ordinary signal (500)
     - C
     - 0.99
     - 1.00
     - 1.01
     - 1.10
   * -
     - R
     - 0.81
     - 1.07
     - 0.84
     - 0.79
   * - clock (150)
     - C
     - 1.10
     - 1.03
     - 0.96
     - 1.00
   * -
     - R
     - 0.87
     - 1.06
     - 0.90
     - 1.02

The platform's values are close on ordinary nets and 24% short of capacitance on the long nets
that set the worst paths. The proposed values bring those within 6%.

Causes
~~~~~~

For the 60 long nets of the worst paths the extracted slow-corner capacitance is 5,893 fF and
the platform estimate 3,993 fF. The gap splits as follows.

- Layer capacitance: +1,180 fF, nearly all of it Metal5.
- Slow-corner scaling of the extraction: +631 fF.
- Route length: -136 fF. The detailed routes are 3% shorter than the global routes (6% over all
  198 path nets, 13% on ordinary nets). Among path nets over 100 um, none is routed more than 1%
  longer than its global route, so the detours around the SRAM strips are already in the global route.
- Remainder: +225 fF.

Resistance differs by only 10% on these nets, because the high layer resistances and the low
via resistance cancel. We checked the effect on timing by changing one group of values at a
time on the global-route estimate, on the 50 worst endpoints.

.. list-table:: Mean of estimated minus extracted setup slack, 50 worst endpoints
   :header-rows: 1

   * - Estimate
     - Mean (ns)
     - Step (ns)
   * - global route, platform values
     - +1.425
     -
   * - vias at 20 ohm
     - +1.416
     - -0.009
   * - layer capacitance of the second sample (Metal5 0.198 fF/um)
     - +0.518
     - -0.898
   * - layer resistance at 0.44 ohm/um
     - +0.516
     - -0.002
   * - capacitance times 1.12 (slow corner)
     - -0.105
     - -0.621

Capacitance on Metal5 and the corner scaling account for the whole gap. The estimate with the
routed-length fit ends 0.1 ns pessimistic because the global routes are longer than the
detailed routes, which the proposed global-route fit takes out.

Path slack
~~~~~~~~~~

Functional mode, setup at the slow corner and hold at the fast corner. Register endpoints only,
because in a session with both corners the forwarded clocks mix corners. The proposed values
were read from ``flow/layer_rc.tcl`` in a session with both corners, as the flow runs.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup (ns)
     - 50 worst setup, estimate optimistic by (ns)
     - 50 worst hold, estimate optimistic by (ns)
   * - extraction, slow or fast
     - -1.204
     -
     -
   * - nominal extraction, no scaling
     - -0.539
     - 0.619 mean
     -
   * - global route, platform values
     - +0.054
     - 1.425 mean, 0.855 to 1.997
     - 0.076 mean, 0.123 at most
   * - placement, platform values
     - -0.317
     - 1.152 mean, 0.727 to 1.733
     - 0.079 mean, 0.216 at most
   * - global route, proposed
     - -1.383
     - 0.218 mean, -0.296 to 0.712
     - 0.009 mean, 0.066 at most
   * - placement, proposed
     - -1.489
     - 0.140 mean, -0.293 to 0.780
     - 0.068 mean, 0.176 at most

The platform estimate at global route gives +0.054 ns, the figure with which run 007 entered
detailed routing. With the proposed values the worst setup slack at global route is 0.18 ns
more pessimistic than extraction, and over the 1,141 endpoints that were compared it is
pessimistic by 0.22 ns on average. On the 50 worst endpoints it is still optimistic by 0.22 ns
on average, because their nets run in the crowded channels beside the SRAM strips and carry
about 6% more capacitance per micron than the fit.

Margins
~~~~~~~

The layer values remove the systematic error, and the margins cover what is left on the worst
endpoints.

- Setup margin 0.25 ns at placement, clock tree and global route (now 0.05 ns). It covers the
  mean and median residual of the 50 worst endpoints at global route (0.22 and 0.25 ns). The
  80th percentile is 0.49 ns, so post-route repair must still be planned for.
- Hold margin 0.07 ns at the clock tree and global route (now 0.05 ns). The largest residual on
  the 50 worst hold endpoints at global route is 0.066 ns. At placement it is 0.176 ns, but hold
  is repaired again at global route.
- The route entry floor stays at -0.25 ns, read on the proposed values.

Notes
~~~~~

- ``flow/layer_rc.tcl`` scales capacitance per scene by name (``*slow*`` 1.12, ``*fast*``
  0.88), so it serves both the stages with corners ``slow`` and ``fast`` and the ECO with its
  mode scenes. A session without such scenes gets nominal values.
- The cut resistances set by ``setRC.tcl`` do not reach the extraction. Both SPEF files of run
  007 give 20 ohm per via, with or without the LEF values restored first.
- Not checked: a full rebuild with the new values, the shift and mbist modes, the typical
  corner, and estimates on nets added by repair. Metal1 values are not fitted, because
  global routes hardly use Metal1.

Link outputs and slip pointer
-----------------------------

``make links`` (``flow/links.tcl``) reads ``4_cts.odb`` and writes ``4_1_links.odb`` in three
OpenROAD sessions, each with one corner's Liberty alone, because a session with both corners
gives the forwarded clocks the other corner's latency.

- The board is told that the link outputs hold for 3.7 ns after each rise of their forwarded
  clock. The outputs leave on the falling edge of ``clk`` through the same pad type as the
  clocks, and with 5% OCV, ``clk`` edges down to 0.3 ns and the 2% duty tolerance of the
  constraints the window at slow after the tree is only 2.3 to 3.3 ns (run 020). The slow and
  then the fast session put ``sg13g2_dlygate4sd3_1`` cells between the boundary-scan mux and
  each pad until the hold slack on the placement estimate is at least 0.3 ns at that corner, at
  most six a pin. A last slow session checks that every link output keeps that hold slack and
  the 0.25 ns setup margin. The fast corner decides, because a delay cell gives 0.65 ns at slow
  and only 0.27 ns at fast.
- The sample port's slip pointer (``sync_fall``) is taken on the falling edge of ``clk``, and
  the specification places the slip at the pins. The core clock reaches that stage about 1 ns
  later than the Gray bits do at slow, so the slow session puts ``sg13g2_dlygate4sd1_1`` cells
  ahead of each first stage until the bits arrive as long after their ``adc_clk`` edge at the
  pin as the clock after its falling edge at the pin, within half a cell. The cells scale
  less than the tree between corners, so the fast corner keeps about 0.6 ns of the skew.

Every added cell is marked don't-touch, and the ECO stage leaves the forwarded-clock outputs
out of repair, so the cells reach the final layout as placed here.

Global routing
--------------

``make groute`` (``flow/groute.tcl``) routes ``4_1_links.odb`` globally on Metal2 to Metal5 and
writes ``5_1_groute.odb``. The layer adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15
on Metal4 and Metal5, which keeps Metal2 free for the detailed router. The router gets 50
congestion iterations and must finish without overflow. Parasitics then come from the global
routes. ``repair_design`` and setup and hold repair (0.05 ns margins) run inside an
incremental global route, so that moved and added cells are legalized and their nets routed
again. ``repair_design`` there keeps data nets under half the kit's 2.5 ns slew limit
(``-slew_margin 50``). In run 021 the compare tree of ``sched_sram1``'s BIST collar, spread along
its SRAM's edge, crossed 800 um to its fail register with three single-strength nets at 1.3 to
2.1 ns of slew at slow, inside the full limit, and setup repair could not mend the path by
sizing (-0.31 ns, below the -0.25 ns floor of the route stage). With the margin the stage added
752 buffers (0.6% of cell area) and every path inside the core met (+0.257 ns at the route
stage's entry). The reports are those of the clock tree stage, on global-route parasitics, and the
congestion report is written beside the log.

Before the first global route every SRAM input gets an ``sg13g2_antennanp`` diode, placed just
outside the halo in front of its pin, and every gate that an SRAM output drives gets one beside
it (``place_sram_diodes`` in ``flow/antennas.tcl``). This is needed because the SRAMs' LEF views
carry only part of their own metal and gate area, and the kit's rule counts a driver or diode only
from the layer that joins it to the gate. ``check_antennas`` therefore passes nets across an
SRAM's edge that break the rule in the GDS. The step adds only the diodes that are missing, so it
runs again after repair in this stage and before legalization in every ECO round. An SRAM pin
counts as served by a diode on its net within 115.6 um (the halo and 20 rows), a gate by one
within 37.8 um (10 rows). The diodes add 1.1 fF each.

Decap
-----

``make decap`` (``flow/decap.tcl``) fills the globally routed database with decap cells and
writes ``5_2_decap.odb``. ``analyze_power_grid`` runs first, because ``insert_decap`` fills
the rows of highest drop first. The Liberty gives no capacitance for the decap cells, so the
target is an area: 10.5% of the standard-cell area (logic, flops, buffers, ties and spares).
The stage fails below 10% or with any decap cell inside an SRAM halo. The first run placed
9,173 cells for 10.50%, none in a halo.

Detailed routing
----------------

``make route`` (``flow/route.tcl``) routes ``5_2_decap.odb`` in detail on Metal2 to Metal5,
with Metal1 for pin access only, and writes ``5_3_route.odb``.

- The stage starts only if setup at global route is above its floor of -0.25 ns, without the outputs
  timed against the forwarded clocks. With both corners loaded, a forwarded clock takes the
  fast corner's latency against slow data, about 4 ns too pessimistic on ``mod_sym``. Those
  outputs are judged one corner at a time in sign-off.
- Antenna repair puts diodes on the nets still in violation and routes again, for at most
  the set number of rounds.
- Fill cells follow, then the supply connections and ``check_placement``.
- The stage fails on an unrouted net. It reports the router's violations, the clock latency,
  setup and hold on extracted parasitics (one RCX corner), and slew, capacitance and fanout
  violators.

The first run routed in 12.3 minutes and took 24.3 with two antenna rounds, and ended with no
router or antenna violation.

Post-route repair
-----------------

``make eco`` repairs the routed database in rounds and keeps the best one. Each round has two
sessions:

- ``flow/eco_extract.tcl`` extracts the last database (``5_3_route.odb`` for round 0,
  ``5_4_eco_N.odb`` after that) in a session of its own and writes its SPEF files. Extraction
  rewrites the routed wires, and the router can't read them back, so the database that is
  extracted is never the one that is repaired and written.
- ``flow/eco.tcl`` reads that database with its SPEF files, defines the six scenes (three
  modes at two corners), and prints the extracted worst setup and hold slack of every scene
  and the number of pins over their slew and capacitance limits (output pads, which carry the
  board's 5 pF, are not counted). It then runs ``repair_design``, buffers the nets that repair
  left over a limit, runs setup repair and hold repair, legalizes the new cells, routes the
  touched nets again, repairs antennas, fills, and writes ``5_4_eco_N+1.odb``.

A new round follows while the worst setup slack rises by more than 5 ps or the violator count
falls, up to ``last_round`` (3) in ``flow/eco.tcl``, and the rounds stop at the first one with
no slew or capacitance violator and setup and hold met. A round that repairs a few hundred nets
costs about 20 minutes, most of it in the router's passes over the whole design. The best round is the one with the least negative sum of
worst setup and worst hold slack, then the fewest violators. A last session moves the signal
ports to Metal5 on that round's database and writes ``5_5_eco.odb`` and ``5_5_eco.def``, which
``make antennas`` takes on (Antennas on the GDS). Every
round's database and log is kept, and the rounds are listed in ``5_4_eco_rounds.txt``. The
stage ends on a line of extracted figures, for example::

    EXTRACTED AFTER ROUND 1: setup ... ns hold ... ns slew violators ... cap violators ...

Repair buffers
~~~~~~~~~~~~~~

In run 007 the repair stage printed a worst setup slack of -0.101 ns, and sign-off read
-0.90 ns at the slow corner. The worst paths ran through buffers that this stage had added:
``load_slew9746`` (``sg13g2_buf_1``) drove 405 fF with 2.08 ns of slew, and ``fanout9735``
(also ``buf_1``) drove 212 fF. None of them is in ``5_3_route.odb``. The cause is the
parasitics that the resizer sees in this stage. It reads the extracted SPEF, but it has no
estimate of its own (EST-0027), so a net that it adds or splits is timed without its new wire
until it is routed. A ``buf_1`` looks strong enough for a load that is only pins. An estimate
can't be added in the same session, because ``estimate_parasitics`` replaces the extracted
parasitics of every net, and reading the SPEF again did not restore them (the worst setup
slack stayed at -1.81 ns against -3.17 ns extracted).

We fixed it in two ways:

- Repair buffers start at ``sg13g2_buf_2`` (``set_dont_use`` on ``sg13g2_buf_1`` in this
  stage only).
- Every round extracts again, so the next round's ``repair_design`` and setup repair see the
  nets that the last round added as they were routed.

BIST data hold
~~~~~~~~~~~~~~

Sign-off read -0.093 ns of hold at the slow corner (and -0.066 ns fast) from
``rq_sram3.bist_data_q[1]`` to ``A_BIST_DIN[14]`` of the macro, in every mode, since the
macro's hold arc on its BIST inputs applies whether or not BIST is selected. The macro needs
0.76 to 0.83 ns of hold at the slow corner on these pins. On ``5_3_route.odb`` with extracted
parasitics the path met with 0.555 ns, because ``fanout6357`` (``buf_1``) drove 113 fF with
0.70 ns of slew. Run 007's repair split that net, so after routing ``fanout6357`` drove 8 fF
and the path arrived 0.57 ns earlier. The repair stage saw no hold miss there. The rounds fix this in the same way as the buffers: the next
extraction shows the split net, and the next hold repair adds its delay with the hold margin
of ``flow/settings.tcl``. We have not reproduced run 007's own view of this path. The figures
fit a split net that was still timed on its old network, and not one timed at its pin load,
which would have shown the miss.

Figures
~~~~~~~

Measured on run 007's routed database with four threads, with up to three rounds allowed.

Round 0 is the routed database. Setup and hold are the worst over the six scenes, and the
violators are counted over all scenes.

=====================  ===========  ==========  ===========  ==========  ==========
figure                 round 0      round 1     round 1      round 2     round 2
                       extracted    repaired    extracted    repaired    extracted
=====================  ===========  ==========  ===========  ==========  ==========
setup, func slow (ns)  -1.204       -0.101      -0.462       0.011       not run
setup, shift slow (ns) -3.170       0.076       0.112        0.112       not run
hold, slow (ns)        -2.491       0.144       -0.093       0.135       not run
hold, fast (ns)        -1.156       -0.057      -0.065       -0.130      not run
slew violators         277                      56                       not run
cap violators          42                       25                       not run
=====================  ===========  ==========  ===========  ==========  ==========

Round 1 added 55 buffers in ``repair_design`` (now ``sg13g2_buf_2`` and ``buf_8``, where run
007 had ``buf_1``: ``load_slew9746`` is a ``buf_8``) and 141 hold buffers, and routed 768 nets
again. Its detailed route took 12.1 minutes on four threads, and two antenna rounds brought the
routing to 31.2 minutes with no router violation. Round 2, on round 1's extraction, repaired
39 nets (4 buffers, 3 resized), met setup in its own view and hold at the slow corner, including
``A_BIST_DIN[14]``. Its fast hold miss is ``mod_sym[4]``, an output port, which hold repair
left alone (RSZ-0064). Round 2 was stopped during its route, so ``final.odb`` of this
measurement is round 1.


Sign-off on round 1 (``signoff run --only timing``, one corner at a time with its own
extraction) against run 007:

=================================  ==============  ==============
figure at the slow corner          run 007         round 1
=================================  ==============  ==============
setup, func (ns)                   -0.904          -0.370
failing setup endpoints            184             32
setup read by the repair stage     -0.101          -0.462 (extracted)
hold, every mode (ns)              -0.093          -0.093
slew violators                     65              56
capacitance violators              30              25 (18 on A_DOUT)
=================================  ==============  ==============

The stage's last figure now lies within 0.1 ns of sign-off, where it was 0.8 ns too good.
No repair buffer is over its limit (``load_slew9746`` is now a ``buf_8``). The remaining
capacitance violators are 18 A_DOUT pins (up to 102.6 fF) and 7 logic outputs. The slew
violators are still led by ``_138597_/A1`` at 3.43 ns. Round 2 would have repaired them and the
BIST hold miss, but it was not routed, so neither is confirmed by sign-off.

Electrical repair
~~~~~~~~~~~~~~~~~

After run 009's single round, sign-off found 58 pins over their slew limit and 7 over their
capacitance limit at the slow corner, in every mode. Two causes left them there.

- The constraints hold ``u_tap.extest`` and ``u_tap.pin_capture`` at 0 (board-test
  operations that no mode times), and ``repair_design`` skips a net whose driver is constant.
  ``pin_capture`` runs from one ``sg13g2_sdfrbpq_1`` to 30 capture gates in two groups on the
  west and east sides of the pad ring (0.39 pF of wire, 3.07 ns of slew against 2.507 ns).
  The nets switch in EXTEST and SAMPLE, so the stage lifts the case analysis on both outputs
  for ``repair_design`` and sets it again before timing repair. A mode's constraints are
  edited through one of its scenes (``sta::set_cmd_scene``), because ``set_mode`` left the
  command mode on the last mode read.
- ``repair_design`` judges a net by its Steiner tree and the layer values, while the
  violation comes from the extracted route. Where the route detours, the tree meets the limit
  and the net is left as it was. In run 009, ``_025333_`` had 165 fF of wire between pins 400
  um apart, driven by an ``o21ai_1``, and ``_022415_`` 334 fF from an ``a21o_1``. The stage
  now takes every net that was over a limit before repair and that repair did not change,
  and puts an ``sg13g2_buf_4`` halfway between its driver and the centre of its loads, driving
  all the loads. The stage also takes the fitted layer values (``flow/layer_rc.tcl``) after
  the platform's, as the other stages do.

The stage's own worst slack had been the forwarded-clock groups' (``mod_clk``, ``host_clk``),
which mix corners when both are loaded (-0.32 ns on ``mod_valid``, met at sign-off). It could
not tell a clean round from one with a real miss, so in the trial below the first round stopped
with a recovery miss of -0.059 ns that sign-off confirmed. Those groups are now printed beside
the worst slack and left out of it, and setup and hold repair leave the forwarded-clock ports
alone (``set_false_path`` to those clocks in this session only, since sign-off times them one
corner at a time with 0.68 ns of setup and 3.0 ns of hold to spare). Setup repair on a
database routed by an earlier round stopped with RSZ-0074 (an incremental global route that
reaches only some pins of a net), so after that error it runs again without buffering.

Measured on run 009's routed database (run 010), at eight threads:

=====================  ===========  ==========  ===========  ==========  ===========
figure                 round 0      round 1     round 1      round 2     round 2
                       extracted    repaired    extracted    repaired    extracted
=====================  ===========  ==========  ===========  ==========  ===========
setup, slow (ns)       -1.118       0.034       -0.059       0.268       0.270
hold, fast (ns)        -1.145       0.052       0.016        0.070       0.070
slew violators         110                      0                        0
cap violators          14                       0                        0
buffers, repair        45 and 9                             0
hold buffers           99                                   3
nets routed again      423                                  8
routing (min)          11.0                                 5.2
=====================  ===========  ==========  ===========  ==========  ===========

Round 0 of this trial ran before the scene fix, so its case analysis was lifted in the
``mbist`` mode only, which was enough for ``repair_design`` to see ``pin_capture``. Rounds 1
and 2 ran with the stage as committed. Round 0's setup figure is the worst over the scenes
without the forwarded-clock groups
(shift mode before repair). The round 1 recovery miss is the reset path to the modulator
symbol registers through ``fanout10289`` (``buf_2``, 255 fF, 0.81 ns of slew), which the round-0
repair had created from a net of nine loads. Round 2 sized it up.

Read-data registers
~~~~~~~~~~~~~~~~~~~

``flow/sram_capture.tcl`` runs in the placement stage before repair and detailed placement. It
finds every macro by its master (``RM_IHPSG13_*``), follows each A_DOUT pin's net to the
register that it loads, and moves that register to the pin's column, one row outside the halo
on the pin edge. It moved all 448 registers of the ten macros. With placement parasitics the
largest A_DOUT load fell from 63.8 fF (run 007's ``3_place.odb``) to 13.8 fF, and the worst
setup slack after placement stayed at -0.78 ns. This has not yet been through routing, so the
routed figure (102.6 fF at the slow corner in run 007) is still to be measured.

The signal ports are moved from their bond pads' TopMetal2 to the same bond pads' Metal5, so no
signal lies above the routing layers. The bond pad carries every metal, and no wire is routed
to a port.

The routing stage writes its database before it extracts for its own report, for the same
reason. Written after extraction, the first routed database lost every patch, and the GDS had
62,368 minimum-area markers on via landings (run 004).

Forwarded-clock ports in the stage timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modulator outputs (``mod_sym``, ``mod_valid``, ``mod_tx_en``) and the host outputs are
timed against ``mod_clk`` and ``host_clk``, which are generated clocks on their own output
ports. With propagated clocks the capture edge of such a check carries the whole forwarded
path, from the ``clk`` pad through the trunk, the H-tree and the divider register to the output
pad. In run 018 that is 7.07 ns for ``mod_clk`` at the slow corner, against 2.97 ns of ``clk``
insertion at the falling-edge output registers. This difference is why sign-off passes
``mod_tx_en`` with 3.52 ns of setup slack.

The tree, global-route and ECO stages load both corners in one session (``define_corners slow
fast`` in ``flow/common.tcl``, six scenes in ``flow/eco.tcl``). OpenSTA then takes the
generated clock's source latency once for early and once for late arrivals over all corners,
not per corner. The launch side of each path keeps the corner under analysis, and the capture
side does not:

- setup at the slow corner takes the fast corner's early latency of ``mod_clk`` (2.96 ns in
  place of 7.07 ns),
- hold at the fast corner takes the slow corner's late latency (7.84 ns in place of 3.29 ns).

The capture path printed under ``Corner: slow`` is, cell for cell, the one that a session with
the fast Liberty alone prints, and the hold check shows the reverse. Setup on these ports
therefore reads about 4.1 ns low and hold about 4.5 ns low. ``host_clk`` is affected in the
same way, but its outputs keep over 9 ns of setup slack even in the mixed view, so only their
hold shows a miss.

The capture side of ``mod_tx_en`` after the tree (``4_cts.log``, both corners)::

                         25.53   25.53   clock mod_clk (rise edge)
     1    0.03    0.07    0.05   25.58 ^ pad_clk/p2c (sg13g2_IOPadIn)
     6    0.22    0.27    0.29   27.28 ^ u_core.u_relay.u_framer.mod_clk$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2    5.00    0.98    1.64   28.92 ^ pad_mod_clk/pad (sg13g2_IOPadOut16mA)
                                 -0.92   slack (VIOLATED)

and at sign-off (``timing/func/slow_1p08V_125C/setup.rpt``, slow Liberty alone)::

                             25.5300   25.5300   clock mod_clk (rise edge)
     1   21.1705    0.1176    0.1197   25.6497 ^ pad_clk/p2c (sg13g2_IOPadIn)
     6  155.2321    0.5073    0.6542   29.0553 ^ u_core.u_relay.u_framer.mod_clk$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2 5000.0000    2.0843    3.5424   32.5977 ^ pad_mod_clk/pad (sg13g2_IOPadOut16mA)
                                        3.5195   slack (MET)

We reproduced both views in OpenROAD sessions on run 018's databases. Each session reads the
database, the SDC (``func`` mode on ``final.odb``, flow mode on ``4_cts.odb``) and either both
Liberty sets under ``define_corners`` or one set alone. ``final.odb`` takes sign-off's
extracted SPEF of each corner, and ``4_cts.odb`` the placement estimate with the layer values,
as the tree stage does.

.. list-table::
   :header-rows: 1

   * - session
     - ``mod_tx_en`` setup, slow (ns)
     - ``mod_sym[7]`` hold, fast (ns)
     - ``host_tx_data[1]`` hold, fast (ns)
   * - sign-off, one corner a session
     - +3.5195
     - +3.851
     - +3.843
   * - ``final.odb``, one corner a session
     - +3.519
     - +3.851
     - +3.843
   * - ``final.odb``, both corners
     - -0.614
     - -0.713
     - -0.617
   * - ``4_cts.odb``, one corner a session
     - +3.491
     - +3.627
     - +3.664
   * - ``4_cts.odb``, both corners (stage log in parentheses)
     - -0.915 (-0.92)
     - -1.173 (-1.17)
     - -0.813 (-0.81)
   * - ECO scenes, round 2 database
     - -0.004
     - -0.023
     - +0.074

The ECO session mixes the capture side in the same way. Its misses are smaller because its
output pad pins carry no load (``pad_mod_tx_en/pad`` at 0.000 pF and 2.994 ns, against 5 pF
and 4.065 ns at sign-off), which we have not traced further.

What repair did
^^^^^^^^^^^^^^^

- Placement times with ideal clocks, where the forwarded clocks have no latency at all, so
  ``mod_tx_en`` was the last endpoint of its setup repair too (-0.888 ns). Between
  ``3_2_stitch.odb`` and ``3_place.odb`` the ten modulator output registers and the ``mod_clk``
  divider register went from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, most likely by setup
  repair, since the log names no instance. The host registers kept ``sg13g2_sdfrbpq_1``.
  ``repair_design`` placed ``wire3265`` and ``wire5249`` (``sg13g2_buf_8``) on the long nets to
  the ``host_rx_ready`` and ``host_clk`` pads.
- The tree and global-route stages run ``repair_timing`` for setup and hold on the mixed view.
  Both setup repairs ended on ``mod_tx_en`` with the ten modulator ports still under the setup
  margin, and both hold repairs ended on ``mod_sym[7]``. After the tree, the setup TNS that is
  left (-4.30 ns) and the hold TNS (-17.61 ns) are those of the forwarded ports alone (-4.30
  and -17.59 ns summed over them in the stage's own report).
- The ECO stage sets ``set_false_path -to`` both forwarded clocks before repair, so its repair
  leaves them alone.

The last lines of the two repairs in ``4_cts.log``::

       final |       1 |      32 |        7 |      0 |    16 |    +0.0% |   -0.913 |       -4.3 |       -4.3 |     10 | mod_tx_en
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |    1868 |            0 |    +1.5% |  -1.181 | -17.721 | mod_sym[7]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and in ``5_1_groute.log``::

       final |       0 |       3 |        6 |      0 |     3 |    +0.0% |   -0.678 |       -3.1 |       -3.1 |     10 | mod_tx_en
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |     372 |            0 |    +0.3% |  -1.134 | -16.420 | mod_sym[7]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Neither stage changed these paths. We traced every forwarded output from its register to its
pad in each database from ``3_place.odb`` to ``final.odb``, and found the same cells and masters
in all of them. Legalization moved a few of them by at most 8 um (``u_bsr.g_drive[0].u_mux``).
No setup or hold buffer sits on these nets in ``final.odb``:

.. list-table::
   :header-rows: 1

   * - port
     - output register
     - cells to the pad
   * - ``mod_sym[7:0]``, ``mod_valid``, ``mod_tx_en``
     - ``u_core.u_relay.u_framer.<port>$_DFF_NN0_`` (``sg13g2_sdfrbpq_2``)
     - ``u_bsr.g_drive[0..9].u_mux`` (``sg13g2_mux2_2``)
   * - ``host_tx_data[7:0]``, ``host_tx_valid``
     - ``u_core.u_host_if.u_tx.tx_*$_DFF_NN0_`` (``sg13g2_sdfrbpq_1``)
     - ``u_bsr.g_drive[10..18].u_mux`` (``sg13g2_mux2_2``)
   * - ``host_rx_ready``
     - ``u_core.u_host_if.rx_ready$_DFF_NN0_`` (``sg13g2_sdfrbpq_1``)
     - ``u_bsr.g_drive[19].u_mux`` (``sg13g2_mux2_2``), ``wire3265`` (``sg13g2_buf_8``)
   * - ``mod_clk``
     - ``u_core.u_relay.u_framer.mod_clk$_DFF_PN0_`` (``sg13g2_sdfrbpq_2``)
     - none
   * - ``host_clk``
     - ``u_core.u_host_if.host_phase[1]$_DFF_PN0_`` (``sg13g2_sdfrbpq_1``)
     - ``wire5249`` (``sg13g2_buf_8``)

The modulator outputs had no setup room in the same view (+0.06 ns at best, under the 0.25 ns
setup margin), so hold repair could not add delay there. The log does not say why it also left
the host outputs, which had setup room, and we did not test it. The cost in run 018 was repair
effort on endpoints that it could not mend, and stage reports whose worst slack was a forwarded
port (-0.92 ns after the tree) rather than the worst register path (+0.25 ns).

Hand-off views
^^^^^^^^^^^^^^

``flow/handoff.mk`` starts one OpenROAD session per view, and ``load_database`` in
``flow/handoff.tcl`` reads one corner's Liberty without ``define_corners``. Every Liberty view,
SPEF and mode SDC is therefore written with one corner loaded, and the timing models drop the
generated clocks before ``write_timing_model``. The read-back of the models loads all three
corners together, but those models hold no generated clock. In run 018 their arrivals fall from
slow to fast as they should (``mod_tx_en`` 11.960, 9.271 and 7.865 ns).

Revision 2.1
^^^^^^^^^^^^

The tree and global-route stages set ``set_false_path -hold -to [get_clocks {mod_clk
host_clk}]`` before ``repair_timing``, and the links stage judges those outputs' hold one
corner at a time (Link outputs and slip pointer, below). The global-route stage also makes the
forwarded-clock outputs false paths for its setup repair alone, as the route stage's entry
check leaves them out of its figure. The rest waits for a later revision:

- ``flow/cts.tcl`` also leaves the forwarded clocks out of setup repair, and both stages print
  the two groups beside the worst slack instead of inside it.
- ``flow/place.tcl`` does the same for its setup repair, because an ideal clock carries no
  forwarded latency and sign-off did not need the larger output registers.
- Each stage report takes the forwarded ports' slack from a session with one corner loaded, as
  sign-off does, so that a real miss on these ports is seen before sign-off.
- The ECO scenes get the 5 pF board load on the output pads checked before their
  forwarded-port figures are used.

GDS and hand-off views
----------------------

``flow/handoff.mk`` streams ``final.def`` with the kit's layer map and cell GDS into
``merged.gds``, adds the kit's seal ring (``sealring.gds``) and runs ``scripts/fill_gds.py``,
which writes ``final.gds``.

- Activ and GatPoly are filled in units of an Activ square under a poly bar, kept 1.2 um from
  every cell outline.
- Metal1 to Metal5 are filled from the free space itself, because the routing leaves it in
  channels too narrow for a fixed grid of squares. The space is cut by a 5 um mesh into
  pieces of at most 4.55 um and each piece is opened to the minimum fill width. A piece that
  still has a width or space pair under the fill rules is dropped, a pair between two corners
  included (one such piece, 0.9998 um wide corner to corner, failed M2Fil.a1 in run 021's
  first sign-off). Metal3 to Metal5 get lower targets, since the SRAM and pad metal already bring them near the maximum
  density.
- TopMetal1 and TopMetal2 take the kit's fill rectangles on a fixed grid.
- With this fill every density rule of the deck passes, and the seal ring and the fill add no
  marker.

The hand-off views (``flow/handoff.tcl``) go to ``build/divest_isl/handoff``: the GDS, an
abstract LEF, the netlist without physical-only cells, a Liberty view and a SPEF for each
corner, each written in a session of its own, and the SDC of each mode as the timer read it.
Each SPEF takes the technology LEF's cut resistances, with capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast corner as sign-off reads it, and ``make handoff`` reads every
view back into the tool that consumes it (`integration notes <integration.rst>`__).

Antennas on the GDS
-------------------

The SRAMs' LEF views carry only part of their own metal and gate area, and the kit's rule counts
a driver or diode only from the layer that joins it to the gate, so ``check_antennas`` can pass a
net that breaks the rule in the GDS. We therefore check the streamed GDS itself with
``scripts/check_antenna_gds.py``. It runs the kit's KLayout antenna deck, changed in a copy
written to the build folder at run time. Each layer's metal counts towards a gate's ratio unless
diffusion (a driver or a diode) joins the gate by that layer, and the deck's flag that lifts the
whole net once any diode is present is dropped. The limit is the kit's ratio of 200 for metal and
its via ratio, with no tolerance. The check fails on any item, on a report that lacks the deck's
rules and on a run that does not end. It took 16 to 17 minutes on the whole die in run 022.

``make antennas`` (``flow/antenna_eco.tcl``) turns ``5_5_eco.odb`` into ``final.odb`` in rounds.
Each round streams the database to GDS and checks it, and then puts a diode beside every pin that
the GDS check or ``check_antennas`` finds over the limit. A GDS gate is a transistor, so it is
taken to the input pins of its cell that lie over it. The diode goes into the free site nearest
straight above or below the pin, where the router joins the two on Metal2, and a decap cell in
that site gives up its place. Repair's own diodes can land a few rows off in the crowded channels
between the SRAMs, where the router joined them to the gate only on Metal3. The nets with new
diodes lose their wires and are routed again, and the rounds end when one adds no diode (at most
three). ``make signoff`` checks ``final.gds`` once more (``make check-antenna-gds``).

The check's bad input (``tests/cases/antenna_fault.py``) is an ``sg13g2_inv_1`` whose input
carries a 400 um^2 Metal2 plate and no diode, a ratio of 1,654.7 from Metal2 up, on which the
check must fail. The same cell with an ``sg13g2_antennanp`` joined to the plate through Via1 must
pass.

The sign-off command's antenna check runs ``check_antennas`` on the routed database and does not
see these nets, so the item stays listed in ``signoff/pending`` with this check standing in.

Checks in CI
------------

``make ci-flow`` runs the flow through global placement and scan stitching and fails on any of
the following.

- A supply net that ``check_power_grid`` finds unconnected, in the ``pdn`` stage.
- In each of the modes ``flow``, ``func``, ``shift`` and ``mbist``
  (``flow/check_constraints.tcl``): a name in the SDC that matches nothing, and an
  unconstrained endpoint. The scan inputs of flops that are not stitched yet and the
  forwarded clock ports are left out of the second count.
- ``scripts/check_floorplan.tcl`` on the stitched database: the starting utilization
  (52% within a point), a square die, ten SRAMs with their planned orientation (R0 or MX),
  fixed, on the manufacturing grid, inside the core, in their planned region and at least
  47.56 um from every core edge, halos clear of rows and of other SRAMs, 78 pads on their
  planned sides with the modulator and host transmit data in their halves of the east edge,
  ``clk`` the westmost pad of the south edge, five VDD and five VSS core pads with one of each
  on every side, signal layers within Metal1 to Metal5, the supply ring and grid on TopMetal1
  and TopMetal2, and the chains of ``scan_chains.txt``: two, balanced within one flop, every
  flop in the database, none in the TAP, the boundary-scan register or a spare group, and
  neither ending on a synchronizer's first stage.

The check is seen to fail on ``tests/cases/floorplan_faults.tcl``, which turns ``rq_sram0``
by 90 degrees, pushes ``srch_sram0`` against the west core edge and swaps two east pads::

   CHECK_DB=build/divest_isl/3_2_stitch.odb CHECK_EDIT=tests/cases/floorplan_faults.tcl \
     openroad -no_init -exit scripts/check_floorplan.tcl

The chain part fails on ``tests/cases/scan_chains_faults.txt`` (given as ``CHECK_CHAINS``), a
list of three unequal chains with a TAP register, a flop that doesn't exist and two chains
that end on synchronizer first stages.
