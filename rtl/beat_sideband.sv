// ============================================================================
// beat_sideband.sv    TUSER, TLAST and zero flag beside the lanes
// ============================================================================

module beat_sideband
  import fayette_lin_pkg::*;
#(
  parameter int STAGES = 17
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ---------------------------------------------------------------- S0 and S1 inputs
  input  logic                 beat_accept,
  input  logic [TUSER_W-1:0]   beat_tuser,
  input  logic                 beat_tlast,
  input  logic                 beat_zero,

  // ---------------------------------------------------------------- last stage
  output logic                 out_valid,
  output logic [TUSER_W-1:0]   out_tuser,
  output logic                 out_tlast,
  output logic                 out_zero
);

  localparam int WORD_W = TUSER_W + 2;

  logic [STAGES-1:0] valid;
  logic [WORD_W-2:0] input_word;
  logic              input_clock;
  logic [WORD_W-1:0] word [1:STAGES-1];

  // ---------------------------------------------------------------- valid pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], beat_accept};
    end
  end

  // ---------------------------------------------------------------- S0
  clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= {beat_tlast, beat_tuser};
  end

  // ---------------------------------------------------------------- S1 to the last stage
  // The zero flag joins at S1, where the row controller has compared the
  // first beat's tag with its slot.
  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    logic              stage_clock;
    logic [WORD_W-1:0] word_in;
    logic [WORD_W-1:0] stage_word;

    if (k == 1) begin : g_zero
      assign word_in = {beat_zero, input_word};
    end else begin : g_pass
      assign word_in = word[k-1];
    end

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (valid[k-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_word <= word_in;
    end

    assign word[k] = stage_word;
  end

  assign out_valid = valid[STAGES-1];
  assign out_zero  = word[STAGES-1][WORD_W-1];
  assign out_tlast = word[STAGES-1][TUSER_W];
  assign out_tuser = word[STAGES-1][TUSER_W-1:0];

endmodule
