from collections import namedtuple

import numpy as np

import ldpc_code as code

Result = namedtuple("Result", "hd passed iters turns")

DEFAULT_THRESHOLDS = (4, 3, 3, 3, 2, 3, 3, 3)
DEFAULT_LIMIT = 20
THRESHOLD_FLOOR = 2


def effective_settings(thresholds, limit):
    """Thresholds and limit as the core applies them."""
    if len(thresholds) != 8:
        raise ValueError("the threshold table has 8 entries")
    return [max(int(t), THRESHOLD_FLOOR) for t in thresholds], max(int(limit), 1)


class Decoder:
    """Bit-exact serial bit flipping, one column turn (or half turn at 64 lanes) at a time."""

    def __init__(self, R, S, lanes=128):
        if lanes not in (64, 128):
            raise ValueError("lanes must be 64 or 128")
        self.lanes = lanes
        rows, _ = code.gather_indices(R, S)
        self.rows = rows
        lane = np.arange(code.CIRCULANT)
        self.checks = (lane[None, None, :] - S[:, :, None]) % code.CIRCULANT
        self.R = R
        self.S = S
        self.halves = [slice(start, start + lanes) for start in range(0, code.CIRCULANT, lanes)]

    def decode(self, channel, thresholds=DEFAULT_THRESHOLDS, limit=DEFAULT_LIMIT):
        """channel: (144, 128) of 0/1; returns (hd, passed, iters)."""
        result = self.decode_batch(np.asarray(channel)[None], thresholds, limit)
        return result.hd[0], bool(result.passed[0]), int(result.iters[0])

    def decode_batch(self, channel, thresholds=DEFAULT_THRESHOLDS, limit=DEFAULT_LIMIT):
        """channel: (B, 144, 128) of 0/1. Turns counts the column turns (half turns at 64 lanes) before the stop."""
        table, limit = effective_settings(thresholds, limit)
        channel = np.asarray(channel, dtype=np.uint8)
        count = channel.shape[0]
        final_hd = channel.copy()
        passed = np.zeros(count, dtype=bool)
        iters = np.zeros(count, dtype=np.int64)
        turns = np.zeros(count, dtype=np.int64)
        per_column = len(self.halves)

        # Only running codewords stay in the working arrays, and each index maps back to the batch.
        active = np.arange(count)
        y = channel.copy()
        hd = channel.copy()
        syn = code.syndrome(self.R, self.S, y)

        # A syndrome can only have cleared in a turn that flipped bits, so only those codewords are checked.
        flipped = np.ones(count, dtype=bool)

        for it in range(limit):
            threshold = table[min(it, 7)]
            for c in range(code.COLUMNS):
                rows = self.rows[c]
                for half, lanes in enumerate(self.halves):

                    # stop check
                    if it == 1 and c == 0 and half == 0:
                        flipped = np.ones(active.size, dtype=bool)
                    if it >= 1 and flipped.any():
                        candidates = np.flatnonzero(flipped)
                        words = syn[candidates].reshape(candidates.size, -1).view(np.uint64)
                        clear = np.zeros(active.size, dtype=bool)
                        clear[candidates[~words.any(axis=1)]] = True
                        if clear.any():
                            done = active[clear]
                            final_hd[done] = hd[clear]
                            passed[done] = True
                            iters[done] = it if (c == 0 and half == 0) else it + 1
                            turns[done] = (it * code.COLUMNS + c) * per_column + half
                            keep = ~clear
                            active, y, hd, syn = active[keep], y[keep], hd[keep], syn[keep]
                            if active.size == 0:
                                return Result(final_hd, passed, iters, turns)

                    # flip decision
                    checks = self.checks[c][:, lanes]
                    total = hd[:, c, lanes] ^ y[:, c, lanes]
                    for g in range(code.GROUPS):
                        total = total + syn[:, rows[g], checks[g]]
                    flips = (total >= threshold).astype(np.uint8)

                    # update hd and syndrome
                    hd[:, c, lanes] ^= flips
                    for g in range(code.GROUPS):
                        syn[:, rows[g], checks[g]] ^= flips
                    flipped = flips.any(axis=1)

        final_hd[active] = hd
        passed[active] = ~syn.reshape(active.size, -1).any(axis=1)
        iters[active] = limit
        turns[active] = limit * code.COLUMNS * per_column
        return Result(final_hd, passed, iters, turns)


# PACKED DECODER

def pack_lanes(words):
    """(..., 128) of 0/1 to (..., 2) of uint64, lane j in bit j % 64 of word j // 64."""
    words = np.asarray(words, dtype=np.uint64).reshape(np.shape(words)[:-1] + (2, 64))
    return (words << np.arange(64, dtype=np.uint64)).sum(axis=-1, dtype=np.uint64)


def unpack_lanes(packed):
    bits = (packed[..., None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)
    return bits.reshape(packed.shape[:-1] + (128,)).astype(np.uint8)


def rotate_left(words, shift):
    """Rotate 128-bit rows (..., 2) so that bit k takes old bit (k - shift) mod 128."""
    shift %= 128
    if shift >= 64:
        words = words[..., ::-1]
        shift -= 64
    if shift == 0:
        return words.copy()
    low, high = words[..., 0], words[..., 1]
    up, down = np.uint64(shift), np.uint64(64 - shift)
    return np.stack([(low << up) | (high >> down), (high << up) | (low >> down)], axis=-1)


def at_least(inputs, threshold):
    """Bitwise: at least `threshold` of the inputs are 1. Always returns a new array."""
    reached = [None] * (threshold + 1)
    for bit in inputs:
        for k in range(threshold, 1, -1):
            if reached[k - 1] is not None:
                step = reached[k - 1] & bit
                reached[k] = step if reached[k] is None else reached[k] | step
        reached[1] = bit if reached[1] is None else reached[1] | bit
    if reached[threshold] is None:
        return np.zeros_like(inputs[0])
    return reached[threshold]


class PackedDecoder(Decoder):
    """Same rule on 64-bit words, for error-rate and throughput studies. Tests hold it equal to Decoder."""

    def decode_batch(self, channel, thresholds=DEFAULT_THRESHOLDS, limit=DEFAULT_LIMIT):
        result = self.decode_packed(pack_lanes(channel), thresholds, limit)
        return result._replace(hd=unpack_lanes(result.hd))

    def syndrome_packed(self, words):
        syn = np.zeros(words.shape[:-2] + (code.BLOCK_ROWS, 2), dtype=np.uint64)
        for c in range(code.COLUMNS):
            for g in range(code.GROUPS):
                syn[..., self.rows[c, g], :] ^= rotate_left(words[..., c, :], -int(self.S[c, g]))
        return syn

    def decode_packed(self, channel, thresholds=DEFAULT_THRESHOLDS, limit=DEFAULT_LIMIT):
        """channel: (B, 144, 2) of uint64 from pack_lanes; hd is returned packed the same way."""
        table, limit = effective_settings(thresholds, limit)
        count = channel.shape[0]
        passed = np.zeros(count, dtype=bool)
        iters = np.zeros(count, dtype=np.int64)
        turns = np.zeros(count, dtype=np.int64)
        halves = code.CIRCULANT // self.lanes
        final_hd = channel.copy()

        active = np.arange(count)
        y = final_hd.copy()
        hd = final_hd.copy()
        syn = self.syndrome_packed(channel)
        flipped = np.ones(count, dtype=bool)

        for it in range(limit):
            threshold = table[min(it, 7)]
            for c in range(code.COLUMNS):
                rows = self.rows[c]
                shifts = self.S[c]
                for half in range(halves):

                    # stop check
                    if it == 1 and c == 0 and half == 0:
                        flipped = np.ones(active.size, dtype=bool)
                    if it >= 1 and flipped.any():
                        candidates = np.flatnonzero(flipped)
                        clear = np.zeros(active.size, dtype=bool)
                        clear[candidates[~syn[candidates].reshape(candidates.size, -1).any(axis=1)]] = True
                        if clear.any():
                            done = active[clear]
                            final_hd[done] = hd[clear]
                            passed[done] = True
                            iters[done] = it if (c == 0 and half == 0) else it + 1
                            turns[done] = (it * code.COLUMNS + c) * halves + half
                            keep = ~clear
                            active, y, hd, syn = active[keep], y[keep], hd[keep], syn[keep]
                            if active.size == 0:
                                return Result(final_hd, passed, iters, turns)

                    # flip decision
                    inputs = [rotate_left(syn[:, rows[g]], shifts[g]) for g in range(code.GROUPS)]
                    inputs.append(hd[:, c] ^ y[:, c])
                    flips = at_least(inputs, threshold)
                    if halves == 2:
                        flips[:, 1 - half] = 0

                    # update hd and syndrome
                    hd[:, c] ^= flips
                    for g in range(code.GROUPS):
                        syn[:, rows[g]] ^= rotate_left(flips, -int(shifts[g]))
                    flipped = flips.any(axis=1)

        final_hd[active] = hd
        passed[active] = ~syn.reshape(active.size, -1).any(axis=1)
        iters[active] = limit
        turns[active] = limit * code.COLUMNS * halves
        return Result(final_hd, passed, iters, turns)
