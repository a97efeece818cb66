// Refill side of the router interface. Each bin that spilled is requested when its
// gather starts, and its words are expected back in index order. A returned beat
// enters the refill buffer only when its request has been offered before the beat's
// transfer and its bin and index are the ones owed next, and any other beat is
// dropped. refill_ready is high whenever the buffer has room.
module refill_port #(
    parameter NUM_BINS = 16,
    parameter DEPTH    = 4
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   refill_valid,
    output reg                    refill_ready,
    input  wire [255:0]           refill_data,
    input  wire [4:0]             refill_bin,
    input  wire [23:0]            refill_index,

    output reg                    refill_req_valid,
    input  wire                   refill_req_ready,
    output reg  [4:0]             refill_req_bin,
    output reg  [24:0]            refill_req_count,

    input  wire                   gather_start,
    input  wire [NUM_BINS-1:0]    gather_open,
    input  wire [25*NUM_BINS-1:0] spill_total,

    input  wire                   take,
    input  wire                   pop,
    output reg                    push,
    output wire [171:0]           head_data
);

    integer b;
    integer e;
    integer k;

    // Input register at the pins
    reg         arrived;
    reg [171:0] arrived_data;
    reg [4:0]   arrived_bin;
    reg [23:0]  arrived_index;

    always @(posedge clk) begin
        if (rst)
            arrived <= 1'b0;
        else
            arrived <= refill_valid & refill_ready;
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            arrived_data[43*k +: 42] <= refill_data[64*k +: 42];
            arrived_data[43*k+42] <= refill_data[64*k+48];
        end
        arrived_bin <= refill_bin;
        arrived_index <= refill_index;
    end

    // Bins still to request and bins still owed, lowest first. The bin owed now
    // is kept in receive_first, with the one after it ready for its last word.
    reg [NUM_BINS-1:0] to_request;
    reg [NUM_BINS-1:0] to_receive;
    reg [NUM_BINS-1:0] receive_first;
    reg [NUM_BINS-1:0] request_first;
    reg [NUM_BINS-1:0] lowest_owed;
    reg [NUM_BINS-1:0] following_owed;
    reg [NUM_BINS-1:0] spilled_bins;
    reg                seen_request;
    reg                seen_owed;
    reg                seen_following;

    always @(*) begin
        seen_request = 1'b0;
        seen_owed = 1'b0;
        seen_following = 1'b0;
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            spilled_bins[b] = spill_total[25*b +: 25] != 25'd0;
            request_first[b] = to_request[b] & ~seen_request;
            lowest_owed[b] = to_receive[b] & ~seen_owed;
            following_owed[b] = to_receive[b] & ~receive_first[b] & ~seen_following;
            seen_request = seen_request | to_request[b];
            seen_owed = seen_owed | to_receive[b];
            seen_following = seen_following | (to_receive[b] & ~receive_first[b]);
        end
    end

    reg [4:0]  request_bin;
    reg [24:0] request_count;
    reg [4:0]  receive_bin;
    reg [24:0] receive_count;

    always @(*) begin
        request_bin = 5'd0;
        request_count = 25'd0;
        receive_bin = 5'd0;
        receive_count = 25'd0;
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            if (request_first[b])
                request_bin = request_bin | b[4:0];
            if (request_first[b])
                request_count = request_count | spill_total[25*b +: 25];
            if (receive_first[b])
                receive_bin = receive_bin | b[4:0];
            if (receive_first[b])
                receive_count = receive_count | spill_total[25*b +: 25];
        end
    end

    // Requests. refill_req_ready only clears the valid registers, and request_held
    // copies refill_req_valid for the logic here so the pin's register drives the pin.
    // offer_first is high in the first cycle of each offer only: refill_req_valid is
    // low for at least a cycle between two requests.
    reg request_held;
    reg offer_first;

    always @(posedge clk) begin
        if (rst) begin
            to_request <= {NUM_BINS{1'b0}};
            refill_req_valid <= 1'b0;
            request_held <= 1'b0;
            offer_first <= 1'b0;
        end else if (!request_held) begin
            to_request <= (to_request & ~request_first) | (gather_open & spilled_bins);
            offer_first <= seen_request;
            if (seen_request) begin
                refill_req_valid <= 1'b1;
                request_held <= 1'b1;
            end
        end else begin
            to_request <= to_request | (gather_open & spilled_bins);
            offer_first <= 1'b0;
            if (refill_req_ready) begin
                refill_req_valid <= 1'b0;
                request_held <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!request_held) begin
            refill_req_bin <= request_bin;
            refill_req_count <= request_count;
        end
    end

    // Bins whose request has been offered in this pass. A bit is set by the first
    // cycle of an offer, so a request of the previous pass that is still offered at
    // gather_start sets nothing. A beat is judged in the cycle after its transfer,
    // when this register holds what was offered before that edge, so a beat taken on
    // the edge that raises refill_req_valid is not yet owed.
    reg [NUM_BINS-1:0] offered;

    always @(posedge clk) begin
        if (rst | gather_start)
            offered <= {NUM_BINS{1'b0}};
        else
            for (b = 0; b < NUM_BINS; b = b + 1)
                if (offer_first & (refill_req_bin == b[4:0]))
                    offered[b] <= 1'b1;
    end

    // Tag check against the next word owed
    reg  [23:0] receive_index;
    reg  [24:0] receive_after;

    wire owed = (receive_first & offered) != {NUM_BINS{1'b0}};
    wire match = arrived & owed & (arrived_bin == receive_bin) & (arrived_index == receive_index);
    wire last_word = receive_after == receive_count;

    always @(posedge clk) begin
        if (rst) begin
            to_receive <= {NUM_BINS{1'b0}};
            receive_first <= {NUM_BINS{1'b0}};
            receive_index <= 24'd0;
            receive_after <= 25'd1;
            push <= 1'b0;
        end else begin
            if (gather_start)
                to_receive <= spilled_bins;
            else if (match & last_word)
                to_receive <= to_receive & ~receive_first;
            if (match & last_word)
                receive_first <= following_owed;
            else
                receive_first <= lowest_owed;
            if (match & last_word) begin
                receive_index <= 24'd0;
                receive_after <= 25'd1;
            end else if (match) begin
                receive_index <= receive_after[23:0];
                receive_after <= receive_after + 25'd1;
            end
            push <= match;
        end
    end

    // Refill buffer with one-hot pointers
    reg [171:0]     entry_data [0:DEPTH-1];
    reg [DEPTH-1:0] write_pointer;
    reg [DEPTH-1:0] read_pointer;
    reg [2:0]       count;
    reg [171:0]     head_word;

    wire [2:0] count_next = count + {2'b00, match} - {2'b00, pop};

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1)
            if (match & write_pointer[e])
                entry_data[e] <= arrived_data;
    end

    always @(*) begin
        head_word = 172'd0;
        for (e = 0; e < DEPTH; e = e + 1)
            if (read_pointer[e])
                head_word = head_word | entry_data[e];
    end

    assign head_data = head_word;

    // The next beat that refill_ready admits lands in the buffer three edges from
    // now. A word that the bin manager has claimed (take) leaves one edge before
    // that, so it counts as free. A claim made this cycle is not counted, which
    // still leaves room for one word a cycle.
    wire [3:0] claimed = {1'b0, count_next} + {3'b000, refill_ready} + 4'd1;
    wire [3:0] freeing = {3'b000, take};

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
            read_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
            count <= 3'd0;
            refill_ready <= 1'b0;
        end else begin
            if (match)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (pop)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            count <= count_next;
            refill_ready <= claimed <= DEPTH + freeing;
        end
    end

endmodule
