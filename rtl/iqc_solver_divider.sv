// ============================================================================
// iqc_solver_divider.sv : restoring divider, one quotient bit per clock
// ============================================================================
module iqc_solver_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [63:0] dividend,
  input  logic signed [32:0] divisor,
  output logic               done,
  output logic               overflow,
  output logic signed [31:0] quotient
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    STEP,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        negative;
  logic [32:0] divisor_mag;
  logic [32:0] remainder;
  logic [30:0] shift;

  logic [63:0] dividend_mag;
  logic [32:0] divisor_wide;
  logic [32:0] trial;
  logic [33:0] difference;

  // ------------------------------------------------------------ magnitudes
  assign dividend_mag = dividend[63] ? 64'(-dividend) : 64'(dividend);
  assign divisor_wide = divisor[32] ? 33'(-divisor) : 33'(divisor);

  // ------------------------------------------------------- restoring step
  // The remainder stays below the divisor, so the trial value fits 33 bits.
  assign trial      = {remainder[31:0], shift[30]};
  assign difference = {1'b0, trial} - {1'b0, divisor_mag};

  // --------------------------------------------------------------- control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      count    <= '0;
      done     <= 1'b0;
      overflow <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          // A zero divisor counts as an overflow: every dividend is at
          // least zero times 2^31.
          count <= 5'd30;
          if (remainder >= divisor_mag) begin
            overflow <= 1'b1;
            done     <= 1'b1;
            state    <= IDLE;
          end else begin
            overflow <= 1'b0;
            state    <= STEP;
          end
        end
        STEP: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
      if (start) begin
        state <= CHECK;
      end
    end
  end

  // -------------------------------------------------------------- datapath
  always_ff @(posedge clk) begin
    if (start) begin
      negative    <= (dividend[63] ^ divisor[32]);
      divisor_mag <= divisor_wide;
      remainder   <= dividend_mag[63:31];
      shift       <= dividend_mag[30:0];
    end else if (state == STEP) begin
      if (!difference[33]) begin
        remainder <= difference[32:0];
      end else begin
        remainder <= trial;
      end
      shift <= {shift[29:0], ~difference[33]};
    end else if (state == FINISH) begin
      quotient <= negative ? -$signed({1'b0, shift}) : $signed({1'b0, shift});
    end
  end

endmodule
