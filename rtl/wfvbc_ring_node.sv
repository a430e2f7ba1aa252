// Register ring node: forwards passing packets, takes its own requests and injects the responses.
module wfvbc_ring_node
  import wfvbc_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      in_valid,
  input  logic [RING_W-1:0]         in_data,
  output logic                      out_valid,
  output logic [RING_W-1:0]         out_data,
  output logic                      access_start,
  output logic                      access_write,
  output logic [RING_ADDRESS_W-1:0] access_address,
  output logic                      access_data_lsb,   // only bit 0 of a write is used
  input  logic                      answer_valid,
  input  logic [RING_STATUS_W-1:0]  answer_status,
  input  logic [RING_W-1:0]         answer_data
);

  typedef enum logic [2:0] {
    PARSE_IDLE,         // next flit starts a packet
    PARSE_FORWARD,      // passing packet
    PARSE_LOCAL_DATA,   // own request, data flit next
    PARSE_LOCAL_END,    // own request, idle cycle next
    PARSE_DROP          // dropping until an idle cycle
  } parse_t;

  typedef enum logic [1:0] {
    SEND_NONE,
    SEND_DATA,
    SEND_GAP,
    SEND_GUARD
  } send_t;

  parse_t                 parse_state;
  send_t                  send_state;
  logic                   serving;
  logic [1:0]             in_kind;
  logic [RING_HOPS_W-1:0] in_hops;
  logic                   in_request;
  logic                   in_local;
  logic                   window;
  logic                   header;
  logic                   forward;
  logic                   capture_header;
  logic                   capture_data;
  logic [RING_W-1:0]      forward_data;
  logic                   out_header;      // the flit on ring_out is a header

  // HEADER FIELDS
  assign in_kind = in_data[15:14];
  assign in_hops = in_data[13:10];
  assign in_request = (in_kind == RING_READ) || (in_kind == RING_WRITE);
  assign in_local = in_request && (in_hops == '0);

  // PACKET PARSING
  // Input is dropped from the edge that loads the response header through the idle cycle after
  // the response, because a forwarded flit would collide with it.
  assign window = answer_valid | (send_state != SEND_NONE);
  assign header = (parse_state == PARSE_IDLE) & in_valid;
  assign forward = !window & ((header & !in_local) | ((parse_state == PARSE_FORWARD) & in_valid));
  assign capture_header = !window & header & in_local & !serving;
  assign capture_data = !window & (parse_state == PARSE_LOCAL_DATA) & in_valid;
  assign access_start = !window & (parse_state == PARSE_LOCAL_END) & !in_valid;

  assign forward_data = (header & in_request)
                      ? {in_kind, in_hops - 1'b1, in_data[9:0]}
                      : in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      parse_state <= PARSE_DROP;
    end else if (!in_valid) begin
      parse_state <= PARSE_IDLE;
    end else if (window) begin
      parse_state <= PARSE_DROP;
    end else begin
      case (parse_state)
        PARSE_IDLE:       parse_state <= !in_local ? PARSE_FORWARD : (serving ? PARSE_DROP : PARSE_LOCAL_DATA);
        PARSE_FORWARD:    parse_state <= PARSE_FORWARD;
        PARSE_LOCAL_DATA: parse_state <= PARSE_LOCAL_END;
        default:          parse_state <= PARSE_DROP;
      endcase
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge ring_clk) begin
    if (capture_header) begin
      access_write <= in_kind[0];
      access_address <= in_data[RING_ADDRESS_W-1:0];
    end
    if (capture_data)
      access_data_lsb <= in_data[0];
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      serving <= 1'b0;
    else if (access_start)
      serving <= 1'b1;
    else if (answer_valid)
      serving <= 1'b0;
  end

  // RESPONSE AND OUTPUT
  // A reset never cuts a packet: a header that has left is followed by its data flit at the edge at which
  // the reset acts, the response's from the bridge, and a passing packet's only if one comes in on ring_in
  // at that edge, so that a one-flit packet stays one flit long.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_state <= SEND_NONE;
    end else begin
      case (send_state)
        SEND_NONE:  send_state <= answer_valid ? SEND_DATA : SEND_NONE;
        SEND_DATA:  send_state <= SEND_GAP;
        SEND_GAP:   send_state <= SEND_GUARD;
        default:    send_state <= SEND_NONE;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      out_header <= 1'b0;
    else
      out_header <= answer_valid | (forward & header);
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= out_header & ((send_state == SEND_DATA) | in_valid);
      out_data <= !out_header ? '0 : (send_state == SEND_DATA) ? answer_data : in_valid ? in_data : '0;
    end else if (answer_valid) begin
      out_valid <= 1'b1;
      out_data <= {RING_RESPONSE, RING_HOPS_W'(0), answer_status, access_address};
    end else if (send_state == SEND_DATA) begin
      out_valid <= 1'b1;
      out_data <= answer_data;
    end else if (forward) begin
      out_valid <= 1'b1;
      out_data <= forward_data;
    end else begin
      out_valid <= 1'b0;
      out_data <= '0;
    end
  end

endmodule
