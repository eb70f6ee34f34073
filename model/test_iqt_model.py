import math
import random
from fractions import Fraction

import numpy as np
import pytest

import iqt_model as model


def random_frame(rng, size=model.N):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(size)]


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


def test_sizes():
    assert model.N == 8
    assert model.HISTORY == 32
    assert model.STAGES == 3
    assert model.POINTS == 64
    assert model.MIN_WINDOW == 32
    assert model.MAX_HIST == 30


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


# At N = 8 only W_8^1 and W_8^3 round, and the last butterfly halves that error, so the
# bound of one LSB holds for every frame, not only for the random ones.
@pytest.mark.parametrize("size, bound", [(8, 1.0), (16, 2.0), (32, 2.0)])
def test_fft_against_numpy(size, bound):
    rng = random.Random(1)
    for _ in range(300):
        frame = random_frame(rng, size)
        bins = model.fft_frame(frame)
        reference = np.fft.fft(np.array([i + 1j * q for i, q in frame])) * 8 / size
        for k in range(size):
            assert abs(bins[k][0] - reference[k].real) < bound
            assert abs(bins[k][1] - reference[k].imag) < bound


def test_fft_dc():
    assert model.fft_frame([(-2048, 2047)] * 8) == [(-16384, 16376)] + [(0, 0)] * 7
    assert model.fft_frame([(5, -3)] * 8) == [(40, -24)] + [(0, 0)] * 7


def test_fft_impulse():
    assert model.fft_frame([(1024, -512)] + [(0, 0)] * 7) == [(1024, -512)] * 8

    # A unit impulse at n = 1 leaves (1, -1) at position 5 and (-1, -1) at position 7 after the
    # twiddles. The last butterfly then rounds 1/2 to 1 and -1/2 to 0.
    expected = [(1, 0), (1, 0), (0, -1), (0, 0), (-1, 0), (0, 1), (0, 1), (1, 1)]
    assert model.fft_frame([(0, 0), (1, 0)] + [(0, 0)] * 6) == expected


def test_fft_tone_bin3():
    # Amplitude 1000 at bin 3. Samples 4 to 7 are exactly minus samples 0 to 3, so the first
    # butterfly leaves only positions 4 to 7. W_8^3 turns (-5656, 5656) into (7999, 0), and the
    # last butterfly gives (8000, 0) at bin 3 and (1, 0) at bin 7.
    base = [(1000, 0), (-707, 707), (0, -1000), (707, 707)]
    frame = base + [(-i, -q) for i, q in base]
    expected = [(0, 0)] * 8
    expected[3] = (8000, 0)
    expected[7] = (1, 0)
    assert model.fft_frame(frame) == expected

    # input, stage 0, -j, stage 1, twiddle, stage 2
    steps = model.fft_stages(frame)
    assert len(steps) == 6
    assert steps[1][4:] == [(8000, 0), (-5656, 5656), (0, -8000), (5656, 5656)]
    assert steps[2][4:] == [(8000, 0), (-5656, 5656), (-8000, 0), (5656, -5656)]
    assert steps[3][4:] == [(0, 0), (0, 0), (8000, 0), (-5656, 5656)]
    assert steps[4][4:] == [(0, 0), (0, 0), (8000, 0), (7999, 0)]


def test_fft_sixteen_points():
    assert model.fft_frame([(-2048, 2047)] * 16) == [(-16384, 16376)] + [(0, 0)] * 15
    assert model.fft_frame([(1, -1)] + [(0, 0)] * 15) == [(1, 0)] * 16
    assert model.fft_frame([(-3, 3)] + [(0, 0)] * 15) == [(-1, 2)] * 16

    base = [(1000, 0), (383, 924), (-707, 707), (-924, -383)]
    frame = base + [(q, -i) for i, q in base] + [(-i, -q) for i, q in base] + [(-q, i) for i, q in base]
    expected = [(0, 0)] * 16
    expected[3] = (8001, 0)
    expected[11] = (-1, 0)
    expected[15] = (2, 0)
    assert model.fft_frame(frame) == expected
    assert len(model.fft_stages(frame)) == 8


def extreme_frames(size):
    frames = []
    for sample in ((-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)):
        frames.append([sample] * size)
        frames.append([sample, (0, 0)] * (size // 2))
        frames.append([sample, tuple(-2048 if v > 0 else 2047 for v in sample)] * (size // 2))
        for position in range(size):
            frame = [(0, 0)] * size
            frame[position] = sample
            frames.append(frame)

    # corner samples that add up along one direction at one bin
    for k in range(size):
        for direction in range(16):
            frame = []
            for n in range(size):
                phase = 2 * math.pi * (direction / 16 + k * n / size)
                frame.append((2047 if math.cos(phase) > 0 else -2048,
                              2047 if math.sin(phase) > 0 else -2048))
            frames.append(frame)
    return frames


@pytest.mark.parametrize("size", [8, 16])
def test_fft_range(size):
    rng = random.Random(2)
    frames = [random_frame(rng, size) for _ in range(2000)] + extreme_frames(size)
    peak = 0
    for frame in frames:
        for step in model.fft_stages(frame):
            peak = max(peak, max(max(abs(re), abs(im)) for re, im in step))
    assert peak <= 23200
    assert peak > 23000


def test_fft_rejects_bad_frames():
    with pytest.raises(ValueError):
        model.fft_frame([(2048, 0)] * 8)
    for size in (4, 12, 64):
        with pytest.raises(ValueError):
            model.fft_frame([(0, 0)] * size)


# CROSS-CORRELATOR AND ACCUMULATOR

def test_cross_uses_map_without_conjugate():
    rng = random.Random(3)
    run = [[(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(8 * 32)] for _ in range(4)]
    tracker = model.Tracker(map=(1, 2, 3, 0), shift=0)
    tracker.feed(run)
    assert len(tracker.windows) == 1

    for c in range(4):
        source = tracker.map[c]
        for k in range(8):
            cross = 0
            power = 0
            for f in range(32):
                own = model.fft_frame(run[c][8 * f:8 * f + 8])[k]
                mirror = model.fft_frame(run[source][8 * f:8 * f + 8])[(8 - k) % 8]
                cross += complex(*own) * complex(*mirror)
                power += own[0] ** 2 + own[1] ** 2
            assert tracker.windows[0][c]["cross"][k] == (round(cross.real), round(cross.imag))
            assert tracker.windows[0][c]["power"][k] == power


def test_accumulator_dc_and_saturation():
    # Own and mirror bin 0 are (-16384, -16384), so the cross term is j 2^29 and the power 2^29.
    dc = [constant_frames((-2048, -2048), 32)] * 4

    tracker = model.Tracker(shift=4)
    tracker.feed(dc)
    window = tracker.windows[0]
    for c in range(4):
        assert window[c]["cross"] == [(0, 1 << 30)] + [(0, 0)] * 7
        assert window[c]["power"] == [1 << 30] + [0] * 7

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
    run = [impulse_frames((-1, 2), 32), impulse_frames((0, 0), 32),
           impulse_frames((0, 0), 32), impulse_frames((1, 0), 32)]
    tracker = model.Tracker(shift=4)
    tracker.feed(run)
    window = tracker.windows[0]
    assert window[0]["cross"] == [(-32, 0)] * 8
    assert window[0]["power"] == [0] * 8
    assert window.cross_word(0, 5) == 0xFFFFFFE0_00000000


def test_window_slot_and_address():
    assert model.Window(0, []).address(5) == 5
    assert model.Window(31, []).address(7) == 255
    assert model.Window(32, []).slot == 0
    assert model.Window(33, []).address(5) == 13


def test_windows_restart_and_slots():
    rng = random.Random(4)
    run = random_run(rng, 3 * 32)
    tracker = model.Tracker(window=32, shift=6)
    tracker.feed(run)
    assert [window.slot for window in tracker.windows] == [0, 1, 2]

    # a window restarts its sums on its own first frame
    second = model.Tracker(window=32, shift=6)
    second.feed([samples[8 * 32:] for samples in run])
    assert second.windows[0] == tracker.windows[1]


def test_feed_in_pieces():
    rng = random.Random(5)
    run = random_run(rng, 2 * 33)
    whole = model.Tracker(window=33)
    whole.feed(run)
    pieces = model.Tracker(window=33)
    for start in range(0, len(run[0]), 7):
        pieces.feed([samples[start:start + 7] for samples in run])
    assert len(whole.windows) == 2
    assert whole.windows == pieces.windows


# STATISTICS READ

def test_statistics_reads():
    reads = model.statistics_reads(5, 2)
    assert len(reads) == 16
    assert reads == [(5, 0), (4, 0),
                     (5, 1), (5, 7), (4, 1), (4, 7),
                     (5, 2), (5, 6), (4, 2), (4, 6),
                     (5, 3), (5, 5), (4, 3), (4, 5),
                     (5, 4), (4, 4)]
    for hs in range(1, 31):
        assert len(model.statistics_reads(40, hs)) == 8 * hs


def test_job_history_depth():
    rng = random.Random(6)
    tracker = model.Tracker(hist=3, shift=5)
    tracker.feed(random_run(rng, 5 * 32))
    assert [tracker.job(newest).hs for newest in range(5)] == [1, 2, 3, 3, 3]

    job = tracker.job(4)
    for c in range(4):
        for k in range(8):
            expected = [0, 0]
            for w in (2, 3, 4):
                expected[0] += tracker.windows[w][c]["cross"][k][0]
                expected[1] += tracker.windows[w][c]["cross"][k][1]
            assert job.cross[c][k] == tuple(expected)
            assert job.power[c][k] == sum(tracker.windows[w][c]["power"][k] for w in (2, 3, 4))

    with pytest.raises(IndexError):
        tracker.job(5)


def test_deepest_history_across_slot_wrap():
    # Shift 0 on full-scale DC saturates every bin 0 sum, so the 38-bit sums see their largest
    # values. Window 32 reuses slot 0 and the job reaches back to window 3.
    rng = random.Random(12)
    run = [constant_frames((-2048, -2048), 33 * 32)] + random_run(rng, 33 * 32)[1:]
    tracker = model.Tracker(map=(0, 1, 2, 3), shift=0, hist=30)
    tracker.feed(run)
    assert len(tracker.windows) == 33
    assert tracker.windows[32].slot == 0
    assert tracker.windows[32].address(7) == 7

    job = tracker.job(32)
    assert job.hs == 30
    full = (1 << 31) - 1
    assert job.power[0][0] == 30 * full
    for c in range(4):
        for k in range(8):
            assert job.power[c][k] == sum(tracker.windows[w][c]["power"][k] for w in range(3, 33))


# RESPONSE POINTS

def test_point_map():
    assert [model.point_bin(j) for j in range(16)] == [4, 4, 5, 5, 6, 6, 7, 7, 0, 0, 1, 1, 2, 2, 3, 3]
    assert [model.bin_points(k) for k in range(8)] == [[8, 9], [10, 11], [12, 13], [14, 15],
                                                       [0, 1], [2, 3], [4, 5], [6, 7]]
    for g in range(64):
        assert model.point_carrier(g) == g // 16
        assert model.point_bin(g) == model.point_bin(g % 16)
        assert g % 16 in model.bin_points(model.point_bin(g))

    # the edge pairs the top bin of one carrier with the bottom bin of the next
    assert (model.point_carrier(15), model.point_bin(15)) == (0, 3)
    assert (model.point_carrier(16), model.point_bin(16)) == (1, 4)


def test_duplicated_points():
    rng = random.Random(13)
    tracker = model.Tracker(shift=5, hist=2)
    tracker.feed(random_run(rng, 2 * 32))
    job = tracker.job(1)
    for c in range(4):
        m = tracker.map[c]
        for k in range(8):
            denominator = job.power[c][k] + job.power[m][(8 - k) % 8]
            w_i, w_q, flag = model.solve_point(job.cross[c][k], denominator)
            for j in model.bin_points(k):
                g = 16 * c + j
                assert job.w[g] == (w_i, w_q)
                assert job.flag[g] == flag
                assert job.slot_words[(1 << 6) | g] == model.pack_pair(w_i, w_q, 32)

    # A pair shares C and D, so bin b of carrier c and bin -b of its mirror give the same w and
    # the 64 points hold 16 values.
    assert len(set(job.w)) == 16


# SOLVER AND CHECKS

@pytest.mark.parametrize("map", [(3, 2, 1, 0), (1, 0, 3, 2), (0, 1, 2, 3), (2, 1, 0, 3)])
def test_pair_check_holds(map):
    rng = random.Random(7)
    tracker = model.Tracker(map=map, shift=3, hist=2)
    tracker.feed(random_run(rng, 2 * 32))
    for job in tracker.jobs_for_long_windows():
        assert not job.pair_err
        for c in range(4):
            for b in range(8):
                assert job.cross[c][b] == job.cross[map[c]][(8 - b) % 8]


def test_pair_check_fails_without_involution():
    rng = random.Random(8)
    tracker = model.Tracker(map=(1, 2, 3, 0), edge=(1 << 32) - 1)
    tracker.feed(random_run(rng, 32))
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
    quiet = constant_frames((0, 0), 32)
    busy = random_run(rng, 32)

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
    assert job.w[31] != job.w[32]

    # point 31 is bin 3 of carrier 1 and point 32 is bin 4 of carrier 2
    assert job.w[31] == job.w[30]
    assert job.w[32] == job.w[33]
    assert job.w[31] == model.solve_point(job.cross[1][3], job.power[1][3] + job.power[2][5])[:2]
    assert job.w[32] == model.solve_point(job.cross[2][4], job.power[2][4] + job.power[1][4])[:2]

    limit = max(abs(job.w[31][x] - job.w[32][x]) for x in range(2))
    tracker = model.Tracker(edge=limit)
    tracker.feed([quiet, busy[1], busy[2], quiet])
    assert not tracker.job(0).edge_err
    tracker = model.Tracker(edge=limit - 1)
    tracker.feed([quiet, busy[1], busy[2], quiet])
    assert tracker.job(0).edge_err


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
    # DC on every carrier: bin 0 (points 8 and 9 of each carrier) has C = j 2^30 and D = 2^31,
    # every other point is flagged. Tap 0 weighs point 8 by 1/2 and point 9 by j/2.
    coeffs = [[(0, 0)] * 64 for _ in range(8)]
    coeffs[0][8] = (16384, 0)
    coeffs[0][9] = (0, 16384)
    tracker = model.Tracker(basis=model.basis_word(coeffs))
    tracker.feed([constant_frames((-2048, -2048), 32)] * 4)
    job = tracker.job(0, number=5)

    for g in range(64):
        if g % 16 in (8, 9):
            assert job.w[g] == (0, (1 << 29) - 32)
            assert not job.flag[g]
        else:
            assert job.w[g] == (0, 0)
            assert job.flag[g]
    assert job.zero_den
    assert not job.pair_err
    assert not job.edge_err
    assert job.passed
    assert job.taps == [(-32, 32)] + [(0, 0)] * 7
    assert job.taps_word == 0x20E0

    assert job.slot == 1
    assert job.history_words[8] == (1 << 29) - 32
    assert job.history_words[9] == (1 << 29) - 32
    assert sorted(job.slot_words) == list(range(64, 128))
    assert job.slot_words[64 + 24] == (1 << 29) - 32
    assert job.slot_words[64 + 25] == (1 << 29) - 32


def test_long_windows():
    rng = random.Random(11)
    tracker = model.Tracker(hist=2, edge=(1 << 32) - 1)
    tracker.feed(random_run(rng, 3 * 32))
    jobs = tracker.jobs_for_long_windows()
    assert [job.number for job in jobs] == [0, 1, 2]
    assert [job.slot for job in jobs] == [0, 1, 2]
    assert [job.hs for job in jobs] == [1, 2, 2]
    assert all(job.passed for job in jobs)
    for job in jobs:
        assert len(job.history_words) == 64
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

    assert not model.window_write_ok(16)
    assert not model.window_write_ok(31)
    assert model.window_write_ok(32)
    assert model.window_write_ok(255)
    assert not model.window_write_ok(0x11F)
    assert model.window_write_ok(0x120)
    assert not model.window_write_ok(32, busy=True)
    assert not model.window_write_ok(32, enable=True)

    assert not model.hist_write_ok(0)
    assert model.hist_write_ok(1)
    assert model.hist_write_ok(14)
    assert model.hist_write_ok(30)
    assert not model.hist_write_ok(31)
    assert not model.hist_write_ok(0x20)
    assert model.hist_write_ok(0x21)
    assert not model.hist_write_ok(4, enable=True)
    assert not model.hist_write_ok(4, busy=True)


def test_tracker_register_values():
    tracker = model.Tracker()
    assert (tracker.window, tracker.hist, tracker.shift) == (32, 4, 4)
    assert model.Tracker(window=32, hist=30).hist == 30
    with pytest.raises(ValueError):
        model.Tracker(window=31)
    with pytest.raises(ValueError):
        model.Tracker(window=256)
    with pytest.raises(ValueError):
        model.Tracker(hist=0)
    with pytest.raises(ValueError):
        model.Tracker(hist=31)
    with pytest.raises(ValueError):
        model.Tracker(shift=16)
