#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time
from multiprocessing import Pool

# One thread a worker, so that a pool of four stays on four cores.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import ldpc_code as code
import ldpc_decoder as decoder

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MATRIX_PATH = os.path.join(ROOT, "tests", "cases", "matrix.hex")
CHUNK = 1000

# Raw bit error rate at which the default settings give 3.0 iterations on average, found by this script.
THREE_ITERATION_RATE = 2.93e-3


# ERROR PATTERNS

def error_patterns(rng, rate, count):
    """Packed error words (count, 144, 2), each bit in error independently with the given rate."""
    weights = rng.binomial(code.CODE_BITS, rate, count)
    words = np.zeros(count * code.COLUMNS * 2, dtype=np.uint64)
    for index, weight in enumerate(weights):
        bits = rng.choice(code.CODE_BITS, weight, replace=False) + index * code.CODE_BITS
        np.bitwise_or.at(words, bits // 64, np.uint64(1) << (bits % 64).astype(np.uint64))
    return words.reshape(count, code.COLUMNS, 2)


# Decoding depends only on the error pattern, because counts and flips see the syndrome and the
# mismatch against the channel word, so the all-zero codeword stands in for every codeword.
_worker = {}


def _start_worker(lanes):
    R, S = code.read_matrix_hex(MATRIX_PATH)
    _worker["decoder"] = decoder.PackedDecoder(R, S, lanes)


def _run_chunk(job):
    seed, rate, count, thresholds, limit = job
    rng = np.random.default_rng(seed)
    result = _worker["decoder"].decode_packed(error_patterns(rng, rate, count), thresholds, limit)
    return result.iters, result.passed, result.turns


def simulate(pool, rate, count, thresholds, limit, seed):
    jobs = []
    for chunk, start in enumerate(range(0, count, CHUNK)):
        jobs.append(([seed, chunk], rate, min(CHUNK, count - start), tuple(thresholds), limit))
    parts = pool.map(_run_chunk, jobs)
    iters = np.concatenate([p[0] for p in parts])
    passed = np.concatenate([p[1] for p in parts])
    turns = np.concatenate([p[2] for p in parts])
    return iters, passed, turns


def find_rate(pool, target, count, thresholds, limit, seed, low=1e-4, high=4e-3, steps=14):
    """Bisection on the log of the raw bit error rate for a mean iteration count of target."""
    for _ in range(steps):
        middle = float(np.sqrt(low * high))
        iters, _, _ = simulate(pool, middle, count, thresholds, limit, seed)
        if iters.mean() < target:
            low = middle
        else:
            high = middle
    return float(np.sqrt(low * high))


def summary(rate, iters, passed, turns, lanes):
    failures = int((~passed).sum())
    # 95% upper bound on the failure rate, exact for zero failures.
    bound = 3.0 / iters.size if failures == 0 else None
    return {
        "rate": rate,
        "lanes": lanes,
        "codewords": int(iters.size),
        "mean_iters": float(iters.mean()),
        "mean_turns": float(turns.mean()),
        "failures": failures,
        "failure_rate": failures / iters.size,
        "failure_bound_95": bound,
        "histogram": np.bincount(iters).tolist(),
        "turn_samples": turns[:20000].tolist(),
    }


def main():
    parser = argparse.ArgumentParser(description="Raw bit error rate for a mean iteration count, and the failure rate there.")
    parser.add_argument("--thresholds", default="4,3,3,3,2,3,3,3")
    parser.add_argument("--limit", type=int, default=20)
    parser.add_argument("--lanes", type=int, default=128, choices=(64, 128))
    parser.add_argument("--target", type=float, default=3.0)
    parser.add_argument("--rate", type=float, help="skip the search and use this rate")
    parser.add_argument("--search-codewords", type=int, default=4000)
    parser.add_argument("--codewords", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--output", help="write the result as JSON here")
    options = parser.parse_args()
    thresholds = [int(t) for t in options.thresholds.split(",")]

    start = time.time()
    with Pool(options.workers, initializer=_start_worker, initargs=(options.lanes,)) as pool:
        rate = options.rate
        if rate is None:
            rate = find_rate(pool, options.target, options.search_codewords, thresholds, options.limit, options.seed)
        iters, passed, turns = simulate(pool, rate, options.codewords, thresholds, options.limit, options.seed + 1)
    result = summary(rate, iters, passed, turns, options.lanes)
    result["thresholds"] = thresholds
    result["limit"] = options.limit

    print(f"thresholds {options.thresholds}, limit {options.limit}, lanes {options.lanes}")
    print(f"raw bit error rate {rate:.4e} ({rate * code.CODE_BITS:.2f} errors a codeword on average)")
    print(f"mean iterations {result['mean_iters']:.3f} over {result['codewords']} codewords")
    print(f"failures {result['failures']} (rate {result['failure_rate']:.2e})")
    print("iterations histogram " + " ".join(f"{i}:{n}" for i, n in enumerate(result["histogram"]) if n))
    print(f"run time {time.time() - start:.0f} s")
    if options.output:
        with open(options.output, "w") as handle:
            json.dump(result, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
