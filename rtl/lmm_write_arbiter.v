module lmm_write_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        abort,

  input  wire        load,
  input  wire        issue,
  input  wire [6:0]  issue_select,
  input  wire        issue_write,
  input  wire [8:0]  issue_address,
  input  wire [31:0] issue_data,
  output wire        accepted,

  output reg  [6:0]  mem_en,
  output reg         mem_we,
  output reg  [8:0]  mem_addr,
  output reg  [31:0] mem_wdata,
  input  wire [2:0]  table_wr_ready
);

  // a table write that meets a port-1 read of its word is presented again
  wire held = mem_we && |(mem_en[6:4] & ~table_wr_ready);

  assign accepted = (|mem_en) && !held;

  always @(posedge clk) begin
    if (!rst_n || abort) begin
      mem_en <= 7'd0;
      mem_we <= 1'b0;
    end else if (issue) begin
      mem_en <= issue_select;
      mem_we <= issue_write;
    end else if (!held) begin
      mem_en <= 7'd0;
      mem_we <= 1'b0;
    end
  end

  // address and data load in every execute cycle, ahead of the page check, to
  // keep that check off their enables; they change only with a new request
  always @(posedge clk) begin
    if (load) begin
      mem_addr  <= issue_address;
      mem_wdata <= issue_data;
    end
  end

endmodule
