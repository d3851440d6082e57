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

  // Lane i of the first beat starts at 4096 C i^2 - 64 theta i with the
  // step C (128 i + 1) - theta.
  logic [31:0] start_phase [4];
  logic [31:0] start_step  [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start_phase[i] = chirp_rate * 32'(4096 * i * i) - beat_theta * 32'(64 * i);
      start_step[i]  = chirp_rate * 32'(128 * i + 1) - beat_theta;
    end
  end

  // ------------------------------------------------------------------
  // Second-order accumulation
  // ------------------------------------------------------------------

  logic [31:0] lane_phase [4];
  logic [31:0] lane_step  [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (beat_valid) begin
        if (beat_first) begin
          lane_phase[i] <= start_phase[i];
          lane_step[i]  <= start_step[i];
        end else begin
          lane_phase[i] <= lane_phase[i] + lane_step[i];
          lane_step[i]  <= lane_step[i] + (chirp_rate << 1);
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
