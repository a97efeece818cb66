// Testbench of the scatter side, with models of the router and the gather side
`timescale 1ns/1ps

module bin_side_tb;

    parameter NUM_BINS = 16;
    localparam MAX_PAIRS = 16384;
    localparam GATHER_CREDITS = 8;

    // Options
    reg [8*16-1:0] test;
    integer seed;
    integer first_seed;
    integer beats_per_pass;
    integer passes;
    integer spill_ready_percent;
    integer refill_valid_percent;
    integer edge_valid_percent;
    integer junk_percent;
    integer credit_delay;
    integer done_delay;

    // Clock and ports
    reg clk;
    reg rst_n;
    reg scan_en;

    reg          edge_valid;
    wire         edge_ready;
    reg  [255:0] edge_data;
    reg  [3:0]   edge_keep;
    reg          edge_cfg;
    reg          edge_last;

    wire         spill_valid;
    reg          spill_ready;
    wire [255:0] spill_data;
    wire [4:0]   spill_bin;
    wire [23:0]  spill_index;

    wire         refill_req_valid;
    reg          refill_req_ready;
    wire [4:0]   refill_req_bin;
    wire [24:0]  refill_req_count;

    reg          refill_valid;
    wire         refill_ready;
    reg  [255:0] refill_data;
    reg  [4:0]   refill_bin;
    reg  [23:0]  refill_index;

    reg          gather_credit;
    reg          gather_bin_done;
    reg          gather_pass_done;
    reg          gather_acc_ready;

    initial clk = 1'b0;
    always #0.625 clk = ~clk;

`include "tests/scatter/bin_side_wiring.vh"

    assign gw_credit = gather_credit;
    assign bin_done = gather_bin_done;
    assign pass_done = gather_pass_done;
    assign acc_ready = gather_acc_ready;

    integer errors;
    integer cycle;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // Reference: configuration rules and the pairs of each bin
    reg [31:0] shadow_base;
    reg [4:0]  shadow_bins;
    reg [31:0] active_base;
    reg [4:0]  active_bins;
    reg        pass_open;
    reg [31:0] pair_value [0:NUM_BINS*MAX_PAIRS-1];
    reg [9:0]  pair_local [0:NUM_BINS*MAX_PAIRS-1];
    integer    pair_count [0:NUM_BINS-1];
    integer    pass_pairs;
    integer    passes_done;

    function [4:0] clamp_bins;
        input [4:0] field;
        begin
            if (field == 5'd0)
                clamp_bins = 5'd1;
            else if (field > NUM_BINS)
                clamp_bins = NUM_BINS;
            else
                clamp_bins = field;
        end
    endfunction

    function [255:0] expected_word;
        input integer bin;
        input integer word;
        integer k;
        integer p;
        begin
            expected_word = 256'd0;
            for (k = 0; k < 4; k = k + 1) begin
                p = 4 * word + k;
                if (p < pair_count[bin]) begin
                    expected_word[64*k +: 32] = pair_value[bin*MAX_PAIRS+p];
                    expected_word[64*k+32 +: 10] = pair_local[bin*MAX_PAIRS+p];
                    expected_word[64*k+48] = 1'b1;
                end
            end
        end
    endfunction

    task take_beat;
        input [255:0] data;
        input [3:0]   keep;
        input         cfg;
        input         last;
        integer i;
        reg [31:0] offset;
        integer bin;
        begin
            if (cfg) begin
                shadow_base = data[31:0];
                shadow_bins = clamp_bins(data[100:96]);
                if (!pass_open) begin
                    active_base = shadow_base;
                    active_bins = shadow_bins;
                end
            end else begin
                for (i = 0; i < 4; i = i + 1) begin
                    offset = data[64*i+32 +: 32] - active_base;
                    if (keep[i] && offset < 1024 * active_bins) begin
                        bin = offset[14:10];
                        pair_value[bin*MAX_PAIRS+pair_count[bin]] = data[64*i +: 32];
                        pair_local[bin*MAX_PAIRS+pair_count[bin]] = offset[9:0];
                        pair_count[bin] = pair_count[bin] + 1;
                        pass_pairs = pass_pairs + 1;
                    end
                end
            end
            if (!cfg || last)
                pass_open = 1'b1;
        end
    endtask

    task reference_clear;
        integer b;
        begin
            for (b = 0; b < NUM_BINS; b = b + 1)
                pair_count[b] = 0;
            pass_pairs = 0;
        end
    endtask

    // Beat generator
    integer beat_number;
    integer pass_number;
    integer lane_bins [0:3];
    reg [31:0] pass_base;
    reg [4:0]  pass_bins_field;
    integer    pass_bins;
    integer    pass_beats;

    task choose_pass;
        begin
            pass_base = $random(seed);
            if (test == "lanes" || test == "random" || test == "onebin")
                pass_bins_field = NUM_BINS;
            else if (test == "empty")
                pass_bins_field = (pass_number == 0) ? 5'd0 : 5'd31;
            else
                pass_bins_field = 1 + ({$random(seed)} % NUM_BINS);
            pass_bins = clamp_bins(pass_bins_field);
            if (test == "empty")
                pass_beats = 0;
            else
                pass_beats = beats_per_pass;
        end
    endtask

    task make_beat;
        output [255:0] data;
        output [3:0]   keep;
        output         cfg;
        output         last;
        integer i;
        integer j;
        integer bin;
        integer taken;
        reg [31:0] local_index;
        begin
            data = 256'd0;
            cfg = 1'b0;
            keep = 4'b1111;
            if (beat_number == 0) begin
                cfg = 1'b1;
                data[31:0] = pass_base;
                data[63:32] = $random(seed);
                data[95:64] = $random(seed);
                data[100:96] = pass_bins_field;
                data[255:101] = {5{$random(seed)}};
                keep = $random(seed);
            end else begin
                for (i = 0; i < 4; i = i + 1) begin
                    if (test == "lanes")
                        bin = i;
                    else if (test == "onebin")
                        bin = 0;
                    else if (test == "random") begin
                        bin = {$random(seed)} % pass_bins;
                        taken = 1;
                        while (taken) begin
                            taken = 0;
                            for (j = 0; j < i; j = j + 1)
                                if (lane_bins[j] == bin)
                                    taken = 1;
                            if (taken)
                                bin = {$random(seed)} % pass_bins;
                        end
                    end else
                        bin = {$random(seed)} % pass_bins;
                    lane_bins[i] = bin;
                    local_index = {$random(seed)} % 1024;
                    data[64*i +: 32] = $random(seed);
                    data[64*i+32 +: 32] = pass_base + 1024 * bin + local_index;
                    if (test == "partial" && ({$random(seed)} % 10) == 0)
                        data[64*i+32 +: 32] = pass_base + 1024 * pass_bins + ({$random(seed)} % 100000);
                end
                if (test == "partial" || test == "pressure")
                    keep = $random(seed);
            end
            last = (beat_number == pass_beats);
            if (test == "partial" && beat_number == pass_beats / 2 && pass_beats > 2) begin
                cfg = 1'b1;
                data[100:96] = 5'd1;
            end
        end
    endtask

    // Edge stream driver
    reg     generating;
    reg     offered;
    reg     window_open;
    integer first_accept;
    integer last_accept;
    integer window_pairs;
    reg [255:0] beat_data_next;
    reg [3:0]   beat_keep_next;
    reg         beat_cfg_next;
    reg         beat_last_next;

    always @(posedge clk) begin
        if (edge_valid && edge_ready) begin
            take_beat(edge_data, edge_keep, edge_cfg, edge_last);
            if (!edge_cfg && window_open) begin
                if (first_accept < 0)
                    first_accept = cycle;
                last_accept = cycle;
                window_pairs = window_pairs + (edge_keep[0] + edge_keep[1] + edge_keep[2] + edge_keep[3]);
            end
            if (edge_last)
                window_open = 1'b0;
            edge_valid <= 1'b0;
            offered = 1'b0;
        end
        if (!offered && generating && rst_n) begin
            if (({$random(seed)} % 100) < edge_valid_percent) begin
                make_beat(beat_data_next, beat_keep_next, beat_cfg_next, beat_last_next);
                edge_valid <= 1'b1;
                edge_data <= beat_data_next;
                edge_keep <= beat_keep_next;
                edge_cfg <= beat_cfg_next;
                edge_last <= beat_last_next;
                offered = 1'b1;
                if (beat_last_next) begin
                    pass_number = pass_number + 1;
                    beat_number = 0;
                    if (pass_number == passes)
                        generating = 1'b0;
                    else
                        choose_pass;
                end else begin
                    beat_number = beat_number + 1;
                end
            end
        end
    end

    // Router: spill store
    reg [255:0] router_word [0:NUM_BINS*4096-1];
    integer     router_spilled [0:NUM_BINS-1];

    always @(posedge clk) begin
        spill_ready <= ({$random(seed)} % 100) < spill_ready_percent;
        if (spill_valid && spill_ready && rst_n) begin
            if (spill_index != router_spilled[spill_bin])
                fail("spill index out of order");
            else if (spill_data != expected_word(spill_bin, spill_index))
                fail("spill word differs");
            if (4 * (spill_index + 32) >= pair_count[spill_bin])
                fail("spill of a word among the newest 32");
            router_word[spill_bin*4096+spill_index] <= spill_data;
            router_spilled[spill_bin] = router_spilled[spill_bin] + 1;
        end
    end

    // Router: requests and refill answers in request order, with stray beats
    integer request_bin [0:63];
    integer request_count [0:63];
    integer request_head;
    integer request_tail;
    integer answer_index;
    integer last_request_bin;
    reg     sending_junk;
    integer junk_kind;

    always @(posedge clk) begin
        refill_req_ready <= ({$random(seed)} % 100) < 70;
        if (refill_req_valid && refill_req_ready && rst_n) begin
            if ($signed({27'd0, refill_req_bin}) <= last_request_bin)
                fail("refill requests out of bin order");
            if (refill_req_count != router_spilled[refill_req_bin] || refill_req_count == 0)
                fail("refill count differs from spilled words");
            if (spill_valid || u_spill.count != 0)
                fail("refill request before every spill beat was accepted");
            last_request_bin = refill_req_bin;
            request_bin[request_tail % 64] = refill_req_bin;
            request_count[request_tail % 64] = refill_req_count;
            request_tail = request_tail + 1;
        end
    end

    // Refill rate of each bin, first to last accepted word of that bin
    integer refill_first [0:NUM_BINS-1];
    integer refill_last [0:NUM_BINS-1];
    integer refill_words [0:NUM_BINS-1];
    integer refill_word_total;
    integer refill_cycle_total;

    always @(posedge clk) begin
        if (refill_valid && refill_ready) begin
            if (!sending_junk) begin
                if (refill_words[refill_bin] == 0)
                    refill_first[refill_bin] = cycle;
                refill_last[refill_bin] = cycle;
                refill_words[refill_bin] = refill_words[refill_bin] + 1;
                answer_index = answer_index + 1;
                if (answer_index == request_count[request_head % 64]) begin
                    answer_index = 0;
                    request_head = request_head + 1;
                end
            end
            refill_valid <= 1'b0;
        end
        if (!rst_n) begin
            refill_valid <= 1'b0;
        end else if (!refill_valid || refill_ready) begin
            if (({$random(seed)} % 100) < junk_percent) begin
                sending_junk = 1'b1;
                refill_valid <= 1'b1;
                refill_data <= {8{$random(seed)}};
                junk_kind = {$random(seed)} % 3;
                if (request_head != request_tail && junk_kind == 0) begin
                    refill_bin <= request_bin[request_head % 64];
                    refill_index <= answer_index + 1 + ({$random(seed)} % 3);
                end else if (request_head != request_tail && junk_kind == 1) begin
                    refill_bin <= (request_bin[request_head % 64] + 1 + {$random(seed)} % (NUM_BINS - 1)) % NUM_BINS;
                    refill_index <= answer_index;
                end else begin
                    refill_bin <= {$random(seed)} % NUM_BINS;
                    refill_index <= 24'hfff000 + ({$random(seed)} % 4096);
                end
            end else if (request_head != request_tail && ({$random(seed)} % 100) < refill_valid_percent) begin
                sending_junk = 1'b0;
                refill_valid <= 1'b1;
                refill_bin <= request_bin[request_head % 64];
                refill_index <= answer_index;
                refill_data <= router_word[request_bin[request_head % 64]*4096+answer_index];
            end else begin
                refill_valid <= 1'b0;
            end
        end
    end

    // Gather model: credits, word check, bin_done and pass_done
    integer credits_out;
    integer credit_due [0:63];
    integer credit_head;
    integer credit_tail;
    integer gather_bin;
    integer gather_word;
    integer done_at;
    integer pass_done_at;
    integer bin_first_cycle;
    integer bin_words;
    integer gather_words;
    integer gather_cycles;
    integer expected_words;
    integer expected_spilled;
    integer b_check;

    always @(posedge clk) begin
        gather_credit <= 1'b0;
        gather_bin_done <= 1'b0;
        gather_pass_done <= 1'b0;
        if (credit_head != credit_tail && credit_due[credit_head % 64] <= cycle) begin
            gather_credit <= 1'b1;
            credit_head = credit_head + 1;
            credits_out = credits_out - 1;
        end
        if (gw_valid && rst_n) begin
            if (!gather_acc_ready)
                fail("gather word before acc_ready");
            credits_out = credits_out + 1;
            if (credits_out > GATHER_CREDITS)
                fail("gather word without a credit");
            credit_due[credit_tail % 64] = cycle + credit_delay;
            credit_tail = credit_tail + 1;
            expected_words = (pair_count[gather_bin] + 3) / 4;
            if (gather_word == 0) begin
                expected_spilled = (expected_words > 32) ? expected_words - 32 : 0;
                if (router_spilled[gather_bin] != expected_spilled)
                    fail("spilled word count differs");
                bin_first_cycle = cycle;
            end
            if (gw_data != expected_word(gather_bin, gather_word))
                fail("gather word differs");
            if (gw_last != (gather_word + 1 >= expected_words))
                fail("gw_last misplaced");
            if (gw_final != (gw_last && gather_bin == active_bins - 1))
                fail("gw_final misplaced");
            gather_word = gather_word + 1;
            if (gw_last) begin
                gather_words = gather_words + gather_word;
                gather_cycles = gather_cycles + cycle - bin_first_cycle + 1;
                gather_word = 0;
                if (gw_final)
                    pass_done_at = cycle + done_delay + 4;
                done_at = cycle + done_delay;
            end
        end
        if (done_at == cycle) begin
            gather_bin_done <= 1'b1;
            gather_bin = gather_bin + 1;
        end
        if (pass_done_at == cycle) begin
            gather_pass_done <= 1'b1;
            gather_bin = 0;
            passes_done = passes_done + 1;
            for (b_check = 0; b_check < NUM_BINS; b_check = b_check + 1) begin
                router_spilled[b_check] = 0;
                if (refill_words[b_check] > 0) begin
                    refill_word_total = refill_word_total + refill_words[b_check];
                    refill_cycle_total = refill_cycle_total + refill_last[b_check] - refill_first[b_check] + 1;
                end
                refill_words[b_check] = 0;
            end
            last_request_bin = -1;
            reference_clear;
            active_base = shadow_base;
            active_bins = shadow_bins;
            pass_open = 1'b0;
        end
    end

    // Internal checks
    integer b_int;

    always @(posedge clk) begin
        if (rst_n && !u_manager.rst) begin
            for (b_int = 0; b_int < NUM_BINS; b_int = b_int + 1) begin
                if (u_manager.fill[b_int] > 64)
                    fail("fill above 64 words");
                if (u_manager.staged[b_int] > 8)
                    fail("staging model above 8 slots");
                if (u_manager.bin_write[b_int] && u_manager.bin_read[b_int])
                    fail("write and read on one port");
            end
            if (u_spill.count > 5)
                fail("spill FIFO overflow");
            if (u_refill.count > 4)
                fail("refill buffer overflow");
        end
    end

    genvar g;
    generate
        for (g = 0; g < NUM_BINS; g = g + 1) begin : staging_check
            integer s;
            integer ones;
            reg [3:0] model_before;
            always @(posedge clk) begin
                ones = 0;
                for (s = 0; s < 8; s = s + 1)
                    ones = ones + g_bin[g].u_stage.slot_valid[s];
                if (rst_n && !u_manager.rst && model_before !== 4'bxxxx && ones != model_before)
                    fail("staging differs from the manager's model");
                model_before <= u_manager.staged[g];
            end
        end
    endgenerate

    // Reset checks: handshake outputs low after the fourth edge that samples rst_n
    // low, ready within 8 edges after it rises
    integer low_edges;
    integer high_edges;
    reg     last_taken;

    always @(posedge clk) begin
        if (!rst_n)
            low_edges = low_edges + 1;
        else
            low_edges = 0;
        if (low_edges >= 5 && {edge_ready, refill_ready, spill_valid, refill_req_valid, gw_valid} !== 5'b00000)
            fail("handshake output not low in reset");
        if ((low_edges >= 5 || rst_n) && ^{edge_ready, refill_ready, spill_valid, refill_req_valid, gw_valid, gw_last, gw_final, stop, drained} === 1'bx)
            fail("control signal unknown after reset");
        if (rst_n)
            high_edges = high_edges + 1;
        else
            high_edges = 0;
        if (high_edges == 9 && ((!edge_ready && !last_taken) || !refill_ready))
            fail("ready late after reset");
        if (!rst_n)
            last_taken = 1'b0;
        else if (edge_valid && edge_ready && edge_last)
            last_taken = 1'b1;
    end

    // edge_ready low from the cycle after the last beat until the pass ends, and
    // high again within 8 cycles
    reg     pass_closed;
    integer reopen_wait;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_closed = 1'b0;
            reopen_wait = -1;
        end else begin
            if (pass_closed && edge_ready)
                fail("edge_ready high before the pass ended");
            if (reopen_wait >= 0) begin
                if (edge_ready)
                    reopen_wait = -1;
                else if (reopen_wait == 8)
                    fail("edge_ready late after the pass ended");
                else
                    reopen_wait = reopen_wait + 1;
            end
            if (edge_valid && edge_ready && edge_last)
                pass_closed = 1'b1;
            if (gather_pass_done) begin
                pass_closed = 1'b0;
                reopen_wait = 0;
            end
        end
    end

    // Run
    integer timeout;
    integer mid_reset_at;
    real    scatter_rate;
    real    gather_rate;
    real    refill_rate;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "lanes";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        first_seed = seed;
        beats_per_pass = 1500;
        if (test == "random")
            beats_per_pass = 3000;
        passes = 2;
        spill_ready_percent = 100;
        refill_valid_percent = 100;
        edge_valid_percent = 100;
        junk_percent = 0;
        credit_delay = 3;
        done_delay = 40;
        mid_reset_at = -1;
        if (test == "partial") begin
            beats_per_pass = 300;
            passes = 4;
            junk_percent = 5;
        end
        if (test == "pressure") begin
            beats_per_pass = 600;
            passes = 3;
            spill_ready_percent = 40;
            refill_valid_percent = 50;
            edge_valid_percent = 70;
            junk_percent = 20;
            credit_delay = 9;
        end
        if (test == "onebin") begin
            beats_per_pass = 400;
            spill_ready_percent = 20;
        end
        if (test == "empty")
            passes = 2;
        if (test == "reset") begin
            beats_per_pass = 400;
            passes = 2;
            spill_ready_percent = 60;
            mid_reset_at = 300 + {$random(seed)} % 1500;
        end

        errors = 0;
        cycle = 0;
        scan_en = 1'b0;
        rst_n = 1'b0;
        edge_valid = 1'b0;
        edge_data = 256'd0;
        edge_keep = 4'd0;
        edge_cfg = 1'b0;
        edge_last = 1'b0;
        spill_ready = 1'b0;
        refill_req_ready = 1'b0;
        refill_valid = 1'b0;
        refill_data = 256'd0;
        refill_bin = 5'd0;
        refill_index = 24'd0;
        gather_credit = 1'b0;
        gather_bin_done = 1'b0;
        gather_pass_done = 1'b0;
        gather_acc_ready = 1'b0;
        credits_out = 0;
        credit_head = 0;
        credit_tail = 0;
        gather_bin = 0;
        gather_word = 0;
        gather_words = 0;
        gather_cycles = 0;
        done_at = -1;
        pass_done_at = -1;
        request_head = 0;
        request_tail = 0;
        answer_index = 0;
        last_request_bin = -1;
        sending_junk = 1'b0;
        low_edges = 0;
        high_edges = 0;
        last_taken = 1'b0;
        shadow_base = 32'd0;
        shadow_bins = NUM_BINS;
        active_base = 32'd0;
        active_bins = NUM_BINS;
        pass_open = 1'b0;
        passes_done = 0;
        window_open = 1'b1;
        first_accept = -1;
        last_accept = -1;
        window_pairs = 0;
        beat_number = 0;
        pass_number = 0;
        offered = 1'b0;
        generating = 1'b1;
        for (b_check = 0; b_check < NUM_BINS; b_check = b_check + 1) begin
            router_spilled[b_check] = 0;
            refill_words[b_check] = 0;
        end
        refill_word_total = 0;
        refill_cycle_total = 0;
        reference_clear;
        choose_pass;

        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
        repeat (130) @(posedge clk);
        gather_acc_ready <= 1'b1;

        if (mid_reset_at > 0) begin
            repeat (mid_reset_at) @(posedge clk);
            rst_n <= 1'b0;
            generating = 1'b0;
            edge_valid <= 1'b0;
            offered = 1'b0;
            gather_acc_ready <= 1'b0;
            repeat (16) @(posedge clk);
            credits_out = 0;
            credit_head = credit_tail;
            gather_bin = 0;
            gather_word = 0;
            done_at = -1;
            pass_done_at = -1;
            request_head = request_tail;
            answer_index = 0;
            last_request_bin = -1;
            for (b_check = 0; b_check < NUM_BINS; b_check = b_check + 1) begin
                router_spilled[b_check] = 0;
                refill_words[b_check] = 0;
            end
            refill_word_total = 0;
            refill_cycle_total = 0;
            reference_clear;
            shadow_base = 32'd0;
            shadow_bins = NUM_BINS;
            active_base = 32'd0;
            active_bins = NUM_BINS;
            pass_open = 1'b0;
            pass_number = 0;
            passes_done = 0;
            beat_number = 0;
            choose_pass;
            generating = 1'b1;
            rst_n <= 1'b1;
            repeat (130) @(posedge clk);
            gather_acc_ready <= 1'b1;
        end

        timeout = 0;
        while (passes_done < passes && timeout < 400000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        if (passes_done < passes)
            fail("timed out before the last pass ended");
        repeat (20) @(posedge clk);

        scatter_rate = 0.0;
        if (last_accept > first_accept)
            scatter_rate = window_pairs * 1.0 / (last_accept - first_accept + 1);
        gather_rate = 0.0;
        if (gather_cycles > 0)
            gather_rate = gather_words * 1.0 / gather_cycles;
        refill_rate = 0.0;
        if (refill_cycle_total > 0)
            refill_rate = refill_word_total * 1.0 / refill_cycle_total;
        $display("test %0s seed %0d: %0d passes, scatter %0.3f pairs a cycle, gather %0.3f words a cycle, refill %0.3f words a cycle", test, first_seed, passes_done, scatter_rate, gather_rate, refill_rate);
        if ((test == "lanes" || test == "random") && scatter_rate < 3.99)
            fail("scatter below 4 pairs a cycle");
        if ((test == "lanes" || test == "random") && gather_rate < 0.99)
            fail("gather below one word a cycle");
        if ((test == "lanes" || test == "random") && refill_rate < 0.99)
            fail("refill below one word a cycle");
        if (errors != 0)
            $fatal(1, "FAIL %0s: %0d errors", test, errors);
        $display("PASS %0s", test);
        $finish;
    end

endmodule
