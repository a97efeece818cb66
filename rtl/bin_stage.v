// Staging group of one bin: two words of four slots, filled in arrival order. Each
// lane carries its slot from bin select, so a beat's lanes land in one cycle. The
// bin manager's write takes the older word to the SRAM and frees its slots, and the
// word goes out with every slot that holds no pair cleared to zero. Each slot has a
// clock gate of its own, which takes the place of a hold path on every data bit.
module bin_stage (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [167:0] lane_data,
    input  wire [31:0]  lane_slot,
    input  wire [3:0]   lane_hit,
    input  wire         write,

    output wire [171:0] wdata
);

    integer s;
    integer i;

    // Slot loads
    reg [7:0]  load;
    reg [41:0] load_data [0:7];

    always @(*) begin
        for (s = 0; s < 8; s = s + 1) begin
            load[s] = 1'b0;
            load_data[s] = 42'd0;
            for (i = 0; i < 4; i = i + 1) begin
                if (lane_hit[i] & lane_slot[8*i+s]) begin
                    load[s] = 1'b1;
                    load_data[s] = load_data[s] | lane_data[42*i +: 42];
                end
            end
        end
    end

    // Slot data, one gate a slot
    wire [42*8-1:0] slot_data;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : slot
            wire       slot_clk;
            reg [41:0] data;

            clock_gate gate (
                .clk         (clk),
                .enable      (rst | load[k]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                data <= load_data[k];

            assign slot_data[42*k +: 42] = data;
        end
    endgenerate

    // Valid bits and write word
    reg [7:0] slot_valid;
    reg       write_word;
    wire      control_clk;

    clock_gate gate (
        .clk         (clk),
        .enable      (rst | write | (lane_hit != 4'b0000)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        if (rst) begin
            slot_valid <= 8'd0;
            write_word <= 1'b0;
        end else begin
            for (s = 0; s < 8; s = s + 1)
                if (load[s])
                    slot_valid[s] <= 1'b1;
                else if (write & (write_word == s[2]))
                    slot_valid[s] <= 1'b0;
            if (write)
                write_word <= ~write_word;
        end
    end

    // Older word, unused slots zero
    generate
        for (k = 0; k < 4; k = k + 1) begin : word
            wire take_low = ~write_word & slot_valid[k];
            wire take_high = write_word & slot_valid[k+4];
            assign wdata[43*k +: 42] = (slot_data[42*k +: 42] & {42{take_low}}) | (slot_data[42*(k+4) +: 42] & {42{take_high}});
            assign wdata[43*k+42] = take_low | take_high;
        end
    endgenerate

endmodule
