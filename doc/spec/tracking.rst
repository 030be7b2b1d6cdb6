Tracking channel
================

``trk_chan`` follows one peer's signal after a search has found it. A code NCO and a carrier NCO
are loaded from the search peak. Every sample is wiped of its carrier and correlated with
early, prompt and late replicas over one code period. At each code epoch the sums are dumped, and
a small sequential processor updates the code and carrier loops, the C/N0 estimate and the lock
indicator. The channel gives ``rng_time`` the epoch strobe and the code and carrier phase at the
epoch.

The code has 1,023 chips at 29.375 Mcps, which is four core cycles per chip and two samples per
chip. One code period is 2,046 samples or 4,092 core cycles.

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - code NCO phase
     - 42
     - chip index 0 to 1,022 in bits 41:32, fraction of a chip in 31:0
   * - code rate
     - 32
     - chips per sample times :math:`2^{32}`, unsigned; nominal 0x8000_0000 (0.5)
   * - carrier NCO phase
     - 32
     - cycles times :math:`2^{32}`
   * - carrier frequency
     - 32
     - cycles per sample times :math:`2^{32}`, two's complement; the same word as ``srch_freq`` and ``ho_freq``
   * - correlator sums
     - 22
     - two's complement, in units of the wiped sample
   * - ``trk_code_phase``
     - 26
     - chip index in 25:16, bits 31:16 of the fraction in 15:0
   * - ``trk_carrier_phase``
     - 32
     - carrier NCO phase
   * - ``trk_cn0``
     - 16
     - dB-Hz, unsigned 8.8

Code chips
----------

Chip ``k`` of a code is bit ``k mod 64`` of code word ``k / 64``. A chip of 0 is taken as +1 and
a chip of 1 as -1. The channel keeps two code words, the one that holds the prompt chip and the
one after it (word 15 is followed by word 0), and the last chip of the word before. When the
prompt chip moves into the next word, the buffer shifts in the following cycle and the word after
it is requested. Samples never come in adjacent cycles, so the next sample always sees the shifted
buffer.
Requests use the code select of the last hand-off, or ``trk_code_sel`` when the channel resumes
without one.

Every request of the channel is raised with ``trk_code_urgent``. A request still in flight at a
hand-off must finish before the hand-off word can be asked for, and an urgent one finishes within
three cycles, where a normal one could take twelve.

Sample path
-----------

In the ``smp_valid`` cycle of sample ``n`` the NCOs hold the sample's prompt code phase
:math:`p_n` and carrier phase :math:`\phi_n`. After the sample both advance: :math:`p_{n+1} =
p_n + \mathit{step}` modulo 1,023 chips and :math:`\phi_{n+1} = \phi_n + \mathit{freq}` modulo one
cycle. ``step`` is the code rate, or for exactly one sample after each loop update the corrected
step that the loop gives, and the carrier likewise. The steps are held in registers, so a new rate
or frequency reaches the NCO one cycle after the loop writes it.

Dither register. A 16-bit register ``D`` starts at 0xACE1 after reset and after each hand-off.
After every correlated sample it shifts left by one, taking bit 15 XOR bit 13 XOR bit 12 XOR bit
10 into bit 0. A sample uses the value that ``D`` has in its ``smp_valid`` cycle.

Replicas. The sample clock is exactly twice the chip rate, so a replica taken at the NCO phase
alone moves in steps of half a chip, and the code loop would settle on a step edge. Each replica
index therefore includes a dither :math:`u_n` that is uniform over one sample, :math:`u_n = (2v -
63)/256` chip with ``v`` = ``D[9:4]``. With ``F`` = bits 31:20 of the fraction of :math:`p_n`,
``S`` = bits 31:20 of ``step`` and ``U`` = :math:`(2v - 63) \cdot 16`, all in units of
:math:`2^{-12}` chip:

.. list-table::
   :header-rows: 1

   * - replica
     - offset ``x``
     - chip used
   * - prompt
     - ``F + U``
     - chip ``c - 1`` if ``x < 0``, ``c + 1`` if ``x >= 4096``, else ``c``
   * - early
     - ``F + S + U``
     - chip ``c + 1`` if ``x >= 4096``, else ``c``
   * - late
     - ``F - S + U``
     - chip ``c - 1`` if ``x < 0``, else ``c``

``c`` is the chip index of :math:`p_n`, and ``c + 1`` and ``c - 1`` are taken modulo 1,023. The
mean replica follows the NCO phase, and early and late are one sample either side of prompt.

Carrier wipe-off. The carrier phase is cut to eight sectors after a dither of one sector width:
``k`` = bits 9:7 of (:math:`\phi_n`\ [31:22] + :math:`2w - 63`) modulo 1,024, with ``w`` =
``D[15:10]``. The sample ``(I, Q)`` is rotated by the sector's centre angle :math:`-(k + 1/2) \cdot
45` degrees with weights ``C`` and ``S`` from {2, 5}, within 0.7 degrees of the centre angle and
of the same length in every sector. The dither keeps the mean rotation on the NCO phase even when
the Doppler is zero and the phase stands still.

.. list-table::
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
   * - C
     - 5
     - 2
     - -2
     - -5
     - -5
     - -2
     - 2
     - 5
   * - S
     - 2
     - 5
     - 5
     - 2
     - -2
     - -5
     - -5
     - -2

.. math::

   w_I = C \cdot I + S \cdot Q, \qquad w_Q = C \cdot Q - S \cdot I

Correlators. Each of the six sums adds :math:`\pm w_I` or :math:`\pm w_Q` with the sign of its
replica chip. :math:`|w| \le 896`, so 2,046 samples fit in 22 bits without saturation.

The weights have a length of :math:`\sqrt{29}`, and the sector dither spreads the rotation error
evenly over a triangle of plus and minus one sector. The mean in-phase gain of the wipe-off is
therefore 5.11 for a unit sample on the NCO phase, and a locked prompt sum of a signal of amplitude
``A`` is about :math:`2046 \cdot 5.11 \cdot A` with the replica centred on the chips.

Epochs and dumps. The epoch sample is the sample whose prompt phase lies in chip 0 and less than
one step past its start, so the undithered prompt chip has just wrapped from 1,022 to 0.
``trk_epoch`` is high in its ``smp_valid`` cycle. The epoch sample is the first sample of a new
integration: the six sums of the period before are dumped and the sums restart from this sample.
In the cycle after the strobe, ``trk_code_phase`` and ``trk_carrier_phase`` take the prompt code
phase and the carrier phase of the epoch sample and hold them until the cycle after the next
epoch strobe.

A dump is used by the loops only if its period was complete (it began with an epoch sample after
the first correlated sample of a hand-off) and every replica chip of the period was available.
A complete period in which a code word arrived late is counted in ``MISSES`` and skipped.

Hand-off
--------

``ho_valid`` is taken while ``trk_enable`` is high. In the strobe cycle ``h`` the channel loads
both NCOs at once:

- code phase: chip ``ho_phase[10:1]``, fraction 0.5 when ``ho_phase[0]`` is set, else 0;
- code rate: 0x8000_0000;
- carrier phase: 0, carrier frequency: ``ho_freq``;
- code select: ``ho_code_sel``.

The loaded phases apply to the first ``smp_valid`` after cycle ``h``, and both NCOs advance on
every ``smp_valid`` from then on. In cycle ``h + 1`` the channel requests the word that holds the
prompt chip at the first sample that can use the word. After two nominal steps that chip is
``ho_phase[10:1] + 1`` modulo 1,023. The code port grants an urgent request at once and
acknowledges it three cycles later, in ``h + 4``, and the word is held from ``h + 5``. The first
prompt sample is correlated at the first ``smp_valid`` after the NCOs are loaded and the word is
held. ``time_now`` in that cycle goes to ``TRK_T_FIRST``. The hand-off also clears the sums, the
dither register, the loop history, the lock indicator and the C/N0 block. The loop processor is
cleared one cycle later than the NCOs, so ``trk_lock``, ``trk_cn0`` and the loop's rate and
frequency take their hand-off values in cycle ``h + 2``. The NCO steps are loaded in cycle ``h``
and are not affected.

The search raises ``ho_valid`` in cycle ``W + 2`` after its last write ``W``, and its samples
reach the channel in cycles ``W + 3``, ``W + 5`` and so on. The first prompt sample is then in
``W + 7``, so ``TRK_T_FIRST`` minus ``SRCH_T_LASTWR`` is 7. If a read of the channel is in flight
at the hand-off, the hand-off word is requested after its acknowledge, and the count is at most
11. A request for the current word after an in-flight acknowledge or a resume also asks for the
word of the prompt chip at the first sample that can use it. That sample lies two NCO steps after
the cycle in which the request is decided, or three if that cycle has a sample. The count is
therefore 7 from idle and at most 11 with a read in flight, for every prompt position.

Loops
-----

After each used dump the loop processor computes, in this order, with one 32-bit adder and a
restoring divider:

1. Envelopes :math:`|E| = \max(|E_I|, |E_Q|) + \min(|E_I|, |E_Q|)/2`, and :math:`|L|` the same
   way (the halving truncates).
2. Code discriminator :math:`d = (|E| - |L|) / (|E| + |L|)`, signed, in units of
   :math:`2^{-15}`, limited to :math:`\pm(2^{15} - 1)`, and 0 when both envelopes are 0. The
   division is of the magnitudes, with the sign applied to the quotient, so it truncates toward
   zero. For sharp chips ``d`` is twice the code error in chips. Band-limited chips and the
   replica dither lower the slope, to about 1.5 in the bench.
3. Carrier phase :math:`\theta`, the angle of :math:`(P_I, P_Q)` folded into a quarter cycle
   either side of the I axis, in units of :math:`2^{-16}` cycle. With :math:`a = |P_I|`,
   :math:`b = |P_Q|`: if :math:`a \ge b`, :math:`\theta = \lfloor (b/a) \cdot 2^{15} \rfloor / 4`,
   else :math:`\theta = 2^{14} - \lfloor (a/b) \cdot 2^{15} \rfloor / 4`. The sign is negative
   when :math:`P_I` and :math:`P_Q` have different signs, and :math:`\theta` is 0 when both are
   0. The divisions are 15-bit restoring divisions, and the final divide by 4 truncates. A
   quotient is limited to :math:`2^{15} - 1`, so :math:`\theta` is 8191 when :math:`a = b`.
   This is a Costas angle, blind to the data bit, with an error of at most 4 degrees from a true
   arctangent.
4. Frequency error :math:`e_f = \theta - \theta_{prev}`, brought into :math:`[-2^{14}, 2^{14})`
   by adding or subtracting :math:`2^{15}`. It is 0 for the first used dump after a hand-off.
5. Code loop: the rate takes :math:`(d \cdot 2^{16}) \gg K_R` and the next sample's step takes
   an extra :math:`(d \cdot 2^{16}) \gg K_C`.
6. Carrier loop: the frequency takes :math:`(\theta \cdot 2^{16}) \gg K_I`, plus
   :math:`(e_f \cdot 2^{16}) \gg K_F` while the FLL is on, and the next sample's carrier step takes
   an extra :math:`(\theta \cdot 2^{16}) \gg K_P`.

Every shift is arithmetic and truncates towards minus infinity, and a shift above 32 acts as 32.
The FLL is on while ``FLL_ON`` is set and the channel is not locked. Every step that uses the
adder takes two cycles, one to register the operands and one to add them. The processor needs at
most about 375 cycles per dump, so the updates take effect well within 600 cycles after the epoch.

C/N0 and lock
~~~~~~~~~~~~~

Over a block of :math:`2^{B}` used dumps the channel sums :math:`S_I = \sum |P_I|` and
:math:`S_Q = \sum |P_Q|`. At the end of each block:

.. math::

   \mathit{cn0} = 6.0195 \cdot (\log_2 S_I - \log_2 S_Q) + 39.61

With the PLL locked, :math:`Q_P` is noise alone and :math:`E|Q_P| = \sigma \sqrt{2/\pi}`, so the
ratio gives the dump SNR, and dividing by twice the period (69.65 us) gives C/N0. The logarithms
are taken as the position of the leading one plus the next eight bits as a linear fraction, which
is within 0.09 of the true value. The constant 6.0195 is :math:`4 + 2 + 2^{-6} + 2^{-8}`. The
result is limited to 0 to 255.996 dB-Hz. It is 0 when :math:`S_I` is 0, and 255.996 dB-Hz when
:math:`S_Q` alone is 0. ``trk_lock`` is set at the end of a block when
:math:`S_I > 2^{R} \cdot S_Q` and ``cn0`` is at least ``CN0_MIN``, and cleared otherwise.

The estimate is meaningful only with the carrier locked and between about 40 and 60 dB-Hz. Below,
the noise on :math:`P_I` biases :math:`S_I`. Above, the residual phase error leaks signal into
:math:`P_Q`, and the estimate reads low.

Each block estimates :math:`E|Q_P|` from :math:`2^B` dumps, so one reading scatters with a
standard deviation of about 3.5 dB at B = 2 and 1.2 dB at B = 5. A stream that repeats the same
noise in every code period gives every dump the same noise on :math:`Q_P`. The carrier loop then
cancels part of it, and the estimate reads high.

The first block after a hand-off includes the carrier pull-in from phase 0, so it reads low. With
KP = 2 the phase error falls by about a quarter per dump, so a block of four dumps keeps on average
about 70% of the phase error at the hand-off. With 12 degrees at the hand-off a 71 dB-Hz input then
reads about 55 dB-Hz. C/N0 should be judged only from a block that begins after the pull-in.

Pull-in
~~~~~~~

The reset gains give a code loop of about 200 Hz and a carrier loop of about 670 Hz noise
bandwidth, wide enough to pull in from a hand-off without help from the host. We checked them in a
bench of the channel alone, with band-limited chips, a data bit flip at random code epochs,
complex Gaussian noise and 8-bit samples, and a code port that acknowledges three cycles after
the request.

.. list-table::
   :header-rows: 1

   * - C/N0 (dB-Hz)
     - code error at hand-off (chip)
     - carrier error (Hz)
     - runs locked after 300 periods
   * - 55
     - 0.25
     - 0, 1,000, 2,000, 3,000
     - 16 of 16
   * - 55
     - 0.4
     - 0, 1,000, 3,000
     - 8 of 9
   * - 60
     - 0.25 and 0.4
     - 0 to 3,000
     - 25 of 25
   * - 70
     - 0.4
     - 0, 1,000, 3,000
     - 9 of 9

A run counts as locked when ``trk_lock`` is set and the frequency error is below 30 Hz. The run
that failed held a 160 Hz error with the FLL off. At 50 dB-Hz the carrier loop does not hold,
since one code period is then too short for a reliable Costas angle.

With no code Doppler the sample grid stands still against the code, and a bias of up to about
0.05 chip remains that depends on where the samples fall within a chip. It is constant for a given
geometry and averages out as soon as the code Doppler moves the grid.

Chips that are not band-limited, sampled exactly on their edges, leave the code phase unobservable
within half a chip. The code loop then settles in the middle, with the NCO phase a quarter chip
past the edge. A hand-off onto the edge starts with a prompt correlation of 3/4 and an early and
late of 3/4 and 1/4. At KC = 6 the loop covers about half of the quarter chip in 64 dumps.

Enable, clock gate and resets
-----------------------------

The channel runs while ``trk_enable`` is high. Its NCOs, correlators and loop processor sit
behind a ``clk_gate`` whose enable is ``trk_enable`` or an outstanding code request, with
``test_mode`` as test enable. While the clock is stopped the state is held. When ``trk_enable``
rises again without a hand-off, the channel resumes from the same NCO state with the code select
``trk_code_sel`` and fetches its two code words again. Its first samples come before the
refetched words, so the period in which it resumes is skipped and, when complete, counted in
``MISSES``. The NCOs have not moved while it was off, so after a long gap the sequencer should
search and hand off again.

A hand-off is taken only while ``trk_enable`` is high, so a slot with HANDOFF must also have
TRACK set. ``trk_doppler`` is not used.

``func_rst_n`` clears everything. The channel then has no code phase and gives no epoch until the
next hand-off. The registers are not behind the channel's gate and answer whether or not the
channel runs.

Registers
---------

Each access is answered two cycles after the bus request (one after the unit's ``reg_req``). Other addresses from 0x0039 to 0x003F are
not answered. Read-only fields are sampled in the ack cycle.

``TRK_PROMPT`` shows every dump, whether the loops use it or not. The dump of the partial first
period after a hand-off holds the sums from the first correlated prompt sample on. A dump of a
period in which a replica chip was not available (a late code word) has no defined value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0030
     - TRK_GAINS
     - 5:0
     - RW
     - 5
     - ``KC``, code phase shift (0 acts as 1)
   * -
     -
     - 13:8
     - RW
     - 22
     - ``KR``, code rate shift
   * -
     -
     - 21:16
     - RW
     - 4
     - ``KP``, carrier phase shift
   * -
     -
     - 29:24
     - RW
     - 20
     - ``KI``, carrier frequency shift from the phase error
   * -
     -
     - 37:32
     - RW
     - 15
     - ``KF``, carrier frequency shift from the frequency error
   * -
     -
     - 40
     - RW
     - 1
     - ``FLL_ON``
   * - 0x0031
     - TRK_LOCK_CONFIG
     - 2:0
     - RW
     - 4
     - ``B``, log2 of the dumps per C/N0 block
   * -
     -
     - 5:4
     - RW
     - 1
     - ``R``, lock ratio shift
   * -
     -
     - 31:16
     - RW
     - 0x1E00
     - ``CN0_MIN``, 8.8 dB-Hz
   * - 0x0032
     - TRK_STATUS
     - 0
     - RO
     - 0
     - ``ENABLED``, ``trk_enable``
   * -
     -
     - 1
     - RO
     - 0
     - ``TRACKING``, a hand-off has been taken
   * -
     -
     - 2
     - RO
     - 0
     - ``LOCK``, as ``trk_lock``
   * -
     -
     - 6:4
     - RO
     - 0
     - ``CODE_SEL`` in use
   * -
     -
     - 31:16
     - RO
     - 0
     - ``DUMPS``, used dumps since the hand-off, saturating
   * -
     -
     - 47:32
     - RO
     - 0
     - ``MISSES``, dumps skipped for a late code word since the hand-off, saturating
   * - 0x0033
     - TRK_T_FIRST
     - 47:0
     - RO
     - 0
     - ``time_now`` at the first correlated prompt sample after the last hand-off
   * -
     -
     - 63
     - RO
     - 0
     - ``VALID``, cleared by a hand-off
   * - 0x0034
     - TRK_CODE_PHASE
     - 41:0
     - RO
     - 0
     - code NCO phase
   * - 0x0035
     - TRK_CODE_RATE
     - 31:0
     - RO
     - 0
     - code rate
   * - 0x0036
     - TRK_CARRIER
     - 31:0
     - RO
     - 0
     - carrier frequency
   * -
     -
     - 63:32
     - RO
     - 0
     - carrier NCO phase
   * - 0x0037
     - TRK_PROMPT
     - 31:0
     - RO
     - 0
     - :math:`P_I` of the last dump, sign-extended to bit 31
   * -
     -
     - 63:32
     - RO
     - 0
     - :math:`P_Q` of the last dump, sign-extended
   * - 0x0038
     - TRK_CN0
     - 15:0
     - RO
     - 0
     - ``cn0``, as ``trk_cn0``
   * -
     -
     - 16
     - RO
     - 0
     - ``LOCK``
