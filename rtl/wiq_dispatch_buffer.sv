// -----------------------------------------------------------------------------
// wiq_dispatch_buffer.sv  Dispatch buffer storage banked by column
// -----------------------------------------------------------------------------

module wiq_dispatch_buffer
  import wiq_pkg::*;
#(
  parameter int ROWS = 4
) (
  input  logic                         clk,
  input  logic                         test_enable,

  input  logic [COLUMNS-1:0]           first_write,
  input  logic [COLUMNS*3-1:0]         first_row,
  input  logic [COLUMNS*UOP_BITS-1:0]  first_uop,
  input  logic [COLUMNS-1:0]           second_write,
  input  logic [COLUMNS*3-1:0]         second_row,
  input  logic [COLUMNS*UOP_BITS-1:0]  second_uop,

  input  logic [COLUMNS*3-1:0]         head_row,
  output logic [COLUMNS*UOP_BITS-1:0]  head_uop
);

  logic [UOP_BITS-1:0] storage     [COLUMNS][ROWS];
  logic                row_first   [COLUMNS][ROWS];
  logic                row_second  [COLUMNS][ROWS];
  logic                row_enable  [COLUMNS][ROWS];
  logic                row_clock   [COLUMNS][ROWS];
  logic [UOP_BITS-1:0] row_data    [COLUMNS][ROWS];

  for (genvar j = 0; j < COLUMNS; j++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row

      // Row write select
      // The data select leaves out the write enables, which settle late behind the free count.
      assign row_first[j][r]  = first_row[3*j +: 3] == 3'(r);
      assign row_second[j][r] = second_row[3*j +: 3] == 3'(r);
      assign row_enable[j][r] = (first_write[j] & row_first[j][r]) | (second_write[j] & row_second[j][r]);
      assign row_data[j][r]   = row_first[j][r] ? first_uop[UOP_BITS*j +: UOP_BITS] : second_uop[UOP_BITS*j +: UOP_BITS];

      wiq_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable[j][r]),
        .test_enable (test_enable),
        .gated_clk   (row_clock[j][r])
      );

      logic [UOP_BITS-1:0] stored;

      always_ff @(posedge row_clock[j][r]) begin
        stored <= row_data[j][r];
      end

      assign storage[j][r] = stored;

    end

    // Oldest row of the bank
    always_comb begin
      head_uop[UOP_BITS*j +: UOP_BITS] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (head_row[3*j +: 3] == 3'(r)) begin
          head_uop[UOP_BITS*j +: UOP_BITS] = storage[j][r];
        end
      end
    end
  end

endmodule
