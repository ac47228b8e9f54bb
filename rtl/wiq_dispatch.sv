// -----------------------------------------------------------------------------
// wiq_dispatch.sv  Dispatch buffer control and 6-to-4 compaction crossbar
// -----------------------------------------------------------------------------

module wiq_dispatch
  import wiq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         flush,
  input  logic                         test_enable,

  input  logic [SLOTS-1:0]             slot_valid,
  input  logic [SLOTS-1:0]             take,
  input  logic [GROUP_BITS-1:0]        uop,

  input  logic [2:0]                   free_count,

  output logic [1:0]                   next_column,
  output logic [2:0]                   write_count,
  output logic [COLUMNS-1:0]           column_write,
  output logic [COLUMNS*UOP_BITS-1:0]  column_uop,
  output logic [COLUMNS-1:0]           column_src1_local,
  output logic [COLUMNS-1:0]           column_src2_local
);

  // Each bank holds the micro-ops of one column, so WINDOW_ENTRIES/2 rounded up to whole rows
  localparam int ROWS = (ENTRIES / 2 + COLUMNS - 1) / COLUMNS;

  logic [5:0]            buffer_count;
  logic [2:0]            head_row     [COLUMNS];
  logic [2:0]            tail_row     [COLUMNS];
  logic [2:0]            next_row     [COLUMNS];

  logic [2:0]            rank         [SLOTS+1];
  logic [1:0]            arrive_column;
  logic [1:0]            slot_column  [SLOTS];
  logic [SLOTS-1:0]      first_select [COLUMNS];
  logic [SLOTS-1:0]      second_select[COLUMNS];
  logic [SLOTS-1:0]      src1_local;
  logic [SLOTS-1:0]      src2_local;
  logic [5:0]            available;

  logic [COLUMNS-1:0]    from_buffer;
  logic [COLUMNS-1:0]    first_exists;
  logic [COLUMNS-1:0]    second_exists;
  logic [COLUMNS-1:0]    first_write;
  logic [COLUMNS*UOP_BITS-1:0] first_uop;
  logic [COLUMNS*UOP_BITS-1:0] second_uop;
  logic [COLUMNS-1:0]    first_src1_local;
  logic [COLUMNS-1:0]    first_src2_local;
  logic [COLUMNS*3-1:0]  first_row_bus;
  logic [COLUMNS*3-1:0]  second_row_bus;
  logic [COLUMNS*3-1:0]  head_row_bus;
  logic [COLUMNS*UOP_BITS-1:0] head_uop;

  // ---------------------------------------------------------------- slot ranks

  always_comb begin
    rank[0] = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rank[s+1] = rank[s] + 3'(take[s]);
    end
  end

  assign arrive_column = next_column + buffer_count[1:0];

  // Arrival order fixes the column: micro-op q of the stream goes to column q mod 4
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_column[s] = arrive_column + rank[s][1:0];
    end
    for (int j = 0; j < COLUMNS; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        first_select[j][s]  = take[s] & (slot_column[s] == 2'(j)) & ~rank[s][2];
        second_select[j][s] = take[s] & (slot_column[s] == 2'(j)) & rank[s][2];
      end
    end
  end

  // ---------------------------------------------------------------- same-group producers

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      src1_local[s] = 1'b0;
      src2_local[s] = 1'b0;
      for (int p = 0; p < s; p++) begin
        if (slot_valid[p] && uop[UOP_BITS*p + DST_VALID] &&
            uop[UOP_BITS*p + DST_TAG_LSB +: TAG_BITS] == uop[UOP_BITS*s + SRC1_TAG_LSB +: TAG_BITS]) begin
          src1_local[s] = 1'b1;
        end
        if (slot_valid[p] && uop[UOP_BITS*p + DST_VALID] &&
            uop[UOP_BITS*p + DST_TAG_LSB +: TAG_BITS] == uop[UOP_BITS*s + SRC2_TAG_LSB +: TAG_BITS]) begin
          src2_local[s] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- write count

  assign available = buffer_count + 6'(rank[SLOTS]);

  always_comb begin
    write_count = 3'd4;
    if (available < 6'(write_count)) begin
      write_count = available[2:0];
    end
    if (free_count < write_count) begin
      write_count = free_count;
    end
  end

  // ---------------------------------------------------------------- crossbar

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      first_uop[UOP_BITS*j +: UOP_BITS]  = '0;
      second_uop[UOP_BITS*j +: UOP_BITS] = '0;
      first_src1_local[j]                = 1'b0;
      first_src2_local[j]                = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (first_select[j][s]) begin
          first_uop[UOP_BITS*j +: UOP_BITS] = uop[UOP_BITS*s +: UOP_BITS];
          first_src1_local[j]               = src1_local[s];
          first_src2_local[j]               = src2_local[s];
        end
        if (second_select[j][s]) begin
          second_uop[UOP_BITS*j +: UOP_BITS] = uop[UOP_BITS*s +: UOP_BITS];
        end
      end
    end
  end

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic [1:0] offset;

    assign offset              = 2'(j) - next_column;
    assign from_buffer[j]      = 6'(offset) < buffer_count;
    assign column_write[j]     = 3'(offset) < write_count;
    assign first_exists[j]     = |first_select[j];
    assign second_exists[j]    = |second_select[j];
    assign first_write[j]      = first_exists[j] & ~(column_write[j] & ~from_buffer[j]);

    assign column_uop[UOP_BITS*j +: UOP_BITS] = from_buffer[j] ? head_uop[UOP_BITS*j +: UOP_BITS] : first_uop[UOP_BITS*j +: UOP_BITS];
    assign column_src1_local[j] = ~from_buffer[j] & first_src1_local[j];
    assign column_src2_local[j] = ~from_buffer[j] & first_src2_local[j];

    assign next_row[j]                = (tail_row[j] == 3'(ROWS - 1)) ? 3'd0 : tail_row[j] + 3'd1;
    assign first_row_bus[3*j +: 3]    = tail_row[j];
    assign second_row_bus[3*j +: 3]   = next_row[j];
    assign head_row_bus[3*j +: 3]     = head_row[j];
  end

  // ---------------------------------------------------------------- pointers

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      buffer_count <= '0;
      next_column  <= '0;
      for (int j = 0; j < COLUMNS; j++) begin
        head_row[j] <= '0;
        tail_row[j] <= '0;
      end
    end else begin
      buffer_count <= available - 6'(write_count);
      next_column  <= next_column + write_count[1:0];
      for (int j = 0; j < COLUMNS; j++) begin
        if (column_write[j]) begin
          head_row[j] <= (head_row[j] == 3'(ROWS - 1)) ? 3'd0 : head_row[j] + 3'd1;
        end
        if (second_exists[j]) begin
          tail_row[j] <= (next_row[j] == 3'(ROWS - 1)) ? 3'd0 : next_row[j] + 3'd1;
        end else if (first_exists[j]) begin
          tail_row[j] <= next_row[j];
        end
      end
    end
  end

  // ---------------------------------------------------------------- storage

  wiq_dispatch_buffer #(
    .ROWS (ROWS)
  ) u_buffer (
    .clk          (clk),
    .test_enable  (test_enable),
    .first_write  (first_write),
    .first_row    (first_row_bus),
    .first_uop    (first_uop),
    .second_write (second_exists),
    .second_row   (second_row_bus),
    .second_uop   (second_uop),
    .head_row     (head_row_bus),
    .head_uop     (head_uop)
  );

endmodule
