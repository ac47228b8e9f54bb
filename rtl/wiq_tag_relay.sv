// -----------------------------------------------------------------------------
// wiq_tag_relay.sv  Grant tag relay to the far partitions
// -----------------------------------------------------------------------------

module wiq_tag_relay
  import wiq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic [ISSUE_WIDTH-1:0]              tag_valid  [CLUSTERS],
  input  logic [ISSUE_WIDTH*TAG_BITS-1:0]     tag_value  [CLUSTERS],

  output logic [2*ISSUE_WIDTH-1:0]            far_valid  [CLUSTERS],
  output logic [2*ISSUE_WIDTH*TAG_BITS-1:0]   far_tag    [CLUSTERS]
);

  logic [ISSUE_WIDTH-1:0]          relay_valid [CLUSTERS];
  logic [ISSUE_WIDTH*TAG_BITS-1:0] relay_tag   [CLUSTERS];

  // ---------------------------------------------------------------- relay registers

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (!reset_n) begin
        relay_valid[k] <= '0;
      end else begin
        relay_valid[k] <= tag_valid[k];
      end
      relay_tag[k] <= tag_value[k];
    end
  end

  // ---------------------------------------------------------------- far tags

  // Partition k gets partitions k+1 and k+2, in that order from bit 0
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      far_valid[k] = {relay_valid[(k + 2) % CLUSTERS], relay_valid[(k + 1) % CLUSTERS]};
      far_tag[k]   = {relay_tag[(k + 2) % CLUSTERS], relay_tag[(k + 1) % CLUSTERS]};
    end
  end

endmodule
