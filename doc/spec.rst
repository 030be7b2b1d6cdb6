DIVEST-ISL specification
========================

DIVEST-ISL is the baseband chip of an inter-satellite-link terminal. It takes 8-bit complex
samples from the Ka-band converter, searches for the peer's spreading code, tracks it with
early, prompt and late correlators, and time-stamps each slot so that two terminals can
exchange records and solve for range and clock offset. It also sends the terminal's own code,
with relay data spread over it, to the modulator, and it is configured by packets on a
byte-wide host port.

The chip is one flat design in IHP SG13G2 with 78 pads, ten single-port SRAMs and about
32,000 standard cells. The core clock runs at 117.5 MHz. The top module is ``divest_isl``,
which holds the pad ring, the TAP and ``isl_core``. This specification describes revision 2.0,
and the revision history at the end gives what changed since 1.1.

The board sees the chip as described in `the interface page <interface.rst>`__, and the
signals between units are in `the unit interface page <units.rst>`__. Each unit has its own
specification under ``doc/spec/``, linked from the unit table below. The review cases that
shaped the design are listed in `the design review <design_review.rst>`__, and board-level
notes are in `the integration notes <integration.rst>`__.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core clock ``clk``
     - 117.5 MHz, 8.51 ns
   * - sample clock ``adc_clk``
     - 58.75 MHz, 17.02 ns, two core cycles per sample
   * - chip rate
     - 29.375 Mcps, four core cycles and two samples per chip
   * - code period
     - 1,023 chips, 2,046 samples, 4,092 core cycles (34.8 us)
   * - hypotheses in flight
     - 2 x LANES, 32 at the built LANES = 16
   * - one dwell over one Doppler bin
     - ceil(1,023 / (2 x LANES)) code periods
   * - hand-off
     - at most 16 core cycles from the last accumulation write to the first prompt sample

The converter clock is derived on the board from the same reference as ``clk``, so its rate is
locked at half the core rate. Its phase is unknown and drifts with temperature, so all
transfers from it are treated as asynchronous.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - memories
     - planned cells
     - specification
   * - sample port
     - ``smp_port``
     -
     - 900
     - sample port
   * - search wipe-off
     - ``srch_nco``
     -
     - 800
     - `search <spec/search.rst>`__
   * - lane bank
     - ``srch_bank``, ``srch_lane``
     -
     - 12,500
     - `search <spec/search.rst>`__
   * - search accumulator
     - ``srch_accum``
     - srch_sram0, srch_sram1
     - 2,500
     - `search <spec/search.rst>`__
   * - tracking channel
     - ``trk_chan``
     -
     - 4,500
     - tracking
   * - ranging and time
     - ``rng_time``
     - rec_sram0, rec_sram1
     - 1,800
     - ranging
   * - slot sequencer
     - ``slot_seq``, ``code_port``
     - sched_sram0, sched_sram1
     - 1,800
     - `sequencer <spec/sequencer.rst>`__
   * - relay framer
     - ``relay``
     - rq_sram0 to rq_sram3
     - 1,800
     - `relay <spec/relay.rst>`__
   * - host interface
     - ``host_if``, ``bus_stage``
     -
     - 2,000
     - `host <spec/host.rst>`__
   * - TAP and boundary scan
     - ``tap_ctrl``, ``bsr``
     -
     - 800
     - `test <spec/test.rst>`__
   * - memory BIST
     - ``mbist``, ``mbist_collar``
     - all ten
     - 1,500
     - `test <spec/test.rst>`__
   * - wrappers
     - ``sram_512x32``, ``sram_512x64``, ``sram_256x64``, ``clk_gate``, ``clk_mux``,
       ``sync_2ff``, ``reset_sync``
     -
     - 200
     -

The planned total is about 31,000 cells. Everything except the TAP, the converter input
registers and the write side of the sample FIFO runs on ``clk``.

Samples enter ``smp_port``, cross into ``clk`` and are tagged with the time counter. The
search path (``srch_nco``, the lane bank and ``srch_accum``) and the tracking channel both
take the tagged samples. A search that ends in an acquisition slot hands its peak to
``trk_chan``, whose code epochs and loop state are logged by ``rng_time``. ``slot_seq`` walks
the schedule and switches the search, tracking and transmit for each slot, and ``code_port``
serves code words from the active frame to all three. ``relay`` sends the own code to the
modulator. ``host_if`` turns host packets into register accesses and relay queue writes.

Sample path
~~~~~~~~~~~

The converter pins are registered on ``adc_clk`` and written into an eight-entry FIFO. The
``clk`` side pops it on a free-running one-in-two enable, starting once two samples are held,
and never on arrival. This absorbs a cycle of synchronizer jitter either way and gives the lanes
exactly two cycles per sample.

The pop enable comes from its own toggle flop. After each reset a phase detector on ``adc_clk``
sets its phase once, and that phase is reported in status. Aligning the time counter never
touches this flop, because a pop enable tied to the counter's lowest bit would move by a cycle
whenever the counter is loaded at the other parity.

Each popped sample is tagged with the 48-bit time counter. The register stages from the
converter pins to the tag are fixed in the RTL, so the pin-to-timestamp latency is one constant
count for each reported phase, the same on RTL and on every netlist. No flow step may retime
these registers, and the same holds for the path from the transmit time stamp to the
``mod_sym`` pins. A slip of the schedule by a sample, seen by a second copy of the write pointer
taken on the falling edge of ``clk``, sets a sticky lock-lost flag, and a search that sees it
marks its result invalid.

Search
~~~~~~

The bins are code phases 0 to 1,022, one chip apart. A dwell runs ceil(1,023 / (2 x LANES))
groups of one code period each, and group g holds bins 2 x LANES x g upwards. Hypotheses past
bin 1,022 in the last group are masked from the writes and from the peak, so each bin gets
one energy per dwell. Bin 1,023 is never written.

A lane holds hypotheses 2k and 2k+1 and spends one core cycle on each, so one shared adder per
component serves both. At the start of each group the code delay line is
parallel-loaded with the group's 2 x LANES chips (modulo 1,023), so each hypothesis integrates a
whole code period. The wiped sample and the code taps reach the lanes through two register
stages, one at the bank root and one per group of eight lanes.

At the end of a period all accumulators move into their dump registers in one cycle. The dump
registers then shift towards ``srch_accum`` as a chain, one lane every two cycles. Even bins
live in srch_sram0 and odd bins in srch_sram1, so each lane's pair of results goes to both
macros at once and each macro does one read-modify-write every two cycles. A group therefore
drains in 2 x LANES cycles (64 at LANES = 32) of its 4,092. Sums saturate. During the final
dwell a running peak (value and bin, the lower bin on a tie) is updated at each write, so the
peak is final one cycle after the last write.

The search time over one Doppler bin follows LANES. LANES is set after the first synthesis,
within 16 to 40, and any value in that range must work.

.. list-table::
   :header-rows: 1

   * - LANES
     - groups per dwell
     - core cycles per dwell
     - time per dwell
     - masked hypotheses
   * - 16
     - 32
     - 130,944
     - 1,114 us
     - 1
   * - 24
     - 22
     - 90,024
     - 766 us
     - 33
   * - 32
     - 16
     - 65,472
     - 557 us
     - 1
   * - 40
     - 13
     - 53,196
     - 453 us
     - 17

The cycles per dwell are ceil(1,023 / (2 x LANES)) x 4,092. The plan assumed LANES = 32,
which gives 16 x 4,092 = 65,472 cycles, and set a search goal of 66,000 cycles, leaving 528 for
the drain of the last group. The goal counts ``SRCH_T_LASTWR`` minus ``SRCH_T_START`` of a search
of one dwell. It leaves out the start, which takes 263 or 264 cycles from ``srch_start`` to
``SRCH_T_START``, and the 2 cycles from the last write to ``srch_done``.

The first synthesis gave about 45,200 logic cells at LANES = 16 and about 54,000 at
LANES = 32, so LANES = 16 comes nearest the 32,000-cell estimate and is the value built. A
dwell then takes 32 x 4,092 = 130,944 cycles, twice the planned search time, and the search
goal in the sign-off limits is set for LANES = 16 at 131,000 cycles per dwell. The testbench
measured 130,980 cycles on release 1.1 (run 011), so the goal is met.

Hand-off
~~~~~~~~

The peak bin gives the tracking code NCO its starting code phase by one modular addition with
the search's sample count, and the carrier NCO takes the searched Doppler bin. The code word is
read as an urgent request, which ``code_port`` grants ahead of the other readers of the active
frame.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - final peak compare
     - 1
   * - code phase arithmetic
     - 1
   * - load of both NCOs
     - 1
   * - read of the code word that holds the prompt chip at the first sample
     - 4
   * - total
     - 7 of 16

The count is 7 for every prompt position, because the word requested is the one that the prompt
reaches by the first sample, not the one it holds at the request. A read of the channel in
flight at the hand-off delays the request and makes the count at most 11. The compare and the
load are not pipelined further.

Tracking and ranging
~~~~~~~~~~~~~~~~~~~~

The tracking channel's loops are described in the tracking specification. The time counter counts
core cycles and is loaded on the first synchronized slot pulse after the host arms it.

Each slot writes one record of 256 bits, as two 64-bit words at consecutive addresses in each
of rec_sram0 and rec_sram1, so the log holds 256 records as a ring. A record holds the
slot-pulse time, the time of the tracked code epoch and the time of our transmitted code
epoch (48 bits each), the code phase (26 bits), the carrier phase (32 bits) and C/N0 (16 bits).
These take 3 x 48 + 26 + 32 + 16 = 218 bits, which is why a 128-bit record cannot hold them,
and the remaining 38 bits carry the slot index and status. The bit layout is given in the
ranging specification. Record r word w is read at 0x0400 + 4r + w. The host writes the peer's
record, and the unit returns range as the half sum and clock offset as the
half difference of the two 64-bit one-way figures.

Schedule, relay and host
~~~~~~~~~~~~~~~~~~~~~~~~

Each frame SRAM holds one frame of up to 128 schedule entries and up to eight codes. The host
writes only the next frame and then commits it. From the commit until the swap, host writes
to the next frame are refused with a status, and without a commit the active frame repeats.

In a transmit slot the framer sends the own code at two symbols per chip, spread with relay
data at one bit per code period, and sends idle frames when its queue is empty, so ``mod_valid``
stays high for the whole slot. ``mod_tx_en`` stays high for one ``mod_clk`` period after the
last symbol, as the relay specification gives. A data bit that changes inside a search dwell
cancels the peak near the middle of the code period, so an entry's DATA_OFF flag makes the
framer send the bare code. DATA_OFF must be set in every transmit slot during which the peer
acquires.

A configuration packet carries one address and at most 64 data bits. It is held in the parser
and written only after its CRC passes, so a packet with a corrupted address changes nothing.
Relay packets are checked against their queue's free space at the header, and a packet that
does not fit is drained and counted so that the link never stalls.

Memories
--------

All ten memories are single-port IHP macros with a BIST port. None is rotated, because their
supply pins are vertical Metal4 bars that the horizontal Metal5 straps must cross. Their pins
are on the bottom edge in R0.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - unit
     - place and orientation
   * - rec_sram0, rec_sram1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - ``rng_time``
     - north strip, R0, pins facing south
   * - sched_sram0, sched_sram1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - ``slot_seq``
     - south strip, MX, pins facing north
   * - srch_sram0, srch_sram1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - ``srch_accum``
     - west pair, srch_sram1 R0 above srch_sram0 MX, accumulator between
   * - rq_sram0 to rq_sram3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - ``relay``
     - east block, rq_sram0 and rq_sram1 R0 above rq_sram2 and rq_sram3 MX, framer between

Each wrapper ties A_DLY to 1, registers address, data and enables one cycle before the macro,
and captures A_DOUT in flops at the pin edge with no logic in between. In test mode the wrapper
returns its registered write data in place of A_DOUT, so scan capture does not read the array.
A_BIST_CLK and A_CLK take the same clock.

SRAM read budget
~~~~~~~~~~~~~~~~

The read path runs from A_CLK to the capture flop beside the pins. The access times below are
the A_CLK to A_DOUT delays of the kit's slow-corner Liberty (1.08 V, 125 C) at a clock slew of
0.19 ns and a load of 0.01 pF. The setup is that of the scan flop (sg13g2_sdfrbpq_1) in the
kit's slow-corner standard-cell Liberty at the same slews.

.. list-table::
   :header-rows: 1

   * - ns
     - 512x64
     - 512x32
     - 256x64
   * - period
     - 8.51
     - 8.51
     - 8.51
   * - setup uncertainty
     - -0.25
     - -0.25
     - -0.25
   * - access, slow corner
     - -6.50
     - -6.46
     - -5.24
   * - 5% late derate on the access
     - -0.33
     - -0.32
     - -0.26
   * - capture flop setup
     - -0.30
     - -0.30
     - -0.30
   * - wire from A_DOUT to the flop
     - -0.05
     - -0.05
     - -0.05
   * - slack
     - 1.08
     - 1.13
     - 2.41

At the far corner of the Liberty table (0.6 ns clock slew, 0.064 pF) the 512x64 access is
6.73 ns and the slack drops to 0.84 ns. We therefore allow no logic between A_DOUT and its
capture flop and no load beyond that flop. The clock tree may let a macro's clock pin lead its
capture flops by up to 0.4 ns, which adds to this slack. The input side has room for that lead,
because the largest input setup of the three macros at the slow corner is 0.85 ns and their
input registers sit beside the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``, ``mbist``
     - ``shift``
   * - ``clk``
     - pad ``clk``, south edge, westmost slot
     - 8.51 ns
     - 50 ns
   * - ``adc_clk``
     - pad ``adc_clk``, west edge
     - 17.02 ns
     - not used
   * - ``tck``
     - pad ``tck``, south edge
     - 50 ns
     - 50 ns
   * - ``mod_clk``
     - ``clk`` / 2, forwarded on its pad
     - 17.02 ns
     - 100 ns
   * - ``host_clk``
     - ``clk`` / 4, forwarded on its pad
     - 34.04 ns
     - 200 ns

Only ``clk``, ``adc_clk`` and ``tck`` clock registers. The modulator and host links run on
``clk`` with one-in-two and one-in-four enables in phase with the forwarded clocks, and each
multicycle path that this needs has an assertion in the RTL. The forwarded clock dividers are
reset by the synchronized ``rst_n`` alone, so both clocks keep running through a memory BIST
run. Uncertainty is 0.25 ns for setup and 50 ps for hold on all clocks, with 5% derating.

``adc_clk`` reaches the sample domain through ``clk_mux``, which selects ``clk`` in test mode.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clk_gate`` (sg13g2_slgcp_1) with its test enable on ``test_mode``, so
scan opens every gate. The gates are of two kinds.

- Unit gates stop a lane group with its register stage (``group_en``) and the tracking channel
  while they are idle. Two more load the relay framer's code word registers
  (``current_word``, ``next_word``), which have no load condition of their own.
- Bank gates sit in front of every register bank of 16 or more ``clk`` flops that has a load
  condition. The gate's enable is that load condition (for a bank inside a gated unit, ANDed
  with the unit's enable), and the flops keep the condition as well, so the function is the
  same with the gate open or closed. Such banks are found in ``host_if`` and the bus stages,
  ``relay``, ``rng_time``, ``slot_seq``, the capture tag of ``smp_port``, ``srch_nco``, the
  lane bank, ``srch_accum`` and ``trk_chan``.

There are 82 gates in all, 77 of them bank gates, in front of 5,647 of the 8,846 flops. The ``tck`` and ``adc_clk``
domains, the reset synchronizers, the SRAM wrapper registers and every bank that loads in each
cycle stay on the ungated clock. The bank table and the power plan are in
`the power note <power.rst>`__.

Resets
------

There are three resets, each active low.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 4 ``adc_clk`` periods, 68.08 ns
   * - ``adc_rst_n``
     - sample domain
     - 4 ``adc_clk`` periods, 68.08 ns
   * - ``trst_n``
     - TAP
     - 2 ``tck`` periods, 100 ns

Each reset is asserted asynchronously and released through a ``reset_sync`` in its own domain.
The synchronized resets reach their flops through buffer trees built by the flow, and the
recovery and removal checks cover their delay.
The minimum lengths assume that ``clk`` and ``adc_clk`` run during ``rst_n`` and ``adc_rst_n``,
and ``tck`` during ``trst_n``.

Either side of the sample FIFO in reset holds the other side's pointers in reset through a
two-flop synchronized copy, so neither side sees a stale pointer. The copy must pass two edges
of the other side's clock, a third edge clears the pointers, and a fourth covers the unknown
phase between the clocks. Counted in the slower clock this is 4 x 17.02 = 68.08 ns (eight core
cycles), and it applies to both ``rst_n`` and ``adc_rst_n``. The TAP needs two ``tck`` edges,
which is 100 ns. The other units need one cycle of their clock.

A reset of one domain alone does the following.

- ``rst_n`` resets all ``clk`` units. ``mod_clk`` and ``host_clk`` stop low, both host links
  and the modulator outputs are idle, the time counter loses its alignment, and no samples are
  delivered. The SRAM contents are kept. A memory BIST run in progress ends, and a BIST request
  left set in the TAP starts no new run until it is cleared and set again.
- ``adc_rst_n`` resets the converter registers and the FIFO write side. The ``clk`` side stops
  popping, and after the release the phase detector chooses the pop phase again and the pop
  restarts at a fill of two.
- ``trst_n`` puts the TAP into Test-Logic-Reset, which selects IDCODE and drops a BIST request.
  The BIST controller then ends a running run on ``clk`` with its usual idle cycles. The
  functional logic is not touched.

No port accepts a transfer while the logic behind it is in reset. ``host_rx_ready``,
``host_tx_valid``, ``mod_valid`` and ``mod_tx_en`` are low, and samples are dropped.

A memory BIST run holds the functional ``clk`` units in reset with their memory ports idle,
switches A_BIST_EN on a ``clk`` edge with an idle cycle on each side, runs March C- on all ten
macros, and restarts the units through reset when it ends. The modulator pins go low at a
rising edge of ``mod_clk`` after the hold starts, as the relay specification gives, and
``mod_tx_en`` follows one period later after its usual tail. ``trst_n`` never drives A_BIST_EN.
The run overwrites all ten SRAMs, so the host must load the frames again afterwards.

In test mode the reset synchronizers are bypassed, so scan controls the resets directly.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what is timed
   * - ``func``
     - 0
     - 0
     - all functional paths at 117.5 MHz, the TAP at 20 MHz
   * - ``shift``
     - 1
     - free
     - scan shift and capture at 20 MHz on ``clk``, the TAP at 20 MHz
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with A_BIST_EN held at 1, so the BIST ports and collars are timed at
       117.5 MHz

In ``shift`` mode ``scan_en`` is left unconstrained, so capture paths are timed as well as the
shift. The sample domain runs on ``clk`` through ``clk_mux`` and is synchronous with the rest of
the core, so this mode has no crossing exceptions.

Pads
----

The pads are kit I/O cells, 80 um wide and 180 um deep. Inputs use sg13g2_IOPadIn, outputs
sg13g2_IOPadOut16mA and ``tdo`` sg13g2_IOPadTriOut16mA. The board load on each output is
5 pF. This is above the 2.1 pF limit in the pads' Liberty but inside their tables, so the
output pad pins are listed as macro pins in the sign-off limits.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - ports
     - pads
   * - converter
     - west
     - ``adc_clk``, ``adc_i[7:0]``, ``adc_q[7:0]``, ``adc_rst_n``
     - 18
   * - modulator
     - east, south half
     - ``mod_clk``, ``mod_sym[7:0]``, ``mod_valid``, ``mod_tx_en``
     - 11
   * - host
     - north
     - ``host_clk``, ``host_rx_data[7:0]``, ``host_rx_valid``, ``host_rx_ready``,
       ``host_tx_valid``, ``host_tx_ready``
     - 13
   * - host
     - east, north half
     - ``host_tx_data[7:0]``
     - 8
   * - payload
     - north
     - ``slot_pulse``
     - 1
   * - clock and reset
     - south
     - ``clk`` (westmost), ``rst_n``
     - 2
   * - TAP
     - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
   * - test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 6
   * - core supply
     - west 2 + 2, other sides 1 + 1
     - VDD, VSS
     - 10
   * - I/O supply
     - north, south
     - IOVDD, IOVSS
     - 4

The ``clk`` pad is fixed by the board's clock routing, which carries over from the previous
terminal. Budgets at the pins are given in the sign-off limits and explained in the
integration notes.

Each side holds a row of pad slots between two 180 um corner cells. Seen from the die edge, a
side has 70 um of seal-ring offset and a 70 um bond pad before the pad cell, as set by the
flow's IHP platform. On the 2,570 um die derived below, the row between the corners is
2,570 - 2 x (70 + 70 + 180) = 1,930 um, which holds 24 pads at the 80 um pad pitch.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - total
     - slots
     - free
   * - west
     - 18
     - 4
     - 22
     - 24
     - 2
   * - east
     - 19
     - 2
     - 21
     - 24
     - 3
   * - north
     - 14
     - 4
     - 18
     - 24
     - 6
   * - south
     - 13
     - 4
     - 17
     - 24
     - 7

The die is core-limited. The west side would run out of slots only below a die of
22 x 80 + 640 = 2,400 um.

Floorplan
---------

Sizes
~~~~~

The starting utilization is the cell area of the netlist entering placement (after scan
replacement, before any repair buffer) plus the area of the ten SRAMs, over the core area
inside the core ring. It is 52%.

- SRAMs, from the datasheet sizes: 6 x 79,719.90 + 2 x 150,102.40 + 2 x 93,180.53
  = 964,885 um^2, or 0.965 mm^2.
- Standard cells after scan replacement: 0.85 mm^2. This is the plan's estimate. It counts the
  scan flop at 63.50 um^2 against 48.99 um^2 for the plain flop, about 0.145 mm^2 more for
  10,000 flops.
- Core area: (0.85 + 0.965) / 0.52 = 3.49 mm^2, a square of 1,868 um. We use 1,870 um, about
  495 rows of 3.78 um, which gives 51.9%.
- Die: each side adds 70 um of seal-ring offset, 70 um of bond pad, 180 um of pad cell and
  30 um for the core ring, 350 um in all, so the die is 1,870 + 2 x 350 = 2,570 um square.

Core and die are recomputed from the first synthesis, and the flow's floorplan check holds the
placed database to 52% within one point. The first synthesis at LANES = 16 gave 0.831 mm^2 of
scan-mapped cells, so the flow sizes the core at 1,858.56 x 1,859.76 um and the die at
2,580 um square, for a starting utilization of 51.95% (run 001 in ``runs/``).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - standard cells
     - about 45,200 logic cells
     - first synthesis at LANES = 16 (plan's estimate 31,000)
   * - LANES
     - 16
     - set to bring the count nearest 32,000 (plan's estimate 32)
   * - scan-mapped cell area
     - 0.831 mm^2
     - first synthesis (plan's estimate 0.85 mm^2)
   * - SRAM area
     - 0.965 mm^2
     - kit datasheets
   * - core
     - 1,858.56 x 1,859.76 um
     - derived above from the first synthesis (1,870 um from the estimate)
   * - die
     - 2,580 um square
     - derived above from the first synthesis (2,570 um from the estimate)

Macros with their 40 um halos cover about 1.62 mm^2 of the core. That leaves 1.88 mm^2 of rows
for 0.85 mm^2 of cells and 0.085 mm^2 of decap, a local density near 50%.

Placement
~~~~~~~~~

::

                        north pads: host links, slot_pulse
      +--------------------------------------------------------------------+
      |   [ rec_sram0  R0             ]      [ rec_sram1  R0             ] |
      |            host_if                            rng_time             |
      |   [ srch_sram1  R0 ]                                               | east, north half:
      |      srch_accum  <-- dump chain --   LANE BANK          trk_chan   | host_tx_data
   w  |   [ srch_sram0  MX ]    root          groups of eight              |
   e  |                         srch_nco                                   |
   s  |   smp_port  ------>                 [ rq_sram0 R0 ][ rq_sram1 R0 ] |
   t  |                                              relay framer          | east, south half:
      |   tap, mbist   slot_seq, code_port  [ rq_sram2 MX ][ rq_sram3 MX ] | modulator
      | clk   [ sched_sram0  MX           ]  [ sched_sram1  MX           ] |
      +--------------------------------------------------------------------+
       clk pad, southwest corner         south pads: rst_n, TAP, test

- Each SRAM has a 40 um halo and faces the logic it serves with its pin edge. Macros along the
  core edge are set off it by their halo plus two rows (47.56 um), and spare groups use those
  rows.
- The north strip is 47.56 + 191.34 + 40 = 279 um deep and 1,744 um wide. The south strip is
  206 um deep. The middle band between them is 1,385 um tall.
- The south strip is pushed east against its edge set-off, which leaves about 130 um in the
  southwest corner for the clock trunk and the test logic.
- With halos and set-offs the search pair is 504 um wide and the relay block 1,001 um, which
  leaves only 365 um across the core where both sit at one height. We therefore place them at
  different heights. The relay block sits low on the east beside the modulator pads, and the
  search pair sits high on the west with ``smp_port`` below it.
- The lane bank takes the middle, with its root at the west end beside the search accumulator
  and ``srch_nco``. Its dump chain ends at ``srch_accum`` between the two search SRAMs.
- Channels between macros get soft placement blockages so that global routing does not
  overflow at their mouths. The SRAMs block Metal1 to Metal4, so the bank's sample broadcast
  and dump buses use the channels beside them.
- Signals use Metal1 to Metal5.
- Spare groups (two flops, two NAND2, two NOR2, two inverters and a MUX2, inputs tied, outside
  the scan chains) are placed after global placement on a grid of at most 280 um. The farthest
  core point from a grid node is then 280 / sqrt(2) = 198 um. A node that falls on a macro
  moves to the nearest free row, and the coverage script checks the whole core at 10 um steps.

Clock tree
----------

The core clock enters at the southwest corner and has to reach all flops and SRAM clock pins
within 3.5 ns at the slow corner, with at most 0.7 ns of skew over all of them.

- A buffered trunk on Metal5 runs from the pad to the core centre.
- An H-tree spreads it from the centre to sixteen taps, one at the middle of each 467.5 um tile
  of a four by four grid over the core. A tap that falls on a macro moves to the nearest free
  rows, and the branch lengths are balanced again.
- Below each tap the tree builder connects the sinks with a fanout of at most 8.

About 10,000 flops and the 20 SRAM clock pins give some 625 sinks per tap, which takes four
levels at fanout 8 (8^3 = 512 < 625). A bank gate hangs one level above its registers and
drives a tree of its own, clustered by place, two or three buffers deep. Bank gates inside a
lane group or the tracking channel run on the free-running clock with the unit's enable in
their own, so no two gates are in series.

The delay estimate below uses sg13g2_buf_8 from the kit's slow-corner Liberty driving 0.5 mm
of clock wire (0.072 pF at the flow's clock wire capacitance) and the next buffer. That is
about 0.18 ns of cell delay and 0.05 ns of wire delay, or about 0.5 ns per mm.

.. list-table::
   :header-rows: 1

   * - segment
     - length
     - slow corner
   * - input pad (sg13g2_IOPadIn)
     -
     - 0.20 ns
   * - trunk, pad to core centre
     - 925 + 965 = 1,890 um
     - 0.95 ns
   * - H-tree, centre to a tap
     - 467.5 + 467.5 + 233.75 + 233.75 = 1,403 um
     - 0.80 ns
   * - below a tap, four levels with the clock gate
     - up to 470 um
     - 1.00 ns
   * - insertion
     - about 3,760 um to the far corner
     - 2.95 of 3.5 ns

The 0.7 ns skew budget includes the planned lead of up to 0.4 ns at the SRAM clock pins, which
leaves 0.3 ns for the mismatch of the tree itself. We aim at 0.1 ns between taps and 0.2 ns
below a tap.

Power
-----

TopMetal1 (vertical) and TopMetal2 (horizontal) carry the core ring and a grid over the core,
fed from the ten core supply pads. Metal5 straps run horizontally under the grid and cross the
SRAMs' vertical Metal4 supply bars, where they take the macros' supply. Metal1 rails run along
the rows. Decap of at least 10% of the standard-cell area (0.085 mm^2 on the estimate, about
6,700 sg13g2_decap_8) is inserted before detailed routing, outside the SRAM halos.

The IR limit is a static drop of at most 2% per rail at 1.25 times the power of the peak
workload (full search with every lane dumping, tracking on, relay queues streaming). Static drop
is linear in current, so the limit at the workload's own power is 2% / 1.25 = 1.6%, and the
testbench's workload run is that peak workload. At the typical corner (1.20 V), where sign-off
measures it, 1.6% is 19.2 mV. We share it out for the grid design as follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - share
   * - pads, core ring and TopMetal grid
     - 5 mV
   * - Metal5 straps and via stacks down to Metal1
     - 5 mV
   * - Metal1 rails between straps
     - 9 mV

Most of the budget goes to the lower levels, because the top-metal mesh has a low sheet
resistance (0.021 and 0.0145 ohm per square) and there is a VDD pad on each side.

Test
----

Full scan uses two balanced chains of about 5,000 flops each, stitched by placement on
``clk``. The sample domain joins them through ``clk_mux`` in test mode, so no lock-up latch is
needed. The TAP, the boundary-scan register and the spare flops are left out of the chains.

A boundary-scan cell sits on every functional signal pad except the clock pads, the TAP pins and
the test pins. Private TAP instructions start memory BIST and read its result. A project script
writes the BIST run as a serial vector format file, and a testbench run replays it on the RTL
and on the netlists. The registers, the instructions and the run sequence are in
`the test specification <spec/test.rst>`__.

Sign-off
--------

There is one level, ``divest_isl``, flat. Its limits are in ``signoff/divest_isl.limits.toml``,
and the command's checks are not repeated. Revision 2.0 must keep 0.05 ns of setup and hold
slack, recovery and removal included, in every mode and corner. Project scripts measure the
rest:

- insertion delay and skew of ``clk`` at each corner,
- starting utilization, pad sides and supply pads,
- decap share and placement, and spare coverage,
- scan shift through both chains,
- an Icarus run in which no control output is unknown after reset.

RTL freeze
----------

The RTL of release 1.1 was frozen at commit 1f723ff. The last changes before that freeze came
from the first whole sign-off runs: a byte merge in ``relay`` that Yosys and Verilator read
differently, and registers that synthesis merged across the SRAM wrappers and inside the
search, which left distant macros on one flop and kept the netlist from pairing with the RTL.
A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test,
given in its commit message and in ``runs/``.

For revision 2.0 the RTL takes the ``mod_tx_en`` tail in ``rly_framer`` and the bank gates.
It behaves as revision 1.2 at every port and register.

One change was made after the 1.1 freeze, for the setup misses of run 007. Its slow-corner
setup report (mode func, 8.51 ns) has 184 failing endpoints, worst -0.90 ns, in these groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ns)
   * - ``host_if`` answer CRC (``u_tx.build_crc``)
     - 6
     - -0.90
   * - ``relay`` abort counts
     - 63
     - -0.89
   * - ``host_if`` packet data (``data_q``, named ``reg_wdata`` in the netlist)
     - 36
     - -0.76
   * - ``smp_port`` capture tag
     - 27
     - -0.61
   * - ``slot_seq`` register read data
     - 25
     - -0.57
   * - ``smp_port`` lock-lost flag and capture valid
     - 2
     - -0.56
   * - ``host_if`` transmit FIFO
     - 16
     - -0.54
   * - ``relay`` framer byte read (SRAM enable, byte queue and lane, busy)
     - 7
     - -0.23
   * - ``trk_chan`` miss count
     - 2
     - -0.08

The host paths start at ``type_q``. ``reg_we`` was the compare ``type_q == 0x01``, and the read
flag selected the 64 enables of ``data_q`` while an access waited. Both crossed the die to every
unit's address decode and on to 64-bit register enables. ``data_q`` was at the same time the
bus write data, loaded by units across the die, and the source of the answer's CRC. The four
abort counts, and the four drop counts, shared one incrementer whose operand ``open_queue``
selected, so a 2-bit select fanned out to 64 mux inputs ahead of a 16-bit carry chain.

The change has three parts:

- ``host_if`` registers the packet class (``is_write_q``, ``is_read_q``, ``is_relay_q``) with
  ``type_q``, and loads ``reg_wdata`` as a register of its own with the request, zero for a
  read. ``data_q`` now feeds only the parser, the own registers and the transmit path.
- ``isl_core`` places a ``bus_stage`` in front of each of the six units on the bus. A stage
  loads the request's address, write flag and data only for its own unit's addresses and
  raises the unit's ``reg_req`` one cycle after the bus request. It is reset by the core
  reset. The answers are not staged.
- ``relay`` registers the abort and drop events one-hot by queue and gives each queue its own
  incrementers. Counts, saturation and clearing keep their cycles.

Ports, the register map and the packet format are unchanged. Every register access takes
effect, and is answered, one ``clk`` cycle later, which the unit pages give. The host waits
32 cycles for an ack and the slowest unit answers within 17, so no answer changes otherwise.
The pin-to-timestamp latency and the hand-off bound do not use the register bus.

We worked these cases through the change:

- ``rng_time`` already registers its decode a cycle after its ``reg_req``, and a write that
  waits for a range request reads ``reg_we`` and ``reg_wdata`` until its ack. The stage holds
  both until the unit's next access, and the host sends no new request before the answer.
- A unit now sees only requests to its own addresses, so decodes that ``slot_seq`` and
  ``rng_time`` load on every request keep their last own value in between. Every use of them
  is qualified by the unit's own request or by a wait that such a request started.
- An abort is registered with the queue that ``open_queue`` names in the abort cycle. No
  header can be accepted in the cycle after an abort, so this is the queue that was counted
  before.

Revision history
----------------

- 1.1 is the first full build, from synthesis to the merged GDS.
- 1.2 adds the ``mod_tx_en`` tail as a metal-only change on the 1.1 layout. Its two tail flops
  were spare flops, without reset and outside the scan chains.
- 2.0 is an all-layer re-spin for about 20% less power at the peak workload. It keeps the
  function, pins, package, outline and floorplan of 1.2. The tail is ordinary RTL, register
  banks get clock gates, the clock tree is lighter and the reset trees are built by a flow
  stage.

1.1 and 1.2 are built from commit 848eb4c (tag v1.2).
