// ---------------------------------------------------------------------------
// gv_data_check.sv    Data known whenever its valid is 1
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_data_check #(
  parameter int WIDTH = 1
) (
  input  logic             sample_clk,
  input  logic             window,
  input  logic             valid,
  input  logic [WIDTH-1:0] value
);

  int samples = 0;
  int unknown_idle = 0;
  int unknown_valid = 0;

  // An unknown valid is the control check's failure, so only a valid of 1
  // requires the data to be known here.
  always @(negedge sample_clk) begin
    if (window) begin
      samples++;
      if ($isunknown(value)) begin
        if (valid === 1'b1) begin
          unknown_valid++;
          if (unknown_valid <= 3)
            $display("RESET unknown %m = %h with valid 1 at %0.2f ns", value, $realtime);
        end else begin
          unknown_idle++;
        end
      end
    end
  end

  function automatic bit report(string name);
    bit passed;

    passed = samples > 0 && unknown_valid == 0;
    $display("RESET data    %16s  samples %6d  unknown %6d  with valid 1 %6d  %s",
             name, samples, unknown_idle + unknown_valid, unknown_valid,
             passed ? "PASS" : "FAIL");
    return passed;
  endfunction

endmodule
