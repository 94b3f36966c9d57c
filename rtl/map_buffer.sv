// ============================================================================
// map_buffer.sv    calibration record SRAMs in three row slots
// ============================================================================

module map_buffer
  import fayette_lin_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ---------------------------------------------------------------- calibration stream
  input  logic                          cal_tvalid,
  input  logic [CAL_W-1:0]              cal_tdata,
  input  logic                          cal_ready_after_beat,
  input  logic                          cal_ready_no_beat,

  // ---------------------------------------------------------------- slot control
  input  logic [SLOTS-1:0]              sram_clock_enable,
  input  logic [SLOTS-1:0]              sram_write_enable,
  input  logic [SLOTS-1:0][7:0]         sram_address,
  input  logic [SLOTS-1:0]              read_slot,

  // ---------------------------------------------------------------- records to the lanes
  output logic [LANES-1:0][RECORD_W-1:0] record
);

  localparam int WORD_W = 2 * RECORD_W;

  logic [WORD_W-1:0] write_word [SRAMS];
  logic [WORD_W-1:0] read_word  [SLOTS][SRAMS];

  // ---------------------------------------------------------------- input registers per lane pair
  // Each pair keeps its own copy of cal_tready, so only cal_tvalid crosses
  // the strip late in the cycle. A beat accepted at one edge is written at
  // the next.
  for (genvar j = 0; j < SRAMS; j++) begin : g_pair
    logic              ready_copy;
    logic              input_clock;
    logic [WORD_W-1:0] input_word;
    logic [SLOTS-1:0]  select;
    logic [WORD_W-1:0] selected;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ready_copy <= 1'b0;
      end else begin
        ready_copy <= (cal_tvalid & ready_copy) ? cal_ready_after_beat : cal_ready_no_beat;
      end
    end

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (cal_tvalid & ready_copy),
      .scan_en   (scan_en),
      .gated_clk (input_clock)
    );

    always_ff @(posedge input_clock) begin
      input_word <= cal_tdata[WORD_W*j +: WORD_W];
    end

    assign write_word[j] = input_word;

    // Slot select follows the slot of the beat that S0 captures at this edge
    always_ff @(posedge core_clk) begin
      select <= read_slot;
    end

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (select[s]) begin
          selected = selected | read_word[s][j];
        end
      end
    end

    assign record[2*j]   = selected[RECORD_W-1:0];
    assign record[2*j+1] = selected[WORD_W-1:RECORD_W];
  end

  // ---------------------------------------------------------------- SRAMs
  // Chip enable stays high because the macro drives its output unknown on
  // a clock with chip enable low, and the slot clock is gated instead.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clock;

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (sram_clock_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    for (genvar j = 0; j < SRAMS; j++) begin : g_sram
      sram_256x64 u_sram (
        .clk          (slot_clock),
        .chip_enable  (1'b1),
        .write_enable (sram_write_enable[s]),
        .address      (sram_address[s]),
        .write_data   (write_word[j]),
        .read_data    (read_word[s][j])
      );
    end
  end

endmodule
