Unit interfaces
===============

These are the signals between the units inside ``isl_core`` (``rtl/isl_core.sv``).
Every unit runs on ``clk`` unless stated. All one-cycle strobes are active high.
A unit owns the rows of this page that describe its outputs.

Resets
------

``func_rst_n`` is the synchronized ``rst_n`` with the memory BIST hold added, so a BIST run
resets every functional unit. ``core_rst_n`` alone drives these:

- the forwarded clock dividers, the link hold and the link output registers of ``relay`` and
  ``host_if`` (``clk_rst_n``), among them the framer's ``mod_tx_en`` tail flops,
- the bus stages and ``mbist``,
- every SRAM wrapper (``clk_rst_n`` in ``relay``, ``mem_rst_n`` in the other owners).

``mod_clk`` and ``host_clk`` therefore keep running and the wrappers stay out of reset through
a BIST run. ``smp_port`` synchronizes ``adc_rst_n`` itself.

A request presented to an SRAM wrapper in cycle t gives its read data in cycle t + 3: the
wrapper registers the request, the macro reads on the next edge, and the wrapper registers
the read data.

Time and samples
----------------

- ``time_now[47:0]`` (``rng_time``) counts ``clk`` cycles and is loaded from ``TIME_ALIGN`` on
  the first synchronized slot pulse after the host arms it.
- ``smp_valid`` (``smp_port``) is a strobe on every second cycle while samples flow, never on two
  adjacent cycles. ``smp_i``, ``smp_q`` (signed) and ``smp_tag`` (the value of ``time_now`` in the
  strobe cycle) are valid with it.
- ``smp_lock_lost`` is the sticky lock-lost flag. A search that sees it marks its result invalid.

Register bus
------------

``host_if`` is the only master. It raises ``reg_req`` for one cycle with ``reg_we``,
``reg_addr`` and ``reg_wdata``, and holds those three until the answer. We call that cycle the
bus request. The request reaches each unit through a register stage of its own (``bus_stage``,
placed beside the unit), which loads the three fields only for the unit's own addresses, holds
them until the unit's next access, and raises the unit's ``reg_req`` one cycle after the bus
request. The unit that owns the address answers with ``reg_ack`` for exactly one cycle, 2 to 17
cycles after the bus request, with ``reg_rdata`` in that cycle. The answers are not staged. A unit drives ``reg_rdata`` to zero outside its ack cycle. Only
``slot_seq`` drives ``reg_refused`` (a write to a committed frame, valid with the ack). An address
that nobody answers within 32 cycles is reported to the host as unknown.

.. list-table:: Address map (64-bit words)
   :header-rows: 1

   * - addresses
     - owner
     - contents
   * - 0x0000 to 0x000F
     - ``host_if``
     - identity, scratch, link error counters
   * - 0x0010 to 0x001F
     - ``smp_port``
     - sample status, capture of a marked sample
   * - 0x0020 to 0x002F
     - ``srch_accum``
     - search configuration, result, event times
   * - 0x0030 to 0x003F
     - ``trk_chan``
     - loop configuration, status, event times
   * - 0x0040 to 0x004F
     - ``rng_time``
     - time counter, alignment, range results
   * - 0x0050 to 0x0053
     - ``rng_time``
     - peer record (four words)
   * - 0x0060 to 0x006F
     - ``slot_seq``
     - sequencer control and status
   * - 0x0070 to 0x007F
     - ``relay``
     - queue status and framer settings
   * - 0x0100 to 0x01FF
     - ``slot_seq``
     - the next frame, words 0 to 255 (schedule entries 0 to 127, then code words)
   * - 0x0400 to 0x07FF
     - ``rng_time``
     - slot records, record r word w at 0x0400 + 4r + w
   * - 0x0800 to 0x0BFF
     - ``srch_accum``
     - noncoherent sums, bin b at 0x0800 + b (read while the search is idle)

Slot control
------------

``slot_seq`` drives these from the active frame's current entry. ``slot_start`` is a strobe at
each slot boundary with ``slot_index``. ``srch_start`` is a strobe with ``srch_code_sel``,
``srch_doppler`` (signed bin) and ``srch_dwells``, held for the slot. ``srch_abort`` is a strobe
at the end of a slot whose search has not finished. ``srch_busy`` and ``srch_done`` (strobe)
come back. ``trk_enable`` is high through a tracking slot, ``trk_after_srch`` marks an
acquisition slot whose search hands off to tracking. ``tx_enable`` is high through a transmit
slot, with ``tx_code_sel``, ``tx_queue_sel`` and ``tx_data_off`` (send the code without data).

Code words
----------

Each frame SRAM holds 128 schedule entries at words 0 to 127 and eight codes of 16 words of 64
chips at words 128 to 255. Chip k of a code is bit k mod 64 of word k / 64 (bit 0 first); chip
1,023 does not exist and reads as 0. A reader raises ``*_code_req`` with
``*_code_addr = {code select, word}`` and holds both until ``*_code_ack``, a one-cycle strobe
in which ``code_word`` carries the word. ``code_word`` is shared, so a reader takes it only in
its own ack cycle. ``trk_code_urgent`` with ``trk_code_req`` is served first and is acknowledged
within 3 cycles. Other requests are acknowledged within 12 cycles. Reads always come from the
active frame.

Search path
-----------

``srch_accum`` runs the search. It gives ``srch_nco`` the carrier word ``srch_freq`` and a
``srch_nco_clear`` strobe. ``srch_nco`` returns ``wipe_valid`` with 4-bit signed ``wipe_i`` and
``wipe_q`` a fixed number of cycles after each ``smp_valid``. The bank controls (``chip_*``,
``feed_*``, ``clear``, ``dump``, ``shift``, ``group_en``) and ``dump_data`` belong to the search
units and are described in the specification.

Hand-off
--------

``ho_valid`` is a strobe from ``srch_accum`` when a search with ``trk_after_srch`` ends.
``ho_phase[10:0]`` is the code phase in samples (0 to 2,045) that the prompt replica must have
at the first ``smp_valid`` after the strobe cycle, ``ho_freq`` the carrier word of the searched
Doppler bin, ``ho_code_sel`` the code. ``trk_chan`` loads its NCOs from these, reads the code
word with ``trk_code_urgent``, and correlates the first prompt sample no more than 16 cycles
after the last accumulation write of the search.

Tracking to ranging
-------------------

``trk_epoch`` is a strobe in the cycle of the prompt sample whose replica is chip 0, sample 0 of
the code. ``trk_lock``, ``trk_code_phase`` (chip index in [25:16], fraction below),
``trk_carrier_phase`` and ``trk_cn0`` (dB-Hz in 8.8 fixed point) are held between updates.
``tx_epoch`` (``relay``) is a strobe in the cycle that the first symbol of chip 0 of the own
code leaves the framer's output register.

Host to relay
-------------

When a relay packet's header has arrived, ``host_if`` raises ``rly_hdr_valid`` for one cycle
with the queue and the payload length. ``rly_hdr_fit`` is valid in the same cycle and is high
when the queue has room for the whole payload. If it fits, each payload byte follows as
``rly_wr_valid`` with ``rly_wr_data``, and after the CRC ``rly_wr_commit`` or ``rly_wr_abort``
ends the packet. Bytes of an aborted packet never reach the framer. Only one packet is open at
a time.

Memory BIST bus
---------------

``mbist`` drives ``bist_ctl`` to every SRAM wrapper. Each wrapper holds a ``mbist_collar`` and
returns a sticky ``bist_fail``.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - en
     - drives A_BIST_EN; changes only with an idle cycle on both sides
   * - 1, 2, 3
     - men, wen, ren
     - A_BIST_MEN, A_BIST_WEN, A_BIST_REN
   * - 12:4
     - addr
     - word address; a 256-word wrapper does nothing at addresses 256 and up
   * - 13
     - data
     - background bit, written to every bit of the word; registered with check as the expected value
   * - 14
     - check
     - the wrapper registers it and compares its registered read data with the background in the next cycle
   * - 15
     - clear
     - clear the sticky fail
