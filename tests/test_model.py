import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import plant as plants
import tic_model as model


def dft(i, q):
    return np.fft.fft(np.asarray(i) + 1j * np.asarray(q), axis=-1) / 256


# bound per component: half an LSB from each of the eight halvings, and from each of the three
# twiddle products half an LSB plus the twiddle's own error (half an LSB of 2048 on each part)
# on a magnitude of at most 11,600
FFT_BOUND = 8 * 0.5 + 3 * (0.5 + 11600 * math.sqrt(2) * 0.5 / 2048)


# fft

def test_fft_matches_dft_on_random_frames():
    rng = np.random.default_rng(1)
    i = rng.integers(-8192, 8192, (64, 256))
    q = rng.integers(-8192, 8192, (64, 256))
    bi, bq = model.fft_bins(i, q)
    reference = dft(i, q)
    error = np.concatenate([(bi - reference.real).ravel(), (bq - reference.imag).ravel()])
    assert np.abs(error).max() <= FFT_BOUND
    assert np.sqrt(np.mean(error ** 2)) < 1.5


def test_fft_tone_lands_in_its_bin():
    n = np.arange(256)
    for bin_ in (0, 1, 37, 128, 200, 255):
        i = np.floor(6000 * np.cos(2 * np.pi * bin_ * n / 256) + 0.5)
        q = np.floor(6000 * np.sin(2 * np.pi * bin_ * n / 256) + 0.5)
        bi, bq = model.fft_bins(i, q)
        assert abs(bi[0, bin_] - 6000) <= FFT_BOUND
        assert abs(bq[0, bin_]) <= FFT_BOUND
        others = np.delete(np.hypot(bi[0], bq[0]), bin_)
        assert others.max() <= FFT_BOUND


def test_fft_positions_are_bit_reversed_bins():
    rng = np.random.default_rng(2)
    i = rng.integers(-8192, 8192, 256)
    q = rng.integers(-8192, 8192, 256)
    pi, pq = model.fft_positions(i, q)
    reference = dft(i, q)[model.REV8]
    assert np.abs(pi[0] - reference.real).max() <= FFT_BOUND
    assert np.abs(pq[0] - reference.imag).max() <= FFT_BOUND


def test_fft_stays_within_15_bits_at_full_scale():
    n = np.arange(256)
    frames = [np.full(256, -8192), np.full(256, 8191), np.tile([8191, -8192], 128)]
    for bin_ in range(256):
        angle = 2 * np.pi * bin_ * n / 256 + 0.3
        frames.append(np.clip(np.floor(8192 * math.sqrt(2) * np.cos(angle) + 0.5), -8192, 8191))
    i = np.array(frames, dtype=np.int64)
    q = np.roll(i, 64, axis=1)
    bi, bq = model.fft_bins(i, q)
    assert np.hypot(bi, bq).max() <= 11600
    assert np.hypot(bi, bq).max() > 11000


def test_twiddles():
    assert model.twiddle(0, 256) == (2047, 0)
    assert model.twiddle(64, 256) == (0, -2048)
    for size in (256, 64, 16):
        for exponent in range(3 * size // 4):
            angle = 2 * math.pi * exponent / size
            for value in (2048 * math.cos(angle), -2048 * math.sin(angle)):
                fraction = value - math.floor(value)
                assert abs(fraction - 0.5) > 1e-6, "twiddle rounding on a tie"


def test_halving_rounds_half_up():
    assert model.half(np.int64(3)) == 2
    assert model.half(np.int64(-3)) == -1
    assert model.half(np.int64(-4)) == -2


# differentiator and lanes

def test_taps_are_the_windowed_differentiator():
    for taps, table in model.TAP_TABLE.items():
        m = (taps - 1) // 2
        expected = [round(2048 * (-1) ** (k + 1) / k * 0.5 * (1 + math.cos(math.pi * k / (m + 1))))
                    for k in range(1, m + 1)]
        assert list(table) == expected


@pytest.mark.parametrize("taps", [5, 7, 9, 11, 13])
def test_differentiator_slope_on_a_ramp(taps):
    slope = 37
    stream = slope * np.arange(-300, 300)
    d = model.differentiate(stream, taps)
    weight = sum(2 * k * h for k, h in enumerate(model.TAP_TABLE[taps], start=1))
    inner = d[20:-20]
    assert np.all(inner == (slope * weight + 128) // 256)
    assert abs(inner[0] - 8 * slope) <= 0.005 * 8 * slope
    if taps <= 9:
        assert np.all(inner == 8 * slope)


# response to a tone against the ideal slope, as the specification and the integration notes give it
RESPONSE = {
    5: {0.2: 1.008, 0.4: 1.025, 0.6: 1.035, 0.8: 1.018, 1.0: 0.955, 1.2: 0.835, 1.4: 0.660, 1.6: 0.445, 1.8: 0.216},
    9: {0.2: 1.003, 0.4: 1.006, 0.6: 0.998, 0.8: 0.991, 1.0: 1.005, 1.2: 1.021, 1.4: 0.968, 1.6: 0.769, 1.8: 0.416},
}


@pytest.mark.parametrize("taps", sorted(RESPONSE))
def test_differentiator_response_to_tones(taps):
    n = np.arange(40000)
    for frequency_ghz, stated in RESPONSE[taps].items():
        omega = 2 * np.pi * frequency_ghz / 4.0
        stream = np.floor(16000 * np.sin(omega * n) + 0.5).astype(np.int64)
        d = model.differentiate(stream, taps)[100:-100]
        phase = omega * n[100:-100]
        measured = 2 * np.mean(d * np.cos(phase)) / (8 * 16000 * omega)
        assert abs(measured - stated) < 0.0015, (frequency_ghz, measured)


def test_lane_identity_gain_offset_and_rounding():
    rng = np.random.default_rng(3)
    samples = rng.integers(-32768, 32768, (50, 4))
    valid = np.ones(50, bool)
    y = model.correct(samples, valid, [1024] * 4, [0] * 4, [0] * 4)
    assert np.array_equal(y, samples)
    y = model.correct(samples // 4, valid, [2048] * 4, [100] * 4, [0] * 4)
    assert np.array_equal(y, 2 * (samples // 4) + 100)

    # v = g x with g = 1 and x = 512 rounds half up to 1, and -512 to 0
    y = model.correct([[512, -512, 513, -513]], [True], [1] * 4, [0] * 4, [0] * 4)
    assert list(y[0]) == [1, 0, 1, -1]


def test_lane_saturation_both_ways():
    samples = [[32767, -32768, 20000, -20000]]
    y = model.correct(samples, [True], [4095] * 4, [0] * 4, [0] * 4)
    assert list(y[0]) == [32767, -32768, 32767, -32768]
    y = model.correct([[0, 0, 32767, -32768]], [True], [1024] * 4, [32767, -32768, 32767, -32768], [0] * 4)
    assert list(y[0]) == [32767, -32768, 32767, -32768]


def test_lane_skew_follows_the_differentiator():
    stream = 40 * np.arange(-200, 200)
    samples = stream.reshape(-1, 4)
    valid = np.ones(len(samples), bool)
    y = model.correct(samples, valid, [1024] * 4, [0] * 4, [256] * 4)
    # a skew of 256/512 sub-DAC periods is two stream samples, 80 LSB on this ramp
    assert np.all((y - samples)[5:-5] == 80)


def test_valid_gaps_are_zero_samples():
    samples = np.full((6, 4), 10000)
    valid = np.array([1, 1, 0, 1, 1, 1], bool)
    y = model.correct(samples, valid, [1024] * 4, [0] * 4, [100] * 4)
    assert np.all(y[2] == 0)
    stream = np.where(valid[:, None], samples, 0).reshape(-1)
    d = model.differentiate(stream).reshape(6, 4)
    assert np.array_equal(y[3], np.clip((1024 * 10000 + 100 * d[3] + 512) >> 10, -32768, 32767))


def test_coefficient_change_edge():
    gain, offset, skew = model.coefficients_by_cycle(model.COEFFICIENT_RESET, [(10, 4, 77)], 20)
    assert offset[7, 0] == 0 and offset[8, 0] == 77


# frequency plan and classifier

def test_images_of_the_worked_examples():
    assert model.images(384) == {128}
    assert sorted(round(value, 6) for value in model.images(460.8)) == [51.2, 204.8, 307.2]
    for q in range(513):
        for image in model.images(q):
            assert q in model.images(image)


def test_classifier_marks_signal_images_and_spurs():
    centre = 256
    power = np.zeros(256, np.int64)
    carrier = model.observed_bin(300, centre)
    power[carrier] = 10 ** 7
    classes = model.classify(power, 10 ** 6, centre)
    assert classes[carrier] == model.SIGNAL_BIT
    assert classes[model.observed_bin(212, centre)] == model.IMAGE_BIT
    assert classes[model.observed_bin(256, centre)] == model.SPUR_BIT
    marked = {b for b in range(256) if classes[b]}
    assert marked == {carrier, model.observed_bin(212, centre), model.observed_bin(256, centre)}


def test_classifier_never_marks_a_signal_bin_as_image():
    centre = 384
    power = np.zeros(256, np.int64)
    for q in (380, 384, 388):
        power[model.observed_bin(q, centre)] = 10 ** 7
    classes = model.classify(power, 10 ** 6, centre)
    for q in (380, 384, 388):
        assert classes[model.observed_bin(q, centre)] == model.SIGNAL_BIT
    assert classes[model.observed_bin(256, centre)] == model.SPUR_BIT


def test_map_entry_layout():
    classes = np.zeros(256, np.int64)
    classes[model.REV7[5]] = model.IMAGE_BIT
    classes[model.REV7[5] + 128] = model.SIGNAL_BIT | model.SPUR_BIT
    entries = model.map_entries(classes)
    assert entries[5] == 0x52
    assert sum(entries) == 0x52
    assert np.array_equal(model.classes_from_entries(entries), classes)


def test_bank_word_layout():
    power = np.arange(256, dtype=np.int64) * 1000
    words = model.bank_words(power)
    assert words[1] == ((192 * 1000) << 32) | (64 * 1000)
    assert np.array_equal(model.power_from_words(words), power)


def test_energy_selects_image_or_spur_bins():
    power = np.arange(256, dtype=np.int64)
    classes = np.zeros(256, np.int64)
    classes[10] = model.IMAGE_BIT
    classes[200] = model.SPUR_BIT | model.IMAGE_BIT
    words = model.bank_words(power)
    entries = model.map_entries(classes)
    assert model.energy(words, entries, 0) == 210
    assert model.energy(words, entries, 5) == 200
    assert model.energy(words, entries, 9) == 210


# power stage and update

def test_accumulation_saturates():
    powers = np.full((16, 256), 2 ** 29, np.int64)
    assert np.all(model.accumulate(powers) == 2 ** 32 - 1)
    assert np.all(model.accumulate(powers[:4]) == 2 ** 31)


def test_update_step_rounds_toward_zero():
    assert model.update_step(-1, 4) == 0
    assert model.update_step(-17, 4) == -1
    assert model.update_step(17, 4) == 1
    assert model.update_step(-15, 0) == -15
    assert (-17) >> 4 == -2


def test_perturbation_is_limited():
    engine = model.Engine({model.CONTROL: 1, model.LOOP_DELAY: 16, 0x05: 0x0408},
                          [1024] * 4 + [0] * 4 + [511, -512, 0, 0])
    engine.begin(0, "plus", 8)
    assert engine.applied()[8] == 511
    engine.begin(0, "minus", 9)
    assert engine.applied()[9] == -512


def test_mean_correction_keeps_the_mean():
    engine = model.Engine()
    engine.base = [1030, 1020, 1024, 1024] + [0] * 8
    engine.changes = [6 - 4, 0, 0]
    engine.residues = [3, 0, 0]
    engine.mean_correction(0)
    assert engine.base[:4] == [1029, 1019, 1023, 1023]
    assert engine.residues[0] == 1


def test_frame_schedule_with_continuous_observation():
    flat = np.zeros(256, np.int64)
    flat[40] = 10 ** 7
    setup = [(model.WINDOW, 0x0021), (model.LOOP_DELAY, 16), (0x20, 1023), (model.CONTROL, 1)]
    engine = model.run_engine(200, lambda j, applied, registers: flat, setup=setup)
    settle, k = 2, 1
    length = settle + (1 << k) + 2
    restarts = [entry["frame"] for entry in engine.trace if entry["restart"]]
    assert np.all(np.diff(restarts) == length)
    assert engine.classifications[0]["frame"] == length - 1


def test_alarm_at_an_update_edge_keeps_the_update_and_pauses_the_next_pair():
    def observe_frame(j, applied, registers):
        power = np.zeros(256, np.int64)
        power[40] = 10 ** 7
        power[216] = (applied[0] - 1030) ** 2
        return power

    setup = [(model.WINDOW, 0x0010), (0x03, 0x0004), (model.LOOP_DELAY, 16), (0x20, 1023), (model.CONTROL, 1)]
    update = model.run_engine(40, observe_frame, setup=setup).pairs[0]
    assert update["after"] != update["before"]
    j = update["frame"]
    events = {j: [("update_alarm", 1)], j + 3: [("write", model.ALARM, 1)]}
    engine = model.run_engine(40, observe_frame, setup=setup, events=events)
    assert engine.trace[j]["base"][0] == update["after"]
    assert engine.trace[j]["status"] & 0xFC == 0x18
    assert engine.trace[j + 3]["status"] & 0xFC == 0x14
    assert [record["index"] for record in engine.pairs[:2]] == [0, 1]
    assert engine.pairs[1]["frame"] > j + 3
    assert len(engine.classifications) == 1

    with pytest.raises(model.ScheduleError):
        model.run_engine(40, observe_frame, setup=setup, events={j - 1: [("update_alarm", 1)]})

    # sampled two edges before the update edge the update stands, three edges before it the pair is abandoned
    events = {j: [("update_alarm", 1, -2)], j + 3: [("write", model.ALARM, 1)]}
    engine = model.run_engine(40, observe_frame, setup=setup, events=events)
    assert engine.trace[j]["base"][0] == update["after"]
    events = {j: [("update_alarm", 1, -3)], j + 3: [("write", model.ALARM, 1)]}
    engine = model.run_engine(40, observe_frame, setup=setup, events=events)
    assert engine.trace[j]["base"][0] == update["before"]
    assert engine.trace[j]["applied"][0] == update["before"]
    assert engine.trace[j]["status"] & 0xFC == 0x08
    assert engine.pairs[0]["index"] == 0 and engine.pairs[0]["frame"] > j + 3


def test_alarm_edges():
    assert model.ALARM_BIT_EDGES < model.ALARM_STATUS_EDGES < model.ALARM_REMOVAL_EDGES
    assert not model.alarm_abandons(100, 102)
    assert model.alarm_abandons(100, 103)
    assert model.alarm_abandons(100, 4000)


def test_classification_restarts_after_the_last_corrected_value():
    update = 1000
    edges = [model.mean_correction_edge(update, i) for i in range(model.COEFFICIENTS)]
    restart = model.classify_restart_edge(update)
    assert edges == list(range(update + 6, update + 18))
    assert restart == edges[-1] + 1

    # with SETTLE 1 the first frame that can count settles, and the next forms the window
    loop_delay = 64
    for shift, window_frame in ((0, 1), (-1, 2)):
        bus = [(0, 0, 0, 0, 0)] * (restart + loop_delay + shift)
        for _ in range(5):
            bus += bus_frame(256)
        frames, _ = model.observe(bus, 3, latency=10)
        windows = model.power_stage(frames, [(restart, loop_delay, 0x0010)])
        assert windows[0].frames[0].start == restart + loop_delay + shift + 256 * window_frame


# frame rules

def bus_frame(count, flag=True, chain=3):
    return [(1, chain, int(flag and s == 0), s, -s) for s in range(count)]


def test_frame_broken_after_a_complete_frame_drains():
    bus = bus_frame(256) + bus_frame(256) + bus_frame(100) + [(1, 5, 0, 0, 0)] + [(0, 0, 0, 0, 0)] * 400
    frames, drains = model.observe(bus, 3, latency=10)
    assert [frame.good() for frame in frames] == [True, True, False]
    assert len(drains) == 1


def test_late_flag_drains_and_the_frame_counts():
    bus = bus_frame(256) + bus_frame(256) + bus_frame(44, flag=False) + bus_frame(20) + [(0, 0, 0, 0, 0)] * 400
    bus += bus_frame(256)
    frames, _ = model.observe(bus, 3, latency=10)
    assert [frame.good() for frame in frames] == [True, True, False]
    assert frames[1].drained
    assert frames[2].start == len(bus) - 256


def test_first_frame_broken_is_abandoned_without_drain():
    bus = bus_frame(80) + [(1, 5, 0, 0, 0)] + bus_frame(256) + bus_frame(256) + bus_frame(10)
    frames, drains = model.observe(bus, 3, latency=10)
    assert not drains
    assert [frame.complete for frame in frames] == [False, True, True, False]
    assert frames[1].good()


def test_restart_discards_frames_within_the_loop_delay():
    bus = []
    for _ in range(7):
        bus += bus_frame(256)
    frames, _ = model.observe(bus, 3, latency=10)

    # frames at 0 and 256 start before 300 + 64, the one at 512 settles
    windows = model.power_stage(frames, [(300, 64, 0x0010)])
    assert [window.frames[0].start for window in windows] == [768, 1024]
    windows = model.power_stage(frames)
    assert [window.frames[0].start for window in windows] == [0, 256, 512, 768, 1024]


def test_window_fields_written_between_restarts():
    bus = []
    for _ in range(8):
        bus += bus_frame(256)
    frames, _ = model.observe(bus, 3, latency=10)

    # SETTLE 3 written while the settling frame comes in waits for the next restart
    windows = model.power_stage(frames, [(300, 64, 0x0010)], window_writes=[(600, 0x0030)])
    assert [window.frames[0].start for window in windows] == [768, 1024, 1280]

    # K is taken when a window takes its first frame
    windows = model.power_stage(frames, [(300, 64, 0x0010)], window_writes=[(600, 0x0011)])
    assert [[frame.start for frame in window.frames] for window in windows] == [[768, 1024]]
    windows = model.power_stage(frames, [(300, 64, 0x0010)], window_writes=[(1100, 0x0011)])
    assert [[frame.start for frame in window.frames] for window in windows] == [[768], [1024, 1280]]


# plant

def test_plant_with_no_errors_shows_the_carrier_alone():
    plant = plants.Plant([(300, 16000, 0.0)], centre=256, noise=0)
    frame = plant.steady_frame(model.COEFFICIENT_RESET)
    bi, bq = model.fft_bins(frame[:, 0], frame[:, 1])
    power = model.bin_power(bi[0], bq[0])
    carrier = model.observed_bin(300, 256)
    assert power[carrier] > 10 ** 7
    assert np.delete(power, carrier).max() < power[carrier] * 1e-5


def test_plant_gain_error_makes_an_image_that_correction_removes():
    errors = (655, -655, 0, 0)
    plant = plants.Plant([(300, 16000, 0.0)], gain_error=errors, centre=256, noise=0)
    image = model.observed_bin(212, 256)

    def image_power(gains):
        frame = plant.steady_frame(list(gains) + [0] * 8)
        bi, bq = model.fft_bins(frame[:, 0], frame[:, 1])
        return model.bin_power(bi[0], bq[0])[image]

    corrected = [round(1024 * 65536 / (65536 + error)) for error in errors]
    assert image_power([1024] * 4) > 100 * max(image_power(corrected), 1)


def test_masked_alarm_sets_its_bit_and_leaves_the_engine_running():
    engine = model.Engine(registers={model.CONTROL: 1, model.LOOP_DELAY: 16})
    engine.phase = "plus"
    engine.write(0, model.ALARM_MASK, 0xFFF4)
    assert engine.register(model.ALARM_MASK) == 0x4
    assert not engine.raise_alarm(1, 0x4)
    assert engine.register(model.ALARM) == 0x4
    assert engine.running() and not engine.paused()
    assert engine.raise_alarm(2, 0x1)
    assert engine.paused()
    assert engine.write(3, model.ALARM_MASK, 0x5)
    assert engine.running()
    assert engine.write(4, model.ALARM_MASK, 0x0)
    assert engine.paused() and engine.status() & 0x8
