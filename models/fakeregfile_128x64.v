// Simulation model of the 128x64 1R1W register file, with the pin names of its LEF view
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // Write
    always @(posedge wclk)
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // The macro does not define a read of the address written on the same edge,
    // so the model returns X there and a design that relies on it fails in simulation.
    always @(posedge rclk)
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= 64'bx;
            else
                rdata_out <= memory[raddr_in];
        end

endmodule
