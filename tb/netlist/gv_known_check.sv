// ---------------------------------------------------------------------------
// gv_known_check.sv    Output held to 0 or 1 after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_known_check #(
  parameter int WIDTH = 1
) (
  input  logic             sample_clk,
  input  logic             window,
  input  logic [WIDTH-1:0] value
);

  int      samples = 0;
  int      unknown = 0;
  realtime last_unknown = -1.0;

  // Sampled on the edge opposite the one that drives the output
  always @(negedge sample_clk) begin
    if ($isunknown(value))
      last_unknown = $realtime;
    if (window) begin
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (unknown <= 3)
          $display("RESET unknown %m = %b at %0.2f ns", value, $realtime);
      end
    end
  end

  function automatic bit report(string name);
    bit passed;

    passed = samples > 0 && unknown == 0;
    $display("RESET control %16s  samples %6d  unknown %6d  last unknown %s  %s",
             name, samples, unknown,
             last_unknown < 0.0 ? "      never" : $sformatf("%8.2f ns", last_unknown),
             passed ? "PASS" : "FAIL");
    return passed;
  endfunction

endmodule
