`timescale 1ns / 1ps

module lmm_xcheck;

  localparam RING_CYCLES = 300;

  reg clk;
  reg ring_clk;
  reg rst_n;
  reg ring_rst_n;
  reg clk_released;
  reg ring_released;
  integer unknowns;
  integer checks;

  wire mech_state_ready;
  wire mech_thrust_valid;
  wire [23:0] mech_thrust_data;
  wire cnv_volt_ready;
  wire cnv_curr_valid;
  wire [143:0] cnv_curr_data;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [19:0] scan_out;

  // functional mode, every input idle and every output taken
  lmm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .mech_state_valid  (1'b0),
    .mech_state_ready  (mech_state_ready),
    .mech_state_pos    (32'd0),
    .mech_state_vel    (24'd0),
    .mech_thrust_valid (mech_thrust_valid),
    .mech_thrust_ready (1'b1),
    .mech_thrust_data  (mech_thrust_data),
    .cnv_volt_valid    (1'b0),
    .cnv_volt_ready    (cnv_volt_ready),
    .cnv_volt_data     (96'd0),
    .cnv_curr_valid    (cnv_curr_valid),
    .cnv_curr_ready    (1'b1),
    .cnv_curr_data     (cnv_curr_data),
    .ring_in_valid     (1'b0),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (32'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (1'b1),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  // clk 12.0 ns, ring_clk 50.0 ns
  initial begin
    clk = 1'b0;
    #6.0;
    forever #6.0 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #25.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // both resets low from the start for their functional minimums, released between edges
  initial begin
    $display("checked: mech_state_ready mech_thrust_valid cnv_volt_ready cnv_curr_valid ring_in_ready ring_out_valid");
    $display("checked while their valid is 1: mech_thrust_data cnv_curr_data ring_out_data");
    $display("not checked: scan_out (scan data, tied to 0 before the chains are stitched)");
    unknowns = 0;
    checks = 0;
    clk_released = 1'b0;
    ring_released = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #27.0;
    rst_n = 1'b1;
    clk_released = 1'b1;
    #126.0;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    repeat (RING_CYCLES) @(posedge ring_clk);
    $display("xcheck: %0d unknown values on control outputs at %0d edges checked, rst_n low 27 ns, ring_rst_n low 153 ns, run to %0t ps",
      unknowns, checks, $time);
    $finish;
  end

  task check;
    input value;
    input [8*20-1:0] name;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20)
          $display("unknown %0s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  // clk domain at both edges of clk after rst_n rises
  always @(posedge clk or negedge clk)
    if (clk_released) begin
      checks = checks + 1;
      check(mech_state_ready, "mech_state_ready");
      check(mech_thrust_valid, "mech_thrust_valid");
      check(cnv_volt_ready, "cnv_volt_ready");
      check(cnv_curr_valid, "cnv_curr_valid");
      if (mech_thrust_valid === 1'b1)
        check(^mech_thrust_data, "mech_thrust_data");
      if (cnv_curr_valid === 1'b1)
        check(^cnv_curr_data, "cnv_curr_data");
    end

  // ring side at both edges of ring_clk after ring_rst_n rises
  always @(posedge ring_clk or negedge ring_clk)
    if (ring_released) begin
      checks = checks + 1;
      check(ring_in_ready, "ring_in_ready");
      check(ring_out_valid, "ring_out_valid");
      if (ring_out_valid === 1'b1)
        check(^ring_out_data, "ring_out_data");
    end

endmodule
