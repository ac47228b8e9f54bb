// -----------------------------------------------------------------------------
// wiq_cluster_input.sv  Partition edge input registers
// -----------------------------------------------------------------------------

module wiq_cluster_input
  import wiq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,

  input  logic                             flush,
  input  logic                             grp_valid,
  input  logic [SLOTS-1:0]                 grp_slot_valid,
  input  logic [SLOTS-1:0]                 grp_take,
  input  logic [GROUP_BITS-1:0]            grp_uop,
  input  logic [ISSUE_WIDTH-1:0]           ring_in_valid,
  input  logic [ISSUE_WIDTH*TAG_BITS-1:0]  ring_in_tag,
  input  logic [2*ISSUE_WIDTH-1:0]         far_valid,
  input  logic [2*ISSUE_WIDTH*TAG_BITS-1:0] far_tag,
  input  logic                             bist_start,

  output logic                             flush_q,
  output logic [SLOTS-1:0]                 slot_valid_q,
  output logic [SLOTS-1:0]                 take_q,
  output logic [GROUP_BITS-1:0]            uop_q,
  output logic [ISSUE_WIDTH-1:0]           ring_valid_q,
  output logic [ISSUE_WIDTH*TAG_BITS-1:0]  ring_tag_q,
  output logic [2*ISSUE_WIDTH-1:0]         far_valid_q,
  output logic [2*ISSUE_WIDTH*TAG_BITS-1:0] far_tag_q,
  output logic                             bist_start_q
);

  logic             group_clock;
  logic [SLOTS-1:0] payload_clock;

  // Control inputs
  // The registered flush empties the group register at the same edge as the rest of the partition.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_q      <= 1'b0;
      slot_valid_q <= '0;
      take_q       <= '0;
      ring_valid_q <= '0;
      far_valid_q  <= '0;
      bist_start_q <= 1'b0;
    end else begin
      flush_q      <= flush;
      slot_valid_q <= flush_q ? '0 : grp_slot_valid & {SLOTS{grp_valid}};
      take_q       <= flush_q ? '0 : grp_take & grp_slot_valid & {SLOTS{grp_valid}};
      ring_valid_q <= ring_in_valid;
      far_valid_q  <= far_valid;
      bist_start_q <= bist_start;
    end
  end

  // Neighbor and relayed tags
  always_ff @(posedge clk) begin
    ring_tag_q <= ring_in_tag;
    far_tag_q  <= far_tag;
  end

  // Group register
  // Every slot's header loads with the group, because the scoreboard clear
  // and the in-group ready rule read the headers of slots that other
  // partitions take. A payload loads only in a slot that this partition
  // takes. The top qualifies grp_take with the commit of the group, so each
  // payload gate takes its grp_take bit with no logic between.
  wiq_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (grp_valid),
    .test_enable (test_enable),
    .gated_clk   (group_clock)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    wiq_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (grp_take[s]),
      .test_enable (test_enable),
      .gated_clk   (payload_clock[s])
    );

    always_ff @(posedge group_clock) begin
      uop_q[UOP_BITS*s +: HEADER_BITS] <= grp_uop[UOP_BITS*s +: HEADER_BITS];
    end

    always_ff @(posedge payload_clock[s]) begin
      uop_q[UOP_BITS*s + HEADER_BITS +: PAYLOAD_BITS] <= grp_uop[UOP_BITS*s + HEADER_BITS +: PAYLOAD_BITS];
    end
  end

endmodule
