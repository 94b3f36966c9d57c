// ============================================================================
// fayette_lin.sv    dual-gain pixel linearizer, block top
// ============================================================================

module fayette_lin
  import fayette_lin_pkg::*;
(
  // ---------------------------------------------------------------- clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // ---------------------------------------------------------------- pixel stream
  input  logic                   pix_tvalid,
  output logic                   pix_tready,
  input  logic [PIX_W-1:0]       pix_tdata,
  input  logic [TUSER_W-1:0]     pix_tuser,
  input  logic                   pix_tlast,

  // ---------------------------------------------------------------- calibration stream
  input  logic                   cal_tvalid,
  output logic                   cal_tready,
  input  logic [CAL_W-1:0]       cal_tdata,
  input  logic [TUSER_W-1:0]     cal_tuser,
  input  logic                   cal_tlast,

  // ---------------------------------------------------------------- result stream
  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic [OUT_W-1:0]       out_tdata,
  output logic [TUSER_W-1:0]     out_tuser,
  output logic                   out_tlast,

  // ---------------------------------------------------------------- register bus
  input  logic                   csr_awvalid,
  output logic                   csr_awready,
  input  logic [CSR_ADDR_W-1:0]  csr_awaddr,
  input  logic                   csr_wvalid,
  output logic                   csr_wready,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  input  logic [3:0]             csr_wstrb,
  output logic                   csr_bvalid,
  input  logic                   csr_bready,
  output logic [1:0]             csr_bresp,
  input  logic                   csr_arvalid,
  output logic                   csr_arready,
  input  logic [CSR_ADDR_W-1:0]  csr_araddr,
  output logic                   csr_rvalid,
  input  logic                   csr_rready,
  output logic [CSR_DATA_W-1:0]  csr_rdata,
  output logic [1:0]             csr_rresp,

  // ---------------------------------------------------------------- sheet alignment
  input  logic                   galvo_valid,
  input  logic [2:0]             galvo_head,
  input  logic [15:0]            galvo_position,
  output logic [HEADS-1:0]       line_trigger,

  // ---------------------------------------------------------------- scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PARAM_W = 68;

  // ---------------------------------------------------------------- reset copies
  localparam int RESET_LANE    = 0;
  localparam int RESET_CONTROL = LANES;
  localparam int RESET_MAP     = LANES + 1;
  localparam int RESET_OUTPUT  = LANES + 2;
  localparam int RESET_SIDE    = LANES + 3;
  localparam int RESET_PAIR    = LANES + 4;
  localparam int RESET_STATUS  = LANES + 4 + SRAMS;
  localparam int RESET_READER  = LANES + 5 + SRAMS;
  localparam int RESET_ALIGN   = LANES + 6 + SRAMS;
  localparam int CORE_COPIES   = LANES + 7 + SRAMS;

  logic [CORE_COPIES-1:0]        core_reset;
  logic [0:0]                    cfg_reset;

  // ---------------------------------------------------------------- row control
  logic                          pix_ready_after_beat;
  logic                          pix_ready_no_beat;
  logic                          beat_first;
  logic                          beat_zero;
  logic                          cal_ready_after_beat;
  logic                          cal_ready_no_beat;
  logic [SLOTS-1:0]              sram_clock_enable;
  logic [SLOTS-1:0]              sram_write_enable;
  logic [SLOTS-1:0][7:0]         sram_address;
  logic [SLOTS-1:0]              read_slot;
  logic                          param_request;
  logic [2:0]                    param_head;
  logic                          param_valid;
  logic [PARAM_W-1:0]            param_data;
  logic                          param_write;
  logic [PARAM_W-1:0]            param_broadcast;
  logic                          out_return;
  logic                          ev_cal_length;
  logic                          ev_pix_length;
  logic                          ev_tag_mismatch;
  logic                          ev_bad_slot;
  logic                          row_done;
  logic [TUSER_W-1:0]            row_done_tag;

  // ---------------------------------------------------------------- lanes
  logic [LANES-1:0][RECORD_W-1:0] record;
  logic [SRAMS-1:0]              pair_param_write;
  logic [SRAMS-1:0][PARAM_W-1:0] pair_param_data;
  logic [LANES-1:0][RESULT_W-1:0] result;
  logic [LANES-1:0]              result_valid;
  logic                          side_valid;
  logic [TUSER_W-1:0]            side_tuser;
  logic                          side_tlast;
  logic                          side_zero;

  // ---------------------------------------------------------------- register file
  logic [HEADS-1:0][11:0]        head_black_hg;
  logic [HEADS-1:0][11:0]        head_black_lg;
  logic [HEADS-1:0][15:0]        head_gain_hg;
  logic [HEADS-1:0][15:0]        head_gain_lg;
  logic [HEADS-1:0][11:0]        head_crossover;
  logic [HEADS-1:0][15:0]        head_kp;
  logic [HEADS-1:0][15:0]        head_ki;
  logic [HEADS-1:0][23:0]        head_line_period;
  logic [HEADS-1:0]              head_trigger_enable;
  logic [3:0]                    status_clear;
  logic [3:0]                    status;
  logic [15:0]                   count_cal_length;
  logic [15:0]                   count_pix_length;
  logic [15:0]                   count_tag_mismatch;
  logic [15:0]                   count_bad_slot;
  logic [HEADS-1:0][24:0]        line_status;

  // ---------------------------------------------------------------- reset trees
  reset_tree #(
    .DEPTH  (3),
    .COPIES (CORE_COPIES)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n     (core_reset)
  );

  reset_tree #(
    .DEPTH  (2),
    .COPIES (1)
  ) u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .rst_n     (cfg_reset)
  );

  // ---------------------------------------------------------------- north centre
  row_control #(
    .PARAM_W (PARAM_W)
  ) u_row_control (
    .core_clk             (core_clk),
    .rst_n                (core_reset[RESET_CONTROL]),
    .scan_en              (scan_en),
    .pix_tvalid           (pix_tvalid),
    .pix_tready           (pix_tready),
    .pix_tuser            (pix_tuser),
    .pix_tlast            (pix_tlast),
    .pix_ready_after_beat (pix_ready_after_beat),
    .pix_ready_no_beat    (pix_ready_no_beat),
    .beat_first           (beat_first),
    .beat_zero            (beat_zero),
    .cal_tvalid           (cal_tvalid),
    .cal_tready           (cal_tready),
    .cal_tuser            (cal_tuser),
    .cal_tlast            (cal_tlast),
    .cal_ready_after_beat (cal_ready_after_beat),
    .cal_ready_no_beat    (cal_ready_no_beat),
    .sram_clock_enable    (sram_clock_enable),
    .sram_write_enable    (sram_write_enable),
    .sram_address         (sram_address),
    .read_slot            (read_slot),
    .param_request        (param_request),
    .param_head           (param_head),
    .param_valid          (param_valid),
    .param_data           (param_data),
    .param_write          (param_write),
    .param_broadcast      (param_broadcast),
    .out_return           (out_return),
    .ev_cal_length        (ev_cal_length),
    .ev_pix_length        (ev_pix_length),
    .ev_tag_mismatch      (ev_tag_mismatch),
    .ev_bad_slot          (ev_bad_slot),
    .row_done             (row_done),
    .row_done_tag         (row_done_tag)
  );

  beat_sideband u_beat_sideband (
    .core_clk    (core_clk),
    .rst_n       (core_reset[RESET_SIDE]),
    .scan_en     (scan_en),
    .beat_accept (pix_tvalid & pix_tready),
    .beat_tuser  (pix_tuser),
    .beat_tlast  (pix_tlast),
    .beat_zero   (beat_zero),
    .out_valid   (side_valid),
    .out_tuser   (side_tuser),
    .out_tlast   (side_tlast),
    .out_zero    (side_zero)
  );

  // ---------------------------------------------------------------- map buffer
  map_buffer u_map_buffer (
    .core_clk             (core_clk),
    .rst_n                (core_reset[RESET_MAP]),
    .scan_en              (scan_en),
    .cal_tvalid           (cal_tvalid),
    .cal_tdata            (cal_tdata),
    .cal_ready_after_beat (cal_ready_after_beat),
    .cal_ready_no_beat    (cal_ready_no_beat),
    .sram_clock_enable    (sram_clock_enable),
    .sram_write_enable    (sram_write_enable),
    .sram_address         (sram_address),
    .read_slot            (read_slot),
    .record               (record)
  );

  // ---------------------------------------------------------------- lane pairs
  for (genvar j = 0; j < SRAMS; j++) begin : g_pair
    param_stage #(
      .PARAM_W (PARAM_W)
    ) u_param_stage (
      .core_clk  (core_clk),
      .rst_n     (core_reset[RESET_PAIR + j]),
      .scan_en   (scan_en),
      .in_write  (param_write),
      .in_data   (param_broadcast),
      .out_write (pair_param_write[j]),
      .out_data  (pair_param_data[j])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .core_clk         (core_clk),
      .rst_n            (core_reset[RESET_LANE + i]),
      .scan_en          (scan_en),
      .pix_tvalid       (pix_tvalid),
      .ready_after_beat (pix_ready_after_beat),
      .ready_no_beat    (pix_ready_no_beat),
      .beat_first       (beat_first),
      .pixel            (pix_tdata[2*SAMPLE_W*i +: 2*SAMPLE_W]),
      .record           (record[i]),
      .param_write      (pair_param_write[i/2]),
      .param_data       (pair_param_data[i/2]),
      .result           (result[i]),
      .result_valid     (result_valid[i])
    );
  end

  // ---------------------------------------------------------------- south centre
  output_fifo u_output_fifo (
    .core_clk   (core_clk),
    .rst_n      (core_reset[RESET_OUTPUT]),
    .scan_en    (scan_en),
    .in_valid   (side_valid),
    .in_zero    (side_zero),
    .in_data    (result),
    .in_tuser   (side_tuser),
    .in_tlast   (side_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_return (out_return)
  );

  // ---------------------------------------------------------------- west end
  csr_regs u_csr_regs (
    .cfg_clk             (cfg_clk),
    .rst_n               (cfg_reset[0]),
    .scan_en             (scan_en),
    .csr_awvalid         (csr_awvalid),
    .csr_awready         (csr_awready),
    .csr_awaddr          (csr_awaddr),
    .csr_wvalid          (csr_wvalid),
    .csr_wready          (csr_wready),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (csr_bready),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (csr_arvalid),
    .csr_arready         (csr_arready),
    .csr_araddr          (csr_araddr),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (csr_rready),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .head_black_hg       (head_black_hg),
    .head_black_lg       (head_black_lg),
    .head_gain_hg        (head_gain_hg),
    .head_gain_lg        (head_gain_lg),
    .head_crossover      (head_crossover),
    .head_kp             (head_kp),
    .head_ki             (head_ki),
    .head_line_period    (head_line_period),
    .head_trigger_enable (head_trigger_enable),
    .status_clear        (status_clear),
    .status              (status),
    .count_cal_length    (count_cal_length),
    .count_pix_length    (count_pix_length),
    .count_tag_mismatch  (count_tag_mismatch),
    .count_bad_slot      (count_bad_slot),
    .line_status         (line_status)
  );

  status_counters u_status_counters (
    .core_clk           (core_clk),
    .rst_n              (core_reset[RESET_STATUS]),
    .ev_cal_length      (ev_cal_length),
    .ev_pix_length      (ev_pix_length),
    .ev_tag_mismatch    (ev_tag_mismatch),
    .ev_bad_slot        (ev_bad_slot),
    .status_clear       (status_clear),
    .status             (status),
    .count_cal_length   (count_cal_length),
    .count_pix_length   (count_pix_length),
    .count_tag_mismatch (count_tag_mismatch),
    .count_bad_slot     (count_bad_slot)
  );

  row_param_read u_row_param_read (
    .core_clk       (core_clk),
    .rst_n          (core_reset[RESET_READER]),
    .scan_en        (scan_en),
    .param_request  (param_request),
    .param_head     (param_head),
    .head_black_hg  (head_black_hg),
    .head_black_lg  (head_black_lg),
    .head_gain_hg   (head_gain_hg),
    .head_gain_lg   (head_gain_lg),
    .head_crossover (head_crossover),
    .param_valid    (param_valid),
    .param_data     (param_data)
  );

  sheet_align u_sheet_align (
    .core_clk            (core_clk),
    .rst_n               (core_reset[RESET_ALIGN]),
    .scan_en             (scan_en),
    .galvo_valid         (galvo_valid),
    .galvo_head          (galvo_head),
    .galvo_position      (galvo_position),
    .row_done            (row_done),
    .row_done_tag        (row_done_tag),
    .head_kp             (head_kp),
    .head_ki             (head_ki),
    .head_line_period    (head_line_period),
    .head_trigger_enable (head_trigger_enable),
    .line_trigger        (line_trigger),
    .line_status         (line_status)
  );

  // ---------------------------------------------------------------- checks
  // The reset copies can start at any value, so the checks wait until a low
  // core_rst_n has passed the three registers of the core reset tree. The
  // start values below hold in a simulation from a random state. Only the
  // checks read these registers, and synthesis drops them with the checks.
  localparam int CHECK_RESET_DEPTH = 3;

  logic [CHECK_RESET_DEPTH-1:0] check_pin_history = '1;
  logic                         check_reset_done  = 1'b0;

  always_ff @(posedge core_clk) begin
    check_pin_history <= {check_pin_history[CHECK_RESET_DEPTH-2:0], core_rst_n};
    if (!check_pin_history[CHECK_RESET_DEPTH-1]) begin
      check_reset_done <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (check_reset_done && core_reset[RESET_SIDE]) begin
      assert (result_valid == {LANES{side_valid}})
        else $error("fayette_lin: lane results out of step with the sideband");
    end
  end

  // Calibration ready copies of the map buffer
  for (genvar j = 0; j < SRAMS; j++) begin : g_ready_check
    always_ff @(posedge core_clk) begin
      if (check_reset_done) begin
        assert (u_map_buffer.g_pair[j].ready_copy == cal_tready)
          else $error("fayette_lin: calibration ready copy of lane pair %0d differs from cal_tready", j);
      end
    end
  end

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement, which connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
