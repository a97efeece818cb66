// The speed grade's assumptions about the active configuration, checked inside the top-level bench
module config_hold_check (
  input wire        clk,
  input wire        rst_apply,
  input wire [31:0] cfg_teleport,
  input wire [31:0] cfg_damping,
  input wire        sum_valid,
  input wire [2:0]  product_valid,
  input wire        rst_ingress,
  input wire [31:0] cfg_base,
  input wire [31:0] select_base
);

  // The rank arithmetic reads teleport from the cycle a vertex sits in the sum register until it
  // reaches the rank register, so teleport must not change on an edge that leaves a vertex in the
  // sum register or in the first two multiplier stages. A reset edge clears those vertices.
  logic [31:0] teleport_before;
  logic [31:0] damping_before;
  bit armed = 0;
  bit in_flight = 0;
  int busy_cycles = 0;
  int changes = 0;

  // Sampled at mid-cycle, where every input has settled; the edge judged is the one that ended
  // the previous cycle
  always @(negedge clk) begin
    if (armed && (cfg_teleport !== teleport_before || cfg_damping !== damping_before)) begin
      changes++;
      if (in_flight)
        pinto_gas_tb.fail($sformatf("%m: configuration changed while apply held a vertex (teleport %h to %h)",
                                    teleport_before, cfg_teleport));
    end
    if (armed && select_base !== cfg_base)
      pinto_gas_tb.fail($sformatf("%m: bin select's base %h differs from the ingress's %h", select_base, cfg_base));

    if (rst_ingress === 1'b1)
      armed = 1;
    in_flight = rst_apply !== 1'b1 && (sum_valid === 1'b1 || (|product_valid[1:0]) === 1'b1);
    busy_cycles += int'(armed && in_flight);
    teleport_before = cfg_teleport;
    damping_before = cfg_damping;
  end

  final
    $display("%m: %0d cycles with vertices in flight judged, %0d configuration changes seen", busy_cycles, changes);

endmodule

bind pinto_gas config_hold_check u_config_hold (
  .clk           (clk),
  .rst_apply     (rst_apply),
  .cfg_teleport  (u_apply.cfg_teleport),
  .cfg_damping   (u_apply.cfg_damping),
  .sum_valid     (u_apply.sum_valid),
  .product_valid (u_apply.product_valid),
  .rst_ingress   (rst_ingress),
  .cfg_base      (u_ingress.cfg_base),
  .select_base   (u_select.select_base)
);
