// ============================================================================
// lockstep_top.sv    release 1.5 checked against release 1.4
// ============================================================================

`timescale 1ns/1ps

module fayette_lin
  import fayette_lin_pkg::*;
(
  // ---------------------------------------------------------------- clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // ---------------------------------------------------------------- pixel stream
  input  logic                   pix_tvalid,
  output logic                   pix_tready,
  input  logic [PIX_W-1:0]       pix_tdata,
  input  logic [TUSER_W-1:0]     pix_tuser,
  input  logic                   pix_tlast,

  // ---------------------------------------------------------------- calibration stream
  input  logic                   cal_tvalid,
  output logic                   cal_tready,
  input  logic [CAL_W-1:0]       cal_tdata,
  input  logic [TUSER_W-1:0]     cal_tuser,
  input  logic                   cal_tlast,

  // ---------------------------------------------------------------- result stream
  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic [OUT_W-1:0]       out_tdata,
  output logic [TUSER_W-1:0]     out_tuser,
  output logic                   out_tlast,

  // ---------------------------------------------------------------- register bus
  input  logic                   csr_awvalid,
  output logic                   csr_awready,
  input  logic [CSR_ADDR_W-1:0]  csr_awaddr,
  input  logic                   csr_wvalid,
  output logic                   csr_wready,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  input  logic [3:0]             csr_wstrb,
  output logic                   csr_bvalid,
  input  logic                   csr_bready,
  output logic [1:0]             csr_bresp,
  input  logic                   csr_arvalid,
  output logic                   csr_arready,
  input  logic [CSR_ADDR_W-1:0]  csr_araddr,
  output logic                   csr_rvalid,
  input  logic                   csr_rready,
  output logic [CSR_DATA_W-1:0]  csr_rdata,
  output logic [1:0]             csr_rresp,

  // ---------------------------------------------------------------- sheet alignment
  input  logic                   galvo_valid,
  input  logic [2:0]             galvo_head,
  input  logic [15:0]            galvo_position,
  output logic [HEADS-1:0]       line_trigger,

  // ---------------------------------------------------------------- scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Designs
  // ==========================================================================

  // ---------------------------------------------------------------- release 1.4 outputs
  logic                   r14_pix_tready;
  logic                   r14_cal_tready;
  logic                   r14_out_tvalid;
  logic [OUT_W-1:0]       r14_out_tdata;
  logic [TUSER_W-1:0]     r14_out_tuser;
  logic                   r14_out_tlast;
  logic                   r14_csr_awready;
  logic                   r14_csr_wready;
  logic                   r14_csr_bvalid;
  logic [1:0]             r14_csr_bresp;
  logic                   r14_csr_arready;
  logic                   r14_csr_rvalid;
  logic [CSR_DATA_W-1:0]  r14_csr_rdata;
  logic [1:0]             r14_csr_rresp;
  logic [HEADS-1:0]       r14_line_trigger;
  logic [SCAN_CHAINS-1:0] r14_scan_out;

  // ---------------------------------------------------------------- release 1.4, reference
  fayette_lin_r14 u_r14 (
    .*,
    .pix_tready   (r14_pix_tready),
    .cal_tready   (r14_cal_tready),
    .out_tvalid   (r14_out_tvalid),
    .out_tdata    (r14_out_tdata),
    .out_tuser    (r14_out_tuser),
    .out_tlast    (r14_out_tlast),
    .csr_awready  (r14_csr_awready),
    .csr_wready   (r14_csr_wready),
    .csr_bvalid   (r14_csr_bvalid),
    .csr_bresp    (r14_csr_bresp),
    .csr_arready  (r14_csr_arready),
    .csr_rvalid   (r14_csr_rvalid),
    .csr_rdata    (r14_csr_rdata),
    .csr_rresp    (r14_csr_rresp),
    .line_trigger (r14_line_trigger),
    .scan_out     (r14_scan_out)
  );

  // ---------------------------------------------------------------- release 1.5, drives the ports
  fayette_lin_r15 u_r15 (.*);

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int WIDEST       = 256;
  localparam int REPORT_LIMIT = 10;

  typedef logic [WIDEST-1:0] word_t;

  bit          core_reset_seen = 1'b0;
  bit          cfg_reset_seen  = 1'b0;
  int unsigned core_cycles     = 0;
  int unsigned cfg_cycles      = 0;
  int unsigned differences     = 0;
  realtime     core_first_ns   = 0.0;
  realtime     cfg_first_ns    = 0.0;

  // ---------------------------------------------------------------- counts by port
  int unsigned unknown       [string];
  int unsigned differ        [string];
  int unsigned differ_valid  [string];
  realtime     differ_first  [string];
  realtime     differ_last   [string];

  // Only the first differences of a port are reported, and every one is
  // counted. A data port's valid is release 1.4's, and 1 for the others.
  function automatic void compare(input string port, input word_t reference, input word_t value,
                                  input logic valid = 1'b1);
    if ($isunknown(value)) unknown[port] = unknown.exists(port) ? unknown[port] + 1 : 1;
    if (value === reference) return;
    differences++;
    if (!differ.exists(port)) begin
      differ[port]       = 0;
      differ_valid[port] = 0;
      differ_first[port] = $realtime;
    end
    differ[port]++;
    if (valid !== 1'b0) differ_valid[port]++;
    differ_last[port] = $realtime;
    if (differ[port] <= REPORT_LIMIT)
      $error("lockstep: %s differs at %0.3f ns, release 1.4 %0h, release 1.5 %0h", port, $realtime, reference, value);
    if (differ[port] == REPORT_LIMIT)
      $display("lockstep: further differences of %s are counted only", port);
  endfunction

  // ---------------------------------------------------------------- core_clk outputs
  // The values are those before the edge, because the bench drives its
  // inputs and resets a fraction of the period after it
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end else if (core_rst_n === 1'b1 && core_reset_seen && cfg_reset_seen) begin
      if (core_cycles == 0) core_first_ns = $realtime;
      core_cycles++;
      compare("pix_tready",   r14_pix_tready,   pix_tready);
      compare("cal_tready",   r14_cal_tready,   cal_tready);
      compare("out_tvalid",   r14_out_tvalid,   out_tvalid);
      compare("out_tdata",    r14_out_tdata,    out_tdata,  r14_out_tvalid);
      compare("out_tuser",    r14_out_tuser,    out_tuser,  r14_out_tvalid);
      compare("out_tlast",    r14_out_tlast,    out_tlast,  r14_out_tvalid);
      compare("line_trigger", r14_line_trigger, line_trigger);
      compare("scan_out",     r14_scan_out,     scan_out);
    end
  end

  // ---------------------------------------------------------------- cfg_clk outputs
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_reset_seen = 1'b1;
    end else if (cfg_rst_n === 1'b1 && core_reset_seen && cfg_reset_seen) begin
      if (cfg_cycles == 0) cfg_first_ns = $realtime;
      cfg_cycles++;
      compare("csr_awready",  r14_csr_awready,  csr_awready);
      compare("csr_wready",   r14_csr_wready,   csr_wready);
      compare("csr_bvalid",   r14_csr_bvalid,   csr_bvalid);
      compare("csr_bresp",    r14_csr_bresp,    csr_bresp,  r14_csr_bvalid);
      compare("csr_arready",  r14_csr_arready,  csr_arready);
      compare("csr_rvalid",   r14_csr_rvalid,   csr_rvalid);
      compare("csr_rdata",    r14_csr_rdata,    csr_rdata,  r14_csr_rvalid);
      compare("csr_rresp",    r14_csr_rresp,    csr_rresp,  r14_csr_rvalid);
    end
  end

  // ---------------------------------------------------------------- summary
  // X against X passes, so the cycles with X on a port are listed too
  final begin
    $display("lockstep: core outputs compared from %0.3f ns, cfg outputs from %0.3f ns", core_first_ns, cfg_first_ns);
    foreach (unknown[port])
      $display("lockstep: X on %s in %0d cycles of release 1.5", port, unknown[port]);
    foreach (differ[port])
      $display("lockstep: %s differs in %0d cycles, %0d of them with its valid high, from %0.3f to %0.3f ns",
               port, differ[port], differ_valid[port], differ_first[port], differ_last[port]);
    $display("lockstep: %0d core cycles and %0d cfg cycles compared, %0d differences",
             core_cycles, cfg_cycles, differences);
  end

endmodule
