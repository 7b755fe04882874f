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
  output reg [LANES*18-1:0]  control,
  output reg [34:0]          write,
  output reg [LANES-1:0]     busy,
  output wire                thrust_load,
  output wire                curr_load,
  output wire                volt_release
);

  reg       running;
  reg [6:0] cycle;
  reg       volt_last;
  reg       step_end;

  // thrust is the last destination of the table
  wire thrust_write = write[34];

  // backpressure
  // A full current register holds the whole step at its last cycle. The stall
  // comes from registers only, so the ready inputs reach no clock gate. The thrust
  // register needs no stall, because a step starts only once the previous thrust
  // has been taken.
  wire stall = step_end & curr_full;

  assign advance = running & ~stall;
  assign thrust_load = advance & thrust_write;
  assign curr_load = running & step_end & ~curr_full;
  assign volt_release = advance & volt_last;

  // step start
  wire factors_there = ~rec_handoff | delivered;
  wire free = ~running | curr_load;

  assign rec_ready = run & volt_full & factors_there & ~thrust_full & free;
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
  wire [LANES*18-1:0] table_control;
  wire [34:0]         table_write;
  wire [LANES-1:0]    table_busy;
  wire                table_volt;
  wire                table_end;

  lmm_lane_schedule #(
    .LANES (LANES)
  ) u_schedule (
    .cycle        (cycle_next),
    .control      (table_control),
    .write        (table_write),
    .busy         (table_busy),
    .volt_release (table_volt),
    .step_end     (table_end)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 7'd0;
      control <= {LANES*18{1'b0}};
      write <= 35'd0;
      busy <= {LANES{1'b0}};
      volt_last <= 1'b0;
      step_end <= 1'b0;
    end else begin
      running <= running_next;
      cycle <= cycle_next;
      control <= running_next ? table_control : {LANES*18{1'b0}};
      write <= running_next ? table_write : 35'd0;
      busy <= running_next ? table_busy : {LANES{1'b0}};
      volt_last <= running_next & table_volt;
      step_end <= running_next & table_end;
    end
  end

endmodule
