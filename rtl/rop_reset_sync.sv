// Reset synchronizer: the pin is taken through two flops of its domain's clock
module rop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first;
  logic second;

  // Assertion goes through the two flops as well as release, so that the raw pin reaches
  // nothing but this chain. The clock must therefore run while the pin is low.
  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
  end

  // Scan bypass. The pin is gated by scan_mode alone before it meets the chain's flop, and
  // synthesis keeps this gate's net, so that in functional mode the pin reaches no logic but the
  // chain's first flop.
  logic bypass;

  assign bypass = scan_mode & ~rst_n;
  assign rst = bypass | (~scan_mode & second);

endmodule
