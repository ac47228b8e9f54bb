// -----------------------------------------------------------------------------
// wiq_cluster_unit_tb.sv  Unit testbench of the cluster partition
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module wiq_cluster_unit_tb;
  import wiq_pkg::*;

  localparam int ENTRIES   = 32;
  localparam int MAX_UOPS  = 20000;
  localparam int NONE      = -1;
  localparam int WATCHDOG  = 40000;
  localparam int READY_TAGS = 16;

  // ---------------------------------------------------------------- ports

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       test_mode;
  logic                       scan_en;
  logic [CLUSTER_CHAINS-1:0]  scan_in;
  logic [CLUSTER_CHAINS-1:0]  scan_out;
  logic                       flush;
  logic                       grp_valid;
  logic [SLOTS-1:0]           grp_slot_valid;
  logic [SLOTS-1:0]           grp_take;
  logic [GROUP_BITS-1:0]      grp_uop;
  logic [1:0]                 ring_in_valid;
  logic [15:0]                ring_in_tag;
  logic [1:0]                 ring_out_valid;
  logic [15:0]                ring_out_tag;
  logic [3:0]                 far_valid;
  logic [31:0]                far_tag;
  logic [1:0]                 tag_valid;
  logic [15:0]                tag_value;
  logic [1:0]                 crd_count;
  logic [1:0]                 iss_valid;
  logic [183:0]               iss_uop;
  logic                       bist_start;
  logic                       bist_done;
  logic [3:0]                 bist_fail;

  wiq_cluster dut (.*);

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------- bench state

  int                cycle;
  int                errors;

  logic [UOP_BITS-1:0] uop_bits   [MAX_UOPS];
  int                uop_sent     [MAX_UOPS];
  int                uop_issued   [MAX_UOPS];
  int                uop_slot     [MAX_UOPS];
  int                uop_after    [MAX_UOPS];
  bit                uop_live     [MAX_UOPS];
  int                producer_of  [MAX_UOPS][2];
  int                uop_count;
  int                outstanding;

  // Tag state: NONE when ready, else the local producer, or -2 for an external producer
  int                tag_producer  [TAGS];
  int                tag_broadcast [TAGS];
  int                tag_readers   [TAGS];
  bit                tag_free      [TAGS];
  int                external_due  [TAGS];

  int                expect_issue_cycle [MAX_UOPS];
  int                crd_history  [WATCHDOG + 16];
  logic [1:0]        ring_valid_history [WATCHDOG + 16];
  logic [15:0]       ring_tag_history   [WATCHDOG + 16];
  int                issued_total;
  int                flush_cycle;
  bit                checking_crd;
  int                max_buffer;
  int                sent_total;
  bit                in_reset;
  int                credit_total;

  // ---------------------------------------------------------------- helpers

  function automatic logic [UOP_BITS-1:0] make_uop(input int id, input logic dst_valid, input int dst,
                                                   input logic src1_valid, input int src1,
                                                   input logic src2_valid, input int src2);
    logic [UOP_BITS-1:0] value;
    value = '0;
    value[DST_TAG_LSB +: TAG_BITS]  = TAG_BITS'(dst);
    value[DST_VALID]                = dst_valid;
    value[SRC1_TAG_LSB +: TAG_BITS] = TAG_BITS'(src1);
    value[SRC1_VALID]               = src1_valid;
    value[SRC2_TAG_LSB +: TAG_BITS] = TAG_BITS'(src2);
    value[SRC2_VALID]               = src2_valid;
    value[HINT]                     = 1'(id);
    value[91:72]                    = 20'(id);
    value[71:28]                    = {$urandom, 12'($urandom)};
    return value;
  endfunction

  function automatic int uop_id(input logic [UOP_BITS-1:0] value);
    return int'(value[91:72]);
  endfunction

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ---------------------------------------------------------------- group driver

  logic [UOP_BITS-1:0] slot_uop    [SLOTS];
  logic [SLOTS-1:0]    slot_valid_next;
  logic [SLOTS-1:0]    slot_take_next;
  int                  slot_id     [SLOTS];

  task automatic clear_slots();
    for (int s = 0; s < SLOTS; s++) begin
      slot_uop[s] = '0;
      slot_id[s]  = NONE;
    end
    slot_valid_next = '0;
    slot_take_next  = '0;
  endtask

  // A taken slot is recorded as a micro-op of this partition
  task automatic add_slot(input int s, input bit taken, input logic dst_valid, input int dst,
                          input logic src1_valid, input int src1, input logic src2_valid, input int src2,
                          output int id);
    id = uop_count;
    uop_count++;
    slot_uop[s]        = make_uop(id, dst_valid, dst, src1_valid, src1, src2_valid, src2);
    slot_valid_next[s] = 1'b1;
    slot_take_next[s]  = taken;
    slot_id[s]         = taken ? id : NONE;
    uop_bits[id]       = slot_uop[s];
    uop_issued[id]     = NONE;
    uop_live[id]       = taken;
    uop_after[id]      = 0;
    expect_issue_cycle[id] = NONE;
    producer_of[id][0] = NONE;
    producer_of[id][1] = NONE;
  endtask

  // Drive the prepared group in the current cycle and book its tags
  task automatic send_group();
    int produced [SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      grp_uop[UOP_BITS*s +: UOP_BITS] = slot_uop[s];
    end
    grp_valid      = 1'b1;
    grp_slot_valid = slot_valid_next;
    grp_take       = slot_take_next;
    for (int s = 0; s < SLOTS; s++) begin
      int id;
      logic [UOP_BITS-1:0] value;
      if (!slot_valid_next[s]) continue;
      value = slot_uop[s];
      id    = int'(value[91:72]);
      if (slot_take_next[s]) begin
        uop_sent[id] = cycle;
        outstanding++;
        sent_total++;
        for (int x = 0; x < 2; x++) begin
          logic valid;
          int   tag;
          valid = x == 0 ? value[SRC1_VALID] : value[SRC2_VALID];
          tag   = x == 0 ? int'(value[SRC1_TAG_LSB +: TAG_BITS]) : int'(value[SRC2_TAG_LSB +: TAG_BITS]);
          if (valid) begin
            producer_of[id][x] = tag_producer[tag];
            tag_readers[tag]++;
          end
        end
      end
      if (value[DST_VALID]) begin
        int tag;
        tag = int'(value[DST_TAG_LSB +: TAG_BITS]);
        tag_free[tag]      = 1'b0;
        tag_producer[tag]  = slot_take_next[s] ? id : -2 - tag;
        tag_broadcast[tag] = NONE;
      end
    end
  endtask

  task automatic idle_group();
    grp_valid      = 1'b0;
    grp_slot_valid = '0;
    grp_take       = '0;
    grp_uop        = {GROUP_BITS{1'bx}};
  endtask

  // ---------------------------------------------------------------- external tags

  task automatic clear_external();
    ring_in_valid = '0;
    ring_in_tag   = '0;
    far_valid     = '0;
    far_tag       = '0;
  endtask

  // Broadcast one external tag on a free ring or far lane of this cycle
  task automatic external_tag(input int tag, input bit use_far, output bit done);
    done = 1'b0;
    if (!use_far) begin
      for (int k = 0; k < 2; k++) begin
        if (!done && !ring_in_valid[k]) begin
          ring_in_valid[k]         = 1'b1;
          ring_in_tag[8*k +: 8]    = 8'(tag);
          done                     = 1'b1;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!done && !far_valid[k]) begin
          far_valid[k]             = 1'b1;
          far_tag[8*k +: 8]        = 8'(tag);
          done                     = 1'b1;
        end
      end
    end
    if (done) begin
      tag_broadcast[tag] = cycle;
      external_due[tag]  = NONE;
    end
  endtask

  // ---------------------------------------------------------------- clocking

  task automatic step();
    @(posedge clk);
    cycle++;
    @(negedge clk);
    check_outputs();
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- output checks

  task automatic check_outputs();
    int count;
    count = 0;
    if (in_reset) return;
    if ($isunknown({iss_valid, crd_count, ring_out_valid, tag_valid, bist_done, bist_fail, scan_out})) begin
      fail("control output unknown after reset");
    end
    ring_valid_history[cycle] = ring_out_valid;
    ring_tag_history[cycle]   = ring_out_tag;
    crd_history[cycle]        = int'(crd_count);
    credit_total             += int'(crd_count);
    if (dut.u_dispatch.buffer_count > 6'(ENTRIES / 2)) begin
      fail("dispatch buffer overflow");
    end
    if (dut.u_dispatch.buffer_count > 6'(max_buffer)) begin
      max_buffer = int'(dut.u_dispatch.buffer_count);
    end
    if (ring_out_valid != tag_valid || ring_out_tag != tag_value) begin
      fail("ring_out and tag outputs differ");
    end
    if (scan_out != '0) begin
      fail("scan_out not zero");
    end
    if (iss_valid == 2'b10) begin
      fail("issue slot 1 used without slot 0");
    end
    for (int k = 0; k < 2; k++) begin
      logic [UOP_BITS-1:0] value;
      int id;
      if (!iss_valid[k]) continue;
      count++;
      value = iss_uop[UOP_BITS*k +: UOP_BITS];
      id    = uop_id(value);
      if (id >= uop_count || !uop_live[id]) begin
        fail($sformatf("unknown or discarded micro-op %0d issued", id));
        continue;
      end
      if (uop_issued[id] != NONE) begin
        fail($sformatf("micro-op %0d issued twice", id));
        continue;
      end
      if (value !== uop_bits[id]) begin
        fail($sformatf("micro-op %0d issued with wrong bits", id));
      end
      uop_issued[id] = cycle;
      uop_slot[id]   = k;
      outstanding--;
      issued_total++;
      if (cycle < uop_sent[id] + 5) begin
        fail($sformatf("micro-op %0d issued %0d cycles after its group", id, cycle - uop_sent[id]));
      end
      if (expect_issue_cycle[id] != NONE && expect_issue_cycle[id] != cycle) begin
        fail($sformatf("micro-op %0d issued in cycle %0d, expected %0d", id, cycle, expect_issue_cycle[id]));
      end
      for (int x = 0; x < 2; x++) begin
        int producer;
        logic valid;
        int tag;
        producer = producer_of[id][x];
        valid    = x == 0 ? value[SRC1_VALID] : value[SRC2_VALID];
        tag      = x == 0 ? int'(value[SRC1_TAG_LSB +: TAG_BITS]) : int'(value[SRC2_TAG_LSB +: TAG_BITS]);
        if (!valid) continue;
        if (producer >= 0) begin
          if (uop_issued[producer] == NONE || uop_issued[producer] == cycle) begin
            fail($sformatf("micro-op %0d issued before its producer %0d", id, producer));
          end
        end else if (producer <= -2) begin
          if (tag_broadcast[tag] == NONE || cycle < tag_broadcast[tag] + 4) begin
            fail($sformatf("micro-op %0d issued before tag %0d was broadcast", id, tag));
          end
        end
        tag_readers[tag]--;
      end
      // Own grant tags appear two cycles ahead of issue
      if (value[DST_VALID] && cycle - 2 > flush_cycle + 1) begin
        if (!ring_valid_history[cycle-2][k] || ring_tag_history[cycle-2][8*k +: 8] != value[DST_TAG_LSB +: 8]) begin
          fail($sformatf("micro-op %0d tag missing on ring_out two cycles before issue", id));
        end
      end
      if (value[DST_VALID]) begin
        tag_producer[int'(value[DST_TAG_LSB +: TAG_BITS])] = NONE;
      end
    end
    if (checking_crd && cycle >= 2 && crd_history[cycle-2] != count) begin
      fail($sformatf("crd_count %0d two cycles before, %0d issued", crd_history[cycle-2], count));
    end
  endtask

  // ---------------------------------------------------------------- tag pool

  function automatic int free_tag_count();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_free[t]) count++;
    end
    return count;
  endfunction

  // A tag is given again only when its producer and every reader have issued
  task automatic recycle_tags();
    for (int t = 0; t < TAGS; t++) begin
      if (!tag_free[t] && tag_producer[t] == NONE && tag_readers[t] == 0 && external_due[t] == NONE) begin
        tag_free[t] = 1'b1;
      end
      if (!tag_free[t] && tag_producer[t] <= -2 && tag_broadcast[t] != NONE && tag_readers[t] == 0) begin
        tag_producer[t] = NONE;
        tag_free[t]     = 1'b1;
      end
    end
  endtask

  // Tags below READY_TAGS are never produced in random traffic, so they stay ready
  function automatic int pick_free_tag();
    int start;
    start = int'($urandom_range(0, TAGS - 1));
    for (int i = 0; i < TAGS; i++) begin
      int t;
      t = (start + i) % TAGS;
      if (t >= READY_TAGS && tag_free[t] && tag_readers[t] == 0) return t;
    end
    return NONE;
  endfunction

  function automatic int pick_source_tag();
    int start;
    start = int'($urandom_range(0, TAGS - 1));
    if ($urandom_range(0, 3) != 0) begin
      for (int i = 0; i < TAGS; i++) begin
        int t;
        t = (start + i) % TAGS;
        if (!tag_free[t] && (tag_producer[t] != NONE)) return t;
      end
    end
    return start % READY_TAGS;
  endfunction

  // ---------------------------------------------------------------- resets

  task automatic reset_state();
    for (int t = 0; t < TAGS; t++) begin
      tag_producer[t]  = NONE;
      tag_broadcast[t] = NONE;
      tag_readers[t]   = 0;
      tag_free[t]      = 1'b1;
      external_due[t]  = NONE;
    end
    for (int id = 0; id < uop_count; id++) begin
      uop_live[id] = 1'b0;
    end
    outstanding  = 0;
    sent_total   = 0;
    credit_total = 0;
  endtask

  task automatic apply_reset();
    in_reset = 1'b1;
    rst_n = 1'b0;
    idle_group();
    clear_external();
    flush      = 1'b0;
    bist_start = 1'b0;
    repeat (4) step();
    in_reset = 1'b0;
    rst_n = 1'b1;
    reset_state();
    // The reset input is registered once, so the next cycle is the first that takes a group
    step();
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      service_external();
      step();
      clear_external();
      waited++;
    end
    if (outstanding > 0) begin
      fail($sformatf("%0d micro-ops never issued", outstanding));
      for (int id = 0; id < uop_count; id++) begin
        if (uop_live[id] && uop_issued[id] == NONE) begin
          $display("  stuck micro-op %0d sent %0d src1 %0d src2 %0d", id, uop_sent[id],
                   producer_of[id][0], producer_of[id][1]);
        end
      end
    end
    recycle_tags();
  endtask

  // External producers broadcast when due
  task automatic service_external();
    for (int t = 0; t < TAGS; t++) begin
      if (external_due[t] != NONE && external_due[t] <= cycle) begin
        bit done;
        external_tag(t, ($urandom_range(0, 1) == 1), done);
      end
    end
  endtask

  // ---------------------------------------------------------------- directed tests

  task automatic test_latency();
    int id;
    $display("test latency");
    clear_slots();
    add_slot(2, 1, 1'b1, 10, 1'b0, 0, 1'b0, 0, id);
    expect_issue_cycle[id] = cycle + 5;
    send_group();
    step();
    idle_group();
    drain(20);
  endtask

  task automatic test_chain();
    int a;
    int b;
    int c;
    int d;
    $display("test chain within and across groups");
    clear_slots();
    add_slot(0, 1, 1'b1, 11, 1'b0, 0, 1'b0, 0, a);
    add_slot(1, 1, 1'b1, 12, 1'b1, 11, 1'b0, 0, b);
    add_slot(2, 1, 1'b1, 13, 1'b1, 12, 1'b1, 11, c);
    expect_issue_cycle[a] = cycle + 5;
    expect_issue_cycle[b] = cycle + 6;
    expect_issue_cycle[c] = cycle + 7;
    send_group();
    step();
    clear_slots();
    add_slot(4, 1, 1'b1, 14, 1'b1, 13, 1'b0, 0, d);
    expect_issue_cycle[d] = cycle + 7;
    send_group();
    step();
    idle_group();
    drain(20);
  endtask

  task automatic test_external();
    int a;
    int b;
    int c;
    int d;
    int ring_cycle;
    int far_cycle;
    bit done;
    $display("test ring and far wakeup");
    clear_slots();
    add_slot(0, 0, 1'b1, 20, 1'b0, 0, 1'b0, 0, a);
    add_slot(1, 1, 1'b1, 21, 1'b1, 20, 1'b0, 0, b);
    add_slot(2, 0, 1'b1, 22, 1'b0, 0, 1'b0, 0, c);
    add_slot(3, 1, 1'b1, 23, 1'b0, 0, 1'b1, 22, d);
    send_group();
    step();
    idle_group();
    repeat (5) step();
    ring_cycle = cycle;
    external_tag(20, 1'b0, done);
    expect_issue_cycle[b] = ring_cycle + 4;
    step();
    clear_external();
    repeat (3) step();
    far_cycle = cycle;
    external_tag(22, 1'b1, done);
    expect_issue_cycle[d] = far_cycle + 4;
    step();
    clear_external();
    drain(20);
  endtask

  task automatic test_columns();
    int u [5];
    int base;
    int far_cycle;
    bit done;
    $display("test two per cycle from different columns");
    drain(20);
    base = cycle;
    // four ready micro-ops, one per column, issue two a cycle in age order
    clear_slots();
    for (int s = 0; s < 4; s++) begin
      add_slot(s, 1, 1'b1, 30 + s, 1'b0, 0, 1'b0, 0, u[s]);
    end
    send_group();
    expect_issue_cycle[u[0]] = base + 5;
    expect_issue_cycle[u[1]] = base + 5;
    expect_issue_cycle[u[2]] = base + 6;
    expect_issue_cycle[u[3]] = base + 6;
    step();
    idle_group();
    drain(20);
    if (uop_slot[u[0]] != 0 || uop_slot[u[1]] != 1) begin
      fail("oldest ready micro-op not in issue slot 0");
    end

    // two waiting micro-ops of one column issue one a cycle
    base = cycle;
    clear_slots();
    add_slot(0, 0, 1'b1, 40, 1'b0, 0, 1'b0, 0, u[4]);
    add_slot(1, 1, 1'b1, 41, 1'b1, 40, 1'b0, 0, u[0]);
    add_slot(2, 1, 1'b1, 42, 1'b0, 0, 1'b0, 0, u[1]);
    add_slot(3, 1, 1'b1, 43, 1'b0, 0, 1'b0, 0, u[2]);
    add_slot(4, 1, 1'b1, 44, 1'b0, 0, 1'b0, 0, u[3]);
    send_group();
    step();
    clear_slots();
    add_slot(5, 1, 1'b1, 45, 1'b1, 40, 1'b0, 0, u[4]);
    send_group();
    step();
    idle_group();
    repeat (6) step();
    far_cycle = cycle;
    external_tag(40, 1'b1, done);
    expect_issue_cycle[u[0]] = far_cycle + 4;
    expect_issue_cycle[u[4]] = far_cycle + 5;
    step();
    clear_external();
    drain(20);
  endtask

  // ---------------------------------------------------------------- random traffic

  task automatic random_group(input int take_percent, input int valid_percent, input bit all_ready);
    int allocated;
    int wanted;
    clear_slots();
    allocated = sent_total - credit_total;
    wanted    = 0;
    for (int s = 0; s < SLOTS; s++) begin
      int  id;
      bit  taken;
      int  dst;
      int  src1;
      int  src2;
      logic dst_valid;
      logic src1_valid;
      logic src2_valid;
      if (int'($urandom_range(0, 99)) >= valid_percent) continue;
      taken = int'($urandom_range(0, 99)) < take_percent;
      if (taken && allocated + wanted >= ENTRIES) taken = 1'b0;
      dst_valid = $urandom_range(0, 9) != 0;
      dst       = pick_free_tag();
      if (dst == NONE) begin
        dst_valid = 1'b0;
        dst       = 0;
      end
      src1_valid = !all_ready && taken && $urandom_range(0, 9) < 6;
      src2_valid = !all_ready && taken && $urandom_range(0, 9) < 4;
      src1       = pick_source_tag();
      src2       = pick_source_tag();
      add_slot(s, taken, dst_valid, dst, src1_valid, src1, src2_valid, src2, id);
      if (dst_valid) begin
        tag_free[dst] = 1'b0;
        if (!taken) begin
          external_due[dst] = cycle + 3 + int'($urandom_range(0, 12));
        end
      end
      if (taken) wanted++;
    end
    send_group();
  endtask

  task automatic run_random(input int cycles, input int take_percent, input int valid_percent, input bit all_ready);
    for (int i = 0; i < cycles; i++) begin
      recycle_tags();
      clear_external();
      service_external();
      if (free_tag_count() > 12) begin
        random_group(take_percent, valid_percent, all_ready);
      end else begin
        idle_group();
      end
      step();
    end
    idle_group();
    clear_external();
  endtask

  task automatic test_burst();
    int start_issued;
    int start_cycle;
    $display("test burst of six a cycle");
    max_buffer   = 0;
    start_issued = issued_total;
    start_cycle  = cycle;
    run_random(12, 100, 100, 1'b1);
    drain(100);
    $display("  burst issued %0d in %0d cycles, buffer peak %0d", issued_total - start_issued, cycle - start_cycle, max_buffer);
    if (max_buffer < 8) begin
      fail("burst did not fill the dispatch buffer");
    end
  endtask

  task automatic test_random();
    $display("test random dependent traffic");
    run_random(600, 50, 80, 1'b0);
    drain(200);
  endtask

  task automatic test_flush();
    $display("test flush in mid traffic");
    run_random(40, 60, 90, 1'b0);
    clear_external();
    // The group on the bus in the flush cycle is discarded with the rest
    random_group(60, 90, 1'b0);
    flush        = 1'b1;
    flush_cycle  = cycle;
    checking_crd = 1'b0;
    step();
    flush = 1'b0;
    idle_group();
    // Micro-ops not shown by now are discarded
    for (int id = 0; id < uop_count; id++) begin
      if (uop_live[id] && uop_issued[id] == NONE) begin
        uop_live[id] = 1'b0;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_producer[t]  = NONE;
      tag_broadcast[t] = NONE;
      tag_readers[t]   = 0;
      tag_free[t]      = 1'b1;
      external_due[t]  = NONE;
    end
    outstanding  = 0;
    sent_total   = 0;
    repeat (6) begin
      step();
      if (iss_valid != '0) begin
        fail("issue after flush");
      end
    end
    checking_crd = 1'b1;
    credit_total = 0;
    // Tags of discarded micro-ops are reused at once
    run_random(200, 50, 80, 1'b0);
    drain(200);
  endtask

  task automatic test_bist();
    int start;
    $display("test memory BIST");
    drain(50);
    bist_start = 1'b1;
    start      = cycle;
    step();
    bist_start = 1'b0;
    while (!bist_done && cycle < start + 2000) begin
      if (iss_valid != '0) fail("issue during BIST");
      step();
    end
    if (!bist_done) fail("BIST did not finish");
    if (bist_fail != '0) fail($sformatf("BIST fail bits %b", bist_fail));
    $display("  BIST done after %0d cycles", cycle - start);
    apply_reset();
    if (bist_done) fail("BIST done bit not cleared by reset");
  endtask

  // ---------------------------------------------------------------- sequence

  initial begin
    cycle        = 0;
    errors       = 0;
    uop_count    = 0;
    issued_total = 0;
    flush_cycle  = -10;
    checking_crd = 1'b1;
    max_buffer   = 0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    clear_slots();
    reset_state();
    apply_reset();

    test_latency();
    test_chain();
    test_external();
    test_columns();
    test_burst();
    test_random();
    test_flush();
    test_bist();
    test_latency();
    test_random();

    $display("issued %0d micro-ops in %0d cycles", issued_total, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
