module lmm_recip (
  input  wire        clk,
  input  wire [23:0] pivot,
  output wire [23:0] mantissa,
  output wire [4:0]  shift
);

  // magnitude
  wire        pivot_negative = pivot[23];
  wire [23:0] magnitude = pivot_negative ? (24'd0 - pivot) : pivot;

  // normalize by halving steps, which also counts the leading zeros
  wire        skip16 = ~|magnitude[23:8];
  wire [23:0] after16 = skip16 ? {magnitude[7:0], 16'd0} : magnitude;
  wire        skip8 = ~|after16[23:16];
  wire [23:0] after8 = skip8 ? {after16[15:0], 8'd0} : after16;
  wire        skip4 = ~|after8[23:20];
  wire [23:0] after4 = skip4 ? {after8[19:0], 4'd0} : after8;
  wire        skip2 = ~|after4[23:22];
  wire [23:0] after2 = skip2 ? {after4[21:0], 2'd0} : after4;
  wire        skip1 = ~after2[23];
  wire [23:0] after1 = skip1 ? {after2[22:0], 1'b0} : after2;

  reg  [23:0] normal;
  reg  [4:0]  normal_shift;
  reg         normal_negative;
  reg         normal_zero;

  always @(posedge clk) begin
    normal <= after1;
    normal_shift <= {skip16, skip8, skip4, skip2, skip1};
    normal_negative <= pivot_negative;
    normal_zero <= ~|magnitude;
  end

  // seed
  wire [10:0] seed_value;

  lmm_refactor_seed u_seed (
    .index (normal[22:17]),
    .seed  (seed_value)
  );

  reg  [23:0] seeded;
  reg  [10:0] seed;
  reg  [4:0]  seeded_shift;
  reg         seeded_negative;
  reg         seeded_zero;

  always @(posedge clk) begin
    seeded <= normal;
    seed <= seed_value;
    seeded_shift <= normal_shift;
    seeded_negative <= normal_negative;
    seeded_zero <= normal_zero;
  end

  // e = 2^24 - floor(n * seed / 2^11) is the top of 2047 - n * seed, whose low bits drop
  /* verilator lint_off UNUSEDSIGNAL */
  wire [34:0] difference = 35'd2047 - seeded * seed;
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [23:0] error;
  reg  [10:0] error_seed;
  reg  [4:0]  error_shift;
  reg         error_negative;
  reg         error_zero;

  always @(posedge clk) begin
    error <= difference[34:11];
    error_seed <= seed;
    error_shift <= seeded_shift;
    error_negative <= seeded_negative;
    error_zero <= seeded_zero;
  end

  // refined reciprocal floor(seed * e / 2^11)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [34:0] refined_full = error * error_seed;
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [23:0] refined;
  reg  [4:0]  refined_shift;
  reg         refined_negative;
  reg         refined_zero;

  always @(posedge clk) begin
    refined <= refined_full[34:11];
    refined_shift <= error_shift;
    refined_negative <= error_negative;
    refined_zero <= error_zero;
  end

  // clamp and sign
  wire [23:0] clamped = refined[23] ? 24'h7fffff : refined;

  assign mantissa = refined_zero ? 24'h7fffff : (refined_negative ? 24'd0 - clamped : clamped);
  assign shift = refined_zero ? 5'd31 : refined_shift;

endmodule
