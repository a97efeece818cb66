// Refill port bench with a request sink that raises refill_req_ready only after it sees
// refill_req_valid, which a valid/ready handshake allows. Two bins spill, and each
// must be requested within REQUEST_LIMIT cycles of the start of its gather.
`timescale 1ns/1ps

module refill_request_tb;

    localparam NUM_BINS = 4;
    localparam REQUEST_LIMIT = 8;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.625 clk = ~clk;

    // Ports
    reg                    refill_valid = 1'b0;
    wire                   refill_ready;
    reg  [255:0]           refill_data = 256'd0;
    reg  [4:0]             refill_bin = 5'd0;
    reg  [23:0]            refill_index = 24'd0;
    wire                   refill_req_valid;
    reg                    refill_req_ready = 1'b0;
    wire [4:0]             refill_req_bin;
    wire [24:0]            refill_req_count;
    reg                    gather_start = 1'b0;
    reg  [NUM_BINS-1:0]    gather_open = {NUM_BINS{1'b0}};
    reg  [25*NUM_BINS-1:0] spill_total = {25*NUM_BINS{1'b0}};
    wire                   push;
    wire [171:0]           head_data;

    refill_port #(
        .NUM_BINS (NUM_BINS),
        .DEPTH    (4)
    ) dut (
        .clk              (clk),
        .rst              (rst),
        .refill_valid     (refill_valid),
        .refill_ready     (refill_ready),
        .refill_data      (refill_data),
        .refill_bin       (refill_bin),
        .refill_index     (refill_index),
        .refill_req_valid (refill_req_valid),
        .refill_req_ready (refill_req_ready),
        .refill_req_bin   (refill_req_bin),
        .refill_req_count (refill_req_count),
        .gather_start     (gather_start),
        .gather_open      (gather_open),
        .spill_total      (spill_total),
        .take             (1'b0),
        .pop              (1'b0),
        .push             (push),
        .head_data        (head_data)
    );

    // Request sink: ready for one cycle, from the cycle after valid is seen
    always @(posedge clk)
        refill_req_ready <= ~rst & refill_req_valid & ~refill_req_ready;

    // Open the gather of one bin, then wait for its request to be taken
    task expect_request;
        input integer bin;
        input integer count;
        integer waited;
        begin
            gather_start <= 1'b1;
            gather_open <= 1 << bin;
            @(posedge clk);
            gather_start <= 1'b0;
            gather_open <= {NUM_BINS{1'b0}};
            waited = 0;
            while (!(refill_req_valid === 1'b1 && refill_req_ready === 1'b1) && waited < REQUEST_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (refill_req_valid !== 1'b1 || refill_req_ready !== 1'b1)
                $error("bin %0d: no refill request within %0d cycles of its gather start", bin, REQUEST_LIMIT);
            else if (refill_req_bin != bin || refill_req_count != count)
                $error("bin %0d: request for bin %0d, count %0d, expected count %0d",
                       bin, refill_req_bin, refill_req_count, count);
            else
                $display("bin %0d: request taken %0d cycles after its gather start", bin, waited + 1);
            @(posedge clk);
        end
    endtask

    initial begin
        spill_total[25*1 +: 25] = 25'd5;
        spill_total[25*2 +: 25] = 25'd3;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (6) @(posedge clk);

        expect_request(1, 5);
        repeat (3) @(posedge clk);
        expect_request(2, 3);

        $display("refill request bench done");
        $finish;
    end

endmodule
