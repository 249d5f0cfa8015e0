// ============================================================================
// iqc_gen.sv : tone-pair generator for calibration
// ============================================================================
module iqc_gen
  import iqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [PHASE_W-1:0] inc1,
  input  logic [PHASE_W-1:0] inc2,
  input  logic [LEVEL_W-1:0] level,
  output logic [11:0]        gen_i,
  output logic [11:0]        gen_q
);

  localparam int TONE_W  = SAMPLE_W;
  localparam int SCALE_W = TONE_W + LEVEL_W + 1;
  localparam int ROUND   = 1024;

  localparam logic signed [SCALE_W-12:0] OUT_MAX = 2047;
  localparam logic signed [SCALE_W-12:0] OUT_MIN = -2048;

  // ------------------------------------------------------- restart values
  logic [PHASE_W-1:0] inc1_q;
  logic [PHASE_W-1:0] inc2_q;
  logic [LEVEL_W-1:0] level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc1_q  <= '0;
      inc2_q  <= '0;
      level_q <= '0;
    end else if (restart) begin
      inc1_q  <= inc1;
      inc2_q  <= inc2;
      level_q <= level;
    end
  end

  // --------------------------------------------------- phase accumulators
  logic [PHASE_W-1:0] phase1_q;
  logic [PHASE_W-1:0] phase2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1_q <= '0;
      phase2_q <= '0;
    end else if (restart) begin
      phase1_q <= '0;
      phase2_q <= '0;
    end else begin
      phase1_q <= phase1_q + inc1_q;
      phase2_q <= phase2_q + inc2_q;
    end
  end

  // ---------------------------------------------------------- table reads
  localparam logic [9:0] QUARTER = 10'h100;

  logic signed [SAMPLE_W-1:0] cos1;
  logic signed [SAMPLE_W-1:0] sin1;
  logic signed [SAMPLE_W-1:0] cos2;
  logic signed [SAMPLE_W-1:0] sin2;

  iqc_sine_table u_cos1 (
    .phase (phase1_q[PHASE_W-1 -: 10] + QUARTER),
    .value (cos1)
  );

  iqc_sine_table u_sin1 (
    .phase (phase1_q[PHASE_W-1 -: 10]),
    .value (sin1)
  );

  iqc_sine_table u_cos2 (
    .phase (phase2_q[PHASE_W-1 -: 10] + QUARTER),
    .value (cos2)
  );

  iqc_sine_table u_sin2 (
    .phase (phase2_q[PHASE_W-1 -: 10]),
    .value (sin2)
  );

  // ------------------------------------------------------------ tone sums
  // Table values stay within 1023 in magnitude, so the sum of two fits the
  // sample width without a carry bit.
  logic signed [TONE_W-1:0] tone_i_q;
  logic signed [TONE_W-1:0] tone_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_i_q <= '0;
      tone_q_q <= '0;
    end else begin
      tone_i_q <= cos1 + cos2;
      tone_q_q <= sin1 + sin2;
    end
  end

  // -------------------------------------------------------- level scaling
  logic signed [SCALE_W-1:0]  scaled_i;
  logic signed [SCALE_W-1:0]  scaled_q;
  logic signed [SCALE_W-12:0] rounded_i;
  logic signed [SCALE_W-12:0] rounded_q;
  logic signed [LEVEL_W:0]    gain;

  assign gain      = {1'b0, level_q};
  assign scaled_i  = gain * tone_i_q + SCALE_W'(ROUND);
  assign scaled_q  = gain * tone_q_q + SCALE_W'(ROUND);
  assign rounded_i = (SCALE_W-11)'(scaled_i >>> 11);
  assign rounded_q = (SCALE_W-11)'(scaled_q >>> 11);

  logic [SAMPLE_W-1:0] out_i_q;
  logic [SAMPLE_W-1:0] out_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i_q <= '0;
      out_q_q <= '0;
    end else begin
      if (rounded_i > OUT_MAX) begin
        out_i_q <= OUT_MAX[SAMPLE_W-1:0];
      end else if (rounded_i < OUT_MIN) begin
        out_i_q <= OUT_MIN[SAMPLE_W-1:0];
      end else begin
        out_i_q <= rounded_i[SAMPLE_W-1:0];
      end

      if (rounded_q > OUT_MAX) begin
        out_q_q <= OUT_MAX[SAMPLE_W-1:0];
      end else if (rounded_q < OUT_MIN) begin
        out_q_q <= OUT_MIN[SAMPLE_W-1:0];
      end else begin
        out_q_q <= rounded_q[SAMPLE_W-1:0];
      end
    end
  end

  assign gen_i = out_i_q;
  assign gen_q = out_q_q;

endmodule
