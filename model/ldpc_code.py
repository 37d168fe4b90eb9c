import numpy as np

CIRCULANT = 128
COLUMNS = 144
SECTOR_COLUMNS = 128
PARITY_COLUMNS = COLUMNS - SECTOR_COLUMNS
GROUPS = 4
ROWS_PER_GROUP = 4
BLOCK_ROWS = GROUPS * ROWS_PER_GROUP
CODE_BITS = CIRCULANT * COLUMNS
SECTOR_BITS = CIRCULANT * SECTOR_COLUMNS
CHECKS = CIRCULANT * BLOCK_ROWS
FULL_RANK = CHECKS - (GROUPS - 1)

MATRIX_SEED = 2024


# MATRIX SEARCH

GROUP_PAIRS = [(a, b) for a in range(GROUPS) for b in range(a + 1, GROUPS)]
FOUR_CYCLE_COST = 1 << 20


def difference_costs(R, S, column, placed):
    """Per group pair (a, b), the cost of each value of S[column][a] - S[column][b].

    The cost counts base-graph 6-cycles through the column that would cancel, and a 4-cycle costs
    FOUR_CYCLE_COST. Only columns marked in placed are seen.
    """
    others = placed.copy()
    others[column] = False
    costs = {}
    for a, b in GROUP_PAIRS:
        cost = np.zeros(CIRCULANT, dtype=np.int64)
        both = others & (R[:, a] == R[column, a]) & (R[:, b] == R[column, b])
        cost[(S[both, a] - S[both, b]) % CIRCULANT] += FOUR_CYCLE_COST
        via_b = np.flatnonzero(others & (R[:, b] == R[column, b]))
        via_a = np.flatnonzero(others & (R[:, a] == R[column, a]))
        for d in range(GROUPS):
            if d in (a, b):
                continue
            closed = (R[via_b, d][:, None] == R[via_a, d][None, :]) & (via_b[:, None] != via_a[None, :])
            value = ((S[via_a, a] - S[via_a, d])[None, :] + (S[via_b, d] - S[via_b, b])[:, None]) % CIRCULANT
            cost += np.bincount(value[closed], minlength=CIRCULANT)
        costs[(a, b)] = cost
    return costs


def best_shifts(R, S, column, placed, rng):
    """Shifts of groups 1 to 3 that minimise the cost, with group 0 kept. Ties are broken by rng."""
    costs = difference_costs(R, S, column, placed)
    x0 = S[column, 0]
    values = np.arange(CIRCULANT)
    x1, x2, x3 = values[:, None, None], values[None, :, None], values[None, None, :]
    total = (costs[(0, 1)][(x0 - x1) % CIRCULANT] + costs[(0, 2)][(x0 - x2) % CIRCULANT]
             + costs[(0, 3)][(x0 - x3) % CIRCULANT] + costs[(1, 2)][(x1 - x2) % CIRCULANT]
             + costs[(1, 3)][(x1 - x3) % CIRCULANT] + costs[(2, 3)][(x2 - x3) % CIRCULANT]).ravel()
    best = np.flatnonzero(total == total.min())
    pick = best[rng.integers(best.size)]
    return np.array([x0, *np.unravel_index(pick, (CIRCULANT,) * 3)])


def search_matrix(seed=MATRIX_SEED, max_attempts=100):
    """Seeded search: balanced rows, no 4-cycle, few 6-cycles, rank of H and of its parity part FULL_RANK.

    Parity columns are placed first, so that a parity part short of full rank is rejected early.
    """
    rng = np.random.default_rng(seed)
    parity = list(range(SECTOR_COLUMNS, COLUMNS))
    order = parity + list(range(SECTOR_COLUMNS))
    per_row = COLUMNS // ROWS_PER_GROUP
    for attempt in range(max_attempts):
        R = np.empty((COLUMNS, GROUPS), dtype=np.int64)
        for g in range(GROUPS):
            R[:, g] = rng.permutation(np.repeat(np.arange(ROWS_PER_GROUP), per_row))
        S = np.zeros((COLUMNS, GROUPS), dtype=np.int64)
        S[:, 0] = rng.integers(0, CIRCULANT, COLUMNS)
        placed = np.zeros(COLUMNS, dtype=bool)

        for position, c in enumerate(order):
            S[c] = best_shifts(R, S, c, placed, rng)
            placed[c] = True
            if position == len(parity) - 1 and gf2_rank(packed_rows(R, S, parity)) != FULL_RANK:
                break
        else:
            if not four_cycles(R, S) and gf2_rank(packed_rows(R, S)) == FULL_RANK:
                return R, S, attempt
    raise RuntimeError(f"no matrix found in {max_attempts} attempts from seed {seed}")


# MATRIX CHECKS

def four_cycles(R, S):
    """List of (c1, c2, g1, g2) where two columns close a 4-cycle."""
    found = []
    for c2 in range(1, COLUMNS):
        same = R[:c2] == R[c2]
        for g1 in range(GROUPS):
            for g2 in range(g1 + 1, GROUPS):
                old = (S[:c2, g1] - S[:c2, g2]) % CIRCULANT
                new = (S[c2, g1] - S[c2, g2]) % CIRCULANT
                for c1 in np.flatnonzero(same[:, g1] & same[:, g2] & (old == new)):
                    found.append((int(c1), c2, g1, g2))
    return found


def row_weights(R):
    """Circulants per block row, index 4 * g + R."""
    weights = np.zeros(BLOCK_ROWS, dtype=np.int64)
    for g in range(GROUPS):
        weights[ROWS_PER_GROUP * g:ROWS_PER_GROUP * (g + 1)] = np.bincount(R[:, g], minlength=ROWS_PER_GROUP)
    return weights


def girth(R, S, longest=12):
    """Shortest Tanner-graph cycle, found by breadth-first search from lane 0 of every column."""
    members = [[] for _ in range(BLOCK_ROWS)]
    for c in range(COLUMNS):
        for g in range(GROUPS):
            members[ROWS_PER_GROUP * g + R[c, g]].append((c, int(S[c, g])))

    def checks_of(bit):
        c, j = divmod(bit, CIRCULANT)
        return [(ROWS_PER_GROUP * g + R[c, g]) * CIRCULANT + (j - S[c, g]) % CIRCULANT for g in range(GROUPS)]

    def bits_of(check):
        r, i = divmod(check, CIRCULANT)
        return [c * CIRCULANT + (i + s) % CIRCULANT for c, s in members[r]]

    best = longest + 1
    for c in range(COLUMNS):
        start = ("v", c * CIRCULANT)
        depth = {start: 0}
        parent = {start: None}
        frontier = [start]
        level = 0
        while frontier and 2 * level + 1 < best:
            following = []
            for node in frontier:
                kind, index = node
                neighbours = [("c", k) for k in checks_of(index)] if kind == "v" else [("v", b) for b in bits_of(index)]
                for other in neighbours:
                    if other == parent[node]:
                        continue
                    if other in depth:
                        best = min(best, depth[node] + depth[other] + 1)
                    else:
                        depth[other] = level + 1
                        parent[other] = node
                        following.append(other)
            frontier = following
            level += 1
    return best if best <= longest else None


# SIX-CYCLES

def pair_differences(R, S, g):
    """S[y][g] - S[x][g] mod 128 where columns x and y share the block row of group g, else -1."""
    same = (R[:, None, g] == R[None, :, g]) & ~np.eye(COLUMNS, dtype=bool)
    return np.where(same, (S[None, :, g] - S[:, None, g]) % CIRCULANT, -1)


def six_cycle_classes(R, S):
    """Number of 6-cycles in the base graph whose shifts cancel; each lifts to 128 cycles of the Tanner graph."""
    differences = [pair_differences(R, S, g) for g in range(GROUPS)]
    total = 0
    for a in range(GROUPS):
        for b in range(GROUPS):
            for d in range(GROUPS):
                if len({a, b, d}) < 3:
                    continue
                Eb, Ed, Ea = differences[b], differences[d], differences[a]
                for c1 in range(COLUMNS):
                    valid = (Eb[c1][:, None] >= 0) & (Ed >= 0) & (Ea[:, c1][None, :] >= 0)
                    total += int(np.count_nonzero(valid & ((Eb[c1][:, None] + Ed + Ea[:, c1][None, :]) % CIRCULANT == 0)))
    return total // 6


# GF(2) ALGEBRA

def packed_rows(R, S, columns=range(COLUMNS)):
    """Rows of H restricted to the given block columns, 64 bits a word, bit n of a row in word n // 64."""
    columns = list(columns)
    width = CIRCULANT * len(columns)
    words = (width + 63) // 64
    dense = np.zeros((CHECKS, width), dtype=np.uint8)
    checks = np.arange(CIRCULANT)
    for position, c in enumerate(columns):
        for g in range(GROUPS):
            row = ROWS_PER_GROUP * g + R[c, g]
            dense[row * CIRCULANT + checks, position * CIRCULANT + (checks + S[c, g]) % CIRCULANT] = 1
    return pack_bits(dense, words)


def pack_bits(dense, words=None):
    rows, width = dense.shape
    if words is None:
        words = (width + 63) // 64
    padded = np.zeros((rows, words * 64), dtype=np.uint8)
    padded[:, :width] = dense
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    return (padded.reshape(rows, words, 64).astype(np.uint64) * weights).sum(axis=2, dtype=np.uint64)


def unpack_bits(packed, width):
    bits = (packed[:, :, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)
    return bits.reshape(packed.shape[0], -1)[:, :width].astype(np.uint8)


def gf2_rank(packed):
    rows = packed.copy()
    height, words = rows.shape
    rank = 0
    for col in range(words * 64):
        if rank == height:
            break
        word, bit = divmod(col, 64)
        hits = np.flatnonzero((rows[rank:, word] >> np.uint64(bit)) & np.uint64(1))
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            rows[[rank, pivot]] = rows[[pivot, rank]]
        rows[rank + hits[1:], word:] ^= rows[rank, word:]
        rank += 1
    return rank


def gf2_reduce(packed, columns):
    """Reduced row echelon form over the first `columns` bits; returns rows and pivot columns."""
    rows = packed.copy()
    height = rows.shape[0]
    pivots = []
    for col in range(columns):
        rank = len(pivots)
        if rank == height:
            break
        word, bit = divmod(col, 64)
        column_bits = (rows[:, word] >> np.uint64(bit)) & np.uint64(1)
        hits = np.flatnonzero(column_bits[rank:])
        if hits.size == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            rows[[rank, pivot]] = rows[[pivot, rank]]
            column_bits[[rank, pivot]] = column_bits[[pivot, rank]]
        targets = np.flatnonzero(column_bits)
        targets = targets[targets != rank]
        rows[targets] ^= rows[rank]
        pivots.append(col)
    return rows, pivots


# SYNDROME

def gather_indices(R, S):
    """Per column and group: block row, and the bit index of column c that check i reads."""
    rows = ROWS_PER_GROUP * np.arange(GROUPS)[None, :] + R
    lanes = (np.arange(CIRCULANT)[None, None, :] + S[:, :, None]) % CIRCULANT
    return rows, lanes


def syndrome(R, S, words):
    """words: (..., 144, 128) of 0/1; returns (..., 16, 128) of 0/1."""
    words = np.asarray(words, dtype=np.uint8)
    rows, lanes = gather_indices(R, S)
    syn = np.zeros(words.shape[:-2] + (BLOCK_ROWS, CIRCULANT), dtype=np.uint8)
    for c in range(COLUMNS):
        for g in range(GROUPS):
            syn[..., rows[c, g], :] ^= words[..., c, lanes[c, g]]
    return syn


# ENCODER

class Encoder:
    """Systematic encoder. One row per group after the first is dropped, and the non-pivot parity bits are zero."""

    def __init__(self, R, S):
        self.R = R
        self.S = S
        self.dropped_rows = [g * ROWS_PER_GROUP * CIRCULANT for g in range(1, GROUPS)]
        kept = np.setdiff1d(np.arange(CHECKS), self.dropped_rows)
        parity = unpack_bits(packed_rows(R, S, range(SECTOR_COLUMNS, COLUMNS)), PARITY_COLUMNS * CIRCULANT)[kept]
        width = parity.shape[1]
        augmented = np.concatenate([parity, np.eye(kept.size, dtype=np.uint8)], axis=1)
        reduced, pivots = gf2_reduce(pack_bits(augmented), width)
        if len(pivots) != kept.size:
            raise ValueError(f"parity part has rank {len(pivots)}, expected {kept.size}")
        self.kept_rows = kept
        self.pivots = np.array(pivots)
        self.non_pivots = np.setdiff1d(np.arange(width), self.pivots)
        self.solve = unpack_bits(reduced, width + kept.size)[:, width:].astype(np.float32)

    def non_pivot_bits(self):
        """Codeword bit indices of the parity bits that are always zero."""
        return [SECTOR_BITS + int(b) for b in self.non_pivots]

    def encode(self, sectors):
        """sectors: (..., 128, 128) of 0/1; returns codewords (..., 144, 128)."""
        sectors = np.asarray(sectors, dtype=np.uint8)
        shape = sectors.shape[:-2]
        words = np.zeros(shape + (COLUMNS, CIRCULANT), dtype=np.uint8)
        words[..., :SECTOR_COLUMNS, :] = sectors
        syn = syndrome(self.R, self.S, words).reshape(shape + (CHECKS,))[..., self.kept_rows]
        solved = (syn.astype(np.float32) @ self.solve.T).astype(np.int64) & 1
        parity = np.zeros(shape + (PARITY_COLUMNS * CIRCULANT,), dtype=np.uint8)
        parity[..., self.pivots] = solved
        words[..., SECTOR_COLUMNS:, :] = parity.reshape(shape + (PARITY_COLUMNS, CIRCULANT))
        return words


# ROM AND HEX FILES

def entry_word(R, S, c):
    return sum(((int(R[c, g]) << 7) | int(S[c, g])) << (9 * g) for g in range(GROUPS))


def matrix_hex_text(R, S, command):
    lines = [f"// Generated by {command}, do not edit. One word per block column, group g in bits 9g+8:9g as {{R, S}}."]
    lines += [f"{entry_word(R, S, c):09x}" for c in range(COLUMNS)]
    return "\n".join(lines) + "\n"


def matrix_verilog_text(R, S, command):
    lines = [
        f"// Generated by {command}, do not edit.",
        "module ldpc_matrix (",
        "    input  wire [7:0]  column,",
        "    output reg  [35:0] entry     // group g in bits 9g+8:9g as {row in group, shift}",
        ");",
        "",
        "    always @(*) begin",
        "        case (column)",
    ]
    lines += [f"            8'd{c}: entry = 36'h{entry_word(R, S, c):09x};" for c in range(COLUMNS)]
    lines += [
        "            default: entry = 36'h0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def read_matrix_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != COLUMNS:
        raise ValueError(f"{path}: {len(words)} words, expected {COLUMNS}")
    R = np.array([[(w >> (9 * g + 7)) & 3 for g in range(GROUPS)] for w in words], dtype=np.int64)
    S = np.array([[(w >> (9 * g)) & 127 for g in range(GROUPS)] for w in words], dtype=np.int64)
    return R, S

