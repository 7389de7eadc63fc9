import math

import numpy as np

import tic_model as model


# integer filter design

def blackman(x, width):
    phase = 2.0 * math.pi * (x / width + 0.5)
    return 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2.0 * phase)


def sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def integer_taps(values, scale):
    """Round to integers and move the rounding remainder to the largest tap so the sum is exact."""
    taps = [int(math.floor(value * scale + 0.5)) for value in values]
    centre = max(range(len(taps)), key=lambda k: abs(values[k]))
    taps[centre] += scale - sum(taps)
    return np.array(taps, dtype=np.int64)


def lowpass_taps(length=95, cutoff=0.125, scale=1 << 15):
    middle = (length - 1) / 2
    values = [2 * cutoff * sinc(2 * cutoff * (k - middle)) * blackman(k - middle, length + 1)
              for k in range(length)]
    return integer_taps(values, scale)


def delay_taps(delay, length=24, scale=1 << 14):
    """Fractional delay by `delay` stream samples, taps for y[n+length/2-1-k]."""
    if delay == 0:
        taps = np.zeros(length, np.int64)
        taps[length // 2 - 1] = scale
        return taps
    values = []
    for k in range(length):
        offset = (k - (length // 2 - 1)) - delay
        values.append(sinc(offset) * blackman(offset, length + 2))
    return integer_taps(values, scale)


LOWPASS = lowpass_taps()
LOCAL = np.array([[int(math.floor(16384 * math.cos(2 * math.pi * m / 1024) + 0.5)),
                   int(math.floor(-16384 * math.sin(2 * math.pi * m / 1024) + 0.5))]
                  for m in range(1024)], dtype=np.int64)


TONE_TABLE = np.array([math.cos(2 * math.pi * m / 5120) for m in range(5120)])


def carrier(cycles, tones, start=0):
    """Transmit stream of (cycles, 4) samples, tones given as (frequency in bins, amplitude, phase).

    Frequencies are multiples of 1/5 bin, so every stream repeats after 1280 cycles.
    """
    n = np.arange(4 * start, 4 * (start + cycles), dtype=np.int64)
    total = np.zeros(len(n))
    table = TONE_TABLE
    for frequency, amplitude, phase in tones:
        step = int(round(frequency * 5))
        offset = int(round(phase * 5120))
        total += amplitude * table[(step * n + offset) % 5120]
    values = np.floor(total + 0.5).astype(np.int64)
    return np.clip(values, model.SAMPLE_MIN, model.SAMPLE_MAX).reshape(cycles, 4)


class Plant:
    """Interleaved DAC with per-phase errors and the observation receiver.

    gain_error is in units of 2^-16 of unity, offset_error in 1.15 LSBs and skew_error in
    stream samples (a sub-DAC of phase p with skew t emits the value the stream holds t
    samples earlier).  The receiver mixes down by CENTRE bins, low-passes, keeps every
    fourth sample and quantises I and Q to 14 bits with saturation.  The observation sample
    of bus cycle t comes from DAC output cycle t - delay.  Its noise is the sum of two
    uniform terms of up to `noise` half LSBs each, drawn from a generator seeded per frame.
    """

    def __init__(self, tones, gain_error=(0, 0, 0, 0), offset_error=(0, 0, 0, 0),
                 skew_error=(0.0, 0.0, 0.0, 0.0), centre=256, delay=20, noise=2, seed=1,
                 receiver_shift=31, taps=5):
        self.tones = tones
        self.gain = [65536 + int(error) for error in gain_error]
        self.offset = [int(error) for error in offset_error]
        self.delays = [delay_taps(float(error)) for error in skew_error]
        self.centre = centre
        self.initial_centre = centre
        self.delay = delay
        self.noise = noise
        self.seed = seed
        self.receiver_shift = receiver_shift
        self.taps = taps
        self.changes = []

    def set_coefficients(self, edge, values):
        self.changes.append((edge, list(values)))

    def coefficients_at(self, edges):
        """Applied coefficient set at each edge, from the changes recorded so far."""
        order = sorted(self.changes, key=lambda change: change[0])
        change_edges = np.array([edge for edge, _ in order])
        values = np.array([value for _, value in order], dtype=np.int64)
        chosen = np.searchsorted(change_edges, edges, side="right") - 1
        return values[np.maximum(chosen, 0)]

    def dac_output(self, first, last):
        """Corrected samples of DAC output cycles first..last-1, two cycles of margin kept out."""
        margin = 2
        cycles = np.arange(first - margin, last + margin)
        x = carrier(len(cycles), self.tones, start=first - margin - 8)
        sets = self.coefficients_at(cycles - 6)
        y = model.correct(x, np.ones(len(cycles), bool), sets[:, 0:4], sets[:, 4:8], sets[:, 8:12],
                          self.taps)
        return y[margin:len(cycles) - margin]

    def analog(self, first, last):
        """DAC output with its errors, in 2^-8 of a 1.15 LSB, stream samples of cycles first..last-1."""
        length = len(self.delays[0])
        pad = (length + 3) // 4 + 1
        y = self.dac_output(first - pad, last + pad).reshape(-1)
        count = 4 * (last - first)
        result = np.empty(count, np.int64)
        base = 4 * pad
        for p in range(4):
            n = np.arange(p, count, 4)
            index = base + n[:, None] + (length // 2 - 1) - np.arange(length)[None, :]
            delayed = (y[index] * self.delays[p][None, :]).sum(axis=1) >> 6
            scaled = (delayed * self.gain[p]) >> 16
            result[p::4] = scaled + (self.offset[p] << 8)
        return result

    def steady_frame(self, coefficients):
        """One frame of observation with the set held for ever, the noise seeded by the set."""
        self.changes = []
        self.set_coefficients(-(1 << 40), coefficients)
        seed = [value + 65536 for value in coefficients]
        return self.observe(0, 256, seed)

    def observe(self, first, count, frame_seed=None):
        """Observation samples (count, 2) of bus cycles first..first+count-1."""
        length = len(LOWPASS)
        pad = (length + 3) // 4 + 1
        start = first - self.delay - pad
        a = self.analog(start, first - self.delay + count + pad)
        n = np.arange(4 * start, 4 * start + len(a), dtype=np.int64)
        phase = (self.centre * n) % 1024
        mixed_i = (a * LOCAL[phase, 0]) >> 7
        mixed_q = (a * LOCAL[phase, 1]) >> 7

        centres = 4 * pad + 4 * np.arange(count)
        index = centres[:, None] + (length - 1) // 2 - np.arange(length)[None, :]
        i = (mixed_i[index] * LOWPASS[None, :]).sum(axis=1)
        q = (mixed_q[index] * LOWPASS[None, :]).sum(axis=1)

        extra = [first + (1 << 40)] if frame_seed is None else list(frame_seed)
        rng = np.random.default_rng([self.seed] + extra)
        shift = self.receiver_shift
        noise = (rng.integers(-self.noise, self.noise + 1, (count, 2))
                 + rng.integers(-self.noise, self.noise + 1, (count, 2))) << (shift - 1)
        rounding = 1 << (shift - 1)
        i = (i + noise[:, 0] + rounding) >> shift
        q = (q + noise[:, 1] + rounding) >> shift
        i = np.clip(i, model.OBS_MIN, model.OBS_MAX)
        q = np.clip(q, model.OBS_MIN, model.OBS_MAX)
        return np.stack([i, q], axis=1)


def loop(plant, frames, setup=(), events=None, registers=None, follow_centre=True):
    """Adaptation on the plant's observation, frame by frame.

    Every frame of observation is the plant's periodic steady state under the coefficient
    set in force at the start of that frame, so frames repeat whenever a set comes back and
    are kept once in a library.  A frame in which the set changes is never accumulated, so
    its content is free.  This stands for a change made at any edge of the first 240 cycles
    of the frame, which is where the design makes it.  With follow_centre the receiver is
    tuned to the OBS_CENTRE value in force at the start of each frame.
    """
    library = []
    index = {}
    schedule = []

    def observe_frame(j, applied, registers):
        centre = registers[model.OBS_CENTRE] & 0x1FF if follow_centre else plant.centre
        key = tuple(applied) + (centre,)
        if key not in index:
            index[key] = len(library)
            plant.centre = centre
            library.append(plant.steady_frame(applied))
        schedule.append(index[key])
        frame = library[index[key]]
        bi, bq = model.fft_bins(frame[:, 0], frame[:, 1])
        return model.bin_power(bi[0], bq[0])

    engine = model.run_engine(frames, observe_frame, registers, None, events, setup)
    return engine, library, schedule
