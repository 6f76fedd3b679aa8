// Load data FIFO behind the L2 response link, one entry for each response credit
module rop_rsp_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic         beat_ready,
  output logic         empty,
  output logic [255:0] pop_data
);

  localparam int DEPTH = rop_pkg::RSP_CREDITS;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] pop_index;
  logic [3:0] count;
  logic [255:0] entry [DEPTH];

  // A beat can be popped in the cycle in which it arrives. It lands in its entry at that edge,
  // and the index registered with the pop reads it in the next cycle, when it is written into
  // the tile buffer, so each load beat reaches its slot one clock sooner.
  assign beat_ready = count != 4'd0 || push;
  assign empty = count == 4'd0;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pop_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        pop_index <= read_pointer;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_gate (
      .clk(clk),
      .en(push && write_pointer == i),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    logic [255:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // A popped entry is read in the cycle after the pop, so it can be written into the tile
  // buffer from a registered index. Its credit goes back only after that write, so L2 cannot
  // refill the entry while it is being read.
  assign pop_data = entry[pop_index];

  // protocol
  // Assertions are off while the reset is high or not yet known (the first edges of a
  // four-state simulation, before the reset synchronizer has filled).
  assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> count != 4'(DEPTH))
    else $error("rop_rsp_fifo: load beat with the FIFO full");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> count != 4'd0 || push)
    else $error("rop_rsp_fifo: pop with no beat held or arriving");

endmodule
