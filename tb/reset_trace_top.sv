// Waveform dump of a bench run
`timescale 1ns / 1ps
module reset_trace_top;

  rx_pma_tb bench ();

  // Dump the bench, the top and its first level of instances.
  string file = "reset_trace.vcd";
  initial begin
    void'($value$plusargs("dump=%s", file));
    $dumpfile(file);
    $dumpvars(0, bench);
  end

endmodule
