// ============================================================================
// power_window_tb.sv    bench run with the design dumped over a window
// ============================================================================

`timescale 1ns/1ps

module power_window_tb;

  fayette_lin_tb bench ();

  // The run ends with the window, so the dump holds the window alone
  initial begin : dump
    string path;
    real   from_ns;
    real   to_ns;
    if (!$value$plusargs("vcd=%s", path) || !$value$plusargs("from_ns=%f", from_ns) ||
        !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "power_window: needs +vcd=FILE +from_ns=T +to_ns=T with to_ns after from_ns");
    $dumpfile(path);
    #(from_ns);
    $dumpvars(1, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power_window: %s holds %0.3f to %0.3f ns", path, from_ns, to_ns);
    $finish;
  end

endmodule
