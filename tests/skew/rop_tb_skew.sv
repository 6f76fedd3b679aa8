`timescale 1ns/1ps

// The top-level testbench with the bits of the COMMIT counts, and the bit that hides them, reaching
// the ring side's synchronizer at different times. Each bit keeps the order of its own changes
// and arrives the given time after its clk edge, within the constraints' bound of one clk
// period (0.909 ns) on every path of that crossing. +skew= names the pattern:
//   bit1  bit 1 of each count 0.45 ns late, bits 0 and 2 on time
//   bit0  bit 0 of each count 0.85 ns late, bit 2 0.40 ns, bit 1 on time
// and the hiding bit is 0.85 ns late in both. A design without the hiding bit is run with
// NO_HIDE_BIT defined.
module rop_tb_skew #(
  parameter int LANES = 4
);

  rop_tb bench ();

  defparam bench.dut.LANES = LANES;

  real count_late_ns [3] = '{0.0, 0.0, 0.0};
  real hide_late_ns = 0.85;
  string pattern;
  logic [1:0][2:0] counts_late;
  logic hide_late;

  initial begin
    if (!$value$plusargs("skew=%s", pattern)) pattern = "";
    case (pattern)
      "bit1": count_late_ns = '{0.0, 0.45, 0.0};
      "bit0": count_late_ns = '{0.85, 0.0, 0.40};
      default: $fatal(1, "unknown skew pattern '%s'", pattern);
    endcase
    $display("LANES %0d", bench.dut.LANES);
    $display("skew %s: count bits late by %0.2f, %0.2f and %0.2f ns, hiding bit by %0.2f ns", pattern,
             count_late_ns[0], count_late_ns[1], count_late_ns[2], hide_late_ns);
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 3; i++) begin : g_bit
      always @(bench.dut.u_cfg.u_banks.g_state[b].commits_gray[i])
        counts_late[b][i] <= #(count_late_ns[i]) bench.dut.u_cfg.u_banks.g_state[b].commits_gray[i];
    end
  end

`ifdef NO_HIDE_BIT
  initial force bench.dut.u_cfg.u_commit_sync.d = counts_late;
`else
  always @(bench.dut.u_cfg.u_banks.commits_hidden)
    hide_late <= #(hide_late_ns) bench.dut.u_cfg.u_banks.commits_hidden;

  initial force bench.dut.u_cfg.u_commit_sync.d = {hide_late, counts_late};
`endif

endmodule

// The same with two lanes
module rop_tb_skew_lanes2;

  rop_tb_skew #(
    .LANES(2)
  ) skew ();

endmodule
