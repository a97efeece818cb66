// Clock gate of one accumulator bank against the work that enters it
module bank_clock_check (
  input wire clk,
  input wire rst,
  input wire test_enable,
  input wire update_valid,
  input wire apply_read,
  input wire gated_clk
);

  // An update that enters in cycle t needs the edges that end cycles t to t+4:
  // G3, G4, G5, the G6 write that also loads the history, and the history's
  // release. An apply read needs only the read stage and the operand register.
  // A bank is idle once nothing has entered for UPDATE_CYCLES cycles.
  localparam int UPDATE_CYCLES = 5;
  localparam int READ_CYCLES = 2;

  int gated_edges = 0;
  int edges_judged = 0;
  logic [UPDATE_CYCLES-1:0] update_recent = '0;
  logic [UPDATE_CYCLES-1:0] read_recent = '0;
  logic [UPDATE_CYCLES-1:0] reset_recent = '0;
  bit armed = 0;
  bit needed = 0;
  bit idle = 0;
  bit rose;
  int idle_cycles = 0;
  int work_cycles = 0;

  always @(posedge gated_clk)
    gated_edges++;

  // Sampled at mid-cycle, where every input has settled; the edge judged is the one
  // that ended the previous cycle
  always @(negedge clk) begin
    rose = gated_edges != edges_judged;
    edges_judged = gated_edges;
    if (armed && idle && rose)
      pinto_gas_tb.fail($sformatf("%m: gated clock rose in a cycle where the bank was idle"));
    if (armed && needed && !rose)
      pinto_gas_tb.fail($sformatf("%m: gated clock missed a cycle where the bank had work"));
    idle_cycles += int'(armed && idle);
    work_cycles += int'(armed && needed);

    update_recent = {update_recent[UPDATE_CYCLES-2:0], update_valid === 1'b1};
    read_recent = {read_recent[UPDATE_CYCLES-2:0], apply_read === 1'b1};
    reset_recent = {reset_recent[UPDATE_CYCLES-2:0], rst === 1'b1};
    if (rst === 1'b1)
      armed = 1;
    needed = rst === 1'b1 || update_recent != 0 || read_recent[READ_CYCLES-1:0] != 0;
    idle = test_enable === 1'b0 && update_recent == 0 && read_recent == 0 && reset_recent == 0;
  end

  final
    $display("%m: %0d idle and %0d working cycles judged", idle_cycles, work_cycles);

endmodule

bind accumulator bank_clock_check u_clock_check (
  .clk          (clk),
  .rst          (rst),
  .test_enable  (test_enable),
  .update_valid (update_valid),
  .apply_read   (apply_read),
  .gated_clk    (gated_clk)
);
