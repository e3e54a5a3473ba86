`timescale 1ns/1ps

// Runs the top-level bench unchanged and records the activity of one window.
module power_window;

  mud_tb bench ();

  real   start_ns;
  real   end_ns;
  string saif;

  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)
        || !$value$plusargs("saif=%s", saif) || end_ns <= start_ns)
      $fatal(1, "power window: +window_start_ns, +window_end_ns and +saif are needed");
    #(start_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    $display("power window: open at %0.1f ns", $realtime);
    #(end_ns - start_ns);
    $display("power window: closed at %0.1f ns", $realtime);
    $finish;
  end

endmodule
