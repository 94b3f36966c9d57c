// ============================================================================
// fayette_lin_tb.sv    self-checking testbench of fayette_lin
// ============================================================================

`timescale 1ns/1ps

module fayette_lin_tb;

  import fayette_lin_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_LINES        = 16384;
  localparam int EXPECT_LINES     = 14;
  localparam int LATENCY          = 17;
  localparam int LATENCY_LIMIT    = 20;
  localparam int MIN_LINE_CYCLES  = 2048;
  localparam int WATCHDOG_CYCLES  = 6000;
  localparam int RUN_CYCLES_LIMIT = 300000;
  localparam int QUIET_CYCLES     = 20;
  localparam int CORE_RESET_MIN   = 4;
  localparam int CFG_RESET_MIN    = 2;

  localparam longint PERIOD_MIN = 64'd1 << 19;
  localparam longint PERIOD_MAX = (64'd1 << 24) - 1;

  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h004;
  localparam logic [11:0] CAL_LENGTH_ADDRESS   = 12'h008;
  localparam logic [11:0] PIX_LENGTH_ADDRESS   = 12'h00C;
  localparam logic [11:0] TAG_MISMATCH_ADDRESS = 12'h010;
  localparam logic [11:0] BAD_SLOT_ADDRESS     = 12'h014;
  localparam logic [31:0] ID_VALUE             = 32'h464C_0100;

  // head registers, in address order
  localparam int REG_BLACK       = 0;
  localparam int REG_GAIN        = 1;
  localparam int REG_CROSSOVER   = 2;
  localparam int REG_KP          = 3;
  localparam int REG_KI          = 4;
  localparam int REG_LINE_PERIOD = 5;
  localparam int REG_TRIGGER     = 6;
  localparam int REG_LINE_STATUS = 7;
  localparam int HEAD_RW         = 7;

  localparam logic [31:0] HEAD_RESET [HEAD_RW] = '{
    32'h0000_0000, 32'h0800_0800, 32'h0000_0FFF, 32'h0000_0000,
    32'h0000_0000, 32'h0008_0000, 32'h0000_0000};
  localparam logic [31:0] HEAD_MASK [HEAD_RW] = '{
    32'h0FFF_0FFF, 32'hFFFF_FFFF, 32'h0000_0FFF, 32'h0000_FFFF,
    32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_0001};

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

  logic                   scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  fayette_lin dut (.*);

  // ==========================================================================
  // Run settings
  // ==========================================================================

  typedef enum int {PACE_STEADY, PACE_RANDOM, PACE_QUARTER} pace_t;
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STALL} sink_t;

  string  test_name   = "workload";
  string  case_name   = "";
  int     seed        = 1;
  real    period_ns   = 0.678;

  // Tasks drive the design a little after the edge. Verilator resumes a
  // task at a clock edge ahead of the clocked logic, so a plain non-blocking
  // drive from a task would be seen at that same edge.
  real    drive_ns    = 0.678 / 8.0;

  pace_t  source_pace = PACE_STEADY;
  sink_t  sink_mode   = SINK_READY;
  bit     pin_filler  = 1'b0;
  bit     csr_random  = 1'b1;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // One xorshift stream per process keeps each run repeatable in any
  // simulator, whatever order the processes of one edge run in.
  localparam int RNG_SEQUENCE = 0;
  localparam int RNG_PIXEL    = 1;
  localparam int RNG_CAL      = 2;
  localparam int RNG_SINK     = 3;
  localparam int RNG_FILLER   = 4;
  localparam int RNG_CSR      = 5;
  localparam int RNG_DATA     = 6;
  localparam int RNG_STREAMS  = 7;

  int unsigned rng_state [RNG_STREAMS];

  function automatic int unsigned random_word(int stream);
    int unsigned x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] random_wide(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random_word(stream);
    return value;
  endfunction

  // ==========================================================================
  // Clocks and edge count
  // ==========================================================================

  // cfg_clk toggles on every rising core_clk edge in the same process, so
  // both clocks rise in one time step and every flop sees the old values.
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

  // Edge n is the n-th rising core_clk edge from 0, and even edges are cfg
  // edges. Read at a rising edge, edge_count is the number of that edge.
  longint edge_count = 0;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  // ==========================================================================
  // Failure and progress
  // ==========================================================================

  longint progress_edge = 0;
  longint csr_progress_edge = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, edge %0d)", reason, test_name, edge_count);
    $fatal(1, "%s", reason);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      progress_edge = edge_count;
    end
  endtask

  // ==========================================================================
  // Stream queues
  // ==========================================================================

  logic [206:0] pix_queue   [$];   // {tlast, tuser, tdata}
  int           pix_gate    [$];   // calibration beats accepted before offer
  logic [270:0] cal_queue   [$];   // {tlast, tuser, tdata}
  int           cal_gate    [$];   // pixel beats accepted before offer
  logic [142:0] out_queue   [$];   // {tlast, tuser, tdata}
  logic [18:0]  galvo_queue [$];   // {head, position}
  int           galvo_gate  [$];

  int     pix_accepted   = 0;
  int     cal_accepted   = 0;
  int     out_received   = 0;
  int     galvo_sent     = 0;
  longint pix_accept_edge [$];
  longint cal_accept_edge [$];

  int     pix_pause_at   = 32'h7FFF_FFFF;
  int     cal_pause_at   = 32'h7FFF_FFFF;
  longint pix_hold_until = 0;
  longint cal_hold_until = 0;

  function automatic bit traffic_done();
    return pix_accepted == pix_queue.size() && cal_accepted == cal_queue.size() &&
           galvo_sent == galvo_queue.size() && out_received == out_queue.size();
  endfunction

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  longint pix_quiet_until = 0;

  // Gates compare with the other stream's count as it stood before this
  // edge, so a gated beat comes at least two edges after the beat it waits
  // for (the minimum calibration lead of the workload).
  function automatic bit source_pace_allows(int stream, bit fire, ref longint quiet_until);
    if (fire && source_pace == PACE_QUARTER) quiet_until = edge_count + 3;
    if (edge_count < quiet_until) return 1'b0;
    if (source_pace != PACE_RANDOM) return 1'b1;
    if (random_word(stream) % 64 == 0) begin
      quiet_until = edge_count + random_range(stream, 4, 40);
      return 1'b0;
    end
    return random_word(stream) % 4 != 0;
  endfunction

  always @(posedge core_clk) begin : pixel_source
    bit fire;
    int next;

    fire = pix_tvalid && pix_tready;
    next = pix_accepted + int'(fire);
    if (fire) begin
      pix_accepted <= next;
      pix_accept_edge.push_back(edge_count);
    end

    if (!(pix_tvalid && !fire)) begin
      if (source_pace_allows(RNG_PIXEL, fire, pix_quiet_until) && next < pix_queue.size() &&
          next < pix_pause_at && edge_count >= pix_hold_until && cal_accepted >= pix_gate[next]) begin
        pix_tvalid <= 1'b1;
        {pix_tlast, pix_tuser, pix_tdata} <= pix_queue[next];
      end else begin
        pix_tvalid <= 1'b0;
        if (pin_filler) {pix_tlast, pix_tuser, pix_tdata} <= 207'(random_wide(RNG_FILLER));
      end
    end
  end

  // ==========================================================================
  // Calibration source
  // ==========================================================================

  longint cal_quiet_until = 0;

  always @(posedge core_clk) begin : calibration_source
    bit fire;
    int next;

    fire = cal_tvalid && cal_tready;
    next = cal_accepted + int'(fire);
    if (fire) begin
      cal_accepted <= next;
      cal_accept_edge.push_back(edge_count);
    end

    if (!(cal_tvalid && !fire)) begin
      if (source_pace_allows(RNG_CAL, fire, cal_quiet_until) && next < cal_queue.size() &&
          next < cal_pause_at && edge_count >= cal_hold_until && pix_accepted >= cal_gate[next]) begin
        cal_tvalid <= 1'b1;
        {cal_tlast, cal_tuser, cal_tdata} <= cal_queue[next];
      end else begin
        cal_tvalid <= 1'b0;
        if (pin_filler) {cal_tlast, cal_tuser, cal_tdata} <= {random_wide(RNG_FILLER), 15'(random_word(RNG_FILLER))};
      end
    end
  end

  // ==========================================================================
  // Galvo samples
  // ==========================================================================

  always @(posedge core_clk) begin : galvo_source
    if (galvo_sent < galvo_queue.size() && pix_accepted >= galvo_gate[galvo_sent]) begin
      galvo_valid <= 1'b1;
      {galvo_head, galvo_position} <= galvo_queue[galvo_sent];
      galvo_sent <= galvo_sent + 1;
    end else begin
      galvo_valid <= 1'b0;
      if (pin_filler) {galvo_head, galvo_position} <= 19'(random_word(RNG_FILLER));
    end
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  int sink_phase_left = 0;
  bit sink_low_phase  = 1'b0;

  // The sink stays stalled while core_rst_n is low, so nothing that the
  // design shows before its reset has acted can complete a handshake.
  always @(posedge core_clk) begin : result_sink
    if (!core_rst_n) out_tready <= 1'b0;
    else case (sink_mode)
      SINK_READY: out_tready <= 1'b1;
      SINK_RANDOM: begin
        if (sink_phase_left > 0) begin
          sink_phase_left--;
          out_tready <= 1'b0;
        end else if (random_word(RNG_SINK) % 50 == 0) begin
          sink_phase_left = random_range(RNG_SINK, 5, 40);
          out_tready <= 1'b0;
        end else begin
          out_tready <= random_word(RNG_SINK) % 4 != 0;
        end
      end
      SINK_STALL: begin
        if (sink_phase_left == 0) begin
          sink_low_phase  = !sink_low_phase;
          sink_phase_left = sink_low_phase ? random_range(RNG_SINK, 60, 400) : random_range(RNG_SINK, 20, 160);
        end
        sink_phase_left--;
        out_tready <= sink_low_phase ? 1'b0 : random_word(RNG_SINK) % 3 != 0;
      end
      default: out_tready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Register and loop models
  // ==========================================================================

  logic [31:0] head_model [HEADS][HEAD_RW];

  // trigger enable, as committed by the last write and the one before
  bit     trigger_value      [HEADS];
  bit     trigger_prev_value [HEADS];
  longint trigger_commit     [HEADS];
  longint trigger_unknown_until = 0;

  // galvo positions and loop state
  logic [15:0] galvo_model_position [HEADS];
  bit          galvo_model_valid    [HEADS];
  bit          loop_model_on        [HEADS];
  longint      loop_integral        [HEADS];
  longint      loop_correction      [HEADS];
  longint      loop_correction_prev [HEADS];
  longint      loop_update_edge     [HEADS];
  int          loop_updates         [HEADS];
  int          loop_clamps          [HEADS];
  int          loop_errors          [HEADS][64];

  function automatic logic [11:0] head_address(int head, int index);
    return 12'h100 + 12'(32 * head) + 12'(4 * index);
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic longint clamp_period(longint period);
    if (period < PERIOD_MIN) return PERIOD_MIN;
    if (period > PERIOD_MAX) return PERIOD_MAX;
    return period;
  endfunction

  function automatic bit trigger_enabled_before(int head, longint at_edge);
    return trigger_commit[head] <= at_edge - 1 ? trigger_value[head] : trigger_prev_value[head];
  endfunction

  // period(h) as it stands before an edge, with the correction held at
  // zero while the trigger enable is low
  function automatic longint period_before(int head, longint at_edge);
    longint correction;
    correction = loop_update_edge[head] < at_edge ? loop_correction[head] : loop_correction_prev[head];
    if (!trigger_enabled_before(head, at_edge)) correction = 0;
    return clamp_period(longint'(head_model[head][REG_LINE_PERIOD]) - correction);
  endfunction

  task automatic clear_loop_model(input int head);
    loop_integral[head]        = 0;
    loop_correction[head]      = 0;
    loop_correction_prev[head] = 0;
    loop_update_edge[head]     = 0;
  endtask

  task automatic reset_register_model();
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < HEAD_RW; i++) head_model[h][i] = HEAD_RESET[i];
      trigger_prev_value[h] = trigger_value[h];
      trigger_value[h]      = 1'b0;
      trigger_commit[h]     = edge_count;
      clear_loop_model(h);
    end
  endtask

  // The write to a head register commits at edge `commit`.
  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input longint commit);
    int head;
    int index;
    if (address < 12'h100 || address >= 12'h200 || address[1:0] != 2'b00) return;
    head  = int'(address[7:5]);
    index = int'(address[4:2]);
    if (index >= HEAD_RW) return;
    head_model[head][index] = ((head_model[head][index] & ~strobe_mask(strobe)) |
                               (data & strobe_mask(strobe))) & HEAD_MASK[index];
    if (index == REG_TRIGGER && strobe[0]) begin
      trigger_prev_value[head] = trigger_enabled_before(head, commit + 1);
      trigger_value[head]      = data[0];
      trigger_commit[head]     = commit;
      if (!data[0]) clear_loop_model(head);
    end
  endtask

  function automatic logic [31:0] line_status_model(int head, longint at_edge);
    return {galvo_model_valid[head], 7'd0, 24'(period_before(head, at_edge))};
  endfunction

  // loop update of a 256-beat row ending at edge m
  task automatic loop_row_end(input logic [13:0] tag, input longint m);
    int          head;
    logic [15:0] difference;
    longint      error;
    longint      integral_next;
    longint      period;
    head = int'(tag[13:11]);
    if (!loop_model_on[head] || !galvo_model_valid[head]) return;
    if (!trigger_enabled_before(head, m)) return;
    difference = galvo_model_position[head] - {tag[10:0], 5'd0};
    error = longint'($signed(difference));
    integral_next = loop_integral[head] + longint'($signed(head_model[head][REG_KI][15:0])) * error;
    period = longint'(head_model[head][REG_LINE_PERIOD]) -
             (longint'($signed(head_model[head][REG_KP][15:0])) * error + integral_next);
    if (period >= PERIOD_MIN && period <= PERIOD_MAX) loop_integral[head] = integral_next;
    else loop_clamps[head]++;
    loop_correction_prev[head] = loop_correction[head];
    loop_correction[head] = longint'($signed(head_model[head][REG_KP][15:0])) * error + loop_integral[head];
    loop_update_edge[head] = m + 8;
    if (loop_updates[head] < 64) loop_errors[head][loop_updates[head]] = int'(error);
    loop_updates[head]++;
  endtask

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  // scoreboard and figures
  bit      latency_track   = 1'b0;
  bit      latency_exact   = 1'b0;
  int      latency_max     = 0;
  int      presented_index = -1;
  int      out_rows        = 0;
  longint  steady_first_edge = -1;
  longint  steady_last_edge  = -1;
  int      steady_first_index = 0;
  int      steady_last_index  = 0;
  realtime steady_first_ns = 0.0;
  realtime steady_last_ns  = 0.0;
  int      out_base_rows   = 0;

  // result handshake history for the credit check
  logic [7:0]          core_pin_history = 8'hFF;
  logic                out_valid_q      = 1'b0;
  logic                out_ready_q      = 1'b0;
  logic [142:0]        out_payload_q    = '0;
  int                  in_block         = 0;
  int                  pix_since_reset  = 0;
  int                  out_since_reset  = 0;
  int                  out_since_reset_d1 = 0;
  int                  out_since_reset_d2 = 0;

  // framing as the design sees it
  bit      paired_checks    = 1'b0;
  int      pix_row_beat     = 0;
  int      cal_row_beat     = 0;
  int      pix_rows_started = 0;
  int      cal_rows_started = 0;
  logic [13:0] pix_row_tag  = '0;
  longint  cal_row_end_edge [$];
  longint  pix_row_end_edge [$];
  int      cal_rows_complete = 0;
  int      pix_rows_released = 0;

  // triggers
  bit      exact_trigger   [HEADS];
  longint  trigger_phase   [HEADS];
  longint  trigger_active  [HEADS];
  bit      trigger_expect  [HEADS];
  longint  trigger_last    [HEADS];
  int      trigger_count   [HEADS];
  int      out_low_run     = 0;
  int      pix_blocked_run = 0;

  task automatic start_exact_trigger(input int head);
    trigger_phase[head]  = 0;
    trigger_active[head] = period_before(head, edge_count);
    trigger_expect[head] = 1'b0;
    exact_trigger[head]  = 1'b1;
  endtask

  always @(posedge core_clk) begin : core_monitor
    bit pix_fire;
    bit cal_fire;
    bit out_fire;
    bit reset_holds;
    bit reset_recent;
    int latency;
    logic [142:0] payload;
    longint a;

    pix_fire     = pix_tvalid && pix_tready;
    cal_fire     = cal_tvalid && cal_tready;
    out_fire     = out_tvalid && out_tready;
    payload      = {out_tlast, out_tuser, out_tdata};
    reset_holds  = !core_pin_history[3];
    reset_recent = !core_rst_n || core_pin_history != 8'hFF;
    core_pin_history <= {core_pin_history[6:0], core_rst_n};

    // ports held low in reset
    if (reset_holds && (pix_tready || cal_tready || out_tvalid || line_trigger != '0))
      fail("pix_tready, cal_tready, out_tvalid or line_trigger high while core_rst_n holds the core logic");

    // result stream rules
    if (!reset_recent && out_valid_q && !out_ready_q) begin
      if (!out_tvalid) fail("out_tvalid fell before its handshake");
      else if (payload != out_payload_q) fail("result payload changed while out_tvalid was high");
    end
    out_valid_q   <= out_tvalid;
    out_ready_q   <= out_tready;
    out_payload_q <= payload;

    // latency of each result
    if (out_tvalid && !reset_recent && presented_index != out_received) begin
      presented_index = out_received;
      if (latency_track && out_received < pix_accept_edge.size()) begin
        latency = int'(edge_count - 1 - pix_accept_edge[out_received]);
        if (latency > latency_max) latency_max = latency;
        if (latency_exact && latency != LATENCY)
          fail($sformatf("result %0d presented %0d cycles after its pixel beat, not %0d", out_received, latency, LATENCY));
      end
    end

    // scoreboard
    if (out_fire) begin
      if (out_received >= out_queue.size()) begin
        fail($sformatf("unexpected result beat %0d (tuser %h)", out_received, out_tuser));
      end else if (payload !== out_queue[out_received]) begin
        fail($sformatf("result %0d: got tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                       out_received, out_tlast, out_tuser, out_tdata, out_queue[out_received][142],
                       out_queue[out_received][141:128], out_queue[out_received][127:0]));
      end
      if (out_rows - out_base_rows == 1 && steady_first_edge < 0) begin
        steady_first_edge  = edge_count;
        steady_first_index = out_received;
        steady_first_ns    = $realtime;
      end
      steady_last_edge  = edge_count;
      steady_last_index = out_received;
      steady_last_ns    = $realtime;
      if (out_tlast) out_rows++;
      out_received <= out_received + 1;
    end

    // credits: beats in the block, and the counter as the design sees it
    if (!core_rst_n) begin
      in_block           = 0;
      pix_since_reset    = 0;
      out_since_reset    = 0;
      out_since_reset_d1 = 0;
      out_since_reset_d2 = 0;
    end
    if (!reset_recent && pix_row_beat != 0 && !pix_tready && pix_since_reset - out_since_reset_d2 < CREDITS)
      fail($sformatf("pix_tready low inside a row with %0d credits in use", pix_since_reset - out_since_reset_d2));
    if (!reset_recent && cal_row_beat != 0 && !cal_tready)
      fail("cal_tready low inside a calibration row");
    out_since_reset_d2 = out_since_reset_d1;
    out_since_reset_d1 = out_since_reset;
    pix_since_reset   += int'(pix_fire);
    out_since_reset   += int'(out_fire);
    in_block += int'(pix_fire) - int'(out_fire);
    if (in_block > CREDITS)
      fail($sformatf("%0d pixel beats in the block beyond those delivered", in_block));
    if (in_block < 0) fail("more results than pixel beats");

    // with the sink stopped, credits alone may hold pix_tready low
    out_low_run     = out_tready ? 0 : out_low_run + 1;
    pix_blocked_run = (pix_tvalid && !pix_tready && pix_row_beat != 0) ? pix_blocked_run + 1 : 0;
    if (!reset_recent && out_low_run > 40 && pix_blocked_run > 8 && in_block != CREDITS)
      fail($sformatf("pixel stream stopped with %0d beats in the block, not %0d", in_block, CREDITS));

    // pairing of calibration and pixel rows
    while (cal_rows_complete < cal_row_end_edge.size() && cal_row_end_edge[cal_rows_complete] <= edge_count - 2)
      cal_rows_complete++;
    while (pix_rows_released < pix_row_end_edge.size() && pix_row_end_edge[pix_rows_released] <= edge_count - 1)
      pix_rows_released++;
    if (paired_checks && !reset_recent) begin
      if (pix_row_beat == 0 && pix_tready && cal_rows_complete <= pix_rows_started)
        fail($sformatf("pix_tready high for pixel row %0d before its calibration row is complete", pix_rows_started));
      if (cal_row_beat == 0 && cal_tready && cal_rows_started >= pix_rows_released + SLOTS)
        fail($sformatf("cal_tready high for calibration row %0d with every slot in use", cal_rows_started));
    end

    // framing
    if (!core_rst_n) begin
      pix_row_beat      = 0;
      cal_row_beat      = 0;
      pix_rows_started  = 0;
      cal_rows_started  = 0;
      cal_rows_complete = 0;
      pix_rows_released = 0;
      cal_row_end_edge.delete();
      pix_row_end_edge.delete();
    end else begin
      if (cal_fire) begin
        if (cal_row_beat == 0) cal_rows_started++;
        cal_row_beat++;
        if (cal_tlast || cal_row_beat == BEATS) begin
          cal_row_end_edge.push_back(edge_count);
          cal_row_beat = 0;
        end
      end
      if (pix_fire) begin
        if (pix_row_beat == 0) begin
          pix_rows_started++;
          pix_row_tag = pix_tuser;
        end
        pix_row_beat++;
        if (pix_tlast || pix_row_beat == BEATS) begin
          pix_row_end_edge.push_back(edge_count);
          if (pix_row_beat == BEATS && pix_tlast) loop_row_end(pix_row_tag, edge_count);
          pix_row_beat = 0;
        end
      end
    end

    // galvo positions
    if (!core_rst_n) begin
      for (int h = 0; h < HEADS; h++) begin
        galvo_model_valid[h] = 1'b0;
        clear_loop_model(h);
      end
    end else if (galvo_valid) begin
      galvo_model_position[galvo_head] = galvo_position;
      galvo_model_valid[galvo_head]    = 1'b1;
    end

    // line triggers
    for (int h = 0; h < HEADS; h++) begin
      if (line_trigger[h] && !reset_recent) begin
        trigger_count[h]++;
        if (edge_count > trigger_unknown_until && !trigger_enabled_before(h, edge_count - 1))
          fail($sformatf("line_trigger[%0d] high with its trigger enable low", h));
        if (trigger_last[h] >= 0 && edge_count - trigger_last[h] < MIN_LINE_CYCLES)
          fail($sformatf("line_trigger[%0d] %0d cycles after the one before", h, edge_count - trigger_last[h]));
        trigger_last[h] = edge_count;
      end
      if (exact_trigger[h]) begin
        if (line_trigger[h] != trigger_expect[h])
          fail($sformatf("line_trigger[%0d] is %b, the phase accumulator gives %b", h, line_trigger[h], trigger_expect[h]));
        if (trigger_enabled_before(h, edge_count)) begin
          a = trigger_phase[h] + 256;
          if (a >= trigger_active[h]) begin
            trigger_expect[h] = 1'b1;
            trigger_phase[h]  = a - trigger_active[h];
            trigger_active[h] = period_before(h, edge_count);
          end else begin
            trigger_expect[h] = 1'b0;
            trigger_phase[h]  = a;
          end
        end else begin
          trigger_expect[h] = 1'b0;
          trigger_phase[h]  = 0;
          trigger_active[h] = period_before(h, edge_count);
        end
      end
    end

    // watchdog
    if (pix_fire || cal_fire || out_fire || galvo_valid || line_trigger != '0) progress_edge = edge_count;
    if (edge_count - progress_edge > WATCHDOG_CYCLES && edge_count - csr_progress_edge > WATCHDOG_CYCLES)
      fail($sformatf("no progress for %0d cycles (pixel %0d/%0d, calibration %0d/%0d, results %0d/%0d)",
                     WATCHDOG_CYCLES, pix_accepted, pix_queue.size(), cal_accepted, cal_queue.size(),
                     out_received, out_queue.size()));
    if (edge_count > RUN_CYCLES_LIMIT) fail("run longer than its cycle limit");
  end

  // ==========================================================================
  // Register bus monitor
  // ==========================================================================

  logic [2:0]  cfg_pin_history = 3'b111;
  bit          aw_held   = 1'b0;
  bit          w_held    = 1'b0;
  bit          b_pending = 1'b0;
  bit          r_pending = 1'b0;
  logic        rvalid_q  = 1'b0;
  logic        rready_q  = 1'b0;
  logic [31:0] rdata_q   = '0;

  always @(posedge cfg_clk) begin : csr_monitor
    bit reset_holds;
    bit reset_recent;

    reset_holds  = !cfg_pin_history[2];
    reset_recent = !cfg_rst_n || cfg_pin_history != 3'b111;
    cfg_pin_history <= {cfg_pin_history[1:0], cfg_rst_n};

    if (reset_holds && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
      fail($sformatf("register bus ready or valid high while cfg_rst_n holds the register bus (aw %b w %b ar %b b %b r %b)", csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));

    if (reset_recent) begin
      aw_held   = 1'b0;
      w_held    = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      if (csr_bvalid != b_pending) fail($sformatf("csr_bvalid is %b with a write response %s", csr_bvalid, b_pending ? "pending" : "not pending"));
      if (csr_awready != (!aw_held && !b_pending)) fail($sformatf("csr_awready is %b (address held %b, response pending %b)", csr_awready, aw_held, b_pending));
      if (csr_wready != (!w_held && !b_pending)) fail($sformatf("csr_wready is %b (data held %b, response pending %b)", csr_wready, w_held, b_pending));
      if (csr_rvalid != r_pending) fail($sformatf("csr_rvalid is %b with a read response %s", csr_rvalid, r_pending ? "pending" : "not pending"));
      if (csr_arready != !r_pending) fail($sformatf("csr_arready is %b with a read response %s", csr_arready, r_pending ? "pending" : "not pending"));
      if (csr_bvalid && csr_bresp != 2'b00) fail("write response not OKAY");
      if (csr_rvalid && csr_rresp != 2'b00) fail("read response not OKAY");
      if (rvalid_q && !rready_q && csr_rdata != rdata_q) fail("csr_rdata changed while csr_rvalid was high");

      if (csr_awvalid && csr_awready) aw_held = 1'b1;
      if (csr_wvalid && csr_wready) w_held = 1'b1;
      if (aw_held && w_held) begin
        b_pending = 1'b1;
        aw_held   = 1'b0;
        w_held    = 1'b0;
      end else if (csr_bvalid && csr_bready) begin
        b_pending = 1'b0;
      end
      if (csr_arvalid && csr_arready) r_pending = 1'b1;
      else if (csr_rvalid && csr_rready) r_pending = 1'b0;
    end
    rvalid_q <= csr_rvalid;
    rready_q <= csr_rready;
    rdata_q  <= csr_rdata;

    if ((csr_awvalid && csr_awready) || (csr_wvalid && csr_wready) || (csr_bvalid && csr_bready) ||
        (csr_arvalid && csr_arready) || (csr_rvalid && csr_rready))
      csr_progress_edge = edge_count;
  end

  // ==========================================================================
  // Register bus master
  // ==========================================================================

  longint last_commit_edge = 0;


  function automatic int csr_delay();
    if (!csr_random) return 0;
    return random_word(RNG_CSR) % 3 == 0 ? random_range(RNG_CSR, 1, 4) : 0;
  endfunction

  // order: 0 address first, 1 data first, 2 together, -1 random
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = -1,
                           input int response_delay = -1);
    int     address_delay;
    int     data_delay;
    longint address_edge;
    longint data_edge;

    if (order < 0) order = csr_random ? random_range(RNG_CSR, 0, 2) : 2;
    address_delay = csr_delay();
    data_delay    = csr_delay();
    case (order)
      0: data_delay    += random_range(RNG_CSR, 1, 3);
      1: address_delay += random_range(RNG_CSR, 1, 3);
      default: data_delay = address_delay;
    endcase
    if (response_delay < 0) response_delay = csr_delay();

    @(posedge cfg_clk);
    fork
      begin
        repeat (address_delay) @(posedge cfg_clk);
        csr_awvalid <= #(drive_ns) 1'b1;
        csr_awaddr  <= #(drive_ns) address;
        do @(posedge cfg_clk); while (!csr_awready);
        address_edge = edge_count;
        csr_awvalid <= #(drive_ns) 1'b0;
        if (pin_filler) csr_awaddr <= #(drive_ns) 12'(random_word(RNG_FILLER));
      end
      begin
        repeat (data_delay) @(posedge cfg_clk);
        csr_wvalid <= #(drive_ns) 1'b1;
        csr_wdata  <= #(drive_ns) data;
        csr_wstrb  <= #(drive_ns) strobe;
        do @(posedge cfg_clk); while (!csr_wready);
        data_edge = edge_count;
        csr_wvalid <= #(drive_ns) 1'b0;
        if (pin_filler) {csr_wstrb, csr_wdata} <= 36'({random_word(RNG_FILLER), random_word(RNG_FILLER)});
      end
    join
    last_commit_edge = address_edge > data_edge ? address_edge : data_edge;
    note_write(address, data, strobe, last_commit_edge);

    repeat (response_delay) @(posedge cfg_clk);
    csr_bready <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_bvalid);
    csr_bready <= #(drive_ns) 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data,
                          input int response_delay = -1, input int request_delay = -1);
    if (response_delay < 0) response_delay = csr_delay();
    if (request_delay < 0) request_delay = csr_delay();
    @(posedge cfg_clk);
    repeat (request_delay) @(posedge cfg_clk);
    csr_arvalid <= #(drive_ns) 1'b1;
    csr_araddr  <= #(drive_ns) address;
    do @(posedge cfg_clk); while (!csr_arready);
    csr_arvalid <= #(drive_ns) 1'b0;
    if (pin_filler) csr_araddr <= #(drive_ns) 12'(random_word(RNG_FILLER));
    repeat (response_delay) @(posedge cfg_clk);
    csr_rready <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_rvalid);
    data = csr_rdata;
    csr_rready <= #(drive_ns) 1'b0;
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected) fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_head_registers(input string what);
    for (int h = 0; h < HEADS; h++)
      for (int i = 0; i < HEAD_RW; i++)
        csr_expect(head_address(h, i), head_model[h][i], $sformatf("%s, head %0d register %0d", what, h, i));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The sources see a release of the pause at the edge that samples the pin
  // high, so a waiting beat is offered in the first cycle after the reset.
  task automatic pulse_core_reset(input bit resume = 1'b0);
    @(posedge core_clk);
    core_rst_n <= #(drive_ns) 1'b0;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    core_rst_n <= #(drive_ns) 1'b1;
    if (resume) begin
      pix_pause_at <= #(drive_ns) 32'h7FFF_FFFF;
      cal_pause_at <= #(drive_ns) 32'h7FFF_FFFF;
    end
    @(posedge core_clk);
    progress_edge = edge_count;
  endtask

  // The sources are released once the reset holds the core logic, so both
  // streams offer a beat through the rest of a longer reset and the pixel
  // beat waits on until its calibration row is in.
  localparam int OFFER_RESET_CYCLES = 16;

  task automatic core_reset_with_offers();
    @(posedge core_clk);
    core_rst_n <= #(drive_ns) 1'b0;
    repeat (6) @(posedge core_clk);
    pix_pause_at <= #(drive_ns) 32'h7FFF_FFFF;
    cal_pause_at <= #(drive_ns) 32'h7FFF_FFFF;
    repeat (OFFER_RESET_CYCLES - 6) @(posedge core_clk);
    if (!(pix_tvalid && cal_tvalid)) fail("no beats offered during core_rst_n");
    core_rst_n <= #(drive_ns) 1'b1;
    @(posedge core_clk);
    progress_edge = edge_count;
  endtask

  task automatic pulse_cfg_reset();
    @(posedge cfg_clk);
    cfg_rst_n <= #(drive_ns) 1'b0;
    repeat (CFG_RESET_MIN) @(posedge cfg_clk);
    cfg_rst_n <= #(drive_ns) 1'b1;
    reset_register_model();
    trigger_unknown_until = edge_count + 8;
    @(posedge cfg_clk);
    progress_edge = edge_count;
  endtask

  task automatic pulse_both_resets(input bit resume = 1'b0);
    @(posedge cfg_clk);
    core_rst_n <= #(drive_ns) 1'b0;
    cfg_rst_n  <= #(drive_ns) 1'b0;
    repeat (CFG_RESET_MIN) @(posedge cfg_clk);
    core_rst_n <= #(drive_ns) 1'b1;
    cfg_rst_n  <= #(drive_ns) 1'b1;
    if (resume) begin
      pix_pause_at <= #(drive_ns) 32'h7FFF_FFFF;
      cal_pause_at <= #(drive_ns) 32'h7FFF_FFFF;
    end
    reset_register_model();
    trigger_unknown_until = edge_count + 8;
    @(posedge cfg_clk);
    progress_edge = edge_count;
  endtask

  // ==========================================================================
  // Own traffic
  // ==========================================================================

  // Pixels with a high-gain sample of zero on a head at its reset black
  // level and threshold give y = floor(sqrt(64 (6 + v))) whatever the low-gain
  // sample, trim, crossover code and gains.
  logic [15:0] variance_root [256];

  initial begin : roots
    for (int v = 0; v < 256; v++) begin
      int r;
      r = 0;
      while ((r + 1) * (r + 1) <= 64 * (6 + v)) r++;
      variance_root[v] = 16'(r);
    end
  end

  task automatic push_row(input int head, input int row, input int galvo_beat = -1, input logic [15:0] galvo_at = '0);
    logic [13:0]  tag;
    logic [255:0] records;
    logic [191:0] pixels;
    logic [127:0] results;
    int           first;
    tag   = {3'(head), 11'(row)};
    first = pix_queue.size();
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int i = 0; i < PIXELS; i++) begin
        logic [31:0] word;
        word = random_word(RNG_DATA);
        records[32*i +: 32] = {word[31:8], 8'h00};
        pixels[24*i +: 24]  = {word[11:0], 12'h000};
        results[16*i +: 16] = variance_root[word[25:18]];
      end
      cal_queue.push_back({beat == BEATS - 1, tag, records});
      cal_gate.push_back(0);
      pix_queue.push_back({beat == BEATS - 1, tag, pixels});
      pix_gate.push_back(0);
      out_queue.push_back({beat == BEATS - 1, tag, results});
    end
    if (galvo_beat >= 0) begin
      galvo_queue.push_back({3'(head), galvo_at});
      galvo_gate.push_back(first + galvo_beat);
    end
  endtask

  // A one-beat calibration row and a one-beat pixel row: cal_length on the
  // calibration side, then pix_length and bad_slot, plus tag_mismatch when
  // the tags differ. The pixel row is zeroed.
  task automatic push_short_calibration(input logic [13:0] tag, input int gate = 0);
    cal_queue.push_back({1'b1, tag, random_wide(RNG_DATA)});
    cal_gate.push_back(gate);
  endtask

  task automatic push_short_pixel(input logic [13:0] tag, input int gate = 0);
    pix_queue.push_back({1'b1, tag, 192'(random_wide(RNG_DATA))});
    pix_gate.push_back(gate);
    out_queue.push_back({1'b1, tag, 128'h0});
  endtask

  task automatic push_event_pair(input logic [13:0] tag);
    push_short_calibration(tag, pix_queue.size());
    push_short_pixel(tag, cal_queue.size());
  endtask

  task automatic wait_traffic();
    while (!traffic_done()) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  case_sizes     [6];
  logic [47:0]  case_registers [MAX_LINES];
  logic [287:0] case_cal       [MAX_LINES];
  logic [223:0] case_pix       [MAX_LINES];
  logic [143:0] case_out       [MAX_LINES];
  logic [47:0]  case_galvo     [MAX_LINES];
  logic [31:0]  case_reset     [1];
  logic [31:0]  case_expect    [EXPECT_LINES];

  int  n_registers;
  int  n_cal;
  int  n_pix;
  int  n_out;
  int  n_galvo;
  bit  case_reset_flag;

  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic check_count(input string name, input int count);
    if (count < 0 || count > MAX_LINES) fail($sformatf("case %s: %0d lines is beyond the bench's %0d", name, count, MAX_LINES));
  endtask

  // Every format has bits that must read zero: they are preset to ones, so
  // a short file or a shifted layout fails here.
  task automatic load_case(input string name);
    string path;

    path = case_path(name, "sizes.hex");
    require_file(path);
    for (int i = 0; i < 6; i++) case_sizes[i] = 32'hDEAD_BEEF;
    $readmemh(path, case_sizes);
    for (int i = 0; i < 6; i++) if (case_sizes[i] == 32'hDEAD_BEEF) fail({"sizes.hex is short: ", path});
    n_registers     = int'(case_sizes[0]);
    n_cal           = int'(case_sizes[1]);
    n_pix           = int'(case_sizes[2]);
    n_out           = int'(case_sizes[3]);
    n_galvo         = int'(case_sizes[4]);
    case_reset_flag = case_sizes[5] != 0;
    check_count("registers", n_registers);
    check_count("calibration", n_cal);
    check_count("pixel", n_pix);
    check_count("result", n_out);
    check_count("galvo", n_galvo);

    if (n_registers > 0) begin
      path = case_path(name, "registers.hex");
      require_file(path);
      for (int i = 0; i < n_registers; i++) case_registers[i] = {4'hF, 44'h0};
      $readmemh(path, case_registers, 0, n_registers - 1);
      for (int i = 0; i < n_registers; i++) if (case_registers[i][47:44] != 0) fail({"registers.hex is short or malformed: ", path});
    end
    if (n_cal > 0) begin
      path = case_path(name, "cal.hex");
      require_file(path);
      for (int i = 0; i < n_cal; i++) case_cal[i] = 288'h1 << 271;
      $readmemh(path, case_cal, 0, n_cal - 1);
      for (int i = 0; i < n_cal; i++) if (case_cal[i][271]) fail({"cal.hex is short or malformed: ", path});
    end
    if (n_pix > 0) begin
      path = case_path(name, "pix.hex");
      require_file(path);
      for (int i = 0; i < n_pix; i++) case_pix[i] = 224'h1 << 207;
      $readmemh(path, case_pix, 0, n_pix - 1);
      for (int i = 0; i < n_pix; i++) if (case_pix[i][207]) fail({"pix.hex is short or malformed: ", path});
    end
    if (n_out > 0) begin
      path = case_path(name, "out.hex");
      require_file(path);
      for (int i = 0; i < n_out; i++) case_out[i] = 144'h1 << 143;
      $readmemh(path, case_out, 0, n_out - 1);
      for (int i = 0; i < n_out; i++) if (case_out[i][143]) fail({"out.hex is short or malformed: ", path});
    end
    // The gate sits at bits 47:32, above 13 zero bits.
    if (n_galvo > 0) begin
      path = case_path(name, "galvo.hex");
      require_file(path);
      for (int i = 0; i < n_galvo; i++) case_galvo[i] = 48'h1 << 31;
      $readmemh(path, case_galvo, 0, n_galvo - 1);
      for (int i = 0; i < n_galvo; i++)
        if (case_galvo[i][31:19] != 0 || int'(case_galvo[i][47:32]) > n_pix)
          fail({"galvo.hex is short or malformed: ", path});
    end
    if (case_reset_flag) begin
      path = case_path(name, "reset.hex");
      require_file(path);
      case_reset[0] = 32'hFFFF_FFFF;
      $readmemh(path, case_reset);
      if (int'(case_reset[0][31:16]) > n_pix || int'(case_reset[0][15:0]) > n_cal)
        fail({"reset.hex is missing or out of range: ", path});
    end
    path = case_path(name, "expect.hex");
    require_file(path);
    for (int i = 0; i < EXPECT_LINES; i++) case_expect[i] = 32'hDEAD_BEEF;
    $readmemh(path, case_expect);
    for (int i = 0; i < EXPECT_LINES; i++) if (case_expect[i] == 32'hDEAD_BEEF) fail({"expect.hex is short: ", path});
    $display("case %s: %0d registers, %0d calibration, %0d pixel, %0d result beats, %0d galvo samples, reset flag %0d",
             name, n_registers, n_cal, n_pix, n_out, n_galvo, case_reset_flag);
  endtask

  task automatic apply_case_registers();
    for (int i = 0; i < n_registers; i++)
      csr_write(case_registers[i][43:32], case_registers[i][31:0]);
  endtask

  task automatic check_case_expect(input string name);
    logic [11:0] address [EXPECT_LINES];
    string       label   [EXPECT_LINES];
    address[0] = STATUS_ADDRESS;       label[0] = "STATUS";
    address[1] = CAL_LENGTH_ADDRESS;   label[1] = "CAL_LENGTH_COUNT";
    address[2] = PIX_LENGTH_ADDRESS;   label[2] = "PIX_LENGTH_COUNT";
    address[3] = TAG_MISMATCH_ADDRESS; label[3] = "TAG_MISMATCH_COUNT";
    address[4] = BAD_SLOT_ADDRESS;     label[4] = "BAD_SLOT_COUNT";
    address[5] = ID_ADDRESS;           label[5] = "ID";
    for (int h = 0; h < HEADS; h++) begin
      address[6 + h] = head_address(h, REG_LINE_STATUS);
      label[6 + h]   = $sformatf("LINE_STATUS of head %0d", h);
    end
    for (int i = 0; i < EXPECT_LINES; i++) csr_expect(address[i], case_expect[i], {"case ", name, ": ", label[i]});
  endtask

  // Registers, then the streams, then the expected register values once
  // every result has left and the streams have been idle.
  task automatic run_case(input string name, input bit first_cycle_read = 1'b0);
    int pix_base;
    int cal_base;
    logic [31:0] status;

    load_case(name);
    apply_case_registers();

    pix_base = pix_queue.size();
    cal_base = cal_queue.size();
    paired_checks = !case_reset_flag && case_expect[0] == 0;
    if (case_reset_flag) begin
      pix_pause_at = pix_base + int'(case_reset[0][31:16]);
      cal_pause_at = cal_base + int'(case_reset[0][15:0]);
    end
    for (int i = 0; i < n_galvo; i++) begin
      galvo_queue.push_back(case_galvo[i][18:0]);
      galvo_gate.push_back(pix_base + int'(case_galvo[i][47:32]));
    end
    for (int i = 0; i < n_out; i++) out_queue.push_back(case_out[i][142:0]);
    for (int i = 0; i < n_cal; i++) begin
      cal_queue.push_back(case_cal[i][270:0]);
      cal_gate.push_back(pix_base + int'(case_cal[i][287:272]));
    end
    for (int i = 0; i < n_pix; i++) begin
      pix_queue.push_back(case_pix[i][206:0]);
      pix_gate.push_back(cal_base + int'(case_pix[i][223:208]));
    end

    if (case_reset_flag) begin
      while (pix_accepted != pix_pause_at || cal_accepted != cal_pause_at ||
             out_received < out_queue.size() - n_out + int'(case_reset[0][31:16]))
        @(posedge core_clk);
      wait_cycles(4);
      if (out_tvalid) fail("a result is left before the reset of the case");
      fork
        pulse_core_reset(1'b1);
        if (first_cycle_read) begin
          repeat (CORE_RESET_MIN + 1) @(posedge core_clk);
          csr_read(STATUS_ADDRESS, status, 0, 0);
          if (status != 0) fail($sformatf("STATUS reads 0x%08h right after core_rst_n", status));
        end
      join
    end

    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    check_case_expect(name);
    paired_checks = 1'b0;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_steady_figures(input bit throughput);
    real pixels_per_cycle;
    if (steady_first_edge < 0 || steady_last_edge <= steady_first_edge) fail("no second row of results to measure");
    pixels_per_cycle = 8.0 * real'(steady_last_index - steady_first_index + 1) /
                       real'(steady_last_edge - steady_first_edge + 1);
    $display("FIGURE steady_from_ns %0.3f", steady_first_ns);
    $display("FIGURE steady_to_ns %0.3f", steady_last_ns);
    if (throughput) begin
      $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (pixels_per_cycle < 8.0) fail($sformatf("%0.3f pixels a cycle at the minimum calibration lead", pixels_per_cycle));
      if (latency_max > LATENCY_LIMIT) fail($sformatf("latency of %0d cycles", latency_max));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic set_random_timing();
    source_pace = PACE_RANDOM;
    sink_mode   = SINK_RANDOM;
    pin_filler  = 1'b1;
    csr_random  = 1'b1;
  endtask

  task automatic test_workload();
    source_pace   = PACE_STEADY;
    sink_mode     = SINK_READY;
    pin_filler    = 1'b0;
    latency_track = 1'b1;
    latency_exact = 1'b1;
    run_case(case_name == "" ? "workload" : case_name);
    report_steady_figures(1'b1);
  endtask

  task automatic test_quarter_load();
    source_pace   = PACE_QUARTER;
    sink_mode     = SINK_READY;
    pin_filler    = 1'b1;
    latency_track = 1'b1;
    latency_exact = 1'b1;
    run_case(case_name == "" ? "quarter_load" : case_name);
    report_steady_figures(1'b0);
  endtask

  // Rows of one to four beats whose next slot is already full, so every row
  // starts in the first cycle that its slot is armed.
  task automatic test_short_rows();
    source_pace   = PACE_STEADY;
    sink_mode     = SINK_READY;
    pin_filler    = 1'b1;
    latency_track = 1'b1;
    latency_exact = 1'b1;
    run_case(case_name == "" ? "short_rows" : case_name);
  endtask

  task automatic test_stream_case(input string name, input sink_t sink);
    set_random_timing();
    sink_mode = sink;
    run_case(case_name == "" ? name : case_name);
  endtask

  // Idle: every head triggers on its own sequence of line periods, each
  // written in the middle of the line before it, so it takes effect from the
  // next trigger. The fractions take the phase through low bits of all ones
  // and all zeros, the fourth line clears bit 19 of the period and the fifth
  // is long enough to set every phase bit.
  localparam int IDLE_LINES = 5;
  localparam int IDLE_CYCLES_LIMIT = 90000;
  localparam logic [23:0] IDLE_PERIODS [HEADS][IDLE_LINES] = '{
    '{24'h080200, 24'h080201, 24'h0802FF, 24'h101F01, 24'hFFFF11},
    '{24'h080201, 24'h080255, 24'h0802AA, 24'h101F01, 24'hFFFF30},
    '{24'h080201, 24'h080233, 24'h0802CC, 24'h101F01, 24'hFFFF4F},
    '{24'h080280, 24'h080201, 24'h08027F, 24'h101F01, 24'hFFFF6E},
    '{24'h080201, 24'h0802F0, 24'h08020F, 24'h101F01, 24'hFFFF8D},
    '{24'h0802FE, 24'h080201, 24'h080202, 24'h101FFF, 24'hFFFFAC},
    '{24'h080202, 24'h0802FD, 24'h080201, 24'h101F01, 24'hFFFFCB},
    '{24'h0802AA, 24'h080255, 24'h080203, 24'h101FFE, 24'hFFFFEA}};

  function automatic int fewest_triggers();
    int count;
    count = trigger_count[0];
    for (int h = 1; h < HEADS; h++) if (trigger_count[h] < count) count = trigger_count[h];
    return count;
  endfunction

  function automatic int most_triggers();
    int count;
    count = trigger_count[0];
    for (int h = 1; h < HEADS; h++) if (trigger_count[h] > count) count = trigger_count[h];
    return count;
  endfunction

  task automatic test_idle();
    logic [31:0] saved_period  [HEADS];
    logic [31:0] saved_trigger [HEADS];
    realtime     idle_from;
    longint      start;
    source_pace = PACE_STEADY;
    sink_mode   = SINK_READY;
    pin_filler  = 1'b1;
    load_case(case_name == "" ? "idle" : case_name);
    if (n_cal != 0 || n_pix != 0 || n_out != 0) fail("the idle case carries beats");
    apply_case_registers();

    for (int h = 0; h < HEADS; h++) begin
      saved_period[h]  = head_model[h][REG_LINE_PERIOD];
      saved_trigger[h] = head_model[h][REG_TRIGGER];
      csr_write(head_address(h, REG_TRIGGER), 32'h0);
      csr_write(head_address(h, REG_LINE_PERIOD), 32'(IDLE_PERIODS[h][0]));
    end
    wait_cycles(8);
    for (int h = 0; h < HEADS; h++) begin
      start_exact_trigger(h);
      trigger_count[h] = 0;
    end
    idle_from = $realtime;
    start = edge_count;
    for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_TRIGGER), 32'h1);

    // each line's successor is written well clear of both of its triggers
    for (int line = 1; line < IDLE_LINES; line++) begin
      while (fewest_triggers() < line - 1) wait_cycles(1);
      wait_cycles(400);
      if (most_triggers() != line - 1) fail($sformatf("a head ended line %0d within 400 cycles of another", line));
      for (int h = 0; h < HEADS; h++)
        csr_write(head_address(h, REG_LINE_PERIOD), 32'(IDLE_PERIODS[h][line]));
      if (line == 3) begin
        while (fewest_triggers() < 3) wait_cycles(1);
        $display("FIGURE idle_from_ns %0.3f", idle_from);
        $display("FIGURE idle_to_ns %0.3f", $realtime);
      end
    end
    while (fewest_triggers() < IDLE_LINES) begin
      if (edge_count - start > IDLE_CYCLES_LIMIT) fail("the heads did not finish their idle lines");
      wait_cycles(1);
    end
    wait_cycles(64);
    for (int h = 0; h < HEADS; h++)
      if (trigger_count[h] != IDLE_LINES) fail($sformatf("head %0d gave %0d line triggers", h, trigger_count[h]));

    for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_TRIGGER), 32'h0);
    wait_cycles(4);
    for (int h = 0; h < HEADS; h++) begin
      exact_trigger[h] = 1'b0;
      csr_write(head_address(h, REG_LINE_PERIOD), saved_period[h]);
      csr_write(head_address(h, REG_TRIGGER), saved_trigger[h]);
    end

    wait_cycles(QUIET_CYCLES);
    if (out_received != 0) fail("a result appeared without pixel beats");
    check_case_expect(case_name == "" ? "idle" : case_name);
  endtask

  // ------------------------------------------------------------------ registers

  task automatic expect_all_registers(input string what);
    csr_expect(ID_ADDRESS, ID_VALUE, {what, ": ID"});
    expect_head_registers(what);
  endtask

  task automatic test_register_fields();
    logic [31:0] data;
    logic [3:0]  strobe;
    for (int h = 0; h < HEADS; h++) begin
      for (int i = 0; i < HEAD_RW; i++) begin
        csr_write(head_address(h, i), 32'hFFFF_FFFF);
        csr_expect(head_address(h, i), head_model[h][i], "all ones");
        csr_write(head_address(h, i), 32'h0);
        csr_expect(head_address(h, i), head_model[h][i], "all zeros");
        repeat (3) begin
          data   = random_word(RNG_SEQUENCE);
          strobe = 4'(random_word(RNG_SEQUENCE));
          csr_write(head_address(h, i), data, strobe);
          csr_expect(head_address(h, i), head_model[h][i], $sformatf("byte strobes %b", strobe));
        end
        if (i == REG_LINE_PERIOD) begin
          for (int k = 0; k < 3; k++) begin
            data = k == 0 ? 32'h0000_0100 : k == 1 ? 32'h00FF_FFFF : 32'h0012_3456;
            csr_write(head_address(h, i), data);
            csr_expect(head_address(h, REG_LINE_STATUS), line_status_model(h, edge_count), "LINE_STATUS from LINE_PERIOD");
          end
        end
      end
    end
    expect_all_registers("after field writes");
  endtask

  task automatic test_unmapped_and_read_only();
    logic [11:0] unmapped [16] = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h0FC,
                                   12'h200, 12'h204, 12'h218, 12'h21C, 12'h300, 12'h400,
                                   12'h800, 12'h904, 12'hC08, 12'hFFC};
    logic [11:0] read_only [5] = '{ID_ADDRESS, CAL_LENGTH_ADDRESS, PIX_LENGTH_ADDRESS,
                                   TAG_MISMATCH_ADDRESS, BAD_SLOT_ADDRESS};
    logic [31:0] previous [5];
    for (int i = 0; i < 16; i++) csr_expect(unmapped[i], 32'h0, "unmapped address");
    for (int i = 0; i < 16; i++) csr_write(unmapped[i], random_word(RNG_SEQUENCE));
    for (int i = 0; i < 16; i++) csr_expect(unmapped[i], 32'h0, "unmapped address after a write");
    for (int i = 0; i < 5; i++) csr_read(read_only[i], previous[i]);
    for (int i = 0; i < 5; i++) csr_write(read_only[i], 32'hFFFF_FFFF);
    for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_LINE_STATUS), 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++) csr_expect(read_only[i], previous[i], "read-only register after a write");
    for (int h = 0; h < HEADS; h++)
      csr_expect(head_address(h, REG_LINE_STATUS), line_status_model(h, edge_count), "LINE_STATUS after a write");
    expect_all_registers("after unmapped and read-only writes");
  endtask

  // A read and a write offered together on an idle bus are both taken at
  // one cfg edge, and the read returns the value before the write.
  task automatic csr_read_and_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                    input logic [31:0] data, input logic [3:0] strobe, output logic [31:0] read_data);
    longint start;
    @(posedge cfg_clk);
    start = edge_count;
    csr_awvalid <= #(drive_ns) 1'b1;
    csr_awaddr  <= #(drive_ns) write_address;
    csr_wvalid  <= #(drive_ns) 1'b1;
    csr_wdata   <= #(drive_ns) data;
    csr_wstrb   <= #(drive_ns) strobe;
    csr_arvalid <= #(drive_ns) 1'b1;
    csr_araddr  <= #(drive_ns) read_address;
    @(posedge cfg_clk);
    if (!(csr_awready && csr_wready && csr_arready)) fail("idle register bus did not take a read and a write together");
    last_commit_edge = edge_count;
    note_write(write_address, data, strobe, edge_count);
    csr_awvalid <= #(drive_ns) 1'b0;
    csr_wvalid  <= #(drive_ns) 1'b0;
    csr_arvalid <= #(drive_ns) 1'b0;
    csr_bready  <= #(drive_ns) 1'b1;
    csr_rready  <= #(drive_ns) 1'b1;
    @(posedge cfg_clk);
    if (!(csr_bvalid && csr_rvalid)) fail("responses of a read and a write taken together are not both valid");
    read_data = csr_rdata;
    csr_bready <= #(drive_ns) 1'b0;
    csr_rready <= #(drive_ns) 1'b0;
  endtask

  task automatic test_collisions();
    logic [31:0] old_value;
    logic [31:0] read_data;
    for (int k = 0; k < 4; k++) begin
      int h;
      int i;
      h = random_range(RNG_SEQUENCE, 0, HEADS - 1);
      i = random_range(RNG_SEQUENCE, 0, REG_KI);
      old_value = head_model[h][i];
      csr_read_and_write(head_address(h, i), head_address(h, i), random_word(RNG_SEQUENCE), 4'hF, read_data);
      if (read_data != old_value) fail($sformatf("read at the cfg edge of a write returned 0x%08h, not the old 0x%08h", read_data, old_value));
      csr_expect(head_address(h, i), head_model[h][i], "after a read and a write at one edge");
    end
  endtask

  // Address before data, data before address, both together, and responses
  // held off while a second request waits.
  task automatic test_channel_orders();
    logic [31:0] data;
    logic [31:0] old_value;
    for (int order = 0; order < 3; order++)
      for (int k = 0; k < 2; k++) begin
        csr_write(head_address(k + 2 * order, REG_BLACK), random_word(RNG_SEQUENCE), 4'hF, order, k * 6);
        csr_expect(head_address(k + 2 * order, REG_BLACK), head_model[k + 2 * order][REG_BLACK], $sformatf("write order %0d", order));
      end

    old_value = head_model[6][REG_GAIN];
    fork
      csr_write(head_address(6, REG_GAIN), 32'h1234_5678, 4'hF, 2, 12);
      begin
        repeat (3) @(posedge cfg_clk);
        csr_read(head_address(6, REG_GAIN), data, 10);
      end
    join
    if (data != 32'h1234_5678 && data != old_value)
      fail("read during a held write response returned neither the old nor the new value");

    // second write offered while the first response is held
    @(posedge cfg_clk);
    csr_awvalid <= #(drive_ns) 1'b1;
    csr_awaddr  <= #(drive_ns) head_address(7, REG_BLACK);
    csr_wvalid  <= #(drive_ns) 1'b1;
    csr_wdata   <= #(drive_ns) 32'h0ABC_0DEF;
    csr_wstrb   <= #(drive_ns) 4'hF;
    @(posedge cfg_clk);
    if (!(csr_awready && csr_wready)) fail("idle bus did not take a write");
    note_write(head_address(7, REG_BLACK), 32'h0ABC_0DEF, 4'hF, edge_count);
    csr_awaddr <= #(drive_ns) head_address(7, REG_CROSSOVER);
    csr_wdata  <= #(drive_ns) 32'h0000_0123;
    repeat (10) @(posedge cfg_clk);
    csr_bready <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_bvalid);
    csr_bready <= #(drive_ns) 1'b0;
    do @(posedge cfg_clk); while (!(csr_awready && csr_wready));
    note_write(head_address(7, REG_CROSSOVER), 32'h0000_0123, 4'hF, edge_count);
    csr_awvalid <= #(drive_ns) 1'b0;
    csr_wvalid  <= #(drive_ns) 1'b0;
    csr_bready  <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_bvalid);
    csr_bready <= #(drive_ns) 1'b0;

    // second read offered while the first response is held
    @(posedge cfg_clk);
    csr_arvalid <= #(drive_ns) 1'b1;
    csr_araddr  <= #(drive_ns) head_address(7, REG_BLACK);
    @(posedge cfg_clk);
    if (!csr_arready) fail("idle bus did not take a read");
    csr_araddr <= #(drive_ns) head_address(7, REG_CROSSOVER);
    repeat (10) @(posedge cfg_clk);
    if (csr_rdata != 32'h0ABC_0DEF) fail("held read response changed");
    csr_rready <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_rvalid);
    csr_rready <= #(drive_ns) 1'b0;
    do @(posedge cfg_clk); while (!csr_arready);
    csr_arvalid <= #(drive_ns) 1'b0;
    csr_rready  <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_rvalid);
    if (csr_rdata != 32'h0000_0123) fail("second read returned the wrong value");
    csr_rready <= #(drive_ns) 1'b0;
    expect_all_registers("after held responses");
  endtask

  // ------------------------------------------------------------------ status

  task automatic read_status(output logic [31:0] values [5]);
    csr_read(STATUS_ADDRESS, values[0]);
    csr_read(CAL_LENGTH_ADDRESS, values[1]);
    csr_read(PIX_LENGTH_ADDRESS, values[2]);
    csr_read(TAG_MISMATCH_ADDRESS, values[3]);
    csr_read(BAD_SLOT_ADDRESS, values[4]);
  endtask

  task automatic expect_status(input logic [31:0] expected [5], input string what);
    logic [31:0] values [5];
    read_status(values);
    for (int i = 0; i < 5; i++)
      if (values[i] != expected[i])
        fail($sformatf("%s: status register %0d reads 0x%08h, expected 0x%08h", what, i, values[i], expected[i]));
  endtask

  task automatic test_status_clear();
    logic [31:0] expected [5];
    logic [31:0] read_data;

    // A, then B on A's slot (mismatch keeps the slot), then A releases it
    push_short_calibration(14'h0123, pix_queue.size());
    push_short_pixel(14'h0456, cal_queue.size());
    push_short_pixel(14'h0123, cal_queue.size());
    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    expected = '{32'hF, 32'd1, 32'd2, 32'd1, 32'd2};
    expect_status(expected, "after four events");

    csr_write(STATUS_ADDRESS, 32'hF, 4'h0);
    expect_status(expected, "after a STATUS write without strobes");
    csr_write(STATUS_ADDRESS, 32'h0);
    expect_status(expected, "after writing zero to STATUS");

    csr_read_and_write(CAL_LENGTH_ADDRESS, STATUS_ADDRESS, 32'h1, 4'h1, read_data);
    if (read_data != 1) fail("counter read at the cfg edge of its clear did not return the old value");
    wait_cycles(4);
    expected = '{32'hE, 32'd0, 32'd2, 32'd1, 32'd2};
    expect_status(expected, "after clearing cal_length");

    csr_read_and_write(STATUS_ADDRESS, STATUS_ADDRESS, 32'h4, 4'h1, read_data);
    if (read_data != 32'hE) fail("STATUS read at the cfg edge of its clear did not return the old value");
    wait_cycles(4);
    expected = '{32'hA, 32'd0, 32'd2, 32'd0, 32'd2};
    expect_status(expected, "after clearing tag_mismatch");

    csr_write(STATUS_ADDRESS, 32'h2);
    expected = '{32'h8, 32'd0, 32'd0, 32'd0, 32'd2};
    expect_status(expected, "after clearing pix_length");
    csr_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    expected = '{32'h0, 32'd0, 32'd0, 32'd0, 32'd0};
    expect_status(expected, "after clearing every bit");

    push_event_pair(14'h1001);
    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    expected = '{32'hB, 32'd1, 32'd1, 32'd0, 32'd1};
    expect_status(expected, "after one more pair of events");
  endtask

  // A STATUS write with the planned commit edge, address and data together.
  task automatic clear_status_at(input logic [3:0] bits, input longint commit);
    if (edge_count > commit - 2 || commit % 2 != 0) fail("STATUS clear planned too late or off a cfg edge");
    while (edge_count != commit - 2) @(posedge core_clk);
    csr_awvalid <= #(drive_ns) 1'b1;
    csr_awaddr  <= #(drive_ns) STATUS_ADDRESS;
    csr_wvalid  <= #(drive_ns) 1'b1;
    csr_wdata   <= #(drive_ns) 32'(bits);
    csr_wstrb   <= #(drive_ns) 4'h1;
    @(posedge cfg_clk);
    if (!(csr_awready && csr_wready) || edge_count != commit) fail("STATUS clear not taken at its planned edge");
    csr_awvalid <= #(drive_ns) 1'b0;
    csr_wvalid  <= #(drive_ns) 1'b0;
    csr_bready  <= #(drive_ns) 1'b1;
    do @(posedge cfg_clk); while (!csr_bvalid);
    csr_bready <= #(drive_ns) 1'b0;
  endtask

  // The clear of cal_length meets the event at edge offsets around its
  // commit. The clear acts at edge commit + 1 and the event is counted one
  // edge after the beat, so at offset 0 both meet and the event wins.
  task automatic test_clear_against_event();
    logic [31:0] count;
    logic [31:0] status;
    longint      commit;
    source_pace = PACE_STEADY;
    for (int offset = -6; offset <= 6; offset++) begin
      csr_read(CAL_LENGTH_ADDRESS, count);
      if (count == 0) begin
        push_event_pair(14'h0777);
        wait_traffic();
        wait_cycles(8);
      end

      // hold and beat are set together, so every process sees both or neither
      @(posedge cfg_clk);
      commit = edge_count + 12;
      cal_hold_until = commit + offset - 1;
      push_short_calibration(14'h0321);
      clear_status_at(4'h1, commit);
      wait_traffic();
      if (cal_accept_edge[cal_accepted - 1] != commit + offset)
        fail($sformatf("calibration event at edge %0d, planned for %0d", cal_accept_edge[cal_accepted - 1], commit + offset));
      cal_hold_until = 0;
      push_short_pixel(14'h0321, cal_queue.size());
      wait_traffic();
      wait_cycles(8);
      csr_read(CAL_LENGTH_ADDRESS, count);
      csr_read(STATUS_ADDRESS, status);
      if (count != 32'(offset >= 0) || status[0] != (offset >= 0))
        fail($sformatf("clear %0d edges before a cal_length event left count %0d and bit %b", offset, count, status[0]));
    end
  endtask

  task automatic test_csr();
    logic [31:0] expected [5];
    set_random_timing();
    expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    expect_status(expected, "after reset");
    for (int h = 0; h < HEADS; h++)
      csr_expect(head_address(h, REG_LINE_STATUS), 32'h0008_0000, "LINE_STATUS after reset");
    expect_all_registers("after reset");
    test_register_fields();
    test_unmapped_and_read_only();
    test_collisions();
    test_channel_orders();
    for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_TRIGGER), 32'h0);
    pulse_cfg_reset();
    expect_all_registers("after cfg_rst_n");
    test_status_clear();
    test_clear_against_event();
    set_random_timing();
    pulse_both_resets();
    expect_all_registers("after both resets");
    run_case(case_name == "" ? "idle" : case_name);
  endtask

  // ------------------------------------------------------------------ errors

  // Calibration rows A and B of one beat each and a pixel row B of one
  // beat. The pixel row meets A's slot, which is bad, and releases both
  // slots: cal_length twice, then pix_length, tag_mismatch and bad_slot once.
  localparam logic [13:0] GROUP_TAG_A = 14'h0A5A;
  localparam logic [13:0] GROUP_TAG_B = 14'h25A5;
  localparam int          GROUP_EVENTS [4] = '{2, 1, 1, 1};

  localparam int EVENT_CAL_LENGTH = 0;
  localparam int EVENT_PIX_LENGTH = 1;

  logic [31:0] status_expected [5];

  task automatic count_group_events(input int skip = -1);
    for (int i = 0; i < 4; i++) begin
      if (i == skip) continue;
      status_expected[1 + i] += 32'(GROUP_EVENTS[i]);
      status_expected[0][i] = 1'b1;
    end
  endtask

  task automatic push_mismatch_group();
    push_short_calibration(GROUP_TAG_A, pix_queue.size());
    push_short_calibration(GROUP_TAG_B, pix_queue.size());
    push_short_pixel(GROUP_TAG_B, cal_queue.size());
  endtask

  // A clear of one STATUS bit lands `offset` edges before that bit's event.
  // cal_length and pix_length are counted at L + 1 and tag_mismatch and
  // bad_slot at f + 2, and the clear acts at the edge after its commit.
  task automatic clear_meets_event(input int event_bit, input int offset);
    longint commit;
    longint planned;
    longint accepted;
    string  what;

    // a group before, so the counter holds a count to clear
    push_mismatch_group();
    wait_traffic();
    count_group_events();

    push_short_calibration(GROUP_TAG_A, pix_queue.size());
    if (event_bit != EVENT_CAL_LENGTH) push_short_calibration(GROUP_TAG_B, pix_queue.size());
    wait_traffic();
    wait_cycles(24);

    // hold and beat are set together, so every process sees both or neither
    @(posedge cfg_clk);
    commit  = edge_count + 16;
    planned = event_bit <= EVENT_PIX_LENGTH ? commit + offset : commit + offset - 1;
    if (event_bit == EVENT_CAL_LENGTH) begin
      cal_hold_until = planned - 1;
      push_short_calibration(GROUP_TAG_B, pix_queue.size());
    end else begin
      pix_hold_until = planned - 1;
    end
    push_short_pixel(GROUP_TAG_B, cal_queue.size());
    clear_status_at(4'(1 << event_bit), commit);
    wait_traffic();
    accepted = event_bit == EVENT_CAL_LENGTH ? cal_accept_edge[cal_accepted - 1] : pix_accept_edge[pix_accepted - 1];
    if (accepted != planned) fail($sformatf("event beat accepted at edge %0d, planned for %0d", accepted, planned));
    cal_hold_until = 0;
    pix_hold_until = 0;

    count_group_events(event_bit);
    status_expected[1 + event_bit] = 32'(offset >= 0);
    status_expected[0][event_bit]  = offset >= 0;
    wait_cycles(8);
    what = $sformatf("STATUS clear %0d edges before event %0d", offset, event_bit);
    expect_status(status_expected, what);
  endtask

  task automatic test_errors();
    set_random_timing();
    run_case(case_name == "" ? "errors" : case_name);
    csr_write(STATUS_ADDRESS, 32'hF);
    status_expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    expect_status(status_expected, "after clearing the errors case");

    source_pace = PACE_STEADY;
    for (int event_bit = 0; event_bit < 4; event_bit++)
      for (int offset = -2; offset <= 2; offset++)
        clear_meets_event(event_bit, offset);
  endtask

  // ------------------------------------------------------------------ resets

  // cfg_rst_n meets a STATUS clear at core-edge offsets around its commit
  // edge. The clear acts once or not at all.
  task automatic test_clear_against_cfg_reset();
    logic [31:0] count_before;
    logic [31:0] after;
    logic [31:0] status;
    longint      commit;
    for (int offset = -6; offset <= 6; offset++) begin
      push_event_pair(14'h0555);
      wait_traffic();
      wait_cycles(8);
      csr_read(CAL_LENGTH_ADDRESS, count_before);
      if (count_before == 0) fail("no cal_length count to clear");

      @(posedge cfg_clk);
      commit = edge_count + 12;
      fork
        begin
          while (edge_count != commit + offset - 1) @(posedge core_clk);
          cfg_rst_n <= #(drive_ns) 1'b0;
          repeat (2 * CFG_RESET_MIN) @(posedge core_clk);
          while (edge_count % 2 != 0) @(posedge core_clk);
          cfg_rst_n <= #(drive_ns) 1'b1;
        end
        begin
          while (edge_count != commit - 2) @(posedge core_clk);
          csr_awvalid <= #(drive_ns) 1'b1;
          csr_awaddr  <= #(drive_ns) STATUS_ADDRESS;
          csr_wvalid  <= #(drive_ns) 1'b1;
          csr_wdata   <= #(drive_ns) 32'h1;
          csr_wstrb   <= #(drive_ns) 4'hF;
          csr_bready  <= #(drive_ns) 1'b1;
          // the master drops its request when it sees the reset, as a reset master would
          do @(posedge cfg_clk); while (!(csr_awready && csr_wready) && cfg_rst_n && edge_count < commit + 16);
          csr_awvalid <= #(drive_ns) 1'b0;
          csr_wvalid  <= #(drive_ns) 1'b0;
        end
      join
      reset_register_model();
      trigger_unknown_until = edge_count + 8;
      repeat (4) @(posedge cfg_clk);
      csr_bready <= #(drive_ns) 1'b0;
      repeat (4) @(posedge cfg_clk);
      csr_read(CAL_LENGTH_ADDRESS, after);
      csr_read(STATUS_ADDRESS, status);
      if (after != count_before && after != 0)
        fail($sformatf("cfg_rst_n %0d edges from a STATUS clear left count %0d from %0d", offset, after, count_before));
      if (status[0] != (after != 0)) fail("cal_length bit and counter disagree after cfg_rst_n");
    end
  endtask

  task automatic test_clear_against_core_reset();
    logic [31:0] expected [5];
    longint      commit;
    expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int offset = -2; offset <= 3; offset++) begin
      push_event_pair(14'h0666);
      wait_traffic();
      wait_cycles(8);
      @(posedge cfg_clk);
      commit = edge_count + 4;
      fork
        csr_write(STATUS_ADDRESS, 32'hF, 4'hF, 2, 0);
        begin
          while (edge_count != commit + offset - 1) @(posedge core_clk);
          core_rst_n <= #(drive_ns) 1'b0;
          repeat (CORE_RESET_MIN) @(posedge core_clk);
          core_rst_n <= #(drive_ns) 1'b1;
        end
      join
      wait_cycles(8);
      expect_status(expected, $sformatf("core_rst_n %0d edges from a STATUS clear", offset));
    end
  endtask

  task automatic test_resets();
    logic [31:0] counts_before [5];
    logic [31:0] data;
    set_random_timing();

    // core_rst_n alone in mid-row, resumed in the first cycle
    run_case(case_name == "" ? "reset_mid_row" : case_name, 1'b1);

    // cfg_rst_n alone while rows stream, with counts that it must keep
    pulse_core_reset();
    push_event_pair(14'h0444);
    wait_traffic();
    for (int h = 0; h < HEADS; h++) begin
      csr_write(head_address(h, REG_GAIN), random_word(RNG_SEQUENCE));
      csr_write(head_address(h, REG_KP), random_word(RNG_SEQUENCE));
      csr_write(head_address(h, REG_KI), random_word(RNG_SEQUENCE));
      csr_write(head_address(h, REG_LINE_PERIOD), random_word(RNG_SEQUENCE));
      if (h == 2 || h == 3) begin
        csr_write(head_address(h, REG_BLACK), 32'h0);
        csr_write(head_address(h, REG_CROSSOVER), 32'hFFF);
      end else begin
        csr_write(head_address(h, REG_BLACK), random_word(RNG_SEQUENCE));
      end
    end
    read_status(counts_before);
    if (counts_before[1] != 1) fail("no cal_length count before cfg_rst_n");
    for (int k = 0; k < 4; k++) push_row(2 + k % 2, 100 + k);
    while (pix_accepted < pix_queue.size() - 700) @(posedge core_clk);
    fork
      pulse_cfg_reset();
      begin
        repeat (CFG_RESET_MIN + 1) @(posedge cfg_clk);
        csr_read(head_address(5, REG_GAIN), data, 0, 0);
        if (data != HEAD_RESET[REG_GAIN]) fail("register read in the first cycle after cfg_rst_n returned the wrong value");
      end
    join
    expect_all_registers("after cfg_rst_n in traffic");
    expect_status(counts_before, "status after cfg_rst_n");
    wait_traffic();

    // both together at their minimum lengths, with a row and a read waiting
    wait_cycles(QUIET_CYCLES);
    pix_pause_at = pix_queue.size();
    cal_pause_at = cal_queue.size();
    push_row(3, 7);
    fork
      pulse_both_resets(1'b1);
      begin
        repeat (CFG_RESET_MIN + 1) @(posedge cfg_clk);
        csr_read(ID_ADDRESS, data, 0, 0);
        if (data != ID_VALUE) fail("ID read in the first cycle after both resets returned the wrong value");
      end
    join
    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    counts_before = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    expect_status(counts_before, "status after both resets");
    expect_all_registers("after both resets");

    // core_rst_n alone with a row offered on both streams while it holds
    pix_pause_at = pix_queue.size();
    cal_pause_at = cal_queue.size();
    push_row(4, 9);
    source_pace = PACE_STEADY;
    core_reset_with_offers();
    source_pace = PACE_RANDOM;
    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    expect_status(counts_before, "status after a reset with beats offered");

    test_clear_against_cfg_reset();
    test_clear_against_core_reset();
  endtask

  // ------------------------------------------------------------------ alignment

  // Rows follow the triggers of heads 0 and 1. Head 0's galvo runs fast and
  // head 1's slow, head 7 triggers alone on a fractional period, and each
  // trigger is checked against the accumulator and the loop model.
  localparam int     LOOP_ROWS          = 12;
  localparam longint LOOP_NOMINAL       = 2400 * 256;
  localparam int     LOOP_KP            = 6144;
  localparam int     LOOP_KI            = 768;
  localparam longint FRACTIONAL_PERIOD  = 32'h0008_33A7;

  bit     closed_loop_on = 1'b0;
  int     loop_rows_pushed [2];
  longint loop_start_edge  [2];
  longint loop_galvo_cycles [2] = '{2340, 2460};
  int     loop_first_row   [2] = '{2040, 1000};
  int     loop_first_error [2] = '{4, -4};

  // The sample reports the galvo position at the trigger that started the
  // row, so queueing of the two heads' rows does not move the error.
  always @(posedge core_clk) begin : closed_loop_rows
    if (closed_loop_on) begin
      for (int h = 0; h < 2; h++) begin
        if (line_trigger[h] && loop_rows_pushed[h] < LOOP_ROWS) begin
          longint trigger_edge;
          longint position;
          trigger_edge = edge_count - 1;
          if (loop_rows_pushed[h] == 0) loop_start_edge[h] = trigger_edge;
          position = 32 * longint'(loop_first_row[h]) + loop_first_error[h] +
                     (32 * (trigger_edge - loop_start_edge[h])) / loop_galvo_cycles[h];
          push_row(h, (loop_first_row[h] + loop_rows_pushed[h]) % 2048, 128, 16'(position));
          loop_rows_pushed[h]++;
        end
      end
    end
  end

  task automatic test_closed_loop();
    longint period;
    int     errors;
    source_pace = PACE_STEADY;
    sink_mode   = SINK_READY;
    pin_filler  = 1'b1;
    latency_track = out_queue.size() == pix_queue.size();
    latency_exact = latency_track;

    wait_traffic();
    pulse_both_resets();
    wait_cycles(8);
    for (int h = 0; h < 2; h++) begin
      csr_write(head_address(h, REG_LINE_PERIOD), 32'(LOOP_NOMINAL));
      csr_write(head_address(h, REG_KP), LOOP_KP);
      csr_write(head_address(h, REG_KI), LOOP_KI);
    end
    csr_write(head_address(7, REG_LINE_PERIOD), 32'(FRACTIONAL_PERIOD));
    wait_cycles(8);
    for (int h = 0; h < HEADS; h++) begin
      loop_integral[h]        = 0;
      loop_correction[h]      = 0;
      loop_correction_prev[h] = 0;
      loop_update_edge[h]     = 0;
      loop_updates[h]         = 0;
      loop_clamps[h]          = 0;
    end
    for (int h = 0; h < 2; h++) begin
      loop_model_on[h]    = 1'b1;
      loop_rows_pushed[h] = 0;
      start_exact_trigger(h);
    end
    start_exact_trigger(7);
    trigger_count[7] = 0;
    paired_checks  = 1'b1;
    closed_loop_on = 1'b1;
    csr_write(head_address(0, REG_TRIGGER), 32'h1);
    wait_cycles(200);
    csr_write(head_address(1, REG_TRIGGER), 32'h1);
    wait_cycles(300);
    csr_write(head_address(7, REG_TRIGGER), 32'h1);

    while (loop_updates[0] < LOOP_ROWS || loop_updates[1] < LOOP_ROWS) @(posedge core_clk);
    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    closed_loop_on = 1'b0;
    paired_checks  = 1'b0;

    for (int h = 0; h < 2; h++) begin
      period = period_before(h, edge_count);
      if (loop_clamps[h] != 0) fail($sformatf("head %0d loop reached a clamp", h));
      if (period <= PERIOD_MIN || period >= PERIOD_MAX) fail($sformatf("head %0d period at a clamp", h));
      if ((h == 0) != (period < LOOP_NOMINAL)) fail($sformatf("head %0d period moved the wrong way", h));
      if (period - 256 * loop_galvo_cycles[h] > 8 * 256 || 256 * loop_galvo_cycles[h] - period > 8 * 256)
        fail($sformatf("head %0d period 0x%06h did not settle near the galvo's line", h, period));
      $display("head %0d: line period %0.2f cycles against a galvo line of %0d, errors %0d %0d %0d %0d, last %0d %0d %0d",
               h, real'(period) / 256.0, loop_galvo_cycles[h], loop_errors[h][0], loop_errors[h][1], loop_errors[h][2],
               loop_errors[h][3], loop_errors[h][LOOP_ROWS - 3], loop_errors[h][LOOP_ROWS - 2], loop_errors[h][LOOP_ROWS - 1]);
      errors = 0;
      for (int k = LOOP_ROWS - 3; k < LOOP_ROWS; k++) if (loop_errors[h][k] > 1 || loop_errors[h][k] < -1) errors++;
      if (errors != 0) fail($sformatf("head %0d error did not settle", h));
      csr_expect(head_address(h, REG_LINE_STATUS), line_status_model(h, edge_count), "LINE_STATUS after the closed loop");
    end
    csr_expect(head_address(7, REG_LINE_STATUS), line_status_model(7, edge_count), "LINE_STATUS of the fractional head");
    if (trigger_count[7] < 8) fail("too few triggers of the fractional head");

    for (int h = 0; h < HEADS; h++) csr_write(head_address(h, REG_TRIGGER), 32'h0);
    wait_cycles(8);
    for (int h = 0; h < HEADS; h++) begin
      exact_trigger[h] = 1'b0;
      loop_model_on[h] = 1'b0;
    end
  endtask

  task automatic test_alignment();
    set_random_timing();
    run_case(case_name == "" ? "alignment" : case_name);
    test_closed_loop();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run_sequence
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < RNG_STREAMS; i++) rng_state[i] = 32'h9E37_79B9 * (32'(seed) * 16 + 32'(i) + 1);
    for (int h = 0; h < HEADS; h++) begin
      trigger_value[h]        = 1'b0;
      trigger_prev_value[h]   = 1'b0;
      trigger_commit[h]       = 0;
      trigger_last[h]         = -1;
      trigger_count[h]        = 0;
      exact_trigger[h]        = 1'b0;
      loop_model_on[h]        = 1'b0;
      loop_integral[h]        = 0;
      loop_correction[h]      = 0;
      loop_correction_prev[h] = 0;
      loop_update_edge[h]     = 0;
      loop_updates[h]         = 0;
      loop_clamps[h]          = 0;
      galvo_model_valid[h]    = 1'b0;
      galvo_model_position[h] = '0;
      for (int i = 0; i < HEAD_RW; i++) head_model[h][i] = HEAD_RESET[i];
    end
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    repeat (8) @(posedge cfg_clk);
    core_rst_n <= #(drive_ns) 1'b1;
    cfg_rst_n  <= #(drive_ns) 1'b1;
    repeat (4) @(posedge cfg_clk);

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stream_case("workload", SINK_RANDOM);
      "quarter_load": test_quarter_load();
      "idle":         test_idle();
      "backpressure": test_stream_case("backpressure", SINK_STALL);
      "cal_late":     test_stream_case("cal_late", SINK_RANDOM);
      "cal_ahead":    test_stream_case("cal_ahead", SINK_RANDOM);
      "csr":          test_csr();
      "alignment":    test_alignment();
      "errors":       test_errors();
      "short_rows":   test_short_rows();
      "resets":       test_resets();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_traffic();
    wait_cycles(QUIET_CYCLES);
    if (out_tvalid) fail("a result is left at the end of the run");
    $display("%0d pixel beats, %0d calibration beats, %0d results checked", pix_accepted, cal_accepted, out_received);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
