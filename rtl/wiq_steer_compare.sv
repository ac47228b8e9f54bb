// -----------------------------------------------------------------------------
// wiq_steer_compare.sv  Q1 source compares within and across groups
// -----------------------------------------------------------------------------

module wiq_steer_compare
  import wiq_pkg::*;
(
  input  logic                      dst_valid           [SLOTS],
  input  logic [REG_BITS-1:0]       dst_reg             [SLOTS],
  input  logic                      src_valid           [SOURCES],
  input  logic [REG_BITS-1:0]       src_reg             [SOURCES],

  input  logic                      previous_dst_valid  [SLOTS],
  input  logic [REG_BITS-1:0]       previous_dst_reg    [SLOTS],
  input  logic                      previous_src_valid  [SOURCES],
  input  logic [REG_BITS-1:0]       previous_src_reg    [SOURCES],

  output source_facts_t             facts               [SOURCES]
);

  // Source s belongs to slot s/2. Valid bits arrive qualified by their slot.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [SLOTS-1:0] writes;
      logic [SLOTS-1:0] reads;
      logic [SLOTS-1:0] previous_writes;
      logic [SLOTS-1:0] previous_reads;
      logic [SLOTS-1:0] producer;
      logic [SLOTS-1:0] last_writer;
      logic             between;
      logic [2:0]       total;
      logic             seen_writer;

      // Matches against every slot of both groups
      for (int i = 0; i < SLOTS; i++) begin
        writes[i]          = dst_valid[i] & (dst_reg[i] == src_reg[s]) & (i < s / 2);
        reads[i]           = ((src_valid[2*i]   & (src_reg[2*i]   == src_reg[s])) |
                              (src_valid[2*i+1] & (src_reg[2*i+1] == src_reg[s]))) & (i < s / 2);
        previous_writes[i] = previous_dst_valid[i] & (previous_dst_reg[i] == src_reg[s]);
        previous_reads[i]  = (previous_src_valid[2*i]   & (previous_src_reg[2*i]   == src_reg[s])) |
                             (previous_src_valid[2*i+1] & (previous_src_reg[2*i+1] == src_reg[s]));
      end

      // Latest earlier writer in this group, and reads after it
      producer = '0;
      between  = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (writes[i]) begin
          producer    = '0;
          producer[i] = 1'b1;
          between     = 1'b0;
        end else if (reads[i]) begin
          between     = 1'b1;
        end
      end

      // Latest writer in the previous group, and its reads after that write
      last_writer = '0;
      total       = '0;
      seen_writer = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (previous_reads[i]) begin
          total = total + 3'd1;
        end
        if (previous_writes[i]) begin
          last_writer    = '0;
          last_writer[i] = 1'b1;
          total          = '0;
          seen_writer    = 1'b1;
        end
      end

      facts[s].valid            = src_valid[s];
      facts[s].group_producer   = src_valid[s] ? producer : '0;
      facts[s].group_written    = src_valid[s] & (|writes);
      facts[s].group_neighbor   = src_valid[s] & between;
      facts[s].earlier_read     = src_valid[s] & (|reads);
      facts[s].previous_writer  = src_valid[s] ? last_writer : '0;
      facts[s].previous_written = src_valid[s] & seen_writer;
      facts[s].previous_reads   = src_valid[s] ? ((total > 3'd3) ? 2'd3 : total[1:0]) : 2'd0;
    end
  end

endmodule
