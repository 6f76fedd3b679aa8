// pileus-ROP, the fragment back end of one GPU slice
module rop #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         quad_valid,
  input  logic [351:0] quad_data,
  output logic         quad_ready,
  output logic         stat_retire,
  output logic         stat_flush_done,
  output logic         stat_stall_hazard,
  output logic         stat_stall_tile,
  output logic         stat_idle,
  output logic         l2_req_valid,
  output logic         l2_req_load,
  output logic [26:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,
  output logic         l2_rsp_credit,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import rop_pkg::*;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  logic test_en;

  assign test_en = scan_en;

  // resets
  logic core_rst;
  logic ring_rst;
  logic fifo_rd_rst;
  logic fifo_wr_rst;

  rop_resets u_resets (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .fifo_rd_rst(fifo_rd_rst),
    .fifo_wr_rst(fifo_wr_rst)
  );

  // configuration
  bank_cfg_t  cfg0;
  bank_cfg_t  cfg1;
  logic [1:0] bank_committed;
  logic       end_draw_enter;
  logic       end_draw_enter_bank;
  logic       end_draw_done;
  logic       end_draw_done_bank;

  rop_cfg u_cfg (
    .clk(clk),
    .rst(core_rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .fifo_rd_rst(fifo_rd_rst),
    .fifo_wr_rst(fifo_wr_rst),
    .test_en(test_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .end_draw_enter(end_draw_enter),
    .end_draw_enter_bank(end_draw_enter_bank),
    .end_draw_done(end_draw_done),
    .end_draw_done_bank(end_draw_done_bank),
    .cfg0(cfg0),
    .cfg1(cfg1),
    .bank_committed(bank_committed)
  );

  // input, skid and F1 to RD
  logic                stall;
  logic                rd_valid;
  logic [2:0]          rd_kind;
  logic                rd_bank;
  logic [9:0]          rd_qx;
  logic [9:0]          rd_qy;
  logic                rd_row;
  logic [LANES-1:0]    rd_cover;
  logic [LANES*32-1:0] rd_color;
  logic [LANES*24-1:0] rd_z;
  logic [LANES-1:0]    rd_alpha_pass;

  logic                in_open;
  logic                in_bank;
  logic [11:0]         in_tile;
  logic                commands_ahead;

  rop_front #(
    .LANES(LANES)
  ) u_front (
    .clk(clk),
    .rst(core_rst),
    .test_en(test_en),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_ready(quad_ready),
    .cfg0(cfg0),
    .cfg1(cfg1),
    .bank_committed(bank_committed),
    .end_draw_enter(end_draw_enter),
    .end_draw_enter_bank(end_draw_enter_bank),
    .stall(stall),
    .in_open(in_open),
    .in_bank(in_bank),
    .in_tile(in_tile),
    .commands_ahead(commands_ahead),
    .rd_valid(rd_valid),
    .rd_kind(rd_kind),
    .rd_bank(rd_bank),
    .rd_qx(rd_qx),
    .rd_qy(rd_qy),
    .rd_row(rd_row),
    .rd_cover(rd_cover),
    .rd_color(rd_color),
    .rd_z(rd_z),
    .rd_alpha_pass(rd_alpha_pass)
  );

  // RD to WR
  logic                rd_tile_wait;
  logic                rd_slot;
  logic                rd_fire;
  logic [11:0]         rd_tile;
  logic                rd_needs_tile;
  logic [1:0]          slot_writes_pending;
  logic                pipe_ren;
  logic                pipe_rslot;
  logic                pipe_rqx0;
  logic                pipe_rrow;
  logic [6:0]          pipe_raddr;
  logic                m1_load;
  logic                m1_slot;
  logic                m1_qx0;
  logic                m1_row;
  logic [LANES*32-1:0] zt_dst_color;
  logic [LANES*32-1:0] zt_dst_depth;
  logic                pipe_wen;
  logic                pipe_wslot;
  logic                pipe_wqx0;
  logic                pipe_wrow;
  logic [6:0]          pipe_waddr;
  logic [LANES*32-1:0] pipe_wcolor;
  logic [LANES*4-1:0]  pipe_wcolor_mask;
  logic [LANES*32-1:0] pipe_wdepth;
  logic [LANES-1:0]    pipe_wdepth_mask;
  logic                stall_hazard;
  logic                stall_tile;
  logic                retire;
  logic                back_busy;

  rop_back #(
    .LANES(LANES)
  ) u_back (
    .clk(clk),
    .rst(core_rst),
    .test_en(test_en),
    .cfg0(cfg0),
    .cfg1(cfg1),
    .rd_valid(rd_valid),
    .rd_kind(rd_kind),
    .rd_bank(rd_bank),
    .rd_qx(rd_qx),
    .rd_qy(rd_qy),
    .rd_row(rd_row),
    .rd_cover(rd_cover),
    .rd_color(rd_color),
    .rd_z(rd_z),
    .rd_alpha_pass(rd_alpha_pass),
    .stall(stall),
    .rd_tile_wait(rd_tile_wait),
    .rd_slot(rd_slot),
    .rd_fire(rd_fire),
    .rd_tile(rd_tile),
    .rd_needs_tile(rd_needs_tile),
    .slot_writes_pending(slot_writes_pending),
    .pipe_ren(pipe_ren),
    .pipe_rslot(pipe_rslot),
    .pipe_rqx0(pipe_rqx0),
    .pipe_rrow(pipe_rrow),
    .pipe_raddr(pipe_raddr),
    .m1_load(m1_load),
    .m1_slot(m1_slot),
    .m1_qx0(m1_qx0),
    .m1_row(m1_row),
    .zt_dst_color(zt_dst_color),
    .zt_dst_depth(zt_dst_depth),
    .pipe_wen(pipe_wen),
    .pipe_wslot(pipe_wslot),
    .pipe_wqx0(pipe_wqx0),
    .pipe_wrow(pipe_wrow),
    .pipe_waddr(pipe_waddr),
    .pipe_wcolor(pipe_wcolor),
    .pipe_wcolor_mask(pipe_wcolor_mask),
    .pipe_wdepth(pipe_wdepth),
    .pipe_wdepth_mask(pipe_wdepth_mask),
    .stall_hazard(stall_hazard),
    .stall_tile(stall_tile),
    .retire(retire),
    .end_draw_done(end_draw_done),
    .end_draw_done_bank(end_draw_done_bank),
    .busy(back_busy)
  );

  // tile control, transfer engine and L2 links
  logic [1:0]   eng_own;
  logic         eng_ren;
  logic         eng_rslot;
  logic         eng_rdepth;
  logic [6:0]   eng_raddr;
  logic [255:0] eng_rdata;
  logic         eng_wen;
  logic         eng_wslot;
  logic         eng_wdepth;
  logic [6:0]   eng_waddr;
  logic [255:0] eng_wdata;
  logic         flush_done;
  logic         tiles_idle;

  rop_tiles u_tiles (
    .clk(clk),
    .rst(core_rst),
    .test_en(test_en),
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
    .l2_req_valid(l2_req_valid),
    .l2_req_load(l2_req_load),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_credit(l2_rsp_credit),
    .flush_done(flush_done),
    .tiles_idle(tiles_idle)
  );

  // tile buffer
  rop_tile_buffer #(
    .LANES(LANES)
  ) u_tile_buffer (
    .clk(clk),
    .rst(core_rst),
    .test_en(test_en),
    .scan_mode(scan_mode),
    .eng_own(eng_own),
    .pipe_ren(pipe_ren),
    .pipe_rslot(pipe_rslot),
    .pipe_rqx0(pipe_rqx0),
    .pipe_rrow(pipe_rrow),
    .pipe_raddr(pipe_raddr),
    .m1_load(m1_load),
    .m1_slot(m1_slot),
    .m1_qx0(m1_qx0),
    .m1_row(m1_row),
    .zt_dst_color(zt_dst_color),
    .zt_dst_depth(zt_dst_depth),
    .pipe_wen(pipe_wen),
    .pipe_wslot(pipe_wslot),
    .pipe_wqx0(pipe_wqx0),
    .pipe_wrow(pipe_wrow),
    .pipe_waddr(pipe_waddr),
    .pipe_wcolor(pipe_wcolor),
    .pipe_wcolor_mask(pipe_wcolor_mask),
    .pipe_wdepth(pipe_wdepth),
    .pipe_wdepth_mask(pipe_wdepth_mask),
    .eng_ren(eng_ren),
    .eng_rslot(eng_rslot),
    .eng_rdepth(eng_rdepth),
    .eng_raddr(eng_raddr),
    .eng_rdata(eng_rdata),
    .eng_wen(eng_wen),
    .eng_wslot(eng_wslot),
    .eng_wdepth(eng_wdepth),
    .eng_waddr(eng_waddr),
    .eng_wdata(eng_wdata)
  );

  // words between the input port and the end of RD
  // The front end keeps no occupancy of its own, so we count accepted words
  // against words leaving RD. A reserved kind is dropped at IN and never
  // counted, and with two lanes a quad leaves RD as two rows, the second of
  // which ends it.
  logic [4:0] front_words;
  logic       word_in;
  logic       word_out;

  assign word_in = quad_valid && quad_ready && quad_data[KIND_LSB +: 3] <= KIND_END_DRAW;
  assign word_out = rd_fire && (rd_kind != KIND_QUAD || LANES == 4 || rd_row);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      front_words <= '0;
    end else begin
      front_words <= front_words + 5'(word_in) - 5'(word_out);
    end
  end

  // status outputs
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stat_retire <= 1'b0;
      stat_flush_done <= 1'b0;
      stat_stall_hazard <= 1'b0;
      stat_stall_tile <= 1'b0;
      stat_idle <= 1'b0;
    end else begin
      stat_retire <= retire;
      stat_flush_done <= flush_done;
      stat_stall_hazard <= stall_hazard;
      stat_stall_tile <= stall_tile;
      stat_idle <= front_words == '0 && !back_busy && tiles_idle;
    end
  end

  // reset behaviour of the units and pipeline rules
  assert property (@(posedge clk) $past(core_rst) |-> !quad_ready && !l2_req_valid && !l2_rsp_credit)
    else $error("transfer offered during core reset");
  // Assertions are off while the reset is high or not yet known (the first edges of a
  // four-state simulation, before the reset synchronizer has filled).
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                   rd_fire && rd_needs_tile |-> !eng_own[rd_slot])
    else $error("quad fired into a slot owned by the transfer engine");
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                   !(word_out && front_words == '0 && !word_in))
    else $error("word left RD that the input count does not hold");

  // pipeline reads of the tile buffer
  // A slot that the pipeline owns is read only while it holds the quad's tile READY, so a quad
  // that waits for its tile runs no macro clock. The slot table is reached by name, as no port
  // carries it here.
  for (genvar s = 0; s < 2; s++) begin : g_read_rule
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
                     !eng_own[s] && |u_tile_buffer.macro_ren[8*s +: 8]
                     |-> u_tiles.u_ctrl.slot_held[s] && u_tiles.u_ctrl.slot_ready[s]
                         && u_tiles.u_ctrl.slot_tag[s] == rd_tile)
      else $error("pipeline read of slot %0d, which does not hold the quad's tile READY", s);
  end

endmodule
