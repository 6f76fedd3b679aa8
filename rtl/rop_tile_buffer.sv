// Tile buffer: two slots of four color and four depth/stencil macros
//
// Each macro port is taken either by the pipeline or by the transfer engine,
// as eng_own gives for its slot. The pipeline reads at RD and finds its words
// in the read register at ZT; it writes from the WR register. The engine reads
// and writes four words of one kind of one slot at a time, and takes its read
// data straight from the macros in the cycle after the read.
module rop_tile_buffer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  scan_mode,
  input  logic [1:0]            eng_own,

  // pipeline read
  input  logic                  pipe_ren,
  input  logic                  pipe_rslot,
  input  logic                  pipe_rqx0,
  input  logic                  pipe_rrow,
  input  logic [6:0]            pipe_raddr,
  input  logic                  m1_load,
  input  logic                  m1_slot,
  input  logic                  m1_qx0,
  input  logic                  m1_row,
  output logic [LANES*32-1:0]   zt_dst_color,
  output logic [LANES*32-1:0]   zt_dst_depth,

  // pipeline write
  input  logic                  pipe_wen,
  input  logic                  pipe_wslot,
  input  logic                  pipe_wqx0,
  input  logic                  pipe_wrow,
  input  logic [6:0]            pipe_waddr,
  input  logic [LANES*32-1:0]   pipe_wcolor,
  input  logic [LANES*4-1:0]    pipe_wcolor_mask,
  input  logic [LANES*32-1:0]   pipe_wdepth,
  input  logic [LANES-1:0]      pipe_wdepth_mask,

  // transfer engine
  input  logic                  eng_ren,
  input  logic                  eng_rslot,
  input  logic                  eng_rdepth,
  input  logic [6:0]            eng_raddr,
  output logic [255:0]          eng_rdata,
  input  logic                  eng_wen,
  input  logic                  eng_wslot,
  input  logic                  eng_wdepth,
  input  logic [6:0]            eng_waddr,
  input  logic [255:0]          eng_wdata
);

  // a pipeline beat holds one word per quad row: two with four lanes, one with two
  localparam int WORDS = LANES / 2;
  localparam int MACROS = 16;

  logic [MACROS-1:0]       macro_ren;
  logic [MACROS-1:0][6:0]  macro_raddr;
  logic [MACROS-1:0][63:0] macro_rdata;
  logic [MACROS-1:0]       macro_wen;
  logic [MACROS-1:0][6:0]  macro_waddr;
  logic [MACROS-1:0][63:0] macro_wdata;
  logic [MACROS-1:0][63:0] macro_wmask;

  // Enables of the macros' clock gates. Pipeline read enables are taken as they are, since a slot
  // can turn READY and serve the quad waiting at RD in the same clock, which a decode one clock
  // earlier would miss. The gates' test enable is scan_mode, constant in both modes, so that every
  // macro clock runs in shift and no scan_en path reaches a gate at speed.
  logic [MACROS-1:0]       macro_rclk_en;
  logic [MACROS-1:0]       macro_wclk_en;

  assign macro_rclk_en = macro_ren;
  assign macro_wclk_en = macro_wen;

  // pipeline write words and masks, kind 0 color and 1 depth
  logic [1:0][WORDS-1:0][63:0] pipe_word;
  logic [1:0][WORDS-1:0][63:0] pipe_mask;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign pipe_word[0][w] = pipe_wcolor[64*w +: 64];
    assign pipe_word[1][w] = pipe_wdepth[64*w +: 64];
    for (genvar p = 0; p < 2; p++) begin : g_pixel
      for (genvar c = 0; c < 4; c++) begin : g_channel
        assign pipe_mask[0][w][32*p + 8*c +: 8] = {8{pipe_wcolor_mask[4*(2*w + p) + c]}};
      end
      assign pipe_mask[1][w][32*p +: 32] = {32{pipe_wdepth_mask[2*w + p]}};
    end
  end

  // port muxes, macro index 8 * slot + 4 * kind + m
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 2; k++) begin : g_kind
      for (genvar m = 0; m < 4; m++) begin : g_macro
        localparam int I = 8*s + 4*k + m;
        localparam int W = (LANES == 4) ? m % 2 : 0;
        localparam logic PAIR = 1'(m / 2);
        localparam logic ROW = 1'(m % 2);
        logic pipe_rsel;
        logic pipe_wsel;
        logic eng_rsel;
        logic eng_wsel;

        assign pipe_rsel = pipe_rslot == 1'(s) && pipe_rqx0 == PAIR && (LANES == 4 || pipe_rrow == ROW);
        assign pipe_wsel = pipe_wslot == 1'(s) && pipe_wqx0 == PAIR && (LANES == 4 || pipe_wrow == ROW);
        assign eng_rsel = eng_rslot == 1'(s) && eng_rdepth == 1'(k);
        assign eng_wsel = eng_wslot == 1'(s) && eng_wdepth == 1'(k);

        assign macro_ren[I] = eng_own[s] ? eng_ren && eng_rsel : pipe_ren && pipe_rsel;
        assign macro_raddr[I] = eng_own[s] ? eng_raddr : pipe_raddr;
        assign macro_wen[I] = eng_own[s] ? eng_wen && eng_wsel : pipe_wen && pipe_wsel;
        assign macro_waddr[I] = eng_own[s] ? eng_waddr : pipe_waddr;
        assign macro_wdata[I] = eng_own[s] ? eng_wdata[64*m +: 64] : pipe_word[k][W];
        assign macro_wmask[I] = eng_own[s] ? {64{1'b1}} : pipe_mask[k][W];
      end
    end
  end

  // macros
  rop_sram_128x64 u_slot0_c0 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[0]),
    .ren(macro_ren[0]),
    .raddr(macro_raddr[0]),
    .rdata(macro_rdata[0]),
    .wclk_en(macro_wclk_en[0]),
    .wen(macro_wen[0]),
    .waddr(macro_waddr[0]),
    .wdata(macro_wdata[0]),
    .wmask(macro_wmask[0])
  );

  rop_sram_128x64 u_slot0_c1 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[1]),
    .ren(macro_ren[1]),
    .raddr(macro_raddr[1]),
    .rdata(macro_rdata[1]),
    .wclk_en(macro_wclk_en[1]),
    .wen(macro_wen[1]),
    .waddr(macro_waddr[1]),
    .wdata(macro_wdata[1]),
    .wmask(macro_wmask[1])
  );

  rop_sram_128x64 u_slot0_c2 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[2]),
    .ren(macro_ren[2]),
    .raddr(macro_raddr[2]),
    .rdata(macro_rdata[2]),
    .wclk_en(macro_wclk_en[2]),
    .wen(macro_wen[2]),
    .waddr(macro_waddr[2]),
    .wdata(macro_wdata[2]),
    .wmask(macro_wmask[2])
  );

  rop_sram_128x64 u_slot0_c3 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[3]),
    .ren(macro_ren[3]),
    .raddr(macro_raddr[3]),
    .rdata(macro_rdata[3]),
    .wclk_en(macro_wclk_en[3]),
    .wen(macro_wen[3]),
    .waddr(macro_waddr[3]),
    .wdata(macro_wdata[3]),
    .wmask(macro_wmask[3])
  );

  rop_sram_128x64 u_slot0_z0 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[4]),
    .ren(macro_ren[4]),
    .raddr(macro_raddr[4]),
    .rdata(macro_rdata[4]),
    .wclk_en(macro_wclk_en[4]),
    .wen(macro_wen[4]),
    .waddr(macro_waddr[4]),
    .wdata(macro_wdata[4]),
    .wmask(macro_wmask[4])
  );

  rop_sram_128x64 u_slot0_z1 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[5]),
    .ren(macro_ren[5]),
    .raddr(macro_raddr[5]),
    .rdata(macro_rdata[5]),
    .wclk_en(macro_wclk_en[5]),
    .wen(macro_wen[5]),
    .waddr(macro_waddr[5]),
    .wdata(macro_wdata[5]),
    .wmask(macro_wmask[5])
  );

  rop_sram_128x64 u_slot0_z2 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[6]),
    .ren(macro_ren[6]),
    .raddr(macro_raddr[6]),
    .rdata(macro_rdata[6]),
    .wclk_en(macro_wclk_en[6]),
    .wen(macro_wen[6]),
    .waddr(macro_waddr[6]),
    .wdata(macro_wdata[6]),
    .wmask(macro_wmask[6])
  );

  rop_sram_128x64 u_slot0_z3 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[7]),
    .ren(macro_ren[7]),
    .raddr(macro_raddr[7]),
    .rdata(macro_rdata[7]),
    .wclk_en(macro_wclk_en[7]),
    .wen(macro_wen[7]),
    .waddr(macro_waddr[7]),
    .wdata(macro_wdata[7]),
    .wmask(macro_wmask[7])
  );

  rop_sram_128x64 u_slot1_c0 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[8]),
    .ren(macro_ren[8]),
    .raddr(macro_raddr[8]),
    .rdata(macro_rdata[8]),
    .wclk_en(macro_wclk_en[8]),
    .wen(macro_wen[8]),
    .waddr(macro_waddr[8]),
    .wdata(macro_wdata[8]),
    .wmask(macro_wmask[8])
  );

  rop_sram_128x64 u_slot1_c1 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[9]),
    .ren(macro_ren[9]),
    .raddr(macro_raddr[9]),
    .rdata(macro_rdata[9]),
    .wclk_en(macro_wclk_en[9]),
    .wen(macro_wen[9]),
    .waddr(macro_waddr[9]),
    .wdata(macro_wdata[9]),
    .wmask(macro_wmask[9])
  );

  rop_sram_128x64 u_slot1_c2 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[10]),
    .ren(macro_ren[10]),
    .raddr(macro_raddr[10]),
    .rdata(macro_rdata[10]),
    .wclk_en(macro_wclk_en[10]),
    .wen(macro_wen[10]),
    .waddr(macro_waddr[10]),
    .wdata(macro_wdata[10]),
    .wmask(macro_wmask[10])
  );

  rop_sram_128x64 u_slot1_c3 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[11]),
    .ren(macro_ren[11]),
    .raddr(macro_raddr[11]),
    .rdata(macro_rdata[11]),
    .wclk_en(macro_wclk_en[11]),
    .wen(macro_wen[11]),
    .waddr(macro_waddr[11]),
    .wdata(macro_wdata[11]),
    .wmask(macro_wmask[11])
  );

  rop_sram_128x64 u_slot1_z0 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[12]),
    .ren(macro_ren[12]),
    .raddr(macro_raddr[12]),
    .rdata(macro_rdata[12]),
    .wclk_en(macro_wclk_en[12]),
    .wen(macro_wen[12]),
    .waddr(macro_waddr[12]),
    .wdata(macro_wdata[12]),
    .wmask(macro_wmask[12])
  );

  rop_sram_128x64 u_slot1_z1 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[13]),
    .ren(macro_ren[13]),
    .raddr(macro_raddr[13]),
    .rdata(macro_rdata[13]),
    .wclk_en(macro_wclk_en[13]),
    .wen(macro_wen[13]),
    .waddr(macro_waddr[13]),
    .wdata(macro_wdata[13]),
    .wmask(macro_wmask[13])
  );

  rop_sram_128x64 u_slot1_z2 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[14]),
    .ren(macro_ren[14]),
    .raddr(macro_raddr[14]),
    .rdata(macro_rdata[14]),
    .wclk_en(macro_wclk_en[14]),
    .wen(macro_wen[14]),
    .waddr(macro_waddr[14]),
    .wdata(macro_wdata[14]),
    .wmask(macro_wmask[14])
  );

  rop_sram_128x64 u_slot1_z3 (
    .clk(clk),
    .test_en(scan_mode),
    .rclk_en(macro_rclk_en[15]),
    .ren(macro_ren[15]),
    .raddr(macro_raddr[15]),
    .rdata(macro_rdata[15]),
    .wclk_en(macro_wclk_en[15]),
    .wen(macro_wen[15]),
    .waddr(macro_waddr[15]),
    .wdata(macro_wdata[15]),
    .wmask(macro_wmask[15])
  );

  // pipeline read register, loaded at the end of M1
  logic gclk_read;
  logic [1:0][WORDS-1:0][63:0] read_word;
  logic [1:0][WORDS-1:0][63:0] zt_word;

  rop_clock_gate u_gate_read (
    .clk(clk),
    .en(m1_load),
    .test_en(test_en),
    .gclk(gclk_read)
  );

  for (genvar k = 0; k < 2; k++) begin : g_read_kind
    for (genvar w = 0; w < WORDS; w++) begin : g_read_word
      logic row;

      if (LANES == 4) begin : g_fixed_row
        assign row = 1'(w);
      end else begin : g_beat_row
        assign row = m1_row;
      end
      assign read_word[k][w] = macro_rdata[{m1_slot, 1'(k), m1_qx0, row}];
    end
  end

  always_ff @(posedge gclk_read) begin
    zt_word <= read_word;
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_zt_word
    assign zt_dst_color[64*w +: 64] = zt_word[0][w];
    assign zt_dst_depth[64*w +: 64] = zt_word[1][w];
  end

  // engine read data, selected by the slot and kind of the last engine read
  logic eng_read_slot;
  logic eng_read_depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_read_slot <= 1'b0;
      eng_read_depth <= 1'b0;
    end else if (eng_ren) begin
      eng_read_slot <= eng_rslot;
      eng_read_depth <= eng_rdepth;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_eng_read
    assign eng_rdata[64*m +: 64] = macro_rdata[{eng_read_slot, eng_read_depth, 2'(m)}];
  end

  // macro clock gates
  // A port enabled at an edge finds its gate open at that edge: the gate passes the edge when its
  // enable or scan_mode was high before it.
  for (genvar i = 0; i < MACROS; i++) begin : g_gate_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) macro_ren[i] |-> macro_rclk_en[i] || scan_mode)
      else $error("read port of macro %0d enabled with its clock gate closed", i);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) macro_wen[i] |-> macro_wclk_en[i] || scan_mode)
      else $error("write port of macro %0d enabled with its clock gate closed", i);
  end

  // port ownership
  // Assertions are off while the reset is high or not yet known (the first edges of a
  // four-state simulation, before the reset synchronizer has filled).
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pipe_wen |-> !eng_own[pipe_wslot])
    else $error("pipeline write to a slot owned by the transfer engine");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) eng_wen |-> eng_own[eng_wslot])
    else $error("engine write to a slot owned by the pipeline");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) eng_ren |-> eng_own[eng_rslot])
    else $error("engine read of a slot owned by the pipeline");

endmodule
