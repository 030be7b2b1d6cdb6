Host interface
==============

``host_if`` terminates the two byte-wide host links. It forwards ``host_clk`` to the board,
parses the packets on the receive link, checks their CRC, and turns them into register bus
accesses or relay queue writes. Every packet that needs an answer gets one on the transmit link,
in packet order. The unit also owns the registers 0x0000 to 0x000F, which hold its identity, a
scratch word and the link error counters.

The unit runs entirely on ``clk``. The links are timed against ``host_clk`` by a one-in-four
enable, so no register is clocked by ``host_clk``.

Link timing
-----------

``host_clk`` is bit 1 of a two-bit counter on ``clk`` that is reset by ``clk_rst_n`` only, so it
keeps running through a memory BIST run and through a reset of the functional logic. The
enable ``host_en`` is a flop that is high in the ``clk`` cycle just before each rising edge of
``host_clk``. Every link register loads only at the end of an enable cycle, which is the
``clk`` edge at which ``host_clk`` rises.

The three output pins are driven by a second rank of flops on the falling edge of ``clk``,
one per pin, which copy the link registers half a ``clk`` cycle (4.26 ns) after that edge.
At the pads the outputs therefore change midway between edges of ``host_clk`` instead of
racing the forwarded clock out of the chip.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - behaviour
   * - ``host_clk``
     - out
     - ``clk`` / 4, high for two ``clk`` cycles and low for two
   * - ``host_rx_ready``, ``host_tx_valid``, ``host_tx_data``
     - out
     - driven straight from falling-edge flops that change only on the falling ``clk`` edge
       after a rising edge of ``host_clk``, or asynchronously low in a board reset
   * - ``host_rx_valid``, ``host_rx_data``, ``host_tx_ready``
     - in
     - used only in the enable cycle, so their value matters only at the next rising edge of
       ``host_clk``

A byte moves at a rising edge of ``host_clk`` at which the pin values of its valid and ready
are both high. The chip offers a transmit byte by raising ``host_tx_valid`` at one rising edge
and keeps it and ``host_tx_data`` unchanged until an edge at which ``host_tx_ready`` is high.

The paths from the input pins into the unit have four ``clk`` cycles. The paths from the
output flops to the pins start half a cycle after a rising edge of ``host_clk`` and end at the
next one, three and a half cycles later, and their hold is checked against the rising edge
half a cycle before the launch. The constraints declare both as multicycle paths of four
setup and three hold cycles against ``clk``. The RTL carries assertions that make this
provable in simulation:

- every flop that the link input pins reach keeps its value at any edge that does not end an
  enable cycle, and ``rx_take_q`` never rises there (``rx_on_enable``).
- the link registers, the output pin flops and the transmit FIFO read pointer keep their
  value from the sample after one such edge to the next (``rx_on_enable``, ``tx_on_enable``).
  This holds through a memory BIST hold, and only a board reset is excluded.

The testbench should add a check of its own. It drives random values on ``host_rx_valid``,
``host_rx_data`` and ``host_tx_ready`` in the three ``clk`` cycles after each rising edge of
``host_clk`` and the real value only in the enable cycle. The results must not change.

Packet parser
-------------

The packet frame, the types, the lengths and the status codes are those of the DIVEST-ISL
interface, section Host links. The parser works on the stream of bytes taken from the receive
link, one byte per rising edge of ``host_clk`` at most. It is in exactly one of these states.

.. list-table::
   :header-rows: 1

   * - state
     - byte taken
     - next
   * - hunt
     - 0xA5 starts a packet and resets the CRC to 0xFFFF, and any other byte is ignored
     - type, or hunt
   * - type
     - 0x01, 0x02 or 0x10 to 0x13
     - length
   * - type
     - any other value is a format error
     - type if the byte is 0xA5, else hunt
   * - length
     - 10 for a write, 2 for a read, 1 to 255 for relay data
     - payload
   * - length
     - any other value is a format error
     - type if the byte is 0xA5, else hunt
   * - payload
     - the N payload bytes
     - CRC
   * - CRC
     - the two CRC bytes
     - check, then hunt

A byte that causes a format error is examined once more as a possible sync byte. This lets a
packet that directly follows a packet cut after its sync or type byte be accepted.

The CRC is run over the type, the length, the payload and both received CRC bytes. The packet
passes when the result is zero. After the check the parser returns to hunt, whatever the
outcome.

Packet handling
---------------

Write packet. The address and the eight data bytes are shifted into holding registers as they
arrive and nothing else happens until the CRC passes. Then the write is issued as described
under the register bus. The answer is type 0x81 with the address and the status.

Read packet. The address is held in the same way, and the read is issued after the CRC
passes. The answer is type 0x82 with the address, the status and the eight data bytes. The
data bytes are zero unless the status is 0.

Relay packet. The cycles below are counted after the ``clk`` edge at which ``host_clk`` rises
and takes the byte, the cycle that follows the edge being the first. In the second cycle after
the length byte, ``rly_hdr_valid`` is high for one cycle with ``rly_hdr_queue`` (the low two bits
of the type) and ``rly_hdr_len`` (N). The parser samples ``rly_hdr_fit`` in that cycle.

- If it fits, every payload byte is passed on as a one-cycle ``rly_wr_valid`` with
  ``rly_wr_data`` in the second cycle after it. In the third cycle after the second CRC byte,
  ``rly_wr_commit`` follows for a good CRC and ``rly_wr_abort`` for a bad one. The answer is
  status 0.
- If it does not fit, the packet is drained. Its bytes are read and dropped, no
  ``rly_wr_*`` strobe is raised, and a good CRC gets the answer status 1.

The relay answer is type 0x90 plus the queue, with the status as its single payload byte. A
packet whose CRC fails gets no answer.

Register bus
------------

Addresses 0x0000 to 0x000F are answered inside ``host_if`` with status 0, and no ``reg_req`` is
raised for them. For every other address the unit raises ``reg_req`` for one cycle, with
``reg_we``, ``reg_addr`` and ``reg_wdata`` held until the access ends. We call that cycle the bus
request. Each unit sees the request through its own bus stage a cycle later, and the unit pages
count their cycles from the bus request. The access ends at the first ``reg_ack`` in the 32
cycles that follow the request cycle. Its status is 1 when
``reg_refused`` is high with the ack and 0 otherwise. Without an ack in those 32 cycles the
status is 2 and the read data is zero. An ack outside an access is ignored.

``reg_addr`` and ``reg_wdata`` are registers loaded with each request, so they change only when
``reg_req`` rises. A read carries zero write data. ``reg_we`` comes from the packet class, which
is registered with the type byte.
The read data of an access is collected as the OR of ``reg_rdata`` over its cycles, which keeps
``reg_ack`` off the 64 data enables. This relies on every unit driving ``reg_rdata`` to zero
outside its ack cycle. A refused write is counted in the cycle after its ack.

Answers and the transmit FIFO
-----------------------------

Answers pass through a transmit FIFO of 16 bytes. An answer is written into it in one piece,
one byte per ``clk`` cycle, and only when the FIFO has room for the whole answer.

.. list-table::
   :header-rows: 1

   * - answer
     - bytes on the link
   * - write status
     - 8 (0xA5, 0x81, 3, address, status, CRC)
   * - read data
     - 16 (0xA5, 0x82, 11, address, status, data, CRC)
   * - relay status
     - 6 (0xA5, 0x90 + queue, 1, status, CRC)

The transmit link sends FIFO bytes back to back while ``host_tx_ready`` is high, one per
``host_clk`` period.

Receive flow control
--------------------

``host_rx_ready`` follows these rules, checked at every rising edge of ``host_clk``:

- It is low from the first rising edge of ``host_clk`` after a memory BIST hold starts, and
  it rises at the first rising edge after the hold ends, as described under Reset.
- It goes low at the edge that takes the last byte of a write or read packet. It rises again
  at the first edge after the transmit FIFO has taken the packet's answer, or after the
  packet's CRC check has failed.
- It goes low at the edge that takes the last byte of a relay packet only when the transmit
  FIFO has fewer than 6 free bytes in the enable cycle before that edge. A byte offered on the
  transmit link has already left the FIFO and does not count. It rises again as for a write.
- Otherwise it is high. In particular a relay packet that does not fit its queue never holds
  the link.

A write or read therefore holds the link for at least one ``host_clk`` period. An answer can
wait only for the register bus (at most 33 cycles) and for room in the FIFO, which the host
controls through ``host_tx_ready``.

Gap timeout
-----------

A packet is open from the edge that takes its sync byte to the edge that takes its last byte.
While a packet is open, the parser counts the rising edges of ``host_clk`` at which no byte is
taken, and every byte taken clears the count. At the 1,024th such edge in a row the packet is
dropped, the gap timeout counter is incremented, an open relay packet that fitted its queue
gets ``rly_wr_abort`` (one being drained gets no strobe), and the parser returns to hunt. A dropped packet gets no answer.

Recovery after an error
-----------------------

After a relay packet that does not fit, no byte is lost. The packet is drained to its last CRC
byte, and the next packet is accepted from its own sync byte.

After a truncated packet, the number of bytes lost follows from the parser states above.

- A packet cut after its sync byte takes the next byte as its type. When the next packet
  follows directly, that byte is 0xA5, which is a format error and is taken again as a sync
  byte, so the next packet is accepted.
- A packet cut after a write or read type takes the next sync byte as its length. That is a
  format error and is taken again as a sync byte, so the next packet is accepted.
- A packet cut after a relay type takes the next sync byte as the length 165.
- A packet of length N that has been cut after k of its N + 2 payload and CRC bytes takes
  exactly the next N + 2 - k bytes as its tail. Its CRC then fails.

After the tail, the parser hunts. The first packet accepted is the one whose sync byte is the
first 0xA5 that the parser finds in hunt. A 0xA5 inside the packet in which the tail ended
starts a false packet, which ends in a format error or a CRC failure, and the same rule then
applies again.

For example, take a write cut after 5 of its 15 bytes (N = 10, k = 2) and followed directly by
a read of 7 bytes and then by writes whose address, data and CRC bytes hold no 0xA5. The tail
is the next 10 bytes, which are the whole read and the first 3 bytes of the first write. The
rest of that write is ignored in hunt, so the second write is the first packet accepted.

There are two sure ways back to a known state: a pause of 1,024 ``host_clk`` periods with
``host_rx_valid`` low, which closes any open packet by the gap timeout, or 257 bytes of 0x00,
which complete the longest possible tail and are then ignored in hunt. Note that the tail of
a truncated packet passes its CRC by chance with a probability of 2 to the power -16.

Counters
--------

Every counter is 16 bits wide, saturates at 0xFFFF and is cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - counter
     - incremented for
   * - CRC failures
     - every packet whose CRC check fails, drained relay packets included
   * - format errors
     - every format error at a type or length byte
   * - gap timeouts
     - every packet dropped by the gap timeout
   * - drained relay packets
     - every relay packet that did not fit and whose CRC passed
   * - refused writes
     - every write that ends with status 1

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
   * - 0x0000
     - ID
     - 63:0
     - read
     - 0x4449564553540100
     - chip identity, "DIVEST" in ASCII and version 1.0
   * - 0x0001
     - SCRATCH
     - 63:0
     - read, write
     - 0
     - no function
   * - 0x0002
     - CRC_ERRORS
     - 15:0
     - read, write clears
     - 0
     - CRC failures
   * - 0x0003
     - FORMAT_ERRORS
     - 15:0
     - read, write clears
     - 0
     - format errors
   * - 0x0004
     - GAP_TIMEOUTS
     - 15:0
     - read, write clears
     - 0
     - gap timeouts
   * - 0x0005
     - RELAY_DRAINED
     - 15:0
     - read, write clears
     - 0
     - drained relay packets
   * - 0x0006
     - REFUSED_WRITES
     - 15:0
     - read, write clears
     - 0
     - refused writes

Addresses 0x0007 to 0x000F read as zero and ignore writes, with status 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock
   * - ``clk_rst_n``
     - in
     - reset of the unit (``core_rst_n``)
   * - ``hold``
     - in
     - memory BIST hold (``mbist_hold``), taken at a rising edge of ``host_clk``
   * - ``board_rst_n``
     - in
     - the ``rst_n`` pin, used only by the assertions
   * - ``host_clk``
     - out
     - forwarded link clock
   * - ``rx_data[7:0]``, ``rx_valid``, ``rx_ready``
     - in, in, out
     - receive link
   * - ``tx_data[7:0]``, ``tx_valid``, ``tx_ready``
     - out, out, in
     - transmit link
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[63:0]``
     - out
     - register bus request
   * - ``reg_ack``, ``reg_refused``, ``reg_rdata[63:0]``
     - in
     - register bus answer, ORed over the units
   * - ``rly_hdr_valid``, ``rly_hdr_queue[1:0]``, ``rly_hdr_len[7:0]``
     - out
     - relay packet header
   * - ``rly_hdr_fit``
     - in
     - the payload fits its queue, valid with ``rly_hdr_valid``
   * - ``rly_wr_valid``, ``rly_wr_data[7:0]``, ``rly_wr_commit``, ``rly_wr_abort``
     - out
     - relay payload bytes and the end of the packet

Reset
-----

``clk_rst_n`` (``core_rst_n``) resets the whole unit, the divider and the link flops included.
``host_clk`` stops low while it is asserted and starts with a full low phase of two ``clk``
cycles after it ends, and the links go low at once and stay idle while ``host_clk`` is
stopped. After the reset ``host_rx_ready`` rises just after the first rising edge of
``host_clk``, so the first byte can be taken at the second edge.

A memory BIST hold (``hold``, ``mbist_hold``) starts in any ``clk`` cycle, while the link pins
for the coming edge of ``host_clk`` were fixed half a cycle after the previous edge. The unit
therefore takes the hold only at a rising edge of ``host_clk``. Let H be the first rising edge
of ``host_clk`` whose enable cycle sees ``hold`` high.

- At H, ``host_rx_ready`` and ``host_tx_valid`` are cleared. A receive byte that the host
  offers at H is still taken, because the pin was high, and is kept in ``rx_byte_q``.
- Right after H the local reset clears the parser, the holding registers, the transmit FIFO,
  the counters and SCRATCH. A packet that was open is lost without an answer or a count, and
  an answer that was partly sent is cut. A relay packet open at the hold is also cleared in
  ``relay``, which is held by the functional reset.
- At the first rising edge of ``host_clk`` whose enable cycle sees ``hold`` low again, the
  local reset ends and ``host_rx_ready`` rises. The byte kept from H is parsed in the next
  cycle as the first byte after the hold, so a packet whose sync byte was taken at H is
  accepted when the host sends the rest of it.

No byte moves on either link at an edge at which the parser is held, and the unit enters and
leaves the hold up to four ``clk`` cycles after the other units.

The unit needs its reset for one ``clk`` cycle. The minimum reset length of the chip is given
with the other resets in the specification.
