#!/usr/bin/env python3
# Expected-background error bound

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bgs_model import BINS, E_FRACTION_BITS, P_BITS, P_MAX, P_ONE
from bgs_model import background, complement, round_background

SEED = 0x4247
RANDOM_P = 40000
DENSE_P = 16384
RANDOM_SHOTS_PER_P = 4


def shot_values(rng):
    values = {0, 1, 2, 3, 5, 7, 10, 100, 255, 256, 1000, 4095, 4096,
              10000, 32767, 32768, 50000, 65534, 65535}
    while len(values) < 32:
        values.add(rng.randrange(1, 65536))
    return sorted(values)


def structured_p_values():
    values = set(range(17))
    for bit in range(P_BITS):
        for offset in (-1, 0, 1):
            values.add((1 << bit) + offset)
    values.update(P_MAX - offset for offset in range(17))
    for fraction in (0.001, 0.01, 0.1, 0.25, 0.5, 0.75, 0.9, 0.99, 0.999):
        values.add(round(fraction * P_ONE))
    return sorted(value for value in values if 0 <= value <= P_MAX)


def random_p_values(rng, count):
    # Draw half uniformly and half log-uniformly, so that the small p where
    # the background decays slowly is as well covered as the large ones.
    values = []
    for index in range(count):
        if index % 2:
            values.append(rng.randrange(1, P_ONE))
        else:
            values.append(min(int(2 ** rng.uniform(0, P_BITS)), P_MAX))
    return values


def distance(shots, p_raw, num_generators, truncate):
    """Return the largest |Er_k - N p (1-p)^k| of one (N, p_raw), its k, and whether it holds."""
    expected = background(shots, p_raw, complement(p_raw), num_generators)

    # Keep the exact value as numerator / 2^(23 (k + 1)), with the exact
    # q = 2^23 - p_raw rather than the clamped q_raw.
    numerator = shots * p_raw
    exact_q = P_ONE - p_raw
    worst, worst_k, holds = 0.0, 0, True
    for k in range(BINS):
        if truncate:
            rounded = expected[k] >> E_FRACTION_BITS
        else:
            rounded = round_background(expected[k])
        shift = P_BITS * (k + 1)
        error = abs((rounded << shift) - numerator)
        if error > (1 << shift):
            holds = False
        value = error / (1 << shift)
        if value > worst:
            worst, worst_k = value, k
        numerator *= exact_q
    return worst, worst_k, holds


def main():
    parser = argparse.ArgumentParser(description="Check that Er_k is within one count of N p (1-p)^k.")
    parser.add_argument("--bad-rounding", action="store_true",
                        help="truncate E_k instead of rounding it (must fail)")
    parser.add_argument("--random-p", type=int, default=RANDOM_P,
                        help=f"number of random p_raw values (default {RANDOM_P})")
    args = parser.parse_args()

    # build the sweep
    rng = random.Random(SEED)
    shots = shot_values(rng)
    points = [(n, p) for p in structured_p_values() for n in shots]

    # Cover every small p_raw densely, because the worst distances lie
    # where the background decays slowly over the 64 bins.
    for p in range(1, DENSE_P + 1):
        points.extend((n, p) for n in (65535, 32768, rng.randrange(1, 65536), rng.randrange(1, 65536)))
    for p in random_p_values(rng, args.random_p):
        points.append((65535, p))
        points.extend((rng.randrange(0, 65536), p) for _ in range(RANDOM_SHOTS_PER_P - 1))
    points = list(dict.fromkeys(points))

    rounding = "truncation" if args.bad_rounding else "rounding"
    print(f"check_bound: {len(points)} (N, p_raw) pairs, k = 0..{BINS - 1}, Er by {rounding}")

    failed = False
    for num_generators in (4, 2):
        start = time.monotonic()
        worst = (0.0, 0, 0, 0)
        failures = []
        for index, (n, p) in enumerate(points, 1):
            value, k, holds = distance(n, p, num_generators, args.bad_rounding)
            if value > worst[0]:
                worst = (value, n, p, k)
            if not holds:
                failures.append((value, n, p, k))
            if index % 25000 == 0 or index == len(points):
                print(f"  g{num_generators}: {index}/{len(points)} pairs, worst {worst[0]:.4f}"
                      f" at N={worst[1]} p_raw={worst[2]:#08x} k={worst[3]}", flush=True)

        # report this generator count
        elapsed = time.monotonic() - start
        value, n, p, k = worst
        print(f"NUM_GENERATORS={num_generators}: {len(points) * BINS} points in {elapsed:.1f} s,"
              f" worst distance {value:.6f} counts at N={n} p_raw={p:#08x} ({p / P_ONE:.6g}) k={k}")
        if failures:
            failed = True
            failures.sort(reverse=True)
            print(f"NUM_GENERATORS={num_generators}: FAIL, {len(failures)} pairs exceed one count, worst:")
            for value, n, p, k in failures[:5]:
                print(f"  N={n} p_raw={p:#08x} k={k} distance {value:.6f}")

    print("check_bound: FAIL" if failed else "check_bound: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
