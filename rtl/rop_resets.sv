// Reset synchronizers of the clk and ring_clk domains.
// Either pin empties the ring FIFO on both sides. The clk side holds the FIFO's reset until the
// ring_clk side has shown, back through a synchronizer, that it has taken it, so that a pulse
// shorter than a ring_clk period still resets the write side before the read side starts again.
module rop_resets (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic core_rst,
  output logic ring_rst,
  output logic fifo_rd_rst,
  output logic fifo_wr_rst
);

  logic fifo_rst_n;

  assign fifo_rst_n = rst_n & ring_rst_n;

  rop_reset_sync u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
  );

  rop_reset_sync u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_rst)
  );

  // FIFO reset, clk side
  logic fifo_request;
  logic fifo_hold;
  logic fifo_taken;

  rop_reset_sync u_fifo_rd (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .scan_mode(scan_mode),
    .rst(fifo_request)
  );

  always_ff @(posedge clk) begin
    fifo_hold <= fifo_request | (fifo_hold & ~fifo_taken);
  end

  assign fifo_rd_rst = scan_mode ? ~fifo_rst_n : (fifo_request | fifo_hold);

  // FIFO reset, ring_clk side: its own pin synchronizer, and the clk side's hold
  logic fifo_pin_rst;
  logic fifo_held;

  rop_reset_sync u_fifo_wr (
    .clk(ring_clk),
    .rst_n(fifo_rst_n),
    .scan_mode(scan_mode),
    .rst(fifo_pin_rst)
  );

  rop_sync u_hold_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(fifo_hold),
    .q(fifo_held)
  );

  assign fifo_wr_rst = scan_mode ? ~fifo_rst_n : (fifo_pin_rst | fifo_held);

  // The answer goes back only from the edge after the hold arrived, once that edge has cleared
  // the write pointer, or the read side could restart against the old one.
  logic fifo_wr_cleared;

  always_ff @(posedge ring_clk) begin
    fifo_wr_cleared <= fifo_held;
  end

  rop_sync u_taken_sync (
    .clk(clk),
    .rst(1'b0),
    .d(fifo_wr_cleared),
    .q(fifo_taken)
  );

endmodule
