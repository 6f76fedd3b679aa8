// Tile control, transfer engine and L2 links of the tile buffer
module rop_tiles (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  rop_pkg::bank_cfg_t  cfg0,
  input  rop_pkg::bank_cfg_t  cfg1,

  input  logic                in_open,
  input  logic                in_bank,
  input  logic [11:0]         in_tile,
  input  logic                commands_ahead,
  input  logic                rd_valid,
  input  logic [2:0]          rd_kind,
  input  logic                rd_bank,
  input  logic [11:0]         rd_tile,
  input  logic                rd_needs_tile,
  input  logic                rd_fire,
  output logic                rd_tile_wait,
  output logic                rd_slot,
  input  logic [1:0]          slot_writes_pending,

  output logic [1:0]          eng_own,
  output logic                eng_ren,
  output logic                eng_rslot,
  output logic                eng_rdepth,
  output logic [6:0]          eng_raddr,
  input  logic [255:0]        eng_rdata,
  output logic                eng_wen,
  output logic                eng_wslot,
  output logic                eng_wdepth,
  output logic [6:0]          eng_waddr,
  output logic [255:0]        eng_wdata,

  output logic                l2_req_valid,
  output logic                l2_req_load,
  output logic [26:0]         l2_req_addr,
  output logic [255:0]        l2_req_data,
  input  logic                l2_req_credit,
  input  logic                l2_rsp_valid,
  input  logic [255:0]        l2_rsp_data,
  output logic                l2_rsp_credit,

  output logic                flush_done,
  output logic                tiles_idle
);

  import rop_pkg::*;

  logic start;
  logic start_slot;
  logic start_store;
  logic [11:0] start_store_tile;
  logic [6:0] start_store_surface;
  fill_kind_t start_fill;
  logic [11:0] start_fill_tile;
  logic [6:0] start_fill_surface;
  logic [63:0] start_clear;
  logic start_load_sent;
  logic xfer_busy;
  logic xfer_done;
  logic xfer_slot;
  logic store_running;
  logic [11:0] store_tile;
  logic link_idle;
  logic early_load;
  logic [11:0] early_tile;
  logic [6:0] early_surface;
  logic early_load_taken;
  logic pending_busy;

  logic fifo_push;
  logic fifo_pop;
  logic fifo_beat_ready;
  logic fifo_empty;
  logic [255:0] fifo_data;

  rop_tile_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .cfg0(cfg0),
    .cfg1(cfg1),
    .in_open(in_open),
    .in_bank(in_bank),
    .in_tile(in_tile),
    .commands_ahead(commands_ahead),
    .rd_valid(rd_valid),
    .rd_kind(rd_kind),
    .rd_bank(rd_bank),
    .rd_tile(rd_tile),
    .rd_needs_tile(rd_needs_tile),
    .rd_fire(rd_fire),
    .rd_tile_wait(rd_tile_wait),
    .rd_slot(rd_slot),
    .slot_writes_pending(slot_writes_pending),
    .eng_own(eng_own),
    .start(start),
    .start_slot(start_slot),
    .start_store(start_store),
    .start_store_tile(start_store_tile),
    .start_store_surface(start_store_surface),
    .start_fill(start_fill),
    .start_fill_tile(start_fill_tile),
    .start_fill_surface(start_fill_surface),
    .start_clear(start_clear),
    .start_load_sent(start_load_sent),
    .xfer_busy(xfer_busy),
    .xfer_done(xfer_done),
    .xfer_slot(xfer_slot),
    .store_running(store_running),
    .store_tile(store_tile),
    .link_idle(link_idle),
    .early_load(early_load),
    .early_tile(early_tile),
    .early_surface(early_surface),
    .early_load_taken(early_load_taken),
    .flush_done(flush_done),
    .pending_busy(pending_busy)
  );

  rop_xfer u_xfer (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .start(start),
    .start_slot(start_slot),
    .start_store(start_store),
    .start_store_tile(start_store_tile),
    .start_store_surface(start_store_surface),
    .start_fill(start_fill),
    .start_fill_tile(start_fill_tile),
    .start_fill_surface(start_fill_surface),
    .start_clear(start_clear),
    .start_load_sent(start_load_sent),
    .busy(xfer_busy),
    .done(xfer_done),
    .job_slot(xfer_slot),
    .store_running(store_running),
    .store_tile(store_tile),
    .link_idle(link_idle),
    .early_load(early_load),
    .early_tile(early_tile),
    .early_surface(early_surface),
    .early_load_taken(early_load_taken),
    .slot_writes_pending(slot_writes_pending),
    .eng_own(eng_own),
    .eng_ren(eng_ren),
    .eng_rslot(eng_rslot),
    .eng_rdepth(eng_rdepth),
    .eng_raddr(eng_raddr),
    .eng_rdata(eng_rdata),
    .eng_wen(eng_wen),
    .eng_wslot(eng_wslot),
    .eng_wdepth(eng_wdepth),
    .eng_waddr(eng_waddr),
    .eng_wdata(eng_wdata),
    .fifo_beat_ready(fifo_beat_ready),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .l2_req_valid(l2_req_valid),
    .l2_req_load(l2_req_load),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_credit(l2_rsp_credit)
  );

  // Beats that arrive during reset are dropped, because the L2 end is reset with the slice.
  assign fifo_push = l2_rsp_valid & ~rst;

  rop_rsp_fifo u_rsp_fifo (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .push(fifo_push),
    .push_data(l2_rsp_data),
    .pop(fifo_pop),
    .beat_ready(fifo_beat_ready),
    .empty(fifo_empty),
    .pop_data(fifo_data)
  );

  assign tiles_idle = ~pending_busy & ~xfer_busy & link_idle & fifo_empty & ~l2_rsp_credit & ~rst;

endmodule
