// ============================================================================
// sheet_trigger.sv    line trigger phase accumulator of one head
// ============================================================================

module sheet_trigger (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        enable_seen,
  input  logic [23:0] period,
  output logic        line_trigger
);

  // period holds the line period as it stood before the previous edge.
  // The active period is therefore loaded one edge after a trigger, which
  // no compare can see because the phase is then below 256.

  logic [23:0] phase_q;
  logic [23:0] limit_q;
  logic        reload_q;
  logic [24:0] past_limit;
  logic        fire;
  logic        limit_load;
  logic        limit_clk;

  // ---------------------------------------------------------------- phase
  // limit_q is the active period less one step, so phase + 256 reaches the
  // active period exactly when phase reaches the limit.
  assign past_limit = {1'b0, phase_q} - {1'b0, limit_q};
  assign fire       = ~past_limit[24];

  always_ff @(posedge core_clk) begin
    if (!rst_n || !enable) begin
      phase_q      <= '0;
      line_trigger <= 1'b0;
      reload_q     <= 1'b0;
    end else begin
      line_trigger <= fire;
      reload_q     <= fire;
      if (fire) begin
        phase_q <= past_limit[23:0];
      end else begin
        phase_q <= phase_q + 24'd256;
      end
    end
  end

  // ---------------------------------------------------------------- active period
  // While the enable is low the limit is not clocked. It is loaded when the
  // enable rises, with the period as it stood before the last low edge.
  assign limit_load = ~rst_n | reload_q | (enable & ~enable_seen);

  clock_gate u_limit_gate (
    .clk       (core_clk),
    .enable    (limit_load),
    .scan_en   (scan_en),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_q <= period - 24'd256;
  end

endmodule
