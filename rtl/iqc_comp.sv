// ============================================================================
// iqc_comp.sv : IQ compensator, matched I delay and Q filters
// ============================================================================
module iqc_comp
  import iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [11:0]            tx_in_i,
  input  logic [11:0]            tx_in_q,
  input  logic                   gen_sel,
  input  logic [11:0]            gen_i,
  input  logic [11:0]            gen_q,
  input  logic [NCOEF*TAP_W-1:0] shadow_taps,
  input  logic                   swap,
  output logic [NCOEF*TAP_W-1:0] active_taps,
  output logic [11:0]            tx_out_i,
  output logic [11:0]            tx_out_q,
  output logic                   clip
);

  localparam int PROD_W   = SAMPLE_W + TAP_W;
  localparam int GROUPS   = (NCOEF + 3) / 4;
  localparam int HALF     = (GROUPS + 1) / 2;
  localparam int SUM_A_W  = PROD_W + 2;
  localparam int SUM_B_W  = SUM_A_W + $clog2(HALF);
  localparam int TOTAL_W  = SUM_B_W + 1;
  localparam int ROUND    = 512;
  localparam int I_RESULT = 5;
  localparam int I_DEPTH  = (TAPS - 1 > I_RESULT) ? TAPS - 1 : I_RESULT;

  localparam logic signed [TOTAL_W-11:0] OUT_MAX = 2047;
  localparam logic signed [TOTAL_W-11:0] OUT_MIN = -2048;

  localparam logic [NCOEF*TAP_W-1:0] IDENTITY = (NCOEF*TAP_W)'(1024) << (REF_TAP * TAP_W);

  // ----------------------------------------------------------- size check
  if (TAPS < 4 || TAPS > 8) begin : g_taps_range
    $error("iqc_comp supports TAPS from 4 to 8");
  end

  // --------------------------------------------------------- input select
  logic signed [SAMPLE_W-1:0] in_i_q;
  logic signed [SAMPLE_W-1:0] in_q_q;
  logic                       in_sel_q;

  always_ff @(posedge clk) begin
    in_i_q <= gen_sel ? gen_i : tx_in_i;
    in_q_q <= gen_sel ? gen_q : tx_in_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sel_q <= 1'b0;
    end else begin
      in_sel_q <= gen_sel;
    end
  end

  // ---------------------------------------------------------- delay lines
  // The I line doubles as the matched delay, so it runs at least to the
  // delay that feeds the result stage, past the last I tap when TAPS is small.
  logic signed [SAMPLE_W-1:0] delay_i_q [1:I_DEPTH];
  logic signed [SAMPLE_W-1:0] delay_q_q [1:TAPS-1];
  logic signed [SAMPLE_W-1:0] line_i    [TAPS];
  logic signed [SAMPLE_W-1:0] line_q    [TAPS];

  always_ff @(posedge clk) begin
    delay_i_q[1] <= in_i_q;
    delay_q_q[1] <= in_q_q;
    for (int m = 2; m <= I_DEPTH; m++) begin
      delay_i_q[m] <= delay_i_q[m-1];
    end
    for (int m = 2; m < TAPS; m++) begin
      delay_q_q[m] <= delay_q_q[m-1];
    end
  end

  always_comb begin
    line_i[0] = in_i_q;
    line_q[0] = in_q_q;
    for (int m = 1; m < TAPS; m++) begin
      line_i[m] = delay_i_q[m];
      line_q[m] = delay_q_q[m];
    end
  end

  // ------------------------------------------------------------- tap sets
  // The gate is also open in reset, for a simulation that starts with the
  // reset already asserted and sees no edge of it.
  logic taps_clk;

  iqc_clock_gate u_taps_cg (
    .clk         (clk),
    .enable      (swap | !rst_n),
    .test_enable (test_enable),
    .gclk        (taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_taps <= IDENTITY;
    end else begin
      active_taps <= shadow_taps;
    end
  end

  // The generator is measured through the identity set so that a
  // calibration sees the analog path alone. The stored sets are unchanged.
  logic signed [TAP_W-1:0] coef [NCOEF];

  always_comb begin
    for (int k = 0; k < NCOEF; k++) begin
      coef[k] = in_sel_q ? IDENTITY[k*TAP_W +: TAP_W] : active_taps[k*TAP_W +: TAP_W];
    end
  end

  // ------------------------------------------------------------- products
  logic signed [PROD_W-1:0] prod_q [NCOEF];

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      prod_q[m]        <= coef[m] * line_q[m];
      prod_q[TAPS + m] <= coef[TAPS + m] * line_i[m];
    end
  end

  // ------------------------------------------------------------- sum tree
  // The rounding constant joins the first group, so the result stage holds
  // a single carry-propagate add.
  logic signed [SUM_A_W-1:0] sum_a_next [GROUPS];
  logic signed [SUM_A_W-1:0] sum_a_q    [GROUPS];
  logic signed [SUM_B_W-1:0] sum_b_next [2];
  logic signed [SUM_B_W-1:0] sum_b_q    [2];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sum_a_next[g] = (g == 0) ? SUM_A_W'(ROUND) : '0;
      for (int k = 4 * g; k < 4 * g + 4 && k < NCOEF; k++) begin
        sum_a_next[g] = sum_a_next[g] + SUM_A_W'(prod_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_a_q <= sum_a_next;
  end

  always_comb begin
    sum_b_next[0] = '0;
    sum_b_next[1] = '0;
    for (int g = 0; g < HALF; g++) begin
      sum_b_next[0] = sum_b_next[0] + SUM_B_W'(sum_a_q[g]);
    end
    for (int g = HALF; g < GROUPS; g++) begin
      sum_b_next[1] = sum_b_next[1] + SUM_B_W'(sum_a_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    sum_b_q <= sum_b_next;
  end

  // --------------------------------------------------------------- result
  logic signed [TOTAL_W-1:0]  total;
  logic signed [TOTAL_W-11:0] rounded;
  logic signed [SAMPLE_W-1:0] result_i_q;
  logic signed [SAMPLE_W-1:0] result_q_q;

  assign total   = TOTAL_W'(sum_b_q[0]) + TOTAL_W'(sum_b_q[1]);
  assign rounded = (TOTAL_W-10)'(total >>> 10);

  always_ff @(posedge clk) begin
    result_i_q <= delay_i_q[I_RESULT];
    if (rounded > OUT_MAX) begin
      result_q_q <= OUT_MAX[SAMPLE_W-1:0];
    end else if (rounded < OUT_MIN) begin
      result_q_q <= OUT_MIN[SAMPLE_W-1:0];
    end else begin
      result_q_q <= rounded[SAMPLE_W-1:0];
    end
  end

  // ----------------------------------------------------------------- clip
  // High for the clock after each Q result that saturation limited, at
  // either limit. Held low in reset, so that results written while the
  // sample reset is asserted do not count (release 1.1).
  logic clip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_q <= 1'b0;
    end else begin
      clip_q <= (rounded > OUT_MAX) || (rounded < OUT_MIN);
    end
  end

  assign clip = clip_q;

  // --------------------------------------------------------------- output
  logic [SAMPLE_W-1:0] out_i_q;
  logic [SAMPLE_W-1:0] out_q_q;

  always_ff @(posedge clk) begin
    out_i_q <= result_i_q;
    out_q_q <= result_q_q;
  end

  assign tx_out_i = out_i_q;
  assign tx_out_q = out_q_q;

endmodule
