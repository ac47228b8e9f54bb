// -----------------------------------------------------------------------------
// wiq_steer_tb.sv  Unit test of the queue, steering and register port
// -----------------------------------------------------------------------------

module wiq_steer_tb;

  import wiq_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and ports
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic reset_n = 1'b0;

  always #0.5555 clk = ~clk;

  logic                      dec_valid = 1'b0;
  logic                      dec_ready;
  logic [SLOTS-1:0]          dec_slot_valid = '0;
  logic [GROUP_BITS-1:0]     dec_uop = '0;
  logic                      transfer;

  logic [WRITEBACKS-1:0]     wb_valid = '0;
  logic [WRITEBACKS*TAG_BITS-1:0] wb_tag = '0;
  logic [1:0]                crd_count [CLUSTERS];

  logic                      rp_req = 1'b0;
  logic                      rp_ack;
  logic                      rp_write = 1'b0;
  logic [RP_ADDR_BITS-1:0]   rp_addr = '0;
  logic [RP_DATA_BITS-1:0]   rp_wdata = '0;
  logic [RP_DATA_BITS-1:0]   rp_rdata;

  logic                      stall;
  logic                      read_valid;
  logic [SLOTS-1:0]          read_slot_valid;
  logic [GROUP_BITS-1:0]     read_uop;
  logic                      grp_valid;
  logic [SLOTS-1:0]          grp_slot_valid;
  logic [GROUP_BITS-1:0]     grp_uop;
  logic [SLOTS-1:0]          grp_take [CLUSTERS];
  logic [SLOT_COUNT-1:0]     steered_event [CLUSTERS];
  logic [SLOT_COUNT-1:0]     neighbor_event;
  logic                      hold_event;
  logic [OCCUPANCY_BITS-1:0] threshold [CLUSTERS];

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  wiq_queue u_queue (
    .clk                (clk),
    .reset_n            (reset_n),
    .test_enable        (1'b0),
    .flush              (1'b0),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_slot_valid     (dec_slot_valid),
    .dec_uop            (dec_uop),
    .transfer           (transfer),
    .stall              (stall),
    .read_valid         (read_valid),
    .read_slot_valid    (read_slot_valid),
    .read_uop           (read_uop),
    .bist_active        (1'b0),
    .bist_start         (1'b0),
    .bist_read_enable   (1'b0),
    .bist_read_address  ('0),
    .bist_write_enable  (1'b0),
    .bist_write_address ('0),
    .bist_write_data    ('0)
  );

  wiq_steer u_steer (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (1'b0),
    .flush           (1'b0),
    .flush_delayed   (1'b0),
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

  wiq_regport u_regport (
    .clk            (clk),
    .reset_n        (reset_n),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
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

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  int errors = 0;
  int cycle  = 0;

  // The first errors are printed, the rest only counted
  task automatic report(input string message);
    if (errors < 20) $display("%s", message);
    errors++;
  endtask

  int  map_cluster [REGS];
  bit  map_pending [REGS];
  int  map_count   [REGS];
  int  map_tag     [REGS];
  int  occupancy   [CLUSTERS];
  int  credit      [CLUSTERS];

  logic [GROUP_BITS-1:0] queue_uop   [$];
  logic [SLOTS-1:0]      queue_slots [$];
  int                    transfer_cycle [$];

  logic [WRITEBACKS-1:0]          last_wb_valid = '0;
  logic [WRITEBACKS*TAG_BITS-1:0] last_wb_tag   = '0;
  int                    last_crd [CLUSTERS];

  bit                    expect_group = 1'b0;
  logic [SLOTS-1:0]      expect_take [CLUSTERS];
  int                    commits = 0;
  int                    holds   = 0;
  int                    neighbors = 0;
  int                    steered [CLUSTERS];
  int                    transfers = 0;
  int                    refusals  = 0;
  int                    first_latency = -1;

  // Release after a hold
  bit                    held_before     = 1'b0;
  bit                    release_pending = 1'b0;
  int                    releases        = 0;

  function automatic int field(input logic [GROUP_BITS-1:0] uop, input int slot, input int lsb, input int bits);
    field = int'((uop >> (slot * UOP_BITS + lsb)) & ((1 << bits) - 1));
  endfunction

  function automatic bit reads_reg(input logic [GROUP_BITS-1:0] uop, input logic [SLOTS-1:0] slots, input int slot, input int register);
    reads_reg = slots[slot] && ((field(uop, slot, SRC1_VALID, 1) == 1 && field(uop, slot, SRC1_REG_LSB, 6) == register) ||
                                (field(uop, slot, SRC2_VALID, 1) == 1 && field(uop, slot, SRC2_REG_LSB, 6) == register));
  endfunction

  function automatic bit writes_reg(input logic [GROUP_BITS-1:0] uop, input logic [SLOTS-1:0] slots, input int slot, input int register);
    writes_reg = slots[slot] && field(uop, slot, DST_VALID, 1) == 1 && field(uop, slot, DST_REG_LSB, 6) == register;
  endfunction

  function automatic int least_occupied();
    least_occupied = 0;
    for (int k = 1; k < CLUSTERS; k++) begin
      if (occupancy[k] < occupancy[least_occupied]) least_occupied = k;
    end
  endfunction

  // Assignment of one group by the rule, slot by slot
  task automatic model_assign(input logic [GROUP_BITS-1:0] uop, input logic [SLOTS-1:0] slots,
                              output int cluster [SLOTS], output bit neighbor [SLOTS]);
    int lo;
    lo = least_occupied();
    for (int j = 0; j < SLOTS; j++) begin
      bit follow;
      int follow_cluster;
      int follow_count;
      follow   = 1'b0;
      neighbor[j] = 1'b0;
      cluster[j]  = lo;
      follow_cluster = 0;
      follow_count   = 0;
      for (int n = 0; n < 2 && !follow; n++) begin
        int valid_lsb;
        int reg_lsb;
        int register;
        int producer;
        valid_lsb = (n == 0) ? SRC1_VALID : SRC2_VALID;
        reg_lsb   = (n == 0) ? SRC1_REG_LSB : SRC2_REG_LSB;
        if (!slots[j] || field(uop, j, valid_lsb, 1) == 0) continue;
        register = field(uop, j, reg_lsb, 6);
        producer = -1;
        for (int i = 0; i < j; i++) begin
          if (writes_reg(uop, slots, i, register)) producer = i;
        end
        if (producer >= 0) begin
          follow = 1'b1;
          follow_cluster = cluster[producer];
          follow_count = 0;
          for (int m = producer + 1; m < j; m++) begin
            if (reads_reg(uop, slots, m, register)) follow_count++;
          end
        end else if (map_pending[register]) begin
          follow = 1'b1;
          follow_cluster = map_cluster[register];
          follow_count = map_count[register];
          for (int m = 0; m < j; m++) begin
            if (reads_reg(uop, slots, m, register)) follow_count++;
          end
        end
      end
      if (follow) begin
        neighbor[j] = follow_count != 0;
        cluster[j]  = (follow_cluster + (neighbor[j] ? 1 : 0)) % CLUSTERS;
      end
    end
  endtask

  task automatic model_commit(input logic [GROUP_BITS-1:0] uop, input logic [SLOTS-1:0] slots, input int cluster [SLOTS]);
    for (int j = 0; j < SLOTS; j++) begin
      if (!slots[j]) continue;
      for (int r = 0; r < REGS; r++) begin
        if (reads_reg(uop, slots, j, r) && map_count[r] < 3) map_count[r]++;
      end
      if (field(uop, j, DST_VALID, 1) == 1) begin
        int r;
        r = field(uop, j, DST_REG_LSB, 6);
        map_cluster[r] = cluster[j];
        map_pending[r] = 1'b1;
        map_count[r]   = 0;
        map_tag[r]     = field(uop, j, DST_TAG_LSB, 8);
      end
      occupancy[cluster[j]]++;
      credit[cluster[j]]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checker, in the middle of each cycle
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (reset_n) begin
      int  cluster [SLOTS];
      bit  neighbor [SLOTS];
      int  count [CLUSTERS];
      bit  hold;

      cycle++;

      // Group register shows the commit of the cycle before
      if (grp_valid !== expect_group) begin
        report($sformatf("cycle %0d: grp_valid %b, expected %b", cycle, grp_valid, expect_group));
      end else if (expect_group) begin
        for (int k = 0; k < CLUSTERS; k++) begin
          if (grp_take[k] !== expect_take[k]) begin
            report($sformatf("cycle %0d: take of cluster %0d is %b, expected %b", cycle, k, grp_take[k], expect_take[k]));
          end
        end
      end
      expect_group = 1'b0;

      // A group that was waiting behind a released one is in Q2 at once
      if (release_pending) begin
        if (queue_uop.size() > 0 && transfer_cycle[0] + 5 <= cycle && !u_steer.q2_valid) begin
          report($sformatf("cycle %0d: bubble after a released group", cycle));
        end
        release_pending = 1'b0;
      end

      // Q2 against the model
      hold = 1'b0;
      if (u_steer.q2_valid) begin
        if (queue_uop.size() == 0) begin
          report($sformatf("cycle %0d: Q2 holds a group that was never sent", cycle));
        end else begin
          if (u_steer.q2_uop !== queue_uop[0] || u_steer.q2_slot_valid !== queue_slots[0]) begin
            report($sformatf("cycle %0d: Q2 holds the wrong group", cycle));
          end
          model_assign(queue_uop[0], queue_slots[0], cluster, neighbor);
          for (int k = 0; k < CLUSTERS; k++) count[k] = 0;
          for (int j = 0; j < SLOTS; j++) begin
            if (queue_slots[0][j]) begin
              count[cluster[j]]++;
              if (u_steer.assignment[j] !== (4'b1 << cluster[j])) begin
                report($sformatf("cycle %0d: slot %0d assigned %b, expected cluster %0d", cycle, j, u_steer.assignment[j], cluster[j]));
              end
            end
          end
          for (int k = 0; k < CLUSTERS; k++) begin
            if (occupancy[k] + count[k] > int'(threshold[k])) hold = 1'b1;
          end
          if (u_steer.hold !== hold) begin
            report($sformatf("cycle %0d: hold %b, expected %b", cycle, u_steer.hold, hold));
          end
          if (hold) begin
            holds++;
          end else begin
            if (first_latency < 0) first_latency = cycle + 1 - transfer_cycle[0];
            if (held_before) begin
              release_pending = 1'b1;
              releases++;
            end
            expect_group = 1'b1;
            for (int k = 0; k < CLUSTERS; k++) begin
              for (int j = 0; j < SLOTS; j++) begin
                expect_take[k][j] = queue_slots[0][j] && cluster[j] == k;
              end
              steered[k] += count[k];
            end
            for (int j = 0; j < SLOTS; j++) begin
              if (queue_slots[0][j] && neighbor[j]) neighbors++;
            end
          end
        end
      end

      held_before = hold;

      // End of cycle: writebacks of the cycle before, then the commit
      for (int u = 0; u < WRITEBACKS; u++) begin
        if (last_wb_valid[u]) begin
          for (int r = 0; r < REGS; r++) begin
            if (map_tag[r] == int'(last_wb_tag[u*8 +: 8])) map_pending[r] = 1'b0;
          end
        end
      end
      for (int k = 0; k < CLUSTERS; k++) begin
        occupancy[k] -= last_crd[k];
      end
      if (expect_group) begin
        model_commit(queue_uop[0], queue_slots[0], cluster);
        commits++;
        void'(queue_uop.pop_front());
        void'(queue_slots.pop_front());
        void'(transfer_cycle.pop_front());
      end

      last_wb_valid = wb_valid;
      last_wb_tag   = wb_tag;
      for (int k = 0; k < CLUSTERS; k++) last_crd[k] = crd_count[k];
      if (dec_valid && !dec_ready) refusals++;
      if (dec_valid && dec_ready) begin
        queue_uop.push_back(dec_uop);
        queue_slots.push_back(dec_slot_valid);
        transfer_cycle.push_back(cycle);
        transfers++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int next_tag = 1;
  int recent_tags [$];
  int reg_range = 8;
  int wb_rate = 20;
  int crd_rate = 60;
  bit crd_stop [CLUSTERS];

  function automatic logic [UOP_BITS-1:0] make_uop(input int dst, input int src1, input int src2);
    logic [UOP_BITS-1:0] uop;
    uop = {$urandom, $urandom, $urandom};
    uop[DST_TAG_LSB +: 8]   = 8'(next_tag);
    uop[DST_VALID]          = dst >= 0;
    uop[DST_REG_LSB +: 6]   = 6'(dst < 0 ? $urandom : dst);
    uop[SRC1_VALID]         = src1 >= 0;
    uop[SRC1_REG_LSB +: 6]  = 6'(src1 < 0 ? $urandom : src1);
    uop[SRC2_VALID]         = src2 >= 0;
    uop[SRC2_REG_LSB +: 6]  = 6'(src2 < 0 ? $urandom : src2);
    if (dst >= 0) begin
      recent_tags.push_back(next_tag);
      if (recent_tags.size() > 40) void'(recent_tags.pop_front());
    end
    next_tag = (next_tag + 1) % 256;
    make_uop = uop;
  endfunction

  function automatic int pick(input int percent);
    pick = ($urandom_range(99) < percent) ? int'($urandom_range(reg_range - 1)) : -1;
  endfunction

  // Stimulus changes just after the rising edge, and the checker samples at the falling edge
  task automatic align();
    @(posedge clk);
    #0.1;
  endtask

  task automatic send(input logic [SLOTS-1:0] slots, input logic [GROUP_BITS-1:0] uop);
    dec_valid      = 1'b1;
    dec_slot_valid = slots;
    dec_uop        = uop;
    @(negedge clk);
    while (!dec_ready) @(negedge clk);
    align();
    dec_valid      = 1'b0;
  endtask

  task automatic send_random();
    logic [GROUP_BITS-1:0] uop;
    logic [SLOTS-1:0]      slots;
    for (int j = 0; j < SLOTS; j++) uop[j*UOP_BITS +: UOP_BITS] = make_uop(pick(80), pick(70), pick(50));
    slots = ($urandom_range(9) == 0) ? 6'($urandom) : 6'h3f;
    send(slots, uop);
  endtask

  // Writebacks and issue counts, each cycle
  always @(posedge clk) begin
    #0.1;
    for (int u = 0; u < WRITEBACKS; u++) begin
      wb_valid[u] <= recent_tags.size() > 0 && $urandom_range(99) < wb_rate;
      wb_tag[u*8 +: 8] <= (recent_tags.size() > 0) ? 8'(recent_tags[$urandom_range(recent_tags.size() - 1)]) : 8'd0;
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      int n;
      n = (crd_stop[k] || $urandom_range(99) >= crd_rate) ? 0 : int'($urandom_range(2));
      if (n > credit[k]) n = credit[k];
      credit[k] -= n;
      crd_count[k] <= 2'(n);
    end
  end

  task automatic access(input bit write, input int address, input logic [31:0] data, output logic [31:0] result);
    rp_write <= write;
    rp_addr  <= 4'(address);
    rp_wdata <= data;
    #3;
    rp_req <= 1'b1;
    wait (rp_ack === 1'b1);
    result = rp_rdata;
    #2;
    rp_req <= 1'b0;
    wait (rp_ack === 1'b0);
    align();
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      report($sformatf("%s: read %0d, expected %0d", what, got, want));
    end
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((queue_uop.size() != 0 || u_steer.q2_valid) && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (8) @(posedge clk);
    #0.1;
    if (queue_uop.size() != 0) begin
      report($sformatf("groups left after draining: %0d", queue_uop.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [GROUP_BITS-1:0] uop;

    for (int r = 0; r < REGS; r++) begin
      map_cluster[r] = 0;
      map_pending[r] = 1'b0;
      map_count[r]   = 0;
      map_tag[r]     = -1;
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      occupancy[k] = 0;
      credit[k]    = 0;
      last_crd[k]  = 0;
      steered[k]   = 0;
      crd_stop[k]  = 1'b0;
      crd_count[k] = '0;
    end

    repeat (6) @(posedge clk);
    #0.2 reset_n = 1'b1;
    repeat (3) @(posedge clk);
    align();

    // Threshold clamp
    access(1'b0, 0, 0, value);
    expect_value("threshold after reset", value, WINDOW_ENTRIES);
    access(1'b0, 11, 0, value);
    expect_value("parameters", value, WINDOW_ENTRIES);
    for (int w = 0; w <= 6; w++) begin
      access(1'b1, 1, w, value);
      expect_value("threshold write", value, 6);
      access(1'b0, 1, 0, value);
      expect_value("threshold read", value, 6);
    end
    access(1'b1, 2, WINDOW_ENTRIES + 1, value);
    expect_value("threshold above", value, WINDOW_ENTRIES);
    access(1'b1, 2, 32'hffff_ffff, value);
    expect_value("threshold far above", value, WINDOW_ENTRIES);
    access(1'b1, 3, 17, value);
    expect_value("threshold inside", value, 17);
    access(1'b0, 13, 0, value);
    expect_value("unused address", value, 0);
    for (int k = 0; k < CLUSTERS; k++) access(1'b1, k, WINDOW_ENTRIES, value);
    for (int c = 4; c <= 10; c++) access(1'b1, c, 0, value);

    // In-group dependencies: r1 written by slot 0, read by slots 1 and 2,
    // rewritten by slot 3 and read by slots 4 and 5.
    uop[0*UOP_BITS +: UOP_BITS] = make_uop(1, -1, -1);
    uop[1*UOP_BITS +: UOP_BITS] = make_uop(2, 1, -1);
    uop[2*UOP_BITS +: UOP_BITS] = make_uop(3, 4, 1);
    uop[3*UOP_BITS +: UOP_BITS] = make_uop(1, 1, 1);
    uop[4*UOP_BITS +: UOP_BITS] = make_uop(5, 1, 2);
    uop[5*UOP_BITS +: UOP_BITS] = make_uop(6, 3, 1);
    send(6'h3f, uop);
    drain();
    if (first_latency != 6) begin
      report($sformatf("queue to group bus latency %0d, expected 6", first_latency));
    end

    // Back-to-back groups that share a pending source, one to three groups apart
    for (int gap = 0; gap < 3; gap++) begin
      uop[0*UOP_BITS +: UOP_BITS] = make_uop(9, -1, -1);
      for (int j = 1; j < SLOTS; j++) uop[j*UOP_BITS +: UOP_BITS] = make_uop(-1, -1, -1);
      send(6'h01, uop);
      for (int g = 0; g < gap; g++) begin
        for (int j = 0; j < SLOTS; j++) uop[j*UOP_BITS +: UOP_BITS] = make_uop(-1, 10, -1);
        send(6'h3f, uop);
      end
      for (int g = 0; g < 3; g++) begin
        uop[0*UOP_BITS +: UOP_BITS] = make_uop(-1, 9, -1);
        uop[1*UOP_BITS +: UOP_BITS] = make_uop(-1, -1, 9);
        for (int j = 2; j < SLOTS; j++) uop[j*UOP_BITS +: UOP_BITS] = make_uop(-1, -1, -1);
        send(6'h03, uop);
      end
    end
    drain();

    // Writebacks: random traffic with many writebacks over few registers
    wb_rate = 40;
    repeat (300) send_random();
    drain();

    // Hold and release: cluster 0 stops issuing under a low threshold while
    // every micro-op follows a producer in cluster 0.
    wb_rate = 0;
    access(1'b1, 0, 0, value);
    expect_value("low threshold", value, 6);
    crd_stop[0] = 1'b1;
    repeat (30) send_random();
    repeat (40) @(posedge clk);
    crd_stop[0] = 1'b0;
    drain();
    access(1'b1, 0, WINDOW_ENTRIES, value);

    // Random traffic with threshold changes
    wb_rate = 15;
    reg_range = 64;
    repeat (200) send_random();
    reg_range = 4;
    for (int k = 0; k < CLUSTERS; k++) access(1'b1, k, 8, value);
    repeat (400) send_random();
    for (int k = 0; k < CLUSTERS; k++) access(1'b1, k, WINDOW_ENTRIES, value);
    drain();

    // Event counters
    for (int k = 0; k < CLUSTERS; k++) begin
      access(1'b0, 4 + k, 0, value);
      expect_value($sformatf("steered[%0d]", k), value, steered[k]);
    end
    access(1'b0, 8, 0, value);
    expect_value("neighbor_steers", value, neighbors);
    access(1'b0, 9, 0, value);
    expect_value("groups", value, transfers);
    access(1'b0, 10, 0, value);
    expect_value("hold_cycles", value, holds);
    access(1'b1, 9, 0, value);
    access(1'b0, 9, 0, value);
    expect_value("groups after clear", value, 0);

    $display("groups %0d, commits %0d, hold cycles %0d, releases %0d, neighbor steers %0d, cycles refused %0d",
             transfers, commits, holds, releases, neighbors, refusals);
    if (holds == 0 || releases == 0) begin
      report("no hold and release was seen");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
