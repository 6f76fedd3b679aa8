// Integrated clock gate of the kit, enabled by en or by test_en
//
// DRIVE selects the cell's strength: 1 for the gates of registers, 5 for a gate that drives one
// register-file clock pin, whose 25 fF an ICGx1 takes to about 190 ps of slew (technology
// set-up, clock gates).
module rop_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(en),
      .SE(test_en),
      .GCLK(gclk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(en),
      .SE(test_en),
      .GCLK(gclk)
    );
  end

endmodule
