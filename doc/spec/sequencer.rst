Slot sequencer and code port
============================

``slot_seq`` runs the schedule. It holds two frame SRAMs (``sched_sram0`` and ``sched_sram1``,
256 words of 64 bits each). One holds the active frame, which the sequencer walks, and the other
holds the next frame, which the host fills through the register bus and then commits. Each frame
contains up to 128 schedule entries and up to eight spreading codes. The sequencer reads the
active frame one slot ahead, so the entry of a slot is in registers before the slot begins.

``code_port`` sits inside ``slot_seq``. It serves 64-chip code words from the active frame to the
search, the tracking channel and the relay framer, and it shares the active frame SRAM's port
with the sequencer's entry reads. Host accesses always go to the other SRAM, so code reads never
wait for the host.

Every slot is a whole number of code periods. A code period is 1,023 chips at 29.375 Mcps, which
is 4,092 ``clk`` cycles, so a code started at a slot boundary has an epoch on every later
boundary.

Frame layout
------------

.. list-table::
   :header-rows: 1

   * - frame words
     - host addresses
     - contents
   * - 0 to 127
     - 0x0100 to 0x017F
     - schedule entries 0 to 127
   * - 128 to 255
     - 0x0180 to 0x01FF
     - codes 0 to 7, code c word w at frame word 128 + 16c + w

Chip k of a code is bit k mod 64 of word k / 64, so word w holds chips 64w to 64w + 63 with the
lowest chip in bit 0. Chip 1,023 does not exist, and ``code_port`` returns bit 63 of word 15 as
0 whatever the SRAM holds.

A frame ends at the first entry with LAST set, or after entry 127. A frame of one entry repeats
that entry in every slot.

Schedule entry
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - SEARCH
     - start a search at the slot boundary (``srch_start``)
   * - 1
     - TRACK
     - tracking channel enabled for the slot (``trk_enable``)
   * - 2
     - TRANSMIT
     - relay framer transmits for the slot (``tx_enable``)
   * - 3
     - HANDOFF
     - the search hands its peak to tracking when it ends (``trk_after_srch``, only with SEARCH)
   * - 4
     - DATA_OFF
     - the framer sends the own code without relay data (``tx_data_off``)
   * - 6:5
     - reserved
     - stored, ignored
   * - 7
     - LAST
     - last entry of the frame
   * - 10:8
     - SRCH_CODE
     - code searched for (``srch_code_sel``)
   * - 11
     - reserved
     -
   * - 14:12
     - TRK_CODE
     - code tracked (``trk_code_sel``)
   * - 15
     - reserved
     -
   * - 18:16
     - TX_CODE
     - own transmit code (``tx_code_sel``)
   * - 19
     - reserved
     -
   * - 21:20
     - QUEUE
     - relay queue sent in the slot (``tx_queue_sel``)
   * - 23:22
     - reserved
     -
   * - 31:24
     - SRCH_DOPPLER
     - signed Doppler bin of the search (``srch_doppler``)
   * - 39:32
     - TRK_DOPPLER
     - signed Doppler bin given to tracking (``trk_doppler``)
   * - 43:40
     - DWELLS
     - dwells per Doppler bin (``srch_dwells``)
   * - 47:44
     - reserved
     -
   * - 59:48
     - DURATION
     - slot length in code periods, minus one
   * - 63:60
     - reserved
     -

The flags combine freely. The peak workload sets SEARCH, HANDOFF, TRACK and TRANSMIT in one
slot. DATA_OFF must be set in every transmit slot during which the peer acquires our code.

A slot lasts (DURATION + 1) x 4,092 cycles, from 4,092 up to 16,760,832 cycles. The sequencer
does not check that a search fits its slot. At 32 lanes one dwell takes 16 code periods, so a
search of D dwells needs a DURATION of at least 16D, plus whatever the hand-off and the tracking
after it need.

Ports
-----

The slot control and code word signals are described in the unit interfaces. The table adds what
is particular to this unit.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock, functional reset (held during memory BIST)
   * - ``mem_rst_n``
     - in
     - reset of the two SRAM wrappers, not held during memory BIST
   * - ``test_mode``
     - in
     - to the SRAM wrappers, which return registered write data in test mode
   * - ``time_now[47:0]``
     - in
     - time counter, compared with SEQ_START
   * - slot control
     - out
     - ``slot_start``, ``slot_index``, ``srch_*``, ``trk_*``, ``tx_*`` as below
   * - ``srch_busy``, ``srch_done``
     - in
     - search state, used for ``srch_abort``
   * - code words
     - in, out
     - ``srch_code_*``, ``trk_code_*``, ``tx_code_*``, ``code_word``
   * - ``bist_ctl[15:0]``, ``bist_fail[1:0]``
     - in, out
     - memory BIST bus, fail bit 0 for sched_sram0 and bit 1 for sched_sram1
   * - ``reg_*``
     - in, out
     - register bus, with ``reg_refused``

Slot outputs
------------

All slot outputs are registered. Cycle B is the first cycle of a slot.

.. list-table::
   :header-rows: 1

   * - output
     - behaviour
   * - ``slot_start``
     - strobe in cycle B
   * - ``slot_index``
     - entry number, changes in cycle B and is held for the slot
   * - ``srch_start``
     - strobe in cycle B when SEARCH is set
   * - ``srch_code_sel``, ``srch_doppler``, ``srch_dwells``
     - from the entry, change in cycle B, held for the slot
   * - ``srch_abort``
     - strobe in the last cycle of a slot when ``srch_busy`` was high and ``srch_done`` low in
       the cycle before. Also in the ack cycle of a STOP that halts a running sequencer, on the
       same condition
   * - ``trk_enable``, ``tx_enable``
     - TRACK and TRANSMIT, high from cycle B to the end of the slot, so they stay high across the
       boundary between two slots that both set them
   * - ``trk_after_srch``
     - SEARCH and HANDOFF both set, held for the slot
   * - ``trk_code_sel``, ``trk_doppler``, ``tx_code_sel``, ``tx_queue_sel``, ``tx_data_off``
     - from the entry, change in cycle B, held for the slot

The abort of one slot falls in the cycle before the next slot's ``srch_start``. A search that
finishes in the last cycle of its slot sees ``srch_done`` and ``srch_abort`` together. The
search unit must ignore an abort that meets its done strobe or arrives while it is idle.

While the sequencer is stopped or armed, every slot output is low and ``slot_index`` is 0.

Running and stopping
--------------------

The host starts the sequencer with RUN in SEQ_CTRL. The sequencer is then armed. It reads entry 0
of the active frame and waits until ``time_now`` reaches SEQ_START, then begins slot 0. After
that, slots follow each other without gaps until STOP.

- A SEQ_CTRL write takes effect in its ack cycle A.
- Slot 0 begins (``slot_start``) in the later of cycle A + 5 and the cycle in which ``time_now``
  equals SEQ_START + 2. If an urgent tracking read is granted in cycle A, the read of entry 0
  waits a cycle and A + 5 becomes A + 6.
- SEQ_START is compared unsigned, so a start time in the past (0, for example) starts at A + 5.
- The slot timer counts ``clk`` cycles. A later load of the time counter moves ``time_now`` but
  not the slot boundaries.
- STOP ends the current slot at once. From cycle A every slot output is low and the sequencer is
  stopped. ``srch_abort`` follows the rule above.
- RUN while armed or running has no effect. STOP wins over RUN in the same write.

Frame commit and swap
---------------------

The host writes the next frame at 0x0100 to 0x01FF and then sets COMMIT in SEQ_CTRL. The commit
stays pending until the frames swap. While it is pending every host write to the next frame is
refused. Reads of the next frame are always served.

The sequencer makes the read-ahead for slot n + 1 in the first cycle B of slot n. When slot n is
the last of the frame, the read-ahead is for entry 0. If a commit is pending in the cycle of that
read, entry 0 is taken from the committed frame, COMMIT_TAKEN is set from the next cycle, and the
frames swap at the following boundary. Otherwise entry 0 comes from the active frame again and
the active frame repeats. A commit that becomes pending after the read-ahead of entry 0 is taken
one whole frame later, and writes stay refused until then.

The read-ahead is made in cycle B, except that a read-ahead from the active frame waits until
B + 1 when an urgent tracking read is granted in cycle B. The commit check is made in the cycle of
the read, so a commit that becomes pending in B + 1 is taken by a read-ahead delayed to B + 1.
A read of entry 0 from a committed frame goes to the next frame's SRAM and is never delayed.

At the swap:

- The swap happens at the boundary that starts slot 0 of the committed frame. In that cycle S,
  ACTIVE has changed and COMMIT_PENDING and COMMIT_TAKEN are clear.
- A host write to the next frame whose bus request is in cycle t is refused when COMMIT_PENDING
  is set in cycle t + 2. So a write with its bus request in S - 3 or earlier, back to the commit,
  is refused, and one in S - 2 or later is accepted and goes to the former active frame.
- Code reads granted before S read the old active frame and those granted from S on read the new
  one. New codes therefore take effect at the swap, and a word acknowledged in S to S + 2 can
  still come from the old frame.
- After the swap the former active frame is the next frame. It keeps its contents and accepts
  writes at once.

When the sequencer is stopped (neither armed nor running), a COMMIT swaps the frames in its ack
cycle and no commit stays pending. A STOP while a commit is pending also swaps them, taken or not.
A COMMIT while a commit is pending is ignored, and so is a COMMIT whose ack falls in the swap
cycle S, because the pending commit is still set when it is executed. A COMMIT together with STOP
gives a single swap, and a COMMIT together with RUN while stopped swaps first and then arms.

The SRAMs are not cleared by reset. After reset sched_sram0 holds the active frame. The host
writes the next frame and commits it while the sequencer is stopped, which makes it active, and
only then sets RUN.

Frame SRAM ports
----------------

Each frame SRAM makes one access per cycle. The wrapper registers the request and the macro
output, so read data comes three cycles after the cycle in which the access is granted.

.. list-table::
   :header-rows: 1

   * - port
     - requests, highest priority first
   * - active frame SRAM
     - urgent tracking read (``trk_code_urgent`` with ``trk_code_req``), sequencer read-ahead,
       search, tracking, relay
   * - next frame SRAM
     - sequencer read-ahead of entry 0 of a committed frame, then the host

A code request raised in cycle t and granted at once is acknowledged in cycle t + 3, with the
word on ``code_word`` in that cycle only. An urgent request is always granted at once, so its ack
is in t + 3. A reader's request is not granted again while its previous read is in flight, which
includes its ack cycle, and it may be raised again in the cycle after the ack. Raising
``trk_code_urgent`` on a waiting request makes it urgent from that cycle.

The fixed order cannot starve a reader. Each reader has at most one read in flight and is masked
for three cycles after its grant, and the sequencer reads once per slot, so a waiting request
sees at most three grants to others. Every code request is granted within three cycles of being
raised and acknowledged within six.

Register bus timing
-------------------

.. list-table::
   :header-rows: 1

   * - access (bus request in cycle t)
     - ``reg_ack`` in cycle
   * - SEQ registers, read or write
     - t + 3
   * - next frame write, refused
     - t + 3, with ``reg_refused``
   * - next frame write, accepted
     - t + 3, or t + 4 when the sequencer reads the next frame's SRAM in t + 2
   * - next frame read
     - t + 6, or t + 7 when the sequencer reads the next frame's SRAM in t + 2

The sequencer reads the next frame's SRAM only for the read-ahead of entry 0 from a committed
frame, so the longer times occur once per commit. A refused write changes nothing in the frame
and increments REFUSED, and the host sees a write status packet with status 1. An accepted write
is seen by every later read. ``reg_rdata`` is zero outside the ack cycle.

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
   * - 0x0060
     - SEQ_CTRL
     - 0 RUN
     - W
     - 0
     - arm the sequencer, start at SEQ_START
   * -
     -
     - 1 STOP
     - W
     - 0
     - stop at once
   * -
     -
     - 2 COMMIT
     - W
     - 0
     - commit the next frame
   * - 0x0061
     - SEQ_STATUS
     - 0 RUNNING
     - R
     - 0
     - slots are running
   * -
     -
     - 1 ARMED
     - R
     - 0
     - waiting for entry 0 and SEQ_START
   * -
     -
     - 2 ACTIVE
     - R
     - 0
     - SRAM holding the active frame (0 is sched_sram0)
   * -
     -
     - 3 COMMIT_PENDING
     - R
     - 0
     - a commit waits for its swap, writes to the next frame are refused
   * -
     -
     - 4 COMMIT_TAKEN
     - R
     - 0
     - entry 0 of the committed frame has been read, the swap comes at the next boundary
   * -
     -
     - 14:8 SLOT
     - R
     - 0
     - ``slot_index`` of the current slot, 0 while stopped or armed
   * -
     -
     - 31:16 REFUSED
     - R
     - 0
     - refused writes to the next frame, modulo 65,536
   * - 0x0062
     - SEQ_START
     - 47:0
     - RW
     - 0
     - ``time_now`` at which slot 0 may begin
   * - 0x0100 to 0x01FF
     - next frame
     - 63:0
     - RW
     - undefined
     - frame word n at 0x0100 + n

SEQ_CTRL bits are actions and read as zero. The other addresses from 0x0063 to 0x006F are
acknowledged, read as zero and ignore writes. A SEQ_STATUS read with its bus request in cycle t
returns the state of cycle t + 2.

Reset and memory BIST
---------------------

``rst_n`` clears every register of the unit asynchronously: the sequencer is stopped with
sched_sram0 active, no commit is pending, REFUSED and SEQ_START are zero and every slot output is
low. An access in flight gets no ack, and a code request that is still raised after the reset is
served as a new request. Any assertion of ``rst_n`` is long enough for this unit, because no
handshake here spans another clock. A register access is answered normally when its bus request
is in the first cycle after the reset ends.

The SRAM wrappers are reset by ``mem_rst_n``, which the memory BIST hold does not assert, so that
BIST can run while the rest of the unit is held. The frames survive a functional reset, but a BIST
run overwrites both, and the host must write and commit both frames again after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write to entry 0 in the last slot of a frame whose commit was taken
     - refused, and the committed entry 0 runs in slot 0
   * - host write to entry 0 with its bus request in S - 2 or S - 1
     - accepted into the former active frame, now the next frame
   * - host access and the read-ahead of a committed entry 0 on the next frame's SRAM
     - the read-ahead goes first and the host access waits one cycle
   * - urgent tracking read and the read-ahead on the active frame's SRAM
     - the urgent read goes first and the read-ahead waits one cycle
   * - code write to the next frame while codes are read
     - no conflict, code reads use the active frame only
   * - STOP and a slot boundary in the same cycle
     - the sequencer stops and the new slot does not begin
   * - search finishing in the last cycle of its slot
     - ``srch_done`` and ``srch_abort`` in the same cycle, the search counts as finished
