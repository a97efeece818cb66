// Reset fan-out and the pass sequence. rst_n is registered at its pin, then passes
// a trunk register for the west, centre or east of the strip and a local register
// for each group, so every local reset acts from the third edge after rst_n is first
// sampled low. A pass goes from scatter to flush when its last beat leaves bin
// select, to gather when the bin manager reports the flush drained, and ends with
// pass_done.
module tile_control #(
    parameter NUM_BINS = 16
) (
    input  wire                  clk,
    input  wire                  rst_n,

    output reg                   rst_ingress,
    output reg  [NUM_BINS/4-1:0] rst_column,
    output reg                   rst_manager,
    output reg                   rst_spill,
    output reg                   rst_refill,
    output reg                   rst_gather,
    output reg                   rst_apply,

    input  wire                  select_last,
    input  wire                  drained,
    input  wire                  pass_done,

    output reg                   flush,
    output reg                   gather_start,
    output reg                   pass_end
);

    localparam NUM_COLUMNS = NUM_BINS / 4;

    integer c;

    // Reset tree
    reg rst_pin;
    reg rst_west;
    reg rst_centre;
    reg rst_east;
    reg rst_control;

    always @(posedge clk) begin
        rst_pin <= ~rst_n;
        rst_west <= rst_pin;
        rst_centre <= rst_pin;
        rst_east <= rst_pin;
        rst_ingress <= rst_centre;
        rst_manager <= rst_centre;
        rst_spill <= rst_centre;
        rst_refill <= rst_centre;
        rst_gather <= rst_centre;
        rst_apply <= rst_centre;
        rst_control <= rst_centre;
        for (c = 0; c < NUM_COLUMNS; c = c + 1)
            rst_column[c] <= (c < NUM_COLUMNS / 2) ? rst_west : rst_east;
    end

    // Pass sequence
    reg gathering;

    always @(posedge clk) begin
        if (rst_control) begin
            flush <= 1'b0;
            gathering <= 1'b0;
            gather_start <= 1'b0;
            pass_end <= 1'b0;
        end else begin
            gather_start <= flush & drained;
            pass_end <= gathering & pass_done;
            if (select_last)
                flush <= 1'b1;
            else if (drained)
                flush <= 1'b0;
            if (flush & drained)
                gathering <= 1'b1;
            else if (pass_done)
                gathering <= 1'b0;
        end
    end

endmodule
