// ============================================================================
// sram_model_tb.sv    self-checking bench of the 256x128 SRAM model
// ============================================================================

`timescale 1ns/1ps

module sram_model_tb;

  localparam int   WIDTH        = 128;
  localparam int   DEPTH        = 256;
  localparam real  PERIOD_NS    = 2.0;
  localparam int   REPORT_LIMIT = 4;

  typedef logic [WIDTH-1:0] word_t;

  logic       clk = 1'b0;
  logic       ce_in;
  logic       we_in;
  logic [7:0] addr_in;
  word_t      wd_in;
  word_t      rd_out;

  fakeram_256x128 u_sram (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Reference and checks
  // ==========================================================================

  word_t       expected [DEPTH];
  bit          written  [DEPTH];
  int unsigned checks   = 0;
  int unsigned failures = 0;
  int unsigned failed   [string];

  // Every failure is counted and the first few of each check are reported
  function automatic void check(input string name, input logic [7:0] address, input word_t value,
                                input word_t reference);
    checks++;
    if (value === reference) return;
    failures++;
    failed[name] = failed.exists(name) ? failed[name] + 1 : 1;
    if (failed[name] <= REPORT_LIMIT)
      $error("sram_model_tb: %s at address %0d reads %h, expected %h", name, address, value, reference);
  endfunction

  // Inputs change on the falling edge, and rd_out is sampled on the next one
  task automatic cycle(input logic enable, input logic write, input logic [7:0] address, input word_t data);
    ce_in   = enable;
    we_in   = write;
    addr_in = address;
    wd_in   = data;
    @(negedge clk);
  endtask

  // A write returns the old word on rd_out
  task automatic write(input string name, input logic [7:0] address, input word_t data);
    cycle(1'b1, 1'b1, address, data);
    if (written[address]) check({name, ", read before write"}, address, rd_out, expected[address]);
    expected[address] = data;
    written[address]  = 1'b1;
  endtask

  task automatic read(input string name, input logic [7:0] address);
    cycle(1'b1, 1'b0, address, {4{32'hdead_beef}});
    check(name, address, rd_out, expected[address]);
  endtask

  function automatic word_t pattern(input int unsigned seed);
    word_t value;
    for (int k = 0; k < WIDTH / 32; k++) value[32*k +: 32] = 32'h9e37_79b9 * (seed + 1) ^ (k * 32'h0101_0101);
    return value;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0] addresses [] = '{8'd0, 8'd1, 8'd2, 8'd85, 8'd127, 8'd128, 8'd170, 8'd253, 8'd254, 8'd255};

  initial begin
    cycle(1'b0, 1'b0, 8'd0, '0);
    @(negedge clk);

    // ---------------------------------------------------------------- first writes and reads
    foreach (addresses[i]) write("first write", addresses[i], pattern(i));
    foreach (addresses[i]) read("read of a written word", addresses[i]);

    // ---------------------------------------------------------------- read before write
    foreach (addresses[i]) write("overwrite", addresses[i], ~pattern(i));
    foreach (addresses[i]) read("read after overwrite", addresses[i]);

    // ---------------------------------------------------------------- rewrite replaces the word
    // All ones, then a word with zeros: an OR into the old word keeps the ones
    foreach (addresses[i]) write("all ones", addresses[i], '1);
    for (int i = 0; i < addresses.size(); i += 2) write("rewrite", addresses[i], pattern(100 + i));
    for (int i = 0; i < addresses.size(); i += 2) read("rewrite", addresses[i]);
    for (int i = 1; i < addresses.size(); i += 2) read("untouched word beside a rewrite", addresses[i]);
    for (int i = 0; i < addresses.size(); i += 2) write("rewrite to zero", addresses[i], '0);
    foreach (addresses[i]) read("rewrite", addresses[i]);

    // ---------------------------------------------------------------- walking one and walking zero
    // Every bit goes 0 to 1 and back to 0 at address 0, and 1 to 0 and back at 255
    write("walking one", 8'd0, '0);
    write("walking zero", 8'd255, '1);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      write("walking one", 8'd0, word_t'(1) << bit_index);
      read("walking one", 8'd0);
      write("walking zero", 8'd255, ~(word_t'(1) << bit_index));
      read("walking zero", 8'd255);
    end
    write("walking one", 8'd0, '0);
    read("walking one", 8'd0);
    write("walking zero", 8'd255, '1);
    read("walking zero", 8'd255);

    // ---------------------------------------------------------------- every address
    for (int address = 0; address < DEPTH; address++) write("full sweep", address[7:0], pattern(1000 + address));
    for (int address = DEPTH - 1; address >= 0; address--) read("full sweep", address[7:0]);

    // ---------------------------------------------------------------- chip enable low
    // rd_out goes unknown in every bit, and a write with ce_in low is dropped
    cycle(1'b0, 1'b0, 8'd0, '0);
    check("ce_in low, rd_out unknown", 8'd0, rd_out, 'x);
    cycle(1'b0, 1'b1, 8'd255, '0);
    check("ce_in low, rd_out unknown", 8'd255, rd_out, 'x);
    read("ce_in low, write dropped", 8'd255);
    read("ce_in low, write dropped", 8'd0);

    // ---------------------------------------------------------------- verdict
    foreach (failed[name]) $display("sram_model_tb: %s failed %0d times", name, failed[name]);
    if (failures == 0) $display("SRAM MODEL PASS, %0d checks", checks);
    else               $display("SRAM MODEL FAIL, %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
