// Tile control: the slot table, the render slot and the one pending tile command.
// A quad at RD uses the slot that holds its tile once that slot is READY, and a swap of the
// render slot never stalls RD. OPEN, OPEN_CLEAR, FLUSH and the implicit open of a quad wait
// in the pending place until the engine is idle and a slot can be reused, and then become
// an engine job on that slot. A plain OPEN can take the pending place from IN already, ahead
// of the quads before it, and its early load is offered to the engine in that same cycle.
module rop_tile_ctrl
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  bank_cfg_t    cfg0,
  input  bank_cfg_t    cfg1,

  // input stage
  input  logic         in_open,
  input  logic         in_bank,
  input  logic [11:0]  in_tile,
  input  logic         commands_ahead,

  // read stage
  input  logic         rd_valid,
  input  logic [2:0]   rd_kind,
  input  logic         rd_bank,
  input  logic [11:0]  rd_tile,
  input  logic         rd_needs_tile,
  input  logic         rd_fire,
  output logic         rd_tile_wait,
  output logic         rd_slot,
  input  logic [1:0]   slot_writes_pending,
  input  logic [1:0]   eng_own,

  // engine
  output logic         start,
  output logic         start_slot,
  output logic         start_store,
  output logic [11:0]  start_store_tile,
  output logic [6:0]   start_store_surface,
  output fill_kind_t   start_fill,
  output logic [11:0]  start_fill_tile,
  output logic [6:0]   start_fill_surface,
  output logic [63:0]  start_clear,
  output logic         start_load_sent,
  input  logic         xfer_busy,
  input  logic         xfer_done,
  input  logic         xfer_slot,
  input  logic         store_running,
  input  logic [11:0]  store_tile,
  input  logic         link_idle,
  output logic         early_load,
  output logic [11:0]  early_tile,
  output logic [6:0]   early_surface,
  input  logic         early_load_taken,

  output logic         flush_done,
  output logic         pending_busy
);

  // pending command kinds
  localparam logic [1:0] PEND_OPEN = 2'd0;
  localparam logic [1:0] PEND_CLEAR = 2'd1;
  localparam logic [1:0] PEND_FLUSH = 2'd2;

  // slot table
  logic [1:0] slot_valid;
  logic [1:0] slot_ready;
  logic [1:0] slot_dirty;
  logic [1:0] slot_rendered;
  logic [1:0] slot_discard;
  logic [1:0] slot_held;
  logic [11:0] slot_tag [2];
  logic [6:0] slot_surface [2];
  logic render_valid;
  logic render_slot;

  // pending place
  logic pend_valid;
  logic [1:0] pend_kind;
  logic [11:0] pend_tile;
  logic [6:0] pend_surface;
  logic [63:0] pend_clear;
  logic pend_load_sent;
  logic pend_tile_valid;

  logic flushing;
  logic flush_done_q;

  assign flush_done = flush_done_q & ~rst;

  assign flushing = pend_valid & (pend_kind == PEND_FLUSH);
  assign pending_busy = pend_valid;

  // read stage checks
  logic [1:0] hit;
  logic [1:0] hit_ready;
  logic any_hit;
  logic pend_match;
  logic is_quad;
  logic is_open;
  logic is_clear;
  logic is_flush;
  logic quad_ok;
  logic needs_place;

  assign is_quad = rd_kind == KIND_QUAD;
  assign is_open = rd_kind == KIND_OPEN;
  assign is_clear = rd_kind == KIND_OPEN_CLEAR;
  assign is_flush = rd_kind == KIND_FLUSH;

  // slot_held is slot_valid & ~slot_discard & ~flushing, kept in its own flops to keep the
  // stall path short
  for (genvar s = 0; s < 2; s++) begin : g_hit
    assign hit[s] = slot_held[s] & (slot_tag[s] == rd_tile);
    assign hit_ready[s] = hit[s] & slot_ready[s];
  end

  assign any_hit = |hit;
  assign pend_match = pend_tile_valid & (pend_tile == rd_tile);
  assign quad_ok = |hit_ready;

  // A command needs the pending place when it has an effect. An OPEN of a held tile, or of
  // the tile already pending, has none.
  assign needs_place = (is_open & ~any_hit & ~pend_match) | is_clear | is_flush;

  assign rd_tile_wait = rd_valid & ((is_quad & rd_needs_tile & ~quad_ok) | (needs_place & pend_valid));
  assign rd_slot = hit_ready[1];

  // bank values for a new pending command
  logic [6:0] rd_surface;
  logic [63:0] rd_clear;

  assign rd_surface = rd_bank ? cfg1.surface : cfg0.surface;
  assign rd_clear = rd_bank ? {cfg1.clear_depth, cfg1.clear_color} : {cfg0.clear_depth, cfg0.clear_color};

  // new pending command
  logic quad_fire;
  logic implicit_open;
  logic take_open;
  logic take_clear;
  logic take_flush;

  assign quad_fire = rd_fire & is_quad & rd_needs_tile;
  assign implicit_open = rd_valid & is_quad & rd_needs_tile & ~any_hit & ~pend_valid;
  assign take_open = (rd_fire & is_open & ~any_hit & ~pend_valid) | implicit_open;
  assign take_clear = rd_fire & is_clear;
  assign take_flush = rd_fire & is_flush;

  // OPEN taken at IN
  // Only with no other tile command from F1 to RD, so tile commands still take effect in
  // stream order. The OPEN then finds its tile pending or held at RD and has no effect there.
  logic in_hit;
  logic take_early;
  logic [6:0] in_surface;

  assign in_hit = (slot_held[0] & (slot_tag[0] == in_tile)) | (slot_held[1] & (slot_tag[1] == in_tile));
  assign take_early = in_open & ~commands_ahead & ~pend_valid & ~in_hit & ~implicit_open;
  assign in_surface = in_bank ? cfg1.surface : cfg0.surface;

  // RD is held behind the pending command, so it must start even on a tile not rendered yet
  logic rd_behind;

  assign rd_behind = rd_valid & pend_valid
                   & ((needs_place) | (is_quad & rd_needs_tile & ~any_hit));

  // slot choice for OPEN and OPEN_CLEAR
  logic [1:0] free;
  logic [1:0] empty;
  logic [1:0] reusable;
  logic [1:0] forced;
  logic can_start;
  logic chosen;

  for (genvar s = 0; s < 2; s++) begin : g_choice
    assign free[s] = ~(render_valid & (render_slot == s)) & ~(rd_valid & is_quad & rd_needs_tile & hit[s]);
    assign empty[s] = ~slot_valid[s] | slot_discard[s];
    assign reusable[s] = free[s] & (empty[s] | slot_rendered[s]);
    assign forced[s] = free[s] & rd_behind;
  end

  always_comb begin
    if (empty[0] & reusable[0]) begin
      chosen = 1'b0;
    end else if (empty[1] & reusable[1]) begin
      chosen = 1'b1;
    end else if (reusable[0]) begin
      chosen = 1'b0;
    end else if (reusable[1]) begin
      chosen = 1'b1;
    end else if (forced[0]) begin
      chosen = 1'b0;
    end else begin
      chosen = 1'b1;
    end
  end

  assign can_start = pend_valid & ~flushing & ~xfer_busy & (|reusable | |forced);

  // FLUSH stores one dirty slot at a time, then waits for every request credit
  logic [1:0] flush_dirty;
  logic flush_store;
  logic flush_slot;
  logic flush_finish;

  assign flush_dirty = slot_valid & slot_dirty & ~slot_discard;
  assign flush_store = flushing & ~xfer_busy & |flush_dirty;
  assign flush_slot = ~flush_dirty[0];
  assign flush_finish = flushing & ~xfer_busy & ~|flush_dirty & link_idle;

  logic job_slot_choice;
  logic [11:0] old_tag;
  logic [6:0] old_surface;

  assign job_slot_choice = flushing ? flush_slot : chosen;
  assign old_tag = slot_tag[job_slot_choice];
  assign old_surface = slot_surface[job_slot_choice];

  assign start = can_start | flush_store;
  assign start_slot = job_slot_choice;
  assign start_store = flushing | (slot_valid[job_slot_choice] & slot_dirty[job_slot_choice]
                     & ~slot_discard[job_slot_choice]);
  assign start_store_tile = old_tag;
  assign start_store_surface = old_surface;
  assign start_fill_tile = pend_tile;
  assign start_fill_surface = pend_surface;
  assign start_clear = pend_clear;
  assign start_load_sent = pend_load_sent | early_load_taken;

  always_comb begin
    if (flushing) begin
      start_fill = FILL_NONE;
    end else if (pend_kind == PEND_CLEAR) begin
      start_fill = FILL_CLEAR;
    end else begin
      start_fill = FILL_LOAD;
    end
  end

  // early load of the pending OPEN
  // An OPEN taken at IN offers its load in the same cycle, one clock before the pending place
  // holds it. With OPEN one tile ahead this load decides when the next tile but one is READY.
  logic pend_held;
  logic pend_early_load;
  logic in_early_load;

  assign pend_held = (slot_held[0] & (slot_tag[0] == pend_tile)) | (slot_held[1] & (slot_tag[1] == pend_tile));
  assign pend_early_load = pend_valid & (pend_kind == PEND_OPEN) & ~pend_load_sent & ~pend_held
                         & ~(store_running & (store_tile == pend_tile));
  assign in_early_load = take_early & ~(store_running & (store_tile == in_tile));
  assign early_load = pend_early_load | in_early_load;
  assign early_tile = pend_valid ? pend_tile : in_tile;
  assign early_surface = pend_valid ? pend_surface : in_surface;

  // pending place
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_kind <= PEND_OPEN;
      pend_load_sent <= 1'b0;
      pend_tile_valid <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= flush_finish;
      if (can_start | flush_finish) begin
        pend_valid <= 1'b0;
        pend_load_sent <= 1'b0;
        pend_tile_valid <= 1'b0;
      end else if (take_open | take_early) begin
        pend_valid <= 1'b1;
        pend_kind <= PEND_OPEN;
        pend_load_sent <= early_load_taken;
        pend_tile_valid <= 1'b1;
      end else if (take_clear) begin
        pend_valid <= 1'b1;
        pend_kind <= PEND_CLEAR;
        pend_load_sent <= 1'b0;
        pend_tile_valid <= 1'b1;
      end else if (take_flush) begin
        pend_valid <= 1'b1;
        pend_kind <= PEND_FLUSH;
        pend_load_sent <= 1'b0;
      end else if (early_load_taken) begin
        pend_load_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_open | take_clear) begin
      pend_tile <= rd_tile;
      pend_surface <= rd_surface;
      pend_clear <= rd_clear;
    end else if (take_early) begin
      pend_tile <= in_tile;
      pend_surface <= in_surface;
    end
  end

  // render slot
  always_ff @(posedge clk) begin
    if (rst) begin
      render_valid <= 1'b0;
      render_slot <= 1'b0;
    end else if (take_flush | (take_clear & any_hit & render_valid & hit[render_slot])) begin
      render_valid <= 1'b0;
    end else if (quad_fire) begin
      render_valid <= 1'b1;
      render_slot <= rd_slot;
    end
  end

  // slot table
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic job_here;
    logic done_here;

    assign job_here = start & (start_slot == s);
    assign done_here = xfer_done & (xfer_slot == s);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
        slot_dirty[s] <= 1'b0;
        slot_rendered[s] <= 1'b0;
        slot_discard[s] <= 1'b0;
        slot_held[s] <= 1'b0;
      end else if (flush_finish) begin
        slot_held[s] <= 1'b0;
        slot_valid[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
        slot_dirty[s] <= 1'b0;
        slot_rendered[s] <= 1'b0;
        slot_discard[s] <= 1'b0;
      end else if (job_here) begin
        slot_held[s] <= ~flushing;
        slot_valid[s] <= ~flushing;
        slot_ready[s] <= 1'b0;
        slot_dirty[s] <= ~flushing & (pend_kind == PEND_CLEAR);
        slot_rendered[s] <= 1'b0;
        slot_discard[s] <= 1'b0;
      end else begin
        if (done_here) begin
          slot_ready[s] <= slot_valid[s];
        end
        if (take_flush) begin
          slot_held[s] <= 1'b0;
        end
        if (take_clear & hit[s]) begin
          slot_held[s] <= 1'b0;
          slot_discard[s] <= 1'b1;
          slot_dirty[s] <= 1'b0;
        end else if (quad_fire & (rd_slot == s)) begin
          slot_dirty[s] <= 1'b1;
          slot_rendered[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (job_here & ~flushing) begin
        slot_tag[s] <= pend_tile;
        slot_surface[s] <= pend_surface;
      end
    end
  end

  // rules of the slot table
  // Assertions are off while the reset is high or not yet known (the first edges of a
  // four-state simulation, before the reset synchronizer has filled).
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   slot_held == (slot_valid & ~slot_discard & {2{~flushing}}))
    else $error("rop_tile_ctrl: held flags out of step with the slot table");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   pend_tile_valid == (pend_valid & ~flushing))
    else $error("rop_tile_ctrl: pending tile flag out of step");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_fire |-> ~rd_tile_wait)
    else $error("rop_tile_ctrl: RD moved on while the tile buffer held it");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   take_early |-> ~(take_open | take_clear | take_flush))
    else $error("rop_tile_ctrl: OPEN taken at IN and at RD in one cycle");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(pend_early_load & in_early_load))
    else $error("rop_tile_ctrl: two early loads offered in one cycle");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) hit != 2'b11)
    else $error("rop_tile_ctrl: one tile held in both slots");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   render_valid |-> slot_ready[render_slot] & ~eng_own[render_slot])
    else $error("rop_tile_ctrl: render slot not READY or owned by the engine");
  for (genvar s = 0; s < 2; s++) begin : g_rules
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     eng_own[s] |-> slot_writes_pending[s] == 1'b0)
      else $error("rop_tile_ctrl: engine owns a slot with pipeline writes pending");
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     quad_fire & (rd_slot == s) |-> ~eng_own[s])
      else $error("rop_tile_ctrl: quad fired into a slot the engine owns");
  end

endmodule
