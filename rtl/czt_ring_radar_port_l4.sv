// ------------------------------------------------------------------
// czt_ring_radar_port_l4.sv   radar side of the crossings, per-bank kernel gates
// ------------------------------------------------------------------

module czt_ring_radar_port_l4 (
  input  logic        clk,
  input  logic        core_rst_n,

  // ring side
  input  logic        request,
  input  logic [1:0]  held_kind,
  input  logic [8:0]  held_index,
  input  logic [31:0] held_data,
  input  logic        ring_running,
  output logic        acknowledge,
  output logic        radar_in_reset,
  output logic        idle_level,
  output logic        input_open_level,
  output logic [3:0]  slots_level,
  output logic        window_toggle,
  output logic        error_toggle,

  // radar domain
  output logic        core_enable,
  output logic        chirp_write_next,
  output logic [31:0] core_chirp_rate,
  output logic [3:0]        kernel_write_next,
  output logic [3:0]        kernel_write,
  output logic [3:0][8:0]   kernel_index,
  output logic [3:0][31:0]  kernel_data,
  input  logic        core_idle,
  input  logic        core_input_open,
  input  logic [3:0]  core_slots,
  input  logic        window_done,
  input  logic        frame_error
);

  localparam logic [1:0] KIND_CTRL   = 2'd0;
  localparam logic [1:0] KIND_CHIRP  = 2'd1;
  localparam logic [1:0] KIND_KERNEL = 2'd2;

  // ================================================================
  // Handshake
  // ================================================================

  logic request_seen;
  logic ring_running_seen;
  logic take;
  logic take_ctrl;
  logic take_chirp;
  logic take_kernel;

  czt_sync #(.WIDTH(2)) u_ring_sync (
    .clk (clk),
    .d   ({request, ring_running}),
    .q   ({request_seen, ring_running_seen})
  );

  // A radar reset clears the acknowledge. A request still raised after the
  // reset is then taken as new, and its write is repeated at most once.
  assign take        = request_seen && !acknowledge;
  assign take_ctrl   = take && held_kind == KIND_CTRL;
  assign take_chirp  = take && held_kind == KIND_CHIRP;
  assign take_kernel = take && held_kind == KIND_KERNEL;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ================================================================
  // Writes
  // ================================================================

  logic chirp_lost;

  // The enable drops while the ring is in reset and stays low until the
  // ring sends CTRL again.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_enable <= 1'b0;
    end else if (!ring_running_seen) begin
      core_enable <= 1'b0;
    end else if (take_ctrl) begin
      core_enable <= held_index[0];
    end
  end

  // A CTRL request raised before a radar reset can complete ahead of the
  // resent CHIRP. After the reset the first CTRL therefore also restores
  // the chirp rate that travels with it, and the enable does not run on a
  // cleared rate.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_chirp_rate <= '0;
      chirp_lost      <= 1'b1;
    end else begin
      if (take_chirp || (take_ctrl && chirp_lost)) begin
        core_chirp_rate <= held_data;
      end
      if (take_chirp || take_ctrl) begin
        chirp_lost <= 1'b0;
      end
    end
  end

  // The clock gates of the chirp rate copies open a cycle ahead of a new
  // chirp rate.
  assign chirp_write_next = take_chirp || (take_ctrl && chirp_lost);

  // Each kernel bank's clock gate opens a cycle ahead of a write to its
  // own words. The index registers load at the edge that the enable opens,
  // so the bank is decoded from the held index.
  for (genvar q = 0; q < 4; q++) begin : g_kernel_write_next
    assign kernel_write_next[q] = take_kernel && held_index[2:1] == 2'(q);
  end

  // The kernel write registers have one copy for each kernel bank, placed
  // beside it. A single copy fanned out across the die to the four banks
  // and missed the clk period at the slow corner.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      kernel_write <= '0;
      kernel_index <= '0;
      kernel_data  <= '0;
    end else begin
      kernel_write <= {4{take_kernel}};
      if (take_kernel) begin
        kernel_index <= {4{held_index}};
        kernel_data  <= {4{held_data}};
      end
    end
  end

  // ================================================================
  // Status levels and event toggles
  // ================================================================

  // Each source is registered here, and the ring side samples no
  // combinational path. The toggles are cleared by the radar reset, which
  // the ring side masks.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      radar_in_reset   <= 1'b1;
      idle_level       <= 1'b0;
      input_open_level <= 1'b0;
      slots_level      <= '0;
      window_toggle    <= 1'b0;
      error_toggle     <= 1'b0;
    end else begin
      radar_in_reset   <= 1'b0;
      idle_level       <= core_idle;
      input_open_level <= core_input_open;
      slots_level      <= core_slots;
      window_toggle    <= window_toggle ^ window_done;
      error_toggle     <= error_toggle ^ frame_error;
    end
  end

endmodule
