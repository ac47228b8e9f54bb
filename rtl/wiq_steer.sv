// -----------------------------------------------------------------------------
// wiq_steer.sv  Steering pipeline from queue read to group bus
// -----------------------------------------------------------------------------

module wiq_steer
  import wiq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      flush,
  input  logic                      flush_delayed,

  input  logic                      read_valid,
  input  logic [SLOTS-1:0]          read_slot_valid,
  input  logic [GROUP_BITS-1:0]     read_uop,
  output logic                      stall,

  input  logic [WRITEBACKS-1:0]     wb_valid,
  input  logic [WRITEBACKS*TAG_BITS-1:0] wb_tag,
  input  logic [1:0]                crd_count           [CLUSTERS],
  input  logic [OCCUPANCY_BITS-1:0] threshold           [CLUSTERS],

  output logic                      grp_valid,
  output logic [SLOTS-1:0]          grp_slot_valid,
  output logic [GROUP_BITS-1:0]     grp_uop,
  output logic [SLOTS-1:0]          grp_take            [CLUSTERS],

  output logic [SLOT_COUNT-1:0]     steered_event       [CLUSTERS],
  output logic [SLOT_COUNT-1:0]     neighbor_event,
  output logic                      hold_event
);

  // ---------------------------------------------------------------- Q1 register

  logic                      q1_valid;
  logic [SLOTS-1:0]          q1_slot_valid;
  logic [GROUP_BITS-1:0]     q1_uop;
  logic                      q1_clock;

  logic                      q1_dst_valid        [SLOTS];
  logic [REG_BITS-1:0]       q1_dst_reg          [SLOTS];
  logic                      q1_src_valid        [SOURCES];
  logic [REG_BITS-1:0]       q1_src_reg          [SOURCES];
  source_facts_t             q1_facts            [SOURCES];
  map_state_t                q1_state            [SOURCES];

  // ---------------------------------------------------------------- skid register

  logic                      skid_valid;
  logic [SLOTS-1:0]          skid_slot_valid;
  logic [GROUP_BITS-1:0]     skid_uop;
  source_facts_t             skid_facts          [SOURCES];
  logic [1:0]                skid_cluster        [SOURCES];
  logic [COUNT_BITS-1:0]     skid_count          [SOURCES];
  logic                      skid_clock;
  logic [REG_BITS-1:0]       skid_src_reg        [SOURCES];
  logic [REG_BITS-1:0]       map_read_reg        [SOURCES];

  // ---------------------------------------------------------------- Q2 register

  logic                      q2_valid;
  logic                      q2_fresh;
  logic [SLOTS-1:0]          q2_slot_valid;
  logic [GROUP_BITS-1:0]     q2_uop;
  source_facts_t             q2_facts            [SOURCES];
  map_state_t                q2_state            [SOURCES];
  map_state_t                q2_loaded_state     [SOURCES];
  map_state_t                q2_held_state       [SOURCES];
  logic                      q2_clock;

  logic                      q2_dst_valid        [SLOTS];
  logic [REG_BITS-1:0]       q2_dst_reg          [SLOTS];
  logic [TAG_BITS-1:0]       q2_dst_tag          [SLOTS];
  logic                      q2_src_valid        [SOURCES];
  logic [REG_BITS-1:0]       q2_src_reg          [SOURCES];
  logic                      q2_pending_after    [SOURCES];

  logic                      incoming_valid;
  logic                      q2_load;

  map_state_t                corrected           [SOURCES];
  logic [CLUSTERS-1:0]       assignment          [SLOTS];
  logic [SLOT_COUNT-1:0]     cluster_count       [CLUSTERS];
  logic [SLOT_COUNT-1:0]     neighbor_count;
  logic                      exceed;
  logic                      hold;
  logic                      commit;

  logic [SLOTS:0]            can_take            [CLUSTERS];
  logic [CLUSTERS-1:0]       least_occupied;

  // ---------------------------------------------------------------- Q3 register

  logic                      q3_clock;

  // ================================================================ Q1

  assign stall = skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      q1_valid <= 1'b0;
    end else if (!stall) begin
      q1_valid <= read_valid;
    end
  end

  wiq_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (~stall & read_valid),
    .test_enable (test_enable),
    .gated_clk   (q1_clock)
  );

  always_ff @(posedge q1_clock) begin
    q1_slot_valid <= read_slot_valid;
    q1_uop        <= read_uop;
  end

  // ---------------------------------------------------------------- fields

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      q1_dst_valid[j]   = q1_slot_valid[j] & q1_uop[j*UOP_BITS + DST_VALID];
      q1_dst_reg[j]     = q1_uop[j*UOP_BITS + DST_REG_LSB +: REG_BITS];
      q1_src_valid[2*j]   = q1_slot_valid[j] & q1_uop[j*UOP_BITS + SRC1_VALID];
      q1_src_reg[2*j]     = q1_uop[j*UOP_BITS + SRC1_REG_LSB +: REG_BITS];
      q1_src_valid[2*j+1] = q1_slot_valid[j] & q1_uop[j*UOP_BITS + SRC2_VALID];
      q1_src_reg[2*j+1]   = q1_uop[j*UOP_BITS + SRC2_REG_LSB +: REG_BITS];

      q2_dst_valid[j]   = q2_valid & q2_slot_valid[j] & q2_uop[j*UOP_BITS + DST_VALID];
      q2_dst_reg[j]     = q2_uop[j*UOP_BITS + DST_REG_LSB +: REG_BITS];
      q2_dst_tag[j]     = q2_uop[j*UOP_BITS + DST_TAG_LSB +: TAG_BITS];
      q2_src_valid[2*j]   = q2_valid & q2_slot_valid[j] & q2_uop[j*UOP_BITS + SRC1_VALID];
      q2_src_reg[2*j]     = q2_uop[j*UOP_BITS + SRC1_REG_LSB +: REG_BITS];
      q2_src_valid[2*j+1] = q2_valid & q2_slot_valid[j] & q2_uop[j*UOP_BITS + SRC2_VALID];
      q2_src_reg[2*j+1]   = q2_uop[j*UOP_BITS + SRC2_REG_LSB +: REG_BITS];

      skid_src_reg[2*j]   = skid_uop[j*UOP_BITS + SRC1_REG_LSB +: REG_BITS];
      skid_src_reg[2*j+1] = skid_uop[j*UOP_BITS + SRC2_REG_LSB +: REG_BITS];
    end
  end

  // ---------------------------------------------------------------- compares

  // The group in Q2 is the one that commits just before this group, whether
  // this group goes on to Q2 or waits in the skid register.
  wiq_steer_compare u_compare (
    .dst_valid          (q1_dst_valid),
    .dst_reg            (q1_dst_reg),
    .src_valid          (q1_src_valid),
    .src_reg            (q1_src_reg),
    .previous_dst_valid (q2_dst_valid),
    .previous_dst_reg   (q2_dst_reg),
    .previous_src_valid (q2_src_valid),
    .previous_src_reg   (q2_src_reg),
    .facts              (q1_facts)
  );

  // ---------------------------------------------------------------- cluster map

  // While the skid register is full Q1 stalls, and its map read ports follow
  // the skid group's sources, whose pending bits track the map.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      map_read_reg[s] = stall ? skid_src_reg[s] : q1_src_reg[s];
    end
  end

  wiq_cluster_map u_map (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .flush           (flush),
    .wb_valid        (wb_valid),
    .wb_tag          (wb_tag),
    .read_reg        (map_read_reg),
    .read_state      (q1_state),
    .waiting_reg     (q2_src_reg),
    .waiting_pending (q2_pending_after),
    .commit          (commit),
    .dst_valid       (q2_dst_valid),
    .dst_reg         (q2_dst_reg),
    .dst_tag         (q2_dst_tag),
    .src_valid       (q2_src_valid),
    .src_reg         (q2_src_reg),
    .assignment      (assignment)
  );

  // ================================================================ skid

  // The skid register takes the group that Q1 finishes in a hold cycle. While
  // it waits no group commits, so its pending bits are those of the map.
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= hold;
    end else begin
      skid_valid <= hold & q1_valid;
    end
  end

  wiq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid & q1_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_slot_valid <= q1_slot_valid;
    skid_uop        <= q1_uop;
    for (int s = 0; s < SOURCES; s++) begin
      skid_facts[s]   <= q1_facts[s];
      skid_cluster[s] <= q1_state[s].cluster;
      skid_count[s]   <= q1_state[s].count;
    end
  end

  // ================================================================ Q2

  assign incoming_valid = stall | q1_valid;
  assign q2_load        = ~hold & incoming_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      q2_valid <= 1'b0;
    end else if (!hold) begin
      q2_valid <= incoming_valid;
    end
  end

  wiq_clock_gate u_q2_gate (
    .clk         (clk),
    .enable      (q2_load),
    .test_enable (test_enable),
    .gated_clk   (q2_clock)
  );

  always_ff @(posedge q2_clock) begin
    q2_slot_valid <= stall ? skid_slot_valid : q1_slot_valid;
    q2_uop        <= stall ? skid_uop : q1_uop;
    for (int s = 0; s < SOURCES; s++) begin
      q2_facts[s] <= stall ? skid_facts[s] : q1_facts[s];
      if (stall) begin
        q2_loaded_state[s].cluster <= skid_cluster[s];
        q2_loaded_state[s].pending <= q1_state[s].pending;
        q2_loaded_state[s].count   <= skid_count[s];
      end else begin
        q2_loaded_state[s]         <= q1_state[s];
      end
    end
  end

  // Every cycle the corrected state is kept for a group that stays, so the
  // previous group's commit is applied once, and its pending bits follow the
  // writebacks through the map. The hold then only selects registers.
  always_ff @(posedge clk) begin
    q2_fresh <= ~hold;
    for (int s = 0; s < SOURCES; s++) begin
      q2_held_state[s].cluster <= corrected[s].cluster;
      q2_held_state[s].pending <= q2_pending_after[s];
      q2_held_state[s].count   <= corrected[s].count;
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      q2_state[s] = q2_fresh ? q2_loaded_state[s] : q2_held_state[s];
    end
  end

  // ---------------------------------------------------------------- occupancy

  wiq_occupancy u_occupancy (
    .clk            (clk),
    .reset_n        (reset_n),
    .flush          (flush),
    .flush_delayed  (flush_delayed),
    .crd_count      (crd_count),
    .commit         (commit),
    .cluster_count  (cluster_count),
    .threshold      (threshold),
    .can_take       (can_take),
    .least_occupied (least_occupied)
  );

  // ---------------------------------------------------------------- loop 1

  wiq_steer_assign u_assign (
    .group_valid    (q2_valid),
    .slot_valid     (q2_slot_valid),
    .fresh          (q2_fresh),
    .facts          (q2_facts),
    .state          (q2_state),
    .previous_take  (grp_take),
    .least_occupied (least_occupied),
    .can_take       (can_take),
    .corrected      (corrected),
    .assignment     (assignment),
    .cluster_count  (cluster_count),
    .neighbor_count (neighbor_count),
    .exceed         (exceed)
  );

  assign hold   = exceed;
  assign commit = q2_valid & ~exceed & ~flush;

  // ---------------------------------------------------------------- events

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      steered_event[k] = commit ? cluster_count[k] : '0;
    end
  end

  assign neighbor_event = commit ? neighbor_count : '0;
  assign hold_event     = hold & ~flush;

  // ================================================================ Q3

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grp_valid <= 1'b0;
      for (int k = 0; k < CLUSTERS; k++) begin
        grp_take[k] <= '0;
      end
    end else begin
      grp_valid <= commit;
      for (int k = 0; k < CLUSTERS; k++) begin
        for (int j = 0; j < SLOTS; j++) begin
          grp_take[k][j] <= commit & q2_slot_valid[j] & assignment[j][k];
        end
      end
    end
  end

  wiq_clock_gate u_q3_gate (
    .clk         (clk),
    .enable      (q2_valid),
    .test_enable (test_enable),
    .gated_clk   (q3_clock)
  );

  always_ff @(posedge q3_clock) begin
    grp_slot_valid <= q2_slot_valid;
    grp_uop        <= q2_uop;
  end

endmodule
