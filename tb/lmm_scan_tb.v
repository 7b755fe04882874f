`timescale 1ns / 1ps

module lmm_scan_tb;

  localparam CHAINS = 20;
  localparam CYCLES = 1400;
  localparam HALF = 20.0;

  reg clk;
  reg ring_clk;
  reg [19:0] scan_in;
  wire [19:0] scan_out;

  reg [23:0] chain_info [0:CHAINS-1];
  reg [CYCLES-1:0] sent [0:CHAINS-1];
  reg [CYCLES-1:0] seen [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer cycle [0:1];
  integer length;
  integer chain;
  integer k;
  integer delay;
  integer measured;
  integer errors;
  integer misses;
  integer longest;
  integer cycles;
  reg invert;

  lmm dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .mech_state_valid  (1'b0),
    .mech_state_ready  (),
    .mech_state_pos    (32'd0),
    .mech_state_vel    (24'd0),
    .mech_thrust_valid (),
    .mech_thrust_ready (1'b0),
    .mech_thrust_data  (),
    .cnv_volt_valid    (1'b0),
    .cnv_volt_ready    (),
    .cnv_volt_data     (96'd0),
    .cnv_curr_valid    (),
    .cnv_curr_ready    (1'b0),
    .cnv_curr_data     (),
    .ring_in_valid     (1'b0),
    .ring_in_ready     (),
    .ring_in_data      (32'd0),
    .ring_out_valid    (),
    .ring_out_ready    (1'b0),
    .ring_out_data     (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // both clocks at 25 MHz, ring_clk a quarter period behind
  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(HALF / 2.0);
    forever #(HALF) ring_clk = ~ring_clk;
  end

  // chain table from the trace: length in bits 23:8, clock (1 for ring_clk) in bit 4, inversion in bit 0
  initial begin
    $readmemh("chains.hex", chain_info);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_info[chain] === 1'bx)
        chain_info[chain] = 24'd0;
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ 32'h1;
      if (chain_info[chain][23:8] > longest)
        longest = chain_info[chain][23:8];
    end

    // the pattern runs 300 bits past the longest chain
    cycles = longest + 300;
    if (cycles > CYCLES) begin
      $display("scan-shift: MISS longest chain %0d does not fit %0d cycles", longest, CYCLES);
      $finish;
    end
    scan_in = 20'd0;
    cycle[0] = 0;
    cycle[1] = 0;
  end

  // sample scan_out and drive the next scan_in bit on the falling edge of the chain's clock
  task shift_edge;
    input integer domain;
    integer index;
    begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (chain_info[index][4] == domain && cycle[domain] < cycles) begin
          seen[index][cycle[domain]] = scan_out[index];
          lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
          sent[index][cycle[domain]] = lfsr[index][0];
          scan_in[index] = lfsr[index][0];
        end
      end
      cycle[domain] = cycle[domain] + 1;
    end
  endtask

  always @(negedge clk)
    shift_edge(0);

  always @(negedge ring_clk)
    shift_edge(1);

  // compare each scan_out with its scan_in delayed by the traced length
  initial begin
    wait (cycle[0] >= cycles && cycle[1] >= cycles);
    misses = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_info[chain][23:8];
      invert = chain_info[chain][0];
      errors = 0;
      if (length > 0)
        for (k = 0; k + length < cycles; k = k + 1)
          if (seen[chain][k + length] !== (sent[chain][k] ^ invert))
            errors = errors + 1;

      // a pseudo-random pattern fits one delay only, so the search runs for a miss alone
      measured = errors == 0 && length > 0 ? length : -1;
      for (delay = 1; delay < cycles - 100 && measured < 0; delay = delay + 1) begin
        k = 0;
        while (k + delay < cycles && seen[chain][k + delay] === (sent[chain][k] ^ invert))
          k = k + 1;
        if (k + delay == cycles)
          measured = delay;
      end

      if (length == 0) begin
        $display("chain %2d MISS not traced, shifts with delay %0d", chain, measured);
        misses = misses + 1;
      end else if (errors != 0 || measured != length) begin
        $display("chain %2d MISS traced %0d, %0d of %0d bits differ, shifts with delay %0d", chain, length, errors, cycles - length, measured);
        misses = misses + 1;
      end else begin
        $display("chain %2d ok   %0d cells on %s, %0d bits compared", chain, length, chain_info[chain][4] ? "ring_clk" : "clk", cycles - length);
      end
    end
    $display("scan-shift: %0d of %0d chains miss, %0d shift cycles", misses, CHAINS, cycles);
    $finish;
  end

endmodule
