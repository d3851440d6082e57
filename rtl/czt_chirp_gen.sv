// ------------------------------------------------------------------
// czt_chirp_gen.sv   premultiplier phases of four samples per beat
// ------------------------------------------------------------------

`default_nettype none

module czt_chirp_gen (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          beat_valid,
  input  wire          beat_first,
  input  wire  [31:0]  beat_theta,
  input  wire  [31:0]  chirp_rate,
  output logic [127:0] phase,
  output logic         phase_valid
);

  // ------------------------------------------------------------------
  // Start values of a window
  // ------------------------------------------------------------------

  // a + b + c + d + ones, with ones (0 to 2) in the free low bits of the
  // carry rows
  function automatic logic [31:0] sum_four(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c,
    input logic [31:0] d,
    input logic [1:0]  ones
  );
    logic [31:0] first_sum;
    logic [31:0] first_majority;
    logic [31:0] first_carry;
    logic [31:0] second_sum;
    logic [31:0] second_majority;
    logic [31:0] second_carry;
    first_sum       = a ^ b ^ c;
    first_majority  = (a & b) | (a & c) | (b & c);
    first_carry     = {first_majority[30:0], ones[1]};
    second_sum      = first_sum ^ first_carry ^ d;
    second_majority = (first_sum & first_carry) | (first_sum & d) | (first_carry & d);
    second_carry    = {second_majority[30:0], ones != 2'd0};
    return second_sum + second_carry;
  endfunction

  // The chirp rate comes from the register node across the block, so it is
  // registered here with the multiples that take an adder. C only changes
  // while the engine is idle, and the clock gate gives the change one edge,
  // so every one of these registers loads straight from chirp_rate.
  logic [31:0] rate;
  logic [31:0] rate_129;
  logic [31:0] rate_257;
  logic [31:0] rate_385;
  logic [19:0] rate_9;

  always_ff @(posedge clk) begin
    rate       <= chirp_rate;
    rate_129   <= (chirp_rate << 7) + chirp_rate;
    rate_257   <= (chirp_rate << 8) + chirp_rate;
    rate_385   <= sum_four(chirp_rate << 8, chirp_rate << 7, chirp_rate, 32'd0, 2'd0);
    rate_9     <= 20'((chirp_rate << 3) + chirp_rate);
  end

  // 4096 C i^2 - 64 theta i, step C (128 i + 1) - theta
  logic [31:0] start_phase [4];
  logic [31:0] start_step  [4];

  assign start_phase[0] = 32'd0;
  assign start_phase[1] = (rate << 12) - (beat_theta << 6);
  assign start_phase[2] = (rate << 14) - (beat_theta << 7);
  assign start_phase[3] = sum_four({rate_9, 12'd0}, ~(beat_theta << 7), ~(beat_theta << 6), 32'd0, 2'd2);

  assign start_step[0] = rate - beat_theta;
  assign start_step[1] = rate_129 - beat_theta;
  assign start_step[2] = rate_257 - beat_theta;
  assign start_step[3] = rate_385 - beat_theta;

  // ------------------------------------------------------------------
  // Second-order accumulation
  // ------------------------------------------------------------------

  logic [3:0][31:0] lane_phase;
  logic [3:0][31:0] lane_step;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (beat_valid) begin
        if (beat_first) begin
          lane_phase[i] <= start_phase[i];
          lane_step[i]  <= start_step[i];
        end else begin
          lane_phase[i] <= lane_phase[i] + lane_step[i];
          lane_step[i]  <= lane_step[i] + (rate << 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= beat_valid;
    end
  end

  assign phase = {lane_phase[3], lane_phase[2], lane_phase[1], lane_phase[0]};

endmodule

`default_nettype wire
