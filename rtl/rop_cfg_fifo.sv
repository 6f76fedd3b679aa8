// Ring-to-core FIFO of four register writes, with Gray pointers crossing through rop_sync.
// The entries sit in the write domain and are read through a mux on the read pointer, which
// only selects an entry that the synchronized write pointer shows as written. Each side has
// its own reset, and both are asserted when either domain resets.
module rop_cfg_fifo (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  test_en,
  input  logic                  push,
  input  rop_pkg::cfg_write_t   push_entry,
  output logic                  push_room,
  output logic [2:0]            level,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  pop,
  output logic                  head_valid,
  output rop_pkg::cfg_write_t   head
);

  import rop_pkg::RING_FIFO_DEPTH;
  import rop_pkg::cfg_write_t;

  logic [2:0] read_gray;
  logic [2:0] write_gray;

  // write side
  logic [2:0] write_binary;
  logic [2:0] read_gray_synced;
  logic [2:0] read_binary_synced;
  logic full;
  cfg_write_t entry [RING_FIFO_DEPTH];

  rop_sync #(
    .W(3)
  ) u_read_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign read_binary_synced = {read_gray_synced[2],
                               read_gray_synced[2] ^ read_gray_synced[1],
                               read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0]};
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign push_room = ~full & ~wr_rst;
  // The read side's reset clears its pointer, which can change several bits at once and reach
  // the write side before the write side's own reset. The write side is in reset from the cycle
  // in which its synchronizer can show that change, and level reads 0 in reset.
  assign level = wr_rst ? 3'd0 : write_binary - read_binary_synced;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 3'd1;
      write_gray <= (write_binary + 3'd1) ^ ((write_binary + 3'd1) >> 1);
    end
  end

  for (genvar i = 0; i < RING_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_entry_gate (
      .clk(wr_clk),
      .en(push && (write_binary[1:0] == i[1:0])),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    cfg_write_t value;

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // read side
  logic [2:0] read_binary;
  logic [2:0] write_gray_synced;

  rop_sync #(
    .W(3)
  ) u_write_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign head_valid = (read_gray != write_gray_synced) & ~rd_rst;
  assign head = entry[read_binary[1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop && head_valid) begin
      read_binary <= read_binary + 3'd1;
      read_gray <= (read_binary + 3'd1) ^ ((read_binary + 3'd1) >> 1);
    end
  end

endmodule
