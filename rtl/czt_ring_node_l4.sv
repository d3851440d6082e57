// ------------------------------------------------------------------
// czt_ring_node_l4.sv   register ring node with per-bank kernel gates
// ------------------------------------------------------------------

module czt_ring_node_l4 #(
  parameter logic [7:0] NODE_ID = 8'h2C
) (
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // radar domain
  input  logic        clk,
  input  logic        core_rst_n,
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

  // ================================================================
  // Register map and codes
  // ================================================================

  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL    = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0002;
  localparam logic [15:0] ADDRESS_CHIRP0  = 16'h0003;
  localparam logic [15:0] ADDRESS_CHIRP1  = 16'h0004;
  localparam logic [15:0] ADDRESS_WINDOWS = 16'h0005;
  localparam logic [5:0]  KERNEL_PAGE     = 6'b000001;

  localparam logic [15:0] ID_VALUE        = 16'hC2E1;

  localparam logic [15:0] CODE_OK         = 16'h0001;
  localparam logic [15:0] CODE_RETRY      = 16'h0002;
  localparam logic [15:0] CODE_ERROR      = 16'h0003;

  localparam logic [1:0]  KIND_CTRL       = 2'd0;
  localparam logic [1:0]  KIND_CHIRP      = 2'd1;
  localparam logic [1:0]  KIND_KERNEL     = 2'd2;

  localparam logic [2:0]  FLIT_NONE       = 3'd0;
  localparam logic [2:0]  FLIT_HEADER     = 3'd1;
  localparam logic [2:0]  FLIT_ADDRESS    = 3'd2;
  localparam logic [2:0]  FLIT_DATA       = 3'd3;
  localparam logic [2:0]  FLIT_STATUS     = 3'd4;
  localparam logic [2:0]  FLIT_LATER      = 3'd5;

  // ================================================================
  // Frame tracking
  // ================================================================

  logic        in_valid_last;
  logic [2:0]  flit_last;
  logic [2:0]  flit;
  logic        own_frame;
  logic        write_frame;
  logic [15:0] address;
  logic [15:0] write_data;

  // FLIT_NONE also marks flits of a frame whose header was not seen
  always_comb begin
    if (!ring_in_valid) begin
      flit = FLIT_NONE;
    end else if (!in_valid_last) begin
      flit = FLIT_HEADER;
    end else if (flit_last == FLIT_NONE || flit_last == FLIT_LATER) begin
      flit = flit_last;
    end else begin
      flit = flit_last + 3'd1;
    end
  end

  // A ring reset leaves the input marked valid. The first header is then
  // taken only after an idle cycle has been seen.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid_last <= 1'b1;
      flit_last     <= FLIT_NONE;
    end else begin
      in_valid_last <= ring_in_valid;
      flit_last     <= flit;
    end
  end

  // header, address and data capture
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      own_frame   <= 1'b0;
      write_frame <= 1'b0;
      address     <= '0;
      write_data  <= '0;
    end else begin
      if (flit == FLIT_HEADER) begin
        own_frame   <= ring_in_data[15:8] == NODE_ID;
        write_frame <= ring_in_data[0];
      end
      if (flit == FLIT_ADDRESS) begin
        address <= ring_in_data;
      end
      if (flit == FLIT_DATA) begin
        write_data <= ring_in_data;
      end
    end
  end

  // ================================================================
  // Address decode and outcome
  // ================================================================

  logic        enable;
  logic [15:0] chirp_low;
  logic [31:0] chirp_rate;
  logic [15:0] kernel_real;
  logic [15:0] windows;
  logic        framing_error;

  logic        pending;
  logic        status_idle;
  logic        status_core_reset;
  logic        status_input_open;
  logic [3:0]  status_slots;
  logic        window_event;
  logic        error_event;

  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_chirp0;
  logic        select_chirp1;
  logic        select_windows;
  logic        select_kernel;
  logic        readable;
  logic        writable;
  logic        configuration;
  logic        crossing;
  logic [15:0] status_value;
  logic [15:0] read_value;
  logic [15:0] code;

  assign select_id      = address == ADDRESS_ID;
  assign select_ctrl    = address == ADDRESS_CTRL;
  assign select_status  = address == ADDRESS_STATUS;
  assign select_chirp0  = address == ADDRESS_CHIRP0;
  assign select_chirp1  = address == ADDRESS_CHIRP1;
  assign select_windows = address == ADDRESS_WINDOWS;
  assign select_kernel  = address[15:10] == KERNEL_PAGE;

  assign readable      = select_id | select_ctrl | select_status | select_chirp0 | select_chirp1 | select_windows;
  assign writable      = select_ctrl | select_status | select_chirp0 | select_chirp1 | select_kernel;
  assign configuration = select_chirp0 | select_chirp1 | select_kernel;
  assign crossing      = select_ctrl | select_chirp1 | (select_kernel & address[0]);

  assign status_value = {7'd0, framing_error, status_slots, pending, status_input_open, status_core_reset, status_idle};

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = {15'd0, enable};
    end
    if (select_status) begin
      read_value = status_value;
    end
    if (select_chirp0) begin
      read_value = chirp_low;
    end
    if (select_chirp1) begin
      read_value = chirp_rate[31:16];
    end
    if (select_windows) begin
      read_value = windows;
    end
  end

  // ERROR before RETRY
  always_comb begin
    if (!write_frame) begin
      code = readable ? CODE_OK : CODE_ERROR;
    end else if (!writable) begin
      code = CODE_ERROR;
    end else if (configuration && (enable || !status_idle)) begin
      code = CODE_ERROR;
    end else if (crossing && pending) begin
      code = CODE_RETRY;
    end else begin
      code = CODE_OK;
    end
  end

  // ================================================================
  // Forwarding
  // ================================================================

  logic answer_data;
  logic answer_status;
  logic take;

  assign answer_data   = own_frame && !write_frame && flit == FLIT_DATA;
  assign answer_status = own_frame && flit == FLIT_STATUS;
  assign take          = answer_status && write_frame && code == CODE_OK;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (answer_data) begin
        ring_out_data <= read_value;
      end else if (answer_status) begin
        ring_out_data <= code;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ================================================================
  // Register file
  // ================================================================

  logic        launch;
  logic [1:0]  launch_kind;
  logic [8:0]  launch_index;
  logic [31:0] launch_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable      <= 1'b0;
      chirp_low   <= '0;
      chirp_rate  <= '0;
      kernel_real <= '0;
    end else if (take) begin
      if (select_ctrl) begin
        enable <= write_data[0];
      end
      if (select_chirp0) begin
        chirp_low <= write_data;
      end
      if (select_chirp1) begin
        chirp_rate <= {write_data, chirp_low};
      end
      if (select_kernel && !address[0]) begin
        kernel_real <= write_data;
      end
    end
  end

  // events and W1C, set wins
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      windows       <= '0;
      framing_error <= 1'b0;
    end else begin
      if (window_event) begin
        windows <= windows + 16'd1;
      end
      if (error_event) begin
        framing_error <= 1'b1;
      end else if (take && select_status && write_data[8]) begin
        framing_error <= 1'b0;
      end
    end
  end

  // The enable crosses together with the committed chirp rate, which the
  // radar side applies only when a radar reset has cleared its copy.
  always_comb begin
    launch       = take && crossing;
    launch_kind  = KIND_CTRL;
    launch_index = {8'd0, write_data[0]};
    launch_data  = chirp_rate;
    if (select_chirp1) begin
      launch_kind = KIND_CHIRP;
      launch_data = {write_data, chirp_low};
    end
    if (select_kernel) begin
      launch_kind  = KIND_KERNEL;
      launch_index = address[9:1];
      launch_data  = {write_data, kernel_real};
    end
  end

  // ================================================================
  // Crossings
  // ================================================================

  logic        request;
  logic [1:0]  held_kind;
  logic [8:0]  held_index;
  logic [31:0] held_data;
  logic        ring_running;
  logic        acknowledge;
  logic        radar_in_reset;
  logic        idle_level;
  logic        input_open_level;
  logic [3:0]  slots_level;
  logic        window_toggle;
  logic        error_toggle;

  czt_ring_crossing u_crossing (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .launch            (launch),
    .launch_kind       (launch_kind),
    .launch_index      (launch_index),
    .launch_data       (launch_data),
    .enable            (enable),
    .chirp_rate        (chirp_rate),
    .pending           (pending),
    .status_idle       (status_idle),
    .status_core_reset (status_core_reset),
    .status_input_open (status_input_open),
    .status_slots      (status_slots),
    .window_event      (window_event),
    .error_event       (error_event),
    .request           (request),
    .held_kind         (held_kind),
    .held_index        (held_index),
    .held_data         (held_data),
    .ring_running      (ring_running),
    .acknowledge       (acknowledge),
    .radar_in_reset    (radar_in_reset),
    .idle_level        (idle_level),
    .input_open_level  (input_open_level),
    .slots_level       (slots_level),
    .window_toggle     (window_toggle),
    .error_toggle      (error_toggle)
  );

  czt_ring_radar_port_l4 u_radar_port (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .request          (request),
    .held_kind        (held_kind),
    .held_index       (held_index),
    .held_data        (held_data),
    .ring_running     (ring_running),
    .acknowledge      (acknowledge),
    .radar_in_reset   (radar_in_reset),
    .idle_level       (idle_level),
    .input_open_level (input_open_level),
    .slots_level      (slots_level),
    .window_toggle    (window_toggle),
    .error_toggle     (error_toggle),
    .core_enable      (core_enable),
    .chirp_write_next (chirp_write_next),
    .core_chirp_rate  (core_chirp_rate),
    .kernel_write_next (kernel_write_next),
    .kernel_write     (kernel_write),
    .kernel_index     (kernel_index),
    .kernel_data      (kernel_data),
    .core_idle        (core_idle),
    .core_input_open  (core_input_open),
    .core_slots       (core_slots),
    .window_done      (window_done),
    .frame_error      (frame_error)
  );

endmodule
