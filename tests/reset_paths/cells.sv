// Port declarations of the kit cells and the macro that the RTL instantiates, as black boxes for
// the reset path proof: each is a stop of the search, since none passes data from an input to an
// output within a clock (the clock gates' outputs are clocks, the register file's read is clocked).
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  output [63:0] rdata_out,
  input  [6:0]  raddr_in,
  input         ren_in,
  input         rclk,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         wen_in,
  input         wclk
);
endmodule
