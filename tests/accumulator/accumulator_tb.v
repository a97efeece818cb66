// Testbench of gather_unit, the four accumulator banks and apply_unit
`timescale 1ns / 1ps

module accumulator_tb;

    localparam MAX_WORDS = 4096;
    localparam MAX_RANKS = 16384;
    localparam GATHER_CREDITS = 8;

    reg clk;
    reg rst;

    always #0.625 clk = ~clk;

    // Cases
    reg [255:0] word_data [0:MAX_WORDS - 1];
    reg         word_last [0:MAX_WORDS - 1];
    reg         word_final [0:MAX_WORDS - 1];
    reg [31:0]  expected [0:MAX_RANKS - 1];
    reg [31:0]  damping;
    reg [31:0]  teleport;
    integer word_count;
    integer rank_count;

    reg [8*256-1:0] path;
    reg [8*256-1:0] line;
    integer file;
    integer fields;
    integer character;
    reg [31:0]  field_last;
    reg [31:0]  field_final;
    reg [255:0] field_word;
    reg [31:0]  field_rank;

    integer gap_percent;
    integer ready_percent;
    integer send_seed;
    integer ready_seed;

    function integer next_state;
        input integer state;
        begin
            next_state = state * 1103515245 + 12345;
        end
    endfunction

    function integer percent;
        input integer state;
        begin
            percent = ((state >>> 8) & 32'h7FFF) % 100;
        end
    endfunction

    initial begin
        if (!$value$plusargs("gaps=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        if (!$value$plusargs("seed=%d", send_seed))
            send_seed = 1;
        ready_seed = send_seed ^ 32'h5A5A5A5A;

        if (!$value$plusargs("words=%s", path))
            path = "tests/cases/accumulator_sum_words.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %0s", path);
            $fatal(1);
        end
        word_count = -1;
        character = $fgetc(file);
        while (character != -1) begin
            if (character == "/") begin
                fields = $fgets(line, file);
            end else if (word_count == MAX_WORDS && character != "\n") begin
                $display("FAIL more than %0d words in %0s", MAX_WORDS, path);
                $fatal(1);
            end else if (character != "\n") begin
                fields = $ungetc(character, file);
                if (word_count < 0) begin
                    fields = $fscanf(file, "%h %h\n", damping, teleport);
                    if (fields != 2) begin
                        $display("FAIL unparsed configuration in %0s", path);
                        $fatal(1);
                    end
                end else begin
                    fields = $fscanf(file, "%h %h %h\n", field_last, field_final, field_word);
                    if (fields != 3) begin
                        $display("FAIL unparsed word %0d in %0s", word_count + 1, path);
                        $fatal(1);
                    end
                    word_last[word_count] = field_last[0];
                    word_final[word_count] = field_final[0];
                    word_data[word_count] = field_word;
                end
                word_count = word_count + 1;
            end
            character = $fgetc(file);
        end
        $fclose(file);

        if (!$value$plusargs("ranks=%s", path))
            path = "tests/cases/accumulator_sum_ranks.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %0s", path);
            $fatal(1);
        end
        rank_count = 0;
        character = $fgetc(file);
        while (character != -1) begin
            if (character == "/") begin
                fields = $fgets(line, file);
            end else if (rank_count == MAX_RANKS && character != "\n") begin
                $display("FAIL more than %0d ranks in %0s", MAX_RANKS, path);
                $fatal(1);
            end else if (character != "\n") begin
                fields = $ungetc(character, file);
                fields = $fscanf(file, "%h\n", field_rank);
                if (fields != 1) begin
                    $display("FAIL unparsed rank %0d in %0s", rank_count + 1, path);
                    $fatal(1);
                end
                expected[rank_count] = field_rank;
                rank_count = rank_count + 1;
            end
            character = $fgetc(file);
        end
        $fclose(file);

        if (word_count <= 0 || rank_count == 0 || rank_count % 1024 != 0) begin
            $display("FAIL %0d words and %0d ranks", word_count, rank_count);
            $fatal(1);
        end
    end

    // Design under test
    reg          gw_valid;
    reg  [255:0] gw_data;
    reg          gw_last;
    reg          gw_final;
    wire         gw_credit;
    wire [3:0]   update_valid;
    wire [27:0]  update_word;
    wire [3:0]   update_half;
    wire [127:0] update_value;
    wire         gather_done;
    wire         gather_final;
    wire         apply_read;
    wire [6:0]   apply_read_word;
    wire         apply_clear;
    wire [6:0]   apply_clear_word;
    wire [255:0] bank_words;
    wire         rank_valid;
    wire [127:0] rank_data;
    wire         rank_last;
    reg          rank_ready;
    wire         bin_done;
    wire         pass_done;
    wire         acc_ready;

    gather_unit gather (
        .clk          (clk),
        .rst          (rst),
        .gw_valid     (gw_valid),
        .gw_data      (gw_data),
        .gw_last      (gw_last),
        .gw_final     (gw_final),
        .gw_credit    (gw_credit),
        .update_valid (update_valid),
        .update_word  (update_word),
        .update_half  (update_half),
        .update_value (update_value),
        .gather_done  (gather_done),
        .gather_final (gather_final)
    );

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            accumulator bank_accumulator (
                .clk              (clk),
                .rst              (rst),
                .test_enable      (1'b0),
                .update_valid     (update_valid[b]),
                .update_word      (update_word[7*b +: 7]),
                .update_half      (update_half[b]),
                .update_value     (update_value[32*b +: 32]),
                .apply_read       (apply_read),
                .apply_read_word  (apply_read_word),
                .apply_clear      (apply_clear),
                .apply_clear_word (apply_clear_word),
                .read_word        (bank_words[64*b +: 64])
            );
        end
    endgenerate

    apply_unit apply (
        .clk              (clk),
        .rst              (rst),
        .test_enable      (1'b0),
        .gather_done      (gather_done),
        .gather_final     (gather_final),
        .cfg_damping      (damping),
        .cfg_teleport     (teleport),
        .apply_read       (apply_read),
        .apply_read_word  (apply_read_word),
        .apply_clear      (apply_clear),
        .apply_clear_word (apply_clear_word),
        .bank_words       (bank_words),
        .rank_valid       (rank_valid),
        .rank_data        (rank_data),
        .rank_last        (rank_last),
        .rank_ready       (rank_ready),
        .bin_done         (bin_done),
        .pass_done        (pass_done),
        .acc_ready        (acc_ready)
    );

    // Word sender with credits, one bin at a time
    integer credits;
    integer next_word;
    integer bin;
    integer bin_start;
    integer bin_words;
    integer gathered_words;
    integer gathered_start;
    integer apply_start;
    integer cycle;
    reg     waiting_bin_done;
    reg     started;

    always @(posedge clk) begin
        send_seed <= next_state(send_seed);
        cycle <= cycle + 1;
        if (rst) begin
            credits <= GATHER_CREDITS;
            next_word <= 0;
            bin <= 0;
            bin_words <= 0;
            waiting_bin_done <= 1'b0;
            started <= 1'b0;
            gw_valid <= 1'b0;
        end else begin
            if (gw_valid & ~acc_ready) begin
                $display("FAIL word sent before acc_ready");
                $fatal(1);
            end
            if (gw_valid && credits == 0) begin
                $display("FAIL credit count went below zero");
                $fatal(1);
            end
            if (bin_done & ~waiting_bin_done) begin
                $display("FAIL bin_done without a gathered bin");
                $fatal(1);
            end
            if (bin_done)
                waiting_bin_done <= 1'b0;
            if (gather_done)
                apply_start <= cycle;
            if (bin_done)
                $display("bin %0d: applied in %0d cycles from gather_done to bin_done", bin - 1, cycle - apply_start);
            if (gather_done)
                $display("bin %0d: %0d words gathered in %0d cycles from the first word to gather_done",
                         bin - 1, gathered_words, cycle - gathered_start);

            if (acc_ready && !waiting_bin_done && next_word < word_count && credits - gw_valid + gw_credit > 0
                && percent(send_seed) >= gap_percent) begin
                gw_valid <= 1'b1;
                gw_data <= word_data[next_word];
                gw_last <= word_last[next_word];
                gw_final <= word_final[next_word];
                next_word <= next_word + 1;
                if (!started) begin
                    bin_start <= cycle;
                    started <= 1'b1;
                end
                bin_words <= bin_words + 1;
                if (word_last[next_word]) begin
                    gathered_words <= bin_words + 1;
                    gathered_start <= started ? bin_start : cycle;
                    waiting_bin_done <= 1'b1;
                    started <= 1'b0;
                    bin <= bin + 1;
                    bin_words <= 0;
                end
            end else begin
                gw_valid <= 1'b0;
            end
            credits <= credits - gw_valid + gw_credit;
        end
    end

    // Rank checker
    integer beats;
    integer errors;
    integer lane;
    reg     passed;
    reg     pass_seen;

    always @(negedge clk) begin
        ready_seed <= next_state(ready_seed);
        rank_ready <= percent(ready_seed) < ready_percent;
    end

    always @(posedge clk) begin
        if (rst) begin
            beats <= 0;
            errors = 0;
            pass_seen <= 1'b0;
        end else begin
            if (rank_valid && rank_ready) begin
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (rank_data[32*lane +: 32] !== expected[4*beats + lane]) begin
                        if (errors < 20)
                            $display("vertex %0d (bin %0d, local %0d): rank %08x, expected %08x", 4*beats + lane,
                                     (4*beats + lane) / 1024, (4*beats + lane) % 1024,
                                     rank_data[32*lane +: 32], expected[4*beats + lane]);
                        errors = errors + 1;
                    end
                if (rank_last !== (4*beats + 4 == rank_count)) begin
                    $display("FAIL rank_last %b on beat %0d", rank_last, beats);
                    $fatal(1);
                end
                beats <= beats + 1;
            end
            if (pass_done) begin
                if (4*beats != rank_count) begin
                    $display("FAIL pass_done after %0d beats", beats);
                    $fatal(1);
                end
                pass_seen <= 1'b1;
            end
        end
    end

    // Reset, run, verdict
    integer timeout;

    initial begin
        clk = 0;
        rst = 1;
        cycle = 0;
        gw_valid = 0;
        repeat (16) @(posedge clk);
        rst <= 0;
        timeout = 0;
        while (!pass_seen && timeout < 400000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (4) @(posedge clk);
        $display("%0d beats, %0d rank errors", beats, errors);
        if (!pass_seen || errors != 0 || 4*beats != rank_count) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
