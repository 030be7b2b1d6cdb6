Relay framer
============

``relay`` keeps four byte queues of relay data and, in a transmit slot, sends the terminal's
own code to the modulator with queued data spread over it. The host interface fills the
queues one packet at a time. The framer empties them one frame at a time, at one data bit per
code period.

Queues
------

Queue q is held in ``rq_sram<q>``, a 512 by 32 bit SRAM, so each queue holds 2,048 bytes.
Byte address a (0 to 2,047) is byte lane a mod 4 of word a / 4, and lane 0 is bits 7:0. Each
queue has a committed write count and a committed read count of 12 bits. Its level is their
difference (0 to 2,048) and its free space is 2,048 minus the level.

Writes from the host interface follow these rules:

- ``hdr_fit`` is high in the ``hdr_valid`` cycle when ``hdr_len`` is at most the free space of
  queue ``hdr_queue``. A header that does not fit increments the queue's drop count, whatever
  the packet's CRC, and opens nothing.
- A header that fits opens the packet. Its bytes are written from the committed write count
  on, in order.
- ``wr_commit`` moves the committed write count past the packet's bytes, and only then can
  the framer send them.
- ``wr_abort`` leaves the committed write count where it was before the packet, so the bytes
  are overwritten by the next packet. It increments the queue's abort count.

The free space counts committed bytes only, and bytes in a frame that is on air still occupy
it until the frame ends. A write never overtakes the read count, because the whole packet is
checked against the free space at its header.

The level and the free space of each queue are registers that follow the counts by one cycle,
so ``hdr_fit`` is a compare of ``hdr_len`` with a registered value. The word that holds the
committed write count is read back at every header, also one that does not fit, which keeps
the fit check off the SRAM address path.

Modulator clock and link timing
-------------------------------

``mod_clk`` is a flop that toggles on every ``clk`` edge. It is reset by ``clk_rst_n`` only, so
it keeps running through a memory BIST run. The enable ``mod_en`` is high in the ``clk`` cycle
in which ``mod_clk`` is low, so every symbol register of the framer loads at a rising edge of
``mod_clk``. The internal strobe ``tx_epoch`` also rises at a rising edge of ``mod_clk`` and
falls one ``clk`` cycle later.

``mod_sym``, ``mod_valid`` and ``mod_tx_en`` are driven by a second rank of flops on the falling
edge of ``clk``, one per pin. No logic sits between these flops and the ports except the
boundary-scan mux in the chip top. They copy the symbol registers half a ``clk`` cycle
(4.26 ns) after each rising edge of ``mod_clk``, so at the pads the symbols change midway
between edges of the forwarded clock instead of racing it.
The modulator samples them at the next rising edge of ``mod_clk``, one and a half ``clk`` cycles
after the launch, and the hold is checked against the rising edge half a cycle before it. The
assertion ``mod_on_enable`` checks that the symbol registers and the pins keep their value
from the sample after one such edge to the next. It holds through a memory BIST hold, and only
a board reset is excluded.

Two more flops on the falling edge of ``clk`` (``mod_tx_tail``) hold copies of the symbol
register ``mod_tx_en_q`` from the last two falling edges. The D input of the ``mod_tx_en`` pin
flop is the OR of ``mod_tx_en_q`` and both copies. ``mod_tx_en_q`` changes only at a rising
edge of ``mod_clk``, and a ``mod_clk`` period holds two falling edges of ``clk``, so the pin
stays high for exactly one period after the symbol register falls. The tail flops are reset by
``clk_rst_n`` like the pin flops. The boundary-scan cell of ``mod_tx_en`` captures the pin
flop, so SAMPLE sees the tail.

Transmission
------------

A transmission follows ``tx_enable``.

1. Let T0 be the first rising edge of ``mod_clk`` at least two ``clk`` edges after the edge at
   which ``tx_enable`` rises. At T0 the framer latches ``tx_code_sel``, ``tx_queue_sel`` and
   ``tx_data_off`` and raises ``mod_tx_en``.
2. At the 16th rising edge of ``mod_clk`` after T0 the first symbol appears with
   ``mod_valid``. From then on a symbol is sent at every rising edge of ``mod_clk``.
3. Let T1 be the first rising edge of ``mod_clk`` at least two ``clk`` edges after an edge at
   which ``tx_enable`` falls. At T1 ``mod_valid`` and ``mod_sym`` go to zero. A single ``clk``
   cycle with ``tx_enable`` low is enough to end a transmission.
4. ``mod_tx_en`` stays high for one more ``mod_clk`` period and goes to zero at the next rising
   edge of ``mod_clk``, so the modulator's output stage sees one symbol period with its enable
   high and no data before it is switched off.

The pins show each of these changes half a ``clk`` cycle after its edge.

The settings latched at T0 hold for the whole transmission. Adjacent transmit slots keep
``tx_enable`` high, and when their settings are equal they form one transmission, whose code
and frames run on across the slot boundary. When ``tx_code_sel``, ``tx_queue_sel`` or
``tx_data_off`` changes while ``tx_enable`` stays high, the framer restarts at the first rising
edge of ``mod_clk`` at least two ``clk`` edges after the change. That edge is a new T0 at which
``mod_valid`` and ``mod_sym`` go to zero while ``mod_tx_en`` stays high, and step 2 follows with
the new settings. A frame cut off by the restart consumes nothing.

After T1 a new transmission can start at the next rising edge of ``mod_clk`` at which the start
rule holds. The earliest is the first rising edge after T1, at which the tail ends. A new T0
there keeps ``mod_tx_en`` high without a gap. The first symbol still comes at the 16th rising
edge of ``mod_clk`` after the new T0.

Symbols
-------

Each chip of the code is sent as two equal symbols, and 1,023 chips make one code period of
2,046 symbols and 4,092 ``clk`` cycles. Every code period of a transmission starts with chip 0.
Chip k of the code is bit k mod 64 of code word k / 64, read through the code port.

Code period n of the transmission carries data bit d(n). The symbol value is s = c xor d(n) for
chip value c, and ``mod_sym`` is an 8-bit two's complement number:

.. list-table::
   :header-rows: 1

   * - s
     - ``mod_sym``
     - with the reset amplitude 64
   * - 0
     - +A
     - 0x40
   * - 1
     - -A
     - 0xC0
   * - no symbol
     - 0
     - 0x00

A is the amplitude field of the FRAMER register (0 to 127).

``tx_epoch`` is high for one ``clk`` cycle, the first cycle in which the symbol registers hold the
first symbol of chip 0, so it is high at the start of every code period. The ``tx_epoch`` flop
and the symbol registers load at the same ``clk`` edge, and the pin flops take the symbol at the
falling edge in the middle of that cycle. The path from the time stamp to the pins is therefore
fixed at half a cycle: the ``time_now`` value of the cycle in which ``tx_epoch`` is high is the
cycle in which the symbol leaves the pins, 4.26 ns after its start, on every build.

Frames
------

The data bits of a transmission are frames sent back to back from code period 0. A frame
carries up to 16 bytes of its queue, and each byte is sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - sync
     - 16
     - 0xEB90
   * - header
     - 8
     - queue in bits 7:6, payload length L (0 to 16) in bits 5:0
   * - payload
     - 8 L
     - the next L bytes of the queue, in queue order
   * - CRC
     - 16
     - CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, not reflected, no final
       XOR) over the header and the payload, high byte first

A frame has 40 + 8 L bits and lasts as many code periods. L is the smaller of 16 and the queue's
level at the end of the frame's sync field, sampled in the ``clk`` cycle that ends two cycles
before the first symbol of the header is launched. A frame with L = 0 is an idle frame, which is
sent whenever the queue is empty, so ``mod_valid`` stays high for the whole slot.

The queue's committed read count moves past the L bytes at the end of the frame's last code
period. A frame cut off by the end of the transmission consumes nothing, and its bytes start
the next frame from that queue. Because the first symbol comes 16 ``mod_clk`` periods after T0,
a transmit slot of N code periods carries N - 1 whole code periods of symbols. A slot shorter
than 49 periods therefore never delivers data, and one of 169 periods or more always completes
its first frame.

With ``tx_data_off`` high, d(n) is 0 for the whole transmission, no frame is sent and the queue
is not touched.

A decoder in the testbench can take d(n) as the sign of the correlation of the 2,046 symbols of
code period n with the code, hunt for the sync pattern from code period 0, and check the
header, payload and CRC of each complete frame against the bytes committed to the queue.

Code words
----------

The framer reads word w of code c at ``code_addr`` = {c, w}, with ``code_req`` held until the
one-cycle ``code_ack``. Word 0 is requested in the cycle after T0, word 1 when word 0 has
arrived, and each following word when the previous one goes into use, 64 chips ahead. Word 15
holds chips 960 to 1,022, after which word 0 follows again. A request still open when a
transmission ends is completed and its word dropped, so the next transmission waits for that ack
before its own first request. The start delay of 16 ``mod_clk`` periods covers two
acknowledgements of 12 cycles each.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0070 to 0x0073
     - QUEUE0 to QUEUE3
     - 11:0
     - read
     - 0
     - committed level of the queue in bytes
   * -
     -
     - 27:16
     - read
     - 2,048
     - free space in bytes
   * -
     -
     - 47:32
     - read, write clears
     - 0
     - drop count, headers that did not fit
   * -
     -
     - 63:48
     - read, write clears
     - 0
     - abort count, packets rolled back
   * - 0x0074
     - FRAMER
     - 6:0
     - read, write
     - 64
     - symbol amplitude A
   * - 0x0075
     - FRAMES
     - 15:0
     - read, write clears
     - 0
     - data frames completed (L > 0)
   * -
     -
     - 31:16
     - read, write clears
     - 0
     - idle frames completed (L = 0)
   * -
     -
     - 32
     - read
     - 0
     - a transmission is running, from T0 to T1

Counts are 16 bits wide, saturate at 0xFFFF, and are incremented in the cycle after their
event. A write of any value to QUEUEq clears both of its counts, and a write to FRAMES clears
both frame counts. The amplitude is taken at each symbol, so a write takes effect at once.
Every address from 0x0070 to 0x007F is acknowledged two cycles after its bus request. The
others read as zero and ignore writes.

FRAMES bit 32 reads ``mod_tx_en_q``, so it does not show the tail of ``mod_tx_en``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and functional reset (``func_rst_n``)
   * - ``clk_rst_n``
     - in
     - reset of the ``mod_clk`` divider, the symbol registers, the pin and tail flops and the
       SRAM wrappers (``core_rst_n``)
   * - ``board_rst_n``
     - in
     - the ``rst_n`` pin, used only by the assertions
   * - ``test_mode``
     - in
     - scan test, passed to the SRAM wrappers and the clock gates
   * - ``mod_clk``, ``mod_sym[7:0]``, ``mod_valid``, ``mod_tx_en``
     - out
     - modulator link
   * - ``tx_enable``, ``tx_code_sel[2:0]``, ``tx_queue_sel[1:0]``, ``tx_data_off``
     - in
     - transmit slot control from ``slot_seq``
   * - ``tx_epoch``
     - out
     - own code epoch on the pins, to ``rng_time``
   * - ``code_req``, ``code_addr[6:0]``, ``code_ack``, ``code_word[63:0]``
     - out, out, in, in
     - code words from ``code_port``
   * - ``hdr_*``, ``wr_*``
     - in, ``hdr_fit`` out
     - relay packets from ``host_if``
   * - ``bist_ctl[15:0]``, ``bist_fail[3:0]``
     - in, out
     - memory BIST of ``rq_sram0`` to ``rq_sram3``
   * - ``reg_*``
     -
     - register bus

Reset
-----

The functional reset (``rst_n``) empties all four queues, clears the counts, sets the amplitude
to 64 and ends any transmission. While it is asserted ``tx_epoch`` is low and no queue takes a
packet. A memory BIST run holds this reset, so every queue is empty after the run.

The symbol registers and the pin flops are not reset by ``rst_n``. The symbol registers are
cleared in every enable cycle while it is asserted, so they clear at the first rising edge of
``mod_clk`` after a memory BIST hold starts, and ``mod_sym`` and ``mod_valid`` fall half a
``clk`` cycle after that edge. ``mod_tx_en`` falls one ``mod_clk`` period later, after the same
tail as at T1, and a hold that starts inside a tail lets it end at its usual edge. Once the
hold ends, the pins change again only half a cycle after rising edges of ``mod_clk``.

``clk_rst_n`` resets the ``mod_clk`` divider, the symbol registers, the pin flops, the tail
flops and the SRAM wrappers, so a board reset clears all three outputs at once, also in the
middle of a tail. The SRAM wrappers stay out of the functional reset because their BIST
registers must run while the functional logic is held. ``mod_clk`` is low while ``clk_rst_n``
is asserted and rises at the first ``clk`` edge after it ends.

The unit needs its reset for one ``clk`` cycle. The minimum reset length of the chip is given
with the other resets in the specification.
