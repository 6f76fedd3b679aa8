// Shared widths, field positions and codes of the slice
package rop_pkg;

  // quad word fields
  localparam int QUAD_W = 352;
  localparam int COLOR_LSB = 0;
  localparam int DEPTH_LSB = 128;
  localparam int ZTEX_LSB = 224;
  localparam int COVER_LSB = 320;
  localparam int QX_LSB = 324;
  localparam int QY_LSB = 334;
  localparam int BANK_BIT = 344;
  localparam int KIND_LSB = 345;

  typedef enum logic [2:0] {
    KIND_QUAD = 3'd0,
    KIND_OPEN = 3'd1,
    KIND_OPEN_CLEAR = 3'd2,
    KIND_FLUSH = 3'd3,
    KIND_END_DRAW = 3'd4
  } kind_t;

  // compare functions, left FUNC right
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // register addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_ALPHA = 8'h01;
  localparam logic [7:0] REG_STENCIL = 8'h02;
  localparam logic [7:0] REG_STENCIL_OP = 8'h03;
  localparam logic [7:0] REG_FOG_COLOR = 8'h04;
  localparam logic [7:0] REG_FOG_DENSITY = 8'h05;
  localparam logic [7:0] REG_CLEAR_COLOR = 8'h06;
  localparam logic [7:0] REG_CLEAR_DEPTH = 8'h07;
  localparam logic [7:0] REG_SURFACE = 8'h08;
  localparam logic [7:0] REG_RANGE0 = 8'h10;
  localparam logic [7:0] REG_COMMIT = 8'h3F;
  localparam logic [7:0] REG_FIFO_LEVEL = 8'h40;
  localparam logic [7:0] REG_COMMITS = 8'h41;

  // tile buffer and links
  localparam int TILE_W = 12;
  localparam int WORD_ADDR_W = 7;
  localparam int BEAT_W = 256;
  localparam int L2_ADDR_W = 27;
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 8;

  // one bank of draw state, as applied in the clk domain
  typedef struct packed {
    logic [1:0] ztex;
    logic early_z;
    logic blend_en;
    logic [3:0] color_mask;
    logic depth_write;
    logic [2:0] depth_func;
    logic fog_en;
    logic [1:0] fog_mode;
    logic [7:0] alpha_ref0;
    logic [7:0] alpha_ref1;
    logic [2:0] alpha_func0;
    logic [2:0] alpha_func1;
    logic [1:0] alpha_op;
    logic [7:0] stencil_ref;
    logic [7:0] stencil_rmask;
    logic [7:0] stencil_wmask;
    logic [2:0] stencil_func;
    logic [2:0] stencil_sfail;
    logic [2:0] stencil_zfail;
    logic [2:0] stencil_zpass;
    logic [23:0] fog_color;
    logic [15:0] fog_density;
    logic [31:0] clear_color;
    logic [31:0] clear_depth;
    logic [6:0] surface;
    logic [8:0][15:0] range;
  } bank_cfg_t;

  // kind codes 5 to 7 are reserved
  localparam logic [2:0] KIND_RESERVED_MIN = 3'd5;

  // CTRL field codes
  localparam logic [1:0] ZTEX_OFF = 2'd0;
  localparam logic [1:0] ZTEX_REPLACE = 2'd1;
  localparam logic [1:0] ZTEX_OFFSET = 2'd2;
  localparam logic [1:0] FOG_EXP = 2'd0;
  localparam logic [1:0] FOG_EXP_SQUARED = 2'd1;
  localparam logic [1:0] FOG_REVERSE = 2'd2;

  // ALPHA_OP codes
  localparam logic [1:0] ALPHA_AND = 2'd0;
  localparam logic [1:0] ALPHA_OR = 2'd1;
  localparam logic [1:0] ALPHA_XOR = 2'd2;
  localparam logic [1:0] ALPHA_XNOR = 2'd3;

  // register ring
  localparam logic [1:0] RING_OP_WRITE = 2'd0;
  localparam logic [1:0] RING_OP_READ = 2'd1;
  localparam int RING_FIFO_DEPTH = 4;
  localparam int RANGE_COUNT = 9;

  // one ring write on its way to the clk domain
  typedef struct packed {
    logic bank;
    logic [7:0] address;
    logic [31:0] data;
  } cfg_write_t;

  // result of a compare function, given left < right and left == right
  function automatic logic compare_result(input logic [2:0] func, input logic less, input logic equal);
    logic result;
    case (func)
      FUNC_NEVER: result = 1'b0;
      FUNC_LESS: result = less;
      FUNC_EQUAL: result = equal;
      FUNC_LEQUAL: result = less | equal;
      FUNC_GREATER: result = ~(less | equal);
      FUNC_NOTEQUAL: result = ~equal;
      FUNC_GEQUAL: result = ~less;
      FUNC_ALWAYS: result = 1'b1;
    endcase
    return result;
  endfunction

  // fill of a slot by the transfer engine
  typedef enum logic [1:0] {
    FILL_NONE = 2'd0,
    FILL_LOAD = 2'd1,
    FILL_CLEAR = 2'd2
  } fill_kind_t;

endpackage
