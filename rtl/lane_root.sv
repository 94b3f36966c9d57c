// ============================================================================
// lane_root.sv    pipelined radix-4 integer square root
// ============================================================================

module lane_root (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [7:0]  enable,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  logic [32:0] step_input  [8];
  logic [32:0] step_output [8];

  assign step_input[0] = {1'b0, radicand};

  // ---------------------------------------------------------------- steps
  // Each step gives two root bits and holds its state behind its own gate.
  for (genvar step = 0; step < 8; step++) begin : g_step
    logic gated_clk;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (enable[step]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    lane_root_step #(
      .STEP (step + 1)
    ) u_step (
      .state_in  (step_input[step]),
      .state_out (step_output[step])
    );

    if (step < 7) begin : g_state
      logic [32:0] state;

      always_ff @(posedge gated_clk) begin
        state <= step_output[step];
      end

      assign step_input[step + 1] = state;
    end else begin : g_root
      always_ff @(posedge gated_clk) begin
        root <= step_output[step][32:17];
      end
    end
  end

endmodule
