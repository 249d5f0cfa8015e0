// ============================================================================
// iqc_regs.sv : register file and shadow tap set
// ============================================================================
module iqc_regs
  import iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   port_req,
  input  logic                   port_write,
  input  logic [7:0]             port_addr,
  input  logic [31:0]            port_wdata,
  output logic                   port_ack,
  output logic [31:0]            port_rdata,

  output logic [5:0]             cfg_npoints,
  output logic [PHASE_W-1:0]     cfg_fstart,
  output logic [PHASE_W-1:0]     cfg_fstep,
  output logic [PHASE_W-1:0]     cfg_beat,
  output logic [LEVEL_W-1:0]     cfg_level_hi,
  output logic [LEVEL_W-1:0]     cfg_level_lo,
  output logic [15:0]            cfg_cap_delay,
  output logic [31:0]            cfg_pivot_min,
  output logic                   cfg_auto_swap,
  output logic                   cal_start,
  output logic                   cal_abort,
  output logic                   swap,
  output logic [NCOEF*TAP_W-1:0] shadow_taps,
  input  logic [NCOEF*TAP_W-1:0] active_taps,

  input  logic                   solver_busy,
  input  logic                   solver_done,
  input  logic                   solver_error,
  input  logic [3:0]             solver_errcode,
  input  logic [4:0]             solver_point,
  input  logic                   solver_tap_we,
  input  logic [3:0]             solver_tap_index,
  input  logic [TAP_W-1:0]       solver_tap_data,
  input  logic                   solver_swap,
  input  logic                   comp_clip
);

  localparam logic [NCOEF*TAP_W-1:0] IDENTITY =
    (NCOEF*TAP_W)'(12'h400) << (REF_TAP * TAP_W);

  // ---------------------------------------------------- request sync
  logic req_sync;
  logic access;
  logic write;

  iqc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_req),
    .q     (req_sync)
  );

  // One access on the rising edge of the request, acknowledged at once
  assign access = req_sync && !port_ack;
  assign write  = access && port_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ack <= 1'b0;
    end else begin
      port_ack <= req_sync;
    end
  end

  // ---------------------------------------------------- address decode
  logic       tap_window;
  logic       tap_qi;
  logic [2:0] tap_index;
  logic       tap_valid;
  logic       ctrl_write;

  assign tap_qi     = port_addr[3];
  assign tap_index  = port_addr[2:0];
  assign tap_valid  = 32'(tap_index) < TAPS;
  assign tap_window = (port_addr[7:4] == ADDR_SHADOW[7:4]) && tap_valid;
  assign ctrl_write = write && (port_addr == ADDR_CTRL);

  // ---------------------------------------------------- clock gate
  // The gate is also open in reset. A simulation that starts with the reset
  // already asserted sees no edge of it, so the reset values must be loaded
  // on a clock edge.
  logic access_clk;

  iqc_clock_gate u_cg (
    .clk         (clk),
    .enable      (access | solver_tap_we | !rst_n),
    .test_enable (test_enable),
    .gclk        (access_clk)
  );

  // ---------------------------------------------------- configuration
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_auto_swap <= 1'b1;
      cfg_npoints   <= 6'd8;
      cfg_fstart    <= 24'h020000;
      cfg_fstep     <= 24'h020000;
      cfg_beat      <= 24'h008000;
      cfg_level_hi  <= 11'h700;
      cfg_level_lo  <= 11'h380;
      cfg_cap_delay <= 16'd64;
      cfg_pivot_min <= 32'h00010000;
    end else if (write && !solver_busy) begin
      case (port_addr)
        ADDR_CTRL:      cfg_auto_swap <= port_wdata[3];
        ADDR_NPOINTS:   cfg_npoints   <= port_wdata[5:0];
        ADDR_FSTART:    cfg_fstart    <= port_wdata[PHASE_W-1:0];
        ADDR_FSTEP:     cfg_fstep     <= port_wdata[PHASE_W-1:0];
        ADDR_BEAT:      cfg_beat      <= port_wdata[PHASE_W-1:0];
        ADDR_LEVEL_HI:  cfg_level_hi  <= port_wdata[LEVEL_W-1:0];
        ADDR_LEVEL_LO:  cfg_level_lo  <= port_wdata[LEVEL_W-1:0];
        ADDR_CAP_DELAY: cfg_cap_delay <= port_wdata[15:0];
        ADDR_PIVOT_MIN: cfg_pivot_min <= port_wdata;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------- command pulses
  // START wins over SWAP in one write, and SWAP acts only while idle. The
  // pulses stay on the free clock, so that each falls in the next clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_start <= 1'b0;
      cal_abort <= 1'b0;
      swap      <= 1'b0;
    end else begin
      cal_start <= ctrl_write && port_wdata[0] && !solver_busy;
      cal_abort <= ctrl_write && port_wdata[1] && solver_busy;
      swap      <= (ctrl_write && port_wdata[2] && !port_wdata[0] && !solver_busy) || solver_swap;
    end
  end

  // ---------------------------------------------------- saturation flag
  // STATUS[3] SAT (release 1.1): set in the clock after the compensator
  // writes a clipped Q result and held until a write of 1 to CTRL[4]
  // (SAT_CLEAR). A clip in the clock of the clear leaves it set. Only the
  // sample reset clears it. It stays on the free clock, because a clip
  // sets it with no access.
  logic sat_clear;
  logic sat_q;

  assign sat_clear = ctrl_write && port_wdata[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_q <= 1'b0;
    end else begin
      sat_q <= comp_clip || (sat_q && !sat_clear);
    end
  end

  // ---------------------------------------------------- shadow taps
  // Port writes are dropped during a calibration, so the solver's taps
  // stand. The solver's own writes go in at any time.
  logic       port_tap_write;
  logic [3:0] port_tap_coef;
  logic [3:0] solver_tap_coef;

  assign port_tap_write  = write && tap_window && !solver_busy;
  assign port_tap_coef   = 4'(tap_qi ? TAPS + int'(tap_index) : int'(tap_index));
  assign solver_tap_coef = 4'(solver_tap_index[3] ? TAPS + int'(solver_tap_index[2:0])
                                                  : int'(solver_tap_index[2:0]));

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_taps <= IDENTITY;
    end else begin
      for (int k = 0; k < NCOEF; k++) begin
        if (solver_tap_we && 32'(solver_tap_coef) == k) begin
          shadow_taps[k*TAP_W +: TAP_W] <= solver_tap_data;
        end else if (port_tap_write && 32'(port_tap_coef) == k) begin
          shadow_taps[k*TAP_W +: TAP_W] <= port_wdata[TAP_W-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------- tap read select
  logic [TAP_W-1:0] active_word;
  logic [TAP_W-1:0] shadow_word;

  always_comb begin
    active_word = '0;
    shadow_word = '0;
    for (int k = 0; k < NCOEF; k++) begin
      if (32'(port_tap_coef) == k) begin
        active_word = active_taps[k*TAP_W +: TAP_W];
        shadow_word = shadow_taps[k*TAP_W +: TAP_W];
      end
    end
  end

  // ---------------------------------------------------- read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (port_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {28'd0, cfg_auto_swap, 3'd0};
      ADDR_STATUS:    read_value = {19'd0, solver_point, solver_errcode, sat_q,
                                    solver_error, solver_done, solver_busy};
      ADDR_NPOINTS:   read_value = {26'd0, cfg_npoints};
      ADDR_FSTART:    read_value = {8'd0, cfg_fstart};
      ADDR_FSTEP:     read_value = {8'd0, cfg_fstep};
      ADDR_BEAT:      read_value = {8'd0, cfg_beat};
      ADDR_LEVEL_HI:  read_value = {21'd0, cfg_level_hi};
      ADDR_LEVEL_LO:  read_value = {21'd0, cfg_level_lo};
      ADDR_CAP_DELAY: read_value = {16'd0, cfg_cap_delay};
      ADDR_PIVOT_MIN: read_value = cfg_pivot_min;
      default: begin
        if (tap_valid && port_addr[7:4] == ADDR_ACTIVE[7:4]) begin
          read_value = 32'(signed'(active_word));
        end else if (tap_window) begin
          read_value = 32'(signed'(shadow_word));
        end
      end
    endcase
  end

  // Read data is held until the next access, with no reset, so that a
  // reset never changes it under the front end's acknowledge.
  always_ff @(posedge access_clk) begin
    if (access) begin
      port_rdata <= read_value;
    end
  end

endmodule
