module lmm_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        access,
  input  wire        write,
  input  wire [3:0]  index,
  input  wire [23:0] write_data,
  output reg  [31:0] read_data,

  input  wire        bank_check,
  input  wire        bank_slot,
  input  wire        bank_page,
  output wire        bank_refused,

  output reg         ctl_run,
  output reg  [7:0]  ctl_start_segment,
  output reg  [23:0] ctl_dt,
  output wire [1:0]  page_active,
  input  wire [1:0]  swap_req,
  input  wire [15:0] swap_segment,
  output wire [1:0]  swap_grant,

  input  wire        st_waiting,
  (* keep *)
  input  wire        st_refactor_busy,
  input  wire        st_pair_valid,
  input  wire [7:0]  st_lower_segment,
  (* keep *)
  input  wire        handoff_flag,
  input  wire        factor_delivered,
  input  wire        step_done
);

  localparam ID_VALUE = 32'h4C4D4D01;

  // page state
  reg [1:0] active;
  reg [1:0] commit_page0;
  reg [1:0] commit_page1;
  reg [7:0] segment_page0 [0:1];
  reg [7:0] segment_page1 [0:1];

  // tracker swap, decided on the state at the start of the cycle
  wire [1:0] standby_committed;
  wire [1:0] standby_match;
  wire [1:0] refused;
  wire [1:0] active_after;

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : slot
      assign standby_committed[s] = active[s] ? commit_page0[s] : commit_page1[s];
      assign standby_match[s]     = (active[s] ? segment_page0[s] : segment_page1[s]) == swap_segment[8*s+7:8*s];
      assign swap_grant[s]        = swap_req[s] && standby_committed[s] && standby_match[s];
      assign refused[s]           = swap_req[s] && !swap_grant[s];
      assign active_after[s]      = active[s] ^ swap_grant[s];
    end
  endgenerate

  assign page_active = active;

  // ring request, decided on the state after the swap
  wire write_request  = access && write;
  wire commit_write0  = write_request && (index == 4'd4);
  wire commit_write1  = write_request && (index == 4'd5);
  wire control_write  = write_request && (index == 4'd1);
  wire scale_write    = write_request && (index == 4'd2);
  wire status_write   = write_request && (index == 4'd3);

  assign bank_refused = (bank_page == active_after[bank_slot]);

  wire bank_accepted = bank_check && !bank_refused;

  // configuration registers on a gated clock, also open during reset. Flip-flop
  // models clear only when the reset falls or at a clock edge, and a synchronized
  // reset that starts low never falls
  wire config_enable = write_request || bank_check || (|swap_grant) || !rst_n;
  wire config_clk;

  lmm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_run           <= 1'b0;
      ctl_start_segment <= 8'd0;
      ctl_dt            <= 24'd0;
    end else begin
      if (control_write) begin
        ctl_run           <= write_data[0];
        ctl_start_segment <= write_data[15:8];
      end
      if (scale_write)
        ctl_dt <= write_data[23:0];
    end
  end

  wire [1:0] commit_write = {commit_write1, commit_write0};

  integer i;

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 2'b00;
      commit_page0     <= 2'b00;
      commit_page1     <= 2'b00;
      segment_page0[0] <= 8'd0;
      segment_page0[1] <= 8'd0;
      segment_page1[0] <= 8'd0;
      segment_page1[1] <= 8'd0;
    end else begin
      active <= active_after;
      for (i = 0; i < 2; i = i + 1) begin
        if (commit_write[i] && active_after[i]) begin
          commit_page0[i]  <= 1'b1;
          segment_page0[i] <= write_data[7:0];
        end else if (bank_accepted && (bank_slot == i[0]) && !bank_page) begin
          commit_page0[i] <= 1'b0;
        end
        if (commit_write[i] && !active_after[i]) begin
          commit_page1[i]  <= 1'b1;
          segment_page1[i] <= write_data[7:0];
        end else if (bank_accepted && (bank_slot == i[0]) && bank_page) begin
          commit_page1[i] <= 1'b0;
        end
      end
    end
  end

  // status
  reg       reset_seen;
  reg       table_miss;
  reg       write_refused;
  reg [7:0] miss_segment;

  wire       miss_now          = |refused;
  wire [7:0] miss_segment_now  = refused[0] ? swap_segment[7:0] : swap_segment[15:8];
  wire       refusal_now       = bank_check && bank_refused;

  // a write of one clears after a set in the same cycle, which the next refused swap repeats
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen    <= 1'b1;
      table_miss    <= 1'b0;
      write_refused <= 1'b0;
      miss_segment  <= 8'd0;
    end else begin
      if (miss_now)
        miss_segment <= miss_segment_now;
      if (status_write && write_data[0])
        reset_seen <= 1'b0;
      if (status_write && write_data[1])
        table_miss <= 1'b0;
      else if (miss_now)
        table_miss <= 1'b1;
      if (status_write && write_data[2])
        write_refused <= 1'b0;
      else if (refusal_now)
        write_refused <= 1'b1;
    end
  end

  // event counters
  reg [31:0] step_count;
  reg [31:0] handoff_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count    <= 32'd0;
      handoff_count <= 32'd0;
    end else begin
      if (step_done)
        step_count <= step_count + 32'd1;
      if (handoff_flag)
        handoff_count <= handoff_count + 32'd1;
    end
  end

  // refactorization time. A handoff is flagged only while the interpolator is idle, and
  // the interpolator stays busy with a handoff step until one of the refactorization
  // unit's two coupling buffers is free; a buffer is freed in the cycle of its set's
  // delivery. So at most three flags are undelivered at once (two in the buffers and
  // one waiting in the interpolator), and sets are delivered in the order of their flags.
  // Each of the three gets a timer; timer 0 is the oldest.
  reg [1:0] in_flight;
  reg [7:0] timer [0:2];
  reg [7:0] last_cycles;
  reg [7:0] largest_cycles;

  wire       delivered = factor_delivered && (in_flight != 2'd0);
  wire [1:0] kept      = in_flight - {1'b0, delivered};

  integer t;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight      <= 2'd0;
      last_cycles    <= 8'd0;
      largest_cycles <= 8'd0;
      for (t = 0; t < 3; t = t + 1)
        timer[t] <= 8'd0;
    end else begin
      if (delivered) begin
        last_cycles <= timer[0];
        if (timer[0] > largest_cycles)
          largest_cycles <= timer[0];
      end
      // the timers move down one place at a delivery, and each counts on, saturating
      for (t = 0; t < 3; t = t + 1) begin
        if (delivered && t < 2)
          timer[t] <= (timer[t + 1] == 8'd255) ? 8'd255 : timer[t + 1] + 8'd1;
        else
          timer[t] <= (timer[t] == 8'd255) ? 8'd255 : timer[t] + 8'd1;
      end
      // a flag starts the first free timer at 1
      if (handoff_flag)
        timer[kept] <= 8'd1;
      in_flight <= kept + {1'b0, handoff_flag};
    end
  end

  // read data, page and status fields after the swap of the same cycle
  wire [7:0] slot0_active_segment  = active_after[0] ? segment_page1[0] : segment_page0[0];
  wire [7:0] slot0_standby_segment = active_after[0] ? segment_page0[0] : segment_page1[0];
  wire       slot0_active_commit   = active_after[0] ? commit_page1[0] : commit_page0[0];
  wire       slot0_standby_commit  = active_after[0] ? commit_page0[0] : commit_page1[0];
  wire [7:0] slot1_active_segment  = active_after[1] ? segment_page1[1] : segment_page0[1];
  wire [7:0] slot1_standby_segment = active_after[1] ? segment_page0[1] : segment_page1[1];
  wire       slot1_active_commit   = active_after[1] ? commit_page1[1] : commit_page0[1];
  wire       slot1_standby_commit  = active_after[1] ? commit_page0[1] : commit_page1[1];

  wire [7:0] miss_segment_read = miss_now ? miss_segment_now : miss_segment;

  always @(*) begin
    case (index)
      4'd0:    read_data = ID_VALUE;
      4'd1:    read_data = {16'd0, ctl_start_segment, 7'd0, ctl_run};
      4'd2:    read_data = {8'd0, ctl_dt};
      4'd3:    read_data = {8'd0, st_lower_segment, miss_segment_read, 1'b0, st_pair_valid, st_refactor_busy, st_waiting, 1'b0, write_refused, table_miss || miss_now, reset_seen};
      4'd4:    read_data = {8'd0, slot0_active_segment, slot0_standby_segment, 5'd0, slot0_active_commit, slot0_standby_commit, active_after[0]};
      4'd5:    read_data = {8'd0, slot1_active_segment, slot1_standby_segment, 5'd0, slot1_active_commit, slot1_standby_commit, active_after[1]};
      4'd6:    read_data = step_count;
      4'd7:    read_data = handoff_count;
      4'd8:    read_data = {16'd0, largest_cycles, last_cycles};
      default: read_data = 32'd0;
    endcase
  end

endmodule
