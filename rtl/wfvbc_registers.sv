// Status registers and event counters read and cleared over the register ring.
module wfvbc_registers
  import wfvbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      req_valid,
  input  logic                      req_ready,
  input  logic                      resp_valid,
  input  logic                      resp_ready,
  input  logic [STATUS_W-1:0]       resp_status,
  input  logic [BANKS-1:0]          init_done,
  input  logic [FREE_COUNT_W-1:0]   free_count [BANKS],
  input  logic                      access,
  input  logic                      access_write,
  input  logic [RING_ADDRESS_W-1:0] access_address,
  input  logic                      access_data_lsb,   // write data bit 0 clears a counter
  output logic [RING_W-1:0]         read_data,
  output logic                      bad_address
);

  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0] event_flag;   // accepted, hits, misses, fulls, errors
  logic [COUNTERS-1:0] clear;
  logic [RING_W-1:0]   counter [COUNTERS];
  logic                counter_address;
  logic [2:0]          counter_select;
  logic                transfer;

  // EVENTS
  // Port events are registered first to keep req_valid and resp_ready off the counter adders.
  assign transfer = resp_valid & resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flag <= '0;
    end else begin
      event_flag[0] <= req_valid & req_ready;
      event_flag[1] <= transfer & (resp_status == ST_HIT);
      event_flag[2] <= transfer & (resp_status == ST_MISS);
      event_flag[3] <= transfer & (resp_status == ST_FULL);
      event_flag[4] <= transfer & (resp_status == ST_ERROR);
    end
  end

  // COUNTERS
  assign counter_address = (access_address >= REG_ACCEPTED) && (access_address <= REG_ERRORS);
  assign counter_select = 3'(access_address - REG_ACCEPTED);

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    assign clear[c] = access & access_write & access_data_lsb & counter_address & (counter_select == 3'(c));

    always_ff @(posedge clk) begin
      if (!rst_n || clear[c])
        counter[c] <= '0;
      else
        counter[c] <= counter[c] + RING_W'(event_flag[c]);
    end
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    bad_address = access_write && !counter_address;
    case (access_address)
      REG_ID:              read_data = ID_VALUE;
      REG_CONFIG:          read_data = RING_W'({4'(BANKS), 4'(IN_FLIGHT)});
      REG_STATUS:          read_data = RING_W'(init_done);
      REG_FREE_COUNT0:     read_data = RING_W'(free_count[0]);
      REG_FREE_COUNT0 + 1: read_data = RING_W'(free_count[1]);
      REG_FREE_COUNT0 + 2: read_data = RING_W'(free_count[2]);
      REG_FREE_COUNT0 + 3: read_data = RING_W'(free_count[3]);
      REG_ACCEPTED:        read_data = counter[0];
      REG_HITS:            read_data = counter[1];
      REG_MISSES:          read_data = counter[2];
      REG_FULLS:           read_data = counter[3];
      REG_ERRORS:          read_data = counter[4];
      default:             bad_address = 1'b1;
    endcase
  end

endmodule
