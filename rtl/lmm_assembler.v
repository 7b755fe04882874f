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

  assign samp_ready = !in_full;

  wire take_samples = samp_valid && !in_full;

  // clock gate, open from the sample transfer until the last product is written
  wire gclk;
  wire gate_enable = samp_valid || in_full || op_valid;

  lmm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // end-effect factor of each slot, formed as the samples are taken
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] factor_product_0 = $signed(samp_entry[15:0]) * $signed(samp_exit[15:0]) + 32'sd16384;
  wire signed [31:0] factor_product_1 = $signed(samp_entry[31:16]) * $signed(samp_exit[31:16]) + 32'sd16384;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        [16:0] factor_round_0   = factor_product_0[31:15];
  wire        [16:0] factor_round_1   = factor_product_1[31:15];

  wire [15:0] factor_0 = (factor_round_0[16] != factor_round_0[15]) ? {factor_round_0[16], {15{!factor_round_0[16]}}} : factor_round_0[15:0];
  wire [15:0] factor_1 = (factor_round_1[16] != factor_round_1[15]) ? {factor_round_1[16], {15{!factor_round_1[16]}}} : factor_round_1[15:0];

  // input registers
  reg [15:0] end_factor [0:1];
  reg [47:0] held_ind;
  reg [95:0] held_slope;
  reg [95:0] held_thr;
  reg [23:0] held_vel;
  reg [31:0] held_res;
  reg        held_handoff;
  reg [1:0]  held_clear;

  always @(posedge gclk) begin
    if (take_samples) begin
      end_factor[0] <= factor_0;
      end_factor[1] <= factor_1;
      held_ind      <= samp_ind[95:48];
      held_slope    <= samp_slope;
      held_thr      <= samp_thr;
      held_vel      <= samp_vel;
      held_res      <= samp_res;
      held_handoff  <= samp_handoff;
      held_clear    <= samp_clear;
    end
  end

  // product groups: slot 0 dL, G, K, then slot 1 dL, G, K
  reg  [2:0]  op_group;
  reg  [15:0] op_sample [0:2];

  wire rec_open = !rec_valid || rec_ready;
  wire advance  = op_valid && (op_group != 3'd0 || rec_open);
  wire last_group = advance && (op_group == 3'd5);

  wire [2:0] next_group = op_group + 3'd1;

  reg [47:0] next_samples;

  always @(*) begin
    case (next_group)
      3'd1:    next_samples = held_slope[47:0];
      3'd2:    next_samples = held_thr[47:0];
      3'd3:    next_samples = held_ind;
      3'd4:    next_samples = held_slope[95:48];
      default: next_samples = held_thr[95:48];
    endcase
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_full  <= 1'b0;
      op_valid <= 1'b0;
      op_group <= 3'd0;
    end else begin
      if (advance) begin
        op_group <= next_group;
        if (op_group == 3'd4)
          in_full <= 1'b0;
        if (op_group == 3'd5)
          op_valid <= 1'b0;
      end
      if (take_samples) begin
        in_full  <= 1'b1;
        op_valid <= 1'b1;
        op_group <= 3'd0;
      end
    end
  end

  always @(posedge gclk) begin
    if (advance) begin
      op_sample[0] <= next_samples[15:0];
      op_sample[1] <= next_samples[31:16];
      op_sample[2] <= next_samples[47:32];
    end
    if (take_samples) begin
      op_sample[0] <= samp_ind[15:0];
      op_sample[1] <= samp_ind[31:16];
      op_sample[2] <= samp_ind[47:32];
    end
  end

  // factor times sample, rounded to Q4.20
  wire [15:0] op_factor = (op_group < 3'd3) ? end_factor[0] : end_factor[1];

  // the bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] scaled_0 = $signed(op_factor) * $signed(op_sample[0]) + 32'sd512;
  wire signed [31:0] scaled_1 = $signed(op_factor) * $signed(op_sample[1]) + 32'sd512;
  wire signed [31:0] scaled_2 = $signed(op_factor) * $signed(op_sample[2]) + 32'sd512;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [71:0] group_result = {{2{scaled_2[31]}}, scaled_2[31:10], {2{scaled_1[31]}}, scaled_1[31:10], {2{scaled_0[31]}}, scaled_0[31:10]};

  // step record
  always @(posedge gclk) begin
    if (advance) begin
      case (op_group)
        3'd0:    rec_dl[71:0]   <= group_result;
        3'd1:    rec_g[71:0]    <= group_result;
        3'd2:    rec_k[71:0]    <= group_result;
        3'd3:    rec_dl[143:72] <= group_result;
        3'd4:    rec_g[143:72]  <= group_result;
        default: rec_k[143:72]  <= group_result;
      endcase
    end
    if (advance && op_group == 3'd4) begin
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
