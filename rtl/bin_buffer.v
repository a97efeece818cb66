// Bin buffer: one 64-word SRAM used as a circular FIFO, head and tail local
module bin_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         write,
    input  wire         read,
    input  wire [171:0] wdata,

    output wire [171:0] rdata,
    output reg          read_select
);

    reg [5:0] head;
    reg [5:0] tail;

    always @(posedge clk) begin
        if (rst) begin
            head <= 6'd0;
            tail <= 6'd0;
            read_select <= 1'b0;
        end else begin
            if (write)
                tail <= tail + 6'd1;
            if (read)
                head <= head + 6'd1;
            read_select <= read;
        end
    end

    // Slot fields to and from the 256-bit word
    wire [255:0] memory_wdata;
    wire [255:0] memory_rdata;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slot
            assign memory_wdata[64*k +: 42] = wdata[43*k +: 42];
            assign memory_wdata[64*k+42 +: 6] = 6'd0;
            assign memory_wdata[64*k+48] = wdata[43*k+42];
            assign memory_wdata[64*k+49 +: 15] = 15'd0;
            assign rdata[43*k +: 42] = memory_rdata[64*k +: 42];
            assign rdata[43*k+42] = memory_rdata[64*k+48];
        end
    endgenerate

    sram_64x256 memory (
        .clk   (clk),
        .ce    (write | read),
        .we    (write),
        .addr  (write ? tail : head),
        .wdata (memory_wdata),
        .rdata (memory_rdata)
    );

endmodule
