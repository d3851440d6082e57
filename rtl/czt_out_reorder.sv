// ------------------------------------------------------------------
// czt_out_reorder.sv   drain reads, output FIFO and stream master
// ------------------------------------------------------------------

module czt_out_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // scheduler
  input  logic         drain_start_next,
  input  logic         drain_start,
  input  logic [1:0]   drain_slot,
  output logic         drain_last_read,

  // port A reads, one cycle ahead of the pins
  output logic [7:0]   drain_read_next,
  output logic [7:0]   drain_read_enable,
  output logic [63:0]  drain_read_address,
  output logic         drain_issue_valid,
  output logic [1:0]   drain_issue_slot,
  output logic [5:0]   drain_issue_beat,
  input  logic [255:0] bank_data,

  // output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  output logic         window_done,
  output logic         busy
);

  // ================================================================
  // Sizes
  // ================================================================

  localparam logic [2:0] CREDITS = 3'd6;
  localparam int         STORE   = 5;

  // ================================================================
  // Clock gate
  // ================================================================

  // The reorder is clocked from the cycle before a drain starts until the
  // edge after its last beat is taken, which clears the done pulse, so a
  // stalled sink keeps it clocked. A beat in flight holds a credit, so the
  // credits cover every register from the issue to the stream register.
  logic       active;
  logic [2:0] credits;
  logic       reorder_clock_enable;
  logic       reorder_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_clock_enable <= 1'b0;
    end else begin
      reorder_clock_enable <= drain_start_next | drain_start | active | (credits != CREDITS);
    end
  end

  czt_clock_gate u_reorder_gate (
    .clk         (clk),
    .enable      (reorder_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reorder_clk)
  );

  // ================================================================
  // Drain issue against credits
  // ================================================================

  logic [5:0] next_beat;
  logic [1:0] slot;

  logic       taken;
  logic       go;
  logic [5:0] go_beat;
  logic [1:0] go_slot;

  // A beat taken in this cycle frees its credit for this cycle's read,
  // which keeps the loop of six cycles at one beat per cycle.
  assign taken   = m_axis_tvalid & m_axis_tready;
  assign go      = (active | drain_start) & ((credits != 3'd0) | taken);
  assign go_beat = drain_start ? 6'd0 : next_beat;
  assign go_slot = drain_start ? drain_slot : slot;

  always_ff @(posedge reorder_clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      next_beat <= 6'd0;
      slot      <= 2'd0;
      credits   <= CREDITS;
    end else begin
      credits <= credits - {2'b00, go} + {2'b00, taken};
      if (drain_start) begin
        active <= 1'b1;
        slot   <= drain_slot;
      end else if (go && next_beat == 6'd63) begin
        active <= 1'b0;
      end
      if (go) begin
        next_beat <= go_beat + 6'd1;
      end else if (drain_start) begin
        next_beat <= 6'd0;
      end
    end
  end

  // issue register, one cycle before the pins
  always_ff @(posedge reorder_clk) begin
    if (!rst_n) begin
      drain_issue_valid <= 1'b0;
      drain_issue_beat  <= 6'd0;
      drain_issue_slot  <= 2'd0;
    end else begin
      drain_issue_valid <= go;
      if (go) begin
        drain_issue_beat <= go_beat;
        drain_issue_slot <= go_slot;
      end
    end
  end

  assign drain_last_read = drain_issue_valid & (drain_issue_beat == 6'd63);

  // ================================================================
  // Banks of one beat
  // ================================================================

  // Bins 4t to 4t + 3 lie in four consecutive banks from the base bank
  // (d2 + d1 + d0) mod 8 of bin 4t, all at word 64 slot + t div 2.
  function automatic logic [2:0] base_of(input logic [5:0] beat);
    return {1'b0, beat[5:4]} + beat[3:1] + {beat[0], 2'b00};
  endfunction

  logic [2:0] issue_base;
  logic [2:0] offset [8];

  assign issue_base = base_of(drain_issue_beat);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offset[k]                    = 3'(k) - issue_base;
      drain_read_enable[k]         = drain_issue_valid & ~offset[k][2];
      drain_read_address[8*k +: 8] = {drain_issue_slot, 1'b0, drain_issue_beat[5:1]};
    end
  end

  // The banks of the next cycle's read open their port A gates whenever a
  // read may issue. The sink's ready is left out, so that no input port
  // lies on the path to the bank gates, and a stalled sink keeps the four
  // banks of the waiting beat open.
  logic [2:0] go_base;
  logic [2:0] go_offset [8];

  assign go_base = base_of(go_beat);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      go_offset[k]       = 3'(k) - go_base;
      drain_read_next[k] = (active | drain_start) & ~go_offset[k][2];
    end
  end

  // ================================================================
  // Read return and reorder
  // ================================================================

  logic       tag_valid [0:2];
  logic [2:0] tag_base  [0:2];
  logic       tag_last  [0:2];

  always_ff @(posedge reorder_clk) begin
    if (!rst_n) begin
      for (int c = 0; c <= 2; c++) begin
        tag_valid[c] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= drain_issue_valid;
      for (int c = 1; c <= 2; c++) begin
        tag_valid[c] <= tag_valid[c-1];
      end
    end
  end

  always_ff @(posedge reorder_clk) begin
    tag_base[0] <= issue_base;
    tag_last[0] <= drain_issue_beat == 6'd63;
    for (int c = 1; c <= 2; c++) begin
      tag_base[c] <= tag_base[c-1];
      tag_last[c] <= tag_last[c-1];
    end
  end

  logic         reorder_valid;
  logic         reorder_last;
  logic [127:0] reorder_data;
  logic [2:0]   source [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      source[i] = tag_base[2] + 3'(i);
    end
  end

  always_ff @(posedge reorder_clk) begin
    if (!rst_n) begin
      reorder_valid <= 1'b0;
    end else begin
      reorder_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge reorder_clk) begin
    if (tag_valid[2]) begin
      reorder_last <= tag_last[2];
      for (int i = 0; i < 4; i++) begin
        reorder_data[32*i +: 32] <= bank_data[32*source[i] +: 32];
      end
    end
  end

  // ================================================================
  // Output FIFO and stream register
  // ================================================================

  // The pointers are one-hot, so that a read never falls past the five
  // entries.
  logic [128:0]     store [STORE];
  logic [STORE-1:0] head;
  logic [STORE-1:0] tail;
  logic [2:0]       count;
  logic [128:0]     head_word;
  logic             out_free;
  logic             pop;
  logic             push;

  assign out_free = ~m_axis_tvalid | m_axis_tready;
  assign pop      = out_free & (count != 3'd0);
  assign push     = reorder_valid & ~(out_free & (count == 3'd0));

  always_comb begin
    head_word = '0;
    for (int i = 0; i < STORE; i++) begin
      head_word = head_word | (store[i] & {129{head[i]}});
    end
  end

  always_ff @(posedge reorder_clk) begin
    if (!rst_n) begin
      head          <= STORE'(1);
      tail          <= STORE'(1);
      count         <= 3'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      window_done   <= 1'b0;
    end else begin
      window_done <= taken & m_axis_tlast;
      if (pop) begin
        head <= {head[STORE-2:0], head[STORE-1]};
      end
      if (push) begin
        tail <= {tail[STORE-2:0], tail[STORE-1]};
      end
      count <= count + {2'b00, push} - {2'b00, pop};
      if (out_free) begin
        m_axis_tvalid <= (count != 3'd0) | reorder_valid;
      end
      if (pop) begin
        m_axis_tlast <= head_word[128];
      end else if (out_free && reorder_valid) begin
        m_axis_tlast <= reorder_last;
      end
    end
  end

  always_ff @(posedge reorder_clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (push && tail[i]) begin
        store[i] <= {reorder_last, reorder_data};
      end
    end
    if (pop) begin
      m_axis_tdata <= head_word[127:0];
    end else if (out_free && reorder_valid) begin
      m_axis_tdata <= reorder_data;
    end
  end

  assign busy = active | (credits != CREDITS);

  // ================================================================
  // Checks
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_drain_single: assert (!(drain_start && active));
      a_fifo_bound: assert (count <= 3'(STORE));
      a_credit_bound: assert (credits <= CREDITS);
      a_fifo_room: assert (!(push && !pop && count == 3'(STORE)));
      a_reorder_clocked: assert (!(drain_start || active || credits != CREDITS || window_done)
                                 || reorder_clock_enable);
    end
  end

endmodule
