// ============================================================================
// iqc_solver.sv : calibration sequencer and LDL solver
// ============================================================================
module iqc_solver
  import iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                   abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic                   bist_active,
  input  logic [5:0]             cfg_npoints,
  input  logic [PHASE_W-1:0]     cfg_fstart,
  input  logic [PHASE_W-1:0]     cfg_fstep,
  input  logic [PHASE_W-1:0]     cfg_beat,
  input  logic [LEVEL_W-1:0]     cfg_level_hi,
  input  logic [LEVEL_W-1:0]     cfg_level_lo,
  input  logic [31:0]            cfg_pivot_min,
  input  logic                   cfg_auto_swap,
  output logic                   gen_clk_en,
  output logic                   gen_sel,
  output logic                   gen_restart,
  output logic [PHASE_W-1:0]     gen_inc1,
  output logic [PHASE_W-1:0]     gen_inc2,
  output logic [LEVEL_W-1:0]     gen_level,
  output logic                   cap_start,
  output logic                   cap_pair,
  input  logic                   cap_done,
  output logic                   corr_clk_en,
  output logic                   corr_start,
  output logic                   corr_pair,
  output logic [PHASE_W-1:0]     corr_inc_b1,
  output logic [PHASE_W-1:0]     corr_inc_b2,
  input  logic                   corr_done,
  input  logic [31:0]            corr_result [4],
  output logic                   meas_men,
  output logic                   meas_wen,
  output logic                   meas_ren,
  output logic [7:0]             meas_addr,
  output logic [31:0]            meas_din,
  input  logic [31:0]            meas_dout,
  output logic                   norm_men,
  output logic                   norm_wen,
  output logic                   norm_ren,
  output logic [7:0]             norm_addr,
  output logic [31:0]            norm_din,
  input  logic [31:0]            norm_dout,
  output logic                   tap_we,
  output logic [3:0]             tap_index,
  output logic [TAP_W-1:0]       tap_data,
  output logic                   swap_req,
  output logic                   busy,
  output logic                   done,
  output logic                   error,
  output logic [3:0]             errcode,
  output logic [4:0]             point
);

  // ============================================================== constants
  localparam int ACC_WIDTH = 54;
  localparam logic [4:0] LAST_UNKNOWN = 5'(NCOEF - 1);

  // Normal-equation SRAM map. The W row and y, then z and t in place of y,
  // use the words above the errors, so M and v stay readable after a run.
  localparam logic [7:0] V_BASE = 8'd136;
  localparam logic [7:0] E_BASE = 8'd152;
  localparam logic [7:0] W_BASE = 8'd216;
  localparam logic [7:0] Y_BASE = 8'd232;

  // ================================================================= types
  typedef enum logic [4:0] {
    S_IDLE,
    S_MEAS,
    S_E_READ,
    S_E_DEN,
    S_E_REF,
    S_E_NUM,
    S_E_DIV,
    S_E_WAIT,
    S_T_INIT,
    S_T_WRITE,
    S_M_K,
    S_M_WRITE,
    S_V_K,
    S_V_FOLD,
    S_V_WRITE,
    S_L_COL,
    S_L_W,
    S_L_WWRITE,
    S_DOT_LOAD,
    S_DOT_MAC,
    S_DOT_DONE,
    S_L_WAIT,
    S_F_DIVISOR,
    S_F_WAIT,
    S_TAPS,
    S_SWAP,
    S_END
  } state_t;

  typedef enum logic [1:0] {
    DOT_COLUMN,
    DOT_FORWARD,
    DOT_BACKWARD
  } dot_t;

  typedef enum logic [2:0] {
    A_HOLD,
    A_RDATA,
    A_D1RE,
    A_D1IM,
    A_D2RE,
    A_D2IM,
    A_RE_WI,
    A_IM_WI
  } a_src_t;

  typedef enum logic [3:0] {
    B_HOLD,
    B_RDATA,
    B_NAR,
    B_R_RE,
    B_R_IM,
    B_D1RE,
    B_D1IM,
    B_RE_RDATA,
    B_IM_WJ
  } b_src_t;

  typedef enum logic [2:0] {
    DST_NONE,
    DST_VAL,
    DST_DIFF,
    DST_WI,
    DST_WJ,
    DST_ACC,
    DST_DIVISOR
  } dest_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_ADD,
    OP_SUB
  } op_t;

  // One entry per issued step. It follows its SRAM read and picks up the
  // registered read word three clocks after issue.
  typedef struct packed {
    logic       valid;
    logic       read;
    logic       meas;
    dest_t      dest;
    a_src_t     a_src;
    b_src_t     b_src;
    op_t        op;
    logic [1:0] part;
  } tag_t;

  // ============================================================ functions
  function automatic logic signed [11:0] sat12(input logic signed [63:0] x);
    if (x > 64'sd2047) begin
      return 12'sd2047;
    end else if (x < -64'sd2048) begin
      return -12'sd2048;
    end
    return x[11:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [63:0] x);
    if (x > 64'sd8388607) begin
      return 24'sd8388607;
    end else if (x < -64'sd8388608) begin
      return -24'sd8388608;
    end
    return x[23:0];
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [63:0] x);
    if (x > 64'sd2147483647) begin
      return 32'sh7fffffff;
    end else if (x < -64'sd2147483648) begin
      return 32'sh80000000;
    end
    return x[31:0];
  endfunction

  function automatic logic [7:0] tri_addr(input logic [4:0] row, input logic [4:0] col);
    logic [9:0] product;
    product = 10'(row) * 10'(row + 5'd1);
    return 8'(product >> 1) + 8'(col);
  endfunction

  function automatic logic [2:0] tap_of(input logic [4:0] index);
    if (index >= 5'(TAPS)) begin
      return 3'(index - 5'(TAPS));
    end
    return index[2:0];
  endfunction

  // a_re and a_im of unknown index from a table word {cos, sin}
  function automatic logic signed [23:0] a_re(input logic [23:0] word, input logic [4:0] index);
    if (index >= 5'(TAPS)) begin
      return 24'($signed(word[11:0]));
    end
    return 24'($signed(word[23:12]));
  endfunction

  function automatic logic signed [23:0] a_im(input logic [23:0] word, input logic [4:0] index);
    if (index >= 5'(TAPS)) begin
      return 24'($signed(word[23:12]));
    end
    return -24'($signed(word[11:0]));
  endfunction

  // ============================================================ registers
  state_t             state;
  dot_t               dot_mode;
  logic [2:0]         step;
  logic [4:0]         pt;
  logic [4:0]         ii;
  logic [4:0]         jj;
  logic [4:0]         kk;
  logic               which;
  logic [PHASE_W-1:0] inc_k;
  logic [PHASE_W-1:0] table_phase;

  logic [6:0]         issue_m;
  logic [5:0]         corr_m;
  logic               capture_ready;
  logic               corr_running;
  logic               corr_stale;
  logic               writing;
  logic [1:0]         write_count;

  tag_t               tag_q [4];
  logic [1:0]         op_q [2];

  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic signed [31:0] val;
  logic signed [23:0] diff_q [4];
  logic [23:0]        wi;
  logic [23:0]        wj;
  logic signed [32:0] divisor;
  logic signed [31:0] rdata_q;
  logic signed [11:0] taps_q [NCOEF];

  // ========================================================= combinational
  tag_t                       issue;
  logic                       pipe_empty;
  logic                       front_empty;
  logic                       interruptible;
  logic                       fail;
  logic [3:0]                 fail_code;
  logic [5:0]                 last_meas;
  logic [4:0]                 last_point;
  logic signed [ACC_WIDTH-1:0] acc;
  logic [31:0]                den_shifted;
  logic signed [31:0]         acc_q16;
  logic signed [23:0]         acc_q20;
  logic signed [31:0]         acc_q10;
  logic [4:0]                 dot_first;
  logic [4:0]                 dot_end;
  logic [7:0]                 dot_load_addr;
  logic [7:0]                 dot_a_addr;
  logic [7:0]                 dot_b_addr;
  logic [11:0]                table_value;
  logic [11:0]                table_sine;
  logic signed [11:0]         tap_next;

  logic                       acc_clear;
  logic                       div_start;
  logic signed [63:0]         div_dividend;
  logic                       div_done;
  logic                       div_overflow;
  logic signed [31:0]         div_quotient;
  logic                       val_clear;
  logic                       val_fold;
  logic                       divisor_from_den;
  logic                       divisor_from_acc;
  logic                       tap_capture;

  assign last_meas  = 6'({cfg_npoints, 1'b0} - 7'd1);
  assign last_point = 5'(cfg_npoints - 6'd1);

  assign front_empty = !(tag_q[0].valid || tag_q[1].valid || tag_q[2].valid || tag_q[3].valid);
  assign pipe_empty  = front_empty && op_q[0] == OP_NONE && op_q[1] == OP_NONE;

  // ------------------------------------------------------ accumulator views
  assign den_shifted = 32'(acc >>> 16);
  assign acc_q16     = sat32(64'(acc >>> 16));
  assign acc_q20     = sat24(64'(acc >>> 20));
  assign acc_q10     = 32'(acc >>> 10);

  // --------------------------------------------------------- table lookup
  // One table serves both reads: sine while which is low, cosine after.
  iqc_sine_table u_table (
    .phase (table_phase[23:14] + {1'b0, which, 8'h00}),
    .value (table_value)
  );

  // --------------------------------------------------- dot product ranges
  always_comb begin
    unique case (dot_mode)
      DOT_FORWARD: begin
        dot_first     = 5'd0;
        dot_end       = ii;
        dot_load_addr = V_BASE + 8'(ii);
        dot_a_addr    = tri_addr(ii, kk);
        dot_b_addr    = Y_BASE + 8'(kk);
      end
      DOT_BACKWARD: begin
        dot_first     = ii + 5'd1;
        dot_end       = 5'(NCOEF);
        dot_load_addr = Y_BASE + 8'(ii);
        dot_a_addr    = tri_addr(kk, ii);
        dot_b_addr    = Y_BASE + 8'(kk);
      end
      default: begin
        dot_first     = 5'd0;
        dot_end       = jj;
        dot_load_addr = tri_addr(ii, jj);
        dot_a_addr    = tri_addr(ii, kk);
        dot_b_addr    = W_BASE + 8'(kk);
      end
    endcase
  end

  // ------------------------------------------------------------ tap select
  always_comb begin
    tap_next = '0;
    for (int t = 0; t < NCOEF; t++) begin
      if (kk == 5'(t)) begin
        tap_next = taps_q[t];
      end
    end
  end

  // ================================================================ errors
  assign interruptible = !(state == S_IDLE || state == S_TAPS || state == S_SWAP || state == S_END);

  always_comb begin
    fail      = 1'b0;
    fail_code = ERR_NONE;
    if (interruptible) begin
      if (abort) begin
        fail      = 1'b1;
        fail_code = ERR_ABORT;
      end else if (bist_active) begin
        fail      = 1'b1;
        fail_code = ERR_BIST;
      end else begin
        unique case (state)
          S_E_REF: begin
            if (pipe_empty && den_shifted == 32'd0) begin
              fail      = 1'b1;
              fail_code = ERR_REF_ZERO;
            end
          end
          S_E_WAIT, S_L_WAIT, S_F_WAIT: begin
            if (div_done && div_overflow) begin
              fail      = 1'b1;
              fail_code = ERR_DIV_OVF;
            end
          end
          S_DOT_DONE: begin
            if (pipe_empty && dot_mode == DOT_COLUMN && ii == jj && acc_q16 < $signed(cfg_pivot_min)) begin
              fail      = 1'b1;
              fail_code = ERR_PIVOT;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // ========================================================= step issue
  always_comb begin
    issue            = '0;
    acc_clear        = 1'b0;
    div_start        = 1'b0;
    div_dividend     = 64'(acc) <<< 4;
    val_clear        = 1'b0;
    val_fold         = 1'b0;
    divisor_from_den = 1'b0;
    divisor_from_acc = 1'b0;
    tap_capture      = 1'b0;
    unique case (state)
      S_E_READ: begin
        issue.valid = 1'b1;
        issue.read  = 1'b1;
        issue.meas  = 1'b1;
        issue.dest  = step[0] ? DST_DIFF : DST_VAL;
        issue.part  = step[2:1];
      end
      S_E_DEN: begin
        acc_clear   = (step == 3'd0);
        issue.valid = 1'b1;
        issue.a_src = step[0] ? A_D1IM : A_D1RE;
        issue.b_src = step[0] ? B_D1IM : B_D1RE;
        issue.op    = OP_ADD;
      end
      S_E_REF: begin
        divisor_from_den = pipe_empty;
      end
      S_E_NUM: begin
        acc_clear   = (step == 3'd0);
        issue.valid = 1'b1;
        if (step[0]) begin
          issue.a_src = which ? A_D2RE : A_D2IM;
          issue.b_src = B_D1IM;
          issue.op    = which ? OP_SUB : OP_ADD;
        end else begin
          issue.a_src = which ? A_D2IM : A_D2RE;
          issue.b_src = B_D1RE;
          issue.op    = OP_ADD;
        end
      end
      S_E_DIV: begin
        div_start = pipe_empty;
      end
      S_T_INIT: begin
        acc_clear = 1'b1;
      end
      S_M_K: begin
        issue.valid = (step <= 3'd2);
        unique case (step)
          3'd0: begin
            issue.read = 1'b1;
            issue.meas = 1'b1;
            issue.dest = DST_WI;
          end
          3'd1: begin
            issue.read  = 1'b1;
            issue.meas  = 1'b1;
            issue.dest  = DST_WJ;
            issue.a_src = A_RE_WI;
            issue.b_src = B_RE_RDATA;
            issue.op    = OP_ADD;
          end
          default: begin
            issue.a_src = A_IM_WI;
            issue.b_src = B_IM_WJ;
            issue.op    = OP_ADD;
          end
        endcase
      end
      S_M_WRITE: begin
        acc_clear = pipe_empty;
        val_clear = 1'b1;
      end
      S_V_K: begin
        issue.valid = 1'b1;
        issue.read  = 1'b1;
        unique case (step)
          3'd0: begin
            issue.meas = 1'b1;
            issue.dest = DST_WI;
          end
          3'd1: begin
            issue.a_src = A_RE_WI;
            issue.b_src = B_R_RE;
            issue.op    = OP_ADD;
          end
          default: begin
            issue.a_src = A_IM_WI;
            issue.b_src = B_R_IM;
            issue.op    = OP_ADD;
          end
        endcase
      end
      S_V_FOLD: begin
        val_fold  = pipe_empty;
        acc_clear = pipe_empty;
      end
      S_V_WRITE: begin
        val_clear = 1'b1;
      end
      S_L_W: begin
        acc_clear   = (step == 3'd0);
        issue.valid = 1'b1;
        issue.read  = 1'b1;
        if (step[0]) begin
          issue.b_src = B_NAR;
          issue.op    = OP_ADD;
        end else begin
          issue.a_src = A_RDATA;
        end
      end
      S_DOT_LOAD: begin
        issue.valid = 1'b1;
        issue.read  = 1'b1;
        issue.dest  = DST_ACC;
      end
      S_DOT_MAC: begin
        issue.valid = (kk != dot_end);
        issue.read  = 1'b1;
        if (step[0]) begin
          issue.b_src = (dot_mode == DOT_COLUMN) ? B_RDATA : B_NAR;
          issue.op    = OP_SUB;
        end else begin
          issue.a_src = A_RDATA;
        end
      end
      S_DOT_DONE: begin
        if (pipe_empty) begin
          unique case (dot_mode)
            DOT_BACKWARD: begin
              tap_capture = 1'b1;
            end
            default: begin
              if (ii == jj) begin
                divisor_from_acc = 1'b1;
              end else begin
                div_start    = 1'b1;
                div_dividend = 64'(acc_q16) <<< 20;
              end
            end
          endcase
        end
      end
      S_F_DIVISOR: begin
        issue.valid  = (step <= 3'd1);
        issue.read   = 1'b1;
        issue.dest   = step[0] ? DST_VAL : DST_DIVISOR;
        div_start    = (step == 3'd2) && pipe_empty;
        div_dividend = 64'(val) <<< 20;
      end
      default: ;
    endcase
  end

  // ======================================================= step pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        tag_q[s] <= '0;
      end
      op_q[0] <= OP_NONE;
      op_q[1] <= OP_NONE;
    end else if (fail || state == S_IDLE) begin
      for (int s = 0; s < 4; s++) begin
        tag_q[s] <= '0;
      end
      op_q[0] <= OP_NONE;
      op_q[1] <= OP_NONE;
    end else begin
      tag_q[0] <= issue;
      tag_q[1] <= tag_q[0];
      tag_q[2] <= tag_q[1];
      tag_q[3] <= tag_q[2];
      op_q[0]  <= tag_q[3].valid ? tag_q[3].op : OP_NONE;
      op_q[1]  <= op_q[0];
    end
  end

  // =============================================================== datapath
  logic signed [32:0] diff_word;
  logic signed [23:0] rdata_re;
  logic signed [23:0] rdata_im;

  assign diff_word = 33'(val) - 33'(rdata_q);
  assign rdata_re  = sat24(64'(rdata_q) * 64'sd2 + 64'sd1048576);
  assign rdata_im  = sat24(64'(rdata_q) * 64'sd2);

  always_ff @(posedge clk) begin
    rdata_q <= tag_q[2].meas ? meas_dout : norm_dout;

    // operands
    if (tag_q[3].valid) begin
      unique case (tag_q[3].a_src)
        A_RDATA: mul_a <= rdata_q[23:0];
        A_D1RE:  mul_a <= diff_q[0];
        A_D1IM:  mul_a <= diff_q[1];
        A_D2RE:  mul_a <= diff_q[2];
        A_D2IM:  mul_a <= diff_q[3];
        A_RE_WI: mul_a <= a_re(wi, ii);
        A_IM_WI: mul_a <= a_im(wi, ii);
        default: ;
      endcase
      unique case (tag_q[3].b_src)
        B_RDATA:    mul_b <= rdata_q[23:0];
        B_NAR:      mul_b <= sat24(64'(rdata_q >>> 4));
        B_R_RE:     mul_b <= rdata_re;
        B_R_IM:     mul_b <= rdata_im;
        B_D1RE:     mul_b <= diff_q[0];
        B_D1IM:     mul_b <= diff_q[1];
        B_RE_RDATA: mul_b <= a_re(rdata_q[23:0], jj);
        B_IM_WJ:    mul_b <= a_im(wj, jj);
        default: ;
      endcase
    end

    // read destinations
    if (tag_q[3].valid) begin
      unique case (tag_q[3].dest)
        DST_DIFF: diff_q[tag_q[3].part] <= sat24(64'(diff_word >>> 8));
        DST_WI:   wi <= rdata_q[23:0];
        DST_WJ:   wj <= rdata_q[23:0];
        default: ;
      endcase
    end

    // working value
    if (tag_q[3].valid && tag_q[3].dest == DST_VAL) begin
      val <= rdata_q;
    end else if (val_clear) begin
      val <= '0;
    end else if (val_fold) begin
      val <= val + acc_q10;
    end

    // divisor
    if (tag_q[3].valid && tag_q[3].dest == DST_DIVISOR) begin
      divisor <= 33'(rdata_q);
    end else if (divisor_from_den) begin
      divisor <= {1'b0, den_shifted};
    end else if (divisor_from_acc) begin
      divisor <= 33'(acc_q16);
    end

    // taps
    for (int t = 0; t < NCOEF; t++) begin
      if (tap_capture && ii == 5'(t)) begin
        taps_q[t] <= sat12((64'(acc_q16) + 64'sd512) >>> 10);
      end
    end
  end

  // ------------------------------------------------------------------ MAC
  iqc_solver_mac #(
    .ACC_WIDTH (ACC_WIDTH)
  ) u_mac (
    .clk        (clk),
    .operand_a  (mul_a),
    .operand_b  (mul_b),
    .clear      (acc_clear),
    .load       (tag_q[3].valid && tag_q[3].dest == DST_ACC),
    .load_value (rdata_q),
    .add        (op_q[1] == OP_ADD),
    .subtract   (op_q[1] == OP_SUB),
    .acc        (acc)
  );

  // -------------------------------------------------------------- divider
  iqc_solver_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start && !fail),
    .dividend (div_dividend),
    .divisor  (divisor),
    .done     (div_done),
    .overflow (div_overflow),
    .quotient (div_quotient)
  );

  // ============================================================ sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      dot_mode      <= DOT_COLUMN;
      step          <= '0;
      pt            <= '0;
      ii            <= '0;
      jj            <= '0;
      kk            <= '0;
      which         <= 1'b0;
      inc_k         <= '0;
      table_phase   <= '0;
      table_sine    <= '0;
      issue_m       <= '0;
      corr_m        <= '0;
      capture_ready <= 1'b0;
      corr_running  <= 1'b0;
      corr_stale    <= 1'b0;
      writing       <= 1'b0;
      write_count   <= '0;
      gen_clk_en    <= 1'b0;
      gen_sel       <= 1'b0;
      gen_restart   <= 1'b0;
      gen_inc1      <= '0;
      gen_inc2      <= '0;
      gen_level     <= '0;
      cap_start     <= 1'b0;
      cap_pair      <= 1'b0;
      corr_clk_en   <= 1'b0;
      corr_start    <= 1'b0;
      corr_pair     <= 1'b0;
      corr_inc_b1   <= '0;
      corr_inc_b2   <= '0;
      meas_men      <= 1'b0;
      meas_wen      <= 1'b0;
      meas_ren      <= 1'b0;
      meas_addr     <= '0;
      meas_din      <= '0;
      norm_men      <= 1'b0;
      norm_wen      <= 1'b0;
      norm_ren      <= 1'b0;
      norm_addr     <= '0;
      norm_din      <= '0;
      tap_we        <= 1'b0;
      tap_index     <= '0;
      tap_data      <= '0;
      swap_req      <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      error         <= 1'b0;
      errcode       <= ERR_NONE;
      point         <= '0;
    end else begin
      gen_restart <= 1'b0;
      cap_start   <= 1'b0;
      corr_start  <= 1'b0;
      meas_men    <= 1'b0;
      meas_wen    <= 1'b0;
      meas_ren    <= 1'b0;
      norm_men    <= 1'b0;
      norm_wen    <= 1'b0;
      norm_ren    <= 1'b0;
      tap_we      <= 1'b0;
      swap_req    <= 1'b0;

      // ---------------------------------------------------- step reads
      if (issue.valid && issue.read) begin
        if (issue.meas) begin
          meas_men <= 1'b1;
          meas_ren <= 1'b1;
        end else begin
          norm_men <= 1'b1;
          norm_ren <= 1'b1;
        end
      end

      if (fail) begin
        // ------------------------------------------------- error ending
        // A correlation left running finishes when the clock returns, so
        // its done pulse is marked stale and dropped.
        state        <= S_IDLE;
        busy         <= 1'b0;
        error        <= 1'b1;
        errcode      <= fail_code;
        gen_clk_en   <= 1'b0;
        gen_sel      <= 1'b0;
        corr_clk_en  <= 1'b0;
        corr_stale   <= corr_stale || (corr_running && !corr_done);
        corr_running <= 1'b0;
        writing      <= 1'b0;
        meas_men     <= 1'b0;
        meas_ren     <= 1'b0;
        norm_men     <= 1'b0;
        norm_ren     <= 1'b0;
      end else begin
        unique case (state)
          // ---------------------------------------------------- idle
          S_IDLE: begin
            if (start) begin
              done    <= 1'b0;
              error   <= 1'b0;
              errcode <= ERR_NONE;
              if (cfg_npoints < 6'(TAPS) || cfg_npoints > 6'(MAX_POINTS)) begin
                error   <= 1'b1;
                errcode <= ERR_POINTS;
              end else if (bist_active) begin
                error   <= 1'b1;
                errcode <= ERR_BIST;
              end else begin
                state         <= S_MEAS;
                busy          <= 1'b1;
                gen_clk_en    <= 1'b1;
                corr_clk_en   <= 1'b1;
                gen_sel       <= 1'b1;
                gen_restart   <= 1'b1;
                gen_inc1      <= cfg_fstart;
                gen_inc2      <= cfg_fstart + cfg_beat;
                gen_level     <= cfg_level_hi;
                cap_start     <= 1'b1;
                cap_pair      <= 1'b0;
                point         <= '0;
                issue_m       <= 7'd1;
                capture_ready <= 1'b0;
                corr_running  <= 1'b0;
                writing       <= 1'b0;
              end
            end
          end

          // ---------------------------------------------- measurements
          S_MEAS: begin
            if (cap_done) begin
              capture_ready <= 1'b1;
            end

            if (capture_ready && !corr_running && !corr_stale && !writing) begin
              capture_ready <= 1'b0;
              corr_start    <= 1'b1;
              corr_pair     <= cap_pair;
              corr_inc_b1   <= cfg_beat;
              corr_inc_b2   <= gen_inc1 << 1;
              corr_m        <= 6'(issue_m - 7'd1);
              corr_running  <= 1'b1;
              if (issue_m <= 7'(last_meas)) begin
                gen_restart <= 1'b1;
                cap_start   <= 1'b1;
                cap_pair    <= issue_m[0];
                issue_m     <= issue_m + 7'd1;
                point       <= issue_m[5:1];
                if (issue_m[0]) begin
                  gen_level <= cfg_level_lo;
                end else begin
                  gen_level <= cfg_level_hi;
                  gen_inc1  <= gen_inc1 + cfg_fstep;
                  gen_inc2  <= gen_inc1 + cfg_fstep + cfg_beat;
                end
              end
            end

            if (corr_done) begin
              if (corr_stale) begin
                corr_stale <= 1'b0;
              end else if (corr_running) begin
                corr_running <= 1'b0;
                writing      <= 1'b1;
                write_count  <= '0;
              end
            end

            if (writing) begin
              meas_men    <= 1'b1;
              meas_wen    <= 1'b1;
              meas_addr   <= {corr_m, write_count};
              meas_din    <= corr_result[write_count];
              write_count <= write_count + 2'd1;
              if (write_count == 2'd3) begin
                writing <= 1'b0;
                if (corr_m == last_meas) begin
                  state <= S_E_READ;
                  step  <= '0;
                  pt    <= '0;
                end
              end
            end
          end

          // ------------------------------------------ error per point
          S_E_READ: begin
            meas_addr <= {pt, step[0], step[2:1]};
            step      <= step + 3'd1;
            if (step == 3'd7) begin
              state <= S_E_DEN;
              step  <= '0;
            end
          end

          S_E_DEN: begin
            step <= step + 3'd1;
            if (step == 3'd1) begin
              state <= S_E_REF;
              step  <= '0;
            end
          end

          S_E_REF: begin
            if (pipe_empty) begin
              state <= S_E_NUM;
              which <= 1'b0;
            end
          end

          S_E_NUM: begin
            step <= step + 3'd1;
            if (step == 3'd1) begin
              state <= S_E_DIV;
              step  <= '0;
            end
          end

          S_E_DIV: begin
            if (pipe_empty) begin
              state <= S_E_WAIT;
            end
          end

          S_E_WAIT: begin
            if (div_done) begin
              norm_men  <= 1'b1;
              norm_wen  <= 1'b1;
              norm_addr <= E_BASE + {2'b00, pt, which};
              norm_din  <= div_quotient;
              if (!which) begin
                which <= 1'b1;
                state <= S_E_NUM;
              end else if (pt == last_point) begin
                state <= S_T_INIT;
                pt    <= '0;
                inc_k <= cfg_fstart;
              end else begin
                pt    <= pt + 5'd1;
                state <= S_E_READ;
              end
            end
          end

          // ------------------------------------------ table of a rows
          S_T_INIT: begin
            table_phase <= -(inc_k << 1);
            step        <= '0;
            which       <= 1'b0;
            state       <= S_T_WRITE;
          end

          S_T_WRITE: begin
            which <= !which;
            if (!which) begin
              table_sine <= table_value;
            end else begin
              meas_men    <= 1'b1;
              meas_wen    <= 1'b1;
              meas_addr   <= {pt, step};
              meas_din    <= {8'd0, table_value, table_sine};
              table_phase <= table_phase + inc_k;
              step        <= step + 3'd1;
            end
            if (which && step == 3'(TAPS - 1)) begin
              if (pt == last_point) begin
                state <= S_M_K;
                pt    <= '0;
                ii    <= '0;
                jj    <= '0;
                step  <= '0;
              end else begin
                pt    <= pt + 5'd1;
                inc_k <= inc_k + cfg_fstep;
                state <= S_T_INIT;
              end
            end
          end

          // --------------------------------------------- normal matrix
          // The accumulator is clear on entry for every entry (i, j).
          S_M_K: begin
            if (step == 3'd0) begin
              meas_addr <= {pt, tap_of(ii)};
            end else if (step == 3'd1) begin
              meas_addr <= {pt, tap_of(jj)};
            end
            step <= step + 3'd1;
            if (step == 3'd2) begin
              step <= '0;
              pt   <= pt + 5'd1;
              if (pt == last_point) begin
                state <= S_M_WRITE;
              end
            end
          end

          S_M_WRITE: begin
            if (pipe_empty) begin
              norm_men  <= 1'b1;
              norm_wen  <= 1'b1;
              norm_addr <= tri_addr(ii, jj);
              norm_din  <= 32'(acc);
              pt        <= '0;
              step      <= '0;
              if (jj != ii) begin
                jj    <= jj + 5'd1;
                state <= S_M_K;
              end else if (ii != LAST_UNKNOWN) begin
                ii    <= ii + 5'd1;
                jj    <= '0;
                state <= S_M_K;
              end else begin
                ii    <= '0;
                state <= S_V_K;
              end
            end
          end

          // ---------------------------------------- right-hand side
          S_V_K: begin
            if (step == 3'd0) begin
              meas_addr <= {pt, tap_of(ii)};
            end else begin
              norm_addr <= E_BASE + {2'b00, pt, step[1]};
            end
            step <= step + 3'd1;
            if (step == 3'd2) begin
              step  <= '0;
              state <= S_V_FOLD;
            end
          end

          S_V_FOLD: begin
            if (pipe_empty) begin
              pt <= pt + 5'd1;
              if (pt == last_point) begin
                state <= S_V_WRITE;
              end else begin
                state <= S_V_K;
              end
            end
          end

          S_V_WRITE: begin
            norm_men  <= 1'b1;
            norm_wen  <= 1'b1;
            norm_addr <= V_BASE + 8'(ii);
            norm_din  <= val;
            pt        <= '0;
            if (ii != LAST_UNKNOWN) begin
              ii    <= ii + 5'd1;
              state <= S_V_K;
            end else begin
              jj    <= '0;
              state <= S_L_COL;
            end
          end

          // ------------------------------------------ LDL factorization
          S_L_COL: begin
            ii       <= jj;
            kk       <= '0;
            step     <= '0;
            dot_mode <= DOT_COLUMN;
            if (jj == 5'd0) begin
              state <= S_DOT_LOAD;
            end else begin
              state <= S_L_W;
            end
          end

          S_L_W: begin
            norm_addr <= step[0] ? tri_addr(kk, kk) : tri_addr(jj, kk);
            step      <= step + 3'd1;
            if (step == 3'd1) begin
              step  <= '0;
              state <= S_L_WWRITE;
            end
          end

          S_L_WWRITE: begin
            if (pipe_empty) begin
              norm_men  <= 1'b1;
              norm_wen  <= 1'b1;
              norm_addr <= W_BASE + 8'(kk);
              norm_din  <= 32'(acc_q20);
              if (kk == jj - 5'd1) begin
                state <= S_DOT_LOAD;
              end else begin
                kk    <= kk + 5'd1;
                state <= S_L_W;
              end
            end
          end

          // ------------------------------------------------ dot products
          S_DOT_LOAD: begin
            norm_addr <= dot_load_addr;
            kk        <= dot_first;
            step      <= '0;
            state     <= S_DOT_MAC;
          end

          S_DOT_MAC: begin
            if (kk == dot_end) begin
              state <= S_DOT_DONE;
            end else begin
              norm_addr <= step[0] ? dot_b_addr : dot_a_addr;
              step      <= step + 3'd1;
              if (step[0]) begin
                step <= '0;
                kk   <= kk + 5'd1;
              end
            end
          end

          S_DOT_DONE: begin
            if (pipe_empty) begin
              unique case (dot_mode)
                DOT_FORWARD: begin
                  norm_men  <= 1'b1;
                  norm_wen  <= 1'b1;
                  norm_addr <= Y_BASE + 8'(ii);
                  norm_din  <= acc_q16;
                  step      <= '0;
                  if (ii == LAST_UNKNOWN) begin
                    ii    <= '0;
                    state <= S_F_DIVISOR;
                  end else begin
                    ii    <= ii + 5'd1;
                    state <= S_DOT_LOAD;
                  end
                end
                DOT_BACKWARD: begin
                  norm_men  <= 1'b1;
                  norm_wen  <= 1'b1;
                  norm_addr <= Y_BASE + 8'(ii);
                  norm_din  <= acc_q16;
                  if (ii == 5'd0) begin
                    kk    <= '0;
                    state <= S_TAPS;
                  end else begin
                    ii    <= ii - 5'd1;
                    state <= S_DOT_LOAD;
                  end
                end
                default: begin
                  if (ii == jj) begin
                    norm_men  <= 1'b1;
                    norm_wen  <= 1'b1;
                    norm_addr <= tri_addr(jj, jj);
                    norm_din  <= acc_q16;
                    if (jj == LAST_UNKNOWN) begin
                      ii       <= '0;
                      dot_mode <= DOT_FORWARD;
                    end else begin
                      ii <= jj + 5'd1;
                    end
                    state <= S_DOT_LOAD;
                  end else begin
                    state <= S_L_WAIT;
                  end
                end
              endcase
            end
          end

          S_L_WAIT: begin
            if (div_done) begin
              norm_men  <= 1'b1;
              norm_wen  <= 1'b1;
              norm_addr <= tri_addr(ii, jj);
              norm_din  <= 32'(sat24(64'(div_quotient)));
              if (ii == LAST_UNKNOWN) begin
                jj    <= jj + 5'd1;
                state <= S_L_COL;
              end else begin
                ii    <= ii + 5'd1;
                state <= S_DOT_LOAD;
              end
            end
          end

          // ------------------------------------ forward and diagonal
          S_F_DIVISOR: begin
            if (step == 3'd0) begin
              norm_addr <= tri_addr(ii, ii);
              step      <= 3'd1;
            end else if (step == 3'd1) begin
              norm_addr <= Y_BASE + 8'(ii);
              step      <= 3'd2;
            end else if (pipe_empty) begin
              state <= S_F_WAIT;
            end
          end

          S_F_WAIT: begin
            if (div_done) begin
              norm_men  <= 1'b1;
              norm_wen  <= 1'b1;
              norm_addr <= Y_BASE + 8'(ii);
              norm_din  <= div_quotient;
              step      <= '0;
              if (ii == LAST_UNKNOWN) begin
                dot_mode <= DOT_BACKWARD;
                state    <= S_DOT_LOAD;
              end else begin
                ii    <= ii + 5'd1;
                state <= S_F_DIVISOR;
              end
            end
          end

          // -------------------------------------------- taps and ending
          S_TAPS: begin
            tap_we    <= 1'b1;
            tap_index <= {kk >= 5'(TAPS), tap_of(kk)};
            tap_data  <= tap_next;
            kk        <= kk + 5'd1;
            if (kk == LAST_UNKNOWN) begin
              state <= S_SWAP;
            end
          end

          S_SWAP: begin
            swap_req <= cfg_auto_swap;
            state    <= S_END;
          end

          S_END: begin
            state       <= S_IDLE;
            busy        <= 1'b0;
            done        <= 1'b1;
            gen_clk_en  <= 1'b0;
            gen_sel     <= 1'b0;
            corr_clk_en <= 1'b0;
          end

          default: state <= S_IDLE;
        endcase
      end
    end
  end

endmodule
