// One-hot AND-OR of the bin read data into the centre register
module bin_read_mux #(
    parameter NUM_BINS = 16
) (
    input  wire                    clk,
    input  wire [172*NUM_BINS-1:0] bin_rdata,
    input  wire [NUM_BINS-1:0]     bin_select,
    input  wire [171:0]            refill_word,
    input  wire                    refill_select,
    output reg  [171:0]            centre_data
);

    localparam NUM_COLUMNS = NUM_BINS / 4;

    integer c;
    integer k;

    // Each column's four bins, then the columns along the channel
    reg [171:0] column_or [0:NUM_COLUMNS-1];
    reg [171:0] west;
    reg [171:0] east;
    reg [171:0] refill;

    always @(*) begin
        for (c = 0; c < NUM_COLUMNS; c = c + 1) begin
            column_or[c] = 172'd0;
            for (k = 0; k < 4; k = k + 1)
                column_or[c] = column_or[c] | (bin_rdata[172*(4*c+k) +: 172] & {172{bin_select[4*c+k]}});
        end
        west = 172'd0;
        east = 172'd0;
        for (c = 0; c < NUM_COLUMNS / 2; c = c + 1)
            west = west | column_or[c];
        for (c = NUM_COLUMNS / 2; c < NUM_COLUMNS; c = c + 1)
            east = east | column_or[c];
        refill = refill_word & {172{refill_select}};
    end

    // A refilled word joins at the final OR, which keeps it off the path from the
    // farthest bin
    always @(posedge clk) begin
        centre_data <= west | east | refill;
    end

endmodule
