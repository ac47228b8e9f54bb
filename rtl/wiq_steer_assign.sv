// -----------------------------------------------------------------------------
// wiq_steer_assign.sv  Q2 map correction, slot assignment and hold
// -----------------------------------------------------------------------------

module wiq_steer_assign
  import wiq_pkg::*;
(
  input  logic                      group_valid,
  input  logic [SLOTS-1:0]          slot_valid,
  input  logic                      fresh,
  input  source_facts_t             facts               [SOURCES],
  input  map_state_t                state               [SOURCES],

  input  logic [SLOTS-1:0]          previous_take       [CLUSTERS],
  input  logic [CLUSTERS-1:0]       least_occupied,
  input  logic [SLOTS:0]            can_take            [CLUSTERS],

  output map_state_t                corrected           [SOURCES],
  output logic [CLUSTERS-1:0]       assignment          [SLOTS],
  output logic [SLOT_COUNT-1:0]     cluster_count       [CLUSTERS],
  output logic [SLOT_COUNT-1:0]     neighbor_count,
  output logic                      exceed
);

  logic [CLUSTERS-1:0] source_cluster  [SOURCES];
  logic                source_pending  [SOURCES];
  logic                source_neighbor [SOURCES];

  logic                follows         [SLOTS];
  logic                follows_group   [SLOTS];
  logic [SLOTS-1:0]    producer        [SLOTS];
  logic                neighbor        [SLOTS];
  logic [CLUSTERS-1:0] fixed_cluster   [SLOTS];

  function automatic logic [CLUSTERS-1:0] decode(input logic [1:0] cluster);
    decode = CLUSTERS'(1) << cluster;
  endfunction

  function automatic logic [1:0] encode(input logic [CLUSTERS-1:0] one_hot);
    encode = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      encode = encode | (one_hot[k] ? 2'(k) : 2'd0);
    end
  endfunction

  // Cluster k+1, cluster 3 to cluster 0
  function automatic logic [CLUSTERS-1:0] right(input logic [CLUSTERS-1:0] one_hot);
    right = {one_hot[CLUSTERS-2:0], one_hot[CLUSTERS-1]};
  endfunction

  // Cluster k+n for a one-hot count of steps n
  function automatic logic [CLUSTERS-1:0] turn(input logic [CLUSTERS-1:0] one_hot, input logic [CLUSTERS-1:0] steps);
    logic [CLUSTERS-1:0] turned;
    turn   = '0;
    turned = one_hot;
    for (int n = 0; n < CLUSTERS; n++) begin
      turn   = turn | (steps[n] ? turned : '0);
      turned = right(turned);
    end
  endfunction

  // ---------------------------------------------------------------- correction by the previous group

  // In its first cycle in Q2 a group's map read misses the previous group's
  // commit, which the compares registered in Q1 put back.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic                written;
      logic [CLUSTERS-1:0] writer_cluster;
      logic [2:0]          sum;

      written = fresh & facts[s].previous_written;
      for (int k = 0; k < CLUSTERS; k++) begin
        writer_cluster[k] = |(facts[s].previous_writer & previous_take[k]);
      end
      sum = 3'(state[s].count) + (fresh ? 3'(facts[s].previous_reads) : 3'd0);

      source_cluster[s]    = written ? writer_cluster : decode(state[s].cluster);
      corrected[s].cluster = encode(source_cluster[s]);
      corrected[s].pending = written | state[s].pending;
      corrected[s].count   = written ? facts[s].previous_reads : ((sum > 3'd3) ? 2'd3 : sum[1:0]);
      source_pending[s]    = facts[s].valid & corrected[s].pending;

      // A nonzero count, found without the saturating sum
      if (written) begin
        source_neighbor[s] = (facts[s].previous_reads != 2'd0) | facts[s].earlier_read;
      end else begin
        source_neighbor[s] = (state[s].count != 2'd0) | (fresh & (facts[s].previous_reads != 2'd0)) | facts[s].earlier_read;
      end
    end
  end

  // ---------------------------------------------------------------- slot rule

  // Everything here is settled before the chain, which sees only producer
  // selects, the neighbor step and fixed clusters.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic first;
      logic second;

      first  = facts[2*j].group_written   | source_pending[2*j];
      second = facts[2*j+1].group_written | source_pending[2*j+1];

      follows[j]       = first | second;
      follows_group[j] = first ? facts[2*j].group_written : facts[2*j+1].group_written;
      producer[j]      = first ? facts[2*j].group_producer : facts[2*j+1].group_producer;

      if (first) begin
        neighbor[j] = facts[2*j].group_written ? facts[2*j].group_neighbor : source_neighbor[2*j];
      end else begin
        neighbor[j] = facts[2*j+1].group_written ? facts[2*j+1].group_neighbor : source_neighbor[2*j+1];
      end

      if (!follows[j]) begin
        fixed_cluster[j] = least_occupied;
      end else if (first) begin
        fixed_cluster[j] = neighbor[j] ? right(source_cluster[2*j]) : source_cluster[2*j];
      end else begin
        fixed_cluster[j] = neighbor[j] ? right(source_cluster[2*j+1]) : source_cluster[2*j+1];
      end
    end
  end

  // ---------------------------------------------------------------- loop 1 chain

  // The chain runs on the follow structure alone. Each slot finds the slot
  // whose fixed cluster it inherits and the number of neighbor steps on the
  // way, one hot, while the least-occupied choice and the corrected map state
  // settle. Those join the chain only at its end.
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic [SLOTS-1:0]    root;
    logic [CLUSTERS-1:0] steps;
    logic [SLOTS-1:0]    inherited_root;
    logic [CLUSTERS-1:0] inherited_steps;
    logic [CLUSTERS-1:0] root_cluster;
    logic [SLOTS-1:0]    root_term  [SLOTS];
    logic [CLUSTERS-1:0] steps_term [SLOTS];

    for (genvar i = 0; i < SLOTS; i++) begin : g_producer
      if (i < j) begin : g_earlier
        assign root_term[i]  = producer[j][i] ? g_slot[i].root  : '0;
        assign steps_term[i] = producer[j][i] ? g_slot[i].steps : '0;
      end else begin : g_other
        assign root_term[i]  = '0;
        assign steps_term[i] = '0;
      end
    end

    always_comb begin
      inherited_root  = '0;
      inherited_steps = '0;
      for (int i = 0; i < SLOTS; i++) begin
        inherited_root  = inherited_root  | root_term[i];
        inherited_steps = inherited_steps | steps_term[i];
      end
    end

    assign root  = (follows[j] & follows_group[j]) ? inherited_root : SLOTS'(1) << j;
    assign steps = (follows[j] & follows_group[j]) ? (neighbor[j] ? right(inherited_steps) : inherited_steps) : CLUSTERS'(1);

    always_comb begin
      root_cluster = '0;
      for (int i = 0; i <= j; i++) begin
        root_cluster = root_cluster | (root[i] ? fixed_cluster[i] : '0);
      end
      assignment[j] = turn(root_cluster, steps);
    end
  end

  // ---------------------------------------------------------------- counts and hold

  always_comb begin
    exceed         = 1'b0;
    neighbor_count = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      cluster_count[k] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        cluster_count[k] = cluster_count[k] + SLOT_COUNT'(slot_valid[j] & assignment[j][k]);
      end
      exceed = exceed | (group_valid & ~can_take[k][cluster_count[k]]);
    end
    for (int j = 0; j < SLOTS; j++) begin
      neighbor_count = neighbor_count + SLOT_COUNT'(slot_valid[j] && follows[j] && neighbor[j]);
    end
  end

endmodule
