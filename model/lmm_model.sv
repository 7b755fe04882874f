package lmm_model_pkg;

  typedef logic signed [127:0] acc_t;
  typedef logic signed [23:0]  s24_t;
  typedef logic signed [15:0]  s16_t;

  localparam logic [31:0] ID_VALUE = 32'h4C4D4D01;

  // fixed-point operators
  function automatic acc_t rnd(input acc_t value, input int shift);
    acc_t half;
    half = acc_t'(1) <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic acc_t sat(input acc_t value, input int width);
    acc_t low;
    acc_t high;
    low = -(acc_t'(1) <<< (width - 1));
    high = (acc_t'(1) <<< (width - 1)) - 1;
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic s24_t rnd_sat24(input acc_t value, input int shift);
    return s24_t'(sat(rnd(value, shift), 24));
  endfunction

  function automatic s24_t scl(input acc_t value, input s24_t mantissa, input logic [4:0] shift,
                               input int point);
    acc_t product;
    product = value * acc_t'(mantissa);
    if (int'(shift) < point)
      return s24_t'(sat(rnd(product, point - int'(shift)), 24));
    return s24_t'(sat(product <<< (int'(shift) - point), 24));
  endfunction

  // table word lookup
  function automatic s16_t ip(input logic [31:0] word, input logic [15:0] fraction);
    acc_t sample;
    acc_t difference;
    sample = acc_t'($signed(word[15:0]));
    difference = acc_t'($signed(word[31:16]));
    return s16_t'(sat(sample + rnd(difference * acc_t'({1'b0, fraction}), 16), 16));
  endfunction

  function automatic logic [11:0] recip_seed(input logic [5:0] index);
    int divisor;
    divisor = 129 + 2 * int'(index);
    return 12'((2 ** 19 / divisor + 1) / 2);
  endfunction

  function automatic void recip(input logic signed [23:0] pivot,
                                output logic signed [23:0] mantissa, output logic [4:0] shift);
    logic [23:0] magnitude;
    logic [23:0] normal;
    logic [47:0] product;
    logic [23:0] y0;
    logic [24:0] c;
    logic [24:0] e;
    logic [23:0] y1;
    int lead;

    magnitude = pivot[23] ? 24'(-pivot) : pivot;
    if (magnitude == 24'd0) begin
      mantissa = 24'h7FFFFF;
      shift = 5'd31;
      return;
    end

    // normalize
    lead = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++)
      if (magnitude[bit_index])
        lead = bit_index;
    normal = magnitude << (23 - lead);

    // seed and one newton step
    y0 = {recip_seed(normal[22:17]), 12'd0};
    product = 48'(normal) * 48'(y0);
    c = 25'(product >> 23);
    e = 25'h1000000 - c;
    product = 48'(y0) * 48'(e);
    if ((product >> 23) > 48'h7FFFFF)
      y1 = 24'h7FFFFF;
    else
      y1 = 24'(product >> 23);

    mantissa = pivot[23] ? 24'(-y1) : y1;
    shift = 5'(23 - lead);
  endfunction

  class lmm_model;

    // memory images as written by the ring
    logic [31:0] bank [4][512];
    logic [31:0] entry_table [256];
    logic [31:0] exit_table [256];
    logic [31:0] seg_table [256];

    // registers and state
    logic [7:0]  start_segment;
    logic        run;
    logic [23:0] dt;
    logic        active_page [2];
    logic        committed [2][2];
    logic [7:0]  page_segment [2][2];
    logic        pair_valid;
    logic [7:0]  lower_segment;
    logic signed [23:0] current [6];
    logic signed [23:0] derivative [6];

    // last step's information
    logic        last_handoff;
    logic [7:0]  miss_segment;

    // status flags and counts
    logic        reset_seen;
    logic        table_miss;
    logic        write_refused;
    logic [31:0] step_count;
    logic [31:0] handoff_count;

    // swap requests of a step that waits
    logic        pending;
    logic [7:0]  pending_lower;
    logic [31:0] pending_pos;
    logic [23:0] pending_vel;
    logic        request [2];
    logic [7:0]  request_segment [2];
    logic        granted [2];

    // coupling matrix and factor set
    logic signed [15:0] l0 [6][6];
    logic signed [23:0] factor [6][6];
    logic signed [23:0] pivot [6];
    logic signed [23:0] recip_mantissa [6];
    logic [4:0]         recip_shift [6];

    // step record of the last step
    logic signed [15:0] inductance [2][3];
    logic signed [15:0] slope [2][3];
    logic signed [15:0] harmonic [2][3];
    logic signed [15:0] entry_factor [2];
    logic signed [15:0] exit_factor [2];
    logic signed [15:0] end_factor [2];
    logic signed [23:0] step_dl [2][3];
    logic signed [23:0] step_g [2][3];
    logic signed [23:0] step_k [6];
    logic [15:0]        step_resistance [2];
    logic [15:0]        step_start [2];
    logic [16:0]        step_end [2];

    function new();
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 512; w++)
          bank[b][w] = 32'd0;
      for (int w = 0; w < 256; w++) begin
        entry_table[w] = 32'd0;
        exit_table[w] = 32'd0;
        seg_table[w] = 32'd0;
      end
      reset_engine();
    endfunction

    function void reset_engine();
      start_segment = 8'd0;
      run = 1'b0;
      dt = 24'd0;
      for (int s = 0; s < 2; s++) begin
        active_page[s] = 1'b0;
        request[s] = 1'b0;
        request_segment[s] = 8'd0;
        granted[s] = 1'b0;
        for (int p = 0; p < 2; p++) begin
          committed[s][p] = 1'b0;
          page_segment[s][p] = 8'd0;
        end
      end
      pair_valid = 1'b0;
      lower_segment = 8'd0;
      for (int p = 0; p < 6; p++) begin
        current[p] = 24'sd0;
        derivative[p] = 24'sd0;
      end
      last_handoff = 1'b0;
      miss_segment = 8'd0;
      reset_seen = 1'b1;
      table_miss = 1'b0;
      write_refused = 1'b0;
      step_count = 32'd0;
      handoff_count = 32'd0;
      pending = 1'b0;
      pending_lower = 8'd0;
      pending_pos = 32'd0;
      pending_vel = 24'd0;
      for (int i = 0; i < 6; i++) begin
        pivot[i] = 24'sd0;
        recip_mantissa[i] = 24'sd0;
        recip_shift[i] = 5'd0;
        for (int j = 0; j < 6; j++) begin
          l0[i][j] = 16'sd0;
          factor[i][j] = 24'sd0;
        end
      end
    endfunction

    function lmm_model copy();
      lmm_model other;
      other = new();
      other.bank = bank;
      other.entry_table = entry_table;
      other.exit_table = exit_table;
      other.seg_table = seg_table;
      other.start_segment = start_segment;
      other.run = run;
      other.dt = dt;
      other.active_page = active_page;
      other.committed = committed;
      other.page_segment = page_segment;
      other.pair_valid = pair_valid;
      other.lower_segment = lower_segment;
      other.current = current;
      other.derivative = derivative;
      other.last_handoff = last_handoff;
      other.miss_segment = miss_segment;
      other.reset_seen = reset_seen;
      other.table_miss = table_miss;
      other.write_refused = write_refused;
      other.step_count = step_count;
      other.handoff_count = handoff_count;
      other.pending = pending;
      other.pending_lower = pending_lower;
      other.pending_pos = pending_pos;
      other.pending_vel = pending_vel;
      other.request = request;
      other.request_segment = request_segment;
      other.granted = granted;
      other.l0 = l0;
      other.factor = factor;
      other.pivot = pivot;
      other.recip_mantissa = recip_mantissa;
      other.recip_shift = recip_shift;
      other.inductance = inductance;
      other.slope = slope;
      other.harmonic = harmonic;
      other.entry_factor = entry_factor;
      other.exit_factor = exit_factor;
      other.end_factor = end_factor;
      other.step_dl = step_dl;
      other.step_g = step_g;
      other.step_k = step_k;
      other.step_resistance = step_resistance;
      other.step_start = step_start;
      other.step_end = step_end;
      return other;
    endfunction

    // ring access
    function int write(input logic [12:0] address, input logic [31:0] data);
      logic [1:0] bank_index;
      logic       page;
      logic       slot;

      if (address >= 13'h800 && address <= 13'hFFF) begin
        bank_index = address[10:9];
        page = address[8];
        slot = bank_index[0];
        if (page == active_page[slot]) begin
          write_refused = 1'b1;
          return 1;
        end
        bank[bank_index][address[8:0]] = data;
        committed[slot][page] = 1'b0;
        return 0;
      end

      case (address[12:8])
        5'h10: begin
          entry_table[address[7:0]] = data;
          return 0;
        end
        5'h11: begin
          exit_table[address[7:0]] = data;
          return 0;
        end
        5'h12: begin
          seg_table[address[7:0]] = data;
          return 0;
        end
        default: ;
      endcase

      case (address)
        13'h001: begin
          run = data[0];
          start_segment = data[15:8];
          return 0;
        end
        13'h002: begin
          dt = data[23:0];
          return 0;
        end
        13'h003: begin
          if (data[0])
            reset_seen = 1'b0;
          if (data[1])
            table_miss = 1'b0;
          if (data[2])
            write_refused = 1'b0;
          return 0;
        end
        13'h004,
        13'h005: begin
          slot = address[0];
          committed[slot][!active_page[slot]] = 1'b1;
          page_segment[slot][!active_page[slot]] = data[7:0];
          return 0;
        end
        default: return 1;
      endcase
    endfunction

    function logic [31:0] status_word();
      logic [31:0] word;
      word = 32'd0;
      word[0] = reset_seen;
      word[1] = table_miss;
      word[2] = write_refused;
      word[4] = pending;
      word[6] = pair_valid;
      word[15:8] = miss_segment;
      word[23:16] = lower_segment;
      return word;
    endfunction

    function logic [31:0] page_word(input logic slot);
      logic [31:0] word;
      logic        active;
      active = active_page[slot];
      word = 32'd0;
      word[0] = active;
      word[1] = committed[slot][!active];
      word[2] = committed[slot][active];
      word[15:8] = page_segment[slot][!active];
      word[23:16] = page_segment[slot][active];
      return word;
    endfunction

    function int read(input logic [12:0] address, output logic [31:0] data);
      data = 32'd0;

      if (address >= 13'h800 && address <= 13'hFFF) begin
        data = bank[address[10:9]][address[8:0]];
        return 0;
      end

      case (address[12:8])
        5'h10: begin
          data = entry_table[address[7:0]];
          return 0;
        end
        5'h11: begin
          data = exit_table[address[7:0]];
          return 0;
        end
        5'h12: begin
          data = seg_table[address[7:0]];
          return 0;
        end
        default: ;
      endcase

      case (address)
        13'h000: data = ID_VALUE;
        13'h001: data = {16'd0, start_segment, 7'd0, run};
        13'h002: data = {8'd0, dt};
        13'h003: data = status_word();
        13'h004: data = page_word(1'b0);
        13'h005: data = page_word(1'b1);
        13'h006: data = step_count;
        13'h007: data = handoff_count;
        // timing only, not modelled
        13'h008: data = 32'd0;
        default: return 1;
      endcase
      return 0;
    endfunction

    // segment held by a slot for the lower segment k
    function logic [7:0] slot_segment(input logic [7:0] lower, input logic slot);
      if (lower[0] == slot)
        return lower;
      return lower + 8'd1;
    endfunction

    function logic [31:0] header_word(input logic slot, input logic [2:0] word);
      return bank[{1'b0, slot}][{active_page[slot], 5'd0, word}];
    endfunction

    // coupling matrix from the header words of the active pages
    function void build_l0();
      logic [31:0] words [2][3];
      logic [15:0] own [6];
      logic [15:0] mutual [10];
      logic [31:0] coupling;
      logic        lower_slot;

      for (int s = 0; s < 2; s++)
        for (int w = 0; w < 3; w++)
          words[s][w] = header_word(1'(s), 3'(w));
      lower_slot = lower_segment[0];
      for (int w = 0; w < 5; w++) begin
        coupling = header_word(lower_segment[0], 3'(3 + w));
        mutual[2 * w] = coupling[15:0];
        mutual[2 * w + 1] = coupling[31:16];
      end

      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 3; w++) begin
          own[2 * w] = words[s][w][15:0];
          own[2 * w + 1] = words[s][w][31:16];
        end
        l0[3 * s][3 * s] = own[0];
        l0[3 * s + 1][3 * s] = own[1];
        l0[3 * s + 1][3 * s + 1] = own[2];
        l0[3 * s + 2][3 * s] = own[3];
        l0[3 * s + 2][3 * s + 1] = own[4];
        l0[3 * s + 2][3 * s + 2] = own[5];
        l0[3 * s][3 * s + 1] = own[1];
        l0[3 * s][3 * s + 2] = own[3];
        l0[3 * s + 1][3 * s + 2] = own[4];
      end

      for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++) begin
          if (!lower_slot) begin
            l0[a][3 + b] = mutual[3 * a + b];
            l0[3 + b][a] = mutual[3 * a + b];
          end else begin
            l0[3 + a][b] = mutual[3 * a + b];
            l0[b][3 + a] = mutual[3 * a + b];
          end
        end
    endfunction

    // L D L^T of l0 into the factor set
    function void factor_l0();
      logic signed [23:0] column [6][6];
      acc_t sum;
      s24_t square;
      s24_t pivot_term;

      for (int i = 0; i < 6; i++)
        for (int j = 0; j < 6; j++) begin
          column[i][j] = 24'sd0;
          factor[i][j] = 24'sd0;
        end
      for (int i = 0; i < 6; i++)
        column[i][0] = s24_t'(acc_t'(l0[i][0]) <<< 8);
      pivot[0] = column[0][0];

      for (int j = 0; j < 6; j++) begin
        recip(pivot[j], recip_mantissa[j], recip_shift[j]);
        for (int i = j + 1; i < 6; i++)
          factor[i][j] = scl(acc_t'(column[i][j]), recip_mantissa[j], recip_shift[j], 26);
        if (j < 5) begin
          // pivot term from the square, not from the rounded factor
          square = rnd_sat24(acc_t'(column[j + 1][j]) * acc_t'(column[j + 1][j]), 23);
          pivot_term = scl(acc_t'(square), recip_mantissa[j], recip_shift[j], 26);
          sum = acc_t'(l0[j + 1][j + 1]) <<< 28;
          for (int k = 0; k < j; k++)
            sum -= acc_t'(factor[j + 1][k]) * acc_t'(column[j + 1][k]);
          sum -= acc_t'(pivot_term) <<< 23;
          column[j + 1][j + 1] = rnd_sat24(sum, 20);
          pivot[j + 1] = column[j + 1][j + 1];

          for (int i = j + 2; i < 6; i++) begin
            sum = acc_t'(l0[i][j + 1]) <<< 28;
            for (int k = 0; k <= j; k++)
              sum -= acc_t'(factor[i][k]) * acc_t'(column[j + 1][k]);
            column[i][j + 1] = rnd_sat24(sum, 20);
          end
        end
      end
    endfunction

    function void clear_slot(input int slot);
      for (int a = 0; a < 3; a++) begin
        current[3 * slot + a] = 24'sd0;
        derivative[3 * slot + a] = 24'sd0;
      end
    endfunction

    // tracker decision for a new step
    function void track(input logic [15:0] period);
      logic [7:0]  k;
      logic [15:0] lower_start;
      logic [15:0] upper_start;

      request[0] = 1'b0;
      request[1] = 1'b0;
      granted[0] = 1'b0;
      granted[1] = 1'b0;

      if (!pair_valid) begin
        k = (start_segment == 8'd255) ? 8'd254 : start_segment;
        pending = 1'b1;
        pending_lower = k;
        for (int s = 0; s < 2; s++) begin
          request[s] = 1'b1;
          request_segment[s] = slot_segment(k, 1'(s));
        end
        return;
      end

      k = lower_segment;
      lower_start = seg_table[k][31:16];
      upper_start = seg_table[k + 8'd1][31:16];
      if (period >= upper_start && k <= 8'd253) begin
        pending = 1'b1;
        pending_lower = k + 8'd1;
        request[k[0]] = 1'b1;
        request_segment[k[0]] = k + 8'd2;
      end else if (period < lower_start && k >= 8'd1) begin
        pending = 1'b1;
        pending_lower = k - 8'd1;
        request[!k[0]] = 1'b1;
        request_segment[!k[0]] = k - 8'd1;
      end
    endfunction

    // page swaps of a waiting step, 1 while any is refused
    function int swap_pages();
      logic       refused;
      logic [7:0] refused_segment;
      logic       standby;

      refused = 1'b0;
      refused_segment = 8'd0;
      for (int s = 0; s < 2; s++)
        if (request[s] && !granted[s]) begin
          standby = !active_page[s];
          if (committed[s][standby] && page_segment[s][standby] == request_segment[s]) begin
            active_page[s] = standby;
            granted[s] = 1'b1;
          end else if (!refused || request_segment[s] < refused_segment) begin
            refused = 1'b1;
            refused_segment = request_segment[s];
          end
        end
      if (refused) begin
        table_miss = 1'b1;
        miss_segment = refused_segment;
        return 1;
      end
      return 0;
    endfunction

    // interpolator and assembler
    function void assemble(input logic [31:0] pos);
      logic [7:0]  segment;
      logic [5:0]  index;
      logic [15:0] fraction;
      logic [31:0] word;
      logic signed [33:0] distance_in;
      logic signed [33:0] distance_out;
      logic [17:0] clamped;
      logic        page;

      index = pos[15:10];
      fraction = {pos[9:0], 6'd0};
      for (int s = 0; s < 2; s++) begin
        segment = slot_segment(lower_segment, 1'(s));
        step_start[s] = seg_table[segment][31:16];
        step_resistance[s] = seg_table[segment][15:0];
        step_end[s] = (segment == 8'd255) ? 17'h10000 : {1'b0, seg_table[segment + 8'd1][31:16]};

        page = active_page[s];
        for (int n = 0; n < 3; n++) begin
          word = bank[s][{page, 8'(64 + 64 * n) + {2'd0, index}}];
          inductance[s][n] = ip(word, fraction);
          slope[s][n] = $signed(word[31:16]);
          word = bank[2 + s][{page, 8'(64 + 64 * n) + {2'd0, index}}];
          harmonic[s][n] = ip(word, fraction);
        end

        // end effect
        distance_in = $signed({2'd0, pos}) - $signed({2'd0, step_start[s], 16'd0});
        distance_out = $signed({1'b0, step_end[s], 16'd0}) - 34'sd1 - $signed({2'd0, pos});
        clamped = (distance_in < 0) ? 18'd0 : (distance_in > 34'sh3FFFF) ? 18'h3FFFF : 18'(distance_in);
        entry_factor[s] = ip(entry_table[clamped[17:10]], {clamped[9:0], 6'd0});
        clamped = (distance_out < 0) ? 18'd0 : (distance_out > 34'sh3FFFF) ? 18'h3FFFF : 18'(distance_out);
        exit_factor[s] = ip(exit_table[clamped[17:10]], {clamped[9:0], 6'd0});
        end_factor[s] = s16_t'(sat(rnd(acc_t'(entry_factor[s]) * acc_t'(exit_factor[s]), 15), 16));

        for (int n = 0; n < 3; n++) begin
          step_dl[s][n] = s24_t'(rnd(acc_t'(end_factor[s]) * acc_t'(inductance[s][n]), 10));
          step_g[s][n] = s24_t'(rnd(acc_t'(end_factor[s]) * acc_t'(slope[s][n]), 10));
          step_k[3 * s + n] = s24_t'(rnd(acc_t'(end_factor[s]) * acc_t'(harmonic[s][n]), 10));
        end
      end
    endfunction

    // one step: 0 done, 1 waiting on a refused page swap, 2 not taken while run is 0
    function int step(input logic [31:0] pos, input logic [23:0] vel,
                      input logic [95:0] volt, output logic [23:0] thrust,
                      output logic [143:0] curr);
      logic signed [23:0] gamma [6];
      logic signed [23:0] rhs [6];
      logic signed [23:0] forward [6];
      logic signed [23:0] scaled [6];
      logic signed [23:0] next_derivative [6];
      acc_t sum;
      acc_t velocity;
      acc_t resistance;
      int   slot;
      int   phase;

      thrust = 24'd0;
      curr = 144'd0;
      if (!run)
        return 2;

      // a waiting step keeps the state it was given
      if (!pending) begin
        pending_pos = pos;
        pending_vel = vel;
        track(pos[31:16]);
      end

      if (pending) begin
        if (swap_pages() != 0)
          return 1;
        pending = 1'b0;
        pair_valid = 1'b1;
        lower_segment = pending_lower;
        for (int s = 0; s < 2; s++)
          if (request[s])
            clear_slot(s);
        build_l0();
        factor_l0();
        handoff_count++;
        last_handoff = 1'b1;
      end else begin
        last_handoff = 1'b0;
      end

      assemble(pending_pos);
      velocity = acc_t'($signed(pending_vel));

      // thrust from the currents at the start of the step
      for (int p = 0; p < 6; p++) begin
        slot = p / 3;
        sum = 0;
        for (int b = 0; b < 3; b++)
          sum += acc_t'(step_g[slot][(p % 3 + b) % 3]) * acc_t'(current[3 * slot + b]);
        gamma[p] = rnd_sat24(sum, 20);
      end
      sum = 0;
      for (int p = 0; p < 6; p++)
        sum += acc_t'(current[p]) * acc_t'(gamma[p]) + 2 * acc_t'(current[p]) * acc_t'(step_k[p]);
      thrust = rnd_sat24(sum, 21);

      // right-hand side
      for (int p = 0; p < 6; p++) begin
        slot = p / 3;
        resistance = acc_t'($signed(step_resistance[slot])) <<< 5;
        sum = acc_t'($signed(volt[16 * p +: 16])) <<< 25;
        sum -= resistance * acc_t'(current[p]);
        sum -= velocity * acc_t'(gamma[p]);
        sum -= velocity * acc_t'(step_k[p]);
        for (int b = 0; b < 3; b++)
          sum -= acc_t'(step_dl[slot][(p % 3 + b) % 3]) * acc_t'(derivative[3 * slot + b]);
        rhs[p] = rnd_sat24(sum, 20);
      end

      // forward substitution
      forward[0] = rhs[0];
      for (int i = 1; i < 6; i++) begin
        sum = acc_t'(rhs[i]) <<< 20;
        for (int k = 0; k < i; k++)
          sum -= acc_t'(factor[i][k]) * acc_t'(forward[k]);
        forward[i] = rnd_sat24(sum, 20);
      end

      for (int i = 0; i < 6; i++)
        scaled[i] = scl(acc_t'(forward[i]), recip_mantissa[i], recip_shift[i], 23);

      // back substitution
      next_derivative[5] = scaled[5];
      for (int i = 4; i >= 0; i--) begin
        sum = acc_t'(scaled[i]) <<< 20;
        for (int k = i + 1; k < 6; k++)
          sum -= acc_t'(factor[k][i]) * acc_t'(next_derivative[k]);
        next_derivative[i] = rnd_sat24(sum, 20);
      end

      // integration
      for (phase = 0; phase < 6; phase++) begin
        sum = (acc_t'(current[phase]) <<< 23) + acc_t'($signed(dt)) * acc_t'(next_derivative[phase]);
        current[phase] = rnd_sat24(sum, 23);
        derivative[phase] = next_derivative[phase];
        curr[24 * phase +: 24] = current[phase];
      end

      step_count++;
      return 0;
    endfunction

  endclass

endpackage
