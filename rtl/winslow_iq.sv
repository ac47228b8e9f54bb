// -----------------------------------------------------------------------------
// winslow_iq.sv  Micro-op queue and cluster steering top level
// -----------------------------------------------------------------------------

module winslow_iq
  import wiq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  dec_valid,
  output logic                                  dec_ready,
  input  logic [SLOTS-1:0]                      dec_slot_valid,
  input  logic [GROUP_BITS-1:0]                 dec_uop,

  output logic [CLUSTERS*ISSUE_WIDTH-1:0]       iss_valid,
  output logic [CLUSTERS*ISSUE_WIDTH*UOP_BITS-1:0] iss_uop,

  input  logic [WRITEBACKS-1:0]                 wb_valid,
  input  logic [WRITEBACKS*TAG_BITS-1:0]        wb_tag,

  input  logic                                  flush,

  input  logic                                  rp_req,
  output logic                                  rp_ack,
  input  logic                                  rp_write,
  input  logic [RP_ADDR_BITS-1:0]               rp_addr,
  input  logic [RP_DATA_BITS-1:0]               rp_wdata,
  output logic [RP_DATA_BITS-1:0]               rp_rdata,

  input  logic                                  tck,
  input  logic                                  trst_n,
  input  logic                                  tms,
  input  logic                                  tdi,
  output logic                                  tdo,

  input  logic                                  scan_en,
  input  logic                                  test_mode,
  // Chains are stitched after synthesis, so the scan inputs have no RTL function
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0]                 scan_out
);

  localparam int QUEUE_MACROS = 2 * SLOTS;
  localparam int ALL_MACROS   = QUEUE_MACROS + CLUSTERS * COLUMNS;

  // ---------------------------------------------------------------- reset, flush and test

  logic                                reset_n;
  logic [1:0]                          reset_delay;
  logic                                logic_reset_n;
  logic                                port_enable;
  logic                                test_enable;
  logic                                flush_q;
  logic                                flush_delayed;
  logic [CLUSTERS-1:0]                 cluster_reset_n;
  logic [CLUSTERS-1:0]                 cluster_flush;

  // ---------------------------------------------------------------- queue and steering

  logic                                transfer;
  logic                                queue_ready;
  logic                                regport_ack;
  logic                                stall;
  logic                                read_valid;
  logic [SLOTS-1:0]                    read_slot_valid;
  logic [GROUP_BITS-1:0]               read_uop;

  logic                                grp_valid;
  logic [SLOTS-1:0]                    grp_slot_valid;
  logic [GROUP_BITS-1:0]               grp_uop;
  logic [SLOTS-1:0]                    grp_take        [CLUSTERS];

  logic [SLOT_COUNT-1:0]               steered_event   [CLUSTERS];
  logic [SLOT_COUNT-1:0]               neighbor_event;
  logic                                hold_event;
  logic [OCCUPANCY_BITS-1:0]           threshold       [CLUSTERS];

  // ---------------------------------------------------------------- partitions

  logic [1:0]                          crd_count       [CLUSTERS];
  logic [CLUSTERS*ISSUE_WIDTH-1:0]     cluster_iss_valid;
  logic [ISSUE_WIDTH-1:0]              tag_valid       [CLUSTERS];
  logic [ISSUE_WIDTH*TAG_BITS-1:0]     tag_value       [CLUSTERS];
  logic [2*ISSUE_WIDTH-1:0]            far_valid       [CLUSTERS];
  logic [2*ISSUE_WIDTH*TAG_BITS-1:0]   far_tag         [CLUSTERS];
  logic [ISSUE_WIDTH-1:0]              ring_valid      [CLUSTERS];
  logic [ISSUE_WIDTH*TAG_BITS-1:0]     ring_tag        [CLUSTERS];
  logic [CLUSTERS-1:0]                 cluster_done;
  logic [COLUMNS-1:0]                  cluster_fail    [CLUSTERS];
  // Partition scan segments are joined to the top's chains after synthesis
  // verilator lint_off UNUSEDSIGNAL
  logic [CLUSTER_CHAINS-1:0]           cluster_scan_out [CLUSTERS];
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- test access

  logic                                start_level;
  logic                                start_sync;
  logic                                start_previous;
  logic                                bist_start;
  logic                                bist_active;
  logic                                bist_read_enable;
  logic [QUEUE_ADDRESS-1:0]            bist_read_address;
  logic                                bist_write_enable;
  logic [QUEUE_ADDRESS-1:0]            bist_write_address;
  logic [HALF_BITS-1:0]                bist_write_data;
  logic                                queue_done;
  logic [QUEUE_MACROS-1:0]             queue_fail;
  logic                                bist_done;
  logic [ALL_MACROS-1:0]               bist_fail;
  // The top's TDO has no enable pin
  // verilator lint_off UNUSEDSIGNAL
  logic                                tdo_enable;
  // verilator lint_on UNUSEDSIGNAL

  // ================================================================ reset

  wiq_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .release_n     (reset_delay[1]),
    .reset_n       (reset_n),
    .logic_reset_n (logic_reset_n),
    .port_enable   (port_enable)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // Each partition registers its copy once more at its edge
  always_ff @(posedge clk) begin
    cluster_reset_n <= {CLUSTERS{reset_n}};
  end

  // The partitions enter and leave reset two edges after the top. The top's
  // logic stays in reset until they have left it, so that nothing crosses
  // between the levels at either end of a reset, and the outputs are held
  // low from the assertion of rst_n until then.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], reset_n};
  end

  assign dec_ready = queue_ready & port_enable;
  assign rp_ack    = regport_ack & port_enable;
  assign iss_valid = cluster_iss_valid & {CLUSTERS*ISSUE_WIDTH{port_enable}};

  // ================================================================ flush

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      flush_q       <= 1'b0;
      flush_delayed <= 1'b0;
      cluster_flush <= '0;
    end else begin
      flush_q       <= flush;
      flush_delayed <= flush_q;
      cluster_flush <= {CLUSTERS{flush}};
    end
  end

  // ================================================================ queue

  wiq_queue u_queue (
    .clk                (clk),
    .reset_n            (logic_reset_n),
    .test_enable        (test_enable),
    .flush              (flush_q),
    .dec_valid          (dec_valid),
    .dec_ready          (queue_ready),
    .dec_slot_valid     (dec_slot_valid),
    .dec_uop            (dec_uop),
    .transfer           (transfer),
    .stall              (stall),
    .read_valid         (read_valid),
    .read_slot_valid    (read_slot_valid),
    .read_uop           (read_uop),
    .bist_active        (bist_active),
    .bist_start         (bist_start),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  // ================================================================ steering

  wiq_steer u_steer (
    .clk             (clk),
    .reset_n         (logic_reset_n),
    .test_enable     (test_enable),
    .flush           (flush_q),
    .flush_delayed   (flush_delayed),
    .read_valid      (read_valid),
    .read_slot_valid (read_slot_valid),
    .read_uop        (read_uop),
    .stall           (stall),
    .wb_valid        (wb_valid),
    .wb_tag          (wb_tag),
    .crd_count       (crd_count),
    .threshold       (threshold),
    .grp_valid       (grp_valid),
    .grp_slot_valid  (grp_slot_valid),
    .grp_uop         (grp_uop),
    .grp_take        (grp_take),
    .steered_event   (steered_event),
    .neighbor_event  (neighbor_event),
    .hold_event      (hold_event)
  );

  // ================================================================ register port

  wiq_regport u_regport (
    .clk            (clk),
    .reset_n        (logic_reset_n),
    .rp_req         (rp_req),
    .rp_ack         (regport_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .steered_event  (steered_event),
    .neighbor_event (neighbor_event),
    .group_event    (transfer),
    .hold_event     (hold_event),
    .threshold      (threshold)
  );

  // ================================================================ tag relay

  wiq_tag_relay u_tag_relay (
    .clk       (clk),
    .reset_n   (logic_reset_n),
    .tag_valid (tag_valid),
    .tag_value (tag_value),
    .far_valid (far_valid),
    .far_tag   (far_tag)
  );

  // ================================================================ memory BIST

  wiq_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_enable       (tdo_enable),
    .bist_start_level (start_level),
    .clk_done         (bist_done),
    .clk_fail         (bist_fail)
  );

  wiq_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .async_in (start_level),
    .sync_out (start_sync)
  );

  // The previous level resets high, so a start bit left set over a reset
  // starts nothing until the TAP writes it low and high again.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      start_previous <= 1'b1;
      bist_start     <= 1'b0;
    end else begin
      start_previous <= start_sync;
      bist_start     <= start_sync & ~start_previous;
    end
  end

  wiq_mbist #(
    .ADDRESS_BITS (QUEUE_ADDRESS),
    .DATA_BITS    (HALF_BITS),
    .MACROS       (QUEUE_MACROS)
  ) u_mbist (
    .clk           (clk),
    .reset_n       (logic_reset_n),
    .start         (bist_start),
    .active        (bist_active),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (read_uop),
    .done          (queue_done),
    .fail          (queue_fail)
  );

  // One flop drives the TAP's done synchronizer
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= queue_done & (&cluster_done);
    end
  end

  assign bist_fail = {cluster_fail[3], cluster_fail[2], cluster_fail[1], cluster_fail[0], queue_fail};

  // ================================================================ partitions

  // Ring order west to east, and partition 3 closes the ring into partition 0
  wiq_cluster u_cluster0 (
    .clk            (clk),
    .rst_n          (cluster_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (cluster_scan_out[0]),
    .flush          (cluster_flush[0]),
    .grp_valid      (grp_valid),
    .grp_slot_valid (grp_slot_valid),
    .grp_take       (grp_take[0]),
    .grp_uop        (grp_uop),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_tag    (ring_tag[3]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_tag   (ring_tag[0]),
    .far_valid      (far_valid[0]),
    .far_tag        (far_tag[0]),
    .tag_valid      (tag_valid[0]),
    .tag_value      (tag_value[0]),
    .crd_count      (crd_count[0]),
    .iss_valid      (cluster_iss_valid[0*ISSUE_WIDTH +: ISSUE_WIDTH]),
    .iss_uop        (iss_uop[0*ISSUE_WIDTH*UOP_BITS +: ISSUE_WIDTH*UOP_BITS]),
    .bist_start     (bist_start),
    .bist_done      (cluster_done[0]),
    .bist_fail      (cluster_fail[0])
  );

  wiq_cluster u_cluster1 (
    .clk            (clk),
    .rst_n          (cluster_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (cluster_scan_out[1]),
    .flush          (cluster_flush[1]),
    .grp_valid      (grp_valid),
    .grp_slot_valid (grp_slot_valid),
    .grp_take       (grp_take[1]),
    .grp_uop        (grp_uop),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_tag    (ring_tag[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_tag   (ring_tag[1]),
    .far_valid      (far_valid[1]),
    .far_tag        (far_tag[1]),
    .tag_valid      (tag_valid[1]),
    .tag_value      (tag_value[1]),
    .crd_count      (crd_count[1]),
    .iss_valid      (cluster_iss_valid[1*ISSUE_WIDTH +: ISSUE_WIDTH]),
    .iss_uop        (iss_uop[1*ISSUE_WIDTH*UOP_BITS +: ISSUE_WIDTH*UOP_BITS]),
    .bist_start     (bist_start),
    .bist_done      (cluster_done[1]),
    .bist_fail      (cluster_fail[1])
  );

  wiq_cluster u_cluster2 (
    .clk            (clk),
    .rst_n          (cluster_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (cluster_scan_out[2]),
    .flush          (cluster_flush[2]),
    .grp_valid      (grp_valid),
    .grp_slot_valid (grp_slot_valid),
    .grp_take       (grp_take[2]),
    .grp_uop        (grp_uop),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_tag    (ring_tag[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_tag   (ring_tag[2]),
    .far_valid      (far_valid[2]),
    .far_tag        (far_tag[2]),
    .tag_valid      (tag_valid[2]),
    .tag_value      (tag_value[2]),
    .crd_count      (crd_count[2]),
    .iss_valid      (cluster_iss_valid[2*ISSUE_WIDTH +: ISSUE_WIDTH]),
    .iss_uop        (iss_uop[2*ISSUE_WIDTH*UOP_BITS +: ISSUE_WIDTH*UOP_BITS]),
    .bist_start     (bist_start),
    .bist_done      (cluster_done[2]),
    .bist_fail      (cluster_fail[2])
  );

  wiq_cluster u_cluster3 (
    .clk            (clk),
    .rst_n          (cluster_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (cluster_scan_out[3]),
    .flush          (cluster_flush[3]),
    .grp_valid      (grp_valid),
    .grp_slot_valid (grp_slot_valid),
    .grp_take       (grp_take[3]),
    .grp_uop        (grp_uop),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_tag    (ring_tag[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_tag   (ring_tag[3]),
    .far_valid      (far_valid[3]),
    .far_tag        (far_tag[3]),
    .tag_valid      (tag_valid[3]),
    .tag_value      (tag_value[3]),
    .crd_count      (crd_count[3]),
    .iss_valid      (cluster_iss_valid[3*ISSUE_WIDTH +: ISSUE_WIDTH]),
    .iss_uop        (iss_uop[3*ISSUE_WIDTH*UOP_BITS +: ISSUE_WIDTH*UOP_BITS]),
    .bist_start     (bist_start),
    .bist_done      (cluster_done[3]),
    .bist_fail      (cluster_fail[3])
  );

endmodule
