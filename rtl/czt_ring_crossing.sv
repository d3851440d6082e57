// ------------------------------------------------------------------
// czt_ring_crossing.sv   ring side of the radar crossings
// ------------------------------------------------------------------

module czt_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // register file
  input  logic        launch,
  input  logic [1:0]  launch_kind,
  input  logic [8:0]  launch_index,
  input  logic [31:0] launch_data,
  input  logic        enable,
  input  logic [31:0] chirp_rate,
  output logic        pending,
  output logic        status_idle,
  output logic        status_core_reset,
  output logic        status_input_open,
  output logic [3:0]  status_slots,
  output logic        window_event,
  output logic        error_event,

  // radar side
  output logic        request,
  output logic [1:0]  held_kind,
  output logic [8:0]  held_index,
  output logic [31:0] held_data,
  output logic        ring_running,
  input  logic        acknowledge,
  input  logic        radar_in_reset,
  input  logic        idle_level,
  input  logic        input_open_level,
  input  logic [3:0]  slots_level,
  input  logic        window_toggle,
  input  logic        error_toggle
);

  localparam logic [1:0] KIND_CTRL     = 2'd0;
  localparam logic [1:0] KIND_CHIRP    = 2'd1;

  localparam logic [1:0] RESEND_NONE   = 2'd0;
  localparam logic [1:0] RESEND_CHIRP  = 2'd1;
  localparam logic [1:0] RESEND_CTRL   = 2'd2;

  localparam logic [1:0] GUARD_CYCLES  = 2'd3;

  // ================================================================
  // Synchronizers
  // ================================================================

  logic       acknowledge_seen;
  logic       core_reset_seen;
  logic       idle_seen;
  logic       input_open_seen;
  logic [3:0] slots_seen;
  logic       window_toggle_seen;
  logic       error_toggle_seen;

  czt_sync #(.WIDTH(10)) u_radar_sync (
    .clk (ring_clk),
    .d   ({acknowledge, radar_in_reset, idle_level, input_open_level, slots_level, window_toggle, error_toggle}),
    .q   ({acknowledge_seen, core_reset_seen, idle_seen, input_open_seen, slots_seen, window_toggle_seen, error_toggle_seen})
  );

  // ring reset state for the radar side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  // ================================================================
  // Status
  // ================================================================

  logic       busy;
  logic [1:0] resend;

  // A request stays busy until the acknowledge has fallen, also when a
  // ring reset has cleared the request while the radar side still held it.
  assign busy = request | acknowledge_seen;

  assign pending           = busy | core_reset_seen | (resend != RESEND_NONE);
  assign status_idle       = idle_seen & ~core_reset_seen;
  assign status_core_reset = core_reset_seen;
  assign status_input_open = input_open_seen;
  assign status_slots      = slots_seen;

  // ================================================================
  // Resend after a radar reset
  // ================================================================

  logic resend_launch;

  assign resend_launch = !busy && !core_reset_seen && resend != RESEND_NONE;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      resend <= RESEND_NONE;
    end else if (core_reset_seen) begin
      resend <= RESEND_CHIRP;
    end else if (resend_launch) begin
      resend <= resend == RESEND_CHIRP ? RESEND_CTRL : RESEND_NONE;
    end
  end

  // ================================================================
  // Four-phase handshake
  // ================================================================

  // A register-file launch is only taken while nothing is pending and
  // cannot meet a resend.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (launch || resend_launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The held word changes with the rising request and is read by the radar
  // side two or more clk cycles later. Its paths need a max delay of one
  // clk period, not a synchronizer.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      held_kind  <= launch_kind;
      held_index <= launch_index;
      held_data  <= launch_data;
    end else if (resend_launch) begin
      held_kind  <= resend == RESEND_CHIRP ? KIND_CHIRP : KIND_CTRL;
      held_index <= {8'd0, enable};
      held_data  <= chirp_rate;
    end
  end

  // ================================================================
  // Events
  // ================================================================

  // A radar reset clears both event toggles in the same clk cycle in which
  // the radar side raises its reset flag. The two synchronizers may resolve
  // that cycle one ring cycle apart, so a toggle that was 1 could be taken
  // for an event before CORE_RESET is seen. Each toggle therefore passes one
  // more register than the flag, and the edge detectors are masked while
  // CORE_RESET is seen and for GUARD_CYCLES ring cycles after it and after a
  // ring reset. A window or error that completes less than about two ring
  // cycles before the reset may be lost, but none is counted that did not
  // occur.
  logic       window_toggle_late;
  logic       error_toggle_late;
  logic       window_reference;
  logic       error_reference;
  logic [1:0] guard;
  logic       guarded;

  assign guarded = core_reset_seen || guard != 2'd0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      guard <= GUARD_CYCLES;
    end else if (core_reset_seen) begin
      guard <= GUARD_CYCLES;
    end else if (guard != 2'd0) begin
      guard <= guard - 2'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      window_toggle_late <= 1'b0;
      error_toggle_late  <= 1'b0;
      window_reference   <= 1'b0;
      error_reference    <= 1'b0;
    end else begin
      window_toggle_late <= window_toggle_seen;
      error_toggle_late  <= error_toggle_seen;
      window_reference   <= window_toggle_late;
      error_reference    <= error_toggle_late;
    end
  end

  assign window_event = !guarded && window_toggle_late != window_reference;
  assign error_event  = !guarded && error_toggle_late != error_reference;

endmodule
