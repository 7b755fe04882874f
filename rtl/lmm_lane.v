module lmm_lane #(
  parameter SCALE = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        issue,
  input  wire [23:0] operand_a,
  input  wire [23:0] operand_b,
  input  wire        subtract,
  input  wire        double,
  input  wire        first,
  input  wire [1:0]  kind,
  input  wire [4:0]  shift,
  output wire [23:0] result
);

  localparam [1:0] RND20 = 2'd0;
  localparam [1:0] RND21 = 2'd1;
  localparam [1:0] RND23 = 2'd2;
  localparam [1:0] SCL23 = 2'd3;

  // clock gate, also open during reset, so that registers with a reset clear
  // in simulation when the reset starts low and never falls
  wire gclk;

  lmm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // operand registers
  reg               operand_valid;
  reg        [23:0] a_q;
  reg        [23:0] b_q;
  reg               subtract_q;
  reg               double_q;
  reg               first_q;
  reg        [1:0]  kind_q;
  reg        [4:0]  shift_q;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always @(posedge gclk) begin
    if (issue) begin
      a_q <= operand_a;
      b_q <= operand_b;
      subtract_q <= subtract;
      double_q <= double;
      first_q <= first;
      kind_q <= kind;
      shift_q <= shift;
    end
  end

  // radix-4 Booth partial products, reduced to carry-save form
  // The product leaves this stage as two vectors, so its carry-propagate add is
  // shared with the accumulate adder. Every vector is taken modulo 2^56, which is
  // exact because each accumulated sum fits in 56 bits. A subtracted product flips
  // the sign of every Booth digit, which is exact for zero digits too.
  wire [55:0] a_extended = {{32{a_q[23]}}, a_q};
  wire [24:0] b_padded = {b_q, 1'b0};

  reg [13*56-1:0] rows;
  reg [2:0]       triple;
  reg [55:0]      magnitude;
  reg             negative;
  integer         digit;

  always @(*) begin
    rows = {13*56{1'b0}};
    for (digit = 0; digit < 12; digit = digit + 1) begin
      triple = b_padded[2*digit +: 3];
      case (triple)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = a_extended;
        3'b011, 3'b100: magnitude = {a_extended[54:0], 1'b0};
        default: magnitude = 56'd0;
      endcase
      negative = (triple[2] & ~(triple[1] & triple[0])) ^ subtract_q;
      rows[56*digit +: 56] = (negative ? ~magnitude : magnitude) << (2*digit);
      rows[56*12 + 2*digit] = negative;
    end
  end

  function [111:0] compress;
    input [55:0] x;
    input [55:0] y;
    input [55:0] z;
    reg   [54:0] carry;
    begin
      carry = (x[54:0] & y[54:0]) | (x[54:0] & z[54:0]) | (y[54:0] & z[54:0]);
      compress = {carry, 1'b0, x ^ y ^ z};
    end
  endfunction

  // five carry-save levels, 13 rows to 2
  wire [111:0] level1_a = compress(rows[56*0 +: 56], rows[56*1 +: 56], rows[56*2 +: 56]);
  wire [111:0] level1_b = compress(rows[56*3 +: 56], rows[56*4 +: 56], rows[56*5 +: 56]);
  wire [111:0] level1_c = compress(rows[56*6 +: 56], rows[56*7 +: 56], rows[56*8 +: 56]);
  wire [111:0] level1_d = compress(rows[56*9 +: 56], rows[56*10 +: 56], rows[56*11 +: 56]);
  wire [111:0] level2_a = compress(level1_a[55:0], level1_a[111:56], level1_b[55:0]);
  wire [111:0] level2_b = compress(level1_b[111:56], level1_c[55:0], level1_c[111:56]);
  wire [111:0] level2_c = compress(level1_d[55:0], level1_d[111:56], rows[56*12 +: 56]);
  wire [111:0] level3_a = compress(level2_a[55:0], level2_a[111:56], level2_b[55:0]);
  wire [111:0] level3_b = compress(level2_b[111:56], level2_c[55:0], level2_c[111:56]);
  wire [111:0] level4 = compress(level3_a[55:0], level3_a[111:56], level3_b[55:0]);
  wire [111:0] level5 = compress(level4[55:0], level4[111:56], level3_b[111:56]);

  reg               partial_valid;
  reg        [55:0] sum_q;
  reg        [55:0] carry_q;
  reg               partial_first;
  reg        [1:0]  partial_kind;
  reg        [4:0]  partial_shift;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always @(posedge gclk) begin
    if (operand_valid) begin
      sum_q <= double_q ? {level5[54:0], 1'b0} : level5[55:0];
      carry_q <= double_q ? {level5[110:56], 1'b0} : level5[111:56];
      partial_first <= first_q;
      partial_kind <= kind_q;
      partial_shift <= shift_q;
    end
  end

  // accumulate
  reg [55:0] round_constant;

  always @(*) begin
    case (partial_kind)
      RND20: round_constant = 56'd1 << 19;
      RND21: round_constant = 56'd1 << 20;
      RND23: round_constant = 56'd1 << 22;
      default: round_constant = (partial_shift < 5'd23) ? (56'd1 << (5'd22 - partial_shift)) : 56'd0;
    endcase
  end

  reg signed [55:0] accumulator;
  reg        [1:0]  accumulator_kind;

  wire [55:0] accumulator_base = partial_first ? round_constant : accumulator;
  wire [55:0] save_sum = accumulator_base ^ sum_q ^ carry_q;
  wire [54:0] save_carry = (accumulator_base[54:0] & sum_q[54:0])
                         | (accumulator_base[54:0] & carry_q[54:0])
                         | (sum_q[54:0] & carry_q[54:0]);
  wire [55:0] accumulator_next = save_sum + {save_carry, 1'b0};

  always @(posedge gclk) begin
    if (partial_valid) begin
      accumulator <= accumulator_next;
      accumulator_kind <= partial_kind;
    end
  end

  // fixed rounding and saturation
  reg        fits;
  reg [23:0] kept;

  always @(*) begin
    case (accumulator_kind)
      RND21: begin
        fits = (accumulator[55:44] == {12{accumulator[44]}});
        kept = accumulator[44:21];
      end
      RND23: begin
        fits = (accumulator[55:46] == {10{accumulator[46]}});
        kept = accumulator[46:23];
      end
      default: begin
        fits = (accumulator[55:43] == {13{accumulator[43]}});
        kept = accumulator[43:20];
      end
    endcase
  end

  wire [23:0] rounded = fits ? kept : {accumulator[55], {23{~accumulator[55]}}};

  // scaling by the reciprocal, one stage further
  // The product is moved up by 8 and then down by 31 - h, which covers right shifts
  // of 1 to 23 and left shifts of 0 to 8 with a single right shifter.
  generate
    if (SCALE) begin : scale
      reg [4:0] accumulator_shift;

      always @(posedge gclk) begin
        if (partial_valid) begin
          accumulator_shift <= partial_shift;
        end
      end

      wire signed [55:0] scale_input = {accumulator[47:0], 8'd0};
      wire        [4:0]  scale_distance = 5'd31 - accumulator_shift;
      wire signed [55:0] scale_shifted = scale_input >>> scale_distance;

      reg               scale_select;
      reg signed [55:0] scale_q;

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          scale_select <= 1'b0;
        end else begin
          scale_select <= (accumulator_kind == SCL23);
        end
      end

      always @(posedge gclk) begin
        if (accumulator_kind == SCL23) begin
          scale_q <= scale_shifted;
        end
      end

      wire scale_fits = (scale_q[55:23] == {33{scale_q[23]}});
      wire [23:0] scaled = scale_fits ? scale_q[23:0] : {scale_q[55], {23{~scale_q[55]}}};

      assign result = scale_select ? scaled : rounded;
    end else begin : fixed
      assign result = rounded;
    end
  endgenerate

endmodule
