// ---------------------------------------------------------------------------
// gv_activity_stop.sv    Ends a netlist run at its activity window
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_activity_stop;

  real end_ns;

  // The simulator writes its activity file when the run ends, so the run is
  // stopped at the end of the window rather than at the end of the test.
  initial begin
    if ($value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(end_ns * 1ns);
      $display("ACTIVITY END %0.1f", $realtime);
      $finish;
    end
  end

endmodule
