// ============================================================================
// csr_axi.sv    AXI4-Lite slave channels of the register file
// ============================================================================

module csr_axi
  import fayette_lin_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- write channels
  input  logic                  csr_awvalid,
  output logic                  csr_awready,
  // The byte offset within a word is not decoded.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CSR_ADDR_W-1:0] csr_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  csr_wvalid,
  output logic                  csr_wready,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic [3:0]            csr_wstrb,
  output logic                  csr_bvalid,
  input  logic                  csr_bready,
  output logic [1:0]            csr_bresp,

  // ---------------------------------------------------------------- read channels
  input  logic                  csr_arvalid,
  output logic                  csr_arready,
  output logic                  csr_rvalid,
  input  logic                  csr_rready,
  output logic [CSR_DATA_W-1:0] csr_rdata,
  output logic [1:0]            csr_rresp,

  // ---------------------------------------------------------------- register side
  output logic                  write_commit,
  output logic [CSR_ADDR_W-1:2] write_address,
  output logic [CSR_DATA_W-1:0] write_data,
  output logic [3:0]            write_strobe,
  input  logic [CSR_DATA_W-1:0] read_data
);

  logic                  address_held_q;
  logic                  data_held_q;
  logic [CSR_ADDR_W-1:2] address_q;
  logic [CSR_DATA_W-1:0] data_q;
  logic [3:0]            strobe_q;

  logic                  address_accept;
  logic                  data_accept;
  logic                  have_address;
  logic                  have_data;
  logic                  read_accept;
  logic                  address_held_next;
  logic                  data_held_next;
  logic                  bvalid_next;
  logic                  rvalid_next;

  logic                  address_clk;
  logic                  data_clk;
  logic                  rdata_clk;

  // ---------------------------------------------------------------- write handshakes
  assign address_accept = csr_awvalid & csr_awready;
  assign data_accept    = csr_wvalid & csr_wready;
  assign have_address   = address_held_q | address_accept;
  assign have_data      = data_held_q | data_accept;
  assign write_commit   = have_address & have_data;

  assign address_held_next = have_address & ~have_data;
  assign data_held_next    = have_data & ~have_address;
  assign bvalid_next       = write_commit | (csr_bvalid & ~csr_bready);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      csr_bvalid     <= 1'b0;
      csr_awready    <= 1'b0;
      csr_wready     <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
      csr_bvalid     <= bvalid_next;
      csr_awready    <= ~address_held_next & ~bvalid_next;
      csr_wready     <= ~data_held_next & ~bvalid_next;
    end
  end

  // ---------------------------------------------------------------- held address and data
  clock_gate u_address_gate (
    .clk       (cfg_clk),
    .enable    (address_accept),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= csr_awaddr[CSR_ADDR_W-1:2];
  end

  clock_gate u_data_gate (
    .clk       (cfg_clk),
    .enable    (data_accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q   <= csr_wdata;
    strobe_q <= csr_wstrb;
  end

  assign write_address = address_held_q ? address_q : csr_awaddr[CSR_ADDR_W-1:2];
  assign write_data    = data_held_q ? data_q : csr_wdata;
  assign write_strobe  = data_held_q ? strobe_q : csr_wstrb;

  // ---------------------------------------------------------------- read handshakes
  assign read_accept = csr_arvalid & csr_arready;
  assign rvalid_next = read_accept | (csr_rvalid & ~csr_rready);

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      csr_rvalid  <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      csr_rvalid  <= rvalid_next;
      csr_arready <= ~rvalid_next;
    end
  end

  clock_gate u_rdata_gate (
    .clk       (cfg_clk),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= read_data;
  end

  // ---------------------------------------------------------------- responses
  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

endmodule
