// ============================================================================
// idle_armed_tb.sv    idle window with a calibration row armed
// ============================================================================

`timescale 1ns/1ps

module idle_armed_tb;

  import fayette_lin_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES               = 3;
  localparam int ARM_CYCLES_LIMIT    = 32;
  localparam int HANDSHAKE_LIMIT     = 64;
  localparam int WINDOW_CYCLES_LIMIT = 20000;
  localparam int MAX_REGISTERS       = 256;

  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam int          REG_LINE_PERIOD = 5;
  localparam int          REG_TRIGGER     = 6;

  // First line periods of the bench's idle test, so the trigger generators
  // run as they do in the bench's idle window
  localparam logic [23:0] LINE_PERIODS [HEADS] = '{
    24'h080200, 24'h080201, 24'h080201, 24'h080280,
    24'h080201, 24'h0802FE, 24'h080202, 24'h0802AA};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                   core_clk       = 1'b0;
  logic                   core_rst_n     = 1'b0;
  logic                   cfg_clk        = 1'b0;
  logic                   cfg_rst_n      = 1'b0;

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
  logic                   out_tready     = 1'b1;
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

  logic                   scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fayette_lin dut (.*);

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns        = 0.678;
  real   drive_ns         = 0.678 / 8.0;
  int    calibration_rows = 1;
  string expect_state     = "armed";
  string registers_file   = "";
  string vcd_file         = "";
  int    seed             = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every rising core_clk edge, as in the bench
  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Steps, filler and checks
  // ==========================================================================

  int unsigned rng_state = 32'h9E37_79B9;

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic [287:0] random_wide();
    logic [287:0] value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = random_word();
    return value;
  endfunction

  longint edge_count     = 0;
  bit     in_window      = 1'b0;
  bit     want_armed     = 1'b1;
  longint window_cycles  = 0;
  longint ready_cycles   = 0;
  int     trigger_count [HEADS];

  task automatic fail(input string reason);
    $display("idle_armed: FAIL, %s (edge %0d)", reason, edge_count);
    $fatal(1, "%s", reason);
  endtask

  // Everything is driven and sampled a little after a rising core_clk edge,
  // where the registers show the values that the next edge samples.
  task automatic step();
    @(posedge core_clk);
    #(drive_ns);
    edge_count++;

    // Filler on the idle input pins, as the bench's idle test puts there
    if (!pix_tvalid) {pix_tlast, pix_tuser, pix_tdata} = 207'(random_wide());
    if (!cal_tvalid) {cal_tlast, cal_tuser, cal_tdata} = 271'(random_wide());
    {galvo_head, galvo_position} = 19'(random_word());

    for (int h = 0; h < HEADS; h++) trigger_count[h] += int'(line_trigger[h]);

    if (in_window) begin
      window_cycles++;
      ready_cycles += longint'(pix_tready);
      if (pix_tready !== want_armed)
        fail($sformatf("pix_tready is %b with no pixel row in progress, expected %b for a buffer %s",
                       pix_tready, want_armed, expect_state));
      if (cal_tready !== (calibration_rows < SLOTS))
        fail($sformatf("cal_tready is %b with %0d calibration rows loaded", cal_tready, calibration_rows));
      if (out_tvalid !== 1'b0) fail("out_tvalid is not low without pixel beats");
    end
  endtask

  task automatic cfg_step();
    do step(); while (cfg_clk !== 1'b1);
  endtask

  // ==========================================================================
  // Register bus
  // ==========================================================================

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    int waited;

    {csr_awvalid, csr_awaddr} = {1'b1, address};
    {csr_wvalid, csr_wdata, csr_wstrb} = {1'b1, data, 4'hF};
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      address_take = csr_awvalid && csr_awready;
      data_take    = csr_wvalid && csr_wready;
      cfg_step();
      if (address_take) begin
        address_done = 1'b1;
        csr_awvalid  = 1'b0;
        csr_awaddr   = 12'(random_word());
      end
      if (data_take) begin
        data_done  = 1'b1;
        csr_wvalid = 1'b0;
        {csr_wstrb, csr_wdata} = 36'({random_word(), random_word()});
      end
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("write to 0x%03h not taken", address));
    end

    csr_bready = 1'b1;
    waited     = 0;
    while (csr_bvalid !== 1'b1) begin
      cfg_step();
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("no write response for 0x%03h", address));
    end
    if (csr_bresp !== 2'b00) fail($sformatf("write to 0x%03h answered %b", address, csr_bresp));
    cfg_step();
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    {csr_arvalid, csr_araddr} = {1'b1, address};
    waited = 0;
    while (csr_arready !== 1'b1) begin
      cfg_step();
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("read of 0x%03h not taken", address));
    end
    cfg_step();
    csr_arvalid = 1'b0;
    csr_araddr  = 12'(random_word());
    csr_rready  = 1'b1;
    waited = 0;
    while (csr_rvalid !== 1'b1) begin
      cfg_step();
      if (++waited > HANDSHAKE_LIMIT) fail($sformatf("no read data for 0x%03h", address));
    end
    data = csr_rdata;
    cfg_step();
    csr_rready = 1'b0;
  endtask

  function automatic logic [11:0] head_address(int head, int index);
    return 12'h100 + 12'(32 * head) + 12'(4 * index);
  endfunction

  // Lines of {4'h0, address[11:0], data[31:0]}, as the bench's case files
  task automatic apply_registers(input string path);
    logic [47:0] lines [MAX_REGISTERS];
    int fd;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot read ", path});
    $fclose(fd);
    for (int i = 0; i < MAX_REGISTERS; i++) lines[i] = {4'hF, 44'h0};
    $readmemh(path, lines);
    count = 0;
    while (count < MAX_REGISTERS && lines[count][47:44] == 4'h0) count++;
    if (count == 0) fail({"no register lines in ", path});
    for (int i = 0; i < count; i++) csr_write(lines[i][43:32], lines[i][31:0]);
    $display("idle_armed: %0d register writes from %s", count, path);
  endtask

  // ==========================================================================
  // Calibration rows
  // ==========================================================================

  // One row of 256 beats for head 0 with random records
  task automatic load_calibration_row(input int row);
    logic [13:0] tag;
    int beat;
    int waited;
    tag    = {3'd0, 11'(row)};
    beat   = 0;
    waited = 0;
    cal_tvalid = 1'b1;
    {cal_tlast, cal_tuser, cal_tdata} = {1'b0, tag, CAL_W'(random_wide())};
    while (beat < BEATS) begin
      bit take;
      take = cal_tready === 1'b1;
      step();
      waited = take ? 0 : waited + 1;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("calibration row %0d stopped at beat %0d", row, beat));
      if (take) begin
        beat++;
        if (beat < BEATS) {cal_tlast, cal_tuser, cal_tdata} = {beat == BEATS - 1, tag, CAL_W'(random_wide())};
        else cal_tvalid = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [31:0] status;
    longint      armed_edge;
    realtime     from_ns;
    realtime     to_ns;
    int          fewest;

    void'($value$plusargs("calibration_rows=%d", calibration_rows));
    void'($value$plusargs("expect=%s", expect_state));
    void'($value$plusargs("registers=%s", registers_file));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 * (32'(seed) + 1);
    if (expect_state != "armed" && expect_state != "empty") fail({"+expect must be armed or empty, not ", expect_state});
    if (calibration_rows < 0 || calibration_rows > SLOTS) fail($sformatf("+calibration_rows=%0d is beyond %0d slots", calibration_rows, SLOTS));
    want_armed = expect_state == "armed";
    for (int h = 0; h < HEADS; h++) trigger_count[h] = 0;
    $display("idle_armed: core_clk period %0.3f ns, %0d calibration rows, expect %s", period_ns, calibration_rows, expect_state);

    // Resets
    repeat (8) @(posedge cfg_clk);
    #(drive_ns);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) cfg_step();

    // Registers, then the calibration rows
    if (registers_file != "") apply_registers(registers_file);
    for (int row = 0; row < calibration_rows; row++) load_calibration_row(row);

    // Armed state: pix_tready rises with no pixel row in progress only when
    // the next row's slot is full and its parameter set is in the lanes.
    armed_edge = edge_count;
    for (int cycle = 0; cycle < ARM_CYCLES_LIMIT; cycle++) begin
      if (pix_tready === 1'b1) break;
      step();
    end
    if (want_armed && pix_tready !== 1'b1)
      fail($sformatf("no calibration row armed: pix_tready low for %0d cycles after %0d calibration rows",
                     ARM_CYCLES_LIMIT, calibration_rows));
    if (!want_armed && pix_tready !== 1'b0) fail("pix_tready high with an empty map buffer");
    if (want_armed) $display("FIGURE armed_after_cycles %0d", edge_count - armed_edge);

    // The run ends with the window, so the dump holds the window alone
    csr_read(STATUS_ADDRESS, status);
    if (status !== 32'h0) fail($sformatf("STATUS reads 0x%08h before the idle window", status));

    // Trigger generators as in the bench's idle test
    for (int h = 0; h < HEADS; h++) begin
      csr_write(head_address(h, REG_TRIGGER), 32'h0);
      csr_write(head_address(h, REG_LINE_PERIOD), 32'(LINE_PERIODS[h]));
    end
    repeat (8) step();

    // Window: from the trigger enables to every head's third line trigger
    from_ns = $realtime;
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    for (int h = 0; h < HEADS; h++) trigger_count[h] = 0;
    in_window = 1'b1;
    for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_TRIGGER), 32'h1);
    do begin
      step();
      fewest = trigger_count[0];
      for (int h = 1; h < HEADS; h++) if (trigger_count[h] < fewest) fewest = trigger_count[h];
      if (window_cycles > WINDOW_CYCLES_LIMIT) fail("the heads did not give their line triggers");
    end while (fewest < LINES);
    in_window = 1'b0;
    to_ns = $realtime;
    if (vcd_file != "") $dumpflush;

    $display("FIGURE idle_from_ns %0.3f", from_ns);
    $display("FIGURE idle_to_ns %0.3f", to_ns);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE pix_tready_high_cycles %0d", ready_cycles);

    $display("idle_armed: PASS");
    $finish;
  end

endmodule
