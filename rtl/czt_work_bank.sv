// ------------------------------------------------------------------
// czt_work_bank.sv   two-port working bank with pin registers
// ------------------------------------------------------------------

module czt_work_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable_next,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable_next,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  output logic        read_pin_enable,
  output logic [7:0]  read_pin_address,
  output logic        write_pin_enable,
  output logic [7:0]  write_pin_address
);

  logic        a_enable;
  logic [7:0]  a_address;
  logic        b_enable;
  logic [7:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // ------------------------------------------------------------------
  // Port clock gates
  // ------------------------------------------------------------------

  // A read keeps port A clocked from the edge that loads its enable to the
  // capture two edges later, and a write keeps port B clocked until its
  // enable has returned to 0. Each enable is registered a cycle ahead from
  // the next cycle's access, so that the gate sees it early in the cycle.
  logic port_a_clock_enable;
  logic port_b_clock_enable;
  logic port_a_clk;
  logic port_b_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_a_clock_enable <= 1'b0;
      port_b_clock_enable <= 1'b0;
    end else begin
      port_a_clock_enable <= read_enable_next | read_enable | a_enable;
      port_b_clock_enable <= write_enable_next | write_enable;
    end
  end

  czt_clock_gate u_port_a_gate (
    .clk         (clk),
    .enable      (port_a_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  czt_clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (port_b_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  // ------------------------------------------------------------------
  // Port A pin registers
  // ------------------------------------------------------------------

  always_ff @(posedge port_a_clk) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
    end else begin
      a_enable <= read_enable;
    end
  end

  always_ff @(posedge port_a_clk) begin
    a_address <= read_address;
  end

  // Read data leave the macro late in the cycle, so nothing sits between
  // A_DOUT and the capture register.
  always_ff @(posedge port_a_clk) begin
    read_data <= a_dout;
  end

  // ------------------------------------------------------------------
  // Port B pin registers
  // ------------------------------------------------------------------

  always_ff @(posedge port_b_clk) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
    end else begin
      b_enable <= write_enable;
    end
  end

  always_ff @(posedge port_b_clk) begin
    b_address <= write_address;
    b_data    <= write_data;
  end

  assign read_pin_enable   = a_enable;
  assign read_pin_address  = a_address;
  assign write_pin_enable  = b_enable;
  assign write_pin_address = b_address;

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  // The macro stays on the free-running clock, ahead of both gates.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_enable),
    .A_ADDR      (a_address),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_enable),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Every edge that changes an enable must pass its gate.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_port_a_clocked: assert (!(read_enable || a_enable) || port_a_clock_enable);
      a_port_b_clocked: assert (!(write_enable || b_enable) || port_b_clock_enable);
    end
  end

endmodule
