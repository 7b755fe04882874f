module lmm_interp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   page_active,

  input  wire         step_valid,
  output wire         step_ready,
  input  wire [31:0]  step_pos,
  input  wire [23:0]  step_vel,
  input  wire [31:0]  step_start,
  input  wire [33:0]  step_end,
  input  wire [31:0]  step_res,
  input  wire         step_handoff,
  input  wire [1:0]   step_clear,
  input  wire         step_lower_slot,

  output reg  [3:0]   bank_rd_en,
  output reg  [35:0]  bank_rd_addr,
  input  wire [127:0] bank_rd_data,
  output reg  [1:0]   table_rd_en,
  output reg  [15:0]  table_rd_addr,
  input  wire [63:0]  table_rd_data,

  output wire         l0_start,
  output wire         l0_transpose,
  output wire         l0_we,
  output wire [3:0]   l0_index,
  output wire [31:0]  l0_data,
  input  wire         l0_ready,

  output reg          samp_valid,
  input  wire         samp_ready,
  output reg  [95:0]  samp_ind,
  output reg  [95:0]  samp_slope,
  output reg  [95:0]  samp_thr,
  output reg  [31:0]  samp_entry,
  output reg  [31:0]  samp_exit,
  output reg  [23:0]  samp_vel,
  output reg  [31:0]  samp_res,
  output reg          samp_handoff,
  output reg  [1:0]   samp_clear
);

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] HEADER_WAIT = 3'd1;
  localparam [2:0] HEADER      = 3'd2;
  localparam [2:0] SAMPLE_WAIT = 3'd3;
  localparam [2:0] SAMPLE      = 3'd4;
  localparam [2:0] DRAIN       = 3'd5;

  reg  [2:0] mode;
  reg  [3:0] count;
  reg        busy;

  assign step_ready = !busy;

  wire take_step = step_valid && !busy;

  // clock gate, open from the step transfer until the samples are taken, and
  // also open during reset, so that registers with a reset clear
  // in simulation when the reset starts low and never falls
  wire gclk;
  wire gate_enable = step_valid || busy || samp_valid || !rst_n;

  lmm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // end-effect distances, clamped to 18 bits
  wire [15:0] position_high = step_pos[31:16];
  wire [15:0] position_low  = step_pos[15:0];

  wire [16:0] entry_high_0 = {1'b0, position_high} - {1'b0, step_start[15:0]};
  wire [16:0] entry_high_1 = {1'b0, position_high} - {1'b0, step_start[31:16]};
  wire [17:0] exit_high_0  = {1'b0, step_end[16:0]} - {2'b00, position_high} - 18'd1;
  wire [17:0] exit_high_1  = {1'b0, step_end[33:17]} - {2'b00, position_high} - 18'd1;

  wire [17:0] entry_dist_0 = entry_high_0[16] ? 18'd0 : ((entry_high_0[15:2] != 14'd0) ? 18'h3ffff : {entry_high_0[1:0], position_low});
  wire [17:0] entry_dist_1 = entry_high_1[16] ? 18'd0 : ((entry_high_1[15:2] != 14'd0) ? 18'h3ffff : {entry_high_1[1:0], position_low});
  wire [17:0] exit_dist_0  = exit_high_0[17] ? 18'd0 : ((exit_high_0[16:2] != 15'd0) ? 18'h3ffff : {exit_high_0[1:0], ~position_low});
  wire [17:0] exit_dist_1  = exit_high_1[17] ? 18'd0 : ((exit_high_1[16:2] != 15'd0) ? 18'h3ffff : {exit_high_1[1:0], ~position_low});

  // step registers
  reg  [5:0]  sample_index;
  reg  [9:0]  sample_frac;
  reg  [17:0] entry_dist [0:1];
  reg  [17:0] exit_dist  [0:1];
  reg  [23:0] held_vel;
  reg  [31:0] held_res;
  reg         held_handoff;
  reg  [1:0]  held_clear;
  reg         held_lower_slot;

  always @(posedge gclk) begin
    if (take_step) begin
      sample_index    <= step_pos[15:10];
      sample_frac     <= step_pos[9:0];
      entry_dist[0]   <= entry_dist_0;
      entry_dist[1]   <= entry_dist_1;
      exit_dist[0]    <= exit_dist_0;
      exit_dist[1]    <= exit_dist_1;
      held_vel        <= step_vel;
      held_res        <= step_res;
      held_handoff    <= step_handoff;
      held_clear      <= step_clear;
      held_lower_slot <= step_lower_slot;
    end
  end

  // sequence
  wire samp_free    = !samp_valid || samp_ready;
  wire header_go    = (mode == HEADER_WAIT) && l0_ready;
  wire header_issue = header_go || (mode == HEADER);
  wire sample_go    = (mode == SAMPLE_WAIT) && samp_free;
  wire sample_issue = sample_go || (mode == SAMPLE);
  wire [3:0] issue_count = (header_go || sample_go) ? 4'd0 : count;

  // read tags: two wait stages, the data stage and the product stage
  reg  [2:0] header_tag_valid;
  reg  [3:0] header_tag_index [0:2];
  reg        header_tag_bank  [0:2];
  reg  [3:0] sample_tag_valid;
  reg  [2:0] sample_tag_phase [0:3];

  wire last_result = sample_tag_valid[3] && (sample_tag_phase[3] == 3'd7);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode  <= IDLE;
      count <= 4'd0;
      busy  <= 1'b0;
    end else begin
      case (mode)
        IDLE: begin
          if (take_step) begin
            busy <= 1'b1;
            mode <= step_handoff ? HEADER_WAIT : SAMPLE_WAIT;
          end
        end
        HEADER_WAIT: begin
          if (header_go) begin
            count <= 4'd1;
            mode  <= HEADER;
          end
        end
        HEADER: begin
          count <= count + 4'd1;
          if (count == 4'd10)
            mode <= SAMPLE_WAIT;
        end
        SAMPLE_WAIT: begin
          if (sample_go) begin
            count <= 4'd1;
            mode  <= SAMPLE;
          end
        end
        SAMPLE: begin
          count <= count + 4'd1;
          if (count == 4'd7)
            mode <= DRAIN;
        end
        default: begin
          if (last_result) begin
            busy <= 1'b0;
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // header reads: slot 0 words 0 to 2, slot 1 words 0 to 2, words 3 to 7 of segment k
  wire       header_bank = (issue_count < 4'd3) ? 1'b0 : ((issue_count < 4'd6) ? 1'b1 : held_lower_slot);
  wire [3:0] header_word = (issue_count < 4'd3) ? issue_count : issue_count - 4'd3;

  // sample reads: phases 0 to 2 inductance, 3 to 5 thrust harmonic, 6 and 7 end-effect slot 0 and 1
  wire [2:0] phase = issue_count[2:0];
  wire [1:0] pattern = (phase < 3'd3) ? phase[1:0] + 2'd1 : phase[1:0] - 2'd2;
  wire [7:0] sample_word = {pattern, sample_index};
  wire [8:0] page0_word  = {page_active[0], sample_word};
  wire [8:0] page1_word  = {page_active[1], sample_word};
  wire [7:0] entry_select = phase[0] ? entry_dist[1][17:10] : entry_dist[0][17:10];
  wire [7:0] exit_select  = phase[0] ? exit_dist[1][17:10] : exit_dist[0][17:10];

  always @(*) begin
    bank_rd_en    = 4'b0000;
    bank_rd_addr  = {page1_word, page0_word, page1_word, page0_word};
    table_rd_en   = 2'b00;
    table_rd_addr = {exit_select, entry_select};
    if (header_issue) begin
      if (header_bank) begin
        bank_rd_en[1]        = 1'b1;
        bank_rd_addr[17:9]   = {page_active[1], 4'd0, header_word};
      end else begin
        bank_rd_en[0]        = 1'b1;
        bank_rd_addr[8:0]    = {page_active[0], 4'd0, header_word};
      end
    end else if (sample_issue) begin
      if (phase < 3'd3)
        bank_rd_en = 4'b0011;
      else if (phase < 3'd6)
        bank_rd_en = 4'b1100;
      else
        table_rd_en = 2'b11;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      header_tag_valid <= 3'd0;
      sample_tag_valid <= 4'd0;
    end else begin
      header_tag_valid <= {header_tag_valid[1:0], header_issue};
      sample_tag_valid <= {sample_tag_valid[2:0], sample_issue};
    end
  end

  always @(posedge gclk) begin
    header_tag_index[0] <= issue_count;
    header_tag_index[1] <= header_tag_index[0];
    header_tag_index[2] <= header_tag_index[1];
    header_tag_bank[0]  <= header_bank;
    header_tag_bank[1]  <= header_tag_bank[0];
    header_tag_bank[2]  <= header_tag_bank[1];
    sample_tag_phase[0] <= phase;
    sample_tag_phase[1] <= sample_tag_phase[0];
    sample_tag_phase[2] <= sample_tag_phase[1];
    sample_tag_phase[3] <= sample_tag_phase[2];
  end

  // header words go to the refactorization unit straight from the capture registers
  assign l0_start     = header_go;
  assign l0_transpose = held_lower_slot;
  assign l0_we        = header_tag_valid[2];
  assign l0_index     = header_tag_index[2];
  assign l0_data      = header_tag_bank[2] ? bank_rd_data[63:32] : bank_rd_data[31:0];

  // fractions, chosen a cycle ahead of the data, kept without their six zero low bits
  reg [9:0] frac_a;
  reg [9:0] frac_b;

  wire [2:0] frac_phase = sample_tag_phase[1];

  always @(posedge gclk) begin
    if (frac_phase == 3'd6) begin
      frac_a <= entry_dist[0][9:0];
      frac_b <= exit_dist[0][9:0];
    end else if (frac_phase == 3'd7) begin
      frac_a <= entry_dist[1][9:0];
      frac_b <= exit_dist[1][9:0];
    end else begin
      frac_a <= sample_frac;
      frac_b <= sample_frac;
    end
  end

  // lookup words from the capture registers, selects decoded a cycle ahead
  reg select_ind_a;
  reg select_thr_a;
  reg select_ind_b;
  reg select_thr_b;

  always @(posedge gclk) begin
    select_ind_a <= (frac_phase < 3'd3);
    select_thr_a <= (frac_phase >= 3'd3) && (frac_phase < 3'd6);
    select_ind_b <= (frac_phase < 3'd3);
    select_thr_b <= (frac_phase >= 3'd3) && (frac_phase < 3'd6);
  end

  wire [2:0]  data_phase = sample_tag_phase[2];
  wire [31:0] word_a = select_ind_a ? bank_rd_data[31:0] : (select_thr_a ? bank_rd_data[95:64] : table_rd_data[31:0]);
  wire [31:0] word_b = select_ind_b ? bank_rd_data[63:32] : (select_thr_b ? bank_rd_data[127:96] : table_rd_data[63:32]);

  // difference times fraction, with the rounding constant
  // the bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [25:0] product_a = $signed(word_a[31:16]) * $signed({1'b0, frac_a}) + 26'sd512;
  wire signed [25:0] product_b = $signed(word_b[31:16]) * $signed({1'b0, frac_b}) + 26'sd512;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [15:0] held_product_a;
  reg [15:0] held_product_b;
  reg [15:0] held_sample_a;
  reg [15:0] held_sample_b;

  always @(posedge gclk) begin
    held_product_a <= product_a[25:10];
    held_product_b <= product_b[25:10];
    held_sample_a  <= word_a[15:0];
    held_sample_b  <= word_b[15:0];
  end

  // sample plus rounded product, saturated to 16 bits
  wire [16:0] round_a = {held_product_a[15], held_product_a} + {held_sample_a[15], held_sample_a};
  wire [16:0] round_b = {held_product_b[15], held_product_b} + {held_sample_b[15], held_sample_b};

  wire [15:0] lookup_a = (round_a[16] != round_a[15]) ? {round_a[16], {15{!round_a[16]}}} : round_a[15:0];
  wire [15:0] lookup_b = (round_b[16] != round_b[15]) ? {round_b[16], {15{!round_b[16]}}} : round_b[15:0];

  // sample register
  wire [2:0] result_phase = sample_tag_phase[3];

  always @(posedge gclk) begin
    if (sample_tag_valid[2] && data_phase < 3'd3) begin
      case (data_phase[1:0])
        2'd0: begin
          samp_slope[15:0]  <= bank_rd_data[31:16];
          samp_slope[63:48] <= bank_rd_data[63:48];
        end
        2'd1: begin
          samp_slope[31:16] <= bank_rd_data[31:16];
          samp_slope[79:64] <= bank_rd_data[63:48];
        end
        default: begin
          samp_slope[47:32] <= bank_rd_data[31:16];
          samp_slope[95:80] <= bank_rd_data[63:48];
        end
      endcase
    end

    if (sample_tag_valid[3]) begin
      case (result_phase)
        3'd0: begin
          samp_ind[15:0]  <= lookup_a;
          samp_ind[63:48] <= lookup_b;
        end
        3'd1: begin
          samp_ind[31:16] <= lookup_a;
          samp_ind[79:64] <= lookup_b;
        end
        3'd2: begin
          samp_ind[47:32] <= lookup_a;
          samp_ind[95:80] <= lookup_b;
        end
        3'd3: begin
          samp_thr[15:0]  <= lookup_a;
          samp_thr[63:48] <= lookup_b;
        end
        3'd4: begin
          samp_thr[31:16] <= lookup_a;
          samp_thr[79:64] <= lookup_b;
        end
        3'd5: begin
          samp_thr[47:32] <= lookup_a;
          samp_thr[95:80] <= lookup_b;
        end
        3'd6: begin
          samp_entry[15:0] <= lookup_a;
          samp_exit[15:0]  <= lookup_b;
        end
        default: begin
          samp_entry[31:16] <= lookup_a;
          samp_exit[31:16]  <= lookup_b;
        end
      endcase
    end

    if (last_result) begin
      samp_vel     <= held_vel;
      samp_res     <= held_res;
      samp_handoff <= held_handoff;
      samp_clear   <= held_clear;
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      samp_valid <= 1'b0;
    end else begin
      if (last_result)
        samp_valid <= 1'b1;
      else if (samp_ready)
        samp_valid <= 1'b0;
    end
  end

endmodule
