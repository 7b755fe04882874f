module lmm_model_test;
  import lmm_model_pkg::*;

  int errors = 0;

  function automatic void check(input string what, input longint got, input longint expected);
    if (got != expected) begin
      $display("miss: %s got %0d expected %0d", what, got, expected);
      errors++;
    end
  endfunction

  function automatic void respond(input string what, input int got, input int expected);
    if (got != expected) begin
      $display("miss: %s returned %0d expected %0d", what, got, expected);
      errors++;
    end
  endfunction

  // reciprocal
  task automatic test_recip();
    logic signed [23:0] mantissa;
    logic [4:0]         shift;
    real                ratio;
    real                worst;
    longint             power;
    int                 pivots [11] = '{1, 3, 1000, 123456, 4194304, 5000000, 8388607, -1, -8388608,
                                        -3000000, 6291456};
    int                 golden_mantissa [11] = '{8388096, 5592244, 4294885, 4453048, 8388096, 7036815,
                                                 4194241, -8388096, -8388096, -5864061, 5592244};
    int                 golden_shift [11] = '{23, 22, 14, 7, 1, 1, 1, 23, 0, 2, 1};

    // zero pivot
    recip(24'sd0, mantissa, shift);
    check("recip(0) mantissa", longint'(mantissa), 64'sd8388607);
    check("recip(0) shift", longint'(shift), 64'sd31);

    // golden values from a separate implementation of the seed and newton step
    for (int i = 0; i < 11; i++) begin
      recip(24'(pivots[i]), mantissa, shift);
      check($sformatf("recip(%0d) mantissa", pivots[i]), longint'(mantissa), longint'(golden_mantissa[i]));
      check($sformatf("recip(%0d) shift", pivots[i]), longint'(shift), longint'(golden_shift[i]));
    end

    // pivots from 2^22 up reach every normalized mantissa
    worst = 0.0;
    for (int pivot = 1; pivot < 8388608; pivot += (pivot < 4194304) ? 997 : 1) begin
      for (int sign = 0; sign < 2; sign++) begin
        if (sign == 1 && pivot % 13 != 0)
          continue;
        recip(sign == 1 ? 24'(-pivot) : 24'(pivot), mantissa, shift);
        power = longint'(1) <<< shift;
        ratio = real'(mantissa) * real'(power) * real'(sign == 1 ? -pivot : pivot) / (2.0 ** 46);
        if (ratio < 1.0)
          ratio = 1.0 - ratio;
        else
          ratio = ratio - 1.0;
        if (ratio > worst)
          worst = ratio;
      end
    end
    $display("recip worst relative error 2^%0.3f", $ln(worst) / $ln(2.0));
    if (worst > 2.0 ** -14) begin
      $display("miss: recip relative error above 2^-14");
      errors++;
    end
  endtask

  // table lookup
  task automatic test_interpolation();
    check("ip low end", longint'(ip(32'h8000_7FFF, 16'hFFC0)), 64'sd31);
    check("ip saturation", longint'(ip(32'h7FFF_7FFF, 16'hFFC0)), 64'sd32767);
    check("ip half up", longint'(ip(32'h0001_0000, 16'h8000)), 64'sd1);
    check("ip half of minus one", longint'(ip(32'hFFFF_0000, 16'h8000)), 64'sd0);
    check("ip negative", longint'(ip(32'hFFFD_0000, 16'h8000)), -64'sd1);
  endtask

  // coupling matrix layout, lower segment in either slot
  task automatic test_coupling_layout();
    lmm_model model;
    int       expected [6][6];
    int       own;

    model = new();
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 8; w++)
        model.bank[s][{1'b1, 8'(w)}] = {16'(256 * s + 2 * w + 2), 16'(256 * s + 2 * w + 1)};
    model.active_page[0] = 1'b1;
    model.active_page[1] = 1'b1;

    for (int lower = 0; lower < 2; lower++) begin
      model.lower_segment = 8'(40 + lower);
      model.build_l0();
      for (int s = 0; s < 2; s++) begin
        own = 256 * s;
        expected[3 * s][3 * s] = own + 1;
        expected[3 * s + 1][3 * s] = own + 2;
        expected[3 * s + 1][3 * s + 1] = own + 3;
        expected[3 * s + 2][3 * s] = own + 4;
        expected[3 * s + 2][3 * s + 1] = own + 5;
        expected[3 * s + 2][3 * s + 2] = own + 6;
      end
      for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++)
          if (lower == 0)
            expected[3 + b][a] = 7 + 3 * a + b;
          else
            expected[3 + a][b] = 256 + 7 + 3 * a + b;
      for (int i = 0; i < 6; i++)
        for (int j = 0; j <= i; j++) begin
          check($sformatf("l0 lower slot %0d (%0d,%0d)", lower, i, j), longint'(model.l0[i][j]),
                longint'(expected[i][j]));
          check($sformatf("l0 symmetry (%0d,%0d)", i, j), longint'(model.l0[j][i]), longint'(expected[i][j]));
        end
    end
  endtask

  // L D L^T of symmetric positive-definite matrices
  task automatic test_factorization();
    lmm_model model;
    real      worst;
    real      sum;
    real      value;
    logic signed [15:0] entry;

    model = new();
    worst = 0.0;
    for (int trial = 0; trial < 200; trial++) begin
      for (int i = 0; i < 6; i++) begin
        model.l0[i][i] = 16'(13107 + $urandom_range(16384));
        for (int j = 0; j < i; j++) begin
          entry = 16'(int'($urandom_range(4587)) - 2293);
          model.l0[i][j] = entry;
          model.l0[j][i] = entry;
        end
      end
      model.factor_l0();
      for (int i = 0; i < 6; i++)
        for (int j = 0; j <= i; j++) begin
          sum = 0.0;
          for (int k = 0; k <= j; k++)
            sum += (k == i ? 1.0 : real'(model.factor[i][k]) / 2.0 ** 20)
                   * (k == j ? 1.0 : real'(model.factor[j][k]) / 2.0 ** 20)
                   * real'(model.pivot[k]) / 2.0 ** 23;
          value = sum - real'(model.l0[i][j]) / 2.0 ** 15;
          if (value < 0.0)
            value = -value;
          if (value > worst)
            worst = value;
        end
    end
    $display("ldl worst reconstruction error 2^%0.3f", $ln(worst) / $ln(2.0));
    if (worst > 2.0 ** -17) begin
      $display("miss: L D L^T does not reproduce A");
      errors++;
    end
  endtask

  function automatic int ring_write(lmm_model model, input logic [12:0] address, input logic [31:0] data);
    return model.write(address, data);
  endfunction

  // diagonal coupling 0.5, slot 0 slope 0.25 and harmonic 0.5 at phase 0
  task automatic load_segment_page(lmm_model model, input int slot, input logic page);
    logic [12:0] ind;
    logic [12:0] thr;

    ind = {2'b01, 2'(slot), page, 8'd0};
    thr = {2'b01, 2'(2 + slot), page, 8'd0};
    respond("header 0", ring_write(model, ind + 13'd0, 32'h0000_4000), 0);
    respond("header 1", ring_write(model, ind + 13'd1, 32'h0000_4000), 0);
    respond("header 2", ring_write(model, ind + 13'd2, 32'h4000_0000), 0);
    for (int w = 3; w < 8; w++)
      respond("header coupling", ring_write(model, ind + 13'(w), 32'd0), 0);
    for (int j = 0; j < 64; j++) begin
      respond("slope word", ring_write(model, ind + 13'(64 + j), slot == 0 ? 32'h2000_0000 : 32'd0), 0);
      respond("harmonic word", ring_write(model, thr + 13'(64 + j), slot == 0 ? 32'h0000_4000 : 32'd0), 0);
    end
  endtask

  // steps of one driven phase
  task automatic test_steps();
    lmm_model    model;
    lmm_model    saved;
    logic [31:0] word;
    logic [23:0] thrust;
    logic [143:0] curr;
    // worked from the step formulas with every pivot 2^22, so r = (2^23 - 2^9, 1)
    int          expected_thrust [3] = '{0, 33276, 63232};
    int          expected_current [3] = '{65532, 122873, 34312};
    logic [23:0] velocity [3] = '{24'd0, 24'd0, 24'h100000};
    logic [31:0] position;

    model = new();

    // registers after reset
    respond("ID read", model.read(13'h000, word), 0);
    check("ID", longint'(word), 64'h4C4D4D01);
    respond("STATUS after reset", model.read(13'h003, word), 0);
    check("STATUS reset_seen", longint'(word), 1);
    respond("ID write refused", ring_write(model, 13'h000, 32'd0), 1);
    respond("unmapped read", model.read(13'h009, word), 1);
    respond("unmapped write", ring_write(model, 13'h1300, 32'd0), 1);
    respond("active page write", ring_write(model, 13'h0800, 32'd1), 1);
    check("active page word kept", longint'(model.bank[0][0]), 0);
    respond("STATUS write_refused", model.read(13'h003, word), 0);
    check("STATUS after refusal", longint'(word), 5);
    respond("STATUS clear", ring_write(model, 13'h003, 32'h7), 0);

    // tables: segments 4 to 6 start at periods 10, 20, 30, resistance 0.5
    for (int k = 0; k < 256; k++)
      respond("segment word", ring_write(model, 13'h1200 + 13'(k), {16'(10 * (k - 3)), 16'h4000}), 0);
    for (int w = 0; w < 256; w++) begin
      respond("entry word", ring_write(model, 13'h1000 + 13'(w), 32'h0000_7FFF), 0);
      respond("exit word", ring_write(model, 13'h1100 + 13'(w), 32'h0000_7FFF), 0);
    end

    // start on pair (4, 5) with slot 1 not yet committed
    load_segment_page(model, 0, 1'b1);
    load_segment_page(model, 1, 1'b1);
    respond("commit slot 0", ring_write(model, 13'h004, 32'd4), 0);
    respond("step scale", ring_write(model, 13'h002, 32'h0010_0000), 0);
    respond("control", ring_write(model, 13'h001, 32'h0000_0401), 0);
    respond("control read", model.read(13'h001, word), 0);
    check("control value", longint'(word), 64'h401);

    position = 32'h000C_0000;
    respond("first step waits", model.step(position, 24'd0, 96'd8192, thrust, curr), 1);
    respond("STATUS while waiting", model.read(13'h003, word), 0);
    check("STATUS miss", longint'(word), 64'h0000_0512);
    respond("slot 0 swapped alone", model.read(13'h004, word), 0);
    check("SLOT0_PAGE", longint'(word), 64'h0004_0005);
    respond("commit slot 1", ring_write(model, 13'h005, 32'd5), 0);

    for (int n = 0; n < 3; n++) begin
      respond($sformatf("step %0d", n), model.step(position, velocity[n], 96'd8192, thrust, curr), 0);
      check($sformatf("thrust %0d", n), longint'($signed(thrust)), longint'(expected_thrust[n]));
      check($sformatf("current %0d", n), longint'($signed(curr[23:0])), longint'(expected_current[n]));
      check($sformatf("other currents %0d", n), longint'(curr[143:24] != 120'd0), 0);
    end
    check("pair", longint'({model.pair_valid, model.lower_segment}), 64'h104);
    respond("handoff count", model.read(13'h007, word), 0);
    check("handoffs", longint'(word), 1);
    respond("step count", model.read(13'h006, word), 0);
    check("steps", longint'(word), 3);

    // forward to (5, 6): slot 0 waits for segment 6, slot 1 keeps its currents
    respond("step scale zero", ring_write(model, 13'h002, 32'd0), 0);
    model.current[3] = 24'sd1000;
    position = 32'h0014_0000;
    respond("forward waits", model.step(position, 24'd0, 96'd0, thrust, curr), 1);
    check("miss segment", longint'(model.miss_segment), 6);
    load_segment_page(model, 0, 1'b0);
    respond("commit segment 6", ring_write(model, 13'h004, 32'd6), 0);
    saved = model.copy();
    respond("forward step", model.step(32'h0013_0000, 24'd0, 96'd0, thrust, curr), 0);
    check("forward handoff", longint'({model.last_handoff, model.lower_segment}), 64'h105);
    check("slot 1 kept", longint'($signed(curr[95:72])), 1000);
    check("slot 0 cleared", longint'($signed(curr[23:0])), 0);
    respond("SLOT0_PAGE after forward", model.read(13'h004, word), 0);
    check("SLOT0_PAGE old page kept", longint'(word), 64'h0006_0406);
    check("copy untouched", longint'(saved.lower_segment), 4);

    // back to (4, 5) without a reload
    position = 32'h0013_0000;
    respond("backward step", model.step(position, 24'd0, 96'd0, thrust, curr), 0);
    check("backward handoff", longint'({model.last_handoff, model.lower_segment}), 64'h104);

    // a standby write clears its commit
    respond("standby write", ring_write(model, 13'h0800, 32'd0), 0);
    respond("SLOT0_PAGE after standby write", model.read(13'h004, word), 0);
    check("standby uncommitted", longint'(word[2:0]), 64'h5);

    // run cleared
    respond("stop", ring_write(model, 13'h001, 32'h0000_0400), 0);
    respond("step while stopped", model.step(position, 24'd0, 96'd0, thrust, curr), 2);
    respond("restart", ring_write(model, 13'h001, 32'h0000_0001), 0);
    respond("step after restart", model.step(position, 24'd0, 96'd0, thrust, curr), 0);
    check("pair kept after restart", longint'({model.last_handoff, model.lower_segment}), 64'h004);

    // reset keeps the memories
    model.reset_engine();
    check("bank kept", longint'(model.bank[0][{1'b1, 8'd64}]), 64'h2000_0000);
    respond("STATUS after engine reset", model.read(13'h003, word), 0);
    check("STATUS reset", longint'(word), 1);
    respond("SLOT0_PAGE after engine reset", model.read(13'h004, word), 0);
    check("pages reset", longint'(word), 0);

    // start segment 255 is taken as 254
    model = new();
    respond("commit 254", ring_write(model, 13'h004, 32'd254), 0);
    respond("commit 255", ring_write(model, 13'h005, 32'd255), 0);
    respond("start at 255", ring_write(model, 13'h001, 32'h0000_FF01), 0);
    respond("last pair", model.step(32'hFFFF_FFFF, 24'd0, 96'd0, thrust, curr), 0);
    check("last pair lower", longint'(model.lower_segment), 254);
  endtask

  initial begin
    test_recip();
    test_interpolation();
    test_coupling_layout();
    test_factorization();
    test_steps();
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
  end

endmodule
