Ranging and time
================

``rng_time`` keeps the chip's time base, logs one record per slot, and turns the own record and
the peer's record into range and clock offset. Every time in this unit is a value of
``time_now`` and counts core cycles (8.51 ns).

Time counter
------------

``time_now`` is a 48-bit counter that adds one in every ``clk`` cycle and wraps modulo
:math:`2^{48}`. It is 0 in the first cycle after ``func_rst_n`` rises, so a memory BIST run also
restarts it. It is built as two 24-bit halves with a registered carry between them, which is
not visible at its output.

``slot_pulse`` enters through a ``sync_2ff`` and a third flop for edge detection. Let the rising
edge at the pin fall in cycle ``a``. The rising edge is detected in cycle ``a + 2``, and the
pulse is given the time of cycle ``a + 3``. An edge close to a ``clk`` edge can resolve one cycle
later. The pulse must stay high for at least three core cycles and low for at least three.

Time alignment
~~~~~~~~~~~~~~

The host writes ``TIME_ALIGN`` with a value and ``ARM`` set. On the first slot-pulse rising edge
detected after that write, ``time_now`` takes the value in cycle ``a + 3`` and counts on from
there. ``ARM`` then clears and ``ALIGNED`` in ``RNG_STATUS`` is set. Writing ``TIME_ALIGN`` with
``ARM`` clear disarms it. A write to ``TIME_ALIGN`` is taken two cycles after its bus request.
An edge detected in that cycle acts on ``TIME_ALIGN`` as it was before the write, so it is not
used when ``ARM`` was clear and loads the earlier value when it was set.

Alignment never moves the sample port's pop schedule. It can change the parity of the sample
tags, which ``SMP_STATUS.PHASE`` reports.

Slot records
------------

At each ``slot_start`` the unit logs one 256-bit record for the slot that has just ended. The
record is written as four 64-bit words, two in ``rec_sram0`` and two in ``rec_sram1``, at
addresses ``2r`` and ``2r + 1`` of both, where ``r`` is the record index. The log is a ring of
256 records, and ``r`` is the low eight bits of the record's ``SEQUENCE``.

An event belongs to the slot in which it happens. An event in the ``slot_start`` cycle itself
belongs to the new slot. The events are the tracked code epoch (``trk_epoch``), the own
transmitted code epoch (``tx_epoch``) and the slot pulse (its time, cycle ``a + 3`` above). Each
time field holds the latest event of its kind before the ``slot_start`` cycle, and its valid
flag says whether that event fell inside the slot that ended. The first ``slot_start`` after reset
logs record 0 for the time since reset.

.. list-table:: Record layout
   :header-rows: 1

   * - word
     - place
     - bits
     - field
     - content
   * - 0
     - ``rec_sram0``, address ``2r``
     - 47:0
     - ``TRK_TIME``
     - ``time_now`` at the latest ``trk_epoch``
   * -
     -
     - 63:48
     - ``CN0``
     - ``trk_cn0`` in the ``slot_start`` cycle, dB-Hz in 8.8
   * - 1
     - ``rec_sram1``, address ``2r``
     - 25:0
     - ``CODE_PHASE``
     - ``trk_code_phase`` in the ``slot_start`` cycle (chip in 25:16, fraction of a chip in 15:0)
   * -
     -
     - 26
     - ``TRK_LOCK``
     - ``trk_lock`` in the ``slot_start`` cycle
   * -
     -
     - 31:27
     -
     - 0
   * -
     -
     - 63:32
     - ``CARRIER_PHASE``
     - ``trk_carrier_phase`` in the ``slot_start`` cycle, cycles times :math:`2^{32}`
   * - 2
     - ``rec_sram0``, address ``2r + 1``
     - 47:0
     - ``TX_TIME``
     - ``time_now`` at the latest ``tx_epoch``
   * -
     -
     - 63:48
     - ``SEQUENCE``
     - number of records logged before this one since reset, modulo :math:`2^{16}`
   * - 3
     - ``rec_sram1``, address ``2r + 1``
     - 47:0
     - ``PULSE_TIME``
     - time of the latest slot pulse (cycle ``a + 3``)
   * -
     -
     - 54:48
     - ``SLOT_INDEX``
     - ``slot_index`` given with the ``slot_start`` that began the slot (0 for record 0)
   * -
     -
     - 55
     -
     - 0
   * -
     -
     - 56
     - ``TRK_VALID``
     - a ``trk_epoch`` fell in the slot
   * -
     -
     - 57
     - ``TX_VALID``
     - a ``tx_epoch`` fell in the slot
   * -
     -
     - 58
     - ``PULSE_VALID``
     - a slot pulse fell in the slot
   * -
     -
     - 63:59
     -
     - 0

``trk_chan`` changes ``trk_code_phase`` and ``trk_carrier_phase`` only in the cycle after an
epoch strobe, so in the ``slot_start`` cycle they belong to the same epoch as ``TRK_TIME``.
Before the first epoch after reset every tracking field is 0.

Record write timing
~~~~~~~~~~~~~~~~~~~

With ``slot_start`` in cycle ``s``, words 0 and 1 are presented to the wrappers in cycle ``s``
and words 2 and 3 in cycle ``s + 1``. The wrappers register them, and the macros write in cycles
``s + 1`` and ``s + 2``. Two ``slot_start`` strobes must be at least 32 cycles apart, which any
real slot is by far. The bounds on answer times below rely on it.

Reading records
~~~~~~~~~~~~~~~

The host reads record ``r`` word ``w`` at 0x0400 + 4r + w. The unit's bus stage takes the request
in the bus request cycle ``b``. The unit decodes the address into flops in cycle ``b + 1`` and acts
on it in the next cycle. The read is presented to the wrappers in the first cycle from ``b + 3``
on in which the port is free, and the answer comes three cycles later, with the wrapper's registered read
data on ``reg_rdata``. The record write takes the port in cycles ``s`` and ``s + 1``, and a range
request's two reads come before a host read. A host read with its bus request in cycle ``s - 4``
or earlier returns the old contents of the ring entry. A read with its bus request in cycle
``s - 3`` or later waits for the write and returns the new record. The answer comes six to ten
cycles after the bus request. Writes to the window are answered three cycles after the bus
request and ignored.

Range and clock offset
----------------------

The host writes the peer's record, as the peer logged it, to ``PEER_0`` to ``PEER_3`` (0x0050
to 0x0053, the same layout as words 0 to 3). Only the fields that the computation uses are
kept: ``TRK_TIME`` from word 0, bits 15:0 of ``CODE_PHASE`` from word 1, and ``TX_TIME`` from
word 2. It then writes the index of its own matching record to ``RNG_REQUEST``.

The unit reads the own record, and from the two records it forms the code epoch arrival times
with the code phase fraction removed. A chip is four core cycles, and the fraction ``f`` is in
units of :math:`2^{-16}` chip, so ``4f`` is in units of :math:`2^{-16}` core cycle. All quantities
below are 64-bit two's complement numbers in units of :math:`2^{-16}` core cycle, computed
modulo :math:`2^{64}` (which is modulo :math:`2^{48}` cycles):

.. math::

   U &= 2^{16}\,\mathit{TRK\_TIME}_{peer} - 4 f_{peer} - 2^{16}\,\mathit{TX\_TIME}_{own} \\
   D &= 2^{16}\,\mathit{TRK\_TIME}_{own} - 4 f_{own} - 2^{16}\,\mathit{TX\_TIME}_{peer} \\
   \mathit{RNG\_RANGE} &= U + D \\
   \mathit{RNG\_OFFSET} &= U - D

``U`` is the one-way figure from us to the peer and ``D`` the one from the peer to us, each in
the receiver's time base. ``RNG_RANGE`` is the half sum :math:`(U + D)/2` and ``RNG_OFFSET`` the
half difference :math:`(U - D)/2`, both in units of :math:`2^{-17}` core cycle, so the halving
loses no bit. Read as signed numbers they hold 46 integer bits and 17 fraction bits, which
covers any offset below :math:`2^{46}` cycles. ``RNG_OFFSET`` is the peer's time base minus ours.
Neither figure contains any calibration. The pin-to-timestamp latency of the sample port
(8 cycles) and the fixed latency of the transmit path are part of the range bias that the
software removes.

Request timing
~~~~~~~~~~~~~~

The write to ``RNG_REQUEST`` is taken two cycles after the bus request, answered in the cycle
after that, and sets ``BUSY``. The unit reads the record at ``2r`` and ``2r + 1`` in two consecutive free
cycles, the first of them the cycle in which the write is taken when the port is free. If a record write takes the port between the two reads, it
reads both again afterwards, so the two halves always come from the same record. It loads the own
fields as they return, three cycles after each read, and computes in six cycles with two 32-bit
adders working on 32-bit halves. ``BUSY`` falls and ``DONE`` is set 13 cycles after the bus
request, or at most 16 when a record write intervenes. ``OWN_VALID`` tells whether the own record had both
``TRK_VALID`` and ``TX_VALID``.

A write to ``RNG_REQUEST`` or to a peer word while ``BUSY`` is set waits until the result is
written. It is done in the cycle in which ``BUSY`` falls and answered in the next, at most 14
cycles after its bus request when the host follows the request at once. Reads of the results
during ``BUSY`` return intermediate values.

Resets
------

``func_rst_n`` clears the counter, the alignment, the peer record, the results and the record
count. The SRAM contents are kept, so records from before the reset can still be read, but the
ring starts again at record 0. In test mode the record wrappers return their registered write
data in place of the array.

Registers
---------

Accesses to 0x0040 to 0x0045 and 0x0050 to 0x0053 are answered three cycles after the bus request,
except for the waits described above. Other addresses from 0x0046 to 0x004F are not answered.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0040
     - TIME_NOW
     - 47:0
     - RO
     - 0
     - ``time_now`` in the ack cycle
   * - 0x0041
     - TIME_ALIGN
     - 47:0
     - RW
     - 0
     - ``VALUE`` to load
   * -
     -
     - 63
     - RW
     - 0
     - ``ARM``; cleared when the value is loaded
   * - 0x0042
     - RNG_STATUS
     - 15:0
     - RO
     - 0
     - ``RECORD_COUNT``, records logged since reset modulo :math:`2^{16}`; the next record is ``RECORD_COUNT`` modulo 256
   * -
     -
     - 16
     - RO
     - 0
     - ``ALIGNED``, a value has been loaded since reset
   * -
     -
     - 17
     - RO
     - 0
     - ``BUSY``, a range request is running
   * -
     -
     - 18
     - RO
     - 0
     - ``DONE``, the results belong to the last request
   * -
     -
     - 19
     - RO
     - 0
     - ``OWN_VALID``, the own record of the last request had ``TRK_VALID`` and ``TX_VALID``
   * - 0x0043
     - RNG_REQUEST
     - 7:0
     - RW
     - 0
     - ``RECORD``, index of the own record; a write starts a request
   * - 0x0044
     - RNG_RANGE
     - 63:0
     - RO
     - 0
     - half sum, signed, :math:`2^{-17}` core cycle
   * - 0x0045
     - RNG_OFFSET
     - 63:0
     - RO
     - 0
     - half difference, signed, :math:`2^{-17}` core cycle
   * - 0x0050
     - PEER_0
     - 47:0
     - RW
     - 0
     - peer ``TRK_TIME``
   * - 0x0051
     - PEER_1
     - 15:0
     - RW
     - 0
     - peer code phase fraction (``CODE_PHASE`` bits 15:0)
   * - 0x0052
     - PEER_2
     - 47:0
     - RW
     - 0
     - peer ``TX_TIME``
   * - 0x0053
     - PEER_3
     -
     - RW
     - 0
     - nothing is kept; reads 0
   * - 0x0400 to 0x07FF
     - RECORD
     - 63:0
     - RO
     -
     - record ``r`` word ``w`` at 0x0400 + 4r + w
