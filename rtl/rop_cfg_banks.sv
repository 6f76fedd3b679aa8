// Two configuration banks in the clk domain, fed from the head of the ring FIFO.
// A bank takes writes while WRITABLE, a COMMIT moves it to COMMITTED, the END_DRAW that leaves
// IN moves it to DRAINING and the same END_DRAW passing WR makes it WRITABLE again. A write to
// a bank in any other state stays at the FIFO head, and so holds every write behind it.
module rop_cfg_banks (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  head_valid,
  input  rop_pkg::cfg_write_t   head,
  output logic                  pop,
  input  logic                  end_draw_enter,
  input  logic                  end_draw_enter_bank,
  input  logic                  end_draw_done,
  input  logic                  end_draw_done_bank,
  output rop_pkg::bank_cfg_t    cfg0,
  output rop_pkg::bank_cfg_t    cfg1,
  output logic [1:0]            bank_committed,
  output logic [1:0][2:0]       commit_gray,
  output logic                  commits_hidden
);

  import rop_pkg::RANGE_COUNT;
  import rop_pkg::REG_ALPHA;
  import rop_pkg::REG_CLEAR_COLOR;
  import rop_pkg::REG_CLEAR_DEPTH;
  import rop_pkg::REG_COMMIT;
  import rop_pkg::REG_CTRL;
  import rop_pkg::REG_FOG_COLOR;
  import rop_pkg::REG_FOG_DENSITY;
  import rop_pkg::REG_RANGE0;
  import rop_pkg::REG_STENCIL;
  import rop_pkg::REG_STENCIL_OP;
  import rop_pkg::REG_SURFACE;
  import rop_pkg::bank_cfg_t;

  typedef enum logic [1:0] {
    WRITABLE = 2'd0,
    COMMITTED = 2'd1,
    DRAINING = 2'd2
  } bank_state_t;

  localparam int CTRL = 0;
  localparam int ALPHA = 1;
  localparam int STENCIL = 2;
  localparam int STENCIL_OP = 3;
  localparam int FOG_COLOR = 4;
  localparam int FOG_DENSITY = 5;
  localparam int CLEAR_COLOR = 6;
  localparam int CLEAR_DEPTH = 7;
  localparam int SURFACE = 8;
  localparam int RANGE = 9;
  localparam int REGISTERS = RANGE + RANGE_COUNT;

  bank_state_t state [2];
  logic head_writable;
  logic apply;
  logic [31:0] data;
  logic [REGISTERS-1:0] address_hit;

  assign head_writable = state[head.bank] == WRITABLE;
  assign apply = head_valid && head_writable;
  assign pop = apply;
  assign data = head.data;

  // address decode
  assign address_hit[CTRL] = head.address == REG_CTRL;
  assign address_hit[ALPHA] = head.address == REG_ALPHA;
  assign address_hit[STENCIL] = head.address == REG_STENCIL;
  assign address_hit[STENCIL_OP] = head.address == REG_STENCIL_OP;
  assign address_hit[FOG_COLOR] = head.address == REG_FOG_COLOR;
  assign address_hit[FOG_DENSITY] = head.address == REG_FOG_DENSITY;
  assign address_hit[CLEAR_COLOR] = head.address == REG_CLEAR_COLOR;
  assign address_hit[CLEAR_DEPTH] = head.address == REG_CLEAR_DEPTH;
  assign address_hit[SURFACE] = head.address == REG_SURFACE;

  for (genvar k = 0; k < RANGE_COUNT; k++) begin : g_decode
    assign address_hit[RANGE + k] = head.address == REG_RANGE0 + 8'(k);
  end

  // A reset takes the COMMIT counts to zero in one step, which can change several bits of their
  // Gray code at once. The ring side reads 0 while commits_hidden is 1, so the counts are cleared
  // only two edges after it rises, once its change has reached the ring side's synchronizer ahead
  // of theirs, and it falls only two edges after the last clear. A read over the ring therefore
  // returns the count before the reset or 0, and never a mix of the two.
  logic [2:0] reset_seen;
  logic commits_clear;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[1:0], rst};
    commits_hidden <= rst | (|reset_seen);
  end

  assign commits_clear = reset_seen[1];

  // bank states
  for (genvar b = 0; b < 2; b++) begin : g_state
    logic commit;
    logic enter;
    logic done;

    assign commit = apply && (head.bank == b[0]) && (head.address == REG_COMMIT);
    assign enter = end_draw_enter && (end_draw_enter_bank == b[0]);
    assign done = end_draw_done && (end_draw_done_bank == b[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[b] <= WRITABLE;
      end else begin
        case (state[b])
          WRITABLE: state[b] <= commit ? COMMITTED : WRITABLE;
          COMMITTED: state[b] <= enter ? DRAINING : COMMITTED;
          DRAINING: state[b] <= done ? WRITABLE : DRAINING;
          default: state[b] <= WRITABLE;
        endcase
      end
    end

    // COMMITs applied since rst, Gray-coded for the ring side's synchronizer. None is counted
    // while rst is 1. In functional mode none is applied while the clear lasts after it, because
    // the ring FIFO's read side stays in reset for longer.
    logic [2:0] commits;
    logic [2:0] commits_gray;

    always_ff @(posedge clk) begin
      if (commits_clear) begin
        commits <= '0;
        commits_gray <= '0;
      end else if (commit && !rst) begin
        commits <= commits + 3'd1;
        commits_gray <= (commits + 3'd1) ^ ((commits + 3'd1) >> 1);
      end
    end

    assign commit_gray[b] = commits_gray;

    // bank_committed is decoded straight from the state, because IN relies on it falling in
    // the cycle after the end_draw_enter pulse
    assign bank_committed[b] = state[b] == COMMITTED;

    // an END_DRAW only enters from COMMITTED and only completes from DRAINING
    always_ff @(posedge clk) begin
      if (!rst && enter) begin
        a_enter_committed: assert (state[b] == COMMITTED);
      end
      if (!rst && done) begin
        a_done_draining: assert (state[b] == DRAINING);
      end
    end
  end

  // register fields of both banks, each register held from bit 0 up to its last field
  function automatic int register_width(input int r);
    int width;
    case (r)
      CTRL: width = 15;
      ALPHA: width = 24;
      STENCIL: width = 27;
      STENCIL_OP: width = 9;
      FOG_COLOR: width = 24;
      FOG_DENSITY: width = 16;
      CLEAR_COLOR: width = 32;
      CLEAR_DEPTH: width = 32;
      SURFACE: width = 7;
      default: width = 16;
    endcase
    return width;
  endfunction

  function automatic logic [31:0] register_reset(input int r);
    logic [31:0] value;
    case (r)
      CTRL: value = 32'h0000_0EF0;
      ALPHA: value = 32'h003F_0000;
      STENCIL: value = 32'h0700_0000;
      STENCIL_OP: value = 32'h0000_0000;
      FOG_COLOR: value = 32'h0000_0000;
      FOG_DENSITY: value = 32'h0000_0000;
      CLEAR_COLOR: value = 32'h0000_0000;
      CLEAR_DEPTH: value = 32'h0000_0000;
      SURFACE: value = 32'h0000_0000;
      default: value = 32'h0000_8000;
    endcase
    return value;
  endfunction

  logic [31:0] stored [2][REGISTERS];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
      localparam int W = register_width(r);
      localparam logic [31:0] RESET = register_reset(r);
      logic write;
      logic register_clk;
      logic [W-1:0] value;

      assign write = apply && (head.bank == b[0]) && address_hit[r];

      rop_clock_gate u_gate (
        .clk(clk),
        .en(write | rst),
        .test_en(test_en),
        .gclk(register_clk)
      );

      always_ff @(posedge register_clk) begin
        if (rst) begin
          value <= RESET[W-1:0];
        end else begin
          value <= data[W-1:0];
        end
      end

      assign stored[b][r] = 32'(value);
    end
  end

  // field map
  bank_cfg_t cfg [2];

  for (genvar b = 0; b < 2; b++) begin : g_fields
    assign cfg[b].ztex = stored[b][CTRL][1:0];
    assign cfg[b].early_z = stored[b][CTRL][2];
    assign cfg[b].blend_en = stored[b][CTRL][3];
    assign cfg[b].color_mask = stored[b][CTRL][7:4];
    assign cfg[b].depth_write = stored[b][CTRL][8];
    assign cfg[b].depth_func = stored[b][CTRL][11:9];
    assign cfg[b].fog_en = stored[b][CTRL][12];
    assign cfg[b].fog_mode = stored[b][CTRL][14:13];
    assign cfg[b].alpha_ref0 = stored[b][ALPHA][7:0];
    assign cfg[b].alpha_ref1 = stored[b][ALPHA][15:8];
    assign cfg[b].alpha_func0 = stored[b][ALPHA][18:16];
    assign cfg[b].alpha_func1 = stored[b][ALPHA][21:19];
    assign cfg[b].alpha_op = stored[b][ALPHA][23:22];
    assign cfg[b].stencil_ref = stored[b][STENCIL][7:0];
    assign cfg[b].stencil_rmask = stored[b][STENCIL][15:8];
    assign cfg[b].stencil_wmask = stored[b][STENCIL][23:16];
    assign cfg[b].stencil_func = stored[b][STENCIL][26:24];
    assign cfg[b].stencil_sfail = stored[b][STENCIL_OP][2:0];
    assign cfg[b].stencil_zfail = stored[b][STENCIL_OP][5:3];
    assign cfg[b].stencil_zpass = stored[b][STENCIL_OP][8:6];
    assign cfg[b].fog_color = stored[b][FOG_COLOR][23:0];
    assign cfg[b].fog_density = stored[b][FOG_DENSITY][15:0];
    assign cfg[b].clear_color = stored[b][CLEAR_COLOR];
    assign cfg[b].clear_depth = stored[b][CLEAR_DEPTH];
    assign cfg[b].surface = stored[b][SURFACE][6:0];

    for (genvar k = 0; k < RANGE_COUNT; k++) begin : g_range
      assign cfg[b].range[k] = stored[b][RANGE + k][15:0];
    end
  end

  assign cfg0 = cfg[0];
  assign cfg1 = cfg[1];

endmodule
