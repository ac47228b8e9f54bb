// -----------------------------------------------------------------------------
// wiq_select.sv  Age-ordered two-wide issue select
// -----------------------------------------------------------------------------

module wiq_select
  import wiq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0]         request,
  input  logic [ENTRIES*2-1:0]       entry_column,
  input  logic [ENTRIES*ENTRIES-1:0] older,

  output logic [ENTRIES-1:0]         first,
  output logic [ENTRIES-1:0]         second,
  output logic                       first_valid,
  output logic                       second_valid
);

  logic [ENTRIES-1:0] column_request [COLUMNS];
  logic [COLUMNS-1:0] column_any;
  logic [COLUMNS-1:0] own_column     [ENTRIES];
  logic [ENTRIES-1:0] column_older   [COLUMNS][ENTRIES];
  logic [COLUMNS-1:0] older_in       [ENTRIES];

  // Requests by column
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        own_column[e][c]     = entry_column[2*e +: 2] == 2'(c);
        column_request[c][e] = request[e] & own_column[e][c];
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_any[c] = |column_request[c];
    end
  end

  // Ages masked by column, from registers alone, so requests meet a single AND-OR
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          column_older[c][i][j] = older[ENTRIES*j + i] & own_column[j][c];
        end
      end
    end
  end

  // Older request in each column, for every entry in parallel
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        older_in[i][c] = |(request & column_older[c][i]);
      end
    end
  end

  // The oldest request of a column is the first grant when no other column holds an older one,
  // and the second grant when exactly one other column does.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic               beaten;
      logic [COLUMNS-1:0] other;
      logic               several;

      beaten  = |(older_in[i] & own_column[i]);
      other   = older_in[i] & ~own_column[i];
      several = (other[0] & other[1]) | (other[0] & other[2]) | (other[0] & other[3]) |
                (other[1] & other[2]) | (other[1] & other[3]) | (other[2] & other[3]);

      first[i]  = request[i] & ~|older_in[i];
      second[i] = request[i] & ~beaten & (|other) & ~several;
    end
  end

  assign first_valid  = |request;
  assign second_valid = (column_any[0] & column_any[1]) | (column_any[0] & column_any[2]) | (column_any[0] & column_any[3]) |
                        (column_any[1] & column_any[2]) | (column_any[1] & column_any[3]) | (column_any[2] & column_any[3]);

endmodule
