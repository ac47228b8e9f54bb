// -----------------------------------------------------------------------------
// wiq_window.sv  Issue window entries and their allocation
// -----------------------------------------------------------------------------

module wiq_window
  import wiq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             flush,
  input  logic                             test_enable,

  input  logic [1:0]                       next_column,
  input  logic [2:0]                       write_count,
  input  logic [COLUMNS*HEADER_BITS-1:0]   column_header,
  input  logic [COLUMNS-1:0]               column_src1_ready,
  input  logic [COLUMNS-1:0]               column_src2_ready,
  output logic [2:0]                       free_count,
  output logic [COLUMNS*ENTRY_BITS-1:0]    column_address,
  output logic [ENTRIES-1:0]               write,

  input  logic [BROADCASTS-1:0]            broadcast_valid,
  input  logic [BROADCASTS*TAG_BITS-1:0]   broadcast_tag,

  input  logic [ENTRIES-1:0]               granted,
  output logic [ENTRIES-1:0]               request,
  output logic [ENTRIES*2-1:0]             entry_column,
  output logic [ENTRIES*HEADER_BITS-1:0]   entry_header
);

  localparam int LEVELS = 6;

  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] free;
  logic [3:0]         count [LEVELS+1][ENTRIES];
  logic [3:0]         below [ENTRIES];
  logic [2:0]         rank  [ENTRIES];
  logic [1:0]         write_column [ENTRIES];

  // Saturating sum of two counts held as thermometer codes up to 4
  function automatic logic [3:0] add_counts(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  function automatic logic [2:0] count_value(input logic [3:0] code);
    logic [2:0] value;
    value[2] = code[3];
    value[1] = code[1] & ~code[3];
    value[0] = (code[0] & ~code[1]) | (code[2] & ~code[3]);
    return value;
  endfunction

  // ---------------------------------------------------------------- allocation

  assign free = ~allocated;

  // Free entries counted in parallel prefix, so the k-th free entry takes the k-th write
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      count[0][e] = {3'b000, free[e]};
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (e >= (1 << l)) begin
          count[l+1][e] = add_counts(count[l][e], count[l][e - (1 << l)]);
        end else begin
          count[l+1][e] = count[l][e];
        end
      end
    end
    below[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      below[e] = count[LEVELS][e-1];
    end
  end

  assign free_count = count_value(count[LEVELS][ENTRIES-1]);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rank[e]         = count_value(below[e]);
      write[e]        = free[e] & (rank[e] < write_count);
      write_column[e] = next_column + rank[e][1:0];
    end
  end

  // Payload address of each column's write
  always_comb begin
    column_address = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (write[e] && write_column[e] == 2'(j)) begin
          column_address[ENTRY_BITS*j +: ENTRY_BITS] = column_address[ENTRY_BITS*j +: ENTRY_BITS] | ENTRY_BITS'(e);
        end
      end
    end
  end

  // ---------------------------------------------------------------- entries

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] source;

    assign source = write_column[e];

    wiq_window_entry u_entry (
      .clk              (clk),
      .reset_n          (reset_n),
      .flush            (flush),
      .test_enable      (test_enable),
      .write            (write[e]),
      .write_header     (column_header[HEADER_BITS*source +: HEADER_BITS]),
      .write_column     (source),
      .write_src1_ready (column_src1_ready[source]),
      .write_src2_ready (column_src2_ready[source]),
      .broadcast_valid  (broadcast_valid),
      .broadcast_tag    (broadcast_tag),
      .granted          (granted[e]),
      .allocated        (allocated[e]),
      .request          (request[e]),
      .header           (entry_header[HEADER_BITS*e +: HEADER_BITS]),
      .column           (entry_column[2*e +: 2])
    );
  end

endmodule
