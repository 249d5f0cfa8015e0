// ============================================================================
// iqcal_xcheck_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns/1ps

module iqcal_xcheck_tb;
  import iqc_pkg::*;

  localparam real CTRL_NS   = 25.0;
  localparam real RESET_NS  = 100.0;
  localparam int  ACK_WAIT  = 200;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_ABORT     = 32'h2;
  localparam logic [31:0] CTRL_SWAP      = 32'h4;
  localparam logic [31:0] CTRL_AUTO_SWAP = 32'h8;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_sample = 1'b0;
  logic        clk_ctrl   = 1'b0;
  logic        rst_sample_n;
  logic        rst_ctrl_n;
  logic [11:0] tx_in_i;
  logic [11:0] tx_in_q;
  logic [11:0] tx_out_i;
  logic [11:0] tx_out_q;
  logic [11:0] det_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_bm;
  logic [31:0] bist_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  iqcal dut (
    .clk_sample   (clk_sample),
    .clk_ctrl     (clk_ctrl),
    .rst_sample_n (rst_sample_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .tx_in_i      (tx_in_i),
    .tx_in_q      (tx_in_q),
    .tx_out_i     (tx_out_i),
    .tx_out_q     (tx_out_q),
    .det_data     (det_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_bm      (bist_bm),
    .bist_rdata   (bist_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and streaming inputs
  // ==========================================================================
  // Sample period from the design file, given by make
  real sample_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_ns))
      $fatal(1, "XCHECK FAIL no +period_ns given");
    forever #(sample_ns / 2.0) clk_sample = ~clk_sample;
  end

  always #(CTRL_NS / 2.0)   clk_ctrl   = ~clk_ctrl;

  logic [11:0] stream_count = '0;

  always @(posedge clk_sample) begin
    stream_count <= stream_count + 12'd37;
    tx_in_i      <= #1 stream_count;
    tx_in_q      <= #1 ~stream_count;
    det_data     <= #1 stream_count ^ 12'h5A5;
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================
  bit watching;
  int unknown_count;
  int sample_checks;
  int ctrl_checks;
  int ack_count;
  int value_errors;
  int busy_reads;

  function automatic void unknown(input string port, input logic [31:0] value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("XCHECK unknown %s = %h at %0.3f ns", port, value, $realtime);
  endfunction

  always @(negedge clk_sample) begin
    if (watching) begin
      sample_checks++;
      if ($isunknown(tx_out_i))   unknown("tx_out_i", 32'(tx_out_i));
      if ($isunknown(tx_out_q))   unknown("tx_out_q", 32'(tx_out_q));
      if ($isunknown(bist_rdata)) unknown("bist_rdata", bist_rdata);
      if ($isunknown(scan_out))   unknown("scan_out", 32'(scan_out));
    end
  end

  // reg_rdata is only defined while reg_ack is high
  always @(negedge clk_ctrl) begin
    if (watching) begin
      ctrl_checks++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", 32'(reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        unknown("reg_rdata", reg_rdata);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;

    @(posedge clk_ctrl);
    reg_write <= #1 write;
    reg_addr  <= #1 addr;
    reg_wdata <= #1 wdata;
    reg_req   <= #1 1'b1;

    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_WAIT);
    if (reg_ack !== 1'b1) begin
      $display("XCHECK FAIL no reg_ack for address %h after %0d control clocks", addr, waited);
      $fatal(1, "register port stalled");
    end
    rdata = reg_rdata;
    ack_count++;
    reg_req <= #1 1'b0;

    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_WAIT);
    if (reg_ack !== 1'b0) begin
      $display("XCHECK FAIL reg_ack stays high for address %h", addr);
      $fatal(1, "register port stalled");
    end
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_access(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      value_errors++;
      $display("XCHECK read %h gave %h, expected %h", addr, rdata, expected);
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  // ==========================================================================
  // SRAM BIST port
  // ==========================================================================
  task automatic bist_cycle(input logic men, input logic wen, input logic ren,
                            input logic [8:0] addr, input logic [31:0] wdata);
    @(posedge clk_sample);
    bist_men   <= #1 men;
    bist_wen   <= #1 wen;
    bist_ren   <= #1 ren;
    bist_addr  <= #1 addr;
    bist_wdata <= #1 wdata;
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles)
      bist_cycle(1'b0, 1'b0, 1'b0, '0, '0);
  endtask

  // Only written words are read back, since the macros start unknown.
  task automatic bist_traffic();
    logic [31:0] pattern;

    pattern = 32'hC35A_0F96;
    bist_sel <= #1 3'd2;
    bist_bm  <= #1 '1;
    bist_idle(3);
    bist_en  <= #1 1'b1;
    bist_idle(3);
    bist_cycle(1'b1, 1'b1, 1'b0, 9'd5, pattern);
    bist_cycle(1'b1, 1'b0, 1'b1, 9'd5, '0);
    bist_idle(6);
    if (bist_rdata !== pattern) begin
      value_errors++;
      $display("XCHECK BIST read gave %h, expected %h", bist_rdata, pattern);
    end
    bist_en  <= #1 1'b0;
    bist_idle(3);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] status;

    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    bist_en      = 1'b0;
    bist_sel     = '0;
    bist_men     = 1'b0;
    bist_wen     = 1'b0;
    bist_ren     = 1'b0;
    bist_addr    = '0;
    bist_wdata   = '0;
    bist_bm      = '0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
    tx_in_i      = '0;
    tx_in_q      = '0;
    det_data     = '0;

    // Both resets at their minimum length, from an unknown state and off
    // either clock's edge
    #(3.0 * CTRL_NS + 3.3);
    rst_sample_n = 1'b0;
    rst_ctrl_n   = 1'b0;
    #(RESET_NS);
    rst_sample_n = 1'b1;
    rst_ctrl_n   = 1'b1;
    watching     = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);

    // Configuration traffic
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, CTRL_AUTO_SWAP);
    reg_write_word(ADDR_NPOINTS, 32'd8);
    reg_expect(ADDR_NPOINTS, 32'd8);
    reg_write_word(ADDR_SHADOW + 8'h08, 32'h123);
    reg_expect(ADDR_SHADOW + 8'h08, 32'h123);
    reg_write_word(ADDR_CTRL, CTRL_SWAP | CTRL_AUTO_SWAP);
    reg_expect(ADDR_ACTIVE + 8'h08, 32'h123);
    reg_read(ADDR_STATUS, status);

    // A calibration switches the generator into the compensator
    reg_write_word(ADDR_CTRL, CTRL_START);
    repeat (4) begin
      reg_read(ADDR_STATUS, status);
      busy_reads += int'(status[0]);
    end
    reg_write_word(ADDR_CTRL, CTRL_ABORT);
    reg_read(ADDR_STATUS, status);

    bist_traffic();

    reg_read(ADDR_STATUS, status);
    reg_expect(ADDR_ACTIVE + 8'(REF_TAP), 32'h400);
    repeat (40)
      @(posedge clk_sample);

    // ------------------------------------------------------------ verdict
    // The calibration must have run, or its units went unchecked
    if (busy_reads == 0) begin
      value_errors++;
      $display("XCHECK calibration never showed BUSY");
    end

    if (unknown_count == 0 && value_errors == 0 && ack_count >= 15 && sample_checks >= 300) begin
      $display("XCHECK PASS no unknown control output in %0d sample and %0d control clocks after reset, %0d register accesses",
               sample_checks, ctrl_checks, ack_count);
      $finish;
    end
    $display("XCHECK FAIL %0d unknown samples, %0d wrong values, %0d register accesses, %0d sample clocks checked",
             unknown_count, value_errors, ack_count, sample_checks);
    $fatal(1, "unknown control outputs after reset");
  end

  initial begin
    #200us;
    $display("XCHECK FAIL time-out");
    $fatal(1, "time-out");
  end

endmodule
