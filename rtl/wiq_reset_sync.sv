// -----------------------------------------------------------------------------
// wiq_reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module wiq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic release_n,
  output logic reset_n,
  output logic logic_reset_n,
  output logic port_enable
);

  logic first_stage;
  logic second_stage;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the port drives the reset, so capture controls it and shift never sees it
  assign reset_n = test_mode ? rst_n : second_stage;

  // The top's logic also waits for the delayed copy, outside test mode, so
  // that the port's path into the logic stays one mux deep in capture
  assign logic_reset_n = test_mode ? rst_n : second_stage & release_n;
  assign port_enable   = (test_mode | second_stage) & release_n;

endmodule
