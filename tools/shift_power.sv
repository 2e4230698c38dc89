// ============================================================================
// shift_power.sv  Activity window of the netlist workload run
// ============================================================================

`timescale 1ns/1ps

// A second top beside ec_tb. With +power_start_ns and +power_end_ns it
// records the design's toggles from the start of the window and ends the
// run at its end, because the SAIF writer counts up to the end of the run.
module power_window;

  longint start_ns;
  longint end_ns;
  string  saif_file;

  initial begin
    if ($value$plusargs("power_start_ns=%d", start_ns) && $value$plusargs("power_end_ns=%d", end_ns)
        && $value$plusargs("power_saif=%s", saif_file)) begin
      if (end_ns <= start_ns)
        $fatal(1, "power window %0d to %0d ns is empty", start_ns, end_ns);
      $dumpfile(saif_file);
      #(start_ns * 1ns);
      $dumpvars(0, ec_tb.dut);
      #((end_ns - start_ns) * 1ns);
      $display("POWER WINDOW %0d %0d", start_ns, end_ns);
      $finish;
    end
  end

endmodule
