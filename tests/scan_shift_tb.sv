// ============================================================================
// scan_shift_tb.sv    pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import fayette_lin_pkg::*;

  localparam real PERIOD_NS     = 10.0;
  localparam real DRIVE_NS      = PERIOD_NS / 8.0;
  localparam int  MAX_LENGTH    = 4096;
  localparam int  PATTERN_BITS  = 64;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                   core_clk       = 1'b0;
  logic                   core_rst_n     = 1'b1;
  logic                   cfg_clk        = 1'b0;
  logic                   cfg_rst_n      = 1'b1;

  logic                   pix_tvalid     = 1'b0;
  logic                   pix_tready;
  logic [PIX_W-1:0]       pix_tdata      = '0;
  logic [TUSER_W-1:0]     pix_tuser      = '0;
  logic                   pix_tlast      = 1'b0;

  logic                   cal_tvalid     = 1'b0;
  logic                   cal_tready;
  logic [CAL_W-1:0]       cal_tdata      = '0;
  logic [TUSER_W-1:0]     cal_tuser      = '0;
  logic                   cal_tlast      = 1'b0;

  logic                   out_tvalid;
  logic                   out_tready     = 1'b0;
  logic [OUT_W-1:0]       out_tdata;
  logic [TUSER_W-1:0]     out_tuser;
  logic                   out_tlast;

  logic                   csr_awvalid    = 1'b0;
  logic                   csr_awready;
  logic [CSR_ADDR_W-1:0]  csr_awaddr     = '0;
  logic                   csr_wvalid     = 1'b0;
  logic                   csr_wready;
  logic [CSR_DATA_W-1:0]  csr_wdata      = '0;
  logic [3:0]             csr_wstrb      = '0;
  logic                   csr_bvalid;
  logic                   csr_bready     = 1'b0;
  logic [1:0]             csr_bresp;
  logic                   csr_arvalid    = 1'b0;
  logic                   csr_arready;
  logic [CSR_ADDR_W-1:0]  csr_araddr     = '0;
  logic                   csr_rvalid;
  logic                   csr_rready     = 1'b0;
  logic [CSR_DATA_W-1:0]  csr_rdata;
  logic [1:0]             csr_rresp;

  logic                   galvo_valid    = 1'b0;
  logic [2:0]             galvo_head     = '0;
  logic [15:0]            galvo_position = '0;
  logic [HEADS-1:0]       line_trigger;

  logic                   scan_en        = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fayette_lin dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The tester drives both clock ports with one clock in shift mode
  initial begin : clocks
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Chain list
  // ==========================================================================

  int lengths [SCAN_CHAINS];

  task automatic read_chains(input string path);
    int    fd;
    int    chain;
    int    position;
    int    lines = 0;
    string line;
    string clock_name;
    string instance_name;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "scan_shift: cannot read %s", path);
    for (int c = 0; c < SCAN_CHAINS; c++) lengths[c] = 0;
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s %s", chain, position, clock_name, instance_name) != 4) continue;
      if (chain < 0 || chain >= SCAN_CHAINS) $fatal(1, "scan_shift: chain %0d in %s", chain, path);
      if (position + 1 > lengths[chain]) lengths[chain] = position + 1;
      lines++;
    end
    $fclose(fd);
    if (lines == 0) $fatal(1, "scan_shift: no chains in %s", path);
    for (int c = 0; c < SCAN_CHAINS; c++)
      if (lengths[c] == 0 || lengths[c] > MAX_LENGTH) $fatal(1, "scan_shift: chain %0d has length %0d", c, lengths[c]);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit k enters scan_in before edge k+1. Every flop inverts, so it leaves
  // scan_out after edge k+length, inverted where the length is odd.
  logic [SCAN_CHAINS-1:0] sent [MAX_LENGTH + PATTERN_BITS];
  int unsigned            random_state = 32'h2545_F491;

  function automatic logic [SCAN_CHAINS-1:0] next_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[SCAN_CHAINS-1:0];
  endfunction

  initial begin : run_sequence
    string path;
    int    longest;
    int    edges;
    int    misses [SCAN_CHAINS];
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE");
    read_chains(path);
    longest = 0;
    failed  = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      misses[c] = 0;
      if (lengths[c] > longest) longest = lengths[c];
    end
    edges = longest + PATTERN_BITS;

    for (int k = 0; k < edges; k++) begin
      sent[k] = next_bits();
      scan_in <= #(DRIVE_NS) sent[k];
      @(posedge core_clk);
      #(DRIVE_NS / 2.0);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        if (k + 1 >= lengths[c]) begin
          expected = sent[k + 1 - lengths[c]][c] ^ lengths[c][0];
          if (scan_out[c] !== expected) misses[c]++;
        end
      end
    end

    for (int c = 0; c < SCAN_CHAINS; c++) begin
      $display("scan_shift: chain %2d, %4d flops, %4d bits out, %0d wrong", c, lengths[c],
               edges - lengths[c] + 1, misses[c]);
      if (misses[c] > 0) failed++;
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains did not shift the pattern through", failed, SCAN_CHAINS);
      $error("scan chains broken");
    end else begin
      $display("scan_shift: PASS, %0d chains shift the pattern through after their lengths", SCAN_CHAINS);
    end
    $finish;
  end

endmodule
