#!/usr/bin/env python3
import argparse
import os
import sys
import time
from multiprocessing import Pool

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import error_rate
import ldpc_code as code

BEATS = code.COLUMNS
UNLOAD_WORDS = code.SECTOR_COLUMNS
ENGINES = 4
SLOTS_PER_ENGINE = 4
SLOTS = ENGINES * SLOTS_PER_ENGINE
HOP = 2          # register stages from the front end or dispatcher to an engine, and back
NEVER = float("inf")


class Slot:
    def __init__(self, index):
        self.index = index
        self.engine = index // SLOTS_PER_ENGINE
        self.phase = index % SLOTS_PER_ENGINE
        self.free_at = 0            # dispatcher sees it neither loading nor decoding
        self.load_end = None        # last load beat written, pending decode start
        self.duration = 0
        self.unload_end = 0         # previous codeword's unload finished, None while not yet granted
        self.stop = None


def simulate(decode_cycles, warmup=500):
    """Cycle count of the slot pool at full input rate.

    decode_cycles holds one decode time per codeword in input order. Returns data bits a cycle
    over the codewords after the warm-up, with that count and the window in cycles.
    """
    slots = [Slot(i) for i in range(SLOTS)]
    count = len(decode_cycles)
    buffers = [{"state": "empty", "until": 0}, {"state": "empty", "until": 0}]
    fill = 0
    fill_start = 0
    buffers[0]["state"] = "filling"
    filled = 0                   # codewords fully accepted at the input
    filled_at = []
    loaded = 0
    posted = None
    post_allowed = 0
    engine_turn = 0
    unload_queue = []
    unload_free = 0
    t = 0

    while filled < count or loaded < count:
        changed = True
        while changed:
            changed = False

            # drain end
            for buffer in buffers:
                if buffer["state"] == "draining" and buffer["until"] <= t:
                    buffer["state"] = "empty"
                    changed = True

            # input
            if fill_start is None and buffers[fill]["state"] == "empty" and filled < count:
                fill_start = t
                buffers[fill]["state"] = "filling"
                changed = True
            if fill_start is not None and t >= fill_start + BEATS:
                buffers[fill].update(state="full", since=t, codeword=filled)
                filled += 1
                filled_at.append(t)
                fill = 1 - fill
                fill_start = None
                changed = True

            # dispatcher posts the next load target
            if posted is None and t >= post_allowed:
                free = [s for s in slots if s.free_at <= t]
                if free:
                    order = sorted(free, key=lambda s: ((s.engine - engine_turn) % ENGINES, s.phase))
                    target = order[0]
                    engine_turn = (target.engine + 1) % ENGINES
                    target.free_at = NEVER
                    posted = (target, t + HOP)
                    changed = True

            # load start
            full = [b for b in buffers if b["state"] == "full"]
            if full and posted is not None and posted[1] <= t:
                buffer = min(full, key=lambda b: b["since"])
                slot = posted[0]
                buffer.update(state="draining", until=t + BEATS)
                slot.load_end = t + BEATS - 1 + HOP
                slot.duration = decode_cycles[buffer["codeword"]]
                posted = None
                post_allowed = t + HOP
                loaded += 1
                changed = True

            # decode start and stop
            for slot in slots:
                if slot.load_end is not None and slot.load_end < t and slot.unload_end is not None and slot.unload_end < t:
                    start = t + (slot.phase - t) % SLOTS_PER_ENGINE
                    slot.stop = start + slot.duration
                    slot.load_end = None
                    changed = True
                if slot.stop is not None and slot.stop <= t:
                    slot.free_at = slot.stop + HOP
                    unload_queue.append((slot.stop + HOP, slot.engine, slot.index))
                    slot.unload_end = None
                    slot.stop = None
                    changed = True

            # unload grant, one at a time in completion order
            if unload_queue and t >= unload_free:
                unload_queue.sort()
                ready, _, index = unload_queue[0]
                if ready <= t:
                    unload_queue.pop(0)
                    slot = slots[index]
                    slot.unload_end = t + HOP + UNLOAD_WORDS - 1
                    # The front end returns the grant credit after the last word, and it reaches the dispatcher HOP later.
                    unload_free = slot.unload_end + 2 * HOP + 1
                    changed = True

        # next event
        times = [unload_free, post_allowed]
        if fill_start is not None:
            times.append(fill_start + BEATS)
        if posted is not None:
            times.append(posted[1])
        times += [b["until"] for b in buffers if b["state"] == "draining"]
        times += [r for r, _, _ in unload_queue]
        for slot in slots:
            times.append(slot.free_at)
            if slot.stop is not None:
                times.append(slot.stop)
            if slot.load_end is not None:
                times.append(slot.load_end + 1)
                if slot.unload_end is not None:
                    times.append(slot.unload_end + 1)
        later = [x for x in times if x > t and x != NEVER]
        if not later:
            break
        t = min(later)

    first, last = filled_at[warmup], filled_at[-1]
    window = last - first
    codewords = count - 1 - warmup
    return code.SECTOR_BITS * codewords / window, codewords, window


def decode_cycles_from_iterations(iterations, lanes):
    return iterations * code.COLUMNS * (code.CIRCULANT // lanes) * SLOTS_PER_ENGINE


def main():
    parser = argparse.ArgumentParser(description="Slot-pool throughput at full input rate.")
    parser.add_argument("--rate", type=float, default=error_rate.THREE_ITERATION_RATE, help="raw bit error rate")
    parser.add_argument("--lanes", type=int, default=128, choices=(64, 128))
    parser.add_argument("--thresholds", default="4,3,3,3,2,3,3,3")
    parser.add_argument("--limit", type=int, default=20)
    parser.add_argument("--samples", type=int, default=20000, help="decoded codewords for the iteration distribution")
    parser.add_argument("--codewords", type=int, default=20000, help="codewords in the slot-pool run")
    parser.add_argument("--iterations", type=float, help="fixed iteration count instead of decoding")
    parser.add_argument("--turns", action="store_true", help="decode time from the exact turn count instead of whole iterations")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--workers", type=int, default=4)
    options = parser.parse_args()

    start = time.time()
    rng = np.random.default_rng(options.seed)
    if options.iterations is not None:
        cycles = np.full(options.codewords, decode_cycles_from_iterations(options.iterations, options.lanes))
        print(f"fixed {options.iterations} iterations, lanes {options.lanes}")
    else:
        thresholds = [int(t) for t in options.thresholds.split(",")]
        with Pool(options.workers, initializer=error_rate._start_worker, initargs=(options.lanes,)) as pool:
            iters, _, turns = error_rate.simulate(pool, options.rate, options.samples, thresholds, options.limit, options.seed)
        pick = rng.integers(0, iters.size, options.codewords)
        if options.turns:
            cycles = turns[pick] * SLOTS_PER_ENGINE
        else:
            cycles = decode_cycles_from_iterations(iters[pick], options.lanes)
        print(f"raw bit error rate {options.rate:.4e}, mean iterations {iters.mean():.3f}, "
              f"mean turns {turns.mean() / code.COLUMNS * options.lanes / code.CIRCULANT:.3f} iterations, lanes {options.lanes}")

    bits, codewords, window = simulate(list(cycles))
    print(f"data bits per cycle {bits:.2f} over {codewords} codewords in {window} cycles (input limit {code.SECTOR_BITS / BEATS:.2f})")
    print(f"run time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
