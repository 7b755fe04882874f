`timescale 1ns/1ps

module lmm_tb;

  import lmm_model_pkg::*;

  localparam logic [7:0] NODE = 8'h11;
  localparam logic [7:0] HOST = 8'h01;
  localparam logic [7:0] FOREIGN_SOURCE = 8'h42;

  // lane count of the build under test (+lanes=N, 2 unless given), with its step cycles and its
  // mech_thrust_valid cycle from the lane schedule in the specification
  int lanes;
  int step_interval;
  int thrust_cycle;

  localparam logic [2:0] OP_READ  = 3'b000;
  localparam logic [2:0] OP_WRITE = 3'b001;
  localparam logic [2:0] OP_RDATA = 3'b100;
  localparam logic [2:0] OP_WACK  = 3'b101;
  localparam logic [2:0] OP_ERROR = 3'b110;

  localparam logic [12:0] REG_ID              = 13'h000;
  localparam logic [12:0] REG_CONTROL         = 13'h001;
  localparam logic [12:0] REG_STEP_SCALE      = 13'h002;
  localparam logic [12:0] REG_STATUS          = 13'h003;
  localparam logic [12:0] REG_SLOT0_PAGE      = 13'h004;
  localparam logic [12:0] REG_SLOT1_PAGE      = 13'h005;
  localparam logic [12:0] REG_STEP_COUNT      = 13'h006;
  localparam logic [12:0] REG_HANDOFF_COUNT   = 13'h007;
  localparam logic [12:0] REG_REFACTOR_CYCLES = 13'h008;
  localparam logic [12:0] ENTRY_BASE          = 13'h1000;
  localparam logic [12:0] EXIT_BASE           = 13'h1100;
  localparam logic [12:0] SEG_BASE            = 13'h1200;

  localparam int EXPECT_OK       = 0;
  localparam int EXPECT_ERROR    = 1;
  localparam int EXPECT_ANY      = 2;
  localparam int EXPECT_OPTIONAL = 3;

  localparam int KIND_REQUEST = 0;
  localparam int KIND_RESET   = 1;
  localparam int KIND_POKE    = 2;

  localparam int ROLE_HEADER      = 0;
  localparam int ROLE_DATA        = 1;
  localparam int ROLE_FWD_HEADER  = 2;
  localparam int ROLE_FWD_DATA    = 3;
  localparam int ROLE_DROP_HEADER = 4;
  localparam int ROLE_DROP_DATA   = 5;

  localparam int MAX_ENTRIES = 65536;

  // both FIFOs run this long after the later reset release (interface description, Resets)
  localparam real RESTART_NS = 800.0;

  // goal for the factor delivery after a handoff flag, in clk cycles
  localparam int REFACTOR_LIMIT = 96;

  localparam int STYLE_NORMAL   = 0;
  localparam int STYLE_EXTREME  = 1;
  localparam int STYLE_ZERO     = 2;
  localparam int STYLE_TINY     = 3;
  localparam int STYLE_NEGATIVE = 4;
  localparam int STYLE_LIMITS   = 5;

  // clocks and resets

  real period_ns;
  real ring_period_ns;
  real reset_min_ns;
  real engine_reset_min_ns;
  real ring_reset_min_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  longint cycle;

  initial begin
    clk = 1'b0;
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk starts at a fraction of a clk period so the two edges keep drifting
  initial begin
    ring_clk = 1'b0;
    ring_period_ns = 50.0;
    #(3.7);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design under test

  logic         mech_state_valid;
  wire          mech_state_ready;
  logic [31:0]  mech_state_pos;
  logic [23:0]  mech_state_vel;
  wire          mech_thrust_valid;
  logic         mech_thrust_ready;
  wire  [23:0]  mech_thrust_data;
  logic         cnv_volt_valid;
  wire          cnv_volt_ready;
  logic [95:0]  cnv_volt_data;
  wire          cnv_curr_valid;
  logic         cnv_curr_ready;
  wire  [143:0] cnv_curr_data;
  logic         ring_in_valid;
  wire          ring_in_ready;
  logic [31:0]  ring_in_data;
  wire          ring_out_valid;
  logic         ring_out_ready;
  wire  [31:0]  ring_out_data;
  wire  [19:0]  scan_out;

  lmm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .mech_state_valid  (mech_state_valid),
    .mech_state_ready  (mech_state_ready),
    .mech_state_pos    (mech_state_pos),
    .mech_state_vel    (mech_state_vel),
    .mech_thrust_valid (mech_thrust_valid),
    .mech_thrust_ready (mech_thrust_ready),
    .mech_thrust_data  (mech_thrust_data),
    .cnv_volt_valid    (cnv_volt_valid),
    .cnv_volt_ready    (cnv_volt_ready),
    .cnv_volt_data     (cnv_volt_data),
    .cnv_curr_valid    (cnv_curr_valid),
    .cnv_curr_ready    (cnv_curr_ready),
    .cnv_curr_data     (cnv_curr_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  // failures

  int error_count;
  string test_name;
  string next_test;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0t ns %s: %s", $realtime, test_name, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // ring requests and their responses

  typedef struct {
    int          kind;
    logic [2:0]  op;
    logic [12:0] addr;
    logic [31:0] wdata;
    int          expect_kind;
    bit          sent;
    bit          done;
    bit          lost;
    bit          uncertain;
    realtime     t_send;
    realtime     t_resp;
    logic [2:0]  resp_op;
    logic [31:0] rdata;
  } entry_t;

  entry_t entries [0:MAX_ENTRIES-1];
  int entry_count;
  int stream [$];

  typedef struct {
    logic [31:0] data;
    int          role;
    int          tag;
    int          gap;
  } flit_t;

  flit_t ring_tx [$];
  int resp_expect [$];
  logic [31:0] fwd_expect [$];
  int ring_in_gap_pct;
  int ring_out_ready_pct;
  bit ring_out_hold;
  int out_state;
  int out_tag;
  int responses_seen;
  int forwarded_seen;
  event response_header_out;
  event request_header_in;
  realtime engine_reset_until;

  function automatic int new_entry(int kind);
    int tag;
    tag = entry_count;
    entry_count++;
    if (entry_count >= MAX_ENTRIES) begin
      fail("request table full");
      $finish;
    end
    entries[tag] = '{kind: kind, op: 3'b000, addr: 13'd0, wdata: 32'd0, expect_kind: EXPECT_ANY,
                     sent: 1'b0, done: 1'b0, lost: 1'b0, uncertain: 1'b0, t_send: 0.0, t_resp: 0.0,
                     resp_op: 3'b000, rdata: 32'd0};
    return tag;
  endfunction

  // a request to this node, queued behind every earlier flit
  function automatic int ring_request(logic [2:0] op, logic [12:0] addr, logic [31:0] data, int expect_kind, int gap);
    int tag;
    tag = new_entry(KIND_REQUEST);
    entries[tag].op = op;
    entries[tag].addr = addr;
    entries[tag].wdata = data;
    entries[tag].expect_kind = expect_kind;
    ring_tx.push_back('{data: {NODE, HOST, op, addr}, role: ROLE_HEADER, tag: tag, gap: 0});
    if (op == OP_WRITE)
      ring_tx.push_back('{data: data, role: ROLE_DATA, tag: tag, gap: gap});
    return tag;
  endfunction

  // a message that must pass this node unchanged, or be discarded when it is a response to this node
  function automatic void ring_other(logic [7:0] destination, logic [7:0] source, logic [2:0] op, logic [12:0] addr,
                                     logic [31:0] data, int gap);
    bit two_flits;
    bit dropped;
    two_flits = (op == OP_WRITE) || (op == OP_RDATA);
    dropped = (destination == NODE);
    ring_tx.push_back('{data: {destination, source, op, addr}, role: dropped ? ROLE_DROP_HEADER : ROLE_FWD_HEADER,
                        tag: -1, gap: 0});
    if (two_flits)
      ring_tx.push_back('{data: data, role: dropped ? ROLE_DROP_DATA : ROLE_FWD_DATA, tag: -1, gap: gap});
  endfunction

  function automatic void flit_sent(flit_t flit);
    case (flit.role)
      ROLE_HEADER: begin
        entries[flit.tag].sent = 1'b1;
        entries[flit.tag].t_send = $realtime;
        if (!rst_n || $realtime < engine_reset_until)
          entries[flit.tag].uncertain = 1'b1;
        stream.push_back(flit.tag);
        resp_expect.push_back(flit.tag);
        -> request_header_in;
      end
      ROLE_FWD_HEADER, ROLE_FWD_DATA:
        fwd_expect.push_back(flit.data);
      default: ;
    endcase
  endfunction

  // ring_in driver
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      if (!ring_rst_n)
        fail("ring_in transfer while ring_rst_n is asserted");
      if (ring_tx.size() > 0) begin
        flit_sent(ring_tx[0]);
        void'(ring_tx.pop_front());
      end
    end
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (!ring_in_valid || ring_in_ready) begin
      if (ring_tx.size() > 0) begin
        if (ring_tx[0].gap > 0) begin
          ring_tx[0].gap--;
          ring_in_valid <= 1'b0;
        end else if ($urandom_range(99) < ring_in_gap_pct) begin
          ring_in_valid <= 1'b0;
        end else begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_tx[0].data;
        end
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  // shadow of every memory word written here
  logic [31:0] shadow [0:8191];
  logic [31:0] shadow_alt [0:8191];
  bit shadow_known [0:8191];
  bit shadow_ambiguous [0:8191];

  function automatic bit is_memory(logic [12:0] addr);
    return addr >= 13'h0800 && addr < 13'h1300;
  endfunction

  function automatic void model_poke(lmm_model target, logic [12:0] addr, logic [31:0] data);
    if (addr >= 13'h0800 && addr < 13'h1000)
      target.bank[addr[10:9]][addr[8:0]] = data;
    else if (addr >= ENTRY_BASE && addr < EXIT_BASE)
      target.entry_table[addr[7:0]] = data;
    else if (addr >= EXIT_BASE && addr < SEG_BASE)
      target.exit_table[addr[7:0]] = data;
    else if (addr >= SEG_BASE && addr < 13'h1300)
      target.seg_table[addr[7:0]] = data;
  endfunction

  function automatic void response_done(int tag);
    int poke;
    entries[tag].done = 1'b1;
    if (!is_memory(entries[tag].addr))
      return;
    if (entries[tag].op == OP_WRITE) begin
      if (entries[tag].resp_op == OP_WACK) begin
        shadow[entries[tag].addr] = entries[tag].wdata;
        shadow_known[entries[tag].addr] = 1'b1;
        shadow_ambiguous[entries[tag].addr] = 1'b0;
      end else if (entries[tag].uncertain) begin
        if (!shadow_known[entries[tag].addr]) begin
          shadow[entries[tag].addr] = entries[tag].wdata;
          shadow_alt[entries[tag].addr] = entries[tag].wdata;
          shadow_known[entries[tag].addr] = 1'b1;
          shadow_ambiguous[entries[tag].addr] = 1'b0;
        end else if (shadow[entries[tag].addr] !== entries[tag].wdata) begin
          shadow_alt[entries[tag].addr] = entries[tag].wdata;
          shadow_ambiguous[entries[tag].addr] = 1'b1;
        end
      end
    end else if (entries[tag].op == OP_READ && entries[tag].resp_op == OP_RDATA && shadow_known[entries[tag].addr]) begin
      if (shadow_ambiguous[entries[tag].addr]) begin
        if (entries[tag].rdata !== shadow[entries[tag].addr] && entries[tag].rdata !== shadow_alt[entries[tag].addr])
          fail($sformatf("read of %h after an uncertain write gave %h, neither the old %h nor the new %h",
                         entries[tag].addr, entries[tag].rdata, shadow[entries[tag].addr], shadow_alt[entries[tag].addr]));
        shadow[entries[tag].addr] = entries[tag].rdata;
        shadow_ambiguous[entries[tag].addr] = 1'b0;
        poke = new_entry(KIND_POKE);
        entries[poke].addr = entries[tag].addr;
        entries[poke].wdata = entries[tag].rdata;
        entries[poke].done = 1'b1;
        entries[poke].t_send = $realtime;
        entries[poke].t_resp = $realtime;
        stream.push_back(poke);
      end else if (entries[tag].rdata !== shadow[entries[tag].addr]) begin
        fail($sformatf("read of %h gave %h, expected %h", entries[tag].addr, entries[tag].rdata, shadow[entries[tag].addr]));
      end
    end
  endfunction

  function automatic void check_response_header(int tag, logic [31:0] flit);
    logic [2:0] op;
    bit allowed;
    op = flit[15:13];
    if (flit[31:24] !== HOST)
      fail($sformatf("response %h has destination %h, expected %h", flit, flit[31:24], HOST));
    if (flit[12:0] !== entries[tag].addr)
      fail($sformatf("response %h carries address %h, the request had %h", flit, flit[12:0], entries[tag].addr));
    case (entries[tag].expect_kind)
      EXPECT_OK:
        allowed = (entries[tag].op == OP_READ) ? (op == OP_RDATA) : (op == OP_WACK);
      EXPECT_ERROR, EXPECT_OPTIONAL:
        allowed = (op == OP_ERROR);
      default:
        allowed = (op == OP_ERROR) || ((entries[tag].op == OP_READ) ? (op == OP_RDATA) : (op == OP_WACK));
    endcase
    if (entries[tag].uncertain && op == OP_ERROR)
      allowed = 1'b1;
    if (!allowed)
      fail($sformatf("request op %b address %h (expect %0d) answered with opcode %b",
                     entries[tag].op, entries[tag].addr, entries[tag].expect_kind, op));
  endfunction

  function automatic void flit_received(logic [31:0] flit);
    int tag;
    logic [31:0] expected;
    if (out_state == 0) begin
      if (flit[23:16] == NODE) begin
        while (resp_expect.size() > 0 && entries[resp_expect[0]].expect_kind == EXPECT_OPTIONAL &&
               !(flit[15:13] == OP_ERROR && flit[12:0] == entries[resp_expect[0]].addr)) begin
          entries[resp_expect[0]].done = 1'b1;
          entries[resp_expect[0]].lost = 1'b1;
          void'(resp_expect.pop_front());
        end
        if (resp_expect.size() == 0) begin
          fail($sformatf("response %h with no request outstanding", flit));
          if (flit[15:13] == OP_RDATA)
            out_state = 3;
        end else begin
          tag = resp_expect.pop_front();
          check_response_header(tag, flit);
          entries[tag].resp_op = flit[15:13];
          entries[tag].t_resp = $realtime;
          responses_seen++;
          -> response_header_out;
          if (flit[15:13] == OP_RDATA) begin
            out_state = 1;
            out_tag = tag;
          end else begin
            response_done(tag);
          end
        end
      end else begin
        forwarded_seen++;
        if (fwd_expect.size() == 0) begin
          fail($sformatf("flit %h left ring_out with no forwarded message expected", flit));
        end else begin
          expected = fwd_expect.pop_front();
          if (flit !== expected)
            fail($sformatf("forwarded header %h, expected %h", flit, expected));
        end
        if (flit[15:13] == OP_WRITE || flit[15:13] == OP_RDATA)
          out_state = 2;
      end
    end else if (out_state == 1) begin
      entries[out_tag].rdata = flit;
      response_done(out_tag);
      out_state = 0;
    end else if (out_state == 2) begin
      if (fwd_expect.size() == 0) begin
        fail($sformatf("forwarded data flit %h with nothing expected", flit));
      end else begin
        expected = fwd_expect.pop_front();
        if (flit !== expected)
          fail($sformatf("flit %h follows a forwarded header, expected its data flit %h", flit, expected));
      end
      out_state = 0;
    end else begin
      out_state = 0;
    end
  endfunction

  // ring_out monitor
  bit ring_out_was_waiting;
  logic [31:0] ring_out_held;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_was_waiting && (!ring_out_valid || ring_out_data !== ring_out_held))
      fail("ring_out dropped or changed a flit before it was taken");
    ring_out_was_waiting <= ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_out_held <= ring_out_data;
    if (ring_out_valid && ring_out_ready) begin
      if (!ring_rst_n)
        fail("ring_out transfer while ring_rst_n is asserted");
      else
        flit_received(ring_out_data);
    end
    ring_out_ready <= !ring_out_hold && ($urandom_range(99) < ring_out_ready_pct);
  end

  task automatic ring_wait(int tag);
    realtime limit;
    limit = $realtime + 400000.0;
    while (!entries[tag].done) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("no response to request op %b address %h", entries[tag].op, entries[tag].addr));
        finish_run();
      end
    end
  endtask

  task automatic ring_idle();
    realtime limit;
    limit = $realtime + 400000.0;
    while (ring_tx.size() > 0 || resp_expect.size() > 0 || ring_in_valid || out_state != 0) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("ring does not drain: %0d flits queued, %0d responses due, %0d forwarded flits due",
                       ring_tx.size(), resp_expect.size(), fwd_expect.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge ring_clk);
    if (fwd_expect.size() > 0)
      fail($sformatf("%0d forwarded flits never left ring_out", fwd_expect.size()));
  endtask

  task automatic ring_write(logic [12:0] addr, logic [31:0] data, int expect_kind = EXPECT_OK);
    int tag;
    tag = ring_request(OP_WRITE, addr, data, expect_kind, 0);
    ring_wait(tag);
  endtask

  task automatic ring_read(logic [12:0] addr, output logic [31:0] data, input int expect_kind = EXPECT_OK);
    int tag;
    tag = ring_request(OP_READ, addr, 32'd0, expect_kind, 0);
    ring_wait(tag);
    data = entries[tag].rdata;
  endtask

  task automatic expect_register(logic [12:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ring_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // step inputs and outputs

  logic [31:0]  st_pos [$];
  logic [23:0]  st_vel [$];
  realtime      st_time [$];
  logic [95:0]  vt_data [$];
  realtime      vt_time [$];
  logic [23:0]  th_data [$];
  realtime      th_time [$];
  logic [143:0] cu_data [$];
  realtime      cu_time [$];
  longint       cu_cycle [$];

  logic [31:0]  pend_pos [$];
  logic [23:0]  pend_vel [$];
  logic [95:0]  pend_volt [$];

  int state_gap_pct;
  int volt_gap_pct;
  int thrust_ready_pct;
  int curr_ready_pct;
  bit run_allowed;
  bit volt_withheld;
  bit thrust_withheld;
  longint states_accepted;
  longint thrusts_taken;
  longint currents_taken;

  // mech_state driver
  always @(posedge clk) begin
    if (mech_state_valid && mech_state_ready) begin
      if (!rst_n)
        fail("mech_state transfer while rst_n is asserted");
      if (!run_allowed)
        fail("mech_state transfer while CONTROL.run is 0");
      st_pos.push_back(mech_state_pos);
      st_vel.push_back(mech_state_vel);
      st_time.push_back($realtime);
      states_accepted++;
      if (pend_pos.size() > 0) begin
        void'(pend_pos.pop_front());
        void'(pend_vel.pop_front());
      end
    end
    if (!rst_n) begin
      mech_state_valid <= 1'b0;
    end else if (!mech_state_valid || mech_state_ready) begin
      if (pend_pos.size() > 0 && $urandom_range(99) >= state_gap_pct) begin
        mech_state_valid <= 1'b1;
        mech_state_pos <= pend_pos[0];
        mech_state_vel <= pend_vel[0];
      end else begin
        mech_state_valid <= 1'b0;
      end
    end
  end

  // cnv_volt driver
  always @(posedge clk) begin
    if (cnv_volt_valid && cnv_volt_ready) begin
      if (!rst_n)
        fail("cnv_volt transfer while rst_n is asserted");
      if (!run_allowed)
        fail("cnv_volt transfer while CONTROL.run is 0");
      vt_data.push_back(cnv_volt_data);
      vt_time.push_back($realtime);
      if (pend_volt.size() > 0)
        void'(pend_volt.pop_front());
    end
    if (!rst_n) begin
      cnv_volt_valid <= 1'b0;
    end else if (!cnv_volt_valid || cnv_volt_ready) begin
      if (pend_volt.size() > 0 && !volt_withheld && $urandom_range(99) >= volt_gap_pct) begin
        cnv_volt_valid <= 1'b1;
        cnv_volt_data <= pend_volt[0];
      end else begin
        cnv_volt_valid <= 1'b0;
      end
    end
  end

  // output monitors
  bit thrust_was_waiting;
  logic [23:0] thrust_held;
  bit curr_was_waiting;
  logic [143:0] curr_held;

  always @(posedge clk) begin
    if (rst_n && thrust_was_waiting && (!mech_thrust_valid || mech_thrust_data !== thrust_held))
      fail("mech_thrust dropped or changed before it was taken");
    thrust_was_waiting <= rst_n && mech_thrust_valid && !mech_thrust_ready;
    thrust_held <= mech_thrust_data;
    if (mech_thrust_valid && mech_thrust_ready) begin
      if (!rst_n)
        fail("mech_thrust transfer while rst_n is asserted");
      th_data.push_back(mech_thrust_data);
      th_time.push_back($realtime);
      thrusts_taken++;
      closed_loop_answer(mech_thrust_data);
    end
    mech_thrust_ready <= ($urandom_range(99) < thrust_ready_pct) && !thrust_withheld;
  end

  always @(posedge clk) begin
    if (rst_n && curr_was_waiting && (!cnv_curr_valid || cnv_curr_data !== curr_held))
      fail("cnv_curr dropped or changed before it was taken");
    curr_was_waiting <= rst_n && cnv_curr_valid && !cnv_curr_ready;
    curr_held <= cnv_curr_data;
    if (cnv_curr_valid && cnv_curr_ready) begin
      if (!rst_n)
        fail("cnv_curr transfer while rst_n is asserted");
      cu_data.push_back(cnv_curr_data);
      cu_time.push_back($realtime);
      cu_cycle.push_back(cycle);
      currents_taken++;
    end
    cnv_curr_ready <= ($urandom_range(99) < curr_ready_pct);
  end

  // voltage register release, seen back from the rise of mech_thrust_valid in cycle 38
  bit volt_release_check;
  longint volt_releases_checked;
  logic [2:0] volt_ready_history;
  bit thrust_valid_before;

  always @(posedge clk) begin
    if (volt_release_check && lanes == 2 && rst_n && mech_thrust_valid && !thrust_valid_before) begin
      volt_releases_checked++;
      if (volt_ready_history[2] || !volt_ready_history[1])
        fail($sformatf("cnv_volt_ready in cycles 35 to 37 of a step was %b, expected 0, 1 and either", volt_ready_history));
    end
    volt_ready_history <= {volt_ready_history[1:0], cnv_volt_ready};
    thrust_valid_before <= mech_thrust_valid;
  end

  // port events in clk cycles
  bit watch_ports;
  bit state_ready_seen;
  bit thrust_valid_seen;
  longint state_cycles [$];
  longint state_ready_rises [$];
  longint volt_cycles [$];
  longint thrust_rises [$];
  longint thrust_cycles [$];
  longint curr_cycles [$];

  always @(posedge clk) begin
    if (watch_ports && rst_n) begin
      if (mech_state_valid && mech_state_ready)
        state_cycles.push_back(cycle);
      if (mech_state_ready && !state_ready_seen)
        state_ready_rises.push_back(cycle);
      if (cnv_volt_valid && cnv_volt_ready)
        volt_cycles.push_back(cycle);
      if (mech_thrust_valid && !thrust_valid_seen)
        thrust_rises.push_back(cycle);
      if (mech_thrust_valid && mech_thrust_ready)
        thrust_cycles.push_back(cycle);
      if (cnv_curr_valid && cnv_curr_ready)
        curr_cycles.push_back(cycle);
    end
    state_ready_seen <= mech_state_ready;
    thrust_valid_seen <= mech_thrust_valid;
  end

  function automatic void clear_port_events();
    state_cycles.delete();
    state_ready_rises.delete();
    volt_cycles.delete();
    thrust_rises.delete();
    thrust_cycles.delete();
    curr_cycles.delete();
  endfunction

  // table contents

  int seed;
  int seg_style [0:255];
  int table_style;
  int mover_span;

  function automatic logic [31:0] hash(int a, int b, int c);
    logic [31:0] h;
    h = 32'h9E3779B9 ^ seed;
    h = (h ^ a) * 32'h85EBCA6B;
    h = (h ^ (h >> 13) ^ b) * 32'hC2B2AE35;
    h = (h ^ (h >> 16) ^ c) * 32'h27D4EB2F;
    return h ^ (h >> 15);
  endfunction

  function automatic logic [15:0] narrow(logic [31:0] h, int bits);
    logic signed [15:0] v;
    v = 16'(h & ((32'd1 << bits) - 1)) - 16'(32'd1 << (bits - 1));
    return v;
  endfunction

  function automatic logic [15:0] l0_entry(int seg, int row, int column, bit coupling);
    logic [31:0] h;
    int style;
    h = hash(seg, 100 + row * 8 + column, coupling);
    style = seg_style[seg];
    if (style == STYLE_EXTREME)
      return h[15:0];
    if (style == STYLE_ZERO)
      return 16'h0000;
    if (!coupling && row == column) begin
      case (style)
        STYLE_TINY:     return 16'(h[1:0]) - 16'd1;
        STYLE_NEGATIVE: return 16'hC000 - 16'(h[10:0]);
        STYLE_LIMITS:   return (row == 1) ? 16'h8000 : 16'h7FFF;
        default:        return 16'h3000 + 16'(h[10:0]);
      endcase
    end
    case (style)
      STYLE_TINY:   return narrow(h, 15);
      STYLE_LIMITS: return h[0] ? 16'h7FFF : 16'h8000;
      default:      return narrow(h, 10);
    endcase
  endfunction

  function automatic logic [31:0] ind_word(int seg, int word);
    logic [31:0] h;
    h = hash(seg, word, 1);
    case (word)
      0: return {l0_entry(seg, 1, 0, 0), l0_entry(seg, 0, 0, 0)};
      1: return {l0_entry(seg, 2, 0, 0), l0_entry(seg, 1, 1, 0)};
      2: return {l0_entry(seg, 2, 2, 0), l0_entry(seg, 2, 1, 0)};
      3: return {l0_entry(seg, 0, 1, 1), l0_entry(seg, 0, 0, 1)};
      4: return {l0_entry(seg, 1, 0, 1), l0_entry(seg, 0, 2, 1)};
      5: return {l0_entry(seg, 1, 2, 1), l0_entry(seg, 1, 1, 1)};
      6: return {l0_entry(seg, 2, 1, 1), l0_entry(seg, 2, 0, 1)};
      7: return {16'h0000, l0_entry(seg, 2, 2, 1)};
      default: ;
    endcase
    if (seg_style[seg] == STYLE_NORMAL)
      return {narrow(h >> 16, 7), narrow(h, 11)};
    if (seg_style[seg] == STYLE_LIMITS)
      return {h[31] ? 16'h7FFF : 16'h8000, h[0] ? 16'h7FFF : 16'h8000};
    return h;
  endfunction

  function automatic logic [31:0] thr_word(int seg, int word);
    logic [31:0] h;
    h = hash(seg, word, 2);
    if (seg_style[seg] == STYLE_NORMAL)
      return {narrow(h >> 16, 9), narrow(h, 14)};
    if (seg_style[seg] == STYLE_LIMITS)
      return {h[31] ? 16'h7FFF : 16'h8000, h[0] ? 16'h7FFF : 16'h8000};
    return h;
  endfunction

  function automatic logic [15:0] segment_start(int seg);
    return 16'h0100 + 16'(2 * seg);
  endfunction

  function automatic logic [31:0] seg_word(int seg);
    logic [31:0] h;
    h = hash(seg, 0, 3);
    if (seg_style[seg] == STYLE_NORMAL || table_style == STYLE_NORMAL)
      return {segment_start(seg), 16'h0800 + 16'(h[10:0])};
    return {segment_start(seg), h[15:0]};
  endfunction

  function automatic logic [31:0] end_word(int index, int table_id);
    logic [31:0] h;
    h = hash(index, table_id, 4);
    if (table_style == STYLE_NORMAL)
      return {16'd63 + 16'(h[2:0]), 16'h4000 + 16'(63 * index)};
    if (table_style == STYLE_LIMITS)
      return (index < 64) ? {16'h7FFF, 16'h7FFF} : (index < 128) ? {16'h8000, 16'h8000} : h;
    return h;
  endfunction

  // lazy model and step checker

  lmm_model model;
  int model_ptr;

  // tables as the front stage last read them
  lmm_model seg_view;
  lmm_model end_view;
  int seg_ptr;
  int end_ptr;
  longint steps_checked;
  longint handoffs_checked;
  longint step_mismatches;
  bit measure_steps;
  bit have_previous_step;
  bit previous_handoff;
  longint previous_curr_cycle;
  longint max_step_interval;
  bit measure_handoff_steps;
  longint max_handoff_interval;
  int handoff_intervals;
  longint handoff_steps [$];

  function automatic bit entry_applies(lmm_model target, int tag, bit report, bit executed = 1'b0);
    int result;
    if (entries[tag].kind == KIND_RESET) begin
      target.reset_engine();
      return 1'b1;
    end
    if (entries[tag].kind == KIND_POKE) begin
      model_poke(target, entries[tag].addr, entries[tag].wdata);
      return 1'b1;
    end
    if (entries[tag].op != OP_WRITE)
      return 1'b1;
    // a request cut by a reset may or may not have run: a trial order may take it as run
    if (entries[tag].lost || (entries[tag].uncertain && entries[tag].resp_op != OP_WACK)) begin
      if (executed)
        void'(target.write(entries[tag].addr, entries[tag].wdata));
      return 1'b1;
    end
    result = target.write(entries[tag].addr, entries[tag].wdata);
    if ((result == 0) != (entries[tag].resp_op == OP_WACK)) begin
      if (report)
        fail($sformatf("write of %h to %h was answered %b, the model gives %s",
                       entries[tag].wdata, entries[tag].addr, entries[tag].resp_op, result == 0 ? "acknowledge" : "error"));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_seg_write(int tag);
    if (entries[tag].kind == KIND_RESET || (entries[tag].kind == KIND_REQUEST && entries[tag].op != OP_WRITE))
      return 1'b0;
    return entries[tag].addr >= SEG_BASE && entries[tag].addr < 13'h1300;
  endfunction

  function automatic bit is_end_write(int tag);
    if (entries[tag].kind == KIND_RESET || (entries[tag].kind == KIND_REQUEST && entries[tag].op != OP_WRITE))
      return 1'b0;
    return entries[tag].addr >= ENTRY_BASE && entries[tag].addr < SEG_BASE;
  endfunction

  // the tables of stream entries first to last - 1 applied to a copy of a view
  function automatic lmm_model table_view(lmm_model base, int first, int last);
    lmm_model view;
    view = base.copy();
    for (int index = first; index < last; index++)
      void'(entry_applies(view, stream[index], 1'b0, 1'b1));
    return view;
  endfunction

  function automatic void sync_views();
    seg_view = model.copy();
    end_view = model.copy();
    seg_ptr = model_ptr;
    end_ptr = model_ptr;
  endfunction

  // writes answered before the step's state arrived are settled; later ones before its currents may go either way
  function automatic bit step_checkable();
    int index;
    if (st_pos.size() == 0 || vt_data.size() == 0 || th_data.size() == 0 || cu_data.size() == 0)
      return 1'b0;
    for (index = model_ptr; index < stream.size(); index++) begin
      if (entries[stream[index]].t_send >= cu_time[0])
        break;
      if (!entries[stream[index]].done)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string phase_diff(logic [143:0] got, logic [143:0] expected);
    string text;
    text = "";
    for (int p = 0; p < 6; p++)
      if (got[24*p +: 24] !== expected[24*p +: 24])
        text = {text, $sformatf(" i%0d %h/%h", p, got[24*p +: 24], expected[24*p +: 24])};
    return text;
  endfunction

  function automatic void check_step();
    lmm_model lane;
    lmm_model trial;
    lmm_model seg_trial;
    lmm_model end_trial;
    lmm_model fallback;
    int fallback_count;
    int count;
    int lane_stop;
    int result;
    int settled;
    bit valid;
    bit matched;
    bit handoff;
    logic [23:0] thrust;
    logic [143:0] curr;
    logic [23:0] fallback_thrust;
    logic [143:0] fallback_curr;

    while (model_ptr < stream.size() && entries[stream[model_ptr]].done &&
           entries[stream[model_ptr]].t_resp < st_time[0]) begin
      void'(entry_applies(model, stream[model_ptr], 1'b1));
      model_ptr++;
    end
    settled = end_ptr;
    while (settled < model_ptr && entries[stream[settled]].t_resp < st_time[0])
      settled++;
    end_view = table_view(end_view, end_ptr, settled);
    end_ptr = settled;
    settled = seg_ptr;
    while (settled < end_ptr && entries[stream[settled]].t_resp < st_time[0])
      settled++;
    seg_view = table_view(seg_view, seg_ptr, settled);
    seg_ptr = settled;

    // a request whose header came in after the step's thrust was taken runs after the step started, so
    // the step never sees it
    count = 0;
    while (model_ptr + count < stream.size() && entries[stream[model_ptr + count]].t_send < cu_time[0] &&
           !(entries[stream[model_ptr + count]].kind == KIND_REQUEST && entries[stream[model_ptr + count]].t_send >= th_time[0]))
      count++;

    // the front stage reads the segment table, then the end-effect tables, before the lanes start the
    // step and take STEP_SCALE, so a table write can miss a step that sees a later register write.
    // each table therefore takes its own prefix of the pending writes, never longer than the next one
    matched = 1'b0;
    fallback = null;
    fallback_count = 0;
    for (int taken = count; taken >= 0 && !matched; taken--) begin
      lane = model.copy();
      valid = 1'b1;
      for (int index = 0; index < taken; index++)
        if (!entry_applies(lane, stream[model_ptr + index], 1'b0, 1'b1))
          valid = 1'b0;
      if (!valid)
        continue;
      lane_stop = model_ptr + taken;
      for (int end_stop = lane_stop; end_stop >= end_ptr && !matched; end_stop--) begin
        if (end_stop < lane_stop && !is_end_write(stream[end_stop]))
          continue;
        end_trial = (end_stop < lane_stop) ? table_view(end_view, end_ptr, end_stop) : lane;
        for (int seg_stop = end_stop; seg_stop >= seg_ptr && !matched; seg_stop--) begin
          if (seg_stop < end_stop && !is_seg_write(stream[seg_stop]))
            continue;
          seg_trial = (seg_stop < lane_stop) ? table_view(seg_view, seg_ptr, seg_stop) : lane;
          trial = lane.copy();
          trial.entry_table = end_trial.entry_table;
          trial.exit_table = end_trial.exit_table;
          trial.seg_table = seg_trial.seg_table;
          result = trial.step(st_pos[0], st_vel[0], vt_data[0], thrust, curr);
          if (result != 0)
            continue;
          trial.entry_table = lane.entry_table;
          trial.exit_table = lane.exit_table;
          trial.seg_table = lane.seg_table;
          if (fallback == null) begin
            fallback = trial;
            fallback_count = taken;
            fallback_thrust = thrust;
            fallback_curr = curr;
          end
          if (thrust === th_data[0] && curr === cu_data[0]) begin
            model = trial;
            model_ptr = lane_stop;
            end_view = end_trial.copy();
            end_ptr = end_stop;
            seg_view = seg_trial.copy();
            seg_ptr = seg_stop;
            matched = 1'b1;
          end
        end
      end
    end

    if (!matched) begin
      step_mismatches++;
      if (fallback == null) begin
        fail($sformatf("step %0d at x %h completed, the model waits for a table in every order of %0d pending writes",
                       steps_checked, st_pos[0], count));
        fallback = model.copy();
        void'(fallback.step(st_pos[0], st_vel[0], vt_data[0], thrust, curr));
      end else begin
        fail($sformatf("step %0d x %h u %h: thrust %h, model %h;%s", steps_checked, st_pos[0], st_vel[0],
                       th_data[0], fallback_thrust, phase_diff(cu_data[0], fallback_curr)));
        model_ptr += fallback_count;
      end
      model = fallback;
      sync_views();
    end

    handoff = model.last_handoff;
    if (handoff) begin
      handoffs_checked++;
      handoff_steps.push_back(steps_checked);
    end
    if (measure_steps && have_previous_step && !handoff && !previous_handoff)
      if (cu_cycle[0] - previous_curr_cycle > max_step_interval)
        max_step_interval = cu_cycle[0] - previous_curr_cycle;
    if (measure_handoff_steps && have_previous_step && handoff && previous_handoff) begin
      handoff_intervals++;
      if (cu_cycle[0] - previous_curr_cycle > max_handoff_interval)
        max_handoff_interval = cu_cycle[0] - previous_curr_cycle;
    end
    previous_curr_cycle = cu_cycle[0];
    previous_handoff = handoff;
    have_previous_step = 1'b1;
    steps_checked++;

    void'(st_pos.pop_front());
    void'(st_vel.pop_front());
    void'(st_time.pop_front());
    void'(vt_data.pop_front());
    void'(vt_time.pop_front());
    void'(th_data.pop_front());
    void'(th_time.pop_front());
    void'(cu_data.pop_front());
    void'(cu_time.pop_front());
    void'(cu_cycle.pop_front());
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      while (model != null && step_checkable())
        check_step();
    end
  end

  // bring the model level with every answered request once stepping has drained
  task automatic settle();
    realtime limit;
    limit = $realtime + 400000.0;
    ring_idle();
    while (st_pos.size() > 0 || th_data.size() > 0 || cu_data.size() > 0 || pend_pos.size() > 0 ||
           mech_state_valid || cnv_volt_valid) begin
      @(negedge clk);
      if ($realtime > limit) begin
        fail($sformatf("stepping does not drain: %0d states and %0d voltages unanswered, %0d thrusts and %0d currents unchecked",
                       st_pos.size() + pend_pos.size(), vt_data.size() + pend_volt.size(), th_data.size(), cu_data.size()));
        finish_run();
      end
    end
    @(negedge clk);
    while (model_ptr < stream.size()) begin
      void'(entry_applies(model, stream[model_ptr], 1'b1));
      model_ptr++;
    end
    sync_views();
  endtask

  // mover and voltage sources

  bit feed_on;
  bit closed_loop;
  longint mover_x;
  longint mover_dx;
  longint mover_lo;
  longint mover_hi;
  longint mover_vel;
  int volt_amplitude;
  int velocity_mode;

  function automatic logic [95:0] make_volt();
    logic [95:0] volt;
    for (int p = 0; p < 6; p++) begin
      if (volt_amplitude >= 32768)
        volt[16*p +: 16] = $urandom();
      else
        volt[16*p +: 16] = 16'($signed($urandom_range(2 * volt_amplitude)) - volt_amplitude);
    end
    return volt;
  endfunction

  function automatic logic [23:0] make_vel();
    if (velocity_mode == 1)
      return $urandom();
    if (velocity_mode == 2)
      return $urandom_range(1) ? 24'h7FFFFF : 24'h800000;
    return 24'(mover_dx * 16);
  endfunction

  function automatic void push_input(logic [31:0] pos, logic [23:0] vel);
    pend_pos.push_back(pos);
    pend_vel.push_back(vel);
    pend_volt.push_back(make_volt());
  endfunction

  function automatic void mover_step();
    if (mover_x < mover_lo || mover_x > mover_hi) begin
      mover_x = (mover_x < mover_lo) ? mover_lo + $urandom_range(4095) : mover_hi - $urandom_range(4095);
    end else begin
      if (mover_x + mover_dx > mover_hi || mover_x + mover_dx < mover_lo)
        mover_dx = -mover_dx;
      mover_x = mover_x + mover_dx;
    end
    if (mover_x < mover_lo)
      mover_x = mover_lo;
    if (mover_x > mover_hi)
      mover_x = mover_hi;
    push_input(32'(mover_x), make_vel());
  endfunction

  // the window of positions that keeps the pair (k, k+1)
  function automatic void mover_window(int k);
    mover_lo = longint'(segment_start(k)) * 65536;
    mover_hi = longint'(segment_start(k + 1)) * 65536 - 1;
  endfunction

  always @(posedge clk)
    if (feed_on && !closed_loop && pend_pos.size() < 2)
      mover_step();

  // bench mechanical model: the next state answers this thrust
  function automatic void closed_loop_answer(logic [23:0] thrust);
    if (!closed_loop)
      return;
    mover_vel = mover_vel + ($signed(thrust) >>> 3);
    if (mover_vel > 24'sh0FFFFF)
      mover_vel = 24'sh0FFFFF;
    if (mover_vel < -24'sh0FFFFF)
      mover_vel = -24'sh0FFFFF;
    mover_x = mover_x + (mover_vel >>> 5);
    if (mover_x > mover_hi) begin
      mover_x = mover_hi;
      mover_vel = -mover_vel;
    end
    if (mover_x < mover_lo) begin
      mover_x = mover_lo;
      mover_vel = -mover_vel;
    end
    push_input(32'(mover_x), 24'(mover_vel));
  endfunction

  task automatic wait_steps(longint count);
    longint target;
    realtime limit;
    target = steps_checked + count;
    limit = $realtime + 2000.0 * period_ns * count + 200000.0;
    while (steps_checked < target) begin
      @(negedge clk);
      if ($realtime > limit) begin
        fail($sformatf("stepping stalls: %0d of %0d steps checked (%0d states, %0d thrusts, %0d currents taken)",
                       steps_checked, target, states_accepted, thrusts_taken, currents_taken));
        finish_run();
      end
    end
  endtask

  task automatic stop_feed();
    feed_on = 1'b0;
    closed_loop = 1'b0;
    settle();
    have_previous_step = 1'b0;
  endtask

  // software: loading, commits and start

  int page_content [0:1][0:1];

  task automatic read_slot(int slot, output logic [31:0] data);
    ring_read(slot == 0 ? REG_SLOT0_PAGE : REG_SLOT1_PAGE, data);
  endtask

  task automatic load_tables();
    int tag;
    for (int index = 0; index < 256; index++) begin
      tag = ring_request(OP_WRITE, ENTRY_BASE + 13'(index), end_word(index, 0), EXPECT_OK, 0);
      tag = ring_request(OP_WRITE, EXIT_BASE + 13'(index), end_word(index, 1), EXPECT_OK, 0);
    end
    ring_wait(tag);
  endtask

  task automatic load_seg_table(int first, int last);
    int tag;
    for (int seg = first; seg <= last && seg < 256; seg++)
      tag = ring_request(OP_WRITE, SEG_BASE + 13'(seg), seg_word(seg), EXPECT_OK, 0);
    ring_wait(tag);
  endtask

  task automatic load_page(int seg, int page);
    int slot;
    int tag;
    logic [12:0] ind_base;
    logic [12:0] thr_base;
    slot = seg % 2;
    ind_base = 13'h0800 | 13'(slot << 9) | 13'(page << 8);
    thr_base = 13'h0800 | 13'((2 + slot) << 9) | 13'(page << 8);
    page_content[slot][page] = -1;
    for (int word = 0; word < 8; word++)
      tag = ring_request(OP_WRITE, ind_base + 13'(word), ind_word(seg, word), EXPECT_OK, 0);
    for (int word = 64; word < 256; word++) begin
      tag = ring_request(OP_WRITE, ind_base + 13'(word), ind_word(seg, word), EXPECT_OK, 0);
      tag = ring_request(OP_WRITE, thr_base + 13'(word), thr_word(seg, word), EXPECT_OK, 0);
    end
    ring_wait(tag);
    page_content[slot][page] = seg;
  endtask

  // load a segment into its slot's standby page unless a page already holds it, then commit
  task automatic prepare_segment(int seg, bit commit = 1'b1);
    logic [31:0] slot_reg;
    int slot;
    int standby;
    slot = seg % 2;
    read_slot(slot, slot_reg);
    standby = !slot_reg[0];
    if (slot_reg[2] && slot_reg[23:16] == seg)
      return;
    if (slot_reg[1] && slot_reg[15:8] == seg)
      return;
    if (page_content[slot][standby] != seg)
      load_page(seg, standby);
    if (commit)
      ring_write(slot == 0 ? REG_SLOT0_PAGE : REG_SLOT1_PAGE, 32'(seg));
  endtask

  task automatic set_control(int start_segment, bit run);
    int tag;
    if (run)
      run_allowed = 1'b1;
    tag = ring_request(OP_WRITE, REG_CONTROL, {16'd0, 8'(start_segment), 7'd0, run}, EXPECT_OK, 0);
    ring_wait(tag);
    if (!run)
      run_allowed = 1'b0;
  endtask

  task automatic start_engine(int k0, logic [23:0] dt);
    prepare_segment(k0);
    prepare_segment(k0 + 1);
    ring_write(REG_STEP_SCALE, {8'd0, dt});
    mover_window(k0);
    mover_x = mover_lo + (mover_hi - mover_lo) / 2;
    set_control(k0, 1'b1);
  endtask

  // move the mover to pair (k, k+1), loading what the handoff needs first
  task automatic go_to_pair(int from, int k, int dwell);
    if (k == from + 1)
      prepare_segment(k + 1);
    else if (k == from - 1)
      prepare_segment(k);
    mover_window(k);
    wait_steps(dwell);
  endtask

  // resets

  function automatic void on_engine_reset();
    int tag;
    int complete;
    foreach (resp_expect[index])
      entries[resp_expect[index]].uncertain = 1'b1;
    tag = new_entry(KIND_RESET);
    entries[tag].done = 1'b1;
    entries[tag].t_send = $realtime;
    entries[tag].t_resp = $realtime;
    stream.push_back(tag);
    complete = (th_data.size() < cu_data.size()) ? th_data.size() : cu_data.size();
    while (th_data.size() > complete) begin
      void'(th_data.pop_back());
      void'(th_time.pop_back());
    end
    while (cu_data.size() > complete) begin
      void'(cu_data.pop_back());
      void'(cu_time.pop_back());
      void'(cu_cycle.pop_back());
    end
    while (st_pos.size() > complete) begin
      void'(st_pos.pop_back());
      void'(st_vel.pop_back());
      void'(st_time.pop_back());
    end
    while (vt_data.size() > complete) begin
      void'(vt_data.pop_back());
      void'(vt_time.pop_back());
    end
    feed_on = 1'b0;
    closed_loop = 1'b0;
    pend_pos.delete();
    pend_vel.delete();
    pend_volt.delete();
    run_allowed = 1'b0;
    have_previous_step = 1'b0;
  endfunction

  // the whole ring is reset: no message continues across it
  function automatic void on_ring_reset();
    int half_sent;
    half_sent = -1;
    if (ring_tx.size() > 0 && ring_tx[0].role == ROLE_DATA)
      half_sent = ring_tx[0].tag;
    if (ring_tx.size() > 0 &&
        (ring_tx[0].role == ROLE_DATA || ring_tx[0].role == ROLE_FWD_DATA || ring_tx[0].role == ROLE_DROP_DATA))
      void'(ring_tx.pop_front());
    // a whole request may have run; one whose data flit was never taken must not have
    foreach (resp_expect[index]) begin
      entries[resp_expect[index]].uncertain = 1'b1;
      entries[resp_expect[index]].lost = 1'b1;
      entries[resp_expect[index]].t_resp = $realtime;
      if (resp_expect[index] == half_sent)
        entries[resp_expect[index]].done = 1'b1;
      else
        response_done(resp_expect[index]);
    end
    resp_expect.delete();
    fwd_expect.delete();
    out_state = 0;
  endfunction

  task automatic engine_pulse(real length_ns);
    rst_n = 1'b0;
    on_engine_reset();
    #(length_ns);
    rst_n = 1'b1;
    engine_reset_until = $realtime + 4.0 * ring_period_ns + 4.0 * period_ns;
  endtask

  task automatic ring_pulse(real length_ns);
    ring_rst_n = 1'b0;
    on_ring_reset();
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic engine_reset(real length_ns);
    #(1.3);
    engine_pulse(length_ns);
  endtask

  task automatic ring_reset(real length_ns);
    #(1.3);
    ring_pulse(length_ns);
  endtask

  task automatic both_reset(real length_ns);
    #(1.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    on_engine_reset();
    on_ring_reset();
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    engine_reset_until = $realtime + 4.0 * ring_period_ns + 4.0 * period_ns;
  endtask

  // registers after a reset of the clk domain
  task automatic expect_restart(string what);
    expect_register(REG_STATUS, 32'h00FF_007F, 32'h0000_0001, {what, ": STATUS after reset"});
    expect_register(REG_CONTROL, 32'h0000_FF01, 32'h0, {what, ": CONTROL after reset"});
    expect_register(REG_STEP_SCALE, 32'h00FF_FFFF, 32'h0, {what, ": STEP_SCALE after reset"});
    expect_register(REG_SLOT0_PAGE, 32'h0000_0007, 32'h0, {what, ": SLOT0_PAGE after reset"});
    expect_register(REG_SLOT1_PAGE, 32'h0000_0007, 32'h0, {what, ": SLOT1_PAGE after reset"});
    expect_register(REG_STEP_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": STEP_COUNT after reset"});
    expect_register(REG_HANDOFF_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ": HANDOFF_COUNT after reset"});
    ring_write(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h1, 32'h0, {what, ": STATUS.reset_seen after clearing"});
  endtask

  // every memory word written here reads back as written
  task automatic check_memories();
    int tag;
    int count;
    count = 0;
    for (int addr = 13'h0800; addr < 13'h1300; addr++)
      if (shadow_known[addr]) begin
        tag = ring_request(OP_READ, 13'(addr), 32'd0, EXPECT_OK, 0);
        count++;
      end
    if (count > 0)
      ring_wait(tag);
    $display("memory check: %0d words read back", count);
  endtask

  // counters against the model, with stepping drained
  task automatic check_counters(string what);
    expect_register(REG_STEP_COUNT, 32'hFFFF_FFFF, model.step_count, {what, ": STEP_COUNT"});
    expect_register(REG_HANDOFF_COUNT, 32'hFFFF_FFFF, model.handoff_count, {what, ": HANDOFF_COUNT"});
    expect_register(REG_STATUS, 32'h00FF_0040, {8'd0, model.lower_segment, 9'd0, model.pair_valid, 6'd0},
                    {what, ": STATUS pair"});
  endtask

  // tests

  task automatic setup(int k0, logic [23:0] dt, int first_seg = 0, int last_seg = 40);
    load_tables();
    load_seg_table(first_seg, last_seg);
    start_engine(k0, dt);
  endtask

  task automatic report_refactor(output int largest);
    logic [31:0] data;
    ring_read(REG_REFACTOR_CYCLES, data);
    $display("%s: REFACTOR_CYCLES %h (last %0d, largest %0d)", test_name, data, data[7:0], data[15:8]);
    largest = data[15:8];
    if (data[15:8] < data[7:0])
      fail($sformatf("REFACTOR_CYCLES largest %0d is below the last %0d", data[15:8], data[7:0]));
  endtask

  // The goal of 96 cycles from flag to delivery is not met after back-to-back handoffs (specification,
  // Handoff timing), so no run fails on its largest delivery time. The workload prints it as the figure
  // that sign-off judges against the goal, and includes the slowest handoffs seen here (reversing, and a
  // handoff at every step after steps without one). Other runs print theirs in the log. A handoff that
  // finds the unit idle and no set waiting must still meet the goal (isolated_delivery).
  // A reset of rst_n clears the register, so tests read it before such a reset where the read moves
  // no timing that the test depends on.
  bit refactor_reported;
  int refactor_largest;
  longint test_handoffs;

  task automatic note_refactor();
    int largest;
    report_refactor(largest);
    if (largest > refactor_largest)
      refactor_largest = largest;
  endtask

  task automatic refactor_figure();
    refactor_reported = 1'b1;
    note_refactor();
    if (refactor_largest == 0) begin
      $display("%s: no factor delivery seen", test_name);
      return;
    end
    if (test_name == "workload")
      $display("FIGURE refactor_cycles %0d", refactor_largest);
    $display("%s: largest factor delivery %0d cycles, goal %0d", test_name, refactor_largest, REFACTOR_LIMIT);
  endtask

  task automatic report_volt_release(string what);
    if (lanes != 2) begin
      $display("%s: voltage release not checked, its cycles are given for two lanes only", what);
      return;
    end
    $display("%s: voltage release checked in %0d steps", what, volt_releases_checked);
    if (volt_releases_checked == 0)
      fail("no release of the voltage register was checked");
  endtask

  task automatic test_workload();
    int route [14] = '{13, 12, 11, 12, 13, 12, 11, 12, 13, 12, 13, 12, 11, 12};
    logic [31:0] data;
    measure_steps = 1'b1;
    volt_release_check = 1'b1;
    setup(10, 24'h028F5C, 0, 20);
    feed_on = 1'b1;
    wait_steps(12);
    go_to_pair(10, 11, 10);
    go_to_pair(11, 12, 10);
    go_to_pair(12, 13, 10);
    go_to_pair(13, 12, 10);
    go_to_pair(12, 11, 10);
    go_to_pair(11, 12, 10);
    stop_feed();

    // one handoff every step, reversing, each state offered as soon as it can be taken
    prepare_segment(11);
    prepare_segment(14);
    measure_handoff_steps = 1'b1;
    foreach (route[index])
      push_in_pair(route[index]);
    settle();

    // four steps without a handoff, then a handoff at every step, which leaves three flags undelivered
    repeat (4)
      push_in_pair(12);
    for (int index = 0; index < 8; index++)
      push_in_pair((index % 2 == 0) ? 13 : 12);
    settle();
    measure_handoff_steps = 1'b0;

    check_counters("workload");
    $display("FIGURE step_cycles %0d", max_step_interval);
    refactor_figure();
    $display("workload: %0d steps, %0d handoffs checked", steps_checked, handoffs_checked);
    report_volt_release("workload");
    if (max_step_interval == 0)
      fail("no step interval away from handoffs was measured");
    if (max_step_interval > step_interval)
      fail($sformatf("steps start %0d cycles apart between handoffs, the interface gives %0d", max_step_interval, step_interval));
    $display("workload: %0d back-to-back handoff steps, largest interval %0d cycles", handoff_intervals, max_handoff_interval);
    if (lanes != 2)
      $display("workload: handoff step interval not judged, the specification gives it for two lanes only");
    else if (handoff_intervals == 0)
      fail("no interval between two handoff steps was measured");
    else if (max_handoff_interval > step_interval)
      fail($sformatf("handoff steps start %0d cycles apart with a handoff at every step, the specification gives %0d", max_handoff_interval, step_interval));
  endtask

  task automatic test_closed_loop();
    measure_steps = 1'b1;
    volt_release_check = 1'b1;
    setup(20, 24'h028F5C, 10, 30);
    mover_vel = 0;
    closed_loop = 1'b1;
    push_input(32'(mover_x), 24'd0);
    wait_steps(40);
    mover_window(21);
    prepare_segment(22);
    mover_window(21);
    wait_steps(30);
    stop_feed();
    check_counters("closed loop");
    report_volt_release("closed loop");
    $display("closed loop: %0d steps, largest step interval away from handoffs %0d cycles", steps_checked, max_step_interval);
    if (max_step_interval == 0)
      fail("no step interval away from handoffs was measured");
    if (max_step_interval > step_interval)
      fail($sformatf("closed-loop steps start %0d cycles apart, the interface gives %0d", max_step_interval, step_interval));
  endtask

  task automatic isolated_delivery(string what);
    logic [31:0] data;
    ring_read(REG_REFACTOR_CYCLES, data);
    $display("%s: REFACTOR_CYCLES %h (last %0d, largest %0d)", what, data, data[7:0], data[15:8]);
    if (data[7:0] > REFACTOR_LIMIT)
      fail($sformatf("%s: factor delivery took %0d cycles, the limit is %0d", what, data[7:0], REFACTOR_LIMIT));
    if (data[7:0] == 0)
      fail($sformatf("%s: REFACTOR_CYCLES shows no delivery", what));
  endtask

  function automatic void push_in_pair(int k);
    mover_window(k);
    mover_x = mover_lo + $urandom_range(32'(mover_hi - mover_lo));
    push_input(32'(mover_x), make_vel());
  endfunction

  task automatic test_handoff();
    int route [14] = '{31, 32, 31, 30, 31, 30, 31, 32, 31, 32, 31, 30, 31, 30};
    int isolated [4] = '{31, 32, 31, 30};
    logic [31:0] data;
    setup(30, 24'h028F5C, 20, 40);
    repeat (6)
      push_in_pair(30);
    settle();
    isolated_delivery("start pair");
    // slot 0 then holds 30 and 32, slot 1 holds 31 and 33
    prepare_segment(32);
    prepare_segment(33);

    // one handoff every step, reversing
    foreach (route[index])
      push_in_pair(route[index]);
    settle();
    ring_read(REG_REFACTOR_CYCLES, data);
    $display("handoff: back-to-back handoffs, REFACTOR_CYCLES last %0d largest %0d", data[7:0], data[15:8]);

    // single handoffs, each followed by steps in the same pair
    foreach (isolated[index]) begin
      repeat (5)
        push_in_pair(isolated[index]);
      settle();
      isolated_delivery($sformatf("single handoff to pair %0d", isolated[index]));
    end
    check_counters("handoff");
    $display("handoff: %0d handoffs in %0d steps", handoffs_checked, steps_checked);
  endtask

  task automatic test_table_miss();
    logic [31:0] data;
    load_tables();
    load_seg_table(30, 50);
    // run set before slot 1 is committed
    prepare_segment(40);
    prepare_segment(41, 1'b0);
    ring_write(REG_STEP_SCALE, 24'h028F5C);
    mover_window(40);
    mover_x = mover_lo + 1000;
    set_control(40, 1'b1);
    feed_on = 1'b1;
    repeat (300) @(posedge clk);
    if (currents_taken != 0)
      fail("a step completed before its pages were committed");
    ring_read(REG_STATUS, data);
    if (!data[4] || !data[1] || data[15:8] != 41)
      fail($sformatf("STATUS %h while the start waits for segment 41: waiting, table_miss and miss_segment 41 expected", data));
    ring_write(REG_SLOT1_PAGE, 32'd41);
    wait_steps(4);
    ring_read(REG_STATUS, data);
    if (data[4] || !data[1] || !data[6] || data[23:16] != 40)
      fail($sformatf("STATUS %h after recovery: table_miss kept, waiting 0, pair 40 expected", data));
    ring_write(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h2, 32'h0, "table_miss after clearing");

    // a handoff into a page committed with another segment, then into an uncommitted one
    prepare_segment(42, 1'b0);
    ring_write(REG_SLOT0_PAGE, 32'd44);
    mover_window(41);
    repeat (400) @(posedge clk);
    ring_read(REG_STATUS, data);
    if (!data[4] || !data[1] || data[15:8] != 42)
      fail($sformatf("STATUS %h at a handoff into a page committed with 44: waiting for 42 expected", data));
    ring_write(REG_SLOT0_PAGE, 32'd42);
    wait_steps(4);
    expect_register(REG_STATUS, 32'h0000_0010, 32'h0, "waiting after the commit");
    ring_write(REG_STATUS, 32'h2);
    prepare_segment(43, 1'b0);
    mover_window(42);
    repeat (400) @(posedge clk);
    ring_read(REG_STATUS, data);
    if (!data[4] || !data[1] || data[15:8] != 43)
      fail($sformatf("STATUS %h at a handoff into an uncommitted page: waiting for 43 expected", data));
    ring_write(REG_SLOT1_PAGE, 32'd43);
    wait_steps(6);
    stop_feed();
    check_counters("table miss");
  endtask

  task automatic test_backpressure();
    state_gap_pct = 40;
    volt_gap_pct = 40;
    thrust_ready_pct = 50;
    curr_ready_pct = 50;
    ring_in_gap_pct = 40;
    ring_out_ready_pct = 50;
    volt_release_check = 1'b1;
    setup(50, 24'h0A3D71, 40, 60);
    feed_on = 1'b1;
    wait_steps(20);
    go_to_pair(50, 51, 15);
    for (int index = 0; index < 30; index++) begin
      void'(ring_request(OP_READ, REG_STATUS, 32'd0, EXPECT_OK, 0));
      void'(ring_request(OP_READ, ENTRY_BASE + 13'($urandom_range(255)), 32'd0, EXPECT_OK, 0));
      ring_other(8'h22, FOREIGN_SOURCE, OP_WRITE, 13'($urandom()), $urandom(), $urandom_range(3));
      void'(ring_request(OP_WRITE, EXIT_BASE + 13'(200 + index), end_word(200 + index, 1), EXPECT_OK, $urandom_range(3)));
    end
    go_to_pair(51, 50, 15);
    stop_feed();
    check_counters("backpressure");
    report_volt_release("backpressure");
  endtask

  task automatic test_forward();
    int tag;
    logic [7:0] destination;
    logic [31:0] data;
    ring_out_ready_pct = 70;
    load_seg_table(0, 4);
    // plain mix
    for (int index = 0; index < 40; index++) begin
      case ($urandom_range(5))
        0: begin
          destination = 8'($urandom_range(255));
          if (destination == NODE)
            destination = 8'h12;
          ring_other(destination, FOREIGN_SOURCE, 3'($urandom()), 13'($urandom()), $urandom(), $urandom_range(4));
        end
        1: void'(ring_request(OP_READ, SEG_BASE + 13'($urandom_range(4)), 32'd0, EXPECT_OK, 0));
        2: void'(ring_request(OP_WRITE, ENTRY_BASE + 13'(index), $urandom(), EXPECT_OK, $urandom_range(3)));
        3: ring_other(8'h23, FOREIGN_SOURCE, OP_RDATA, 13'($urandom()), $urandom(), $urandom_range(6));
        4: void'(ring_request(OP_READ, REG_ID, 32'd0, EXPECT_OK, 0));
        default: ring_other(8'h24, FOREIGN_SOURCE, OP_WRITE, 13'($urandom()), $urandom(), 0);
      endcase
    end
    ring_idle();

    // a forwarded header meets a local response that is half sent
    for (int round = 0; round < 6; round++) begin
      ring_out_ready_pct = 100;
      tag = ring_request(OP_READ, REG_ID, 32'd0, EXPECT_OK, 0);
      @(response_header_out);
      ring_out_hold = 1'b1;
      ring_other(8'h25, FOREIGN_SOURCE, OP_WRITE, 13'(round), 32'hA5A50000 + round, 0);
      ring_other(8'h26, FOREIGN_SOURCE, OP_READ, 13'(round), 32'd0, 0);
      repeat (round + 2) @(posedge ring_clk);
      ring_out_hold = 1'b0;
      ring_wait(tag);
      if (entries[tag].rdata !== 32'h4C4D4D01)
        fail($sformatf("ID reads %h", entries[tag].rdata));
      ring_idle();
    end

    // a forwarded write whose data flit comes late, with local responses waiting behind it
    for (int round = 0; round < 6; round++) begin
      ring_other(8'h27, FOREIGN_SOURCE, OP_WRITE, 13'(round), 32'h5A5A0000 + round, 4 + 3 * round);
      for (int index = 0; index < 3; index++)
        void'(ring_request(OP_READ, REG_ID, 32'd0, EXPECT_OK, 0));
      ring_idle();
    end
    // local requests first, then a late forwarded data flit
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 4; index++)
        void'(ring_request(OP_WRITE, ENTRY_BASE + 13'(64 + index), $urandom(), EXPECT_OK, 0));
      ring_other(8'h28, FOREIGN_SOURCE, OP_WRITE, 13'(round), 32'h3C3C0000 + round, 10);
      ring_idle();
    end

    // messages to this node that must be discarded, with data flits that would parse as requests
    ring_other(NODE, FOREIGN_SOURCE, OP_RDATA, 13'h001, {NODE, HOST, OP_WRITE, REG_STEP_SCALE}, 2);
    ring_other(NODE, FOREIGN_SOURCE, OP_WACK, 13'h002, 32'd0, 0);
    ring_other(NODE, FOREIGN_SOURCE, OP_ERROR, 13'h003, 32'd0, 0);
    void'(ring_request(3'b010, 13'h0015, 32'd0, EXPECT_OPTIONAL, 0));
    void'(ring_request(3'b111, 13'h0016, 32'd0, EXPECT_OPTIONAL, 0));
    expect_register(REG_STEP_SCALE, 32'h00FF_FFFF, 32'h0, "STEP_SCALE after discarded messages");
    ring_idle();
    $display("forward: %0d forwarded flits, %0d local responses", forwarded_seen, responses_seen);
  endtask

  task automatic test_pivots();
    seg_style[60] = STYLE_ZERO;
    seg_style[61] = STYLE_TINY;
    seg_style[62] = STYLE_NEGATIVE;
    seg_style[63] = STYLE_EXTREME;
    seg_style[64] = STYLE_LIMITS;
    seg_style[65] = STYLE_TINY;
    table_style = STYLE_EXTREME;
    volt_amplitude = 32768;
    velocity_mode = 1;
    setup(60, 24'h7FFFFF, 58, 68);
    feed_on = 1'b1;
    wait_steps(8);
    go_to_pair(60, 61, 8);
    go_to_pair(61, 62, 8);
    go_to_pair(62, 63, 8);
    go_to_pair(63, 64, 8);
    velocity_mode = 2;
    go_to_pair(64, 63, 8);
    stop_feed();
    check_counters("pivots");
  endtask

  // the crossing state goes out a signed number of clk cycles after the request is queued
  task automatic cross_with_request(int k, int delay, logic [2:0] op, logic [12:0] addr, logic [31:0] data,
                                    output int tag);
    if (delay >= 0) begin
      tag = ring_request(op, addr, data, EXPECT_ANY, 0);
      repeat (delay) @(posedge clk);
      push_in_pair(k);
    end else begin
      push_in_pair(k);
      repeat (-delay) @(posedge clk);
      tag = ring_request(op, addr, data, EXPECT_ANY, 0);
    end
    ring_wait(tag);
  endtask

  task automatic test_ring_collide();
    logic [31:0] data;
    logic [31:0] word;
    logic [12:0] addr;
    logic [12:0] bad_addr [6] = '{13'h009, 13'h0FF, 13'h7FF, 13'h1300, 13'h1ABC, 13'h1FFF};
    int tag;
    int target;
    int refused;
    int taken;
    longint thrust_mark;
    setup(70, 24'h028F5C, 60, 80);
    feed_on = 1'b1;
    wait_steps(6);

    // register map errors while stepping
    ring_write(REG_ID, 32'h0, EXPECT_ERROR);
    ring_write(REG_STEP_COUNT, 32'h0, EXPECT_ERROR);
    ring_write(REG_HANDOFF_COUNT, 32'h0, EXPECT_ERROR);
    ring_write(REG_REFACTOR_CYCLES, 32'h0, EXPECT_ERROR);
    foreach (bad_addr[index]) begin
      ring_write(bad_addr[index], 32'hFFFF_FFFF, EXPECT_ERROR);
      ring_read(bad_addr[index], data, EXPECT_ERROR);
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C4D4D01, "ID");

    // writes to active pages
    ring_read(REG_SLOT0_PAGE, data);
    ring_write(13'h0800 | 13'(data[0] << 8) | 13'd70, 32'h1234_5678, EXPECT_ERROR);
    ring_read(REG_SLOT1_PAGE, data);
    ring_write(13'h0800 | 13'(3 << 9) | 13'(data[0] << 8) | 13'd100, 32'h1234_5678, EXPECT_ERROR);
    expect_register(REG_STATUS, 32'h4, 32'h4, "write_refused after writes to active pages");
    ring_write(REG_STATUS, 32'h4);
    expect_register(REG_STATUS, 32'h4, 32'h0, "write_refused after clearing");

    // port-0 reads while stepping
    for (int index = 0; index < 40; index++)
      void'(ring_request(OP_READ, 13'h0800 + 13'($urandom_range(13'h7FF)), 32'd0, EXPECT_OK, 0));
    for (int index = 0; index < 20; index++)
      void'(ring_request(OP_READ, ENTRY_BASE + 13'($urandom_range(13'h2FF)), 32'd0, EXPECT_OK, 0));
    ring_idle();

    // table words that the running steps read, rewritten one at a time
    for (int index = 0; index < 12; index++) begin
      case (index % 3)
        0: addr = ENTRY_BASE + 13'(1 + ((mover_x - mover_lo) >> 10) % 127);
        1: addr = EXIT_BASE + 13'(((mover_hi - mover_x) >> 10) % 128);
        default: addr = SEG_BASE + 13'd70;
      endcase
      if (index % 3 == 2)
        word = {segment_start(70), 16'h0800 + 16'($urandom_range(2047))};
      else
        word = $urandom();
      ring_write(addr, word);
      repeat (250) @(posedge clk);
    end
    ring_write(SEG_BASE + 13'd70, seg_word(70));

    // STEP_SCALE and CONTROL while stepping
    ring_write(REG_STEP_SCALE, 24'h03D70A);
    wait_steps(2);
    ring_write(REG_STEP_SCALE, 24'h028F5C);

    // STEP_SCALE written after a step's thrust has left, so before its integration
    for (int round = 0; round < 8; round++) begin
      thrust_mark = thrusts_taken;
      while (thrusts_taken == thrust_mark)
        @(negedge clk);
      repeat (2 * round) @(posedge clk);
      ring_write(REG_STEP_SCALE, (round % 2 == 0) ? 24'h03D70A : 24'h028F5C);
    end
    wait_steps(2);

    feed_on = 1'b0;
    set_control(70, 1'b0);
    repeat (300) @(posedge clk);
    if (mech_state_ready || cnv_volt_ready)
      fail("input ready with CONTROL.run 0");
    set_control(70, 1'b1);
    settle();

    // a write to the standby page that a handoff swaps in, swept across the swap
    prepare_segment(72);
    refused = 0;
    taken = 0;
    for (int round = 0; round < 16; round++) begin
      target = (round % 2 == 0) ? 71 : 70;
      ring_read(REG_SLOT0_PAGE, data);
      addr = 13'h0800 | 13'(!data[0] << 8) | 13'd20;
      cross_with_request(target, 24 - 4 * round, OP_WRITE, addr, 32'h0, tag);
      if (entries[tag].resp_op == OP_WACK) begin
        // the write came first and took the commit away, so the handoff waits for a new commit
        taken++;
        repeat (200) @(posedge clk);
        ring_read(REG_STATUS, data);
        if (!data[4])
          fail($sformatf("STATUS %h: the handoff did not wait for the page whose commit was cleared", data));
        ring_write(REG_SLOT0_PAGE, 32'((target == 71) ? 72 : 70));
      end else begin
        refused++;
      end
      repeat (3)
        push_in_pair(target);
      settle();
      ring_write(REG_STATUS, 32'h6);
    end
    $display("ring_collide: page writes around a swap: %0d written first, %0d refused after the swap", taken, refused);
    if (taken == 0 || refused == 0)
      fail("the sweep did not reach both sides of the swap");

    // a commit swept across the swap that waits for it
    for (int round = 0; round < 12; round++) begin
      target = (round % 2 == 0) ? 71 : 70;
      ring_read(REG_SLOT0_PAGE, data);
      ring_write(13'h0800 | 13'(!data[0] << 8) | 13'd21, 32'h0);
      cross_with_request(target, 20 - 4 * round, OP_WRITE, REG_SLOT0_PAGE, 32'((target == 71) ? 72 : 70), tag);
      if (entries[tag].resp_op != OP_WACK)
        fail("commit refused");
      repeat (3)
        push_in_pair(target);
      settle();
    end
    check_counters("ring collide");
    check_memories();
  endtask

  // latency of one write, header to response, in clk cycles
  task automatic measure_request(logic [12:0] addr, output int cycles);
    int tag;
    tag = ring_request(OP_WRITE, addr, 32'h0, EXPECT_OK, 0);
    ring_wait(tag);
    cycles = int'((entries[tag].t_resp - entries[tag].t_send) / period_ns) + 1;
  endtask

  task automatic restart_pair(int k0);
    prepare_segment(k0);
    prepare_segment(k0 + 1);
    ring_write(REG_STEP_SCALE, 24'h028F5C);
    mover_window(k0);
    set_control(k0, 1'b1);
    feed_on = 1'b1;
  endtask

  // a clk edge at which clk and ring_clk stand in the same phase as at every other such edge (the two
  // clocks repeat every 300 ns), so that a request started there meets each later clk edge identically
  task automatic align_clocks(output bit aligned);
    real phase;
    aligned = 1'b0;
    for (int index = 0; index < 200 && !aligned; index++) begin
      @(posedge clk);
      phase = $realtime - 6.0 - 300.0 * $floor(($realtime - 6.0) / 300.0);
      aligned = (phase < 0.01) || (phase > 299.99);
    end
  endtask

  // A write cut by a reset of rst_n, with the reset moved one clk edge at a time across the write.
  // Interface, Resets: the engine is reset at once and released two clk edges after rst_n rises, every
  // memory is deselected from the next clk edge while the engine's reset is low, and the clk half of the
  // ring client stops at the second or third edge after the fall and drops the request it was executing.
  // A memory write therefore lands only at an edge before rst_n falls: with the same requests, a reset
  // that falls earlier may cut a write that a later one let through, never the reverse. The sweep checks
  // that the writes that landed are exactly those whose reset fell after some edge.
  task automatic reset_cut_sweep(int latency);
    localparam logic [12:0] WORD = 13'h0800 | 13'(1 << 8) | 13'd200;
    int tag;
    int last;
    int first_landed;
    int landed_count;
    bit aligned;
    bit landed [0:127];
    logic [31:0] data;
    last = latency + 12;
    if (last > 127)
      last = 127;
    // from a reset onwards, so that page 1 of slot 0 is standby and the engine stands still
    engine_reset(engine_reset_min_ns);
    settle();
    repeat (16) @(posedge ring_clk);
    ring_write(WORD, 32'h5EED_0000);
    ring_idle();
    for (int offset = 0; offset <= last; offset++) begin
      align_clocks(aligned);
      if (!aligned) begin
        fail($sformatf("reset_cut_sweep: clk period %0.2f ns never meets ring_clk in phase, so the sweep cannot run", period_ns));
        return;
      end
      tag = ring_request(OP_WRITE, WORD, 32'hC0DE_0000 + offset, EXPECT_ANY, 0);
      repeat (offset) @(posedge clk);
      engine_reset(engine_reset_min_ns);
      ring_wait(tag);
      settle();
      // both FIFOs run within 800 ns of the release
      repeat (16) @(posedge ring_clk);
      ring_read(WORD, data);
      landed[offset] = (data === 32'hC0DE_0000 + offset);
      if (!landed[offset] && data !== 32'hC0DE_0000 + offset - 1 && !(offset == 0 && data === 32'h5EED_0000))
        fail($sformatf("reset_cut_sweep: word %h reads %h after the write of %h was cut", WORD, data, 32'hC0DE_0000 + offset));
      if (!landed[offset]) begin
        // the next write starts from a word that it changes
        ring_write(WORD, 32'hC0DE_0000 + offset);
        ring_idle();
      end
    end
    first_landed = -1;
    landed_count = 0;
    for (int offset = 0; offset <= last; offset++) begin
      if (landed[offset]) begin
        landed_count++;
        if (first_landed < 0)
          first_landed = offset;
      end else if (first_landed >= 0) begin
        fail($sformatf("reset_cut_sweep: the write landed with rst_n falling %0d clk edges after its start and was cut with the fall %0d edges after it",
                       first_landed, offset));
      end
    end
    $display("reset_cut_sweep: %0d offsets, the write lands from offset %0d", last + 1, first_landed);
    if (landed_count == 0 || landed_count == last + 1)
      fail($sformatf("reset_cut_sweep: the write landed at %0d of %0d offsets, the sweep misses the cut", landed_count, last + 1));
  endtask

  task automatic test_reset_engine();
    int latency;
    int tag;
    int first;
    logic [12:0] addr;
    logic [31:0] data;
    setup(80, 24'h028F5C, 70, 90);
    feed_on = 1'b1;
    wait_steps(6);
    measure_request(EXIT_BASE + 13'd250, latency);
    $display("reset_engine: a write takes %0d clk cycles from header to response", latency);

    // during stepping, with a table write swept over every cycle of its transfer
    for (int offset = 0; offset <= latency + 2; offset++) begin
      addr = EXIT_BASE + 13'(240 + offset % 10);
      tag = ring_request(OP_WRITE, addr, $urandom(), EXPECT_ANY, 0);
      while (!entries[tag].sent)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      engine_reset(engine_reset_min_ns);
      // an access in the first ring cycle after the reset ends
      first = ring_request(OP_READ, addr, 32'd0, EXPECT_ANY, 0);
      ring_wait(tag);
      ring_wait(first);
      settle();
      expect_restart($sformatf("reset at offset %0d", offset));
      for (int near = -1; near <= 1; near++)
        void'(ring_request(OP_READ, addr + 13'(near), 32'd0, EXPECT_OK, 0));
      restart_pair(80);
      wait_steps(3);
    end

    // during a burst of page and table writes
    stop_feed();
    restart_pair(80);
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 12; index++)
        void'(ring_request(OP_WRITE, ENTRY_BASE + 13'(200 + index), end_word(200 + index, 0), EXPECT_ANY, 0));
      repeat (20 + round * 13) @(posedge clk);
      engine_reset(engine_reset_min_ns);
      settle();
      expect_restart($sformatf("reset in a write burst %0d", round));
      restart_pair(80);
      wait_steps(3);
    end
    stop_feed();
    note_refactor();
    reset_cut_sweep(latency);
    check_counters("reset_engine");
    check_memories();
  endtask

  task automatic test_reset_ring();
    int latency;
    int tag;
    int first;
    logic [12:0] addr;
    logic [31:0] word_before;
    logic [31:0] word_after;
    setup(90, 24'h028F5C, 80, 100);
    feed_on = 1'b1;
    wait_steps(6);
    measure_request(13'h0800 | 13'(1 << 9) | 13'd30, latency);
    $display("reset_ring: a write takes %0d clk cycles from header to response", latency);
    // words of the uncommitted standby page of slot 1, so that no step reads them
    for (int offset = 0; offset <= latency + 2; offset++) begin
      ring_read(REG_SLOT1_PAGE, word_before);
      addr = 13'h0800 | 13'(1 << 9) | 13'(!word_before[0] << 8) | 13'(8 + offset % 40);
      tag = ring_request(OP_WRITE, addr, $urandom(), EXPECT_ANY, 0);
      void'(ring_request(OP_READ, REG_ID, 32'd0, EXPECT_ANY, 0));
      ring_other(8'h29, FOREIGN_SOURCE, OP_WRITE, 13'(offset), 32'h7E7E0000 + offset, 0);
      while (!entries[tag].sent)
        @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      ring_reset(ring_reset_min_ns);
      first = ring_request(OP_READ, addr, 32'd0, EXPECT_OK, 0);
      ring_wait(first);
      word_before = entries[first].rdata;
      repeat (100) @(posedge clk);
      ring_read(addr, word_after);
      if (word_after !== word_before)
        fail($sformatf("word %h changed from %h to %h after the ring reset: a stale request executed", addr, word_before, word_after));
      ring_write(addr, 32'hC0DE0000 + offset);
      repeat (100) @(posedge clk);
      ring_read(addr, word_after);
      ring_idle();
    end
    stop_feed();
    check_counters("reset_ring");
    check_memories();
  endtask

  task automatic test_reset_both();
    setup(100, 24'h028F5C, 90, 110);
    feed_on = 1'b1;
    wait_steps(8);
    for (int round = 0; round < 6; round++) begin
      void'(ring_request(OP_WRITE, ENTRY_BASE + 13'(round), end_word(round, 0), EXPECT_ANY, 0));
      ring_other(8'h2A, FOREIGN_SOURCE, OP_WRITE, 13'(round), 32'h1111 * round, 0);
      repeat ($urandom_range(30) + round) @(posedge clk);
      both_reset(reset_min_ns);
      settle();
      expect_restart($sformatf("both resets %0d", round));
      restart_pair(100);
      wait_steps(4);
    end
    stop_feed();
    check_counters("reset_both");
    check_memories();
  endtask

  // jumps over several segments, the ends of the track and the parity of each slot
  task automatic test_track_ends();
    int route_down [6] = '{253, 252, 252, 253, 252, 252};
    load_tables();
    load_seg_table(0, 255);
    prepare_segment(2);
    prepare_segment(3);
    ring_write(REG_STEP_SCALE, 24'h028F5C);
    mover_window(2);
    set_control(2, 1'b1);
    repeat (3)
      push_in_pair(2);
    settle();
    prepare_segment(0);
    prepare_segment(1);

    // two segments back in one jump, then below the start of segment 0
    repeat (4)
      push_in_pair(0);
    for (int index = 0; index < 4; index++)
      push_input(32'($urandom_range(32'h00FF_FFFF)), make_vel());
    settle();
    expect_register(REG_STATUS, 32'h00FF_0040, 32'h0000_0040, "pair after the jump back");

    // two segments forward in one jump
    repeat (4)
      push_in_pair(2);
    settle();
    expect_register(REG_STATUS, 32'h00FF_0040, 32'h0002_0040, "pair after the jump forward");
    check_counters("track start");
    note_refactor();

    // the last pair, restarted after a reset of the clk domain
    engine_reset(engine_reset_min_ns);
    settle();
    expect_restart("track end");
    prepare_segment(254);
    prepare_segment(255);
    ring_write(REG_STEP_SCALE, 24'h028F5C);
    set_control(254, 1'b1);
    repeat (3)
      push_in_pair(254);
    settle();
    prepare_segment(253);
    repeat (3)
      push_in_pair(253);
    for (int index = 0; index < 6; index++)
      push_input(32'hFFFF_FFFF - $urandom_range(32'h0003_FFFF), make_vel());
    settle();
    expect_register(REG_STATUS, 32'h00FF_0040, 32'h00FE_0040, "pair at the end of the track");
    check_counters("track end");

    // back from the end, each new pair moving down again at its first step. each state comes with the
    // front stage idle, so the handoff is not held up by a step that is still being read
    prepare_segment(252);
    foreach (route_down[index]) begin
      push_in_pair(route_down[index]);
      settle();
    end
    expect_register(REG_STATUS, 32'h00FF_0040, 32'h00FC_0040, "pair after moving back from the end");
    check_counters("back from the end");
    note_refactor();

    // a start_segment of 255 starts the last pair
    engine_reset(engine_reset_min_ns);
    settle();
    expect_restart("start at 255");
    prepare_segment(254);
    prepare_segment(255);
    ring_write(REG_STEP_SCALE, 24'h028F5C);
    set_control(255, 1'b1);
    repeat (3)
      push_in_pair(254);
    settle();
    expect_register(REG_STATUS, 32'h00FF_0040, 32'h00FE_0040, "pair after a start at segment 255");
    check_counters("start at 255");
    note_refactor();

    // an odd start_segment, with segment k in slot 1
    engine_reset(engine_reset_min_ns);
    settle();
    expect_restart("start at 253");
    prepare_segment(253);
    prepare_segment(254);
    ring_write(REG_STEP_SCALE, 24'h028F5C);
    set_control(253, 1'b1);
    repeat (3)
      push_in_pair(253);
    settle();
    expect_register(REG_STATUS, 32'h00FF_0040, 32'h00FD_0040, "pair after a start at segment 253");
    check_counters("start at 253");
  endtask

  // resets with no traffic, each followed by a read of ID once the FIFOs must run again

  function automatic real random_ns(real low, real high);
    return low + real'($urandom_range(int'((high - low) * 1000.0))) / 1000.0;
  endfunction

  // A read of ID after the restart time. Only the first failing cases of a group are listed, so that
  // the run reaches every group before the error limit ends it.
  localparam int LISTED_FAILURES = 8;
  int restart_failures;
  int group_failures;

  task automatic restart_failed(string message);
    restart_failures++;
    group_failures++;
    if (group_failures <= LISTED_FAILURES)
      fail(message);
  endtask

  task automatic close_group(string what, int cases);
    $display("reset_restart: %s, %0d of %0d cases fail", what, group_failures, cases);
    if (group_failures > LISTED_FAILURES)
      fail($sformatf("%s: %0d more cases fail", what, group_failures - LISTED_FAILURES));
    group_failures = 0;
  endtask

  task automatic read_id_after_restart(string what);
    int tag;
    realtime limit;
    #(RESTART_NS);
    tag = ring_request(OP_READ, REG_ID, 32'd0, EXPECT_ANY, 0);
    limit = $realtime + 20000.0;
    while (!entries[tag].done && $realtime < limit)
      @(posedge ring_clk);
    if (!entries[tag].done) begin
      restart_failed($sformatf("%s: no answer to a read of ID %0.0f ns after the later release", what, RESTART_NS));
      both_reset(reset_min_ns);
      #(RESTART_NS);
    end else if (entries[tag].resp_op != OP_RDATA) begin
      restart_failed($sformatf("%s: read of ID %0.0f ns after the later release answered with opcode %b",
                               what, RESTART_NS, entries[tag].resp_op));
    end else if (entries[tag].rdata !== 32'h4C4D4D01) begin
      restart_failed($sformatf("%s: ID reads %h", what, entries[tag].rdata));
    end
    ring_idle();
  endtask

  // a start at the given phase of the 300 ns period of the two clocks, or at a random time when negative
  // (printed as -1)
  task automatic start_phase(real phase_ns);
    bit aligned;
    if (phase_ns < 0.0) begin
      #(random_ns(0.0, 50.0));
      return;
    end
    align_clocks(aligned);
    if (!aligned)
      fail($sformatf("clk period %0.2f ns never meets ring_clk in phase", period_ns));
    #(phase_ns);
  endtask

  task automatic bounce_case(real first_ns, real high_ns, real second_ns, real phase_ns = -1.0);
    start_phase(phase_ns);
    engine_pulse(first_ns);
    #(high_ns);
    engine_pulse(second_ns);
    read_id_after_restart($sformatf("rst_n low %0.3f ns, high %0.3f ns, low %0.3f ns, phase %0.1f ns",
                                    first_ns, high_ns, second_ns, phase_ns));
  endtask

  // rst_n falls start_ns after ring_rst_n; a start past the ring pulse comes after its release
  task automatic overlap_case(real ring_ns, real start_ns, real engine_ns, real phase_ns = -1.0);
    start_phase(phase_ns);
    fork
      ring_pulse(ring_ns);
      begin
        #(start_ns);
        engine_pulse(engine_ns);
      end
    join
    read_id_after_restart($sformatf("ring_rst_n low %0.3f ns, rst_n low from %0.3f ns for %0.3f ns, phase %0.1f ns",
                                    ring_ns, start_ns, engine_ns, phase_ns));
  endtask

  task automatic test_reset_restart();
    int cases;
    int total;
    real ring_ns;
    restart_failures = 0;
    group_failures = 0;
    total = 0;

    // rst_n released and asserted again before the FIFOs run
    for (int index = 0; index < 60; index++)
      bounce_case(random_ns(engine_reset_min_ns, 400.0), random_ns(10.0, 600.0), random_ns(engine_reset_min_ns, 64.0));
    close_group("bounced rst_n", 60);
    total += 60;

    // inputs that failed before, at every phase of the two clocks in 2 ns steps
    cases = 0;
    for (real phase = 0.0; phase < 300.0; phase += 2.0) begin
      bounce_case(357.0, 30.0, 64.0, phase);
      bounce_case(307.0, 81.0, 24.0, phase);
      overlap_case(201.0, 66.0, 24.0, phase);
      cases += 3;
    end
    close_group("earlier failures at every phase", cases);
    total += cases;

    // rst_n inside ring_rst_n at every offset
    cases = 0;
    for (int round = 0; round < 4; round++) begin
      ring_ns = random_ns(ring_reset_min_ns, 250.0);
      for (real start = 0.0; start < ring_ns; start += 2.0) begin
        overlap_case(ring_ns, start, random_ns(engine_reset_min_ns, 30.0));
        cases++;
      end
    end
    close_group("rst_n inside ring_rst_n", cases);
    total += cases;

    // rst_n after ring_rst_n at every gap
    cases = 0;
    for (int round = 0; round < 2; round++) begin
      ring_ns = random_ns(ring_reset_min_ns, 250.0);
      for (real gap = 0.0; gap <= RESTART_NS; gap += 2.0) begin
        overlap_case(ring_ns, ring_ns + gap, engine_reset_min_ns);
        cases++;
      end
    end
    close_group("rst_n after ring_rst_n", cases);
    total += cases;
    $display("reset_restart: %0d cases, %0d fail", total, restart_failures);
  endtask

  // A read of STEP_SCALE with rst_n falling at every point of its path. The register is reset with the
  // engine, so a read response must carry the word written before the reset.
  task automatic test_reset_access();
    localparam logic [31:0] WORD = 32'h009A2E46;
    int tag;
    int cases;
    int errors_seen;
    int words_seen;
    int wrong;
    realtime limit;
    real low_ns;
    cases = 0;
    errors_seen = 0;
    words_seen = 0;
    wrong = 0;
    ring_write(REG_STEP_SCALE, WORD);
    expect_register(REG_STEP_SCALE, 32'hFFFF_FFFF, WORD, "STEP_SCALE before the sweep");
    for (real offset = 0.0; offset <= 300.0; offset += 2.5) begin
      #(random_ns(0.0, 300.0));
      tag = ring_request(OP_READ, REG_STEP_SCALE, 32'd0, EXPECT_ANY, 0);
      while (!entries[tag].sent)
        @(request_header_in);
      #(offset);
      low_ns = random_ns(37.0, 58.0);
      engine_pulse(low_ns);
      limit = $realtime + 20000.0;
      while (!entries[tag].done && $realtime < limit)
        @(posedge ring_clk);
      cases++;
      if (!entries[tag].done) begin
        wrong++;
        fail($sformatf("no answer to a read of STEP_SCALE with rst_n falling %0.1f ns after its header", offset));
        both_reset(reset_min_ns);
      end else if (entries[tag].resp_op == OP_ERROR) begin
        errors_seen++;
      end else if (entries[tag].resp_op == OP_RDATA && entries[tag].rdata === WORD) begin
        words_seen++;
      end else begin
        wrong++;
        fail($sformatf("rst_n falling %0.1f ns after the header of a read of STEP_SCALE (low %0.3f ns): opcode %b, word %h",
                       offset, low_ns, entries[tag].resp_op, entries[tag].rdata));
      end
      ring_idle();
      #(RESTART_NS);
      ring_write(REG_STEP_SCALE, WORD);
    end
    $display("reset_access: %0d falls, %0d error responses, %0d reads of the word, %0d wrong", cases, errors_seen,
             words_seen, wrong);
    if (errors_seen == 0 || words_seen == 0)
      fail("the sweep does not reach both an error response and a read of the word");
  endtask

  // watchdog
  initial begin
    #(5_000_000.0);
    fail("watchdog expired");
    finish_run();
  end

  // start
  bit started;
  bit second_started;

  initial begin
    started = 1'b0;
    second_started = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    ring_out_ready = 1'b0;
    mech_state_valid = 1'b0;
    mech_state_pos = 32'd0;
    mech_state_vel = 24'd0;
    cnv_volt_valid = 1'b0;
    cnv_volt_data = 96'd0;
    mech_thrust_ready = 1'b0;
    cnv_curr_ready = 1'b0;
    cycle = 0;
    error_count = 0;
    entry_count = 0;
    model_ptr = 0;
    out_state = 0;
    ring_out_hold = 1'b0;
    ring_out_was_waiting = 1'b0;
    volt_release_check = 1'b0;
    volt_releases_checked = 0;
    volt_ready_history = 3'b000;
    thrust_valid_before = 1'b0;
    thrust_was_waiting = 1'b0;
    curr_was_waiting = 1'b0;
    ring_in_gap_pct = 0;
    ring_out_ready_pct = 100;
    state_gap_pct = 0;
    volt_gap_pct = 0;
    thrust_ready_pct = 100;
    curr_ready_pct = 100;
    run_allowed = 1'b0;
    volt_withheld = 1'b0;
    thrust_withheld = 1'b0;
    watch_ports = 1'b0;
    feed_on = 1'b0;
    closed_loop = 1'b0;
    measure_steps = 1'b0;
    have_previous_step = 1'b0;
    max_step_interval = 0;
    max_handoff_interval = 0;
    handoff_intervals = 0;
    measure_handoff_steps = 1'b0;
    steps_checked = 0;
    handoffs_checked = 0;
    step_mismatches = 0;
    states_accepted = 0;
    thrusts_taken = 0;
    currents_taken = 0;
    responses_seen = 0;
    forwarded_seen = 0;
    engine_reset_until = 0.0;
    mover_x = 0;
    mover_dx = 32'h0000_0800;
    mover_lo = 0;
    mover_hi = 0;
    mover_vel = 0;
    volt_amplitude = 16384;
    velocity_mode = 0;
    table_style = STYLE_NORMAL;
    for (int index = 0; index < 8192; index++) begin
      shadow_known[index] = 1'b0;
      shadow_ambiguous[index] = 1'b0;
    end
    for (int seg = 0; seg < 256; seg++)
      seg_style[seg] = STYLE_NORMAL;
    for (int slot = 0; slot < 2; slot++)
      for (int page = 0; page < 2; page++)
        page_content[slot][page] = -1;
    // minimum lengths from the interface description, Resets
    engine_reset_min_ns = 2.0 * period_ns;
    ring_reset_min_ns = 3.0 * 50.0;
    reset_min_ns = ring_reset_min_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    next_test = "";
    void'($value$plusargs("then=%s", next_test));
    refactor_reported = 1'b0;
    refactor_largest = 0;
    test_handoffs = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    sync_views();
    $display("test %s seed %0d clk %0.2f ns", test_name, seed, period_ns);
    lanes = 2;
    void'($value$plusargs("lanes=%d", lanes));
    case (lanes)
      2: begin step_interval = 75; thrust_cycle = 38; end
      3: begin step_interval = 60; thrust_cycle = 29; end
      4: begin step_interval = 55; thrust_cycle = 22; end
      5: begin step_interval = 51; thrust_cycle = 16; end
      6: begin step_interval = 49; thrust_cycle = 15; end
      default: fail($sformatf("no lane schedule for %0d lanes", lanes));
    endcase
    $display("lanes %0d: %0d step cycles, mech_thrust_valid from cycle %0d", lanes, step_interval, thrust_cycle);

    #(reset_min_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    started = 1'b1;
    if (!known_test(test_name))
      fail($sformatf("unknown test %s", test_name));
    if (next_test != "" && !known_test(next_test))
      fail($sformatf("unknown test %s", next_test));
  end

  function automatic bit known_test(string name);
    return name == "workload" || name == "closed_loop" || name == "handoff" || name == "table_miss" ||
           name == "ring_collide" || name == "pivots" || name == "backpressure" || name == "forward" ||
           name == "reset_engine" || name == "reset_ring" || name == "reset_both" || name == "track_ends" ||
           name == "reset_restart" || name == "reset_access" || name == "late_inputs" || name == "handoff_wait" ||
           name == "handoff_chain";
  endfunction

  // late inputs and long handoff waits

  // pair (k, k+1) running, with the pages of pair (k+1, k+2) committed as well
  task automatic shake_start(int k);
    setup(k, 24'h028F5C, k - 10, k + 10);
    repeat (3)
      push_in_pair(k);
    settle();
    prepare_segment(k + 2);
  endtask

  // States alternate between segments k+1 and k, so every step hands off, and each is offered as soon
  // as it can be taken. The first voltages are taken volt_delay cycles after the first state, or the
  // first thrust thrust_delay cycles after it is valid.
  task automatic shake(int k, int count, int volt_delay, int thrust_delay);
    longint limit;
    longint handoffs_before;
    clear_port_events();
    watch_ports = 1'b1;
    volt_withheld = (volt_delay > 0);
    thrust_withheld = (thrust_delay > 0);
    handoffs_before = handoffs_checked;
    for (int index = 0; index < count; index++)
      push_in_pair((index % 2 == 0) ? k + 1 : k);

    // released at a falling edge: the drivers raise valid or ready at the next edge, the transfer follows
    limit = cycle + 20000;
    while ((volt_withheld || thrust_withheld) && cycle < limit) begin
      @(negedge clk);
      if (volt_withheld && state_cycles.size() > 0 && cycle >= state_cycles[0] + volt_delay - 1)
        volt_withheld = 1'b0;
      if (thrust_withheld && thrust_rises.size() > 0 && cycle >= thrust_rises[0] + thrust_delay - 1)
        thrust_withheld = 1'b0;
    end
    if (volt_withheld || thrust_withheld) begin
      fail("shake: the held input was never released");
      volt_withheld = 1'b0;
      thrust_withheld = 1'b0;
    end
    settle();
    watch_ports = 1'b0;

    if (handoffs_checked - handoffs_before != count)
      fail($sformatf("shake: %0d of %0d steps handed off", handoffs_checked - handoffs_before, count));
    if (state_cycles.size() != count || volt_cycles.size() != count || thrust_cycles.size() != count ||
        thrust_rises.size() != count || curr_cycles.size() != count)
      fail($sformatf("shake: %0d states, %0d voltages, %0d thrusts and %0d currents for %0d steps",
                     state_cycles.size(), volt_cycles.size(), thrust_cycles.size(), curr_cycles.size(), count));
  endtask

  // the first rise of mech_state_ready after a cycle
  function automatic longint ready_rise_after(longint after);
    foreach (state_ready_rises[index])
      if (state_ready_rises[index] > after)
        return state_ready_rises[index];
    return -1;
  endfunction

  function automatic string cycle_list(longint events [$], longint origin);
    string text;
    text = "";
    foreach (events[index])
      text = {text, $sformatf(" %0d", events[index] - origin)};
    return text;
  endfunction

  function automatic void show_shake(string what);
    longint origin;
    origin = state_cycles[0];
    $display("%s: states%s, voltages%s, thrust valid%s, thrust taken%s, currents taken%s, mech_state_ready rises%s",
             what, cycle_list(state_cycles, origin), cycle_list(volt_cycles, origin), cycle_list(thrust_rises, origin),
             cycle_list(thrust_cycles, origin), cycle_list(curr_cycles, origin), cycle_list(state_ready_rises, origin));
  endfunction

  // A handoff step whose state and voltages were taken, and the thrust ahead of it taken, at least two
  // cycles before the currents of the step ahead of it were taken, could start at the edge that ended
  // that step, so its currents must follow within one step interval.
  function automatic int judge_late_inputs(string what);
    longint inputs_in;
    longint interval;
    int judged;
    judged = 0;
    if (curr_cycles.size() < 2 || state_cycles.size() < curr_cycles.size() || volt_cycles.size() < curr_cycles.size() ||
        thrust_cycles.size() < curr_cycles.size() - 1) begin
      fail($sformatf("late inputs, %s: too few port events to judge", what));
      return 0;
    end
    show_shake($sformatf("late inputs, %s", what));
    if (lanes != 2) begin
      $display("late inputs, %s: handoff steps not judged, the specification gives their interval for two lanes only", what);
      return 0;
    end
    for (int index = 1; index < curr_cycles.size(); index++) begin
      inputs_in = state_cycles[index];
      if (volt_cycles[index] > inputs_in)
        inputs_in = volt_cycles[index];
      if (thrust_cycles[index - 1] > inputs_in)
        inputs_in = thrust_cycles[index - 1];
      interval = curr_cycles[index] - curr_cycles[index - 1];
      if (inputs_in + 2 > curr_cycles[index - 1]) begin
        $display("late inputs, %s: step %0d inputs in %0d cycles before the currents ahead, %0d cycles after them, not judged",
                 what, index, curr_cycles[index - 1] - inputs_in, interval);
        continue;
      end
      judged++;
      $display("late inputs, %s: step %0d inputs in %0d cycles before the currents ahead, %0d cycles after them",
               what, index, curr_cycles[index - 1] - inputs_in, interval);
      if (interval > step_interval)
        fail($sformatf("late inputs, %s: handoff step %0d started %0d cycles after the one ahead with its inputs in, the specification gives %0d",
                       what, index, interval, step_interval));
    end
    if (judged == 0)
      fail($sformatf("late inputs, %s: no handoff step had its inputs in", what));
    return judged;
  endfunction

  task automatic test_late_inputs();
    int delays [3] = '{40, 143, 300};
    int judged;
    judged = 0;
    shake_start(80);
    foreach (delays[index]) begin
      shake(80, 4, delays[index], 0);
      judged += judge_late_inputs($sformatf("voltages %0d cycles late", delays[index]));
    end
    foreach (delays[index]) begin
      shake(80, 4, 0, delays[index]);
      judged += judge_late_inputs($sformatf("first thrust %0d cycles late", delays[index]));
    end
    check_counters("late inputs");
    $display("late inputs: %0d handoff step intervals judged", judged);
  endtask

  // Two handoffs with the first voltages held back. The tracker flags the second handoff as soon as the
  // interpolator has read the first step, within one step interval of its state, and REFACTOR_CYCLES
  // counts from that flag to the delivery, which can only follow the take of the first set.
  task automatic judge_handoff_wait(string what);
    logic [31:0] data;
    longint rise;
    longint flag_earliest;
    longint flag_latest;
    longint delivery_earliest;
    longint delivery_latest;
    longint low;
    longint high;
    if (state_cycles.size() < 2 || volt_cycles.size() < 1 || thrust_rises.size() < 2) begin
      fail($sformatf("handoff wait, %s: too few port events to judge", what));
      return;
    end
    show_shake($sformatf("handoff wait, %s", what));
    rise = ready_rise_after(state_cycles[1]);
    if (rise < 0) begin
      fail($sformatf("handoff wait, %s: mech_state_ready never rose after the second state", what));
      return;
    end

    // the step record is loaded one or two cycles after the flag, and mech_state_ready rises the cycle after
    flag_earliest = rise - 3;
    flag_latest = rise - 2;
    $display("handoff wait, %s: second flag at %0d or %0d, %0d cycles after its state", what,
             flag_earliest - state_cycles[0], flag_latest - state_cycles[0], flag_latest - state_cycles[1]);
    if (flag_latest - state_cycles[1] > step_interval)
      fail($sformatf("handoff wait, %s: the second handoff was flagged %0d cycles after its state, at most %0d expected",
                     what, flag_latest - state_cycles[1], step_interval));
    if (flag_latest > state_cycles[1] + step_interval)
      flag_latest = state_cycles[1] + step_interval;

    // the lanes take the first set no earlier than the cycle after the first voltages, and the second set
    // is written only after that take
    delivery_earliest = volt_cycles[0] + 1;
    delivery_latest = thrust_rises[1] - thrust_cycle - 2;
    low = delivery_earliest - flag_latest;
    high = delivery_latest - flag_earliest;
    if (low > 255)
      low = 255;
    if (high > 255)
      high = 255;

    ring_read(REG_REFACTOR_CYCLES, data);
    $display("handoff wait, %s: REFACTOR_CYCLES %h (last %0d, largest %0d), expected last at least %0d and at most %0d",
             what, data, data[7:0], data[15:8], low, high);
    if (data[7:0] < low || data[7:0] > high)
      fail($sformatf("handoff wait, %s: REFACTOR_CYCLES last %0d, the second flag and its delivery give at least %0d and at most %0d",
                     what, data[7:0], low, high));
    if (data[15:8] < data[7:0] || data[15:8] < low)
      fail($sformatf("handoff wait, %s: REFACTOR_CYCLES largest %0d, at least %0d and the last %0d expected",
                     what, data[15:8], low, data[7:0]));
  endtask

  task automatic test_handoff_wait();
    int delays [3] = '{400, 500, 600};
    shake_start(80);
    foreach (delays[index]) begin
      shake(80, 2, delays[index], 0);
      judge_handoff_wait($sformatf("voltages %0d cycles late", delays[index]));
    end
    check_counters("handoff wait");
  endtask

  // handoff chains, REFACTOR_CYCLES against each flag's own delivery

  // Bounds of each handoff of a chain, in monitor cycles, from the handoff cycles of the interface
  // description (Register map) and from Handoff timing and Lane schedule in the specification:
  // - the load of a step record is the cycle before mech_state_ready rises, and its flag the cycle before
  //   the load, or two cycles before for a downward handoff whose state found the front stage idle. A state
  //   taken within 25 cycles of the previous handoff's load found the interpolator busy with that step.
  // - the lanes take a set at the start of its step, the mech_thrust_valid cycle of the lane schedule
  //   plus one before the step's mech_thrust_valid rises.
  // - a delivery comes 66 cycles after its factorization starts, which is no earlier than the last
  //   coupling word (15 cycles after the load) nor than the cycle after the lanes take the previous set,
  //   and it comes before the take of its own set.
  // - with at most one earlier set undelivered at the load a coupling buffer is free, so the last word
  //   comes 15 cycles after the load, the factorization starts at the later of the two events above and
  //   the delivery cycle is exact.
  localparam int LOAD_TO_LAST_WORD = 15;
  localparam int LAST_WORD_TO_DELIVERY = 66;
  localparam int HANDOFF_BUSY = 25;
  localparam int CHAIN_SEGMENT = 150;

  int chain_pair;
  int chain_largest;

  function automatic int saturate(longint cycles);
    if (cycles > 255)
      return 255;
    return (cycles < 0) ? 0 : int'(cycles);
  endfunction

  task automatic read_refactor(string what, output logic [31:0] data);
    ring_read(REG_REFACTOR_CYCLES, data);
    $display("%s: REFACTOR_CYCLES %h (last %0d, largest %0d)", what, data, data[7:0], data[15:8]);
  endtask

  // Steps of pair (k, k+1) or (k+1, k+2), each 1 a handoff, with every input offered at once. The
  // register is read once stepping has drained.
  task automatic chain(string what, int k, bit steps [$]);
    bit downward [$];
    longint flag_low [$];
    longint flag_high [$];
    longint done_low [$];
    longint done_high [$];
    longint origin;
    longint handoffs_before;
    longint rise;
    longint load;
    longint take;
    longint previous_load;
    longint previous_take;
    longint low;
    longint high;
    int handoffs;
    int count_low;
    int count_high;
    int largest_low;
    int largest_high;
    string events;
    logic [31:0] data;

    clear_port_events();
    watch_ports = 1'b1;
    handoffs_before = handoffs_checked;
    handoffs = 0;
    foreach (steps[index]) begin
      downward.push_back(steps[index] && chain_pair != k);
      if (steps[index]) begin
        chain_pair = (chain_pair == k) ? k + 1 : k;
        handoffs++;
      end
      push_in_pair(chain_pair);
    end
    settle();
    watch_ports = 1'b0;
    if (handoffs_checked - handoffs_before != handoffs)
      fail($sformatf("%s: the reference saw %0d of %0d handoffs", what, handoffs_checked - handoffs_before, handoffs));
    if (state_cycles.size() != steps.size() || thrust_rises.size() != steps.size()) begin
      fail($sformatf("%s: %0d states and %0d thrusts for %0d steps", what, state_cycles.size(), thrust_rises.size(),
                     steps.size()));
      return;
    end
    show_shake(what);

    origin = state_cycles[0];
    previous_load = -1;
    previous_take = -1;
    largest_low = chain_largest;
    largest_high = chain_largest;
    events = "";
    foreach (steps[index]) begin
      if (!steps[index])
        continue;
      rise = ready_rise_after(state_cycles[index]);
      if (rise < 0) begin
        fail($sformatf("%s: mech_state_ready never rose after state %0d", what, index));
        return;
      end
      load = rise - 1;
      take = thrust_rises[index] - thrust_cycle - 1;
      flag_high.push_back(load - 1);
      if (downward[index] && !(index > 0 && steps[index - 1] && state_cycles[index] < previous_load + HANDOFF_BUSY))
        flag_low.push_back(load - 2);
      else
        flag_low.push_back(load - 1);

      low = load + LOAD_TO_LAST_WORD + LAST_WORD_TO_DELIVERY;
      if (previous_take >= 0 && previous_take + 1 + LAST_WORD_TO_DELIVERY > low)
        low = previous_take + 1 + LAST_WORD_TO_DELIVERY;
      high = take - 1;
      if ((done_high.size() < 2 || done_high[done_high.size() - 2] < load) && low < high)
        high = low;
      if (low > high)
        fail($sformatf("%s: the handoff of step %0d is delivered no earlier than cycle %0d and before its take in %0d",
                       what, index, low - origin, take - origin));
      done_low.push_back(low);
      done_high.push_back(high);

      count_low = saturate(low - flag_high[$]);
      count_high = saturate(high - flag_low[$]);
      if (count_low > largest_low)
        largest_low = count_low;
      if (count_high > largest_high)
        largest_high = count_high;
      if (flag_low[$] == flag_high[$])
        events = {events, $sformatf(" %0d", flag_low[$] - origin)};
      else
        events = {events, $sformatf(" %0d or %0d", flag_low[$] - origin, flag_high[$] - origin)};
      if (low == high)
        events = {events, $sformatf(" to %0d,", low - origin)};
      else
        events = {events, $sformatf(" to %0d..%0d,", low - origin, high - origin)};
      previous_load = load;
      previous_take = take;
    end
    if (handoffs == 0)
      return;
    $display("%s: flags and deliveries%s", what, events.substr(0, events.len() - 2));

    read_refactor(what, data);
    count_low = saturate(done_low[$] - flag_high[$]);
    count_high = saturate(done_high[$] - flag_low[$]);
    $display("%s: expected last %0d to %0d, largest %0d to %0d", what, count_low, count_high, largest_low, largest_high);
    if (data[7:0] < count_low || data[7:0] > count_high)
      fail($sformatf("%s: REFACTOR_CYCLES %h, the last flag and its own delivery give %0d to %0d cycles", what, data,
                     count_low, count_high));
    if (data[15:8] < largest_low || data[15:8] > largest_high)
      fail($sformatf("%s: REFACTOR_CYCLES %h, the largest since reset is %0d to %0d cycles", what, data, largest_low,
                     largest_high));
    chain_largest = data[15:8];
  endtask

  task automatic test_handoff_chain();
    bit steps [$];
    int length;
    logic [31:0] data;
    shake_start(CHAIN_SEGMENT);
    read_refactor("start pair", data);
    chain_largest = data[15:8];
    chain_pair = CHAIN_SEGMENT;
    steps = '{1, 1, 1, 1};
    chain("first shake", CHAIN_SEGMENT, steps);

    // four steps without a handoff, then one to eight handoffs, each count from the same start
    for (int handoffs = 1; handoffs <= 8; handoffs++) begin
      steps = '{0, 0, 0, 0};
      repeat (handoffs)
        steps.push_back(1'b1);
      chain($sformatf("%0d handoffs after four steps", handoffs), CHAIN_SEGMENT, steps);
      if (chain_pair != CHAIN_SEGMENT) begin
        steps = '{1};
        chain("back to the start pair", CHAIN_SEGMENT, steps);
      end
    end

    // random runs of handoffs and of steps without one
    for (int round = 0; round < 4; round++) begin
      steps.delete();
      while (steps.size() < 16) begin
        length = $urandom_range(3);
        repeat (length)
          steps.push_back(1'b0);
        length = 1 + $urandom_range(5);
        repeat (length)
          steps.push_back(1'b1);
      end
      chain($sformatf("random runs %0d", round), CHAIN_SEGMENT, steps);
    end
    check_counters("handoff chain");
  endtask

  // one process a test keeps each test's inlined tasks apart
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "closed_loop") begin
      test_closed_loop();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "handoff") begin
      test_handoff();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "table_miss") begin
      test_table_miss();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_collide") begin
      test_ring_collide();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pivots") begin
      test_pivots();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "forward") begin
      test_forward();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_engine") begin
      test_reset_engine();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "track_ends") begin
      test_track_ends();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name != "late_inputs")
      wait (second_started);
    if (test_name == "late_inputs") begin
      test_late_inputs();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name != "handoff_wait")
      wait (second_started);
    if (test_name == "handoff_wait") begin
      test_handoff_wait();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name != "handoff_chain")
      wait (second_started);
    if (test_name == "handoff_chain") begin
      test_handoff_chain();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name != "reset_restart")
      wait (second_started);
    if (test_name == "reset_restart") begin
      test_reset_restart();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name != "reset_access")
      wait (second_started);
    if (test_name == "reset_access") begin
      test_reset_access();
      end_test();
    end
  end

  task automatic end_test();
    ring_idle();
    if (handoffs_checked > test_handoffs && !refactor_reported)
      refactor_figure();
    for (int tag = 0; tag < entry_count; tag++)
        if (entries[tag].kind == KIND_REQUEST && entries[tag].sent && !entries[tag].done)
          fail($sformatf("request %0d to %h never answered", tag, entries[tag].addr));
    $display("%s: %0d steps checked, %0d mismatches, %0d requests, %0.1f us", test_name, steps_checked,
             step_mismatches, entry_count, $realtime / 1000.0);
    if (next_test != "") begin
      // a second test in the same run, from a reset of both domains with stepping drained
      stop_feed();
      both_reset(reset_min_ns);
      #(RESTART_NS);
      test_name = next_test;
      next_test = "";
      // the reset cleared REFACTOR_CYCLES, so a second test that hands off gives its own figure
      refactor_reported = 1'b0;
      refactor_largest = 0;
      test_handoffs = handoffs_checked;
      second_started = 1'b1;
      return;
    end
    finish_run();
  endtask

endmodule
