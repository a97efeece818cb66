// Bin select, scatter cycle 2. Each lane's offset from the base gives its bin and
// local index, and pairs outside 1024 * bins_in_use are dropped. Every pair also
// gets its staging slot (0 to 7 over the bin's two staging words), counting on from
// the bin's previous pair, and the pair count of every bin goes to the bin manager.
// After the last beat of a pass each bin moves on to a word boundary, because the
// flush writes the partial word out.
module bin_select #(
    parameter NUM_BINS = 16
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  beat_valid,
    input  wire [255:0]          beat_data,
    input  wire [3:0]            beat_keep,
    input  wire                  beat_last,
    input  wire [31:0]           cfg_base,
    input  wire [4:0]            cfg_bins,

    output reg  [3:0]            lane_valid,
    output reg  [127:0]          lane_value,
    output reg  [39:0]           lane_local,
    output reg  [19:0]           lane_bin,
    output reg  [11:0]           lane_slot,
    output reg  [3*NUM_BINS-1:0] bin_count,
    output reg                   select_last
);

    integer i;
    integer j;
    integer b;

    // slot_start is the first slot of the beat before the one in the select
    // register, so the slot counts of that beat are added here in parallel with the
    // offsets and stay off the path from the base to the pair counts.
    reg [2:0] slot_start [0:NUM_BINS-1];
    reg [2:0] next_slot [0:NUM_BINS-1];

    always @(*) begin
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            next_slot[b] = slot_start[b] + bin_count[3*b +: 3];
            if (select_last & (next_slot[b][1:0] != 2'b00))
                next_slot[b] = {~next_slot[b][2], 2'b00};
        end
    end

    // Offsets and range check
    reg [31:0] offset [0:3];
    reg [3:0]  in_pass;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            offset[i] = beat_data[64*i+32 +: 32] - cfg_base;
            in_pass[i] = beat_valid & beat_keep[i] & (offset[i][31:15] == 17'd0) & (offset[i][14:10] < cfg_bins);
        end
    end

    // Lanes per bin and lane ranks
    reg [3:0] bin_lanes [0:NUM_BINS-1];
    reg [2:0] count_now [0:NUM_BINS-1];
    reg [1:0] rank [0:3];

    always @(*) begin
        for (b = 0; b < NUM_BINS; b = b + 1) begin
            count_now[b] = 3'd0;
            for (i = 0; i < 4; i = i + 1) begin
                bin_lanes[b][i] = in_pass[i] & (offset[i][14:10] == b[4:0]);
                count_now[b] = count_now[b] + {2'b00, bin_lanes[b][i]};
            end
        end
        for (i = 0; i < 4; i = i + 1) begin
            rank[i] = 2'd0;
            for (j = 0; j < i; j = j + 1)
                if (in_pass[j] & (offset[j][14:10] == offset[i][14:10]))
                    rank[i] = rank[i] + 2'd1;
        end
    end

    // Staging slots
    reg [2:0] slot_base [0:3];
    reg [2:0] slot [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            slot_base[i] = 3'd0;
            for (b = 0; b < NUM_BINS; b = b + 1)
                if (bin_lanes[b][i])
                    slot_base[i] = slot_base[i] | next_slot[b];
            slot[i] = slot_base[i] + {1'b0, rank[i]};
        end
    end

    // Select register
    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= 4'b0000;
            bin_count <= {3*NUM_BINS{1'b0}};
            select_last <= 1'b0;
            for (b = 0; b < NUM_BINS; b = b + 1)
                slot_start[b] <= 3'd0;
        end else begin
            lane_valid <= in_pass;
            for (b = 0; b < NUM_BINS; b = b + 1) begin
                bin_count[3*b +: 3] <= count_now[b];
                slot_start[b] <= next_slot[b];
            end
            select_last <= beat_valid & beat_last;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            lane_value[32*i +: 32] <= beat_data[64*i +: 32];
            lane_local[10*i +: 10] <= offset[i][9:0];
            lane_bin[5*i +: 5] <= offset[i][14:10];
            lane_slot[3*i +: 3] <= slot[i];
        end
    end

endmodule
