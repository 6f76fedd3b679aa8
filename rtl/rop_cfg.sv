// Configuration path: ring node, ring-to-core FIFO and the two banks
module rop_cfg (
  input  logic                clk,
  input  logic                rst,
  input  logic                ring_clk,
  input  logic                ring_rst,
  input  logic                fifo_rd_rst,
  input  logic                fifo_wr_rst,
  input  logic                test_en,
  input  logic                ring_in_valid,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [31:0]         ring_out_data,
  input  logic                end_draw_enter,
  input  logic                end_draw_enter_bank,
  input  logic                end_draw_done,
  input  logic                end_draw_done_bank,
  output rop_pkg::bank_cfg_t  cfg0,
  output rop_pkg::bank_cfg_t  cfg1,
  output logic [1:0]          bank_committed
);

  import rop_pkg::cfg_write_t;

  logic push;
  cfg_write_t push_entry;
  logic push_room;
  logic [2:0] fifo_level;
  logic head_valid;
  cfg_write_t head;
  logic pop;
  logic [1:0][2:0] commit_gray;
  logic commits_hidden;
  logic [1:0][2:0] commit_gray_synced;
  logic commits_hidden_synced;
  logic [1:0][2:0] commit_gray_shown;

  rop_ring_node u_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .test_en(test_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .push(push),
    .push_entry(push_entry),
    .push_room(push_room),
    .fifo_level(fifo_level),
    .commit_gray(commit_gray_shown)
  );

  // COMMIT counts into the ring side. They are not reset there, so that a read in the first
  // cycle after ring_rst_n already returns the clk side's count. While the clk side hides the
  // counts around their clear by rst, the node reads Gray 0, which is the count 0.
  rop_sync #(
    .W(7)
  ) u_commit_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d({commits_hidden, commit_gray}),
    .q({commits_hidden_synced, commit_gray_synced})
  );

  assign commit_gray_shown = commits_hidden_synced ? '0 : commit_gray_synced;

  rop_cfg_fifo u_fifo (
    .wr_clk(ring_clk),
    .wr_rst(fifo_wr_rst),
    .test_en(test_en),
    .push(push),
    .push_entry(push_entry),
    .push_room(push_room),
    .level(fifo_level),
    .rd_clk(clk),
    .rd_rst(fifo_rd_rst),
    .pop(pop),
    .head_valid(head_valid),
    .head(head)
  );

  rop_cfg_banks u_banks (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .end_draw_enter(end_draw_enter),
    .end_draw_enter_bank(end_draw_enter_bank),
    .end_draw_done(end_draw_done),
    .end_draw_done_bank(end_draw_done_bank),
    .cfg0(cfg0),
    .cfg1(cfg1),
    .bank_committed(bank_committed),
    .commit_gray(commit_gray),
    .commits_hidden(commits_hidden)
  );

endmodule
