module lmm_lanes #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         run,
  input  wire [23:0]  dt,

  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [23:0]  rec_vel,
  input  wire [31:0]  rec_res,
  input  wire [143:0] rec_dl,
  input  wire [143:0] rec_g,
  input  wire [143:0] rec_k,
  input  wire         rec_handoff,
  input  wire [1:0]   rec_clear,

  input  wire         fs_we,
  input  wire [4:0]   fs_addr,
  input  wire [28:0]  fs_data,
  input  wire         fs_done,
  output wire         fs_ready,

  input  wire         cnv_volt_valid,
  output wire         cnv_volt_ready,
  input  wire [95:0]  cnv_volt_data,
  output reg          cnv_curr_valid,
  input  wire         cnv_curr_ready,
  output reg  [143:0] cnv_curr_data,
  output reg          mech_thrust_valid,
  input  wire         mech_thrust_ready,
  output reg  [23:0]  mech_thrust_data,
  output reg          step_done
);

  // write strobes of the schedule table
  localparam WRITE_I = 0;
  localparam WRITE_D = 6;
  localparam WRITE_R = 12;
  localparam WRITE_Y = 17;
  localparam WRITE_Z = 23;
  localparam WRITE_GAMMA = 28;
  localparam WRITE_THRUST = 34;

  integer source_index;
  integer phase;

  // sequencer
  reg                  volt_full;
  wire                 delivered;
  wire                 start;
  wire                 advance;
  wire [LANES*18-1:0]  control;
  wire [34:0]          write;
  wire [LANES-1:0]     busy;
  wire [104:0]         writer;
  wire [LANES*37-1:0]  a_used;
  wire [LANES*57-1:0]  b_used;
  wire                 thrust_load;
  wire                 curr_load;
  wire                 volt_release;

  lmm_step_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .rec_valid    (rec_valid),
    .rec_handoff  (rec_handoff),
    .rec_ready    (rec_ready),
    .volt_full    (volt_full),
    .delivered    (delivered),
    .thrust_full  (mech_thrust_valid),
    .curr_full    (cnv_curr_valid),
    .start        (start),
    .advance      (advance),
    .control      (control),
    .write        (write),
    .busy         (busy),
    .writer       (writer),
    .a_used       (a_used),
    .b_used       (b_used),
    .thrust_load  (thrust_load),
    .curr_load    (curr_load),
    .volt_release (volt_release)
  );

  // factor store
  wire [359:0] factor;
  wire [143:0] mantissa;
  wire [29:0]  exponent;

  lmm_factor_store u_factor_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .fs_we     (fs_we),
    .fs_addr   (fs_addr),
    .fs_data   (fs_data),
    .fs_done   (fs_done),
    .fs_ready  (fs_ready),
    .swap      (start & rec_handoff),
    .delivered (delivered),
    .factor    (factor),
    .mantissa  (mantissa),
    .exponent  (exponent)
  );

  // voltage port register
  reg        volt_open;
  reg [95:0] volt;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volt_open <= 1'b0;
    end else begin
      volt_open <= 1'b1;
    end
  end

  assign cnv_volt_ready = volt_open & run & ~volt_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      volt_full <= 1'b0;
    end else if (cnv_volt_valid && cnv_volt_ready) begin
      volt_full <= 1'b1;
    end else if (volt_release) begin
      volt_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cnv_volt_valid && cnv_volt_ready) begin
      volt <= cnv_volt_data;
    end
  end

  // step record, taken at the start
  reg [143:0] record_dl;
  reg [143:0] record_g;
  reg [143:0] record_k;
  reg [23:0]  record_vel;
  reg [31:0]  record_res;
  reg [23:0]  step_scale;

  always @(posedge clk) begin
    if (start) begin
      record_dl <= rec_dl;
      record_g <= rec_g;
      record_k <= rec_k;
      record_vel <= rec_vel;
      record_res <= rec_res;
      step_scale <= dt;
    end
  end

  // lane results
  wire [LANES*24-1:0] result;

  // state and intermediate vectors
  // The scaled vector z shares the registers of rho, whose last read comes first.
  reg [23:0] current [0:5];
  reg [23:0] derivative [0:5];
  reg [23:0] rho [0:5];
  reg [23:0] forward [1:5];
  reg [23:0] gamma [0:5];

  // result writes
  // The table places each result on a fixed lane, so every destination takes
  // one lane's result without a merge.
  wire [35*24-1:0] write_data;
  wire [34:0]      write_enable = advance ? write : 35'd0;

  genvar r;
  generate
    for (r = 0; r < 35; r = r + 1) begin : destination
      assign write_data[24*r +: 24] = result[24*writer[3*r +: 3] +: 24];
    end
  endgenerate

  // currents and derivatives, cleared for an incoming slot at the start
  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : state
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          current[p] <= 24'd0;
          derivative[p] <= 24'd0;
        end else if (start && rec_clear[p / 3]) begin
          current[p] <= 24'd0;
          derivative[p] <= 24'd0;
        end else begin
          if (write_enable[WRITE_I + p]) begin
            current[p] <= write_data[24*(WRITE_I + p) +: 24];
          end
          if (write_enable[WRITE_D + p]) begin
            derivative[p] <= write_data[24*(WRITE_D + p) +: 24];
          end
        end
      end

      always @(posedge clk) begin
        if (write_enable[WRITE_GAMMA + p]) begin
          gamma[p] <= write_data[24*(WRITE_GAMMA + p) +: 24];
        end
      end
    end
    for (p = 0; p < 5; p = p + 1) begin : rho_state
      always @(posedge clk) begin
        if (write_enable[WRITE_R + p]) begin
          rho[p] <= write_data[24*(WRITE_R + p) +: 24];
        end else if (write_enable[WRITE_Z + p]) begin
          rho[p] <= write_data[24*(WRITE_Z + p) +: 24];
        end
      end
    end
    for (p = 1; p < 6; p = p + 1) begin : forward_state
      always @(posedge clk) begin
        if (write_enable[WRITE_Y + p]) begin
          forward[p] <= write_data[24*(WRITE_Y + p) +: 24];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (write_enable[WRITE_R + 5]) begin
      rho[5] <= write_data[24*(WRITE_R + 5) +: 24];
    end
  end

  // operand a sources, in the order of the schedule table
  wire [23:0] a_source [0:36];
  // operand b sources
  wire [23:0] b_source [0:56];

  assign a_source[0] = 24'd0;
  assign b_source[0] = 24'd0;

  genvar k;
  generate
    for (p = 0; p < 6; p = p + 1) begin : vectors
      assign a_source[1 + p] = current[p];
      assign a_source[7 + p] = derivative[p];
      assign a_source[13 + p] = rho[p];
      assign a_source[24 + p] = {{3{volt[16*p + 15]}}, volt[16*p +: 16], 5'd0};
      assign b_source[1 + p] = record_g[24*p +: 24];
      assign b_source[7 + p] = record_dl[24*p +: 24];
      assign b_source[13 + p] = record_k[24*p +: 24];
      assign b_source[19 + p] = gamma[p];
      assign b_source[42 + p] = mantissa[24*p +: 24];
    end
    for (p = 1; p < 6; p = p + 1) begin : forward_vector
      assign a_source[18 + p] = forward[p];
    end
    for (p = 0; p < 15; p = p + 1) begin : factor_entry
      assign b_source[27 + p] = factor[24*p +: 24];
    end
    for (k = 0; k < 6; k = k + 1) begin : bypass
      if (k < LANES) begin : used
        assign a_source[31 + k] = result[24*k +: 24];
        assign b_source[51 + k] = result[24*k +: 24];
      end else begin : unused
        assign a_source[31 + k] = 24'd0;
        assign b_source[51 + k] = 24'd0;
      end
    end
  endgenerate

  assign a_source[30] = record_vel;
  assign b_source[25] = {{3{record_res[15]}}, record_res[15:0], 5'd0};
  assign b_source[26] = {{3{record_res[31]}}, record_res[31:16], 5'd0};
  assign b_source[48] = step_scale;
  assign b_source[49] = 24'h100000;
  assign b_source[50] = 24'h800000;

  // lanes
  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      wire [17:0] word = control[18*k +: 18];
      wire [5:0]  a_select = word[16:11];
      wire [5:0]  b_select = word[10:5];
      reg  [23:0] operand_a;
      reg  [23:0] operand_b;
      reg  [4:0]  shift;

      // Only the sources that this lane reads in the table are wired, which
      // keeps each operand multiplexer near half of the full set.
      always @(*) begin
        operand_a = 24'd0;
        for (source_index = 0; source_index < 37; source_index = source_index + 1) begin
          if (a_used[37*k + source_index] && a_select == source_index[5:0]) begin
            operand_a = operand_a | a_source[source_index];
          end
        end
      end

      always @(*) begin
        operand_b = 24'd0;
        for (source_index = 0; source_index < 57; source_index = source_index + 1) begin
          if (b_used[57*k + source_index] && b_select == source_index[5:0]) begin
            operand_b = operand_b | b_source[source_index];
          end
        end
      end

      // left shift of the reciprocal that goes with a mantissa operand
      always @(*) begin
        case (k == 0 ? b_select : 6'd0)
          6'd42: shift = exponent[4:0];
          6'd43: shift = exponent[9:5];
          6'd44: shift = exponent[14:10];
          6'd45: shift = exponent[19:15];
          6'd46: shift = exponent[24:20];
          6'd47: shift = exponent[29:25];
          default: shift = 5'd0;
        endcase
      end

      lmm_lane #(
        .SCALE (k == 0)
      ) u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (busy[k] & advance),
        .issue     (word[17]),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .subtract  (word[4]),
        .double    (word[3]),
        .first     (word[2]),
        .kind      (word[1:0]),
        .shift     (shift),
        .result    (result[24*k +: 24])
      );
    end
  endgenerate

  // thrust port register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mech_thrust_valid <= 1'b0;
    end else if (thrust_load) begin
      mech_thrust_valid <= 1'b1;
    end else if (mech_thrust_ready) begin
      mech_thrust_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (thrust_load) begin
      mech_thrust_data <= write_data[24*WRITE_THRUST +: 24];
    end
  end

  // current port register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnv_curr_valid <= 1'b0;
      step_done <= 1'b0;
    end else begin
      step_done <= curr_load;
      if (curr_load) begin
        cnv_curr_valid <= 1'b1;
      end else if (cnv_curr_ready) begin
        cnv_curr_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (curr_load) begin
      for (phase = 0; phase < 6; phase = phase + 1) begin
        cnv_curr_data[24*phase +: 24] <= current[phase];
      end
    end
  end

endmodule
