// Activity window for power
`timescale 1ns/1ps
module power_window;
  real from_ns;
  real to_ns;
  string saif;

  gpm_array_tb bench ();

  // Trace the design from the window's start and end the run at its end. The
  // SAIF writer counts from time zero, so the script takes the time before
  // the window off its totals.
  initial begin
    if ($value$plusargs("saif=%s", saif) && $value$plusargs("power_from_ns=%f", from_ns) &&
        $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
      $display("POWER window opens at %0.3f ns", $realtime);
      $dumpfile(saif);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $display("POWER window closes at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
