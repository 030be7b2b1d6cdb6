import math

from codes import CODE_LENGTH
from search import PERIOD_SAMPLES

SAMPLE_RATE = 58.75e6
DUMP_SECONDS = PERIOD_SAMPLES / SAMPLE_RATE

# wipe-off weights (C, S) of sectors 0 to 7
WEIGHT_C = [5, 2, -2, -5, -5, -2, 2, 5]
WEIGHT_S = [2, 5, 5, 2, -2, -5, -5, -2]

# replica offsets in units of 2^-12 chip
CHIP = 4096
STEP = 2048


def cn0(amplitude, noise_rms):
    """C/N0 in dB-Hz of a complex signal of the given amplitude in noise of the given rms per
    component, sampled at the converter rate."""
    return 10 * math.log10(amplitude ** 2 / (2 * noise_rms ** 2) * SAMPLE_RATE)


def carrier_gain():
    """Mean in-phase gain of the dithered wipe-off for a unit sample, with the carrier NCO on
    the signal's phase: every 10-bit phase and every dither value w."""
    total = 0.0
    for phase in range(1024):
        angle = 2 * math.pi * phase / 1024
        for w in range(64):
            sector = ((phase + 2 * w - 63) % 1024) >> 7
            total += WEIGHT_C[sector] * math.cos(angle) + WEIGHT_S[sector] * math.sin(angle)
    return total / (1024 * 64)


def replica_sign(chips, index):
    return -1 if chips[index % CODE_LENGTH] else 1


def correlations(chips, offset):
    """Early, prompt and late correlation of one period, normalised to 1 for a perfect replica,
    with the NCO phase `offset` (2^-12 chip) ahead of the stream and the dither averaged.

    Stream sample k holds chip k // 2, at the chip's start when k is even.
    """
    sums = [0.0, 0.0, 0.0]
    for k in range(PERIOD_SAMPLES):
        true_chip = k // 2
        signal = replica_sign(chips, true_chip)
        nco = true_chip * CHIP + (k % 2) * STEP + offset
        chip = nco // CHIP
        fraction = nco % CHIP
        for v in range(64):
            dither = (2 * v - 63) * 16
            early = fraction + STEP + dither
            prompt = fraction + dither
            late = fraction - STEP + dither
            chosen = [
                chip + 1 if early >= CHIP else chip,
                chip - 1 if prompt < 0 else (chip + 1 if prompt >= CHIP else chip),
                chip - 1 if late < 0 else chip,
            ]
            for index in range(3):
                sums[index] += signal * replica_sign(chips, chosen[index])
    return [value / (64 * PERIOD_SAMPLES) for value in sums]


def balanced_prompt(chips):
    """Prompt correlation where the early and late envelopes balance, which is where the code
    loop settles without noise."""
    low = -CHIP // 2
    high = CHIP // 2
    early, _, late = correlations(chips, low)
    rising = early - late < 0
    for _ in range(12):
        middle = (low + high) // 2
        early, prompt, late = correlations(chips, middle)
        if (early - late < 0) == rising:
            low = middle
        else:
            high = middle
    return correlations(chips, (low + high) // 2)[1]


def prompt_sum(chips, amplitude):
    """Mean |P_I| of one dump for a locked channel."""
    return PERIOD_SAMPLES * amplitude * carrier_gain() * balanced_prompt(chips)


def dither_next(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) | feedback) & 0xFFFF


def first_dumps(stream, chips, handoff_phase, first_sample, freq, delay):
    """P_I and P_Q of the first two dumps after a hand-off, from the sample path rules.

    Search sample m is stream[m mod len(stream)]. `first_sample` is the search sample of the
    first smp_valid after the strobe, which takes the loaded phases, and the first correlated
    sample comes `delay` samples later. Until the first used dump the code rate stays at 0.5
    chip per sample and the carrier frequency at `freq`, so both dumps follow exactly: the
    first covers the part period up to the first epoch sample, the second the whole period
    after it.
    """
    dither = 0xACE1
    sums = None
    dumps = []
    n = first_sample + delay
    while len(dumps) < 2:
        half_chips = (handoff_phase + n - first_sample) % PERIOD_SAMPLES
        if half_chips == 0 and sums is not None:
            dumps.append(tuple(sums))
            sums = None
        if sums is None:
            sums = [0, 0]
        chip = half_chips // 2
        fraction = (half_chips % 2) * STEP
        shift = (2 * ((dither >> 4) & 63) - 63) * 16
        prompt = fraction + shift
        if prompt >= CHIP:
            prompt_chip = (chip + 1) % CODE_LENGTH
        elif prompt < 0:
            prompt_chip = (chip - 1) % CODE_LENGTH
        else:
            prompt_chip = chip
        phase = ((n - first_sample) * freq) & 0xFFFFFFFF
        sector = (((phase >> 22) + 2 * (dither >> 10) - 63) % 1024) >> 7
        i, q = stream[n % len(stream)]
        wiped_i = WEIGHT_C[sector] * i + WEIGHT_S[sector] * q
        wiped_q = WEIGHT_C[sector] * q - WEIGHT_S[sector] * i
        sign = replica_sign(chips, prompt_chip)
        sums[0] += sign * wiped_i
        sums[1] += sign * wiped_q
        dither = dither_next(dither)
        n += 1
    return dumps
