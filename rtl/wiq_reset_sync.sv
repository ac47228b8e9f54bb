// -----------------------------------------------------------------------------
// wiq_reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module wiq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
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

endmodule
