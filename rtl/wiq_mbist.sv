// -----------------------------------------------------------------------------
// wiq_mbist.sv  March C- memory BIST controller
// -----------------------------------------------------------------------------

module wiq_mbist #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS    = 64,
  parameter int MACROS       = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        start,
  output logic                        active,

  output logic                        read_enable,
  output logic [ADDRESS_BITS-1:0]     read_address,
  output logic                        write_enable,
  output logic [ADDRESS_BITS-1:0]     write_address,
  output logic [DATA_BITS-1:0]        write_data,
  input  logic [MACROS*DATA_BITS-1:0] read_data,

  output logic                        done,
  output logic [MACROS-1:0]           fail
);

  typedef enum logic [2:0] {
    ELEMENT_W0_UP      = 3'd0,
    ELEMENT_R0_W1_UP   = 3'd1,
    ELEMENT_R1_W0_UP   = 3'd2,
    ELEMENT_R0_W1_DOWN = 3'd3,
    ELEMENT_R1_W0_DOWN = 3'd4,
    ELEMENT_R0_UP      = 3'd5
  } element_t;

  logic                    running;
  element_t                element;
  element_t                next_element;
  logic [ADDRESS_BITS-1:0] address;
  logic                    write_phase;

  logic                    pair_element;
  logic                    descending;
  logic                    next_descending;
  logic                    last_address;
  logic                    write_value;
  logic                    expected_value;

  logic                    compare_pending;
  logic                    compare_last;
  logic                    compare_expected;
  logic [MACROS-1:0]       mismatch;

  // Element decode
  assign pair_element    = element inside {ELEMENT_R0_W1_UP, ELEMENT_R1_W0_UP, ELEMENT_R0_W1_DOWN, ELEMENT_R1_W0_DOWN};
  assign descending      = element inside {ELEMENT_R0_W1_DOWN, ELEMENT_R1_W0_DOWN};
  assign next_descending = next_element inside {ELEMENT_R0_W1_DOWN, ELEMENT_R1_W0_DOWN};
  assign last_address    = descending ? (address == '0) : (address == '1);
  assign write_value     = element inside {ELEMENT_R0_W1_UP, ELEMENT_R0_W1_DOWN};
  assign expected_value  = element inside {ELEMENT_R1_W0_UP, ELEMENT_R1_W0_DOWN};

  always_comb begin
    case (element)
      ELEMENT_W0_UP:      next_element = ELEMENT_R0_W1_UP;
      ELEMENT_R0_W1_UP:   next_element = ELEMENT_R1_W0_UP;
      ELEMENT_R1_W0_UP:   next_element = ELEMENT_R0_W1_DOWN;
      ELEMENT_R0_W1_DOWN: next_element = ELEMENT_R1_W0_DOWN;
      default:            next_element = ELEMENT_R0_UP;
    endcase
  end

  // Memory operation of this cycle
  assign read_enable   = running & ((pair_element & ~write_phase) | (element == ELEMENT_R0_UP));
  assign write_enable  = running & ((pair_element & write_phase) | (element == ELEMENT_W0_UP));
  assign read_address  = address;
  assign write_address = address;
  assign write_data    = {DATA_BITS{write_value}};

  // Active register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end
  end

  // Element and address sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running     <= 1'b0;
      element     <= ELEMENT_W0_UP;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      element     <= ELEMENT_W0_UP;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (pair_element && !write_phase) begin
        write_phase <= 1'b1;
      end else if (!last_address) begin
        write_phase <= 1'b0;
        address     <= descending ? address - ADDRESS_BITS'(1) : address + ADDRESS_BITS'(1);
      end else if (element == ELEMENT_R0_UP) begin
        running     <= 1'b0;
      end else begin
        write_phase <= 1'b0;
        element     <= next_element;
        address     <= next_descending ? '1 : '0;
      end
    end
  end

  // Compare stage
  // The register file's output is registered, so a read is checked one cycle after the edge that makes it.
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      compare_pending  <= 1'b0;
      compare_last     <= 1'b0;
      compare_expected <= 1'b0;
    end else begin
      compare_pending  <= read_enable;
      compare_last     <= read_enable & (element == ELEMENT_R0_UP) & last_address;
      compare_expected <= expected_value;
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = |(read_data[m*DATA_BITS +: DATA_BITS] ^ {DATA_BITS{compare_expected}});
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      done <= 1'b0;
      fail <= '0;
    end else if (compare_pending) begin
      done <= done | compare_last;
      fail <= fail | mismatch;
    end
  end

endmodule
