#!/usr/bin/env python3

import math
import random
import re
import sys
from pathlib import Path

import numpy as np

N = 8
STAGES = 3
D_FFT = 13                 # valid cycles from sample u to output position u
RANGE = 23200

RTL = Path(__file__).resolve().parents[3] / "rtl" / "carrier"


# NUMBERS
def rnd1(v):
    return (v + 1) >> 1


def rsr(v, s):
    return (v + (1 << (s - 1))) >> s


def twiddle(m, size):
    angle = 2 * math.pi * m / size
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(-16384 * math.sin(angle) + 0.5))


def bitrev(value, bits=STAGES):
    return int(format(value, "0%db" % bits)[::-1], 2)


# REFERENCE
# Block form of the definition in the design plan, section "FFT (carrier_fft)". It shares
# nothing with the streaming structure of the RTL. Returns the N output positions, the
# largest component seen on the way and the number of twiddle products that sit exactly
# on a rounding tie.
def fft_positions(samples):
    x = [(i << 3, q << 3) for i, q in samples]
    peak = max(max(abs(re), abs(im)) for re, im in x)
    ties = 0
    for s in range(STAGES):
        size = N >> s
        y = []
        for start in range(0, N, size):
            block = x[start:start + size]
            half = size // 2
            upper = [(rnd1(a[0] + b[0]), rnd1(a[1] + b[1]))
                     for a, b in zip(block[:half], block[half:])]
            lower = [(rnd1(a[0] - b[0]), rnd1(a[1] - b[1]))
                     for a, b in zip(block[:half], block[half:])]
            out = upper + lower
            if s % 2 == 0 and s + 1 < STAGES:
                for u in range(3 * size // 4, size):
                    out[u] = (out[u][1], -out[u][0])
            y += out
        x = y
        peak = max(peak, max(max(abs(re), abs(im)) for re, im in x))
        if s % 2 == 1 and (N >> (s - 1)) > 4:
            size = N >> (s - 1)
            quarter = size // 4
            y = []
            for position, (ar, ai) in enumerate(x):
                u = position % size
                exponent = (u % quarter) * (0, 2, 1, 3)[u // quarter]
                tr, ti = twiddle(exponent, size)
                assert (tr, ti) == twiddle(exponent * 32 // size, 32)
                mix_re = ar * tr - ai * ti
                mix_im = ar * ti + ai * tr
                ties += (mix_re % 16384 == 8192) + (mix_im % 16384 == 8192)
                y.append((rsr(mix_re, 14), rsr(mix_im, 14)))
            x = y
            peak = max(peak, max(max(abs(re), abs(im)) for re, im in x))
    return x, peak, ties


def fft_bins(samples):
    positions, peak, ties = fft_positions(samples)
    bins = [None] * N
    for u, value in enumerate(positions):
        bins[bitrev(u)] = value
    return bins, peak, ties


# DEFAULTS AND TABLE IN THE RTL
# The testbench takes both units at their default SUBBANDS, which must be this N.
def check_default():
    pattern = re.compile(r"parameter\s+int\s+SUBBANDS\s*=\s*(\d+)")
    ok = True
    for name in ("carrier_fft.sv", "carrier_reorder.sv"):
        match = pattern.search((RTL / name).read_text())
        if not match or int(match.group(1)) != N:
            print("FAIL default: %s has SUBBANDS = %s, the check is written for %d"
                  % (name, match.group(1) if match else "none", N))
            ok = False
    if ok:
        print("PASS default: SUBBANDS = %d in carrier_fft and carrier_reorder" % N)
    return ok


def check_table():
    entries = {}
    pattern = re.compile(r"5'd(\d+):\s*twiddle_rom\s*=\s*\{(-?)16'sd(\d+),\s*(-?)16'sd(\d+)\}")
    for match in pattern.finditer((RTL / "carrier_fft.sv").read_text()):
        m = int(match.group(1))
        re_part = int(match.group(3)) * (-1 if match.group(2) else 1)
        im_part = int(match.group(5)) * (-1 if match.group(4) else 1)
        entries[m] = (re_part, im_part)
    bad = [m for m in range(32) if entries.get(m) != twiddle(m, 32)]
    if len(entries) != 32 or bad:
        print("FAIL twiddle table: %d entries, wrong at %s" % (len(entries), bad))
        return False
    print("PASS twiddle table: 32 entries equal T(m, 32)")
    return True


# STIMULUS
def frame_set(rng):
    frames = [
        [(-2048, -2048)] * N,
        [(2047, 2047)] * N,
        [(2047, -2048)] * N,
        [((-2048, 2047)[n % 2], (2047, -2048)[n % 2]) for n in range(N)],
        [((2047, -2048)[(n >> 1) % 2], (-2048, 2047)[(n >> 2) % 2]) for n in range(N)],
        [(2047 if n == 0 else 0, 0) for n in range(N)],
        [(0, -2048 if n == 5 else 0) for n in range(N)],
        [(0, 0)] * N,
    ]
    for k in range(N):
        frames.append([(round(2047 * math.cos(2 * math.pi * k * n / N)),
                        round(2047 * math.sin(2 * math.pi * k * n / N))) for n in range(N)])
    for _ in range(8):
        sign_i = [rng.choice((-2048, 2047)) for _ in range(N)]
        sign_q = [rng.choice((-2048, 2047)) for _ in range(N)]
        frames.append(list(zip(sign_i, sign_q)))
    while len(frames) < 128:
        frames.append([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(N)])

    # Random data rarely puts a twiddle product on a rounding tie, so such frames are
    # searched for and placed early, where the first run passes them.
    tie_frames = []
    ties = 0
    for _ in range(100000):
        if ties >= 4:
            break
        frame = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(N)]
        found = fft_positions(frame)[2]
        if found:
            tie_frames.append(frame)
            ties += found
    frames[8:8] = tie_frames
    return frames


def generate(build):
    rng = random.Random(1)
    frames = frame_set(rng)

    # runs: (frames, probability of adv, restart, restart cycles, adv during restart)
    runs = [(52, 0.7, "clear", 1, 0), (44, 1.0, "clear", 1, 1), (34, 0.4, "clear", 2, 1),
            (24, 0.8, "rst", 2, 1)]
    lines = ["1 0 0 0 0"] * 3
    next_frame = 0
    for count, density, restart, restart_cycles, restart_adv in runs:
        for _ in range(restart_cycles):
            lines.append("%d %d %d %d %d" % (restart == "rst", restart == "clear", restart_adv,
                                             rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
        samples = []
        for f in range(count):
            samples += frames[(next_frame + f) % len(frames)]
        next_frame += count
        # stop mid-frame so that the next restart lands inside a frame
        samples = samples[:len(samples) - 5]
        for i, q in samples:
            while rng.random() > density:
                lines.append("0 0 0 %d %d" % (rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
            lines.append("0 0 1 %d %d" % (i, q))
    lines += ["0 0 0 0 0"] * 4

    build.mkdir(parents=True, exist_ok=True)
    (build / "stimulus.txt").write_text("\n".join(lines) + "\n")
    print("stimulus: %d cycles, %d runs" % (len(lines), len(runs)))


# CHECK
def check(build):
    ok = check_default()
    ok = check_table() and ok

    rng = random.Random(1)
    frames = frame_set(rng)
    worst = 0
    peak = 0
    ties = 0
    for samples in frames:
        bins, frame_peak, frame_ties = fft_bins(samples)
        peak = max(peak, frame_peak)
        ties += frame_ties
        exact = np.fft.fft(np.array([complex(i, q) for i, q in samples])) * 8 / N
        worst = max(worst, max(max(abs(b[0] - e.real), abs(b[1] - e.imag)) for b, e in zip(bins, exact)))
    if worst > 4:
        print("FAIL reference against numpy: worst error %.2f LSB" % worst)
        ok = False
    else:
        print("PASS reference against numpy FFT x 8/N: worst error %.2f LSB" % worst)
    if peak > RANGE:
        print("FAIL range: component %d exceeds %d" % (peak, RANGE))
        ok = False
    else:
        print("PASS range: largest component %d" % peak)
    if ties < 4:
        print("FAIL rounding: %d twiddle products on a tie in the frame set" % ties)
        ok = False
    else:
        print("PASS rounding: %d twiddle products on a tie in the frame set" % ties)

    stimulus = [list(map(int, line.split())) for line in (build / "stimulus.txt").read_text().split("\n") if line]
    log = [list(map(int, line.split())) for line in (build / "trace.txt").read_text().split("\n") if line]
    if len(log) != len(stimulus):
        print("FAIL trace has %d cycles, stimulus %d" % (len(log), len(stimulus)))
        return False

    # A run starts after every group of rst or clear cycles. A clear cycle still shows
    # the outputs of the old run, and its sample belongs to neither run.
    run = 0
    live = False
    restarting = False
    n = 0
    run_samples = []
    expected = {}
    counts = {"fft": 0, "reorder": 0}
    first_output = {}
    errors = []

    def expect(frame, k):
        key = (run, frame)
        if key not in expected:
            chunk = run_samples[frame * N:(frame + 1) * N]
            expected[key] = fft_bins(chunk)[0]
        return expected[key][k]

    for cycle, (stim, trace) in enumerate(zip(stimulus, log)):
        rst, clear, adv, i, q = stim
        (t_adv, out_valid, out_pos, out_i, out_q,
         rd_valid, rd_k, own_i, own_q, sent_i, sent_q) = trace
        if t_adv != adv:
            errors.append("cycle %d: trace out of step" % cycle)
            break

        if live and not rst:
            if out_valid and run not in first_output:
                first_output[run] = n
            want_valid = adv and n >= D_FFT
            if out_valid != want_valid:
                errors.append("cycle %d: out_valid %d, expected %d (n = %d)" % (cycle, out_valid, want_valid, n))
            want_rd = adv and n >= D_FFT + N
            if rd_valid != want_rd:
                errors.append("cycle %d: rd_valid %d, expected %d (n = %d)" % (cycle, rd_valid, want_rd, n))
            if out_valid and want_valid:
                counts["fft"] += 1
                frame, u = divmod(n - D_FFT, N)
                if out_pos != u:
                    errors.append("cycle %d: out_pos %d, expected %d" % (cycle, out_pos, u))
                want = expect(frame, bitrev(u))
                if (out_i, out_q) != want:
                    errors.append("cycle %d: run %d frame %d position %d: (%d, %d), expected %s"
                                  % (cycle, run, frame, u, out_i, out_q, want))
            if rd_valid and want_rd:
                counts["reorder"] += 1
                frame, k = divmod(n - D_FFT - N, N)
                if rd_k != k:
                    errors.append("cycle %d: rd_k %d, expected %d" % (cycle, rd_k, k))
                want_own = expect(frame, k)
                want_sent = expect(frame, (N - k) % N)
                if (own_i, own_q) != want_own or (sent_i, sent_q) != want_sent:
                    errors.append("cycle %d: run %d frame %d step %d: own (%d, %d) sent (%d, %d), expected %s %s"
                                  % (cycle, run, frame, k, own_i, own_q, sent_i, sent_q, want_own, want_sent))

        if rst or clear:
            if not restarting:
                run += 1
            restarting = True
            live = True
            n = 0
            run_samples = []
        else:
            restarting = False
            if adv:
                run_samples.append((i, q))
                n += 1

    for line in errors[:20]:
        print(line)
    if errors:
        print("FAIL stream: %d mismatches" % len(errors))
        return False
    if counts["fft"] < 800 or counts["reorder"] < 700:
        print("FAIL stream: too few outputs checked (%d FFT, %d reorder)" % (counts["fft"], counts["reorder"]))
        return False
    print("PASS stream: %d FFT outputs and %d reorder reads bit-exact over %d runs"
          % (counts["fft"], counts["reorder"], run))

    # Output position 0 of the first frame meets sample D_FFT in the input register.
    latencies = sorted(set(first_output.values()))
    if len(first_output) != run or latencies != [D_FFT]:
        print("FAIL latency: first output after %s valid cycles in %d of %d runs"
              % (latencies, len(first_output), run))
        return False
    print("PASS latency: D_FFT = %d valid cycles from sample u to output position u in all %d runs"
          % (D_FFT, run))
    return ok


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("generate", "check"):
        print("usage: fft_check.py generate|check BUILD_DIR")
        return 2
    build = Path(sys.argv[2])
    if sys.argv[1] == "generate":
        generate(build)
        return 0
    return 0 if check(build) else 1


if __name__ == "__main__":
    sys.exit(main())
