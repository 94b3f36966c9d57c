// ============================================================================
// output_fifo.sv    result FIFO, output register and credit return
// ============================================================================

module output_fifo
  import fayette_lin_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ---------------------------------------------------------------- beats from the lanes
  input  logic                 in_valid,
  input  logic                 in_zero,
  input  logic [OUT_W-1:0]     in_data,
  input  logic [TUSER_W-1:0]   in_tuser,
  input  logic                 in_tlast,

  // ---------------------------------------------------------------- result stream
  output logic                 out_tvalid,
  input  logic                 out_tready,
  output logic [OUT_W-1:0]     out_tdata,
  output logic [TUSER_W-1:0]   out_tuser,
  output logic                 out_tlast,

  // ---------------------------------------------------------------- credit return
  output logic                 out_return
);

  localparam int ENTRY_W = OUT_W + TUSER_W + 1;
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);

  logic [ENTRY_W-1:0]    in_word;
  logic [ENTRY_W-1:0]    entry_word [FIFO_DEPTH];
  logic [ENTRY_W-1:0]    head_word;
  logic [ENTRY_W-1:0]    out_word;
  logic [FIFO_DEPTH-1:0] write_pointer;
  logic [FIFO_DEPTH-1:0] read_pointer;
  logic [COUNT_W-1:0]    count;
  logic                  empty;
  logic                  out_free;
  logic                  bypass;
  logic                  push;
  logic                  pop;
  logic                  out_load;
  logic                  out_clock;

  // ---------------------------------------------------------------- flow
  assign in_word  = {in_tlast, in_tuser, in_zero ? OUT_W'(0) : in_data};
  assign empty    = count == '0;
  assign out_free = ~out_tvalid | out_tready;
  assign bypass   = in_valid & empty & out_free;
  assign pop      = ~empty & out_free;
  assign push     = in_valid & ~bypass;
  assign out_load = bypass | pop;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= FIFO_DEPTH'(1);
      read_pointer  <= FIFO_DEPTH'(1);
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[FIFO_DEPTH-2:0], read_pointer[FIFO_DEPTH-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic              entry_clock;
    logic [ENTRY_W-1:0] word;

    clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (push & write_pointer[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= in_word;
    end

    assign entry_word[i] = word;
  end

  always_comb begin
    head_word = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_pointer[i]) begin
        head_word = head_word | entry_word[i];
      end
    end
  end

  // ---------------------------------------------------------------- output register
  clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_word <= empty ? in_word : head_word;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_return <= 1'b0;
    end else begin
      out_tvalid <= out_load | (out_tvalid & ~out_tready);
      out_return <= out_tvalid & out_tready;
    end
  end

  assign out_tlast = out_word[ENTRY_W-1];
  assign out_tuser = out_word[OUT_W +: TUSER_W];
  assign out_tdata = out_word[OUT_W-1:0];

  // ---------------------------------------------------------------- checks
  logic check_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && check_reset_seen) begin
      assert (!(push && count == COUNT_W'(FIFO_DEPTH)))
        else $error("output_fifo: beat pushed into a full FIFO");
    end
  end

endmodule
