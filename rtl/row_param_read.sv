// ============================================================================
// row_param_read.sv    row parameter capture from the register file
// ============================================================================

module row_param_read
  import fayette_lin_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---------------------------------------------------------------- request
  input  logic                   param_request,
  input  logic [2:0]             param_head,

  // ---------------------------------------------------------------- register file
  input  logic [HEADS-1:0][11:0] head_black_hg,
  input  logic [HEADS-1:0][11:0] head_black_lg,
  input  logic [HEADS-1:0][15:0] head_gain_hg,
  input  logic [HEADS-1:0][15:0] head_gain_lg,
  input  logic [HEADS-1:0][11:0] head_crossover,

  // ---------------------------------------------------------------- parameter set
  output logic                   param_valid,
  output logic [67:0]            param_data
);

  logic [3:0]       request_q;
  logic [2:0]       head_q;
  logic [HEADS-1:0] select_q;
  logic [67:0]      captured_q;
  logic [67:0]      delayed_q;
  logic [67:0]      selected;

  logic             head_clk;
  logic             select_clk;
  logic             captured_clk;
  logic             delayed_clk;
  logic             output_clk;

  // ---------------------------------------------------------------- valid pipeline
  // request_q[i] is high after edge m+2+i.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_q   <= '0;
      param_valid <= 1'b0;
    end else begin
      request_q   <= {request_q[2:0], param_request};
      param_valid <= request_q[3];
    end
  end

  // ---------------------------------------------------------------- head, edges m+2 and m+3
  clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (param_request),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= param_head;
  end

  clock_gate u_select_gate (
    .clk       (core_clk),
    .enable    (request_q[0]),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_q <= HEADS'(1) << head_q;
  end

  // ---------------------------------------------------------------- capture, edge m+4
  // The register file runs on cfg_clk, so this AND-OR select is all that
  // may stand between its registers and the capture register.
  always_comb begin
    selected = '0;
    for (int h = 0; h < HEADS; h++) begin
      selected |= {68{select_q[h]}} & {head_crossover[h], head_gain_lg[h], head_gain_hg[h],
                                       head_black_lg[h], head_black_hg[h]};
    end
  end

  clock_gate u_captured_gate (
    .clk       (core_clk),
    .enable    (request_q[1]),
    .scan_en   (scan_en),
    .gated_clk (captured_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_q <= selected;
  end

  // ---------------------------------------------------------------- delay, edges m+5 and m+6
  clock_gate u_delayed_gate (
    .clk       (core_clk),
    .enable    (request_q[2]),
    .scan_en   (scan_en),
    .gated_clk (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed_q <= captured_q;
  end

  clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (request_q[3]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    param_data <= delayed_q;
  end

endmodule
