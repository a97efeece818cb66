// Pinto-GAS tile: one PageRank gather-apply-scatter slice with NUM_BINS bin buffers
// along the strip and four accumulator banks in the centre.
`ifndef PINTO_GAS_NUM_BINS
`define PINTO_GAS_NUM_BINS 12
`endif

module pinto_gas #(
    parameter NUM_BINS = `PINTO_GAS_NUM_BINS
) (
    input  wire         clk,
    input  wire         rst_n,

    // Edge stream, north
    input  wire         edge_valid,
    output wire         edge_ready,
    input  wire [255:0] edge_data,
    input  wire [3:0]   edge_keep,
    input  wire         edge_cfg,
    input  wire         edge_last,

    // Rank stream, north
    output wire         rank_valid,
    input  wire         rank_ready,
    output wire [127:0] rank_data,
    output wire         rank_last,

    // Spill stream, south
    output wire         spill_valid,
    input  wire         spill_ready,
    output wire [255:0] spill_data,
    output wire [4:0]   spill_bin,
    output wire [23:0]  spill_index,

    // Refill request, south
    output wire         refill_req_valid,
    input  wire         refill_req_ready,
    output wire [4:0]   refill_req_bin,
    output wire [24:0]  refill_req_count,

    // Refill stream, south
    input  wire         refill_valid,
    output wire         refill_ready,
    input  wire [255:0] refill_data,
    input  wire [4:0]   refill_bin,
    input  wire [23:0]  refill_index,

    // Scan, west
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Scatter side and control
    wire                      rst_ingress;
    wire [NUM_BINS/4-1:0]     rst_column;
    wire                      rst_manager;
    wire                      rst_spill;
    wire                      rst_refill;
    wire                      rst_gather;
    wire                      rst_apply;
    wire                      select_last;
    wire                      drained;
    wire                      flush;
    wire                      gather_start;
    wire                      pass_end;

    wire                      stop;
    wire                      beat_valid;
    wire [255:0]              beat_data;
    wire [3:0]                beat_keep;
    wire                      beat_last;
    wire [31:0]               cfg_base;
    wire [4:0]                cfg_bins;
    wire [31:0]               cfg_damping;
    wire [31:0]               cfg_teleport;

    wire [3:0]                lane_valid;
    wire [127:0]              lane_value;
    wire [39:0]               lane_local;
    wire [19:0]               lane_bin;
    wire [11:0]               lane_slot;
    wire [3*NUM_BINS-1:0]     bin_count;

    wire [168*NUM_BINS/4-1:0] column_data;
    wire [32*NUM_BINS/4-1:0]  column_slot;
    wire [4*NUM_BINS-1:0]     bin_hit;

    wire [NUM_BINS-1:0]       bin_write;
    wire [NUM_BINS-1:0]       bin_read;
    wire [NUM_BINS-1:0]       bin_read_select;
    wire [172*NUM_BINS-1:0]   bin_rdata;
    wire [171:0]              centre_data;

    wire                      spill_push;
    wire [4:0]                spill_push_bin;
    wire [23:0]               spill_push_index;
    wire                      spill_credit;
    wire                      spill_idle;
    wire [25*NUM_BINS-1:0]    spill_total;
    wire [NUM_BINS-1:0]       gather_open;

    wire                      refill_take;
    wire                      refill_pop;
    wire                      refill_push;
    wire [171:0]              refill_head;

    wire                      gw_valid;
    wire [255:0]              gw_data;
    wire                      gw_last;
    wire                      gw_final;
    wire                      gw_credit;
    wire                      bin_done;
    wire                      pass_done;
    wire                      acc_ready;

    tile_control #(
        .NUM_BINS (NUM_BINS)
    ) u_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_ingress  (rst_ingress),
        .rst_column   (rst_column),
        .rst_manager  (rst_manager),
        .rst_spill    (rst_spill),
        .rst_refill   (rst_refill),
        .rst_gather   (rst_gather),
        .rst_apply    (rst_apply),
        .select_last  (select_last),
        .drained      (drained),
        .pass_done    (pass_done),
        .flush        (flush),
        .gather_start (gather_start),
        .pass_end     (pass_end)
    );

    edge_ingress #(
        .NUM_BINS (NUM_BINS)
    ) u_ingress (
        .clk          (clk),
        .rst          (rst_ingress),
        .edge_valid   (edge_valid),
        .edge_ready   (edge_ready),
        .edge_data    (edge_data),
        .edge_keep    (edge_keep),
        .edge_cfg     (edge_cfg),
        .edge_last    (edge_last),
        .stop         (stop),
        .pass_end     (pass_end),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_keep    (beat_keep),
        .beat_last    (beat_last),
        .cfg_base     (cfg_base),
        .cfg_bins     (cfg_bins),
        .cfg_damping  (cfg_damping),
        .cfg_teleport (cfg_teleport)
    );

    bin_select #(
        .NUM_BINS (NUM_BINS)
    ) u_select (
        .clk         (clk),
        .rst         (rst_ingress),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_keep   (beat_keep),
        .beat_last   (beat_last),
        .cfg_base    (cfg_base),
        .cfg_bins    (cfg_bins),
        .lane_valid  (lane_valid),
        .lane_value  (lane_value),
        .lane_local  (lane_local),
        .lane_bin    (lane_bin),
        .lane_slot   (lane_slot),
        .bin_count   (bin_count),
        .select_last (select_last)
    );

    scatter_bus #(
        .NUM_BINS (NUM_BINS)
    ) u_scatter (
        .clk         (clk),
        .rst         (rst_column),
        .lane_valid  (lane_valid),
        .lane_value  (lane_value),
        .lane_local  (lane_local),
        .lane_bin    (lane_bin),
        .lane_slot   (lane_slot),
        .column_data (column_data),
        .column_slot (column_slot),
        .bin_hit     (bin_hit)
    );

    genvar bin;
    generate
        for (bin = 0; bin < NUM_BINS; bin = bin + 1) begin : g_bin
            wire [171:0] stage_word;

            bin_stage u_stage (
                .clk       (clk),
                .rst       (rst_column[bin/4]),
                .scan_en   (scan_en),
                .lane_data (column_data[168*(bin/4) +: 168]),
                .lane_slot (column_slot[32*(bin/4) +: 32]),
                .lane_hit  (bin_hit[4*bin +: 4]),
                .write     (bin_write[bin]),
                .wdata     (stage_word)
            );

            bin_buffer u_buffer (
                .clk         (clk),
                .rst         (rst_column[bin/4]),
                .write       (bin_write[bin]),
                .read        (bin_read[bin]),
                .wdata       (stage_word),
                .rdata       (bin_rdata[172*bin +: 172]),
                .read_select (bin_read_select[bin])
            );
        end
    endgenerate

    bin_read_mux #(
        .NUM_BINS (NUM_BINS)
    ) u_read_mux (
        .clk           (clk),
        .bin_rdata     (bin_rdata),
        .bin_select    (bin_read_select),
        .refill_word   (refill_head),
        .refill_select (refill_pop),
        .centre_data   (centre_data)
    );

    bin_manager #(
        .NUM_BINS    (NUM_BINS),
        .SPILL_DEPTH (5)
    ) u_manager (
        .clk                 (clk),
        .rst                 (rst_manager),
        .bin_count           (bin_count),
        .cfg_bins            (cfg_bins),
        .flush               (flush),
        .gather_start        (gather_start),
        .pass_end            (pass_end),
        .bin_write           (bin_write),
        .bin_read            (bin_read),
        .stop                (stop),
        .drained             (drained),
        .spill_push          (spill_push),
        .spill_push_bin      (spill_push_bin),
        .spill_push_index    (spill_push_index),
        .spill_credit        (spill_credit),
        .spill_idle          (spill_idle),
        .spill_total         (spill_total),
        .gather_open         (gather_open),
        .refill_take         (refill_take),
        .refill_pop          (refill_pop),
        .refill_push         (refill_push),
        .centre_data         (centre_data),
        .gw_valid            (gw_valid),
        .gw_data             (gw_data),
        .gw_last             (gw_last),
        .gw_final            (gw_final),
        .gw_credit           (gw_credit),
        .bin_done            (bin_done),
        .acc_ready           (acc_ready)
    );

    spill_port #(
        .DEPTH (5)
    ) u_spill (
        .clk         (clk),
        .rst         (rst_spill),
        .push        (spill_push),
        .push_data   (centre_data),
        .push_bin    (spill_push_bin),
        .push_index  (spill_push_index),
        .spill_valid (spill_valid),
        .spill_ready (spill_ready),
        .spill_data  (spill_data),
        .spill_bin   (spill_bin),
        .spill_index (spill_index),
        .credit      (spill_credit),
        .idle        (spill_idle)
    );

    refill_port #(
        .NUM_BINS (NUM_BINS),
        .DEPTH    (4)
    ) u_refill (
        .clk              (clk),
        .rst              (rst_refill),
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
        .take             (refill_take),
        .pop              (refill_pop),
        .push             (refill_push),
        .head_data        (refill_head)
    );

    // Gather side
    wire [3:0]   update_valid;
    wire [27:0]  update_word;
    wire [3:0]   update_half;
    wire [127:0] update_value;
    wire         gather_done;
    wire         gather_final;
    wire         apply_read;
    wire [6:0]   apply_read_word;
    wire         apply_clear;
    wire [6:0]   apply_clear_word;
    wire [255:0] bank_words;

    gather_unit u_gather (
        .clk          (clk),
        .rst          (rst_gather),
        .gw_valid     (gw_valid),
        .gw_data      (gw_data),
        .gw_last      (gw_last),
        .gw_final     (gw_final),
        .gw_credit    (gw_credit),
        .update_valid (update_valid),
        .update_word  (update_word),
        .update_half  (update_half),
        .update_value (update_value),
        .gather_done  (gather_done),
        .gather_final (gather_final)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            accumulator u_accumulator (
                .clk              (clk),
                .rst              (rst_gather),
                .test_enable      (scan_en),
                .update_valid     (update_valid[bank]),
                .update_word      (update_word[7*bank +: 7]),
                .update_half      (update_half[bank]),
                .update_value     (update_value[32*bank +: 32]),
                .apply_read       (apply_read),
                .apply_read_word  (apply_read_word),
                .apply_clear      (apply_clear),
                .apply_clear_word (apply_clear_word),
                .read_word        (bank_words[64*bank +: 64])
            );
        end
    endgenerate

    apply_unit u_apply (
        .clk              (clk),
        .rst              (rst_apply),
        .test_enable      (scan_en),
        .gather_done      (gather_done),
        .gather_final     (gather_final),
        .cfg_damping      (cfg_damping),
        .cfg_teleport     (cfg_teleport),
        .apply_read       (apply_read),
        .apply_read_word  (apply_read_word),
        .apply_clear      (apply_clear),
        .apply_clear_word (apply_clear_word),
        .bank_words       (bank_words),
        .rank_valid       (rank_valid),
        .rank_data        (rank_data),
        .rank_last        (rank_last),
        .rank_ready       (rank_ready),
        .bin_done         (bin_done),
        .pass_done        (pass_done),
        .acc_ready        (acc_ready)
    );

    // Chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
