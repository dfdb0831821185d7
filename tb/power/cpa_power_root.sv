`timescale 1ns/1ps

module cpa_power_root;

  `POWER_BENCH tb ();

  // ACTIVITY DUMP
  // The SAIF opens at time 0 and closes at $finish. A run stopped early by +power_stop_ps gives the counts
  // up to the start of a window, which power_sim.sh subtracts from those of the full run.
  string  saif_file;
  longint stop_ps;

  initial begin
    if (!$value$plusargs("power_saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    $dumpfile(saif_file);
    $dumpvars;
    if ($value$plusargs("power_stop_ps=%d", stop_ps)) begin
      #(real'(stop_ps) / 1000.0);
      $display("POWER STOP %0d ps", stop_ps);
      $finish;
    end
  end

endmodule
