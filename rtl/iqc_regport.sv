// ============================================================================
// iqc_regport.sv : register port front end on the control clock
// ============================================================================
module iqc_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        port_req,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  // ---------------------------------------------------- acknowledge sync
  // Only the sample-domain reset clears this synchronizer. Through a
  // control-domain reset it keeps following port_ack, so that no request is
  // taken before the sample side has dropped its acknowledge.
  logic ack_sync;

  iqc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (sample_rst_n),
    .d     (port_ack),
    .q     (ack_sync)
  );

  // ------------------------------------------------------------ handshake
  // The request is withdrawn while the sample domain is in reset and taken
  // again once it is out, because its acknowledge has not come back.
  logic req_rst_n;
  logic accept;
  logic complete;

  assign req_rst_n = rst_n & sample_rst_n;
  assign accept    = reg_req && !port_req && !reg_ack && !ack_sync;
  assign complete  = port_req && ack_sync;

  always_ff @(posedge clk or negedge req_rst_n) begin
    if (!req_rst_n) begin
      port_req <= 1'b0;
    end else if (accept) begin
      port_req <= 1'b1;
    end else if (complete) begin
      port_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (complete) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------- holding registers
  // No reset, so that a reset of either domain never changes a value that
  // the other domain may be sampling.
  always_ff @(posedge clk) begin
    if (accept) begin
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      reg_rdata <= port_rdata;
    end
  end

endmodule
