// ============================================================================
// reset_xcheck_tb.sv    control outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  import fayette_lin_pkg::*;

  localparam real PERIOD_NS       = 0.678;
  localparam real DRIVE_NS        = PERIOD_NS / 8.0;
  localparam int  CORE_RESET_MIN  = 4;
  localparam int  CFG_RESET_MIN   = 2;
  localparam int  CORE_TREE_DEPTH = 3;
  localparam int  CFG_TREE_DEPTH  = 2;
  localparam int  QUIET_CYCLES    = 32;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                   core_clk       = 1'b0;
  logic                   core_rst_n     = 1'b0;
  logic                   cfg_clk        = 1'b0;
  logic                   cfg_rst_n      = 1'b0;

  logic                   pix_tvalid     = 1'b1;
  logic                   pix_tready;
  logic [PIX_W-1:0]       pix_tdata      = 'x;
  logic [TUSER_W-1:0]     pix_tuser      = 'x;
  logic                   pix_tlast      = 1'bx;

  logic                   cal_tvalid     = 1'b1;
  logic                   cal_tready;
  logic [CAL_W-1:0]       cal_tdata      = 'x;
  logic [TUSER_W-1:0]     cal_tuser      = 'x;
  logic                   cal_tlast      = 1'bx;

  logic                   out_tvalid;
  logic                   out_tready     = 1'b1;
  logic [OUT_W-1:0]       out_tdata;
  logic [TUSER_W-1:0]     out_tuser;
  logic                   out_tlast;

  logic                   csr_awvalid    = 1'b1;
  logic                   csr_awready;
  logic [CSR_ADDR_W-1:0]  csr_awaddr     = 'x;
  logic                   csr_wvalid     = 1'b1;
  logic                   csr_wready;
  logic [CSR_DATA_W-1:0]  csr_wdata      = 'x;
  logic [3:0]             csr_wstrb      = 'x;
  logic                   csr_bvalid;
  logic                   csr_bready     = 1'b0;
  logic [1:0]             csr_bresp;
  logic                   csr_arvalid    = 1'b1;
  logic                   csr_arready;
  logic [CSR_ADDR_W-1:0]  csr_araddr     = 'x;
  logic                   csr_rvalid;
  logic                   csr_rready     = 1'b0;
  logic [CSR_DATA_W-1:0]  csr_rdata;
  logic [1:0]             csr_rresp;

  logic                   galvo_valid    = 1'b1;
  logic [2:0]             galvo_head     = 'x;
  logic [15:0]            galvo_position = 'x;
  logic [HEADS-1:0]       line_trigger;

  logic                   scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fayette_lin dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk rises with every other core_clk edge, in the same time step
  initial begin : clocks
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_count = 0;

  task automatic check_core(input string when);
    if ($isunknown(pix_tready))   report_unknown("pix_tready", when);
    if ($isunknown(cal_tready))   report_unknown("cal_tready", when);
    if ($isunknown(out_tvalid))   report_unknown("out_tvalid", when);
    for (int head = 0; head < HEADS; head++)
      if ($isunknown(line_trigger[head])) report_unknown($sformatf("line_trigger[%0d]", head), when);
  endtask

  task automatic check_cfg(input string when);
    if ($isunknown(csr_awready))  report_unknown("csr_awready", when);
    if ($isunknown(csr_wready))   report_unknown("csr_wready", when);
    if ($isunknown(csr_arready))  report_unknown("csr_arready", when);
    if ($isunknown(csr_bvalid))   report_unknown("csr_bvalid", when);
    if ($isunknown(csr_rvalid))   report_unknown("csr_rvalid", when);
  endtask

  task automatic report_unknown(input string port, input string when);
    unknown_count++;
    if (unknown_count <= 20) $display("reset_xcheck: %s is unknown %s", port, when);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Valids stay high through the reset, because the sources are not reset
  // with the block, and the sinks hold their readies low. Data is unknown.
  initial begin : run_sequence
    $display("reset_xcheck: core_rst_n %0d core cycles, cfg_rst_n %0d cfg cycles, tree depths %0d and %0d",
             CORE_RESET_MIN, CFG_RESET_MIN, CORE_TREE_DEPTH, CFG_TREE_DEPTH);

    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        core_rst_n <= #(DRIVE_NS) 1'b1;
        repeat (CORE_TREE_DEPTH) @(posedge core_clk);
        #(DRIVE_NS);
        check_core("once core_rst_n has reached its logic");
      end
      begin
        repeat (CFG_RESET_MIN) @(posedge cfg_clk);
        cfg_rst_n <= #(DRIVE_NS) 1'b1;
        repeat (CFG_TREE_DEPTH) @(posedge cfg_clk);
        #(DRIVE_NS);
        check_cfg("once cfg_rst_n has reached its logic");
      end
    join

    // Idle after the reset: every control output stays known
    pix_tvalid  = 1'b0;
    cal_tvalid  = 1'b0;
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    galvo_valid = 1'b0;
    repeat (QUIET_CYCLES) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      check_core("while idle after the reset");
      check_cfg("while idle after the reset");
    end

    if (unknown_count > 0) begin
      $display("reset_xcheck: FAIL, %0d unknown control outputs", unknown_count);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_xcheck: PASS, every control output known once both resets reached their logic");
    end
    $finish;
  end

endmodule
