import math

import numpy as np


# formats and ranges

SAMPLE_MIN, SAMPLE_MAX = -32768, 32767
OBS_MIN, OBS_MAX = -8192, 8191

GAIN, OFFSET, SKEW = 0, 1, 2
RANGES = ((0, 4095), (-32768, 32767), (-512, 511))
COEFFICIENTS = 12

TAP_TABLE = {
    5: (1536, -256),
    7: (1748, -512, 100),
    9: (1852, -670, 236, -49),
    11: (1911, -768, 341, -128, 27),
    13: (1947, -831, 417, -199, 77, -17),
}

BANK_WORDS = 128
BINS = 256
SPUR_FREQUENCIES = (0, 256, 512)


def coefficient_type(index):
    return index // 4


def limit(value, index):
    low, high = RANGES[coefficient_type(index)]
    return min(max(int(value), low), high)


def rev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


REV7 = np.array([rev(m, 7) for m in range(128)])
REV8 = np.array([rev(r, 8) for r in range(256)])


# differentiator and correction lanes

def differentiate(stream, taps=9):
    """d[n] for an interleaved stream whose samples before and after it are zero."""
    h = TAP_TABLE[taps]
    m = len(h)
    x = np.asarray(stream, dtype=np.int64)
    padded = np.concatenate([np.zeros(m, np.int64), x, np.zeros(m, np.int64)])
    total = np.zeros(len(x), np.int64)
    for k, hk in enumerate(h, start=1):
        ahead = padded[m + k:m + k + len(x)]
        behind = padded[m - k:m - k + len(x)]
        total += hk * (ahead - behind)
    return (total + 128) >> 8


def expand_coefficients(values, cycles):
    array = np.asarray(values, dtype=np.int64)
    if array.ndim == 1:
        array = np.broadcast_to(array, (cycles, 4))
    return array


def correct(samples, valid, gain, offset, skew, taps=9):
    """Corrected samples of each input cycle.

    samples is (cycles, 4) with lane p in column p, valid is (cycles,).  gain, offset and
    skew are either (4,) or (cycles, 4), the set that the outputs of each input cycle use.
    The result row t is what dac_data carries 8 cycles after up_data carried row t.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    cycles = len(samples)
    valid = np.asarray(valid, dtype=bool).reshape(cycles)
    x = np.where(valid[:, None], samples, 0)
    d = differentiate(x.reshape(-1), taps).reshape(cycles, 4)
    g = expand_coefficients(gain, cycles)
    o = expand_coefficients(offset, cycles)
    s = expand_coefficients(skew, cycles)
    v = g * x + 1024 * o + s * d
    y = np.clip((v + 512) >> 10, SAMPLE_MIN, SAMPLE_MAX)
    return np.where(valid[:, None], y, 0)


def coefficients_by_cycle(initial, changes, cycles):
    """Applied coefficient sets per input cycle from changes taking effect at edges.

    changes holds (edge, index, value).  A change at edge e is used for output cycle e+6
    onward, which carries input cycle e-2, so input cycles from e-2 on take it.
    """
    sets = np.tile(np.asarray(initial, dtype=np.int64), (cycles, 1))
    for edge, index, value in sorted(changes, key=lambda change: change[0]):
        first = max(edge - 2, 0)
        if first < cycles:
            sets[first:, index] = value
    return sets[:, 0:4], sets[:, 4:8], sets[:, 8:12]


# fft

def half(z):
    return (z + 1) >> 1


def twiddle(exponent, size):
    angle = 2.0 * math.pi * exponent / size
    real = math.floor(2048.0 * math.cos(angle) + 0.5)
    imaginary = math.floor(-2048.0 * math.sin(angle) + 0.5)
    return min(max(real, -2048), 2047), min(max(imaginary, -2048), 2047)


def twiddle_table(size):
    real = np.zeros(size, np.int64)
    imaginary = np.zeros(size, np.int64)
    for u in range(2):
        for w in range(2):
            for n in range(size // 4):
                position = u * size // 2 + w * size // 4 + n
                real[position], imaginary[position] = twiddle(n * (u + 2 * w), size)
    return real, imaginary


TWIDDLES = {size: twiddle_table(size) for size in (256, 64, 16)}


def fft_positions(i, q):
    """Radix-2^2 frames in position order: row r of the result holds bin rev8(r)."""
    i = np.array(i, dtype=np.int64).reshape(-1, BINS)
    q = np.array(q, dtype=np.int64).reshape(-1, BINS)
    frames = len(i)
    for pair in range(4):
        size = BINS >> (2 * pair)
        vi = i.reshape(frames, -1, size)
        vq = q.reshape(frames, -1, size)

        # odd stage
        ai, bi = vi[..., :size // 2], vi[..., size // 2:]
        aq, bq = vq[..., :size // 2], vq[..., size // 2:]
        vi = np.concatenate([half(ai + bi), half(ai - bi)], axis=-1)
        vq = np.concatenate([half(aq + bq), half(aq - bq)], axis=-1)

        # even stage with -j on the lower half
        quarter = size // 4
        parts_i, parts_q = [], []
        for u in range(2):
            base = u * size // 2
            ai, bi = vi[..., base:base + quarter], vi[..., base + quarter:base + 2 * quarter]
            aq, bq = vq[..., base:base + quarter], vq[..., base + quarter:base + 2 * quarter]
            if u:
                bi, bq = bq, -bi
            parts_i += [half(ai + bi), half(ai - bi)]
            parts_q += [half(aq + bq), half(aq - bq)]
        vi = np.concatenate(parts_i, axis=-1)
        vq = np.concatenate(parts_q, axis=-1)

        # twiddle after stages 2, 4 and 6
        if pair < 3:
            wr, wi = TWIDDLES[size]
            ti = (vi * wr - vq * wi + 1024) >> 11
            tq = (vi * wi + vq * wr + 1024) >> 11
            vi, vq = ti, tq

        i = vi.reshape(frames, BINS)
        q = vq.reshape(frames, BINS)
        for values in (i, q):
            if values.min() < -16384 or values.max() > 16383:
                raise OverflowError("fft value beyond 15 bits")
    return i, q


def fft_bins(i, q):
    """Frames in bin order."""
    pi, pq = fft_positions(i, q)
    bi = np.empty_like(pi)
    bq = np.empty_like(pq)
    bi[:, REV8] = pi
    bq[:, REV8] = pq
    return bi, bq


# power stage and banks

POWER_MAX = (1 << 32) - 1


def bin_power(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return i * i + q * q


def accumulate(powers):
    """Saturating sum of per-frame bin powers (frames, 256) over one window."""
    total = np.zeros(BINS, np.int64)
    for row in np.asarray(powers, dtype=np.int64).reshape(-1, BINS):
        total = np.minimum(total + row, POWER_MAX)
    return total


def bank_words(power):
    """64-bit words of a bank: bin rev7(m) in bits 31:0 and rev7(m)+128 in bits 63:32."""
    power = np.asarray(power, dtype=np.int64)
    low = power[REV7]
    high = power[REV7 + 128]
    return [(int(h) << 32) | int(l) for l, h in zip(low, high)]


def power_from_words(words):
    power = np.zeros(BINS, np.int64)
    for m, word in enumerate(words):
        power[REV7[m]] = word & 0xFFFFFFFF
        power[REV7[m] + 128] = word >> 32
    return power


# frequency plan and classifier

def fold(u):
    u %= 1024
    return u if u <= 512 else 1024 - u


def images(q):
    return {fold(256 - q), fold(256 + q), fold(512 - q)} - {q}


def observed_frequency(b, centre):
    return centre + (b if b < 128 else b - 256)


def observed_bin(q, centre):
    offset = q - centre
    if -128 <= offset <= 127:
        return offset % 256
    return None


SIGNAL_BIT, IMAGE_BIT, SPUR_BIT = 1, 2, 4


def classify(power, threshold, centre):
    """Class bits of each bin (signal 1, image 2, offset spur 4)."""
    power = np.asarray(power, dtype=np.int64)
    signal = power > threshold
    frequencies = [observed_frequency(b, centre) for b in range(BINS)]
    signal_frequencies = {frequencies[b] for b in range(BINS) if signal[b]}
    classes = np.zeros(BINS, np.int64)
    for b in range(BINS):
        q = frequencies[b]
        if signal[b]:
            classes[b] = SIGNAL_BIT
            continue
        if 0 <= q <= 512:
            if images(q) & signal_frequencies:
                classes[b] |= IMAGE_BIT
            if q in SPUR_FREQUENCIES:
                classes[b] |= SPUR_BIT
    return classes


def map_entries(classes):
    """128 image-map entries, entry m for bank word m."""
    return [int(classes[REV7[m]]) | (int(classes[REV7[m] + 128]) << 4) for m in range(BANK_WORDS)]


def classes_from_entries(entries):
    classes = np.zeros(BINS, np.int64)
    for m, entry in enumerate(entries):
        classes[REV7[m]] = entry & 7
        classes[REV7[m] + 128] = (entry >> 4) & 7
    return classes


def energy(words, entries, index):
    """40-bit energy of a completed bank over the map copy for coefficient index."""
    bit = SPUR_BIT if coefficient_type(index) == OFFSET else IMAGE_BIT
    total = 0
    for word, entry in zip(words, entries):
        if entry & bit:
            total += word & 0xFFFFFFFF
        if (entry >> 4) & bit:
            total += word >> 32
    return total


def update_step(difference, shift):
    magnitude = abs(int(difference)) >> shift
    return magnitude if difference >= 0 else -magnitude


# registers

REGISTER_RESET = {
    0x01: 0x0000, 0x02: 0x0010, 0x03: 0x1404, 0x04: 0x1404, 0x05: 0x1404,
    0x06: 0x0000, 0x07: 0x0010, 0x08: 0x0100, 0x09: 0x0040,
}
COEFFICIENT_RESET = [1024] * 4 + [0] * 4 + [0] * 4
COEFFICIENT_ADDRESS = 0x20
CONTROL, WINDOW, STEP_GAIN, THRESHOLD_LOW, THRESHOLD_HIGH = 0x01, 0x02, 0x03, 0x06, 0x07
OBS_CENTRE, LOOP_DELAY, ALARM = 0x08, 0x09, 0x0A
ALARM_MASK = 0x0F


def window_fields(word):
    k = min(word & 7, 4)
    settle = max((word >> 4) & 15, 1)
    return k, settle


def step_fields(word):
    return word & 0xFF, (word >> 8) & 0x1F


def coefficient_from_register(index, word):
    kind = coefficient_type(index)
    if kind == GAIN:
        return word & 0xFFF
    if kind == OFFSET:
        return word - 0x10000 if word & 0x8000 else word
    word &= 0x3FF
    return word - 0x400 if word & 0x200 else word


# observation bus, frame rules and power stage at cycle level

class Frame:
    def __init__(self, start, advance):
        self.start = start
        self.first_advance = advance
        self.samples = []
        self.complete = False
        self.drained = False
        self.opened = None
        self.accumulated = None
        self.reason = ""

    def good(self):
        return self.complete and self.accumulated is not None


def observe(bus, instance, latency=32, power_latency=8):
    """Apply the frame rules to a bus trace.

    bus holds (valid, chain, flag, i, q) for each cycle from the first in which the
    observation port accepts samples after reset.  latency is the FFT's depth in advances
    (its last bin leaves 256 + latency advances after the frame's last sample) and
    power_latency the cycles from there to the accumulation of that bin.  Both are the
    design's own, so a result that changes with them is not a test result.  Returns the
    frames and the cycles at which drains ended.
    """
    frames = []
    pending = []
    drains = []
    state = "wait"
    current = None
    last_complete = None
    advance = 0
    drain_until = None

    def advance_once(cycle):
        nonlocal advance
        advance += 1
        for frame in list(pending):
            if frame.opened is None and advance >= frame.first_advance + BINS + 1 + latency:
                frame.opened = cycle + power_latency
            if advance >= frame.first_advance + 2 * BINS + latency:
                frame.accumulated = cycle + power_latency
                pending.remove(frame)

    def start_frame(cycle, i, q):
        nonlocal current, state
        current = Frame(cycle, advance)
        frames.append(current)
        current.samples.append((i, q))
        advance_once(cycle)
        state = "frame"

    def start_drain(cycle):
        nonlocal state, drain_until
        drain_until = last_complete.first_advance + 2 * BINS + latency
        last_complete.drained = True
        state = "drain"
        if advance >= drain_until:
            state = "wait"
            drains.append(cycle)

    for cycle, (valid, chain, flag, i, q) in enumerate(bus):
        if state == "drain":
            advance_once(cycle)
            if advance >= drain_until:
                state = "wait"
                drains.append(cycle)
            continue
        if not valid:
            continue
        mine = chain == instance

        if state == "wait":
            if mine and flag:
                last_complete = None
                start_frame(cycle, i, q)
            continue

        if state == "frame":
            if not mine or flag:
                current.reason = "chain change" if not mine else "early flag"
                if last_complete is not None:
                    start_drain(cycle)
                    continue
                state = "wait"
                if mine and flag:
                    start_frame(cycle, i, q)
                continue
            current.samples.append((i, q))
            advance_once(cycle)
            if len(current.samples) == BINS:
                current.complete = True
                pending.append(current)
                last_complete = current
                state = "complete"
            continue

        if mine and flag:
            start_frame(cycle, i, q)
            continue
        last_complete.reason = "late flag" if mine else "chain change after"
        start_drain(cycle)

    return frames, drains


def frame_spectra(frames):
    complete = [frame for frame in frames if frame.complete]
    if not complete:
        return {}
    data = np.array([frame.samples for frame in complete], dtype=np.int64)
    bi, bq = fft_bins(data[..., 0], data[..., 1])
    return {id(frame): (bi[n], bq[n]) for n, frame in enumerate(complete)}


class Window:
    def __init__(self, k, frames, power, completed):
        self.k = k
        self.frames = frames
        self.power = power
        self.words = bank_words(power)
        self.completed = completed


def power_stage(frames, restarts=(), window_word=0x0010, window_writes=()):
    """Windows of good frames with adaptation off.

    restarts holds (edge, loop_delay, window_word) for each coefficient change, with the
    WINDOW register value in force at that edge, and window_writes holds (edge, word) for
    each write of WINDOW.  SETTLE is taken at each restart, and K when a window takes its
    first frame, that is when the first bin of that frame reaches the power stage.
    """
    spectra = frame_spectra(frames)
    events = []
    for frame in frames:
        if frame.good():
            events.append((frame.accumulated, 1, frame))
    for edge, loop_delay, word in restarts:
        events.append((edge, 0, (edge, loop_delay, word)))
    events.sort(key=lambda event: (event[0], event[1]))
    writes = sorted(window_writes)

    def word_at(time, since, word):
        for edge, written in writes:
            if since < edge <= time:
                word = written
        return word

    windows = []
    restart_list = []
    settle = 0
    current_k = None
    members = []
    word = window_word
    word_edge = -1
    for time, kind, item in events:
        if kind == 0:
            edge, loop_delay, word = item
            word_edge = edge
            restart_list.append((edge, loop_delay))
            members = []
            current_k = None
            settle = window_fields(word)[1]
            continue
        frame = item
        if any(frame.start < edge + loop_delay for edge, loop_delay in restart_list):
            frame.reason = "loop delay"
            continue
        if settle:
            settle -= 1
            frame.reason = "settling"
            continue
        if current_k is None:
            opened = frame.opened if frame.opened is not None else time
            current_k = window_fields(word_at(opened, word_edge, word))[0]
        members.append(frame)
        if len(members) == 1 << current_k:
            powers = [bin_power(*spectra[id(member)]) for member in members]
            windows.append(Window(current_k, members, accumulate(powers), time))
            members = []
            current_k = None
    return windows


# update engine edges

# counted from the edge that samples dac_alarm
ALARM_BIT_EDGES = 1
ALARM_STATUS_EDGES = 2
ALARM_REMOVAL_EDGES = 3

# counted from a pair's update edge, and for the round's end from the twelfth pair's
NEXT_PAIR_EDGES = 5
MEAN_CORRECTION_EDGES = 6
CLASSIFY_RESTART_EDGES = 18


def alarm_abandons(alarm_edge, update_edge):
    """An alarm abandons the pair unless the pair's update edge comes before the removal edge."""
    return update_edge >= alarm_edge + ALARM_REMOVAL_EDGES


def mean_correction_edge(update_edge, index):
    return update_edge + MEAN_CORRECTION_EDGES + index


def classify_restart_edge(update_edge):
    return update_edge + CLASSIFY_RESTART_EDGES


# update engine at frame level

class EngineSettings:
    def __init__(self, registers):
        self.k, self.settle = window_fields(registers[WINDOW])
        self.steps = [step_fields(registers[STEP_GAIN + kind]) for kind in range(3)]
        self.threshold = registers[THRESHOLD_LOW] | (registers[THRESHOLD_HIGH] << 16)
        self.centre = registers[OBS_CENTRE] & 0x1FF


class ScheduleError(ValueError):
    pass


class Engine:
    """Frame-level model of the adaptation with continuous observation.

    Frame j is the j-th frame since the observation started, every frame 256 cycles long,
    complete and followed by a flag.  Whatever the block does in frame j (accumulation of
    frame j-2, window completion, classification or energy sum, update, restart, packet
    write, alarm) happens within its first 240 cycles.  A restart in frame j lets frame
    j+1+LOOP_DELAY//256 count first, which holds for every restart offset from 0 to 240
    only while LOOP_DELAY mod 256 is at most 16.
    """

    def __init__(self, registers=None, coefficients=None, instance=3):
        self.instance = instance
        self.registers = dict(REGISTER_RESET)
        if registers:
            self.registers.update(registers)
        self.base = list(COEFFICIENT_RESET if coefficients is None else coefficients)
        self.alarm = 0
        self.mask = 0
        self.phase = "idle"
        self.index = 0
        self.perturbation = 0
        self.settings = EngineSettings(self.registers)
        self.plus_energy = None
        self.map_valid = False
        self.map_copy = 0
        self.maps = [None, None]
        self.residues = [0, 0, 0]
        self.changes = [0, 0, 0]
        self.rounds = 0
        self.windows_completed = 0
        self.collisions = []

        # power stage
        self.loop_delay = self.registers[LOOP_DELAY] & 0x3FF
        self.last_applied = self.applied()
        self.first_countable = 0
        self.last_restart = None
        self.settle_left = 0
        self.window_frames = []
        self.window_k = None
        self.free_running = True
        self.completed = None

        self.windows = []
        self.pairs = []
        self.classifications = []
        self.corrections = []
        self.trace = []

    # applied values and status

    def applied(self):
        values = list(self.base)
        if self.perturbation:
            i = self.index
            values[i] = limit(self.base[i] + self.perturbation, i)
        return values

    def enabled(self):
        return bool(self.registers[CONTROL] & 1)

    def unmasked(self):
        return self.alarm & ~self.mask & 15

    def paused(self):
        return self.enabled() and self.unmasked() != 0

    def running(self):
        return self.enabled() and self.unmasked() == 0 and self.phase != "idle"

    def status(self):
        word = int(self.map_valid) | (self.map_copy << 1)
        word |= int(self.running() and self.phase in ("plus", "minus")) << 2
        word |= int(self.paused()) << 3
        word |= (self.index & 15) << 4
        word |= (self.rounds & 255) << 8
        return word

    def register(self, address):
        """Register content as a packet read returns it."""
        if address == 0x00:
            return 0x5410 | self.instance
        if address == ALARM:
            return self.alarm
        if address == ALARM_MASK:
            return self.mask
        if address == 0x0B:
            return self.status()
        if address == 0x0D:
            return self.windows_completed & 0xFFFF
        if COEFFICIENT_ADDRESS <= address < COEFFICIENT_ADDRESS + COEFFICIENTS:
            i = address - COEFFICIENT_ADDRESS
            value = self.base[i]
            return value & 0xFFFF if coefficient_type(i) != GAIN else value
        masks = {CONTROL: 0x0001, WINDOW: 0x00F7, 0x03: 0x1FFF, 0x04: 0x1FFF, 0x05: 0x1FFF,
                 THRESHOLD_LOW: 0xFFFF, THRESHOLD_HIGH: 0xFFFF, OBS_CENTRE: 0x01FF, LOOP_DELAY: 0x03FF,
                 0x0C: 0x01FF}
        if address in masks:
            return self.registers.get(address, 0) & masks[address]
        return 0

    # power stage

    def restart(self, frame):
        if self.applied() != self.last_applied:
            self.loop_delay = self.registers[LOOP_DELAY] & 0x3FF
            self.last_applied = self.applied()
        if self.loop_delay % 256 > 16:
            raise ScheduleError("LOOP_DELAY %d makes the frame schedule depend on design timing" % self.loop_delay)
        self.first_countable = frame + 1 + self.loop_delay // 256
        self.last_restart = frame
        self.window_frames = []
        self.window_k = None
        if self.running():
            self.settle_left = self.settings.settle
            self.free_running = False
        else:
            self.settle_left = window_fields(self.registers[WINDOW])[1]
            self.free_running = True

    def take_frame(self, frame, power):
        """Frame `frame` is accumulated in frame+2; returns the window that it completes."""
        if frame < self.first_countable:
            return None
        if self.settle_left:
            self.settle_left -= 1
            return None
        if self.window_k is None:
            self.window_k = window_fields(self.registers[WINDOW])[0] if self.free_running else self.settings.k
        self.window_frames.append((frame, power))
        if len(self.window_frames) < 1 << self.window_k:
            return None
        window = Window(self.window_k, [entry[0] for entry in self.window_frames],
                        accumulate([entry[1] for entry in self.window_frames]), frame + 2)
        self.window_frames = []
        self.window_k = None
        self.windows_completed += 1
        self.windows.append(window)
        self.completed = window
        return window

    # engine steps

    def begin(self, frame, phase, index=0):
        self.phase = phase
        self.index = index
        if phase in ("classify", "plus"):
            self.settings = EngineSettings(self.registers)
        delta = self.settings.steps[coefficient_type(index)][0]
        self.perturbation = {"plus": delta, "minus": -delta}.get(phase, 0)
        self.restart(frame)

    def resume(self, frame):
        if self.phase in ("plus", "minus"):
            self.begin(frame, "plus", self.index)
        else:
            self.begin(frame, "classify")

    def write(self, frame, address, value):
        """Packet write; True when it abandons or restarts the engine's window."""
        value &= 0xFFFF
        if COEFFICIENT_ADDRESS <= address < COEFFICIENT_ADDRESS + COEFFICIENTS:
            i = address - COEFFICIENT_ADDRESS
            before = self.applied()
            self.base[i] = coefficient_from_register(i, value)
            if self.running():
                self.perturbation = 0
                self.resume(frame)
                return True
            if self.applied() != before:
                self.restart(frame)
            return False
        if address == CONTROL:
            was = self.enabled()
            self.registers[CONTROL] = value & 1
            self.residues = [0, 0, 0]
            if was and not self.enabled():
                perturbed = self.perturbation != 0
                self.phase = "idle"
                self.perturbation = 0
                if perturbed:
                    self.restart(frame)
                self.free_running = True
                return True
            if self.enabled() and not was:
                self.changes = [0, 0, 0]
                self.phase = "classify"
                self.index = 0
                if self.unmasked() == 0:
                    self.begin(frame, "classify")
                return True
            return False
        if address == ALARM:
            was = self.unmasked()
            self.alarm &= ~value & 15
            if was and not self.unmasked() and self.enabled() and self.phase != "idle":
                self.resume(frame)
                return True
            return False
        if address == ALARM_MASK:
            was = self.unmasked()
            self.mask = value & 15
            if was and not self.unmasked() and self.enabled() and self.phase != "idle":
                self.resume(frame)
                return True
            if not was and self.unmasked():
                return self.abandon(frame)
            return False
        if address in self.registers or address == 0x0C:
            self.registers[address] = value
        return False

    def raise_alarm(self, frame, bits):
        was = self.unmasked()
        self.alarm |= bits & 15
        if was or not self.unmasked():
            return False
        return self.abandon(frame)

    def abandon(self, frame):
        if not self.enabled() or self.phase == "idle":
            return False
        if self.phase == "minus":
            self.phase = "plus"
        if self.perturbation:
            self.perturbation = 0
            self.restart(frame)
        self.free_running = True
        return True

    def complete(self, frame, window):
        if not self.running() or self.free_running:
            return
        if self.phase == "classify":
            classes = classify(window.power, self.settings.threshold, self.settings.centre)
            idle = 1 - self.map_copy
            self.maps[idle] = map_entries(classes)
            self.map_copy = idle
            self.map_valid = True
            self.classifications.append({"frame": frame, "copy": idle, "entries": list(self.maps[idle]),
                                         "classes": classes, "window": window, "round": self.rounds,
                                         "centre": self.settings.centre})
            self.begin(frame, "plus", 0)
            return
        value = energy(window.words, self.maps[self.map_copy], self.index)
        if self.phase == "plus":
            self.plus_energy = value
            self.begin(frame, "minus", self.index)
            return

        i = self.index
        kind = coefficient_type(i)
        step = update_step(self.plus_energy - value, self.settings.steps[kind][1])
        before = self.base[i]
        record = {"frame": frame, "index": i, "plus": self.plus_energy, "minus": value,
                  "step": step, "before": before, "round": self.rounds, "collision": False}
        self.perturbation = 0
        collided = False
        for _, address, word in self.collisions:
            target = address - COEFFICIENT_ADDRESS
            if 0 <= target < COEFFICIENTS:
                self.base[target] = coefficient_from_register(target, word & 0xFFFF)
                collided |= target == i
        if collided:
            record["after"] = self.base[i]
            record["collision"] = True
            self.pairs.append(record)
            self.begin(frame, "plus", i)
            return
        self.base[i] = limit(before - step, i)
        self.changes[kind] += self.base[i] - before
        record["after"] = self.base[i]
        self.pairs.append(record)
        if i < COEFFICIENTS - 1:
            self.begin(frame, "plus", i + 1)
            return
        self.mean_correction(frame)
        self.rounds = (self.rounds + 1) & 255
        self.begin(frame, "classify")

    def mean_correction(self, frame):
        kept = {address - COEFFICIENT_ADDRESS: word for _, address, word in self.collisions}
        corrections = []
        for kind in range(3):
            total = self.changes[kind] + self.residues[kind]
            correction = total // 4
            self.residues[kind] = total - 4 * correction
            corrections.append(correction)
            for lane in range(4):
                i = 4 * kind + lane
                if i in kept:
                    self.base[i] = coefficient_from_register(i, kept[i] & 0xFFFF)
                else:
                    self.base[i] = limit(self.base[i] - correction, i)
        self.changes = [0, 0, 0]
        self.corrections.append({"frame": frame, "round": self.rounds, "corrections": corrections,
                                 "residues": list(self.residues), "base": list(self.base)})


def alarm_shift(event):
    return event[2] if len(event) > 2 else 0


def run_engine(frames, observe_frame, registers=None, coefficients=None, events=None, setup=()):
    """Run the engine for `frames` frames of continuous observation.

    setup holds packet writes made before frame 0, with a restart that frame 0 follows.
    observe_frame(j, applied, registers) returns the (256,) bin powers of frame j, where
    applied and registers are the coefficient set and the register values in force at the
    start of frame j (a frame in which the set changes is never accumulated).  events maps
    a frame to a list of ("write", address, value), ("alarm", bits),
    ("update_write", address, value) or ("update_alarm", bits, shift).  An update write is a
    packet write that takes effect at the very edge of the engine's update in that frame.  An
    update alarm is sampled at the update edge plus shift (0 when left out).  Sampled two edges
    before the update edge or later, it leaves the update standing and the next pair waits for
    the clear, and sampled earlier it abandons the pair (see alarm_abandons).  In a frame the
    accumulation of frame j-2 comes first, then packet writes, then alarms and the abandoning
    update alarms, then the engine's reaction to a completed window, which an abandonment in
    that frame cancels, and last the other update alarms.
    events may also be a function (j, engine, window) that gives the list for frame j, with
    window the window that completes in frame j or None.
    """
    engine = Engine(registers, coefficients)
    for address, value in setup:
        engine.write(-1, address, value)
    events = events or {}
    accumulated = {}
    for j in range(frames):
        applied = engine.applied()
        registers_at_start = dict(engine.registers)
        window = None
        if j - 2 in accumulated:
            window = engine.take_frame(j - 2, accumulated.pop(j - 2))

        if callable(events):
            frame_events = events(j, engine, window)
        else:
            frame_events = events.get(j, [])
        abandoned = False
        for event in frame_events:
            if event[0] == "write":
                abandoned |= engine.write(j, event[1], event[2])
        for event in frame_events:
            if event[0] == "alarm":
                abandoned |= engine.raise_alarm(j, event[1])
        for event in frame_events:
            if event[0] == "update_alarm" and alarm_abandons(alarm_shift(event), 0):
                if window is None or not engine.running() or engine.free_running or engine.phase != "minus":
                    raise ScheduleError("update alarm in frame %d without an update" % j)
                abandoned |= engine.raise_alarm(j, event[1])
        engine.collisions = [event for event in frame_events if event[0] == "update_write"]

        stepped = False
        if window is not None and not abandoned and engine.running() and not engine.free_running:
            engine.complete(j, window)
            stepped = True
        if engine.collisions and not stepped:
            raise ScheduleError("update collision in frame %d without an update" % j)
        engine.collisions = []
        for event in frame_events:
            if event[0] == "update_alarm" and not alarm_abandons(alarm_shift(event), 0):
                updated = stepped and engine.pairs and engine.pairs[-1]["frame"] == j
                if not updated or engine.phase != "plus":
                    raise ScheduleError("update alarm in frame %d without an update" % j)
                engine.raise_alarm(j, event[1])

        engine.trace.append({"frame": j, "applied_start": applied, "applied": engine.applied(),
                             "base": list(engine.base), "status": engine.status(), "alarm": engine.alarm,
                             "windows": engine.windows_completed, "completed": window is not None,
                             "stepped": stepped, "restart": engine.last_restart == j,
                             "phase": engine.phase, "index": engine.index,
                             "registers": {address: engine.register(address) for address in
                                           list(range(0x00, 0x0E)) + list(range(0x20, 0x2C))},
                             "bank": engine.completed, "maps": list(engine.maps),
                             "events": list(frame_events)})
        accumulated[j] = observe_frame(j, applied, dict(registers_at_start))
    return engine
