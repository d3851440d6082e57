// ------------------------------------------------------------------
// czt_kernel_bank.sv   single-port kernel bank with pin registers
// ------------------------------------------------------------------

module czt_kernel_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable_next,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable_next,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic        write_half,
  input  logic [31:0] write_data
);

  logic        pin_enable;
  logic        pin_write;
  logic        pin_read;
  logic [5:0]  pin_address;
  logic [63:0] pin_data;
  logic [63:0] pin_mask;
  logic [63:0] dout;

  // ------------------------------------------------------------------
  // Interface clock gate
  // ------------------------------------------------------------------

  // A read or write keeps the pin registers clocked from the edge that
  // loads them to the read capture two edges later. The enable is
  // registered a cycle ahead from the next cycle's access.
  logic interface_clock_enable;
  logic interface_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interface_clock_enable <= 1'b0;
    end else begin
      interface_clock_enable <= read_enable_next | write_enable_next | read_enable | write_enable | pin_enable;
    end
  end

  czt_clock_gate u_interface_gate (
    .clk         (clk),
    .enable      (interface_clock_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (interface_clk)
  );

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------

  always_ff @(posedge interface_clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write  <= 1'b0;
      pin_read   <= 1'b0;
    end else begin
      pin_enable <= read_enable | write_enable;
      pin_write  <= write_enable;
      pin_read   <= read_enable & ~write_enable;
    end
  end

  // Odd kernel words sit in the upper half of a row, so the mask opens
  // one half and the word is presented on both.
  always_ff @(posedge interface_clk) begin
    pin_address <= write_enable ? write_address : read_address;
    pin_data    <= {write_data, write_data};
    pin_mask    <= write_half ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
  end

  always_ff @(posedge interface_clk) begin
    read_data <= dout;
  end

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  // The macro stays on the free-running clock, ahead of the gate.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_address),
    .A_DIN       (pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (pin_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_kernel_port_single: assert (!(read_enable && write_enable));
      a_interface_clocked: assert (!(read_enable || write_enable || pin_enable) || interface_clock_enable);
    end
  end

endmodule
