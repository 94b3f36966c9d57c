// ============================================================================
// sheet_loop.sv    shared proportional-integral update of the heads
// ============================================================================

module sheet_loop
  import fayette_lin_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ---------------------------------------------------------------- finished row
  input  logic                          row_done,
  input  logic [TUSER_W-1:0]            row_done_tag,

  // ---------------------------------------------------------------- galvo positions
  input  logic                          sample_valid,
  input  logic [2:0]                    sample_head,
  input  logic [15:0]                   sample_position,
  input  logic [HEADS-1:0][15:0]        position,
  input  logic [HEADS-1:0]              position_valid,

  // ---------------------------------------------------------------- head settings and state
  input  logic [HEADS-1:0][15:0]        head_kp,
  input  logic [HEADS-1:0][15:0]        head_ki,
  input  logic [HEADS-1:0][23:0]        head_line_period,
  input  logic [HEADS-1:0][31:0]        integrator,

  // ---------------------------------------------------------------- update, written at edge m+8
  output logic [HEADS-1:0]              update_head,
  output logic signed [31:0]            integrator_new,
  output logic signed [24:0]            correction_new
);

  // Bounds: |Kp e| and |Ki e| are at most 2^30. I only takes I' while
  // P0 - (Kp e + I') lies in [2^19, 2^24), so |I| < 2^30 + 2^24 (32 bits),
  // |C| < 2^31 + 2^24 (33 bits) and every sum stays below 2^32 (34 bits).
  // C is stored saturated to [-2^24, 2^24 - 1], where every period that can
  // follow from it is already at a clamp.

  localparam logic signed [24:0] PERIOD_MAX     = 25'sd16777215;
  localparam logic signed [24:0] PERIOD_MIN     = 25'sd524288;
  localparam logic signed [24:0] CORRECTION_MAX = 25'sh0FF_FFFF;
  localparam logic signed [24:0] CORRECTION_MIN = 25'sh100_0000;

  // ---------------------------------------------------------------- stage valids
  logic                tag_valid_q;
  logic                operand_valid_q;
  logic                ki_digits_valid_q;
  logic                kp_digits_valid_q;
  logic                sums_valid_q;

  // ---------------------------------------------------------------- stage registers
  logic [2:0]          head_q;
  logic [10:0]         row_q;

  logic [15:0]         error_q;
  logic signed [15:0]  kp_q;
  logic [23:0]         nominal_q;
  logic signed [31:0]  integrator_q;
  logic signed [15:0]  coefficient_q;

  logic signed [19:0]  digit_product_q [4];
  logic signed [24:0]  low_bound_q;
  logic signed [24:0]  high_bound_q;

  logic signed [31:0]  ki_product_q;
  logic signed [31:0]  kp_product_q;
  logic signed [32:0]  integrator_next_q;

  logic signed [33:0]  correction_taken_q;
  logic signed [32:0]  correction_held_q;

  // ---------------------------------------------------------------- stage logic
  logic [15:0]         position_now;
  logic                position_valid_now;
  logic signed [19:0]  digit_product [4];
  logic signed [31:0]  product;
  logic                in_range;
  logic                held_fits;
  logic signed [24:0]  correction_held_saturated;

  logic                tag_clk;
  logic                operand_clk;
  logic                coefficient_clk;
  logic                digit_clk;
  logic                ki_product_clk;
  logic                first_sum_clk;
  logic                second_sum_clk;

  // ---------------------------------------------------------------- valid pipeline
  // A stage valid is high after edge m+2 (tag) up to m+7 (update_head).
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid_q       <= 1'b0;
      operand_valid_q   <= 1'b0;
      ki_digits_valid_q <= 1'b0;
      kp_digits_valid_q <= 1'b0;
      sums_valid_q      <= 1'b0;
      update_head       <= '0;
    end else begin
      tag_valid_q       <= row_done;
      operand_valid_q   <= tag_valid_q & position_valid_now;
      ki_digits_valid_q <= operand_valid_q;
      kp_digits_valid_q <= ki_digits_valid_q;
      sums_valid_q      <= kp_digits_valid_q;
      update_head       <= {HEADS{sums_valid_q}} & (HEADS'(1) << head_q);
    end
  end

  // ---------------------------------------------------------------- tag, edge m+2
  clock_gate u_tag_gate (
    .clk       (core_clk),
    .enable    (row_done),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    head_q <= row_done_tag[13:11];
    row_q  <= row_done_tag[10:0];
  end

  // ---------------------------------------------------------------- operands, edge m+3
  // A sample taken at edge m+2 is still in the pin register, so it is
  // picked up here ahead of the held position.
  always_comb begin
    position_now       = position[head_q];
    position_valid_now = position_valid[head_q];
    if (sample_valid && sample_head == head_q) begin
      position_now = sample_position;
    end
  end

  clock_gate u_operand_gate (
    .clk       (core_clk),
    .enable    (tag_valid_q),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    error_q      <= position_now - {row_q, 5'b00000};
    kp_q         <= head_kp[head_q];
    nominal_q    <= head_line_period[head_q];
    integrator_q <= integrator[head_q];
  end

  // Ki at edge m+3, then Kp at edge m+4, for the one shared multiplier
  clock_gate u_coefficient_gate (
    .clk       (core_clk),
    .enable    (tag_valid_q | operand_valid_q),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (operand_valid_q) begin
      coefficient_q <= kp_q;
    end else begin
      coefficient_q <= head_ki[head_q];
    end
  end

  // ---------------------------------------------------------------- digit products, edges m+4 and m+5
  // The 16 x 16 product is formed as four 16 x 4 digit products, summed in
  // the next stage. Wider slices did not fit the period at the slow corner.
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      digit_product[d] = coefficient_q * $signed({1'b0, error_q[4*d +: 4]});
    end
    digit_product[3] = coefficient_q * $signed(error_q[15:12]);
  end

  assign product = 32'(digit_product_q[0]) + (32'(digit_product_q[1]) <<< 4) +
                   (32'(digit_product_q[2]) <<< 8) + (32'(digit_product_q[3]) <<< 12);

  clock_gate u_digit_gate (
    .clk       (core_clk),
    .enable    (operand_valid_q | ki_digits_valid_q),
    .scan_en   (scan_en),
    .gated_clk (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit_product_q <= digit_product;
    low_bound_q     <= $signed({1'b0, nominal_q}) - PERIOD_MAX;
    high_bound_q    <= $signed({1'b0, nominal_q}) - PERIOD_MIN;
  end

  // ---------------------------------------------------------------- Ki e, edge m+5
  clock_gate u_ki_product_gate (
    .clk       (core_clk),
    .enable    (ki_digits_valid_q),
    .scan_en   (scan_en),
    .gated_clk (ki_product_clk)
  );

  always_ff @(posedge ki_product_clk) begin
    ki_product_q <= product;
  end

  // ---------------------------------------------------------------- I' = I + Ki e and Kp e, edge m+6
  clock_gate u_first_sum_gate (
    .clk       (core_clk),
    .enable    (kp_digits_valid_q),
    .scan_en   (scan_en),
    .gated_clk (first_sum_clk)
  );

  always_ff @(posedge first_sum_clk) begin
    integrator_next_q <= 33'(integrator_q) + 33'(ki_product_q);
    kp_product_q      <= product;
  end

  // ---------------------------------------------------------------- Kp e + I' and Kp e + I, edge m+7
  clock_gate u_second_sum_gate (
    .clk       (core_clk),
    .enable    (sums_valid_q),
    .scan_en   (scan_en),
    .gated_clk (second_sum_clk)
  );

  always_ff @(posedge second_sum_clk) begin
    correction_taken_q <= 34'(integrator_next_q) + 34'(kp_product_q);
    correction_held_q  <= 33'(integrator_q) + 33'(kp_product_q);
  end

  // ---------------------------------------------------------------- range and selection, into edge m+8
  // P0 - (Kp e + I') within [2^19, 2^24 - 1], compared on Kp e + I'. A taken
  // correction always fits 25 bits, a held one is saturated.
  assign in_range = (correction_taken_q >= 34'(low_bound_q)) &&
                    (correction_taken_q <= 34'(high_bound_q));

  assign held_fits = (correction_held_q[32:24] == 9'h000) || (correction_held_q[32:24] == 9'h1FF);

  always_comb begin
    if (held_fits) begin
      correction_held_saturated = correction_held_q[24:0];
    end else if (correction_held_q[32]) begin
      correction_held_saturated = CORRECTION_MIN;
    end else begin
      correction_held_saturated = CORRECTION_MAX;
    end
  end

  always_comb begin
    if (in_range) begin
      integrator_new = integrator_next_q[31:0];
      correction_new = correction_taken_q[24:0];
    end else begin
      integrator_new = integrator_q;
      correction_new = correction_held_saturated;
    end
  end

endmodule
