// ---------------------------------------------------------------------------
// gv_sram_enable_watch.sv    Prints every change of an SRAM enable
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_sram_enable_watch (
  input logic ce_in
);

  initial
    $display("SRAM_ENABLE %m %b %0.3f", ce_in, $realtime);

  always @(ce_in)
    $display("SRAM_ENABLE %m %b %0.3f", ce_in, $realtime);

endmodule

bind fakeram_256x64 gv_sram_enable_watch u_enable_watch (.ce_in(ce_in));
