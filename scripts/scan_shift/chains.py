import argparse
import json
import random
import sys

import numpy as np

CHAINS = {"iqt_carrier": 4, "iqt_top": 5}
PAD = 16


def fail(message):
    print(f"SCAN_SHIFT FAIL {message}")
    sys.exit(1)


def read_record(path, level):
    try:
        with open(path) as handle:
            record = json.load(handle)
        chains = sorted(record["chains"], key=lambda entry: entry["chain"])
        lengths = [int(entry["length"]) for entry in chains]
        parities = [int(entry["inversion_parity"]) for entry in chains]
        members = [entry.get("members", []) for entry in chains]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{level}: cannot read the chain record {path} ({error})")
    if [entry["chain"] for entry in chains] != list(range(CHAINS[level])):
        fail(f"{level}: the record holds chains {[entry['chain'] for entry in chains]}, "
             f"not 0 to {CHAINS[level] - 1}")
    if min(lengths) < 1:
        fail(f"{level}: the record has an empty chain")

    # The stitcher sums the segments into the length, so a record that disagrees with
    # itself is reported before any simulation.
    for k, entry in enumerate(members):
        total = 0
        for member in entry:
            total += len(member["flops"]) if "flops" in member else int(member["length"])
        if entry and total != lengths[k]:
            fail(f"{level}: chain {k} has {total} flops in its segments but length {lengths[k]}")
    return lengths, parities


def stimulus(lengths, seed):
    """Random 2L+16 bits, L zeros, L ones, then random bits up to the common end."""
    cycles = max(5 * length + PAD for length in lengths)
    streams = []
    for k, length in enumerate(lengths):
        generator = random.Random(seed * 16 + k)
        bits = [generator.getrandbits(1) for _ in range(2 * length + PAD)]
        bits += [0] * length + [1] * length
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        streams.append(bits)
    return cycles, streams


def measure(applied, observed):
    """Smallest delay and inversion under which scan_out copies scan_in to the end."""
    # At least half of the run must be compared, so a few matching bits at the end
    # never count as a chain.
    end = len(observed)
    for delay in range(1, end // 2 + 1):
        window = observed[delay:]
        source = applied[:end - delay]
        for inverted in (0, 1):
            if np.array_equal(window, source ^ inverted):
                return delay, inverted
    return None, None


def first_mismatch(applied, observed, delay, inverted):
    end = len(observed)
    expected = applied[:end - delay] ^ inverted
    wrong = np.nonzero(observed[delay:] != expected)[0]
    if len(wrong) == 0:
        return None
    return delay + int(wrong[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["stimulus", "check"])
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--response")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lengths, parities = read_record(args.record, args.level)
    count = len(lengths)
    cycles, streams = stimulus(lengths, args.seed)

    # STIMULUS
    if args.command == "stimulus":
        with open(args.stimulus, "w") as handle:
            for t in range(cycles):
                handle.write("".join(str(streams[k][t]) for k in reversed(range(count))) + "\n")
        print(cycles)
        return 0

    # RESPONSE
    # Line t holds scan_out after t shift edges, chain count-1 in the first column.
    try:
        with open(args.response) as handle:
            lines = handle.read().split()
    except OSError as error:
        fail(f"{args.level}: no response from the simulation ({error})")
    if not lines or lines[-1] != "END" or len(lines) != cycles + 2:
        fail(f"{args.level}: the response holds {len(lines)} lines, not {cycles + 1} and END")
    lines = lines[:-1]
    if any(len(line) != count for line in lines):
        fail(f"{args.level}: the response is not {count} bits wide")

    # CHECK
    failures = []
    measured_lengths = []
    for k in range(count):
        column = count - 1 - k
        observed = np.array([{"0": 0, "1": 1}.get(line[column], 2) for line in lines], dtype=np.int8)
        applied = np.array(streams[k], dtype=np.int8)
        delay, inverted = measure(applied, observed)
        if delay is None:
            wrong = first_mismatch(applied, observed, lengths[k], parities[k])
            print(f"chain {k}: record {lengths[k]} parity {parities[k]}, measured none, "
                  f"first wrong bit at the recorded length in cycle {wrong} "
                  f"({lines[wrong][column]} on scan_out)")
            measured_lengths.append("none")
            failures.append(f"chain {k} shows no delayed copy of scan_in[{k}]")
            continue
        checked = len(observed) - delay
        sense = "inverted" if inverted else "not inverted"
        print(f"chain {k}: record {lengths[k]} parity {parities[k]}, measured {delay} {sense}, "
              f"{checked} bits checked")
        measured_lengths.append(str(delay))
        if delay != lengths[k]:
            failures.append(f"chain {k} measured {delay} against {lengths[k]} in the record")
        elif inverted != parities[k]:
            failures.append(f"chain {k} is {sense} against parity {parities[k]} in the record")

    # VERDICT
    if failures:
        fail(f"{args.level}: " + ", ".join(failures))
    print(f"SCAN_SHIFT PASS {args.level}: {count} chains, lengths {' '.join(measured_lengths)}, "
          f"{cycles} shift cycles with random, all-zeros and all-ones patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
