// -----------------------------------------------------------------------------
// wiq_cluster_map.sv  Cluster map with writeback clear and commit
// -----------------------------------------------------------------------------

module wiq_cluster_map
  import wiq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      flush,

  input  logic [WRITEBACKS-1:0]     wb_valid,
  input  logic [WRITEBACKS*TAG_BITS-1:0] wb_tag,

  input  logic [REG_BITS-1:0]       read_reg            [SOURCES],
  output map_state_t                read_state          [SOURCES],
  input  logic [REG_BITS-1:0]       waiting_reg         [SOURCES],
  output logic                      waiting_pending     [SOURCES],

  input  logic                      commit,
  input  logic                      dst_valid           [SLOTS],
  input  logic [REG_BITS-1:0]       dst_reg             [SLOTS],
  input  logic [TAG_BITS-1:0]       dst_tag             [SLOTS],
  input  logic                      src_valid           [SOURCES],
  input  logic [REG_BITS-1:0]       src_reg             [SOURCES],
  input  logic [CLUSTERS-1:0]       assignment          [SLOTS]
);

  logic [WRITEBACKS-1:0]   update_valid;
  logic [TAG_BITS-1:0]     update_tag      [WRITEBACKS];

  logic [1:0]              entry_cluster   [REGS];
  logic                    entry_pending   [REGS];
  logic [1:0]              entry_count     [REGS];
  logic [TAG_BITS-1:0]     entry_tag       [REGS];

  logic                    hit             [REGS];
  logic                    cleared         [REGS];
  logic                    pending_after   [REGS];

  // ---------------------------------------------------------------- writeback registers

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < WRITEBACKS; u++) begin
      update_tag[u] <= wb_tag[u*TAG_BITS +: TAG_BITS];
    end
  end

  // ---------------------------------------------------------------- tag match

  // The match is registered before it clears, which keeps the tag compares
  // off the map's read ports. pending_after is the pending bit at the end of
  // this cycle without a commit, which every waiting group takes over.
  always_comb begin
    for (int e = 0; e < REGS; e++) begin
      hit[e] = 1'b0;
      for (int u = 0; u < WRITEBACKS; u++) begin
        hit[e] = hit[e] | (update_valid[u] & (entry_tag[e] == update_tag[u]));
      end
      pending_after[e] = entry_pending[e] & ~cleared[e];
    end
  end

  // ---------------------------------------------------------------- reads

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      read_state[s].cluster = entry_cluster[read_reg[s]];
      read_state[s].pending = pending_after[read_reg[s]];
      read_state[s].count   = entry_count[read_reg[s]];
      waiting_pending[s]    = pending_after[waiting_reg[s]];
    end
  end

  // ---------------------------------------------------------------- entries

  for (genvar e = 0; e < REGS; e++) begin : g_entry
    logic [SLOTS-1:0]    writes;
    logic [SLOTS-1:0]    reads;
    logic [SLOTS-1:0]    last;
    logic [1:0]          count_next;
    logic [1:0]          cluster_next;
    logic [TAG_BITS-1:0] tag_next;
    logic                written;
    logic                enable;
    logic                entry_clock;

    // Reads count before the write of the same slot
    always_comb begin
      logic [2:0] count;

      count = 3'(entry_count[e]);
      last  = '0;
      for (int j = 0; j < SLOTS; j++) begin
        writes[j] = dst_valid[j] & (dst_reg[j] == REG_BITS'(e));
        reads[j]  = (src_valid[2*j]   & (src_reg[2*j]   == REG_BITS'(e))) |
                    (src_valid[2*j+1] & (src_reg[2*j+1] == REG_BITS'(e)));
        if (reads[j] && count != 3'd3) begin
          count = count + 3'd1;
        end
        if (writes[j]) begin
          count   = '0;
          last    = '0;
          last[j] = 1'b1;
        end
      end
      count_next = count[1:0];

      cluster_next = '0;
      tag_next     = '0;
      for (int j = 0; j < SLOTS; j++) begin
        cluster_next = cluster_next | (last[j] ? {assignment[j][3] | assignment[j][2], assignment[j][3] | assignment[j][1]} : 2'd0);
        tag_next     = tag_next | (last[j] ? dst_tag[j] : '0);
      end
    end

    assign written = |writes;
    assign enable  = ~reset_n | flush | (commit & (written | (|reads)));

    wiq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [1:0]          count_q;
    logic [1:0]          cluster_q;
    logic [TAG_BITS-1:0] tag_q;

    always_ff @(posedge entry_clock) begin
      if (!reset_n || flush) begin
        count_q <= '0;
      end else begin
        count_q <= count_next;
      end
      if (written) begin
        cluster_q <= cluster_next;
        tag_q     <= tag_next;
      end
    end

    assign entry_count[e]   = count_q;
    assign entry_cluster[e] = cluster_q;
    assign entry_tag[e]     = tag_q;

    // A match against the tag that a commit replaces in the same cycle is
    // dropped, since it belongs to the old producer.
    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        cleared[e] <= 1'b0;
      end else begin
        cleared[e] <= hit[e] & ~(commit & written);
      end
    end

    // A commit that writes the entry wins over a writeback clear
    always_ff @(posedge clk) begin
      if (!reset_n || flush) begin
        entry_pending[e] <= 1'b0;
      end else begin
        entry_pending[e] <= (commit & written) | pending_after[e];
      end
    end
  end

endmodule
