// The speed grade's ingress and bin select as one block, for the equivalence check
module scatter_front #(
    parameter NUM_BINS = 12
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  edge_valid,
    output wire                  edge_ready,
    input  wire [255:0]          edge_data,
    input  wire [3:0]            edge_keep,
    input  wire                  edge_cfg,
    input  wire                  edge_last,
    input  wire                  stop,
    input  wire                  pass_end,
    output wire                  beat_valid,
    output wire [4:0]            cfg_bins,
    output wire [31:0]           cfg_damping,
    output wire [31:0]           cfg_teleport,
    output wire [15:0]           cfg_count,
    output wire                  cfg_count_enable,
    output wire [3:0]            lane_valid,
    output wire [127:0]          lane_value,
    output wire [39:0]           lane_local,
    output wire [19:0]           lane_bin,
    output wire [11:0]           lane_slot,
    output wire [3*NUM_BINS-1:0] bin_count,
    output wire                  select_last
);

    wire [255:0] beat_data;
    wire [3:0]   beat_keep;
    wire         beat_last;
    wire [31:0]  cfg_base;
    wire         base_load;
    wire [31:0]  base_next;

    edge_ingress #(.NUM_BINS(NUM_BINS)) u_ingress (
        .clk (clk), .rst (rst),
        .edge_valid (edge_valid), .edge_ready (edge_ready), .edge_data (edge_data),
        .edge_keep (edge_keep), .edge_cfg (edge_cfg), .edge_last (edge_last),
        .stop (stop), .pass_end (pass_end),
        .beat_valid (beat_valid), .beat_data (beat_data), .beat_keep (beat_keep), .beat_last (beat_last),
        .cfg_base (cfg_base), .base_load (base_load), .base_next (base_next),
        .cfg_bins (cfg_bins), .cfg_damping (cfg_damping),
        .cfg_teleport (cfg_teleport), .cfg_count (cfg_count), .cfg_count_enable (cfg_count_enable)
    );

    bin_select #(.NUM_BINS(NUM_BINS)) u_select (
        .clk (clk), .rst (rst),
        .beat_valid (beat_valid), .beat_data (beat_data), .beat_keep (beat_keep), .beat_last (beat_last),
        .base_load (base_load), .base_next (base_next), .cfg_bins (cfg_bins),
        .lane_valid (lane_valid), .lane_value (lane_value), .lane_local (lane_local),
        .lane_bin (lane_bin), .lane_slot (lane_slot), .bin_count (bin_count), .select_last (select_last)
    );

endmodule
