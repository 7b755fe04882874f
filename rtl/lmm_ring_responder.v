module lmm_ring_responder #(
  parameter [7:0] NODE = 8'h11
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        entry_valid,
  input  wire [7:0]  entry_source,
  input  wire [12:0] entry_address,
  input  wire        entry_passed,
  output wire        entry_pop,

  input  wire        response_run,
  input  wire        response_empty,
  input  wire [63:0] response_data,
  output wire        response_pop,

  input  wire        forward_valid,
  input  wire [31:0] forward_data,
  input  wire        forward_two_flit,
  output wire        forward_take,

  output reg         ring_out_valid,
  input  wire        ring_out_ready,
  output reg  [31:0] ring_out_data
);

  // response copied out of the fifo before its header is sent, so a started
  // message always finishes whatever happens to the clk domain
  reg        send_header_valid;
  reg        send_data_valid;
  reg [31:0] send_header;
  reg [31:0] send_data;

  wire send_idle  = !send_header_valid && !send_data_valid;
  wire load_error = send_idle && entry_valid && !entry_passed;
  wire load_fifo  = send_idle && entry_valid && entry_passed && response_run && !response_empty;

  assign entry_pop    = load_error || load_fifo;
  assign response_pop = load_fifo;

  // ring_out arbiter: whole messages, forwarded traffic first at a boundary
  reg lock_forward;
  reg lock_response;

  wire out_load = !ring_out_valid || ring_out_ready;

  wire take_forward_data  = out_load && lock_forward && forward_valid;
  wire take_response_data = out_load && lock_response;
  wire at_boundary        = out_load && !lock_forward && !lock_response;
  wire take_forward_head  = at_boundary && forward_valid;
  wire take_response_head = at_boundary && !forward_valid && send_header_valid;

  assign forward_take = take_forward_data || take_forward_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_header_valid <= 1'b0;
      send_data_valid   <= 1'b0;
    end else if (load_error) begin
      send_header_valid <= 1'b1;
      send_data_valid   <= 1'b0;
    end else if (load_fifo) begin
      send_header_valid <= 1'b1;
      send_data_valid   <= (response_data[15:13] == 3'b100);
    end else begin
      if (take_response_head)
        send_header_valid <= 1'b0;
      if (take_response_data)
        send_data_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_error) begin
      send_header <= {entry_source, NODE, 3'b110, entry_address};
    end else if (load_fifo) begin
      send_header <= response_data[31:0];
      send_data   <= response_data[63:32];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lock_forward  <= 1'b0;
      lock_response <= 1'b0;
    end else begin
      if (take_forward_head)
        lock_forward <= forward_two_flit;
      else if (take_forward_data)
        lock_forward <= 1'b0;
      if (take_response_head)
        lock_response <= send_data_valid;
      else if (take_response_data)
        lock_response <= 1'b0;
    end
  end

  // output register
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (out_load) begin
      ring_out_valid <= take_forward_data || take_forward_head || take_response_data || take_response_head;
    end
  end

  always @(posedge clk) begin
    if (take_forward_data || take_forward_head)
      ring_out_data <= forward_data;
    else if (take_response_data)
      ring_out_data <= send_data;
    else if (take_response_head)
      ring_out_data <= send_header;
  end

endmodule
