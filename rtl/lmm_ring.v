module lmm_ring #(
  parameter [7:0] NODE = 8'h11
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         engine_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,

  input  wire         ring_in_valid,
  output wire         ring_in_ready,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  input  wire         ring_out_ready,
  output wire [31:0]  ring_out_data,

  output wire [6:0]   mem_en,
  output wire         mem_we,
  output wire [8:0]   mem_addr,
  output wire [31:0]  mem_wdata,
  input  wire [223:0] mem_rdata,
  input  wire [2:0]   table_wr_ready,

  output wire         ctl_run,
  output wire [7:0]   ctl_start_segment,
  output wire [23:0]  ctl_dt,
  output wire [1:0]   page_active,
  input  wire [1:0]   swap_req,
  input  wire [15:0]  swap_segment,
  output wire [1:0]   swap_grant,

  input  wire         st_waiting,
  (* keep *)
  input  wire         st_refactor_busy,
  input  wire         st_pair_valid,
  input  wire [7:0]   st_lower_segment,
  (* keep *)
  input  wire         handoff_flag,
  input  wire         factor_delivered,
  input  wire         step_done
);

  // resets: assertion and release both at an edge of their own clock, so an
  // asynchronous reset edge never lands inside a cycle of this unit
  wire clk_reset_sync;
  wire ring_reset_sync;

  lmm_sync u_clk_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_reset_sync)
  );

  lmm_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_sync)
  );

  wire clk_side_rst_n  = test_mode ? rst_n : clk_reset_sync;
  wire ring_side_rst_n = test_mode ? ring_rst_n : ring_reset_sync;

  // fifo handshake, one per domain
  wire clk_request;
  wire clk_acknowledge;
  wire clk_run;
  wire clk_clear;
  wire ring_request;
  wire ring_acknowledge;
  wire ring_run;
  wire ring_clear;
  wire clk_requesting;

  lmm_ring_link u_clk_link (
    .clk               (clk),
    .rst_n             (clk_side_rst_n),
    .other_request     (ring_request),
    .other_acknowledge (ring_acknowledge),
    .request           (clk_request),
    .acknowledge       (clk_acknowledge),
    .other_requesting  (),
    .run               (clk_run),
    .clear             (clk_clear)
  );

  lmm_ring_link u_ring_link (
    .clk               (ring_clk),
    .rst_n             (ring_side_rst_n),
    .other_request     (clk_request),
    .other_acknowledge (clk_acknowledge),
    .request           (ring_request),
    .acknowledge       (ring_acknowledge),
    .other_requesting  (clk_requesting),
    .run               (ring_run),
    .clear             (ring_clear)
  );

  // the ring side answers at once while the clk half asks for a restart, which
  // it does from its reset until the ring side has cleared; a reset of the ring
  // side alone only stalls requests, since the clk side comes back within cycles
  wire answer_at_once = clk_requesting;

  // ring side
  wire        forward_valid;
  wire [31:0] forward_data;
  wire        forward_two_flit;
  wire        forward_take;
  wire        request_valid;
  wire [31:0] request_header;
  wire [31:0] request_data;
  wire        request_reserved;
  wire        request_take;

  lmm_ring_parser #(
    .NODE (NODE)
  ) u_parser (
    .clk              (ring_clk),
    .rst_n            (ring_side_rst_n),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .forward_valid    (forward_valid),
    .forward_data     (forward_data),
    .forward_two_flit (forward_two_flit),
    .forward_take     (forward_take),
    .request_valid    (request_valid),
    .request_header   (request_header),
    .request_data     (request_data),
    .request_reserved (request_reserved),
    .request_take     (request_take)
  );

  wire        list_full;
  wire        entry_valid;
  wire [7:0]  entry_source;
  wire [12:0] entry_address;
  wire        entry_passed;
  wire        entry_pop;
  wire        request_full;

  wire request_pass  = request_valid && !request_reserved && ring_run && !request_full;
  wire request_error = request_valid && (request_reserved || (!ring_run && answer_at_once));

  assign request_take = !list_full && (request_pass || request_error);

  lmm_ring_outstanding u_outstanding (
    .clk          (ring_clk),
    .rst_n        (ring_side_rst_n),
    .push         (request_take),
    .push_source  (request_header[23:16]),
    .push_address (request_header[12:0]),
    .push_passed  (request_pass),
    .full         (list_full),
    .head_valid   (entry_valid),
    .head_source  (entry_source),
    .head_address (entry_address),
    .head_passed  (entry_passed),
    .pop          (entry_pop),
    .cancel       (!ring_run)
  );

  wire        response_empty;
  wire [63:0] response_read;
  wire        response_pop;
  wire        send_valid;

  // ring_out offers nothing from the first edge at which the pin is low until
  // the synchronized reset has cleared the responder. The responder never sees
  // the pin, so a flit that it counts as taken in those edges is cleared with it
  assign ring_out_valid = send_valid && ring_side_rst_n && ring_rst_n;

  lmm_ring_responder #(
    .NODE (NODE)
  ) u_responder (
    .clk              (ring_clk),
    .rst_n            (ring_side_rst_n),
    .entry_valid      (entry_valid),
    .entry_source     (entry_source),
    .entry_address    (entry_address),
    .entry_passed     (entry_passed),
    .entry_pop        (entry_pop),
    .response_run     (ring_run),
    .response_empty   (response_empty),
    .response_data    (response_read),
    .response_pop     (response_pop),
    .forward_valid    (forward_valid),
    .forward_data     (forward_data),
    .forward_two_flit (forward_two_flit),
    .forward_take     (forward_take),
    .ring_out_valid   (send_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data)
  );

  // request and response fifos
  wire        request_empty;
  wire [63:0] request_read;
  wire        request_pop;
  wire        response_full;
  wire        response_push;
  wire [63:0] response_write;

  lmm_async_fifo #(
    .WIDTH (64)
  ) u_request_fifo (
    .write_clk   (ring_clk),
    .write_rst_n (ring_side_rst_n),
    .write_run   (ring_run),
    .write_clear (ring_clear),
    .write_push  (request_take && request_pass),
    .write_data  ({request_data, request_header}),
    .write_full  (request_full),
    .read_clk    (clk),
    .read_rst_n  (clk_side_rst_n),
    .read_run    (clk_run),
    .read_clear  (clk_clear),
    .read_pop    (request_pop),
    .read_data   (request_read),
    .read_empty  (request_empty)
  );

  lmm_async_fifo #(
    .WIDTH (64)
  ) u_response_fifo (
    .write_clk   (clk),
    .write_rst_n (clk_side_rst_n),
    .write_run   (clk_run),
    .write_clear (clk_clear),
    .write_push  (response_push),
    .write_data  (response_write),
    .write_full  (response_full),
    .read_clk    (ring_clk),
    .read_rst_n  (ring_side_rst_n),
    .read_run    (ring_run),
    .read_clear  (ring_clear),
    .read_pop    (response_pop),
    .read_data   (response_read),
    .read_empty  (response_empty)
  );

  // clk side
  wire        reg_access;
  wire        reg_write;
  wire [3:0]  reg_index;
  wire [23:0] reg_write_data;
  wire [31:0] reg_read_data;
  wire        bank_check;
  wire        bank_slot;
  wire        bank_page;
  wire        bank_refused;
  wire        mem_load;
  wire        mem_issue;
  wire [6:0]  mem_select;
  wire        mem_write;
  wire [8:0]  mem_address;
  wire [31:0] mem_data;
  wire        mem_accepted;

  lmm_ring_exec #(
    .NODE (NODE)
  ) u_exec (
    .clk            (clk),
    .rst_n          (clk_side_rst_n),
    .run            (clk_run),
    .request_empty  (request_empty),
    .request_data   (request_read),
    .request_pop    (request_pop),
    .response_full  (response_full),
    .response_push  (response_push),
    .response_data  (response_write),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .bank_check     (bank_check),
    .bank_slot      (bank_slot),
    .bank_page      (bank_page),
    .bank_refused   (bank_refused),
    .mem_load       (mem_load),
    .mem_issue      (mem_issue),
    .mem_select     (mem_select),
    .mem_write      (mem_write),
    .mem_address    (mem_address),
    .mem_data       (mem_data),
    .mem_accepted   (mem_accepted),
    .mem_rdata      (mem_rdata)
  );

  lmm_write_arbiter u_write_arbiter (
    .clk            (clk),
    .rst_n          (clk_side_rst_n),
    .abort          (!clk_run),
    .load           (mem_load),
    .issue          (mem_issue),
    .issue_select   (mem_select),
    .issue_write    (mem_write),
    .issue_address  (mem_address),
    .issue_data     (mem_data),
    .accepted       (mem_accepted),
    .mem_en         (mem_en),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .table_wr_ready (table_wr_ready)
  );

  // register file is engine state and follows the engine's reset
  lmm_regs u_regs (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .scan_en           (scan_en),
    .access            (reg_access),
    .write             (reg_write),
    .index             (reg_index),
    .write_data        (reg_write_data),
    .read_data         (reg_read_data),
    .bank_check        (bank_check),
    .bank_slot         (bank_slot),
    .bank_page         (bank_page),
    .bank_refused      (bank_refused),
    .ctl_run           (ctl_run),
    .ctl_start_segment (ctl_start_segment),
    .ctl_dt            (ctl_dt),
    .page_active       (page_active),
    .swap_req          (swap_req),
    .swap_segment      (swap_segment),
    .swap_grant        (swap_grant),
    .st_waiting        (st_waiting),
    .st_refactor_busy  (st_refactor_busy),
    .st_pair_valid     (st_pair_valid),
    .st_lower_segment  (st_lower_segment),
    .handoff_flag      (handoff_flag),
    .factor_delivered  (factor_delivered),
    .step_done         (step_done)
  );

endmodule
