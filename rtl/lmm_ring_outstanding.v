module lmm_ring_outstanding (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        push,
  input  wire [7:0]  push_source,
  input  wire [12:0] push_address,
  input  wire        push_passed,
  output wire        full,

  output wire        head_valid,
  output wire [7:0]  head_source,
  output wire [12:0] head_address,
  output wire        head_passed,
  input  wire        pop,

  input  wire        cancel
);

  reg [7:0]  source  [0:3];
  reg [12:0] address [0:3];
  reg [3:0]  passed;
  reg [1:0]  head;
  reg [1:0]  tail;
  reg [2:0]  count;

  assign full         = (count == 3'd4);
  assign head_valid   = (count != 3'd0);
  assign head_source  = source[head];
  assign head_address = address[head];
  assign head_passed  = passed[head];

  always @(posedge clk) begin
    if (push) begin
      source[tail]  <= push_source;
      address[tail] <= push_address;
    end
  end

  // a cancel turns every entry still waiting for the clk domain into an error
  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      passed <= 4'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        if (push && (tail == i[1:0]))
          passed[i] <= push_passed && !cancel;
        else if (cancel)
          passed[i] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

endmodule
