// Testbench of one bin's spill index where its spill reaches 2^24 words (DR-9)
`timescale 1ns/1ps

module spill_index_tb;

    localparam NUM_BINS = 12;
    localparam BINS_IN_USE = 3;
    localparam BOUND_BIN = 2;
    localparam RESIDENT_WORDS = 32;
    localparam SPILLS = 4;
    localparam CYCLE_LIMIT = 3000;
    localparam [24:0] BOUND = 25'h100_0000;

    // The bin's counter is deposited at BOUND - SPILLS, so its last SPILLS words
    // carry the highest indices that the 24-bit field holds.
    localparam [24:0] FIRST_INDEX = BOUND - SPILLS;

    reg clk;
    reg rst;

    initial clk = 1'b0;
    always #0.625 clk = ~clk;

    // Bin manager
    reg  [3*NUM_BINS-1:0]  bin_count;
    reg                    flush;
    reg                    gather_start;
    reg                    pass_end;
    wire                   gw_credit;
    wire                   bin_done;

    wire [NUM_BINS-1:0]    bin_write;
    wire [NUM_BINS-1:0]    bin_read;
    wire                   stop;
    wire                   drained;
    wire                   spill_push;
    wire [4:0]             spill_push_bin;
    wire [23:0]            spill_push_index;
    wire                   spill_credit;
    wire                   spill_idle;
    wire [25*NUM_BINS-1:0] spill_total;
    wire [NUM_BINS-1:0]    gather_open;
    wire                   refill_take;
    wire                   refill_pop;
    wire                   refill_push;
    wire [171:0]           refill_head;
    wire                   gw_valid;
    wire [255:0]           gw_data;
    wire                   gw_last;
    wire                   gw_final;

    // Spill and refill ports
    wire                   spill_valid;
    reg                    spill_ready;
    wire [255:0]           spill_data;
    wire [4:0]             spill_bin;
    wire [23:0]            spill_index;

    wire                   refill_req_valid;
    reg                    refill_req_ready;
    wire [4:0]             refill_req_bin;
    wire [24:0]            refill_req_count;

    reg                    refill_valid;
    wire                   refill_ready;
    reg  [4:0]             refill_bin;
    reg  [23:0]            refill_index;

    bin_manager #(
        .NUM_BINS    (NUM_BINS),
        .SPILL_DEPTH (5)
    ) u_manager (
        .clk              (clk),
        .rst              (rst),
        .bin_count        (bin_count),
        .cfg_bins         (5'd3),
        .flush            (flush),
        .gather_start     (gather_start),
        .pass_end         (pass_end),
        .bin_write        (bin_write),
        .bin_read         (bin_read),
        .stop             (stop),
        .drained          (drained),
        .spill_push       (spill_push),
        .spill_push_bin   (spill_push_bin),
        .spill_push_index (spill_push_index),
        .spill_credit     (spill_credit),
        .spill_idle       (spill_idle),
        .spill_total      (spill_total),
        .gather_open      (gather_open),
        .refill_take      (refill_take),
        .refill_pop       (refill_pop),
        .refill_push      (refill_push),
        .centre_data      (refill_head),
        .gw_valid         (gw_valid),
        .gw_data          (gw_data),
        .gw_last          (gw_last),
        .gw_final         (gw_final),
        .gw_credit        (gw_credit),
        .bin_done         (bin_done),
        .acc_ready        (1'b1)
    );

    spill_port #(
        .DEPTH (5)
    ) u_spill (
        .clk         (clk),
        .rst         (rst),
        .push        (spill_push),
        .push_data   (172'd0),
        .push_bin    (spill_push_bin),
        .push_index  (spill_push_index),
        .spill_valid (spill_valid),
        .spill_ready (spill_ready),
        .spill_data  (spill_data),
        .spill_bin   (spill_bin),
        .spill_index (spill_index),
        .credit      (spill_credit),
        .idle        (spill_idle)
    );

    refill_port #(
        .NUM_BINS (NUM_BINS),
        .DEPTH    (4)
    ) u_refill (
        .clk              (clk),
        .rst              (rst),
        .refill_valid     (refill_valid),
        .refill_ready     (refill_ready),
        .refill_data      (256'd0),
        .refill_bin       (refill_bin),
        .refill_index     (refill_index),
        .refill_req_valid (refill_req_valid),
        .refill_req_ready (refill_req_ready),
        .refill_req_bin   (refill_req_bin),
        .refill_req_count (refill_req_count),
        .gather_start     (gather_start),
        .gather_open      (gather_open),
        .spill_total      (spill_total),
        .take             (refill_take),
        .pop              (refill_pop),
        .push             (refill_push),
        .head_data        (refill_head)
    );

    // Gather side: credits back 3 cycles after each word, bin_done 4 after a bin's last
    reg [2:0] credit_delay;
    reg [3:0] done_delay;

    always @(posedge clk) begin
        if (rst) begin
            credit_delay <= 3'd0;
            done_delay <= 4'd0;
        end else begin
            credit_delay <= {credit_delay[1:0], gw_valid};
            done_delay <= {done_delay[2:0], gw_valid & gw_last & ~gw_final};
        end
    end

    assign gw_credit = credit_delay[2];
    assign bin_done = done_delay[3];

    integer errors;
    integer cycle;

    task fail;
        input [8*100-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // Port monitors
    integer spill_beats;
    integer requests;
    integer refill_words;
    integer gather_bin_number;
    integer bound_words;
    integer bound_refill_takes;
    integer finals;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            fail("watchdog");
            $fatal(1, "FAIL spill index bound: timed out after %0d cycles", cycle);
        end

        if (!rst && spill_valid && spill_ready) begin
            if (spill_bin != BOUND_BIN)
                fail("spill beat from a bin that has not reached its mark");
            if (spill_index != FIRST_INDEX[23:0] + spill_beats) begin
                $display("ERROR cycle %0d: spill index %h, expected %h", cycle, spill_index, FIRST_INDEX[23:0] + spill_beats);
                errors = errors + 1;
            end
            spill_beats = spill_beats + 1;
        end

        if (!rst && refill_req_valid && refill_req_ready) begin
            requests = requests + 1;
            if (refill_req_bin != BOUND_BIN || refill_req_count != BOUND) begin
                $display("ERROR cycle %0d: refill request for bin %0d of %h words, expected bin %0d of %h",
                         cycle, refill_req_bin, refill_req_count, BOUND_BIN, BOUND);
                errors = errors + 1;
            end
        end

        if (!rst && refill_push)
            refill_words = refill_words + 1;

        // The bound bin's refilled words come before any of its resident words
        if (!rst && gather_bin_number == BOUND_BIN) begin
            if (refill_take)
                bound_refill_takes = bound_refill_takes + 1;
            if (bin_read[BOUND_BIN] && bound_refill_takes < SPILLS)
                fail("resident word of the bound bin read before its refilled words");
        end

        if (!rst && gw_valid) begin
            if (gather_bin_number == BOUND_BIN)
                bound_words = bound_words + 1;
            if (gw_final)
                finals = finals + 1;
            if (gw_last)
                gather_bin_number = gather_bin_number + 1;
        end
    end

    // Refill beat, held until refill_ready takes it
    task send_refill;
        input [23:0] index;
        begin
            refill_valid = 1'b1;
            refill_bin = BOUND_BIN;
            refill_index = index;
            while (!refill_ready)
                @(negedge clk);
            @(negedge clk);
            refill_valid = 1'b0;
        end
    endtask

    task wait_until_cycle;
        input integer limit;
        begin
            while (cycle < limit)
                @(negedge clk);
        end
    endtask

    integer start;
    integer k;

    initial begin
        errors = 0;
        cycle = 0;
        spill_beats = 0;
        requests = 0;
        refill_words = 0;
        gather_bin_number = 0;
        bound_words = 0;
        bound_refill_takes = 0;
        finals = 0;
        rst = 1'b1;
        bin_count = {3*NUM_BINS{1'b0}};
        flush = 1'b0;
        gather_start = 1'b0;
        pass_end = 1'b0;
        spill_ready = 1'b1;
        refill_req_ready = 1'b1;
        refill_valid = 1'b0;
        refill_bin = 5'd0;
        refill_index = 24'd0;

        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // Counter near the bound
        u_manager.spilled[BOUND_BIN] = FIRST_INDEX;

        // One complete word a cycle into the bound bin
        for (k = 0; k < RESIDENT_WORDS + SPILLS; k = k + 1) begin
            bin_count[3*BOUND_BIN +: 3] = 3'd4;
            @(negedge clk);
        end
        bin_count = {3*NUM_BINS{1'b0}};

        start = cycle;
        while (spill_beats < SPILLS && cycle < start + 200)
            @(negedge clk);
        repeat (10) @(negedge clk);
        if (spill_beats != SPILLS) begin
            $display("ERROR cycle %0d: %0d spill beats, expected %0d", cycle, spill_beats, SPILLS);
            errors = errors + 1;
        end
        if (spill_total[25*BOUND_BIN +: 25] != BOUND) begin
            $display("ERROR cycle %0d: spill count of bin %0d is %h after its last spill, expected %h",
                     cycle, BOUND_BIN, spill_total[25*BOUND_BIN +: 25], BOUND);
            errors = errors + 1;
        end

        // Flush, then the gather, as the pass sequence runs them
        flush = 1'b1;
        while (!drained)
            @(negedge clk);
        @(negedge clk);
        flush = 1'b0;
        gather_start = 1'b1;
        @(negedge clk);
        gather_start = 1'b0;

        // With 2^24 words owed, the bound bin waits for the router
        while (gather_bin_number < BOUND_BIN)
            @(negedge clk);
        repeat (30) @(negedge clk);
        if (requests != 1)
            fail("no refill request for the bound bin");
        if (bound_words != 0)
            fail("the bound bin sent a word before any refilled word arrived");

        // Refill counters as though all but the last SPILLS words had returned
        u_manager.refill_left = SPILLS;
        u_refill.receive_index = FIRST_INDEX[23:0];
        u_refill.receive_after = FIRST_INDEX + 25'd1;

        for (k = 0; k < SPILLS; k = k + 1)
            send_refill(FIRST_INDEX[23:0] + k);

        // What a 24-bit count would ask for next, which nothing owes now
        send_refill(24'd0);

        start = cycle;
        while (finals == 0 && cycle < start + 200)
            @(negedge clk);
        repeat (10) @(negedge clk);
        if (refill_words != SPILLS) begin
            $display("ERROR cycle %0d: %0d refill beats taken, expected %0d", cycle, refill_words, SPILLS);
            errors = errors + 1;
        end
        if (bound_words != SPILLS + RESIDENT_WORDS) begin
            $display("ERROR cycle %0d: %0d gather words from the bound bin, expected %0d", cycle, bound_words, SPILLS + RESIDENT_WORDS);
            errors = errors + 1;
        end
        if (finals != 1)
            fail("no final gather word");

        // End of pass clears the counter
        pass_end = 1'b1;
        @(negedge clk);
        pass_end = 1'b0;
        @(negedge clk);
        if (spill_total[25*BOUND_BIN +: 25] != 25'd0)
            fail("spill count not cleared at the end of the pass");

        if (errors != 0)
            $fatal(1, "FAIL spill index bound: %0d errors", errors);
        $display("PASS spill index bound: %0d spill beats with indices %0h to ffffff, a request of %0h words, %0d gather words from bin %0d",
                 spill_beats, FIRST_INDEX[23:0], BOUND, bound_words, BOUND_BIN);
        $finish;
    end

endmodule
