`timescale 1ns/1ps

// Scan shift of the stitched netlist: a pattern through all eight chains at 10 ns
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int MaxCycles = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = 'x;
  wire  [Chains-1:0] scan_out;

  // Outputs are left open, and every functional input sits at 0 with both resets high.
  // scan_in starts unknown, so that nothing known enters a chain before the pattern.
  rop dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .quad_valid        (1'b0),
    .quad_data         (352'd0),
    .quad_ready        (),
    .stat_retire       (),
    .stat_flush_done   (),
    .stat_stall_hazard (),
    .stat_stall_tile   (),
    .stat_idle         (),
    .l2_req_valid      (),
    .l2_req_load       (),
    .l2_req_addr       (),
    .l2_req_data       (),
    .l2_req_credit     (1'b0),
    .l2_rsp_valid      (1'b0),
    .l2_rsp_data       (256'd0),
    .l2_rsp_credit     (),
    .ring_in_valid     (1'b0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (),
    .ring_out_data     (),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Both clocks at 10 ns, same phase
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // The shift window opens at the first falling edge and closes at the one after the last shift
  // clock, so it holds one rising edge of clk for every shift cycle. It changes through nonblocking
  // assignments, so that the pulse counters' falling-edge blocks still see the old value at both
  // ends. The counters report as it closes.
  logic shifting = 1'b0;

  logic [Chains-1:0] sent [MaxCycles];
  logic [Chains-1:0] seen [MaxCycles];

  // Each chain gets its own 16-bit sequence, so a chain that picks up a neighbour's data fails
  function automatic logic [15:0] step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int cycles;
  logic [15:0] state [Chains];

  initial begin
    int length [Chains];
    logic parity [Chains];
    int mismatches [Chains];
    int unknown [Chains];
    int failures;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (cycles < 1 || cycles > MaxCycles) begin
      $display("SCAN ERROR +cycles=%0d, the bench takes 1 to %0d", cycles, MaxCycles);
      $fatal(1);
    end
    for (int chain = 0; chain < Chains; chain++) state[chain] = 16'hACE1 + 16'(chain * 4099);

    // Data changes at the falling edge and scan_out is sampled just before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle == 0) shifting <= 1'b1;
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain] = step(state[chain]);
      end
      sent[cycle] = scan_in;
      #4.5;
      seen[cycle] = scan_out;
    end
    @(negedge clk);
    shifting <= 1'b0;
    #1;

    // Every flop starts unknown, so a chain shows its length as the number of edges before its
    // output is first known. Its parity is then the first output against the first bit in.
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = -1;
      parity[chain] = 1'b0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      for (int cycle = 0; cycle < cycles && length[chain] < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) length[chain] = cycle;
      end
      if (length[chain] >= 0) begin
        parity[chain] = seen[length[chain]][chain] ^ sent[0][chain];
        for (int cycle = length[chain]; cycle < cycles; cycle++) begin
          if ($isunknown(seen[cycle][chain])) unknown[chain]++;
          else if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ parity[chain])) mismatches[chain]++;
        end
      end
      $display("SCAN chain %0d length %0d invert %0d checked %0d mismatches %0d unknown %0d", chain, length[chain],
               parity[chain], length[chain] < 0 ? 0 : cycles - length[chain], mismatches[chain], unknown[chain]);
      if (length[chain] < 0 || mismatches[chain] != 0 || unknown[chain] != 0) failures++;
    end
    $display("SCAN DONE %0d cycles, %0d chains failing", cycles, failures);
    $finish;
  end

endmodule

// Rising edges of one clock pin in the shift window, and the shift cycles in which it did not rise
// exactly once. The script binds one of these to every macro clock pin that it finds in the netlist.
module scan_shift_pulses #(
  parameter string Pin = ""
) (
  input logic clk,
  input logic shifting,
  input logic pin
);

  int rising = 0;
  int clocks = 0;
  int irregular = 0;
  int unknown = 0;
  int in_cycle = 0;
  logic last = 1'bx;

  // Only a 0 to 1 change counts as a pulse, and any X or Z inside the window counts against the pin.
  always @(pin) begin
    if (shifting) begin
      if ($isunknown(pin)) unknown++;
      else if (pin && last === 1'b0) begin
        rising++;
        in_cycle++;
      end
    end
    last = pin;
  end

  always @(posedge clk) if (shifting) clocks++;

  // cycle boundaries on the falling edge of clk
  always @(negedge clk) begin
    if (shifting && in_cycle != 1) irregular++;
    in_cycle = 0;
  end

  always @(negedge shifting) begin
    $display("SCAN pulses %s rising %0d clocks %0d irregular %0d unknown %0d", Pin, rising, clocks, irregular,
             unknown);
  end

endmodule
