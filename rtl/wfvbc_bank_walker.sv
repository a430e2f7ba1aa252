// Free walker, returning the entries of dropped chains to the bitmap.
module wfvbc_bank_walker
  import wfvbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push_valid,
  input  logic [INDEX_W-1:0] push_index,
  output logic               full,
  output logic               has_work,
  output logic               read_request,
  output logic [INDEX_W-1:0] read_index,
  input  logic               read_grant,
  input  logic [INDEX_W-1:0] read_link,
  input  logic               read_link_valid,
  output logic               free_valid,
  output logic [INDEX_W-1:0] free_index
);

  localparam int PTR_W = ceil_log2(IN_FLIGHT);
  localparam int COUNT_W = ceil_log2(IN_FLIGHT + 1);

  // HEAD QUEUE
  logic [INDEX_W-1:0] queue [IN_FLIGHT];
  logic [PTR_W-1:0]   queue_read;
  logic [PTR_W-1:0]   queue_write;
  logic [COUNT_W-1:0] queue_count;
  logic               queue_empty;
  logic               queue_pop;

  assign queue_empty = queue_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid)
        queue_write <= (queue_write == PTR_W'(IN_FLIGHT - 1)) ? '0 : queue_write + 1'b1;
      if (queue_pop)
        queue_read <= (queue_read == PTR_W'(IN_FLIGHT - 1)) ? '0 : queue_read + 1'b1;
      if (push_valid & ~queue_pop)
        queue_count <= queue_count + 1'b1;
      else if (queue_pop & ~push_valid)
        queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid)
      queue[queue_write] <= push_index;
  end

  assign full = queue_count == COUNT_W'(IN_FLIGHT);

  // CHAIN WALK
  logic               pending;             // read data arrives this cycle
  logic [INDEX_W-1:0] pending_index;
  logic               hold_valid;          // link still to be read
  logic [INDEX_W-1:0] hold_index;
  logic               follow;

  assign follow = pending & read_link_valid;

  always_comb begin
    read_request = 1'b1;
    read_index = queue[queue_read];
    queue_pop = 1'b0;
    if (follow) begin
      read_index = read_link;
    end else if (hold_valid) begin
      read_index = hold_index;
    end else begin
      read_request = ~queue_empty;
      queue_pop = read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      pending <= read_grant;
      if (follow)
        hold_valid <= ~read_grant;
      else if (read_grant)
        hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      pending_index <= read_index;
    if (follow)
      hold_index <= read_link;
  end

  assign has_work = pending | hold_valid | ~queue_empty;

  // An entry is freed in the cycle its link arrives.
  assign free_valid = pending;
  assign free_index = pending_index;

endmodule
