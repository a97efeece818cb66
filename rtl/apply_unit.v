// Apply step, rank = teleport + damping * sum for every vertex of a gathered bin.
// Word k of all four banks is read at once and cleared on the next cycle, and its eight
// sums then pass the multiplier and the adder one a cycle in vertex order, four to a beat.
// A word is read only when the beat buffer and the port register have room for both of its
// beats, so rank_ready never stalls the arithmetic. After reset every bank word is cleared
// before acc_ready rises.
module apply_unit (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    input  wire         gather_done,
    input  wire         gather_final,
    input  wire [31:0]  cfg_damping,
    input  wire [31:0]  cfg_teleport,

    output reg          apply_read,
    output reg  [6:0]   apply_read_word,
    output reg          apply_clear,
    output reg  [6:0]   apply_clear_word,
    input  wire [255:0] bank_words,

    output reg          rank_valid,
    output reg  [127:0] rank_data,
    output reg          rank_last,
    input  wire         rank_ready,

    output reg          bin_done,
    output reg          pass_done,
    output reg          acc_ready
);

    localparam BEAT_CAPACITY = 5;

    // Control state
    reg        clearing;
    reg        applying;
    reg        final_bin;
    reg [7:0]  words_issued;
    reg [2:0]  issue_wait;
    reg [2:0]  beats_reserved;
    reg        read_pending;
    reg        word_arrived;
    reg        selecting;
    reg [2:0]  vertex;
    reg [6:0]  select_word;
    reg        select_final;

    reg        sum_valid;
    reg        sum_beat_end;
    reg        sum_pass_end;
    reg [31:0] sum;
    reg [2:0]  product_valid;
    reg [2:0]  product_beat_end;
    reg [2:0]  product_pass_end;
    reg        rank_result_valid;
    reg        rank_beat_end;
    reg        rank_pass_end;
    reg [31:0] rank;
    reg [95:0] beat_lower;

    reg [128:0] beat_buffer [0:3];
    reg [1:0]   buffer_write;
    reg [1:0]   buffer_read;
    reg [2:0]   buffer_count;

    // Clock gate
    wire gated_clk;
    wire active = rst | ~acc_ready | applying | gather_done | apply_read | apply_clear
                | read_pending | word_arrived | selecting | sum_valid
                | (product_valid != 3'd0) | rank_result_valid | (buffer_count != 3'd0)
                | rank_valid | bin_done | pass_done;

    clock_gate apply_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Word reads and clears
    wire accepted = rank_valid & rank_ready;
    wire issue = applying & (words_issued[7] == 1'b0) & (issue_wait == 3'd0) & (beats_reserved <= BEAT_CAPACITY - 2);
    wire clear_done = clearing & apply_clear & (apply_clear_word == 7'd127);

    always @(posedge gated_clk) begin
        if (rst) begin
            clearing <= 1'b1;
            acc_ready <= 1'b0;
            applying <= 1'b0;
            final_bin <= 1'b0;
            words_issued <= 8'd0;
            issue_wait <= 3'd0;
            beats_reserved <= 3'd0;
            apply_read <= 1'b0;
            apply_clear <= 1'b0;
            apply_clear_word <= 7'd127;
        end else begin
            if (clear_done)
                clearing <= 1'b0;
            if (clear_done)
                acc_ready <= 1'b1;
            if (gather_done) begin
                applying <= 1'b1;
                final_bin <= gather_final;
                words_issued <= 8'd0;
            end else if (issue) begin
                words_issued <= words_issued + 8'd1;
                if (words_issued == 8'd127)
                    applying <= 1'b0;
            end
            issue_wait <= issue ? 3'd7 : issue_wait - {2'd0, issue_wait != 3'd0};
            beats_reserved <= beats_reserved + {issue, 1'b0} - {2'd0, accepted};
            apply_read <= issue;
            apply_clear <= clearing & ~clear_done | apply_read;
            apply_clear_word <= clearing ? apply_clear_word + 7'd1 : apply_read_word;
        end
        if (issue)
            apply_read_word <= words_issued[6:0];
    end

    // Vertex order: bank v[1:0], half v[2] of the word just read
    always @(posedge gated_clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            word_arrived <= 1'b0;
            selecting <= 1'b0;
            vertex <= 3'd0;
            bin_done <= 1'b0;
        end else begin
            read_pending <= apply_read;
            word_arrived <= read_pending;
            if (word_arrived)
                selecting <= 1'b1;
            else if (vertex == 3'd7)
                selecting <= 1'b0;
            if (word_arrived | selecting)
                vertex <= word_arrived ? 3'd1 : vertex + 3'd1;
            bin_done <= selecting & (vertex == 3'd7) & (select_word == 7'd127);
        end
        if (word_arrived) begin
            select_word <= apply_read_word;
            select_final <= final_bin;
        end
    end

    wire [2:0]  select_vertex = word_arrived ? 3'd0 : vertex;
    wire [63:0] select_bank_word = bank_words[64*select_vertex[1:0] +: 64];

    always @(posedge gated_clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= word_arrived | selecting;
        sum <= select_vertex[2] ? select_bank_word[63:32] : select_bank_word[31:0];
        sum_beat_end <= (select_vertex[1:0] == 2'd3);
        sum_pass_end <= selecting & (vertex == 3'd7) & (select_word == 7'd127) & select_final;
    end

    // Multiply, then add, each rounded
    wire [31:0] product;
    wire [31:0] rank_sum;

    fp32_mul multiplier (
        .clk     (gated_clk),
        .a       (cfg_damping),
        .b       (sum),
        .product (product)
    );

    fp32_add adder (
        .a   (cfg_teleport),
        .b   (product),
        .sum (rank_sum)
    );

    always @(posedge gated_clk) begin
        if (rst) begin
            product_valid <= 3'd0;
            rank_result_valid <= 1'b0;
        end else begin
            product_valid <= {product_valid[1:0], sum_valid};
            rank_result_valid <= product_valid[2];
        end
        product_beat_end <= {product_beat_end[1:0], sum_beat_end};
        product_pass_end <= {product_pass_end[1:0], sum_pass_end};
        rank <= rank_sum;
        rank_beat_end <= product_beat_end[2];
        rank_pass_end <= product_pass_end[2];
    end

    // Beat packing and buffer
    wire push = rank_result_valid & rank_beat_end;
    wire pop = (buffer_count != 3'd0) & (~rank_valid | rank_ready);

    always @(posedge gated_clk) begin
        if (rank_result_valid)
            beat_lower <= {rank, beat_lower[95:32]};
        if (push)
            beat_buffer[buffer_write] <= {rank_pass_end, rank, beat_lower};
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (push)
                buffer_write <= buffer_write + 2'd1;
            if (pop)
                buffer_read <= buffer_read + 2'd1;
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // Rank port: rank_ready loads the port register directly
    wire [128:0] buffer_head = beat_buffer[buffer_read];

    always @(posedge gated_clk) begin
        if (rst) begin
            rank_valid <= 1'b0;
            rank_last <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            if (~rank_valid | rank_ready)
                rank_valid <= (buffer_count != 3'd0);
            if (pop)
                rank_last <= buffer_head[128];
            pass_done <= accepted & rank_last;
        end
        if (pop)
            rank_data <= buffer_head[127:0];
    end

endmodule
