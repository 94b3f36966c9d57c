// ============================================================================
// status_counters.sv    sticky event status and saturating counters
// ============================================================================

module status_counters (
  input  logic        core_clk,
  input  logic        rst_n,

  // ---------------------------------------------------------------- events
  input  logic        ev_cal_length,
  input  logic        ev_pix_length,
  input  logic        ev_tag_mismatch,
  input  logic        ev_bad_slot,

  // ---------------------------------------------------------------- register file
  input  logic [3:0]  status_clear,
  output logic [3:0]  status,
  output logic [15:0] count_cal_length,
  output logic [15:0] count_pix_length,
  output logic [15:0] count_tag_mismatch,
  output logic [15:0] count_bad_slot
);

  logic [3:0]  event_bits;
  logic [3:0]  clear_seen_q;
  logic [3:0]  clear;
  logic [15:0] count_q [4];

  assign event_bits = {ev_bad_slot, ev_tag_mismatch, ev_pix_length, ev_cal_length};

  // ---------------------------------------------------------------- clear strobe
  // The strobe from cfg_clk lasts two core cycles, so only its first acts.
  // The edge register has no reset so that a strobe still high when
  // core_rst_n ends cannot act a second time.
  always_ff @(posedge core_clk) begin
    clear_seen_q <= status_clear;
  end

  assign clear = status_clear & ~clear_seen_q;

  // ---------------------------------------------------------------- status and counts
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
      for (int i = 0; i < 4; i++) begin
        count_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (event_bits[i]) begin
          status[i] <= 1'b1;
          if (clear[i]) begin
            count_q[i] <= 16'd1;
          end else if (count_q[i] != 16'hFFFF) begin
            count_q[i] <= count_q[i] + 16'd1;
          end
        end else if (clear[i]) begin
          status[i] <= 1'b0;
          count_q[i] <= '0;
        end
      end
    end
  end

  assign count_cal_length   = count_q[0];
  assign count_pix_length   = count_q[1];
  assign count_tag_mismatch = count_q[2];
  assign count_bad_slot     = count_q[3];

endmodule
