#!/usr/bin/env python3
import argparse
import os
import sys
import time

import ldpc_code as code

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEX_PATH = os.path.join(ROOT, "tests", "cases", "matrix.hex")
VERILOG_PATH = os.path.join(ROOT, "rtl", "common", "ldpc_matrix.v")


def command_line(seed):
    if seed == code.MATRIX_SEED:
        return "python3 model/gen_matrix.py"
    return f"python3 model/gen_matrix.py --seed {seed}"


def generate(seed=code.MATRIX_SEED):
    R, S, attempt = code.search_matrix(seed)
    command = command_line(seed)
    return R, S, attempt, code.matrix_hex_text(R, S, command), code.matrix_verilog_text(R, S, command)


def main():
    parser = argparse.ArgumentParser(description="Search the parity-check matrix and write matrix.hex and ldpc_matrix.v.")
    parser.add_argument("--seed", type=int, default=code.MATRIX_SEED)
    parser.add_argument("--report", action="store_true", help="also print ranks, girth and the non-pivot parity bits")
    options = parser.parse_args()

    start = time.time()
    R, S, attempt, hex_text, verilog_text = generate(options.seed)
    for path, text in ((HEX_PATH, hex_text), (VERILOG_PATH, verilog_text)):
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.relpath(path, ROOT)}")
    print(f"seed {options.seed}, accepted at attempt {attempt}, {time.time() - start:.1f} s")

    if options.report:
        print(f"rank H {code.gf2_rank(code.packed_rows(R, S))}")
        print(f"rank H_p {code.gf2_rank(code.packed_rows(R, S, range(code.SECTOR_COLUMNS, code.COLUMNS)))}")
        print(f"girth {code.girth(R, S)}")
        print(f"4-cycles {len(code.four_cycles(R, S))}")
        print(f"6-cycle classes {code.six_cycle_classes(R, S)} (128 Tanner-graph 6-cycles each)")
        print(f"row weights {' '.join(str(w) for w in code.row_weights(R))}")
        bits = code.Encoder(R, S).non_pivot_bits()
        print("non-pivot parity bits " + ", ".join(f"{b} (column {b // 128}, lane {b % 128})" for b in bits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
