// -----------------------------------------------------------------------------
// wiq_occupancy.sv  Per-cluster occupancy, room and least-occupied choice
// -----------------------------------------------------------------------------

module wiq_occupancy
  import wiq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      flush,
  input  logic                      flush_delayed,

  input  logic [1:0]                crd_count           [CLUSTERS],
  input  logic                      commit,
  input  logic [SLOT_COUNT-1:0]     cluster_count       [CLUSTERS],
  input  logic [OCCUPANCY_BITS-1:0] threshold           [CLUSTERS],

  output logic [SLOTS:0]            can_take            [CLUSTERS],
  output logic [CLUSTERS-1:0]       least_occupied
);

  logic [1:0]                issued    [CLUSTERS];
  logic [OCCUPANCY_BITS-1:0] occupancy [CLUSTERS];

  // ---------------------------------------------------------------- issue counts

  // Counts driven in the two cycles after the flush reach the top are dropped,
  // since their micro-ops left the window before it was emptied.
  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (!reset_n || flush || flush_delayed) begin
        issued[k] <= '0;
      end else begin
        issued[k] <= crd_count[k];
      end
    end
  end

  // ---------------------------------------------------------------- occupancy

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (!reset_n || flush) begin
        occupancy[k] <= '0;
      end else begin
        occupancy[k] <= occupancy[k] - OCCUPANCY_BITS'(issued[k]) + (commit ? OCCUPANCY_BITS'(cluster_count[k]) : '0);
      end
    end
  end

  // ---------------------------------------------------------------- room

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int n = 0; n <= SLOTS; n++) begin
        can_take[k][n] = (OCCUPANCY_BITS + 1)'(occupancy[k]) + (OCCUPANCY_BITS + 1)'(n) <= (OCCUPANCY_BITS + 1)'(threshold[k]);
      end
    end
  end

  // ---------------------------------------------------------------- least occupied

  // Ties go to the lower cluster number
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      least_occupied[k] = 1'b1;
      for (int i = 0; i < CLUSTERS; i++) begin
        if (i < k) begin
          least_occupied[k] = least_occupied[k] & (occupancy[k] < occupancy[i]);
        end else if (i > k) begin
          least_occupied[k] = least_occupied[k] & (occupancy[k] <= occupancy[i]);
        end
      end
    end
  end

endmodule
