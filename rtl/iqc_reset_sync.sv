// ============================================================================
// iqc_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : sync;

endmodule
