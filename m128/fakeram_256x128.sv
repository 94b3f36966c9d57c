// ============================================================================
// fakeram_256x128.sv    simulation model of the 256x128 SRAM macro
// ============================================================================

// The kit's model ORs a write into the old word; this model replaces the
// word, as the 256x64 model of releases 1.0 to 1.5 does. Checked by
// m128/sram_model_tb.sv (make m128-sram-model).

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Read before write; a clock with ce_in low leaves the output unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
