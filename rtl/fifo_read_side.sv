// Read side of the soft-decision FIFO. Words are fetched from the SRAM, captured at
// its pins, and then go to the output register or, while it is occupied, to a
// three-word prefetch buffer. A fetch is started only when a slot is free for it
// without counting on a transfer in the same cycle, which keeps soft_ready out of the
// SRAM enable path and still streams one word per cycle.
//
// soft_ready arrives late in the clk_fec cycle (the port budget and, in scan mode,
// the hold delay at the pin take most of it). Each register's next value is
// therefore computed twice, once for a transfer (soft_ready high) and once for a
// stall (soft_ready low), and soft_ready only selects between the two in front of
// the register. The behaviour is the same, cycle for cycle, as computing the
// transfer first.

module fifo_read_side
  import icecap_crx_pkg::*;
(
  input  logic                             clk_fec,
  input  logic                             rst_fec_n_sync,

  output logic [31:0]                      soft_data,
  output logic                             soft_valid,
  input  logic                             soft_ready,

  output logic                             ram_read_enable,
  output logic [FIFO_ADDR_WIDTH-1:0]       ram_read_addr,
  input  logic [31:0]                      ram_read_data,

  output logic [FIFO_ADDR_WIDTH:0]         read_gray,
  input  logic [FIFO_ADDR_WIDTH:0]         write_gray,
  output logic                             read_clear_request,
  output logic                             write_clear_ack,
  input  logic                             write_clear_request,
  input  logic                             read_clear_ack
);

  localparam int POINTER_WIDTH = FIFO_ADDR_WIDTH + 1;
  localparam int BUFFER_DEPTH = 3;

  logic                     running;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     fetch;
  logic                     fetch_pending;
  logic [31:0]              ram_data;
  logic                     ram_valid;
  logic [31:0]              buffer_data [BUFFER_DEPTH];
  logic [1:0]               buffer_head;
  logic [1:0]               buffer_tail;
  logic [1:0]               buffer_count;
  logic [2:0]               occupancy;
  logic                     output_free;
  logic                     pop;
  logic                     bypass;
  logic                     push;
  // next values with soft_ready high (_ready) and low (_stall)
  logic                     buffer_filled;
  logic                     free_stall;
  logic                     pop_ready;
  logic                     pop_stall;
  logic                     push_ready;
  logic                     push_stall;
  logic [1:0]               count_ready;
  logic [1:0]               count_stall;
  logic [1:0]               head_next;
  logic [1:0]               head_ready;
  logic [1:0]               head_stall;
  logic                     valid_ready;
  logic                     valid_stall;
  logic                     load_ready;
  logic                     load_stall;
  logic [31:0]              data_next;

  clear_handshake u_link (
    .clk           (clk_fec),
    .rst_n         (rst_fec_n_sync),
    .clear_request (read_clear_request),
    .clear_ack     (write_clear_ack),
    .peer_request  (write_clear_request),
    .peer_ack      (read_clear_ack),
    .ready         (running)
  );

  // write pointer, converted a cycle after the synchronizer so that a pointer moved
  // by a write-side reset is never seen before that reset's clear request
  synchronizer #(.WIDTH(POINTER_WIDTH)) u_write_gray_sync (
    .clk   (clk_fec),
    .rst_n (rst_fec_n_sync),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge clk_fec or negedge rst_fec_n_sync) begin
    if (!rst_fec_n_sync) begin
      write_pointer <= '0;
    end else begin
      for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
        write_pointer[bit_index] <= ^(write_gray_sync >> bit_index);
      end
    end
  end

  // SRAM fetch
  assign occupancy = {2'd0, soft_valid} + {1'b0, buffer_count} + {2'd0, ram_valid} + {2'd0, fetch_pending};
  assign fetch = running && (read_pointer != write_pointer) && (occupancy <= 3'(BUFFER_DEPTH));

  assign ram_read_enable = fetch;
  assign ram_read_addr = read_pointer[FIFO_ADDR_WIDTH-1:0];

  // capture at the SRAM pins
  always_ff @(posedge clk_fec) begin
    ram_data <= ram_read_data;
  end

  // output register and prefetch buffer: the transfer as the assertion sees it
  assign output_free = !soft_valid || soft_ready;
  assign pop = output_free && (buffer_count != 2'd0);
  assign bypass = output_free && (buffer_count == 2'd0) && ram_valid;
  assign push = ram_valid && !bypass;

  // the same, computed for both values of soft_ready
  assign buffer_filled = (buffer_count != 2'd0);
  assign free_stall = !soft_valid;
  assign pop_ready = buffer_filled;
  assign pop_stall = free_stall && buffer_filled;
  assign push_ready = ram_valid && buffer_filled;
  assign push_stall = ram_valid && !(free_stall && !buffer_filled);
  assign count_ready = buffer_count + {1'b0, push_ready} - {1'b0, pop_ready};
  assign count_stall = buffer_count + {1'b0, push_stall} - {1'b0, pop_stall};
  assign head_next = (buffer_head == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_head + 2'd1;
  assign head_ready = pop_ready ? head_next : buffer_head;
  assign head_stall = pop_stall ? head_next : buffer_head;
  assign valid_ready = buffer_filled || ram_valid;
  assign valid_stall = free_stall ? (buffer_filled || ram_valid) : soft_valid;
  assign load_ready = buffer_filled || ram_valid;
  assign load_stall = free_stall && (buffer_filled || ram_valid);
  assign data_next = buffer_filled ? buffer_data[buffer_head] : ram_data;

  always_comb begin
    if ({1'b0, buffer_head} + {1'b0, buffer_count} >= 3'(BUFFER_DEPTH)) begin
      buffer_tail = buffer_head + buffer_count - 2'(BUFFER_DEPTH);
    end else begin
      buffer_tail = buffer_head + buffer_count;
    end
  end

  always_ff @(posedge clk_fec or negedge rst_fec_n_sync) begin
    if (!rst_fec_n_sync) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetch_pending <= 1'b0;
      ram_valid <= 1'b0;
      buffer_head <= 2'd0;
      buffer_count <= 2'd0;
      soft_valid <= 1'b0;
    end else if (!running) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetch_pending <= 1'b0;
      ram_valid <= 1'b0;
      buffer_head <= 2'd0;
      buffer_count <= 2'd0;
      soft_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_gray <= read_pointer ^ (read_pointer >> 1);
      fetch_pending <= fetch;
      ram_valid <= fetch_pending;
      soft_valid <= soft_ready ? valid_ready : valid_stall;
      buffer_head <= soft_ready ? head_ready : head_stall;
      buffer_count <= soft_ready ? count_ready : count_stall;
    end
  end

  always_ff @(posedge clk_fec or negedge rst_fec_n_sync) begin
    if (!rst_fec_n_sync) begin
      soft_data <= 32'd0;
    end else if (soft_ready ? load_ready : load_stall) begin
      soft_data <= data_next;
    end
  end

  // A word from the SRAM is written at the tail even when it bypasses the
  // buffer, into a slot that is then free, so that soft_ready stays out of
  // the buffer's write enables.
  always_ff @(posedge clk_fec) begin
    if (ram_valid) begin
      buffer_data[buffer_tail] <= ram_data;
    end
  end

  always @(posedge clk_fec) begin
    if (running) begin
      buffer_overflow : assert (!(push && !pop && buffer_count == 2'(BUFFER_DEPTH)));
    end
  end

endmodule
