module lmm_sram_256x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        p0_en,
  input  wire        p0_we,
  input  wire [7:0]  p0_addr,
  input  wire [31:0] p0_wdata,
  output wire        p0_ready,
  output reg  [31:0] p0_rdata,
  input  wire        p1_en,
  input  wire [7:0]  p1_addr,
  output reg  [31:0] p1_rdata
);

  // a write meeting a port-1 read of the same word waits one cycle, so the read gets the old word
  wire collide = p0_en && p0_we && p1_en && (p0_addr == p1_addr);
  wire p0_go   = p0_en && !collide;

  assign p0_ready = !collide;

  // macro pin registers: no asynchronous reset, deselect at a clock edge
  reg        csb0;
  reg        web0;
  reg [7:0]  addr0;
  reg [31:0] din0;
  reg        csb1;
  reg [7:0]  addr1;

  always @(posedge clk) begin
    csb0  <= !(rst_n && p0_go);
    web0  <= !(rst_n && p0_go && p0_we);
    addr0 <= p0_addr;
    din0  <= p0_wdata;
    csb1  <= !(rst_n && p1_en);
    addr1 <= p1_addr;
  end

  // read tracking
  reg p0_read_issued;
  reg p1_read_issued;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_read_issued <= 1'b0;
      p1_read_issued <= 1'b0;
    end else begin
      p0_read_issued <= !csb0 && web0;
      p1_read_issued <= !csb1;
    end
  end

  wire [31:0] dout0;
  wire [31:0] dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // capture registers at the read pins: half-cycle path from the falling edge
  always @(posedge clk) begin
    if (p0_read_issued)
      p0_rdata <= dout0;
    if (p1_read_issued)
      p1_rdata <= dout1;
  end

endmodule
