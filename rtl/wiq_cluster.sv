// -----------------------------------------------------------------------------
// wiq_cluster.sv  Cluster partition: dispatch, issue window and issue
// -----------------------------------------------------------------------------

module wiq_cluster
  import wiq_pkg::SLOTS, wiq_pkg::COLUMNS, wiq_pkg::ISSUE_WIDTH, wiq_pkg::UOP_BITS, wiq_pkg::GROUP_BITS;
  import wiq_pkg::HEADER_BITS, wiq_pkg::PAYLOAD_BITS, wiq_pkg::TAG_BITS, wiq_pkg::ENTRY_BITS, wiq_pkg::BROADCASTS;
  import wiq_pkg::CLUSTER_CHAINS, wiq_pkg::DST_TAG_LSB, wiq_pkg::DST_VALID;
  import wiq_pkg::SRC1_TAG_LSB, wiq_pkg::SRC1_VALID, wiq_pkg::SRC2_TAG_LSB, wiq_pkg::SRC2_VALID;
#(
  parameter int WINDOW_ENTRIES = wiq_pkg::WINDOW_ENTRIES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  // Scan chains are stitched after synthesis, so the segment ports have no RTL function.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CLUSTER_CHAINS-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CLUSTER_CHAINS-1:0]            scan_out,

  input  logic                                 flush,

  input  logic                                 grp_valid,
  input  logic [SLOTS-1:0]                     grp_slot_valid,
  input  logic [SLOTS-1:0]                     grp_take,
  input  logic [GROUP_BITS-1:0]                grp_uop,

  input  logic [ISSUE_WIDTH-1:0]               ring_in_valid,
  input  logic [ISSUE_WIDTH*TAG_BITS-1:0]      ring_in_tag,
  output logic [ISSUE_WIDTH-1:0]               ring_out_valid,
  output logic [ISSUE_WIDTH*TAG_BITS-1:0]      ring_out_tag,
  input  logic [2*ISSUE_WIDTH-1:0]             far_valid,
  input  logic [2*ISSUE_WIDTH*TAG_BITS-1:0]    far_tag,
  output logic [ISSUE_WIDTH-1:0]               tag_valid,
  output logic [ISSUE_WIDTH*TAG_BITS-1:0]      tag_value,
  output logic [1:0]                           crd_count,

  output logic [ISSUE_WIDTH-1:0]               iss_valid,
  output logic [ISSUE_WIDTH*UOP_BITS-1:0]      iss_uop,

  input  logic                                 bist_start,
  output logic                                 bist_done,
  output logic [COLUMNS-1:0]                   bist_fail
);

  logic                                 reset_n;
  logic                                 test_enable;

  logic                                 flush_q;
  logic [SLOTS-1:0]                     slot_valid_q;
  logic [SLOTS-1:0]                     take_q;
  logic [GROUP_BITS-1:0]                uop_q;
  logic [ISSUE_WIDTH-1:0]               ring_valid_q;
  logic [ISSUE_WIDTH*TAG_BITS-1:0]      ring_tag_q;
  logic [2*ISSUE_WIDTH-1:0]             far_valid_q;
  logic [2*ISSUE_WIDTH*TAG_BITS-1:0]    far_tag_q;
  logic                                 bist_start_q;

  logic [1:0]                           next_column;
  logic [2:0]                           write_count;
  logic [2:0]                           free_count;
  logic [COLUMNS-1:0]                   column_write;
  logic [COLUMNS*UOP_BITS-1:0]          column_uop;
  logic [COLUMNS*HEADER_BITS-1:0]       column_header;
  logic [COLUMNS*PAYLOAD_BITS-1:0]      column_payload;
  logic [COLUMNS-1:0]                   column_src1_local;
  logic [COLUMNS-1:0]                   column_src2_local;
  logic [COLUMNS-1:0]                   column_src1_ready;
  logic [COLUMNS-1:0]                   column_src2_ready;
  logic [COLUMNS*ENTRY_BITS-1:0]        column_address;
  logic [2*COLUMNS*TAG_BITS-1:0]        scoreboard_tag;
  logic [2*COLUMNS-1:0]                 scoreboard_ready;
  logic [SLOTS-1:0]                     clear_valid;
  logic [SLOTS*TAG_BITS-1:0]            clear_tag;

  logic [BROADCASTS-1:0]                broadcast_valid;
  logic [BROADCASTS*TAG_BITS-1:0]       broadcast_tag;
  logic [ISSUE_WIDTH-1:0]               own_valid;
  logic [ISSUE_WIDTH*TAG_BITS-1:0]      own_tag;

  logic [WINDOW_ENTRIES-1:0]            write;
  logic [WINDOW_ENTRIES-1:0]            request;
  logic [WINDOW_ENTRIES*2-1:0]          entry_column;
  logic [WINDOW_ENTRIES*HEADER_BITS-1:0] entry_header;
  logic [WINDOW_ENTRIES*WINDOW_ENTRIES-1:0] older;
  logic [WINDOW_ENTRIES-1:0]            first;
  logic [WINDOW_ENTRIES-1:0]            second;
  logic                                 first_valid;
  logic                                 second_valid;
  logic [WINDOW_ENTRIES-1:0]            granted;

  logic [ISSUE_WIDTH-1:0]               grant_valid;
  logic [ISSUE_WIDTH*HEADER_BITS-1:0]   grant_header;
  logic [ISSUE_WIDTH*2-1:0]             grant_column;
  logic [ISSUE_WIDTH*ENTRY_BITS-1:0]    grant_address;

  logic                                 bist_active;
  logic                                 bist_read_enable;
  logic [ENTRY_BITS-1:0]                bist_read_address;
  logic                                 bist_write_enable;
  logic [ENTRY_BITS-1:0]                bist_write_address;
  logic [PAYLOAD_BITS-1:0]              bist_write_data;
  logic [COLUMNS*PAYLOAD_BITS-1:0]      read_data;

  // ---------------------------------------------------------------- reset and test

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // ---------------------------------------------------------------- edge registers

  wiq_cluster_input u_input (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .flush          (flush),
    .grp_valid      (grp_valid),
    .grp_slot_valid (grp_slot_valid),
    .grp_take       (grp_take),
    .grp_uop        (grp_uop),
    .ring_in_valid  (ring_in_valid),
    .ring_in_tag    (ring_in_tag),
    .far_valid      (far_valid),
    .far_tag        (far_tag),
    .bist_start     (bist_start),
    .flush_q        (flush_q),
    .slot_valid_q   (slot_valid_q),
    .take_q         (take_q),
    .uop_q          (uop_q),
    .ring_valid_q   (ring_valid_q),
    .ring_tag_q     (ring_tag_q),
    .far_valid_q    (far_valid_q),
    .far_tag_q      (far_tag_q),
    .bist_start_q   (bist_start_q)
  );

  // ---------------------------------------------------------------- dispatch

  wiq_dispatch #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_dispatch (
    .clk               (clk),
    .reset_n           (reset_n),
    .flush             (flush_q),
    .test_enable       (test_enable),
    .slot_valid        (slot_valid_q),
    .take              (take_q),
    .uop               (uop_q),
    .free_count        (free_count),
    .next_column       (next_column),
    .write_count       (write_count),
    .column_write      (column_write),
    .column_uop        (column_uop),
    .column_src1_local (column_src1_local),
    .column_src2_local (column_src2_local)
  );

  // ---------------------------------------------------------------- scoreboard

  // Destinations of every valid slot, taken here or not
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      clear_valid[s]                    = slot_valid_q[s] & uop_q[UOP_BITS*s + DST_VALID];
      clear_tag[TAG_BITS*s +: TAG_BITS] = uop_q[UOP_BITS*s + DST_TAG_LSB +: TAG_BITS];
    end
  end

  // Eight tags: own grants, left neighbor's, other two clusters'
  assign broadcast_valid = {far_valid_q, ring_valid_q, own_valid};
  assign broadcast_tag   = {far_tag_q, ring_tag_q, own_tag};

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      column_header[HEADER_BITS*j +: HEADER_BITS]    = column_uop[UOP_BITS*j +: HEADER_BITS];
      column_payload[PAYLOAD_BITS*j +: PAYLOAD_BITS] = column_uop[UOP_BITS*j + HEADER_BITS +: PAYLOAD_BITS];
      scoreboard_tag[TAG_BITS*(2*j) +: TAG_BITS]     = column_uop[UOP_BITS*j + SRC1_TAG_LSB +: TAG_BITS];
      scoreboard_tag[TAG_BITS*(2*j+1) +: TAG_BITS]   = column_uop[UOP_BITS*j + SRC2_TAG_LSB +: TAG_BITS];
    end
  end

  wiq_scoreboard #(
    .READS (2*COLUMNS)
  ) u_scoreboard (
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush_q),
    .set_valid   (broadcast_valid),
    .set_tag     (broadcast_tag),
    .clear_valid (clear_valid),
    .clear_tag   (clear_tag),
    .read_tag    (scoreboard_tag),
    .read_ready  (scoreboard_ready)
  );

  // Ready at write: an unused source, or a ready tag not written by an earlier slot of the group
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      column_src1_ready[j] = ~column_uop[UOP_BITS*j + SRC1_VALID] | (scoreboard_ready[2*j] & ~column_src1_local[j]);
      column_src2_ready[j] = ~column_uop[UOP_BITS*j + SRC2_VALID] | (scoreboard_ready[2*j+1] & ~column_src2_local[j]);
    end
  end

  // ---------------------------------------------------------------- issue window

  wiq_window #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_window (
    .clk               (clk),
    .reset_n           (reset_n),
    .flush             (flush_q),
    .test_enable       (test_enable),
    .next_column       (next_column),
    .write_count       (write_count),
    .column_header     (column_header),
    .column_src1_ready (column_src1_ready),
    .column_src2_ready (column_src2_ready),
    .free_count        (free_count),
    .column_address    (column_address),
    .write             (write),
    .broadcast_valid   (broadcast_valid),
    .broadcast_tag     (broadcast_tag),
    .granted           (granted),
    .request           (request),
    .entry_column      (entry_column),
    .entry_header      (entry_header)
  );

  wiq_age_matrix #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_age (
    .clk     (clk),
    .reset_n (reset_n),
    .write   (write),
    .older   (older)
  );

  wiq_select #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_select (
    .request      (request),
    .entry_column (entry_column),
    .older        (older),
    .first        (first),
    .second       (second),
    .first_valid  (first_valid),
    .second_valid (second_valid)
  );

  wiq_grant #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_grant (
    .clk           (clk),
    .first         (first),
    .second        (second),
    .first_valid   (first_valid),
    .second_valid  (second_valid),
    .entry_header  (entry_header),
    .entry_column  (entry_column),
    .granted       (granted),
    .grant_valid   (grant_valid),
    .grant_header  (grant_header),
    .grant_column  (grant_column),
    .grant_address (grant_address),
    .own_valid     (own_valid),
    .own_tag       (own_tag),
    .crd_count     (crd_count)
  );

  assign ring_out_valid = own_valid;
  assign ring_out_tag   = own_tag;
  assign tag_valid      = own_valid;
  assign tag_value      = own_tag;

  // ---------------------------------------------------------------- payload and issue

  wiq_issue u_issue (
    .clk                (clk),
    .reset_n            (reset_n),
    .flush              (flush_q),
    .test_enable        (test_enable),
    .bist_hold          (bist_start_q | bist_active),
    .column_write       (column_write),
    .column_address     (column_address),
    .column_payload     (column_payload),
    .grant_valid        (grant_valid),
    .grant_header       (grant_header),
    .grant_column       (grant_column),
    .grant_address      (grant_address),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .read_data          (read_data),
    .iss_valid          (iss_valid),
    .iss_uop            (iss_uop)
  );

  // ---------------------------------------------------------------- memory BIST

  wiq_mbist #(
    .ADDRESS_BITS (ENTRY_BITS),
    .DATA_BITS    (PAYLOAD_BITS),
    .MACROS       (COLUMNS)
  ) u_mbist (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (bist_start_q),
    .active        (bist_active),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (read_data),
    .done          (bist_done),
    .fail          (bist_fail)
  );

endmodule
