// ============================================================================
// iqc_sram_256x32.sv : 256x32 single-port SRAM with BIST port
// ============================================================================
module iqc_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        test_enable,
  input  logic        block,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

  input  logic        bist_window,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  // --------------------------------------------------- BIST second stage
  // These registers sit beside the macro and have no reset. They are
  // clocked only in the BIST window of u_bist, which stays open until they
  // have taken A_BIST_EN = 0.
  logic        bist_clk;

  iqc_clock_gate u_bist_cg (
    .clk         (clk),
    .enable      (bist_window),
    .test_enable (test_enable),
    .gclk        (bist_clk)
  );

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [31:0] bist_bm_q;

  always_ff @(posedge bist_clk) begin
    bist_en_q   <= bist_en;
    bist_men_q  <= bist_men;
    bist_wen_q  <= bist_wen;
    bist_ren_q  <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_din;
    bist_bm_q   <= bist_bm;
  end

  // ------------------------------------------------------- macro enables
  logic        macro_men;
  logic        macro_bist_men;
  logic [31:0] macro_dout;

  assign macro_men      = men & ~block & ~scan_mode;
  assign macro_bist_men = bist_men_q & ~scan_mode;

  // ---------------------------------------------------------------- macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   (bist_bm_q)
  );

  // -------------------------------------------------------- read register
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= (macro_men & ren) | (macro_bist_men & bist_ren_q);
  end

  logic read_clk;

  iqc_clock_gate u_read_cg (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout <= macro_dout;
  end

  // --------------------------------------------------------- BIST switch
`ifndef SYNTHESIS
  // The macro forbids an access at the edge that changes A_BIST_EN and at
  // the edges on either side. The first edges are skipped because the
  // registers above have no reset.
  logic [1:0] settle;

  initial settle = 2'd0;

  always @(posedge clk) begin
    if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  property no_access_at_switch;
    @(posedge clk) disable iff (settle != 2'd3)
      $changed(bist_en_q) |->
        !(macro_men | macro_bist_men)
        && !$past(macro_men | macro_bist_men, 1)
        && !$past(macro_men | macro_bist_men, 2);
  endproperty

  assert property (no_access_at_switch)
    else $error("%m: SRAM access next to a change of A_BIST_EN");

  // The stage holds its power-up value until the BIST window first opens,
  // which the sample reset does through block, so the check starts in the
  // clock after the first edge with block high.
  logic block_seen;

  initial block_seen = 1'b0;

  always @(posedge clk) begin
    if (block && !scan_mode) begin
      block_seen <= 1'b1;
    end
  end

  property bist_en_follows;
    @(posedge clk) block_seen |-> bist_en_q === $past(bist_en);
  endproperty

  assert property (bist_en_follows)
    else $error("%m: A_BIST_EN does not follow bist_en of the clock before");
`endif

endmodule
