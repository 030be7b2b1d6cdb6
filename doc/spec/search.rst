Search path
===========

The search finds the peer's code phase over one Doppler bin. ``srch_nco`` removes the carrier
of the bin under search and cuts each sample to 4-bit I and Q. The lane bank (``srch_bank`` with
``srch_lane``) correlates every sample against 2 x LANES code phases at once, one code period
per group of hypotheses. ``srch_accum`` runs the search, turns each group's coherent sums into
energies, adds them into the noncoherent sums held in ``srch_sram0`` and ``srch_sram1``, keeps
the running peak during the final dwell and hands the peak to the tracking channel. Inside
``srch_accum``, ``srch_code`` reads the code words and ``srch_energy`` squares the coherent
sums. All of these run on ``clk``.

LANES is a parameter of ``isl_core`` and of the search units, and every value from 16 to 40 is
supported. The figures that follow from it are:

.. list-table:: Figures that follow from LANES
   :header-rows: 1

   * - LANES
     - hypotheses per group
     - groups per dwell G
     - base of the last group
     - last offset M
     - cycles per dwell
     - hand-off offset
   * - 16
     - 32
     - 32
     - 992
     - 30
     - 130,944
     - 22
   * - 30
     - 60
     - 18
     - 1,020
     - 2
     - 73,656
     - 8
   * - 32
     - 64
     - 16
     - 960
     - 62
     - 65,472
     - 38
   * - 40
     - 80
     - 13
     - 960
     - 62
     - 53,196
     - 38

G is ceil(1,023 / (2 x LANES)), a dwell takes G x 4,092 cycles, M is 1,022 minus the base of the
last group, and the hand-off offset is 7 + M / 2 (see Hand-off).

Search samples and bins
-----------------------

A search numbers the samples it uses. Search sample 0 is the first sample that reaches the NCO
after the search clears it, and every later ``smp_valid`` is the next search sample. Samples
arrive exactly every second cycle, so search sample m is the sample whose ``smp_tag`` is
``SRCH_T_START`` - 5 + 2m.

The samples are cut into groups of 2,046 (one code period) with no gap between them. Group r
holds search samples 2,046r to 2,046r + 2,045. Its dwell is d = r div G and its place in the
dwell is g = r mod G. A search runs N = max(``srch_dwells``, 1) dwells, so N x G groups.

Group g tests the bins 2 x LANES x g + h for h = 0 to 2 x LANES - 1. Bin b is the hypothesis
that the received code is at chip b, sample 0 of that chip, at the first sample of every group.
Bins are code phases 0 to 1,022. Hypotheses of the last group past bin 1,022 are computed but
masked from the SRAM writes and from the peak, so every bin gets exactly one energy per dwell.
Bin 1,023 is never written.

Carrier wipe-off
----------------

The NCO holds a 32-bit phase in units of 2^-32 cycle. ``srch_nco_clear`` sets it to zero. Each
``smp_valid`` uses the current phase for its sample and then adds ``srch_freq``. A clear in the
same cycle as ``smp_valid`` wins over the add, and that sample still uses the old phase. Search
sample m therefore has the phase θ = (m x F) mod 2^32, where F is the carrier word of the search.

The carrier word is F = (``srch_doppler`` x ``SRCH_STEP``) mod 2^32, with the Doppler bin read
as an 8-bit two's complement number. ``srch_accum`` forms it in 8 cycles after the start.

The top three phase bits select a sector k = θ[31:29]. Each sector has a pair (c, s) near
2.2 x (cos, sin) at the sector's centre, 22.5 + 45k degrees:

.. list-table:: Mixing table
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - c
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - s
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The mix rotates the sample by -θ, which removes a carrier at +F:

- x = c i + s q and y = c q - s i, exact in 10 bits.
- ``wipe_i`` = clamp(floor((x + 16) / 32), -8, 7), and ``wipe_q`` likewise from y.

That is rounding half up at a shift of five bits, then saturation to the 4-bit signed range.
With converter noise near 35 LSB rms the output noise is near 2.4 LSB rms, which suits a 4-bit
correlator. ``wipe_valid`` follows ``smp_valid`` by exactly 3 cycles, with ``wipe_i`` and
``wipe_q`` valid in that cycle.

Correlation
-----------

Chip c of the search code gives the replica value p(c) = +1 for a 0 bit and -1 for a 1 bit.
For group r, with wi and wq the wiped samples and base = 2 x LANES x g, hypothesis h (bin
b = base + h) integrates

- I = sum over n = 0 to 2,045 of wi(2,046r + n) x p((b + floor(n / 2)) mod 1,023),
- Q = the same sum over wq.

Both sums are exact. Their magnitude is at most 8 x 2,046 = 16,368, so the 16-bit
accumulators never wrap and need no saturation.

Energy and noncoherent sums
---------------------------

Each unmasked hypothesis gives the energy e = I^2 + Q^2, exact and below 2^30. The sum S(b) of
bin b is 32-bit unsigned:

- In the first dwell the energy is written without a read, S(b) = e.
- In every later dwell S(b) = min(S(b) + e, 2^32 - 1), so the sum saturates and stays there.

Even bins live in ``srch_sram0`` and odd bins in ``srch_sram1``, bin b at word b / 2 (integer
division). Each macro completes one read-modify-write every two cycles. The two macros are one
cycle apart, so the bins of a group are written one per cycle in increasing order.

Peak
----

During the final dwell every write of an unmasked bin is compared with the running peak. The
peak starts the search at value 0 and bin 0 and takes a written sum only when the sum is
strictly greater. Bins are written in increasing order, so a tie keeps the lower bin. When every
sum is zero the peak is bin 0. The comparison is made in the write cycle and the peak is final in
the cycle after the last write.

Search control
--------------

``srch_start`` is taken when the search is idle, in the cycle of ``srch_done``, or in the cycle of
an ``srch_abort``. It latches
``srch_code_sel``, ``srch_doppler``, ``srch_dwells`` and ``trk_after_srch``, clears the result
and the event times, and raises ``srch_busy`` from the next cycle. A start while the search is
busy and no abort is present is ignored.

Before the first group the controller forms F, fills the bank's shadow register with chips 0 to
2 x LANES - 1, and fills the feed queue. This preparation always lasts 256 cycles, about twice
what it needs when the code port answers within its 12 cycles, so that the start delay is
fixed. The controller then clears the NCO in a cycle with ``wipe_valid``. From then on the
groups run back to back and the search time depends on the sample rate alone.

With S the cycle of the accepted ``srch_start``, ``SRCH_T_START`` = S + 263 when ``smp_valid`` is
high in cycle S, and S + 264 when it is not. A code port slower than its bound only delays the
start.

``srch_abort`` stops the search in its cycle. No further read or write is issued, the lane
groups stop, ``srch_busy`` falls in the next cycle, ``srch_done`` and ``ho_valid`` are not
raised, and ``SRCH_RESULT`` reports the abort. A code word request that is open is completed
and its word dropped. Sums written before the abort stay in the SRAMs.

A search during which ``smp_lock_lost`` is high in any cycle from its start to its end is marked
invalid. It still runs to the end and raises ``srch_done``, but it makes no hand-off.

Event times
-----------

Three registers capture ``time_now`` at exact points of the search:

.. list-table:: Event times
   :header-rows: 1

   * - register
     - ``time_now`` in the cycle
   * - ``SRCH_T_START``
     - in which the lanes add search sample 0 to the hypothesis 2k accumulators, which is the
       ``smp_tag`` of search sample 0 plus 5
   * - ``SRCH_T_LASTWR``
     - in which ``srch_sram0`` writes bin 1,022 of the final dwell (the write is in the wrapper's
       input registers). This is the last accumulation write of the search and the reference of
       the hand-off.
   * - ``SRCH_T_DONE``
     - in which a macro makes the last accumulation write of the search, in any dwell. For a
       completed search it equals ``SRCH_T_LASTWR``. After an abort it shows how far the search
       got.

The lanes copy group r into their dump registers at the end of cycle ``SRCH_T_START`` +
4,092 (r + 1), and bin base + m of that group is written 6 + m cycles later. The search time
therefore follows from N, G and M alone:

- ``SRCH_T_LASTWR`` - ``SRCH_T_START`` = N x G x 4,092 + 6 + M,
- at LANES = 32 this is N x 65,472 + 68.

``srch_done`` and ``ho_valid`` are raised in cycle ``SRCH_T_LASTWR`` + 2, and ``srch_busy`` is
high up to and including that cycle.

Hand-off
--------

When a valid search started with ``trk_after_srch`` ends, ``srch_accum`` raises ``ho_valid`` for
one cycle. ``ho_freq`` is F, ``ho_code_sel`` is the searched code, and ``ho_phase`` is the code
phase in samples that the prompt replica must have at the first ``smp_valid`` after the strobe
cycle. The three stay valid until the next search starts.

With b the peak bin and m* the search sample number of that first ``smp_valid``,
``ho_phase`` = (2b + m*) mod 2,046. The NCO latency is odd and M is even, so that sample is
always in cycle W + 3, where W is the last write. This gives

- m* = (``SRCH_T_LASTWR`` - ``SRCH_T_START``) / 2 + 4,
- m* mod 2,046 = 7 + M / 2, the hand-off offset in the first table,
- at LANES = 32, ``ho_phase`` = (2b + 38) mod 2,046.

.. list-table:: Hand-off budget, cycles after the last accumulation write W
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - W
     - ``srch_accum``
     - the last write and its peak compare
   * - W + 1
     - ``srch_accum``
     - index arithmetic, 2b + m* modulo 2,046
   * - W + 2
     - ``srch_accum``, ``trk_chan``
     - ``ho_valid``, both NCOs loaded at the end of the cycle
   * - W + 3 to W + 6
     - ``trk_chan``
     - urgent read of the code word that holds the prompt chip at W + 7, acknowledged in W + 6
       (``smp_valid`` of search sample m* is in W + 3)
   * - W + 7
     - ``trk_chan``
     - first prompt sample

The search's part ends at W + 2, and the budget comes to 7 of the 16 cycles that the slot allows
for every prompt position. A read of the channel in flight at the hand-off makes it at most 11.

Lane bank
---------

The bank holds a code delay line of 2 x LANES chips and a shadow register of the same length at
its root, and LANES lanes in groups of eight. The last group holds LANES mod 8 lanes when LANES
is not a multiple of eight.

- The shadow register is filled serially by ``chip_shift`` with ``chip_in``. After 2 x LANES
  shifts, bit h holds the h-th chip shifted in.
- At the first sample of a group, ``chip_load`` copies the shadow into the delay line. At every
  even sample after that, ``feed_shift`` moves tap h + 1 into tap h and puts ``feed_in`` into the
  top tap. Tap h then holds chip (base + h + floor(n / 2)) mod 1,023 at group sample n.
- The wiped sample and the taps pass one register stage at the root and one per group of eight
  lanes. A group's register stage and its lanes run on a clock gate (``clk_gate`` with
  ``test_en`` = ``test_mode``) enabled by ``group_en``.
- Lane k holds hypotheses 2k and 2k + 1 in two complex 16-bit accumulators. It spends the first
  cycle of a sample on hypothesis 2k and the second on 2k + 1, with one adder per component. The
  two accumulators rotate through the adder every cycle, so no select is needed.
- The group stage holds the sample for its two cycles and gives zero in a cycle without one, so
  a missing sample adds nothing and the rotation stays in step.
- At the first sample of a group, ``dump`` copies both accumulators of every lane into its dump
  register and ``clear`` starts the accumulators from zero.
- ``shift`` moves every dump register one lane towards lane 0, and ``dump_data`` is lane 0's dump
  register.
- Every lane registers its own copy of ``clear``, ``dump`` and ``shift`` from the root stage, in
  the same cycle as the group stage, so that each control flop drives the bits of one lane only.

.. list-table:: Signals between ``srch_accum`` and ``srch_bank``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``group_en``
     - ceil(LANES / 8)
     - clock enable of each group of eight lanes
   * - ``chip_load``, ``clear``, ``dump``, ``feed_shift``, ``feed_in``
     - 1
     - controls for the next sample, held from one ``wipe_valid`` to the next and taken with it
   * - ``chip_shift``, ``chip_in``
     - 1
     - shadow register shift, in any cycle
   * - ``shift``
     - 1
     - dump chain shift, acting 2 cycles later at the lanes
   * - ``dump_data``
     - 64
     - lane 0's dump register: [15:0] I and [31:16] Q of hypothesis 2k, [47:32] I and [63:48] Q
       of hypothesis 2k + 1, two's complement

For a sample whose ``wipe_valid`` is in cycle t:

- In t + 1 the root holds the sample and the delay line state for it.
- In t + 2 the group stages hold them, and the lanes add the sample to hypothesis 2k.
- In t + 3 the lanes add it to hypothesis 2k + 1.
- A ``dump`` taken at t copies the accumulators at the end of t + 2, and ``dump_data`` shows
  lane 0 from t + 3. A ``shift`` in cycle u moves the chain at the end of u + 2.

Drain and read-modify-write
---------------------------

``srch_accum`` counts the drain from the ``wipe_valid`` that takes a ``dump`` (count 0):

.. list-table:: Drain of one group, hypothesis m = 0 to 2 x LANES - 1
   :header-rows: 1

   * - count
     - step
   * - 2, 4, ..., 2 x LANES - 2
     - ``shift`` (LANES - 1 shifts)
   * - 2 + m
     - read request of bin base + m (not in the first dwell)
   * - 3 + m
     - hypothesis m enters ``srch_energy`` from ``dump_data``
   * - 5 + m
     - the read data is registered, or zero in the first dwell
   * - 6 + m
     - the squares and the read data are added
   * - 7 + m
     - the saturated sum enters the wrapper as a write
   * - 8 + m
     - the macro writes, the peak compare, ``SRCH_T_DONE``
   * - 2 x LANES + 7
     - the drain ends

Each wrapper returns read data three cycles after the request. The read and the write of a bin
are five cycles apart, so they fall on opposite cycles of their macro. The energy takes three
stages (magnitudes, partial products of the 7-bit halves, squares), and I^2 + Q^2 is formed in
the same three-input adder that adds the old sum. Saturation has a cycle of its own, between
that adder and the wrapper's write register.

A lane group is clocked while it integrates an unmasked hypothesis and while the previous group
drains through it. Groups whose hypotheses are all masked stop at the end of the drain, and every
group stops when the search is idle. At LANES = 32 no group is ever masked. At LANES = 30 three
of the four groups stop for most of the last group of every dwell.

Code words
----------

The search reads its code through ``code_port`` with ``srch_code_addr`` = {``srch_code_sel``,
word}. Two readers share the port with one request open at a time:

- The feed reader walks the code from base + 2 x LANES, modulo 1,023, and keeps a queue of 16
  chips ahead of the delay line. After the 1,022 chips of a group it jumps to the next group's
  start. Its requests go first. The queue covers 64 cycles, which is more than two full code
  port latencies.
- The shadow reader fills the shadow register with the next group's 2 x LANES chips after each
  group starts, one chip per cycle.

Both readers begin at group 0 in the cycle of an accepted ``srch_start``, and they stop in the
cycle of an ``srch_abort`` that halts the search and in the cycle of ``srch_done``. A start or a
stop empties the feed queue, and a request that is open then is completed and its word dropped.
From a stop, or from reset, to the next start the search raises no new code request.

When a start is taken in the cycle of ``srch_done``, the start wins. The readers begin the new
search at group 0 in that cycle exactly as from idle, and the feed is never idle in between.
Note that the slot sequencer cannot produce this case, since it aborts a search that is still
busy in the last cycle of its slot, one cycle before the next ``srch_start``.

Chip 1,022 is followed by chip 0, so bit 63 of word 15 is never used.

Registers
---------

``srch_accum`` answers 0x0020 to 0x002F three cycles after the bus request. Addresses in that range
that are not listed read as zero. Writes to read-only registers are acknowledged and ignored.

.. list-table:: Search registers
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0020
     - ``SRCH_STEP``
     - 31:0
     - rw
     - 0
     - carrier step per Doppler bin, in 2^-32 cycle per sample
   * - 0x0021
     - ``SRCH_RESULT``
     - 31:0
     - ro
     - 0
     - peak value, the noncoherent sum of the peak bin
   * -
     -
     - 41:32
     - ro
     - 0
     - peak bin, 0 to 1,022
   * -
     -
     - 48
     - ro
     - 0
     - done: the last search ran all its dwells
   * -
     -
     - 49
     - ro
     - 0
     - invalid: ``smp_lock_lost`` was seen during the last search
   * -
     -
     - 50
     - ro
     - 0
     - aborted: the last search was stopped by ``srch_abort``
   * -
     -
     - 51
     - ro
     - 0
     - busy, as ``srch_busy``
   * -
     -
     - 52
     - ro
     - 0
     - handed off: ``ho_valid`` was raised for the last search
   * - 0x0022
     - ``SRCH_T_START``
     - 47:0
     - ro
     - 0
     - see Event times
   * - 0x0023
     - ``SRCH_T_DONE``
     - 47:0
     - ro
     - 0
     - see Event times
   * - 0x0024
     - ``SRCH_T_LASTWR``
     - 47:0
     - ro
     - 0
     - see Event times
   * - 0x0025
     - ``SRCH_HANDOFF``
     - 10:0
     - ro
     - 0
     - ``ho_phase`` of the last completed search
   * -
     -
     - 14:12
     - ro
     - 0
     - ``ho_code_sel``
   * -
     -
     - 63:32
     - ro
     - 0
     - ``ho_freq``
   * - 0x0026
     - ``SRCH_PARAMS``
     - 7:0
     - ro
     - 0
     - Doppler bin of the last search
   * -
     -
     - 11:8
     - ro
     - 0
     - ``srch_dwells`` of the last search as given
   * -
     -
     - 14:12
     - ro
     - 0
     - code select of the last search
   * -
     -
     - 15
     - ro
     - 0
     - ``trk_after_srch`` of the last search
   * -
     -
     - 21:16
     - ro
     - LANES
     - LANES of this build
   * -
     -
     - 29:24
     - ro
     - G
     - groups per dwell of this build

A start clears ``SRCH_RESULT`` (except busy), the three event times and ``SRCH_HANDOFF``, and
loads ``SRCH_PARAMS``. ``SRCH_HANDOFF`` is loaded at the end of every completed search, also
when no hand-off is made.

The sums are read at 0x0800 + b, with the sum in bits 31:0 and zero above. While the search is
idle a read is answered 5 cycles after the bus request. While it is busy the read is answered
after two cycles with zero, because the SRAM ports belong to the search. Bin 1,023 (0x0BFF) always
reads zero. Writes to the window are acknowledged and ignored. The sums are not reset and are
undefined until a search has written them.

Reset
-----

``func_rst_n`` returns all three units to idle with the NCO phase, the registers and the event
times at zero and every lane group stopped. The SRAM contents are kept. A reset in the middle of
a search ends it without ``srch_done`` or ``ho_valid``. One cycle of reset clears every flop, and
a register access is answered normally from the first cycle after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``srch_start`` while busy
     - ignored, unless ``srch_abort`` is in the same cycle, when the running search stops and the new one starts
   * - ``srch_abort`` while idle, or in the cycle of ``srch_done``
     - no effect, the search has ended
   * - ``srch_start`` in the cycle of ``srch_done``
     - the new search starts, and the ended search still raises ``srch_done`` and ``ho_valid`` in that cycle. The code readers restart at group 0 as described under Code words
   * - host read of the sums while busy
     - answered with zero, and the search is not disturbed
   * - host read of the sums in flight when a search starts
     - completes with the stored value, since the search's first SRAM access comes a group later
   * - ``smp_lock_lost`` during a search
     - the search completes, is reported invalid, and makes no hand-off

Size
----

Cell counts from a generic Yosys synthesis (``synth``, before technology mapping and scan):

.. list-table::
   :header-rows: 1

   * - unit
     - LANES = 16
     - LANES = 30
     - LANES = 32
     - LANES = 40
   * - ``srch_nco``
     - 645
     - 645
     - 645
     - 645
   * - ``srch_bank``
     - 6,719
     - 12,553
     - 13,379
     - 16,715
   * - ``srch_accum`` with its SRAM wrappers
     - 5,452
     - 5,566
     - 5,467
     - 5,514

A lane is 410 cells, of which 131 are flops. At LANES = 32 ``srch_accum`` splits into the energy
pipeline (about 1,420), the code readers (about 800), the two SRAM wrappers with their BIST
collars (about 400) and the control, noncoherent adder and registers (about 2,840).

Verification
------------

A unit testbench drives the three units with a code, a sample stream and a code port whose
latency is random from 1 to 12 cycles, and it checks them against a model written from this
page. It has been run at LANES = 16, 30, 32 and 40 with:

- code phases 0, 1, 511, 700, 1,020 and 1,022, one to three dwells, with and without Doppler,
- every bin read back through the host window and compared with the model,
- exactly one write per bin per dwell in increasing order, and no read in the first dwell,
- the peak, the start delay, the event time formulas, the cycles per dwell and ``ho_phase``,
- a tie over all bins, saturation after 15 dwells, abort, abort with start, start and abort in
  the cycle of ``srch_done``, lock lost, and a reset in the middle of a search.

A four-state run with the PDK's cell models shows no unknown control output after reset.
Gate-level runs are not yet done, and timing has been checked only after placement at LANES = 16.
