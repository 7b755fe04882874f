module lmm_tracker (
  input  wire        clk,
  input  wire        rst_n,
  // the tracker runs on the free clock and has no gate to open in shift
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire        mech_state_valid,
  output wire        mech_state_ready,
  input  wire [31:0] mech_state_pos,
  input  wire [23:0] mech_state_vel,

  input  wire        run,
  input  wire [7:0]  start_segment,

  output wire [1:0]  swap_req,
  output reg  [15:0] swap_segment,
  input  wire [1:0]  swap_grant,

  output wire        seg_rd_en,
  output wire [7:0]  seg_rd_addr,
  input  wire [31:0] seg_rd_data,

  output wire        waiting,
  output reg         pair_valid,
  output reg  [7:0]  lower_segment,
  output wire        handoff_flag,

  output reg         step_valid,
  input  wire        step_ready,
  output reg  [31:0] step_pos,
  output reg  [23:0] step_vel,
  output reg  [31:0] step_start,
  output reg  [33:0] step_end,
  output reg  [31:0] step_res,
  output reg         step_handoff,
  output reg  [1:0]  step_clear,
  output reg         step_lower_slot
);

  // mech_state port register
  reg        port_open;
  reg        port_full;
  reg [31:0] port_pos;
  reg [23:0] port_vel;

  assign mech_state_ready = run && port_open && !port_full;

  wire take_state = mech_state_valid && mech_state_ready;

  // step job state
  reg        busy;
  reg        first;
  reg [7:0]  base;
  reg [2:0]  issue_count;
  reg        issuing;
  reg [4:0]  have;
  reg        above_hit;
  reg        below_hit;
  reg        resolved;
  reg        move_up;
  reg        move_down;
  reg [1:0]  swap_pending;

  // words k-1 to k+3 of u_table_seg, offsets widened for the end of segment 255
  reg [16:0] word_offset [0:4];
  reg [15:0] word_res    [0:4];

  wire start_job = port_full && !busy;

  wire [7:0] start_base = (start_segment == 8'd255) ? 8'd254 : start_segment;

  // read issue, order k, k+1, k+2, k+3, k-1, the first read in the cycle the job starts
  wire       job_first = start_job ? !pair_valid : first;
  wire [7:0] job_base  = (start_job && !pair_valid) ? start_base : base;
  wire [2:0] job_count = start_job ? 3'd0 : issue_count;

  wire [2:0] issue_word = (job_count == 3'd4) ? 3'd0 : job_count + 3'd1;
  wire [8:0] issue_segment = {1'b0, job_base} + {6'd0, issue_word} - 9'd1;

  // a word that is past the end of the track or not needed is marked present without a read
  wire issue_end   = (issue_segment == 9'd256);
  wire issue_range = !issue_segment[8];
  wire issue_need  = !job_first || (issue_word != 3'd0 && issue_word != 3'd4);
  wire issue_active = start_job || issuing;
  wire issue_read  = issue_active && issue_range && issue_need;
  wire issue_skip  = issue_active && !issue_read;

  assign seg_rd_en   = issue_read;
  assign seg_rd_addr = issue_segment[7:0];

  // read return, three cycles after issue
  reg [2:0] return_valid;
  reg [2:0] return_word [0:2];

  wire [15:0] return_offset = seg_rd_data[31:16];
  wire [15:0] position_high = port_pos[31:16];

  // pair decision
  wire can_move_up   = (base <= 8'd253);
  wire can_move_down = (base != 8'd0);
  wire decide_up     = !first && above_hit && can_move_up;
  wire decide_down   = !first && !decide_up && below_hit && can_move_down;
  wire decide_now    = busy && !resolved && (first || have[2]);

  wire [7:0] swap_segment_up   = base + 8'd2;
  wire [7:0] swap_segment_down = base - 8'd1;
  wire [7:0] base_next         = base + 8'd1;

  // swaps wait for an idle interpolator, so no step still reads the page that is swapped out
  wire swap_open = step_ready && !step_valid;

  assign swap_req = swap_pending & {2{swap_open}};

  wire [1:0] swap_taken  = swap_req & swap_grant;
  wire [1:0] swap_remain = swap_pending & ~swap_taken;

  assign waiting      = |(swap_req & ~swap_grant);
  assign handoff_flag = (swap_pending != 2'b00) && (swap_remain == 2'b00);

  // words of the step's pair (k', k'+1), k' = k + move
  wire [2:0] pick_low  = move_up ? 3'd2 : (move_down ? 3'd0 : 3'd1);
  wire [2:0] pick_high = pick_low + 3'd1;
  wire [2:0] pick_end  = pick_low + 3'd2;

  wire have_pair = have[pick_low] && have[pick_high] && have[pick_end];
  wire step_free = !step_valid || step_ready;
  wire load_step = busy && resolved && (swap_pending == 2'b00) && have_pair && step_free;

  wire [7:0] pair_base  = move_up ? base + 8'd1 : (move_down ? base - 8'd1 : base);
  wire       lower_slot = pair_base[0];
  wire       handoff    = first || move_up || move_down;

  wire [1:0] clear_slots = first ? 2'b11 : (move_up ? (lower_slot ? 2'b01 : 2'b10) : (move_down ? (lower_slot ? 2'b10 : 2'b01) : 2'b00));

  wire [15:0] low_offset  = word_offset[pick_low][15:0];
  wire [16:0] high_offset = word_offset[pick_high];
  wire [16:0] end_offset  = word_offset[pick_end];
  wire [15:0] low_res     = word_res[pick_low];
  wire [15:0] high_res    = word_res[pick_high];

  // words present
  reg [4:0] have_next;

  always @(*) begin
    have_next = start_job ? 5'b00000 : have;
    if (issue_skip)
      have_next[issue_word] = 1'b1;
    if (return_valid[2])
      have_next[return_word[2]] = 1'b1;
  end

  // port register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      port_full <= 1'b0;
    end else begin
      port_open <= 1'b1;
      if (take_state)
        port_full <= 1'b1;
      else if (load_step)
        port_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take_state) begin
      port_pos <= mech_state_pos;
      port_vel <= mech_state_vel;
    end
  end

  // job control
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      first        <= 1'b0;
      base         <= 8'd0;
      issuing      <= 1'b0;
      issue_count  <= 3'd0;
      resolved     <= 1'b0;
      move_up      <= 1'b0;
      move_down    <= 1'b0;
      swap_pending <= 2'b00;
      swap_segment <= 16'd0;
      pair_valid   <= 1'b0;
      lower_segment <= 8'd0;
    end else begin
      if (start_job) begin
        busy        <= 1'b1;
        first       <= !pair_valid;
        issuing     <= 1'b1;
        issue_count <= 3'd1;
        resolved    <= 1'b0;
        move_up     <= 1'b0;
        move_down   <= 1'b0;
        if (!pair_valid)
          base <= start_base;
      end else if (issuing) begin
        issue_count <= issue_count + 3'd1;
        if (issue_count == 3'd4)
          issuing <= 1'b0;
      end

      if (decide_now) begin
        resolved  <= 1'b1;
        move_up   <= decide_up;
        move_down <= decide_down;
        if (first) begin
          swap_pending <= 2'b11;
          if (base[0]) begin
            swap_segment <= {base, base_next};
          end else begin
            swap_segment <= {base_next, base};
          end
        end else if (decide_up) begin
          if (base[0]) begin
            swap_pending       <= 2'b10;
            swap_segment[15:8] <= swap_segment_up;
          end else begin
            swap_pending      <= 2'b01;
            swap_segment[7:0] <= swap_segment_up;
          end
        end else if (decide_down) begin
          if (base[0]) begin
            swap_pending      <= 2'b01;
            swap_segment[7:0] <= swap_segment_down;
          end else begin
            swap_pending       <= 2'b10;
            swap_segment[15:8] <= swap_segment_down;
          end
        end
      end else begin
        swap_pending <= swap_remain;
      end

      // status follows the handoff flag, not the later step load
      if (handoff_flag) begin
        pair_valid    <= 1'b1;
        lower_segment <= pair_base;
      end

      if (load_step) begin
        busy <= 1'b0;
        base <= pair_base;
      end
    end
  end

  // word capture
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'b000;
      have         <= 5'b00000;
      above_hit    <= 1'b0;
      below_hit    <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], issue_read};

      have <= have_next;

      if (return_valid[2] && return_word[2] == 3'd1)
        below_hit <= (position_high < return_offset);
      if (return_valid[2] && return_word[2] == 3'd2)
        above_hit <= (position_high >= return_offset);
    end
  end

  always @(posedge clk) begin
    return_word[0] <= issue_word;
    return_word[1] <= return_word[0];
    return_word[2] <= return_word[1];

    if (issue_skip && issue_end)
      word_offset[issue_word] <= 17'h10000;

    if (return_valid[2]) begin
      word_offset[return_word[2]] <= {1'b0, return_offset};
      word_res[return_word[2]]    <= seg_rd_data[15:0];
    end
  end

  // step register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      if (load_step)
        step_valid <= 1'b1;
      else if (step_ready)
        step_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_step) begin
      step_pos        <= port_pos;
      step_vel        <= port_vel;
      step_handoff    <= handoff;
      step_clear      <= clear_slots;
      step_lower_slot <= lower_slot;
      if (lower_slot) begin
        step_start <= {low_offset, high_offset[15:0]};
        step_end   <= {high_offset, end_offset};
        step_res   <= {low_res, high_res};
      end else begin
        step_start <= {high_offset[15:0], low_offset};
        step_end   <= {end_offset, high_offset};
        step_res   <= {high_res, low_res};
      end
    end
  end

endmodule
