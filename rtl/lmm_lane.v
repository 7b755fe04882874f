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

  wire gclk;

  lmm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // operand registers
  reg               operand_valid;
  reg signed [23:0] a_q;
  reg signed [23:0] b_q;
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

  // two 24 x 12 partial products
  wire signed [12:0] b_low = {1'b0, b_q[11:0]};
  wire signed [11:0] b_high = b_q[23:12];
  wire signed [36:0] low_product = a_q * b_low;
  wire signed [35:0] high_product = a_q * b_high;

  reg               partial_valid;
  reg signed [36:0] low_q;
  reg signed [35:0] high_q;
  reg               partial_subtract;
  reg               partial_double;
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
      low_q <= low_product;
      high_q <= high_product;
      partial_subtract <= subtract_q;
      partial_double <= double_q;
      partial_first <= first_q;
      partial_kind <= kind_q;
      partial_shift <= shift_q;
    end
  end

  // accumulate
  // A subtraction is done as acc - h - l = ~(~acc + h + l), so no carry-in is needed,
  // and the three addends go through one carry-save row into a single adder.
  wire signed [55:0] high_term = {{8{high_q[35]}}, high_q, 12'd0};
  wire signed [55:0] low_term = {{19{low_q[36]}}, low_q};
  wire        [55:0] high_scaled = partial_double ? {high_term[54:0], 1'b0} : high_term;
  wire        [55:0] low_scaled = partial_double ? {low_term[54:0], 1'b0} : low_term;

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
  wire [55:0] base_addend = accumulator_base ^ {56{partial_subtract}};
  wire [55:0] save_sum = base_addend ^ high_scaled ^ low_scaled;
  wire [54:0] save_carry = (base_addend[54:0] & high_scaled[54:0])
                         | (base_addend[54:0] & low_scaled[54:0])
                         | (high_scaled[54:0] & low_scaled[54:0]);
  wire [55:0] total = save_sum + {save_carry, 1'b0};
  wire [55:0] accumulator_next = total ^ {56{partial_subtract}};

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
