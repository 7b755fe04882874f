module lmm #(
  parameter       LANES = 2,
  parameter [7:0] NODE  = 8'h11
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         mech_state_valid,
  output wire         mech_state_ready,
  input  wire [31:0]  mech_state_pos,
  input  wire [23:0]  mech_state_vel,
  output wire         mech_thrust_valid,
  input  wire         mech_thrust_ready,
  output wire [23:0]  mech_thrust_data,

  input  wire         cnv_volt_valid,
  output wire         cnv_volt_ready,
  input  wire [95:0]  cnv_volt_data,
  output wire         cnv_curr_valid,
  input  wire         cnv_curr_ready,
  output wire [143:0] cnv_curr_data,

  input  wire         ring_in_valid,
  output wire         ring_in_ready,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  input  wire         ring_out_ready,
  output wire [31:0]  ring_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 20'd0;

  // clk domain reset
  wire rst_sync_n;

  lmm_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // register file outputs
  wire        ctl_run;
  wire [7:0]  ctl_start_segment;
  wire [23:0] ctl_dt;
  wire [1:0]  page_active;
  wire [1:0]  swap_req;
  wire [15:0] swap_segment;
  wire [1:0]  swap_grant;

  // status and events
  wire        st_waiting;
  wire        st_pair_valid;
  wire [7:0]  st_lower_segment;
  wire        handoff_flag;
  wire        refactor_busy;
  wire        factor_delivered;
  wire        step_done;

  // tracker to interpolator
  wire        step_valid;
  wire        step_ready;
  wire [31:0] step_pos;
  wire [23:0] step_vel;
  wire [31:0] step_start;
  wire [33:0] step_end;
  wire [31:0] step_res;
  wire        step_handoff;
  wire [1:0]  step_clear;
  wire        step_lower_slot;

  // interpolator to assembler
  wire        samp_valid;
  wire        samp_ready;
  wire [95:0] samp_ind;
  wire [95:0] samp_slope;
  wire [95:0] samp_thr;
  wire [31:0] samp_entry;
  wire [31:0] samp_exit;
  wire [23:0] samp_vel;
  wire [31:0] samp_res;
  wire        samp_handoff;
  wire [1:0]  samp_clear;

  // coupling entries to the refactorization unit
  wire        l0_start;
  wire        l0_transpose;
  wire        l0_we;
  wire [3:0]  l0_index;
  wire [31:0] l0_data;
  wire        l0_ready;

  // step record to the lanes
  wire         rec_valid;
  wire         rec_ready;
  wire [23:0]  rec_vel;
  wire [31:0]  rec_res;
  wire [143:0] rec_dl;
  wire [143:0] rec_g;
  wire [143:0] rec_k;
  wire         rec_handoff;
  wire [1:0]   rec_clear;

  // factor store writes
  wire        fs_we;
  wire [4:0]  fs_addr;
  wire [28:0] fs_data;
  wire        fs_done;
  wire        fs_ready;

  assign factor_delivered = fs_done;

  // memory port 1
  wire        seg_rd_en;
  wire [7:0]  seg_rd_addr;
  wire [31:0] seg_rd_data;
  wire [3:0]  bank_rd_en;
  wire [35:0] bank_rd_addr;
  wire [127:0] bank_rd_data;
  wire [1:0]  table_rd_en;
  wire [15:0] table_rd_addr;
  wire [63:0] table_rd_data;

  // memory port 0, shared by the ring client's requests
  wire [6:0]   mem_en;
  wire         mem_we;
  wire [8:0]   mem_addr;
  wire [31:0]  mem_wdata;
  wire [223:0] mem_rdata;
  wire [2:0]   table_wr_ready;

  lmm_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .mech_state_valid (mech_state_valid),
    .mech_state_ready (mech_state_ready),
    .mech_state_pos   (mech_state_pos),
    .mech_state_vel   (mech_state_vel),
    .run              (ctl_run),
    .start_segment    (ctl_start_segment),
    .swap_req         (swap_req),
    .swap_segment     (swap_segment),
    .swap_grant       (swap_grant),
    .seg_rd_en        (seg_rd_en),
    .seg_rd_addr      (seg_rd_addr),
    .seg_rd_data      (seg_rd_data),
    .waiting          (st_waiting),
    .pair_valid       (st_pair_valid),
    .lower_segment    (st_lower_segment),
    .handoff_flag     (handoff_flag),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_pos         (step_pos),
    .step_vel         (step_vel),
    .step_start       (step_start),
    .step_end         (step_end),
    .step_res         (step_res),
    .step_handoff     (step_handoff),
    .step_clear       (step_clear),
    .step_lower_slot  (step_lower_slot)
  );

  lmm_interp u_interp (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .page_active     (page_active),
    .step_valid      (step_valid),
    .step_ready      (step_ready),
    .step_pos        (step_pos),
    .step_vel        (step_vel),
    .step_start      (step_start),
    .step_end        (step_end),
    .step_res        (step_res),
    .step_handoff    (step_handoff),
    .step_clear      (step_clear),
    .step_lower_slot (step_lower_slot),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .bank_rd_data    (bank_rd_data),
    .table_rd_en     (table_rd_en),
    .table_rd_addr   (table_rd_addr),
    .table_rd_data   (table_rd_data),
    .l0_start        (l0_start),
    .l0_transpose    (l0_transpose),
    .l0_we           (l0_we),
    .l0_index        (l0_index),
    .l0_data         (l0_data),
    .l0_ready        (l0_ready),
    .samp_valid      (samp_valid),
    .samp_ready      (samp_ready),
    .samp_ind        (samp_ind),
    .samp_slope      (samp_slope),
    .samp_thr        (samp_thr),
    .samp_entry      (samp_entry),
    .samp_exit       (samp_exit),
    .samp_vel        (samp_vel),
    .samp_res        (samp_res),
    .samp_handoff    (samp_handoff),
    .samp_clear      (samp_clear)
  );

  lmm_assembler u_assembler (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .samp_valid   (samp_valid),
    .samp_ready   (samp_ready),
    .samp_ind     (samp_ind),
    .samp_slope   (samp_slope),
    .samp_thr     (samp_thr),
    .samp_entry   (samp_entry),
    .samp_exit    (samp_exit),
    .samp_vel     (samp_vel),
    .samp_res     (samp_res),
    .samp_handoff (samp_handoff),
    .samp_clear   (samp_clear),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_vel      (rec_vel),
    .rec_res      (rec_res),
    .rec_dl       (rec_dl),
    .rec_g        (rec_g),
    .rec_k        (rec_k),
    .rec_handoff  (rec_handoff),
    .rec_clear    (rec_clear)
  );

  lmm_refactor u_refactor (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .l0_start     (l0_start),
    .l0_transpose (l0_transpose),
    .l0_we        (l0_we),
    .l0_index     (l0_index),
    .l0_data      (l0_data),
    .l0_ready     (l0_ready),
    .fs_we        (fs_we),
    .fs_addr      (fs_addr),
    .fs_data      (fs_data),
    .fs_done      (fs_done),
    .fs_ready     (fs_ready),
    .busy         (refactor_busy)
  );

  lmm_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .run               (ctl_run),
    .dt                (ctl_dt),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_vel           (rec_vel),
    .rec_res           (rec_res),
    .rec_dl            (rec_dl),
    .rec_g             (rec_g),
    .rec_k             (rec_k),
    .rec_handoff       (rec_handoff),
    .rec_clear         (rec_clear),
    .fs_we             (fs_we),
    .fs_addr           (fs_addr),
    .fs_data           (fs_data),
    .fs_done           (fs_done),
    .fs_ready          (fs_ready),
    .cnv_volt_valid    (cnv_volt_valid),
    .cnv_volt_ready    (cnv_volt_ready),
    .cnv_volt_data     (cnv_volt_data),
    .cnv_curr_valid    (cnv_curr_valid),
    .cnv_curr_ready    (cnv_curr_ready),
    .cnv_curr_data     (cnv_curr_data),
    .mech_thrust_valid (mech_thrust_valid),
    .mech_thrust_ready (mech_thrust_ready),
    .mech_thrust_data  (mech_thrust_data),
    .step_done         (step_done)
  );

  lmm_ring #(
    .NODE (NODE)
  ) u_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .engine_rst_n       (rst_sync_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .mem_en             (mem_en),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_rdata          (mem_rdata),
    .table_wr_ready     (table_wr_ready),
    .ctl_run            (ctl_run),
    .ctl_start_segment  (ctl_start_segment),
    .ctl_dt             (ctl_dt),
    .page_active        (page_active),
    .swap_req           (swap_req),
    .swap_segment       (swap_segment),
    .swap_grant         (swap_grant),
    .st_waiting         (st_waiting),
    .st_refactor_busy   (refactor_busy),
    .st_pair_valid      (st_pair_valid),
    .st_lower_segment   (st_lower_segment),
    .handoff_flag       (handoff_flag),
    .factor_delivered   (factor_delivered),
    .step_done          (step_done)
  );

  // inductance and thrust-harmonic banks, port 1 read by the interpolator
  lmm_sram_512x32 u_bank_ind0 (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[0]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr),
    .p0_wdata (mem_wdata),
    .p0_rdata (mem_rdata[31:0]),
    .p1_en    (bank_rd_en[0]),
    .p1_addr  (bank_rd_addr[8:0]),
    .p1_rdata (bank_rd_data[31:0])
  );

  lmm_sram_512x32 u_bank_ind1 (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[1]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr),
    .p0_wdata (mem_wdata),
    .p0_rdata (mem_rdata[63:32]),
    .p1_en    (bank_rd_en[1]),
    .p1_addr  (bank_rd_addr[17:9]),
    .p1_rdata (bank_rd_data[63:32])
  );

  lmm_sram_512x32 u_bank_thr0 (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[2]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr),
    .p0_wdata (mem_wdata),
    .p0_rdata (mem_rdata[95:64]),
    .p1_en    (bank_rd_en[2]),
    .p1_addr  (bank_rd_addr[26:18]),
    .p1_rdata (bank_rd_data[95:64])
  );

  lmm_sram_512x32 u_bank_thr1 (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[3]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr),
    .p0_wdata (mem_wdata),
    .p0_rdata (mem_rdata[127:96]),
    .p1_en    (bank_rd_en[3]),
    .p1_addr  (bank_rd_addr[35:27]),
    .p1_rdata (bank_rd_data[127:96])
  );

  // end-effect tables, port 1 read by the interpolator
  lmm_sram_256x32 u_table_entry (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[4]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr[7:0]),
    .p0_wdata (mem_wdata),
    .p0_ready (table_wr_ready[0]),
    .p0_rdata (mem_rdata[159:128]),
    .p1_en    (table_rd_en[0]),
    .p1_addr  (table_rd_addr[7:0]),
    .p1_rdata (table_rd_data[31:0])
  );

  lmm_sram_256x32 u_table_exit (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[5]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr[7:0]),
    .p0_wdata (mem_wdata),
    .p0_ready (table_wr_ready[1]),
    .p0_rdata (mem_rdata[191:160]),
    .p1_en    (table_rd_en[1]),
    .p1_addr  (table_rd_addr[15:8]),
    .p1_rdata (table_rd_data[63:32])
  );

  // segment offsets and resistances, port 1 read by the tracker
  lmm_sram_256x32 u_table_seg (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .p0_en    (mem_en[6]),
    .p0_we    (mem_we),
    .p0_addr  (mem_addr[7:0]),
    .p0_wdata (mem_wdata),
    .p0_ready (table_wr_ready[2]),
    .p0_rdata (mem_rdata[223:192]),
    .p1_en    (seg_rd_en),
    .p1_addr  (seg_rd_addr),
    .p1_rdata (seg_rd_data)
  );

endmodule
