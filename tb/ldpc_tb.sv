`timescale 1ns / 1ps

module ldpc_tb;

    import ldpc_bench_pkg::*;

    localparam real WORKLOAD_ERROR_RATE = 2.93e-3;          // the model's raw error rate for three iterations on average
    localparam int WORKLOAD_CODEWORDS = 160;
    localparam int WARM_CODEWORDS = 16;
    localparam real THROUGHPUT_GOAL = 113.0;
    localparam real RING_PERIOD_NS = 10.0;
    localparam real RING_PHASE_NS = 3.217;
    localparam longint STATUS_LATENCY_BOUND = 1000;         // core cycles from an unload grant to its status word, outputs ready
    localparam int POLL_LIMIT = 400;                        // ring reads before a poll gives up
    localparam int FAILURES_SHOWN = 40;
    localparam real CORE_SKEW_NS = 0.1;
    localparam real RING_SKEW_NS = 1.0;

    // PINS
    logic         core_clk;
    logic         ring_clk;
    logic         core_rst_n;
    logic         ring_rst_n;

    logic         cw_in_valid;
    wire          cw_in_ready;
    logic         cw_in_first;
    logic [127:0] cw_in_data;
    logic [7:0]   cw_in_tag;

    wire          sec_out_valid;
    logic         sec_out_ready;
    wire          sec_out_first;
    wire          sec_out_last;
    wire  [127:0] sec_out_data;
    wire  [7:0]   sec_out_tag;

    wire          sts_out_valid;
    logic         sts_out_ready;
    wire  [7:0]   sts_out_tag;
    wire          sts_out_pass;
    wire  [5:0]   sts_out_iters;

    logic         ring_in_valid;
    logic [31:0]  ring_in_data;
    wire          ring_out_valid;
    wire  [31:0]  ring_out_data;

    logic         scan_en;
    logic         scan_mode;
    logic [11:0]  scan_in;
    wire  [11:0]  scan_out;

    ldpc_top dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .cw_in_valid    (cw_in_valid),
        .cw_in_ready    (cw_in_ready),
        .cw_in_first    (cw_in_first),
        .cw_in_data     (cw_in_data),
        .cw_in_tag      (cw_in_tag),
        .sec_out_valid  (sec_out_valid),
        .sec_out_ready  (sec_out_ready),
        .sec_out_first  (sec_out_first),
        .sec_out_last   (sec_out_last),
        .sec_out_data   (sec_out_data),
        .sec_out_tag    (sec_out_tag),
        .sts_out_valid  (sts_out_valid),
        .sts_out_ready  (sts_out_ready),
        .sts_out_tag    (sts_out_tag),
        .sts_out_pass   (sts_out_pass),
        .sts_out_iters  (sts_out_iters),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // RUN STATE
    string  test_name = "";
    int     failures = 0;
    longint watchdog_cycles = 400000;
    real    core_period_ns = 0.943;
    longint core_cycle = 0;
    longint ring_cycle = 0;

    int     answered = 0;
    int     discarded = 0;

    function automatic void fail(string what);
        failures++;
        if (failures <= FAILURES_SHOWN)
            $display("BENCH FAIL %s (core cycle %0d, %0t)", what, core_cycle, $realtime);
        else if (failures == FAILURES_SHOWN + 1)
            $display("ldpc_tb: further failures are counted but not shown");
    endfunction

    task automatic finish_run();
        $display("ldpc_tb: test %s, %0d codewords answered, %0d discarded, %0d failures, %0d core cycles",
                 test_name, answered, discarded, failures, core_cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures in test %s", failures, test_name);
        $finish;
    endtask

    // CLOCKS
    initial begin
        int period_ps;
        int high_ps;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.943;
        period_ps = int'(core_period_ns * 1000.0);
        high_ps = period_ps / 2;
        core_clk = 1'b0;
        forever begin
            #((period_ps - high_ps) / 1000.0);
            core_cycle++;
            core_clk = 1'b1;
            #(high_ps / 1000.0);
            core_clk = 1'b0;
        end
    end

    // The ring clock starts at an odd phase and its period is no multiple of the core's, so the two drift.
    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE_NS);
        forever begin
            ring_cycle++;
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    initial begin
        #1;
        forever begin
            if (core_cycle > watchdog_cycles) begin
                fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
                finish_run();
            end
            #1000;
        end
    end

    // TAGS AND RECORDS
    int      free_tags [$];
    codeword in_flight [int];        // by tag, from the first accepted beat until both answers are in
    codeword retired [int];          // discarded codewords, whose tags are never reused
    codeword accepted_order [$];     // complete codewords by first-beat acceptance
    int      serial_count = 0;

    function automatic int allocate_tag();
        if (free_tags.size() == 0) begin
            fail("bench ran out of free tags");
            return 0;
        end
        return free_tags.pop_front();
    endfunction

    // SETTINGS THE CORE MAY APPLY TO THE NEXT LOAD
    settings_t ring_settings = RESET_SETTINGS;     // ring registers as written
    settings_t possible_settings [$];              // oldest first, the last is the ring's
    settings_t contrast_settings = RESET_SETTINGS;
    bit        contrast_on = 0;
    int        contrast_hits = 0;                  // answered codewords whose outcome tells the contrast settings apart

    // STATUS LOG SINCE THE LAST CORE RESET
    typedef struct {
        bit     pass;
        int     iters;
        longint cycle;
    } status_entry_t;

    status_entry_t status_log [$];
    int status_failed_seen = 0;
    int status_passed_seen = 0;

    // INPUT DRIVER
    typedef enum {SHOWN_NOTHING, SHOWN_RECORD, SHOWN_STRAY, SHOWN_RESET_STRAY} shown_t;

    input_job job_queue [$];
    input_job current_job = null;
    codeword  current_record = null;
    int       current_beat = 0;
    int       idle_left = 0;
    bit       driver_busy = 0;
    bit       core_reset_hold = 1;
    shown_t   shown = SHOWN_NOTHING;

    function automatic bit clears_in_first_pass(codeword record);
        foreach (record.alternatives[n])
            if (!record.alternatives[n].pass || record.alternatives[n].iters != 1)
                return 0;
        return 1;
    endfunction

    function automatic codeword make_codeword(input_job job);
        codeword record;
        int tries;
        record = new(allocate_tag());
        tries = 0;
        do begin
            ldpc_code::random_codeword(record.channel);
            case (job.errors)
                ERRORS_RATE: ldpc_code::add_errors_at_rate(record.channel, job.rate);
                ERRORS_ONE_ROW: ldpc_code::add_row_pattern(record.channel, job.count, ldpc_code::draw_below(LANES));
                default: ldpc_code::add_errors_counted(record.channel, job.count, job.last_column);
            endcase
            record.alternatives.delete();
            record.candidates = 0;
            if (job.beats == COLUMNS)
                foreach (possible_settings[n])
                    record.add_alternative(possible_settings[n]);
            tries++;
        end while (job.errors == ERRORS_FIRST_PASS && !clears_in_first_pass(record) && tries < 200);
        if (job.errors == ERRORS_FIRST_PASS && !clears_in_first_pass(record))
            fail($sformatf("no codeword with %0d errors that the reference clears in the first pass", job.count));
        if (job.errors == ERRORS_ONE_ROW)
            foreach (record.alternatives[n])
                if (record.alternatives[n].pass || record.alternatives[n].iters != ldpc_code::limit_of(record.alternatives[n].settings))
                    fail($sformatf("codeword with a syndrome in row %0d does not run to the limit in the reference", job.count));

        if (contrast_on && job.beats == COLUMNS && possible_settings.size() == 1) begin
            decode_result other;
            other = ldpc_code::decode(record.channel, contrast_settings);
            record.contrasting = !other.same_outcome(record.alternatives[0]);
        end
        return record;
    endfunction

    function automatic void retire(codeword record);
        record.discarded = 1;
        retired[record.tag] = record;
        if (in_flight.exists(record.tag))
            in_flight.delete(record.tag);
        if (record.beats != 0)
            discarded++;
    endfunction

    function automatic void beat_taken();
        if (shown == SHOWN_STRAY) begin
            current_beat++;
            if (current_beat == current_job.beats)
                current_job = null;
            return;
        end
        if (shown != SHOWN_RECORD)
            return;
        if (current_beat == 0) begin
            current_record.first_cycle = core_cycle;
            in_flight[current_record.tag] = current_record;
            if (current_job.beats == COLUMNS) begin
                accepted_order.push_back(current_record);
                serial_count++;
            end
        end
        current_record.beats++;
        current_beat++;
        if (current_beat == current_job.beats) begin
            if (current_job.beats < COLUMNS)
                retire(current_record);
            current_job = null;
            current_record = null;
        end
    endfunction

    function automatic void present_beat();
        shown = SHOWN_NOTHING;
        if (current_job == null) begin
            if (job_queue.size() == 0) begin
                driver_busy = 0;
                cw_in_valid <= 1'b0;
                cw_in_first <= 1'b0;
                return;
            end
            current_job = job_queue.pop_front();
            current_beat = 0;
            idle_left = current_job.beats;
            if (current_job.kind == JOB_CODEWORD)
                current_record = make_codeword(current_job);
        end
        driver_busy = 1;

        if (current_job.kind == JOB_IDLE || $urandom_range(99, 0) < current_job.gap_percent) begin
            cw_in_valid <= 1'b0;
            cw_in_first <= 1'($urandom);
            cw_in_data <= {$urandom, $urandom, $urandom, $urandom};
            if (current_job.kind == JOB_IDLE) begin
                idle_left--;
                if (idle_left <= 0)
                    current_job = null;
            end
            return;
        end

        cw_in_valid <= 1'b1;
        if (current_job.kind == JOB_STRAY) begin
            shown = SHOWN_STRAY;
            cw_in_first <= 1'b0;
            cw_in_data <= {$urandom, $urandom, $urandom, $urandom};
            cw_in_tag <= 8'($urandom);
        end else begin
            shown = SHOWN_RECORD;
            cw_in_first <= current_beat == 0;
            cw_in_data <= current_record.channel[current_beat];
            cw_in_tag <= current_beat == 0 ? 8'(current_record.tag) : 8'($urandom);
        end
    endfunction

    function automatic void abandon_job();
        if (current_record != null)
            if (current_record.beats == 0)
                retire(current_record);
        current_job = null;
        current_record = null;
    endfunction

    // Inputs change a skew after the clock edge, because a process that resumes on the edge can
    // otherwise update them before the design has sampled the old values. A beat that is offered
    // and not taken stays offered, except the stray beats of a reset.
    initial begin
        cw_in_valid = 1'b0;
        cw_in_first = 1'b0;
        cw_in_data = '0;
        cw_in_tag = '0;
        forever begin
            @(posedge core_clk);
            if (cw_in_valid && cw_in_ready)
                beat_taken();
            else if (cw_in_valid && (shown == SHOWN_RECORD || shown == SHOWN_STRAY) && !core_reset_hold)
                continue;

            #(CORE_SKEW_NS);
            if (core_reset_hold) begin
                abandon_job();
                driver_busy = 1;
                shown = SHOWN_RESET_STRAY;
                cw_in_valid <= 1'b1;
                cw_in_first <= 1'b0;
                cw_in_data <= {$urandom, $urandom, $urandom, $urandom};
                cw_in_tag <= 8'($urandom);
            end else begin
                present_beat();
            end
        end
    end

    function automatic void queue_job(input_job job);
        job_queue.push_back(job);
        driver_busy = 1;
    endfunction

    function automatic void queue_codeword(real rate, int gap = 0);
        input_job job;
        job = new(JOB_CODEWORD, COLUMNS, gap);
        job.rate = rate;
        queue_job(job);
    endfunction

    function automatic void queue_counted(int count, int last_column, int gap = 0, bit first_pass = 0);
        input_job job;
        job = new(JOB_CODEWORD, COLUMNS, gap);
        job.errors = first_pass ? ERRORS_FIRST_PASS : ERRORS_COUNTED;
        job.count = count;
        job.last_column = last_column;
        queue_job(job);
    endfunction

    function automatic void queue_one_row(int row, int gap = 0);
        input_job job;
        job = new(JOB_CODEWORD, COLUMNS, gap);
        job.errors = ERRORS_ONE_ROW;
        job.count = row;
        queue_job(job);
    endfunction

    function automatic void queue_cut(int beats, int gap = 0);
        input_job job;
        job = new(JOB_CODEWORD, beats, gap);
        job.rate = 1.0e-3;
        queue_job(job);
    endfunction

    function automatic void queue_stray(int beats, int gap = 0);
        input_job job;
        job = new(JOB_STRAY, beats, gap);
        queue_job(job);
    endfunction

    function automatic void queue_idle(int cycles);
        input_job job;
        job = new(JOB_IDLE, cycles, 0);
        queue_job(job);
    endfunction

    // error rates from clean to failing at the default limit
    function automatic real random_rate();
        int pick;
        pick = $urandom_range(99, 0);
        if (pick < 20)
            return 0.0;
        if (pick < 45)
            return 1.0e-3;
        if (pick < 70)
            return 2.5e-3;
        if (pick < 88)
            return 5.0e-3;
        return 1.2e-2;
    endfunction

    task automatic wait_driver_idle();
        while (driver_busy || job_queue.size() != 0)
            @(posedge core_clk);
    endtask

    task automatic wait_accepted(int count);
        while (serial_count < count)
            @(posedge core_clk);
    endtask

    // OUTPUT READY DRIVER
    typedef enum {READY_ALWAYS, READY_RANDOM, READY_ONE_IN_16, READY_PAUSE_AFTER_LAST} ready_mode_t;

    ready_mode_t sector_ready_mode = READY_ALWAYS;
    int          sector_ready_percent = 100;
    int          status_ready_percent = 100;
    bit          sector_hold_low = 0;
    bit          status_hold_low = 0;
    int          sector_stall_left = 0;
    int          status_stall_left = 0;
    int          pause_left = 0;

    function automatic bit random_ready(int percent, inout int stall_left);
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if ($urandom_range(999, 0) < 4) begin
            stall_left = $urandom_range(300, 20);
            return 1'b0;
        end
        return $urandom_range(99, 0) < percent;
    endfunction

    initial begin
        sec_out_ready = 1'b1;
        sts_out_ready = 1'b1;
        forever begin
            @(posedge core_clk);
            if (sec_out_valid && sec_out_ready && sec_out_last)
                pause_left = 8;
            #(CORE_SKEW_NS);
            if (core_reset_hold) begin
                sec_out_ready <= 1'b1;
                sts_out_ready <= 1'b1;
            end else begin
                if (sector_hold_low)
                    sec_out_ready <= 1'b0;
                else
                    case (sector_ready_mode)
                        READY_ALWAYS: sec_out_ready <= 1'b1;
                        READY_RANDOM: sec_out_ready <= random_ready(sector_ready_percent, sector_stall_left);
                        READY_ONE_IN_16: sec_out_ready <= (core_cycle + 1) % 16 != 0;
                        READY_PAUSE_AFTER_LAST: sec_out_ready <= pause_left == 0;
                    endcase
                if (status_hold_low)
                    sts_out_ready <= 1'b0;
                else if (status_ready_percent >= 100)
                    sts_out_ready <= 1'b1;
                else
                    sts_out_ready <= random_ready(status_ready_percent, status_stall_left);
            end
            if (pause_left > 0)
                pause_left--;
        end
    end

    // CORE MONITOR
    longint  core_reset_k = -1;       // first edge that samples core_rst_n low
    longint  core_reset_m = -1;       // first edge that samples it high again
    bit      core_reset_cleared = 0;
    bit      core_monitor_on = 0;
    bit      ready_watch = 0;
    int      ready_drops = 0;
    codeword current_sector = null;
    bit      sector_skip = 0;
    longint  sector_first_cycle = 0;
    longint  sector_spans [$];        // cycles from first to last beat of each sector
    int      sector_order [$];        // tags of sectors whose status has not come yet
    int      status_order [$];        // tags of status words whose sector has not come yet

    logic         last_sec_valid = 0;
    logic         last_sec_ready = 0;
    logic [137:0] last_sec_beat = '0;
    logic         last_sts_valid = 0;
    logic         last_sts_ready = 0;
    logic [14:0]  last_sts_word = '0;

    function automatic void collapse_settings();
        settings_t newest;
        newest = possible_settings[$];
        possible_settings.delete();
        possible_settings.push_back(newest);
    endfunction

    function automatic void discard_in_flight();
        codeword records [$];
        foreach (in_flight[tag])
            records.push_back(in_flight[tag]);
        foreach (records[n])
            retire(records[n]);
        current_sector = null;
        sector_skip = 0;
        sector_order.delete();
        status_order.delete();
        status_log.delete();
        collapse_settings();
    endfunction

    function automatic codeword answer_for(int tag, string what);
        if (in_flight.exists(tag)) begin
            if (in_flight[tag].beats < COLUMNS) begin
                fail($sformatf("%s for tag %0d, whose codeword has only %0d beats", what, tag, in_flight[tag].beats));
                return null;
            end
            return in_flight[tag];
        end
        if (retired.exists(tag))
            fail($sformatf("%s for tag %0d, whose codeword was discarded", what, tag));
        else
            fail($sformatf("%s with tag %0d, which is not in flight", what, tag));
        return null;
    endfunction

    function automatic void check_order(int tag, bit is_status);
        int other;
        if (is_status) begin
            if (sector_order.size() == 0) begin
                status_order.push_back(tag);
                return;
            end
            other = sector_order.pop_front();
        end else begin
            if (status_order.size() == 0) begin
                sector_order.push_back(tag);
                return;
            end
            other = status_order.pop_front();
        end
        if (other != tag)
            fail($sformatf("status and sector order differ: %s tag %0d pairs with tag %0d",
                           is_status ? "status" : "sector", tag, other));
    endfunction

    function automatic void complete_if_done(codeword record);
        if (record.sector_done && record.status_done) begin
            in_flight.delete(record.tag);
            free_tags.push_back(record.tag);
            answered++;
            if (record.contrasting)
                contrast_hits++;
        end
    endfunction

    task automatic take_sector_beat();
        codeword record;
        int unsigned matching;

        if (sec_out_first) begin
            if (current_sector != null)
                fail($sformatf("sector of tag %0d starts at beat %0d of the sector of tag %0d",
                               sec_out_tag, current_sector.sector_beat, current_sector.tag));
            current_sector = null;
            sector_skip = 0;
            record = answer_for(int'(sec_out_tag), "sector");
            if (record == null) begin
                sector_skip = 1;
                return;
            end
            if (record.sector_started) begin
                fail($sformatf("second sector for tag %0d", sec_out_tag));
                sector_skip = 1;
                return;
            end
            record.sector_started = 1;
            record.sector_beat = 0;
            sector_first_cycle = core_cycle;
            current_sector = record;
            check_order(record.tag, 0);
        end else if (current_sector == null) begin
            if (!sector_skip)
                fail($sformatf("sector beat without a first beat, tag %0d", sec_out_tag));
            sector_skip = 1;
            return;
        end

        record = current_sector;
        if (sec_out_tag != 8'(record.tag))
            fail($sformatf("tag changes from %0d to %0d at sector beat %0d", record.tag, sec_out_tag, record.sector_beat));
        if (sec_out_last != (record.sector_beat == SECTOR_COLUMNS - 1))
            fail($sformatf("sec_out_last is %0d at beat %0d of tag %0d", sec_out_last, record.sector_beat, record.tag));

        matching = 0;
        foreach (record.alternatives[n])
            if (record.candidates[n] && record.alternatives[n].hd[record.sector_beat] == sec_out_data)
                matching[n] = 1'b1;
        if (matching == 0) begin
            if (!record.failed) begin
                decode_result expected;
                expected = record.alternatives[record.first_candidate()];
                fail($sformatf("sector data of tag %0d beat %0d: %0d of 128 lanes differ from the reference (pass %0d, iters %0d)",
                               record.tag, record.sector_beat,
                               $countones(expected.hd[record.sector_beat] ^ sec_out_data), expected.pass, expected.iters));
            end
            record.failed = 1;
        end else begin
            record.candidates = matching;
        end

        record.sector_beat++;
        if (record.sector_beat == SECTOR_COLUMNS) begin
            record.sector_done = 1;
            current_sector = null;
            sector_spans.push_back(core_cycle - sector_first_cycle + 1);
            complete_if_done(record);
        end
    endtask

    task automatic take_status();
        codeword record;
        int unsigned matching;
        status_entry_t entry;

        record = answer_for(int'(sts_out_tag), "status");
        if (record == null)
            return;
        if (record.status_done) begin
            fail($sformatf("second status for tag %0d", sts_out_tag));
            return;
        end
        record.status_done = 1;
        entry.pass = sts_out_pass;
        entry.iters = int'(sts_out_iters);
        entry.cycle = core_cycle;
        status_log.push_back(entry);
        if (sts_out_pass)
            status_passed_seen++;
        else
            status_failed_seen++;

        matching = 0;
        foreach (record.alternatives[n])
            if (record.candidates[n] && record.alternatives[n].pass == sts_out_pass && record.alternatives[n].iters == int'(sts_out_iters))
                matching[n] = 1'b1;
        if (matching == 0) begin
            decode_result expected;
            string choices;
            expected = record.alternatives[record.first_candidate()];
            choices = "";
            if (record.alternatives.size() > 1)
                choices = $sformatf(" (first of %0d settings it may have)", record.alternatives.size());
            fail($sformatf("status of tag %0d: pass %0d iters %0d, reference pass %0d iters %0d%s",
                           record.tag, sts_out_pass, sts_out_iters, expected.pass, expected.iters, choices));
            record.failed = 1;
        end else begin
            record.candidates = matching;
        end
        check_order(record.tag, 1);
        complete_if_done(record);
    endtask

    always @(posedge core_clk) begin
        bit quiet;
        bit settling;

        // reset edges
        if (!core_rst_n && core_reset_k < 0)
            core_reset_k = core_cycle;
        if (core_rst_n && core_reset_k >= 0 && core_reset_m < 0)
            core_reset_m = core_cycle;
        quiet = core_reset_k >= 0 && core_cycle >= core_reset_k + 3 && (core_reset_m < 0 || core_cycle <= core_reset_m + 2);
        settling = core_reset_k >= 0 && core_cycle >= core_reset_k && (core_reset_m < 0 || core_cycle <= core_reset_m + 3);

        // transfers
        if (quiet) begin
            if (!core_reset_cleared) begin
                core_reset_cleared = 1;
                core_monitor_on = 1;
                discard_in_flight();
            end
            if (cw_in_valid && cw_in_ready)
                fail($sformatf("cw_in transfer at edge k+%0d of a core reset", core_cycle - core_reset_k));
            if (sec_out_valid && sec_out_ready)
                fail($sformatf("sec_out transfer at edge k+%0d of a core reset", core_cycle - core_reset_k));
            if (sts_out_valid && sts_out_ready)
                fail($sformatf("sts_out transfer at edge k+%0d of a core reset", core_cycle - core_reset_k));
        end else if (core_monitor_on) begin
            if (sec_out_valid && sec_out_ready)
                take_sector_beat();
            if (sts_out_valid && sts_out_ready)
                take_status();
        end

        // valid held until taken
        if (core_monitor_on && !settling) begin
            if (last_sec_valid && !last_sec_ready
                && (!sec_out_valid || last_sec_beat != {sec_out_first, sec_out_last, sec_out_tag, sec_out_data}))
                fail($sformatf("sector beat of tag %0d withdrawn or changed before it was taken", last_sec_beat[135:128]));
            if (last_sts_valid && !last_sts_ready
                && (!sts_out_valid || last_sts_word != {sts_out_tag, sts_out_pass, sts_out_iters}))
                fail($sformatf("status of tag %0d withdrawn or changed before it was taken", last_sts_word[14:7]));
        end

        // input ready after a reset and at full rate
        if (core_reset_m >= 0 && core_cycle == core_reset_m + 8 && !cw_in_ready)
            fail("cw_in_ready still low at edge m+8 of a core reset");

        if (ready_watch && !cw_in_ready) begin
            ready_drops++;
            if (ready_drops <= 3)
                fail("cw_in_ready low with clean codewords at the full input rate");
        end

        last_sec_valid = sec_out_valid;
        last_sec_ready = sec_out_ready;
        last_sec_beat = {sec_out_first, sec_out_last, sec_out_tag, sec_out_data};
        last_sts_valid = sts_out_valid;
        last_sts_ready = sts_out_ready;
        last_sts_word = {sts_out_tag, sts_out_pass, sts_out_iters};
    end

    // RING MONITOR
    typedef enum {EXPECT_IDLE, EXPECT_WORD, EXPECT_ANY} ring_expect_t;

    longint       ring_reset_k = -1;
    longint       ring_reset_m = -1;
    bit           ring_monitor_on = 0;
    ring_expect_t ring_expect = EXPECT_ANY;
    logic [31:0]  ring_expect_word = '0;
    logic [31:0]  ring_expect_mask = '0;
    bit           ring_expect_ctrl_read = 0;
    longint       snapshot_request_cycle = -1;    // core cycle at which the last snapshot request reached the decoder

    function automatic void settings_written();
        if (possible_settings[$] != ring_settings)
            possible_settings.push_back(ring_settings);
        foreach (in_flight[tag])
            if (in_flight[tag].open_for_settings() && in_flight[tag].alternatives.size() != 0)
                in_flight[tag].add_alternative(ring_settings);
        if (current_record != null)
            if (current_record.beats == 0 && current_record.alternatives.size() != 0)
                current_record.add_alternative(ring_settings);
    endfunction

    // Registers hold only their fields, so bits above them are not judged. CTRL and the
    // counters are judged by the test that reads them.
    function automatic void serve_expectation(logic [31:0] word);
        logic [7:0] address;
        address = word[23:16];
        ring_expect_word = word;
        ring_expect_mask = '1;
        ring_expect_ctrl_read = 0;
        if (word[30] || address >= 8'h20)
            return;
        ring_expect_word[30] = 1'b1;
        if (word[31]) begin
            if (address < 8'h08) begin
                ring_settings.thresh[3*address +: 3] = word[2:0];
                settings_written();
            end else if (address == 8'h08) begin
                ring_settings.limit = word[5:0];
                settings_written();
            end else if (address == 8'h09 && word[0]) begin
                snapshot_request_cycle = core_cycle;
            end
        end else if (address < 8'h08) begin
            ring_expect_word[15:0] = 16'(ring_settings.thresh[3*address +: 3]);
            ring_expect_mask[15:0] = 16'h0007;
        end else if (address == 8'h08) begin
            ring_expect_word[15:0] = 16'(ring_settings.limit);
            ring_expect_mask[15:0] = 16'h003f;
        end else if (address <= 8'h0f) begin
            ring_expect_mask[15:0] = 16'h0000;
            ring_expect_ctrl_read = address == 8'h09;
        end else begin
            ring_expect_word[15:0] = 16'h0000;
        end
    endfunction

    always @(posedge ring_clk) begin
        bit quiet;

        // reset edges
        if (!ring_rst_n && ring_reset_k < 0)
            ring_reset_k = ring_cycle;
        if (ring_rst_n && ring_reset_k >= 0 && ring_reset_m < 0)
            ring_reset_m = ring_cycle;
        quiet = ring_reset_k >= 0 && ring_cycle >= ring_reset_k + 3 && (ring_reset_m < 0 || ring_cycle <= ring_reset_m + 2);
        if (quiet)
            ring_monitor_on = 1;
        if (ring_reset_k >= 0 && ring_cycle == ring_reset_k + 3) begin
            ring_settings = RESET_SETTINGS;
            settings_written();
        end
        if (ring_reset_m >= 0 && ring_cycle == ring_reset_m + 3)
            collapse_settings();

        // word that arrived at the last edge
        if (ring_monitor_on) begin
            if (quiet) begin
                if (ring_out_valid || ring_out_data != 32'h0)
                    fail($sformatf("ring output valid %0d data %08h at edge k+%0d of a ring reset",
                                   ring_out_valid, ring_out_data, ring_cycle - ring_reset_k));
            end else begin
                case (ring_expect)
                    EXPECT_IDLE:
                        if (ring_out_valid || ring_out_data != 32'h0)
                            fail($sformatf("idle ring cycle leaves as valid %0d data %08h", ring_out_valid, ring_out_data));
                    EXPECT_WORD:
                        if (!ring_out_valid || (ring_out_data & ring_expect_mask) != (ring_expect_word & ring_expect_mask))
                            fail($sformatf("ring word %08h leaves as valid %0d data %08h (mask %08h)",
                                           ring_expect_word, ring_out_valid, ring_out_data, ring_expect_mask));
                        else if (ring_expect_ctrl_read && !ring_out_data[1])
                            collapse_settings();
                    default: ;
                endcase
            end
        end

        // word arriving now
        if (ring_reset_k >= 0 && ring_cycle >= ring_reset_k + 2 && (ring_reset_m < 0 || ring_cycle <= ring_reset_m + 1)) begin
            ring_expect = EXPECT_IDLE;
        end else if (ring_reset_m >= 0 && ring_cycle == ring_reset_m + 2) begin
            ring_expect = ring_in_valid ? EXPECT_WORD : EXPECT_IDLE;
            ring_expect_word = ring_in_data;
            ring_expect_mask = '1;
            ring_expect_ctrl_read = 0;
        end else if (!ring_monitor_on)
            ring_expect = EXPECT_ANY;
        else if (ring_in_valid) begin
            ring_expect = EXPECT_WORD;
            serve_expectation(ring_in_data);
        end else
            ring_expect = EXPECT_IDLE;
    end

    // RING DRIVER
    // Words are queued by ticket and sent back to back. A word driven after edge e arrives at
    // e+1, and its answer is read at e+2.
    logic [31:0] ring_queue [$];
    logic [31:0] ring_answer_log [int];
    longint      ring_arrival_log [int];
    int          ring_pipe [$];            // tickets driven after the last two edges, -1 for none
    int          ring_tickets = 0;
    int          ring_sent = 0;
    bit          ring_hold = 0;            // a ring reset drives the pins itself

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        forever begin
            @(posedge ring_clk);
            if (ring_pipe.size() == 2) begin
                int done;
                done = ring_pipe.pop_front();
                if (done >= 0)
                    ring_answer_log[done] = ring_out_data;
            end
            if (ring_pipe.size() == 1 && ring_pipe[0] >= 0)
                ring_arrival_log[ring_pipe[0]] = core_cycle;
            #(RING_SKEW_NS);
            if (ring_hold) begin
                ring_pipe.push_back(-1);
            end else if (ring_queue.size() != 0) begin
                ring_in_valid = 1'b1;
                ring_in_data = ring_queue.pop_front();
                ring_pipe.push_back(ring_sent);
                ring_sent++;
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = $urandom;
                ring_pipe.push_back(-1);
            end
        end
    end

    function automatic bit ring_idle();
        foreach (ring_pipe[n])
            if (ring_pipe[n] >= 0)
                return 0;
        return ring_pipe.size() == 2;
    endfunction

    task automatic ring_transfer(input logic [31:0] words [$], output logic [31:0] responses [$], output longint arrivals [$]);
        int first;
        int last;
        first = ring_tickets;
        last = ring_tickets + words.size() - 1;
        ring_tickets += words.size();
        foreach (words[n])
            ring_queue.push_back(words[n]);
        while (!ring_answer_log.exists(last))
            @(posedge ring_clk);
        responses.delete();
        arrivals.delete();
        for (int t = first; t <= last; t++) begin
            responses.push_back(ring_answer_log[t]);
            arrivals.push_back(ring_arrival_log[t]);
            ring_answer_log.delete(t);
            ring_arrival_log.delete(t);
        end
    endtask

    function automatic logic [31:0] ring_word(bit write, logic [7:0] address, logic [15:0] data);
        return {write, 1'b0, 6'($urandom), address, write ? data : 16'($urandom)};
    endfunction

    task automatic ring_single(input logic [31:0] word, output logic [31:0] response, output longint arrival);
        logic [31:0] words [$];
        logic [31:0] responses [$];
        longint arrivals [$];
        words.push_back(word);
        ring_transfer(words, responses, arrivals);
        response = responses[0];
        arrival = arrivals[0];
    endtask

    task automatic ring_write(logic [7:0] address, logic [15:0] data);
        logic [31:0] response;
        longint arrival;
        ring_single(ring_word(1, address, data), response, arrival);
    endtask

    task automatic ring_read(logic [7:0] address, output logic [15:0] data);
        logic [31:0] response;
        longint arrival;
        ring_single(ring_word(0, address, 16'h0), response, arrival);
        data = response[15:0];
    endtask

    task automatic wait_settings_in_core(string where);
        logic [15:0] control;
        for (int n = 0; n < POLL_LIMIT; n++) begin
            ring_read(8'h09, control);
            if (!control[1])
                return;
        end
        fail($sformatf("CTRL bit 1 still set after %0d reads (%s)", POLL_LIMIT, where));
    endtask

    // Writes the registers that differ, back to back, and reads CTRL in the next ring cycle.
    task automatic write_settings(settings_t settings, string where);
        logic [31:0] words [$];
        logic [31:0] responses [$];
        longint arrivals [$];
        for (int i = 0; i < 8; i++)
            if (settings.thresh[3*i +: 3] != ring_settings.thresh[3*i +: 3])
                words.push_back(ring_word(1, 8'(i), 16'(settings.thresh[3*i +: 3])));
        if (settings.limit != ring_settings.limit)
            words.push_back(ring_word(1, 8'h08, 16'(settings.limit)));
        if (words.size() == 0)
            return;
        words.push_back(ring_word(0, 8'h09, 16'h0));
        ring_transfer(words, responses, arrivals);
        if (!responses[$][1])
            fail($sformatf("CTRL bit 1 clear in the ring cycle after a settings write (%s)", where));
    endtask

    task automatic check_registers(settings_t settings, string where);
        logic [31:0] words [$];
        logic [31:0] responses [$];
        longint arrivals [$];
        for (int i = 0; i <= 8; i++)
            words.push_back(ring_word(0, 8'(i), 16'h0));
        ring_transfer(words, responses, arrivals);
        for (int i = 0; i < 8; i++)
            if (responses[i][2:0] != settings.thresh[3*i +: 3])
                fail($sformatf("THRESH%0d reads %0d, expected %0d (%s)", i, responses[i][2:0], settings.thresh[3*i +: 3], where));
        if (responses[8][5:0] != settings.limit)
            fail($sformatf("LIMIT reads %0d, expected %0d (%s)", responses[8][5:0], settings.limit, where));
    endtask

    // COUNTER SNAPSHOTS
    typedef struct {
        longint passed;
        longint failed;
        longint iters;
        longint request_cycle;
        longint done_cycle;
    } snapshot_t;

    task automatic read_snapshot(inout snapshot_t snapshot);
        logic [31:0] words [$];
        logic [31:0] responses [$];
        longint arrivals [$];
        for (int n = 0; n < 6; n++)
            words.push_back(ring_word(0, 8'h0a + 8'(n), 16'h0));
        ring_transfer(words, responses, arrivals);
        snapshot.passed = longint'({responses[1][15:0], responses[0][15:0]});
        snapshot.failed = longint'({responses[3][15:0], responses[2][15:0]});
        snapshot.iters = longint'({responses[5][15:0], responses[4][15:0]});
    endtask

    task automatic poll_snapshot(inout snapshot_t snapshot, input string where);
        logic [31:0] response;
        longint arrival;
        snapshot.done_cycle = -1;
        for (int n = 0; n < POLL_LIMIT && snapshot.done_cycle < 0; n++) begin
            ring_single(ring_word(0, 8'h09, 16'h0), response, arrival);
            if (!response[0])
                snapshot.done_cycle = arrival;
        end
        if (snapshot.done_cycle < 0) begin
            fail($sformatf("snapshot still pending after %0d reads (%s)", POLL_LIMIT, where));
            snapshot.done_cycle = core_cycle;
        end
        read_snapshot(snapshot);
    endtask

    task automatic take_snapshot(output snapshot_t snapshot, input string where);
        logic [31:0] words [$];
        logic [31:0] responses [$];
        longint arrivals [$];
        words.push_back(ring_word(1, 8'h09, 16'h0001));
        words.push_back(ring_word(0, 8'h09, 16'h0));
        words.push_back(ring_word(0, 8'h0a, 16'h0));
        words.push_back(ring_word(0, 8'h09, 16'h0));
        ring_transfer(words, responses, arrivals);
        snapshot.request_cycle = arrivals[0];
        if (!responses[1][0])
            fail($sformatf("CTRL bit 0 clear in the ring cycle after a snapshot request (%s)", where));

        // Pending in the cycle after the counter read means pending during it.
        if (responses[3][0] && responses[2][15:0] != 16'h0)
            fail($sformatf("PASSED reads %04h while a snapshot is pending (%s)", responses[2][15:0], where));
        poll_snapshot(snapshot, where);
    endtask

    // The snapshot was taken between the request and the read that saw it done, and the
    // counters grow at unload grants, whose status words leave in grant order.
    function automatic void judge_snapshot(snapshot_t snapshot, string where);
        int low;
        int high;
        int count;
        longint passed;
        longint iters;
        low = 0;
        high = 0;
        foreach (status_log[n]) begin
            if (status_log[n].cycle < snapshot.request_cycle)
                low++;
            if (status_log[n].cycle <= snapshot.done_cycle + STATUS_LATENCY_BOUND)
                high++;
        end
        count = int'(snapshot.passed + snapshot.failed);
        if (count < low || count > high) begin
            fail($sformatf("snapshot counts %0d passed and %0d failed, outside %0d to %0d codewords (%s)",
                           snapshot.passed, snapshot.failed, low, high, where));
            return;
        end
        passed = 0;
        iters = 0;
        for (int n = 0; n < count; n++) begin
            passed += status_log[n].pass;
            iters += longint'(status_log[n].iters);
        end
        if (snapshot.passed != passed || snapshot.iters != iters)
            fail($sformatf("snapshot of %0d codewords has PASSED %0d ITERS %0d, expected %0d and %0d (%s)",
                           count, snapshot.passed, snapshot.iters, passed, iters, where));
    endfunction

    task automatic check_counters_quiet(string where);
        snapshot_t snapshot;
        take_snapshot(snapshot, where);
        snapshot.request_cycle = core_cycle + 1;
        snapshot.done_cycle = core_cycle - STATUS_LATENCY_BOUND;
        judge_snapshot(snapshot, where);
    endtask

    function automatic int input_beats();
        if (current_record == null)
            return 0;
        return current_record.beats;
    endfunction

    function automatic int output_beats();
        if (current_sector == null)
            return 0;
        return current_sector.sector_beat;
    endfunction

    // RESETS
    task automatic pulse_core_reset(longint low_cycles, real assert_phase, real release_phase, bit snapshot_during);
        $display("ldpc_tb: core reset with %0d codewords in flight, at input beat %0d and sector beat %0d",
                 in_flight.size(), input_beats(), output_beats());
        @(posedge core_clk);
        #(core_period_ns * assert_phase);
        core_reset_hold = 1;
        core_rst_n = 1'b0;
        if (snapshot_during) begin
            ring_write(8'h09, 16'h0001);
        end
        while (core_reset_k < 0 || core_cycle < core_reset_k + low_cycles)
            @(posedge core_clk);
        #(core_period_ns * release_phase);
        core_rst_n = 1'b1;
        core_reset_hold = 0;
        while (core_reset_m < 0 || core_cycle < core_reset_m + 9)
            @(posedge core_clk);
        core_reset_k = -1;
        core_reset_m = -1;
        core_reset_cleared = 0;
    endtask

    // Reads of LIMIT arrive at every edge from before the reset through m+2, and a read of
    // CTRL at m+3, the first edge after the reset ends.
    task automatic pulse_ring_reset(longint low_cycles, output logic [15:0] first_control);
        ring_hold = 1;
        while (!ring_idle())
            @(posedge ring_clk);
        @(posedge ring_clk);
        #(RING_SKEW_NS);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(0, 8'h08, 16'h0);
        #(RING_PERIOD_NS * 0.41 - RING_SKEW_NS);
        ring_rst_n = 1'b0;
        while (ring_reset_k < 0 || ring_cycle < ring_reset_k + low_cycles) begin
            @(posedge ring_clk);
            #(RING_SKEW_NS);
            ring_in_data = ring_word(0, 8'h08, 16'h0);
        end
        #(RING_PERIOD_NS * 0.63 - RING_SKEW_NS);
        ring_rst_n = 1'b1;
        forever begin
            @(posedge ring_clk);
            if (ring_reset_m >= 0 && ring_cycle == ring_reset_m + 4)
                break;
            #(RING_SKEW_NS);
            if (ring_reset_m >= 0 && ring_cycle == ring_reset_m + 3) begin
                ring_in_valid = 1'b0;
                ring_in_data = '0;
            end else if (ring_reset_m >= 0 && ring_cycle == ring_reset_m + 2) begin
                ring_in_data = ring_word(0, 8'h09, 16'h0);
            end else begin
                ring_in_data = ring_word(0, 8'h08, 16'h0);
            end
        end
        first_control = ring_out_data[15:0];
        if (!ring_out_valid || !ring_out_data[30])
            fail("ring access in the first cycle after a ring reset is not served");
        ring_reset_k = -1;
        ring_reset_m = -1;
        ring_hold = 0;
    endtask

    // DRAIN AND THROUGHPUT
    task automatic drain(string where, longint limit_cycles = 60000);
        longint start;
        wait_driver_idle();
        start = core_cycle;
        while (in_flight.size() != 0 && core_cycle - start < limit_cycles)
            @(posedge core_clk);
        if (in_flight.size() != 0) begin
            int listed;
            listed = 0;
            foreach (in_flight[tag]) begin
                if (listed < 8)
                    fail($sformatf("codeword tag %0d never answered (sector %0d of 128 beats, status %0d) (%s)",
                                   tag, in_flight[tag].sector_beat, in_flight[tag].status_done, where));
                listed++;
            end
        end
        repeat (300)
            @(posedge core_clk);
    endtask

    function automatic real window_rate(int first, int last);
        longint cycles;
        cycles = accepted_order[last].first_cycle - accepted_order[first].first_cycle;
        return real'(SECTOR_BITS) * real'(last - first) / real'(cycles);
    endfunction

    function automatic real mean_iters(int first, int last);
        longint sum;
        sum = 0;
        for (int n = first; n <= last; n++)
            sum += longint'(accepted_order[n].alternatives[0].iters);
        return real'(sum) / real'(last - first + 1);
    endfunction

    function automatic void judge_throughput(int first, int last, string where, bit figure);
        real rate;
        if (accepted_order.size() <= last) begin
            fail($sformatf("throughput window %0d to %0d is past the %0d codewords taken (%s)",
                           first, last, accepted_order.size(), where));
            return;
        end
        rate = window_rate(first, last);
        $display("ldpc_tb: %s: %.2f data bits per cycle over codewords %0d to %0d (%0d cycles, %.2f iterations on average)",
                 where, rate, first, last, accepted_order[last].first_cycle - accepted_order[first].first_cycle,
                 mean_iters(first, last));
        if (figure) begin
            $display("FIGURE data_bits_per_cycle %.2f", rate);
            $display("FIGURE window_start_ns %.1f", accepted_order[first].first_cycle * core_period_ns);
            $display("FIGURE window_end_ns %.1f", accepted_order[last].first_cycle * core_period_ns);
        end
        if (rate < THROUGHPUT_GOAL) begin
            longint sum;
            sum = 0;
            foreach (sector_spans[n])
                sum += sector_spans[n];
            fail($sformatf("%s: %.2f data bits per cycle, below %.0f (%0d sectors so far, %.1f cycles from first to last beat on average)",
                           where, rate, THROUGHPUT_GOAL, sector_spans.size(), real'(sum) / real'(sector_spans.size())));
        end
    endfunction

    function automatic settings_t make_settings(int t0, int t1, int t2, int t3, int t4, int t5, int t6, int t7, int limit);
        settings_t settings;
        settings.thresh = {3'(t7), 3'(t6), 3'(t5), 3'(t4), 3'(t3), 3'(t2), 3'(t1), 3'(t0)};
        settings.limit = 6'(limit);
        return settings;
    endfunction

    // TESTS
    task automatic test_random();
        bit ring_done;
        ring_done = 0;
        watchdog_cycles = 150000;
        sector_ready_mode = READY_RANDOM;
        sector_ready_percent = 70;
        status_ready_percent = 60;
        for (int n = 0; n < 60; n++) begin
            queue_codeword(random_rate(), $urandom_range(40, 0));
            if ($urandom_range(9, 0) == 0)
                queue_idle($urandom_range(400, 20));
        end

        // Ring traffic beside the codewords: reads, rewrites of the same values, unserved words
        // and addresses without a register.
        fork
            begin
                while (!ring_done) begin
                    logic [15:0] value;
                    logic [7:0] address;
                    int pick;
                    pick = $urandom_range(5, 0);
                    address = 8'($urandom_range(8, 0));
                    case (pick)
                        0: ring_read(address, value);
                        1: ring_write(address, address == 8'h08 ? 16'(ring_settings.limit) : 16'(ring_settings.thresh[3*address +: 3]));
                        2: ring_write(8'h10 + 8'($urandom_range(15, 0)), 16'($urandom));
                        3: ring_read(8'h10 + 8'($urandom_range(15, 0)), value);
                        4: begin
                            logic [31:0] word;
                            logic [31:0] response;
                            longint arrival;
                            word = $urandom;
                            if (word[30] == 1'b0 && word[23:16] < 8'h20)
                                word[23] = 1'b1;
                            ring_single(word, response, arrival);
                        end
                        default: repeat ($urandom_range(6, 1)) @(posedge ring_clk);
                    endcase
                end
            end
        join_none

        drain("random");
        ring_done = 1;
        repeat (40)
            @(posedge ring_clk);
        check_registers(RESET_SETTINGS, "random");
        check_counters_quiet("random");
        if (status_failed_seen == 0 || status_passed_seen == 0)
            fail($sformatf("random traffic gave %0d passed and %0d failed codewords, both kinds are needed",
                           status_passed_seen, status_failed_seen));
    endtask

    task automatic test_workload();
        watchdog_cycles = 60000;
        for (int n = 0; n < WORKLOAD_CODEWORDS; n++)
            queue_codeword(WORKLOAD_ERROR_RATE);
        wait_driver_idle();
        judge_throughput(WARM_CODEWORDS, WORKLOAD_CODEWORDS - 1, "workload", 1);
        drain("workload");
        $display("FIGURE cycles %0d", core_cycle);
        check_counters_quiet("workload");
    endtask

    task automatic test_limit();
        settings_t low_limit;
        string problem;
        int first;
        int failing;
        int clean;
        watchdog_cycles = 150000;

        // syndromes in one block row
        problem = ldpc_code::solve_row_patterns();
        if (problem != "") begin
            fail({"syndromes in one block row: ", problem});
            return;
        end

        // limit 10, two codewords at the limit overtaken by clean ones under a status stall
        // The engines take turns from engine 0 after the reset and clean codewords finish in load
        // order, so the two slow ones move every engine to another place in the completion queue.
        // The status stall holds the grants while the queue wraps, so a backlog stands behind it.
        low_limit = RESET_SETTINGS;
        low_limit.limit = 6'd10;
        write_settings(low_limit, "limit 10");
        wait_settings_in_core("limit 10");
        queue_one_row(0);
        queue_one_row(1);
        for (int n = 0; n < 22; n++)
            queue_codeword(0.0);
        while (status_log.size() < 2)
            @(posedge core_clk);
        status_hold_low = 1;
        wait_driver_idle();
        repeat (1500)
            @(posedge core_clk);
        status_hold_low = 0;
        drain("limit 10");

        // limit 3, heavy, moderate and clean codewords
        low_limit.limit = 6'd3;
        write_settings(low_limit, "limit 3");
        wait_settings_in_core("limit 3");
        check_registers(ring_settings, "limit 3");
        sector_ready_mode = READY_RANDOM;
        sector_ready_percent = 85;
        status_ready_percent = 85;
        first = accepted_order.size();
        for (int n = 0; n < 30; n++) begin
            case (n % 5)
                0, 3: queue_codeword(1.2e-2, 10);
                1: queue_codeword(0.0, 10);
                2: queue_codeword(2.5e-3, 10);
                default: queue_counted(2, 143, 10);
            endcase
        end
        drain("limit 3");
        failing = 0;
        clean = 0;
        for (int n = first; n < accepted_order.size(); n++) begin
            if (!accepted_order[n].alternatives[0].pass && accepted_order[n].alternatives[0].iters == 3)
                failing++;
            if (accepted_order[n].alternatives[0].iters == 1)
                clean++;
        end
        if (failing < 5 || clean < 5)
            fail($sformatf("limit run had %0d codewords failing at the limit and %0d finishing in one pass", failing, clean));

        // limit 1
        low_limit.limit = 6'd1;
        write_settings(low_limit, "limit 1");
        wait_settings_in_core("limit 1");
        for (int n = 0; n < 10; n++)
            queue_codeword(n % 2 == 1 ? 1.2e-2 : 5.0e-4, 10);
        drain("limit 1");

        // limit 4, every block row alone unsatisfied in every slot
        // These codewords flip no bit, so only a stop check that misses a row lets one pass. At
        // limit 4 a slot is busy for longer than its engine takes to be given four loads, so every
        // slot is used, in a fixed order, and the row moves on by one each round of 16.
        low_limit.limit = 6'd4;
        write_settings(low_limit, "limit 4");
        wait_settings_in_core("limit 4");
        sector_ready_mode = READY_ALWAYS;
        status_ready_percent = 100;
        for (int round = 0; round < ROWS; round++)
            for (int n = 0; n < ROWS; n++)
                queue_one_row((n + round) % ROWS);
        drain("limit 4");
        check_counters_quiet("limit");
    endtask

    task automatic test_settings();
        snapshot_t snapshot;
        settings_t first_change;
        settings_t second_change;
        watchdog_cycles = 150000;
        first_change = make_settings(5, 5, 4, 4, 3, 3, 3, 3, 7);
        second_change = make_settings(5, 5, 3, 4, 4, 4, 2, 2, 12);

        for (int n = 0; n < 60; n++)
            queue_codeword(n % 3 == 0 ? 6.0e-3 : 3.5e-3, $urandom_range(20, 0));

        // first change
        wait_accepted(8);
        write_settings(first_change, "first change");
        check_registers(first_change, "first change");
        contrast_settings = RESET_SETTINGS;
        wait_settings_in_core("first change");
        contrast_on = 1;

        // snapshot in traffic
        wait_accepted(24);
        take_snapshot(snapshot, "in traffic");

        // second change
        wait_accepted(30);
        contrast_on = 0;
        write_settings(second_change, "second change");
        check_registers(second_change, "second change");
        contrast_settings = first_change;
        wait_settings_in_core("second change");
        contrast_on = 1;

        // counters and read-only addresses
        drain("settings");
        contrast_on = 0;
        judge_snapshot(snapshot, "snapshot in traffic");
        $display("ldpc_tb: %0d codewords after a settings change tell the old and new settings apart", contrast_hits);
        check_counters_quiet("settings");
        begin
            snapshot_t again;
            snapshot_t earlier;
            read_snapshot(earlier);
            ring_write(8'h0a, 16'h5a5a);
            ring_write(8'h0c, 16'ha5a5);
            ring_write(8'h0e, 16'h1234);
            read_snapshot(again);
            if (again.passed != earlier.passed || again.failed != earlier.failed || again.iters != earlier.iters)
                fail("a write to a counter address changed the snapshot");
        end
        if (contrast_hits < 3)
            fail($sformatf("only %0d codewords after a settings change tell the old and new settings apart", contrast_hits));
    endtask

    task automatic test_stall();
        watchdog_cycles = 80000;
        sector_ready_mode = READY_ONE_IN_16;
        for (int n = 0; n < WORKLOAD_CODEWORDS + 30; n++)
            queue_codeword(WORKLOAD_ERROR_RATE);
        wait_accepted(WORKLOAD_CODEWORDS);
        judge_throughput(WARM_CODEWORDS, WORKLOAD_CODEWORDS - 1, "stall, sec_out_ready low 1 in 16", 0);

        // status stalled
        status_hold_low = 1;
        repeat (2000)
            @(posedge core_clk);
        status_hold_low = 0;
        drain("stall");

        // sector output stalled in mid-sector
        // The sector buffer takes two whole sectors behind the stalled one, and each of those unloads
        // is granted with its status word, so at least two status words leave ahead of their sectors.
        sector_ready_mode = READY_ALWAYS;
        for (int n = 0; n < 24; n++)
            queue_codeword(0.0);
        while (output_beats() < 40)
            @(posedge core_clk);
        sector_hold_low = 1;
        repeat (1500)
            @(posedge core_clk);
        if (status_order.size() < 2)
            fail($sformatf("%0d status words ahead of their sectors after a long sector stall, at least 2 expected",
                           status_order.size()));
        sector_hold_low = 0;
        drain("stall, sector output held");
        check_counters_quiet("stall");
    endtask

    task automatic test_pause();
        watchdog_cycles = 60000;
        sector_ready_mode = READY_PAUSE_AFTER_LAST;
        for (int n = 0; n < WORKLOAD_CODEWORDS; n++)
            queue_codeword(WORKLOAD_ERROR_RATE);
        wait_driver_idle();
        judge_throughput(WARM_CODEWORDS, WORKLOAD_CODEWORDS - 1, "pause of 8 cycles after each sector", 0);
        drain("pause");
        check_counters_quiet("pause");
    endtask

    task automatic test_core_reset();
        settings_t programmed;
        snapshot_t snapshot;
        watchdog_cycles = 150000;
        programmed = make_settings(5, 4, 4, 4, 4, 3, 3, 3, 6);
        write_settings(programmed, "core reset");
        wait_settings_in_core("core reset");
        sector_ready_mode = READY_RANDOM;
        sector_ready_percent = 90;
        status_ready_percent = 90;
        contrast_settings = RESET_SETTINGS;
        contrast_on = 1;

        // MID-CODEWORD, SNAPSHOT REQUESTED JUST BEFORE
        for (int n = 0; n < 60; n++)
            queue_codeword(n % 4 == 0 ? 1.0e-2 : 3.0e-3, 5);
        while (status_log.size() < 4)
            @(posedge core_clk);
        while (input_beats() < 60)
            @(posedge core_clk);
        job_queue.delete();
        for (int n = 0; n < 14; n++)
            queue_codeword(n % 4 == 0 ? 1.0e-2 : 3.0e-3, 5);
        snapshot_request_cycle = -1;
        fork
            ring_write(8'h09, 16'h0001);
        join_none
        while (snapshot_request_cycle < 0)
            @(posedge core_clk);
        pulse_core_reset(6, 0.37, 0.71, 0);

        // The ring cannot have seen the request done before the core reset took hold, so the
        // snapshot holds the counters as they are after the reset.
        snapshot.request_cycle = core_cycle;
        poll_snapshot(snapshot, "request just before a core reset");
        judge_snapshot(snapshot, "request just before a core reset");
        check_registers(programmed, "after core reset, mid-codeword");
        wait_settings_in_core("after core reset, mid-codeword");

        // MID-SECTOR, SNAPSHOT REQUESTED DURING THE RESET, STRAY BEATS AFTER
        while (output_beats() < 40)
            @(posedge core_clk);
        job_queue.delete();
        queue_stray(5, 0);
        for (int n = 0; n < 14; n++)
            queue_codeword(n % 4 == 0 ? 1.0e-2 : 3.0e-3, 5);
        pulse_core_reset(12, 0.53, 0.29, 1);
        snapshot.request_cycle = core_cycle;
        poll_snapshot(snapshot, "request during a core reset");
        judge_snapshot(snapshot, "request during a core reset");
        check_registers(programmed, "after core reset, mid-sector");
        wait_settings_in_core("after core reset, mid-sector");

        // MID-TRAFFIC, LONG PULSE
        wait_accepted(serial_count + 6);
        job_queue.delete();
        for (int n = 0; n < 20; n++)
            queue_codeword(n % 4 == 0 ? 1.0e-2 : 3.0e-3, 0);
        pulse_core_reset(40, 0.81, 0.44, 0);
        drain("core reset");
        contrast_on = 0;
        $display("ldpc_tb: %0d codewords tell the programmed settings from the reset values", contrast_hits);
        check_registers(programmed, "after core reset, mid-traffic");
        check_counters_quiet("core reset");
        if (contrast_hits < 3)
            fail($sformatf("only %0d codewords tell the programmed settings from the reset values", contrast_hits));
    endtask

    task automatic test_ring_reset();
        settings_t programmed;
        logic [15:0] control;
        watchdog_cycles = 150000;
        programmed = make_settings(5, 5, 4, 4, 4, 3, 3, 3, 5);
        write_settings(programmed, "ring reset");
        wait_settings_in_core("ring reset");
        sector_ready_mode = READY_RANDOM;
        sector_ready_percent = 90;

        for (int n = 0; n < 45; n++)
            queue_codeword(n % 3 == 0 ? 1.0e-2 : 3.5e-3, $urandom_range(10, 0));
        // reset with a snapshot request pending
        wait_accepted(12);
        ring_write(8'h09, 16'h0001);
        pulse_ring_reset(5, control);
        if (control[0])
            fail("CTRL bit 0 still set after a ring reset");
        contrast_settings = programmed;
        contrast_on = 1;
        // reset values in use
        check_registers(RESET_SETTINGS, "after ring reset");
        wait_settings_in_core("after ring reset");
        drain("ring reset");
        contrast_on = 0;
        $display("ldpc_tb: %0d codewords after the ring reset tell the reset values from the programmed ones", contrast_hits);
        if (discarded != 0)
            fail($sformatf("%0d codewords lost across a ring reset", discarded));
        check_counters_quiet("ring reset");
        if (contrast_hits < 3)
            fail($sformatf("only %0d codewords after the ring reset tell the reset values from the programmed ones", contrast_hits));
    endtask

    task automatic test_refill();
        localparam int COUNT = 64;
        watchdog_cycles = 40000;

        // clean codewords and codewords that clear in the first pass, alternately
        for (int n = 0; n < COUNT; n++) begin
            if (n % 2 == 0)
                queue_codeword(0.0);
            else
                queue_counted($urandom_range(3, 1), n % 4 == 1 ? 40 : 143, 0, 1);
        end
        // no ready gap after warm-up
        wait_accepted(4);
        ready_watch = 1;
        while (serial_count < COUNT || current_record != null)
            @(posedge core_clk);
        ready_watch = 0;
        drain("refill");
        foreach (accepted_order[n])
            if (accepted_order[n].alternatives[0].iters != 1)
                fail($sformatf("refill codeword tag %0d needs %0d iterations", accepted_order[n].tag, accepted_order[n].alternatives[0].iters));
        check_counters_quiet("refill");
    endtask

    task automatic test_framing();
        watchdog_cycles = 60000;
        sector_ready_mode = READY_RANDOM;
        sector_ready_percent = 80;

        // stray beats after reset, early first beats and stray beats between codewords
        queue_stray(10, 30);
        queue_codeword(1.0e-3, 10);
        queue_cut(70, 10);
        queue_codeword(2.0e-3, 10);
        queue_codeword(0.0, 0);
        queue_stray(5, 0);
        queue_codeword(2.0e-3, 20);
        queue_cut(143, 0);
        queue_codeword(1.0e-3, 0);
        queue_cut(1, 0);
        queue_codeword(1.0e-3, 0);
        queue_cut(1, 0);
        queue_cut(2, 0);
        queue_codeword(0.0, 0);
        queue_stray(1, 0);
        queue_codeword(3.0e-3, 30);
        queue_stray(150, 10);
        queue_codeword(1.0e-3, 0);
        queue_cut(100, 0);
        queue_cut(143, 20);
        queue_codeword(2.0e-3, 0);
        drain("framing");
        if (answered != 10)
            fail($sformatf("framing run answered %0d codewords, expected 10", answered));

        // core reset in mid-codeword, a first beat in the first cycle after it
        queue_codeword(0.0, 0);
        queue_codeword(1.0e-3, 0);
        while (serial_count < 12 || input_beats() < 50)
            @(posedge core_clk);
        job_queue.delete();
        queue_codeword(1.0e-3, 0);
        queue_stray(3, 0);
        queue_codeword(2.0e-3, 10);
        pulse_core_reset(4, 0.61, 0.52, 0);
        drain("framing after a core reset");
        if (answered != 12)
            fail($sformatf("framing run answered %0d codewords, expected 12", answered));
        check_counters_quiet("framing");
    endtask

    task automatic test_threshold();
        settings_t low;
        int first;
        int returns;
        watchdog_cycles = 80000;
        // thresholds 0 and 1, limit 0
        low = make_settings(0, 1, 0, 1, 1, 0, 1, 0, 0);
        write_settings(low, "threshold");
        check_registers(low, "threshold");
        wait_settings_in_core("threshold");
        sector_ready_mode = READY_RANDOM;
        sector_ready_percent = 85;
        for (int n = 0; n < 16; n++)
            queue_codeword(n % 3 == 0 ? 0.0 : (n % 3 == 1 ? 1.0e-3 : 4.0e-3), 5);
        drain("threshold, limit 0");
        foreach (accepted_order[n])
            if (accepted_order[n].alternatives[0].iters != 1)
                fail("limit 0 gives more than one iteration in the reference");

        // limit 4
        low.limit = 6'd4;
        write_settings(low, "threshold, limit 4");
        wait_settings_in_core("threshold, limit 4");
        for (int n = 0; n < 16; n++)
            queue_codeword(n % 2 == 0 ? 1.0e-3 : 3.0e-3, 5);
        drain("threshold, limit 4");
        check_registers(low, "threshold end");

        // thresholds 0 and 1 between fours, limit 8
        // Bits flipped at the low thresholds often have three unsatisfied checks in the next
        // iteration, where threshold 4 must count the mismatch to flip them back.
        first = accepted_order.size();
        low = make_settings(1, 4, 0, 4, 1, 4, 0, 4, 8);
        write_settings(low, "threshold, fours");
        check_registers(low, "threshold, fours");
        wait_settings_in_core("threshold, fours");
        for (int n = 0; n < 16; n++)
            queue_codeword(6.0e-3, 5);
        drain("threshold, fours");
        returns = 0;
        for (int n = first; n < accepted_order.size(); n++)
            returns += accepted_order[n].alternatives[0].returns_at_four;
        $display("ldpc_tb: %0d flips back at threshold 4 in the reference", returns);
        if (returns < 1000)
            fail($sformatf("only %0d flips back at threshold 4 in the reference, 1000 wanted", returns));
        check_counters_quiet("threshold");
    endtask

    // START
    localparam int CASE_LINES = 1 + COLUMNS + SECTOR_COLUMNS;
    localparam int CASES_MAX = 32;

    logic [39:0]  matrix_entries [COLUMNS];
    word_t        codeword_lines [BASE_CODEWORDS*COLUMNS];
    logic [128:0] case_lines [CASES_MAX*CASE_LINES];     // bit 128 marks a line that the file did not fill

    // Each case is a settings word (pass in bit 32, iters in 45:40), the channel words and the sector.
    task automatic check_reference_cases();
        int cases;
        for (int n = 0; n < CASES_MAX * CASE_LINES; n++)
            case_lines[n] = {1'b1, 128'h0};
        $readmemh("tests/cases/decode_cases.hex", case_lines);
        cases = 0;
        while (cases < CASES_MAX && !case_lines[cases*CASE_LINES][128]) begin
            word_t channel [COLUMNS];
            settings_t settings;
            decode_result result;
            logic [128:0] head;
            int wrong;
            head = case_lines[cases*CASE_LINES];
            settings.thresh = head[23:0];
            settings.limit = head[29:24];
            for (int c = 0; c < COLUMNS; c++)
                channel[c] = case_lines[cases*CASE_LINES + 1 + c][127:0];
            result = ldpc_code::decode(channel, settings);
            wrong = 0;
            for (int c = 0; c < SECTOR_COLUMNS; c++)
                if (result.hd[c] != case_lines[cases*CASE_LINES + 1 + COLUMNS + c][127:0])
                    wrong++;
            if (result.pass != head[32] || result.iters != int'(head[45:40]) || wrong != 0)
                fail($sformatf("reference decoder on model case %0d: pass %0d iters %0d with %0d sector words wrong, model pass %0d iters %0d",
                               cases, result.pass, result.iters, wrong, head[32], head[45:40]));
            cases++;
        end
        if (cases == 0)
            fail("no model decode cases read");
        else
            $display("ldpc_tb: reference decoder checked on %0d model decode cases", cases);
    endtask

    task automatic load_tables();
        string problem;
        for (int c = 0; c < COLUMNS; c++)
            matrix_entries[c] = 40'h80_0000_0000;
        for (int n = 0; n < BASE_CODEWORDS * COLUMNS; n++)
            codeword_lines[n] = '0;
        $readmemh("tests/cases/matrix.hex", matrix_entries);
        $readmemh("tests/cases/codewords.hex", codeword_lines);
        problem = ldpc_code::load_matrix(matrix_entries);
        if (problem == "")
            problem = ldpc_code::load_base_codewords(codeword_lines);
        if (problem != "") begin
            fail({"test data: ", problem});
            finish_run();
        end
    endtask

    initial begin
        int seed;
        string stream_name;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        possible_settings.push_back(RESET_SETTINGS);

        // seeds and tags
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        // The stall and pause runs draw the same codewords as the workload.
        stream_name = test_name == "stall" || test_name == "pause" ? "workload" : test_name;
        seed = 1;
        for (int n = 0; n < stream_name.len(); n++)
            seed = seed * 31 + int'(stream_name[n]);
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        ldpc_code::seed_stream(longint'(seed));
        for (int t = 0; t < 256; t++)
            free_tags.push_back(t);
        for (int t = 255; t > 0; t--) begin
            int other;
            int kept;
            other = $urandom_range(t, 0);
            kept = free_tags[t];
            free_tags[t] = free_tags[other];
            free_tags[other] = kept;
        end

        load_tables();
        if (test_name == "random")
            check_reference_cases();

        // both resets from time zero, released at odd phases
        repeat (3)
            @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.29);
        ring_rst_n = 1'b1;
        repeat (20)
            @(posedge core_clk);
        #(core_period_ns * 0.43);
        core_rst_n = 1'b1;
        core_reset_hold = 0;
        while (core_reset_m < 0 || core_cycle < core_reset_m + 9)
            @(posedge core_clk);
        core_reset_k = -1;
        core_reset_m = -1;
        core_reset_cleared = 0;
        while (ring_reset_m < 0 || ring_cycle < ring_reset_m + 3)
            @(posedge ring_clk);
        ring_reset_k = -1;
        ring_reset_m = -1;
        check_registers(RESET_SETTINGS, "after reset");

        case (test_name)
            "random": test_random();
            "workload": test_workload();
            "limit": test_limit();
            "settings": test_settings();
            "stall": test_stall();
            "pause": test_pause();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "refill": test_refill();
            "framing": test_framing();
            "threshold": test_threshold();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
