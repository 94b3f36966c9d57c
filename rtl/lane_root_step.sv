// ============================================================================
// lane_root_step.sv    one radix-4 digit of the square root
// ============================================================================

// The state word holds the root so far, the remainder and the radicand bits
// not yet used, {root, remainder, rest}, 33 bits wide after every step.
// Fields are cut with shifts and casts because the root is empty before the
// first step and no radicand is left after the last.

module lane_root_step #(
  parameter int STEP = 1
) (
  input  logic [32:0] state_in,
  output logic [32:0] state_out
);

  // ---------------------------------------------------------------- field widths
  localparam int REST_IN       = 36 - 4 * STEP;
  localparam int REST_OUT      = 32 - 4 * STEP;
  localparam int REMAINDER_IN  = 2 * STEP - 1;
  localparam int REMAINDER_OUT = 2 * STEP + 1;
  localparam int ROOT_OUT      = 2 * STEP;
  localparam int PARTIAL       = REMAINDER_IN + 4;
  localparam int TRIAL         = 2 * STEP + 4;

  logic [ROOT_OUT-1:0]      root_in;
  logic [PARTIAL-1:0]       partial;
  logic [TRIAL-1:0]         trial_one;
  logic [TRIAL-1:0]         trial_two;
  logic [TRIAL-1:0]         trial_three;
  logic                     fits_one;
  logic                     fits_two;
  logic                     fits_three;
  logic [1:0]               digit;
  logic [REMAINDER_OUT-1:0] remainder;
  logic [ROOT_OUT-1:0]      root_out;
  logic [32:0]              rest_mask;

  // ---------------------------------------------------------------- fields
  always_comb begin
    root_in = ROOT_OUT'(state_in >> (REMAINDER_IN + REST_IN));
    partial = PARTIAL'(state_in >> REST_OUT);
  end

  // ---------------------------------------------------------------- trial subtractions
  // With root Q, digit k fits when 16 r + x - k (8 Q + k) is not negative.
  always_comb begin
    trial_one   = TRIAL'(partial) - {1'b0, root_in, 3'b001};
    trial_two   = TRIAL'(partial) - {root_in, 4'b0100};
    trial_three = TRIAL'(partial) - {root_in, 4'b0000} - {1'b0, root_in, 3'b000} - TRIAL'(9);
  end

  // ---------------------------------------------------------------- digit select
  always_comb begin
    fits_one   = !trial_one[TRIAL-1];
    fits_two   = !trial_two[TRIAL-1];
    fits_three = !trial_three[TRIAL-1];
    digit      = {fits_two, fits_three | (fits_one & !fits_two)};
  end

  always_comb begin
    case (digit)
      2'd0:    remainder = REMAINDER_OUT'(partial);
      2'd1:    remainder = REMAINDER_OUT'(trial_one);
      2'd2:    remainder = REMAINDER_OUT'(trial_two);
      default: remainder = REMAINDER_OUT'(trial_three);
    endcase
  end

  // ---------------------------------------------------------------- next state
  always_comb begin
    root_out  = ROOT_OUT'({root_in, digit});
    rest_mask = (33'd1 << REST_OUT) - 33'd1;
    state_out = (33'(root_out) << (REMAINDER_OUT + REST_OUT))
              | (33'(remainder) << REST_OUT)
              | (state_in & rest_mask);
  end

endmodule
