// ============================================================================
// iqc_divider_tb.sv : solver divider unit testbench
// ============================================================================
`timescale 1ns/1ps

module iqc_divider_tb;

  localparam int  RANDOM_RUNS = 400;
  localparam int  BURST_EDGES = 3000;
  localparam int  IDLE_EDGES  = 40;

  // ==========================================================================
  // Design and reference
  // ==========================================================================
  logic               clk = 1'b0;
  logic               rst_n;
  logic               start;
  logic signed [63:0] dividend;
  logic signed [32:0] divisor;
  logic               done;
  logic               overflow;
  logic signed [31:0] quotient;

  iqc_solver_divider dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (done),
    .overflow (overflow),
    .quotient (quotient)
  );

  iqc_divider_check u_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (done),
    .overflow (overflow),
    .quotient (quotient)
  );

  // Sample period from the design file, given by make
  real clock_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_ns))
      $fatal(1, "RULES FAIL divider: no +period_ns given");
    forever #(clock_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================
  int unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit coin();
    return rnd() % 2 == 1;
  endfunction

  function automatic logic [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  // A random value of a random bit length, so that small and large
  // magnitudes are both common
  function automatic logic [63:0] rnd_bits(input int most);
    int length;
    length = int'(rnd() % (most + 1));
    if (length == 0)
      return '0;
    return rnd64() & ((64'd1 << length) - 64'd1);
  endfunction

  // Operands of a quotient below 2^31, either sign
  task automatic quotient_operands(output logic [63:0] a, output logic [32:0] b);
    logic [32:0] b_mag;
    logic [63:0] q_mag;
    logic [63:0] a_mag;
    do
      b_mag = 33'(rnd_bits(32));
    while (b_mag == '0);
    if (rnd() % 16 == 0)
      b_mag = 33'h1_0000_0000;
    q_mag = rnd_bits(31);
    if (rnd() % 16 == 0)
      q_mag = 64'h7FFF_FFFF;
    a_mag = q_mag * {31'd0, b_mag} + (rnd64() % {31'd0, b_mag});
    a     = coin() ? -a_mag : a_mag;
    b     = (coin() || b_mag[32]) ? -b_mag : b_mag;
  endtask

  // Operands that overflow, zero divisors among them
  task automatic overflow_operands(output logic [63:0] a, output logic [32:0] b);
    logic [32:0] b_mag;
    logic [63:0] a_mag;
    b_mag = (rnd() % 4 == 0) ? '0 : 33'(rnd_bits(32));
    if (coin()) begin
      a_mag = ({31'd0, b_mag} << 31) + rnd_bits(40);
      if (a_mag[63])
        a_mag = 64'h8000_0000_0000_0000;
    end else begin
      a_mag = rnd64() | 64'h4000_0000_0000_0000;
      a_mag[63] = 1'b0;
      if (b_mag > 33'h0_7FFF_FFFF)
        b_mag = 33'(rnd_bits(30));
    end
    a = coin() ? -a_mag : a_mag;
    b = (coin() || b_mag[32]) ? -b_mag : b_mag;
  endtask

  task automatic random_operands(output logic [63:0] a, output logic [32:0] b);
    if (rnd() % 4 == 0)
      overflow_operands(a, b);
    else
      quotient_operands(a, b);
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================
  // Operands change every clock outside a start, so that a division must
  // take them at its start alone.
  bit scramble = 1'b1;

  always @(posedge clk) begin
    if (scramble) begin
      #1.0;
      if (start !== 1'b1) begin
        dividend = rnd64();
        divisor  = 33'(rnd64());
      end
    end
  end

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
    #1.0;
  endtask

  task automatic launch(input logic [63:0] a, input logic [32:0] b);
    start    = 1'b1;
    dividend = a;
    divisor  = b;
    clocks(1);
    start = 1'b0;
  endtask

  // Clocks from a start to its done, or a time-out
  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (done !== 1'b1 && waited < limit) begin
      clocks(1);
      waited++;
    end
  endtask

  task automatic divide(input logic [63:0] a, input logic [32:0] b, input int gap);
    launch(a, b);
    wait_done(40);
    clocks(gap);
  endtask

  // A second start after a clocks from the first, then both to their end
  task automatic restart(input bit first_overflows, input int after);
    logic [63:0] a;
    logic [32:0] b;
    if (first_overflows)
      overflow_operands(a, b);
    else
      quotient_operands(a, b);
    launch(a, b);
    clocks(after - 1);
    random_operands(a, b);
    launch(a, b);
    wait_done(40);
    clocks(int'(rnd() % 3));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int missing;

  task automatic verdict();
    missing = 0;
    for (int k = 1; k <= 34; k++)
      missing += int'(u_check.restart_after_quotient[k] == 0);
    for (int k = 1; k <= 2; k++)
      missing += int'(u_check.restart_after_overflow[k] == 0);
    if (u_check.errors == 0 && u_check.checks > 0 && u_check.quotient_writes > 0 && u_check.overflows > 0
        && missing == 0) begin
      $display("RULES PASS divider: %0d checks, %0d starts, %0d done pulses, %0d quotients, %0d overflows",
               u_check.checks, u_check.starts, u_check.dones, u_check.quotient_writes, u_check.overflows);
      $finish;
    end
    $display("RULES FAIL divider: %0d errors in %0d checks, %0d starts, %0d quotients, %0d restart states not reached",
             u_check.errors, u_check.checks, u_check.starts, u_check.quotient_writes, missing);
    $fatal(1, "divider rules");
  endtask

  initial begin
    logic [63:0] a;
    logic [32:0] b;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    start    = 1'b0;
    dividend = '0;
    divisor  = '0;
    rst_n    = 1'b0;
    clocks(3);
    rst_n = 1'b1;
    clocks(2);

    // boundaries of the quotient and of the operands' ranges
    divide(64'sd0, 33'sd0, IDLE_EDGES);
    divide(64'sd1, 33'sd0, 0);
    divide(-64'sd1, 33'sd0, 1);
    divide(64'sd0, 33'sd1, 1);
    divide(64'sd0, -33'sd1, 0);
    divide(64'sd7, 33'sd2, 1);
    divide(-64'sd7, 33'sd2, 1);
    divide(64'sd7, -33'sd2, 1);
    divide(-64'sd7, -33'sd2, 1);
    divide(64'sh0000_0000_7FFF_FFFF, 33'sd1, 1);
    divide(64'sh0000_0000_8000_0000, 33'sd1, 1);
    divide(-64'sh0000_0000_8000_0000, 33'sd1, 1);
    divide(64'sh7FFF_FFFF_7FFF_FFFF, 33'sh0_FFFF_FFFF, 1);
    divide(64'sh7FFF_FFFF_8000_0000, 33'sh0_FFFF_FFFF, 1);
    divide(64'sh7FFF_FFFF_FFFF_FFFF, -33'sh1_0000_0000, 1);
    divide(64'sh8000_0000_0000_0000, -33'sh1_0000_0000, 1);
    divide(64'sh8000_0000_0000_0000, 33'sh0_FFFF_FFFF, 0);
    divide(64'sh7FFF_FFFF_0000_0000, -33'sh1_0000_0000, 0);
    divide(64'sh0000_7FFF_FFFF_FFFF, 33'sh0_0001_0000, 0);
    divide(64'sh0000_8000_0000_0000, 33'sh0_0001_0000, 0);

    // random operands with gaps down to a start in the clock of done, and
    // idle gaps longer than a whole division
    repeat (RANDOM_RUNS) begin
      random_operands(a, b);
      divide(a, b, (rnd() % 6 == 0) ? IDLE_EDGES : int'(rnd() % 4));
    end

    // a restart in every state of a division: CHECK, each STEP, FINISH and
    // the clock of done
    for (int after = 1; after <= 34; after++)
      repeat (3)
        restart(1'b0, after);
    for (int after = 1; after <= 2; after++)
      repeat (3)
        restart(1'b1, after);

    // starts at random clocks
    repeat (BURST_EDGES) begin
      if (rnd() % 12 == 0) begin
        random_operands(a, b);
        launch(a, b);
      end else begin
        clocks(1);
      end
    end
    wait_done(40);
    clocks(2);

    // reset in the middle of a division, off the clock edge
    for (int after = 0; after < 36; after += 5) begin
      quotient_operands(a, b);
      launch(a, b);
      clocks(after);
      #2.1;
      rst_n = 1'b0;
      #(clock_ns * 2.0);
      rst_n = 1'b1;
      clocks(1);
      random_operands(a, b);
      divide(a, b, 1);
    end

    clocks(40);
    verdict();
  end

  initial begin
    #5ms;
    $display("RULES FAIL divider: time-out");
    $fatal(1, "time-out");
  end

endmodule
