// -----------------------------------------------------------------------------
// wiq_age_matrix.sv  Relative age of every pair of window entries
// -----------------------------------------------------------------------------

module wiq_age_matrix #(
  parameter int ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [ENTRIES-1:0]         write,
  output logic [ENTRIES*ENTRIES-1:0] older
);

  // One flop per pair i < j, set when i is older than j
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_pair
        logic pair_older;

        // Entries written in one cycle are ordered by index, as the k-th free entry takes the k-th write
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            pair_older <= 1'b0;
          end else if (write[j]) begin
            pair_older <= 1'b1;
          end else if (write[i]) begin
            pair_older <= 1'b0;
          end
        end

        assign older[ENTRIES*i + j] = pair_older;
        assign older[ENTRIES*j + i] = ~pair_older;
      end else if (i == j) begin : g_self
        assign older[ENTRIES*i + j] = 1'b0;
      end
    end
  end

endmodule
