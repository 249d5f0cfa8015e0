// ============================================================================
// iqc_solver_mac.sv : 24x24 multiply-accumulate of the solver
// ============================================================================
module iqc_solver_mac #(
  parameter int ACC_WIDTH = 54
) (
  input  logic                        clk,
  input  logic signed [23:0]          operand_a,
  input  logic signed [23:0]          operand_b,
  input  logic                        clear,
  input  logic                        load,
  input  logic signed [31:0]          load_value,
  input  logic                        add,
  input  logic                        subtract,
  output logic signed [ACC_WIDTH-1:0] acc
);

  logic signed [47:0] product;

  // --------------------------------------------------------------- product
  always_ff @(posedge clk) begin
    product <= operand_a * operand_b;
  end

  // ----------------------------------------------------------- accumulator
  // add and subtract act on the product of the operands of the clock before.
  always_ff @(posedge clk) begin
    if (clear) begin
      acc <= '0;
    end else if (load) begin
      acc <= ACC_WIDTH'(load_value) <<< 16;
    end else if (add) begin
      acc <= acc + ACC_WIDTH'(product);
    end else if (subtract) begin
      acc <= acc - ACC_WIDTH'(product);
    end
  end

endmodule
