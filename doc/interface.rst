DIVEST-ISL interface
====================

DIVEST-ISL is seen from the board through five interfaces: the converter samples, the
modulator symbols, the host links, the payload's slot pulse, and the test pins. This page gives
what is seen at the ports and in the registers, and what happens where two requests meet.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``adc_clk``
     - in
     -
     - converter clock, 58.75 MHz, any phase to ``clk``
   * - ``adc_rst_n``
     - in
     - async
     - sample domain reset, active low
   * - ``adc_i[7:0]``, ``adc_q[7:0]``
     - in
     - ``adc_clk``
     - two's complement samples, captured on the rising edge
   * - ``slot_pulse``
     - in
     - async
     - payload slot pulse, active high, at least 3 ``clk`` cycles long
   * - ``host_clk``
     - out
     -
     - ``clk`` / 4, forwarded
   * - ``host_rx_data[7:0]``, ``host_rx_valid``
     - in
     - ``host_clk``
     - receive link, host to chip
   * - ``host_rx_ready``
     - out
     - ``host_clk``
     - receive link ready
   * - ``host_tx_data[7:0]``, ``host_tx_valid``
     - out
     - ``host_clk``
     - transmit link, chip to host
   * - ``host_tx_ready``
     - in
     - ``host_clk``
     - transmit link ready
   * - ``mod_clk``
     - out
     -
     - ``clk`` / 2, forwarded
   * - ``mod_sym[7:0]``, ``mod_valid``
     - out
     - ``mod_clk``
     - symbols to the modulator, symbol valid
   * - ``mod_tx_en``
     - out
     - ``mod_clk``
     - transmitter enable, high through a transmission and one ``mod_clk`` period after it
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out
     - ``tck``
     - test data out, driven only in Shift-IR and Shift-DR
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - scan test controls, low in functional use
   * - ``scan_in[1:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - ``clk``
     - scan chain outputs, low while ``test_mode`` is low

Host links
----------

Both links are byte wide and are timed against ``host_clk``. A byte moves on a rising edge of
``host_clk`` at which its valid and ready are both high. The chip changes its outputs only half
a ``clk`` cycle (4.26 ns) after a rising edge of ``host_clk`` and samples its inputs on the next
rising edge, so the host has a whole ``host_clk`` period for each transfer. A valid byte stays
on the link until it is taken. The modulator outputs follow the same rule against ``mod_clk``.

Packets have the same frame in both directions:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - sync, 0xA5
   * - 1
     - type
   * - 2
     - payload length N, 0 to 255
   * - 3 to N + 2
     - payload
   * - N + 3, N + 4
     - CRC-16, high byte first

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, not reflected, no final
XOR) over the type, the length and the payload. Multi-byte fields are sent high byte first.

.. list-table:: Receive packets
   :header-rows: 1

   * - type
     - name
     - payload
     - answer
   * - 0x01
     - write
     - address (2), data (8)
     - 0x81
   * - 0x02
     - read
     - address (2)
     - 0x82
   * - 0x10 to 0x13
     - relay data for queue 0 to 3
     - 1 to 255 data bytes
     - 0x90 to 0x93

.. list-table:: Transmit packets
   :header-rows: 1

   * - type
     - name
     - payload
   * - 0x81
     - write status
     - address (2), status (1)
   * - 0x82
     - read data
     - address (2), status (1), data (8)
   * - 0x90 to 0x93
     - relay status
     - status (1)

Status 0 is done, 1 is refused (a write to a committed frame, or relay data that does not fit
and was drained), 2 is an unknown address. A write or read packet with another length, and a
packet of unknown type, count as format errors.

A packet is acted on only once its CRC has passed. A write is held in the parser until then,
and relay data goes into its queue but is committed only then. A packet whose CRC fails gets
no answer, is counted, and changes nothing. After a CRC failure, a format error, or a gap of
1,024 ``host_clk`` cycles inside a packet, the parser drops the packet and hunts for the next
sync byte.

The receive link never stalls on relay data: a relay packet that does not fit its queue is read
and discarded. ``host_rx_ready`` is low in reset, from the last byte of a write or read until
the transmit FIFO has taken its answer, and while a relay answer waits for room in that FIFO.

Modulator link
--------------

A transmit slot reaches the modulator as a transmission that starts at a rising edge T0 of
``mod_clk`` and ends at a rising edge T1, as the Transmission section of the relay framer
specification defines them. The pins change half a ``clk`` cycle after the edge named in the
table.

.. list-table::
   :header-rows: 1

   * - event
     - ``mod_sym``, ``mod_valid``
     - ``mod_tx_en``
   * - T0
     - 0
     - rises
   * - 16th edge after T0, and every edge after it until T1
     - a symbol, with ``mod_valid`` high
     - high
   * - T1
     - 0
     - stays high
   * - first edge after T1, unless it is a new T0
     - 0
     - falls
   * - new T0 at the first edge after T1
     - 0, first symbol at the 16th edge after the new T0
     - stays high without a gap
   * - new T0 with ``tx_enable`` held high (new settings)
     - 0, first symbol at the 16th edge after the new T0
     - stays high
   * - first edge after a memory BIST hold starts, during a transmission
     - 0
     - stays high, falls at the next edge
   * - memory BIST hold that starts in the period after T1
     - 0
     - falls at the first edge after T1 as usual
   * - board reset (``rst_n`` asserted)
     - 0 at once
     - low at once, also in the period after T1

``mod_tx_en`` is therefore high in every ``mod_clk`` period from T0 to T1 and in the period that
starts at T1, until a board reset. ``mod_clk`` keeps running through a memory BIST hold, so the
tail always ends.

Registers
---------

The registers are 64 bits wide. Their map and fields are given unit by unit in the
specification. Fields not listed read as zero and ignore writes.

A write or read packet whose CRC passes is issued on the internal register bus in the fourth
``clk`` cycle after the ``host_clk`` edge that takes its second CRC byte, the cycle after that
edge being the first. We call that cycle the bus request. Each unit takes the request through a
register stage of its own and acts on it from the next cycle. A write therefore takes effect,
and a read samples its register, at the cycle that the unit's page gives from the bus request.
The unit's ack comes 2 to 17 cycles after the bus request, and the answer is written into the
transmit FIFO in the cycle after the ack. An address that no unit answers gets status 2 after
32 cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write to the next frame after it is committed
     - refused with status 1 until the swap, and counted
   * - host write to the next frame against the frame swap
     - the write is refused if it arrives after the commit; after the swap the old active frame is the next frame and accepts writes
   * - search still busy at the end of its slot, and a search in the next slot
     - the running search is aborted in the last cycle of its slot and the next search starts from idle at the boundary, so a search start never meets the end of another search. A search that ends in that last cycle completes, and ``SRCH_RESULT`` reports it done and not aborted
   * - code write to the next frame while search or tracking reads codes
     - no conflict: code reads come from the active frame only; new codes take effect at the swap
   * - host access and a sequencer read on one frame SRAM port
     - the sequencer reads first and the host access waits one cycle
   * - record write against a host read of the same record
     - the read waits until the record is written and returns the new record
   * - relay packet longer than its queue's free space
     - drained and counted, answered with status 1
   * - transmit slot with its queue empty
     - idle frames are sent and ``mod_valid`` stays high from the first symbol, which follows each start of the framer by 16 ``mod_clk`` periods
   * - CRC failure in the middle of a relay packet
     - the queue's write pointer returns to its value before the packet
   * - truncated packet
     - the next packet's bytes are taken as its tail; the CRC then fails, and the parser hunts for the next sync byte
   * - peer record written during a range request
     - the write waits until the result is computed
   * - memory BIST start during functional traffic
     - every functional unit is held in reset for the run, its ports idle, and restarts from reset afterwards. The modulator pins go idle as the modulator link table gives, so ``mod_tx_en`` falls one ``mod_clk`` period after the others
   * - clear by register write and a counted event in the same cycle
     - the clear wins and the event is not counted. This holds for the relay queues' drop and abort counts, ``FRAMES``, and the host interface's error counters. A count at 0xFFFF stays there until cleared
   * - ``SMP_MATCH`` write that arms a capture and a matching sample in the cycle in which the write acts
     - the write wins: the capture stays armed and ``SMP_CAPTURE`` is not valid until a later match
   * - ``TIME_ALIGN`` write and a slot-pulse edge detected in the cycle in which the write is taken (two cycles after its bus request)
     - the edge acts on ``TIME_ALIGN`` as it was before the write: it is not used when ``ARM`` was clear, and when ``ARM`` was set it loads the earlier value and sets ``ALIGNED``. ``TIME_ALIGN`` then holds the written value and ``ARM``
   * - memory BIST start while the host is sending
     - the host link enters the hold at a rising edge H of ``host_clk``, within four ``clk`` cycles of the other units. A byte offered at H is taken and parsed after the run. ``host_rx_ready`` and ``host_tx_valid`` are low from just after H until the link leaves the hold, and a packet open before H is lost without an answer.
