module lmm_async_fifo #(
  parameter WIDTH = 64
) (
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             write_run,
  input  wire             write_clear,
  input  wire             write_push,
  input  wire [WIDTH-1:0] write_data,
  output wire             write_full,

  input  wire             read_clk,
  input  wire             read_rst_n,
  input  wire             read_run,
  input  wire             read_clear,
  input  wire             read_pop,
  output wire [WIDTH-1:0] read_data,
  output wire             read_empty
);

  // write side
  reg  [2:0]       write_binary;
  reg  [2:0]       write_gray;
  reg  [WIDTH-1:0] entry0;
  reg  [WIDTH-1:0] entry1;
  reg  [WIDTH-1:0] entry2;
  reg  [WIDTH-1:0] entry3;
  wire [2:0]       read_gray_sync;

  wire       write_go          = write_run && write_push && !write_full;
  wire [2:0] write_binary_next = write_binary + 3'd1;

  assign write_full = (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});

  // pointers have no reset: they clear only when both halves are stopped
  always @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (write_go) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // entries are plain registers so that the words read across keep their names
  always @(posedge write_clk) begin
    if (write_go && (write_binary[1:0] == 2'd0))
      entry0 <= write_data;
    if (write_go && (write_binary[1:0] == 2'd1))
      entry1 <= write_data;
    if (write_go && (write_binary[1:0] == 2'd2))
      entry2 <= write_data;
    if (write_go && (write_binary[1:0] == 2'd3))
      entry3 <= write_data;
  end

  // read side
  reg  [2:0] read_binary;
  reg  [2:0] read_gray;
  wire [2:0] write_gray_sync;

  wire       read_go          = read_run && read_pop && !read_empty;
  wire [2:0] read_binary_next = read_binary + 3'd1;

  assign read_empty = (read_gray == write_gray_sync);
  reg [WIDTH-1:0] read_word;

  always @(*) begin
    case (read_binary[1:0])
      2'd0:    read_word = entry0;
      2'd1:    read_word = entry1;
      2'd2:    read_word = entry2;
      default: read_word = entry3;
    endcase
  end

  assign read_data = read_word;

  always @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (read_go) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // pointer synchronizers
  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : pointer_sync
      lmm_sync u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray[i]),
        .q     (write_gray_sync[i])
      );

      lmm_sync u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray[i]),
        .q     (read_gray_sync[i])
      );
    end
  endgenerate

endmodule
