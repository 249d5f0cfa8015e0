// ============================================================================
// iqc_capture.sv : detector capture into the ping-pong SRAM pairs
// ============================================================================
module iqc_capture
  import iqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [11:0] det_data,
  input  logic [15:0] cap_delay,
  input  logic        start,
  input  logic        pair,
  output logic        done,

  input  logic        rd_en,
  input  logic        rd_pair,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,

  output logic        sram_men  [4],
  output logic        sram_wen  [4],
  output logic        sram_ren  [4],
  output logic [8:0]  sram_addr [4],
  output logic [31:0] sram_din  [4],
  input  logic [31:0] sram_dout [4]
);

  // ---------------------------------------------------------- clock gate
  logic       waiting;
  logic       take;
  logic       last_write;
  logic       read_valid [3];
  logic       request_held;
  logic       unit_enable;
  logic       unit_clk;

  always_comb begin
    request_held = 1'b0;
    for (int k = 0; k < 4; k++) begin
      request_held |= sram_men[k];
    end
  end

  assign unit_enable = start | waiting | take | last_write | done
                     | rd_en | request_held | read_valid[2];

  iqc_clock_gate u_cg (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gclk        (unit_clk)
  );

  // ------------------------------------------------------ detector input
  // det_q can hold an old sample outside a capture. Only a take reads it,
  // and waiting keeps the gate open at the edge before the first take.
  logic [11:0] det_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_q <= '0;
    end else begin
      det_q <= det_data;
    end
  end

  // ----------------------------------------------------- delay and count
  // The counter is loaded with cap_delay + 1 at the start edge s, so the
  // first sample is taken into det_q at edge s + 2 + cap_delay. After every
  // edge that takes sample j, take is high and index holds j.
  logic [16:0] delay_count;
  logic        pair_q;
  logic [10:0] index;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      delay_count <= '0;
      take        <= 1'b0;
      pair_q      <= 1'b0;
      index       <= '0;
    end else if (start) begin
      waiting     <= 1'b1;
      delay_count <= {1'b0, cap_delay} + 17'd1;
      take        <= 1'b0;
      pair_q      <= pair;
      index       <= '0;
    end else if (waiting) begin
      if (delay_count == '0) begin
        waiting <= 1'b0;
        take    <= 1'b1;
      end else begin
        delay_count <= delay_count - 17'd1;
      end
    end else if (take) begin
      index <= index + 11'd1;
      if (index == 11'(CAP_SAMPLES - 1)) begin
        take <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------- packing
  logic [11:0] even_sample;
  logic        write_now;
  logic [1:0]  write_sram;

  always_ff @(posedge unit_clk) begin
    if (take && !index[0]) begin
      even_sample <= det_q;
    end
  end

  assign write_now  = take & index[0];
  assign write_sram = {pair_q, index[10]};

  // ------------------------------------------------------ SRAM requests
  // Writes win over reads. The sequencer never correlates the pair that
  // is being filled, so a read is only lost if that rule is broken.
  logic [1:0]  read_sram;
  logic [31:0] write_word;

  assign read_sram  = {rd_pair, rd_addr[9]};
  assign write_word = {4'b0, det_q, 4'b0, even_sample};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sram_men[k]  <= 1'b0;
        sram_wen[k]  <= 1'b0;
        sram_ren[k]  <= 1'b0;
        sram_addr[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write_now && write_sram == 2'(k)) begin
          sram_men[k]  <= 1'b1;
          sram_wen[k]  <= 1'b1;
          sram_ren[k]  <= 1'b0;
          sram_addr[k] <= index[9:1];
        end else if (rd_en && read_sram == 2'(k)) begin
          sram_men[k]  <= 1'b1;
          sram_wen[k]  <= 1'b0;
          sram_ren[k]  <= 1'b1;
          sram_addr[k] <= rd_addr[8:0];
        end else begin
          sram_men[k]  <= 1'b0;
          sram_wen[k]  <= 1'b0;
          sram_ren[k]  <= 1'b0;
        end
      end
    end
  end

  // One data register serves the four SRAMs, since only writes use it
  logic [31:0] din_q;

  always_ff @(posedge unit_clk) begin
    if (write_now) begin
      din_q <= write_word;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sram_din[k] = din_q;
    end
  end

  // ----------------------------------------------------------------- done
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      last_write <= take & (index == 11'(CAP_SAMPLES - 1)) & ~start;
      done       <= last_write & ~start;
    end
  end

  // ------------------------------------------------------------ read path
  // A read that rd_en requests at edge r is taken by the SRAM at r + 1,
  // reaches the wrapper's read register at r + 2 and rd_data at r + 3.
  // rd_data then holds until the next read returns. The valid pipeline is
  // on the free clock because read_valid[0] must fall in the clock after a
  // read, when the gate may be closed.
  logic [1:0] read_select [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        read_valid[k]  <= 1'b0;
        read_select[k] <= '0;
      end
    end else begin
      read_valid[0]  <= rd_en & ~(write_now & (write_sram == read_sram));
      read_select[0] <= read_sram;
      for (int k = 1; k < 3; k++) begin
        read_valid[k]  <= read_valid[k-1];
        read_select[k] <= read_select[k-1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_valid[2]) begin
      rd_data <= sram_dout[read_select[2]];
    end
  end

endmodule
