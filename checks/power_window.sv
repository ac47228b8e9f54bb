// -----------------------------------------------------------------------------
// power_window.sv  Measured window of the workload run
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module wiq_power_window;

  // The run ends with the window, so that the activity covers exactly the
  // measured cycles. The bench's own end checks do not run, so the window
  // repeats the ones that hold inside it.
  always @(winslow_iq_tb.measuring) begin
    if (winslow_iq_tb.measuring) begin
      $display("POWER WINDOW open %0d ps", longint'($realtime * 1000.0));
    end else begin
      $display("POWER WINDOW close %0d ps, %0d cycles, %0d micro-ops sent, %0d shown, %0d bench errors",
               longint'($realtime * 1000.0), winslow_iq_tb.measure_cycles, winslow_iq_tb.measure_uops,
               winslow_iq_tb.measure_issued, winslow_iq_tb.errors);
      if (winslow_iq_tb.errors != 0 || winslow_iq_tb.measure_cycles == 0)
        $display("POWER WINDOW FAIL");
      else
        $display("POWER WINDOW PASS");
      $finish;
    end
  end

endmodule
