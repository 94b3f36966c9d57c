// ============================================================================
// csr_regs.sv    register file and read multiplexer on cfg_clk
// ============================================================================

module csr_regs
  import fayette_lin_pkg::*;
(
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---------------------------------------------------------------- AXI4-Lite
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
  // The byte offset within a word is not decoded.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CSR_ADDR_W-1:0]  csr_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   csr_rvalid,
  input  logic                   csr_rready,
  output logic [CSR_DATA_W-1:0]  csr_rdata,
  output logic [1:0]             csr_rresp,

  // ---------------------------------------------------------------- head registers
  output logic [HEADS-1:0][11:0] head_black_hg,
  output logic [HEADS-1:0][11:0] head_black_lg,
  output logic [HEADS-1:0][15:0] head_gain_hg,
  output logic [HEADS-1:0][15:0] head_gain_lg,
  output logic [HEADS-1:0][11:0] head_crossover,
  output logic [HEADS-1:0][15:0] head_kp,
  output logic [HEADS-1:0][15:0] head_ki,
  output logic [HEADS-1:0][23:0] head_line_period,
  output logic [HEADS-1:0]       head_trigger_enable,

  // ---------------------------------------------------------------- status, core_clk side
  output logic [3:0]             status_clear,
  input  logic [3:0]             status,
  input  logic [15:0]            count_cal_length,
  input  logic [15:0]            count_pix_length,
  input  logic [15:0]            count_tag_mismatch,
  input  logic [15:0]            count_bad_slot,
  input  logic [HEADS-1:0][24:0] line_status
);

  // ---------------------------------------------------------------- register map
  localparam logic [31:0] ID_VALUE = 32'h464C_0100;

  localparam logic [2:0] REG_BLACK       = 3'd0;
  localparam logic [2:0] REG_GAIN        = 3'd1;
  localparam logic [2:0] REG_CROSSOVER   = 3'd2;
  localparam logic [2:0] REG_KP          = 3'd3;
  localparam logic [2:0] REG_KI          = 3'd4;
  localparam logic [2:0] REG_LINE_PERIOD = 3'd5;
  localparam logic [2:0] REG_TRIGGER     = 3'd6;
  localparam logic [2:0] REG_LINE_STATUS = 3'd7;

  localparam logic [2:0] REG_ID          = 3'd0;
  localparam logic [2:0] REG_STATUS      = 3'd1;
  localparam logic [2:0] REG_CAL_COUNT   = 3'd2;
  localparam logic [2:0] REG_PIX_COUNT   = 3'd3;
  localparam logic [2:0] REG_TAG_COUNT   = 3'd4;
  localparam logic [2:0] REG_SLOT_COUNT  = 3'd5;

  logic                  write_commit;
  logic [CSR_ADDR_W-1:2] write_address;
  logic [CSR_DATA_W-1:0] write_data;
  logic [3:0]            write_strobe;
  logic [CSR_DATA_W-1:0] read_data;

  logic                  write_global;
  logic                  write_head_block;
  logic [HEADS-1:0]      write_head;
  logic [7:0]            write_register;

  logic [CSR_DATA_W-1:0] black_image        [HEADS];
  logic [CSR_DATA_W-1:0] gain_image         [HEADS];
  logic [CSR_DATA_W-1:0] crossover_image    [HEADS];
  logic [CSR_DATA_W-1:0] kp_image           [HEADS];
  logic [CSR_DATA_W-1:0] ki_image           [HEADS];
  logic [CSR_DATA_W-1:0] line_period_image  [HEADS];
  logic [CSR_DATA_W-1:0] trigger_image      [HEADS];
  logic [CSR_DATA_W-1:0] line_status_image  [HEADS];

  // ---------------------------------------------------------------- bus channels
  csr_axi u_axi (
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .write_commit  (write_commit),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------- write decode
  assign write_global     = write_commit & (write_address[11:5] == 7'h00);
  assign write_head_block = write_commit & (write_address[11:8] == 4'h1);

  always_comb begin
    write_head = '0;
    write_head[write_address[7:5]] = write_head_block;
  end

  always_comb begin
    write_register = '0;
    write_register[write_address[4:2]] = 1'b1;
  end

  // ---------------------------------------------------------------- status clear strobe
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      status_clear <= '0;
    end else if (write_global && write_register[REG_STATUS] && write_strobe[0]) begin
      status_clear <= write_data[3:0];
    end else begin
      status_clear <= '0;
    end
  end

  // ---------------------------------------------------------------- head registers
  for (genvar h = 0; h < HEADS; h++) begin : g_head

    logic [11:0] black_hg_q;
    logic [11:0] black_lg_q;
    logic [15:0] gain_hg_q;
    logic [15:0] gain_lg_q;
    logic [11:0] crossover_q;
    logic [15:0] kp_q;
    logic [15:0] ki_q;
    logic [23:0] line_period_q;
    logic        trigger_q;

    logic [6:0]  load;
    logic [6:0]  register_clk;
    logic [31:0] merged [7];

    assign black_image[h]       = {4'h0, black_lg_q, 4'h0, black_hg_q};
    assign gain_image[h]        = {gain_lg_q, gain_hg_q};
    assign crossover_image[h]   = {20'h0, crossover_q};
    assign kp_image[h]          = {16'h0, kp_q};
    assign ki_image[h]          = {16'h0, ki_q};
    assign line_period_image[h] = {8'h0, line_period_q};
    assign trigger_image[h]     = {31'h0, trigger_q};
    assign line_status_image[h] = {line_status[h][24], 7'h00, line_status[h][23:0]};

    // byte merge of each register's write
    always_comb begin
      merged[REG_BLACK]       = black_image[h];
      merged[REG_GAIN]        = gain_image[h];
      merged[REG_CROSSOVER]   = crossover_image[h];
      merged[REG_KP]          = kp_image[h];
      merged[REG_KI]          = ki_image[h];
      merged[REG_LINE_PERIOD] = line_period_image[h];
      merged[REG_TRIGGER]     = trigger_image[h];
      for (int r = 0; r < 7; r++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            merged[r][8*b +: 8] = write_data[8*b +: 8];
          end
        end
      end
    end

    // one clock gate per register, clocked through reset
    for (genvar r = 0; r < 7; r++) begin : g_gate
      assign load[r] = ~rst_n | (write_head[h] & write_register[r]);

      clock_gate u_gate (
        .clk       (cfg_clk),
        .enable    (load[r]),
        .scan_en   (scan_en),
        .gated_clk (register_clk[r])
      );
    end

    always_ff @(posedge register_clk[REG_BLACK]) begin
      if (!rst_n) begin
        black_hg_q <= 12'h000;
        black_lg_q <= 12'h000;
      end else begin
        black_hg_q <= merged[REG_BLACK][11:0];
        black_lg_q <= merged[REG_BLACK][27:16];
      end
    end

    always_ff @(posedge register_clk[REG_GAIN]) begin
      if (!rst_n) begin
        gain_hg_q <= 16'h0800;
        gain_lg_q <= 16'h0800;
      end else begin
        gain_hg_q <= merged[REG_GAIN][15:0];
        gain_lg_q <= merged[REG_GAIN][31:16];
      end
    end

    always_ff @(posedge register_clk[REG_CROSSOVER]) begin
      if (!rst_n) begin
        crossover_q <= 12'hFFF;
      end else begin
        crossover_q <= merged[REG_CROSSOVER][11:0];
      end
    end

    always_ff @(posedge register_clk[REG_KP]) begin
      if (!rst_n) begin
        kp_q <= 16'h0000;
      end else begin
        kp_q <= merged[REG_KP][15:0];
      end
    end

    always_ff @(posedge register_clk[REG_KI]) begin
      if (!rst_n) begin
        ki_q <= 16'h0000;
      end else begin
        ki_q <= merged[REG_KI][15:0];
      end
    end

    always_ff @(posedge register_clk[REG_LINE_PERIOD]) begin
      if (!rst_n) begin
        line_period_q <= 24'h08_0000;
      end else begin
        line_period_q <= merged[REG_LINE_PERIOD][23:0];
      end
    end

    always_ff @(posedge register_clk[REG_TRIGGER]) begin
      if (!rst_n) begin
        trigger_q <= 1'b0;
      end else begin
        trigger_q <= merged[REG_TRIGGER][0];
      end
    end

    assign head_black_hg[h]       = black_hg_q;
    assign head_black_lg[h]       = black_lg_q;
    assign head_gain_hg[h]        = gain_hg_q;
    assign head_gain_lg[h]        = gain_lg_q;
    assign head_crossover[h]      = crossover_q;
    assign head_kp[h]             = kp_q;
    assign head_ki[h]             = ki_q;
    assign head_line_period[h]    = line_period_q;
    assign head_trigger_enable[h] = trigger_q;

  end

  // ---------------------------------------------------------------- read multiplexer
  // Status, counters and LINE_STATUS are core_clk registers. They reach
  // this multiplexer over the synchronous path of one core period, so
  // nothing but the selection lies between them and the read data register.
  always_comb begin
    logic [2:0] head;
    head = csr_araddr[7:5];
    read_data = '0;
    if (csr_araddr[11:8] == 4'h1) begin
      case (csr_araddr[4:2])
        REG_BLACK:       read_data = black_image[head];
        REG_GAIN:        read_data = gain_image[head];
        REG_CROSSOVER:   read_data = crossover_image[head];
        REG_KP:          read_data = kp_image[head];
        REG_KI:          read_data = ki_image[head];
        REG_LINE_PERIOD: read_data = line_period_image[head];
        REG_TRIGGER:     read_data = trigger_image[head];
        REG_LINE_STATUS: read_data = line_status_image[head];
      endcase
    end else if (csr_araddr[11:5] == 7'h00) begin
      case (csr_araddr[4:2])
        REG_ID:         read_data = ID_VALUE;
        REG_STATUS:     read_data = {28'h0, status};
        REG_CAL_COUNT:  read_data = {16'h0, count_cal_length};
        REG_PIX_COUNT:  read_data = {16'h0, count_pix_length};
        REG_TAG_COUNT:  read_data = {16'h0, count_tag_mismatch};
        REG_SLOT_COUNT: read_data = {16'h0, count_bad_slot};
        default:        read_data = '0;
      endcase
    end
  end

endmodule
