#!/usr/bin/env python3

import random
import sys
from pathlib import Path

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
BINS = 8


# NUMBERS
def rsr(v, s):
    if s > 0:
        return (v + (1 << (s - 1))) >> s
    if s == 0:
        return v
    return v << -s


def sat(v, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, v))


def signed(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v


def map_of(value):
    return [(value >> (2 * j)) & 3 for j in range(4)]


# STIMULUS
# Each run: (map, hist, edge, period, windows, profile, specials)
RUNS = [
    (0x1B, 4, 0x04000000, 700, 6, "small", ()),
    (0xE4, 30, 0xFFFFFFFF, 256, 36, "random", ()),
    (0xB1, 1, 0x04000000, 420, 5, "tiny", ("zero", "pair")),
    (0xD8, 3, 0x04000000, 500, 4, "small", ("zero_edge",)),
    (0x1B, 2, 0x04000000, 330, 6, "small", ("edge_big",)),
    (0x1B, 30, 0x04000000, 256, 34, "small", ("pair_late",)),
]


def random_window(rng, mapping, profile):
    """Statistics of one window: cross[c][k] = (i, q) and power[c][k]."""
    power = [[0] * BINS for _ in range(4)]
    cross = [[None] * BINS for _ in range(4)]
    for c in range(4):
        for k in range(BINS):
            if profile == "tiny":
                power[c][k] = rng.randrange(0, 40)
            elif profile == "random":
                power[c][k] = rng.randrange(0, 1 << 31)
            else:
                power[c][k] = rng.randrange(1 << 20, 1 << 28)
    for c in range(4):
        for k in range(BINS):
            if cross[c][k] is not None:
                continue
            m = mapping[c]
            partner = (-k) % BINS
            if profile == "random":
                value = (signed(rng.getrandbits(32), 32), signed(rng.getrandbits(32), 32))
            elif profile == "tiny":
                value = (rng.randrange(-200, 200), rng.randrange(-200, 200))
            else:
                limit = min(power[c][k], power[m][partner]) >> 6
                value = (rng.randrange(-limit, limit + 1), rng.randrange(-limit, limit + 1))
            cross[c][k] = value
            cross[m][partner] = value
    return cross, power


def generate(out):
    rng = random.Random(20240611)
    basis = [rng.getrandbits(64) for _ in range(256)]
    (out / "basis.hex").write_text("".join(f"{w:016x}\n" for w in basis))

    lines = []
    runs = []
    for index, (map_value, hist, edge, period, count, profile, specials) in enumerate(RUNS):
        mapping = map_of(map_value)
        for w in range(count):
            cross, power = random_window(rng, mapping, profile)
            if "zero" in specials:
                # Bin 3 of carrier 1 and its partner have no power at all.
                power[1][3] = 0
                power[mapping[1]][5] = 0
            if "pair" in specials and w == 2:
                i, q = cross[2][5]
                cross[2][5] = (i + 1, q)
            if "pair_late" in specials and w == 31:
                i, q = cross[0][4]
                cross[0][4] = (i, q - 3)
            if "zero_edge" in specials:
                # Point 16 (c = 1, b = 4) is flagged and point 15 (c = 0, b = 3) has w
                # near 0.5, so that boundary only passes because it is left out.
                power[1][4] = 0
                power[mapping[1]][4] = 0
                power[0][3] = 1 << 24
                power[mapping[0]][5] = 1 << 24
                cross[0][3] = (1 << 24, 0)
                cross[mapping[0]][5] = (1 << 24, 0)
            if "edge_big" in specials and w >= 3:
                # Point 47 (c = 2, b = 3) gets w near 0.5, far beyond EDGE.
                m = mapping[2]
                power[2][3] = 1 << 24
                power[m][5] = 1 << 24
                cross[2][3] = (1 << 24, 0)
                cross[m][5] = (1 << 24, 0)
            for c in range(4):
                for k in range(BINS):
                    i, q = cross[c][k]
                    lines.append(f"{i & MASK32:08x}{q & MASK32:08x}{power[c][k] & MASK32:08x}\n")
        runs.append(f"{map_value:02x} {hist} {edge:08x} {period} {count}\n")
    (out / "windows.hex").write_text("".join(lines))
    (out / "runs.txt").write_text("".join(runs))


# REFERENCE
def load_windows(out):
    words = [int(x, 16) for x in (out / "windows.hex").read_text().split()]
    windows = []
    for base in range(0, len(words), 4 * BINS):
        cross = [[None] * BINS for _ in range(4)]
        power = [[0] * BINS for _ in range(4)]
        for c in range(4):
            for k in range(BINS):
                word = words[base + BINS * c + k]
                cross[c][k] = (signed(word >> 64, 32), signed(word >> 32, 32))
                power[c][k] = signed(word, 32)
        windows.append((cross, power))
    return windows


def solve_job(windows, mapping, edge, basis):
    """Return history words by point, flags and taps of one job."""
    cross_sum = [[[0, 0] for _ in range(BINS)] for _ in range(4)]
    power_sum = [[0] * BINS for _ in range(4)]
    for cross, power in windows:
        for c in range(4):
            for k in range(BINS):
                cross_sum[c][k][0] += cross[c][k][0]
                cross_sum[c][k][1] += cross[c][k][1]
                power_sum[c][k] += power[c][k]

    w = {}
    zero = {}
    pair_err = False
    for c in range(4):
        m = mapping[c]
        for j in range(16):
            b = ((j - 8) // 2) % BINS
            g = 16 * c + j
            d = power_sum[c][b] + power_sum[m][(-b) % BINS]
            if cross_sum[c][b] != cross_sum[m][(-b) % BINS]:
                pair_err = True
            if d == 0:
                zero[g] = True
                w[g] = (0, 0)
                continue
            zero[g] = False
            e = d.bit_length() - 1
            mant = d << (23 - e) if e <= 23 else d >> (e - 23)
            r = ((1 << 47) - 1) // mant
            w[g] = tuple(sat(rsr(x * r, e - 6), 32) for x in cross_sum[c][b])

    edge_err = False
    skipped = 0
    for c in range(3):
        low, high = 16 * c + 15, 16 * c + 16
        if zero[low] or zero[high]:
            skipped += any(abs(w[low][x] - w[high][x]) > edge for x in range(2))
            continue
        for x in range(2):
            if abs(w[low][x] - w[high][x]) > edge:
                edge_err = True

    taps = 0
    sums = 0
    for n in range(8):
        acc_i = 0
        acc_q = 0
        for g in range(64):
            word = basis[((n // 2) << 6) | g]
            half = (word >> (32 * (n % 2))) & MASK32
            bi = signed(half, 16)
            bq = signed(half >> 16, 16)
            wi = sat(rsr(w[g][0], 14), 18)
            wq = sat(rsr(w[g][1], 14), 18)
            acc_i += bi * wi - bq * wq
            acc_q += bi * wq + bq * wi
        sums |= (acc_i & ((1 << 42) - 1)) << (84 * n)
        sums |= (acc_q & ((1 << 42) - 1)) << (84 * n + 42)
        ti = sat(rsr(acc_i, 24), 8) & 0xFF
        tq = sat(rsr(acc_q, 24), 8) & 0xFF
        taps |= (tq << 8 | ti) << (16 * n)

    history = {g: ((w[g][0] & MASK32) << 32) | (w[g][1] & MASK32) for g in range(64)}
    return history, pair_err, edge_err, any(zero.values()), taps, sums, skipped


def check(out):
    basis = [int(x, 16) for x in (out / "basis.hex").read_text().split()]
    windows = load_windows(out)
    runs = []
    for line in (out / "runs.txt").read_text().splitlines():
        map_value, hist, edge, period, count = line.split()
        runs.append((int(map_value, 16), int(hist), int(edge, 16), int(period), int(count)))

    events = [line.split() for line in (out / "trace.txt").read_text().splitlines() if line]
    errors = []
    stats = {"jobs": 0, "passed": 0, "pair": 0, "edge": 0, "zero": 0, "saturated": 0,
             "edge_skipped": 0, "history": 0, "sums": 0, "window_reads": 0}
    lengths = {}

    run = -1
    window_base = 0
    run_windows = []
    enable = 0
    last_start = None
    last_done = None
    job = None
    last_job = None
    job_number = 0
    start_cycle = None

    def fail(text):
        if len(errors) < 40:
            errors.append(text)

    for event in events:
        kind = event[0]
        cycle = int(event[1])
        if kind == "X":
            if job is not None:
                fail(f"start at {cycle} while a job runs")
            if run >= 0:
                window_base += runs[run][4]
            run += 1
            run_windows = []
            last_start = None
            last_done = None
            job_number = 0
            start_cycle = cycle
        elif kind == "E":
            enable = int(event[2])
        elif kind == "W":
            if cycle > start_cycle:
                run_windows.append(cycle)
        elif kind == "R":
            stats["window_reads"] += 1
        elif kind == "B":
            job_start = cycle - 1
            map_value, hist, edge, _, _ = runs[run]
            fresh = [c for c in run_windows
                     if c <= job_start - 1 and (last_start is None or c >= last_start)]
            if not fresh:
                fail(f"job at {cycle} started without a new window")
                continue
            earliest = fresh[0] + 1
            if last_done is not None:
                earliest = max(earliest, last_done + 1)
            if not enable:
                fail(f"job started at {job_start} with enable low")
            elif job_start != earliest:
                fail(f"job started at {job_start}, expected {earliest}")
            closed = [c for c in run_windows if c <= job_start - 1]
            n = len(closed)
            span = min(hist, n)
            used = [windows[window_base + n - 1 - k] for k in range(span)]
            history, pair_err, edge_err, zero, taps, sums, skipped = solve_job(used, map_of(map_value), edge, basis)
            job = {"start": job_start, "history": history, "seen": {}, "pair": pair_err,
                   "edge": edge_err, "zero": zero, "taps": taps, "sums": sums, "slot": job_number % 4,
                   "span": span}
            last_start = job_start
            stats["edge_skipped"] += skipped
            stats["saturated"] += sum(
                1 for word in history.values()
                if (word >> 32) in (0x7FFFFFFF, 0x80000000) or (word & MASK32) in (0x7FFFFFFF, 0x80000000))
        elif kind == "H":
            address = int(event[2], 16)
            data = int(event[3], 16)
            if job is None:
                fail(f"history write at {cycle} outside a job")
                continue
            slot, g = address >> 6, address & 63
            if slot != job["slot"]:
                fail(f"history write at {cycle} to slot {slot}, expected {job['slot']}")
            if g in job["seen"]:
                fail(f"history point {g} written twice at {cycle}")
            job["seen"][g] = data
            if data != job["history"][g]:
                fail(f"history point {g} at {cycle}: {data:016x}, expected {job['history'][g]:016x}")
            stats["history"] += 1
        elif kind == "D":
            passed, pair_err, edge_err, zero = (int(x) for x in event[2:6])
            if job is None:
                fail(f"job_done at {cycle} without a job")
                continue
            if len(job["seen"]) != 64:
                fail(f"job ending at {cycle} wrote {len(job['seen'])} history points")
            expected = (int(not (job["pair"] or job["edge"])), int(job["pair"]), int(job["edge"]), int(job["zero"]))
            if (passed, pair_err, edge_err, zero) != expected:
                fail(f"job ending at {cycle}: flags {passed, pair_err, edge_err, zero}, expected {expected}")
            stats["jobs"] += 1
            stats["passed"] += passed
            stats["pair"] += pair_err
            stats["edge"] += edge_err
            stats["zero"] += zero
            lengths.setdefault(job["span"], set()).add(cycle - job["start"])
            job["done"] = cycle
            last_done = cycle
            job_number += 1
            last_job = job
            if not passed:
                job = None
        elif kind == "A":
            sums = int(event[2], 16)
            finished = job if job is not None else last_job
            if finished is None or finished.get("done") != cycle:
                fail(f"accumulator dump at {cycle} without job_done")
            elif sums != finished["sums"]:
                fail(f"accumulators at {cycle} differ from the reference")
            else:
                stats["sums"] += 1
        elif kind == "U":
            taps = int(event[2], 16)
            if job is None or job.get("done") != cycle:
                fail(f"upd_valid at {cycle} without a passing job_done")
            elif taps != job["taps"]:
                fail(f"taps at {cycle}: {taps:032x}, expected {job['taps']:032x}")
            job = None
        elif kind == "F":
            fail(" ".join(event[2:]))

    for text in errors:
        print("ERROR", text)
    print("SUMMARY " + " ".join(f"{k}={v}" for k, v in stats.items()))
    for span in sorted(lengths):
        print(f"JOB_LENGTH hist_span={span} cycles={sorted(lengths[span])}")
    needed = stats["jobs"] > 0 and stats["pair"] > 0 and stats["edge"] > 0 and stats["zero"] > 0 \
        and stats["passed"] > 0 and stats["saturated"] > 0 and stats["window_reads"] > 0 \
        and stats["edge_skipped"] > 0 and stats["sums"] == stats["jobs"]
    if not needed:
        print("ERROR coverage incomplete")
    if errors or not needed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("gen", "check"):
        print("usage: engine_model.py gen|check OUT")
        return 2
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    if sys.argv[1] == "gen":
        generate(out)
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
