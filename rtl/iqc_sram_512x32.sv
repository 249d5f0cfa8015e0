// ============================================================================
// iqc_sram_512x32.sv : 512x32 single-port SRAM with BIST port
// ============================================================================
module iqc_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        block,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  // --------------------------------------------------- BIST second stage
  // These registers sit beside the macro and have no reset. They load from
  // u_bist every clock, so they follow its outputs one clock later.
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [31:0] bist_bm_q;

  always_ff @(posedge clk) begin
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
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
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

  always_ff @(posedge clk) begin
    if (read_q) begin
      dout <= macro_dout;
    end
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
`endif

endmodule
