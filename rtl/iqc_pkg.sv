// ============================================================================
// iqc_pkg.sv : sizes, formats and register map of iqcal
// ============================================================================
package iqc_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TAPS        = 4;
  localparam int NCOEF       = 2 * TAPS;
  localparam int SAMPLE_W    = 12;
  localparam int TAP_W       = 12;
  localparam int PHASE_W     = 24;
  localparam int LEVEL_W     = 11;
  localparam int ACC_W       = 40;
  localparam int MAX_POINTS  = 32;
  localparam int CAP_SAMPLES = 2048;
  localparam int REF_TAP     = 2;

  // ------------------------------------------------------------ registers
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_NPOINTS    = 8'h03;
  localparam logic [7:0] ADDR_FSTART     = 8'h04;
  localparam logic [7:0] ADDR_FSTEP      = 8'h05;
  localparam logic [7:0] ADDR_BEAT       = 8'h06;
  localparam logic [7:0] ADDR_LEVEL_HI   = 8'h07;
  localparam logic [7:0] ADDR_LEVEL_LO   = 8'h08;
  localparam logic [7:0] ADDR_CAP_DELAY  = 8'h09;
  localparam logic [7:0] ADDR_PIVOT_MIN  = 8'h0A;
  localparam logic [7:0] ADDR_ACTIVE     = 8'h10;
  localparam logic [7:0] ADDR_SHADOW     = 8'h20;

  localparam logic [31:0] ID_VALUE = {16'h1AC0, 8'h01, 8'(TAPS)};

  // ----------------------------------------------------------- error codes
  localparam logic [3:0] ERR_NONE      = 4'd0;
  localparam logic [3:0] ERR_POINTS    = 4'd1;
  localparam logic [3:0] ERR_ABORT     = 4'd2;
  localparam logic [3:0] ERR_BIST      = 4'd3;
  localparam logic [3:0] ERR_REF_ZERO  = 4'd4;
  localparam logic [3:0] ERR_DIV_OVF   = 4'd5;
  localparam logic [3:0] ERR_PIVOT     = 4'd6;

endpackage
