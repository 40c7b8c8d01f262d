# Reference model unit tests

import math

import numpy as np
import pytest

import spx_model as spx
from spx_model import SpxModel
from twiddle import twiddle, twiddle_table

RNG_SEED = 20261222


# Stream drivers

def play(model, refs, observations, on_slot=None):
    """Run the edges up to the last sample and return the accepted (edge, value) lists."""
    last = max(list(refs) + list(observations) + [0])
    accepted_refs, accepted_obs = [], []
    for edge in range(model.edge + 1, last + 1):
        ref = refs.get(edge)
        obs = observations.get(edge)
        before = len(model.residuals)
        filled = model.written
        model.cycle(ref is not None, *(ref or (0, 0)), obs is not None, *(obs or (0, 0)))
        if model.written > filled:
            accepted_refs.append((edge, ref))
        if len(model.residuals) > before:
            accepted_obs.append((edge, obs))
            if on_slot:
                on_slot(model, len(model.residuals) - 1)
    return accepted_refs, accepted_obs


def regular(ref_values, obs_values, ref_lead=0, start=1):
    """Reference and observation every 4 edges, the reference 2 edges ahead of its observation."""
    refs = {start + 4 * j: v for j, v in enumerate(ref_values)}
    first_obs = start + 4 * ref_lead + 2
    observations = {first_obs + 4 * j: v for j, v in enumerate(obs_values)}
    return refs, observations


def observe(model, obs_values):
    """Feed observations at the full rate with no reference."""
    model.write_reg(spx.CTRL, model.read_reg(spx.CTRL) | spx.CTRL_RUN)
    for value in obs_values:
        model.cycle(0, 0, 0, 1, *value)
        for _ in range(3):
            model.cycle(0, 0, 0, 0, 0, 0)


def random_complex(rng, count, bits):
    high = 1 << (bits - 1)
    return [tuple(int(v) for v in pair) for pair in rng.integers(-high, high, size=(count, 2))]


def tone(amplitude, frequency_bin, count=512, phase=0.0):
    n = np.arange(count)
    angle = 2 * np.pi * frequency_bin * n / 512 + phase
    return np.round(amplitude * np.cos(angle)).astype(np.int64), np.round(amplitude * np.sin(angle)).astype(np.int64)


def started(taps=8, ctrl=spx.CTRL_RUN):
    model = SpxModel(taps=taps)
    model.write_reg(spx.CTRL, ctrl)
    return model


# Independent references

def scalar_fft(frame_re, frame_im):
    """Block floating-point transform written out one butterfly at a time."""
    size = 512
    words = [[0, 0] for _ in range(size)]
    for i in range(size):
        r = int(format(i, "09b")[::-1], 2)
        words[r] = [int(frame_re[i]), int(frame_im[i])]
    exponent = 0
    for stage in range(9):
        magnitude = 0
        for word in words:
            for v in word:
                magnitude = max(magnitude, v if v >= 0 else -v - 1)
        shift = 0 if magnitude < 8192 else 1 if magnitude < 16384 else 2
        exponent += shift
        half = 1 << stage
        for a in range(size):
            if a & half:
                continue
            b = a + half
            w_re = math.floor(16384 * math.cos(2 * math.pi * ((a % half) << (8 - stage)) / 512) + 0.5)
            w_im = math.floor(-16384 * math.sin(2 * math.pi * ((a % half) << (8 - stage)) / 512) + 0.5)
            a_re, a_im = words[a][0] >> shift, words[a][1] >> shift
            b_re, b_im = words[b][0] >> shift, words[b][1] >> shift
            t_re = (b_re * w_re - b_im * w_im + 8192) >> 14
            t_im = (b_re * w_im + b_im * w_re + 8192) >> 14
            words[a] = [a_re + t_re, a_im + t_im]
            words[b] = [a_re - t_re, a_im - t_im]
    return [w[0] for w in words], [w[1] for w in words], exponent


def pairing_counts(accepted_refs, accepted_obs):
    ref_edges = [edge for edge, _ in accepted_refs]
    return [sum(1 for r in ref_edges if r < edge) for edge, _ in accepted_obs]


def filter_residuals(accepted_refs, accepted_obs, coefficients, delay):
    """Residuals from a direct complex sum over the regressor entry of each slot."""
    values = [complex(*v) for _, v in accepted_refs]
    counts = pairing_counts(accepted_refs, accepted_obs)

    def entry(slot):
        if slot < 0:
            return 0j
        position = counts[slot] + 1 - delay
        return values[position] if 0 <= position < counts[slot] else 0j

    residuals = []
    for n, (_, obs) in enumerate(accepted_obs):
        y = 0j
        if n >= 2:
            total = sum(complex(*h) * entry(n - 2 - k) for k, h in enumerate(coefficients))
            y = complex((int(total.real) + 8192) >> 14, (int(total.imag) + 8192) >> 14)
        residuals.append((spx.sat16(obs[0] * 16 - int(y.real)), spx.sat16(obs[1] * 16 - int(y.imag))))
    return residuals


def brute_correlator(accepted_refs, accepted_obs, first_lag, lag_count, length, first_slot=0):
    """Return (last slot, best lag, peak, magnitude per lag) of a sweep armed before first_slot."""
    values = [v for _, v in accepted_refs]
    counts = pairing_counts(accepted_refs, accepted_obs)
    last_lag = min(first_lag + lag_count, 1023)
    start = next(n for n in range(first_slot, len(counts)) if min(counts[n], 1024) >= last_lag + 1)
    csgn = lambda v: complex(1 if v[0] >= 0 else -1, 1 if v[1] >= 0 else -1)
    magnitudes = {}
    slot = start
    for lag in range(first_lag, last_lag + 1):
        total = 0j
        for _ in range(length + 1):
            total += csgn(accepted_obs[slot][1]) * csgn(values[counts[slot] - 1 - lag]).conjugate()
            slot += 1
        magnitudes[lag] = int(abs(total.real) + abs(total.imag))
    best = max(magnitudes.values())
    best_lag = min(lag for lag, value in magnitudes.items() if value == best)
    return slot - 1, best_lag, best, magnitudes


def brute_top(values, limit):
    remaining = {b: int(v) for b, v in enumerate(values) if int(v) > limit}
    chosen = []
    while remaining and len(chosen) < 8:
        best = max(remaining.values())
        b = min(k for k, v in remaining.items() if v == best)
        chosen.append((b, best))
        del remaining[b]
    return chosen


# Twiddles

def test_twiddle_table():
    print("checking the twiddle table")
    table = twiddle_table()
    assert len(table) == 256
    assert table[0] == (16384, 0)
    assert table[64] == (11585, -11585)
    assert table[128] == (0, -16384)
    assert table[192] == (-11585, -11585)
    for k, (re, im) in enumerate(table):
        assert twiddle(k) == (re, im)
        assert abs(complex(re, im) - 16384 * np.exp(-2j * np.pi * k / 512)) <= 0.71


# Transform

def test_fft_equals_scalar_transform():
    print("comparing the vectorized transform with a scalar one")
    rng = np.random.default_rng(RNG_SEED)
    frames = [rng.integers(-amplitude, amplitude, size=(2, 512)) for amplitude in (32768, 9000, 700, 5)]
    for part in (0, 1):
        for edge in (-8192, -16384, 8191, 16383):
            frame = rng.integers(-50, 50, size=(2, 512))
            frame[part, 17] = edge
            frames.append(frame)
    for frame in frames:
        re, im, exponent = spx.block_fft(frame[0], frame[1])
        ref_re, ref_im, ref_exponent = scalar_fft(frame[0], frame[1])
        assert exponent == ref_exponent
        assert list(re) == ref_re and list(im) == ref_im


def fft_error(frame_re, frame_im):
    re, im, exponent = spx.block_fft(frame_re, frame_im)
    exact = np.fft.fft(np.asarray(frame_re) + 1j * np.asarray(frame_im)) / 2.0 ** exponent
    error = np.abs(re + 1j * im - exact)
    return re, im, exponent, float(error.max()), float(np.sqrt(np.mean(error ** 2)))


def test_fft_against_numpy():
    print("comparing the transform with the NumPy FFT")
    rng = np.random.default_rng(RNG_SEED + 1)
    for amplitude in (32768, 4000, 300, 20, 2):
        for _ in range(8):
            frame = rng.integers(-amplitude, amplitude, size=(2, 512))
            _, _, exponent, worst, rms = fft_error(frame[0], frame[1])
            assert 0 <= exponent <= 18
            assert worst < 48 and rms < 6, (amplitude, exponent, worst, rms)


def test_full_scale_tone_on_45_degree_bin():
    print("transforming a full-scale tone at bin 64")
    frame_re, frame_im = tone(32767, 64)
    re, im, exponent, worst, _ = fft_error(frame_re, frame_im)
    power = re * re + im * im
    assert int(np.argmax(power)) == 64
    assert abs(math.hypot(re[64], im[64]) * 2 ** exponent / (512 * 32767) - 1) < 2e-3
    assert worst < 48
    assert sorted(power)[-2] < power[64] >> 16


def test_full_scale_extremes_do_not_overflow():
    print("transforming full-scale extreme frames")
    n = np.arange(512)
    frames = [
        (np.full(512, 32767), np.full(512, 32767)),
        (np.full(512, -32768), np.full(512, -32768)),
        (np.where(n % 2, 32767, -32768), np.where(n % 2, -32768, 32767)),
        (np.where(n % 4 < 2, 32767, -32768), np.where(n % 8 < 4, -32768, 32767)),
    ]
    for frame_re, frame_im in frames:
        _, _, _, worst, _ = fft_error(frame_re, frame_im)
        assert worst < 48


def test_full_scale_two_tones():
    print("transforming a full-scale two-tone frame")
    first = tone(16383, 37)
    second = tone(16383, 301, phase=1.0)
    frame_re, frame_im = first[0] + second[0], first[1] + second[1]
    assert max(np.abs(frame_re).max(), np.abs(frame_im).max()) <= 32767
    re, im, _, worst, _ = fft_error(frame_re, frame_im)
    power = re * re + im * im
    assert sorted(np.argsort(power)[-2:]) == [37, 301]
    assert worst < 48


def test_overflow_assertion_fires():
    print("checking that a butterfly overflow is caught")
    table = spx.TWIDDLE_RE.copy()
    try:
        spx.TWIDDLE_RE[:] = 4 * table
        with pytest.raises(AssertionError):
            spx.block_fft(np.full(512, 8000), np.zeros(512))
    finally:
        spx.TWIDDLE_RE[:] = table


# Accumulation and threshold

def test_accumulation_hand_worked():
    print("accumulating hand-worked frames")
    frame = lambda v: np.array([v], dtype=np.int64)
    acc, exponent = spx.accumulate(None, 0, frame(1000), 4)
    assert (int(acc[0]), exponent) == (1000, 4)
    acc, exponent = spx.accumulate(acc, exponent, frame(100), 6)
    assert (int(acc[0]), exponent) == (1000 // 16 + 100, 6)
    acc, exponent = spx.accumulate(acc, exponent, frame(5000), 2)
    assert (int(acc[0]), exponent) == (162 + 5000 // 256, 6)
    acc, exponent = spx.accumulate(acc, exponent, frame(3), 0)
    assert (int(acc[0]), exponent) == (181, 6)
    acc, exponent = spx.accumulate(frame(7), 0, frame(9), 18)
    assert (int(acc[0]), exponent) == (9, 18)
    acc, exponent = spx.accumulate(frame(2 ** 32 - 5), 3, frame(2 ** 22), 3)
    assert int(acc[0]) == 2 ** 32 - 1


def test_accumulation_with_rising_and_falling_exponents():
    print("accumulating loud and quiet frames through the model")
    model = started(ctrl=spx.CTRL_RUN | spx.CTRL_FFT_EN)
    model.write_reg(spx.ACC_FRAMES, 4)
    rng = np.random.default_rng(RNG_SEED + 2)
    amplitudes = [40, 2000, 3, 600, 2047]
    frames = []
    for amplitude in amplitudes:
        collected = rng.integers(-amplitude, amplitude + 1, size=(512, 2))
        skipped = rng.integers(-5, 6, size=(512, 2))
        frames.append(collected * 16)
        observe(model, [tuple(int(x) for x in v) for v in collected])
        observe(model, [tuple(int(x) for x in v) for v in skipped])
    assert len(model.reports) == 1
    assert model.read_reg(spx.ACC_STATUS) == 1 << 8

    # Compare with exact power sums
    exponents, exact = [], 0
    for frame in frames:
        re, im, exponent = scalar_fft(frame[:, 0], frame[:, 1])
        exponents.append(exponent)
        exact = exact + np.array([(r * r + i * i) >> 8 for r, i in zip(re, im)], dtype=object) * 4 ** exponent
    assert exponents[1] > exponents[0] and exponents[2] < exponents[1] and exponents[4] > exponents[3]
    top = max(exponents)
    values = {spx.unpack_record(r)["bin"]: spx.unpack_record(r)["power"] for r in model.reports[0]}
    assert spx.unpack_record(model.reports[0][0])["exp"] == top
    for b, v in values.items():
        assert exact[b] - 2 * len(frames) * 4 ** top < v * 4 ** top <= exact[b]


def test_threshold_alignment_is_exact():
    print("checking the threshold alignment rule")
    rng = np.random.default_rng(RNG_SEED + 3)
    for _ in range(4000):
        mant = int(rng.integers(0, 1 << 16))
        exp = int(rng.integers(0, 32))
        acc_exponent = int(rng.integers(0, 19))
        limit = spx.align_threshold(mant, exp, acc_exponent)
        for value in {0, limit, limit + 1, int(rng.integers(0, 1 << 32)), (1 << 32) - 1}:
            if value < 1 << 32:
                assert (value > limit) == (value * 4 ** acc_exponent > mant * 4 ** exp)


def spur_period(amplitude_loud):
    model = started(ctrl=spx.CTRL_RUN | spx.CTRL_FFT_EN)
    spur = tone(25, 100)
    loud = tone(amplitude_loud, 300)
    obs = [(int(a + c), int(b + d)) for a, b, c, d in zip(*spur, *loud)]
    re, im, exponent = scalar_fft([v[0] * 16 for v in obs], [v[1] * 16 for v in obs])
    absolute = ((re[100] ** 2 + im[100] ** 2) >> 8) * 4 ** exponent
    return model, obs, exponent, absolute


def test_threshold_independent_of_exponent():
    print("reporting a fixed spur at E = 4 and E = 6")
    cases = [spur_period(0), spur_period(100)]
    assert [exponent for _, _, exponent, _ in cases] == [4, 6]
    powers = [absolute for _, _, _, absolute in cases]
    assert abs(powers[0] - powers[1]) < powers[0] / 100
    for scale, expected in ((0.5, True), (2.0, False)):
        exp = 7
        mant = int(powers[0] * scale) >> 2 * exp
        assert 0 < mant < 1 << 16
        for model, obs, exponent, _ in cases:
            model.write_reg(spx.THRESHOLD, exp << 16 | mant)
            observe(model, obs)
            records = [spx.unpack_record(r) for r in model.reports[-1]]
            assert records[0]["exp"] == exponent
            assert (100 in [r["bin"] for r in records if r["count"]]) == expected
            observe(model, obs)


# Peak search and records

def test_top_eight_against_brute_force():
    print("checking the top-eight search")
    rng = np.random.default_rng(RNG_SEED + 4)
    for trial in range(60):
        values = rng.integers(0, 40 if trial % 2 else 1 << 32, size=512)
        limit = int(rng.integers(0, 40 if trial % 2 else 1 << 31))
        assert spx.top_bins(values, limit) == brute_top(values, limit)
    assert spx.top_bins(np.zeros(512, dtype=np.int64), 0) == []


def test_record_packing():
    print("packing report records")
    values = np.zeros(512, dtype=np.int64)
    values[[3, 7, 500]] = [50, 90, 50]
    report = spx.build_report(values, 5, 3 << 16 | 1, 200)
    assert report == [
        90 | 7 << 32 | 0 << 41 | 0 << 44 | 3 << 45 | 5 << 49 | 200 << 54,
        50 | 3 << 32 | 1 << 41 | 0 << 44 | 3 << 45 | 5 << 49 | 200 << 54,
        50 | 500 << 32 | 2 << 41 | 1 << 44 | 3 << 45 | 5 << 49 | 200 << 54,
    ]
    empty = spx.build_report(values, 18, 18 << 16 | 90, 255)
    assert empty == [1 << 44 | 18 << 49 | 255 << 54]
    full = spx.build_report(np.arange(512, dtype=np.int64), 0, 0, 1)
    assert [spx.unpack_record(r)["bin"] for r in full] == list(range(511, 503, -1))
    assert [spx.unpack_record(r)["last"] for r in full] == [0] * 7 + [1]
    assert all(r >> 62 == 0 for r in full)


def test_reports_sequence_and_fft_enable():
    print("numbering reports and stopping the spectrum path")
    model = started(ctrl=spx.CTRL_RUN | spx.CTRL_FFT_EN)
    quiet = [(1, -1)] * 512
    for _ in range(3):
        observe(model, quiet + quiet)
    assert len(model.reports) == 3
    assert [spx.unpack_record(r[0])["seq"] for r in model.reports] == [0, 1, 2]
    assert model.read_reg(spx.ACC_STATUS) == 3 << 8
    assert model.read_reg(spx.IRQ_STATUS) & spx.IRQ_REPORT

    # Abandon a frame by clearing FFT_EN
    observe(model, quiet[:300])
    model.write_reg(spx.CTRL, spx.CTRL_RUN)
    model.write_reg(spx.CTRL, spx.CTRL_RUN | spx.CTRL_FFT_EN)
    observe(model, quiet[:511])
    assert len(model.reports) == 3
    observe(model, quiet[:1])
    assert len(model.reports) == 4

    # Restart numbering after a core reset
    model.core_reset()
    observe(model, quiet)
    assert spx.unpack_record(model.reports[-1][0])["seq"] == 0


# Input streams and pairing

def test_rate_check_and_drop_counters():
    print("checking acceptance and drop counting")
    model = started()
    model.write_reg(spx.IRQ_ENABLE, 0x3F)
    refs = {1: (1, 1), 3: (2, 2), 5: (3, 3), 6: (4, 4), 9: (5, 5)}
    observations = {2: (1, 1), 4: (1, 1), 5: (1, 1), 6: (1, 1), 7: (1, 1), 10: (1, 1)}
    accepted_refs, accepted_obs = play(model, refs, observations)
    assert [edge for edge, _ in accepted_refs] == [1, 5, 9]
    assert [edge for edge, _ in accepted_obs] == [2, 6, 10]
    assert model.counters == {"ref_drop": 2, "obs_drop": 3}
    assert model.read_reg(spx.REF_DROP_COUNT) == 2 and model.read_reg(spx.OBS_DROP_COUNT) == 3
    assert model.read_reg(spx.IRQ_STATUS) == spx.IRQ_REF_DROP | spx.IRQ_OBS_DROP
    assert model.irq

    # Ignore samples while RUN is clear, also for the rate check
    model.write_reg(spx.CTRL, 0)
    play(model, {14: (1, 1)}, {14: (1, 1)})
    model.write_reg(spx.CTRL, spx.CTRL_RUN)
    play(model, {15: (1, 1)}, {15: (1, 1)})
    assert model.written == 4 and len(model.residuals) == 4
    assert model.counters == {"ref_drop": 2, "obs_drop": 3}

    # Clear counters and causes
    model.write_reg(spx.CMD, spx.CMD_CLEAR_COUNTERS)
    model.write_reg(spx.IRQ_STATUS, spx.IRQ_REF_DROP)
    assert model.counters == {"ref_drop": 0, "obs_drop": 0}
    assert model.read_reg(spx.IRQ_STATUS) == spx.IRQ_OBS_DROP
    model.write_reg(spx.IRQ_STATUS, 0xFF, wstrb=0x2)
    assert model.read_reg(spx.IRQ_STATUS) == spx.IRQ_OBS_DROP

    # Saturate a counter
    model.drops["obs"] = 0xFFFF
    play(model, {}, {16: (0, 0)})
    assert model.counters["obs_drop"] == 0xFFFF


def loaded_filter(taps, delay, rng):
    model = started(taps=taps)
    coefficients = random_complex(rng, taps, 16)
    for k, (re, im) in enumerate(coefficients):
        model.write_reg(spx.COEF_START + 4 * k, spx.pack_complex(re, im))
    model.write_reg(spx.DELAY_VALUE, delay)
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    return model, coefficients


def test_filter_matches_direct_sum():
    print("comparing residuals with a direct filter sum")
    rng = np.random.default_rng(RNG_SEED + 5)
    for taps, delay, lead in ((8, 2, 0), (12, 5, 3), (6, 40, 50)):
        model, coefficients = loaded_filter(taps, delay, rng)
        refs, observations = regular(random_complex(rng, 300, 16), random_complex(rng, 250, 12), ref_lead=lead)
        accepted_refs, accepted_obs = play(model, refs, observations)
        expected = filter_residuals(accepted_refs, accepted_obs, coefficients, delay)
        assert model.residuals == expected
        assert model.residuals[:2] == [(o[0] * 16, o[1] * 16) for _, o in accepted_obs[:2]]
        assert [model.read_reg(spx.COEF + 4 * k) for k in range(12)] == \
            [spx.pack_complex(*c) for c in coefficients] + [0] * (12 - taps)

        # Check the regular-stream reading y(n) = sum h_k x(n - D - k)
        counts = pairing_counts(accepted_refs, accepted_obs)
        values = [v for _, v in accepted_refs]
        n = 200
        total = 0j
        for k, h in enumerate(coefficients):
            position = counts[n] - 1 - delay - k
            total += complex(*h) * (complex(*values[position]) if position >= 0 else 0)
        y = ((int(total.real) + 8192) >> 14, (int(total.imag) + 8192) >> 14)
        obs = accepted_obs[n][1]
        assert model.residuals[n] == (spx.sat16(obs[0] * 16 - y[0]), spx.sat16(obs[1] * 16 - y[1]))


def test_same_edge_reference_belongs_to_next_observation():
    print("pairing a reference that arrives with an observation")
    rng = np.random.default_rng(RNG_SEED + 6)
    model, coefficients = loaded_filter(8, 2, rng)
    refs = {1 + 4 * j: v for j, v in enumerate(random_complex(rng, 100, 16))}
    observations = {1 + 4 * j: v for j, v in enumerate(random_complex(rng, 100, 12))}
    accepted_refs, accepted_obs = play(model, refs, observations)
    assert pairing_counts(accepted_refs, accepted_obs)[:3] == [0, 1, 2]
    assert model.residuals == filter_residuals(accepted_refs, accepted_obs, coefficients, 2)


def test_pairing_after_dropped_observation():
    print("pairing after a dropped observation")
    rng = np.random.default_rng(RNG_SEED + 7)
    model, coefficients = loaded_filter(8, 3, rng)
    refs, observations = regular(random_complex(rng, 120, 16), random_complex(rng, 110, 12), ref_lead=2)
    observations[max(observations) - 4 * 60 + 2] = (100, -100)
    accepted_refs, accepted_obs = play(model, refs, observations)
    assert model.counters == {"ref_drop": 0, "obs_drop": 1}
    assert len(model.residuals) == 110
    assert model.residuals == filter_residuals(accepted_refs, accepted_obs, coefficients, 3)
    assert pairing_counts(accepted_refs, accepted_obs)[50:53] == [53, 54, 55]


def test_pairing_after_dropped_reference():
    print("pairing after a dropped reference")
    rng = np.random.default_rng(RNG_SEED + 8)
    model, coefficients = loaded_filter(8, 3, rng)
    refs, observations = regular(random_complex(rng, 120, 16), random_complex(rng, 110, 12), ref_lead=2)
    refs[4 * 40 + 3] = (30000, -30000)
    del refs[4 * 60 + 1]
    refs[4 * 60 - 1] = (-30000, 30000)
    accepted_refs, accepted_obs = play(model, refs, observations)
    assert model.counters == {"ref_drop": 2, "obs_drop": 0}
    assert model.written == 119
    assert all(v != (30000, -30000) and v != (-30000, 30000) for _, v in accepted_refs)
    counts = pairing_counts(accepted_refs, accepted_obs)
    assert counts[57:60] == [60, 60, 61]
    assert model.residuals == filter_residuals(accepted_refs, accepted_obs, coefficients, 3)


def test_unwritten_positions_read_zero_and_fill():
    print("reading unwritten positions and the fill count")
    model = started()
    model.write_reg(spx.COEF_START, spx.pack_complex(16384, 0))
    model.write_reg(spx.DELAY_VALUE, 5)
    for _ in range(1100):
        model.cycle(1, 1234, -1234, 0, 0, 0)
        for _ in range(3):
            model.cycle(0, 0, 0, 0, 0, 0)
    assert model.read_reg(spx.FILL) == 1024

    # Restart so that stale words sit behind every unwritten position
    model.core_reset()
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    ref_values = [(1000 * (j + 1), -1000 * (j + 1)) for j in range(12)]
    refs, observations = regular(ref_values, [(0, 0)] * 10)
    accepted_refs, accepted_obs = play(model, refs, observations)
    expected = [(0, 0)] * 5 + [(-1000 * (j + 1), 1000 * (j + 1)) for j in range(5)]
    assert model.residuals[-10:] == expected
    assert model.residuals[-10:] == filter_residuals(accepted_refs, accepted_obs, [(16384, 0)] + [(0, 0)] * 7, 5)
    assert model.read_reg(spx.FILL) == 12


def test_y0_y1_zero_after_core_reset():
    print("restarting the canceller with a core reset")
    rng = np.random.default_rng(RNG_SEED + 9)
    model, coefficients = loaded_filter(8, 2, rng)
    refs, observations = regular(random_complex(rng, 40, 16), random_complex(rng, 40, 12))
    play(model, refs, observations)
    model.core_reset()
    assert model.read_reg(spx.DELAY) == 2 and model.read_reg(spx.COEF) == 0 and model.read_reg(spx.FILL) == 0
    assert model.read_reg(spx.CTRL) == spx.CTRL_RUN
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    refs, observations = regular(random_complex(rng, 40, 16), random_complex(rng, 40, 12))
    before = len(model.residuals)
    accepted_refs, accepted_obs = play(model, refs, observations)
    assert model.residuals[before:] == filter_residuals(accepted_refs, accepted_obs, coefficients, 2)


# Delay changes

def test_load_delay_clamps_and_applies_at_next_slot():
    print("loading D by command")
    model = started(taps=8)
    seen = []
    model.write_reg(spx.DELAY_VALUE, 1)
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    assert model.read_reg(spx.DELAY) == 2
    refs, observations = regular([(1, 1)] * 4, [(1, 1)] * 4)
    play(model, refs, observations, on_slot=lambda m, n: seen.append(m.read_reg(spx.DELAY)))
    model.write_reg(spx.DELAY_VALUE, 1023)
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    model.write_reg(spx.DELAY_VALUE, 7)
    assert model.read_reg(spx.DELAY) == 2
    refs, observations = regular([(1, 1)] * 2, [(1, 1)] * 2, start=model.edge + 2)
    play(model, refs, observations, on_slot=lambda m, n: seen.append(m.read_reg(spx.DELAY)))
    assert seen == [2, 2, 2, 2, 1015, 1015]
    assert model.read_reg(spx.DELAY_VALUE) == 7


# LMS

def lms_setup(taps, mu, start=(0, 0), x=(1000, -2000), obs=(0, -3)):
    model = started(taps=taps, ctrl=spx.CTRL_RUN)
    model.write_reg(spx.LMS_MU, mu)
    for k in range(taps):
        model.write_reg(spx.COEF_START + 4 * k, spx.pack_complex(*start))
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    count = 40
    refs, observations = regular([x] * count, [obs] * count, ref_lead=count - 1)
    return model, refs, observations


def test_lms_hand_worked_steps():
    print("stepping the LMS by hand")
    model, refs, observations = lms_setup(6, 12)
    slots = sorted(observations)
    play(model, refs, {edge: observations[edge] for edge in slots[:12]})
    assert model.read_reg(spx.STATUS) & spx.STATUS_LMS_ACTIVE == 0
    model.write_reg(spx.CTRL, spx.CTRL_RUN | spx.CTRL_LMS_EN)

    # e = (0, -48), s = 1 - j, d = s conj(1000 - 2000j) = 3000 + 1000j, 3000 * 2^15 >> 12 = 24000
    play(model, {}, {slots[12]: observations[slots[12]]})
    assert model.coef == [(24000, 8000)] * 6
    assert model.read_reg(spx.STATUS) & spx.STATUS_LMS_ACTIVE
    play(model, {}, {slots[13]: observations[slots[13]]})
    assert model.coef == [(48000, 16000)] * 6
    assert model.read_reg(spx.COEF) == 0
    play(model, {}, {slots[14]: observations[slots[14]]})
    assert model.coef == [(72000, 24000)] * 6
    assert model.read_reg(spx.COEF) == spx.pack_complex(1, 0)

    # y = (6 * (1000 - 2000j) + 2^13) >> 14 = (0, -1) appears two slots later
    play(model, {}, {edge: observations[edge] for edge in slots[15:17]})
    assert model.residuals[-3:] == [(0, -48), (0, -48), (0, -47)]


def test_lms_start_condition_on_fill():
    print("starting the LMS at the fill count")
    taps, delay = 6, 4
    model = started(taps=taps, ctrl=spx.CTRL_RUN | spx.CTRL_LMS_EN)
    model.write_reg(spx.DELAY_VALUE, delay)
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    active = []
    refs, observations = regular([(100, 100)] * 20, [(3, 3)] * 20)
    play(model, refs, observations, on_slot=lambda m, n: active.append(
        (m.fill, bool(m.read_reg(spx.STATUS) & spx.STATUS_LMS_ACTIVE))))
    assert not active[0][1]
    assert {adapted for _, adapted in active[1:]} == {False, True}
    for fill, adapted in active[1:]:
        assert adapted == (fill >= delay + taps + 1)


def test_lms_against_direct_recurrence():
    print("adapting over a random run against a direct recurrence")
    rng = np.random.default_rng(RNG_SEED + 13)
    taps, delay, mu, lead = 8, 6, 9, 20
    model, coefficients = loaded_filter(taps, delay, rng)
    model.write_reg(spx.CTRL, spx.CTRL_RUN | spx.CTRL_LMS_EN)
    model.write_reg(spx.LMS_MU, mu)
    ref_values = random_complex(rng, 400, 16)
    obs_values = random_complex(rng, 380, 12)
    obs_values[5:40] = [(0, v[1]) for v in obs_values[5:40]]
    refs, observations = regular(ref_values, obs_values, ref_lead=lead)
    accepted_refs, accepted_obs = play(model, refs, observations)

    # Run y(n) = sum h_k x(n - D - k) and C_k += s conj(x(n - D - k)) 2^15 >> MU on the pairing positions.
    # A tap reads zero until the slot that would have shifted its sample in has passed.
    values = [complex(*v) for _, v in accepted_refs]
    counts = pairing_counts(accepted_refs, accepted_obs)
    state = [complex(re << 16, im << 16) for re, im in coefficients]
    upper = lambda c: complex(int(c.real) >> 16, int(c.imag) >> 16)
    ahead = [0j, 0j]
    residuals = []
    for n, (_, obs) in enumerate(accepted_obs):
        x = lambda j: values[counts[n] - 1 - j] if 0 <= counts[n] - 1 - j < counts[n] else 0j
        e = (spx.sat16(obs[0] * 16 - int(ahead[n].real)), spx.sat16(obs[1] * 16 - int(ahead[n].imag)))
        residuals.append(e)
        if n > 0 and min(counts[n], 1024) >= delay + taps + 1:
            s = complex(1 if e[0] >= 0 else -1, 1 if e[1] >= 0 else -1)
            for k in range(taps):
                d = s * (x(delay + k).conjugate() if n - 2 - k >= 0 else 0)
                state[k] = complex(spx.sat32(state[k].real + ((int(d.real) << 15) >> mu)),
                                   spx.sat32(state[k].imag + ((int(d.imag) << 15) >> mu)))
        total = sum(upper(state[k]) * x(delay + k - 2) for k in range(taps) if n - k >= 0)
        ahead.append(complex((int(total.real) + 8192) >> 14, (int(total.imag) + 8192) >> 14))
    assert residuals == model.residuals
    assert model.coef == [(int(c.real), int(c.imag)) for c in state]
    assert len({model.read_reg(spx.COEF + 4 * k) for k in range(taps)}) == taps


def test_lms_cancels_a_channel():
    print("cancelling a fixed channel with the LMS")
    rng = np.random.default_rng(RNG_SEED + 14)
    taps, delay, slots = 8, 10, 3000
    channel = np.array([0.05, 0.6 - 0.3j, 0.2j, -0.1, 0, 0.03, 0, 0])
    reference = np.clip(rng.normal(0, 6000, size=(slots, 2)), -32768, 32767).astype(np.int64)
    samples = reference[:, 0] + 1j * reference[:, 1]
    observed = []
    for n in range(slots):
        y = sum(channel[k] * samples[n - delay - k] for k in range(taps) if n - delay - k >= 0)
        observed.append((int(np.clip(round(y.real / 16), -2048, 2047)), int(np.clip(round(y.imag / 16), -2048, 2047))))
    model = started(taps=taps, ctrl=spx.CTRL_RUN | spx.CTRL_LMS_EN)
    model.write_reg(spx.LMS_MU, 8)
    model.write_reg(spx.DELAY_VALUE, delay)
    model.write_reg(spx.CMD, spx.CMD_LOAD_DELAY)
    refs, observations = regular([tuple(v) for v in reference], observed)
    play(model, refs, observations)
    residuals = np.array(model.residuals, dtype=np.float64)
    power = lambda part: float(np.mean(part[:, 0] ** 2 + part[:, 1] ** 2))
    assert 10 * math.log10(power(residuals[:300]) / power(residuals[-300:])) > 25
    for k, (re, im) in enumerate(model.coefficients()):
        assert abs(complex(re, im) - 16384 * channel[k]) < 200


def test_lms_saturates():
    print("saturating the coefficient state")
    # y = (-12, -36) with h = 32767 - 32768j on x = 1 - 2j, so e = (12, -12) and d = 3 + j
    model, refs, observations = lms_setup(6, 0, start=(32767, -32768), x=(1, -2))
    slots = sorted(observations)
    play(model, refs, {edge: observations[edge] for edge in slots[:12]})
    model.write_reg(spx.CTRL, spx.CTRL_RUN | spx.CTRL_LMS_EN)
    play(model, {}, {slots[12]: observations[slots[12]]})
    assert model.residuals[-1] == (12, -12)
    assert model.coef == [(2 ** 31 - 1, -2 ** 31 + 2 ** 15)] * 6

    # y = (36, -12) with h = -32768 - 32768j on x = -1 + 2j, so e = (-36, -36) and d = -1 + 3j
    model, refs, observations = lms_setup(6, 0, start=(-32768, -32768), x=(-1, 2))
    play(model, refs, {edge: observations[edge] for edge in slots[:12]})
    model.write_reg(spx.CTRL, spx.CTRL_RUN | spx.CTRL_LMS_EN)
    play(model, {}, {slots[12]: observations[slots[12]]})
    assert model.residuals[-1] == (-36, -36)
    assert model.coef == [(-2 ** 31, -2 ** 31 + 3 * 2 ** 15)] * 6
    assert model.read_reg(spx.COEF) == spx.pack_complex(-32768, -32767)


# Correlator

def correlator_run(taps, true_lag, first_lag, lag_count, length, rng, software_delay=None):
    model = started(taps=taps)
    model.write_reg(spx.CORR_LAG_START, first_lag)
    model.write_reg(spx.CORR_LAG_COUNT, lag_count)
    model.write_reg(spx.CORR_LENGTH, length)
    model.write_reg(spx.CMD, spx.CMD_CORR_START)
    assert model.read_reg(spx.STATUS) & spx.STATUS_CORR_BUSY
    slots = (lag_count + 1) * (length + 1) + true_lag + first_lag + lag_count + 8
    ref_values = random_complex(rng, slots + 1, 16)
    obs_values = []
    for n in range(slots):
        position = n + 1 - true_lag
        value = ref_values[position] if position >= 0 else (0, 0)
        obs_values.append((value[0] >> 4, value[1] >> 4) if rng.random() > 0.2 else random_complex(rng, 1, 12)[0])
    refs, observations = regular(ref_values, obs_values, ref_lead=1)
    history = []

    def watch(m, n):
        status = m.read_reg(spx.STATUS)
        history.append((m.read_reg(spx.DELAY), status & spx.STATUS_CORR_BUSY, m.read_reg(spx.CORR_LAG)))
        if software_delay is not None and n == software_delay[0]:
            m.write_reg(spx.DELAY_VALUE, software_delay[1])
            m.write_reg(spx.CMD, spx.CMD_LOAD_DELAY | spx.CMD_CORR_START)

    accepted_refs, accepted_obs = play(model, refs, observations, on_slot=watch)
    return model, accepted_refs, accepted_obs, history


def test_correlator_against_brute_force():
    print("sweeping the correlator")
    rng = np.random.default_rng(RNG_SEED + 10)
    taps, first_lag, lag_count, length, true_lag = 8, 20, 40, 63, 37
    model, accepted_refs, accepted_obs, history = correlator_run(taps, true_lag, first_lag, lag_count, length, rng)
    last_slot, best_lag, peak, magnitudes = brute_correlator(accepted_refs, accepted_obs, first_lag, lag_count,
                                                             length)
    assert best_lag == true_lag
    assert model.read_reg(spx.CORR_LAG) == best_lag and model.read_reg(spx.CORR_PEAK) == peak
    assert model.read_reg(spx.DELAY) == true_lag - taps // 2
    assert model.read_reg(spx.STATUS) & (spx.STATUS_CORR_BUSY | spx.STATUS_CORR_CLAMPED) == 0
    assert model.read_reg(spx.IRQ_STATUS) & spx.IRQ_CORR_DONE
    # Result appears at the second slot after the last sample
    assert history[last_slot + 1] == (2, 1, 0)
    assert history[last_slot + 2] == (true_lag - taps // 2, 0, true_lag)


def test_correlator_clamps_at_bottom_of_range():
    print("clamping a correlator result at the smallest delay")
    rng = np.random.default_rng(RNG_SEED + 11)
    taps = 8
    model, accepted_refs, accepted_obs, _ = correlator_run(taps, 3, 0, 15, 31, rng)
    _, best_lag, peak, _ = brute_correlator(accepted_refs, accepted_obs, 0, 15, 31)
    assert best_lag == 3
    assert model.read_reg(spx.CORR_LAG) == 3 and model.read_reg(spx.CORR_PEAK) == peak
    assert model.read_reg(spx.DELAY) == 2
    assert model.read_reg(spx.STATUS) & spx.STATUS_CORR_CLAMPED


def test_correlator_ties_keep_lower_lag():
    print("breaking correlator ties towards the lower lag")
    model = started(taps=8)
    model.write_reg(spx.CORR_LAG_START, 5)
    model.write_reg(spx.CORR_LAG_COUNT, 3)
    model.write_reg(spx.CORR_LENGTH, 9)
    model.write_reg(spx.CMD, spx.CMD_CORR_START)
    refs, observations = regular([(7, 7)] * 60, [(1, 1)] * 50, ref_lead=10)
    play(model, refs, observations)
    assert model.read_reg(spx.CORR_LAG) == 5 and model.read_reg(spx.CORR_PEAK) == 20
    assert model.read_reg(spx.DELAY) == 2 and model.read_reg(spx.STATUS) & spx.STATUS_CORR_CLAMPED


def test_software_delay_wins_tie_and_busy_start_ignored():
    print("meeting a sweep result with a software delay")
    rng = np.random.default_rng(RNG_SEED + 12)
    taps, first_lag, lag_count, length, true_lag = 8, 10, 5, 15, 12
    probe = correlator_run(taps, true_lag, first_lag, lag_count, length, np.random.default_rng(RNG_SEED + 12))
    last_slot = brute_correlator(probe[1], probe[2], first_lag, lag_count, length)[0]
    model, _, _, history = correlator_run(taps, true_lag, first_lag, lag_count, length, rng,
                                          software_delay=(last_slot + 1, 100))
    assert history[last_slot + 2][0] == 100
    assert model.read_reg(spx.DELAY) == 100
    assert model.read_reg(spx.CORR_LAG) == true_lag
    assert model.read_reg(spx.IRQ_STATUS) & spx.IRQ_CORR_DONE
    # The start issued while busy did not arm another sweep
    assert model.read_reg(spx.STATUS) & spx.STATUS_CORR_BUSY == 0


# Registers

def test_register_file():
    print("checking register reset values and writes")
    model = SpxModel(taps=8)
    resets = {0x000: 0x53505801, 0x004: 0, 0x008: 12, 0x00C: 2, 0x010: 0, 0x014: 63, 0x018: 255, 0x01C: 0,
              0x020: 0, 0x024: 0, 0x028: 8, 0x100: 0, 0x104: 0, 0x108: 2, 0x10C: 0, 0x110: 0, 0x114: 0,
              0x118: 0, 0x120: 0, 0x124: 0, 0x128: 0, 0x12C: 0, 0x130: 0, 0x200: 0, 0xFFC: 0}
    for offset, value in resets.items():
        assert model.read_reg(offset) == value, hex(offset)
    model.write_reg(spx.CORR_LENGTH, 0xFFFFFFFF)
    assert model.read_reg(spx.CORR_LENGTH) == 0xFFFF
    model.write_reg(spx.CORR_LENGTH, 0x1234, wstrb=0x2)
    assert model.read_reg(spx.CORR_LENGTH) == 0x12FF
    model.write_reg(spx.THRESHOLD + 2, 0xFFFFFFFF)
    assert model.read_reg(spx.THRESHOLD) == 0x1FFFFF
    model.write_reg(spx.ID, 0)
    model.write_reg(spx.TAPS_REG, 0)
    assert model.read_reg(spx.ID) == 0x53505801 and model.read_reg(spx.TAPS_REG) == 8
    model.write_reg(spx.COEF_START + 4 * 7, 0x80017FFF)
    model.write_reg(spx.COEF_START + 4 * 8, 0x12345678)
    assert model.read_reg(spx.COEF_START + 4 * 7) == 0x80017FFF
    assert model.read_reg(spx.COEF_START + 4 * 8) == 0
    model.write_reg(spx.CMD, spx.CMD_CORR_START, wstrb=0xE)
    assert model.read_reg(spx.STATUS) == 0

    # Reset the register file alone
    model.write_reg(spx.CTRL, 7)
    model.write_reg(spx.CMD, spx.CMD_CORR_START)
    model.reg_reset()
    assert model.read_reg(spx.CTRL) == 0 and model.read_reg(spx.COEF_START + 28) == 0
    assert model.read_reg(spx.STATUS) & spx.STATUS_CORR_BUSY
    model.core_reset()
    assert model.read_reg(spx.STATUS) == 0


def test_taps_range():
    print("checking the TAPS range")
    for taps in (5, 13):
        with pytest.raises(ValueError):
            SpxModel(taps=taps)
    assert SpxModel(taps=12).read_reg(spx.TAPS_REG) == 12
