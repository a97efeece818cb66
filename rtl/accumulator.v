// One accumulator bank, 128 words of two FP32 sums in a 1R1W register file.
// An update is read at G3, takes its operand word at G4, is added at G5 and written at
// G6, masked to its own half. Forwarding works on whole words, so both halves of every
// word in flight stay current and a read on the edge of a write to its word is never used.
// When the gather is idle the apply unit reads and clears words through the same ports.
module accumulator (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    input  wire        update_valid,
    input  wire [6:0]  update_word,
    input  wire        update_half,
    input  wire [31:0] update_value,

    input  wire        apply_read,
    input  wire [6:0]  apply_read_word,
    input  wire        apply_clear,
    input  wire [6:0]  apply_clear_word,
    output wire [63:0] read_word
);

    // Pipeline state
    reg        read_valid;
    reg        add_valid;
    reg        result_valid;
    reg        history_valid;

    reg        read_update;
    reg [6:0]  read_word_index;
    reg        read_half;
    reg [31:0] read_value;
    reg        read_hit_next;
    reg        read_hit_next_half;
    reg        read_hit_result;
    reg        read_hit_history;

    reg [6:0]  add_word_index;
    reg        add_half;
    reg [31:0] add_value;
    reg        add_hit_next;
    reg        add_hit_next_half;
    reg [31:0] operand_half;
    reg [31:0] operand_other;

    reg [6:0]  result_word_index;
    reg        result_half;
    reg [31:0] result_sum;
    reg [31:0] result_other;

    reg [63:0] history_word;

    // Clock gate
    wire gated_clk;
    wire active = rst | update_valid | apply_read | read_valid | add_valid | result_valid | history_valid;

    clock_gate pipeline_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Register file
    wire [63:0] result_word = result_half ? {result_sum, result_other} : {result_other, result_sum};
    wire [63:0] sram_rdata;
    wire        write_enable = result_valid | apply_clear;
    wire [6:0]  write_word_index = apply_clear ? apply_clear_word : result_word_index;
    wire [63:0] write_data = apply_clear ? 64'd0 : result_word;
    wire [63:0] write_mask = apply_clear ? {64{1'b1}} : {{32{result_half}}, {32{~result_half}}};

    sram_128x64_1r1w bank_memory (
        .clk   (clk),
        .ren   (update_valid | apply_read),
        .raddr (apply_read ? apply_read_word : update_word),
        .rdata (sram_rdata),
        .wen   (write_enable),
        .waddr (write_word_index),
        .wdata (write_data),
        .wmask (write_mask)
    );

    // G3: compare with every older update still in flight
    wire hit_next = read_valid & read_update & (read_word_index == update_word);
    wire hit_next_half = read_half == update_half;
    wire hit_result = add_valid & (add_word_index == update_word);
    wire hit_history = result_valid & (result_word_index == update_word);

    always @(posedge gated_clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= update_valid | apply_read;
        end
        read_update <= update_valid;
        read_word_index <= update_word;
        read_half <= update_valid & update_half;
        read_value <= update_value;
        read_hit_next <= update_valid & hit_next;
        read_hit_next_half <= hit_next_half;
        read_hit_result <= update_valid & hit_result;
        read_hit_history <= update_valid & hit_history;
    end

    // G4: operand word from the register file or the newest in-flight word
    wire [63:0] operand_word = read_hit_result ? result_word : read_hit_history ? history_word : sram_rdata;

    always @(posedge gated_clk) begin
        if (rst) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= read_valid & read_update;
        end
        add_word_index <= read_word_index;
        add_half <= read_half;
        add_value <= read_value;
        add_hit_next <= read_hit_next;
        add_hit_next_half <= read_hit_next & read_hit_next_half;
        if (read_valid) begin
            operand_half <= read_half ? operand_word[63:32] : operand_word[31:0];
            operand_other <= read_half ? operand_word[31:0] : operand_word[63:32];
        end
    end

    assign read_word = {operand_other, operand_half};

    // G5: the add loop, closed through the result register
    wire [31:0] addend = add_hit_next_half ? result_sum : operand_half;
    wire [31:0] sum;

    fp32_add adder (
        .a   (addend),
        .b   (add_value),
        .sum (sum)
    );

    wire [31:0] other_half = add_hit_next ? (add_hit_next_half ? result_other : result_sum) : operand_other;

    always @(posedge gated_clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= add_valid;
        end
        result_word_index <= add_word_index;
        result_half <= add_half;
        result_sum <= sum;
        result_other <= other_half;
    end

    // G6: masked write, then one cycle of history for the read issued on the write edge
    always @(posedge gated_clk) begin
        if (rst) begin
            history_valid <= 1'b0;
        end else begin
            history_valid <= result_valid;
        end
        history_word <= result_word;
    end

endmodule
