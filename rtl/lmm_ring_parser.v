module lmm_ring_parser #(
  parameter [7:0] NODE = 8'h11
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_rst_n,

  input  wire        ring_in_valid,
  output wire        ring_in_ready,
  input  wire [31:0] ring_in_data,

  output reg         forward_valid,
  output reg  [31:0] forward_data,
  output reg         forward_two_flit,
  input  wire        forward_take,

  output reg         request_valid,
  output reg  [31:0] request_header,
  output reg  [31:0] request_data,
  output reg         request_reserved,
  input  wire        request_take
);

  localparam ROUTE_FORWARD = 2'd0;
  localparam ROUTE_LOCAL   = 2'd1;
  localparam ROUTE_DISCARD = 2'd2;

  // input register, two flits deep so that ready can come from a flop
  reg  [31:0] input_head;
  reg  [31:0] input_next;
  reg  [1:0]  input_count;
  reg         input_room;

  // ready falls with the reset pin itself, because the synchronized reset
  // reaches this side only two or three edges later and no flit may be taken
  // at an edge at which ring_rst_n is low
  assign ring_in_ready = input_room && rst_n && ring_rst_n;

  // the pin changes at any time, so only the count sees it: the flit is
  // captured whether or not it is taken, and the count is a thermometer code
  // (00, 01, 11) in which a take changes one bit, so an edge that meets the
  // falling pin either takes the flit or does not
  wire        input_offer  = ring_in_valid && input_room && rst_n;
  wire        input_accept = input_offer && ring_rst_n;
  wire        head_valid   = input_count[0];
  wire        head_take;
  reg  [1:0]  input_count_next;

  always @(*) begin
    input_count_next = input_count;
    if (input_accept && !head_take)
      input_count_next = {input_count[0], 1'b1};
    else if (head_take && !input_accept)
      input_count_next = {1'b0, input_count[1]};
  end

  always @(posedge clk) begin
    if (head_take) begin
      if (input_count[1])
        input_head <= input_next;
      else
        input_head <= ring_in_data;
      input_next <= ring_in_data;
    end else if (input_offer) begin
      if (!input_count[0])
        input_head <= ring_in_data;
      input_next <= ring_in_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      input_count <= 2'b00;
      input_room  <= 1'b0;
    end else begin
      input_count <= input_count_next;
      input_room  <= !input_count_next[1];
    end
  end

  // header decode
  wire [7:0] destination = input_head[31:24];
  wire [2:0] opcode      = input_head[15:13];
  wire       is_local    = (destination == NODE);
  wire       has_data    = (opcode == 3'b001) || (opcode == 3'b100);
  wire       is_request  = (opcode == 3'b000) || (opcode == 3'b001);
  wire       is_reserved = (opcode == 3'b010) || (opcode == 3'b011) || (opcode == 3'b111);

  reg        expect_data;
  reg [1:0]  data_route;

  wire forward_free = !forward_valid || forward_take;
  wire local_free   = !request_valid;

  // flit routing
  reg route_forward;
  reg route_local;
  reg route_discard;

  always @(*) begin
    route_forward = 1'b0;
    route_local   = 1'b0;
    route_discard = 1'b0;
    if (expect_data) begin
      route_forward = (data_route == ROUTE_FORWARD);
      route_local   = (data_route == ROUTE_LOCAL);
      route_discard = (data_route == ROUTE_DISCARD);
    end else if (!is_local) begin
      route_forward = 1'b1;
    end else if (is_request || is_reserved) begin
      route_local = 1'b1;
    end else begin
      route_discard = 1'b1;
    end
  end

  assign head_take = head_valid && ((route_forward && forward_free) || (route_local && local_free) || route_discard);

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      data_route  <= ROUTE_FORWARD;
    end else if (head_take) begin
      if (expect_data) begin
        expect_data <= 1'b0;
      end else begin
        expect_data <= has_data;
        if (!is_local)
          data_route <= ROUTE_FORWARD;
        else if (is_request)
          data_route <= ROUTE_LOCAL;
        else
          data_route <= ROUTE_DISCARD;
      end
    end
  end

  // forwarding stage
  always @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (head_take && route_forward) begin
      forward_valid <= 1'b1;
    end else if (forward_take) begin
      forward_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (head_take && route_forward) begin
      forward_data     <= input_head;
      forward_two_flit <= !expect_data && has_data;
    end
  end

  // local request, whole before it is offered
  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (head_take && route_local) begin
      request_valid <= expect_data || !has_data;
    end else if (request_take) begin
      request_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (head_take && route_local) begin
      if (expect_data) begin
        request_data <= input_head;
      end else begin
        request_header   <= input_head;
        request_data     <= 32'd0;
        request_reserved <= is_reserved;
      end
    end
  end

endmodule
