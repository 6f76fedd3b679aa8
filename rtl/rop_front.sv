// Front end of the slice: input buffer, IN stage, F1 to F9 and the RD register.
// Words are taken into a two-entry buffer whose head is the IN stage. IN drops reserved kinds,
// holds a bank's quads and commands until that bank is committed, and with two lanes sends a
// quad as two rows on consecutive cycles. All stages from the buffer's read side to RD move
// together and are held as one by stall, which only reaches clock gate enables.
module rop_front #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,
  input  logic                    quad_valid,
  // bits 351:348 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [rop_pkg::QUAD_W-1:0] quad_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    quad_ready,
  // the depth, stencil, blend and surface fields belong to the back end
  /* verilator lint_off UNUSEDSIGNAL */
  input  rop_pkg::bank_cfg_t      cfg0,
  input  rop_pkg::bank_cfg_t      cfg1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]              bank_committed,
  output logic                    end_draw_enter,
  output logic                    end_draw_enter_bank,
  input  logic                    stall,
  output logic                    in_open,
  output logic                    in_bank,
  output logic [11:0]             in_tile,
  output logic                    commands_ahead,
  output logic                    rd_valid,
  output logic [2:0]              rd_kind,
  output logic                    rd_bank,
  output logic [9:0]              rd_qx,
  output logic [9:0]              rd_qy,
  output logic                    rd_row,
  output logic [LANES-1:0]        rd_cover,
  output logic [LANES*32-1:0]     rd_color,
  output logic [LANES*24-1:0]     rd_z,
  output logic [LANES-1:0]        rd_alpha_pass
);

  import rop_pkg::BANK_BIT;
  import rop_pkg::COLOR_LSB;
  import rop_pkg::COVER_LSB;
  import rop_pkg::DEPTH_LSB;
  import rop_pkg::FOG_EXP_SQUARED;
  import rop_pkg::FOG_REVERSE;
  import rop_pkg::KIND_END_DRAW;
  import rop_pkg::KIND_FLUSH;
  import rop_pkg::KIND_LSB;
  import rop_pkg::KIND_OPEN;
  import rop_pkg::KIND_OPEN_CLEAR;
  import rop_pkg::KIND_QUAD;
  import rop_pkg::KIND_RESERVED_MIN;
  import rop_pkg::QX_LSB;
  import rop_pkg::QY_LSB;
  import rop_pkg::RANGE_COUNT;
  import rop_pkg::ZTEX_LSB;

  localparam int STAGES = 10;
  localparam int HEAD_W = KIND_LSB + 3;

  // input buffer
  logic head_valid;
  logic [HEAD_W-1:0] head;
  logic head_read;

  rop_skid #(
    .W(HEAD_W)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(quad_valid),
    .in_data(quad_data[HEAD_W-1:0]),
    .in_ready(quad_ready),
    .out_valid(head_valid),
    .out_data(head),
    .read(head_read),
    .hold(stall)
  );

  // IN stage
  logic [2:0] head_kind;
  logic head_bank;
  logic head_reserved;
  logic head_needs_bank;
  logic bank_open;
  logic head_send;
  logic head_last;
  logic in_row;

  assign head_kind = head[KIND_LSB +: 3];
  assign head_bank = head[BANK_BIT];
  assign head_reserved = head_kind >= KIND_RESERVED_MIN;
  assign head_needs_bank = ~head_reserved && (head_kind != KIND_FLUSH);

  // The bank state answers an END_DRAW one cycle after it leaves IN, so its bank is also
  // closed during the end_draw_enter pulse. Otherwise the next word of that bank would slip out
  // before bank_committed falls.
  assign bank_open = (head_bank ? bank_committed[1] : bank_committed[0]) &&
                     ~(end_draw_enter && (end_draw_enter_bank == head_bank));
  assign head_send = head_valid && ~head_reserved && (~head_needs_bank || bank_open);
  assign head_last = (LANES == 4) || (head_kind != KIND_QUAD) || in_row;
  assign head_read = head_valid && (head_reserved || (head_send && head_last));

  // stage control, index 1 is F1 and 10 is RD
  typedef struct packed {
    logic [2:0] kind;
    logic bank;
    logic [9:0] qx;
    logic [9:0] qy;
    logic row;
    logic [LANES-1:0] coverage;
  } stage_t;

  logic [STAGES:1] stage_valid;
  stage_t stage [1:STAGES];
  logic [STAGES:1] stage_clk;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_gate
    rop_clock_gate u_gate (
      .clk(clk),
      .en(~stall | rst),
      .test_en(test_en),
      .gclk(stage_clk[s])
    );
  end

  // F1 control, fed by IN
  logic [LANES-1:0] head_cover;
  stage_t head_stage;
  logic end_draw_toggle;
  logic end_draw_seen;

  for (genvar l = 0; l < LANES; l++) begin : g_head_cover
    if (LANES == 4) begin : g_quad
      assign head_cover[l] = head[COVER_LSB + l];
    end else begin : g_row
      assign head_cover[l] = head[COVER_LSB + 2 * in_row + l];
    end
  end

  assign head_stage.kind = head_kind;
  assign head_stage.bank = head_bank;
  assign head_stage.qx = head[QX_LSB +: 10];
  assign head_stage.qy = head[QY_LSB +: 10];
  assign head_stage.row = (LANES == 2) && in_row;
  assign head_stage.coverage = head_cover;

  always_ff @(posedge stage_clk[1]) begin
    if (rst) begin
      in_row <= 1'b0;
      end_draw_toggle <= 1'b0;
    end else begin
      in_row <= (LANES == 2) && head_send && (head_kind == KIND_QUAD) && ~in_row;
      end_draw_toggle <= end_draw_toggle ^ (head_send && (head_kind == KIND_END_DRAW));
    end
  end

  // end_draw_enter pulses in the first cycle that the END_DRAW spends in F1
  always_ff @(posedge clk) begin
    if (rst) begin
      end_draw_seen <= 1'b0;
    end else begin
      end_draw_seen <= end_draw_toggle;
    end
  end

  assign end_draw_enter = end_draw_toggle ^ end_draw_seen;
  assign end_draw_enter_bank = stage[1].bank;

  // F1 to RD control
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic valid_in;
    stage_t stage_in;
    logic valid;
    stage_t value;

    if (s == 1) begin : g_first
      assign valid_in = head_send;
      assign stage_in = head_stage;
    end else begin : g_next
      assign valid_in = stage_valid[s-1];
      assign stage_in = stage[s-1];
    end

    always_ff @(posedge stage_clk[s]) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      value <= stage_in;
    end

    assign stage_valid[s] = valid;
    assign stage[s] = value;
  end

  // OPEN at IN and tile commands from F1 to RD, for the early take of an OPEN
  logic [STAGES:1] stage_command;

  for (genvar s = 1; s <= STAGES; s++) begin : g_command
    assign stage_command[s] = stage_valid[s] && (stage[s].kind == KIND_OPEN
                              || stage[s].kind == KIND_OPEN_CLEAR || stage[s].kind == KIND_FLUSH);
  end

  assign in_open = head_send && (head_kind == KIND_OPEN);
  assign in_bank = head_bank;
  assign in_tile = {head[QY_LSB + 4 +: 6], head[QX_LSB + 4 +: 6]};
  assign commands_ahead = |stage_command;

  assign rd_valid = stage_valid[STAGES];
  assign rd_kind = stage[STAGES].kind;
  assign rd_bank = stage[STAGES].bank;
  assign rd_qx = stage[STAGES].qx;
  assign rd_qy = stage[STAGES].qy;
  assign rd_row = stage[STAGES].row;
  assign rd_cover = stage[STAGES].coverage;

  // configuration of the quad in F1, F4, F7, F8 and F9
  logic [1:0] f1_ztex;
  logic [7:0] f1_alpha_ref0;
  logic [7:0] f1_alpha_ref1;
  logic [2:0] f1_alpha_func0;
  logic [2:0] f1_alpha_func1;
  logic [1:0] f1_alpha_op;
  logic [RANGE_COUNT-1:0][15:0] f1_range;
  logic [15:0] f4_fog_density;
  logic f7_fog_squared;
  logic f8_fog_reverse;
  logic f9_fog_en;
  logic [23:0] f9_fog_color;

  assign f1_ztex = stage[1].bank ? cfg1.ztex : cfg0.ztex;
  assign f1_alpha_ref0 = stage[1].bank ? cfg1.alpha_ref0 : cfg0.alpha_ref0;
  assign f1_alpha_ref1 = stage[1].bank ? cfg1.alpha_ref1 : cfg0.alpha_ref1;
  assign f1_alpha_func0 = stage[1].bank ? cfg1.alpha_func0 : cfg0.alpha_func0;
  assign f1_alpha_func1 = stage[1].bank ? cfg1.alpha_func1 : cfg0.alpha_func1;
  assign f1_alpha_op = stage[1].bank ? cfg1.alpha_op : cfg0.alpha_op;
  assign f1_range = stage[1].bank ? cfg1.range : cfg0.range;
  assign f4_fog_density = stage[4].bank ? cfg1.fog_density : cfg0.fog_density;
  assign f7_fog_squared = (stage[7].bank ? cfg1.fog_mode : cfg0.fog_mode) == FOG_EXP_SQUARED;
  assign f8_fog_reverse = (stage[8].bank ? cfg1.fog_mode : cfg0.fog_mode) == FOG_REVERSE;
  assign f9_fog_en = stage[9].bank ? cfg1.fog_en : cfg0.fog_en;
  assign f9_fog_color = stage[9].bank ? cfg1.fog_color : cfg0.fog_color;

  // range factor for pixel columns 0 and 1, shared by the rows
  logic [2:0] segment;
  logic [15:0] range_low;
  logic [15:0] range_high;
  logic signed [16:0] range_step;
  logic [15:0] range_factor [2];

  assign segment = stage[1].qx[9:7];
  assign range_low = f1_range[segment];
  assign range_high = f1_range[{1'b0, segment} + 4'd1];
  assign range_step = {1'b0, range_high} - {1'b0, range_low};

  for (genvar c = 0; c < 2; c++) begin : g_range
    logic signed [8:0] fraction;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fraction = {1'b0, stage[1].qx[6:0], c[0]};
    assign scaled = range_step * fraction;
    assign range_factor[c] = range_low + scaled[23:8];
  end

  // pixel lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [9:0] load;
    logic [31:0] in_color;
    logic [23:0] in_depth;
    logic [23:0] in_ztexel;

    assign load[0] = ~stall && head_send && (head_kind == KIND_QUAD) && head_cover[l];

    for (genvar s = 2; s <= STAGES; s++) begin : g_load
      assign load[s-1] = ~stall && stage_valid[s-1] && (stage[s-1].kind == KIND_QUAD) &&
                         stage[s-1].coverage[l];
    end

    if (LANES == 4) begin : g_quad
      assign in_color = head[COLOR_LSB + 32 * l +: 32];
      assign in_depth = head[DEPTH_LSB + 24 * l +: 24];
      assign in_ztexel = head[ZTEX_LSB + 24 * l +: 24];
    end else begin : g_row
      assign in_color = in_row ? head[COLOR_LSB + 32 * (l + 2) +: 32] : head[COLOR_LSB + 32 * l +: 32];
      assign in_depth = in_row ? head[DEPTH_LSB + 24 * (l + 2) +: 24] : head[DEPTH_LSB + 24 * l +: 24];
      assign in_ztexel = in_row ? head[ZTEX_LSB + 24 * (l + 2) +: 24] : head[ZTEX_LSB + 24 * l +: 24];
    end

    rop_front_lane u_lane (
      .clk(clk),
      .test_en(test_en),
      .load(load),
      .in_color(in_color),
      .in_depth(in_depth),
      .in_ztexel(in_ztexel),
      .ztex(f1_ztex),
      .alpha_ref0(f1_alpha_ref0),
      .alpha_ref1(f1_alpha_ref1),
      .alpha_func0(f1_alpha_func0),
      .alpha_func1(f1_alpha_func1),
      .alpha_op(f1_alpha_op),
      .range_factor(range_factor[l % 2]),
      .fog_density(f4_fog_density),
      .fog_squared(f7_fog_squared),
      .fog_reverse(f8_fog_reverse),
      .fog_en(f9_fog_en),
      .fog_color(f9_fog_color),
      .rd_color(rd_color[32 * l +: 32]),
      .rd_z(rd_z[24 * l +: 24]),
      .rd_alpha_pass(rd_alpha_pass[l])
    );
  end

endmodule
