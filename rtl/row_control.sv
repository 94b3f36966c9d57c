// ============================================================================
// row_control.sv    row framing, slot rotation, credits and readies
// ============================================================================

module row_control
  import fayette_lin_pkg::*;
#(
  parameter int PARAM_W = 68
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // ---------------------------------------------------------------- pixel stream
  input  logic                            pix_tvalid,
  output logic                            pix_tready,
  input  logic [TUSER_W-1:0]              pix_tuser,
  input  logic                            pix_tlast,
  output logic                            pix_ready_after_beat,
  output logic                            pix_ready_no_beat,
  output logic                            beat_first,
  output logic                            beat_zero,

  // ---------------------------------------------------------------- calibration stream
  input  logic                            cal_tvalid,
  output logic                            cal_tready,
  input  logic [TUSER_W-1:0]              cal_tuser,
  input  logic                            cal_tlast,
  output logic                            cal_ready_after_beat,
  output logic                            cal_ready_no_beat,

  // ---------------------------------------------------------------- map buffer
  output logic [SLOTS-1:0]                sram_clock_enable,
  output logic [SLOTS-1:0]                sram_write_enable,
  output logic [SLOTS-1:0][7:0]           sram_address,
  output logic [SLOTS-1:0]                read_slot,

  // ---------------------------------------------------------------- row parameters
  output logic                            param_request,
  output logic [2:0]                      param_head,
  input  logic                            param_valid,
  input  logic [PARAM_W-1:0]              param_data,
  output logic                            param_write,
  output logic [PARAM_W-1:0]              param_broadcast,

  // ---------------------------------------------------------------- credits
  input  logic                            out_return,

  // ---------------------------------------------------------------- events
  output logic                            ev_cal_length,
  output logic                            ev_pix_length,
  output logic                            ev_tag_mismatch,
  output logic                            ev_bad_slot,
  output logic                            row_done,
  output logic [TUSER_W-1:0]              row_done_tag
);

  localparam int INDEX_W         = $clog2(BEATS);
  localparam int CREDIT_W        = $clog2(CREDITS + 1);
  localparam int REQUEST_STAGES  = 7;

  localparam logic [CREDIT_W-1:0] CREDIT_LAST = CREDIT_W'(CREDITS - 1);
  localparam logic [CREDIT_W-1:0] CREDIT_NEXT = CREDIT_W'(CREDITS - 2);

  // ---------------------------------------------------------------- slot rotation
  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] slot);
    rotate = {slot[SLOTS-2:0], slot[SLOTS-1]};
  endfunction

  // ---------------------------------------------------------------- state
  logic                       pix_in_row;
  logic [INDEX_W-1:0]         pix_index;
  logic                       pix_index_last;
  logic                       cal_in_row;
  logic [INDEX_W-1:0]         cal_index;
  logic                       cal_index_last;

  logic [SLOTS-1:0]           slot_filling;
  logic [SLOTS-1:0]           slot_full;
  logic [SLOTS-1:0]           slot_marked;
  logic [SLOTS-1:0]           slot_bad;
  logic [SLOTS-1:0]           slot_param_ok;
  logic [TUSER_W-1:0]         slot_tag [SLOTS];
  logic [PARAM_W-1:0]         slot_param [SLOTS];
  logic [SLOTS-1:0]           tag_equal;
  logic [SLOTS-1:0]           write_slot;
  logic [SLOTS-1:0]           slot_finish;

  logic [TUSER_W-1:0]         row_tag;
  logic                       release_pending;
  logic                       read_loaded;
  logic                       first_captured;
  logic                       row_zero;

  logic                       lane_next_valid;
  logic [SLOTS-1:0]           lane_next_slot;

  logic [SLOTS-1:0]           request_slot [REQUEST_STAGES];
  logic [2:0]                 request_head [2];

  logic [CREDIT_W-1:0]        credit;
  logic                       credit_return;

  // ---------------------------------------------------------------- handshakes
  logic                       pix_accept;
  logic                       pix_last;
  logic                       pix_start;
  logic                       pix_end;
  logic                       cal_accept;
  logic                       cal_last;
  logic [SLOTS-1:0]           slot_take;
  logic [SLOTS-1:0]           slot_empty;
  logic [SLOTS-1:0]           slot_live;

  assign pix_accept = pix_tvalid & pix_tready;
  assign pix_last   = pix_tlast | pix_index_last;
  assign pix_start  = pix_accept & ~pix_in_row;
  assign pix_end    = pix_accept & pix_last;
  assign cal_accept = cal_tvalid & cal_tready;
  assign cal_last   = cal_tlast | cal_index_last;
  assign slot_take  = (cal_accept & ~cal_in_row) ? write_slot : '0;
  assign slot_empty = ~(slot_filling | slot_full);
  assign slot_live  = (slot_filling | slot_full) & ~slot_marked;

  // ---------------------------------------------------------------- release at row end
  // The outcome is worked out from registered state every cycle, so only the
  // handshake and TLAST of the ending beat select it late in the cycle. A row
  // of one beat has no registered tag yet and is released one edge later.
  logic [SLOTS-1:0]           slot_after;
  logic [SLOTS-1:0]           slot_later;
  logic                       live_after;
  logic                       hit_own;
  logic                       hit_after;
  logic                       hit_later;
  logic [SLOTS-1:0]           release_mask;
  logic [SLOTS-1:0]           read_after_release;
  logic                       release_now;

  always_comb begin
    slot_after = rotate(read_slot);
    slot_later = rotate(slot_after);
    live_after = |(slot_after & slot_live);
    hit_own    = |(read_slot & tag_equal);
    hit_after  = |(slot_after & slot_live & tag_equal);
    hit_later  = live_after & (|(slot_later & slot_live & tag_equal));

    if (hit_own) begin
      release_mask       = read_slot;
      read_after_release = slot_after;
    end else if (hit_after) begin
      release_mask       = read_slot | slot_after;
      read_after_release = slot_later;
    end else if (hit_later) begin
      release_mask       = '1;
      read_after_release = read_slot;
    end else begin
      release_mask       = '0;
      read_after_release = read_slot;
    end
  end

  assign release_now = (pix_end & pix_in_row) | release_pending;

  // ---------------------------------------------------------------- registered outcome
  // The readies that cross the strip and the broadcast use the outcome of
  // the state before the last edge. It is marked stale after an edge that
  // could have changed it, and the ready then waits one more cycle.
  logic [SLOTS-1:0]           outcome_read;
  logic [SLOTS-1:0]           outcome_mask;
  logic                       outcome_stale;

  always_ff @(posedge core_clk) begin
    outcome_read <= read_after_release;
    outcome_mask <= release_mask;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outcome_stale <= 1'b1;
    end else begin
      outcome_stale <= release_now | pix_start | ((|slot_take) & ~hit_own);
    end
  end

  // ---------------------------------------------------------------- slot states
  logic [SLOTS-1:0]           slot_release;
  logic [SLOTS-1:0]           filling_next;
  logic [SLOTS-1:0]           full_next;
  logic [SLOTS-1:0]           marked_next;
  logic [SLOTS-1:0]           read_slot_next;

  always_comb begin
    slot_release   = release_now ? release_mask : '0;
    filling_next   = slot_take | (slot_filling & ~slot_finish);
    full_next      = (slot_full | (slot_finish & ~slot_marked)) & ~slot_release;
    marked_next    = filling_next & ~slot_take & (slot_marked | slot_release);
    read_slot_next = release_now ? read_after_release : read_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_filling    <= '0;
      slot_full       <= '0;
      slot_marked     <= '0;
      read_slot       <= SLOTS'(1);
      release_pending <= 1'b0;
    end else begin
      slot_filling    <= filling_next;
      slot_full       <= full_next;
      slot_marked     <= marked_next;
      read_slot       <= read_slot_next;
      release_pending <= pix_end & ~pix_in_row;
    end
  end

  // ---------------------------------------------------------------- pixel framing
  // The flag of the 256th beat is registered beside the index, so that only
  // TLAST reaches the readies late in the cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pix_in_row     <= 1'b0;
      pix_index      <= '0;
      pix_index_last <= 1'b0;
    end else if (pix_accept) begin
      pix_in_row     <= ~pix_last;
      pix_index      <= pix_last ? '0 : pix_index + 1'b1;
      pix_index_last <= ~pix_last & (pix_index == INDEX_W'(BEATS - 2));
    end
  end

  // ---------------------------------------------------------------- row tag
  logic                       row_tag_clock;

  clock_gate u_row_tag_gate (
    .clk       (core_clk),
    .enable    (pix_start),
    .scan_en   (scan_en),
    .gated_clk (row_tag_clock)
  );

  always_ff @(posedge row_tag_clock) begin
    row_tag <= pix_tuser;
  end

  assign beat_first = ~pix_in_row;

  // ---------------------------------------------------------------- calibration framing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cal_in_row     <= 1'b0;
      cal_index      <= '0;
      cal_index_last <= 1'b0;
      write_slot     <= SLOTS'(1);
      slot_finish    <= '0;
    end else begin
      if (cal_accept) begin
        cal_in_row     <= ~cal_last;
        cal_index      <= cal_last ? '0 : cal_index + 1'b1;
        cal_index_last <= ~cal_last & (cal_index == INDEX_W'(BEATS - 2));
      end
      if (cal_accept & cal_last) begin
        write_slot <= rotate(write_slot);
      end
      slot_finish <= (cal_accept & cal_last) ? write_slot : '0;
    end
  end

  // ---------------------------------------------------------------- slot tags
  logic [TUSER_W-1:0]         row_tag_next;

  assign row_tag_next = pix_start ? pix_tuser : row_tag;

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    logic               tag_clock;
    logic [TUSER_W-1:0] tag;

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (slot_take[s]),
      .scan_en   (scan_en),
      .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= cal_tuser;
    end

    assign slot_tag[s] = tag;

    // Equality is registered on the values after the edge, so it is exact
    // from the edge that loads either tag.
    always_ff @(posedge core_clk) begin
      tag_equal[s] <= row_tag_next == (slot_take[s] ? cal_tuser : slot_tag[s]);
    end

    always_ff @(posedge core_clk) begin
      if (cal_accept & cal_last & write_slot[s]) begin
        slot_bad[s] <= ~(cal_tlast & cal_index_last);
      end else if (slot_take[s]) begin
        slot_bad[s] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- parameter requests
  // Each request carries its slot down a delay line matched to the reader.
  // Taking a slot again drops its requests still on the way.
  logic [SLOTS-1:0]           param_capture;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < REQUEST_STAGES; i++) begin
        request_slot[i] <= '0;
      end
    end else begin
      request_slot[0] <= slot_take;
      for (int i = 1; i < REQUEST_STAGES; i++) begin
        request_slot[i] <= request_slot[i-1] & ~slot_take;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (|slot_take) begin
      request_head[0] <= cal_tuser[TUSER_W-1 -: 3];
    end
    if (|request_slot[0]) begin
      request_head[1] <= request_head[0];
    end
  end

  assign param_request = |request_slot[1];
  assign param_head    = request_head[1];
  assign param_capture = param_valid ? (request_slot[REQUEST_STAGES-1] & ~slot_take) : '0;

  always_ff @(posedge core_clk) begin
    slot_param_ok <= (slot_param_ok | param_capture) & ~slot_take;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_set
    logic               set_clock;
    logic [PARAM_W-1:0] set;

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (param_capture[s]),
      .scan_en   (scan_en),
      .gated_clk (set_clock)
    );

    always_ff @(posedge set_clock) begin
      set <= param_data;
    end

    assign slot_param[s] = set;
  end

  // ---------------------------------------------------------------- parameter broadcast
  // The next row's set may go out once the current row's first beat has been
  // accepted, because the lanes take their set at its S1 capture. During a
  // row the set follows the slot that the release would choose.
  logic [SLOTS-1:0]           want_slot;
  logic                       want_ready;
  logic                       issue;
  logic [PARAM_W-1:0]         issue_data;
  logic                       broadcast_clock;

  always_comb begin
    want_slot  = pix_in_row ? outcome_read : read_slot;
    want_ready = |(want_slot & slot_live & slot_param_ok) & ~(pix_in_row & outcome_stale);
    issue      = ~release_pending & want_ready & ~(lane_next_valid & (|(lane_next_slot & want_slot)));
    issue_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (want_slot[s]) begin
        issue_data = issue_data | slot_param[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_next_valid <= 1'b0;
      param_write     <= 1'b0;
    end else begin
      lane_next_valid <= issue | (lane_next_valid & ~pix_start & ~(|(lane_next_slot & slot_take)));
      param_write     <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      lane_next_slot <= want_slot;
    end
  end

  clock_gate u_broadcast_gate (
    .clk       (core_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    param_broadcast <= issue_data;
  end

  // ---------------------------------------------------------------- credits
  logic                       credit_after_beat;
  logic                       credit_no_beat;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit        <= '0;
      credit_return <= 1'b0;
    end else begin
      credit        <= credit + CREDIT_W'(pix_accept) - CREDIT_W'(credit_return);
      credit_return <= out_return;
    end
  end

  assign credit_after_beat = credit_return ? (credit <= CREDIT_LAST) : (credit <= CREDIT_NEXT);
  assign credit_no_beat    = credit_return | (credit <= CREDIT_LAST);

  // ---------------------------------------------------------------- pixel ready
  // A slot is ready for the next row when it is full after the edge and its
  // set was issued before the edge, so the lanes hold it before the row's
  // first beat reaches S1.
  logic [SLOTS-1:0]           slot_ready;
  logic                       next_ready_idle;
  logic                       next_ready_end;

  always_comb begin
    slot_ready      = (slot_full | (slot_finish & ~slot_marked)) & (lane_next_valid ? lane_next_slot : '0);
    next_ready_idle = |(read_slot & slot_ready);
    next_ready_end  = ~outcome_stale & (|(outcome_read & slot_ready & ~outcome_mask));
  end

  assign pix_ready_after_beat = credit_after_beat & (~pix_last | (pix_in_row & next_ready_end));
  assign pix_ready_no_beat    = credit_no_beat & (pix_in_row | (~release_pending & next_ready_idle));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= pix_accept ? pix_ready_after_beat : pix_ready_no_beat;
    end
  end

  // ---------------------------------------------------------------- calibration ready
  // A slot that the next calibration row waits for is always the read slot
  // with every slot taken and none marked. Any tag match then releases it,
  // so the term that crosses the strip needs no release outcome.
  logic [SLOTS-1:0]           write_after;
  logic                       any_tag_equal;
  logic                       after_empty;
  logic                       after_released;
  logic                       next_empty;
  logic                       next_released;

  always_comb begin
    write_after    = rotate(write_slot);
    any_tag_equal  = |tag_equal;
    after_empty    = |(write_after & slot_empty);
    after_released = any_tag_equal & (|(write_after & read_slot));
    next_empty     = |(write_slot & slot_empty);
    next_released  = any_tag_equal & (|(write_slot & read_slot));
  end

  assign cal_ready_after_beat = ~cal_last | after_empty | (release_now & after_released);
  assign cal_ready_no_beat    = cal_in_row | next_empty | (release_now & next_released);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cal_tready <= 1'b0;
    end else begin
      cal_tready <= cal_accept ? cal_ready_after_beat : cal_ready_no_beat;
    end
  end

  // ---------------------------------------------------------------- SRAM control
  // A read is issued once per beat index, at the first edge at which the
  // read slot is full, and the SRAM output then holds until the next beat.
  logic [INDEX_W-1:0]         pix_index_next;
  logic                       read_still;
  logic                       read_full;
  logic [SLOTS-1:0]           write_next;

  always_comb begin
    pix_index_next = pix_accept ? (pix_last ? '0 : pix_index + 1'b1) : pix_index;
    read_still     = read_loaded & ~pix_accept & ~release_now;
    read_full      = |(read_slot_next & full_next);
    write_next     = cal_accept ? write_slot : '0;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_loaded       <= 1'b0;
      sram_clock_enable <= '0;
      sram_write_enable <= '0;
    end else begin
      read_loaded       <= read_still | read_full;
      sram_clock_enable <= write_next | ((read_full & ~read_still) ? read_slot_next : '0);
      sram_write_enable <= write_next;
    end
  end

  // Slots that are neither written nor read follow the read address too,
  // because their clocks stay off.
  for (genvar s = 0; s < SLOTS; s++) begin : g_address
    always_ff @(posedge core_clk) begin
      sram_address[s] <= write_next[s] ? cal_index : pix_index_next;
    end
  end

  // ---------------------------------------------------------------- zero flag
  logic                       own_mismatch;
  logic                       own_bad;

  assign own_mismatch = ~(|(read_slot & tag_equal));
  assign own_bad      = |(read_slot & slot_bad);
  assign beat_zero    = first_captured ? (own_mismatch | own_bad) : row_zero;

  always_ff @(posedge core_clk) begin
    row_zero <= beat_zero;
  end

  // ---------------------------------------------------------------- events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_captured  <= 1'b0;
      ev_cal_length   <= 1'b0;
      ev_pix_length   <= 1'b0;
      ev_tag_mismatch <= 1'b0;
      ev_bad_slot     <= 1'b0;
    end else begin
      first_captured  <= pix_start;
      ev_cal_length   <= cal_accept & cal_last & ~(cal_tlast & cal_index_last);
      ev_pix_length   <= pix_end & ~(pix_tlast & pix_index_last);
      ev_tag_mismatch <= first_captured & own_mismatch;
      ev_bad_slot     <= first_captured & own_bad;
    end
  end

  // ---------------------------------------------------------------- row done
  logic                       row_full_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_full_end <= 1'b0;
      row_done     <= 1'b0;
    end else begin
      row_full_end <= pix_accept & pix_index_last;
      row_done     <= row_full_end;
    end
  end

  logic                       done_tag_clock;

  clock_gate u_done_tag_gate (
    .clk       (core_clk),
    .enable    (pix_accept & pix_index_last),
    .scan_en   (scan_en),
    .gated_clk (done_tag_clock)
  );

  always_ff @(posedge done_tag_clock) begin
    row_done_tag <= row_tag;
  end

  // ---------------------------------------------------------------- checks
  logic check_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && check_reset_seen) begin
      assert (!(pix_start && !next_ready_idle))
        else $error("row_control: pixel row started on a slot that is not full and armed");
      assert (!(cal_accept && !cal_in_row && !(|(write_slot & slot_empty))))
        else $error("row_control: calibration row started on a slot that is not empty");
      assert (!((read_full & ~read_still) && (|(write_next & read_slot_next))))
        else $error("row_control: SRAM read and write of one slot at one edge");
      assert (credit <= CREDIT_W'(CREDITS))
        else $error("row_control: credit counter above its limit");
      assert (!(release_now && slot_marked != '0))
        else $error("row_control: row released while a slot is marked");
      assert (!pix_in_row || outcome_stale || (outcome_read == read_after_release && outcome_mask == release_mask))
        else $error("row_control: registered release outcome out of date");
    end
  end

endmodule
