// Read-modify-write pipeline from RD to WR
//
// The quad at RD goes on when the tile control has its slot ready and no quad
// in M1 to WR still has a write outstanding to the same position of that slot.
// Otherwise RD holds, and with it the whole front end. From M1 on nothing ever
// stalls: each stage moves on every cycle, and a quad is written five cycles
// after its read.
module rop_back #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  rop_pkg::bank_cfg_t    cfg0,
  input  rop_pkg::bank_cfg_t    cfg1,

  // RD stage register of the front end
  input  logic                  rd_valid,
  input  logic [2:0]            rd_kind,
  input  logic                  rd_bank,
  input  logic [9:0]            rd_qx,
  input  logic [9:0]            rd_qy,
  input  logic                  rd_row,
  input  logic [LANES-1:0]      rd_cover,
  input  logic [LANES*32-1:0]   rd_color,
  input  logic [LANES*24-1:0]   rd_z,
  input  logic [LANES-1:0]      rd_alpha_pass,
  output logic                  stall,

  // tile control
  input  logic                  rd_tile_wait,
  input  logic                  rd_slot,
  output logic                  rd_fire,
  output logic [11:0]           rd_tile,
  output logic                  rd_needs_tile,
  output logic [1:0]            slot_writes_pending,

  // tile buffer, read at RD and read data at ZT
  output logic                  pipe_ren,
  output logic                  pipe_rslot,
  output logic                  pipe_rqx0,
  output logic                  pipe_rrow,
  output logic [6:0]            pipe_raddr,
  output logic                  m1_load,
  output logic                  m1_slot,
  output logic                  m1_qx0,
  output logic                  m1_row,
  input  logic [LANES*32-1:0]   zt_dst_color,
  input  logic [LANES*32-1:0]   zt_dst_depth,

  // tile buffer, write at WR
  output logic                  pipe_wen,
  output logic                  pipe_wslot,
  output logic                  pipe_wqx0,
  output logic                  pipe_wrow,
  output logic [6:0]            pipe_waddr,
  output logic [LANES*32-1:0]   pipe_wcolor,
  output logic [LANES*4-1:0]    pipe_wcolor_mask,
  output logic [LANES*32-1:0]   pipe_wdepth,
  output logic [LANES-1:0]      pipe_wdepth_mask,

  // status
  output logic                  stall_hazard,
  output logic                  stall_tile,
  output logic                  retire,
  output logic                  end_draw_done,
  output logic                  end_draw_done_bank,
  output logic                  busy
);

  import rop_pkg::*;

  // RD: hazard and tile checks
  logic hazard;
  logic [4:0] stage_write;

  assign rd_needs_tile = rd_valid && rd_kind == KIND_QUAD && |rd_cover;
  assign rd_tile = {rd_qy[9:4], rd_qx[9:4]};
  assign stall = rd_valid && (rd_tile_wait || hazard);
  assign rd_fire = rd_valid && !stall;
  assign stall_hazard = hazard && !rd_tile_wait;
  assign stall_tile = rd_valid && rd_tile_wait;

  rop_hazard #(
    .LANES(LANES)
  ) u_hazard (
    .clk(clk),
    .rst(rst),
    .rd_write(rd_needs_tile),
    .rd_fire(rd_fire),
    .rd_slot(rd_slot),
    .rd_qx(rd_qx[3:0]),
    .rd_qy(rd_qy[3:0]),
    .rd_row(rd_row),
    .hazard(hazard),
    .slot_writes_pending(slot_writes_pending),
    .stage_write(stage_write),
    .m1_slot(m1_slot),
    .m1_qx0(m1_qx0),
    .m1_row(m1_row),
    .wr_slot(pipe_wslot),
    .wr_qx({pipe_waddr[2:0], pipe_wqx0}),
    .wr_qy(pipe_waddr[6:3]),
    .wr_row(pipe_wrow)
  );

  // RD: read request
  // Only the tile wait holds the read back, so a quad that waits for its tile
  // reads nothing. A quad held by the hazard stall reads its own tile again,
  // which is harmless, and the stall stays off the macro clock gates.
  assign pipe_ren = rd_needs_tile && !rd_tile_wait;
  assign pipe_rslot = rd_slot;
  assign pipe_rqx0 = rd_qx[0];
  assign pipe_rrow = rd_row;
  assign pipe_raddr = {rd_qy[3:0], rd_qx[3:1]};

  // stage clock gates
  logic gclk_m1;
  logic gclk_zt;
  logic gclk_b1;
  logic gclk_b2;
  logic gclk_wr;

  // M1 loads whenever RD holds a quad, stalled or not, to keep the stall off this enable
  rop_clock_gate u_gate_m1 (
    .clk(clk),
    .en(rd_needs_tile),
    .test_en(test_en),
    .gclk(gclk_m1)
  );

  rop_clock_gate u_gate_zt (
    .clk(clk),
    .en(stage_write[0]),
    .test_en(test_en),
    .gclk(gclk_zt)
  );

  rop_clock_gate u_gate_b1 (
    .clk(clk),
    .en(stage_write[1]),
    .test_en(test_en),
    .gclk(gclk_b1)
  );

  rop_clock_gate u_gate_b2 (
    .clk(clk),
    .en(stage_write[2]),
    .test_en(test_en),
    .gclk(gclk_b2)
  );

  rop_clock_gate u_gate_wr (
    .clk(clk),
    .en(stage_write[3]),
    .test_en(test_en),
    .gclk(gclk_wr)
  );

  // control pipeline M1 to WR
  localparam int STAGES = 5;

  logic               rd_last;
  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_last;
  logic [STAGES-1:0]  stage_end_draw;
  logic [STAGES-1:0]  stage_bank;

  // with two lanes a quad retires with its second row
  assign rd_last = rd_kind == KIND_QUAD && (LANES == 4 || rd_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_end_draw <= '0;
      stage_bank <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], rd_fire};
      stage_last <= {stage_last[STAGES-2:0], rd_fire && rd_last};
      stage_end_draw <= {stage_end_draw[STAGES-2:0], rd_fire && rd_kind == KIND_END_DRAW};
      stage_bank <= {stage_bank[STAGES-2:0], rd_bank};
    end
  end

  assign retire = stage_last[STAGES-1];
  assign end_draw_done = stage_end_draw[STAGES-1];
  assign end_draw_done_bank = stage_bank[STAGES-1];
  assign busy = |stage_valid;

  // M1 and ZT source registers
  logic [LANES-1:0]      m1_cover;
  logic [LANES-1:0]      m1_alpha_pass;
  logic [LANES*32-1:0]   m1_color;
  logic [LANES*24-1:0]   m1_z;
  logic [LANES-1:0]      zt_cover;
  logic [LANES-1:0]      zt_alpha_pass;
  logic [LANES*32-1:0]   zt_color;
  logic [LANES*24-1:0]   zt_z;

  always_ff @(posedge gclk_m1) begin
    m1_cover <= rd_cover;
    m1_alpha_pass <= rd_alpha_pass;
    m1_color <= rd_color;
    m1_z <= rd_z;
  end

  always_ff @(posedge gclk_zt) begin
    zt_cover <= m1_cover;
    zt_alpha_pass <= m1_alpha_pass;
    zt_color <= m1_color;
    zt_z <= m1_z;
  end

  assign m1_load = stage_write[0];

  // ZT to WR, one lane a pixel
  bank_cfg_t zt_cfg;
  bank_cfg_t b2_cfg;

  assign zt_cfg = stage_bank[1] ? cfg1 : cfg0;
  assign b2_cfg = stage_bank[3] ? cfg1 : cfg0;
  assign pipe_wen = stage_write[4];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rop_rmw_lane u_lane (
      .clk_b1(gclk_b1),
      .clk_b2(gclk_b2),
      .clk_wr(gclk_wr),
      .zt_cfg(zt_cfg),
      .b2_cfg(b2_cfg),
      .zt_cover(zt_cover[l]),
      .zt_alpha_pass(zt_alpha_pass[l]),
      .zt_src(zt_color[32*l +: 32]),
      .zt_z(zt_z[24*l +: 24]),
      .zt_dst_color(zt_dst_color[32*l +: 32]),
      .zt_dst_depth(zt_dst_depth[32*l +: 32]),
      .wr_color(pipe_wcolor[32*l +: 32]),
      .wr_color_mask(pipe_wcolor_mask[4*l +: 4]),
      .wr_depth(pipe_wdepth[32*l +: 32]),
      .wr_depth_mask(pipe_wdepth_mask[l])
    );
  end

endmodule
