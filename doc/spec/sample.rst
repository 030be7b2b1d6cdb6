Sample port
===========

The sample port (``smp_port``) takes the converter's 8-bit I and Q samples on ``adc_clk``,
carries them into ``clk`` through an eight-entry FIFO, and hands them to the search and
tracking units as a strobe on every second core cycle. The converter clock runs at exactly half
the core clock frequency, from the same reference, with an unknown phase. The FIFO absorbs
that phase, and the pop schedule is fixed once after reset, so the delay from the pins to the
time tag is one constant count of core cycles.

Data path
---------

Every register stage between the pins and the tag is fixed in the RTL. The flow must not
retime, merge or duplicate these registers, because the range bias is calibrated once against
this count.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - registers
   * - input register
     - sample domain
     - ``pin_i``, ``pin_q``, loaded on every ``adc_clk`` rising edge
   * - FIFO write
     - sample domain
     - ``fifo_mem`` entry and the Gray write pointer, on the next ``adc_clk`` edge
   * - pointer synchronizer
     - ``clk``
     - ``sync_2ff``, two stages
   * - slip pointer synchronizer
     - ``clk``
     - ``sync_fall``, a second copy of the Gray pointer for ``LOCK_LOST`` only, first stage on
       the falling edge and second stage on the rising edge
   * - pop
     - ``clk``
     - read pointer and pop toggle
   * - output register
     - ``clk``
     - ``smp_valid``, ``smp_i``, ``smp_q``

The sample domain clock is ``adc_clk`` in functional use and ``clk`` in test mode
(``clk_mux``). ``adc_rst_n`` is released through a ``reset_sync`` on that clock.

``smp_tag`` is ``time_now`` itself. It is valid in the ``smp_valid`` cycle, and a consumer that
needs the tag takes it in that cycle together with the sample.

Pop schedule
------------

The write side writes one sample per ``adc_clk`` cycle. The read side computes the fill from the
synchronized write pointer and its own read pointer. After each reset it waits until the fill
reaches two, sets the pop toggle so that the first pop is in the next cycle, and from then on
pops every second cycle on the toggle alone. A pop never waits for a sample, and the toggle is
never moved again until the next reset. Time alignment in ``rng_time`` loads ``time_now`` but
leaves the toggle alone.

A pop reads the oldest entry. Its sample leaves the output register in the next cycle with
``smp_valid`` high, so ``smp_valid`` is high on every second cycle while the port runs and never
on two adjacent cycles.

The slip pointer is the write pointer taken on the falling edge of ``clk``. In the cycle before
each pop after the first, the slip pointer minus the read pointer counts the unread samples that
were written at least 1.5 core cycles before the pop. This count is 2 as long as the capture edges
stay within their tag windows (see Phase and latency below). Any other count in a cycle before a
pop means that the schedule has slipped by a sample. It sets the sticky ``LOCK_LOST`` flag, and
``smp_lock_lost`` follows the flag. ``LOCK_LOST`` is also set when the sample stream stops because
the sample domain was reset while the port was running.

While no slip is flagged, the fill seen at a pop is 2 or 3. A pop with a fill of 0 or above 5
gives no strobe, since its entry is not safe to read.

Phase and latency
-----------------

Because the pop toggle flips every cycle and pops happen on its high cycles, all tags of a run
have the same parity. ``PHASE`` in ``SMP_STATUS`` reports that parity (bit 0 of ``time_now`` in
the strobe cycles). ``PHASE`` can change only when time alignment loads ``time_now`` with a value
of the other parity.

The latency is defined at the pins. Let ``t`` be the ``adc_clk`` rising edge at the pin that
captures a sample, and ``T`` = 8.51 ns the core period. Take the ``clk`` rising edges at the pin
that begin a cycle in which ``time_now`` has the parity ``PHASE``. The latest of those edges at
or before ``t + T/2`` begins a cycle in which ``time_now`` has the value ``N``. Then the sample's
tag is

.. math::

   \mathit{smp\_tag} = N + 8

In RTL simulation the start handshake places ``t`` in the cycle that begins at ``N`` (an
``adc_clk`` edge that coincides with a ``clk`` edge belongs to the cycle that this edge begins).
The rule with ``t + T/2`` keeps the count at 8 on netlists as long as the crossing skew
stays within half a core period. The crossing skew is the delay from the ``adc_clk`` pin to the
write pointer at the first synchronizer stage, minus the delay from the ``clk`` pin to that
stage's clock pin, plus its setup time. It is zero in RTL. In the layout the core clock's
insertion delay (at most 3.5 ns) is larger than the sample clock's, so the skew is a few
nanoseconds negative and well inside the range.

The count is 8 for both values of ``PHASE`` and for every ``adc_clk`` phase. The software adds
the fixed delays outside the chip when it calibrates the range bias.

The converter phase can drift while the port runs. The count stays 8 as long as every capture
edge stays within ``[N - T/2, N + 3T/2)`` of the ``N`` of its scheduled tag. From its start in
the cycle that begins at ``N``, ``t`` can therefore move between half a core period and one and
a half either way. Let sample ``m`` be the first whose edge has left that window, so that its tag
by the rule has moved by two. ``LOCK_LOST`` is then set about 1.5 core cycles after the capture
edge of ``m``, whichever way the phase moves, and so before the strobe of ``m``. The count at a
pop already reflects the edges of the next two or three samples, so the first strobe that sees
the flag is that of sample ``m - 3`` when the phase moves earlier and of ``m - 2`` when it moves
later.

On a netlist the slip pointer has a crossing skew of its own, taken as above at the falling edge
that clocks its first stage, and the flag turns where ``t`` plus that skew leaves the window. The
layout puts delay cells ahead of the first stages to bring the skew near zero at the slow corner.
In run 023 it is +0.05 to +0.11 ns at slow, -0.28 to -0.32 ns at typical and -0.44 to -0.48 ns at
fast. A negative skew sets ``LOCK_LOST`` that much before the tag moves when the phase moves
earlier and that much after it when the phase moves later, and a positive one the reverse. A tag
can therefore be a sample off with ``LOCK_LOST`` clear over up to 0.11 ns of earlier drift at
slow and up to 0.48 ns of later drift at fast.

The testbench measures the latency through the registers:

1. Write ``SMP_MATCH`` with a pattern and ``ARM`` set. This clears ``SMP_CAPTURE``.
2. Drive the pattern on ``adc_i`` and ``adc_q`` for one converter cycle, with other values
   around it.
3. Read ``SMP_CAPTURE``. ``VALID`` is set and ``TAG`` holds the tag of the first popped sample
   equal to the pattern. ``ARM`` is cleared by the capture.

Resets
------

The port has two resets, ``rst_n`` for the ``clk`` side (``func_rst_n`` in ``isl_core``) and
``adc_rst_n`` for the sample domain. Each side holds the other's pointers in reset through a
synchronized run flag, so neither side acts on a stale pointer:

- The read side drives ``read_run``, which the write side synchronizes. While it is low the write
  side keeps its pointers at zero and writes nothing.
- The write side drives ``write_run``, which the read side synchronizes. After its own reset the
  read side waits until it has seen ``write_run`` low, then raises ``read_run`` and waits for
  ``write_run`` to rise. The synchronizer of ``write_run`` resets to 1, so the read side cannot
  mistake its own reset value for the write side's answer.

A reset of the sample domain alone asserts asynchronously and clears the input registers, the
FIFO and the write pointer. The read side sees ``write_run`` fall two or three core cycles later.
It stops popping, clears its read pointer, sets ``LOCK_LOST`` if it was running, and waits for
``write_run`` to rise again. Up to two strobes can occur between the assertion of ``adc_rst_n``
and that moment, and their samples read as zero (one in every bench run). After ``adc_rst_n``
rises, the first strobe comes in the 16th core cycle after the one that holds the first rising
edge of ``adc_clk`` after the release. That is 16 to 18 cycles after the release, or 19 when a
crossing resolves a cycle late. The new run chooses its pop phase
afresh, and the latency is again 8.

A reset of the ``clk`` side alone clears the read side and the registers, drops ``read_run``, and
drops ``smp_valid`` at once. The write side stops and clears its pointers two ``adc_clk`` edges
later, and the port restarts through the handshake above once both sides run. The first strobe
comes 17 to 22 core cycles after ``rst_n`` rises. A register access in the first cycle after the
reset is answered normally.

Neither reset needs a minimum length beyond one cycle of its own clock, because the handshake
waits for the other side whatever the order. Both still take the minimum length of the
chip's reset table (four ``adc_clk`` periods), so that every synchronizer sees a settled level. Samples are dropped while either side is in reset or restarting.

In test mode the sample domain runs on ``clk`` and the reset synchronizer is bypassed, so scan
controls ``adc_rst_n`` directly.

Registers
---------

Each access is answered two cycles after the bus request (one after the unit's ``reg_req``). Other addresses from 0x0014 to 0x001F are
not answered.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0010
     - SMP_STATUS
     - 0
     - RO
     - 0
     - ``RUNNING``, the read side pops on its schedule
   * -
     -
     - 1
     - RO
     - 0
     - ``PHASE``, parity of ``time_now`` in strobe cycles (0 when not running)
   * -
     -
     - 2
     - RO
     - 0
     - ``LOCK_LOST``, sticky
   * -
     -
     - 7:4
     - RO
     - 0
     - ``FILL``, fill seen at the last pop
   * - 0x0011
     - SMP_CONTROL
     - 0
     - W1
     - 0
     - ``CLEAR_LOCK_LOST``; a write of 1 clears ``LOCK_LOST`` (a new slip in the same cycle wins); reads 0
   * - 0x0012
     - SMP_MATCH
     - 7:0
     - RW
     - 0
     - ``I``, pattern for ``adc_i``
   * -
     -
     - 15:8
     - RW
     - 0
     - ``Q``, pattern for ``adc_q``
   * -
     -
     - 16
     - RW
     - 0
     - ``ARM``; writing 1 clears ``SMP_CAPTURE.VALID``; cleared by a capture
   * - 0x0013
     - SMP_CAPTURE
     - 47:0
     - RO
     - 0
     - ``TAG`` of the captured sample
   * -
     -
     - 63
     - RO
     - 0
     - ``VALID``

Status fields are sampled in the ack cycle.

A write to ``SMP_MATCH`` acts in the cycle after its bus request, in which the unit's ``reg_req``
is high. A matching sample with ``smp_valid`` in that cycle is not captured, and samples from the
next cycle on are compared with the written pattern.

Timing constraints
------------------

- The Gray pointer and ``write_run`` enter ``clk`` through ``sync_2ff``, and ``read_run`` enters
  the sample domain the same way. Each path gets a maximum delay of one core period.
- The Gray pointer also enters the falling-edge first stage of ``sync_fall`` with the same
  maximum delay. The path from that stage to the rising-edge second stage is a half-period path
  within ``clk``, so the first stage has about half a core period to resolve.
- The FIFO entries are read in ``clk`` at least two core cycles after they were written, so the
  path from ``fifo_mem`` to the output registers also gets a maximum delay of one core period.
- The converter inputs are constrained at 7.5 ns against ``adc_clk`` at the pins.
