// ============================================================================
// iqc_corr.sv : beat correlator over one capture
// ============================================================================
module iqc_corr
  import iqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               pair,
  input  logic [PHASE_W-1:0] inc_b1,
  input  logic [PHASE_W-1:0] inc_b2,

  output logic               rd_en,
  output logic               rd_pair,
  output logic [9:0]         rd_addr,
  // Bits [31:28] and [15:12] of a capture word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               done,
  output logic [31:0]        result [4]
);

  // The capture unit returns a word on rd_data three edges after the edge
  // that samples rd_en. One more edge is spent in the rd_en register here.
  localparam int RETURN_EDGES = 4;

  // ---------------------------------------------------------- read issue
  // One word is read every second clock, because each word holds two samples.
  // The increments are copied at the start, since the solver drives them
  // from the far end of the strip.
  logic               issuing;
  logic [PHASE_W-1:0] step1;
  logic [PHASE_W-1:0] step2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      rd_en   <= 1'b0;
      rd_pair <= 1'b0;
      rd_addr <= '0;
      step1   <= '0;
      step2   <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      rd_en   <= 1'b1;
      rd_pair <= pair;
      rd_addr <= '0;
      step1   <= inc_b1;
      step2   <= inc_b2;
    end else if (issuing) begin
      if (rd_en) begin
        rd_en <= 1'b0;
        if (rd_addr == 10'd1023) begin
          issuing <= 1'b0;
        end
      end else begin
        rd_en   <= 1'b1;
        rd_addr <= rd_addr + 10'd1;
      end
    end
  end

  // ------------------------------------------------------- word returns
  logic [RETURN_EDGES:0] returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else if (start) begin
      returned <= '0;
    end else begin
      returned <= {returned[RETURN_EDGES-1:0], rd_en};
    end
  end

  // -------------------------------------------------- sample and phases
  // The even sample is taken in the first clock a word is on rd_data and
  // the odd sample in the second.
  logic               sample_valid;
  logic               sample_last;
  logic               sample_first;
  logic [10:0]        sample_index;
  logic [11:0]        sample;
  logic [PHASE_W-1:0] phase1;
  logic [PHASE_W-1:0] phase2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
      sample_first <= 1'b0;
      sample_index <= '0;
      phase1       <= '0;
      phase2       <= '0;
    end else if (start) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
      sample_first <= 1'b1;
      sample_index <= '0;
      phase1       <= '0;
      phase2       <= '0;
    end else if (returned[RETURN_EDGES-1] || returned[RETURN_EDGES]) begin
      sample_valid <= 1'b1;
      sample_last  <= sample_index == 11'(CAP_SAMPLES - 1);
      sample_first <= 1'b0;
      sample_index <= sample_index + 11'd1;
      if (!sample_first) begin
        phase1 <= phase1 + step1;
        phase2 <= phase2 + step2;
      end
    end else begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (returned[RETURN_EDGES-1]) begin
      sample <= rd_data[11:0];
    end else if (returned[RETURN_EDGES]) begin
      sample <= rd_data[27:16];
    end
  end

  // --------------------------------------------------------- table reads
  logic [11:0] cos1_value;
  logic [11:0] sin1_value;
  logic [11:0] cos2_value;
  logic [11:0] sin2_value;

  iqc_sine_table u_cos1 (
    .phase (phase1[23:14] + 10'h100),
    .value (cos1_value)
  );

  iqc_sine_table u_sin1 (
    .phase (phase1[23:14]),
    .value (sin1_value)
  );

  iqc_sine_table u_cos2 (
    .phase (phase2[23:14] + 10'h100),
    .value (cos2_value)
  );

  iqc_sine_table u_sin2 (
    .phase (phase2[23:14]),
    .value (sin2_value)
  );

  logic        table_valid;
  logic        table_last;
  logic [11:0] table_sample;
  logic [11:0] table_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_last  <= 1'b0;
    end else if (start) begin
      table_valid <= 1'b0;
      table_last  <= 1'b0;
    end else begin
      table_valid <= sample_valid;
      table_last  <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    table_sample   <= sample;
    table_value[0] <= cos1_value;
    table_value[1] <= sin1_value;
    table_value[2] <= cos2_value;
    table_value[3] <= sin2_value;
  end

  // ------------------------------------------------------------ products
  logic               product_valid;
  logic               product_last;
  logic signed [24:0] product [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else if (start) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= table_valid;
      product_last  <= table_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= $signed({1'b0, table_sample}) * $signed(table_value[k]);
    end
  end

  // -------------------------------------------------------- accumulators
  // The sine sums are subtracted, so they hold A1im and A2im directly. Each
  // sum starts at 8, the rounding constant of the result, which leaves only
  // a shift and a saturation after the last sample.
  localparam logic signed [ACC_W-1:0] ROUND_HALF = ACC_W'(8);

  logic signed [ACC_W-1:0] accum [4];
  logic                    accum_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        accum[k] <= ROUND_HALF;
      end
      accum_last <= 1'b0;
    end else if (start) begin
      for (int k = 0; k < 4; k++) begin
        accum[k] <= ROUND_HALF;
      end
      accum_last <= 1'b0;
    end else begin
      if (product_valid) begin
        accum[0] <= accum[0] + ACC_W'(product[0]);
        accum[1] <= accum[1] - ACC_W'(product[1]);
        accum[2] <= accum[2] + ACC_W'(product[2]);
        accum[3] <= accum[3] - ACC_W'(product[3]);
      end
      accum_last <= product_valid & product_last;
    end
  end

  // -------------------------------------------------------- result words
  // The shifted sum fits 32 bits when bits [ACC_W-1:35] all equal bit 35
  logic [31:0] word [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (accum[k][ACC_W-1:35] == '0 || accum[k][ACC_W-1:35] == '1) begin
        word[k] = accum[k][35:4];
      end else if (accum[k][ACC_W-1]) begin
        word[k] = 32'h8000_0000;
      end else begin
        word[k] = 32'h7FFF_FFFF;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        result[k] <= '0;
      end
    end else begin
      done <= accum_last & ~start;
      if (accum_last) begin
        for (int k = 0; k < 4; k++) begin
          result[k] <= word[k];
        end
      end
    end
  end

endmodule
