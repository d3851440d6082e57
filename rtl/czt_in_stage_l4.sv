// ------------------------------------------------------------------
// czt_in_stage_l4.sv   paced input stream slave and window framing
// ------------------------------------------------------------------

module czt_in_stage_l4 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         window_accept,
  input  logic         chirp_write_next,
  input  logic [31:0]  chirp_rate,

  input  logic [127:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic         first_offered,
  output logic         beat_valid,
  output logic         beat_first,
  output logic [5:0]   beat_index,
  output logic [127:0] beat_data,
  output logic [31:0]  beat_theta,

  output logic         premult_busy,
  output logic         input_open,
  output logic         busy,
  output logic         frame_error
);

  // ------------------------------------------------------------------
  // Handshake and framing
  // ------------------------------------------------------------------

  logic       open;
  logic       discard;
  logic       fill;
  logic       fill_turn;
  logic [5:0] count;

  logic       take;
  logic       take_first;
  logic       take_beat;
  logic       fill_beat;
  logic       window_active;
  logic [5:0] index;
  logic       at_end;
  logic       close;
  logic       close_discard;
  logic       fill_start;
  logic [5:0] fill_from;
  logic       early_last;
  logic       missing_last;

  // A beat belongs to the window while the enable is seen. A first beat
  // always opens one, because its F1 issue cycles are already claimed.
  assign take          = s_axis_tvalid & s_axis_tready;
  assign take_first    = take & ~open & ~discard;
  assign take_beat     = take_first | (take & open & enable);
  assign window_active = open | take_first;
  assign fill_beat     = fill & fill_turn;
  assign index         = open ? count : 6'd0;
  assign at_end        = index == 6'd63;

  assign early_last    = take_beat & s_axis_tlast & ~at_end;
  assign missing_last  = take_beat & ~s_axis_tlast & at_end;

  // A window closes on its last beat by count or by TLAST, or at once
  // when the engine is disabled; the source's rest is then discarded.
  assign close         = window_active & ((take_beat & (s_axis_tlast | at_end)) | ~enable);
  assign close_discard = close & ~(take & s_axis_tlast);
  assign fill_from     = take_beat ? index + 6'd1 : index;
  assign fill_start    = close & ~(take_beat & at_end);

  // Within a window TREADY is high in alternate cycles only, because F1
  // issues the two halves of a beat's butterfly in consecutive cycles. The
  // fill keeps the same pace, with its first word two cycles after the last
  // beat taken. Discards still run at full rate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open          <= 1'b0;
      discard       <= 1'b0;
      fill          <= 1'b0;
      fill_turn     <= 1'b0;
      count         <= 6'd0;
      s_axis_tready <= 1'b0;
      first_offered <= 1'b0;
      frame_error   <= 1'b0;
    end else begin
      open          <= window_active & ~close;
      discard       <= close_discard | (discard & ~(take & s_axis_tlast));
      s_axis_tready <= (window_active & ~close & ~s_axis_tready) | close_discard
                     | (discard & ~(take & s_axis_tlast)) | window_accept;
      first_offered <= ~open & ~discard & s_axis_tvalid & ~s_axis_tready;
      frame_error   <= enable & (early_last | missing_last);

      if (fill_beat) begin
        fill      <= count != 6'd63;
        fill_turn <= 1'b0;
        count     <= count + 6'd1;
      end else if (fill) begin
        fill_turn <= 1'b1;
      end else if (fill_start) begin
        fill      <= 1'b1;
        fill_turn <= ~take_beat;
        count     <= fill_from;
      end else if (take_beat) begin
        count <= index + 6'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Input register clock gate
  // ------------------------------------------------------------------

  // A beat or fill loads the input register only in a cycle in which
  // TREADY or the fill is high, and both follow from the registers of the
  // cycle before, so the enable is formed from those registers and no
  // input port reaches it. A chirp rate write also opens the gate, for the
  // rate copy of the premultiplier activity.
  logic input_clock_enable;
  logic input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_clock_enable <= 1'b0;
    end else begin
      input_clock_enable <= open | discard | fill | s_axis_tready | window_accept | chirp_write_next;
    end
  end

  czt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // ------------------------------------------------------------------
  // Input register, cycle h + 1
  // ------------------------------------------------------------------

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= take_beat | fill_beat;
      beat_first <= take_first;
    end
  end

  always_ff @(posedge input_clk) begin
    if (fill_beat) begin
      beat_index <= count;
      beat_data  <= '0;
    end else if (take_beat) begin
      beat_index <= index;
      beat_data  <= s_axis_tdata;
    end
    if (take_first) begin
      beat_theta <= s_axis_tuser;
    end
  end

  // ------------------------------------------------------------------
  // Premultiplier activity
  // ------------------------------------------------------------------

  // A beat keeps the premultiplier clocked from the input register to the
  // cycle after its odd half's product, h + 1 to h + 7. A new chirp rate
  // also gets one edge, because the premultiplier registers multiples of it
  // ahead of use.
  logic [5:0]  beat_history;
  logic [31:0] chirp_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_history <= 6'b000000;
    end else begin
      beat_history <= {beat_history[4:0], beat_valid};
    end
  end

  always_ff @(posedge input_clk) begin
    chirp_seen <= chirp_rate;
  end

  assign premult_busy = beat_valid | (|beat_history) | (chirp_seen != chirp_rate);

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign input_open = open | discard;
  assign busy       = open | discard | fill;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Every edge that changes the input register or the rate copy must pass
  // the gate.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_input_clocked: assert (!(s_axis_tready || fill || beat_valid || chirp_seen != chirp_rate)
                               || input_clock_enable);
    end
  end

endmodule
