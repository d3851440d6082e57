// ------------------------------------------------------------------
// tb_czt_ring_node.sv   unit bench of the register ring node
// ------------------------------------------------------------------

module tb_czt_ring_node;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0]  NODE_ID      = 8'h2C;
  localparam real         RING_PERIOD  = 40.0;

  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL    = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0002;
  localparam logic [15:0] ADDRESS_CHIRP0  = 16'h0003;
  localparam logic [15:0] ADDRESS_CHIRP1  = 16'h0004;
  localparam logic [15:0] ADDRESS_WINDOWS = 16'h0005;
  localparam logic [15:0] ADDRESS_KERNEL  = 16'h0400;

  localparam logic [15:0] CODE_NONE    = 16'h0000;
  localparam logic [15:0] CODE_OK      = 16'h0001;
  localparam logic [15:0] CODE_ERROR   = 16'h0003;

  localparam bit [3:0]    ALLOW_OK     = 4'b0010;
  localparam bit [3:0]    ALLOW_RETRY  = 4'b0100;
  localparam bit [3:0]    ALLOW_ERROR  = 4'b1000;
  localparam bit [3:0]    ALLOW_ANY    = 4'b1110;

  localparam int          READ_ANY     = 0;
  localparam int          READ_MODEL   = 1;
  localparam int          READ_VALUE   = 2;

  localparam int          STATUS_IDLE        = 0;
  localparam int          STATUS_CORE_RESET  = 1;
  localparam int          STATUS_INPUT_OPEN  = 2;
  localparam int          STATUS_PENDING     = 3;
  localparam int          STATUS_FRAME_ERROR = 8;

  // ================================================================
  // Clocks and resets
  // ================================================================

  logic clk;
  logic ring_clk;
  logic rst_n_pin;
  logic ring_rst_n_pin;
  logic core_rst_n;
  logic ring_rst_n;

  // clk runs at 6.667 ns against 40 ns, so the phase walks 2 ps a ring cycle
  initial begin
    clk = 1'b0;
    #1.1;
    forever begin
      #3.333 clk = 1'b1;
      #3.334 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.389;
    forever begin
      #20.0 ring_clk = ~ring_clk;
    end
  end

  czt_reset_sync #(.ASYNC_ASSERT(1'b0)) u_radar_reset (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  czt_reset_sync #(.ASYNC_ASSERT(1'b1)) u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n_pin),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  // ================================================================
  // Device under test
  // ================================================================

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        core_enable;
  logic        chirp_write_next;
  logic [31:0] core_chirp_rate;
  logic              kernel_write_next;
  logic [3:0]        kernel_write_copy;
  logic [3:0][8:0]   kernel_index_copy;
  logic [3:0][31:0]  kernel_data_copy;
  logic              kernel_write;
  logic [8:0]        kernel_index;
  logic [31:0]       kernel_data;

  // One copy for each kernel bank, all equal
  assign kernel_write = kernel_write_copy[0];
  assign kernel_index = kernel_index_copy[0];
  assign kernel_data  = kernel_data_copy[0];
  logic        core_idle;
  logic        core_input_open;
  logic [3:0]  core_slots;
  logic        window_done;
  logic        frame_error;

  czt_ring_node #(.NODE_ID(NODE_ID)) dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_enable       (core_enable),
    .chirp_write_next  (chirp_write_next),
    .core_chirp_rate   (core_chirp_rate),
    .kernel_write_next (kernel_write_next),
    .kernel_write      (kernel_write_copy),
    .kernel_index    (kernel_index_copy),
    .kernel_data     (kernel_data_copy),
    .core_idle       (core_idle),
    .core_input_open (core_input_open),
    .core_slots      (core_slots),
    .window_done     (window_done),
    .frame_error     (frame_error)
  );

  // ================================================================
  // Failure accounting
  // ================================================================

  int failures;
  int group_failures;
  int groups_passed;
  int groups_failed;
  int repeats_seen;
  int coincidences;
  int window_base;
  bit started;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endfunction

  task automatic begin_group(input string name);
    group_failures = failures;
    $display("---- %s", name);
  endtask

  task automatic end_group(input string name);
    if (failures == group_failures) begin
      groups_passed++;
      $display("pass %s", name);
    end else begin
      groups_failed++;
      $display("fail %s (%0d failures)", name, failures - group_failures);
    end
  endtask

  // ================================================================
  // Reference register file
  // ================================================================

  bit          ref_enable;
  logic [15:0] ref_chirp_low;
  logic [31:0] ref_chirp_rate;
  logic [15:0] ref_kernel_real;
  int          kernel_repeat_limit;
  bit          check_enable_chirp;

  logic [8:0]  kernel_expect_index[$];
  logic [31:0] kernel_expect_data[$];
  int          kernel_expect_limit[$];
  logic [8:0]  kernel_seen_index[$];
  logic [31:0] kernel_seen_data[$];
  realtime     kernel_seen_time[$];

  realtime     kernel_commit_time[$];
  bit          measure_latency;
  real         latency_minimum;
  real         latency_maximum;
  real         latency_sum;
  int          latency_count;

  function automatic void ref_clear();
    ref_enable      = 1'b0;
    ref_chirp_low   = '0;
    ref_chirp_rate  = '0;
    ref_kernel_real = '0;
  endfunction

  function automatic logic [15:0] ref_read(input logic [15:0] address);
    case (address)
      ADDRESS_ID:     return 16'hC2E1;
      ADDRESS_CTRL:   return {15'd0, ref_enable};
      ADDRESS_CHIRP0: return ref_chirp_low;
      ADDRESS_CHIRP1: return ref_chirp_rate[31:16];
      default:        return 16'h0000;
    endcase
  endfunction

  function automatic bit readable(input logic [15:0] address);
    return address <= ADDRESS_WINDOWS;
  endfunction

  function automatic void ref_write(input logic [15:0] address, input logic [15:0] data, input realtime taken);
    if (address == ADDRESS_CTRL) begin
      ref_enable = data[0];
    end
    if (address == ADDRESS_CHIRP0) begin
      ref_chirp_low = data;
    end
    if (address == ADDRESS_CHIRP1) begin
      ref_chirp_rate = {data, ref_chirp_low};
    end
    if (address[15:10] == 6'b000001 && !address[0]) begin
      ref_kernel_real = data;
    end
    if (address[15:10] == 6'b000001 && address[0]) begin
      kernel_expect_index.push_back(address[9:1]);
      kernel_expect_data.push_back({data, ref_kernel_real});
      kernel_expect_limit.push_back(kernel_repeat_limit);
      if (measure_latency) begin
        kernel_commit_time.push_back(taken);
      end
    end
  endfunction

  // ================================================================
  // Frames
  // ================================================================

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          frame;
    int          position;
  } flit_t;

  typedef struct {
    bit          write;
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
    int          length;
    int          read_mode;
    logic [15:0] read_expect;
    bit [3:0]    allowed;
    bit          answered;
    bit          data_seen;
    bit          code_seen;
    logic [15:0] reply_data;
    logic [15:0] reply_code;
    realtime     status_time;
    bit          done;
  } frame_t;

  frame_t frames[int];

  logic [15:0] unmapped_addresses[11] = '{16'h0006, 16'h00FF, 16'h03FF, 16'h0400, 16'h0401, 16'h05A7, 16'h07FF,
                                          16'h0800, 16'h1001, 16'h8002, 16'hFFFF};
  flit_t  drive_queue[$];
  int     frame_count;

  function automatic flit_t idle_flit();
    flit_t f;
    f.valid    = 1'b0;
    f.data     = 16'($urandom);
    f.frame    = -1;
    f.position = 0;
    return f;
  endfunction

  // push one frame and its trailing idle cycles, return its number
  function automatic int queue_frame(input logic [7:0] id, input bit write, input logic [15:0] address,
                                     input logic [15:0] data, input int length, input int read_mode,
                                     input logic [15:0] read_expect, input bit [3:0] allowed, input int gap);
    frame_t r;
    flit_t  f;
    int     number;
    number        = frame_count;
    frame_count++;
    r             = '{default: '0};
    r.write       = write;
    r.header      = {id, 7'($urandom), write};
    r.address     = address;
    r.data        = data;
    r.length      = length;
    r.read_mode   = read_mode;
    r.read_expect = read_expect;
    r.allowed     = allowed;
    frames[number] = r;
    for (int p = 1; p <= length; p++) begin
      f.valid    = 1'b1;
      f.frame    = number;
      f.position = p;
      case (p)
        1:       f.data = r.header;
        2:       f.data = address;
        3:       f.data = write ? data : 16'($urandom);
        4:       f.data = CODE_NONE;
        default: f.data = 16'($urandom);
      endcase
      drive_queue.push_back(f);
    end
    for (int g = 0; g < gap; g++) begin
      drive_queue.push_back(idle_flit());
    end
    return number;
  endfunction

  function automatic int queue_read(input logic [15:0] address, input int read_mode, input logic [15:0] read_expect,
                                    input int gap);
    bit [3:0] allowed;
    allowed = readable(address) ? ALLOW_OK : ALLOW_ERROR;
    return queue_frame(NODE_ID, 1'b0, address, 16'h0000, 4, read_mode, read_expect, allowed, gap);
  endfunction

  function automatic int queue_write(input logic [15:0] address, input logic [15:0] data, input bit [3:0] allowed,
                                     input int gap);
    return queue_frame(NODE_ID, 1'b1, address, data, 4, READ_ANY, 16'h0000, allowed, gap);
  endfunction

  task automatic wait_frame(input int number);
    int cycles;
    cycles = 0;
    while (!frames[number].done) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("frame %0d never completed", number));
        return;
      end
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [15:0] value, output logic [15:0] code);
    int number;
    number = queue_read(address, READ_ANY, 16'h0000, 1);
    wait_frame(number);
    value = frames[number].reply_data;
    code  = frames[number].reply_code;
  endtask

  task automatic check_read(input logic [15:0] address, input logic [15:0] expect_value, input string what);
    logic [15:0] value;
    logic [15:0] code;
    read_register(address, value, code);
    if (code !== CODE_OK || value !== expect_value) begin
      fail($sformatf("%s: read 0x%04h gave 0x%04h code %0d, expected 0x%04h OK", what, address, value, code,
                     expect_value));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [15:0] data, input bit [3:0] allowed,
                                output logic [15:0] code);
    int number;
    number = queue_write(address, data, allowed, 1);
    wait_frame(number);
    code = frames[number].reply_code;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [15:0] data, input bit [3:0] allowed);
    logic [15:0] code;
    write_register(address, data, allowed, code);
  endtask

  // poll STATUS until no crossing is pending and the core is out of reset
  task automatic wait_quiet();
    logic [15:0] value;
    logic [15:0] code;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(ADDRESS_STATUS, value, code);
      if (code === CODE_OK && !value[STATUS_PENDING] && !value[STATUS_CORE_RESET]) begin
        return;
      end
    end
    fail("STATUS never became quiet");
  endtask

  // ================================================================
  // Ring driver and monitor
  // ================================================================

  flit_t   stage_a;
  flit_t   stage_b;
  bit      reset_previous;
  bit      reset_fell;
  bit      model_valid_last;
  int      model_position;
  int      model_frame;
  bit      model_own;
  bit      model_write;
  realtime edge_previous;
  longint  ring_edges;

  always @(negedge ring_rst_n) begin
    reset_fell = 1'b1;
  end

  function automatic void check_output(input flit_t entry, input bit lost);
    int position;
    if (lost) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during a ring reset");
      end
      model_valid_last = 1'b1;
      model_position   = 0;
      model_frame      = -1;
    end else begin
      if (ring_out_valid !== entry.valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, entry.valid));
      end
      if (!entry.valid) begin
        position = 0;
      end else if (!model_valid_last) begin
        position = 1;
      end else if (model_position == 0) begin
        position = 0;
      end else if (model_position >= 5) begin
        position = 5;
      end else begin
        position = model_position + 1;
      end
      model_valid_last = entry.valid;
      if (position == 1) begin
        model_frame = entry.frame;
        model_own   = entry.data[15:8] == NODE_ID;
        model_write = entry.data[0];
        if (model_own) begin
          frames[model_frame].answered = 1'b1;
        end
      end
      if (position == 0) begin
        model_frame = -1;
      end
      if (position != 0 && model_frame != entry.frame) begin
        fail("bench framing out of step");
      end
      if (entry.valid && model_own && position == 3 && !model_write) begin
        frames[model_frame].reply_data = ring_out_data;
        frames[model_frame].data_seen  = 1'b1;
        if (frames[model_frame].read_mode == READ_MODEL && ring_out_data !== ref_read(frames[model_frame].address)) begin
          fail($sformatf("read 0x%04h gave 0x%04h, model 0x%04h", frames[model_frame].address, ring_out_data,
                         ref_read(frames[model_frame].address)));
        end
        if (frames[model_frame].read_mode == READ_VALUE && ring_out_data !== frames[model_frame].read_expect) begin
          fail($sformatf("read 0x%04h gave 0x%04h, expected 0x%04h", frames[model_frame].address, ring_out_data,
                         frames[model_frame].read_expect));
        end
        if (!readable(frames[model_frame].address) && ring_out_data !== 16'h0000) begin
          fail($sformatf("read of 0x%04h gave 0x%04h with ERROR", frames[model_frame].address, ring_out_data));
        end
      end else if (entry.valid && model_own && position == 4) begin
        frames[model_frame].reply_code  = ring_out_data;
        frames[model_frame].code_seen   = 1'b1;
        frames[model_frame].status_time = edge_previous;
        if (ring_out_data > CODE_ERROR || ring_out_data == CODE_NONE || !frames[model_frame].allowed[ring_out_data[1:0]]) begin
          fail($sformatf("frame %0d (%s 0x%04h) answered 0x%04h, allowed mask %b", model_frame,
                         model_write ? "write" : "read", frames[model_frame].address, ring_out_data,
                         frames[model_frame].allowed));
        end
        if (model_write && ring_out_data === CODE_OK) begin
          ref_write(frames[model_frame].address, frames[model_frame].data, edge_previous);
        end
      end else if (entry.valid && ring_out_data !== entry.data) begin
        fail($sformatf("flit %0d of frame %0d changed from 0x%04h to 0x%04h", entry.position, entry.frame, entry.data,
                       ring_out_data));
      end
      model_position = position;
    end
    if (entry.frame >= 0 && entry.position == frames[entry.frame].length) begin
      frames[entry.frame].done = 1'b1;
    end
  endfunction

  // The output seen at an edge belongs to the flit driven two edges before.
  always @(posedge ring_clk) begin : ring_bench
    flit_t next;
    bit    lost;
    lost           = !reset_previous || reset_fell;
    reset_fell     = 1'b0;
    reset_previous = ring_rst_n;
    if (started) begin
      check_output(stage_b, lost);
    end
    stage_b = stage_a;
    if (drive_queue.size() != 0) begin
      next = drive_queue.pop_front();
    end else begin
      next = idle_flit();
    end
    ring_in_valid <= next.valid;
    ring_in_data  <= next.data;
    stage_a       = next;
    edge_previous = $realtime;
    ring_edges++;
  end

  // ================================================================
  // Radar domain model
  // ================================================================

  int      windows_requested;
  int      windows_started;
  int      windows_in_flight;
  int      window_countdown;
  int      windows_done_count;
  int      errors_requested;
  int      errors_issued;
  int      errors_done_count;
  bit      input_open_level;
  logic [3:0] slots_level;
  bit      enable_previous;
  bit      kernel_previous;
  realtime clk_edge_previous;
  bit          chirp_next_previous;
  bit          kernel_next_previous;
  bit          core_reset_previous;
  logic [31:0] chirp_previous;
  realtime enable_rise_time;
  realtime ring_reset_fall_time;
  int      error_spacing;

  always @(negedge ring_rst_n) begin
    ring_reset_fall_time = $realtime;
  end

  assign core_idle = !core_enable && windows_in_flight == 0;

  // Windows finish regardless of the enable, so a ring reset lets them
  // drain. Events of one kind are kept a few ring cycles apart, as real
  // windows are.
  always @(posedge clk) begin : radar_model
    if (!core_rst_n) begin
      windows_in_flight = 0;
      windows_started   = windows_requested;
      errors_issued     = errors_requested;
      window_countdown  = 0;
      error_spacing     = 0;
      window_done     <= 1'b0;
      frame_error     <= 1'b0;
      core_input_open <= 1'b0;
      core_slots      <= '0;
    end else begin
      window_done     <= 1'b0;
      frame_error     <= 1'b0;
      core_input_open <= input_open_level;
      core_slots      <= slots_level;
      if (windows_started < windows_requested && core_enable && windows_in_flight < 2) begin
        windows_started++;
        windows_in_flight++;
        if (windows_in_flight == 1) begin
          window_countdown = 300;
        end
      end
      if (windows_in_flight > 0) begin
        if (window_countdown == 0) begin
          window_done <= 1'b1;
          windows_in_flight--;
          windows_done_count++;
          window_countdown = 200;
        end else begin
          window_countdown--;
        end
      end
      if (error_spacing > 0) begin
        error_spacing--;
      end else if (errors_issued < errors_requested) begin
        frame_error <= 1'b1;
        errors_issued++;
        errors_done_count++;
        error_spacing = 80;
      end
    end
  end

  // kernel pulses, enable rises and chirp at each enable
  always @(posedge clk) begin : radar_monitor
    if (started && kernel_write === 1'b1) begin
      if (kernel_previous) begin
        fail("kernel_write high for two cycles");
      end
      if ($isunknown({kernel_index, kernel_data})) begin
        fail("kernel word unknown at kernel_write");
      end
      if (kernel_write_copy !== 4'b1111 || kernel_index_copy !== {4{kernel_index}} ||
          kernel_data_copy !== {4{kernel_data}}) begin
        fail("kernel write copies differ");
      end
      kernel_seen_index.push_back(kernel_index);
      kernel_seen_data.push_back(kernel_data);
      kernel_seen_time.push_back(clk_edge_previous);
    end
    if (started && core_enable === 1'b1 && !enable_previous) begin
      enable_rise_time = clk_edge_previous;
      if (check_enable_chirp && core_chirp_rate !== ref_chirp_rate) begin
        fail($sformatf("core_enable rose with chirp rate 0x%08h, committed 0x%08h", core_chirp_rate, ref_chirp_rate));
      end
    end
    if (core_enable === 1'b1 && ring_rst_n === 1'b0 && $realtime - ring_reset_fall_time > 60.0) begin
      fail("core_enable high while the ring is in reset");
    end
    kernel_previous   = kernel_write === 1'b1;
    enable_previous   = core_enable === 1'b1;
    clk_edge_previous = $realtime;
  end

  // The clock gates of the chirp rate copies and kernel banks open on the
  // cycle-early signals, so every change of the chirp rate outside a reset
  // and every kernel write must follow one, and a kernel write must follow
  // each kernel signal.
  always @(posedge clk) begin : early_monitor
    if (started && core_rst_n === 1'b1 && !core_reset_previous) begin
      if (core_chirp_rate !== chirp_previous && !chirp_next_previous) begin
        fail($sformatf("chirp rate changed to 0x%08h without chirp_write_next", core_chirp_rate));
      end
      if ((kernel_write === 1'b1) != kernel_next_previous) begin
        fail($sformatf("kernel_write %b after kernel_write_next %b", kernel_write, kernel_next_previous));
      end
    end
    chirp_next_previous  = chirp_write_next === 1'b1;
    kernel_next_previous = kernel_write_next === 1'b1;
    core_reset_previous  = core_rst_n !== 1'b1;
    chirp_previous       = core_chirp_rate;
  end

  // ================================================================
  // Crossing protocol checks
  // ================================================================

  logic        request_previous;
  logic        acknowledge_previous;
  logic [42:0] held_previous;

  // The held word must stay put from the rising request until the
  // acknowledge has been seen low again.
  always @(posedge ring_clk) begin : protocol_monitor
    logic        request_now;
    logic        busy_now;
    logic [42:0] held_now;
    request_now = dut.u_crossing.request;
    busy_now    = dut.u_crossing.request | dut.u_crossing.acknowledge_seen;
    held_now    = {dut.u_crossing.held_kind, dut.u_crossing.held_index, dut.u_crossing.held_data};
    if (started && request_now === 1'b1 && request_previous === 1'b0 && acknowledge_previous !== 1'b0) begin
      fail("request raised before the acknowledge fell");
    end
    if (started && request_previous === 1'b1 && busy_now === 1'b1 && held_now !== held_previous) begin
      fail("held word changed during a crossing");
    end
    request_previous     = request_now;
    acknowledge_previous = dut.u_crossing.acknowledge_seen;
    held_previous        = held_now;
  end

  // ================================================================
  // Kernel log check
  // ================================================================

  // Each committed word must arrive in order, each at least once and at
  // most its limit of times, and nothing else may arrive.
  task automatic check_kernel_log(input string what, input bit allow_missing);
    int seen;
    seen = 0;
    for (int e = 0; e < kernel_expect_index.size(); e++) begin
      int count;
      count = 0;
      while (seen < kernel_seen_index.size() && count < kernel_expect_limit[e] &&
             kernel_seen_index[seen] === kernel_expect_index[e] && kernel_seen_data[seen] === kernel_expect_data[e]) begin
        seen++;
        count++;
      end
      if (count == 0 && !allow_missing) begin
        fail($sformatf("%s: kernel word %0d = 0x%08h never arrived", what, kernel_expect_index[e],
                       kernel_expect_data[e]));
      end
      if (count > 1) begin
        repeats_seen++;
      end
    end
    if (seen != kernel_seen_index.size()) begin
      fail($sformatf("%s: %0d unexpected kernel writes, first word %0d = 0x%08h", what, kernel_seen_index.size() - seen,
                     kernel_seen_index[seen], kernel_seen_data[seen]));
    end
    kernel_expect_index.delete();
    kernel_expect_data.delete();
    kernel_expect_limit.delete();
    kernel_seen_index.delete();
    kernel_seen_data.delete();
    kernel_seen_time.delete();
  endtask

  // ================================================================
  // Helpers
  // ================================================================

  function automatic logic [15:0] windows_expected();
    return 16'(windows_done_count - window_base);
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic radar_reset_pulse(input realtime length);
    rst_n_pin = 1'b0;
    #(length);
    rst_n_pin = 1'b1;
  endtask

  bit reset_done;

  // one reset pulse after a delay, beside the calling sequence
  task automatic schedule_reset(input bit radar, input realtime delay, input realtime length);
    reset_done = 1'b0;
    fork
      begin
        #(delay);
        if (radar) begin
          radar_reset_pulse(length);
        end else begin
          ring_reset_pulse(length);
        end
        reset_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_reset_done();
    while (!reset_done) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_reset_pulse(input realtime length);
    ring_rst_n_pin = 1'b0;
    ref_clear();
    #(length);
    ring_rst_n_pin = 1'b1;
  endtask

  // radar side must match the register file once nothing is pending
  task automatic check_radar_side(input string what);
    ring_cycles(2);
    if (core_enable !== ref_enable) begin
      fail($sformatf("%s: core_enable %b, CTRL %b", what, core_enable, ref_enable));
    end
    if (core_chirp_rate !== ref_chirp_rate) begin
      fail($sformatf("%s: core_chirp_rate 0x%08h, committed 0x%08h", what, core_chirp_rate, ref_chirp_rate));
    end
  endtask

  task automatic check_status_field(input int bit_number, input bit expect_value, input string what);
    logic [15:0] value;
    logic [15:0] code;
    read_register(ADDRESS_STATUS, value, code);
    if (code !== CODE_OK || value[bit_number] !== expect_value) begin
      fail($sformatf("%s: STATUS 0x%04h code %0d, bit %0d expected %b", what, value, code, bit_number, expect_value));
    end
  endtask

  task automatic wait_windows_drained();
    int cycles;
    cycles = 0;
    while ((windows_started < windows_requested || windows_in_flight != 0 || errors_issued < errors_requested ||
            error_spacing != 0) && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    ring_cycles(8);
  endtask

  task automatic load_chirp(input logic [31:0] rate);
    write_expect(ADDRESS_CHIRP0, rate[15:0], ALLOW_OK);
    write_expect(ADDRESS_CHIRP1, rate[31:16], ALLOW_OK);
    wait_quiet();
  endtask

  task automatic set_enable(input bit value);
    write_expect(ADDRESS_CTRL, {15'd0, value}, ALLOW_OK);
    wait_quiet();
  endtask

  // disable, let windows drain and wait until STATUS.IDLE
  task automatic make_idle();
    logic [15:0] value;
    logic [15:0] code;
    if (ref_enable) begin
      set_enable(1'b0);
    end
    wait_windows_drained();
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(ADDRESS_STATUS, value, code);
      if (value[STATUS_IDLE] && !value[STATUS_PENDING]) begin
        return;
      end
    end
    fail("engine never became idle");
  endtask

  // ================================================================
  // Groups
  // ================================================================

  task automatic group_reset_values();
    int number;
    begin_group("reset values and reads");
    wait_quiet();
    check_read(ADDRESS_ID, 16'hC2E1, "ID");
    check_read(ADDRESS_CTRL, 16'h0000, "CTRL");
    check_read(ADDRESS_STATUS, 16'h0001, "STATUS");
    check_read(ADDRESS_CHIRP0, 16'h0000, "CHIRP0");
    check_read(ADDRESS_CHIRP1, 16'h0000, "CHIRP1");
    check_read(ADDRESS_WINDOWS, 16'h0000, "WINDOWS");
    if (core_enable !== 1'b0 || kernel_write !== 1'b0) begin
      fail("radar outputs active after reset");
    end
    foreach (unmapped_addresses[a]) begin
      number = queue_read(unmapped_addresses[a], READ_VALUE, 16'h0000, 1);
      wait_frame(number);
      if (frames[number].reply_code !== CODE_ERROR) begin
        fail($sformatf("read of 0x%04h not answered with ERROR", unmapped_addresses[a]));
      end
    end
    end_group("reset values and reads");
  endtask

  task automatic group_write_outcomes();
    begin_group("write outcomes while disabled");
    write_expect(ADDRESS_ID, 16'h1234, ALLOW_ERROR);
    write_expect(ADDRESS_WINDOWS, 16'h0007, ALLOW_ERROR);
    foreach (unmapped_addresses[a]) begin
      if (unmapped_addresses[a][15:10] != 6'b000001) begin
        write_expect(unmapped_addresses[a], 16'hFFFF, ALLOW_ERROR);
      end
    end
    write_expect(ADDRESS_STATUS, 16'hFFFF, ALLOW_OK);
    check_read(ADDRESS_ID, 16'hC2E1, "ID after write");
    check_read(ADDRESS_STATUS, 16'h0001, "STATUS after write");
    write_expect(ADDRESS_CHIRP0, 16'hBEEF, ALLOW_OK);
    check_read(ADDRESS_CHIRP0, 16'hBEEF, "CHIRP0");
    check_read(ADDRESS_CHIRP1, 16'h0000, "CHIRP1 before commit");
    if (core_chirp_rate !== 32'h0) begin
      fail("CHIRP0 alone reached the radar domain");
    end
    write_expect(ADDRESS_CHIRP1, 16'h1357, ALLOW_OK);
    check_read(ADDRESS_CHIRP1, 16'h1357, "CHIRP1");
    wait_quiet();
    check_radar_side("chirp commit");
    load_chirp(32'h0246_8ACE);
    check_read(ADDRESS_CHIRP0, 16'h8ACE, "CHIRP0 second");
    check_radar_side("second chirp commit");
    write_expect(ADDRESS_CTRL, 16'hFFFE, ALLOW_OK);
    wait_quiet();
    check_read(ADDRESS_CTRL, 16'h0000, "CTRL bits above ENABLE");
    check_radar_side("CTRL with ENABLE clear");
    end_group("write outcomes while disabled");
  endtask

  task automatic group_other_nodes();
    int          numbers[$];
    logic [7:0]  id;
    begin_group("frames of other nodes, back to back");
    for (int n = 0; n < 60; n++) begin
      do begin
        id = 8'($urandom);
      end while (id == NODE_ID);
      numbers.push_back(queue_frame(id, 1'($urandom), 16'($urandom_range(0, 7)), 16'($urandom), $urandom_range(1, 7),
                                    READ_ANY, 16'h0000, ALLOW_ANY, 1));
      if (n % 5 == 0) begin
        numbers.push_back(queue_read(ADDRESS_ID, READ_MODEL, 16'h0000, 1));
      end
      if (n % 7 == 0) begin
        numbers.push_back(queue_write(ADDRESS_CHIRP0, 16'($urandom), ALLOW_OK, 1));
        numbers.push_back(queue_read(ADDRESS_CHIRP0, READ_MODEL, 16'h0000, 1));
      end
    end
    foreach (numbers[n]) begin
      wait_frame(numbers[n]);
      if (frames[numbers[n]].header[15:8] != NODE_ID && frames[numbers[n]].code_seen) begin
        fail("frame of another node answered");
      end
      if (frames[numbers[n]].header[15:8] == NODE_ID && !frames[numbers[n]].code_seen) begin
        fail("own frame in a back-to-back stream not answered");
      end
    end
    end_group("frames of other nodes, back to back");
  endtask

  task automatic group_lengths();
    int number;
    logic [15:0] keep;
    begin_group("short and long frames");
    keep = ref_chirp_low;
    // short reads: the third flit is answered, nothing else
    number = queue_frame(NODE_ID, 1'b0, ADDRESS_ID, 16'h0, 3, READ_VALUE, 16'hC2E1, ALLOW_ANY, 1);
    wait_frame(number);
    if (!frames[number].data_seen || frames[number].code_seen) begin
      fail("three-flit read not answered on its third flit alone");
    end
    for (int length = 1; length <= 3; length++) begin
      number = queue_frame(NODE_ID, 1'b1, ADDRESS_CHIRP0, 16'h5A5A, length, READ_ANY, 16'h0, ALLOW_ANY, 1);
      wait_frame(number);
      if (frames[number].code_seen) begin
        fail($sformatf("%0d-flit write answered with a status", length));
      end
      number = queue_frame(NODE_ID, 1'b1, ADDRESS_CTRL, 16'h0001, length, READ_ANY, 16'h0, ALLOW_ANY, 1);
      wait_frame(number);
    end
    check_read(ADDRESS_CHIRP0, keep, "CHIRP0 after short writes");
    check_read(ADDRESS_CTRL, 16'h0000, "CTRL after short writes");
    ring_cycles(10);
    if (core_enable !== 1'b0) begin
      fail("short CTRL write reached the radar domain");
    end
    // long frames: answered on flits 3 and 4, later flits unchanged
    for (int length = 5; length <= 9; length++) begin
      number = queue_frame(NODE_ID, 1'b0, ADDRESS_CHIRP0, 16'h0, length, READ_MODEL, 16'h0, ALLOW_OK, 1);
      wait_frame(number);
      number = queue_frame(NODE_ID, 1'b1, ADDRESS_CHIRP0, 16'(16'h1000 + length), length, READ_ANY, 16'h0,
                           ALLOW_OK, 1);
      wait_frame(number);
      check_read(ADDRESS_CHIRP0, 16'(16'h1000 + length), "CHIRP0 after a long write");
    end
    // a single idle cycle between frames of every length
    for (int n = 0; n < 30; n++) begin
      number = queue_frame(NODE_ID, 1'b0, ADDRESS_CHIRP0, 16'h0, $urandom_range(1, 8), READ_MODEL, 16'h0, ALLOW_OK, 1);
    end
    wait_frame(number);
    end_group("short and long frames");
  endtask

  task automatic group_retry();
    int second;
    int third;
    begin_group("RETRY on a pending crossing");
    // crossing writes right behind a crossing write
    void'(queue_write(ADDRESS_CHIRP1, 16'h0F0F, ALLOW_OK, 1));
    second = queue_write(ADDRESS_CTRL, 16'h0001, ALLOW_RETRY, 1);
    wait_frame(second);
    wait_quiet();
    void'(queue_write(ADDRESS_CHIRP1, 16'h0E0E, ALLOW_OK, 1));
    second = queue_write(ADDRESS_KERNEL + 16'd1, 16'h7777, ALLOW_RETRY, 1);
    wait_frame(second);
    wait_quiet();
    void'(queue_write(ADDRESS_CTRL, 16'h0000, ALLOW_OK, 1));
    second = queue_write(ADDRESS_CHIRP1, 16'h0D0D, ALLOW_RETRY, 1);
    wait_frame(second);
    wait_quiet();
    // PENDING is seen, and local writes are taken meanwhile
    void'(queue_write(ADDRESS_CHIRP1, 16'h0C0C, ALLOW_OK, 1));
    second = queue_read(ADDRESS_STATUS, READ_ANY, 16'h0, 1);
    third  = queue_write(ADDRESS_CHIRP0, 16'h3C3C, ALLOW_OK, 1);
    wait_frame(third);
    if (!frames[second].reply_data[STATUS_PENDING]) begin
      fail("STATUS.PENDING not set right after a crossing write");
    end
    void'(queue_write(ADDRESS_CHIRP1, 16'h0B0B, ALLOW_OK, 1));
    second = queue_write(ADDRESS_KERNEL + 16'd2, 16'h5555, ALLOW_OK, 1);
    wait_frame(second);
    wait_quiet();
    check_read(ADDRESS_CTRL, 16'h0000, "CTRL after RETRY");
    check_read(ADDRESS_CHIRP0, 16'h3C3C, "CHIRP0 during a pending crossing");
    check_read(ADDRESS_CHIRP1, 16'h0B0B, "CHIRP1 after RETRY");
    ring_cycles(4);
    if (core_enable !== 1'b0) begin
      fail("CTRL answered RETRY reached the radar domain");
    end
    check_kernel_log("kernel write answered RETRY", 1'b0);
    check_radar_side("after RETRY");
    // two idle cycles between crossing writes are enough
    void'(queue_write(ADDRESS_CHIRP1, 16'h0A0A, ALLOW_OK, 2));
    second = queue_write(ADDRESS_CHIRP1, 16'h0909, ALLOW_OK, 2);
    third  = queue_write(ADDRESS_CTRL, 16'h0000, ALLOW_OK, 2);
    wait_frame(third);
    wait_quiet();
    check_radar_side("crossing writes two idle cycles apart");
    end_group("RETRY on a pending crossing");
  endtask

  task automatic group_kernel_load();
    int number;
    logic [31:0] word;
    begin_group("kernel load, back to back");
    measure_latency = 1'b1;
    for (int i = 0; i < 512; i++) begin
      word = $urandom;
      void'(queue_write(16'(32'(ADDRESS_KERNEL) + 2 * i), word[15:0], ALLOW_OK, 1));
      number = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * i + 1), word[31:16], ALLOW_OK, 1);
    end
    wait_frame(number);
    wait_quiet();
    measure_latency = 1'b0;
    if (kernel_expect_index.size() != 512 || kernel_seen_time.size() != 512 || kernel_commit_time.size() != 512) begin
      fail($sformatf("%0d kernel words committed and %0d written, expected 512", kernel_expect_index.size(),
                     kernel_seen_time.size()));
    end else begin
      foreach (kernel_seen_time[w]) begin
        real cycles;
        cycles = (kernel_seen_time[w] - kernel_commit_time[w]) / RING_PERIOD;
        latency_sum += cycles;
        latency_count++;
        latency_minimum = cycles < latency_minimum ? cycles : latency_minimum;
        latency_maximum = cycles > latency_maximum ? cycles : latency_maximum;
      end
    end
    kernel_commit_time.delete();
    check_kernel_log("kernel load", 1'b0);
    $display("     fourth flit to kernel_write: %0.2f to %0.2f ring cycles, mean %0.2f over %0d words",
             latency_minimum, latency_maximum, latency_sum / latency_count, latency_count);
    end_group("kernel load, back to back");
  endtask

  task automatic group_enabled();
    logic [15:0] value;
    logic [15:0] code;
    int          number;
    begin_group("enable, ERROR while enabled, events");
    void'(queue_write(ADDRESS_CTRL, 16'h0001, ALLOW_OK, 1));
    number = queue_read(ADDRESS_CTRL, READ_VALUE, 16'h0001, 1);
    wait_frame(number);
    wait_quiet();
    check_radar_side("enable");
    $display("     CTRL fourth flit to core_enable: %0.2f ring cycles",
             (enable_rise_time - frames[number - 1].status_time) / RING_PERIOD);
    // configuration writes refused while enabled, ERROR before RETRY
    void'(queue_write(ADDRESS_CTRL, 16'h0001, ALLOW_OK, 1));
    void'(queue_write(ADDRESS_CHIRP1, 16'hAAAA, ALLOW_ERROR, 1));
    void'(queue_write(ADDRESS_KERNEL + 16'd7, 16'hAAAA, ALLOW_ERROR, 1));
    void'(queue_write(ADDRESS_CHIRP0, 16'hAAAA, ALLOW_ERROR, 1));
    number = queue_write(ADDRESS_KERNEL + 16'd6, 16'hAAAA, ALLOW_ERROR, 1);
    wait_frame(number);
    wait_quiet();
    check_read(ADDRESS_CHIRP0, ref_chirp_low, "CHIRP0 after ERROR");
    check_read(ADDRESS_CHIRP1, ref_chirp_rate[31:16], "CHIRP1 after ERROR");
    check_radar_side("after ERROR");
    check_kernel_log("kernel writes while enabled", 1'b0);
    check_status_field(STATUS_IDLE, 1'b0, "IDLE while enabled");
    // windows and framing errors
    windows_requested += 5;
    wait_windows_drained();
    check_read(ADDRESS_WINDOWS, windows_expected(), "WINDOWS after five");
    check_status_field(STATUS_FRAME_ERROR, 1'b0, "no framing error yet");
    errors_requested += 1;
    wait_windows_drained();
    check_status_field(STATUS_FRAME_ERROR, 1'b1, "framing error set");
    write_expect(ADDRESS_STATUS, 16'hFEFF, ALLOW_OK);
    check_status_field(STATUS_FRAME_ERROR, 1'b1, "framing error kept by a write of 0");
    write_expect(ADDRESS_STATUS, 16'h0100, ALLOW_OK);
    check_status_field(STATUS_FRAME_ERROR, 1'b0, "framing error cleared");
    // levels
    input_open_level = 1'b1;
    slots_level      = 4'b1010;
    ring_cycles(6);
    read_register(ADDRESS_STATUS, value, code);
    if (value[7:4] !== 4'b1010 || value[STATUS_INPUT_OPEN] !== 1'b1 || value[15:9] !== 7'd0) begin
      fail($sformatf("STATUS 0x%04h, expected SLOTS 1010 and INPUT_OPEN", value));
    end
    input_open_level = 1'b0;
    slots_level      = 4'b0101;
    ring_cycles(6);
    read_register(ADDRESS_STATUS, value, code);
    if (value[7:4] !== 4'b0101 || value[STATUS_INPUT_OPEN] !== 1'b0) begin
      fail($sformatf("STATUS 0x%04h, expected SLOTS 0101", value));
    end
    slots_level = 4'b0000;
    // disable with windows in flight: refused until idle
    windows_requested += 2;
    while (windows_in_flight == 0) @(posedge clk);
    set_enable(1'b0);
    write_expect(ADDRESS_CHIRP0, 16'h0101, ALLOW_ERROR);
    check_status_field(STATUS_IDLE, 1'b0, "IDLE with windows in flight");
    make_idle();
    write_expect(ADDRESS_CHIRP0, ref_chirp_low, ALLOW_OK);
    check_read(ADDRESS_WINDOWS, windows_expected(), "WINDOWS after drain");
    end_group("enable, ERROR while enabled, events");
  endtask

  // The set and the clear of FRAME_ERROR are walked across each other.
  task automatic group_error_race();
    int number;
    int met;
    begin_group("framing error set and cleared together");
    met = 0;
    for (int offset = 0; offset < 24; offset++) begin
      number = queue_write(ADDRESS_STATUS, 16'h0100, ALLOW_OK, 1);
      #(offset * 13.37);
      errors_requested += 1;
      wait_frame(number);
      wait_windows_drained();
      if (coincidences != met) begin
        met = coincidences;
        check_status_field(STATUS_FRAME_ERROR, 1'b1, "set against clear");
      end
      write_expect(ADDRESS_STATUS, 16'h0100, ALLOW_OK);
      check_status_field(STATUS_FRAME_ERROR, 1'b0, "cleared");
    end
    if (met == 0) begin
      fail("set and clear never met");
    end
    $display("     set and clear met %0d times", met);
    end_group("framing error set and cleared together");
  endtask

  always @(posedge ring_clk) begin : coincidence_monitor
    if (dut.error_event === 1'b1 && dut.take === 1'b1 && dut.select_status === 1'b1 && dut.write_data[8] === 1'b1) begin
      coincidences++;
    end
  end

  // A radar reset lands in every ring cycle around a kernel write.
  task automatic group_radar_reset_kernel();
    int          even;
    int          odd;
    logic [8:0]  index;
    logic [31:0] word;
    realtime     delay;
    int          attempts;
    logic [15:0] windows_before;
    begin_group("radar reset in each ring cycle of a kernel write");
    kernel_repeat_limit = 2;
    repeats_seen        = 0;
    for (int cycle = -6; cycle <= 16; cycle++) begin
      for (int phase = 0; phase < 3; phase++) begin
        make_idle();
        // leave both toggles at 1, so that their reset could pass for events
        if (dut.u_radar_port.window_toggle !== 1'b1) begin
          set_enable(1'b1);
          windows_requested += 1;
          wait_windows_drained();
          make_idle();
        end
        if (dut.u_radar_port.error_toggle !== 1'b1) begin
          errors_requested += 1;
          wait_windows_drained();
        end
        write_expect(ADDRESS_STATUS, 16'h0100, ALLOW_OK);
        windows_before = windows_expected();
        index = 9'($urandom);
        word  = $urandom;
        // even frame sampled at the first four edges, odd frame's fourth
        // flit at the tenth
        @(negedge ring_clk);
        even  = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * index), word[15:0], ALLOW_ANY, 1);
        odd   = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * index + 1), word[31:16], ALLOW_ANY, 1);
        delay = 20.0 + 9.0 * RING_PERIOD + cycle * RING_PERIOD + 1.3 + phase * 13.3;
        schedule_reset(1'b1, delay, 200.0);
        wait_frame(odd);
        wait_reset_done();
        wait_quiet();
        // firmware repeats a refused word
        attempts = 0;
        while ((frames[odd].reply_code !== CODE_OK || frames[even].reply_code !== CODE_OK) && attempts < 4) begin
          even = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * index), word[15:0], ALLOW_ANY, 1);
          odd  = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * index + 1), word[31:16], ALLOW_ANY, 1);
          wait_frame(odd);
          wait_quiet();
          attempts++;
        end
        if (frames[odd].reply_code !== CODE_OK) begin
          fail("kernel word never taken after a radar reset");
        end
        ring_cycles(4);
        check_kernel_log($sformatf("radar reset at cycle %0d phase %0d", cycle, phase), 1'b0);
        check_radar_side("after a radar reset");
        check_read(ADDRESS_WINDOWS, windows_before, "WINDOWS across a radar reset");
        check_status_field(STATUS_FRAME_ERROR, 1'b0, "no framing error from a radar reset");
      end
    end
    kernel_repeat_limit = 1;
    $display("     words written twice: %0d of 69", repeats_seen);
    end_group("radar reset in each ring cycle of a kernel write");
  endtask

  // A radar reset lands on the CTRL crossing that enables the engine.
  task automatic group_radar_reset_enable();
    int      number;
    realtime delay;
    begin_group("radar reset across an enable");
    for (int cycle = -4; cycle <= 14; cycle++) begin
      make_idle();
      load_chirp($urandom);
      @(negedge ring_clk);
      number = queue_write(ADDRESS_CTRL, 16'h0001, ALLOW_ANY, 1);
      delay  = 20.0 + 4.0 * RING_PERIOD + cycle * RING_PERIOD + 7.7;
      schedule_reset(1'b1, delay, 190.0);
      wait_frame(number);
      wait_reset_done();
      wait_quiet();
      if (frames[number].reply_code !== CODE_OK) begin
        set_enable(1'b1);
      end
      check_radar_side($sformatf("enable with a radar reset at cycle %0d", cycle));
    end
    make_idle();
    end_group("radar reset across an enable");
  endtask

  // A radar reset alone in the middle of frames and windows.
  task automatic group_radar_reset_frames();
    int          numbers[$];
    logic [15:0] windows_before;
    logic [15:0] value;
    logic [15:0] code;
    bit          saw_core_reset;
    bit          saw_pending;
    begin_group("radar reset alone mid-frame");
    make_idle();
    load_chirp(32'hCAFE_F00D);
    set_enable(1'b1);
    windows_requested += 3;
    wait_windows_drained();
    windows_before = windows_expected();
    saw_core_reset = 1'b0;
    saw_pending    = 1'b0;
    for (int n = 0; n < 40; n++) begin
      numbers.push_back(queue_read(ADDRESS_CHIRP1, READ_MODEL, 16'h0, 1));
      numbers.push_back(queue_read(ADDRESS_STATUS, READ_ANY, 16'h0, 1));
      numbers.push_back(queue_frame(8'h11, 1'b1, ADDRESS_CTRL, 16'h0, 4, READ_ANY, 16'h0, ALLOW_ANY, 1));
      numbers.push_back(queue_read(ADDRESS_STATUS, READ_ANY, 16'h0, 1));
    end
    #(217.3);
    radar_reset_pulse(185.0);
    foreach (numbers[n]) begin
      wait_frame(numbers[n]);
      if (frames[numbers[n]].header[15:8] == NODE_ID && frames[numbers[n]].address == ADDRESS_STATUS) begin
        saw_core_reset |= frames[numbers[n]].reply_data[STATUS_CORE_RESET];
        saw_pending    |= frames[numbers[n]].reply_data[STATUS_PENDING];
        if (frames[numbers[n]].reply_data[STATUS_CORE_RESET] && frames[numbers[n]].reply_data[STATUS_IDLE]) begin
          fail("STATUS.IDLE set during a radar reset");
        end
      end
    end
    if (!saw_pending) begin
      fail("STATUS never showed PENDING around a radar reset");
    end
    wait_quiet();
    check_radar_side("after a radar reset");
    check_read(ADDRESS_CTRL, 16'h0001, "CTRL kept");
    check_read(ADDRESS_CHIRP0, 16'hF00D, "CHIRP0 kept");
    check_read(ADDRESS_WINDOWS, windows_before, "WINDOWS kept");
    windows_requested += 1;
    wait_windows_drained();
    check_read(ADDRESS_WINDOWS, 16'(windows_before + 1), "WINDOWS counts after the reset");
    // writes during a long radar reset
    make_idle();
    rst_n_pin = 1'b0;
    #(150.0);
    write_expect(ADDRESS_CTRL, 16'h0001, ALLOW_RETRY);
    write_expect(ADDRESS_CHIRP0, 16'h0001, ALLOW_ERROR);
    write_expect(ADDRESS_KERNEL + 16'd9, 16'h0001, ALLOW_ERROR);
    read_register(ADDRESS_STATUS, value, code);
    if (value[3:0] !== 4'b1010) begin
      fail($sformatf("STATUS 0x%04h during a radar reset", value));
    end
    rst_n_pin = 1'b1;
    wait_quiet();
    check_radar_side("after a long radar reset");
    check_kernel_log("writes during a radar reset", 1'b0);
    end_group("radar reset alone mid-frame");
  endtask

  // Windows and errors end just before a radar reset.
  task automatic group_event_guard();
    logic [15:0] windows_before;
    logic [15:0] value;
    logic [15:0] code;
    int          lost;
    begin_group("events across a radar reset");
    lost = 0;
    for (int offset = 0; offset < 40; offset++) begin
      make_idle();
      write_expect(ADDRESS_STATUS, 16'h0100, ALLOW_OK);
      set_enable(1'b1);
      windows_requested += 1;
      // reset pin from 0.7 ns to 122 ns after the window ends
      wait (window_done === 1'b1);
      windows_before = windows_expected();
      schedule_reset(1'b1, offset * 3.1 + 0.7, 200.0);
      wait_reset_done();
      wait_quiet();
      read_register(ADDRESS_WINDOWS, value, code);
      if (value !== windows_before && value !== 16'(windows_before - 1)) begin
        fail($sformatf("WINDOWS %0d after a window and a radar reset, expected %0d", value, windows_before));
      end
      if (value !== windows_before) begin
        window_base++;
        lost++;
      end
      check_status_field(STATUS_FRAME_ERROR, 1'b0, "no framing error from the reset");
    end
    $display("     windows lost to the reset: %0d of 40", lost);
    end_group("events across a radar reset");
  endtask

  // A ring reset alone in mid-frame and in mid-crossing.
  task automatic group_ring_reset();
    int          number;
    int          numbers[$];
    realtime     delay;
    logic [15:0] value;
    logic [15:0] code;
    begin_group("ring reset alone mid-frame and mid-crossing");
    check_enable_chirp = 1'b0;
    make_idle();
    // both toggles at 1, so that a reference cleared by the reset differs
    if (dut.u_radar_port.error_toggle !== 1'b1) begin
      errors_requested += 1;
      wait_windows_drained();
    end
    write_expect(ADDRESS_STATUS, 16'h0100, ALLOW_OK);
    set_enable(1'b1);
    if (dut.u_radar_port.window_toggle !== 1'b1) begin
      windows_requested += 1;
      wait_windows_drained();
    end
    windows_requested += 2;
    while (windows_in_flight < 2) @(posedge clk);
    if (dut.u_radar_port.window_toggle !== 1'b1 || dut.u_radar_port.error_toggle !== 1'b1) begin
      fail("event toggles not set up at 1");
    end
    for (int n = 0; n < 10; n++) begin
      numbers.push_back(queue_read(ADDRESS_CTRL, READ_ANY, 16'h0, 1));
      numbers.push_back(queue_write(ADDRESS_CHIRP0, 16'h4444, ALLOW_ANY, 1));
    end
    #(333.3);
    ring_reset_pulse(170.0);
    if (core_enable !== 1'b0) begin
      fail("core_enable still high after a ring reset");
    end
    foreach (numbers[n]) begin
      wait_frame(numbers[n]);
    end
    // the windows in flight drain and are counted again from zero
    wait_windows_drained();
    wait_quiet();
    if (core_enable !== 1'b0) begin
      fail("core_enable came back after a ring reset");
    end
    // CHIRP0 may have been written again after the reset, the rest not
    check_read(ADDRESS_CTRL, 16'h0000, "CTRL after a ring reset");
    check_read(ADDRESS_CHIRP0, ref_chirp_low, "CHIRP0 after a ring reset");
    check_read(ADDRESS_CHIRP1, 16'h0000, "CHIRP1 after a ring reset");
    read_register(ADDRESS_WINDOWS, value, code);
    if (value !== 16'd2) begin
      fail($sformatf("WINDOWS %0d after a ring reset, two windows drained after it", value));
    end
    check_status_field(STATUS_FRAME_ERROR, 1'b0, "no framing error from a ring reset");
    window_base = windows_done_count - int'(value);
    // a header in the first cycle after the reset passes unanswered
    @(negedge ring_clk);
    ring_rst_n_pin = 1'b0;
    #(170.0);
    @(negedge ring_clk);
    ring_rst_n_pin = 1'b1;
    drive_queue.push_back(idle_flit());
    number = queue_read(ADDRESS_ID, READ_ANY, 16'h0, 1);
    wait_frame(number);
    if (frames[number].answered || frames[number].code_seen) begin
      fail("header in the first cycle after a ring reset was answered");
    end
    ring_cycles(2);
    @(negedge ring_clk);
    ring_rst_n_pin = 1'b0;
    #(170.0);
    @(negedge ring_clk);
    ring_rst_n_pin = 1'b1;
    drive_queue.push_back(idle_flit());
    drive_queue.push_back(idle_flit());
    number = queue_read(ADDRESS_ID, READ_VALUE, 16'hC2E1, 1);
    wait_frame(number);
    if (!frames[number].code_seen) begin
      fail("header after the first idle cycle after a ring reset not answered");
    end
    window_base = windows_done_count;
    // ring reset in each ring cycle of a kernel crossing
    for (int cycle = -2; cycle <= 10; cycle++) begin
      make_idle();
      @(negedge ring_clk);
      number = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * cycle + 64), 16'h1111, ALLOW_ANY, 1);
      number = queue_write(16'(32'(ADDRESS_KERNEL) + 2 * cycle + 65), 16'h2222, ALLOW_ANY, 1);
      delay = 20.0 + 9.0 * RING_PERIOD + cycle * RING_PERIOD + 5.5;
      schedule_reset(1'b0, delay, 165.0);
      wait_frame(number);
      wait_reset_done();
      wait_quiet();
      ring_cycles(4);
      // A word whose status flit the reset swallowed may still arrive, and
      // none arrives twice.
      if (kernel_expect_index.size() == 0) begin
        kernel_expect_index.push_back(9'(cycle + 32));
        kernel_expect_data.push_back(32'h2222_1111);
        kernel_expect_limit.push_back(1);
      end
      check_kernel_log($sformatf("ring reset at cycle %0d", cycle), 1'b1);
      if (core_enable !== 1'b0) begin
        fail("core_enable high after a ring reset");
      end
      window_base = windows_done_count;
    end
    // firmware loads CHIRP again and enables
    check_enable_chirp = 1'b1;
    load_chirp(32'h7654_3210);
    set_enable(1'b1);
    check_radar_side("enable after a ring reset");
    make_idle();
    end_group("ring reset alone mid-frame and mid-crossing");
  endtask

  task automatic group_both_resets();
    begin_group("both resets together");
    make_idle();
    load_chirp(32'h0BAD_CAFE);
    set_enable(1'b1);
    #(11.1);
    rst_n_pin      = 1'b0;
    ring_rst_n_pin = 1'b0;
    ref_clear();
    #(250.0);
    rst_n_pin      = 1'b1;
    ring_rst_n_pin = 1'b1;
    wait_quiet();
    check_radar_side("both resets");
    check_read(ADDRESS_STATUS, 16'h0001, "STATUS after both resets");
    check_read(ADDRESS_WINDOWS, 16'h0000, "WINDOWS after both resets");
    window_base = windows_done_count;
    load_chirp(32'h0000_0003);
    set_enable(1'b1);
    check_radar_side("enable after both resets");
    make_idle();
    end_group("both resets together");
  endtask

  // random mix of frames for this node and others
  task automatic group_random_stream();
    int          number;
    logic [15:0] address;
    logic [7:0]  id;
    begin_group("random back-to-back stream");
    make_idle();
    for (int n = 0; n < 400; n++) begin
      id      = $urandom_range(0, 3) == 0 ? 8'($urandom) : NODE_ID;
      address = 16'($urandom_range(0, 5));
      if ($urandom_range(0, 9) == 0) begin
        address = 16'($urandom);
      end
      if ($urandom_range(0, 1) == 0 || address == ADDRESS_CTRL || address == ADDRESS_CHIRP1 || address[15:10] == 6'b000001) begin
        number = queue_frame(id, 1'b0, address, 16'h0, $urandom_range(3, 6),
                             (address == ADDRESS_STATUS || address == ADDRESS_WINDOWS) ? READ_ANY : READ_MODEL, 16'h0,
                             readable(address) ? ALLOW_OK : ALLOW_ERROR, $urandom_range(1, 2));
      end else begin
        number = queue_frame(id, 1'b1, address, 16'($urandom) & 16'hFEFF, $urandom_range(4, 6), READ_ANY, 16'h0,
                             (address == ADDRESS_STATUS || address == ADDRESS_CHIRP0) ? ALLOW_OK : ALLOW_ERROR,
                             $urandom_range(1, 2));
      end
    end
    wait_frame(number);
    wait_quiet();
    check_radar_side("random stream");
    end_group("random back-to-back stream");
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin : sequence_main
    $timeformat(-9, 3, " ns", 0);
    failures            = 0;
    groups_passed       = 0;
    groups_failed       = 0;
    frame_count         = 0;
    kernel_repeat_limit = 1;
    check_enable_chirp  = 1'b1;
    measure_latency     = 1'b0;
    latency_minimum     = 1.0e9;
    latency_maximum     = 0.0;
    latency_sum         = 0.0;
    latency_count       = 0;
    input_open_level    = 1'b0;
    slots_level         = 4'b0000;
    reset_previous      = 1'b0;
    model_valid_last    = 1'b1;
    model_position      = 0;
    model_frame         = -1;
    stage_a             = idle_flit();
    stage_b             = idle_flit();
    ref_clear();
    rst_n_pin           = 1'b0;
    ring_rst_n_pin      = 1'b0;
    ring_in_valid       = 1'b0;
    ring_in_data        = '0;
    // registers start random, so checks begin once both resets have acted
    #(150.0);
    started             = 1'b1;
    #(150.0);
    rst_n_pin           = 1'b1;
    ring_rst_n_pin      = 1'b1;
    ring_cycles(4);

    group_reset_values();
    group_write_outcomes();
    group_other_nodes();
    group_lengths();
    group_retry();
    group_kernel_load();
    group_enabled();
    group_error_race();
    group_radar_reset_frames();
    group_event_guard();
    group_radar_reset_kernel();
    group_radar_reset_enable();
    group_ring_reset();
    group_both_resets();
    group_random_stream();

    $display("ring node: %0d frames, %0d ring cycles, %0d failures", frame_count, ring_edges, failures);
    $display("ring: %0d passed, %0d failed", groups_passed, groups_failed);
    if (failures != 0) begin
      $fatal(1, "ring node bench failed");
    end
    $finish;
  end

  initial begin : watchdog
    #(20.0ms);
    $display("ring: %0d passed, %0d failed", groups_passed, groups_failed + 1);
    $fatal(1, "ring node bench timed out");
  end

endmodule
