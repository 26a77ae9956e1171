module tse_phase #(
  parameter int TONES = 3,
  parameter int TONE = 0,
  parameter bit ROTATION_PRESUM = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic                  clear,
  input  logic [47:0]           f,
  input  logic [31:0]           p,
  input  logic [(ROTATION_PRESUM ? 32*(2**TONES) + TONES : 32*TONES)-1:0] rot_all,
  input  logic [2*TONES-1:0]    beam_all,
  output logic [18:0]           theta0,
  output logic [18:0]           theta1
);

  logic [31:0] rot_sum;
  logic [31:0] rot_q;
  logic [47:0] acc_q;
  logic [47:0] acc_next;
  logic [47:0] rotation;
  logic [47:0] offset;
  logic [47:0] phase0;
  logic [47:0] phase1;
  logic        clearing;

  // rotation requests of every tone on this tone's beam
  if (ROTATION_PRESUM) begin : g_presum
    logic [TONES-1:0] taken;

    // rot_all holds the select bits, then the sum of every subset of the tones' rotation
    // fields, registered a clock earlier, so the late start decisions only pick one sum
    always_comb begin
      for (int u = 0; u < TONES; u++) begin
        taken[u] = rot_all[u] && (beam_all[2*u +: 2] == beam_all[2*TONE +: 2]);
      end
    end

    assign rot_sum = rot_all[TONES + 32*taken +: 32];
  end else begin : g_direct
    always_comb begin
      rot_sum = '0;
      for (int u = 0; u < TONES; u++) begin
        if (beam_all[2*u +: 2] == beam_all[2*TONE +: 2]) begin
          rot_sum = rot_sum + rot_all[32*u +: 32];
        end
      end
    end
  end

  // accumulator, clear selected after the adder
  assign rotation = {rot_q, 16'd0};
  assign clearing = load & clear;
  assign acc_next = clearing ? rotation : acc_q + {f[46:0], 1'b0} + rotation;

  // sample phases
  assign offset = {p, 16'd0};
  assign phase0 = acc_q + offset;
  assign phase1 = acc_q + f + offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_q <= '0;
      acc_q <= '0;
      theta0 <= '0;
      theta1 <= '0;
    end else begin
      rot_q <= rot_sum;
      acc_q <= acc_next;
      theta0 <= phase0[47:29];
      theta1 <= phase1[47:29];
    end
  end

endmodule
