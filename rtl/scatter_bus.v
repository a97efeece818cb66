// Scatter broadcast, one register per column of four bins (scatter cycle 3)
module scatter_bus #(
    parameter NUM_BINS = 16
) (
    input  wire                      clk,
    input  wire [NUM_BINS/4-1:0]     rst,

    input  wire [3:0]                lane_valid,
    input  wire [127:0]              lane_value,
    input  wire [39:0]               lane_local,
    input  wire [19:0]               lane_bin,
    input  wire [11:0]               lane_slot,

    output reg  [168*NUM_BINS/4-1:0] column_data,
    output reg  [32*NUM_BINS/4-1:0]  column_slot,
    output reg  [4*NUM_BINS-1:0]     bin_hit
);

    localparam NUM_COLUMNS = NUM_BINS / 4;

    integer c;
    integer i;

    // Lane data and one-hot slot, per column
    always @(posedge clk) begin
        for (c = 0; c < NUM_COLUMNS; c = c + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                column_data[168*c+42*i +: 32] <= lane_value[32*i +: 32];
                column_data[168*c+42*i+32 +: 10] <= lane_local[10*i +: 10];
                column_slot[32*c+8*i +: 8] <= 8'b00000001 << lane_slot[3*i +: 3];
            end
        end
    end

    // Lane hits, per bin
    genvar bin;
    genvar lane;
    generate
        for (bin = 0; bin < NUM_BINS; bin = bin + 1) begin : hit
            for (lane = 0; lane < 4; lane = lane + 1) begin : lane_hit
                always @(posedge clk) begin
                    if (rst[bin/4])
                        bin_hit[4*bin+lane] <= 1'b0;
                    else
                        bin_hit[4*bin+lane] <= lane_valid[lane] & (lane_bin[5*lane +: 5] == bin);
                end
            end
        end
    endgenerate

endmodule
