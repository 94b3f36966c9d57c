// ============================================================================
// lane.sv    one pixel lane, samples to root result
// ============================================================================

module lane
  import fayette_lin_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- beat handshake
  input  logic                  pix_tvalid,
  input  logic                  ready_after_beat,
  input  logic                  ready_no_beat,
  input  logic                  beat_first,

  // ---------------------------------------------------------------- pixel and calibration
  input  logic [2*SAMPLE_W-1:0] pixel,
  input  logic [RECORD_W-1:0]   record,
  input  logic                  param_write,
  input  logic [67:0]           param_data,

  // ---------------------------------------------------------------- result
  output logic [RESULT_W-1:0]   result,
  output logic                  result_valid
);

  // ---------------------------------------------------------------- handshake copy
  logic ready_copy;
  logic accept;
  logic ready_after_reset;
  logic ready_none_reset;

  // pix_tvalid arrives late from across the strip, so it meets only the AND
  // and the mux. The reset is applied to the registered inputs instead.
  always_comb begin
    accept            = pix_tvalid & ready_copy;
    ready_after_reset = ready_after_beat & rst_n;
    ready_none_reset  = ready_no_beat & rst_n;
  end

  always_ff @(posedge core_clk) begin
    ready_copy <= accept ? ready_after_reset : ready_none_reset;
  end

  // ---------------------------------------------------------------- valid pipeline
  logic [16:0] valid;
  logic        s0_first;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid    <= '0;
      s0_first <= 1'b0;
    end else begin
      valid    <= {valid[15:0], accept};
      s0_first <= accept & beat_first;
    end
  end

  assign result_valid = valid[16];

  // ---------------------------------------------------------------- stage clock gates
  // Stages 8 to 15 have their gates inside the root.
  logic [7:0] stage_enable;
  logic [7:0] stage_clk;
  logic       result_clk;
  logic       param_next_clk;
  logic       param_current_clk;

  assign stage_enable = {valid[6:0], accept};

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (valid[15]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  clock_gate u_param_next_gate (
    .clk       (core_clk),
    .enable    (param_write),
    .scan_en   (scan_en),
    .gated_clk (param_next_clk)
  );

  clock_gate u_param_current_gate (
    .clk       (core_clk),
    .enable    (s0_first),
    .scan_en   (scan_en),
    .gated_clk (param_current_clk)
  );

  // ---------------------------------------------------------------- row parameters
  // The current set is loaded as a first beat enters stage 1. Every beat of
  // a row then reads the set of that row in stage 2.
  logic [67:0] param_next;
  logic [67:0] param_current;

  always_ff @(posedge param_next_clk) begin
    param_next <= param_data;
  end

  always_ff @(posedge param_current_clk) begin
    param_current <= param_next;
  end

  // ---------------------------------------------------------------- stage 0, input
  logic [23:0] s0_pixel;

  always_ff @(posedge stage_clk[0]) begin
    s0_pixel <= pixel;
  end

  // ---------------------------------------------------------------- stage 1, samples and record
  // The record arrives late from the map read select. Keep all logic off
  // its path into these registers.
  logic [23:0] s1_pixel;
  logic [31:0] s1_record;

  always_ff @(posedge stage_clk[1]) begin
    s1_pixel  <= s0_pixel;
    s1_record <= record;
  end

  // ---------------------------------------------------------------- stage 2, offset and gain select
  logic [11:0]        sample_high;
  logic [11:0]        sample_low;
  logic signed [7:0]  offset;
  logic [9:0]         trim;
  logic [7:0]         variance;
  logic [5:0]         crossover_code;
  logic [11:0]        black_high;
  logic [11:0]        black_low;
  logic [15:0]        gain_high;
  logic [15:0]        gain_low;
  logic [11:0]        crossover;
  logic signed [13:0] select_margin;
  logic               select_high;
  logic signed [13:0] difference_high;
  logic signed [13:0] difference_low;

  always_comb begin
    sample_high    = s1_pixel[11:0];
    sample_low     = s1_pixel[23:12];
    offset         = s1_record[7:0];
    trim           = s1_record[17:8];
    variance       = s1_record[25:18];
    crossover_code = s1_record[31:26];
    black_high     = param_current[11:0];
    black_low      = param_current[23:12];
    gain_high      = param_current[39:24];
    gain_low       = param_current[55:40];
    crossover      = param_current[67:56];
  end

  // High gain is taken while the sample is below crossover - 16 c, a
  // threshold that can be zero or negative.
  always_comb begin
    select_margin   = $signed({2'b00, sample_high})
                    + $signed({4'b0000, crossover_code, 4'b0000})
                    - $signed({2'b00, crossover});
    select_high     = select_margin < 0;
    difference_high = $signed({2'b00, sample_high}) - $signed({2'b00, black_high}) - 14'(offset);
    difference_low  = $signed({2'b00, sample_low}) - $signed({2'b00, black_low}) - 14'(offset);
  end

  logic signed [13:0] s2_difference;
  logic [15:0]        s2_gain;
  logic [9:0]         s2_trim;
  logic [7:0]         s2_variance;

  always_ff @(posedge stage_clk[2]) begin
    s2_difference <= select_high ? difference_high : difference_low;
    s2_gain       <= select_high ? gain_high : gain_low;
    s2_trim       <= trim;
    s2_variance   <= variance;
  end

  // ---------------------------------------------------------------- stage 3, trim partial products
  // The low six bits of the lower product cannot carry into the gain and are
  // not kept.
  logic [12:0] trim_factor;
  logic [22:0] trim_upper;
  logic [21:0] trim_lower;

  always_comb begin
    trim_factor = 13'd4096 + {{3{s2_trim[9]}}, s2_trim};
    trim_upper  = 23'(s2_gain) * 23'(trim_factor[12:6]);
    trim_lower  = 22'(s2_gain) * 22'(trim_factor[5:0]);
  end

  logic [22:0]        s3_trim_upper;
  logic [15:0]        s3_trim_lower;
  logic signed [13:0] s3_difference;
  logic [7:0]         s3_variance;

  always_ff @(posedge stage_clk[3]) begin
    s3_trim_upper <= trim_upper;
    s3_trim_lower <= 16'(trim_lower >> 6);
    s3_difference <= s2_difference;
    s3_variance   <= s2_variance;
  end

  // ---------------------------------------------------------------- stage 4, effective gain
  logic [22:0] trim_product;

  always_comb begin
    trim_product = s3_trim_upper + 23'(s3_trim_lower);
  end

  logic [16:0]        s4_gain;
  logic signed [13:0] s4_difference;
  logic [7:0]         s4_variance;

  always_ff @(posedge stage_clk[4]) begin
    s4_gain       <= 17'(trim_product >> 6);
    s4_difference <= s3_difference;
    s4_variance   <= s3_variance;
  end

  // ---------------------------------------------------------------- stage 5, gain partial products
  // The lower product is kept from bit 8 up, and bit 7 is the rounding carry.
  logic signed [22:0] product_upper;
  logic signed [21:0] product_lower;

  always_comb begin
    product_upper = 23'(s4_difference) * 23'($signed({1'b0, s4_gain[16:8]}));
    product_lower = 22'(s4_difference) * 22'($signed({1'b0, s4_gain[7:0]}));
  end

  logic signed [22:0] s5_product_upper;
  logic signed [13:0] s5_product_lower;
  logic               s5_round;
  logic [7:0]         s5_variance;

  always_ff @(posedge stage_clk[5]) begin
    s5_product_upper <= product_upper;
    s5_product_lower <= 14'(product_lower >>> 8);
    s5_round         <= product_lower[7];
    s5_variance      <= s4_variance;
  end

  // ---------------------------------------------------------------- stage 6, round and clamp
  logic signed [22:0] electrons_full;
  logic [19:0]        electrons;

  always_comb begin
    electrons_full = s5_product_upper + 23'(s5_product_lower) + 23'($signed({1'b0, s5_round}));
    if (electrons_full[22]) begin
      electrons = '0;
    end else if (electrons_full[21:20] != 2'b00) begin
      electrons = '1;
    end else begin
      electrons = electrons_full[19:0];
    end
  end

  logic [19:0] s6_electrons;
  logic [7:0]  s6_variance;

  always_ff @(posedge stage_clk[6]) begin
    s6_electrons <= electrons;
    s6_variance  <= s5_variance;
  end

  // ---------------------------------------------------------------- stage 7, total variance
  // Electrons plus 3/8 plus the read noise, in sixteenths of e-.
  logic [21:0] s7_total;

  always_ff @(posedge stage_clk[7]) begin
    s7_total <= {1'b0, s6_electrons, 1'b0} + 22'(s6_variance) + 22'd6;
  end

  // ---------------------------------------------------------------- stages 8 to 15, square root
  // The radicand is below 2^28 and the root at most 11,585. A clamp at zero
  // or to 16 bits could never act and is left out.
  logic [15:0] s15_root;

  lane_root u_root (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .enable   (valid[14:7]),
    .radicand ({4'b0000, s7_total, 6'b000000}),
    .root     (s15_root)
  );

  // ---------------------------------------------------------------- stage 16, result
  always_ff @(posedge result_clk) begin
    result <= s15_root;
  end

endmodule
