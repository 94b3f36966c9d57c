// ============================================================================
// sheet_align.sv    galvo positions, alignment loop and line triggers
// ============================================================================

module sheet_align
  import fayette_lin_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---------------------------------------------------------------- galvo port
  input  logic                   galvo_valid,
  input  logic [2:0]             galvo_head,
  input  logic [15:0]            galvo_position,

  // ---------------------------------------------------------------- finished pixel row
  input  logic                   row_done,
  input  logic [TUSER_W-1:0]     row_done_tag,

  // ---------------------------------------------------------------- register file
  input  logic [HEADS-1:0][15:0] head_kp,
  input  logic [HEADS-1:0][15:0] head_ki,
  input  logic [HEADS-1:0][23:0] head_line_period,
  input  logic [HEADS-1:0]       head_trigger_enable,

  // ---------------------------------------------------------------- outputs
  output logic [HEADS-1:0]       line_trigger,
  output logic [HEADS-1:0][24:0] line_status
);

  localparam logic signed [25:0] PERIOD_MIN   = 26'sd524288;
  localparam logic signed [25:0] PERIOD_LIMIT = 26'sd16777216;

  logic                   sample_valid_q;
  logic [2:0]             sample_head_q;
  logic [15:0]            sample_position_q;
  logic                   sample_clk;
  logic [HEADS-1:0]       sample_hit;

  logic [HEADS-1:0][15:0] position;
  logic [HEADS-1:0]       position_valid_q;
  logic [HEADS-1:0]       position_valid_now;

  logic [HEADS-1:0][31:0] integrator;
  logic [HEADS-1:0]       update_head;
  logic signed [31:0]     integrator_new;
  logic signed [24:0]     correction_new;

  logic [HEADS-1:0]       enable_seen_q;

  // ---------------------------------------------------------------- galvo pin register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= galvo_valid;
    end
  end

  clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (galvo_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_head_q     <= galvo_head;
    sample_position_q <= galvo_position;
  end

  always_comb begin
    sample_hit = '0;
    sample_hit[sample_head_q] = sample_valid_q;
  end

  // ---------------------------------------------------------------- held positions
  // A sample counts as held from the edge of its pin register, one edge
  // before it is written here.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      position_valid_q <= '0;
    end else begin
      position_valid_q <= position_valid_q | sample_hit;
    end
  end

  assign position_valid_now = position_valid_q | sample_hit;

  for (genvar h = 0; h < HEADS; h++) begin : g_position
    logic [15:0] position_q;
    logic        position_clk;

    clock_gate u_position_gate (
      .clk       (core_clk),
      .enable    (sample_hit[h]),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_q <= sample_position_q;
    end

    assign position[h] = position_q;
  end

  // ---------------------------------------------------------------- loop update
  sheet_loop u_loop (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .row_done         (row_done),
    .row_done_tag     (row_done_tag),
    .sample_valid     (sample_valid_q),
    .sample_head      (sample_head_q),
    .sample_position  (sample_position_q),
    .position         (position),
    .position_valid   (position_valid_now),
    .head_kp          (head_kp),
    .head_ki          (head_ki),
    .head_line_period (head_line_period),
    .integrator       (integrator),
    .update_head      (update_head),
    .integrator_new   (integrator_new),
    .correction_new   (correction_new)
  );

  // ---------------------------------------------------------------- trigger enables one edge back
  always_ff @(posedge core_clk) begin
    enable_seen_q <= head_trigger_enable;
  end

  // ---------------------------------------------------------------- head state and triggers
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic signed [31:0] integrator_q;
    logic signed [24:0] correction_q;
    logic [23:0]        period_q;
    logic [23:0]        period_next;
    logic [23:0]        difference;
    logic               below;
    logic               above;
    logic               state_load;
    logic               state_clk;

    // I and C are cleared when the enable falls and written as zero while
    // it is low, so they hold zero without clocking every cycle.
    assign state_load = ~rst_n | update_head[h] | (enable_seen_q[h] & ~head_trigger_enable[h]);

    clock_gate u_state_gate (
      .clk       (core_clk),
      .enable    (state_load),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (!rst_n || !head_trigger_enable[h]) begin
        integrator_q <= '0;
        correction_q <= '0;
      end else begin
        integrator_q <= integrator_new;
        correction_q <= correction_new;
      end
    end

    assign integrator[h] = integrator_q;

    // period(h) as it stood before each edge. LINE_PERIOD comes straight
    // from a cfg_clk register over one core period, so both clamp tests are
    // compares of their own beside the difference, and only a select
    // follows the carry chains.
    assign difference = head_line_period[h] - correction_q[23:0];
    assign below      = $signed({2'b00, head_line_period[h]}) < 26'(correction_q) + PERIOD_MIN;
    assign above      = $signed({2'b00, head_line_period[h]}) >= 26'(correction_q) + PERIOD_LIMIT;

    always_comb begin
      if (below) begin
        period_next = 24'h08_0000;
      end else if (above) begin
        period_next = 24'hFF_FFFF;
      end else begin
        period_next = difference;
      end
    end

    always_ff @(posedge core_clk) begin
      period_q <= period_next;
    end

    assign line_status[h] = {position_valid_now[h], period_q};

    sheet_trigger u_trigger (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (head_trigger_enable[h]),
      .enable_seen  (enable_seen_q[h]),
      .period       (period_q),
      .line_trigger (line_trigger[h])
    );
  end

endmodule
