// Reset synchronizers of the clk and ring_clk domains.
// Either pin empties the ring FIFO on both sides. The clk side holds the FIFO's reset on to the
// ring_clk side until it has seen enough ring_clk edges for the write side to have taken it, so
// that a pulse shorter than a ring_clk period still resets the write side before the read side
// starts again, whatever an earlier reset left.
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

  // FIFO reset, clk side. The request from the pin synchronizer holds the read side, and the hold
  // goes on to the ring_clk side, until four ring_clk edges have been seen after the request ended.
  // The request lasts four clk cycles at least and the hold rises in its first, so the first of
  // those edges comes no earlier than the hold's rise, within the margin of a synchronizer. The
  // ring side's synchronizer then holds it from the third edge, whatever the first made of it,
  // and the fourth clears the write pointer. Every later edge keeps the write side in reset until the hold's fall reaches
  // it, so the read side starts against a cleared pointer that no write has moved since. The
  // count starts again with each request and takes nothing from an earlier reset.
  logic fifo_request;
  logic fifo_hold;
  logic ring_beat;
  logic ring_beat_synced;
  logic ring_beat_seen;
  logic [2:0] ring_edges;
  logic ring_edges_done;

  rop_reset_sync u_fifo_rd (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .scan_mode(scan_mode),
    .rst(fifo_request)
  );

  // ring_beat changes at every ring_clk edge outside the ring side's pin reset, so each change
  // that the clk side sees stands for at least one edge
  rop_sync u_beat_sync (
    .clk(clk),
    .rst(1'b0),
    .d(ring_beat),
    .q(ring_beat_synced)
  );

  assign ring_edges_done = ring_edges == 3'd4;

  always_ff @(posedge clk) begin
    ring_beat_seen <= ring_beat_synced;
    if (fifo_request) begin
      ring_edges <= 3'd0;
    end else if ((ring_beat_synced != ring_beat_seen) && !ring_edges_done) begin
      ring_edges <= ring_edges + 3'd1;
    end
    fifo_hold <= fifo_request | (fifo_hold & ~ring_edges_done);
  end

  // Scan bypass of both FIFO sides, the pins gated by scan_mode alone, in a net that synthesis
  // keeps, as in rop_reset_sync
  logic fifo_bypass;

  assign fifo_bypass = scan_mode & ~fifo_rst_n;
  assign fifo_rd_rst = fifo_bypass | (~scan_mode & (fifo_request | fifo_hold));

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

  assign fifo_wr_rst = fifo_bypass | (~scan_mode & (fifo_pin_rst | fifo_held));

  // The pin reset gives ring_beat a known value from the first reset on
  always_ff @(posedge ring_clk) begin
    ring_beat <= ~fifo_pin_rst & ~ring_beat;
  end

endmodule
