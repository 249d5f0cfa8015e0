// ============================================================================
// iqc_bist.sv : SRAM BIST access, enable guard and read return
// ============================================================================
module iqc_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_rdata,

  output logic        bist_active,
  output logic        bist_window,
  output logic        sram_block,
  output logic        sram_bist_en,
  output logic [5:0]  sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din,
  output logic [31:0] sram_bm,
  input  logic [31:0] sram_dout [6]
);

  // ------------------------------------------------------- enable guard
  // A change of bist_en reaches A_BIST_EN three edges after enable_q takes
  // it, through enable_delay and the wrapper's own stage. enable_delay[2]
  // copies that wrapper stage, so block_q spans the edge before the
  // change, the change and the edge after it at the macro.
  //
  // The enable chain has no reset on purpose. A reset would switch
  // A_BIST_EN one edge after the wrapper stage had launched a BIST access,
  // which the macro forbids. bist_en comes from the chip's BIST controller
  // and the chain follows it within four clocks of any reset.
  logic       enable_q;
  logic [2:0] enable_delay;
  logic       enable_stable;
  logic       block_q;

  always_ff @(posedge clk) begin
    enable_q     <= bist_en;
    enable_delay <= {enable_delay[1:0], enable_q};
  end

  // Functional accesses stay blocked through a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q <= 1'b1;
    end else begin
      block_q <= enable_q | (|enable_delay);
    end
  end

  assign bist_active   = enable_q;
  assign enable_stable = enable_q & (&enable_delay);
  assign sram_bist_en  = enable_delay[1];
  assign sram_block    = block_q | scan_mode;

  // ---------------------------------------------------------- BIST window
  // The wrapper stages must still be clocked at the edge that takes
  // A_BIST_EN = 0, or the SRAMs ignore every later functional access, so
  // the window holds until block_q clears one edge after that. block_q also
  // keeps it open through a reset, which flushes the stages from any
  // power-up state. The input stage and read return below share the gate,
  // since the first access is taken three edges after the window opens.
  logic stage_clk;

  assign bist_window = block_q | enable_q | (|enable_delay);

  iqc_clock_gate u_cg (
    .clk         (clk),
    .enable      (bist_window),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  // --------------------------------------------------------- input stage
  logic [2:0]  select_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] bm_q;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      men_q    <= 1'b0;
      wen_q    <= 1'b0;
      ren_q    <= 1'b0;
    end else begin
      select_q <= bist_sel;
      men_q    <= bist_men;
      wen_q    <= bist_wen;
      ren_q    <= bist_ren;
    end
  end

  always_ff @(posedge stage_clk) begin
    addr_q  <= bist_addr;
    wdata_q <= bist_wdata;
    bm_q    <= bist_bm;
  end

  // ------------------------------------------------------- SRAM requests
  logic [5:0] selected;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      selected[k] = select_q == 3'(k);
    end
  end

  assign sram_men  = {6{men_q & enable_stable & ~scan_mode}} & selected;
  assign sram_wen  = wen_q;
  assign sram_ren  = ren_q;
  assign sram_addr = addr_q;
  assign sram_din  = wdata_q;
  assign sram_bm   = bm_q;

  // ---------------------------------------------------------- read return
  // A read sampled at edge e is performed at e + 2, reaches the wrapper's
  // read register at e + 3 and bist_rdata at e + 4.
  logic       read_valid  [3];
  logic [2:0] read_select [3];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        read_valid[k]  <= 1'b0;
        read_select[k] <= '0;
      end
    end else begin
      read_valid[0]  <= |sram_men & ren_q;
      read_select[0] <= select_q;
      for (int k = 1; k < 3; k++) begin
        read_valid[k]  <= read_valid[k-1];
        read_select[k] <= read_select[k-1];
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (read_valid[2]) begin
      bist_rdata <= sram_dout[read_select[2]];
    end
  end

endmodule
