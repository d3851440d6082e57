// ------------------------------------------------------------------
// czt_bank_sched_l4.sv   four-lane pass scheduler and bank addresses
// ------------------------------------------------------------------

module czt_bank_sched_l4 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // input stage
  input  logic        first_offered,
  input  logic        beat_valid,
  input  logic [5:0]  beat_index,
  output logic        window_accept,

  // drain
  output logic        drain_start_next,
  output logic        drain_start,
  output logic [1:0]  drain_slot,
  input  logic        drain_last_read,
  input  logic [7:0]  drain_read_next,
  input  logic [7:0]  drain_read_enable,
  input  logic [63:0] drain_read_address,
  input  logic        drain_issue_valid,
  input  logic [1:0]  drain_issue_slot,
  input  logic [5:0]  drain_issue_beat,

  // working banks, with each enable also one cycle ahead
  output logic [7:0]  bank_read_next,
  output logic [7:0]  bank_read_enable,
  output logic [63:0] bank_read_address,
  output logic [7:0]  bank_write_next,
  output logic [7:0]  bank_write_enable,
  output logic [63:0] bank_write_address,
  input  logic [7:0]  read_pin_enable,
  input  logic [63:0] read_pin_address,
  input  logic [7:0]  write_pin_enable,
  input  logic [63:0] write_pin_address,

  // kernel banks, with the read enable also one cycle ahead
  output logic        kernel_read_next,
  output logic [3:0]  kernel_read_enable,
  output logic [23:0] kernel_read_address,

  // data path control, one half a cycle
  output logic [1:0]  lane_issue_valid,
  output logic [3:0]  lane_issue_half,
  output logic [11:0] lane_issue_pass,
  output logic [23:0] lane_issue_block,
  output logic        chirp_issue_next,
  output logic        kernel_word_next,
  output logic [7:0]  select_product,
  output logic        select_half,
  output logic [11:0] read_rotation,
  output logic        read_half,
  output logic        butterfly_valid,
  output logic        butterfly_half,
  output logic        inverse,
  output logic [23:0] write_rotation,
  output logic        datapath_busy,

  // half, lookup, product and crossbar gates, each one cycle ahead
  output logic [3:0]  half_load_next,
  output logic [1:0]  lookup_next,
  output logic        product_next,
  output logic        result_next,
  output logic [1:0]  centre_load_next,
  output logic [1:0]  bank_load_next,

  // status
  output logic [3:0]  slots
);

  // ================================================================
  // Pass codes and fixed values
  // ================================================================

  localparam logic [2:0] PASS_F1    = 3'd0;
  localparam logic [2:0] PASS_F2    = 3'd1;
  localparam logic [2:0] PASS_F3    = 3'd2;
  localparam logic [2:0] PASS_I1    = 3'd3;
  localparam logic [2:0] PASS_I2    = 3'd4;
  localparam logic [2:0] PASS_I3    = 3'd5;
  localparam logic [2:0] PASS_DRAIN = 3'd6;

  localparam int         LATENCY    = 13;
  localparam logic [3:0] GAP_READY  = 4'd13;

  // ================================================================
  // Bank address of one lane
  // ================================================================

  function automatic logic [2:0] rotation_of(input logic [5:0] block);
    return block[5:3] + block[2:0];
  endfunction

  function automatic logic [2:0] lane_of(input logic [5:0] block, input logic [2:0] bank);
    return bank - rotation_of(block);
  endfunction

  // The even half holds lanes 0, 2, 4 and 6, the odd half lanes 1, 3, 5
  // and 7, so each half touches four banks of alternate parity.
  function automatic logic in_half(input logic [5:0] block, input logic half, input logic [2:0] bank);
    logic [2:0] lane;
    lane = lane_of(block, bank);
    return lane[0] == half;
  endfunction

  function automatic logic [7:0] address_of(input logic [2:0] pass,
                                            input logic [5:0] block,
                                            input logic [1:0] slot,
                                            input logic [2:0] bank);
    logic [2:0] lane;
    lane = lane_of(block, bank);
    case (pass)
      PASS_F1, PASS_I3: return {slot, lane, block[5:3]};
      PASS_F2, PASS_I2: return {slot, block[5:3], lane};
      default:          return {slot, block};
    endcase
  endfunction

  // I3 lanes 4 to 7 write locations 256 to 511, which no drain reads and
  // the slot's next F1 overwrites, so those writes are left out.
  function automatic logic write_used(input logic [2:0] pass,
                                      input logic [5:0] block,
                                      input logic [2:0] bank);
    logic [2:0] lane;
    lane = lane_of(block, bank);
    return !(pass == PASS_I3 && lane[2]);
  endfunction

  // ================================================================
  // Window slots and windows in flight
  // ================================================================

  logic [3:0]  slot_busy;
  logic [2:0]  slot_pass [4];
  logic [3:0]  slot_gap  [4];

  logic [1:0]  flight_valid;
  logic [1:0]  flight_slot [2];
  logic [1:0]  last_slot;

  logic        f1_active;
  logic [1:0]  f1_slot;
  logic        run_active;
  logic        drain_busy;
  logic [1:0]  drain_slot_q;

  // issue register, cycle -2 of each half
  logic        issue_valid;
  logic [2:0]  issue_pass;
  logic [5:0]  issue_block;
  logic        issue_half;
  logic [1:0]  issue_slot;

  // ================================================================
  // Pass choice
  // ================================================================

  logic       last_half;
  logic       pass_ending;
  logic       pass_continues;
  logic       f1_issue;
  logic       f1_second;
  logic       engine_free;
  logic       port_a_held;
  logic [1:0] flight_ready;
  logic [1:0] flight_other;
  logic       new_window;
  logic [1:0] free_slot;
  logic       start_pass;
  logic [1:0] start_slot;
  logic [2:0] start_pass_code;
  logic       commit;

  assign last_half      = issue_half & (issue_block == 6'd63);
  assign pass_ending    = issue_valid & last_half;
  assign pass_continues = run_active & ~last_half;

  // An F1 beat issues its even half from the input register and its odd
  // half in the next cycle, so the choice also waits for that second half.
  assign f1_issue    = f1_active & beat_valid;
  assign f1_second   = issue_valid & (issue_pass == PASS_F1) & ~issue_half;
  assign engine_free = ~f1_active & ~f1_second & ~pass_continues;

  // The drain of a window is announced with its I3's last issue and keeps
  // port A until its last read leaves, so a pass that reads waits on it.
  assign port_a_held = drain_busy & ~drain_last_read;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      flight_ready[i] = flight_valid[i]
                      & (slot_pass[flight_slot[i]] != PASS_F1)
                      & (slot_pass[flight_slot[i]] != PASS_DRAIN)
                      & (slot_gap[flight_slot[i]] >= GAP_READY);
      flight_other[i] = flight_valid[i] & (flight_slot[i] != last_slot);
    end
  end

  always_comb begin
    free_slot = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  assign new_window = enable & first_offered & ~(&flight_valid) & ~(&slot_busy);

  always_comb begin
    start_pass = 1'b0;
    start_slot = flight_slot[0];
    commit     = 1'b0;
    if (engine_free) begin
      if (!port_a_held && (flight_ready[0] && flight_other[0])) begin
        start_pass = 1'b1;
        start_slot = flight_slot[0];
      end else if (!port_a_held && (flight_ready[1] && flight_other[1])) begin
        start_pass = 1'b1;
        start_slot = flight_slot[1];
      end else if (new_window) begin
        commit     = 1'b1;
      end else if (!port_a_held && flight_ready[0]) begin
        start_pass = 1'b1;
        start_slot = flight_slot[0];
      end else if (!port_a_held && flight_ready[1]) begin
        start_pass = 1'b1;
        start_slot = flight_slot[1];
      end
    end
    start_pass_code = slot_pass[start_slot];
  end

  // The choice is made three cycles ahead of the bank pins, and the ready
  // for a first beat waits for the choice's own cycle at the pins, so that
  // F1 issues four cycles after its first beat.
  logic [1:0] accept_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_delay <= 2'b00;
    end else begin
      accept_delay <= {accept_delay[0], commit};
    end
  end

  assign window_accept = accept_delay[1];

  // ================================================================
  // Issue register and pass state
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      run_active  <= 1'b0;
      f1_active   <= 1'b0;
    end else begin
      issue_valid <= start_pass | pass_continues | f1_second | f1_issue;
      run_active  <= start_pass | pass_continues;
      f1_active   <= commit | (f1_active & ~(beat_valid & (beat_index == 6'd63)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pass  <= PASS_F1;
      issue_block <= 6'd0;
      issue_half  <= 1'b0;
      issue_slot  <= 2'd0;
      f1_slot     <= 2'd0;
      last_slot   <= 2'd0;
    end else begin
      if (start_pass) begin
        issue_pass  <= start_pass_code;
        issue_block <= 6'd0;
        issue_half  <= 1'b0;
        issue_slot  <= start_slot;
        last_slot   <= start_slot;
      end else if (pass_continues) begin
        issue_half <= ~issue_half;
        if (issue_half) begin
          issue_block <= issue_block + 6'd1;
        end
      end else if (f1_second) begin
        issue_half <= 1'b1;
      end else if (f1_issue) begin
        issue_pass  <= PASS_F1;
        issue_block <= beat_index;
        issue_half  <= 1'b0;
        issue_slot  <= f1_slot;
      end
      if (commit) begin
        f1_slot   <= free_slot;
        last_slot <= free_slot;
      end
    end
  end

  // ================================================================
  // Pass code clock gate
  // ================================================================

  // The pass and slot codes of the issue register move down the bank
  // copies and the trunk in the 13 edges after they change and hold
  // otherwise, so their copies are clocked only for those edges. The gate
  // also stays open for 13 edges after reset, which flushes the copies
  // with the reset code.
  localparam logic [3:0] PASS_EDGES = 4'd13;

  logic [2:0] issue_pass_next;
  logic [1:0] issue_slot_next;
  logic       pass_change;
  logic [3:0] pass_wave;
  logic       pass_clock_enable;
  logic       pass_clk;

  always_comb begin
    issue_pass_next = issue_pass;
    issue_slot_next = issue_slot;
    if (start_pass) begin
      issue_pass_next = start_pass_code;
      issue_slot_next = start_slot;
    end else if (!pass_continues && !f1_second && f1_issue) begin
      issue_pass_next = PASS_F1;
      issue_slot_next = f1_slot;
    end
  end

  assign pass_change = (issue_pass_next != issue_pass) | (issue_slot_next != issue_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_wave         <= PASS_EDGES;
      pass_clock_enable <= 1'b1;
    end else begin
      pass_wave         <= pass_change ? PASS_EDGES : pass_wave - 4'(pass_wave != 4'd0);
      pass_clock_enable <= pass_change | (pass_wave > 4'd1);
    end
  end

  czt_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // ================================================================
  // Slot bookkeeping
  // ================================================================

  // A pass ends when its last half enters the issue register; the gap of
  // its window counts from there.
  logic end_pass;

  assign end_pass = issue_valid & ~issue_half & (issue_block == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy    <= 4'b0000;
      flight_valid <= 2'b00;
      drain_busy   <= 1'b0;
      drain_start  <= 1'b0;
      drain_slot_q <= 2'd0;
      for (int s = 0; s < 4; s++) begin
        slot_pass[s] <= PASS_F1;
        slot_gap[s]  <= 4'd0;
      end
      flight_slot[0] <= 2'd0;
      flight_slot[1] <= 2'd0;
    end else begin
      drain_start <= 1'b0;

      for (int s = 0; s < 4; s++) begin
        if (slot_gap[s] != 4'd15) begin
          slot_gap[s] <= slot_gap[s] + 4'd1;
        end
      end

      if (end_pass) begin
        slot_pass[issue_slot] <= issue_pass + 3'd1;
        slot_gap[issue_slot]  <= 4'd0;
      end

      // windows leave the flight with their I3 and start their drain
      if (end_pass && issue_pass == PASS_I3) begin
        drain_busy   <= 1'b1;
        drain_slot_q <= issue_slot;
        if (flight_slot[0] == issue_slot) begin
          flight_valid[0] <= flight_valid[1];
          flight_slot[0]  <= flight_slot[1];
        end
        flight_valid[1] <= 1'b0;
      end else if (drain_last_read) begin
        drain_busy <= 1'b0;
      end

      if (pass_ending && issue_pass == PASS_I3) begin
        drain_start <= 1'b1;
      end

      if (drain_last_read) begin
        slot_busy[drain_slot_q] <= 1'b0;
      end

      if (commit) begin
        slot_busy[free_slot] <= 1'b1;
        slot_pass[free_slot] <= PASS_F1;
        if (!flight_valid[0]) begin
          flight_valid[0] <= 1'b1;
          flight_slot[0]  <= free_slot;
        end else begin
          flight_valid[1] <= 1'b1;
          flight_slot[1]  <= free_slot;
        end
      end
    end
  end

  assign drain_start_next = pass_ending & (issue_pass == PASS_I3);
  assign drain_slot       = drain_slot_q;
  assign slots            = slot_busy;

  // ================================================================
  // Read side, cycles -1 and 0
  // ================================================================

  // Pass, block and half are cloned per bank here and per lane unit
  // below, so that each copy sits next to its own loads.
  logic       bank_valid [8];
  logic [2:0] bank_pass  [8];
  logic [5:0] bank_block [8];
  logic       bank_half  [8];
  logic [1:0] bank_slot  [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        bank_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        bank_valid[k] <= issue_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_block[k] <= issue_block;
      bank_half[k]  <= issue_half;
    end
  end

  always_ff @(posedge pass_clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_pass[k] <= issue_pass;
      bank_slot[k] <= issue_slot;
    end
  end

  logic [7:0] pass_read_enable;
  logic [7:0] pass_read_address [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pass_read_enable[k]  = bank_valid[k] & (bank_pass[k] != PASS_F1)
                           & in_half(bank_block[k], bank_half[k], 3'(k));
      pass_read_address[k] = address_of(bank_pass[k], bank_block[k], bank_slot[k], 3'(k));
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_read_next[k] = (issue_valid & (issue_pass != PASS_F1) & in_half(issue_block, issue_half, 3'(k)))
                        | drain_read_next[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_read_enable[k]          = pass_read_enable[k] | drain_read_enable[k];
      bank_read_address[8*k +: 8]  = drain_read_enable[k] ? drain_read_address[8*k +: 8] : pass_read_address[k];
    end
  end

  // ================================================================
  // Pipeline trunk, cycles -1 to 11 of each half
  // ================================================================

  logic       trunk_valid [-1:11];
  logic [2:0] trunk_pass  [-1:11];
  logic [5:0] trunk_block [-1:11];
  logic       trunk_half  [-1:11];
  logic [1:0] trunk_slot  [-1:11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = -1; c <= 11; c++) begin
        trunk_valid[c] <= 1'b0;
      end
    end else begin
      trunk_valid[-1] <= issue_valid;
      for (int c = 0; c <= 11; c++) begin
        trunk_valid[c] <= trunk_valid[c-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    trunk_block[-1] <= issue_block;
    trunk_half[-1]  <= issue_half;
    for (int c = 0; c <= 11; c++) begin
      trunk_block[c] <= trunk_block[c-1];
      trunk_half[c]  <= trunk_half[c-1];
    end
  end

  always_ff @(posedge pass_clk) begin
    trunk_pass[-1] <= issue_pass;
    trunk_slot[-1] <= issue_slot;
    for (int c = 0; c <= 11; c++) begin
      trunk_pass[c] <= trunk_pass[c-1];
      trunk_slot[c] <= trunk_slot[c-1];
    end
  end

  // ================================================================
  // Data path control
  // ================================================================

  // coefficient issue, cycle 0, per lane unit; only the post-chirp of
  // units 0 and 1 reads the issue valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_issue_valid <= 2'b00;
    end else begin
      for (int q = 0; q < 2; q++) begin
        lane_issue_valid[q] <= trunk_valid[-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      lane_issue_half[q]         <= trunk_half[-1];
      lane_issue_block[6*q +: 6] <= trunk_block[-1];
    end
  end

  always_ff @(posedge pass_clk) begin
    for (int q = 0; q < 4; q++) begin
      lane_issue_pass[3*q +: 3] <= trunk_pass[-1];
    end
  end

  // post-chirp accumulators, loaded at the end of each I3 half's cycle 0
  assign chirp_issue_next = trunk_valid[-1] & (trunk_pass[-1] == PASS_I3);

  // premultiplier select, cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_product <= 8'h00;
    end else begin
      for (int k = 0; k < 8; k++) begin
        select_product[k] <= trunk_valid[1] & (trunk_pass[1] == PASS_F1);
      end
    end
  end

  always_ff @(posedge clk) begin
    select_half <= trunk_half[1];
  end

  // Kernel banks are read once per F3 butterfly, in the even half's cycle
  // 3, and the wire stage in the top holds the row for the odd half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_read_enable <= 4'h0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        kernel_read_enable[q] <= trunk_valid[2] & (trunk_pass[2] == PASS_F3) & ~trunk_half[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      kernel_read_address[6*q +: 6] <= trunk_block[2];
    end
  end

  assign kernel_read_next = trunk_valid[2] & (trunk_pass[2] == PASS_F3) & ~trunk_half[2];

  // kernel word wire stage, loaded at the end of cycle 6
  assign kernel_word_next = trunk_valid[5] & (trunk_pass[5] == PASS_F3) & ~trunk_half[5];

  // read rotation, cycle 3; the first pass enters in lane order
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      read_rotation[3*q +: 3] <= (trunk_pass[2] == PASS_F1) ? 3'd0 : rotation_of(trunk_block[2]);
    end
    read_half <= trunk_half[2];
  end

  // butterfly half and direction, cycle 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
    end else begin
      butterfly_valid <= trunk_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    butterfly_half <= trunk_half[3];
  end

  always_ff @(posedge pass_clk) begin
    inverse <= trunk_pass[3] >= PASS_I1;
  end

  // write rotation, cycle 11
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      write_rotation[3*k +: 3] <= rotation_of(trunk_block[10]);
    end
  end

  // write address and enable, cycle 12
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_write_next[k] = trunk_valid[11] & in_half(trunk_block[11], trunk_half[11], 3'(k))
                         & write_used(trunk_pass[11], trunk_block[11], 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= 8'h00;
    end else begin
      bank_write_enable <= bank_write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_write_address[8*k +: 8] <= address_of(trunk_pass[11], trunk_block[11], trunk_slot[11], 3'(k));
    end
  end

  // The crossbars, butterfly and multipliers hold nothing between
  // butterflies, so their clock runs only while a half is in cycles 2 to
  // 11.
  always_comb begin
    datapath_busy = 1'b0;
    for (int c = 2; c <= 11; c++) begin
      datapath_busy = datapath_busy | trunk_valid[c];
    end
  end

  // Each half register of the butterfly loads once a butterfly: the even
  // terms in the even half's cycle 4, the odd terms in the odd half's
  // cycle 4, the join in its cycle 5 and the odd totals in its cycle 6.
  assign half_load_next[0] = trunk_valid[3] & ~trunk_half[3];
  assign half_load_next[1] = trunk_valid[3] & trunk_half[3];
  assign half_load_next[2] = trunk_valid[4] & trunk_half[4];
  assign half_load_next[3] = trunk_valid[5] & trunk_half[5];

  // A coefficient lookup runs in cycles 0 to 6 of a half. F3 takes the
  // kernel instead, and in I3 the units of lanes 4 to 7 feed no write.
  always_comb begin
    lookup_next = 2'b00;
    for (int c = -1; c <= 5; c++) begin
      lookup_next[0] = lookup_next[0] | (trunk_valid[c] & (trunk_pass[c] != PASS_F3));
      lookup_next[1] = lookup_next[1] | (trunk_valid[c] & (trunk_pass[c] != PASS_F3) & (trunk_pass[c] != PASS_I3));
    end
  end

  // The outputs of lanes 4 to 7 load in cycle 7 of a half, and their
  // multipliers in cycles 8 to 10. Their products are written in every pass
  // but I3.
  assign result_next = trunk_valid[6] & (trunk_pass[6] != PASS_I3);

  always_comb begin
    product_next = 1'b0;
    for (int c = 7; c <= 9; c++) begin
      product_next = product_next | (trunk_valid[c] & (trunk_pass[c] != PASS_I3));
    end
  end

  // A half reads and writes the banks of one parity, that of its half plus
  // the rotation (the first pass enters at rotation 0). The centre stage
  // loads in cycle 2 and the write crossbar in cycle 11.
  function automatic logic parity_of(input logic [5:0] block, input logic half);
    return block[3] ^ block[0] ^ half;
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      centre_load_next[p] = trunk_valid[1] & (((trunk_pass[1] == PASS_F1) ? trunk_half[1]
                                                : parity_of(trunk_block[1], trunk_half[1])) == 1'(p));
      bank_load_next[p]   = trunk_valid[10] & (parity_of(trunk_block[10], trunk_half[10]) == 1'(p));
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // Every half is followed from its read pins in cycle 0 to its write pins
  // in cycle L by a history of its own.
  logic       history_valid [0:LATENCY];
  logic [2:0] history_pass  [0:LATENCY];
  logic [5:0] history_block [0:LATENCY];
  logic       history_half  [0:LATENCY];
  logic [1:0] history_slot  [0:LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c <= LATENCY; c++) begin
        history_valid[c] <= 1'b0;
      end
    end else begin
      history_valid[0] <= bank_valid[0];
      for (int c = 1; c <= LATENCY; c++) begin
        history_valid[c] <= history_valid[c-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_pass[0]  <= bank_pass[0];
    history_block[0] <= bank_block[0];
    history_half[0]  <= bank_half[0];
    history_slot[0]  <= bank_slot[0];
    for (int c = 1; c <= LATENCY; c++) begin
      history_pass[c]  <= history_pass[c-1];
      history_block[c] <= history_block[c-1];
      history_half[c]  <= history_half[c-1];
      history_slot[c]  <= history_slot[c-1];
    end
  end

  // drain reads at the pins, cycle 0
  logic       drain_pin_valid;
  logic [1:0] drain_pin_slot;
  logic [5:0] drain_pin_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pin_valid <= 1'b0;
    end else begin
      drain_pin_valid <= drain_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_pin_slot <= drain_issue_slot;
    drain_pin_beat <= drain_issue_beat;
  end

  // The four bins of drain beat t lie in banks base to base + 3.
  logic [2:0] drain_base;

  assign drain_base = {1'b0, drain_pin_beat[5:4]} + drain_pin_beat[3:1] + {drain_pin_beat[0], 2'b00};

  // write-back progress of each slot: the pass being written and how many
  // of its halves have reached the pins
  logic [2:0] written_pass  [4];
  logic [7:0] written_count [4];
  logic [3:0] drained;

  logic       write_now;
  logic [2:0] write_pass;
  logic [5:0] write_block;
  logic       write_half;
  logic [1:0] write_slot;

  assign write_now   = history_valid[LATENCY];
  assign write_pass  = history_pass[LATENCY];
  assign write_block = history_block[LATENCY];
  assign write_half  = history_half[LATENCY];
  assign write_slot  = history_slot[LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 4'b1111;
      for (int s = 0; s < 4; s++) begin
        written_pass[s]  <= PASS_I3;
        written_count[s] <= 8'd128;
      end
    end else begin
      if (write_now) begin
        if (write_pass == written_pass[write_slot]) begin
          written_count[write_slot] <= written_count[write_slot] + 8'd1;
        end else begin
          written_pass[write_slot]  <= write_pass;
          written_count[write_slot] <= 8'd1;
        end
        if (write_pass == PASS_F1) begin
          drained[write_slot] <= 1'b0;
        end
      end
      if (drain_pin_valid && drain_pin_beat == 6'd63) begin
        drained[drain_pin_slot] <= 1'b1;
      end
    end
  end

  // enables of one half at the pins
  logic [3:0] read_count;
  logic [3:0] write_count;

  always_comb begin
    read_count  = 4'd0;
    write_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      read_count  = read_count + 4'(pass_read_enable[k]);
      write_count = write_count + 4'(bank_write_enable[k]);
    end
  end

  // A closed pass gate stops only copies that equal the code ahead of them.
  logic pass_copies_equal;

  always_comb begin
    pass_copies_equal = (trunk_pass[-1] == issue_pass) && (trunk_slot[-1] == issue_slot)
                        && (inverse == (trunk_pass[3] >= PASS_I1));
    for (int c = 0; c <= 11; c++) begin
      pass_copies_equal = pass_copies_equal && (trunk_pass[c] == trunk_pass[c-1])
                          && (trunk_slot[c] == trunk_slot[c-1]);
    end
    for (int k = 0; k < 8; k++) begin
      pass_copies_equal = pass_copies_equal && (bank_pass[k] == issue_pass) && (bank_slot[k] == issue_slot);
    end
    for (int q = 0; q < 4; q++) begin
      pass_copies_equal = pass_copies_equal && (lane_issue_pass[3*q +: 3] == trunk_pass[-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_pass_held: assert (pass_clock_enable || pass_copies_equal);
      // one beat per F1 butterfly, never into the cycle in which its odd
      // half or a pass issues
      a_beat_apart: assert (!(beat_valid && (f1_second || run_active)));
      a_issue_single: assert (!(f1_issue && (start_pass || pass_continues || f1_second)));

      // a half reads four banks, and writes four, or two in I3
      if (bank_valid[0] && bank_pass[0] != PASS_F1) begin
        a_read_banks: assert (read_count == 4'd4);
      end
      if (bank_write_enable != 8'h00) begin
        a_write_banks: assert (write_count == 4'd4 || write_count == 4'd2);
      end

      for (int k = 0; k < 8; k++) begin
        a_port_a_single: assert (!(pass_read_enable[k] && drain_read_enable[k]));

        if (history_valid[0] && history_pass[0] != PASS_F1 && in_half(history_block[0], history_half[0], 3'(k))) begin
          a_read_pins: assert (read_pin_enable[k]
                               && read_pin_address[8*k +: 8] == address_of(history_pass[0], history_block[0], history_slot[0], 3'(k)));
        end

        a_write_latency: assert (write_pin_enable[k]
                                 == (history_valid[LATENCY] && in_half(write_block, write_half, 3'(k))
                                     && write_used(write_pass, write_block, 3'(k))));

        if (write_pin_enable[k]) begin
          a_write_pins: assert (write_pin_address[8*k +: 8] == address_of(write_pass, write_block, write_slot, 3'(k)));
        end
      end

      // halves of one pass are written back in order, and a pass follows
      // the one before it only once that one is complete
      if (write_now) begin
        if (write_pass == written_pass[write_slot]) begin
          a_write_order: assert (written_count[write_slot] == {1'b0, write_block, write_half});
        end else begin
          a_write_pass_order: assert (write_block == 6'd0 && !write_half
                                      && written_count[write_slot] == 8'd128
                                      && (write_pass == written_pass[write_slot] + 3'd1
                                          || (write_pass == PASS_F1 && written_pass[write_slot] == PASS_I3)));
        end
        if (write_pass == PASS_F1 && write_block == 6'd0 && !write_half) begin
          a_slot_drained: assert (drained[write_slot]);
        end
      end

      // A read takes only words that the previous pass has written back;
      // once its own pass writes, the order check above has seen that.
      if (history_valid[0] && history_pass[0] != PASS_F1) begin
        a_read_after_write: assert ((written_pass[history_slot[0]] == history_pass[0] - 3'd1
                                     && written_count[history_slot[0]] == 8'd128)
                                    || written_pass[history_slot[0]] == history_pass[0]);
      end

      for (int k = 0; k < 8; k++) begin
        if (drain_pin_valid && (3'(k) - drain_base) < 3'd4) begin
          a_drain_pins: assert (read_pin_enable[k]
                                && read_pin_address[8*k +: 8] == {drain_pin_slot, 1'b0, drain_pin_beat[5:1]});
        end
      end

      // Bins 4t to 4t + 3 are lane t div 16 of I3 butterflies 4 (t mod 16)
      // to 4 (t mod 16) + 3, so the last of them is half number
      // 8 (t mod 16) + 6 + (t div 16) mod 2 of the pass.
      if (drain_pin_valid) begin
        a_drain_after_write: assert (written_pass[drain_pin_slot] == PASS_I3
                                     && written_count[drain_pin_slot] > {1'b0, drain_pin_beat[3:0], 2'b11, drain_pin_beat[4]});
      end
    end
  end

endmodule
