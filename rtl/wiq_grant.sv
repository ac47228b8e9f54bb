// -----------------------------------------------------------------------------
// wiq_grant.sv  Grant register with tag and header muxes
// -----------------------------------------------------------------------------

module wiq_grant
  import wiq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clk,

  input  logic [ENTRIES-1:0]                  first,
  input  logic [ENTRIES-1:0]                  second,
  input  logic                                first_valid,
  input  logic                                second_valid,

  input  logic [ENTRIES*HEADER_BITS-1:0]      entry_header,
  input  logic [ENTRIES*2-1:0]                entry_column,

  output logic [ENTRIES-1:0]                  granted,
  output logic [ISSUE_WIDTH-1:0]              grant_valid,
  output logic [ISSUE_WIDTH*HEADER_BITS-1:0]  grant_header,
  output logic [ISSUE_WIDTH*2-1:0]            grant_column,
  output logic [ISSUE_WIDTH*ENTRY_BITS-1:0]   grant_address,
  output logic [ISSUE_WIDTH-1:0]              own_valid,
  output logic [ISSUE_WIDTH*TAG_BITS-1:0]     own_tag,
  output logic [1:0]                          crd_count
);

  logic [ENTRIES-1:0] grant [ISSUE_WIDTH];

  // Grant register
  // Requests are held low in reset and in the flush cycle, so the grants load zero at those
  // edges without a reset term on loop 2.
  always_ff @(posedge clk) begin
    grant[0]    <= first;
    grant[1]    <= second;
    grant_valid <= {second_valid, first_valid};
    crd_count   <= {second_valid, first_valid & ~second_valid};
  end

  assign granted = grant[0] | grant[1];

  // Header, column and address of each grant
  always_comb begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      grant_header[HEADER_BITS*k +: HEADER_BITS] = '0;
      grant_column[2*k +: 2]                     = '0;
      grant_address[ENTRY_BITS*k +: ENTRY_BITS]  = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        grant_header[HEADER_BITS*k +: HEADER_BITS] = grant_header[HEADER_BITS*k +: HEADER_BITS] | (entry_header[HEADER_BITS*e +: HEADER_BITS] & {HEADER_BITS{grant[k][e]}});
        grant_column[2*k +: 2]                     = grant_column[2*k +: 2] | (entry_column[2*e +: 2] & {2{grant[k][e]}});
        grant_address[ENTRY_BITS*k +: ENTRY_BITS]  = grant_address[ENTRY_BITS*k +: ENTRY_BITS] | (ENTRY_BITS'(e) & {ENTRY_BITS{grant[k][e]}});
      end
    end
  end

  // Tag mux
  // A grant without a destination broadcasts nothing, so its stale tag field wakes no source.
  always_comb begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      own_valid[k]                   = grant_header[HEADER_BITS*k + DST_VALID];
      own_tag[TAG_BITS*k +: TAG_BITS] = grant_header[HEADER_BITS*k + DST_TAG_LSB +: TAG_BITS];
    end
  end

endmodule
