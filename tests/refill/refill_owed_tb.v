// Refill port bench of when a returned beat is owed, with a scoreboard of the words pushed
`timescale 1ns/1ps

module refill_owed_tb;

    parameter NUM_BINS = 12;
    localparam DEPTH = 4;
    localparam RESET_CYCLES = 16;
    localparam WAIT_LIMIT = 2000;
    localparam MAX_WORDS = 256;
    localparam [31:0] STRAY_VALUE = 32'h447A_0000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.625 clk = ~clk;

    // Ports
    reg                    refill_valid = 1'b0;
    wire                   refill_ready;
    reg  [255:0]           refill_data = 256'd0;
    reg  [4:0]             refill_bin = 5'd0;
    reg  [23:0]            refill_index = 24'd0;
    wire                   refill_req_valid;
    reg                    refill_req_ready = 1'b1;
    wire [4:0]             refill_req_bin;
    wire [24:0]            refill_req_count;
    reg                    gather_start = 1'b0;
    reg  [NUM_BINS-1:0]    gather_open = {NUM_BINS{1'b0}};
    reg  [25*NUM_BINS-1:0] spill_total = {25*NUM_BINS{1'b0}};
    wire                   take;
    wire                   pop;
    wire                   push;
    wire [171:0]           head_data;

    refill_port #(
        .NUM_BINS (NUM_BINS),
        .DEPTH    (DEPTH)
    ) dut (
        .clk              (clk),
        .rst              (rst),
        .refill_valid     (refill_valid),
        .refill_ready     (refill_ready),
        .refill_data      (refill_data),
        .refill_bin       (refill_bin),
        .refill_index     (refill_index),
        .refill_req_valid (refill_req_valid),
        .refill_req_ready (refill_req_ready),
        .refill_req_bin   (refill_req_bin),
        .refill_req_count (refill_req_count),
        .gather_start     (gather_start),
        .gather_open      (gather_open),
        .spill_total      (spill_total),
        .take             (take),
        .pop              (pop),
        .push             (push),
        .head_data        (head_data)
    );

    // Bin words
    function [255:0] spilled_word;
        input integer bin;
        input integer index;
        integer slot;
        begin
            spilled_word = 256'd0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                spilled_word[64*slot +: 32] = 32'h3F80_0000 + (bin << 16) + (index << 4) + slot;
                spilled_word[64*slot+32 +: 10] = 64 + ((4 * index + slot) % 960);
                spilled_word[64*slot+48] = 1'b1;
            end
        end
    endfunction

    function [255:0] stray_word;
        input integer first_index;
        integer slot;
        begin
            stray_word = 256'd0;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                stray_word[64*slot +: 32] = STRAY_VALUE;
                stray_word[64*slot+32 +: 10] = first_index + slot;
                stray_word[64*slot+48] = 1'b1;
            end
        end
    endfunction

    // Refill buffer entry: value, local index and valid bit of each slot, 43 bits a slot
    function [171:0] head_of;
        input [255:0] word;
        integer slot;
        begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                head_of[43*slot +: 32] = word[64*slot +: 32];
                head_of[43*slot+32 +: 10] = word[64*slot+32 +: 10];
                head_of[43*slot+42] = word[64*slot+48];
            end
        end
    endfunction

    // Gather side, timed as the bin manager claims and pops a refill word
    reg [2:0] available;
    reg       take_claim;
    reg       pop_claim;

    wire issue = (available != 3'd0) | push;

    always @(posedge clk) begin
        if (rst) begin
            available <= 3'd0;
            take_claim <= 1'b0;
            pop_claim <= 1'b0;
        end else begin
            available <= available - {2'b00, issue} + {2'b00, push};
            take_claim <= issue;
            pop_claim <= take_claim;
        end
    end

    assign take = take_claim;
    assign pop = pop_claim;

    // Scoreboard
    reg [8*24-1:0] test_name;
    integer errors;
    integer edge_count;

    integer requests_offered;
    integer requests_accepted;
    integer requests_answered;
    reg     request_pending;
    reg     request_before;
    integer request_bin [0:NUM_BINS-1];
    integer request_count [0:NUM_BINS-1];
    integer owed_index;
    integer last_request_bin;
    integer offered_bin;

    reg [171:0] due [0:MAX_WORDS-1];
    integer due_count;
    integer popped;
    integer pushes;
    integer drops;

    integer rise_edge;
    integer stray_edge;
    integer first_word_edge;
    reg [8*160-1:0] message_text;

    task miss;
        input [8*160-1:0] message;
        begin
            errors = errors + 1;
            $error("MISS %0s edge %0d: %0s", test_name, edge_count, message);
        end
    endtask

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (rst) begin
            requests_offered = 0;
            requests_accepted = 0;
            requests_answered = 0;
            request_pending = 1'b0;
            owed_index = 0;
            last_request_bin = -1;
            due_count = 0;
            popped = 0;
            pushes = 0;
            drops = 0;
            request_before = 1'b0;
            rise_edge = -1;
            stray_edge = -1;
            first_word_edge = -1;
        end else begin
            // Requests, owed from the cycle they are first offered, in bin order within a gather
            if (gather_start)
                last_request_bin = -1;
            if (refill_req_valid && !request_before)
                rise_edge = edge_count - 1;
            if (refill_req_valid && !request_pending) begin
                offered_bin = refill_req_bin;
                if (offered_bin <= last_request_bin || offered_bin >= NUM_BINS)
                    miss("request out of bin order");
                else if (refill_req_count != spill_total[25*refill_req_bin +: 25])
                    miss("request count differs from the bin's spill count");
                last_request_bin = refill_req_bin;
                request_bin[requests_offered] = refill_req_bin;
                request_count[requests_offered] = refill_req_count;
                requests_offered = requests_offered + 1;
                request_pending = 1'b1;
            end
            request_before = refill_req_valid;
            if (refill_req_valid && refill_req_ready) begin
                requests_accepted = requests_accepted + 1;
                request_pending = 1'b0;
            end

            // Each beat is judged by what was owed before this edge
            if (refill_valid && refill_ready) begin
                if (refill_data == stray_word(0))
                    stray_edge = edge_count;
                if (requests_answered < requests_offered && refill_bin == request_bin[requests_answered]
                        && refill_index == owed_index) begin
                    if (owed_index == 0)
                        first_word_edge = edge_count;
                    due[due_count] = head_of(refill_data);
                    due_count = due_count + 1;
                    owed_index = owed_index + 1;
                    if (owed_index == request_count[requests_answered]) begin
                        requests_answered = requests_answered + 1;
                        owed_index = 0;
                    end
                end else begin
                    drops = drops + 1;
                end
            end

            if (push === 1'b1)
                pushes = pushes + 1;
            if (pop === 1'b1) begin
                if (popped >= due_count)
                    $sformat(message_text, "word %0d pushed (slot 0 %h) while no word is due", popped, head_data[31:0]);
                else if (head_data !== due[popped])
                    $sformat(message_text, "word %0d pushed with slot 0 %h index %0d, due %h index %0d",
                             popped, head_data[31:0], head_data[41:32], due[popped][31:0], due[popped][41:32]);
                else
                    message_text = "";
                if (message_text != "")
                    miss(message_text);
                popped = popped + 1;
            end
        end
    end

    // Router side, driven between edges
    task wait_edges;
        input integer count;
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    task send_beat;
        input integer bin;
        input integer index;
        input [255:0] data;
        integer waited;
        begin
            refill_valid = 1'b1;
            refill_bin = bin;
            refill_index = index;
            refill_data = data;
            waited = 0;
            while (!refill_ready && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!refill_ready)
                $fatal(1, "FAIL refill owed %0s: refill_ready low for %0d cycles", test_name, WAIT_LIMIT);
            @(negedge clk);
            refill_valid = 1'b0;
        end
    endtask

    task send_words;
        input integer bin;
        input integer first;
        input integer count;
        integer index;
        begin
            for (index = first; index < first + count; index = index + 1)
                send_beat(bin, index, spilled_word(bin, index));
        end
    endtask

    task wait_request;
        integer waited;
        begin
            waited = 0;
            while (refill_req_valid !== 1'b1 && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (refill_req_valid !== 1'b1)
                $fatal(1, "FAIL refill owed %0s: no refill request within %0d cycles", test_name, WAIT_LIMIT);
        end
    endtask

    task wait_offered;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (requests_offered < count && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (requests_offered < count)
                $fatal(1, "FAIL refill owed %0s: request %0d not offered within %0d cycles", test_name, count,
                       WAIT_LIMIT);
        end
    endtask

    task wait_popped;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (popped < count && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            repeat (8) @(negedge clk);
        end
    endtask

    // Gather sequence as the bin manager runs it
    task start_gather;
        begin
            gather_start = 1'b1;
            @(negedge clk);
            gather_start = 1'b0;
            gather_open = 1;
            @(negedge clk);
            gather_open = {NUM_BINS{1'b0}};
        end
    endtask

    task open_gather;
        input integer bin;
        begin
            gather_open = 1 << bin;
            @(negedge clk);
            gather_open = {NUM_BINS{1'b0}};
        end
    endtask

    task set_spills;
        input integer bin;
        input integer count;
        begin
            spill_total[25*bin +: 25] = count;
        end
    endtask

    task reset_port;
        integer waited;
        begin
            rst = 1'b1;
            refill_valid = 1'b0;
            refill_req_ready = 1'b1;
            gather_start = 1'b0;
            gather_open = {NUM_BINS{1'b0}};
            spill_total = {25*NUM_BINS{1'b0}};
            repeat (RESET_CYCLES) @(negedge clk);
            rst = 1'b0;
            waited = 0;
            while (!refill_ready && waited < 8) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!refill_ready)
                $fatal(1, "FAIL refill owed %0s: refill_ready low 8 cycles after reset", test_name);
            repeat (4) @(negedge clk);
        end
    endtask

    // Every due word pushed once, and every request answered
    integer total_words;
    integer total_drops;
    integer tests_run;

    task finish_test;
        input integer words;
        input integer stray_beats;
        begin
            wait_popped(words);
            if (due_count != words || requests_answered != requests_offered)
                miss("the router did not answer every request in full");
            if (popped < due_count)
                miss("a due word was not pushed");
            if (pushes != popped)
                miss("pushes and pops differ");
            if (drops < stray_beats)
                miss("the scoreboard dropped fewer beats than were sent stray");
            total_words = total_words + popped;
            total_drops = total_drops + drops;
            tests_run = tests_run + 1;
            $display("%0s: %0d requests, %0d words pushed, %0d beats due to be dropped", test_name,
                     requests_offered, pushes, drops);
        end
    endtask

    // Case A: a beat held while nothing is owed, transferred on the edge that raises the request
    task run_first_edge;
        begin
            test_name = "first_edge";
            reset_port;
            set_spills(0, 18);

            refill_valid = 1'b1;
            refill_bin = 5'd0;
            refill_index = 24'd0;
            refill_data = stray_word(0);
            wait_edges(50);
            start_gather;
            wait_request;
            send_words(0, 0, 18);
            if (stray_edge != rise_edge)
                $fatal(1, "FAIL refill owed %0s: the stray beat was not transferred on the edge that raised the request",
                       test_name);
            finish_test(18, 1);
        end
    endtask

    // Case B: a beat for the next spilled bin long before its gather opens
    task run_early_bin;
        begin
            test_name = "early_bin";
            reset_port;
            set_spills(0, 20);
            set_spills(1, 14);

            start_gather;
            wait_request;
            send_words(0, 0, 20);
            wait_popped(20);
            wait_edges(100);
            send_beat(1, 0, stray_word(0));
            wait_edges(600);
            open_gather(1);
            wait_request;
            send_words(1, 0, 14);
            finish_test(34, 1);
        end
    endtask

    // Bin 0 does not spill, and the lowest spilled bin's stray beat comes during bin 0's gather
    task run_unspilled_first;
        begin
            test_name = "unspilled_first";
            reset_port;
            set_spills(2, 9);
            set_spills(3, 6);

            start_gather;
            wait_edges(20);
            send_beat(2, 0, stray_word(0));
            wait_edges(300);
            open_gather(1);
            wait_edges(300);
            open_gather(2);
            wait_request;
            send_words(2, 0, 9);
            wait_popped(9);
            wait_edges(40);
            open_gather(3);
            wait_request;
            send_words(3, 0, 6);
            finish_test(15, 1);
        end
    endtask

    // Positive control: word 0 on the first edge on which it is owed, every word before the
    // request is accepted, and a repeated index in between
    task run_owed_unaccepted;
        begin
            test_name = "owed_unaccepted";
            reset_port;
            set_spills(0, 12);
            refill_req_ready = 1'b0;

            start_gather;
            wait_request;
            send_words(0, 0, 7);
            send_beat(0, 3, spilled_word(0, 3));
            send_words(0, 7, 5);
            wait_edges(20);
            if (first_word_edge != rise_edge + 1)
                $fatal(1, "FAIL refill owed %0s: word 0 was not transferred on the edge after the request rose", test_name);
            if (requests_accepted != 0 || refill_req_valid !== 1'b1)
                $fatal(1, "FAIL refill owed %0s: the request was accepted or withdrawn while ready was low", test_name);
            if (popped != 12)
                miss("words of a request not yet accepted were not pushed");
            refill_req_ready = 1'b1;
            @(negedge clk);
            refill_req_ready = 1'b0;
            finish_test(12, 1);
            if (requests_accepted != 1)
                miss("request not accepted once");
        end
    endtask

    // A request answered in full but never accepted in its own pass is still offered when the
    // next gather starts, and a stray beat for its bin comes before the new request
    task run_held_past_pass;
        begin
            test_name = "held_past_pass";
            reset_port;
            set_spills(0, 14);
            refill_req_ready = 1'b0;

            start_gather;
            wait_request;
            send_words(0, 0, 14);
            wait_popped(14);
            wait_edges(40);

            // Next pass
            set_spills(0, 28);
            start_gather;
            wait_edges(20);
            send_beat(0, 0, stray_word(0));
            if (requests_accepted != 0 || requests_offered != 1 || refill_req_valid !== 1'b1)
                $fatal(1, "FAIL refill owed %0s: the old request was not still offered when the stray beat was sent",
                       test_name);
            wait_edges(40);
            refill_req_ready = 1'b1;
            wait_offered(2);
            send_words(0, 0, 28);
            finish_test(42, 1);
            if (requests_accepted != 2)
                miss("requests not accepted once each");
        end
    endtask

    // Bin 1's request is held past the end of its pass and accepted as the next gather starts.
    // The stray beat for bin 1 comes after bin 0's words, long before bin 1's new request.
    task run_held_other_bin;
        begin
            test_name = "held_other_bin";
            reset_port;
            set_spills(0, 20);
            set_spills(1, 14);

            start_gather;
            wait_request;
            send_words(0, 0, 20);
            wait_popped(20);
            refill_req_ready = 1'b0;
            wait_edges(40);
            open_gather(1);
            wait_offered(2);
            send_words(1, 0, 14);
            wait_popped(34);
            wait_edges(40);

            // Next pass
            set_spills(0, 18);
            set_spills(1, 16);
            start_gather;
            if (requests_accepted != 1 || refill_req_valid !== 1'b1 || refill_req_bin !== 5'd1)
                $fatal(1, "FAIL refill owed %0s: bin 1's request was not still offered when the gather started",
                       test_name);
            refill_req_ready = 1'b1;
            wait_offered(3);
            send_words(0, 0, 18);
            wait_popped(52);
            wait_edges(100);
            send_beat(1, 0, stray_word(0));
            wait_edges(600);
            open_gather(1);
            wait_offered(4);
            send_words(1, 0, 16);
            finish_test(68, 1);
            if (requests_accepted != 4)
                miss("requests not accepted once each");
        end
    endtask

    reg [8*24-1:0] selected;
    integer any;

    initial begin
        errors = 0;
        edge_count = 0;
        total_words = 0;
        total_drops = 0;
        tests_run = 0;
        test_name = "reset";
        any = !$value$plusargs("test=%s", selected);

        if (any || selected == "first_edge")
            run_first_edge;
        if (any || selected == "early_bin")
            run_early_bin;
        if (any || selected == "unspilled_first")
            run_unspilled_first;
        if (any || selected == "owed_unaccepted")
            run_owed_unaccepted;
        if (any || selected == "held_past_pass")
            run_held_past_pass;
        if (any || selected == "held_other_bin")
            run_held_other_bin;

        if (tests_run == 0)
            $fatal(1, "FAIL refill owed: unknown test %0s", selected);
        if (errors != 0)
            $fatal(1, "FAIL refill owed: %0d misses in %0d tests", errors, tests_run);
        $display("PASS refill owed: %0d tests, %0d words pushed as due, %0d beats dropped", tests_run,
                 total_words, total_drops);
        $finish;
    end

endmodule
