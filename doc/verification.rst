Verification
============

The top-level testbench ``divest_isl_tb`` (``tb/divest_isl_tb.sv``) drives the pins of one
``divest_isl`` instance, built with its own parameters, and checks what comes out against the
specification and the reference model in ``model/``. It never looks inside the design. Each run
selects one test with ``+test=NAME`` and ends with ``BENCH PASS`` only when every check passed.
A failed check prints one ``ERROR`` line, and the run then ends with ``BENCH FAIL``.

Bench structure
---------------

- Clocks. ``clk`` runs at ``+period_ns`` (8.51 ns), ``adc_clk`` at 17.02 ns with a phase set by
  ``+adc_phase_ns`` (0 ns, or 3.0 ns in ``workload``, ``phase`` and ``resets``, unless given) and
  moved by the phase sweep, ``tck`` at 50 ns. ``tck`` is stopped low after power-on in
  ``dwell``, ``bins``, ``frames``, ``range``, ``peers`` and ``host``.
- Host links (``tb/host_bfm.sv``). The driver works on the enable cycle before each rising edge
  of ``host_clk`` and drives random values on ``host_rx_valid``, ``host_rx_data`` and
  ``host_tx_ready`` in the three other cycles, as the host specification asks. It frames packets
  with CRC-16/CCITT, checks the CRC of every answer, and flags any change of
  ``host_rx_ready``, ``host_tx_valid`` or ``host_tx_data`` away from their launch edge (the
  falling ``clk`` edge half a cycle after ``host_clk`` rises), and either of the first two high
  while ``rst_n`` is low. While ``host_clk`` is
  stopped by a reset, the next byte waits on the link with ``host_rx_valid`` high, so a byte
  taken at the first rising edge after the reset is seen.
- Modulator (``tb/mod_monitor.sv``). The monitor takes a symbol at each rising edge of
  ``mod_clk``, checks the start delay of 16 edges, ``mod_valid`` high to the end of the
  transmission, the ``+A``/``-A`` values, and that every symbol of a code period follows the own
  code with one data bit. It records the data bit of each complete period and the cycle in
  which each chip 0 leaves the pins. The outputs may change only at their launch edge, half a
  ``clk`` cycle after ``mod_clk`` rises. Both monitors stand aside while EXTEST drives the pads.
- TAP (``tb/tap_bfm.sv``). Scans of up to 4,096 bits, ``trst_n`` pulses, and replay of
  ``tests/cases/mbist.vec`` with the ``tdo`` compares that the vector file asks for. The driver
  follows the TAP state from ``tms`` and checks at every rising edge of ``tck`` that ``tdo`` is
  driven in Shift-IR and Shift-DR and at high impedance in every other state and in reset. The
  pad model keeps the high impedance in Verilator, but a comparison with ``1'bz`` inside a task
  is folded to false, so the bench compares in a continuous assignment.
- Converter. A stream of whole code periods from the model is played in a loop. The dwell and
  peer streams hold 32 periods of fresh noise, so every C/N0 block sees noise of its own, and
  the edge cases hold one. The bench computes the tag of every sample it drives from the pin
  times, with the rule of the sample port specification (``N + 8``), and restarts the stream at
  the sample with a given tag before each search. The restart falls on a period boundary, so
  the signal stays continuous for the tracking channel.
- Time base. The bench keeps ``time_now`` as its own cycle count less an offset, set at the
  release of ``rst_n`` (``time_now`` is 0 in the second cycle after it) and at each slot pulse
  that it drives (``TIME_ALIGN`` in cycle ``a + 3``).
- Watchdog. Every run stops with an error after 15 ms of simulated time. The longest run
  (``peers``) ends near 12 ms.
- Build time. Verilator inlines every task call, with all the tasks that it calls, into the
  process that makes it. One process therefore makes every register access and checks its
  status and read value, one process in the TAP driver makes every scan, and one more runs the
  steps that many tests repeat (the latency check, the sample port status, the state after a
  reset, IDCODE, an instruction scan and a frame load). A call is then a few assignments and
  one event wait. Each test runs in a process of its own, which the simulator builds as a
  separate function, so the bench compiles in parallel. A scan that a test cuts short with
  ``disable fork`` calls the driver's ``scan`` directly.

Every run checks the pin-to-timestamp latency at least twice. The bench writes ``SMP_MATCH``
with the pattern 0x80 on both buses, which no model stream contains, drives it for one
converter cycle and compares ``SMP_CAPTURE`` with the tag that it computed from the pin time.

Every hand-off is timed from ``SRCH_T_LASTWR`` to ``TRK_T_FIRST``. The count must be 7, or at
most 11 when a code word read of the tracking channel is in flight at the hand-off, and the bench
decides which from the stream. The read in question is the one raised after the tracked prompt
entered a new word at the sample in W - 3 or W - 1. The prompt leads the stream's code phase by
less than a sample, so this is the case when the tracked phase at W + 3 lies 1 or 2 samples past
a word boundary. Slots are whole code periods apart, so a tracked peer is then at the phase that
its own hand-off gave.

Aligning a search with the model
--------------------------------

The bins of a search depend on which converter sample becomes search sample 0, and the
specification fixes the search timing only from the NCO clear on. Every search test therefore
runs two short slots with the same entry first. Each starts a search that the slot end aborts,
and the bench reads ``SRCH_T_START`` of both. They must be one code period apart, and the real
search is then predicted at one more period. The bench restarts the stream at the sample whose
tag is the predicted ``SRCH_T_START`` minus 5, and afterwards checks that the search did
start there. The sums, the peak and the hand-off word are then compared exactly. A later
search in the same run is predicted from the slot lengths, and the stream restarts for it in
the same way.

Reference model
---------------

``model/isl_model.py`` writes every input and expected result in ``tests/cases/`` with the
Python standard library alone. Each file starts with a comment line naming the generator.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``codes.py``
     - eight 1,023-chip Gold codes (the G1 and G2 generators of the GPS C/A codes) and their
       packing into 16 words of 64 chips
   * - ``samples.py``
     - one code period of converter samples with code phase, carrier turns per period,
       amplitude and Gaussian noise, for one or more peers
   * - ``search.py``
     - the 4-bit wipe-off, the coherent sums of every bin, the energies, the saturating
       noncoherent sums over dwells, the peak with the lower bin on a tie, the search span
       and the hand-off phase
   * - ``host_link.py``
     - the packet parser, the host registers and the relay queue levels, which give the
       answer bytes of a stream of good, cut, corrupted and late packets
   * - ``relay.py``
     - relay frames (sync 0xEB90, header, payload, CRC), the data bit of each code period of a
       transmission, and the symbol values
   * - ``packets.py``
     - CRC-16/CCITT and the packet frame
   * - ``tracking.py``
     - C/N0 of a stream, the mean gain of the dithered carrier wipe-off, and the prompt
       correlation at the point where the early and late envelopes balance, from the replica
       rules of the tracking specification with the dither averaged. Also ``P_I`` and ``P_Q``
       of the first two dumps after a hand-off, bit for bit, from the sample path rules with
       the dither register, for a first correlated sample 7, 9 or 11 cycles after the last
       write (``dwell_dumps.hex``, ``peers_dumps.hex``)

The cases are made for LANES = 16, the value built. The bench reads LANES from
``SRCH_PARAMS`` and fails at once when it differs. ``python3 model/isl_model.py --lanes N``
rewrites the cases for another value.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review
   * - ``+test=workload``
     - The peak workload. After two aligning slots, slot 2 acquires and hands off, and slot 3
       searches again with every lane dumping and hands off again, while the channel tracks
       and the relay queues take packets. Search sums and peak against the model,
       ``FIGURE search_cycles`` and ``FIGURE handoff_cycles`` from the event-time registers,
       the records of slots 3 and 4, a range request on record 4. Slot 4 tracks for 65
       periods, so the mean prompt over 16 dumps, lock and C/N0 are checked two blocks after
       the last hand-off, together with the means of the code rate (0.5 chip per sample within
       2^-12), the carrier frequency (the stream's within 1%) and the code NCO's chip (the
       stream's within the time of the read). ``TRK_PROMPT`` must equal the model exactly for
       the part period up to the first epoch after each hand-off, and for the first whole
       period after the hand-off of slot 3. The transmission of 140 code periods carries 2
       queued bytes, so it runs past the data into idle frames. Its data bits, ``FRAMES`` and
       the queue level are compared with the model, and a write clears ``FRAMES``. ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` bound
       slot 3 for the power window.
     - R7
   * - ``+test=dwell``
     - First a search whose slot end meets an open code word read. A converter reset of
       1,413 ns holds the search of a one-period slot back, so that the abort at the slot end
       falls in the cycle of its last feed read, and the next slot's search starts one cycle
       later. The stale word must be dropped, so that the first group of the next search
       gives the model's sums for bins 0 to 31. The reset length depends on the search's
       read timing and must be set again when that changes. Then one full dwell, all 1,024
       sums read back and compared with the model, the peak, reads of the sums while busy
       (zero) and the busy flag. Then a search across a gap in the samples. The converter pins
       hold one value (i = 40, q = -24), so every search sample wipes to the same w, and
       ``adc_clk`` is moved four samples ahead of the core and back, a quarter period per
       converter cycle. While it is ahead, ``FILL`` reads 6 or 7 and the pops give no strobe.
       Whatever samples the gap drops, every bin of the first group must hold
       4 B^2 (w_i^2 + w_q^2), where B is the count of 0 chips less the count of 1 chips of
       the code (-1 for code 0), and ``LOCK_LOST`` must be set. A core reset at the end must
       clear the search results, event times and hand-off word.
     - R2
   * - ``+test=bins``
     - Searches with the code at phase 0 (two dwells, so a second write to a bin would show),
       1,020 and 1,022, against the model. Bin 1,023 reads zero.
     - R4
   * - ``+test=phase``
     - ``adc_clk`` moved by 0.25 ns in each of 36 converter resets (9 ns in all), some with
       ``rst_n`` as well. Two marked samples about 1,000 cycles apart must carry the tags
       that the pin times give, so no sample is lost or repeated. ``PHASE``, ``FILL`` and
       ``LOCK_LOST``, and the same checks after alignments to an odd and an even time. Then six
       drift passes, each from a converter reset, two from each of three start phases a third
       of a core period apart. Every later rising edge of ``adc_clk`` moves by 20 ps every 10 to
       30 core cycles, 26.5 ns earlier in one pass and 26.5 ns later in the other, and a sample
       is marked at every 0.5 ns of drift. Its tag must be the one that the pin time gives, or
       ``LOCK_LOST`` must already be set. ``LOCK_LOST`` must stay clear while the capture edge
       has crossed no boundary of the rule and lies at least 1 ns from both. Each pass prints
       the drift at which ``LOCK_LOST`` first reads set and at which the tag first differs.
     - R1
   * - ``+test=frames``
     - Frames of two one-period slots, whose slot 0 sends a code that tells which entry 0 ran.
       In 24 commits, writes to entry 0 cover the last slot back to back (all refused), and one
       write ends at each offset from S - 14 to S + 9 over four start phases. Refused and
       accepted writes must split at one offset. The committed entry 0 runs, an accepted
       write shows in the new next frame, and two frames without a commit repeat the active
       one. ``REFUSED`` and ``REFUSED_WRITES`` count the refusals. DATA_OFF slots carry no data
       bit and leave their queue untouched. Before the sweep, queues 1 to 3 each send two bytes
       in a transmit slot of 57 periods, and two more bytes reach the queue after the sync
       field. The 56 data bits are decoded against the frame format of the relay
       specification (sync, header with the queue number, payload, CRC), and the queue level
       (the two late bytes) and the data count of ``FRAMES`` are read after each slot.
     - R5, decisions 2 and 5
   * - ``+test=peers``
     - One stream with two peers on codes 0 and 1 (57.7 and 55.8 dB-Hz) at code phases 372 and
       694, so that the first prompt chip after a hand-off is the last chip of a code word for
       peer 0 and the second for peer 1. Slots 2 and 4 acquire peer 0 and slot 3 peer 1, from
       one frame, each slot long enough for two C/N0 blocks after its hand-off. Slot 2 hands
       off from an idle channel, and slot 4 while the channel's read of peer 1's next word is
       in flight. Slot 5 acquires peer 0 again while tracking it, with no read in flight, and
       lasts 35 periods, too short for a C/N0 block. Peak against the model, hand-off time and
       code, lock, and each record's tracked epoch, C/N0 and lock. ``TRK_PROMPT`` of the part period and of
       the first whole period after each hand-off must equal the model exactly (see Limits of
       the bench for a part period that is left out). In the last
       slot the channel tracks on while the converter pins are held at zero. Every sum is then 0, so ``TRK_PROMPT``
       must read 0 and the code rate must not move over three dumps, because the code
       discriminator is 0 when both envelopes are 0.
     - R6
   * - ``+test=host``
     - The model's packet stream: packets cut after the sync, the type, inside the payload
       and inside the CRC, a relay type that takes the next sync as its length, unknown types
       and bad lengths, a write whose address was corrupted to that of a good word, a relay
       packet failing its CRC in the middle of its queue, gaps of 1,023 and 1,024
       ``host_clk`` periods. Every answer byte is compared with the model. Then a full queue, a
       relay packet that does not fit and a schedule write behind it, with no stall of the
       receive link. After a core reset, the register bus cases (``tb/bus_tests.svh``, also
       run alone as ``+test=bus``): the first and last address of every window written and
       read back, unassigned addresses answered with status 2 and zero data and changing
       nothing, relay aborts by queue after bad CRCs and a gap timeout, writes with their read
       queued behind, and clears of QUEUE0, SMP_CONTROL and FRAMES followed by an access to
       another unit and then their events. Each group was seen to fail on a deliberate RTL
       fault (a stage window too narrow, an abort counted on queue 0, a clear taken without
       the unit's request, a sticky write flag).
     - R8, decision 6, B2 to B4
   * - ``+test=tap``
     - IDCODE after ``trst_n`` at its minimum length and after Test-Logic-Reset, Capture-IR,
       BYPASS for 1111 and two unused codes, the BIST registers at rest, SAMPLE/PRELOAD against
       the pins in two states. EXTEST drives the output pads from the preloaded and then the
       shifted update cells, its capture holds the input pins and the idle core's outputs, and
       the core takes the pads back after Test-Logic-Reset. Scans through Pause-DR and
       Pause-IR, a Capture-IR straight to Update-IR, which loads IDCODE, and a Capture-DR
       straight to Update-DR. ``tdo`` is released in Run-Test/Idle right after ``trst_n``,
       and the ``tdo`` check of the TAP driver runs in every test. With ``test_mode`` high the
       sample port runs on ``clk``, so a mark held on the converter pins only between rising
       edges of ``clk`` must not be captured, and a mark held over 64 of them must be.
     -
   * - ``+test=bist``
     - The BIST vectors replayed during a transmit slot and a final dwell, then again with
       ``trst_n`` pulsed half way through the run. ``mod_tx_en`` falls and stays low,
       ``host_rx_ready`` is low for the 7,692 cycles of the hold (within one ``host_clk``
       period), the units restart from reset (registers, queues,
       sequencer, time counter) and transmit again after the frames are reloaded. A full run
       passes after the aborted one. A last run is requested so that its hold starts in the
       cycle of a slot start and is aborted in the hold step, and record 0 must keep the ones
       that an earlier aborted run wrote.
     - R3
   * - ``+test=range``
     - One transmit entry repeated for 265 slots, with the symbol amplitude set to 45 through
       ``FRAMER``. Records 1 to 4 (``SEQUENCE``,
       ``SLOT_INDEX``, valid flags, ``TX_TIME`` from the pins, ``PULSE_TIME`` of a driven
       pulse), range and offset from two records, the ring wrap after 256 records, and reads of
       ring entries 0 to 7 timed around the writes that replace them.
     - decision 3
   * - ``+test=resets``
     - Every reset at its minimum length (68.08 ns for ``rst_n`` and ``adc_rst_n``, 100 ns for
       ``trst_n``): all three from time zero, each alone in the middle of traffic (a
       transmission, a host packet, a TAP scan), all three together, ``rst_n`` and
       ``adc_rst_n`` in each half core cycle over a sample crossing, and ``rst_n`` and
       ``trst_n`` in each core cycle from three cycles before a BIST request changes to five
       after it. The first access follows each reset at once. After ``rst_n`` the first byte
       of a read waits on the link and must be taken at the second rising edge of
       ``host_clk``, not the first. After ``adc_rst_n`` every sample from the release carries
       the mark, and the first strobe must come in the cycle that the restart count below
       gives. After
       ``trst_n`` the first scan reads IDCODE. No BIST run may be busy 200 cycles after a
       reset in its request crossing.
     -
   * - ``+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7``
     - The same from a random start state.
     -

The conflict outcomes of the interface page are covered as follows: writes to a committed
frame and against the swap in ``frames``, a record write against a read of the same record in
``range``, CRC failure in the middle of a relay packet, queue full and queue empty in ``host``
and ``workload``, the transmit slot with its queue empty in ``workload``, the truncated packet
in ``host``, and BIST during traffic in ``bist``.

Restart after a converter reset
-------------------------------

The first strobe after an ``adc_rst_n`` release follows from the register stages of the sample
port. Let A be the first rising edge of ``adc_clk`` after the release and a the core cycle that
holds it. An ``adc_clk`` edge that coincides with a ``clk`` edge belongs to the cycle that this
edge begins, as in the latency rule. Converter edges are numbered from A as edge 1, and they
come two core cycles apart.

- The ``reset_sync`` of the sample domain releases the write side at edge 2.
- The ``read_run`` synchronizer leaves reset with it and gives 1 at edge 4, so ``write_run``
  rises at edge 5, in cycle a + 8.
- Edges 6 and 7 write the first two samples, and the write pointer reaches 2 at edge 7, in
  cycle a + 12.
- ``write_run`` and the pointer cross into ``clk`` through two stages each. The first ``clk``
  edge after edge 7 begins cycle a + 13, so the read side sees a fill of two in cycle a + 14.
- The read side sets the pop toggle at the end of that cycle and pops in cycle a + 15, and
  ``smp_valid`` is high in cycle a + 16.

Edge A falls in the release cycle r when that cycle holds a converter edge after the release,
in r + 2 when its converter edge came before the release, and in r + 1 when it holds none. The
first strobe is therefore 16 to 18 cycles after the release. A crossing that resolves a cycle
late on silicon adds one, which gives 16 to 19. The bench has no synchronizer spread, so it
checks the exact cycle a + 16 as well as the range.

In the sweep of ``resets`` the converter edges fall 7.255 ns into a core cycle (``adc_clk``
phase 3.0 ns), and the release comes 1.0 + 4.255 k ns after a converter edge.

.. list-table::
   :header-rows: 1

   * - k
     - release into its core cycle (ns)
     - a - r
     - first strobe after the release (cycles)
   * - 0, 4
     - 8.255
     - 2
     - 18
   * - 1, 5
     - 4.0
     - 1
     - 17
   * - 2, 6
     - 8.255
     - 1
     - 17
   * - 3, 7
     - 4.0
     - 0
     - 16

The reset alone in traffic is released 1.0 ns after a converter edge, as for k = 0.

Memory BIST with stuck bits
---------------------------

The bench does not use the kit's SRAM models. Each of the three macro types has a model of our
own in ``tb/`` (``sram_512x32_model.sv``, ``sram_512x64_model.sv`` and ``sram_256x64_model.sv``),
given to the sign-off command under ``[[macro]]`` as ``model``. Each holds the kit's ports and
its sizes, and includes the body that the three share (``tb/sram_model_body.svh``). The command
builds them into the RTL bench and into both gate-level benches. The models do what the kit's
behavioural model does:
the BIST port takes over address, data, mask, enables and clock while A_BIST_EN is high, a write
changes only the bits set in the mask, a write with read enabled also returns the written word,
and the read data holds between reads. Without a fault they behave exactly as the kit's model,
and every run passes as it did with it.

A fault is placed by a plusarg:

::

   +sram_fault=NAME:ADDRESS:BIT:VALUE[,NAME:ADDRESS:BIT:VALUE ...]

NAME is the wrapper instance (``rq_sram0``, for example). A model takes an entry when
``.NAME.`` is part of its own instance path, which holds in the RTL and in both netlists, where
the hierarchy is flattened into escaped names. The stuck bit shows on every read of its word,
in functional and in BIST accesses. The bench never reaches into the design. It reads the same
plusarg, fails the run on an unknown SRAM, a word or bit outside the macro, a value other than 0
or 1, or an SRAM named twice, and derives the expected fail bits from it.

In a run with ``+sram_fault``, the test ends with one more BIST run over the TAP. It sets the
request in MBIST_CTL, polls MBIST_STATUS until done is set and busy is clear, and checks every
one of the ten fail bits against the plusarg. It then clears the request and checks that the
units restarted from reset. The ``bist`` run stays fault-free, so its replay of the delivered
vectors still expects a status of 0x002.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM
     - word
     - bit
     - stuck at
   * - ``tap``
     - srch_sram0
     - 0
     - 3
     - 0
   * -
     - rec_sram1
     - 511
     - 60
     - 1
   * -
     - sched_sram0
     - 255
     - 5
     - 1
   * -
     - rq_sram0
     - 0
     - 30
     - 0
   * -
     - rq_sram2
     - 511
     - 1
     - 1
   * - ``resets``
     - srch_sram1
     - 511
     - 31
     - 1
   * -
     - rec_sram0
     - 0
     - 2
     - 0
   * -
     - sched_sram1
     - 0
     - 40
     - 0
   * -
     - rq_sram1
     - 511
     - 16
     - 0
   * -
     - rq_sram3
     - 0
     - 7
     - 1
   * - ``resets``, seed 7
     - srch_sram1
     - 0
     - 16
     - 0
   * -
     - rec_sram1
     - 0
     - 0
     - 1
   * -
     - sched_sram0
     - 0
     - 63
     - 0
   * -
     - rq_sram0
     - 511
     - 31
     - 1

Every collar fails in at least one run and passes in another run that carries faults. Each
macro type is faulted at its first and at its last word, with bits in both halves of the word
and both stuck values. The status reads 0x566 in ``tap``, 0xA9A in ``resets`` and 0x16A in
``resets`` with seed 7. With these faults the functional checks of the three tests pass
unchanged.

The extra BIST run adds about 85 us of simulated time and 50 checks to each of the three runs.
Each run alone, built as the sign-off command builds the bench:

.. list-table::
   :header-rows: 1

   * - run
     - simulated, without faults
     - simulated, with faults
     - run time, without faults
     - run time, with faults
   * - ``tap``
     - 280 us
     - 365 us
     - 0.32 s
     - 0.40 s
   * - ``resets``
     - 916 us
     - 1.0 ms
     - 1.03 s
     - 1.11 s
   * - ``resets``, seed 7
     - 916 us
     - 1.0 ms
     - 0.97 s
     - 1.06 s

All three faulted runs pass on the synthesized and the final netlist of run 018, from each of
the four starts of the gate-level check, with the same status as on the RTL. In run 019 the
sign-off command's gate-level check passed every run of this bench on both netlists of the
same layout from all four starts (24 of 24 items, 646 s).

Seen failing
~~~~~~~~~~~~

* A bench built with ``rq_sram0`` and ``rq_sram1`` swapped in its name table fails ``tap`` with
  ``rq_sram1 reads fail bit 1 ... expected 0`` and ``rq_sram0 reads fail bit 0 ... expected 1``.
* A bench built with a copy of ``mbist_collar.sv`` that clears ``fail`` whenever ``clear`` is
  low (mutant 29, applied to every collar) fails ``tap`` on all five faulted SRAMs, including
  ``rq_sram0``, with MBIST_STATUS 0x002. The same bench passes ``tap`` without faults, which is
  why the mutant survived before.
* ``+sram_fault=rq_sram7:0:1:1,rq_sram0:600:1:1,rq_sram1:3:x:1`` fails on all three entries.

Replay with a stuck bit
~~~~~~~~~~~~~~~~~~~~~~~

``make check-bist-replay`` runs a second replay with ``--fault rq_sram0:511:20:1``. It compiles
the bench's SRAM models in place of the kit's, passes the fault to them and expects the fail
bit of ``rq_sram0`` alone. The vectors expect no fail bit, so ``tb/bist_replay.sv`` compares that
one bit of the status scan inverted and every other compared bit as the vectors give it. The
check fails if any other SRAM fails, if ``rq_sram0`` passes, or on any other ``tdo`` mismatch.
Its bad input in ``make check-own-faults`` adds ``--stuck rq_sram3:5``, and the check must
then report ``rq_sram0, rq_sram3, expected rq_sram0``.

On the final netlist of run 018 the replay with the stuck bit reads MBIST_STATUS 0x102 with no
``tdo`` mismatch at the 58 compared bits and passes (5 s to compile, 16 s to replay). The bad
input reads 0x902, gives one mismatch at vector 1683 and fails as it must. Run 019 gave the
same on its final netlist: 0x102, ``rq_sram0 alone failed``, and the bad input reported
``rq_sram0, rq_sram3, expected rq_sram0``.

Limits of the bench
-------------------

- The request latency of the register bus is not visible at the pins. The frame and record
  sweeps therefore place the last byte of a packet and check that the outcome changes at one
  offset that fits a latency of 1 to 12 cycles.
- A peer record write during a range request cannot be produced from the pins. ``BUSY`` ends
  at most 15 cycles after the request's ``reg_req``, and the next write packet needs 15 bytes
  at one byte per ``host_clk`` period (60 cycles), since the parser takes one packet at a time.
  The case needs a bench of ``rng_time`` alone.
- The tracking loops are not modelled bit for bit. Epoch times are checked to one sample, C/N0
  to 3 dB of the value that the stream's signal and noise give with the carrier locked, and
  the mean of ``|P_I|`` over 16 dumps to 20% of the model's value for a locked carrier and a
  code loop at the balance of its early and late envelopes. One dump alone carries noise of
  about a sixth of the signal. Up to the first used dump after a hand-off the loops change
  nothing, so the prompt sums of the part period and of the first whole period are exact, and
  the bench compares them bit for bit. Early and late sums are not visible at the pins.
- The dither register restarts at each hand-off with a negative replica dither, so a first
  prompt sample on the first chip of a code word takes the last chip of the word before, which
  the channel does not hold after a hand-off. Such a part period is not compared. In
  ``peers`` this is the case for peer 0 when its hand-off takes 7 cycles.
- The streams are held at 55 to 58 dB-Hz, inside the range where the specification says the
  estimator holds. C/N0 is taken over blocks of 32 dumps (``B`` = 5), which leaves about 1.1 dB
  rms of noise in each reading, and every reading comes from the second block after a
  hand-off or later.
- The loop gain ``KP`` is set to 2 in every run (``+trk_gains`` overrides it), so that the
  carrier locks within a few dumps of the hand-off.
- Synchronizer resolution is not randomized, since the bench does not reach inside the
  design. The phase sweep covers the converter phase instead.
- Of the 1,023 sums of the dwell case, 96 share their value with another bin, so a swap of two
  such bins would go unseen.
- The edge searches at code phases 1,020 and 1,022 read back only the last group with bin
  1,023 and the first group. The full read is made in ``dwell`` and in the two-dwell search at
  phase 0.
- Data frames from queues 1 to 3 are checked against the frame format and not against the
  model, which covers queue 0 in ``workload``.
- The 16-bit counts of ``FRAMES`` saturate only after 65,535 frames of at least 40 code
  periods, about 91 s of transmission, so the saturation is not reached.
- The saturation of a noncoherent sum at 2^32 - 1 is not reached, since it needs eight or more
  dwells of a full-scale signal.
- From a random start Verilator applies an asynchronous reset only at its falling edge or at
  the next clock edge of the flop. Every run therefore starts with the three resets high and
  asserts them 2 ps later, before any clock edge, and the monitors judge the pads in reset
  from 100 ns on. A unit reset that a register gates (the BIST hold of the functional units
  and the host links) can start low from a random value and then never falls, so
  ``test_mode`` is high until 1 ns. It bypasses those gates and the reset synchronizers while
  the resets fall, and every flop sees its reset edge. On silicon the resets act on level and
  need no such help.

Bench time
----------

The sign-off command builds the bench with fixed options (one simulation thread, no tracing,
C++ at -O1, four compile jobs), starts the twelve runs side by side and adds up their CPU time.
That sum should stay under 40 s, since gate-level and mutant runs repeat every run. In the
sign-off runs of revision 2.0 it came to 64 to 86 s, with other runs on the machine. Each run
alone on an idle machine (see Alone on an idle machine below) took 55.1 s in all for the bench
of revision 2.0 and took 42.4 s for the bench of 2.0.1, for 50.5 and 48.7 ms of simulated
time. The sum stays over 40 s, and What was not reached gives the cause.

The drift passes of ``phase`` (160,052 cycles) and slot 5 of ``peers`` (143,324 cycles) add
2.58 ms of simulated time. We ran each of the twelve runs alone, the bench before and after
these additions in turn, in three passes at a load of 10 to 15 on the 15-core machine:

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``phase``
     - 1.27, 1.14, 1.01
     - 3.03, 2.69, 3.03
   * - ``peers``
     - 10.38, 8.34, 9.81
     - 11.73, 11.18, 11.75
   * - all twelve
     - 51.8, 45.9, 48.6
     - 53.8, 51.7, 52.8

Where the time goes
~~~~~~~~~~~~~~~~~~~

The cost follows the number of simulator time steps, not the activity of the design. Each step
re-evaluates the triggers of the design's gated clocks and the logic that feeds them, and
this takes most of the instructions of a run. An idle design with the sequencer stopped
costs about the same per microsecond as a search. Before the changes below there were 3.3 time
steps per ``clk`` cycle:

- two for the edges of ``clk``,
- one for an edge of ``adc_clk``, which at the usual 3.0 ns phase never meets a ``clk`` edge, and
- a third of one for ``tck``, which ran in every run.

The bench's own processes took about 18% on top. Most of it came from the four server processes
(register accesses, shared steps, bus accesses and TAP scans), which waited on a flag with
``wait (x_pending)``. Verilator resumes such a process at every time step, so each of them cost
about 1.5% of the run even while idle. The long waits of the tests (``wait_until``, one wake-up
per cycle) and the per-cycle monitors cost under 1%, and making them one delay changed nothing
measurable.

Most of the simulated time is set by the specification, because slots last whole code periods
(34.8 us):

- ``peers`` runs 345 periods. Each of its first three tracked slots needs 32 periods of search
  and two C/N0 blocks of 32 dumps, the first holding the pull-in, and slot 5 a search and the
  first two dumps.
- ``range`` runs 264 one-period slots, since the record ring of 256 entries must wrap.
- ``frames`` spends 174 periods on three relay frames of 56 bits at one bit per code period.
- ``workload`` (5.02 ms) is left exactly as it is, since its activity gives the power figures.

Changes
~~~~~~~

- Converter phase. Every run except ``workload``, ``phase`` and ``resets`` uses an ``adc_clk``
  phase of 0 ns, so every converter edge falls on a falling edge of ``clk`` and shares its time
  step. A converter edge then stays in the low half of ``clk`` as at 3.0 ns, so every crossing
  resolves in the same cycle. ``phase`` and ``resets`` keep 3.0 ns because their sweeps and the
  restart table above are planned on it. The stall of the open-read case in ``dwell`` is now
  ``STALL_NS`` (1,410 ns) plus the phase, and the read still falls in the abort cycle (cycle
  22,683 of the run). Saving about 23%, measured with callgrind on an idle stretch.
- ``tck`` stopped low. ``dwell``, ``bins``, ``frames``, ``range``, ``peers`` and ``host`` never
  use the TAP after power-on and stop ``tck`` there. ``tap``, ``bist``, ``resets`` and
  ``workload`` keep it running, so each clock still runs at its ``period_ns`` in some run.
  Saving about 8% in those runs.
- Server processes wait on an event that each request raises, in place of the flag. Saving about
  6%.
- Queued packets. ``check_sums`` reads 16 bins at a time, and the 128 code words of each frame
  load go out together. Each request then crosses the receive link while earlier answers leave,
  which cuts the time of an access by about a quarter (from 104 cycles). ``workload`` still
  writes its codes one by one, so its peak slot starts at the same cycle as before.

In ``workload`` the pins are the same in every cycle as before, both inputs and outputs, and its
``FIGURE`` lines are unchanged. Every run gives the same count of checks as before. Coverage
stays at 98.8% of lines and 97.9% of branches. We ran a gate-level subset on the final netlist
of run 018 with random and all-ones starts (``dwell``, ``bins``, ``frames``, ``range``,
``peers``, ``host``, ``tap``, ``bist``, ``resets`` and ``phase``), and all of it passed. The full
gate-level and mutant checks ran in run 019: gate-level 24 of 24, mutants 28 of 30 and 18 of
20, coverage 98.84% of lines and 97.95% of branches.

Results
~~~~~~~

Times are CPU seconds alone on one core, the least of three passes in which the old and new
bench ran in turn. The machine was at a load of 7 to 12, and single readings scattered by up to
40%.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (ms)
     - simulated after (ms)
     - CPU before (s)
     - CPU after (s)
   * - ``workload``
     - 5.02
     - 5.02
     - 5.59
     - 5.01
   * - ``dwell``
     - 2.78
     - 2.31
     - 2.91
     - 1.64
   * - ``bins``
     - 6.09
     - 5.61
     - 6.96
     - 4.00
   * - ``phase``
     - 0.85
     - 0.85
     - 0.92
     - 0.82
   * - ``frames``
     - 9.43
     - 9.20
     - 10.26
     - 5.91
   * - ``range``
     - 9.35
     - 9.31
     - 9.31
     - 5.92
   * - ``peers``
     - 10.84
     - 10.80
     - 11.41
     - 7.51
   * - ``host``
     - 2.16
     - 2.12
     - 2.18
     - 1.38
   * - ``tap``
     - 0.28
     - 0.24
     - 0.28
     - 0.17
   * - ``bist``
     - 1.91
     - 1.63
     - 1.93
     - 1.24
   * - ``resets``
     - 0.92
     - 0.80
     - 0.93
     - 0.76
   * - ``resets`` with seed 7
     - 0.92
     - 0.80
     - 0.92
     - 0.82
   * - all twelve
     - 50.5
     - 48.7
     - 53.6
     - 35.2

Callgrind, which the load does not move, counts 10.85 billion instructions for ``dwell`` in
place of 19.55 billion, and 6.69 billion in place of 10.34 billion for the first 1.5 ms of
``range``. The sign-off command put the sum at 37.3 s and 37.5 s in two runs at a load of 8 to
12, against 86 s in run 018. Those readings came from another machine of the same kind; the
machine that ran 2.0.1's sign-off is slower per run, and the figures that count are those of
the next table.

Alone on an idle machine
~~~~~~~~~~~~~~~~~~~~~~~~

Each run's ``.cmd`` file from a ``signoff run --only design,bench`` was started alone, one after
the other, on the 15-core machine of run 019 before any other job ran on it (load 1.1). Wall
time equals CPU time within 0.02 s in every run. "Before" is the bench of revision 2.0 (commit
a03ef24, the bench of run 018), "after" the bench of 2.0.1, with its stuck bits in ``tap`` and
both ``resets`` runs.

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``workload``
     - 5.45
     - 5.69
   * - ``dwell``
     - 2.96
     - 1.74
   * - ``bins``
     - 6.84
     - 4.32
   * - ``phase``
     - 0.97
     - 1.64
   * - ``frames``
     - 10.66
     - 6.36
   * - ``range``
     - 9.72
     - 7.88
   * - ``peers``
     - 11.81
     - 8.84
   * - ``host``
     - 2.25
     - 1.50
   * - ``tap``
     - 0.31
     - 0.29
   * - ``bist``
     - 2.20
     - 1.29
   * - ``resets``
     - 0.96
     - 1.68
   * - ``resets`` with seed 7
     - 0.97
     - 1.20
   * - all twelve
     - 55.1
     - 42.4

A second pass on the idle machine after run 019, with the bench of commit 3bac60d (the same
runs; the SRAM models share one body), gave 42.8 s in all against 55.3 s. Single runs moved by
up to 0.8 s between the passes (``resets`` 1.68 s and 0.89 s, ``phase`` 1.64 s and 0.94 s), the
sums by under 0.4 s.

``resets`` and ``phase`` read higher than before in the first pass and as before in the
second, so that difference is the scatter of single readings; the BIST run that now ends both
``resets`` runs adds 85 us of simulated time, about 0.1 s. ``workload`` is the same simulation
as before (its pins and figures are unchanged), and its 0.24 s is scatter as well.

The sign-off command's own sum on the same machine, with the two benches built and run side by
side, was 43 s for 2.0.1 and 62 s for 2.0. In run 019, with the command's other checks and a
second flow build running beside the bench, it was 57 s, and the command noted it as over
40 s; in the release-bar run on the same build it was 44 s.

What was not reached
~~~~~~~~~~~~~~~~~~~~

The sum of 42.4 s and 42.8 s alone (two passes) is over the 40 s that the sign-off command advises, and stays listed as
open. 36.7 s of it is ``peers``, ``range``, ``frames`` and ``bins``, whose simulated time the
specification sets (whole code periods per slot, a ring of 256 records to wrap, one relay bit
per code period), and 5.7 s is ``workload``, which stays as it is for the power figures. The
cost per simulated cycle is set by the design: each time step re-evaluates the triggers of the
82 gated clocks. A ``perf`` profile of ``peers`` puts 62% of its time in the simulator's
trigger and active-region evaluation, 18% in the non-blocking region, and about 13% in the
scheduling of the bench's waiting processes (resume queues, delays, allocation). Two time steps per ``clk`` cycle are the least, since the
bench drives its inputs on the falling edge and the design has falling-edge pin registers. We
tried the test waits (``wait_until``) as one delay again on this machine: callgrind counts
11.006 billion instructions for ``dwell`` against 11.118 billion, 1%, so the change was not
kept. A sum well under 15 s alone would need shorter simulated time in ``peers``, ``range`` and
``frames``, and that means dropping a case. We tried C/N0 blocks of 16 dumps in ``peers`` to cut
96 periods (3.3 ms). The record of slot 3 then read 51.05 dB-Hz against the model's 55.80, which
is outside the 3 dB of the check, so the blocks stay at 32 dumps. The runs that stop ``tck``
depend on their tests leaving the TAP alone. A scan added to one of them will hang until the
watchdog ends the run.

Build
~~~~~

The build was the part that the bench could change. Every register access, with its
status check and the formatting of its message, was inlined at each of about 550 places where
the tests expand it, and so were the TAP scans and the steps that many tests repeat. With one
process for each of them (see Bench structure), the same checks build from far less code. Measured
with the sign-off build options and three compile jobs on a shared machine:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - generated C++
     - 10.0 MB
     - 6.5 MB
   * - C++ of the test processes
     - 6.9 MB
     - 3.6 MB
   * - conversion
     - 3.1 s
     - 2.5 s
   * - conversion and compilation, CPU time
     - 92.7 s
     - 66.8 s

Every run gives the same count of checks and the same figures as before (``dwell`` has 184
more checks from the search across a sample gap).

Surviving mutants
-----------------

The mutants check of the sign-off command draws 30 mutants over all modules and 20 more in
control logic. On the default draw of the frozen RTL the bench caught 26 and 17, and it
caught 27 and 17 in run 009. With the case for mutant 104 it should catch 27 and 18; the
sign-off command counts a proof of ours as no catch, so mutants 7 and 12 still count as
survivors there. The table gives what became of each survivor. A proof that ends undecided
is not a pass, and its mutant stays a survivor.

Mutant 5 is now caught by the search across a sample gap in ``dwell``. On a copy of the RTL
with the mutant applied, all 16 bins of group 1 (bins 16 to 31) differ, for example 43,732 and
37,908 where 52 is expected, and the run fails. Without the mutant every bin reads 52.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 5
     - ``first`` of lane bank group 1 stuck at 1 where the group stage clears its sample
     - caught by ``dwell``, search across a sample gap
   * - 7
     - ``dout_q`` of the ``rq_sram0`` wrapper without its reset
     - proved equivalent at the relay (``make formal``)
   * - 12
     - ``element[2]`` of ``mbist`` lost on the abort path of MARCH
     - proved equivalent at the BIST port (``make formal``)
   * - 29
     - ``bist_clear_q`` inverted as the condition that clears ``fail`` in the ``rq_sram0`` collar
     - needs a failing macro, argued below
   * - 94
     - ``bist_ren_q`` of the ``srch_sram0`` wrapper stuck at 1
     - proved equivalent at ``srch_accum`` with 16 lanes (``make formal``), test mode not covered
   * - 102
     - ``feed_on`` of ``srch_code`` inverted when no search starts
     - not visible at the ports by reading, no proof
   * - 104
     - ``slot_start`` of ``slot_seq`` without its reset
     - caught by ``bist``, hold in the ``slot_start`` cycle

Mutant 104 is observable, and the argument kept for it before was wrong. When ``hold`` rises
in the cycle of a ``slot_start``, the mutant keeps ``slot_start`` high for that cycle although
``func_rst_n`` is low. ``rng_time`` is then in reset but its SRAM wrappers are not, so a record
of reset values (all zeros) is written to words 0 and 1 of record 0. A full run overwrites it,
but a run aborted in its hold step leaves it in place, against the rule that the hold keeps
the memory ports idle. The new case at the end of ``bist`` first aborts a run with ``trst_n``
about 1,300 cycles after the request, which is in the second element (up r0 w1), so every word from
address 0 up holds all ones. It then arms slot 0 for the cycle in which the next request
raises ``hold`` and aborts that run with ``trst_n`` 12 ns after the request changes, in the
hold step. Record 0 must read all ones in its four words. On the clean RTL the run passes. With
the mutant, record words 0 and 1 read 0 and the run fails, both on an RTL copy and on the
sign-off command's mutated design of run 009 (``+signoff_mutant=104``, seeds 1 to 3). The
case adds about 0.15 s to the ``bist`` run on that design (1.1 s to 1.25 s).

For mutant 12 the proof is at ``mbist``, the smallest unit that holds the changed register.
``formal/mutant12_miter.sv`` runs the controller and a copy with the mutant side by side on the
same free inputs, from a reset in the first cycle, and asserts that ``hold``, ``busy``,
``done``, ``fail`` and every bit of ``bist_ctl`` except the background bit are equal in every
cycle. The background bit (``bist_ctl[13]``) must be equal only when ``bist_ctl`` carries a
BIST access or a check, because every wrapper registers it only into the A_BIST_DIN copies and
the collar's expected bit, the macro model takes A_BIST_DIN only in a BIST write, and the
collar compares only under check. ``abc pdr`` proves it (``DONE (PASS)``) on one thread. On
the same input four runs took 240 s, 11 s, 105 s and 112 s, within the target's limit of
1,200 s. To see the set-up fail, the mutant is replaced by an abort that leaves ``aborted``
clear, so that ``done`` rises after an aborted run::

    make BUILD=build/bad build/bad/formal/mutant12.log MUTANT12_EDIT='s/(        MARCH: begin\n          if \(!request\) begin\n            state <= DRAIN;\n            aborted <= )1.b1;/$${1}1\x27b0;/'

This ends ``DONE (FAIL)`` in 1 s with the ``done`` assertion failing at step 18.

For mutant 7 the proof stays at the relay, because the wrapper's ``rdata`` does differ while
``core_rst_n`` is low and in the cycle after its release. ``make formal`` compares the relay
with a copy whose ``rq_sram0`` wrapper carries the mutant, with all inputs free, the relay copies on ``rst_n & clk_rst_n``, the macros cut out with
their read data shared, both clock edges and the clock gate cell modelled, and both copies
starting from zeros. ``abc pdr`` could not decide it because the relay outputs alone are far
from inductive. The miter now also compares every register of the two copies except the
changed one (``expose -dff``), and the changed register itself through ``seen_dout``, which
shows ``dout_q`` only while the relay has a tail or byte read pending (``formal_flags``,
driven from ``tail_pending`` and ``byte_pending``) or the collar has a check registered. These
added signals only observe, and they are the same in both copies. With them the property is
inductive at a depth of 6, and ``smtbmc z3`` proves base case and induction (``DONE (PASS)``)
in 4 s of one thread. The copies are made by ``formal/formal.mk``, which checks that all four
wrapper instances of each relay copy take ``formal_flags``. To see the set-up fail, the
mutant is replaced by a read register that keeps its reset but takes the inverted read data::

    make BUILD=build/bad build/bad/formal/mutant7.log MUTANT7_EDIT='s/      dout_q <= dout;/      dout_q <= ~dout;/'

This ends ``DONE (FAIL)`` in 2 s at step 1, on ``seen_dout``. The same change in the earlier
set-up, which compares only the relay outputs and the macro input registers, fails at step 3
on the relay output ``bist_fail``.

The proofs now run each in its own folder under ``$(BUILD)/formal``, because SBY reads its file
list relative to the folder that it is started in. Before, ``formal/mutant7.sby`` named
``build/formal/mutant7`` directly, so a proof with another ``BUILD`` read stale copies.
``make formal`` runs every proof (times below, with mutant 94).

Mutant 29 is not a design redundancy. With it the ``rq_sram0`` collar can set ``fail`` only
during the clear, so a failing word of that macro would go unreported. The runs with stuck
SRAM bits now catch it (Memory BIST with stuck bits).

Mutant 94 changes the chip only after a BIST write, and only while ``srch_sram0`` has not been
read since. With ``test_mode`` low the stale word reaches ``addend``, ``total``,
``commit_sum`` and both wrappers' ``wdata_q``, and none of them is written or answered before the
next functional read. With ``test_mode`` high a bin read answers ``wdata_q``, so the word can
reach ``host_tx_data``. The specification gives no value for a host access in test mode, so no
bench case can expect one.

We prove this at ``srch_accum``, built with 16 lanes as ``divest_isl`` builds it. The proof
compares the unit with a copy whose ``srch_sram0`` carries the mutant, with ``test_mode`` low.
The macro is modelled as its read register with a free array word, which both copies share.
Every register is compared except the ones that can hold the stale word (the read register and
``dout_q`` of ``srch_sram0``, ``addend``, ``total``, ``commit_sum`` and both ``wdata_q``). Those
are compared where they are used: the write data in a functional write, the sum in a commit and
the read data under a collar check. The make rule stops before the proof if the lane count of the
environment differs from that of ``divest_isl``.

The environment assumes only the timing that the chip gives the unit:

- BIST_EN comes only while the units are held, and for the two cycles after it.
- A collar check comes two cycles after a BIST read.
- Bus requests are at least four cycles apart.

Without more, the induction starts from drain states that no dump leads to. In its counterexample
``drain_count`` wraps from 127 to 0 with ``drain_on`` high and ``drain_base`` at 776, and
``read_bin`` runs from 1,027 to 1,035 while ``write_bin`` wraps from 2,047 to 2, so bins 0 to 2
are written with no read five cycles before. We therefore assert these invariants in both copies,
so they are proved with the equivalence. Here c is ``drain_count``, b is ``drain_base`` and T is
the unit's ``TAPS`` (twice the lane count, so 32), and the environment takes T and ``DRAIN_END``
(T + 7) from the unit.

.. list-table::
   :header-rows: 1

   * - condition
     - invariant
     - at 16 lanes
   * - always
     - b is a multiple of T
     - multiple of 32
   * - ``drain_on``
     - c is 1 to T + 7, ``state`` is RUN and ``sample_next`` is at most c
     - c is 1 to 39
   * - ``drain_on``
     - ``read_bin`` = b + min(max(c - 2, 0), T) and ``write_bin`` = b + max(c - 7, 0)
     - reads stop at c = 34
   * - not ``drain_on``
     - c is 0 or T + 8
     - c is 0 or 40
   * - ``bank_dump``
     - ``state`` is RUN, ``sample_next`` is 0 and ``drain_on`` is low
     -

From c = 7 to T + 2 these give ``read_bin`` = ``write_bin`` + 5, so every write follows the read
of its bin on the other macro. The bound on ``sample_next`` keeps ``drain_base`` and
``drain_first`` steady through a drain, because they change only at sample 2,045.

Every run uses ``smtbmc z3`` at depth 12. SBY runs the base case and the induction side by side,
so a run takes two threads. Each edited invariant fails in the induction step, because no drain
is reached within 12 cycles of reset and the base case cannot reach it.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - without the invariants
     - ``DONE (UNKNOWN)``, induction fails on the equivalence (``seen_write1``)
     - 5 min 55 s
   * - with the invariants
     - ``DONE (PASS)``, base case 24 s, induction 2 min 46 s
     - 2 min 48 s
   * - invariants written for 32 lanes (64, 66, 71, 72)
     - ``DONE (UNKNOWN)``, induction fails on b being a multiple of 64
     - 3 min 53 s
   * - read offset of the invariant changed from 2 to 1
     - ``DONE (UNKNOWN)``, induction fails on the ``read_bin`` invariant
     - 4 min 44 s
   * - upper bound of c changed from T + 7 to T + 6
     - ``DONE (UNKNOWN)``, induction fails on the bound of c
     - 3 min 39 s
   * - ``A_BIST_REN`` tied low instead of high
     - ``DONE (FAIL)`` at step 3 on ``seen_check0``
     - 2 s

The bad input is run as::

    make BUILD=build/bad build/bad/formal/mutant94.log MUTANT94_EDIT='s/\.A_BIST_REN  \(bist_ren_q\)/.A_BIST_REN  (1\x27b0)/'

All three proofs of ``make formal`` take 4 min 42 s (mutant 7 in 5 s, mutant 12 in 1 min 46 s,
mutant 94 in 2 min 48 s). The proofs of mutants 7 and 12 cover ``relay`` and ``mbist``, which
have no lane count. Test mode is not covered by the proof.

Mutant 102 cannot be proved equivalent at ``srch_code``, because it does differ there. After a
stop, and after reset, the mutant raises ``code_req`` two cycles later and reads one or two code
words, where the clean unit stays idle. A lockstep BMC of the two units shows this at step 3.
These reads change no port of the chip. A code read has no side effect. The tracking reads and
the sequencer's read-ahead have priority over the search, and a relay read waits at most one
cycle per search grant, well inside the framer's 16-tick start. Within a search the reader works
on every second cycle, which still fills the queue before PREP's 256 cycles end and refills it
faster than the delay line drains it. The next start clears the queue. A word that arrives in an
off cycle is read again from the same address, and frames swap only at slot boundaries, where a
running search is aborted. A lockstep proof would need the code port with all of its readers and
the lane bank, that is most of the core. So the argument stays, without a proof.

Revision 2.0
------------

The bench of revision 2.0 is the 1.2 bench, unchanged, and is locked for the revision: the
power figure and every bench result of 2.0 come from the same bench and workload as 1.2. It
brings the modulator monitor to the link with its tail: after T1 it requires ``mod_tx_en``
high with ``mod_valid`` low and ``mod_sym`` at 0 for exactly one ``mod_clk`` period, then low,
and it fails a missing, longer or data-carrying tail. The tail cases sit in existing runs:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - check
   * - transmission that ends, and a restart with new settings at a slot boundary
     - frames
     - T0, the restart edge (no tail, ``mod_tx_en`` held) and T1 against the slot cycles, then the tail
   * - STOP and RUN sent back to back
     - frames
     - tail, the gap, the new T0, the first symbol 16 edges after it
   * - FRAMES bit 32
     - frames
     - eight timed reads at equal offsets from T0 and from T1 read opposite values, so the bit
       runs from T0 to T1 and does not show the tail
   * - memory BIST hold mid-transmission, and one that starts inside the tail
     - bist
     - the tail follows the hold's clear of the symbol registers, and a hold inside the tail
       lets it end at its edge
   * - board reset one cycle into the tail
     - resets
     - all three pins at 0 within 0.5 ns, and the reset state after it
   * - SAMPLE with its capture edge in the tail, and EXTEST during a transmission
     - tap
     - SAMPLE captures ``mod_tx_en`` 1 and ``mod_valid`` 0; EXTEST drives the pad from the
       boundary register

With 82 clock gates the bench's runs add up to about 57 s, against 33 s on the 1.1 RTL on the
same machine, because every gated clock is a clock of its own in the simulation. The sign-off
command notes this (over its advised 40 s) and still passes. The mutant runs take 12 minutes.

Clock gate proofs
~~~~~~~~~~~~~~~~~

Every unit that holds a clock gate is proved sequentially equal at its ports to its 1.2 RTL
(``make formal-gates``, ``formal/gates``). The 1.2 RTL is taken from commit 848eb4c (tag v1.2)
with its ECO patch applied, and with ``formal/gates/rev21.patch``, which makes the functional
change of revision 2.1 to ``smp_port`` and ``trk_chan`` there too, so that only the gates
differ. Both units sit in one miter with the same inputs, each gate on the
kit cell's latch model (transparent while its clock is low), and the clocks free. The SRAM
macros are cut out: their read data is a free input that both sides share and their pins are
compared as outputs. Every register starts at zero and every reset is held low for the first
two steps. In ``relay`` and ``rly_framer`` the core reset then stays high, because 2.0 resets
the tail flops with it and 1.2 did not. ABC's ``dprove`` closes each miter (signal
correspondence and induction ahead of its interpolation and PDR engines); SBY with ``abc pdr``
did not close the framer's miter in 30 minutes. An undecided proof runs ``bmc3`` for a
counterexample and counts as a fail either way.

.. list-table::
   :header-rows: 1

   * - unit
     - gates in the unit
     - result
     - time (s)
   * - ``bus_stage``, six parameter sets
     - 1 each
     - equal
     - 0 to 1
   * - ``srch_nco``, ``host_counter``, ``smp_port``, ``srch_code``
     - 1, 1, 1, 2
     - equal
     - 0 to 2
   * - ``host_tx``, ``host_if``
     - 2, 11
     - equal
     - 2, 13
   * - ``slot_seq``, ``rly_framer``, ``relay``
     - 2, 3, 9
     - equal
     - 3, 1, 12
   * - ``rng_time``
     - 10
     - equal
     - 6
   * - ``srch_bank`` (16 lanes, with ``srch_lane``), ``srch_accum``
     - 22, 9
     - equal
     - 22, 15
   * - ``trk_chan`` (with ``trk_corr`` and ``trk_loop``)
     - 11
     - equal
     - 62

``srch_lane``, ``trk_corr`` and ``trk_loop`` are proved inside their parents, because their
bank gates run on the free-running clock with the unit's enable while their other registers
run on the unit's gated clock, and the two are related only in the parent. The 19 proofs take
about 2 minutes. ``make formal-gates-faults`` removes the clear from the enable of the
``srch_nco`` phase gate, and the miter then differs at step 11.

Since ``rly_framer`` is equal to its 1.2 RTL from the second cycle after reset, the framer
proofs of revision 1.2 carry over: the tail, the start and end rules, a single low cycle of
``tx_enable``, and the first symbol at the 16th ``mod_clk`` edge after T0. Those proofs stay
with the 1.2 sources at commit 848eb4c, where they assumed a board reset of at least four
``clk`` cycles for the reset-free tail flops. In 2.0 the tail flops are reset by ``clk_rst_n``
with the pin flops and stand on the scan chains, which the scan shift simulation of the final
netlist covers.

Mutants of the 2.0 RTL
~~~~~~~~~~~~~~~~~~~~~~

The draw changes with the RTL. Mutants 14 and 95 make the same changes as mutants 12 and 94 of
the frozen RTL's draw under new numbers. With the stuck-bit runs the bench now catches 28 of 30
over all modules (93.3%, bar 85%) and 18 of 20 in control logic (90%, bar 70%), against 27 and
18 in run 018. Run 019 and a CI run on a clean clone of commit c3caa3f drew the same survivors
(7, 14, 95 and 103). A bench case counts only when the run fails with the mutant and passes without
it, and a proof counts only when it ends ``DONE (PASS)`` and its make rule also fails on a bad
input.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - verdict
   * - 7
     - ``sram_512x32.sv:157``, ``rq_sram0``
     - ``dout_q`` without its reset
     - proved equivalent at the relay (``make formal``, ``mutant7``), as on 1.1
   * - 14
     - ``mbist.sv:150``
     - ``element[2]`` cleared when the request falls in the march
     - proved equivalent at ``mbist`` (``make formal``, ``mutant12``)
   * - 29
     - ``mbist_collar.sv:24``, ``rq_sram0``
     - the collar's clear condition inverted
     - caught by ``tap`` and by ``resets`` with seed 7 (stuck bits in ``rq_sram0``)
   * - 95
     - ``sram_512x32.sv:37``, ``srch_sram0``
     - ``bist_ren_q`` stuck at 1
     - proved equivalent at ``srch_accum`` with ``test_mode`` low (``make formal``, ``mutant94``)
       and at the wrapper with ``test_mode`` high (``mutant94_wrapper``)
   * - 103
     - ``srch_code.sv:87``
     - ``feed_on`` inverted in every cycle without a start
     - survivor of the bench, caught by the proof of the code feed's idle rule (``make formal``,
       ``srch_idle``), which no port shows

In the sign-off command's mutated model, mutant 14 clears ``element[2]`` on the request-low arm
of the MARCH branch (``element[2] & ~on[14]``). That is the assignment that ``MUTANT12_EDIT``
adds, and ``mbist.sv`` has not changed since the frozen RTL. Only an abort in the last two
elements (down r1 w0 and up r0), where ``element[2]`` is set, reaches the changed arm. The aborts
of ``bist`` come in the hold step, about 1,300 cycles into the run and near its middle, all
before element 4, so the bench never reaches it. After such an abort the controller passes
through drain and exit, where ``element`` reaches ``bist_ctl`` only through the background bit,
and the next run starts at element 0 in its enter step. The checks in the drain belong to reads
issued before the abort, and their expected values were registered from the old element. So no
pin, and no register that the host or the TAP can read, changes.
The mutant 12 proof ends ``DONE (PASS)`` on the 2.0 RTL on one thread (``abc pdr``). Its
bad input from the section on the frozen RTL, an abort that leaves ``aborted`` clear, ends
``DONE (FAIL)`` in 1 s with the ``done`` assertion failing at step 18.

In the mutated model, mutant 95 ORs ``on[95]`` into the A_BIST_REN pin of ``srch_sram0``, the
only load of ``bist_ren_q``, and ``MUTANT94_EDIT`` ties the same pin to 1. The chip differs only
after a BIST run aborted while the last access to ``srch_sram0`` was a write, because a complete
run ends with the reads of up r0. The stale word then moves through ``addend``, ``total``,
``commit_sum`` and both ``wdata_q`` until the first functional read of the macro, and it is never
written or answered. If ``test_mode`` is raised after such an abort, a bin read answers
``wdata_q`` and can put the word on ``host_tx_data``. The specification gives that access no
value.

The proof of the frozen RTL no longer elaborated on 2.0 (``unknown module 'clk_gate'``),
because ``srch_accum`` and ``srch_code`` now hold nine clock gates. The rule now reads
``clk_gate.sv`` with the kit cell's latch model (``formal/cells.v``) and models both clock edges
with ``clk2fflogic``. ``formal/mutant94_clock.v`` makes ``clk`` change level in every step, so
that the induction cannot spend its steps with the clock stopped. A step is then half a period,
and the depth goes from 12 to 24 steps. The induction passes on z3, but z3 had reached only step
20 of the base case when the limit of 1,200 s ended the run. The base case therefore runs on
Yices. Yices can pass a false property on a 64-bit sum, and the widest sum in this model is 33
bits (``total``). SBY runs the two engines side by side on two threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - base case and induction on z3, depth 24
     - ``DONE (TIMEOUT)``, induction passed in 3 min 15 s, base case stopped at step 20
     - 20 min 1 s
   * - base case on Yices, induction on z3
     - ``DONE (PASS)`` in two runs
     - 3 min 30 s, 3 min 42 s
   * - base case alone on ``abc bmc3``, depth 24, run by hand as a check on Yices
     - ``DONE (PASS)``
     - 1 min 31 s
   * - ``A_BIST_REN`` tied low instead of high
     - ``DONE (FAIL)`` at step 6 on ``seen_check0``
     - 4 s

The bad input is the same command as for the frozen RTL::

    make BUILD=build/bad build/bad/formal/mutant94.log MUTANT94_EDIT='s/\.A_BIST_REN  \(bist_ren_q\)/.A_BIST_REN  (1\x27b0)/'

Mutant 103 is not about a start and a stop in one cycle. In the synthesized logic the start
term is ORed onto the inverted remainder, so the feed reader toggles ``feed_on`` in every cycle
without a start, also after reset and after each stop. A start still wins, so a start and a stop
in one cycle behave as in the clean RTL. We added the rule to the search specification (Code
words) and to the request table of ``doc/interface.rst``: between two searches the search raises
no code request. ``formal/srch_idle.sv`` proves it on ``srch_code`` with ``abc pdr`` in under a
second. The make rule also runs the proof on a copy with the mutant, which must end
``DONE (FAIL)``, and it does at step 3.

We found no bench case that catches mutant 103. We applied it by hand to a copy of ``srch_code.sv`` and
compared every output pin of the chip in every ``clk`` cycle of all twelve runs against the
clean RTL. The traces were equal in all twelve, and every run passed. The mutant only adds search
grants on the code port (26 in ``resets``, 7 in ``bins``, 1 or 2 in ``tap`` and ``host``), and
the other readers were served within their bounds in every run. At the ports a start never meets
a stop, because the sequencer gives ``srch_start`` only at a slot boundary and aborts a search
that is still busy in the cycle before it.

On the sources of revision 2.0.1 ``make formal`` passes in 8 min 34 s on a loaded machine
(mutant 7 in 5 s, mutant 12 in 1 min 47 s, mutant 94 in 6 min 38 s, ``srch_idle`` and its
mutant copy in under 1 s each).

Mutant 95 in test mode
~~~~~~~~~~~~~~~~~~~~~~

Mutant 95 ties A_BIST_REN of the ``srch_sram0`` macro to 1 (``bist_ren_q`` stuck at 1 in
``sram_512x32.sv:37``). The macro then reads as well in every BIST access with BIST_MEN set,
so a BIST write also updates its read register (write-through), and an access with neither
read nor write reads the array. The functional port is not changed. ``make formal`` already
proves the mutant equivalent at ``srch_accum`` with ``test_mode`` low (``mutant94``).

In test mode the wrapper returns ``wdata_q`` as its read data, so A_DOUT reaches only
``dout_q`` and the collar. We therefore prove test mode at the wrapper. ``mutant94_wrapper``
runs the clean ``sram_512x32`` and the mutant copy side by side, with the macro on the kit's
read model from ``formal/mutant94_macro.v`` and one free array word shared by both copies.
``test_mode`` is held at 1 and every other input is free and shared (``rst_n``, ``men``,
``wen``, ``addr``, ``wdata``, ``bist_ctl``). The proof asserts that ``rdata`` and
``bist_fail`` are equal in every cycle. These are the only outputs of the wrapper, so the rest
of the chip cannot tell the two copies apart while they are equal.

The interface gives ``test_mode`` as a static input (``doc/interface.rst``, Ports). Both of its
static levels are now covered: level 0 by ``mutant94`` and level 1 by ``mutant94_wrapper``.
A change of ``test_mode`` while the chip runs is not covered, as before.

Collar rule
^^^^^^^^^^^

With ``bist_ctl`` free in every bit the proof fails at step 4. The trace is short:

.. list-table::
   :header-rows: 1

   * - step
     - ``bist_ctl``
     - clean wrapper
     - mutant wrapper
   * - 0
     - 0x8003 (BIST_EN, BIST_MEN, clear, no read or write)
     -
     -
   * - 1
     - 0x0000
     - macro idle
     - macro reads the array word 0x80000000
   * - 2
     - 0x4000 (check, expected bit 0)
     -
     -
   * - 3
     - 0x0000
     - ``dout_q`` = 0
     - ``dout_q`` = 0x80000000
   * - 4
     -
     - ``bist_fail`` = 0
     - ``bist_fail`` = 1

So the mutant reaches a port only when the collar compares a word that no BIST read has
just loaded. ``mbist`` never does this. It issues each check two cycles after a read, through
its ``read_d1`` stage, and it raises BIST_MEN only with a read or a write. The environment
therefore takes one rule from ``formal/mutant94_reads.sv``: a check (bit 14) needs a BIST read
(bits 0, 1 and 3 set, bit 2 clear) two cycles before it, with no reset of the wrapper in
between.

``mbist_reads`` proves the same rule as an assertion on ``mbist``, with ``start_tck``,
``fail_in`` and ``rst_n`` free. ``mbist`` has no ``test_mode`` input, and ``bist_ctl`` reaches
both search wrappers through ``isl_core`` and ``srch_accum`` without any logic. ``mbist`` and
the wrappers are both reset by ``core_rst_n``. The rule therefore holds in every mode. It is
also the collar assumption of ``mutant94_env``, which this proof now discharges.

Results
^^^^^^^

Every run uses ``abc pdr`` on one thread. Both copies start from zeros, as in the other mutant
proofs. The bad inputs run inside the make rules, and a rule fails unless its bad input ends
``DONE (FAIL)``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``mbist_reads``
     - ``DONE (PASS)``
     - under 1 s
   * - ``mbist_reads``, check one cycle after the read (bad input)
     - ``DONE (FAIL)`` at step 523, in the first read element
     - 2 to 6 s
   * - ``mutant94_wrapper``
     - ``DONE (PASS)``
     - under 1 s
   * - ``mutant94_wrapper``, mutant with its test-mode read data inverted (bad input)
     - ``DONE (FAIL)`` at step 0
     - under 1 s
   * - ``mutant94_wrapper``, A_BIST_REN tied low instead of high
     - ``DONE (FAIL)`` at step 5 on ``bist_fail``
     - under 1 s
   * - ``mutant94_wrapper`` with ``test_mode`` held at 0
     - ``DONE (FAIL)`` at step 3 on ``rdata``
     - under 1 s
   * - ``mutant94_wrapper`` without the collar rule
     - ``DONE (FAIL)`` at step 4 on ``bist_fail``, the trace above
     - under 1 s

The last two rows are why the proof needs test mode and the rule. With ``test_mode`` low the
stale word of a BIST write reaches ``rdata``, and only the whole accumulator shows that no
search reads it. The A_BIST_REN bad input is run as::

    make BUILD=build/bad build/bad/formal/mutant94_wrapper.log MUTANT94_EDIT='s/\.A_BIST_REN  \(bist_ren_q\)/.A_BIST_REN  (1\x27b0)/'

``make formal`` with both new proofs passed in 10 min 17 s on a loaded machine (mutant 7 in
5 s, mutant 12 in 2 min 33 s, mutant 94 in 7 min 26 s, the rest under 10 s). On the machine of
run 019, at commit c3caa3f and beside two flow runs (load 10 to 14), it passed again in 7 min
32 s (mutant 7 in 5 s, mutant 12 in 1 min 19 s, mutant 94 in 5 min 56 s, ``mbist_reads``,
``mutant94_wrapper`` and ``srch_idle`` under 1 s each, every bad input ending ``DONE (FAIL)``).

``make formal-probe`` runs the same rule as ``mutant94`` (one make recipe for both, with the
mutant wrapper in place of ``srch_sram1``); on the machine of run 019 the two passed side by
side in 7 min 21 s and 8 min 50 s.

The proof is made on the module, so it covers mutant 93 of the draw with seed 21 as well. That
mutant is mutant 95 on ``srch_sram1``, which takes the same ``bist_ctl`` and reset.

Scan is outside the proof. The chains are stitched only in the netlist, and there ``dout_q`` is
a scan flop, so a scan unload after a BIST write in test mode would show the mutant's word.
Neither the RTL bench nor the mutant draw can reach that path.

Draw with seed 21
~~~~~~~~~~~~~~~~~

We ran the draw again on the bench of main (commit 67bd7db), with
``signoff run signoff/divest_isl.toml --only mutants --seed 21 -j 4``. It took 576 s.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - score
     - bar
     - proved equivalent by the command
   * - all modules
     - 27 of 30 (24 by a check, 3 by time-out)
     - 90%
     - 85%
     - 4
   * - control logic
     - 19 of 20 (18 by a check, 1 by time-out)
     - 95%
     - 70%
     - 2

Mutants 21 and 31 are now caught, by ``frames`` and ``tap``. Four mutants survive, and none is
new:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - cover
   * - 11
     - ``trk_corr.sv:162``
     - ``next_early[17]`` inverted
     - none, the bench does not check the early sums
   * - 15
     - ``srch_code.sv:174``
     - queue slot 4 inverted in every cycle
     - reason only, pops are an even number of cycles apart during a search
   * - 26
     - ``host_counter.sv:27``, ``RELAY_DRAINED``
     - hold value of bit 6 stuck at 1
     - reason only, it shows only with ``test_mode`` high, where no register value is specified
   * - 93
     - ``sram_512x32.sv:37``, ``srch_sram1``
     - ``bist_ren_q`` stuck at 1
     - proved, ``make formal-probe`` with ``test_mode`` low and ``mutant94_wrapper`` at 1

The four time-outs (mutants 10, 28, 29 and 97) all ran in ``tap`` and printed errors before the
limit, such as ``write 0x01a5 of a block: no answer with status 0``. The bench keeps going after
an error, so each of these runs takes the full time limit.

Hand-off sweep
~~~~~~~~~~~~~~

A hand-off in the chip bench needs a search dwell of 130,944 cycles, so the bench reaches only
the prompt positions of its streams. ``tb/trk_handoff_tb.sv`` hands off every position instead:
the real ``trk_chan`` and ``code_port``, a model of the active frame SRAM that answers three
cycles after the access, samples on every second cycle and ``ho_valid`` in W + 2, as the search
gives them. ``make handoff-sweep`` builds it with Verilator and runs it in about 20 s, and CI runs
it. The count is ``TRK_T_FIRST`` read over the register bus, less W.

.. list-table::
   :header-rows: 1

   * - case
     - runs
     - check
     - result
   * - idle after reset, every ``ho_phase`` 0 to 2,045
     - 2,046
     - exactly 7
     - 7
   * - idle while tracking, every ``ho_phase``
     - 2,046
     - exactly 7
     - 7
   * - the channel's read raised in each cycle from W - 7 to W + 2, by a word crossing of the
       tracked prompt or by a resume, every ``ho_phase``
     - 34,782
     - 7 with no read in flight, else at most 11 (and 16)
     - 7, 9 or 11
   * - resume at every prompt position, ``trk_enable`` rising in a sample cycle or between
     - 4,092
     - every word read once and used
     - correlating again after 6 to 12 cycles

``make handoff-sweep-fault`` runs the sweep on a copy of ``trk_chan.sv`` whose hand-off asks for
the word of the prompt in the request cycle, and the sweep must fail there (13 from an idle
channel at ``ho_phase`` 126).

