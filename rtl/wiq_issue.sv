// -----------------------------------------------------------------------------
// wiq_issue.sv  Payload SRAMs and issue registers
// -----------------------------------------------------------------------------

module wiq_issue
  import wiq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                flush,
  input  logic                                test_enable,
  input  logic                                bist_hold,

  input  logic [COLUMNS-1:0]                  column_write,
  input  logic [COLUMNS*ENTRY_BITS-1:0]       column_address,
  input  logic [COLUMNS*PAYLOAD_BITS-1:0]     column_payload,

  input  logic [ISSUE_WIDTH-1:0]              grant_valid,
  input  logic [ISSUE_WIDTH*HEADER_BITS-1:0]  grant_header,
  input  logic [ISSUE_WIDTH*2-1:0]            grant_column,
  input  logic [ISSUE_WIDTH*ENTRY_BITS-1:0]   grant_address,

  input  logic                                bist_active,
  input  logic                                bist_read_enable,
  input  logic [ENTRY_BITS-1:0]               bist_read_address,
  input  logic                                bist_write_enable,
  input  logic [ENTRY_BITS-1:0]               bist_write_address,
  input  logic [PAYLOAD_BITS-1:0]             bist_write_data,
  output logic [COLUMNS*PAYLOAD_BITS-1:0]     read_data,

  output logic [ISSUE_WIDTH-1:0]              iss_valid,
  output logic [ISSUE_WIDTH*UOP_BITS-1:0]     iss_uop
);

  logic [COLUMNS-1:0]                 read_enable;
  logic [ENTRY_BITS-1:0]              read_address [COLUMNS];
  logic [ISSUE_WIDTH-1:0]             payload_valid;
  logic [ISSUE_WIDTH*HEADER_BITS-1:0] payload_header;
  logic [ISSUE_WIDTH*2-1:0]           payload_column;
  logic                               payload_clock;
  logic                               issue_clock;

  // ---------------------------------------------------------------- payload SRAMs

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic first_here;
    logic second_here;

    assign first_here      = grant_valid[0] & (grant_column[1:0] == 2'(j));
    assign second_here     = grant_valid[1] & (grant_column[3:2] == 2'(j));
    assign read_enable[j]  = first_here | second_here;
    assign read_address[j] = first_here ? grant_address[0 +: ENTRY_BITS] : grant_address[ENTRY_BITS +: ENTRY_BITS];

    wiq_sram_64x64 u_payload (
      .clk                (clk),
      .test_enable        (test_enable),
      .read_enable        (read_enable[j]),
      .read_address       (read_address[j]),
      .read_data          (read_data[PAYLOAD_BITS*j +: PAYLOAD_BITS]),
      .write_enable       (column_write[j]),
      .write_address      (column_address[ENTRY_BITS*j +: ENTRY_BITS]),
      .write_data         (column_payload[PAYLOAD_BITS*j +: PAYLOAD_BITS]),
      .bist_active        (bist_active),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data)
    );
  end

  // ---------------------------------------------------------------- payload stage

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      payload_valid <= '0;
    end else begin
      payload_valid <= grant_valid;
    end
  end

  wiq_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (grant_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload_header <= grant_header;
    payload_column <= grant_column;
  end

  // ---------------------------------------------------------------- issue register

  // BIST start and the active register hold the issue slots empty from the edge that starts a run.
  always_ff @(posedge clk) begin
    if (!reset_n || flush || bist_hold) begin
      iss_valid <= '0;
    end else begin
      iss_valid <= payload_valid;
    end
  end

  wiq_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (payload_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    for (int k = 0; k < ISSUE_WIDTH; k++) begin
      iss_uop[UOP_BITS*k +: HEADER_BITS]                  <= payload_header[HEADER_BITS*k +: HEADER_BITS];
      iss_uop[UOP_BITS*k + HEADER_BITS +: PAYLOAD_BITS]   <= read_data[PAYLOAD_BITS*payload_column[2*k +: 2] +: PAYLOAD_BITS];
    end
  end

endmodule
