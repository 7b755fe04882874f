module lmm_refactor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        l0_start,
  input  wire        l0_transpose,
  input  wire        l0_we,
  input  wire [3:0]  l0_index,
  input  wire [31:0] l0_data,
  output wire        l0_ready,

  output reg         fs_we,
  output reg  [4:0]  fs_addr,
  output reg  [28:0] fs_data,
  output reg         fs_done,
  input  wire        fs_ready,

  output wire        busy
);

  localparam MAC = 2'd0;
  localparam SCALE = 2'd1;
  localparam SQUARE = 2'd2;
  localparam PIVOT = 2'd3;

  // one-hot selects, to keep the read ports flat
  function [23:0] select_value;
    input [887:0] all;
    input [5:0]   index;
    integer n;
    begin
      select_value = 24'd0;
      for (n = 0; n < 37; n = n + 1) begin
        select_value = select_value | (all[24 * n +: 24] & {24{index == n[5:0]}});
      end
    end
  endfunction

  function [23:0] select_column;
    input [503:0] all;
    input [5:0]   index;
    integer n;
    begin
      select_column = 24'd0;
      for (n = 0; n < 21; n = n + 1) begin
        select_column = select_column | (all[24 * n +: 24] & {24{index == n[5:0]}});
      end
    end
  endfunction

  function [15:0] select_initial;
    input [335:0] all;
    input [5:0]   index;
    integer n;
    begin
      select_initial = 16'd0;
      for (n = 0; n < 21; n = n + 1) begin
        select_initial = select_initial | (all[16 * n +: 16] & {16{index == n[5:0]}});
      end
    end
  endfunction

  // coupling buffers
  reg  [1:0]  allocated;
  reg  [10:0] filled0;
  reg  [10:0] filled1;
  reg         tail;
  reg         writing;
  reg         head;
  reg         running;
  reg  [6:0]  step;

  // the last word completes its set in the cycle it arrives, so the start takes it from the bus
  wire [10:0] head_filled = head ? filled1 : filled0;
  wire        head_incoming = l0_we & (writing == head);
  wire [10:0] incoming_word = head_incoming ? (11'd1 << l0_index) : 11'd0;
  wire        head_complete = allocated[head] & (&(head_filled | incoming_word));
  // no start in the delivery cycle, because fs_ready falls only in the cycle after it
  wire        start = ~running & ~fs_done & head_complete & fs_ready;
  wire        finish;

  assign l0_ready = ~&allocated;
  assign busy = running | head_complete;

  // clock gate, also open during reset, so that registers with a reset clear
  // in simulation when the reset starts low and never falls
  wire gclk;

  lmm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | l0_we | l0_start | !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // buffer state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= 2'b00;
      filled0 <= 11'd0;
      filled1 <= 11'd0;
      tail <= 1'b0;
      writing <= 1'b0;
      head <= 1'b0;
    end else begin
      if (l0_start) begin
        tail <= ~tail;
        writing <= tail;
      end
      if (l0_start && !tail) begin
        allocated[0] <= 1'b1;
        filled0 <= 11'd0;
      end
      if (l0_start && tail) begin
        allocated[1] <= 1'b1;
        filled1 <= 11'd0;
      end
      if (l0_we && !writing) begin
        filled0[l0_index] <= 1'b1;
      end
      if (l0_we && writing) begin
        filled1[l0_index] <= 1'b1;
      end
      if (finish) begin
        head <= ~head;
      end
      if (finish && !head) begin
        allocated[0] <= 1'b0;
      end
      if (finish && head) begin
        allocated[1] <= 1'b0;
      end
    end
  end

  // buffer words
  reg [31:0] words0 [0:10];
  reg [31:0] words1 [0:10];
  reg [1:0]  transpose;

  always @(posedge gclk) begin
    if (l0_start && !tail) begin
      transpose[0] <= l0_transpose;
    end
    if (l0_start && tail) begin
      transpose[1] <= l0_transpose;
    end
    if (l0_we && !writing) begin
      words0[l0_index] <= l0_data;
    end
    if (l0_we && writing) begin
      words1[l0_index] <= l0_data;
    end
  end

  // sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 7'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 7'd0;
    end else if (finish) begin
      running <= 1'b0;
      step <= 7'd0;
    end else if (running) begin
      step <= step + 7'd1;
    end
  end

  wire       rom_valid;
  wire [1:0] rom_kind;
  wire [5:0] rom_a;
  wire [5:0] rom_b;
  wire [5:0] rom_dest;
  wire [2:0] rom_column;
  wire       rom_direct;
  wire       rom_acc;
  wire       rom_first;
  wire       rom_last;
  wire       rom_base;
  wire       rom_take;
  wire [2:0] rom_take_column;
  wire       rom_done;

  lmm_refactor_schedule u_schedule (
    .step         (step),
    .op_valid     (rom_valid),
    .op_kind      (rom_kind),
    .op_a         (rom_a),
    .op_b         (rom_b),
    .op_dest      (rom_dest),
    .op_column    (rom_column),
    .op_direct    (rom_direct),
    .op_acc       (rom_acc),
    .op_first     (rom_first),
    .op_last      (rom_last),
    .op_base      (rom_base),
    .recip_take   (rom_take),
    .recip_column (rom_take_column),
    .done         (rom_done)
  );

  // schedule word
  reg       issue_valid;
  reg [1:0] issue_kind;
  reg [5:0] issue_a;
  reg [5:0] issue_b;
  reg [5:0] issue_dest;
  reg [2:0] issue_column;
  reg       issue_direct;
  reg       issue_acc;
  reg       issue_first;
  reg       issue_last;
  reg       issue_base;
  reg       take_valid;
  reg [2:0] take_column;
  reg       done_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_kind <= MAC;
      issue_a <= 6'd0;
      issue_b <= 6'd0;
      issue_dest <= 6'd0;
      issue_column <= 3'd0;
      issue_direct <= 1'b0;
      issue_acc <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_base <= 1'b0;
      take_valid <= 1'b0;
      take_column <= 3'd0;
      done_valid <= 1'b0;
    end else begin
      issue_valid <= running & rom_valid;
      issue_kind <= rom_kind;
      issue_a <= rom_a;
      issue_b <= rom_b;
      issue_dest <= rom_dest;
      issue_column <= rom_column;
      issue_direct <= rom_direct;
      issue_acc <= rom_acc;
      issue_first <= rom_first;
      issue_last <= rom_last;
      issue_base <= rom_base;
      take_valid <= running & rom_take;
      take_column <= rom_take_column;
      done_valid <= running & rom_done;
    end
  end

  assign finish = done_valid;

  // coupling entries of the head buffer
  wire [31:0] word0 = head ? words1[0] : words0[0];
  wire [31:0] word1 = head ? words1[1] : words0[1];
  wire [31:0] word2 = head ? words1[2] : words0[2];
  wire [31:0] word3 = head ? words1[3] : words0[3];
  wire [31:0] word4 = head ? words1[4] : words0[4];
  wire [31:0] word5 = head ? words1[5] : words0[5];
  wire [31:0] word6 = head ? words1[6] : words0[6];
  wire [31:0] word7 = head ? words1[7] : words0[7];
  wire [31:0] word8 = head ? words1[8] : words0[8];
  wire [31:0] word9 = head ? words1[9] : words0[9];
  wire [15:0] word10 = head ? words1[10][15:0] : words0[10][15:0];
  wire        swapped = head ? transpose[1] : transpose[0];
  wire [15:0] first_pivot = (head_incoming && l0_index == 4'd0) ? l0_data[15:0] : word0[15:0];
  wire [15:0] first_base = (head_incoming && l0_index == 4'd1) ? l0_data[15:0] : word1[15:0];

  wire [15:0] m00 = word6[15:0];
  wire [15:0] m01 = word6[31:16];
  wire [15:0] m02 = word7[15:0];
  wire [15:0] m10 = word7[31:16];
  wire [15:0] m11 = word8[15:0];
  wire [15:0] m12 = word8[31:16];
  wire [15:0] m20 = word9[15:0];
  wire [15:0] m21 = word9[31:16];
  wire [15:0] m22 = word10[15:0];

  // lower triangle of A, the coupling block as M or its transpose
  wire [15:0] a00 = word0[15:0];
  wire [15:0] a10 = word0[31:16];
  wire [15:0] a11 = word1[15:0];
  wire [15:0] a20 = word1[31:16];
  wire [15:0] a21 = word2[15:0];
  wire [15:0] a22 = word2[31:16];
  wire [15:0] a30 = m00;
  wire [15:0] a31 = swapped ? m01 : m10;
  wire [15:0] a32 = swapped ? m02 : m20;
  wire [15:0] a33 = word3[15:0];
  wire [15:0] a40 = swapped ? m10 : m01;
  wire [15:0] a41 = m11;
  wire [15:0] a42 = swapped ? m12 : m21;
  wire [15:0] a43 = word3[31:16];
  wire [15:0] a44 = word4[15:0];
  wire [15:0] a50 = swapped ? m20 : m02;
  wire [15:0] a51 = swapped ? m21 : m12;
  wire [15:0] a52 = m22;
  wire [15:0] a53 = word4[31:16];
  wire [15:0] a54 = word5[15:0];
  wire [15:0] a55 = word5[31:16];

  wire [335:0] initial_entries = {a55, a54, a53, a52, a51, a50, a44, a43, a42, a41, a40, a33, a32, a31, a30, a22, a21, a20, a11, a10, a00};

  // working values: v(i,j) at i(i+1)/2+j, l(i,j) at 21+i(i-1)/2+j, the square at 36
  // the first column and the diagonal are read from the buffer, the rest is computed here
  localparam [36:0] COMPUTED = 37'h1fffef3990;

  wire [887:0] entries;
  reg  [23:0] recip_mantissa [0:5];
  reg  [4:0]  recip_shift [0:5];
  reg  [23:0] pivot;
  reg  [31:0] pivot_base;

  wire [23:0] next_mantissa;
  wire [4:0]  next_shift;

  lmm_recip u_recip (
    .clk      (gclk),
    .pivot    (pivot),
    .mantissa (next_mantissa),
    .shift    (next_shift)
  );

  // operands
  wire        issue_uses_recip = (issue_kind == SCALE) | (issue_kind == PIVOT);
  wire [23:0] stored_mantissa = recip_mantissa[issue_column];
  wire [4:0]  stored_shift = recip_shift[issue_column];
  wire [23:0] factor_mantissa = issue_direct ? next_mantissa : stored_mantissa;
  wire [4:0]  factor_shift = issue_direct ? next_shift : stored_shift;
  wire [23:0] value_a = select_value(entries, issue_a);
  wire [23:0] value_b = select_column(entries[503:0], issue_b);
  wire [15:0] dest_entry = select_initial(initial_entries, issue_dest);

  reg  [23:0] operand_a;
  reg  [23:0] operand_b;
  reg  [4:0]  operand_shift;
  reg  [15:0] operand_init;

  always @(posedge gclk) begin
    operand_a <= value_a;
    operand_b <= issue_uses_recip ? factor_mantissa : value_b;
    operand_shift <= (issue_kind == SQUARE) ? 5'd3 : factor_shift;
    operand_init <= dest_entry;
  end

  // pipeline tags
  reg        operand_valid;
  reg [1:0]  operand_kind;
  reg [5:0]  operand_dest;
  reg        operand_acc;
  reg        operand_first;
  reg        operand_last;
  reg        operand_base;
  reg        partial_valid;
  reg [1:0]  partial_kind;
  reg [5:0]  partial_dest;
  reg        partial_acc;
  reg        partial_first;
  reg        partial_last;
  reg        partial_base;
  reg        product_valid;
  reg [1:0]  product_kind;
  reg [5:0]  product_dest;
  reg        product_acc;
  reg        product_first;
  reg        product_last;
  reg        product_base;
  reg        term_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_kind <= MAC;
      operand_dest <= 6'd0;
      operand_acc <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_base <= 1'b0;
      partial_valid <= 1'b0;
      partial_kind <= MAC;
      partial_dest <= 6'd0;
      partial_acc <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_base <= 1'b0;
      product_valid <= 1'b0;
      product_kind <= MAC;
      product_dest <= 6'd0;
      product_acc <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_base <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      operand_kind <= issue_kind;
      operand_dest <= issue_dest;
      operand_acc <= issue_acc;
      operand_first <= issue_first;
      operand_last <= issue_last;
      operand_base <= issue_base;
      partial_valid <= operand_valid;
      partial_kind <= operand_kind;
      partial_dest <= operand_dest;
      partial_acc <= operand_acc;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_base <= operand_base;
      product_valid <= partial_valid;
      product_kind <= partial_kind;
      product_dest <= partial_dest;
      product_acc <= partial_acc;
      product_first <= partial_first;
      product_last <= partial_last;
      product_base <= partial_base;
      term_valid <= product_valid & (product_kind == PIVOT);
    end
  end

  // partial products on the two halves of the multiplier
  wire signed [23:0] multiplicand = operand_a;
  wire signed [12:0] multiplier_low = {1'b0, operand_b[11:0]};
  wire signed [11:0] multiplier_high = operand_b[23:12];
  wire signed [36:0] partial_low_next = multiplicand * multiplier_low;
  wire signed [35:0] partial_high_next = multiplicand * multiplier_high;

  reg  signed [36:0] partial_low;
  reg  signed [35:0] partial_high;
  reg  [4:0]         partial_shift;
  reg  [15:0]        partial_init;

  always @(posedge gclk) begin
    partial_low <= partial_low_next;
    partial_high <= partial_high_next;
    partial_shift <= operand_shift;
    partial_init <= operand_init;
  end

  // product
  wire signed [47:0] product_next = {partial_high, 12'd0} + {{11{partial_low[36]}}, partial_low};

  reg  signed [47:0] product;
  reg  [4:0]         product_shift;
  reg  [15:0]        product_init;

  always @(posedge gclk) begin
    product <= product_next;
    product_shift <= partial_shift;
    product_init <= partial_init;
  end

  // scale by 2^(h-26) with round half up: y is floor(p * 2^(h-26)) and the bit below it rounds
  // only the low bits of the shift are kept, the range check sits beside it
  wire signed [53:0] widened = {product, 6'd0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [53:0] shifted = widened >>> (~product_shift);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0]        scaled_floor = shifted[24:1];
  wire               scaled_round = shifted[0] & ~(scaled_floor == 24'h7fffff);
  wire [23:0]        scaled_sum = scaled_floor + {23'd0, scaled_round};

  // y fits in 24 bits when p[47:49-h] all equal the sign, found beside the shifter
  wire [29:0]        sign_match = ~(product[47:18] ^ {30{product[47]}});
  wire [29:0]        below = ~(30'h3fffffff << (~product_shift));
  wire               in_range = &(sign_match | below);
  wire [23:0]        scaled = in_range ? scaled_sum : (product[47] ? 24'h800000 : 24'h7fffff);

  // multiply-subtract, with A * 2^28 + 2^19 as the first term
  reg  signed [51:0] accumulator0;
  reg  signed [51:0] accumulator1;

  wire signed [51:0] initial_sum = {{8{product_init[15]}}, product_init, 28'h0080000};
  wire signed [51:0] previous_sum = product_acc ? accumulator1 : accumulator0;
  wire signed [51:0] running_sum = (product_first ? initial_sum : previous_sum) - {{4{product[47]}}, product};
  wire               sum_high = ~running_sum[51] & (|running_sum[50:43]);
  wire               sum_low = running_sum[51] & ~(&running_sum[50:43]);
  wire [23:0]        sum_value = sum_high ? 24'h7fffff : (sum_low ? 24'h800000 : running_sum[43:20]);

  wire        product_mac = product_valid & (product_kind == MAC);
  wire        product_scaled = product_valid & (product_kind != MAC);
  wire        value_write = product_scaled | (product_mac & product_last & ~product_base);
  wire [23:0] value_data = product_scaled ? scaled : sum_value;

  // pivot term T and the next pivot
  reg  [23:0] term;

  wire signed [32:0] pivot_sum = {pivot_base[31], pivot_base} - {{6{term[23]}}, term, 3'd0};
  wire               pivot_high = ~pivot_sum[32] & (|pivot_sum[31:23]);
  wire               pivot_low = pivot_sum[32] & ~(&pivot_sum[31:23]);
  wire [23:0]        next_pivot = pivot_high ? 24'h7fffff : (pivot_low ? 24'h800000 : pivot_sum[23:0]);

  // computed values
  genvar row;

  generate
    for (row = 0; row < 37; row = row + 1) begin : g_value
      if (COMPUTED[row]) begin : g_stored
        localparam [5:0] INDEX = row;
        reg [23:0] stored;

        always @(posedge gclk) begin
          if (value_write && product_dest == INDEX) begin
            stored <= value_data;
          end
        end

        assign entries[24 * row +: 24] = stored;
      end else begin : g_initial
        assign entries[24 * row +: 24] = {initial_entries[16 * row +: 16], 8'd0};
      end
    end
  endgenerate

  // datapath registers
  always @(posedge gclk) begin
    if (take_valid) begin
      recip_mantissa[take_column] <= next_mantissa;
      recip_shift[take_column] <= next_shift;
    end

    if (product_mac) begin
      if (product_acc) begin
        accumulator1 <= running_sum;
      end else begin
        accumulator0 <= running_sum;
      end
    end

    if (start) begin
      pivot_base <= {{8{first_base[15]}}, first_base, 8'd0};
    end else if (product_mac && product_last && product_base) begin
      pivot_base <= running_sum[51:20];
    end

    if (product_valid && product_kind == PIVOT) begin
      term <= scaled;
    end

    // the pivot register alone feeds the reciprocal, so a pivot clamp can go at its output
    if (start) begin
      pivot <= {first_pivot, 8'd0};
    end else if (term_valid) begin
      pivot <= next_pivot;
    end
  end

  // factor set writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_we <= 1'b0;
      fs_addr <= 5'd0;
      fs_data <= 29'd0;
      fs_done <= 1'b0;
    end else begin
      // the schedule never puts a reciprocal and a factor on the same edge
      fs_we <= take_valid | (product_valid & (product_kind == SCALE));
      if (take_valid) begin
        fs_addr <= {2'b10, take_column};
        fs_data <= {next_shift, next_mantissa};
      end else begin
        // l(i,j) sits at value index 21 + its address, and 21 + 11 wraps to 0
        fs_addr <= product_dest[4:0] + 5'd11;
        fs_data <= {5'd0, scaled};
      end
      fs_done <= done_valid;
    end
  end

endmodule
