// ============================================================================
// reset_tree.sv    registered reset fan-out of equal depth
// ============================================================================

module reset_tree #(
  parameter int DEPTH  = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [COPIES-1:0] rst_n
);

  logic pin_q;

  // ---------------------------------------------------------------- pin register
  always_ff @(posedge clk) begin
    pin_q <= rst_n_pin;
  end

  // ---------------------------------------------------------------- copies
  if (DEPTH < 2) begin : g_pin_only

    assign rst_n = {COPIES{pin_q}};

  end else begin : g_levels

    logic [COPIES-1:0] level_q [DEPTH-1];

    always_ff @(posedge clk) begin
      level_q[0] <= {COPIES{pin_q}};
      for (int level = 1; level < DEPTH - 1; level++) begin
        level_q[level] <= level_q[level-1];
      end
    end

    assign rst_n = level_q[DEPTH-2];

  end

endmodule
