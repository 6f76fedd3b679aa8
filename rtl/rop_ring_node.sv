// Register ring node, ring_clk domain.
// A packet is a header word followed by a data word, and each word leaves two cycles after
// it arrives. The header is decoded in the first stage: a packet for a later node has its hops
// decremented, and a packet for this node is written into the FIFO (when it has room) or read
// from the ring copy of the registers, with ack set. The data word follows one cycle behind and
// is replaced by the read value, or pushed into the FIFO with the header's bank and register.
module rop_ring_node (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,
  output logic                  push,
  output rop_pkg::cfg_write_t   push_entry,
  input  logic                  push_room,
  input  logic [2:0]            fifo_level,
  input  logic [1:0][2:0]       commit_gray
);

  import rop_pkg::REG_COMMITS;
  import rop_pkg::REG_FIFO_LEVEL;
  import rop_pkg::RING_OP_READ;
  import rop_pkg::RING_OP_WRITE;

  localparam int COPIES = 18;

  // first stage
  logic first_valid;
  logic [31:0] first_data;
  logic first_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= ring_in_valid;
    end
  end

  rop_clock_gate u_first_gate (
    .clk(clk),
    .en(ring_in_valid),
    .test_en(test_en),
    .gclk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= ring_in_data;
  end

  // header decode
  logic second_valid;
  logic second_header;
  logic first_header;
  logic [1:0] op;
  logic ack;
  logic [4:0] hops;
  logic header_bank;
  logic [7:0] header_address;
  logic live;
  logic target;
  logic do_write;
  logic do_read;
  logic [31:0] forward_header;

  assign first_header = first_valid && ~(second_valid && second_header);
  assign op = first_data[31:30];
  assign ack = first_data[29];
  assign hops = first_data[28:24];
  assign header_bank = first_data[8];
  assign header_address = first_data[7:0];
  assign live = first_header && ~ack && ((op == RING_OP_WRITE) || (op == RING_OP_READ));
  assign target = live && (hops == 5'd0);
  assign do_write = target && (op == RING_OP_WRITE) && push_room;
  assign do_read = target && (op == RING_OP_READ);

  always_comb begin
    forward_header = first_data;
    if (live && (hops != 5'd0)) begin
      forward_header[28:24] = hops - 5'd1;
    end
    if (do_write || do_read) begin
      forward_header[29] = 1'b1;
    end
  end

  // register copies, 0x00 to 0x08 and 0x10 to 0x18 of each bank
  logic header_listed;
  logic [4:0] header_index;
  logic [31:0] copy [2][COPIES];
  logic [31:0] read_value;
  logic [2:0] header_commits;

  assign header_listed = (header_address[7:5] == 3'd0) && (header_address[3:0] <= 4'd8);
  assign header_index = header_address[4] ? 5'd9 + {1'b0, header_address[3:0]} : {1'b0, header_address[3:0]};

  assign header_commits = {commit_gray[header_bank][2],
                           ^commit_gray[header_bank][2:1],
                           ^commit_gray[header_bank]};

  always_comb begin
    if (header_listed) begin
      read_value = copy[header_bank][header_index];
    end else if (header_address == REG_FIFO_LEVEL) begin
      read_value = {29'd0, fifo_level};
    end else if (header_address == REG_COMMITS) begin
      read_value = {29'd0, header_commits};
    end else begin
      read_value = 32'd0;
    end
  end

  // second stage, drives ring_out
  logic second_clk;
  logic [31:0] second_data;
  logic pending_write;
  logic pending_read;
  logic pending_listed;
  logic pending_bank;
  logic [7:0] pending_address;
  logic [4:0] pending_index;
  logic [31:0] pending_value;
  logic data_word;

  assign data_word = first_valid && second_valid && second_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_header <= 1'b0;
      pending_write <= 1'b0;
      pending_read <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_header <= first_header;
      pending_write <= do_write;
      pending_read <= do_read;
    end
  end

  rop_clock_gate u_second_gate (
    .clk(clk),
    .en(first_valid),
    .test_en(test_en),
    .gclk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (first_header) begin
      second_data <= forward_header;
    end else if (data_word && pending_read) begin
      second_data <= pending_value;
    end else begin
      second_data <= first_data;
    end
  end

  always_ff @(posedge second_clk) begin
    pending_listed <= header_listed;
    pending_bank <= header_bank;
    pending_address <= header_address;
    pending_index <= header_index;
    pending_value <= read_value;
  end

  assign ring_out_valid = second_valid & ~rst;
  assign ring_out_data = second_data;

  // write into the FIFO with the data word
  assign push = data_word && pending_write;
  assign push_entry.bank = pending_bank;
  assign push_entry.address = pending_address;
  assign push_entry.data = first_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < COPIES; r++) begin : g_copy
      logic copy_clk;
      logic copy_write;

      assign copy_write = push && pending_listed && (pending_bank == b[0]) && (pending_index == r[4:0]);

      rop_clock_gate u_copy_gate (
        .clk(clk),
        .en(copy_write | rst),
        .test_en(test_en),
        .gclk(copy_clk)
      );

      logic [31:0] value;

      always_ff @(posedge copy_clk) begin
        if (rst) begin
          value <= 32'd0;
        end else begin
          value <= first_data;
        end
      end

      assign copy[b][r] = value;
    end
  end

endmodule
