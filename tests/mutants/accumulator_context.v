// One accumulator bank under the rule that the tile keeps between gather and apply. An
// update and an apply read or clear are never closer than GAP cycles, because the apply
// step starts after gather_done and the next bin waits for bin_done. Inputs that break
// the rule are dropped here, and all others pass unchanged.
module accumulator_context #(
    parameter GAP = 4
) (
    input  wire        clk,
    input  wire        rst,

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

    // Cycles since the last update and the last apply access, held at GAP
    reg [3:0] since_update;
    reg [3:0] since_apply;

    wire update_taken = update_valid & (since_apply >= GAP);
    wire apply_allowed = (since_update >= GAP) & ~update_taken;
    wire clear_taken = apply_clear & apply_allowed;

    // The apply step never reads the word that it clears on the same edge
    wire read_taken = apply_read & apply_allowed & ~(clear_taken & (apply_read_word == apply_clear_word));

    always @(posedge clk) begin
        if (rst) begin
            since_update <= GAP;
            since_apply <= GAP;
        end else begin
            since_update <= update_taken ? 4'd1 : (since_update >= GAP) ? GAP : since_update + 4'd1;
            since_apply <= (read_taken | clear_taken) ? 4'd1 : (since_apply >= GAP) ? GAP : since_apply + 4'd1;
        end
    end

    accumulator bank (
        .clk              (clk),
        .rst              (rst),
        .test_enable      (1'b0),
        .update_valid     (update_taken),
        .update_word      (update_word),
        .update_half      (update_half),
        .update_value     (update_value),
        .apply_read       (read_taken),
        .apply_read_word  (apply_read_word),
        .apply_clear      (clear_taken),
        .apply_clear_word (apply_clear_word),
        .read_word        (read_word)
    );

endmodule
