module lmm_assembler (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          samp_valid,
  output wire          samp_ready,
  input  wire [95:0]   samp_ind,
  input  wire [95:0]   samp_slope,
  input  wire [95:0]   samp_thr,
  input  wire [31:0]   samp_entry,
  input  wire [31:0]   samp_exit,
  input  wire [23:0]   samp_vel,
  input  wire [31:0]   samp_res,
  input  wire          samp_handoff,
  input  wire [1:0]    samp_clear,

  output reg           rec_valid,
  input  wire          rec_ready,
  output reg  [23:0]   rec_vel,
  output reg  [31:0]   rec_res,
  output reg  [143:0]  rec_dl,
  output reg  [143:0]  rec_g,
  output reg  [143:0]  rec_k,
  output reg           rec_handoff,
  output reg  [1:0]    rec_clear
);

  reg in_full;
  reg op_valid;
  reg part_valid;

  assign samp_ready = !in_full;

  wire take_samples = samp_valid && !in_full;

  // clock gate, open from the sample transfer until the last product is written,
  // and also open during reset, so that registers with a reset clear
  // in simulation when the reset starts low and never falls
  wire gclk;
  wire gate_enable = samp_valid || in_full || op_valid || part_valid || !rst_n;

  lmm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // input registers
  reg [95:0] held_ind;
  reg [95:0] held_slope;
  reg [95:0] held_thr;
  reg [23:0] held_vel;
  reg [31:0] held_res;
  reg        held_handoff;
  reg [1:0]  held_clear;

  always @(posedge gclk) begin
    if (take_samples) begin
      held_ind     <= samp_ind;
      held_slope   <= samp_slope;
      held_thr     <= samp_thr;
      held_vel     <= samp_vel;
      held_res     <= samp_res;
      held_handoff <= samp_handoff;
      held_clear   <= samp_clear;
    end
  end

  // operands of the three shared multipliers: first the end-effect pass, then the
  // product groups slot 0 dL, G, K and slot 1 dL, G, K
  reg        op_factor_pass;
  reg [2:0]  op_group;
  reg [15:0] op_factor [0:2];
  reg [15:0] op_sample [0:2];
  reg [15:0] factor_high;

  reg        part_factor_pass;
  reg [2:0]  part_group;
  reg [24:0] part_low  [0:2];
  reg [23:0] part_high [0:2];

  // the first group waits for an empty record register; rec_ready is left out of this
  // enable, which has a wide fanout, at the cost of one cycle when the record is taken late
  wire advance  = op_valid && (op_factor_pass || op_group != 3'd0 || !rec_valid);
  wire [2:0] next_group = op_group + 3'd1;

  reg [47:0] next_samples;

  always @(*) begin
    case (next_group)
      3'd1:    next_samples = held_slope[47:0];
      3'd2:    next_samples = held_thr[47:0];
      3'd3:    next_samples = held_ind[95:48];
      3'd4:    next_samples = held_slope[95:48];
      default: next_samples = held_thr[95:48];
    endcase
  end

  // stage 1: the two byte halves of each product, rounding constant in the low half
  wire [24:0] round_constant = op_factor_pass ? 25'd16384 : 25'd512;

  wire signed [24:0] product_low_0  = $signed(op_factor[0]) * $signed({1'b0, op_sample[0][7:0]}) + $signed(round_constant);
  wire signed [24:0] product_low_1  = $signed(op_factor[1]) * $signed({1'b0, op_sample[1][7:0]}) + $signed(round_constant);
  wire signed [24:0] product_low_2  = $signed(op_factor[2]) * $signed({1'b0, op_sample[2][7:0]}) + $signed(round_constant);
  wire signed [23:0] product_high_0 = $signed(op_factor[0]) * $signed(op_sample[0][15:8]);
  wire signed [23:0] product_high_1 = $signed(op_factor[1]) * $signed(op_sample[1][15:8]);
  wire signed [23:0] product_high_2 = $signed(op_factor[2]) * $signed(op_sample[2][15:8]);

  always @(posedge gclk) begin
    if (advance) begin
      part_factor_pass <= op_factor_pass;
      part_group       <= op_group;
      part_low[0]      <= product_low_0;
      part_low[1]      <= product_low_1;
      part_low[2]      <= product_low_2;
      part_high[0]     <= product_high_0;
      part_high[1]     <= product_high_1;
      part_high[2]     <= product_high_2;
    end
  end

  // stage 2: the halves added, the bits below the rounding point dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] sum_0 = {part_high[0], 8'd0} + {{7{part_low[0][24]}}, part_low[0]};
  wire [31:0] sum_1 = {part_high[1], 8'd0} + {{7{part_low[1][24]}}, part_low[1]};
  wire [31:0] sum_2 = {part_high[2], 8'd0} + {{7{part_low[2][24]}}, part_low[2]};
  /* verilator lint_on UNUSEDSIGNAL */

  wire [15:0] factor_low  = (sum_0[31] != sum_0[30]) ? {sum_0[31], {15{!sum_0[31]}}} : sum_0[30:15];
  wire [15:0] factor_next = (sum_1[31] != sum_1[30]) ? {sum_1[31], {15{!sum_1[31]}}} : sum_1[30:15];

  wire [71:0] group_result = {{2{sum_2[31]}}, sum_2[31:10], {2{sum_1[31]}}, sum_1[31:10], {2{sum_0[31]}}, sum_0[31:10]};

  wire factor_done = part_valid && part_factor_pass;
  wire group_done  = part_valid && !part_factor_pass;
  wire last_group  = group_done && (part_group == 3'd5);

  // sequence
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_full        <= 1'b0;
      op_valid       <= 1'b0;
      op_factor_pass <= 1'b0;
      op_group       <= 3'd0;
      part_valid     <= 1'b0;
    end else begin
      part_valid <= advance;

      if (advance) begin
        op_valid <= !op_factor_pass && op_group != 3'd5;
        op_group <= next_group;
        if (op_group == 3'd4)
          in_full <= 1'b0;
      end

      if (factor_done) begin
        op_valid       <= 1'b1;
        op_factor_pass <= 1'b0;
        op_group       <= 3'd0;
      end

      if (take_samples) begin
        in_full        <= 1'b1;
        op_valid       <= 1'b1;
        op_factor_pass <= 1'b1;
      end
    end
  end

  always @(posedge gclk) begin
    if (advance) begin
      op_sample[0] <= next_samples[15:0];
      op_sample[1] <= next_samples[31:16];
      op_sample[2] <= next_samples[47:32];
      if (op_group == 3'd2) begin
        op_factor[0] <= factor_high;
        op_factor[1] <= factor_high;
        op_factor[2] <= factor_high;
      end
    end

    if (factor_done) begin
      op_factor[0] <= factor_low;
      op_factor[1] <= factor_low;
      op_factor[2] <= factor_low;
      factor_high  <= factor_next;
      op_sample[0] <= held_ind[15:0];
      op_sample[1] <= held_ind[31:16];
      op_sample[2] <= held_ind[47:32];
    end

    if (take_samples) begin
      op_factor[0] <= samp_entry[15:0];
      op_factor[1] <= samp_entry[31:16];
      op_sample[0] <= samp_exit[15:0];
      op_sample[1] <= samp_exit[31:16];
    end
  end

  // step record
  always @(posedge gclk) begin
    if (group_done) begin
      case (part_group)
        3'd0:    rec_dl[71:0]   <= group_result;
        3'd1:    rec_g[71:0]    <= group_result;
        3'd2:    rec_k[71:0]    <= group_result;
        3'd3:    rec_dl[143:72] <= group_result;
        3'd4:    rec_g[143:72]  <= group_result;
        default: rec_k[143:72]  <= group_result;
      endcase
    end
    if (advance && !op_factor_pass && op_group == 3'd4) begin
      rec_vel     <= held_vel;
      rec_res     <= held_res;
      rec_handoff <= held_handoff;
      rec_clear   <= held_clear;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      if (last_group)
        rec_valid <= 1'b1;
      else if (rec_ready)
        rec_valid <= 1'b0;
    end
  end

endmodule
