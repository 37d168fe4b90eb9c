`timescale 1ns / 1ps

package ldpc_bench_pkg;

    localparam int COLUMNS = 144;
    localparam int SECTOR_COLUMNS = 128;
    localparam int LANES = 128;
    localparam int GROUPS = 4;
    localparam int ROWS = 16;
    localparam int BASE_CODEWORDS = 32;
    localparam int SECTOR_BITS = LANES * SECTOR_COLUMNS;

    typedef logic [LANES-1:0] word_t;

    typedef struct packed {
        logic [23:0] thresh;    // iteration i in bits 3i+2:3i, as written
        logic [5:0]  limit;
    } settings_t;

    localparam settings_t RESET_SETTINGS = '{thresh: {3'd3, 3'd3, 3'd3, 3'd2, 3'd3, 3'd3, 3'd3, 3'd4}, limit: 6'd20};

    // REFERENCE DECODER
    class decode_result;
        settings_t settings;
        word_t hd [SECTOR_COLUMNS];
        bit pass;
        int iters;
        int returns_at_four;      // flips at threshold 4 of a bit with three unsatisfied checks and a mismatch

        function bit same_outcome(decode_result other);
            if (pass != other.pass || iters != other.iters)
                return 0;
            for (int c = 0; c < SECTOR_COLUMNS; c++)
                if (hd[c] != other.hd[c])
                    return 0;
            return 1;
        endfunction
    endclass

    // The code and its decoder live in a class because class methods are compiled once,
    // where package functions would be expanded at every call.
    class ldpc_code;
        static int unsigned block_row [COLUMNS][GROUPS];
        static int unsigned shift [COLUMNS][GROUPS];
        static word_t base_codeword [BASE_CODEWORDS][COLUMNS];

        // Bit 39 of every entry is preset, so an entry that the file did not fill shows up.
        static function string load_matrix(logic [39:0] entries [COLUMNS]);
            for (int c = 0; c < COLUMNS; c++) begin
                if (entries[c][39])
                    return $sformatf("matrix entry of column %0d missing", c);
                for (int g = 0; g < GROUPS; g++) begin
                    block_row[c][g] = 4 * g + int'(entries[c][9*g+7 +: 2]);
                    shift[c][g] = int'(entries[c][9*g +: 7]);
                end
            end
            return "";
        endfunction

        static function string load_base_codewords(word_t lines [BASE_CODEWORDS*COLUMNS]);
            word_t syn [ROWS];
            for (int n = 0; n < BASE_CODEWORDS; n++) begin
                word_t any;
                any = '0;
                for (int c = 0; c < COLUMNS; c++) begin
                    base_codeword[n][c] = lines[COLUMNS*n + c];
                    any |= lines[COLUMNS*n + c];
                end
                if (any == '0)
                    return $sformatf("base codeword %0d is all zero or missing", n);
                syndrome_of(base_codeword[n], syn);
                if (!syndrome_zero(syn))
                    return $sformatf("base codeword %0d has a nonzero syndrome", n);
            end
            return "";
        endfunction

        static function word_t rotate_down(word_t x, int unsigned s);
            logic [2*LANES-1:0] doubled;
            doubled = {x, x} >> s;
            return doubled[LANES-1:0];
        endfunction

        static function word_t rotate_up(word_t x, int unsigned s);
            logic [2*LANES-1:0] doubled;
            doubled = {x, x} << s;
            return doubled[2*LANES-1:LANES];
        endfunction

        static function void syndrome_of(input word_t x [COLUMNS], output word_t syn [ROWS]);
            for (int r = 0; r < ROWS; r++)
                syn[r] = '0;
            for (int c = 0; c < COLUMNS; c++)
                for (int g = 0; g < GROUPS; g++)
                    syn[block_row[c][g]] ^= rotate_down(x[c], shift[c][g]);
        endfunction

        static function bit syndrome_zero(word_t syn [ROWS]);
            word_t any;
            any = '0;
            for (int r = 0; r < ROWS; r++)
                any |= syn[r];
            return any == '0;
        endfunction

        static function int unsigned threshold_of(settings_t settings, int iteration);
            int unsigned t;
            t = int'(settings.thresh[3*(iteration > 7 ? 7 : iteration) +: 3]);
            return t < 2 ? 2 : t;
        endfunction

        static function int unsigned limit_of(settings_t settings);
            return settings.limit < 1 ? 1 : int'(settings.limit);
        endfunction

        static function decode_result decode(word_t channel [COLUMNS], settings_t settings);
            decode_result result;
            word_t hd [COLUMNS];
            word_t syn [ROWS];
            int unsigned limit;
            bit stopped;

            result = new();
            result.settings = settings;
            result.returns_at_four = 0;
            limit = limit_of(settings);
            hd = channel;
            syndrome_of(channel, syn);
            stopped = 0;

            for (int it = 0; it < limit && !stopped; it++) begin
                int unsigned threshold;
                threshold = threshold_of(settings, it);
                for (int c = 0; c < COLUMNS && !stopped; c++) begin
                    word_t unsatisfied [GROUPS];
                    word_t mismatch, sum1, carry1, sum2, carry2, count0, count1, count2, flips;

                    if (it >= 1 && syndrome_zero(syn)) begin
                        result.pass = 1;
                        result.iters = c == 0 ? it : it + 1;
                        stopped = 1;
                        break;
                    end

                    for (int g = 0; g < GROUPS; g++)
                        unsatisfied[g] = rotate_up(syn[block_row[c][g]], shift[c][g]);
                    mismatch = hd[c] ^ channel[c];

                    // Count the five votes of every lane at once, bit-sliced into count2:count0.
                    sum1 = unsatisfied[0] ^ unsatisfied[1] ^ unsatisfied[2];
                    carry1 = (unsatisfied[0] & unsatisfied[1]) | (unsatisfied[2] & (unsatisfied[0] ^ unsatisfied[1]));
                    sum2 = sum1 ^ unsatisfied[3] ^ mismatch;
                    carry2 = (sum1 & unsatisfied[3]) | (mismatch & (sum1 ^ unsatisfied[3]));
                    count0 = sum2;
                    count1 = carry1 ^ carry2;
                    count2 = carry1 & carry2;

                    case (threshold)
                        2: flips = count2 | count1;
                        3: flips = count2 | (count1 & count0);
                        4: flips = count2;
                        5: flips = count2 & count0;
                        default: flips = count2 & count1;
                    endcase
                    if (threshold == 4)
                        result.returns_at_four += $countones(count2 & ~count1 & ~count0 & mismatch);

                    hd[c] ^= flips;
                    for (int g = 0; g < GROUPS; g++)
                        syn[block_row[c][g]] ^= rotate_down(flips, shift[c][g]);
                end
            end

            if (!stopped) begin
                result.pass = syndrome_zero(syn);
                result.iters = limit;
            end
            for (int c = 0; c < SECTOR_COLUMNS; c++)
                result.hd[c] = hd[c];
            return result;
        endfunction

        // SYNDROMES IN ONE BLOCK ROW
        // For each block row, a pattern of parity bits whose syndrome is checks 0 and 1 of that row
        // alone, found by Gauss-Jordan elimination over the 2,048 parity bits. The checks of every
        // group add up to the parity of the word, so a syndrome in one row has an even weight.
        localparam int PARITY_COLUMNS = COLUMNS - SECTOR_COLUMNS;
        localparam int PARITY_BITS = LANES * PARITY_COLUMNS;
        localparam int CHECKS = LANES * ROWS;
        localparam int PARITY_RANK = 2045;

        static word_t row_pattern [ROWS][PARITY_COLUMNS];
        static bit [PARITY_BITS-1:0] equation [CHECKS];
        static bit [ROWS-1:0] target [CHECKS];
        static int pivot_bit [CHECKS];

        static function string solve_row_patterns();
            int rank;
            word_t x [COLUMNS];
            word_t syn [ROWS];

            // one equation per check over the parity bits
            for (int r = 0; r < ROWS; r++)
                for (int i = 0; i < LANES; i++) begin
                    equation[LANES*r + i] = '0;
                    target[LANES*r + i] = i < 2 ? ROWS'(1) << r : '0;
                end
            for (int k = 0; k < PARITY_COLUMNS; k++)
                for (int g = 0; g < GROUPS; g++)
                    for (int i = 0; i < LANES; i++)
                        equation[LANES*block_row[SECTOR_COLUMNS+k][g] + i][LANES*k + (i + shift[SECTOR_COLUMNS+k][g]) % LANES] ^= 1'b1;

            // elimination
            rank = 0;
            for (int u = 0; u < PARITY_BITS; u++) begin
                int found;
                found = -1;
                for (int e = rank; e < CHECKS && found < 0; e++)
                    if (equation[e][u])
                        found = e;
                if (found < 0)
                    continue;
                if (found != rank) begin
                    bit [PARITY_BITS-1:0] kept_equation;
                    bit [ROWS-1:0] kept_target;
                    kept_equation = equation[found];
                    kept_target = target[found];
                    equation[found] = equation[rank];
                    target[found] = target[rank];
                    equation[rank] = kept_equation;
                    target[rank] = kept_target;
                end
                for (int e = 0; e < CHECKS; e++)
                    if (e != rank && equation[e][u]) begin
                        equation[e] ^= equation[rank];
                        target[e] ^= target[rank];
                    end
                pivot_bit[rank] = u;
                rank++;
            end
            if (rank != PARITY_RANK)
                return $sformatf("parity part has rank %0d, not %0d", rank, PARITY_RANK);
            for (int e = rank; e < CHECKS; e++)
                if (target[e] != '0)
                    return $sformatf("syndrome of row pattern unreachable (equation %0d)", e);

            // free bits stay zero
            for (int r = 0; r < ROWS; r++)
                for (int k = 0; k < PARITY_COLUMNS; k++)
                    row_pattern[r][k] = '0;
            for (int e = 0; e < rank; e++)
                for (int r = 0; r < ROWS; r++)
                    if (target[e][r])
                        row_pattern[r][pivot_bit[e] / LANES][pivot_bit[e] % LANES] = 1'b1;

            // each pattern checked on its own
            for (int r = 0; r < ROWS; r++) begin
                for (int c = 0; c < COLUMNS; c++)
                    x[c] = c < SECTOR_COLUMNS ? '0 : row_pattern[r][c - SECTOR_COLUMNS];
                syndrome_of(x, syn);
                for (int q = 0; q < ROWS; q++)
                    if (syn[q] != (q == r ? word_t'(3) : '0))
                        return $sformatf("pattern of row %0d gives syndrome %032h in row %0d", r, syn[q], q);
            end
            return "";
        endfunction

        // Turning every parity column by the same amount turns the syndrome rows with it.
        static function void add_row_pattern(inout word_t x [COLUMNS], input int row, input int unsigned turn);
            for (int k = 0; k < PARITY_COLUMNS; k++)
                x[SECTOR_COLUMNS + k] ^= rotate_down(row_pattern[row][k], turn);
        endfunction

        // CODEWORD GENERATION
        // Codewords and their errors come from a generator of their own, so that a run draws the
        // same codewords whatever else consumes random numbers, and runs that share a seed share
        // their workload.
        static longint unsigned stream = 64'h0;

        static function void seed_stream(longint unsigned value);
            stream = value;
        endfunction

        static function int unsigned next_draw();
            longint unsigned z;
            stream += 64'h9e37_79b9_7f4a_7c15;
            z = stream;
            z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
            z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
            z = z ^ (z >> 31);
            return z[63:32];
        endfunction

        static function int unsigned draw_below(int unsigned bound);
            longint unsigned product;
            product = longint'(next_draw()) * longint'(bound);
            return product[63:32];
        endfunction

        static function void random_codeword(output word_t x [COLUMNS]);
            logic [BASE_CODEWORDS-1:0] subset;
            subset = next_draw();
            for (int c = 0; c < COLUMNS; c++)
                x[c] = '0;
            for (int n = 0; n < BASE_CODEWORDS; n++)
                if (subset[n])
                    for (int c = 0; c < COLUMNS; c++)
                        x[c] ^= base_codeword[n][c];
        endfunction

        static function void add_errors_at_rate(inout word_t x [COLUMNS], input real rate);
            int unsigned bound;
            bound = int'(rate * 4294967296.0);
            for (int c = 0; c < COLUMNS; c++)
                for (int j = 0; j < LANES; j++)
                    if (next_draw() < bound)
                        x[c][j] = ~x[c][j];
        endfunction

        static function void add_errors_counted(inout word_t x [COLUMNS], input int count, input int last_column);
            word_t flipped [COLUMNS];
            int placed;
            for (int c = 0; c < COLUMNS; c++)
                flipped[c] = '0;
            placed = 0;
            while (placed < count) begin
                int c;
                int j;
                c = int'(draw_below(last_column + 1));
                j = int'(draw_below(LANES));
                if (!flipped[c][j]) begin
                    flipped[c][j] = 1'b1;
                    x[c][j] = ~x[c][j];
                    placed++;
                end
            end
        endfunction
    endclass

    // INPUT JOBS
    typedef enum {JOB_CODEWORD, JOB_STRAY, JOB_IDLE} job_kind_t;
    typedef enum {ERRORS_RATE, ERRORS_COUNTED, ERRORS_FIRST_PASS, ERRORS_ONE_ROW} error_kind_t;

    // One item of input traffic. A codeword job with fewer than 144 beats is cut short
    // by the first beat of the next job.
    class input_job;
        job_kind_t kind;
        error_kind_t errors;
        real rate;
        int count;
        int last_column;
        int beats;
        int gap_percent;

        function new(job_kind_t kind_value, int beats_value, int gap_value);
            kind = kind_value;
            beats = beats_value;
            gap_percent = gap_value;
            errors = ERRORS_RATE;
            rate = 0.0;
            count = 0;
            last_column = 143;
        endfunction
    endclass

    // CODEWORD RECORD
    class codeword;
        int tag;
        word_t channel [COLUMNS];
        decode_result alternatives [$];
        int unsigned candidates;      // bit per alternative still consistent with what was seen
        longint first_cycle;
        int beats;
        bit sector_started;
        bit sector_done;
        bit status_done;
        bit discarded;
        bit failed;
        bit contrasting;              // its outcome differs under the settings it is contrasted with
        int sector_beat;

        function new(int tag_value);
            tag = tag_value;
            candidates = 0;
            first_cycle = -1;
            beats = 0;
            sector_started = 0;
            sector_done = 0;
            status_done = 0;
            discarded = 0;
            failed = 0;
            contrasting = 0;
            sector_beat = 0;
        endfunction

        function void add_alternative(settings_t settings);
            foreach (alternatives[n])
                if (alternatives[n].settings == settings)
                    return;
            alternatives.push_back(ldpc_code::decode(channel, settings));
            candidates |= 1 << (alternatives.size() - 1);
        endfunction

        function bit open_for_settings();
            return !discarded && !sector_started && !status_done;
        endfunction

        function int first_candidate();
            foreach (alternatives[n])
                if (candidates[n])
                    return n;
            return 0;
        endfunction
    endclass

endpackage
