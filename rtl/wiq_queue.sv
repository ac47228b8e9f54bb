// -----------------------------------------------------------------------------
// wiq_queue.sv  Group input register and six-bank slot queue
// -----------------------------------------------------------------------------

module wiq_queue
  import wiq_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            test_enable,
  input  logic                            flush,

  input  logic                            dec_valid,
  output logic                            dec_ready,
  input  logic [SLOTS-1:0]                dec_slot_valid,
  input  logic [GROUP_BITS-1:0]           dec_uop,
  output logic                            transfer,

  input  logic                            stall,
  output logic                            read_valid,
  output logic [SLOTS-1:0]                read_slot_valid,
  output logic [GROUP_BITS-1:0]           read_uop,

  input  logic                            bist_active,
  input  logic                            bist_start,
  input  logic                            bist_read_enable,
  input  logic [QUEUE_ADDRESS-1:0]        bist_read_address,
  input  logic                            bist_write_enable,
  input  logic [QUEUE_ADDRESS-1:0]        bist_write_address,
  input  logic [HALF_BITS-1:0]            bist_write_data
);

  localparam int MACROS     = 2 * SLOTS;
  localparam int QUEUED_BITS = QUEUE_ADDRESS + 1;

  logic                     input_valid;
  logic [SLOTS-1:0]         input_slot_valid;
  logic [GROUP_BITS-1:0]    input_uop;
  logic                     input_clock;

  logic [QUEUE_ADDRESS-1:0] write_pointer;
  logic [QUEUE_ADDRESS-1:0] read_pointer;
  logic [QUEUED_BITS-1:0]    queued;
  logic [QUEUED_BITS-1:0]    queued_next;
  logic                     write;
  logic                     read;
  logic [SLOTS-1:0]         slot_valid_store [QUEUE_DEPTH];

  // ---------------------------------------------------------------- D0 input register

  assign transfer = dec_valid & dec_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  wiq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_slot_valid <= dec_slot_valid;
    input_uop        <= dec_uop;
  end

  // ---------------------------------------------------------------- pointers

  // The register written in a flush cycle holds the group transferred with the flush, which is discarded.
  assign write       = input_valid & ~flush;
  assign read        = (queued != '0) & ~stall & ~flush;
  assign queued_next = flush ? '0 : queued + QUEUED_BITS'(write) - QUEUED_BITS'(read);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
    end else begin
      queued <= queued_next;
      if (flush) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        write_pointer <= write_pointer + QUEUE_ADDRESS'(write);
        read_pointer  <= read_pointer + QUEUE_ADDRESS'(read);
      end
    end
  end

  // The input register and the queue hold at most QUEUE_DEPTH groups together,
  // so the input register always finds a free row and never stalls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= ~bist_active & ~bist_start & (queued_next + QUEUED_BITS'(transfer) < QUEUED_BITS'(QUEUE_DEPTH));
    end
  end

  // ---------------------------------------------------------------- slot valid bits

  always_ff @(posedge clk) begin
    if (write) begin
      slot_valid_store[write_pointer] <= input_slot_valid;
    end
  end

  // ---------------------------------------------------------------- Q0 state

  // Read data stays on the register file outputs while the read port is idle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (flush) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_slot_valid <= slot_valid_store[read_pointer];
    end
  end

  // ---------------------------------------------------------------- banks

  // Macro 2b holds bits 45:0 of slot b and macro 2b+1 bits 91:46, so macro m
  // sits at bits 46m+45:46m of both the group and the BIST read bus.
  for (genvar m = 0; m < MACROS; m++) begin : g_bank
    wiq_sram_32x46 u_sram (
      .clk                (clk),
      .test_enable        (test_enable),
      .read_enable        (read),
      .read_address       (read_pointer),
      .read_data          (read_uop[m*HALF_BITS +: HALF_BITS]),
      .write_enable       (write),
      .write_address      (write_pointer),
      .write_data         (input_uop[m*HALF_BITS +: HALF_BITS]),
      .bist_active        (bist_active),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data)
    );
  end

endmodule
