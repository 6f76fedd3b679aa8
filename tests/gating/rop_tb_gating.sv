`timescale 1ns/1ps

// The top-level testbench with the register-file clock gates watched at their gated clocks
module rop_tb_gating;

  localparam int MACROS = 16;
  localparam int PORTS = 2 * MACROS;
  localparam int MaxReported = 8;

  rop_tb bench ();

  initial $display("LANES %0d", bench.dut.LANES);

  // gated clocks and port enables, read ports 0 to 15 and write ports 16 to 31
  wire [PORTS-1:0] gated_clock;
  wire [PORTS-1:0] port_enable;

  assign port_enable = {bench.dut.u_tile_buffer.macro_wen, bench.dut.u_tile_buffer.macro_ren};

`define GATED_CLOCKS(I, NAME) \
  assign gated_clock[I] = bench.dut.u_tile_buffer.NAME.rclk; \
  assign gated_clock[MACROS + I] = bench.dut.u_tile_buffer.NAME.wclk;

  `GATED_CLOCKS(0, u_slot0_c0)
  `GATED_CLOCKS(1, u_slot0_c1)
  `GATED_CLOCKS(2, u_slot0_c2)
  `GATED_CLOCKS(3, u_slot0_c3)
  `GATED_CLOCKS(4, u_slot0_z0)
  `GATED_CLOCKS(5, u_slot0_z1)
  `GATED_CLOCKS(6, u_slot0_z2)
  `GATED_CLOCKS(7, u_slot0_z3)
  `GATED_CLOCKS(8, u_slot1_c0)
  `GATED_CLOCKS(9, u_slot1_c1)
  `GATED_CLOCKS(10, u_slot1_c2)
  `GATED_CLOCKS(11, u_slot1_c3)
  `GATED_CLOCKS(12, u_slot1_z0)
  `GATED_CLOCKS(13, u_slot1_z1)
  `GATED_CLOCKS(14, u_slot1_z2)
  `GATED_CLOCKS(15, u_slot1_z3)

`undef GATED_CLOCKS

  // counts over the run
  longint  clock_edges = 0;
  realtime clock_edge_ns = 0.0;
  longint  judged_edges = 0;
  realtime judged_edge_ns = 0.0;
  int      unknown_enables = 0;
  int      enabled_edges [PORTS];
  int      gated_edges [PORTS];
  int      extra_edges [PORTS];
  int      misses [PORTS];
  int      glitches [PORTS];
  int      misaligned [PORTS];
  int      runts [PORTS];

  // state of the present clock
  logic [PORTS-1:0] enabled_now = '0;
  logic [PORTS-1:0] gated_now;
  int               edges_now [PORTS];
  realtime          gated_edge_ns [PORTS];
  logic [PORTS-1:0] last_enabled = '0;
  logic [PORTS-1:0] last_gated = '0;

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      enabled_edges[i] = 0;
      gated_edges[i] = 0;
      extra_edges[i] = 0;
      misses[i] = 0;
      glitches[i] = 0;
      misaligned[i] = 0;
      runts[i] = 0;
      edges_now[i] = 0;
    end
  end

  function automatic string port_name(input int port);
    int macro;
    macro = port % MACROS;
    return $sformatf("%s port of macro %0d (u_slot%0d_%s%0d)", port < MACROS ? "read" : "write", macro,
                     macro / 8, (macro / 4) % 2 ? "z" : "c", macro % 4);
  endfunction

  // enables at the edge
  // This block runs before the edge's register updates land, so it reads the enables that the
  // gates latched. An unknown enable counts as low, and is an error once the core reset is low.
  always @(posedge bench.dut.clk) begin
    clock_edges++;
    clock_edge_ns = $realtime;
    for (int i = 0; i < PORTS; i++) begin
      enabled_now[i] = port_enable[i] === 1'b1;
      if ($isunknown(port_enable[i]) && bench.dut.u_tile_buffer.rst === 1'b0) begin
        if (unknown_enables < MaxReported)
          $error("GATE UNKNOWN enable of the %s at %0.3f ns", port_name(i), $realtime);
        unknown_enables++;
      end
    end
  end

  // gated clock edges
  // A gated clock may fall only behind the fall of clk. One that falls while clk is still high
  // made a runt pulse, which a gate without its latch gives when the enable drops after the edge.
  for (genvar i = 0; i < PORTS; i++) begin : g_port
    always @(posedge gated_clock[i]) begin
      if (gated_clock[i] === 1'b1) begin
        edges_now[i]++;
        gated_edge_ns[i] = $realtime;
      end
    end

    always @(negedge gated_clock[i]) begin
      if (gated_clock[i] === 1'b0 && bench.dut.clk === 1'b1) begin
        if (runts[i] < MaxReported)
          $error("GATE GLITCH %s: gated clock fell at %0.3f ns with clk high", port_name(i), $realtime);
        runts[i]++;
      end
    end
  end

  // judgement at the falling edge
  // A passed edge must rise with clk. An edge at any other time, or two in one clock, is a glitch.
  always @(negedge bench.dut.clk) begin
    if (clock_edges > 0) begin
      for (int i = 0; i < PORTS; i++) begin
        gated_now[i] = edges_now[i] > 0;
        if (enabled_now[i]) enabled_edges[i]++;
        if (gated_now[i]) gated_edges[i]++;
        if (gated_now[i] && !enabled_now[i]) extra_edges[i]++;
        if (enabled_now[i] && !gated_now[i]) begin
          if (misses[i] < MaxReported)
            $error("GATE MISS %s enabled at %0.3f ns without a gated clock edge", port_name(i), clock_edge_ns);
          misses[i]++;
        end
        if (edges_now[i] > 1) begin
          if (glitches[i] < MaxReported)
            $error("GATE GLITCH %s: %0d gated clock edges in the clock from %0.3f ns", port_name(i),
                   edges_now[i], clock_edge_ns);
          glitches[i]++;
        end else if (gated_now[i] && gated_edge_ns[i] != clock_edge_ns) begin
          if (misaligned[i] < MaxReported)
            $error("GATE GLITCH %s: gated clock edge at %0.3f ns, clk rose at %0.3f ns", port_name(i),
                   gated_edge_ns[i], clock_edge_ns);
          misaligned[i]++;
        end
        edges_now[i] = 0;
      end

      // One line per change of either vector, for the duty over the rate window
      if (clock_edges == 1 || enabled_now != last_enabled || gated_now != last_gated)
        $display("GATE EDGE %0d %0.3f %08h %08h", clock_edges, clock_edge_ns, enabled_now, gated_now);
      last_enabled = enabled_now;
      last_gated = gated_now;
      judged_edges = clock_edges;
      judged_edge_ns = clock_edge_ns;
    end
  end

  // Slots that hold the quad's tile READY, from the slot table, so that a read of one serves the
  // quad at RD
  logic [1:0] serving;

  for (genvar s = 0; s < 2; s++) begin : g_serving
    assign serving[s] = bench.dut.u_tiles.u_ctrl.slot_held[s] === 1'b1
                        && bench.dut.u_tiles.u_ctrl.slot_ready[s] === 1'b1
                        && bench.dut.u_tiles.u_ctrl.slot_tag[s] === bench.dut.rd_tile;
  end

  // Reads that reach a macro in the first clock of its slot's READY (G2)
  // A decode of the enables one clock earlier would leave these gates shut. Served counts those
  // where the quad at RD hit that slot and moved on, idle those of a slot that serves no quad.
  logic [1:0] ready_before = 2'b00;
  int         g2_reads [2] = '{0, 0};
  int         g2_served = 0;
  int         g2_idle = 0;

  always @(posedge bench.dut.clk) begin
    for (int s = 0; s < 2; s++) begin
      if (bench.dut.u_tiles.u_ctrl.slot_ready[s] === 1'b1 && ready_before[s] === 1'b0
          && bench.dut.u_tile_buffer.pipe_ren === 1'b1 && bench.dut.u_tile_buffer.pipe_rslot === 1'(s)
          && bench.dut.u_tile_buffer.eng_own[s] === 1'b0) begin
        g2_reads[s]++;
        if (bench.dut.u_tiles.u_ctrl.hit_ready[s] === 1'b1 && bench.dut.rd_fire === 1'b1) g2_served++;
        if (!serving[s]) g2_idle++;
      end
    end
    ready_before = bench.dut.u_tiles.u_ctrl.slot_ready;
  end

  // Reads of a slot that the pipeline owns while the slot does not hold the quad's tile READY
  // These serve no quad. Release 1.1 makes them in every clock in which a quad waits at RD for
  // its tile, and the patched RTL of release 1.2 must make none.
  int idle_reads [2] = '{0, 0};

  always @(posedge bench.dut.clk) begin
    for (int s = 0; s < 2; s++) begin
      if (bench.dut.u_tile_buffer.rst === 1'b0 && bench.dut.u_tile_buffer.eng_own[s] === 1'b0
          && |bench.dut.u_tile_buffer.macro_ren[8*s +: 8] === 1'b1 && !serving[s])
        idle_reads[s]++;
    end
  end

  final begin
    for (int i = 0; i < PORTS; i++)
      $display("GATE PORT %0d enabled %0d gated %0d extra %0d misses %0d glitches %0d", i, enabled_edges[i],
               gated_edges[i], extra_edges[i], misses[i], glitches[i] + misaligned[i] + runts[i]);
    $display("GATE G2 slot0 %0d slot1 %0d served %0d idle %0d", g2_reads[0], g2_reads[1], g2_served, g2_idle);
    $display("GATE IDLE slot0 %0d slot1 %0d", idle_reads[0], idle_reads[1]);
    $display("GATE UNKNOWN %0d", unknown_enables);
    $display("GATE END %0d %0.3f", judged_edges, judged_edge_ns);
  end

endmodule
