// -----------------------------------------------------------------------------
// wiq_window_entry.sv  Issue window entry with tag wakeup
// -----------------------------------------------------------------------------

module wiq_window_entry
  import wiq_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           flush,
  input  logic                           test_enable,

  input  logic                           write,
  input  logic [HEADER_BITS-1:0]         write_header,
  input  logic [1:0]                     write_column,
  input  logic                           write_src1_ready,
  input  logic                           write_src2_ready,

  input  logic [BROADCASTS-1:0]          broadcast_valid,
  input  logic [BROADCASTS*TAG_BITS-1:0] broadcast_tag,

  input  logic                           granted,

  output logic                           allocated,
  output logic                           request,
  output logic [HEADER_BITS-1:0]         header,
  output logic [1:0]                     column
);

  logic                  src1_ready;
  logic                  src2_ready;
  logic [BROADCASTS-1:0] src1_match;
  logic [BROADCASTS-1:0] src2_match;
  logic                  src1_ready_now;
  logic                  src2_ready_now;
  logic                  entry_clock;

  // Header and column
  wiq_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    header <= write_header;
    column <= write_column;
  end

  // Wakeup compares
  always_comb begin
    for (int k = 0; k < BROADCASTS; k++) begin
      src1_match[k] = broadcast_valid[k] & (broadcast_tag[TAG_BITS*k +: TAG_BITS] == header[SRC1_TAG_LSB +: TAG_BITS]);
      src2_match[k] = broadcast_valid[k] & (broadcast_tag[TAG_BITS*k +: TAG_BITS] == header[SRC2_TAG_LSB +: TAG_BITS]);
    end
  end

  assign src1_ready_now = src1_ready | (|src1_match);
  assign src2_ready_now = src2_ready | (|src2_match);
  // Requests stop in reset, in the flush cycle and while the grant register holds the entry,
  // so select needs no gating of its own on loop 2. The entry is freed at the end of that cycle.
  assign request        = reset_n & ~flush & allocated & ~granted & src1_ready_now & src2_ready_now;

  always_ff @(posedge clk) begin
    if (write) begin
      src1_ready <= write_src1_ready;
      src2_ready <= write_src2_ready;
    end else begin
      src1_ready <= src1_ready_now;
      src2_ready <= src2_ready_now;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      allocated <= 1'b0;
    end else if (write) begin
      allocated <= 1'b1;
    end else if (granted) begin
      allocated <= 1'b0;
    end
  end

endmodule
