// ============================================================================
// param_stage.sv    row parameter repeater for one lane pair
// ============================================================================

module param_stage #(
  parameter int PARAM_W = 68
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_write,
  input  logic [PARAM_W-1:0] in_data,
  output logic               out_write,
  output logic [PARAM_W-1:0] out_data
);

  logic data_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_write <= 1'b0;
    end else begin
      out_write <= in_write;
    end
  end

  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (in_write),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
  end

endmodule
