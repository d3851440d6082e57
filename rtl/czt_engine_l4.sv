// ------------------------------------------------------------------
// czt_engine_l4.sv   four-lane chirp-Z zoom Doppler engine, top level
// ------------------------------------------------------------------

module czt_engine_l4 #(
  parameter logic [7:0] NODE_ID = 8'h2C
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LANES = 4;

  // Chains are stitched after synthesis.
  assign scan_out = 17'h00000;

  // ================================================================
  // Resets
  // ================================================================

  logic core_rst_n;
  logic ring_sync_rst_n;

  czt_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  czt_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // ================================================================
  // Register ring node
  // ================================================================

  logic        core_enable;
  logic        chirp_write_next;
  logic [31:0] chirp_rate;
  logic [3:0]        kernel_write_next;
  logic [3:0]        kernel_write;
  logic [3:0][8:0]   kernel_index;
  logic [3:0][31:0]  kernel_data;
  logic        core_idle;
  logic        input_open;
  logic [3:0]  slots;
  logic        window_done;
  logic        frame_error;

  czt_ring_node_l4 #(.NODE_ID(NODE_ID)) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_enable       (core_enable),
    .chirp_write_next  (chirp_write_next),
    .core_chirp_rate   (chirp_rate),
    .kernel_write_next (kernel_write_next),
    .kernel_write      (kernel_write),
    .kernel_index      (kernel_index),
    .kernel_data       (kernel_data),
    .core_idle         (core_idle),
    .core_input_open   (input_open),
    .core_slots        (slots),
    .window_done       (window_done),
    .frame_error       (frame_error)
  );

  // ================================================================
  // Input stage and premultiplier
  // ================================================================

  logic         window_accept;
  logic         first_offered;
  logic         beat_valid;
  logic         beat_first;
  logic [5:0]   beat_index;
  logic [127:0] beat_data;
  logic [31:0]  beat_theta;
  logic         premult_busy;
  logic         input_busy;

  czt_in_stage_l4 u_in_stage (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (core_enable),
    .window_accept    (window_accept),
    .chirp_write_next (chirp_write_next),
    .chirp_rate       (chirp_rate),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .first_offered    (first_offered),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .beat_theta       (beat_theta),
    .premult_busy     (premult_busy),
    .input_open       (input_open),
    .busy             (input_busy),
    .frame_error      (frame_error)
  );

  logic         premult_clk;
  logic         product_valid;
  logic         product_half;
  logic [63:0]  product_data;

  czt_clock_gate u_premult_gate (
    .clk         (clk),
    .enable      (premult_busy | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (premult_clk)
  );

  czt_premult_l4 u_premult (
    .clk           (premult_clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_theta    (beat_theta),
    .chirp_rate    (chirp_rate),
    .product_valid (product_valid),
    .product_half  (product_half),
    .product_data  (product_data)
  );

  // ================================================================
  // Scheduler
  // ================================================================

  logic         drain_start_next;
  logic         drain_start;
  logic [1:0]   drain_slot;
  logic         drain_last_read;
  logic [7:0]   drain_read_next;
  logic [7:0]   drain_read_enable;
  logic [63:0]  drain_read_address;
  logic         drain_issue_valid;
  logic [1:0]   drain_issue_slot;
  logic [5:0]   drain_issue_beat;

  logic [7:0]   bank_read_next;
  logic [7:0]   bank_read_enable;
  logic [63:0]  bank_read_address;
  logic [7:0]   bank_write_next;
  logic [7:0]   bank_write_enable;
  logic [63:0]  bank_write_address;
  logic [7:0]   read_pin_enable;
  logic [63:0]  read_pin_address;
  logic [7:0]   write_pin_enable;
  logic [63:0]  write_pin_address;

  logic         kernel_read_next;
  logic [3:0]   kernel_read_enable;
  logic [23:0]  kernel_read_address;
  logic         chirp_issue_next;
  logic         kernel_word_next;

  logic [3:0]   lane_issue_valid;
  logic [3:0]   lane_issue_half;
  logic [11:0]  lane_issue_pass;
  logic [23:0]  lane_issue_block;
  logic [7:0]   select_product;
  logic         select_half;
  logic [11:0]  read_rotation;
  logic         read_half;
  logic         butterfly_valid;
  logic         butterfly_half;
  logic         inverse;
  logic [23:0]  write_rotation;
  logic         datapath_busy;
  logic [3:0]   half_load_next;
  logic [1:0]   lookup_next;
  logic         product_next;
  logic         result_next;
  logic [1:0]   centre_load_next;
  logic [1:0]   bank_load_next;

  czt_bank_sched_l4 u_bank_sched (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable              (core_enable),
    .first_offered       (first_offered),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .window_accept       (window_accept),
    .drain_start_next    (drain_start_next),
    .drain_start         (drain_start),
    .drain_slot          (drain_slot),
    .drain_last_read     (drain_last_read),
    .drain_read_next     (drain_read_next),
    .drain_read_enable   (drain_read_enable),
    .drain_read_address  (drain_read_address),
    .drain_issue_valid   (drain_issue_valid),
    .drain_issue_slot    (drain_issue_slot),
    .drain_issue_beat    (drain_issue_beat),
    .bank_read_next      (bank_read_next),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_write_next     (bank_write_next),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .read_pin_enable     (read_pin_enable),
    .read_pin_address    (read_pin_address),
    .write_pin_enable    (write_pin_enable),
    .write_pin_address   (write_pin_address),
    .kernel_read_next    (kernel_read_next),
    .kernel_read_enable  (kernel_read_enable),
    .kernel_read_address (kernel_read_address),
    .lane_issue_valid    (lane_issue_valid[1:0]),
    .lane_issue_half     (lane_issue_half),
    .lane_issue_pass     (lane_issue_pass),
    .lane_issue_block    (lane_issue_block),
    .chirp_issue_next    (chirp_issue_next),
    .kernel_word_next    (kernel_word_next),
    .select_product      (select_product),
    .select_half         (select_half),
    .read_rotation       (read_rotation),
    .read_half           (read_half),
    .butterfly_valid     (butterfly_valid),
    .butterfly_half      (butterfly_half),
    .inverse             (inverse),
    .write_rotation      (write_rotation),
    .datapath_busy       (datapath_busy),
    .half_load_next      (half_load_next),
    .lookup_next         (lookup_next),
    .product_next        (product_next),
    .result_next         (result_next),
    .centre_load_next    (centre_load_next),
    .bank_load_next      (bank_load_next),
    .slots               (slots)
  );

  // ================================================================
  // Working banks
  // ================================================================

  logic [255:0] bank_read_data;
  logic [255:0] bank_write_data;

  for (genvar k = 0; k < 8; k++) begin : g_work_bank
    czt_work_bank u_work_bank (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .read_enable_next  (bank_read_next[k]),
      .read_enable       (bank_read_enable[k]),
      .read_address      (bank_read_address[8*k +: 8]),
      .read_data         (bank_read_data[32*k +: 32]),
      .write_enable_next (bank_write_next[k]),
      .write_enable      (bank_write_enable[k]),
      .write_address     (bank_write_address[8*k +: 8]),
      .write_data        (bank_write_data[32*k +: 32]),
      .read_pin_enable   (read_pin_enable[k]),
      .read_pin_address  (read_pin_address[8*k +: 8]),
      .write_pin_enable  (write_pin_enable[k]),
      .write_pin_address (write_pin_address[8*k +: 8])
    );
  end

  // ================================================================
  // Kernel banks
  // ================================================================

  logic [63:0] kernel_read_data [4];

  for (genvar q = 0; q < 4; q++) begin : g_kernel_bank
    czt_kernel_bank u_kernel_bank (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .read_enable_next  (kernel_read_next),
      .read_enable       (kernel_read_enable[q]),
      .read_address      (kernel_read_address[6*q +: 6]),
      .read_data         (kernel_read_data[q]),
      .write_enable_next (kernel_write_next[q]),
      .write_enable      (kernel_write[q] & (kernel_index[q][2:1] == 2'(q))),
      .write_address     (kernel_index[q][8:3]),
      .write_half        (kernel_index[q][0]),
      .write_data        (kernel_data[q])
    );
  end

  // ================================================================
  // Butterfly data path
  // ================================================================

  logic         datapath_clk;
  logic [127:0] lane_points;
  logic [127:0] lane_results;
  logic [127:0] lane_products;

  czt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_busy | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Half and parity gates
  //
  // The butterfly's half registers, the centre stage and the write crossbar
  // load once a butterfly or in one half of it, so each group has a gate of
  // its own beside the data path gate. Each enable is registered a cycle
  // ahead from the scheduler's trunk.
  logic [3:0] half_clock_enable;
  logic [3:0] half_clk;
  logic [1:0] centre_clock_enable;
  logic [1:0] centre_clk;
  logic [1:0] bank_clock_enable;
  logic [1:0] bank_clk;
  logic       result_clock_enable;
  logic       result_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      half_clock_enable   <= 4'h0;
      centre_clock_enable <= 2'b00;
      bank_clock_enable   <= 2'b00;
      result_clock_enable <= 1'b0;
    end else begin
      half_clock_enable   <= half_load_next;
      centre_clock_enable <= centre_load_next;
      bank_clock_enable   <= bank_load_next;
      result_clock_enable <= result_next;
    end
  end

  czt_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (half_clock_enable[0] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk[0])
  );

  czt_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (half_clock_enable[1] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk[1])
  );

  czt_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (half_clock_enable[2] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk[2])
  );

  czt_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (half_clock_enable[3] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk[3])
  );

  czt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_parity
    czt_clock_gate u_centre_gate (
      .clk         (clk),
      .enable      (centre_clock_enable[p] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (centre_clk[p])
    );

    czt_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_clock_enable[p] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[p])
    );
  end

  czt_read_xbar_l4 u_read_xbar (
    .clk            (datapath_clk),
    .centre_clk     (centre_clk),
    .bank_data      (bank_read_data),
    .product_data   (product_data),
    .select_product (select_product),
    .rotation       (read_rotation),
    .half           (read_half),
    .lane_data      (lane_points)
  );

  czt_butterfly_l4 u_butterfly (
    .clk       (datapath_clk),
    .even_clk  (half_clk[0]),
    .odd_clk   (half_clk[1]),
    .join_clk  (half_clk[2]),
    .total_clk (half_clk[3]),
    .upper_clk (result_clk),
    .valid     (butterfly_valid),
    .half      (butterfly_half),
    .inverse   (inverse),
    .points    (lane_points),
    .result    (lane_results)
  );

  // The kernel rows are used only in F3, so their wire stage is clocked
  // once for each F3 butterfly and then holds the row for the odd half.
  // The enable is registered a cycle ahead.
  logic kernel_word_clock_enable;
  logic kernel_word_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      kernel_word_clock_enable <= 1'b0;
    end else begin
      kernel_word_clock_enable <= kernel_word_next;
    end
  end

  czt_clock_gate u_kernel_word_gate (
    .clk         (clk),
    .enable      (kernel_word_clock_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (kernel_word_clk)
  );

  // Units 2 and 3 have no post-chirp, which alone reads the issue valid.
  assign lane_issue_valid[3:2] = 2'b00;

  for (genvar q = 0; q < LANES; q++) begin : g_lane
    logic [63:0] kernel_row;
    logic [31:0] coef;

    // kernel wire stage, cycles 7 and 8
    always_ff @(posedge kernel_word_clk) begin
      kernel_row <= kernel_read_data[q];
    end

    czt_coef_unit_l4 #(.UNIT(q)) u_coef_unit (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .lookup_next      (lookup_next[q / 2]),
      .chirp_issue_next (chirp_issue_next),
      .issue_valid      (lane_issue_valid[q]),
      .issue_half       (lane_issue_half[q]),
      .issue_pass       (lane_issue_pass[3*q +: 3]),
      .issue_block      (lane_issue_block[6*q +: 6]),
      .chirp_write_next (chirp_write_next),
      .chirp_rate       (chirp_rate),
      .kernel_row       (kernel_row),
      .coef             (coef)
    );

    // The products of lanes 4 to 7 are never written in I3, so their
    // multipliers have a gate that holds them there.
    logic product_clk;

    if (q < 2) begin : g_written
      assign product_clk = datapath_clk;
    end else begin : g_held
      logic product_clock_enable;

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          product_clock_enable <= 1'b0;
        end else begin
          product_clock_enable <= product_next;
        end
      end

      czt_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_clock_enable | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
      );
    end

    czt_complex_mult u_out_mult (
      .clk     (product_clk),
      .data_in (lane_results[32*q +: 32]),
      .coef_in (coef),
      .product (lane_products[32*q +: 32])
    );
  end

  czt_write_xbar_l4 u_write_xbar (
    .bank_clk  (bank_clk),
    .lane_data (lane_products),
    .rotation  (write_rotation),
    .bank_data (bank_write_data)
  );

  // ================================================================
  // Drain and output stream
  // ================================================================

  logic output_busy;

  czt_out_reorder u_out_reorder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .drain_start_next   (drain_start_next),
    .drain_start        (drain_start),
    .drain_slot         (drain_slot),
    .drain_last_read    (drain_last_read),
    .drain_read_next    (drain_read_next),
    .drain_read_enable  (drain_read_enable),
    .drain_read_address (drain_read_address),
    .drain_issue_valid  (drain_issue_valid),
    .drain_issue_slot   (drain_issue_slot),
    .drain_issue_beat   (drain_issue_beat),
    .bank_data          (bank_read_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .window_done        (window_done),
    .busy               (output_busy)
  );

  // ================================================================
  // Status
  // ================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= ~core_enable & ~(|slots);
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // odd halves at the butterfly's input, one and two cycles back
  logic [1:0] odd_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      odd_seen <= 2'b00;
    end else begin
      odd_seen <= {odd_seen[0], butterfly_valid & butterfly_half};
    end
  end

  // The products of beat j stand in for the read capture of F1 butterfly
  // j, the even half in its cycle 2 and the odd half in cycle 3.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      a_premult_aligned: assert (product_valid == select_product[0]);
      a_premult_half: assert (!product_valid || product_half == select_half);
      a_even_clocked: assert (half_clock_enable[0] == (butterfly_valid && !butterfly_half));
      a_odd_clocked: assert (half_clock_enable[1] == (butterfly_valid && butterfly_half));
      a_join_clocked: assert (half_clock_enable[2] == odd_seen[0]);
      a_total_clocked: assert (half_clock_enable[3] == odd_seen[1]);
      a_centre_clocked: assert (!select_product[0] || centre_clock_enable[select_half]);
      for (int k = 0; k < 8; k++) begin
        a_bank_clocked: assert (!bank_write_next[k] || bank_clock_enable[k % 2]);
      end
    end
  end

endmodule
