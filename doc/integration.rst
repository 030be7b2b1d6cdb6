Integration notes
=================

DIVEST-ISL is a square die in IHP SG13G2 with 78 pads in a kit pad ring. It needs two supplies,
two board clocks and three resets, and it forwards two clocks of its own to the modulator and to
the host. These notes give what the board and the terminal have to provide, and what the
hand-off views contain. The ports and their behaviour are in `the interface page
<interface.rst>`__, and the design is in `the specification <spec.rst>`__. The notes describe
revision 2.0, which has the pinout, pads, package and board budgets of revision 1.2 and behaves
as 1.2 at every pin.

Pinout
------

The die size, the order of the pads along each side and the centre of every bond pad are in `the
pinout page <pinout.rst>`__. That page is generated from the final DEF, so it always matches the
layout that was handed off, and no other document repeats its coordinates.

The pads are kit I/O cells, 80 um wide and 180 um deep, each with a 70 um bond pad on its outer
side. Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA and ``tdo``
sg13g2_IOPadTriOut16mA. The input pads have no pull resistors, so every input must be driven or
tied on the board.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
   * - west (22)
     - ``adc_clk``, ``adc_i[7:0]``, ``adc_q[7:0]``, ``adc_rst_n``
     - VDD x 2, VSS x 2
   * - east (21)
     - north half ``host_tx_data[7:0]``. South half ``mod_clk``, ``mod_sym[7:0]``,
       ``mod_valid``, ``mod_tx_en``
     - VDD, VSS
   * - north (18)
     - ``host_clk``, ``host_rx_data[7:0]``, ``host_rx_valid``, ``host_rx_ready``,
       ``host_tx_valid``, ``host_tx_ready``, ``slot_pulse``
     - VDD, VSS, IOVDD, IOVSS
   * - south (17)
     - ``clk`` (westmost slot), ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - VDD, VSS, IOVDD, IOVSS

The ``clk`` pad sits at the southwest corner because the board's clock routing is the same as
on the previous terminal.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - nominal
     - range
   * - VDD, VSS (core)
     - 5 + 5: ``pad_vdd_west0``, ``pad_vdd_west1``, ``pad_vdd_east``, ``pad_vdd_north``,
       ``pad_vdd_south`` and the VSS pads of the same names
     - 1.20 V
     - 1.08 to 1.32 V
   * - IOVDD, IOVSS (pad ring)
     - 2 + 2: ``pad_iovdd_north``, ``pad_iovdd_south`` and the IOVSS pads of the same names
     - 3.3 V
     - 3.0 to 3.6 V

All I/O levels are 3.3 V. Every signal pad drives and receives on IOVDD and IOVSS and takes its
core side from VDD and VSS. The on-chip static drop is held to 2% of VDD at 1.25 times the power
of the peak workload, so the board's own supply tolerance must fit inside the range above with
that drop added. Every supply pad must be bonded, because the grid's drop was computed with
current entering at all ten core pads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
   * - ``clk``
     - board reference
     - 117.5 MHz
   * - ``adc_clk``
     - converter, forwarded with its data
     - 58.75 MHz, from the same reference as ``clk``, any phase
   * - ``tck``
     - tester or board controller
     - up to 20 MHz, may be stopped low
   * - ``mod_clk``
     - chip, ``clk`` / 2
     - 58.75 MHz
   * - ``host_clk``
     - chip, ``clk`` / 4
     - 29.375 MHz

``adc_clk`` must stay at exactly half the ``clk`` rate, since the sample FIFO pops one sample
every two core cycles. Its phase may drift freely. ``LOCK_LOST`` is set, before the strobe of
the sample concerned, when the drift moves a tag by the specification's rule: in RTL exactly
then, and on the layout within the slip pointer's skew (sample port specification, Phase and
latency). ``mod_clk`` and ``host_clk`` stop low while ``rst_n`` is asserted and keep running
through a memory BIST run.

At its pin ``clk`` must have a high time of 48% to 52% of its period and edges of 0.3 to 1.0 ns.
The link outputs leave on its falling edge, and their hold window below is timed over that
range.

Forwarded clocks
----------------

``mod_clk`` and ``host_clk`` leave the chip on sg13g2_IOPadOut16mA pads, like the data they
time. Each comes from a divider register on ``clk`` and rises on a rising edge of ``clk``. The
data of both links change on the falling edge of ``clk`` half a core cycle later.

Every output, the forwarded clocks included, is timed with 5 pF at its pin. This is above the
2.1 pF limit in the pads' Liberty but inside their delay tables. Each forwarded clock should run
point to point to one receiver, with trace and receiver together at most 5 pF. A heavier load
slows the clock and its data alike, but the budgets below were met only at 5 pF.

The hold window is the time from the forwarded clock's rising edge at its pin to the earliest
change of the data at theirs. The hand-off's timing sessions take it for each output and each
data edge, one corner at a time, with 5 pF on every output, 5% OCV (the clock edge late and the
data early), a 0.3 ns ``clk`` edge for the data and a 1.0 ns one for the clock, and a 50% duty
cycle (``handoff/divest_isl_CORNER.window``).
Run 023 gives:

.. list-table::
   :header-rows: 1

   * - outputs
     - slow
     - typical
     - fast
   * - ``mod_sym``, ``mod_valid``, ``mod_tx_en`` against ``mod_clk``
     - 4.78 to 5.41 ns
     - 4.52 to 5.09 ns
     - 4.38 to 4.87 ns
   * - ``host_rx_ready``, ``host_tx_data``, ``host_tx_valid`` against ``host_clk``
     - 4.37 to 5.14 ns
     - 4.30 to 4.93 ns
     - 4.24 to 4.75 ns

The least window, 4.24 ns on the falling edge of ``host_rx_ready`` at the fast corner, leaves
0.54 ns over the 3.7 ns that the board is given, which covers the 2% duty-cycle tolerance
(0.17 ns). Delay cells between the boundary-scan mux and each pad hold the data back, and the
constraints check the window in every mode at both sign-off corners.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - the core (``clk`` domain)
     - 68.08 ns, with ``clk`` and ``adc_clk`` running
   * - ``adc_rst_n``
     - the converter input side
     - 68.08 ns, with ``clk`` and ``adc_clk`` running
   * - ``trst_n``
     - the TAP
     - 100 ns, with ``tck`` running

All three are active low and asynchronous. At power-up, hold all three low until the
supplies are within range and both clocks are stable, then release them in any order once
each has lasted its minimum. After ``trst_n`` rises, ``tms`` must stay high for two more
``tck`` cycles.

After ``rst_n`` the host link raises ``host_rx_ready`` just after the first rising edge of
``host_clk`` and can take its first byte at the second. The sequencer is stopped and the frame
SRAMs hold no valid schedule, so the host writes the next frame, commits it while stopped, and
only then starts the sequencer. ``slot_pulse`` must be at least three ``clk`` cycles long.

Board timing budgets
--------------------

Each budget is taken at the chip's pins against the named clock at its own pin, with 5 pF on
every output. The chip launches its modulator and host outputs on the falling core edge half a
``clk`` cycle (4.26 ns) after the forwarded clock rises, and the far end captures them on the
next rising edge. At the pins the outputs stay valid for at least 3.7 ns after each rising edge
of their clock, inside the least window above.

.. list-table::
   :header-rows: 1

   * - signals
     - clock
     - chip budget
     - what the board must meet
   * - ``adc_i``, ``adc_q`` in
     - ``adc_clk``
     - valid 7.5 ns after the rising edge, held to the next one
     - converter clock-to-output plus data trace minus clock trace between 0 and 7.5 ns
   * - ``mod_sym``, ``mod_valid``, ``mod_tx_en`` out
     - ``mod_clk``
     - 8.0 ns of the period left to the modulator, held at least 3.7 ns after the edge
     - modulator setup plus data trace minus clock trace at most 8.0 ns, and modulator hold
       plus clock trace minus data trace under 3.7 ns
   * - ``host_rx_data``, ``host_rx_valid``, ``host_tx_ready`` in
     - ``host_clk``
     - valid 15 ns after the rising edge, held to the next one
     - host clock-to-output plus both traces between 0 and 15 ns
   * - ``host_rx_ready``, ``host_tx_data``, ``host_tx_valid`` out
     - ``host_clk``
     - 14 ns of the period left to the host, held at least 3.7 ns after the edge
     - host setup plus data trace minus clock trace at most 14 ns, and host hold plus clock
       trace minus data trace under 3.7 ns
   * - ``tms``, ``tdi`` in
     - ``tck``
     - valid 20 ns after the rising edge
     -
   * - ``tdo`` out
     - ``tck``
     - 15 ns of the period left to the tester
     -

Modulator enable
----------------

``mod_tx_en`` rises at the start of a transmission, 16 ``mod_clk`` periods before the first
symbol, and stays high for one ``mod_clk`` period (17.02 ns) after the last symbol. It falls
half a ``clk`` cycle after the rising edge of ``mod_clk`` that ends this tail.

- The modulator must accept ``mod_tx_en`` high with ``mod_valid`` low for that period, as it
  does for the 16 periods at the start.
- Board logic that takes the end of a transmission from ``mod_tx_en`` sees it one period after
  ``mod_valid`` falls.
- When the next transmission starts at the edge that ends the tail, ``mod_tx_en`` stays high
  without a gap.
- The same tail follows when a memory BIST run stops the output. A board reset (``rst_n``)
  clears all three pins at once.

This is the behaviour of revision 1.2. In release 1.1 ``mod_tx_en`` fell together with
``mod_valid``.

Test pins in functional use
---------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - functional use
   * - ``test_mode``, ``scan_en``
     - tied low
   * - ``scan_in[1:0]``
     - tied low
   * - ``scan_out[1:0]``
     - driven low while ``test_mode`` is low, may be left open
   * - ``trst_n``
     - pulled low, so the TAP stays in reset unless a tester drives it
   * - ``tms``, ``tdi``
     - pulled high
   * - ``tck``
     - pulled low or driven by the tester
   * - ``tdo``
     - high impedance outside Shift-IR and Shift-DR, pulled high if it must not float

``test_mode`` high bypasses the reset synchronizers and moves the converter side onto ``clk``,
so it must stay low in functional use.

Scan
----

Production test drives the two scan chains from ``scan_in[1:0]`` to ``scan_out[1:0]``. The
stitching step writes the order of every chain to
``build/divest_isl/scan_chains.txt``. Revision 2.0 is stitched anew, with the two ``mod_tx_en``
tail flops on the chains, so its patterns must be generated from its own chain file and not
from that of 1.1 or 1.2.

- ``test_mode`` is held high for the whole test. It bypasses the reset synchronizers, so
  ``rst_n``, ``adc_rst_n`` and ``trst_n`` act directly, clocks the sample domain from ``clk``,
  enables every clock gate and opens the gates on ``scan_out``.
- ``scan_en`` high shifts and low captures. It is timed as a static signal, so it must settle
  at least one ``clk`` period (8.51 ns) before the next rising edge of ``clk``.
- Shift runs at up to 20 MHz on ``clk``, with ``scan_in`` valid 20 ns after the rising edge and
  ``scan_out`` sampled by the tester 20 ns before the next one.
- The TAP, the boundary-scan register and the spare cells are not on the chains.

Memory BIST through the TAP
---------------------------

The TAP has a four-bit instruction register and the IDCODE 0x11501001. A BIST run is started
by setting the one-bit MBIST_CTL register (instruction 1000) and read through the 12-bit
MBIST_STATUS register (instruction 1001), which holds busy, done and one fail bit per SRAM. The
register layouts are in `the test specification <spec/test.rst>`__.

A run needs ``clk`` running and ``rst_n`` high. It takes 7,695 ``clk`` cycles (65.5 us), which
is 1,310 ``tck`` cycles at 20 MHz. During the run every functional unit is held in reset, so
the host link and the modulator are idle, while ``mod_clk`` and ``host_clk`` keep running. The
host link enters and leaves the hold at rising edges of ``host_clk``. A byte that the host
offers at the first of those edges is still taken and is parsed after the run, so the host
may keep sending across the start of a run, but a packet already open at that edge is lost
without an answer. The run overwrites all ten SRAMs, so the host must load its frames and
configuration again before starting the sequencer. Leaving the TAP through Test-Logic-Reset
or pulsing ``trst_n`` ends a run early and leaves done clear.

The run is delivered as ``tests/cases/mbist.svf``, written by ``scripts/gen_mbist_svf.py``. It
resets the TAP with ``trst_n``, checks IDCODE, sets the request, waits 1,600 ``tck`` cycles,
expects done with no fail bit, and clears the request. The same file is replayed by the
testbench on the RTL and on every netlist.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/divest_isl/handoff/`` and then reads each one back into the tool that consumes it. Each
view is also a make target of its own, by its path. ``make pinout`` writes the pinout page from
the final DEF and the functional, shift and BIST SDC.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - holds
     - leaves out
   * - GDS (``make gds``, copied by ``make handoff``)
     - ``divest_isl.gds``
     - the routed layout merged with the kit cells, the seal ring and fill, as checked by DRC
       and LVS, top cell ``divest_isl``
     - nothing. The SRAMs' bit cell frames that have no layout of their own stay empty
   * - LEF
     - ``divest_isl.lef``
     - abstract of the whole die as one block, with every signal pin on its bond pad
       (Metal5), the core grid as the VDD and VSS pins (TopMetal2) and Metal1 to TopMetal1
       blocked over the die
     - the inside of the die
   * - Liberty
     - ``divest_isl_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the functional mode's timing model at each corner, written in a session with only that
       corner's libraries loaded, at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
     - see below
   * - netlist
     - ``divest_isl.v``
     - the final Verilog netlist with the pad cells, clock tree, repair, spare, decap and
       antenna cells
     - cells without a Liberty view (fill, bond pads, corners and pad fillers) and every
       supply connection
   * - SPEF
     - ``divest_isl_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - resistance and coupling capacitance of every routed signal net from the kit's
       extraction rules and the technology LEF's cut resistances, coupling under 0.1 fF
       grounded. The kit's rules are nominal, so the slow file carries 12% more capacitance
       and the fast file 12% less, as sign-off reads them
     - the port nets between bond pad and pad cell, which are special wiring
   * - SDC
     - ``divest_isl_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - the constraints of each mode as the timer read them, with every port named and the
       clocks propagated
     - the variables and comments of ``constraints/divest_isl.sdc``, which gives the reasons
       for each exception

Timing model
~~~~~~~~~~~~

The Liberty view is written by OpenSTA's ``write_timing_model`` from the functional mode with
the SPEF of its corner. Before it is written the forwarded clocks are removed as clocks, so
that ``mod_clk`` and ``host_clk`` become outputs with an arc from ``clk``, and the source
latency, clock uncertainty and derating are set to zero. The board adds its own margins.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs and checks
   * - ``clk``, ``adc_clk``, ``tck``
     - minimum and maximum clock tree paths, the insertion delay to the registers
   * - ``adc_i``, ``adc_q``
     - setup and hold against the rising edge of ``adc_clk``
   * - ``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``
     - setup and hold against the rising edge of ``clk``
   * - ``tms``, ``tdi``
     - setup and hold against the rising edge of ``tck``
   * - ``scan_in``
     - hold against the falling edge of ``clk`` only
   * - ``rst_n``, ``slot_pulse``, ``adc_rst_n``, ``trst_n``
     - setup only, against ``clk``, ``clk``, ``adc_clk`` and ``tck``
   * - ``mod_sym``, ``mod_valid``, ``mod_tx_en``, ``host_rx_ready``, ``host_tx_data``,
       ``host_tx_valid``
     - delay and transition from the falling edge of ``clk``, against the output load
   * - ``mod_clk``, ``host_clk``
     - delay and transition from the rising edge of ``clk``, against the output load
   * - ``tdo``
     - delay and transition from the falling edge of ``tck``
   * - ``scan_out``, ``scan_en``, ``test_mode``
     - none, since the functional mode holds them by case analysis

The model has no internal paths, no crossing bounds, no power and no shift or BIST mode. It does
not know the multicycle relations of the links: the host inputs are captured four ``clk`` cycles
after they are launched, and the link outputs are checked one and a half or three and a half
cycles later. These relations are in the SDC and in the budgets above. The output arcs count the
clock tree from the clock pin, so a reader must propagate the clocks. With ideal clocks every
output appears early by the insertion delay of ``clk`` (3.12, 1.96 and 1.31 ns at slow, typical
and fast on release 1.1). The supply pins appear in the model as inputs without arcs.

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff`` fails when a view is missing or does not read back. Each check writes its log
to ``build/divest_isl/handoff/readback/``, and a session that prints a warning or an error fails
too.

- ``gds.log``: KLayout reads the GDS, which must have one top cell named ``divest_isl``, the
  die's outline from the DEF, the seal ring centred in it and fill shapes.
- ``abstract.log``: OpenROAD reads the technology LEF, the abstract and the three Liberty views
  as three corners. The macro must have the DEF's die size and signal pin count, and every
  corner's model every LEF signal pin. A wrapper netlist places the chip, and every output
  except ``scan_out`` must have an arc whose delay at 5 pF falls from slow to typical to fast.
  This is how a model written with several corners loaded is caught.
- ``CORNER_MODE.log`` for each corner and mode: OpenSTA reads the kit libraries of the corner,
  links the netlist (ports against the DEF's signal pins), reads the SPEF of the corner and the
  SDC of the mode, and reports the worst setup and hold slack. A net with loads that the SPEF
  does not annotate fails the check.

``make handoff-faults`` shows each check failing on a bad view: a fast model that carries the
slow delays, a SPEF without one net, an SDC line that names a port the chip does not have, a
missing LEF, and the GDS before seal ring and fill.

The read-back slacks of the revision 2.0 views (run 018), each corner timed in a session of
its own, are below. Release 1.1 (run 009) read 0.065 ns setup at slow and 0.070 ns hold at fast.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``, ``mbist``
     - 0.253 ns
     - 2.776 ns
     - 3.058 ns
     - 0.206 ns
     - 0.117 ns
     - 0.070 ns
   * - ``shift``
     - 0.910 ns
     - 3.765 ns
     - 4.891 ns
     - 0.206 ns
     - 0.117 ns
     - 0.070 ns
