module lmm_step_sequencer #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                run,
  input  wire                rec_valid,
  input  wire                rec_handoff,
  output wire                rec_ready,
  input  wire                volt_full,
  input  wire                delivered,
  input  wire                thrust_full,
  input  wire                curr_full,
  output wire                start,
  output wire                advance,
  output reg [LANES*24-1:0]  control,
  output reg [LANES-1:0]     busy,
  output wire                thrust_load,
  output wire                curr_load,
  output wire                volt_release
);

  reg       running;
  reg [6:0] cycle;
  reg       thrust_write;
  reg       volt_last;
  reg       step_end;

  // backpressure
  // A full output register holds the whole step at the cycle that would fill it
  // again. The stall comes from registers only, so the ready inputs reach no
  // clock gate.
  wire stall = (thrust_write & thrust_full) | (step_end & curr_full);

  assign advance = running & ~stall;
  assign thrust_load = running & thrust_write & ~thrust_full;
  assign curr_load = running & step_end & ~curr_full;
  assign volt_release = advance & volt_last;

  // step start
  wire factors_there = ~rec_handoff | delivered;
  wire free = ~running | curr_load;

  assign rec_ready = run & volt_full & factors_there & free;
  assign start = rec_valid & rec_ready;

  // cycle count
  reg       running_next;
  reg [6:0] cycle_next;

  always @(*) begin
    running_next = running;
    cycle_next = cycle;
    if (start) begin
      running_next = 1'b1;
      cycle_next = 7'd0;
    end else if (curr_load) begin
      running_next = 1'b0;
      cycle_next = 7'd0;
    end else if (advance) begin
      cycle_next = cycle + 7'd1;
    end
  end

  // schedule table, looked up one cycle ahead
  wire [LANES*24-1:0] table_control;
  wire [LANES-1:0]    table_busy;
  wire                table_thrust;
  wire                table_volt;
  wire                table_end;

  lmm_lane_schedule #(
    .LANES (LANES)
  ) u_schedule (
    .cycle        (cycle_next),
    .control      (table_control),
    .busy         (table_busy),
    .thrust_write (table_thrust),
    .volt_release (table_volt),
    .step_end     (table_end)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 7'd0;
      control <= {LANES*24{1'b0}};
      busy <= {LANES{1'b0}};
      thrust_write <= 1'b0;
      volt_last <= 1'b0;
      step_end <= 1'b0;
    end else begin
      running <= running_next;
      cycle <= cycle_next;
      control <= running_next ? table_control : {LANES*24{1'b0}};
      busy <= running_next ? table_busy : {LANES{1'b0}};
      thrust_write <= running_next & table_thrust;
      volt_last <= running_next & table_volt;
      step_end <= running_next & table_end;
    end
  end

endmodule
