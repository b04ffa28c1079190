#!/usr/bin/env python3
"""Hold the fixed-point fit to its stated error bounds on synthetic Gaussian correlations."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import cvl_fit  # noqa: E402


def random_case(rng, noise):
    d0 = (rng.uniform(-1.5, 1.5), rng.uniform(-3.0, 3.0))
    slope_x = rng.uniform(-0.45, 0.45)
    slope_y = rng.uniform(-1.0, 1.0) * (3.0 - 3.0 * abs(slope_x)) / 7.0
    peak = 2 ** rng.uniform(12, 29)
    bins = cvl_fit.gaussian_bins(d0, rng.uniform(0.8, 3.0), (slope_x, slope_y), peak=peak,
                                 same_width=rng.uniform(1.5, 6.0), noise=peak * noise,
                                 seed=rng.randrange(1 << 30))
    return d0, (slope_x, slope_y), bins


def worst_errors(cases, noise, seed):
    rng = random.Random(seed)
    truth_offset = truth_slope = float_offset = 0.0
    for _ in range(cases):
        d0, slopes, bins = random_case(rng, noise)
        fixed = cvl_fit.fit(bins)
        ref = cvl_fit.fit_float(bins)
        if not fixed["status"] & cvl_fit.STATUS_VALID or ref["d0"] is None:
            return None
        offset = (fixed["vx"] / 256, fixed["vy"] / 256)
        slope = (fixed["pitch"] / 4096, fixed["roll"] / 4096)
        truth_offset = max(truth_offset, *(abs(a - b) for a, b in zip(offset, d0)))
        truth_slope = max(truth_slope, *(abs(a - b) for a, b in zip(slope, slopes)))
        float_offset = max(float_offset, *(abs(a - b) for a, b in zip(offset, ref["d0"])))
    return truth_offset, truth_slope, float_offset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=int, default=300)
    parser.add_argument("--offset-bound", type=float, default=0.0065, help="pitches")
    parser.add_argument("--slope-bound", type=float, default=0.0003, help="rad per pitch")
    parser.add_argument("--noisy-bound", type=float, default=0.0075, help="pitches, against floating point")
    args = parser.parse_args()

    clean = worst_errors(args.cases, 0.0, 1)
    noisy = worst_errors(args.cases, 0.001, 2)
    if clean is None or noisy is None:
        print("accuracy FAILED: a fit found no peak")
        return 1

    print(f"no noise: offset {clean[0]:.4f} pitch, slope {clean[1]:.5f} rad/pitch against the truth")
    print(f"noise 0.1%: offset {noisy[2]:.4f} pitch against the floating-point fit")
    if clean[0] > args.offset_bound or clean[1] > args.slope_bound or noisy[2] > args.noisy_bound:
        print("accuracy FAILED")
        return 1
    print("accuracy PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
