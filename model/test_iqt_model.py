import math
import random
from fractions import Fraction

import numpy as np
import pytest

import iqt_model as model


def random_frame(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.N)]


def random_run(rng, frames):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.N * frames)]
            for _ in range(model.CARRIERS)]


def constant_frames(sample, frames):
    return [sample] * (model.N * frames)


def impulse_frames(sample, frames):
    frame = [sample] + [(0, 0)] * (model.N - 1)
    return frame * frames


# NUMBERS

def test_operators():
    assert [model.rnd1(v) for v in (3, 2, 1, 0, -1, -2, -3)] == [2, 1, 1, 0, 0, -1, -1]
    assert model.rsr(24, 4) == 2
    assert model.rsr(23, 4) == 1
    assert model.rsr(-24, 4) == -1
    assert model.rsr(-25, 4) == -2
    assert model.rsr(-7, 0) == -7
    assert model.rsr(-7, -3) == -56
    assert model.sat(1 << 40, 32) == (1 << 31) - 1
    assert model.sat(-(1 << 40), 32) == -(1 << 31)
    assert model.sat(-5, 8) == -5


def test_sample_packing():
    assert model.pack_sample(-1, 0) == 0xFFF000
    assert model.pack_sample(-2048, 2047) == 0x8007FF
    assert model.unpack_sample(0x8007FF) == (-2048, 2047)
    with pytest.raises(ValueError):
        model.pack_sample(2048, 0)


# FFT

def test_twiddle_table():
    table = model.twiddle_table()
    assert len(table) == 32
    assert table[0] == (16384, 0)
    assert table[4] == (11585, -11585)
    assert table[6] == (6270, -15137)
    assert table[8] == (0, -16384)
    assert table[12] == (-11585, -11585)
    assert table[16] == (-16384, 0)
    assert table[18] == (-15137, 6270)
    assert table[24] == (0, 16384)

    # The table is built in floating point, so no entry may lie near a rounding boundary.
    for m in range(32):
        for value in (16384 * math.cos(2 * math.pi * m / 32), -16384 * math.sin(2 * math.pi * m / 32)):
            assert abs((value % 1) - 0.5) > 1e-6


def test_fft_against_numpy():
    rng = random.Random(1)
    for _ in range(300):
        frame = random_frame(rng)
        bins = model.fft_frame(frame)
        reference = np.fft.fft(np.array([i + 1j * q for i, q in frame])) * 8 / model.N
        for k in range(model.N):
            assert abs(bins[k][0] - reference[k].real) < 2.0
            assert abs(bins[k][1] - reference[k].imag) < 2.0


def test_fft_dc():
    assert model.fft_frame([(-2048, 2047)] * 16) == [(-16384, 16376)] + [(0, 0)] * 15
    assert model.fft_frame([(5, -3)] * 16) == [(40, -24)] + [(0, 0)] * 15


def test_fft_impulse():
    assert model.fft_frame([(1024, -512)] + [(0, 0)] * 15) == [(512, -256)] * 16

    # 1/2 and -1/2 round upwards
    assert model.fft_frame([(1, -1)] + [(0, 0)] * 15) == [(1, 0)] * 16
    assert model.fft_frame([(-3, 3)] + [(0, 0)] * 15) == [(-1, 2)] * 16


def test_fft_tone_bin3():
    # Amplitude 1000 at bin 3. Samples 4 to 15 repeat 0 to 3 times -j, -1 and j exactly, so the
    # first butterfly pair leaves only positions 12 to 15 (bins 3, 11, 7, 15) nonzero. The
    # twiddles W16^3, W16^6 and W16^9 give (8002, -2), (7999, 0) and (8002, 2), and the last
    # two stages round these to the values below.
    base = [(1000, 0), (383, 924), (-707, 707), (-924, -383)]
    frame = base + [(q, -i) for i, q in base] + [(-i, -q) for i, q in base] + [(-q, i) for i, q in base]
    expected = [(0, 0)] * 16
    expected[3] = (8001, 0)
    expected[11] = (-1, 0)
    expected[15] = (2, 0)
    assert model.fft_frame(frame) == expected

    steps = model.fft_stages(frame)
    assert steps[4][12:] == [(8000, 0), (8002, -2), (7999, 0), (8002, 2)]


def extreme_frames():
    frames = []
    for sample in ((-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)):
        frames.append([sample] * 16)
        frames.append([sample, (0, 0)] * 8)
        frames.append([sample, tuple(-2048 if v > 0 else 2047 for v in sample)] * 8)
        for position in range(16):
            frame = [(0, 0)] * 16
            frame[position] = sample
            frames.append(frame)

    # corner samples that add up along one direction at one bin
    for k in range(16):
        for direction in range(16):
            frame = []
            for n in range(16):
                phase = 2 * math.pi * (direction / 16 + k * n / 16)
                frame.append((2047 if math.cos(phase) > 0 else -2048,
                              2047 if math.sin(phase) > 0 else -2048))
            frames.append(frame)
    return frames


def test_fft_range():
    rng = random.Random(2)
    frames = [random_frame(rng) for _ in range(2000)] + extreme_frames()
    peak = 0
    for frame in frames:
        for step in model.fft_stages(frame):
            peak = max(peak, max(max(abs(re), abs(im)) for re, im in step))
    assert peak <= 23200
    assert peak > 23000


def test_fft_rejects_wide_samples():
    with pytest.raises(ValueError):
        model.fft_frame([(2048, 0)] * 16)


# CROSS-CORRELATOR AND ACCUMULATOR

def test_cross_uses_map_without_conjugate():
    rng = random.Random(3)
    run = [[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(16 * 16)] for _ in range(4)]
    tracker = model.Tracker(map=(1, 2, 3, 0), shift=0)
    tracker.feed(run)
    assert len(tracker.windows) == 1

    for c in range(4):
        source = tracker.map[c]
        for k in range(16):
            cross = 0
            power = 0
            for f in range(16):
                own = model.fft_frame(run[c][16 * f:16 * f + 16])[k]
                mirror = model.fft_frame(run[source][16 * f:16 * f + 16])[(16 - k) % 16]
                cross += complex(*own) * complex(*mirror)
                power += own[0] ** 2 + own[1] ** 2
            assert tracker.windows[0][c]["cross"][k] == (round(cross.real), round(cross.imag))
            assert tracker.windows[0][c]["power"][k] == power


def test_accumulator_dc_and_saturation():
    # Own and mirror bin 0 are (-16384, -16384), so the cross term is j 2^29 and the power 2^29.
    dc = [constant_frames((-2048, -2048), 16)] * 4

    tracker = model.Tracker(shift=4)
    tracker.feed(dc)
    window = tracker.windows[0]
    for c in range(4):
        assert window[c]["cross"] == [(0, 1 << 29)] + [(0, 0)] * 15
        assert window[c]["power"] == [1 << 29] + [0] * 15

    tracker = model.Tracker(shift=0)
    tracker.feed(dc)
    window = tracker.windows[0]
    full = (1 << 31) - 1
    assert window[0]["cross"][0] == (0, full)
    assert window[0]["power"][0] == full
    assert window.cross_word(0, 0) == full
    assert window.power_word(0, 0) == full


def test_accumulator_shift_floors():
    # Every bin of carrier 0 is (-1, 2) and of carrier 3 is (1, 0). The cross term (-1, 2) shifts
    # to (-1, 0) and the power 5 to 0.
    run = [impulse_frames((-3, 3), 16), impulse_frames((0, 0), 16),
           impulse_frames((0, 0), 16), impulse_frames((1, -1), 16)]
    tracker = model.Tracker(shift=4)
    tracker.feed(run)
    window = tracker.windows[0]
    assert window[0]["cross"] == [(-16, 0)] * 16
    assert window[0]["power"] == [0] * 16
    assert window.cross_word(0, 5) == 0xFFFFFFF0_00000000
    assert window.address(5) == 5


def test_windows_restart_and_slots():
    rng = random.Random(4)
    run = random_run(rng, 3 * 16)
    tracker = model.Tracker(window=16, shift=6)
    tracker.feed(run)
    assert [window.slot for window in tracker.windows] == [0, 1, 2]

    # a window restarts its sums on its own first frame
    second = model.Tracker(window=16, shift=6)
    second.feed([samples[16 * 16:] for samples in run])
    assert second.windows[0] == tracker.windows[1]


def test_feed_in_pieces():
    rng = random.Random(5)
    run = random_run(rng, 2 * 17)
    whole = model.Tracker(window=17)
    whole.feed(run)
    pieces = model.Tracker(window=17)
    for start in range(0, len(run[0]), 7):
        pieces.feed([samples[start:start + 7] for samples in run])
    assert len(whole.windows) == 2
    assert whole.windows == pieces.windows


# STATISTICS READ

def test_statistics_reads():
    reads = model.statistics_reads(5, 2)
    assert len(reads) == 32
    assert reads[:8] == [(5, 0), (4, 0), (5, 1), (5, 15), (4, 1), (4, 15), (5, 2), (5, 14)]
    assert reads[-2:] == [(5, 8), (4, 8)]
    for hs in range(1, 15):
        assert len(model.statistics_reads(20, hs)) == 16 * hs


def test_job_history_depth():
    rng = random.Random(6)
    tracker = model.Tracker(hist=3, shift=5)
    tracker.feed(random_run(rng, 5 * 16))
    assert [tracker.job(newest).hs for newest in range(5)] == [1, 2, 3, 3, 3]

    job = tracker.job(4)
    for c in range(4):
        for k in range(16):
            expected = [0, 0]
            for w in (2, 3, 4):
                expected[0] += tracker.windows[w][c]["cross"][k][0]
                expected[1] += tracker.windows[w][c]["cross"][k][1]
            assert job.cross[c][k] == tuple(expected)
            assert job.power[c][k] == sum(tracker.windows[w][c]["power"][k] for w in (2, 3, 4))

    with pytest.raises(IndexError):
        tracker.job(5)


# SOLVER AND CHECKS

@pytest.mark.parametrize("map", [(3, 2, 1, 0), (1, 0, 3, 2), (0, 1, 2, 3), (2, 1, 0, 3)])
def test_pair_check_holds(map):
    rng = random.Random(7)
    tracker = model.Tracker(map=map, shift=3, hist=2)
    tracker.feed(random_run(rng, 2 * 16))
    for job in tracker.jobs_for_long_windows():
        assert not job.pair_err
        for c in range(4):
            for b in range(16):
                assert job.cross[c][b] == job.cross[map[c]][(16 - b) % 16]


def test_pair_check_fails_without_involution():
    rng = random.Random(8)
    tracker = model.Tracker(map=(1, 2, 3, 0), edge=(1 << 32) - 1)
    tracker.feed(random_run(rng, 16))
    job = tracker.job(0)
    assert job.pair_err
    assert not job.passed


def test_solver_hand_cases():
    assert model.solve_point((0, 0), 0) == (0, 0, True)
    assert model.reciprocal(1 << 20) == (20, (1 << 24) - 1)
    assert model.solve_point((1, -1), 1 << 20) == (1024, -1024, False)
    assert model.solve_point((1, -1), 2) == ((1 << 29) - 32, -(1 << 29) + 32, False)
    assert model.solve_point((3, -3), 1) == ((1 << 31) - 1, -(1 << 31), False)
    assert model.solve_point((0, 1 << 29), 1 << 30) == (0, (1 << 29) - 32, False)
    assert model.reciprocal((1 << 24) - 1) == (23, 1 << 23)
    assert model.reciprocal(((1 << 24) - 1) << 15) == (38, 1 << 23)


def test_solver_quotient():
    # The 24-bit reciprocal limits w to 1 LSB of C/D only while |C/D| < 2^-8 in Q30. Above that
    # the bound is the rounding plus a relative error of 2^-23.
    rng = random.Random(9)
    for _ in range(5000):
        denominator = rng.randint(1, (1 << rng.randint(1, 39)) - 1)
        cross = (rng.randint(-denominator, denominator) // rng.choice((1, 3, 1000, 1 << 20)),
                 rng.randint(-denominator, denominator) // 2)
        w_i, w_q, flag = model.solve_point(cross, denominator)
        assert not flag
        for w, value in zip((w_i, w_q), cross):
            exact = Fraction(value << 30, denominator)
            error = abs(w - exact)
            assert error <= Fraction(1, 2) + abs(exact) * Fraction(1, 1 << 23) * (1 + Fraction(1, 1 << 22))
            if abs(exact) < (1 << 22):
                assert error < 1


def test_edge_check():
    w = [(0, 0)] * 64
    flag = [False] * 64
    assert not model.edge_error(w, flag, 0)

    w[15] = (100, 0)
    assert model.edge_error(w, flag, 99)
    assert not model.edge_error(w, flag, 100)

    flag[16] = True
    assert not model.edge_error(w, flag, 0)

    flag[16] = False
    w[15] = (0, 0)
    w[48] = (0, -7)
    assert model.edge_error(w, flag, 6)
    flag[47] = True
    assert not model.edge_error(w, flag, 6)

    # points inside a carrier are never compared
    w = [(g * 1000, 0) for g in range(64)]
    w[16] = w[15]
    w[32] = w[31]
    w[48] = w[47]
    assert not model.edge_error(w, [False] * 64, 0)

    w = [(0, 0)] * 64
    w[31] = ((1 << 31) - 1, 0)
    w[32] = (-(1 << 31), 0)
    assert not model.edge_error(w, [False] * 64, (1 << 32) - 1)
    assert model.edge_error(w, [False] * 64, (1 << 32) - 2)


def test_edge_check_in_job():
    rng = random.Random(10)
    quiet = constant_frames((0, 0), 16)
    busy = random_run(rng, 16)

    # carriers 1 and 2 are silent, so every boundary has a flagged side
    tracker = model.Tracker(edge=0)
    tracker.feed([busy[0], quiet, quiet, busy[3]])
    job = tracker.job(0)
    assert job.flag == [False] * 16 + [True] * 32 + [False] * 16
    assert job.zero_den
    assert not job.edge_err
    assert job.passed

    # carriers 0 and 3 are silent, so only the boundary between carriers 1 and 2 is checked
    tracker = model.Tracker(edge=0)
    tracker.feed([quiet, busy[1], busy[2], quiet])
    job = tracker.job(0)
    assert job.edge_err
    assert not job.passed
    assert abs(job.w[31][0] - job.w[32][0]) > 0

    tracker = model.Tracker(edge=max(abs(job.w[31][x] - job.w[32][x]) for x in range(2)))
    tracker.feed([quiet, busy[1], busy[2], quiet])
    assert not tracker.job(0).edge_err


# PROJECTION

def test_tap_rounding():
    unit = 1 << 24
    assert model.tap_round(unit // 2) == 1
    assert model.tap_round(unit // 2 - 1) == 0
    assert model.tap_round(-unit // 2) == 0
    assert model.tap_round(-unit // 2 - 1) == -1
    assert model.tap_round(3 * unit + unit // 2) == 4
    assert model.tap_round(-3 * unit - unit // 2) == -3
    assert model.tap_round(127 * unit + unit // 2 - 1) == 127
    assert model.tap_round(127 * unit + unit // 2) == 127
    assert model.tap_round(-128 * unit - unit // 2) == -128
    assert model.tap_round(-129 * unit) == -128

    assert model.w18((1 << 31) - 1) == (1 << 17) - 1
    assert model.w18(-(1 << 31)) == -(1 << 17)
    assert model.w18(8191) == 0
    assert model.w18(8192) == 1
    assert model.w18(-8192) == 0
    assert model.w18(-8193) == -1


def test_basis_packing():
    coeffs = [[(0, 0)] * 64 for _ in range(8)]
    coeffs[0][5] = (-1, 2)
    coeffs[1][5] = (3, -32768)
    coeffs[6][63] = (32767, -2)
    words = model.basis_word(coeffs)
    assert len(words) == 256
    assert words[5] == 0x8000_0003_0002_FFFF
    assert words[3 * 64 + 63] == 0x0000_0000_FFFE_7FFF
    assert sum(1 for word in words if word) == 2
    assert model.basis_coefficients(words) == coeffs

    coeffs[2][0] = (32768, 0)
    with pytest.raises(ValueError):
        model.basis_word(coeffs)


def test_projection_single_point():
    coeffs = [[(0, 0)] * 64 for _ in range(8)]
    coeffs[0][8] = (16384, 0)
    coeffs[7][8] = (0, -16384)
    w = [(0, 0)] * 64
    w[8] = (1 << 28, -(1 << 27))
    taps = model.project(w, coeffs)
    assert taps[0] == (16, -8)
    assert taps[7] == (-8, -16)
    assert taps[1:7] == [(0, 0)] * 6
    assert model.taps_word(taps) == (0xF0F8 << 112) | 0xF810


def test_job_end_to_end():
    # DC on every carrier: bin 0 (point 8 of each carrier) has C = j 2^29 and D = 2^30,
    # every other point is flagged.
    coeffs = [[(0, 0)] * 64 for _ in range(8)]
    coeffs[0][8] = (16384, 0)
    tracker = model.Tracker(basis=model.basis_word(coeffs))
    tracker.feed([constant_frames((-2048, -2048), 16)] * 4)
    job = tracker.job(0, number=5)

    for g in range(64):
        if g % 16 == 8:
            assert job.w[g] == (0, (1 << 29) - 32)
            assert not job.flag[g]
        else:
            assert job.w[g] == (0, 0)
            assert job.flag[g]
    assert job.zero_den
    assert not job.pair_err
    assert not job.edge_err
    assert job.passed
    assert job.taps == [(0, 32)] + [(0, 0)] * 7
    assert job.taps_word == 0x2000

    assert job.slot == 1
    assert job.history_words[8] == (1 << 29) - 32
    assert sorted(job.slot_words) == list(range(64, 128))
    assert job.slot_words[64 + 24] == (1 << 29) - 32


def test_long_windows():
    rng = random.Random(11)
    tracker = model.Tracker(hist=2, edge=(1 << 32) - 1)
    tracker.feed(random_run(rng, 3 * 16))
    jobs = tracker.jobs_for_long_windows()
    assert [job.number for job in jobs] == [0, 1, 2]
    assert [job.slot for job in jobs] == [0, 1, 2]
    assert [job.hs for job in jobs] == [1, 2, 2]
    assert all(job.passed for job in jobs)
    for job in jobs:
        for g, (w_i, w_q) in enumerate(job.w):
            assert job.history_words[g] == (model.to_unsigned(w_i, 32) << 32) | model.to_unsigned(w_q, 32)


# REGISTER RULES

def test_involution():
    assert model.is_involution((3, 2, 1, 0))
    assert model.is_involution((0, 1, 2, 3))
    assert model.is_involution((1, 0, 2, 3))
    assert not model.is_involution((1, 2, 3, 0))
    assert not model.is_involution((0, 0, 2, 3))
    assert model.map_from_register(0x1B) == (3, 2, 1, 0)
    assert model.map_register((3, 2, 1, 0)) == 0x1B


def test_write_rules():
    assert model.map_write_ok(0x1B)
    assert model.map_write_ok(0xE4)
    assert model.map_write_ok(0xE1)
    assert not model.map_write_ok(0x39)
    assert not model.map_write_ok(0x1B, enable=True)
    assert not model.map_write_ok(0x1B, busy=True)

    assert not model.window_write_ok(15)
    assert model.window_write_ok(16)
    assert model.window_write_ok(255)
    assert not model.window_write_ok(16, busy=True)

    assert not model.hist_write_ok(0)
    assert model.hist_write_ok(1)
    assert model.hist_write_ok(14)
    assert not model.hist_write_ok(15)
    assert not model.hist_write_ok(4, enable=True)


def test_tracker_rejects_register_values():
    with pytest.raises(ValueError):
        model.Tracker(window=15)
    with pytest.raises(ValueError):
        model.Tracker(hist=15)
    with pytest.raises(ValueError):
        model.Tracker(shift=16)
