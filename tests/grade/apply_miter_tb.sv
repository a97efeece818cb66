// Release 1.2's apply unit against the speed grade's, side by side on the same stimulus
`timescale 1ns / 1ps

module apply_miter_tb;

  localparam int NUM_BINS = 12;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_enable = 1'b0;
  logic         gather_done = 1'b0;
  logic         gather_final = 1'b0;
  logic [31:0]  cfg_damping = '0;
  logic [31:0]  cfg_teleport = '0;
  logic [15:0]  cfg_count = '0;
  logic         cfg_count_enable = 1'b0;
  logic [255:0] bank_words = '0;
  logic         rank_ready = 1'b1;

  wire          reference_apply_read, grade_apply_read;
  wire [6:0]    reference_apply_read_word, grade_apply_read_word;
  wire          reference_apply_clear, grade_apply_clear;
  wire [6:0]    reference_apply_clear_word, grade_apply_clear_word;
  wire          reference_rank_valid, grade_rank_valid;
  wire [127:0]  reference_rank_data, grade_rank_data;
  wire          reference_rank_last, grade_rank_last;
  wire          reference_bin_done, grade_bin_done;
  wire          reference_pass_done, grade_pass_done;
  wire          reference_acc_ready, grade_acc_ready;

  apply_unit_reference #(.NUM_BINS(NUM_BINS)) reference (
    .clk (clk), .rst (rst), .test_enable (test_enable),
    .gather_done (gather_done), .gather_final (gather_final),
    .cfg_damping (cfg_damping), .cfg_teleport (cfg_teleport),
    .cfg_count (cfg_count), .cfg_count_enable (cfg_count_enable),
    .apply_read (reference_apply_read), .apply_read_word (reference_apply_read_word),
    .apply_clear (reference_apply_clear), .apply_clear_word (reference_apply_clear_word),
    .bank_words (bank_words),
    .rank_valid (reference_rank_valid), .rank_data (reference_rank_data),
    .rank_last (reference_rank_last), .rank_ready (rank_ready),
    .bin_done (reference_bin_done), .pass_done (reference_pass_done), .acc_ready (reference_acc_ready)
  );

  apply_unit #(.NUM_BINS(NUM_BINS)) grade (
    .clk (clk), .rst (rst), .test_enable (test_enable),
    .gather_done (gather_done), .gather_final (gather_final),
    .cfg_damping (cfg_damping), .cfg_teleport (cfg_teleport),
    .cfg_count (cfg_count), .cfg_count_enable (cfg_count_enable),
    .apply_read (grade_apply_read), .apply_read_word (grade_apply_read_word),
    .apply_clear (grade_apply_clear), .apply_clear_word (grade_apply_clear_word),
    .bank_words (bank_words),
    .rank_valid (grade_rank_valid), .rank_data (grade_rank_data),
    .rank_last (grade_rank_last), .rank_ready (rank_ready),
    .bin_done (grade_bin_done), .pass_done (grade_pass_done), .acc_ready (grade_acc_ready)
  );

  // Run length and pass mix
  longint unsigned cycles = 3_000_000;
  int unsigned seed = 1;
  longint unsigned cycle = 0;
  longint unsigned ranks_compared = 0;
  longint unsigned beats_compared = 0;
  int passes = 0;
  int resets = 0;
  int config_changes = 0;
  int ready_percent = 100;

  // Cases reached in the reference adder, counted where its operands hold a vertex
  longint unsigned near_sums = 0;
  longint unsigned cancellations = 0;
  longint unsigned near_underflows = 0;
  longint unsigned far_sums = 0;
  longint unsigned far_shifted_out = 0;
  longint unsigned far_overflows = 0;
  longint unsigned special_sums = 0;
  longint unsigned rounding_carries = 0;

  always #0.5 clk = ~clk;

  // Every output in every cycle, four-state, and the rank register whenever it holds a vertex
  always @(negedge clk) begin
    cycle++;
    if ({reference_apply_read, reference_apply_read_word, reference_apply_clear, reference_apply_clear_word,
         reference_rank_valid, reference_rank_data, reference_rank_last, reference_bin_done,
         reference_pass_done, reference_acc_ready}
        !== {grade_apply_read, grade_apply_read_word, grade_apply_clear, grade_apply_clear_word,
             grade_rank_valid, grade_rank_data, grade_rank_last, grade_bin_done,
             grade_pass_done, grade_acc_ready})
      difference("port");
    if (reference.rank_result_valid === 1'b1) begin
      ranks_compared++;
      if (reference.rank !== grade.rank)
        difference($sformatf("rank register %h against %h (damping %h teleport %h)",
                             reference.rank, grade.rank, cfg_damping, cfg_teleport));
    end
    if (reference_rank_valid === 1'b1 && rank_ready)
      beats_compared++;
    if (reference.product_valid[1] === 1'b1)
      rounding_carries += reference.multiplier.rounded_mant[24];
    if (reference.product_valid[2] === 1'b1) begin
      if (reference.adder.nan_a | reference.adder.nan_b | reference.adder.inf_a | reference.adder.inf_b
          | reference.adder.zero_a | reference.adder.zero_b)
        special_sums++;
      else if (reference.adder.use_near) begin
        near_sums++;
        cancellations += reference.adder.near_zero;
        near_underflows += reference.adder.near_underflow & ~reference.adder.near_zero;
      end else begin
        far_sums++;
        far_shifted_out += (reference.adder.a_exp_not_less ? reference.adder.far_b_gone : reference.adder.far_a_gone);
        far_overflows += reference.adder.far_overflow;
      end
    end
  end

  task automatic difference(string what);
    $display("MITER FAIL cycle %0d: %s differs", cycle, what);
    $fatal(1, "MITER FAIL");
  endtask

  // FP32 stimulus: zeros, subnormals, infinities, NaNs, extremes and random normals
  function automatic logic [31:0] special_float();
    logic sign = $urandom_range(1);
    case ($urandom_range(11))
      0: return {sign, 31'd0};
      1: return {sign, 8'd0, 23'($urandom_range(32'h7FFFFF, 1))};
      2: return {sign, 8'hFF, 23'd0};
      3: return {sign, 8'hFF, 23'($urandom_range(32'h7FFFFF, 1))};
      4: return 32'h7FC00000;
      5: return {sign, 8'd1, 23'($urandom)};
      6: return {sign, 8'hFE, 23'($urandom)};
      7: return {sign, 8'hFE, 23'h7FFFFF};
      8: return {sign, 8'd1, 23'd0};
      9: return {sign, 8'($urandom_range(254, 1)), 23'h7FFFFF};
      10: return {sign, 8'($urandom_range(254, 1)), 23'd0};
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] normal_float(int low, int high);
    return {1'($urandom_range(1)), 8'($urandom_range(high, low)), 23'($urandom)};
  endfunction

  // A sum whose product lands near teleport: exponent differences around 0, 1, 24 to 27 and
  // past 31, and near cancellation, where the product is teleport's negative within a few units
  function automatic logic [31:0] aimed_sum();
    int exponent;
    int offset;
    shortreal quotient;
    logic [31:0] bits;
    if (cfg_damping[30:23] == 8'd0 || cfg_damping[30:23] == 8'hFF || cfg_teleport[30:23] == 8'd0
        || cfg_teleport[30:23] == 8'hFF)
      return normal_float(1, 254);
    // A product just below a power of two near teleport, which rounds up into the next binade
    if ($urandom_range(4) == 0) begin
      bits = {1'b0, cfg_teleport[30:23] + 8'($urandom_range(1)), 23'd0};
      if (bits[30:23] == 8'hFF)
        return normal_float(1, 254);
      quotient = $bitstoshortreal(bits) / $bitstoshortreal(cfg_damping);
      bits = $shortrealtobits(quotient);
      if (bits[30:23] == 8'd0 || bits[30:23] == 8'hFF)
        return normal_float(1, 254);
      bits = bits - 32'($urandom_range(3));
      return {1'($urandom_range(1)), bits[30:0]};
    end
    if ($urandom_range(2) == 0) begin
      quotient = $bitstoshortreal(cfg_teleport) / $bitstoshortreal(cfg_damping);
      bits = $shortrealtobits(quotient);
      if (bits[30:23] == 8'd0 || bits[30:23] == 8'hFF)
        return normal_float(1, 254);
      bits = bits + 32'($signed($urandom_range(8)) - 4);
      return {~bits[31], bits[30:0]};
    end
    case ($urandom_range(4))
      0: offset = $urandom_range(2) - 1;
      1: offset = $urandom_range(25, 2) * ($urandom_range(1) ? 1 : -1);
      2: offset = $urandom_range(27, 23) * ($urandom_range(1) ? 1 : -1);
      3: offset = $urandom_range(40, 28) * ($urandom_range(1) ? 1 : -1);
      default: offset = $urandom_range(60) - 30;
    endcase
    exponent = int'(cfg_teleport[30:23]) - int'(cfg_damping[30:23]) + 127 + offset;
    if (exponent < 1)
      exponent = 1;
    if (exponent > 254)
      exponent = 254;
    return {1'($urandom_range(1)), 8'(exponent), 23'($urandom)};
  endfunction

  function automatic logic [31:0] any_float(int special_share);
    if ($urandom_range(99) < special_share)
      return special_float();
    if ($urandom_range(4) != 0)
      return aimed_sum();
    return normal_float(1, 254);
  endfunction

  // Configuration of a pass: only between passes or at reset, as the ingress allows
  task automatic new_configuration();
    case ($urandom_range(3))
      0: cfg_damping <= special_float();
      1: cfg_damping <= 32'h3F59999A;
      default: cfg_damping <= normal_float(100, 140);
    endcase
    case ($urandom_range(5))
      0: cfg_teleport <= special_float();
      1: cfg_teleport <= normal_float(1, 254);
      2: cfg_teleport <= normal_float(1, 30);
      3: cfg_teleport <= normal_float(225, 254);
      default: cfg_teleport <= normal_float(90, 130);
    endcase
    cfg_count <= $urandom_range(NUM_BINS * 1024 + 16);
    cfg_count_enable <= $urandom_range(1);
    config_changes++;
  endtask

  // Bank words change every cycle, whatever apply reads
  int special_share = 10;
  always @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      bank_words[32*i +: 32] <= any_float(special_share);
    rank_ready <= ($urandom_range(99) < ready_percent);
    test_enable <= ($urandom_range(999) == 0);
  end

  // Resets strike at any cycle. The active configuration returns to zero on the edge that
  // clears apply, because rst_ingress and rst_apply leave the reset tree together.
  bit in_reset = 0;
  always @(posedge clk) begin
    if (!in_reset && $urandom_range(99_999) == 0) begin
      in_reset = 1;
      resets++;
      fork
        begin
          automatic int length = $urandom_range(20, 1);
          rst <= 1'b1;
          @(posedge clk);
          cfg_damping <= '0;
          cfg_teleport <= '0;
          cfg_count <= '0;
          cfg_count_enable <= 1'b0;
          repeat (length) @(posedge clk);
          rst <= 1'b0;
          in_reset = 0;
        end
      join_none
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // One pass: bins in order, each started once the previous one is done, then the last beat
  task automatic run_pass();
    int bin_total = $urandom_range(NUM_BINS, 1);
    int start_resets = resets;
    for (int bin = 0; bin < bin_total; bin++) begin
      wait (reference_acc_ready === 1'b1 || resets != start_resets);
      if (resets != start_resets)
        return;
      @(posedge clk);
      gather_done <= 1'b1;
      gather_final <= (bin == bin_total - 1);
      @(posedge clk);
      gather_done <= 1'b0;
      gather_final <= 1'b0;
      while (reference_bin_done !== 1'b1 && resets == start_resets)
        @(posedge clk);
      if (resets != start_resets)
        return;
      wait_cycles($urandom_range(4));
    end
    while (reference_pass_done !== 1'b1 && resets == start_resets)
      @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst = 1'b1;
    wait_cycles(16);
    rst <= 1'b0;
    fork
      forever begin
        // Between passes the configuration may change several times, and the ready and
        // special-value mix is drawn anew
        repeat ($urandom_range(2)) begin
          wait_cycles($urandom_range(3));
          if (!in_reset)
            new_configuration();
        end
        case ($urandom_range(3))
          0: ready_percent = 100;
          1: ready_percent = 50;
          2: ready_percent = 10;
          default: ready_percent = 90;
        endcase
        special_share = $urandom_range(1) ? 5 : 40;
        run_pass();
        passes++;
      end
      begin
        wait (cycle >= cycles);
      end
    join_any
    if (ranks_compared == 0 || passes == 0)
      begin
        $display("MITER FAIL: nothing compared");
        $finish;
      end
    $display("apply miter: %0d cycles, %0d passes, %0d resets, %0d configurations, %0d ranks and %0d beats compared",
             cycle, passes, resets, config_changes, ranks_compared, beats_compared);
    $display("adder cases: %0d special, %0d near (%0d exact cancellations, %0d underflows), %0d far (%0d smaller operand shifted out, %0d overflows); %0d products rounded into the next binade",
             special_sums, near_sums, cancellations, near_underflows, far_sums, far_shifted_out, far_overflows,
             rounding_carries);
    if (near_sums == 0 || cancellations == 0 || near_underflows == 0 || far_shifted_out == 0 || far_overflows == 0
        || special_sums == 0 || rounding_carries == 0)
      begin
        $display("MITER FAIL: an adder case was never reached");
        $finish;
      end
    $display("MITER PASS");
    $finish;
  end

endmodule
