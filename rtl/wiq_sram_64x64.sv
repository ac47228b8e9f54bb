// -----------------------------------------------------------------------------
// wiq_sram_64x64.sv  Gated two-port 64x64 SRAM with BIST access
// -----------------------------------------------------------------------------

module wiq_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        bist_active,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        memory_read_enable;
  logic [5:0]  memory_read_address;
  logic        memory_write_enable;
  logic [5:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic        read_clock;
  logic        write_clock;

  // BIST access
  assign memory_read_enable   = bist_active ? bist_read_enable   : read_enable;
  assign memory_read_address  = bist_active ? bist_read_address  : read_address;
  assign memory_write_enable  = bist_active ? bist_write_enable  : write_enable;
  assign memory_write_address = bist_active ? bist_write_address : write_address;
  assign memory_write_data    = bist_active ? bist_write_data    : write_data;

  // Gated port clocks
  wiq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (memory_read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  wiq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (memory_write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  // Register file
  fakeregfile_64x64 u_memory (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (memory_read_enable),
    .wen_in    (memory_write_enable),
    .raddr_in  (memory_read_address),
    .waddr_in  (memory_write_address),
    .wdata_in  (memory_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
