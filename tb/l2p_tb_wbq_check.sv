// ============================================================================
// l2p_tb_wbq_check.sv : write-back read queue bound, bound into the map cache
// ============================================================================
// This file reaches inside the design, so it is compiled only into the
// simulator's runs and never listed in design.json: sign-off forbids such
// references in the bench, and the netlists of its gate-level runs have no
// such signals.
module l2p_tb_wbq_check #(
  parameter int DEPTH = 4
) (
  input logic             clk,
  input logic             reset,
  input logic [DEPTH-1:0] wbq_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import l2p_ref_model::*;

  // +wbq_bound=N lowers the bound, for the check's own failing run
  int     bound;
  bit     checks_on;
  int     count;
  int     most;
  longint entry2_cycles;
  longint entry3_cycles;

  initial begin
    if (!$value$plusargs("wbq_bound=%d", bound))
      bound = 4;
    checks_on     = 0;
    most          = 0;
    entry2_cycles = 0;
    entry3_cycles = 0;
  end

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_on = 1;
    end else if (checks_on) begin
      count = $countones(wbq_valid);
      if (count > most)
        most = count;
      if (wbq_valid[2])
        entry2_cycles++;
      if (wbq_valid[3])
        entry3_cycles++;
      assert (count <= bound)
        else begin
          $error("cycle %0d: %0d write-back reads queued, bound %0d", now, count, bound);
          report_error($sformatf("write-back read queue holds %0d entries, bound %0d", count, bound));
        end
    end
  end

  final
    $display("write-back read queue: at most %0d entries; entry 2 valid %0d cycles, entry 3 %0d",
             most, entry2_cycles, entry3_cycles);

endmodule

bind l2p_map_cache l2p_tb_wbq_check #(.DEPTH(WB_QUEUE_DEPTH)) u_wbq_check (
  .clk          (clk),
  .reset        (reset),
  .wbq_valid    (wbq_valid)
);
