// -----------------------------------------------------------------------------
// wiq_scoreboard.sv  Ready scoreboard of all tags
// -----------------------------------------------------------------------------

module wiq_scoreboard
  import wiq_pkg::*;
#(
  parameter int READS = 8
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           flush,

  input  logic [BROADCASTS-1:0]          set_valid,
  input  logic [BROADCASTS*TAG_BITS-1:0] set_tag,
  input  logic [SLOTS-1:0]               clear_valid,
  input  logic [SLOTS*TAG_BITS-1:0]      clear_tag,

  input  logic [READS*TAG_BITS-1:0]      read_tag,
  output logic [READS-1:0]               read_ready
);

  logic [TAGS-1:0] ready;
  logic [TAGS-1:0] set_vector;
  logic [TAGS-1:0] clear_vector;
  logic [TAGS-1:0] ready_now;

  // Tag decode
  always_comb begin
    set_vector   = '0;
    clear_vector = '0;
    for (int t = 0; t < TAGS; t++) begin
      for (int k = 0; k < BROADCASTS; k++) begin
        if (set_valid[k] && set_tag[TAG_BITS*k +: TAG_BITS] == TAG_BITS'(t)) begin
          set_vector[t] = 1'b1;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (clear_valid[s] && clear_tag[TAG_BITS*s +: TAG_BITS] == TAG_BITS'(t)) begin
          clear_vector[t] = 1'b1;
        end
      end
    end
  end

  // Tags compared this cycle count as ready for entries written this cycle
  assign ready_now = ready | set_vector;

  // A group's own destinations win over a broadcast of the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      ready <= '1;
    end else begin
      ready <= ready_now & ~clear_vector;
    end
  end

  // Read ports
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_ready[r] = ready_now[read_tag[TAG_BITS*r +: TAG_BITS]];
    end
  end

endmodule
