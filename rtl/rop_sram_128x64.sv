// One 128x64 1R1W register file of the tile buffer
//
// Each clock pin has a gate of its own: rclk runs at the edges where rclk_en is high and wclk
// where wclk_en is high, and both run throughout while test_en is high. A port enabled at an
// edge needs its gate open at that edge; rop_tile_buffer asserts that. A read port whose clock
// stops keeps its last read data, as it does with ren low.
module rop_sram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rclk_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wclk_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic rclk;
  logic wclk;

  rop_clock_gate #(
    .DRIVE(5)
  ) u_rgate (
    .clk(clk),
    .en(rclk_en),
    .test_en(test_en),
    .gclk(rclk)
  );

  rop_clock_gate #(
    .DRIVE(5)
  ) u_wgate (
    .clk(clk),
    .en(wclk_en),
    .test_en(test_en),
    .gclk(wclk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(rclk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wclk(wclk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in(wmask)
  );

endmodule
