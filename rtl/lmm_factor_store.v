module lmm_factor_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fs_we,
  input  wire [4:0]   fs_addr,
  input  wire [28:0]  fs_data,
  input  wire         fs_done,
  output wire         fs_ready,
  input  wire         swap,
  output reg          delivered,
  output reg  [359:0] factor,
  output reg  [143:0] mantissa,
  output reg  [29:0]  exponent
);

  reg [359:0] standby_factor;
  reg [143:0] standby_mantissa;
  reg [29:0]  standby_exponent;

  // Writes are dropped while a delivered set waits, so a late write cannot
  // change factors that the next step is about to take.
  wire write = fs_we & ~delivered;

  // standby set
  genvar e;
  generate
    for (e = 0; e < 15; e = e + 1) begin : entry
      always @(posedge clk) begin
        if (write && fs_addr == e) begin
          standby_factor[24*e +: 24] <= fs_data[23:0];
        end
      end
    end
    for (e = 0; e < 6; e = e + 1) begin : reciprocal
      always @(posedge clk) begin
        if (write && fs_addr == 16 + e) begin
          standby_mantissa[24*e +: 24] <= fs_data[23:0];
          standby_exponent[5*e +: 5] <= fs_data[28:24];
        end
      end
    end
  endgenerate

  // delivery
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else if (fs_done) begin
      delivered <= 1'b1;
    end else if (swap) begin
      delivered <= 1'b0;
    end
  end

  assign fs_ready = ~delivered;

  // active set, taken whole at the step start
  always @(posedge clk) begin
    if (swap) begin
      factor <= standby_factor;
      mantissa <= standby_mantissa;
      exponent <= standby_exponent;
    end
  end

endmodule
