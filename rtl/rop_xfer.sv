// Transfer engine: runs one job at a time on one slot of the tile buffer.
// A job stores the slot's old tile, one beat per clock while a request credit is free, and
// fills the slot with the new tile from L2 load beats or from the clear values. Fill beats
// are written only behind the store's read pointer, so the store always reads the old words.
// Load requests go out ahead of store beats, including the load that tile control asks for
// on behalf of the pending OPEN, and a load in the request pipeline passes the store beat in
// front of it.
module rop_xfer
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // job from tile control
  input  logic         start,
  input  logic         start_slot,
  input  logic         start_store,
  input  logic [11:0]  start_store_tile,
  input  logic [6:0]   start_store_surface,
  input  fill_kind_t   start_fill,
  input  logic [11:0]  start_fill_tile,
  input  logic [6:0]   start_fill_surface,
  input  logic [63:0]  start_clear,
  input  logic         start_load_sent,
  output logic         busy,
  output logic         done,
  output logic         job_slot,
  output logic         store_running,
  output logic [11:0]  store_tile,
  output logic         link_idle,

  // early load of the pending OPEN
  input  logic         early_load,
  input  logic [11:0]  early_tile,
  input  logic [6:0]   early_surface,
  output logic         early_load_taken,

  // tile buffer ports
  input  logic [1:0]   slot_writes_pending,
  output logic [1:0]   eng_own,
  output logic         eng_ren,
  output logic         eng_rslot,
  output logic         eng_rdepth,
  output logic [6:0]   eng_raddr,
  input  logic [255:0] eng_rdata,
  output logic         eng_wen,
  output logic         eng_wslot,
  output logic         eng_wdepth,
  output logic [6:0]   eng_waddr,
  output logic [255:0] eng_wdata,

  // response FIFO
  input  logic         fifo_beat_ready,
  input  logic [255:0] fifo_data,
  output logic         fifo_pop,

  // L2 links
  output logic         l2_req_valid,
  output logic         l2_req_load,
  output logic [26:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_credit,
  output logic         l2_rsp_credit
);

  // job registers
  logic job_active;
  logic job_owned;
  logic job_store;
  logic [11:0] job_store_tile;
  logic [6:0] job_store_surface;
  fill_kind_t job_fill;
  logic [11:0] job_fill_tile;
  logic [6:0] job_fill_surface;
  logic job_load_sent;
  logic [31:0] clear_color;
  logic [31:0] clear_depth;
  logic [8:0] store_pointer;
  logic [8:0] fill_pointer;

  logic store_finished;
  logic fill_finished;

  assign store_finished = ~job_store | store_pointer[8];
  assign fill_finished = (job_fill == FILL_NONE) | fill_pointer[8];
  assign done = job_active & store_finished & fill_finished;

  assign busy = job_active;
  assign store_running = job_active & job_store & ~store_pointer[8];
  assign store_tile = job_store_tile;

  // request credits
  logic [3:0] credits;
  logic credit_in;
  logic credit_ok;

  assign credit_ok = credits != 4'd0;
  assign link_idle = credits == 4'(REQ_CREDITS);

  // request choice: the job's own load, then the pending OPEN's load, then store beats
  logic job_load_wanted;
  logic issue_job_load;
  logic issue_early_load;
  logic issue_store;
  logic issue;

  assign job_load_wanted = job_active & (job_fill == FILL_LOAD) & ~job_load_sent;
  assign issue_job_load = job_load_wanted & credit_ok;
  assign issue_early_load = early_load & ~job_load_wanted & credit_ok;
  assign issue_store = job_active & job_owned & job_store & ~store_pointer[8] & credit_ok
                     & ~job_load_wanted & ~early_load;
  assign issue = issue_job_load | issue_early_load | issue_store;
  assign early_load_taken = issue_early_load;

  // fill choice
  logic fill_allowed;
  logic write_load;
  logic write_clear;
  logic write;

  assign fill_allowed = job_active & job_owned & ~fill_pointer[8]
                      & (~job_store | (fill_pointer < store_pointer));
  assign write_load = fill_allowed & (job_fill == FILL_LOAD) & job_load_sent & fifo_beat_ready;
  assign write_clear = fill_allowed & (job_fill == FILL_CLEAR);
  assign write = write_load | write_clear;
  assign fifo_pop = write_load;

  // job control
  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_owned <= 1'b0;
      job_slot <= 1'b0;
      job_store <= 1'b0;
      job_fill <= FILL_NONE;
      job_load_sent <= 1'b0;
      store_pointer <= '0;
      fill_pointer <= '0;
      eng_own <= '0;
    end else begin
      if (start) begin
        job_active <= 1'b1;
        job_owned <= 1'b0;
        job_slot <= start_slot;
        job_store <= start_store;
        job_fill <= start_fill;
        job_load_sent <= start_load_sent;
        store_pointer <= '0;
        fill_pointer <= '0;
      end else begin
        if (done) begin
          job_active <= 1'b0;
          job_owned <= 1'b0;
          eng_own <= '0;
        end else if (job_active & ~job_owned & ~slot_writes_pending[job_slot]) begin
          job_owned <= 1'b1;
          eng_own[job_slot] <= 1'b1;
        end
        if (issue_job_load) begin
          job_load_sent <= 1'b1;
        end
        if (issue_store) begin
          store_pointer <= store_pointer + 9'd1;
        end
        if (write) begin
          fill_pointer <= fill_pointer + 9'd1;
        end
      end
    end
  end

  // job data, taken at the start so that later bank writes cannot reach the transfer
  always_ff @(posedge clk) begin
    if (start) begin
      job_store_tile <= start_store_tile;
      job_store_surface <= start_store_surface;
      job_fill_tile <= start_fill_tile;
      job_fill_surface <= start_fill_surface;
      clear_color <= start_clear[31:0];
      clear_depth <= start_clear[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(REQ_CREDITS);
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2_req_credit;
      credits <= credits + {3'd0, credit_in} - {3'd0, issue};
    end
  end

  // macro ports, driven from flops
  logic write_clear_q;

  logic rsp_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_ren <= 1'b0;
      eng_wen <= 1'b0;
      write_clear_q <= 1'b0;
      rsp_credit_q <= 1'b0;
    end else begin
      eng_ren <= issue_store;
      eng_wen <= write;
      write_clear_q <= write_clear;
      rsp_credit_q <= eng_wen & ~write_clear_q;
    end
  end

  // The reset is asserted asynchronously, a cycle before these flops clear, so the link
  // outputs are also gated with it.
  assign l2_rsp_credit = rsp_credit_q & ~rst;

  always_ff @(posedge clk) begin
    if (issue_store) begin
      eng_rslot <= job_slot;
      eng_rdepth <= store_pointer[7];
      eng_raddr <= store_pointer[6:0];
    end
    if (write) begin
      eng_wslot <= job_slot;
      eng_wdepth <= fill_pointer[7];
      eng_waddr <= fill_pointer[6:0];
    end
  end

  logic [31:0] clear_word;

  assign clear_word = eng_wdepth ? clear_depth : clear_color;
  assign eng_wdata = write_clear_q ? {8{clear_word}} : fifo_data;

  // request pipeline: choice, macro read, read data, link register
  logic read_valid;
  logic read_load;
  logic [26:0] read_addr;
  logic data_valid;
  logic data_load;
  logic [26:0] data_addr;
  logic [26:0] issue_addr;
  logic req_valid_q;
  logic issue_load;
  logic pass;
  logic pass_next;

  assign l2_req_valid = req_valid_q & ~rst;

  // A load at the read stage takes the link ahead of the store beat at the data stage, whose word
  // waits a cycle on the macro outputs, as a load reads no macro. We pass only while this job's
  // store runs, so the beat is never of the load's tile. The choice is made at issue and held in
  // a flop, which drives the stage enables.
  assign issue_load = issue & ~issue_store;
  assign pass_next = issue_load & store_running & (pass | (read_valid & ~read_load));

  always_comb begin
    if (issue_store) begin
      issue_addr = {job_store_surface, job_store_tile, store_pointer[7:0]};
    end else if (issue_job_load) begin
      issue_addr = {job_fill_surface, job_fill_tile, 8'd0};
    end else begin
      issue_addr = {early_surface, early_tile, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      req_valid_q <= 1'b0;
      pass <= 1'b0;
    end else begin
      pass <= pass_next;
      read_valid <= issue;
      data_valid <= read_valid | pass;
      req_valid_q <= data_valid;
    end
  end

  // The load flag reaches a port, so it is known from reset on.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_load <= 1'b0;
      data_load <= 1'b0;
      l2_req_load <= 1'b0;
    end else begin
      if (issue) begin
        read_load <= issue_load;
      end
      if (read_valid & ~pass) begin
        data_load <= read_load;
      end
      if (data_valid) begin
        l2_req_load <= data_load | pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= issue_addr;
    end
    if (read_valid & ~pass) begin
      data_addr <= read_addr;
    end
    if (data_valid) begin
      l2_req_addr <= pass ? read_addr : data_addr;
    end
  end

  logic data_clk;

  rop_clock_gate u_data_gate (
    .clk(clk),
    .en(data_valid),
    .test_en(test_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_req_data <= (data_load | pass) ? '0 : eng_rdata;
  end

  // link and port rules
  // Assertions are off while the reset is high or not yet known (the first edges of a
  // four-state simulation, before the reset synchronizer has filled).
  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue |-> credits != 4'd0)
    else $error("rop_xfer: request without a credit");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   credit_in |-> credits != 4'(REQ_CREDITS) || issue)
    else $error("rop_xfer: more request credits returned than given");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   write & job_store |-> fill_pointer < store_pointer)
    else $error("rop_xfer: fill write ahead of the store read pointer");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> ~job_active)
    else $error("rop_xfer: job started while another runs");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   start |-> start_store || start_fill != FILL_NONE)
    else $error("rop_xfer: empty job");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) eng_ren |-> eng_own[eng_rslot])
    else $error("rop_xfer: read of a slot the engine does not own");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) eng_wen |-> eng_own[eng_wslot])
    else $error("rop_xfer: write to a slot the engine does not own");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) eng_own != 2'b11)
    else $error("rop_xfer: engine owns both slots");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   issue_job_load |-> ~(job_store & ~store_pointer[8] & job_store_tile == job_fill_tile))
    else $error("rop_xfer: load requested while the same tile is being stored");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   pass == (read_valid & read_load & data_valid & ~data_load & store_running))
    else $error("rop_xfer: registered pass out of step with the request pipeline");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pass |-> read_addr[26:8] != data_addr[26:8])
    else $error("rop_xfer: load passed a store beat of its own tile");

endmodule
