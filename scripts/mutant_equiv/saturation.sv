// ============================================================================
// saturation.sv : the solver's saturation tests against two mutants
// ============================================================================
// Each module compares the solver's saturation with one changed copy of it
// and raises differ when the two results part for some input.

// ------------------------------------------------- tap low limit -2047
module tap_limit_miter (
  input  logic signed [63:0] x,
  output logic               differ
);
  logic signed [11:0] original;
  logic signed [11:0] mutant;

  always_comb begin
    if (x > 64'sd2047) original = 12'sd2047;
    else if (x < -64'sd2048) original = -12'sd2048;
    else original = x[11:0];

    if (x > 64'sd2047) mutant = 12'sd2047;
    else if (x < -64'sd2047) mutant = -12'sd2048;
    else mutant = x[11:0];
  end

  assign differ = original != mutant;
endmodule

// ------------------------------------ one bit of the upper test held at 1
// The product sum reaches sat32 as a 38-bit value; STUCK_BIT of it is held
// at 1 in the upper comparison alone.
module sum_limit_miter #(
  parameter int STUCK_BIT = 23
) (
  input  logic signed [37:0] a,
  output logic               differ
);
  logic signed [63:0] x;
  logic signed [63:0] x_stuck;
  logic signed [31:0] original;
  logic signed [31:0] mutant;

  assign x       = 64'(a);
  assign x_stuck = 64'(a | (38'sd1 <<< STUCK_BIT));

  always_comb begin
    if (x > 64'sd2147483647) original = 32'sh7fffffff;
    else if (x < -64'sd2147483648) original = 32'sh80000000;
    else original = x[31:0];

    if (x_stuck > 64'sd2147483647) mutant = 32'sh7fffffff;
    else if (x < -64'sd2147483648) mutant = 32'sh80000000;
    else mutant = x[31:0];
  end

  assign differ = original != mutant;
endmodule
