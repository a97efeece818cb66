// Simulation model of the 64x256 single-port SRAM, with the pin names of its LEF view
module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
    end

endmodule
