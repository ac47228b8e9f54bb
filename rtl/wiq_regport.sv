// -----------------------------------------------------------------------------
// wiq_regport.sv  Register port, thresholds and event counters
// -----------------------------------------------------------------------------

module wiq_regport
  import wiq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      rp_req,
  output logic                      rp_ack,
  input  logic                      rp_write,
  input  logic [RP_ADDR_BITS-1:0]   rp_addr,
  input  logic [RP_DATA_BITS-1:0]   rp_wdata,
  output logic [RP_DATA_BITS-1:0]   rp_rdata,

  input  logic [SLOT_COUNT-1:0]     steered_event       [CLUSTERS],
  input  logic [SLOT_COUNT-1:0]     neighbor_event,
  input  logic                      group_event,
  input  logic                      hold_event,

  output logic [OCCUPANCY_BITS-1:0] threshold           [CLUSTERS]
);

  // ---------------------------------------------------------------- addresses

  localparam int ADDRESS_THRESHOLD = 0;
  localparam int ADDRESS_STEERED   = 4;
  localparam int ADDRESS_NEIGHBOR  = 8;
  localparam int ADDRESS_GROUPS    = 9;
  localparam int ADDRESS_HOLDS     = 10;
  localparam int ADDRESS_PARAMETER = 11;
  localparam int COUNTERS          = 7;
  localparam int EVENT_BITS        = SLOT_COUNT;

  localparam logic [RP_DATA_BITS-1:0] THRESHOLD_LOW  = RP_DATA_BITS'(SLOTS);
  localparam logic [RP_DATA_BITS-1:0] THRESHOLD_HIGH = RP_DATA_BITS'(WINDOW_ENTRIES);

  logic                      request;
  logic                      served;
  logic                      access;
  logic                      write;
  logic [OCCUPANCY_BITS-1:0] clamped;
  logic [RP_DATA_BITS-1:0]   counter       [COUNTERS];
  logic [EVENT_BITS-1:0]     recent        [COUNTERS];
  logic [EVENT_BITS-1:0]     events        [COUNTERS];
  logic [2:0]                counter_index;
  logic [RP_DATA_BITS-1:0]   counter_base;
  logic [EVENT_BITS-1:0]     counter_extra;
  logic [RP_DATA_BITS-1:0]   current_value;
  logic [RP_DATA_BITS-1:0]   written_value;

  // ---------------------------------------------------------------- handshake

  wiq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (rp_req),
    .sync_out (request)
  );

  // Address and data are held by the requester and read only in the access cycle
  assign access = reset_n & request & ~served;
  assign write  = access & rp_write;

  // A served request stays marked through a reset of the clk domain until the
  // synchronized request falls, so that it is acknowledged again after the
  // reset but never made twice.
  always_ff @(posedge clk) begin
    served <= request & (served | access);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rp_ack <= 1'b0;
    end else begin
      rp_ack <= request;
    end
  end

  // ---------------------------------------------------------------- thresholds

  always_comb begin
    if (rp_wdata < THRESHOLD_LOW) begin
      clamped = OCCUPANCY_BITS'(THRESHOLD_LOW);
    end else if (rp_wdata > THRESHOLD_HIGH) begin
      clamped = OCCUPANCY_BITS'(THRESHOLD_HIGH);
    end else begin
      clamped = rp_wdata[OCCUPANCY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (!reset_n) begin
        threshold[k] <= OCCUPANCY_BITS'(WINDOW_ENTRIES);
      end else if (write && rp_addr == RP_ADDR_BITS'(ADDRESS_THRESHOLD + k)) begin
        threshold[k] <= clamped;
      end
    end
  end

  // ---------------------------------------------------------------- counters

  // Events join their counter one cycle late, which keeps the steering
  // results and the decode port off the counters' carry chains. A counter's
  // value is the sum of both registers, and a clear keeps the events of its
  // own cycle in the event register.
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      events[k] = EVENT_BITS'(steered_event[k]);
    end
    events[ADDRESS_NEIGHBOR - ADDRESS_STEERED] = EVENT_BITS'(neighbor_event);
    events[ADDRESS_GROUPS - ADDRESS_STEERED]   = EVENT_BITS'(group_event);
    events[ADDRESS_HOLDS - ADDRESS_STEERED]    = EVENT_BITS'(hold_event);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!reset_n) begin
        counter[c] <= '0;
        recent[c]  <= '0;
      end else begin
        recent[c] <= events[c];
        if (write && rp_addr == RP_ADDR_BITS'(ADDRESS_STEERED + c)) begin
          counter[c] <= '0;
        end else begin
          counter[c] <= counter[c] + RP_DATA_BITS'(recent[c]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- read data

  assign counter_index = 3'(rp_addr - RP_ADDR_BITS'(ADDRESS_STEERED));

  // A read returns the value at the start of the access cycle, a write the
  // value that the register holds after it.
  always_comb begin
    counter_base  = '0;
    counter_extra = '0;
    written_value = '0;
    case (rp_addr)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        counter_base  = RP_DATA_BITS'(threshold[rp_addr[1:0]]);
        written_value = RP_DATA_BITS'(clamped);
      end
      4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (counter_index == 3'(c)) begin
            counter_base  = counter[c];
            counter_extra = recent[c];
            written_value = RP_DATA_BITS'(events[c]);
          end
        end
      end
      RP_ADDR_BITS'(ADDRESS_PARAMETER): begin
        counter_base  = RP_DATA_BITS'(WINDOW_ENTRIES);
        written_value = RP_DATA_BITS'(WINDOW_ENTRIES);
      end
      default: begin
      end
    endcase
    current_value = counter_base + RP_DATA_BITS'(counter_extra);
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rp_rdata <= rp_write ? written_value : current_value;
    end
  end

endmodule
