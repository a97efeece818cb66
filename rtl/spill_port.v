// Spill stream output. Words from the centre register wait in a small FIFO ahead
// of the spill_* output registers, whose load enable is the only load on
// spill_ready. Every word that moves from the FIFO to the output returns a credit
// to the bin manager, which starts with DEPTH credits and sends a spill read only
// while it holds one.
module spill_port #(
    parameter DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         push,
    input  wire [171:0] push_data,
    input  wire [4:0]   push_bin,
    input  wire [23:0]  push_index,

    output reg          spill_valid,
    input  wire         spill_ready,
    output wire [255:0] spill_data,
    output reg  [4:0]   spill_bin,
    output reg  [23:0]  spill_index,

    output reg          credit,
    output reg          idle
);

    integer e;

    // FIFO with one-hot pointers
    reg [171:0]     entry_data [0:DEPTH-1];
    reg [4:0]       entry_bin [0:DEPTH-1];
    reg [23:0]      entry_index [0:DEPTH-1];
    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg [2:0]       count;

    // spill_held copies spill_valid for the logic here, so the output pin's
    // register drives the pin alone
    reg spill_held;

    wire not_empty = count != 3'd0;
    wire load = spill_ready | ~spill_held;
    wire pop = load & not_empty;

    // spill_ready only selects between two counts prepared without it
    wire [2:0] count_kept = count + {2'b00, push};
    wire [2:0] count_popped = count_kept - 3'd1;
    wire [2:0] count_next = pop ? count_popped : count_kept;

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (push & write_pointer[e]) begin
                entry_data[e] <= push_data;
                entry_bin[e] <= push_bin;
                entry_index[e] <= push_index;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
            read_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
            count <= 3'd0;
            spill_valid <= 1'b0;
            spill_held <= 1'b0;
            credit <= 1'b0;
            idle <= 1'b1;
        end else begin
            if (push)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            count <= count_next;
            if (load)
                spill_valid <= not_empty;
            if (load)
                spill_held <= not_empty;
            credit <= pop;
            idle <= (count_next == 3'd0) & ~(load ? not_empty : spill_held);
        end
    end

    // Output register
    reg [171:0] head_data;
    reg [4:0]   head_bin;
    reg [23:0]  head_index;
    reg [171:0] spill_word;

    always @(*) begin
        head_data = 172'd0;
        head_bin = 5'd0;
        head_index = 24'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (read_pointer[e]) begin
                head_data = head_data | entry_data[e];
                head_bin = head_bin | entry_bin[e];
                head_index = head_index | entry_index[e];
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            spill_word <= head_data;
            spill_bin <= head_bin;
            spill_index <= head_index;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slot
            assign spill_data[64*k +: 42] = spill_word[43*k +: 42];
            assign spill_data[64*k+42 +: 6] = 6'd0;
            assign spill_data[64*k+48] = spill_word[43*k+42];
            assign spill_data[64*k+49 +: 15] = 15'd0;
        end
    endgenerate

endmodule
