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

  integer phase;

  // sequencer
  reg                  volt_full;
  wire                 delivered;
  wire                 start;
  wire                 advance;
  wire [LANES*18-1:0]  control;
  wire [34:0]          write;
  wire [LANES-1:0]     busy;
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
  wire [35*24-1:0] write_data;
  wire [34:0]      write_enable = advance ? write : 35'd0;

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

  // operand sources, in the order of the schedule table
  wire [31*24-1:24] a_source;
  wire [51*24-1:24] b_source;

  generate
    for (p = 0; p < 6; p = p + 1) begin : vectors
      assign a_source[24*(1 + p) +: 24] = current[p];
      assign a_source[24*(7 + p) +: 24] = derivative[p];
      assign a_source[24*(13 + p) +: 24] = rho[p];
      assign a_source[24*(24 + p) +: 24] = {{3{volt[16*p + 15]}}, volt[16*p +: 16], 5'd0};
      assign b_source[24*(1 + p) +: 24] = record_g[24*p +: 24];
      assign b_source[24*(7 + p) +: 24] = record_dl[24*p +: 24];
      assign b_source[24*(13 + p) +: 24] = record_k[24*p +: 24];
      assign b_source[24*(19 + p) +: 24] = gamma[p];
      assign b_source[24*(42 + p) +: 24] = mantissa[24*p +: 24];
    end
    for (p = 1; p < 6; p = p + 1) begin : forward_vector
      assign a_source[24*(18 + p) +: 24] = forward[p];
    end
    for (p = 0; p < 15; p = p + 1) begin : factor_entry
      assign b_source[24*(27 + p) +: 24] = factor[24*p +: 24];
    end
  endgenerate

  assign a_source[24*30 +: 24] = record_vel;
  assign b_source[24*25 +: 24] = {{3{record_res[15]}}, record_res[15:0], 5'd0};
  assign b_source[24*26 +: 24] = {{3{record_res[31]}}, record_res[31:16], 5'd0};
  assign b_source[24*48 +: 24] = step_scale;
  assign b_source[24*49 +: 24] = 24'h100000;
  assign b_source[24*50 +: 24] = 24'h800000;

  // operand selection and result routing of the table
  wire [LANES*24-1:0] operand_a;
  wire [LANES*24-1:0] operand_b;
  wire [LANES*6-1:0]  a_select;
  wire [LANES*6-1:0]  b_select;

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : select
      assign a_select[6*k +: 6] = control[18*k + 11 +: 6];
      assign b_select[6*k +: 6] = control[18*k + 5 +: 6];
    end
  endgenerate

  lmm_lane_routing #(
    .LANES (LANES)
  ) u_routing (
    .a_select   (a_select),
    .b_select   (b_select),
    .a_source   (a_source),
    .b_source   (b_source),
    .result     (result),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .write_data (write_data)
  );

  // lanes
  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      wire [4:0] word = control[18*k +: 5];
      reg  [4:0] shift;

      // left shift of the reciprocal that goes with a mantissa operand
      always @(*) begin
        case (k == 0 ? b_select[6*k +: 6] : 6'd0)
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
        .issue     (control[18*k + 17]),
        .operand_a (operand_a[24*k +: 24]),
        .operand_b (operand_b[24*k +: 24]),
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
