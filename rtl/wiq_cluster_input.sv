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

  logic group_clock;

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
  wiq_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (grp_valid),
    .test_enable (test_enable),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    uop_q <= grp_uop;
  end

endmodule
