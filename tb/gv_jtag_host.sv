// ---------------------------------------------------------------------------
// gv_jtag_host.sv    Test access port host tasks
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gv_jtag_host (
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  output logic jtag_trst_n,
  input  logic jtag_tdo
);

  localparam realtime HALF_PERIOD = 5.0ns;

  int errors = 0;

  initial begin
    jtag_tck    = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    jtag_trst_n = 1'b0;
  end

  always #(HALF_PERIOD) jtag_tck = ~jtag_tck;

  // TDO may change on the falling edge only
  always @(posedge jtag_tck) begin
    logic earlier;
    earlier = jtag_tdo;
    #(HALF_PERIOD / 2);
    if (jtag_trst_n && jtag_tdo !== earlier) begin
      errors++;
      $display("ERROR %0t: jtag_tdo changed after a rising edge of jtag_tck", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // Single clock with TMS and TDI, returning TDO before the edge
  // ---------------------------------------------------------------------------

  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Five clocks with TMS high reach Test-Logic-Reset from any state
  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  task automatic assert_trst(input realtime length);
    jtag_trst_n = 1'b0;
    #(length);
    jtag_trst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register shifts, from and back to Run-Test/Idle
  // ---------------------------------------------------------------------------

  task automatic shift_bits(input int width, input logic [63:0] data_in,
                            output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic        unused;
    logic [63:0] out;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift_bits(4, {60'b0, instruction}, out);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    captured = out[3:0];
  endtask

  // Shift-DR left for Pause-DR after the first bits, and resumed through Exit2-DR
  task automatic shift_dr_paused(input int width, input int first, input logic [63:0] data_in,
                                 output logic [63:0] data_out);
    logic unused;
    logic tdo;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < width; i++) begin
      if (i == first) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
      step(i == width - 1 || i == first - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-IR straight to Exit1-IR, a pause before and after the shift
  task automatic shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    logic tdo;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, shifting nothing
  task automatic empty_dr_scan();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int width, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic unused;
    shift_dr_to_update(width, data_in, data_out);
    step(1'b0, 1'b0, unused);
  endtask

  // Stops in Update-DR: the register is written at the next falling edge,
  // which the caller's next step begins with
  task automatic shift_dr_to_update(input int width, input logic [63:0] data_in,
                                    output logic [63:0] data_out);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift_bits(width, data_in, data_out);
    step(1'b1, 1'b0, unused);
  endtask

  // The first rising edge after jtag_trst_n, with TMS low, leaves
  // Test-Logic-Reset for Run-Test/Idle
  task automatic leave_reset();
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
  endtask

endmodule
