// Release 1.2's ingress and bin select against the speed grade's, side by side on the same stimulus
`timescale 1ns / 1ps

module select_miter_tb;

  localparam int NUM_BINS = 12;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         edge_valid = 1'b0;
  logic [255:0] edge_data = '0;
  logic [3:0]   edge_keep = '0;
  logic         edge_cfg = 1'b0;
  logic         edge_last = 1'b0;
  logic         stop = 1'b0;
  logic         pass_end = 1'b0;

  // Release 1.2
  wire          reference_edge_ready;
  wire          reference_beat_valid;
  wire [255:0]  reference_beat_data;
  wire [3:0]    reference_beat_keep;
  wire          reference_beat_last;
  wire [31:0]   reference_cfg_base;
  wire [4:0]    reference_cfg_bins;
  wire [31:0]   reference_cfg_damping;
  wire [31:0]   reference_cfg_teleport;
  wire [15:0]   reference_cfg_count;
  wire          reference_cfg_count_enable;
  wire [3:0]    reference_lane_valid;
  wire [127:0]  reference_lane_value;
  wire [39:0]   reference_lane_local;
  wire [19:0]   reference_lane_bin;
  wire [11:0]   reference_lane_slot;
  wire [3*NUM_BINS-1:0] reference_bin_count;
  wire          reference_select_last;

  edge_ingress_reference #(.NUM_BINS(NUM_BINS)) reference_ingress (
    .clk (clk), .rst (rst),
    .edge_valid (edge_valid), .edge_ready (reference_edge_ready), .edge_data (edge_data),
    .edge_keep (edge_keep), .edge_cfg (edge_cfg), .edge_last (edge_last),
    .stop (stop), .pass_end (pass_end),
    .beat_valid (reference_beat_valid), .beat_data (reference_beat_data),
    .beat_keep (reference_beat_keep), .beat_last (reference_beat_last),
    .cfg_base (reference_cfg_base), .cfg_bins (reference_cfg_bins),
    .cfg_damping (reference_cfg_damping), .cfg_teleport (reference_cfg_teleport),
    .cfg_count (reference_cfg_count), .cfg_count_enable (reference_cfg_count_enable)
  );

  bin_select_reference #(.NUM_BINS(NUM_BINS)) reference_select (
    .clk (clk), .rst (rst),
    .beat_valid (reference_beat_valid), .beat_data (reference_beat_data),
    .beat_keep (reference_beat_keep), .beat_last (reference_beat_last),
    .cfg_base (reference_cfg_base), .cfg_bins (reference_cfg_bins),
    .lane_valid (reference_lane_valid), .lane_value (reference_lane_value),
    .lane_local (reference_lane_local), .lane_bin (reference_lane_bin),
    .lane_slot (reference_lane_slot), .bin_count (reference_bin_count),
    .select_last (reference_select_last)
  );

  // Speed grade
  wire          grade_edge_ready;
  wire          grade_beat_valid;
  wire [255:0]  grade_beat_data;
  wire [3:0]    grade_beat_keep;
  wire          grade_beat_last;
  wire [31:0]   grade_cfg_base;
  wire          grade_base_load;
  wire [31:0]   grade_base_next;
  wire [4:0]    grade_cfg_bins;
  wire [31:0]   grade_cfg_damping;
  wire [31:0]   grade_cfg_teleport;
  wire [15:0]   grade_cfg_count;
  wire          grade_cfg_count_enable;
  wire [3:0]    grade_lane_valid;
  wire [127:0]  grade_lane_value;
  wire [39:0]   grade_lane_local;
  wire [19:0]   grade_lane_bin;
  wire [11:0]   grade_lane_slot;
  wire [3*NUM_BINS-1:0] grade_bin_count;
  wire          grade_select_last;

  edge_ingress #(.NUM_BINS(NUM_BINS)) grade_ingress (
    .clk (clk), .rst (rst),
    .edge_valid (edge_valid), .edge_ready (grade_edge_ready), .edge_data (edge_data),
    .edge_keep (edge_keep), .edge_cfg (edge_cfg), .edge_last (edge_last),
    .stop (stop), .pass_end (pass_end),
    .beat_valid (grade_beat_valid), .beat_data (grade_beat_data),
    .beat_keep (grade_beat_keep), .beat_last (grade_beat_last),
    .cfg_base (grade_cfg_base), .base_load (grade_base_load), .base_next (grade_base_next),
    .cfg_bins (grade_cfg_bins),
    .cfg_damping (grade_cfg_damping), .cfg_teleport (grade_cfg_teleport),
    .cfg_count (grade_cfg_count), .cfg_count_enable (grade_cfg_count_enable)
  );

  bin_select #(.NUM_BINS(NUM_BINS)) grade_select (
    .clk (clk), .rst (rst),
    .beat_valid (grade_beat_valid), .beat_data (grade_beat_data),
    .beat_keep (grade_beat_keep), .beat_last (grade_beat_last),
    .base_load (grade_base_load), .base_next (grade_base_next), .cfg_bins (grade_cfg_bins),
    .lane_valid (grade_lane_valid), .lane_value (grade_lane_value),
    .lane_local (grade_lane_local), .lane_bin (grade_lane_bin),
    .lane_slot (grade_lane_slot), .bin_count (grade_bin_count),
    .select_last (grade_select_last)
  );

  longint unsigned cycles = 3_000_000;
  int unsigned seed = 1;
  longint unsigned cycle = 0;
  longint unsigned beats = 0;
  longint unsigned lanes_in_pass = 0;
  int base_loads = 0;
  int resets = 0;

  always #0.5 clk = ~clk;

  // Every output of both units in every cycle, and the copy against the ingress's own base
  always @(negedge clk) begin
    cycle++;
    if ({reference_edge_ready, reference_beat_valid, reference_beat_data, reference_beat_keep,
         reference_beat_last, reference_cfg_base, reference_cfg_bins, reference_cfg_damping,
         reference_cfg_teleport, reference_cfg_count, reference_cfg_count_enable}
        !== {grade_edge_ready, grade_beat_valid, grade_beat_data, grade_beat_keep,
             grade_beat_last, grade_cfg_base, grade_cfg_bins, grade_cfg_damping,
             grade_cfg_teleport, grade_cfg_count, grade_cfg_count_enable})
      difference("ingress output");
    if ({reference_lane_valid, reference_lane_value, reference_lane_local, reference_lane_bin,
         reference_lane_slot, reference_bin_count, reference_select_last}
        !== {grade_lane_valid, grade_lane_value, grade_lane_local, grade_lane_bin,
             grade_lane_slot, grade_bin_count, grade_select_last})
      difference("bin select output");
    if (grade_select.select_base !== grade_ingress.cfg_base)
      difference($sformatf("select_base %h against cfg_base %h", grade_select.select_base, grade_ingress.cfg_base));
    beats += (reference_beat_valid === 1'b1);
    lanes_in_pass += $countones(reference_lane_valid);
  end

  always @(posedge clk)
    base_loads += (grade_base_load === 1'b1 && rst === 1'b0);

  task automatic difference(string what);
    $display("MITER FAIL cycle %0d: %s differs", cycle, what);
    $fatal(1, "MITER FAIL");
  endtask

  // Vertices near the active base, so that lanes fall in and out of the slice and its bins
  function automatic logic [31:0] vertex();
    case ($urandom_range(5))
      0: return $urandom;
      1: return reference_cfg_base - 32'($urandom_range(64));
      default: return reference_cfg_base + 32'($urandom_range(NUM_BINS * 1024 + 2048));
    endcase
  endfunction

  // Edge stream: data beats, packets and last beats in any order, with stalls, stop and pass
  // ends at random, resets now and then
  int valid_percent = 70;
  int cfg_percent = 10;
  int last_percent = 2;
  int stop_percent = 20;

  always @(posedge clk) begin
    if (edge_valid !== 1'b1 || reference_edge_ready === 1'b1 || $urandom_range(9) == 0) begin
      edge_valid <= ($urandom_range(99) < valid_percent);
      edge_cfg <= ($urandom_range(99) < cfg_percent);
      edge_last <= ($urandom_range(99) < last_percent);
      edge_keep <= 4'($urandom);
      for (int lane = 0; lane < 4; lane++)
        edge_data[64*lane +: 64] <= {vertex(), 32'($urandom)};
      if ($urandom_range(3) == 0) begin
        edge_data[31:0] <= $urandom_range(3) == 0 ? $urandom : 32'($urandom_range(65536)) << 10;
        edge_data[100:96] <= 5'($urandom);
      end
    end
    stop <= ($urandom_range(99) < stop_percent);
    pass_end <= ($urandom_range(299) == 0);
    if ($urandom_range(49_999) == 0) begin
      resets++;
      rst <= 1'b1;
    end else if (rst === 1'b1 && $urandom_range(3) == 0)
      rst <= 1'b0;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    while (cycle < cycles) begin
      repeat (10_000) @(posedge clk);
      valid_percent = $urandom_range(100, 20);
      cfg_percent = $urandom_range(30);
      last_percent = $urandom_range(5);
      stop_percent = $urandom_range(50);
    end
    if (beats == 0 || lanes_in_pass == 0 || base_loads == 0) begin
      $display("MITER FAIL: nothing compared");
      $fatal(1, "MITER FAIL");
    end
    $display("select miter: %0d cycles, %0d beats, %0d lanes in the pass, %0d base loads, %0d resets",
             cycle, beats, lanes_in_pass, base_loads, resets);
    $display("MITER PASS");
    $finish;
  end

endmodule
