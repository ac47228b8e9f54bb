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

  // In test mode the port drives the reset, so capture controls it and shift
  // never sees it. The port reaches the logic only through this one gate,
  // kept as written, so that with test_mode low it feeds the synchronizer's
  // clear pins and nothing else: a choice built with a redundant term in
  // rst_n would leave the raw reset a path into the logic around the
  // synchronizer.
  (* keep *) logic bypass_n;
  assign bypass_n = test_mode & rst_n;

  assign reset_n = bypass_n | ~test_mode & second_stage;

  // The top's logic also waits for the delayed copy, outside test mode, so
  // that the port's path into the logic stays one gate deep in capture
  assign logic_reset_n = bypass_n | ~test_mode & second_stage & release_n;
  assign port_enable   = (test_mode | second_stage) & release_n;

endmodule
