// -----------------------------------------------------------------------------
// winslow_iq_tb.sv  Self-checking top-level testbench of Winslow-IQ
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module winslow_iq_tb;

  import wiq_pkg::*;
  import wiq_model_pkg::*;
  import wiq_bench_pkg::*;

  localparam int         IDCODE_VALUE     = 32'h4575_1001;
  localparam int         BIST_LIMIT       = 2000;
  localparam int         BIST_SHORTEST    = 500;
  localparam int         MESSAGE_LIMIT    = 25;
  localparam real        TCK_HALF_NS      = 10.0;
  localparam logic [3:0] CODE_IDCODE      = 4'b0001;
  localparam logic [3:0] CODE_MBIST       = 4'b1000;
  localparam logic [3:0] CODE_MBIST_START = 4'b1001;
  localparam logic [3:0] CODE_BYPASS      = 4'b1111;
  localparam real        SHIFT_PERIOD_NS  = 10.0;
  localparam real        SCAN_EN_CYCLE_NS = 9 * 1.1111;

  // ---------------------------------------------------------------- ports

  logic                    clk;
  logic                    rst_n;
  logic                    dec_valid;
  logic                    dec_ready;
  logic [SLOTS-1:0]        dec_slot_valid;
  logic [GROUP_BITS-1:0]   dec_uop;
  logic [7:0]              iss_valid;
  logic [8*UOP_BITS-1:0]   iss_uop;
  logic [7:0]              wb_valid;
  logic [8*TAG_BITS-1:0]   wb_tag;
  logic                    flush;
  logic                    rp_req;
  logic                    rp_ack;
  logic                    rp_write;
  logic [RP_ADDR_BITS-1:0] rp_addr;
  logic [RP_DATA_BITS-1:0] rp_wdata;
  logic [RP_DATA_BITS-1:0] rp_rdata;
  logic                    tck;
  logic                    trst_n;
  logic                    tms;
  logic                    tdi;
  logic                    tdo;
  logic                    scan_en;
  logic                    test_mode;
  logic [TOP_CHAINS-1:0]   scan_in;
  logic [TOP_CHAINS-1:0]   scan_out;

  winslow_iq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_slot_valid (dec_slot_valid),
    .dec_uop        (dec_uop),
    .iss_valid      (iss_valid),
    .iss_uop        (iss_uop),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .flush          (flush),
    .rp_req         (rp_req),
    .rp_ack         (rp_ack),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_rdata       (rp_rdata),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------- run settings

  string     test_name;
  int        seed;
  real       period_ns;
  int        cycle;
  int        errors;
  int        entries;
  wiq_random rng;
  wiq_model  model;

  initial begin
    clk       = 1'b0;
    cycle     = 0;
    errors    = 0;
    entries   = 24;
    period_ns = 1.1111;
    seed      = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng   = new(longint'(seed) * 7919 + longint'(test_name.len()));
    model = new(entries);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------- micro-op records

  uop_t     rec_bits[$];
  int       rec_cluster[$];
  int       rec_shown[$];
  int       rec_shown_cluster[$];
  bit       rec_dead[$];
  int       rec_group[$];
  int       rec_epoch[$];
  int       rec_producer1[$];
  int       rec_producer2[$];
  int       rec_xfer[$];
  bit       rec_latency[$];
  int       rec_wb_delay[$];
  wiq_group group_list[$];

  // ---------------------------------------------------------------- decode model state

  int           regmap[REGS];
  int           tag_producer[TAGS];
  int           tag_readers[TAGS];
  int           tag_wb[TAGS];
  bit           tag_mapped[TAGS];
  int           free_tags[$];
  int           retiring[$];
  int           epoch;
  int           epoch_first_id;
  int           dead_scan_from;
  group_desc_t  pending[$];
  bit           offer_busy;
  wiq_group     offer;
  int           tag_stalls;
  int           live_count;
  bit           tag_rotate;

  // traffic generators
  int           traffic;
  int           traffic_groups;
  int           workload_pointer;
  int           random_regs;
  int           random_base;
  int           slot_percent;
  int           dst_percent;
  int           src1_percent;
  int           src2_percent;
  int           gap_percent;
  int           empty_percent;

  // ---------------------------------------------------------------- execution model state

  typedef struct {
    int tag;
    int due;
    int id;
  } writeback_t;

  writeback_t   wb_list[$];
  int           wb_min;
  int           wb_max;
  int           wb_long_percent;
  int           wb_long_min;
  int           wb_long_max;
  int           wb_random_lanes;

  // ---------------------------------------------------------------- cycle state

  // Rising clk edges counted from the first after rst_n rises. A request made during reset
  // is timed as if first sampled at the third, and the logic runs from the fifth, where
  // rp_ack and dec_ready can first rise.
  localparam int RESET_REQUEST_EDGE = 3;
  localparam int RESET_PORT_EDGE    = 5;
  localparam int RESET_READY_EDGE   = 5;

  int           flush_last;
  bit           flush_request;
  bit           reset_active;
  int           reset_release;
  logic         ack_last;
  int           rp_ack_rises;
  logic [31:0]  rp_served_data;
  logic         rp_served_write;
  logic [3:0]   rp_served_address;
  logic [31:0]  rp_served_wdata;
  int           rp_acked_again;
  int           thr_shadow[CLUSTERS];
  bit           model_check;
  int           last_issue_cycle;
  int           distance_hits[4];
  int           measure_start;
  int           measure_cycles;
  longint       measure_uops;
  longint       measure_issued;
  bit           measuring;
  int           flush_stages;
  int           transfers_total;
  int           uops_total;
  int           issued_total;
  int           hold_report;
  int           stale_readers;

  // ---------------------------------------------------------------- decode model

  function automatic void decode_reset();
    int  used[$];
    bit  discarded[TAGS];
    epoch++;
    epoch_first_id = rec_bits.size();
    live_count     = 0;
    foreach (discarded[t])
      discarded[t] = tag_producer[t] >= 0 && rec_shown[tag_producer[t]] < 0;
    free_tags.delete();
    retiring.delete();
    foreach (tag_producer[t]) begin
      tag_producer[t] = -1;
      tag_readers[t]  = 0;
      tag_wb[t]       = -1;
      tag_mapped[t]   = 1'b0;
    end
    foreach (regmap[r])
      tag_mapped[regmap[r]] = 1'b1;

    // tags of discarded micro-ops are reused first
    for (int t = TAGS - 1; t >= 0; t--)
      if (!tag_mapped[t] && !discarded[t])
        free_tags.push_back(t);
    for (int t = TAGS - 1; t >= 0; t--)
      if (!tag_mapped[t] && discarded[t])
        free_tags.push_back(t);
    offer_busy = 1'b0;
  endfunction

  function automatic void decode_init();
    foreach (regmap[r])
      regmap[r] = r;
    foreach (tag_producer[t])
      tag_producer[t] = -1;
    epoch          = 0;
    dead_scan_from = 0;
    decode_reset();
  endfunction

  // Renaming rule of the specification, section 2.2, checked again at every reuse
  function automatic bit tag_reusable(int t, int n);
    int p;
    if (tag_mapped[t] || tag_readers[t] != 0)
      return 1'b0;
    p = tag_producer[t];
    if (p < 0)
      return 1'b1;
    return rec_shown[p] >= 0 && rec_shown[p] <= n && tag_wb[t] >= 0 && tag_wb[t] < n;
  endfunction

  function automatic void free_retired(int n);
    int keep[$];
    foreach (retiring[i]) begin
      if (tag_reusable(retiring[i], n))
        free_tags.push_back(retiring[i]);
      else
        keep.push_back(retiring[i]);
    end
    retiring = keep;
  endfunction

  // The free list is a stack, so that discarded tags come back first. Rotation instead
  // takes the tag freed longest ago, which brings every one of the 256 tags into use.
  function automatic int allocate_tag(int n);
    int t;
    t = tag_rotate ? free_tags.pop_front() : free_tags.pop_back();
    if (!tag_reusable(t, n))
      fail($sformatf("decode model reuses tag %0d before the renaming rule allows", t));
    return t;
  endfunction

  // Longest-free tag that an earlier micro-op of this epoch wrote, for a group that must
  // reuse tags
  function automatic int allocate_reused_tag(int n);
    foreach (free_tags[i]) begin
      int t;
      t = free_tags[i];
      if (tag_producer[t] >= 0) begin
        free_tags.delete(i);
        if (!tag_reusable(t, n))
          fail($sformatf("decode model reuses tag %0d before the renaming rule allows", t));
        return t;
      end
    end
    fail("decode model has no free tag that an earlier micro-op wrote");
    return allocate_tag(n);
  endfunction

  function automatic uop_t random_uop();
    uop_t u;
    u[31:0]  = rng.word();
    u[63:32] = rng.word();
    u[91:64] = rng.word();
    return u;
  endfunction

  // Rename a description into a group; every source takes the latest mapping
  function automatic wiq_group rename(group_desc_t d, int n);
    wiq_group g;
    g       = new();
    g.id    = group_list.size();
    g.valid = d.valid;
    group_list.push_back(g);
    for (int s = 0; s < SLOTS; s++) begin
      uop_t u;
      int   id;
      int   producer[2];
      u = random_uop();
      if (!d.valid[s]) begin
        g.uop[s] = u;
        continue;
      end
      id = rec_bits.size();
      u[OPERATION_LSB +: 32] = id;
      producer[0] = -1;
      producer[1] = -1;
      for (int j = 0; j < 2; j++) begin
        int r;
        r = j == 0 ? d.src1[s] : d.src2[s];
        if (r >= 0) begin
          int t;
          t = regmap[r];
          if (j == 0) begin
            u[SRC1_TAG_LSB +: TAG_BITS] = t;
            u[SRC1_VALID]               = 1'b1;
            u[SRC1_REG_LSB +: REG_BITS] = r;
          end
          else begin
            u[SRC2_TAG_LSB +: TAG_BITS] = t;
            u[SRC2_VALID]               = 1'b1;
            u[SRC2_REG_LSB +: REG_BITS] = r;
          end
          producer[j] = tag_producer[t];
          tag_readers[t]++;
        end
        else if (j == 0)
          u[SRC1_VALID] = 1'b0;
        else
          u[SRC2_VALID] = 1'b0;
      end
      if (d.dst[s] >= 0) begin
        int t;
        int old;
        t   = d.reuse ? allocate_reused_tag(n) : allocate_tag(n);
        old = regmap[d.dst[s]];
        tag_mapped[old] = 1'b0;
        retiring.push_back(old);
        regmap[d.dst[s]] = t;
        tag_mapped[t]    = 1'b1;
        tag_producer[t]  = id;
        tag_wb[t]        = -1;
        u[DST_TAG_LSB +: TAG_BITS] = t;
        u[DST_VALID]               = 1'b1;
        u[DST_REG_LSB +: REG_BITS] = d.dst[s];
      end
      else
        u[DST_VALID] = 1'b0;
      g.uop[s] = u;
      rec_bits.push_back(u);
      rec_cluster.push_back(-1);
      rec_shown.push_back(-1);
      rec_shown_cluster.push_back(-1);
      rec_dead.push_back(1'b0);
      rec_group.push_back(g.id);
      rec_epoch.push_back(epoch);
      rec_producer1.push_back(producer[0]);
      rec_producer2.push_back(producer[1]);
      rec_xfer.push_back(-1);
      rec_latency.push_back(d.latency);
      rec_wb_delay.push_back(d.wb_delay[s]);
      live_count++;
    end
    return g;
  endfunction

  function automatic int tags_needed(group_desc_t d);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (d.valid[s] && d.dst[s] >= 0)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------- traffic generators

  function automatic group_desc_t workload_group();
    group_desc_t d;
    d = empty_group();
    for (int s = 0; s < SLOTS; s++) begin
      int r;
      r = (workload_pointer + s) % REGS;
      put_slot(d, s, r, r, -1);
    end
    workload_pointer = (workload_pointer + SLOTS) % REGS;
    return d;
  endfunction

  function automatic group_desc_t random_group();
    group_desc_t d;
    d = empty_group();
    if (rng.chance(empty_percent))
      return d;
    for (int s = 0; s < SLOTS; s++) begin
      if (!rng.chance(slot_percent))
        continue;
      put_slot(d, s,
               rng.chance(dst_percent)  ? random_base + rng.range(0, random_regs - 1) : -1,
               rng.chance(src1_percent) ? random_base + rng.range(0, random_regs - 1) : -1,
               rng.chance(src2_percent) ? random_base + rng.range(0, random_regs - 1) : -1);
    end
    if (rng.chance(gap_percent))
      d.gap = rng.range(1, 4);
    return d;
  endfunction

  // ---------------------------------------------------------------- execution model

  function automatic int wb_delay_for(int id);
    if (rec_wb_delay[id] >= 0)
      return rec_wb_delay[id];
    if (rng.chance(wb_long_percent))
      return rng.range(wb_long_min, wb_long_max);
    return rng.range(wb_min, wb_max);
  endfunction

  function automatic void schedule_wb(int id, int n);
    writeback_t w;
    w.tag = int'(rec_bits[id][DST_TAG_LSB +: TAG_BITS]);
    w.id  = id;
    w.due = n + wb_delay_for(id);
    if (rec_epoch[id] != epoch && w.due > flush_last + 2)
      return;
    wb_list.push_back(w);
  endfunction

  // Drive this cycle's writeback lanes, oldest due first, eight at most
  function automatic void drive_wb(int n, ref int shown[$]);
    int          lanes[$];
    writeback_t  keep[$];
    wb_valid = '0;
    wb_tag   = '0;
    begin
      int first;
      first = rng.range(0, 7);
      for (int l = 0; l < 8; l++)
        lanes.push_back((first + l) % 8);
    end
    foreach (wb_list[i]) begin
      if (wb_list[i].due <= n && lanes.size() > 0) begin
        int l;
        l = lanes.pop_front();
        wb_valid[l]                    = 1'b1;
        wb_tag[TAG_BITS*l +: TAG_BITS] = wb_list[i].tag;
        shown.push_back(wb_list[i].tag);
        if (rec_epoch[wb_list[i].id] == epoch && tag_producer[wb_list[i].tag] == wb_list[i].id)
          tag_wb[wb_list[i].tag] = n;
      end
      else
        keep.push_back(wb_list[i]);
    end
    wb_list = keep;
    for (int l = 0; l < 8; l++)
      if (!wb_valid[l])
        wb_tag[TAG_BITS*l +: TAG_BITS] = rng.range(0, TAGS - 1);
  endfunction

  // ---------------------------------------------------------------- issue checks

  function automatic int ring_distance(int from, int to);
    if (from == to)
      return 1;
    if (to == (from + 1) % CLUSTERS)
      return 2;
    return 3;
  endfunction

  function automatic void check_producer(int id, int producer, int n, int cluster);
    int d;
    if (producer < 0 || rec_dead[producer] || rec_epoch[producer] != rec_epoch[id])
      return;
    if (rec_shown[producer] < 0) begin
      fail($sformatf("micro-op %0d shown before its producer %0d", id, producer));
      return;
    end
    d = ring_distance(rec_shown_cluster[producer], cluster);
    if (n < rec_shown[producer] + d)
      fail($sformatf("micro-op %0d in cluster %0d shown %0d cycles after producer %0d in cluster %0d, minimum %0d",
                     id, cluster, n - rec_shown[producer], producer, rec_shown_cluster[producer], d));
    else if (n == rec_shown[producer] + d)
      distance_hits[d]++;
  endfunction

  function automatic void check_issue(int n, logic [7:0] valid, logic [8*UOP_BITS-1:0] bus, output int issued[CLUSTERS]);
    foreach (issued[k]) issued[k] = 0;
    for (int x = 0; x < 8; x++) begin
      uop_t u;
      int   id;
      int   k;
      if (valid[x] !== 1'b1) begin
        if (valid[x] !== 1'b0)
          fail($sformatf("iss_valid[%0d] unknown", x));
        continue;
      end
      k  = x / 2;
      u  = bus[UOP_BITS*x +: UOP_BITS];
      id = uop_id(u);
      last_issue_cycle = n;
      issued[k]++;
      issued_total++;
      if (measuring)
        measure_issued++;
      if (id < 0 || id >= rec_bits.size() || rec_bits[id] !== u) begin
        fail($sformatf("issue slot %0d shows a micro-op that decode never sent (%h)", x, u));
        continue;
      end
      if (rec_shown[id] >= 0) begin
        fail($sformatf("micro-op %0d shown twice, cycles %0d and %0d", id, rec_shown[id], n));
        continue;
      end
      if (rec_dead[id]) begin
        fail($sformatf("micro-op %0d shown after it was discarded", id));
        continue;
      end
      if (rec_xfer[id] < 0)
        fail($sformatf("micro-op %0d shown but never transferred", id));
      if (rec_cluster[id] != k)
        fail($sformatf("micro-op %0d shown on cluster %0d, steered to %0d", id, k, rec_cluster[id]));
      rec_shown[id]         = n;
      rec_shown_cluster[id] = k;
      if (rec_epoch[id] == epoch)
        live_count--;
      check_producer(id, rec_producer1[id], n, k);
      check_producer(id, rec_producer2[id], n, k);
      if (rec_latency[id]) begin
        wiq_group g;
        g = group_list[rec_group[id]];
        if (g.hold_count == 0 && n > g.q2_first + 8)
          fail($sformatf("micro-op %0d shown %0d cycles after Q0, bound is select 7 cycles after Q0", id, n - g.q2_first + 2));
      end

      // decode and execution bookkeeping
      if (rec_epoch[id] == epoch) begin
        if (u[SRC1_VALID])
          tag_readers[u[SRC1_TAG_LSB +: TAG_BITS]]--;
        if (u[SRC2_VALID])
          tag_readers[u[SRC2_TAG_LSB +: TAG_BITS]]--;
      end
      if (u[DST_VALID])
        schedule_wb(id, n);
    end
  endfunction

  function automatic void compare_model(int n, logic [7:0] valid, logic [8*UOP_BITS-1:0] bus);
    bit   expected_valid[8];
    uop_t expected[8];
    if (!model_check)
      return;
    model.predicted_issue(n, expected_valid, expected);
    for (int x = 0; x < 8; x++) begin
      uop_t seen;
      seen = bus[UOP_BITS*x +: UOP_BITS];
      if (expected_valid[x] !== valid[x] || (expected_valid[x] && expected[x] !== seen))
        fail($sformatf("issue slot %0d: model expects %s, seen %s", x,
                       expected_valid[x] ? $sformatf("micro-op %0d", uop_id(expected[x])) : "none",
                       valid[x] ? $sformatf("micro-op %0d", uop_id(seen)) : "none"));
    end
  endfunction

  // ---------------------------------------------------------------- register port check

  function automatic int clamp_threshold(logic [31:0] value);
    if (value < 6)
      return 6;
    if (value > entries)
      return entries;
    return int'(value);
  endfunction

  bit access_held;

  function automatic void register_access(int n, logic write, logic [3:0] address, logic [31:0] data, logic [31:0] seen);
    longint unsigned expected;
    int              a;
    a = int'(address);
    access_held = model.held_now;
    if (a < 4) begin
      if (write) begin
        thr_shadow[a]      = clamp_threshold(data);
        model.threshold[a] = thr_shadow[a];
      end
      expected = thr_shadow[a];
    end
    else if (a <= 10) begin
      if (write) begin
        expected = model.counter(a, 1'b1);
        model.clear_counter(a);
      end
      else
        expected = model.counter(a, 1'b0);
    end
    else if (a == 11)
      expected = entries;
    else
      expected = 0;
    if (seen !== expected[31:0])
      fail($sformatf("register %0d %s: rp_rdata %0d, expected %0d", a, write ? "write" : "read", seen, expected[31:0]));
  endfunction

  // ---------------------------------------------------------------- one cycle

  function automatic void tick();
    int          n;
    logic [7:0]  valid_seen;
    logic [8*UOP_BITS-1:0] bus_seen;
    logic        ready_seen;
    logic        ack_seen;
    int          issued[CLUSTERS];
    int          wb_shown[$];
    wiq_group    transfer;

    n          = cycle;
    valid_seen = iss_valid;
    bus_seen   = iss_uop;
    ready_seen = dec_ready;
    ack_seen   = rp_ack;

    // outputs in reset, held low from the assertion of rst_n
    if (reset_active) begin
      if (ready_seen !== 1'b0 || ack_seen !== 1'b0)
        fail("dec_ready or rp_ack high while rst_n is low");
      if (valid_seen !== 8'h00)
        fail("iss_valid high while rst_n is low");
    end

    // The synchronizer releases after the second edge with rst_n high, and the top's logic
    // waits two edges more for the partitions' registered copies, so rp_ack, dec_ready and
    // iss_valid stay low up to the fifth edge.
    if (!reset_active && n - reset_release < RESET_PORT_EDGE && ack_seen !== 1'b0)
      fail($sformatf("rp_ack high %0d edges after rst_n rose, before the port left reset", n - reset_release));
    if (!reset_active && n - reset_release < RESET_READY_EDGE && (ready_seen !== 1'b0 || valid_seen !== 8'h00))
      fail($sformatf("dec_ready or iss_valid high %0d edges after rst_n rose, before the clk domain left reset",
                     n - reset_release));
    if (!reset_active && n - reset_release == RESET_READY_EDGE && test_mode === 1'b0 && ready_seen !== 1'b1)
      fail($sformatf("dec_ready low %0d edges after rst_n rose, with the queue empty after reset", RESET_READY_EDGE));

    check_issue(n, valid_seen, bus_seen, issued);
    compare_model(n, valid_seen, bus_seen);
    model.take_issue(n, issued);
    if (model_check && model.occupancy_bad())
      fail("more micro-ops shown than steered to a cluster");

    // register port access in cycle n-1
    if (ack_seen === 1'b1 && ack_last === 1'b0) begin
      if (rp_ack_rises > 1) begin
        rp_acked_again++;
        if (rp_rdata !== rp_served_data)
          fail($sformatf("rp_rdata %0d when the request served before the reset is acknowledged again, the access gave %0d",
                         rp_rdata, rp_served_data));
      end
      else
        register_access(n, rp_served_write, rp_served_address, rp_served_wdata, rp_rdata);
    end
    if (ack_seen !== ack_last && ack_seen !== 1'b0 && ack_seen !== 1'b1 && !reset_active)
      fail("rp_ack unknown");
    ack_last = ack_seen;

    // execution clusters
    drive_wb(n, wb_shown);
    if (wb_random_lanes > 0 && (reset_active || n <= reset_release + 10))
      for (int l = 0; l < 8; l++)
        if (!wb_valid[l] && rng.chance(wb_random_lanes)) begin
          wb_valid[l] = 1'b1;
          wb_shown.push_back(int'(wb_tag[TAG_BITS*l +: TAG_BITS]));
        end

    // decode
    free_retired(n);
    if (!offer_busy) begin
      if (pending.size() == 0 && traffic_groups > 0) begin
        traffic_groups--;
        pending.push_back(traffic == 1 ? workload_group() : random_group());
      end
      if (pending.size() > 0) begin
        if (pending[0].gap > 0)
          pending[0].gap--;
        else if (tags_needed(pending[0]) > free_tags.size())
          tag_stalls++;
        else begin
          offer      = rename(pending.pop_front(), n);
          offer_busy = 1'b1;
        end
      end
    end
    if (offer_busy) begin
      dec_valid      = 1'b1;
      dec_slot_valid = offer.valid;
      for (int s = 0; s < SLOTS; s++)
        dec_uop[UOP_BITS*s +: UOP_BITS] = offer.uop[s];
    end
    else begin
      dec_valid      = 1'b0;
      dec_slot_valid = 6'(rng.word());
      for (int s = 0; s < SLOTS; s++)
        dec_uop[UOP_BITS*s +: UOP_BITS] = random_uop();
    end
    if (reset_request)
      dec_valid = 1'b0;
    transfer = null;
    if (dec_valid && ready_seen === 1'b1) begin
      transfer   = offer;
      offer_busy = 1'b0;
      transfers_total++;
      last_issue_cycle = n;
      for (int s = 0; s < SLOTS; s++)
        if (offer.valid[s]) begin
          rec_xfer[uop_id(offer.uop[s])] = n;
          uops_total++;
          if (measuring)
            measure_uops++;
        end
      if (model.queue_held() > QUEUE_DEPTH)
        fail($sformatf("dec_ready high with %0d groups already held", model.queue_held()));
    end
    else if (ready_seen !== 1'b1 && ready_seen !== 1'b0 && !reset_active)
      fail("dec_ready unknown");
    if (measuring)
      measure_cycles++;

    // flush
    flush = flush_request;
    flush_request = 1'b0;
    if (flush) begin
      flush_last = n;
      note_flush_stages();
      decode_reset();
      begin
        writeback_t keep[$];
        foreach (wb_list[i])
          if (wb_list[i].due <= n + 2)
            keep.push_back(wb_list[i]);
        wb_list = keep;
      end
    end
    if (n == flush_last + 3) begin
      for (int id = dead_scan_from; id < epoch_first_id; id++)
        if (rec_shown[id] < 0)
          rec_dead[id] = 1'b1;
      dead_scan_from = epoch_first_id;
    end

    // reference model, in reset up to the fourth edge after rst_n rises
    if (reset_active || n - reset_release < RESET_PORT_EDGE)
      model.reset();
    else begin
      model.cycle(n, transfer, wb_shown, flush);
      if (model.committed_now != null)
        for (int s = 0; s < SLOTS; s++)
          if (model.committed_now.valid[s])
            rec_cluster[uop_id(model.committed_now.uop[s])] = model.committed_now.cluster[s];
      if (model.held_now && hold_report > 0) begin
        hold_report--;
        $display("hold cycle %0d: allocation %0d %0d %0d %0d, window %0d %0d %0d %0d, buffer %0d %0d %0d %0d",
                 n, model.occupancy[0], model.occupancy[1], model.occupancy[2], model.occupancy[3],
                 model.part[0].window.size(), model.part[1].window.size(),
                 model.part[2].window.size(), model.part[3].window.size(),
                 model.part[0].buffer.size(), model.part[1].buffer.size(),
                 model.part[2].buffer.size(), model.part[3].buffer.size());
      end
    end
  endfunction

  function automatic void note_flush_stages();
    if (model.queue.size() > 0)             flush_stages |= 1 << 0;
    if (model.q0 != null)                   flush_stages |= 1 << 1;
    if (model.q1 != null)                   flush_stages |= 1 << 2;
    if (model.q2 != null)                   flush_stages |= 1 << 3;
    if (model.skid != null)                 flush_stages |= 1 << 4;
    if (model.arrival[(cycle - 1) & 7] != null) flush_stages |= 1 << 5;
    foreach (model.part[k]) begin
      if (model.part[k].buffer.size() > 0)  flush_stages |= 1 << 6;
      if (model.part[k].window.size() > 0)  flush_stages |= 1 << 7;
      if (model.grant_valid[(cycle - 1) & 7][k][0]) flush_stages |= 1 << 8;
    end
  endfunction

  // ---------------------------------------------------------------- cycle helpers

  // The only caller of tick, so that the simulator builds it once
  bit   ticking;
  event tick_done;

  always @(negedge clk)
    if (ticking) begin
      tick();
      ->tick_done;
    end

  task automatic next_cycle();
    @(tick_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) next_cycle();
  endtask

  function automatic bit all_shown();
    return live_count == 0;
  endfunction

  // Wait until decode has nothing left and every micro-op was shown
  task automatic drain(int limit);
    int start;
    start = cycle;
    while (pending.size() > 0 || offer_busy || traffic_groups > 0 || !all_shown() || !model.idle()) begin
      next_cycle();
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        return;
      end
    end
    run_cycles(4);
    foreach (model.occupancy[k])
      if (model.occupancy[k] != 0)
        fail($sformatf("occupancy of cluster %0d is %0d after the drain", k, model.occupancy[k]));
  endtask

  task automatic wait_offers(int limit);
    int start;
    start = cycle;
    while (pending.size() > 0 || offer_busy || traffic_groups > 0) begin
      next_cycle();
      if (cycle - start > limit) begin
        fail("decode could not send its groups");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------- resets

  bit reset_request;
  bit scan_loaded;

  // rst_n alone: asserted inside a cycle with nothing offered, released inside a later one
  task automatic apply_rst(int length);

    // A scan load leaves the outputs to its pattern, so the checks resume once the reset
    // has reached the partitions' registered copies.
    if (scan_loaded) begin
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      scan_loaded = 1'b0;
      ticking     = 1'b1;
    end
    reset_request = 1'b1;
    next_cycle();
    reset_request = 1'b0;
    #(rng.range(50, 400) / 1000.0 * period_ns);
    assert_rst();
    run_cycles(length);
    #(rng.range(50, 400) / 1000.0 * period_ns);
    release_rst();
  endtask

  // Every micro-op not yet shown is lost at the assertion, and decode starts again with the
  // tags that the register map holds
  function automatic void assert_rst();
    rst_n        = 1'b0;
    reset_active = 1'b1;
    for (int id = dead_scan_from; id < rec_bits.size(); id++)
      if (rec_shown[id] < 0)
        rec_dead[id] = 1'b1;
    decode_reset();
    dead_scan_from = rec_bits.size();
    wb_list.delete();
    foreach (thr_shadow[k]) thr_shadow[k] = entries;
    model.reset();
  endfunction

  function automatic void release_rst();
    rst_n         = 1'b1;
    reset_active  = 1'b0;
    reset_release = cycle;
  endfunction

  // ---------------------------------------------------------------- register port timing

  // rp_ack changes at the second rising clk edge after the edge that first samples a change
  // of rp_req: two synchronizer flops, then the access cycle. This holds for a request and
  // for its release while the port is out of reset.
  //
  // A request that reset kept from its access, or that was first sampled high before the
  // third edge after rst_n rose, is accessed in the cycle that ends at the fifth edge. It is
  // timed as if rp_req had been first sampled high at the third. A request served before
  // the reset and still high at the third edge is acknowledged again at the fifth, with no
  // access.
  // Both follow the assertion of rst_n itself, so that a pulse that no edge samples counts
  // as a reset.
  localparam int RP_ACK_EDGE = 2;

  real  rp_edge_time;
  int   rp_edges;
  int   rp_open_edges;
  logic rp_level;
  int   rp_change_edge;
  bit   rp_change_timed;
  int   rp_timed;
  int   rp_timed_edge;
  bit   rp_reset_wait;
  bit   rp_reset_counted;
  int   rp_reset_timed;
  bit   rp_again_due;
  bit   rp_again_check;
  bit   rp_held_at_request_edge;
  int   rp_late_again;

  always @(posedge clk) begin
    rp_edge_time  = $realtime;
    rp_edges++;
    rp_open_edges = rst_n === 1'b1 ? rp_open_edges + 1 : 0;
    if (rp_req !== rp_level) begin
      rp_level         = rp_req;
      rp_change_edge   = rp_edges;
      rp_change_timed  = ticking && rp_open_edges >= (rp_req === 1'b1 ? RESET_REQUEST_EDGE : RESET_PORT_EDGE);
      rp_reset_wait    = ticking && rp_req === 1'b1 && rp_open_edges < RESET_REQUEST_EDGE;
      rp_reset_counted = 1'b0;
      rp_again_due     = 1'b0;
    end
    else if (rp_reset_wait && rp_open_edges == RESET_REQUEST_EDGE) begin
      rp_change_edge   = rp_edges;
      rp_change_timed  = 1'b1;
      rp_reset_wait    = 1'b0;
      rp_reset_counted = 1'b1;
    end
    if (rp_open_edges == RESET_REQUEST_EDGE)
      rp_held_at_request_edge = rp_req === 1'b1;
    if (rp_again_due && rp_open_edges == RESET_PORT_EDGE) begin
      rp_again_due   = 1'b0;
      rp_again_check = 1'b1;
    end
  end

  // rp_ack is forced low at once, so a request not yet acknowledged waits for the end of
  // the reset and one already served expects its acknowledge back
  always @(negedge rst_n)
    if (ticking) begin
      if (rp_level === 1'b1) begin
        if (rp_reset_wait || (rp_change_timed && rp_edges - rp_change_edge < RP_ACK_EDGE))
          rp_reset_wait = 1'b1;
        else
          rp_again_due = 1'b1;
      end
      rp_change_timed = 1'b0;
      rp_again_check  = 1'b0;
      rp_open_edges   = 0;
    end

  always @(negedge clk) begin
    int after;
    after = rp_edges - rp_change_edge;
    if (rp_change_timed && after < RP_ACK_EDGE && rp_ack !== !rp_level)
      fail($sformatf("rp_ack %s at edge %0d after rp_req was first sampled %s%s, expected at edge %0d",
                     rp_level ? "rose" : "fell", after, rp_level ? "high" : "low",
                     rp_reset_counted ? " or the third edge after rst_n rose" : "", RP_ACK_EDGE));
    if (rp_change_timed && after == RP_ACK_EDGE) begin
      if (rp_ack !== rp_level)
        fail($sformatf("rp_ack still %b at edge %0d after rp_req was first sampled %s%s",
                       rp_ack, RP_ACK_EDGE, rp_level ? "high" : "low",
                       rp_reset_counted ? " or the third edge after rst_n rose" : ""));
      else if (rp_level) begin
        rp_timed++;
        rp_timed_edge = rp_change_edge;
        if (rp_reset_counted)
          rp_reset_timed++;
      end
    end
    if (rp_again_check) begin
      rp_again_check = 1'b0;
      if (rp_ack !== 1'b1)
        fail($sformatf("rp_ack %b at edge %0d after rst_n rose, with rp_req still high from a request served before the reset",
                       rp_ack, RESET_PORT_EDGE));
    end
  end

  // Every rise of rp_ack answers the request that rp_req holds. A second rise for one
  // request comes only after a reset, and the tick then expects the read data of the access
  // that was made. The request is taken at the rise, because the requester may set up its
  // next one as soon as it sees rp_ack.
  always @(posedge rp_req)
    rp_ack_rises = 0;

  always @(posedge rp_ack)
    if (ticking) begin
      rp_ack_rises++;
      // The one rise allowed with rp_req low is the acknowledge given again at the fifth
      // edge after rst_n rose, for a request that rp_req still held at the third.
      if (rp_req !== 1'b1 && rp_open_edges == RESET_PORT_EDGE && rp_held_at_request_edge)
        rp_late_again++;
      else if (rp_req !== 1'b1)
        fail("rp_ack rose while rp_req was low");
      if (rp_ack_rises == 1) begin
        rp_served_write   = rp_write;
        rp_served_address = rp_addr;
        rp_served_wdata   = rp_wdata;
        #(0.001);
        rp_served_data = rp_rdata;
      end
    end

  // dec_ready, rp_ack and iss_valid fall with rst_n in functional mode. They are judged 1 ps
  // after the settle time that +reset_output_settle_ns gives (0 by default, for the RTL), and
  // must not have changed in that last 1 ps. A netlist read with flop models that carry a
  // clock-to-output delay passes the synchronizer's clear to the outputs that much later than
  // the assertion, so its runs give a settle time, and a clk edge may then fall before the
  // judgment.
  realtime output_change;
  realtime reset_output_settle = 0.0;

  initial begin
    real settle;
    if ($value$plusargs("reset_output_settle_ns=%f", settle))
      reset_output_settle = settle;
  end

  always @(dec_ready or rp_ack or iss_valid)
    output_change = $realtime;

  always @(negedge rst_n)
    if (ticking && test_mode === 1'b0) begin
      realtime asserted;
      asserted = $realtime;
      #(reset_output_settle);
      #(0.001);
      if (dec_ready !== 1'b0 || rp_ack !== 1'b0 || iss_valid !== 8'h00
          || output_change > asserted + reset_output_settle)
        fail($sformatf("dec_ready %b, rp_ack %b, iss_valid %h at the assertion of rst_n, expected all low",
                       dec_ready, rp_ack, iss_valid));
    end

  // ---------------------------------------------------------------- register port driver

  int  rp_busy;

  function automatic real rp_skew();
    return rng.range(300, 7900) / 1000.0;
  endfunction

  // A change of rp_req is kept 20 ps clear of every rising clk edge, so that the edge that
  // first samples it is never a race.
  task automatic rp_delay(real delay);
    #(delay);
    if ($realtime - rp_edge_time < 0.02 || rp_edge_time + period_ns - $realtime < 0.02)
      #(0.05);
  endtask

  // lead sets the delay before rp_req rises, a random skew where it is negative
  task automatic rp_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] result,
                           input real lead = -1.0);
    rp_busy++;
    rp_write = write;
    rp_addr  = address;
    rp_wdata = data;
    rp_delay(lead < 0.0 ? rp_skew() : lead);
    rp_req = 1'b1;
    wait (rp_ack === 1'b1);
    result = rp_rdata;
    rp_delay(rp_skew());
    rp_req = 1'b0;
    wait (rp_ack === 1'b0);
    #(rp_skew());
    rp_busy--;
  endtask

  // Register access while the clock keeps ticking
  task automatic rp_run(input bit write, input int address, input logic [31:0] data, output logic [31:0] result,
                        input real lead = -1.0);
    logic [31:0] value;
    bit          done;
    done = 1'b0;
    fork
      begin
        rp_access(write, address, data, value, lead);
        done = 1'b1;
      end
    join_none
    while (!done) begin
      next_cycle();
      if (cycle > 2000000) break;
    end
    result = value;
  endtask

  // ---------------------------------------------------------------- TAP driver

  int tap_edge_cycle;

  task automatic tap_cycle(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    #(TCK_HALF_NS);
    out            = tdo;
    tck            = 1'b1;
    tap_edge_cycle = cycle;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_idle(int count);
    bit out;
    repeat (count) tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset_by_pin();
    bit out;
    trst_n = 1'b0;
    #(3.0 * TCK_HALF_NS);
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // Five cycles with tms high reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    bit out;
    repeat (5) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // Instruction scan from Run-Test/Idle back to it. With no bits the scan goes from
  // Capture-IR through Exit1-IR to Update-IR, and a pause after bit pause_after takes
  // Pause-IR and Exit2-IR as tap_dr does.
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured, input int bits = 4,
                        input int pause_after = -1);
    bit out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(bits == 0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1 || i == pause_after, code[i], out);
      captured[i] = out;
      if (i == pause_after) begin
        repeat (2) tap_cycle(1'b0, 1'b0, out);
        tap_cycle(1'b1, 1'b0, out);
        if (i != bits - 1)
          tap_cycle(1'b0, 1'b0, out);
      end
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // Data register scan from Run-Test/Idle back to it. With no bits the scan goes from
  // Capture-DR through Exit1-DR to Update-DR. A pause after bit pause_after stays
  // pause_length cycles in Pause-DR and goes on through Exit2-DR, back to Shift-DR or, after
  // the last bit, to Update-DR. With in_update the scan stops in Update-DR, so that the
  // next one goes from there straight to Select-DR-Scan.
  task automatic tap_dr(input int bits, input logic [63:0] data, output logic [63:0] result,
                        input int pause_after = -1, input int pause_length = 2, input bit in_update = 1'b0);
    bit out;
    result = '0;
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    if (bits == 0)
      tap_cycle(1'b1, 1'b0, out);
    else
      tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1 || i == pause_after, data[i], out);
      result[i] = out;
      if (i == pause_after) begin
        repeat (pause_length) tap_cycle(1'b0, 1'b0, out);
        tap_cycle(1'b1, 1'b0, out);
        if (i != bits - 1)
          tap_cycle(1'b0, 1'b0, out);
      end
    end
    tap_cycle(1'b1, 1'b0, out);
    if (!in_update)
      tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_check_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // version field of the last IDCODE read
  logic [3:0] idcode_version;

  task automatic tap_check_idcode();
    logic [63:0] result;
    tap_dr(32, 64'h0, result);
    idcode_version = result[31:28];
    if (result[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h, expected %h", result[31:0], IDCODE_VALUE));
  endtask

  // BIST procedure of each IDCODE version: release 1.0's for version 1, release 1.1's for
  // versions 2, 3 and 4 (releases 1.1, 2.0 and 3.0). A part with any other version is refused.
  typedef enum {PROCEDURE_NONE, PROCEDURE_1_0, PROCEDURE_1_1} procedure_t;

  function automatic procedure_t bist_procedure(logic [3:0] version);
    case (version)
      4'd1:             return PROCEDURE_1_0;
      4'd2, 4'd3, 4'd4: return PROCEDURE_1_1;
      default:          return PROCEDURE_NONE;
    endcase
  endfunction

  task automatic tap_check_bypass();
    logic [63:0] pattern;
    logic [63:0] result;
    pattern = {rng.word(), rng.word()};
    tap_dr(40, pattern, result);
    if (result[0] !== 1'b0 || result[39:1] !== pattern[38:0])
      fail($sformatf("BYPASS shifts %h for %h", result[39:0], pattern[39:0]));
  endtask

  // MBIST status, {fail[27:0], done}
  task automatic tap_status(output logic [28:0] value);
    logic [63:0] result;
    tap_dr(29, 64'h0, result);
    value = result[28:0];
  endtask

  // One-bit MBIST_START scan: captures the start level and writes it
  task automatic tap_start_level(input bit level, output logic captured);
    logic [63:0] result;
    tap_dr(1, {63'b0, level}, result);
    captured = result[0];
  endtask

  task automatic tap_check_start_level(input bit expected, input string when);
    logic captured;
    tap_check_ir(CODE_MBIST_START);
    tap_start_level(expected, captured);
    if (captured !== expected)
      fail($sformatf("start level %b %s, expected %b", captured, when, expected));
  endtask

  // Poll done with one shift per capture under MBIST
  task automatic tap_mbist_wait(input int start_cycle, input int limit, output int done_cycle);
    bit out;
    done_cycle = -1;
    while (done_cycle < 0 && cycle - start_cycle < limit) begin
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      begin
        int captured;
        captured = tap_edge_cycle;
        tap_cycle(1'b1, 1'b0, out);
        if (out === 1'b1)
          done_cycle = captured;
      end
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
    end
  endtask

  // BIST start of release 1.1: version 2, 3 or 4 in IDCODE, rst_n so that a lost start reads
  // done at 0, then 0 and 1 into MBIST_START. It leaves MBIST selected for the polls.
  task automatic tap_bist_start(output int start_cycle);
    logic [28:0] value;
    logic        captured;
    tap_check_ir(CODE_IDCODE);
    tap_check_idcode();
    start_cycle = cycle;
    if (bist_procedure(idcode_version) != PROCEDURE_1_1) begin
      fail($sformatf("IDCODE version %0d: part refused by the release 1.1 BIST procedure", idcode_version));
      return;
    end
    apply_rst(6);
    tap_check_ir(CODE_MBIST);
    tap_status(value);
    if (value !== 29'h0)
      fail($sformatf("MBIST status %h after rst_n, expected done and fail bits clear", value));
    tap_check_ir(CODE_MBIST_START);
    tap_start_level(1'b0, captured);
    tap_start_level(1'b1, captured);
    start_cycle = cycle;
    if (captured !== 1'b0)
      fail($sformatf("start level %b after a write of 0", captured));
    tap_check_ir(CODE_MBIST);
  endtask

  // BIST by the procedure that the IDCODE version names. After scan test the done and fail
  // flops hold what the last pattern left, so a result counts only where done read low
  // after the start: release 1.1's procedure reads it after rst_n, and release 1.0's polls
  // must see it before they see done.
  task automatic tap_bist_by_version(output int start_cycle, output int done_cycle);
    logic [63:0] result;
    bit          low_seen;
    tap_check_ir(CODE_IDCODE);
    tap_check_idcode();
    start_cycle = cycle;
    done_cycle  = -1;
    case (bist_procedure(idcode_version))
      PROCEDURE_1_0: begin
        legacy_start(start_cycle);
        low_seen = 1'b0;
        while (done_cycle < 0 && cycle - start_cycle < BIST_LIMIT + 1000) begin
          tap_dr(29, 64'h1, result);
          if (result[0] === 1'b0)
            low_seen = 1'b1;
          else if (result[0] === 1'b1 && low_seen)
            done_cycle = cycle;
        end
        if (!low_seen)
          fail("the release 1.0 procedure never read done low after its start, so no BIST ran");
      end
      PROCEDURE_1_1: begin
        tap_bist_start(start_cycle);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
      end
      default:
        fail($sformatf("IDCODE version %0d names no BIST procedure: part refused", idcode_version));
    endcase
  endtask

  // ---------------------------------------------------------------- BIST start watch

  // After rst_n with no traffic dec_ready is high, and only an active BIST run takes it low
  bit idle_watch;
  bit bist_figure_shown;

  always @(negedge clk)
    if (ticking && idle_watch && dec_ready !== 1'b1) begin
      fail("dec_ready fell without traffic: a BIST run started");
      idle_watch = 1'b0;
    end

  task automatic watch_idle();
    int start;
    start = cycle;
    while (dec_ready !== 1'b1 && cycle - start < 50)
      @(negedge clk);
    if (dec_ready !== 1'b1)
      fail("dec_ready did not rise after rst_n");
    else
      idle_watch = 1'b1;
  endtask

  // ---------------------------------------------------------------- scan enable timing

  // The constraints time scan_en from its port as a multicycle path of nine clk periods, so
  // every change must fall in a clk cycle at least that long, as the shift clock's are.
  realtime clk_rise;
  bit      clk_risen;
  realtime scan_en_rise;
  bit      scan_en_pending;
  int      scan_en_changes;

  always @(posedge clk) begin
    if (scan_en_pending) begin
      scan_en_changes++;
      if ($realtime - scan_en_rise < SCAN_EN_CYCLE_NS)
        fail($sformatf("scan_en changed in a clk cycle of %0.4f ns, shorter than nine functional periods (%0.4f ns)",
                       $realtime - scan_en_rise, SCAN_EN_CYCLE_NS));
      scan_en_pending = 1'b0;
    end
    clk_rise  = $realtime;
    clk_risen = 1'b1;
  end

  always @(scan_en)
    if (clk_risen) begin
      scan_en_pending = 1'b1;
      scan_en_rise    = clk_rise;
    end

  // ---------------------------------------------------------------- run set-up

  task automatic bench_init();
    rst_n          = 1'b0;
    dec_valid      = 1'b0;
    dec_slot_valid = '0;
    dec_uop        = '0;
    wb_valid       = '0;
    wb_tag         = '0;
    flush          = 1'b0;
    rp_req         = 1'b0;
    rp_write       = 1'b0;
    rp_addr        = '0;
    rp_wdata       = '0;
    tck            = 1'b0;
    trst_n         = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    rp_busy        = 0;
    rp_edges       = 0;
    rp_edge_time   = 0.0;
    rp_level       = 1'b0;
    rp_change_edge = -10;
    rp_change_timed = 1'b0;
    rp_timed       = 0;
    rp_timed_edge  = -10;
    rp_reset_wait  = 1'b0;
    rp_reset_counted = 1'b0;
    rp_reset_timed = 0;
    rp_open_edges  = 0;
    rp_again_due   = 1'b0;
    rp_held_at_request_edge = 1'b0;
    rp_late_again  = 0;
    rp_again_check = 1'b0;
    output_change  = 0.0;
    ticking        = 1'b0;
    idle_watch     = 1'b0;
    scan_loaded    = 1'b0;
    scan_en_pending = 1'b0;
    scan_en_changes = 0;
    bist_figure_shown = 1'b0;
    reset_request  = 1'b0;
    offer_busy     = 1'b0;
    offer          = null;
    traffic        = 0;
    traffic_groups = 0;
    workload_pointer = 0;
    random_regs    = 16;
    random_base    = 0;
    slot_percent   = 80;
    dst_percent    = 85;
    src1_percent   = 70;
    src2_percent   = 40;
    gap_percent    = 0;
    empty_percent  = 2;
    wb_min         = 1;
    wb_max         = 6;
    wb_long_percent = 3;
    wb_long_min    = 20;
    wb_long_max    = 60;
    wb_random_lanes = 0;
    flush_last     = -100;
    flush_request  = 1'b0;
    reset_active   = 1'b1;
    reset_release  = -100;
    ack_last       = 1'b0;
    rp_ack_rises   = 0;
    rp_served_data = '0;
    rp_served_write   = 1'b0;
    rp_served_address = '0;
    rp_served_wdata   = '0;
    rp_acked_again = 0;
    model_check    = 1'b1;
    last_issue_cycle = 0;
    measuring      = 1'b0;
    measure_cycles = 0;
    measure_uops   = 0;
    measure_issued = 0;
    flush_stages   = 0;
    transfers_total = 0;
    uops_total     = 0;
    issued_total   = 0;
    hold_report    = 0;
    tag_stalls     = 0;
    tag_rotate     = 1'b0;
    stale_readers  = 0;
    foreach (distance_hits[d]) distance_hits[d] = 0;
    foreach (thr_shadow[k]) thr_shadow[k] = entries;
    decode_init();
  endtask

  // Both resets from power-up; outputs are judged only after reset has acted
  task automatic bench_reset();
    logic [31:0] value;
    #(3.3);
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    ticking      = 1'b1;
    reset_active = 1'b1;
    run_cycles(8);
    #(0.2 * period_ns);
    release_rst();
    rp_run(1'b0, 11, 32'h0, value);
    if (value !== 32'd24)
      fail($sformatf("parameters register reads %0d, the specification gives WINDOW_ENTRIES 24", value));
    if (value >= 24 && value <= 48 && value != entries) begin
      entries = int'(value);
      model   = new(entries);
      foreach (thr_shadow[k]) thr_shadow[k] = entries;
    end
  endtask

  // ---------------------------------------------------------------- watchdog

  int watchdog_cycles;

  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run %s stopped at cycle %0d", test_name, cycle);
        $finish;
      end
    end
  end

  // Progress: with micro-ops outstanding, something is sent or shown every few thousand cycles
  always @(posedge clk)
    if (!reset_active && live_count > (offer_busy ? $countones(offer.valid) : 0) && cycle - last_issue_cycle > 5000) begin
      $display("BENCH FAIL cycle %0d: nothing sent or shown for 5000 cycles with micro-ops outstanding", cycle);
      $finish;
    end

  // ---------------------------------------------------------------- test helpers

  int stat_follow1;
  int stat_follow2;
  int stat_neighbor;
  int stat_wrap;
  int stat_tie;
  int stat_least;

  // First record number that the next pushed description will take
  function automatic int next_id();
    int id;
    id = rec_bits.size();
    foreach (pending[i])
      id += $countones(pending[i].valid);
    return id;
  endfunction

  function automatic int push_group(group_desc_t d);
    int id;
    id = next_id();
    pending.push_back(d);
    return id;
  endfunction

  function automatic void expect_cluster(int id, int k, string what);
    if (rec_shown_cluster[id] != k)
      fail($sformatf("%s: micro-op %0d shown on cluster %0d, the rule gives %0d", what, id, rec_shown_cluster[id], k));
  endfunction

  task automatic set_threshold(int k, int value);
    logic [31:0] result;
    rp_run(1'b1, k, value, result);
  endtask

  task automatic set_thresholds(int value);
    for (int k = 0; k < CLUSTERS; k++)
      set_threshold(k, value);
  endtask

  function automatic void random_traffic(int groups, int regs, int base);
    traffic        = 2;
    traffic_groups = groups;
    random_regs    = regs;
    random_base    = base;
  endfunction

  // Commit statistics of the steering rule
  always @(negedge clk) begin
    #0.01;
    if (model != null && model.committed_now != null && !reset_active) begin
      wiq_group g;
      g = model.committed_now;
      for (int s = 0; s < SLOTS; s++) begin
        if (!g.valid[s])
          continue;
        if (g.follow[s] == 1) stat_follow1++;
        if (g.follow[s] == 2) stat_follow2++;
        if (g.neighbor[s]) stat_neighbor++;
        if (g.neighbor[s] && g.cluster[s] == 0) stat_wrap++;
        if (g.follow[s] == 0) stat_least++;
        if (g.follow[s] == 0 && g.tie && g.cluster[s] == 0) stat_tie++;
      end
      model.committed_now = null;
    end
  end

  // ---------------------------------------------------------------- workload

  // r = r + 1 over all 64 registers, six a cycle, every register live
  task automatic test_workload();
    int warm;
    int length;
    int full_cycles;
    real rate;
    real issue_rate;
    warm   = 400;
    length = 6000;
    void'($value$plusargs("cycles=%d", length));
    wb_min          = 1;
    wb_max          = 3;
    wb_long_percent = 1;
    wb_long_min     = 10;
    wb_long_max     = 30;
    traffic         = 1;
    traffic_groups  = 1 << 30;
    run_cycles(warm);
    measuring   = 1'b1;
    full_cycles = 0;
    repeat (length) begin
      next_cycle();
      foreach (model.occupancy[k])
        if (model.occupancy[k] >= thr_shadow[k]) begin
          full_cycles++;
          break;
        end
    end
    measuring      = 1'b0;
    traffic_groups = 0;
    drain(4000);
    rate       = real'(measure_uops) / real'(measure_cycles);
    issue_rate = real'(measure_issued) / real'(measure_cycles);
    $display("workload: %0d cycles measured, %0d with a window full, %0d micro-ops sent, %0d shown",
             measure_cycles, full_cycles, measure_uops, measure_issued);
    $display("FIGURE uops_per_cycle %0.3f", rate);
    $display("FIGURE issue_uops_per_cycle %0.3f", issue_rate);
    if (full_cycles > 0)
      fail($sformatf("a window was full in %0d measured cycles", full_cycles));
    if (rate < 6.0)
      fail($sformatf("sustained rate %0.3f micro-ops a cycle, the specification states six", rate));
    if (issue_rate < 5.95)
      fail($sformatf("issue rate %0.3f micro-ops a cycle does not follow the sent rate", issue_rate));
  endtask

  // ---------------------------------------------------------------- BIST through the TAP

  bit tap_done;
  int bist_start;
  int bist_done;

  task automatic bist_sequence(output int cycles);
    logic [28:0] value;
    tap_reset_by_pin();
    tap_check_idcode();
    tap_check_ir(CODE_IDCODE);
    tap_check_idcode();
    tap_check_ir(CODE_BYPASS);
    tap_check_bypass();
    tap_check_ir(4'b0101);
    tap_check_bypass();
    tap_check_ir(CODE_MBIST);
    tap_status(value);
    if (value !== 29'h0)
      fail($sformatf("MBIST register reads %h before a run", value));
    tap_bist_start(bist_start);
    tap_mbist_wait(bist_start, BIST_LIMIT + 1000, bist_done);
    tap_status(value);
    if (bist_done < 0)
      fail("BIST done not seen");
    if (value[0] !== 1'b1)
      fail("BIST done bit low in the final read");
    if (value[28:1] !== 28'h0)
      fail($sformatf("BIST fail bits %h", value[28:1]));
    cycles = bist_done < 0 ? -1 : bist_done - bist_start;
  endtask

  task automatic test_bist();
    int cycles;
    int offered;
    tap_done = 1'b0;
    fork
      begin
        bist_sequence(cycles);
        tap_done = 1'b1;
      end
    join_none

    // a group offered during BIST must not be taken
    offered = 0;
    while (!tap_done) begin
      next_cycle();
      if (bist_start > 0 && cycle > bist_start + 8) begin
        if (dec_ready !== 1'b0)
          fail("dec_ready high while BIST is active");
        if (iss_valid !== 8'h00)
          fail("iss_valid high while BIST is active");
        if (offered == 0) begin
          group_desc_t d;
          d = empty_group();
          put_slot(d, 0, 1, 2, 3);
          void'(push_group(d));
          offered = 1;
        end
      end
    end
    if (cycles >= 0) begin
      $display("FIGURE bist_cycles %0d", cycles);
      bist_figure_shown = 1'b1;
    end
    if (cycles < 0 || cycles > BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));

    // A March C- pass over the 64-word payload SRAMs takes about 650 cycles, so a much
    // shorter one has left out elements
    if (cycles >= 0 && cycles < BIST_SHORTEST)
      fail($sformatf("BIST done after %0d cycles, too short for a full March C- pass", cycles));

    // functional again only after rst_n
    run_cycles(50);
    if (dec_ready !== 1'b0)
      fail("dec_ready high after BIST without rst_n");
    apply_rst(6);
    random_traffic(60, 16, 0);
    drain(3000);
  endtask

  // ---------------------------------------------------------------- BIST against a faulty SRAM

  localparam int QUEUE_SRAMS = 12;
  localparam int ALL_SRAMS   = 28;

  // SRAM model of each fail bit, numbered as in the specification
  function automatic string sram_path(int index);
    if (index < QUEUE_SRAMS)
      return $sformatf("winslow_iq_tb.dut.u_queue.g_bank[%0d].u_sram.u_memory", index);
    return $sformatf("winslow_iq_tb.dut.u_cluster%0d.u_issue.g_column[%0d].u_payload.u_memory",
                     (index - QUEUE_SRAMS) / COLUMNS, (index - QUEUE_SRAMS) % COLUMNS);
  endfunction

  // Fail bits that the SRAM models' stuck-at fault gives, clear without +sram_fault
  function automatic logic [27:0] fault_bits(output string target);
    logic [27:0] expected;
    expected = '0;
    target   = "";
    void'($value$plusargs("sram_fault=%s", target));
    for (int i = 0; i < ALL_SRAMS; i++)
      if (target.len() > 0 && path_contains(sram_path(i), target))
        expected[i] = 1'b1;
    return expected;
  endfunction

  // The SRAM models take a stuck-at fault where +sram_fault names part of their path.
  // Every other macro must pass and the run must finish within the limit.
  task automatic test_bist_fault();
    string       target;
    logic [27:0] expected;
    logic [28:0] value;
    int          start_cycle;
    int          done_cycle;
    int          cycles;
    expected = fault_bits(target);
    if (expected == '0) begin
      fail($sformatf("+sram_fault=%s names no SRAM", target));
      return;
    end

    tap_done = 1'b0;
    fork
      begin
        tap_reset_by_pin();
        tap_check_ir(CODE_MBIST);
        tap_status(value);
        if (value !== 29'h0)
          fail($sformatf("MBIST register reads %h before a run", value));
        tap_bist_start(start_cycle);

        // read while the run goes on, after the controllers have met the fault
        tap_idle(4);
        tap_status(value);
        if (value[0] !== 1'b0)
          fail($sformatf("BIST done %0d cycles after the start, too early for a full pass", cycle - start_cycle));
        else if (value[28:1] !== 28'h0)
          fail($sformatf("fail bits %h read before done", value[28:1]));

        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
        tap_status(value);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done)
      next_cycle();

    cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
    $display("bist_fault: %s, fail bits %h, expected %h, done seen %0d cycles after the start",
             target, value[28:1], expected, cycles);
    if (cycles < 0 || cycles > BIST_LIMIT)
      fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));
    if (value[0] !== 1'b1)
      fail("BIST done bit low in the final read");
    else if (value[28:1] !== expected)
      fail($sformatf("BIST fail bits %h, expected %h for the fault in %s", value[28:1], expected, target));
  endtask

  // ---------------------------------------------------------------- BIST status reads

  // Status reads of every length, none of which writes the start level. With a failing
  // queue SRAM 0 a release 1.0 TAP restarts BIST from such a read.
  task automatic test_tap_status();
    string       target;
    logic [27:0] expected;
    logic [28:0] status;
    logic [28:0] value;
    logic [63:0] result;
    int          start_cycle;
    int          done_cycle;
    int          lengths[6] = '{0, 1, 2, 28, 29, 30};
    expected = fault_bits(target);
    status   = {expected, 1'b1};
    if (!expected[0])
      fail($sformatf("+sram_fault=%s does not fault queue SRAM 0", target));

    tap_done = 1'b0;
    fork
      begin
        // A version 1 part runs release 1.0's procedure, whose full reads keep bit 0 at 1,
        // so that the short reads below meet that TAP's restart from a status read.
        tap_reset_by_pin();
        tap_bist_by_version(start_cycle, done_cycle);
        if (done_cycle < 0)
          fail("BIST done not seen");
        tap_status(value);
        if (value !== status)
          fail($sformatf("MBIST status %h at done, expected %h", value, status));

        // Ones go in, and zeros in the full read that checks each one, so that a design
        // that wrote the start level from a status read would raise it and restart BIST.
        foreach (lengths[i]) begin
          int bits;
          bit held;
          bits = lengths[i];
          held = value === status;
          tap_dr(bits, '1, result);
          for (int b = 0; b < bits; b++)
            if (result[b] !== (b < 29 ? status[b] : 1'b1))
              fail($sformatf("status read of %0d bits shifts out %b at bit %0d", bits, result[b], b));
          tap_idle(8);
          tap_status(value);
          if (value !== status && held)
            fail($sformatf("status read of %0d bits lost the BIST result: MBIST status %h after it, expected %h%s",
                           bits, value, status, value[0] === 1'b0 ? ", BIST restarted" : ""));
          else if (value !== status)
            fail($sformatf("MBIST status %h after a read of %0d bits, expected %h", value, bits, status));

          // a run that the read started is waited out, so that the next read meets a result
          start_cycle = cycle;
          while (value[0] !== 1'b1 && cycle - start_cycle < BIST_LIMIT + 1000)
            tap_status(value);
        end

        tap_dr(29, '1, result, 11);
        if (result[28:0] !== status)
          fail($sformatf("status read through Pause-DR shifts out %h, expected %h", result[28:0], status));

        // kept over a full BIST time
        tap_idle(int'(BIST_LIMIT * period_ns / (2.0 * TCK_HALF_NS)));
        tap_status(value);
        if (value !== status)
          fail($sformatf("MBIST status %h a BIST time after the reads, expected %h", value, status));
        tap_check_start_level(1'b1, "after the status reads");
        tap_check_ir(CODE_MBIST);
        tap_status(value);
        if (value !== status)
          fail($sformatf("MBIST status %h at the end, expected %h", value, status));
        $display("tap_status: done and fail bits %h kept over reads of 0, 1, 2, 28, 29 and 30 bits and through Pause-DR",
                 value[28:1]);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done)
      next_cycle();
  endtask

  // ---------------------------------------------------------------- BIST start

  task automatic test_tap_start();
    string       target;
    logic [27:0] expected;
    logic [28:0] value;
    logic [63:0] result;
    logic [63:0] pattern;
    logic        captured;
    int          start_cycle;
    int          done_cycle;
    int          cycles;
    expected = fault_bits(target);

    tap_done = 1'b0;
    fork
      begin
        // the procedure of release 1.1
        tap_reset_by_pin();
        tap_bist_start(start_cycle);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
        cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
        if (cycles >= 0 && !bist_figure_shown)
          $display("FIGURE bist_cycles %0d", cycles);
        if (cycles < 0 || cycles > BIST_LIMIT)
          fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));
        if (cycles >= 0 && cycles < BIST_SHORTEST)
          fail($sformatf("BIST done after %0d cycles, too short for a full March C- pass", cycles));
        tap_status(value);
        if (value !== {expected, 1'b1})
          fail($sformatf("MBIST status %h after the run, expected %h", value, {expected, 1'b1}));

        // An access that shifts no bit rewrites the level that it captured
        tap_check_ir(CODE_MBIST_START);
        tap_dr(0, '0, result);
        tap_check_start_level(1'b1, "after a zero-shift access with the level high");
        tap_check_ir(CODE_MBIST);
        tap_status(value);
        if (value !== {expected, 1'b1})
          fail($sformatf("MBIST status %h after a zero-shift access, expected %h", value, {expected, 1'b1}));

        // the same with the level low starts nothing
        apply_rst(6);
        tap_check_ir(CODE_MBIST_START);
        tap_start_level(1'b0, captured);
        if (captured !== 1'b1)
          fail("start level lost over rst_n, which the TAP keeps");
        watch_idle();
        tap_dr(0, '0, result);
        tap_idle(12);
        tap_check_start_level(1'b0, "after a zero-shift access with the level low");

        // A 29-bit write leaves the level at its last bit. The 1.0 value 1 starts nothing.
        tap_check_ir(CODE_MBIST_START);
        pattern = 64'h1;
        tap_dr(29, pattern, result);
        if (result[0] !== 1'b0 || result[28:1] !== pattern[27:0])
          fail($sformatf("29-bit MBIST_START scan shifts out %h for %h", result[28:0], pattern[28:0]));
        tap_idle(12);
        tap_check_start_level(1'b0, "after a 29-bit write of 1");
        tap_check_ir(CODE_MBIST);
        tap_status(value);
        if (value !== 29'h0)
          fail($sformatf("MBIST status %h after a 29-bit write of 1, expected no run", value));
        idle_watch = 1'b0;

        tap_check_ir(CODE_MBIST_START);
        pattern = 64'h1000_0000;
        tap_dr(29, pattern, result);
        start_cycle = cycle;
        tap_check_ir(CODE_MBIST);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
        tap_status(value);
        if (done_cycle < 0 || value !== {expected, 1'b1})
          fail($sformatf("a 29-bit write with bit 28 set: done at %0d, status %h, expected %h",
                         done_cycle - start_cycle, value, {expected, 1'b1}));

        // A write of 0 that goes on from Update-DR straight to the next scan, which captures
        // it, and then a 1 held in Pause-DR for a BIST time. The level follows at Update-DR
        // only, so one full run starts after the scan ends through Exit2-DR.
        apply_rst(6);
        tap_check_ir(CODE_MBIST_START);
        tap_dr(1, 64'h0, result, -1, 2, 1'b1);
        tap_dr(1, 64'h1, result, 0, int'(BIST_LIMIT * period_ns / (2.0 * TCK_HALF_NS)));
        start_cycle = cycle;
        if (result[0] !== 1'b0)
          fail($sformatf("start level %b captured straight after a write of 0", result[0]));
        tap_check_ir(CODE_MBIST);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
        tap_status(value);
        if (done_cycle - start_cycle < BIST_SHORTEST || done_cycle - start_cycle > BIST_LIMIT
            || value !== {expected, 1'b1})
          fail($sformatf("a write of 1 through Pause-DR: done %0d cycles after Update-DR, status %h, expected a full pass and %h",
                         done_cycle < 0 ? -1 : done_cycle - start_cycle, value, {expected, 1'b1}));
        $display("tap_start: BIST in %0d cycles, none from zero-shift accesses, a 29-bit write takes bit 28", cycles);
        $display("tap_start: done %0d cycles after the Update-DR of a write held in Pause-DR", done_cycle - start_cycle);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done)
      next_cycle();
  endtask

  // ---------------------------------------------------------------- release 1.0 procedure

  // Ones into every chain with the bench's checks off, as the last scan pattern leaves
  // the flops. The RTL has no chains, so scan_out stays low there and the load is empty.
  // The count covers the longest chain that the specification allows (813 flops).
  localparam int SCAN_SHIFTS = 820;

  // The clock runs at the shift period from the cycle before scan_en rises to the cycle in
  // which it falls, because scan_en is timed as a multicycle path of nine clk periods.
  task automatic scan_load(output bit chained);
    real functional_ns;
    chained       = 1'b0;
    ticking       = 1'b0;
    functional_ns = period_ns;
    @(negedge clk);
    period_ns = SHIFT_PERIOD_NS;
    @(posedge clk);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '1;
    repeat (SCAN_SHIFTS) begin
      @(negedge clk);
      if (|scan_out === 1'b1)
        chained = 1'b1;
    end
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    period_ns   = functional_ns;
    scan_loaded = 1'b1;
  endtask

  // Release 1.0's program writes 0 and 1 with 29 bits under MBIST and polls with full reads
  task automatic legacy_start(output int start_cycle);
    logic [63:0] result;
    tap_check_ir(CODE_MBIST);
    tap_dr(29, 64'h0, result);
    tap_dr(29, 64'h1, result);
    start_cycle = cycle;
  endtask

  task automatic test_tap_legacy();
    string       target;
    logic [27:0] expected;
    logic [28:0] value;
    logic [63:0] result;
    int          start_cycle;
    int          done_cycle;
    int          cycles;
    bit          chained;
    expected = fault_bits(target);

    tap_done = 1'b0;
    fork
      begin
        // after rst_n the 1.0 program starts nothing and reads done 0
        tap_reset_by_pin();
        apply_rst(6);
        watch_idle();
        legacy_start(start_cycle);
        value = '0;
        while (value === 29'h0 && cycle - start_cycle < BIST_LIMIT + 1000) begin
          tap_dr(29, 64'h1, result);
          value = result[28:0];
        end
        if (value !== 29'h0)
          fail($sformatf("release 1.0 program read MBIST status %h, expected no run", value));
        tap_check_start_level(1'b0, "after the release 1.0 program");
        idle_watch = 1'b0;

        // A real run leaves its result, and the scan load its pattern where there are chains
        tap_bist_start(start_cycle);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
        scan_load(chained);
        legacy_start(start_cycle);
        tap_status(value);
        $display("tap_legacy: %s, release 1.0 program then reads done %b, fail bits %h",
                 chained ? "ones shifted into the chains" : "no chain in the design, result of the last run kept",
                 value[0], value[28:1]);

        // The procedure that the IDCODE version names takes the part from the scan load to
        // the result of a full run
        tap_bist_by_version(start_cycle, done_cycle);
        cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
        tap_status(value);
        if (scan_loaded)
          apply_rst(6);
        if (cycles < BIST_SHORTEST || cycles > BIST_LIMIT)
          fail($sformatf("done seen %0d cycles after the start, expected a full pass within %0d", cycles, BIST_LIMIT));
        if (value !== {expected, 1'b1})
          fail($sformatf("MBIST status %h after the run, expected %h", value, {expected, 1'b1}));
        $display("tap_legacy: after the scan load, IDCODE version %0d selects the release %s procedure, done after %0d cycles with fail bits %h",
                 idcode_version, bist_procedure(idcode_version) == PROCEDURE_1_0 ? "1.0" : "1.1", cycles, value[28:1]);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done)
      next_cycle();
  endtask

  // ---------------------------------------------------------------- identification and TAP resets

  task automatic test_tap_idcode();
    string       target;
    logic [27:0] expected;
    logic [28:0] value;
    logic [3:0]  captured;
    int          start_cycle;
    int          done_cycle;
    int          reference;
    int          cycles;
    expected = fault_bits(target);

    tap_done = 1'b0;
    fork
      begin
        // IDCODE after the TAP reset and by its code, BYPASS on the 13 other codes
        tap_reset_by_pin();
        tap_check_idcode();
        tap_check_ir(CODE_IDCODE);
        tap_check_idcode();
        apply_rst(6);
        watch_idle();
        for (int code = 0; code < 16; code++)
          if (!(4'(code) inside {CODE_IDCODE, CODE_MBIST, CODE_MBIST_START})) begin
            tap_check_ir(4'(code));
            tap_check_bypass();
          end

        // An instruction scan that shifts nothing loads the captured 0001, IDCODE. Scans
        // paused in Pause-IR after their second bit and after their last load the code.
        tap_ir(4'b0000, captured, 0);
        tap_check_idcode();
        tap_ir(CODE_BYPASS, captured, 4, 1);
        if (captured !== 4'b0001)
          fail($sformatf("instruction register captured %b through Pause-IR, expected 0001", captured));
        tap_check_bypass();
        tap_ir(CODE_IDCODE, captured, 4, 3);
        if (captured !== 4'b0001)
          fail($sformatf("instruction register captured %b through Pause-IR, expected 0001", captured));
        tap_check_idcode();
        idle_watch = 1'b0;
        tap_check_start_level(1'b0, "after BYPASS scans");

        // A run with no TAP reset times the later ones. A restart at either reset would
        // bring done at least 300 cycles later than this.
        tap_bist_start(start_cycle);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
        reference = done_cycle - start_cycle;

        for (int pass = 0; pass < 2; pass++) begin
          bit by_pin;
          by_pin = pass == 0;
          tap_bist_start(start_cycle);
          tap_idle(8);
          if (by_pin)
            tap_reset_by_pin();
          else
            tap_reset_by_tms();
          tap_check_ir(CODE_MBIST);
          tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
          cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
          tap_status(value);
          if (cycles < 0 || cycles > reference + 150)
            fail($sformatf("done %0d cycles after the start with %s during the run, %0d without",
                           cycles, by_pin ? "trst_n" : "Test-Logic-Reset", reference));
          if (value !== {expected, 1'b1})
            fail($sformatf("MBIST status %h after %s during the run, expected %h",
                           value, by_pin ? "trst_n" : "Test-Logic-Reset", {expected, 1'b1}));
          tap_check_start_level(1'b0, by_pin ? "after trst_n" : "after Test-Logic-Reset");
        end
        $display("tap_idcode: done %0d cycles after the start without a TAP reset, %0d with the last", reference, cycles);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done)
      next_cycle();
  endtask

  // ---------------------------------------------------------------- flush

  task automatic flush_at(int delay);
    run_cycles(delay);
    flush_request = 1'b1;
    next_cycle();
  endtask

  task automatic test_flush();
    int rounds;
    rounds = 0;

    // full rate, flush at varied points, traffic continues from f+1
    wb_min = 1;
    wb_max = 12;
    wb_long_percent = 10;
    traffic        = 1;
    traffic_groups = 1 << 30;
    for (int i = 0; i < 8; i++)
      flush_at(rng.range(14, 60));

    // holds: low thresholds keep the queue, Q0 to Q2 and the skid register full
    set_thresholds(8);
    random_traffic(1 << 30, 6, 0);
    slot_percent = 100;
    src1_percent = 90;
    for (int i = 0; i < 8; i++)
      flush_at(rng.range(20, 70));

    // bursts to one cluster fill the dispatch buffer
    set_thresholds(entries);
    random_traffic(1 << 30, 3, 20);
    src1_percent = 100;
    dst_percent  = 100;
    for (int i = 0; i < 6; i++)
      flush_at(rng.range(10, 40));

    // two flushes in consecutive cycles, and a flush with no traffic
    flush_at(20);
    flush_at(0);
    traffic_groups = 0;
    drain(3000);
    flush_at(3);
    flush_at(5);

    // reuse of the discarded tags: the free list hands them out first
    random_traffic(300, 12, 0);
    slot_percent = 80;
    src1_percent = 70;
    dst_percent  = 85;
    run_cycles(30);
    flush_at(0);
    drain(4000);

    // occupancy is back at zero: a cluster takes exactly its threshold
    set_thresholds(6);
    begin
      group_desc_t d;
      d = empty_group();
      for (int s = 0; s < SLOTS; s++)
        put_slot(d, s, 40 + s, -1, -1);
      d.latency = 1'b1;
      void'(push_group(d));
    end
    drain(500);
    set_thresholds(entries);
    $display("flush: stages seen at a flush %9b (tags, window, buffer, group bus, skid, Q2, Q1, Q0, queue)", flush_stages[8:0]);
    if (flush_stages != 9'h1ff)
      fail($sformatf("flush not seen in every stage, mask %b", flush_stages));
  endtask

  // ---------------------------------------------------------------- resets

  task automatic test_resets();
    logic [31:0] value;
    logic [28:0] bist_value;
    int          done_cycle;
    int          start_cycle;
    int          first_ready;
    int          first_transfers;
    int          reset_timed;

    // trst_n alone in mid-traffic; IDCODE from the first TCK cycle after it
    random_traffic(1 << 30, 16, 0);
    run_cycles(100);
    tap_done = 1'b0;
    fork
      begin
        tap_reset_by_pin();
        tap_check_ir(4'b1111);
        #(27.3);
        trst_n = 1'b0;
        #(45.0);
        trst_n = 1'b1;
        tap_idle(1);
        tap_check_idcode();
        tap_check_ir(4'b1111);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) next_cycle();
    run_cycles(50);

    // rst_n alone in mid-traffic: a register write and a group wait through it
    $display("resets: rst_n in mid-traffic at cycle %0d", cycle);
    wb_random_lanes = 30;
    reset_timed     = rp_reset_timed;
    fork
      begin
        #(3.0 * period_ns + 0.37);
        rp_access(1'b1, 2, 32'd9, value);
      end
    join_none
    apply_rst(12);
    first_transfers = transfers_total;
    first_ready = -1;
    while (first_ready < 0) begin
      next_cycle();
      if (dec_ready === 1'b1)
        first_ready = cycle;
      if (cycle - reset_release > 50) begin
        fail("dec_ready did not rise after rst_n");
        break;
      end
    end
    $display("resets: dec_ready first high %0d edges after rst_n rose", first_ready - reset_release);
    if (first_ready - reset_release != RESET_READY_EDGE)
      fail($sformatf("dec_ready first high %0d edges after rst_n rose, expected at edge %0d",
                     first_ready - reset_release, RESET_READY_EDGE));
    if (transfers_total == first_transfers)
      fail("the group offered through rst_n was not taken in the first cycle with dec_ready high");
    while (rp_busy > 0) next_cycle();
    if (value !== 32'd9)
      fail($sformatf("threshold write during reset returned %0d", value));
    if (rp_reset_timed != reset_timed + 1)
      fail("the threshold write made during reset was not timed after the reset");
    rp_run(1'b0, 2, 0, value);
    rp_run(1'b0, 9, 0, value);
    wb_random_lanes = 0;

    // the TAP kept its instruction through rst_n
    tap_done = 1'b0;
    fork
      begin
        tap_check_bypass();
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) next_cycle();
    traffic_groups = 0;
    drain(3000);
    set_threshold(2, entries);

    // trst_n during a BIST run does not stop it; done stays readable
    $display("resets: trst_n during BIST at cycle %0d", cycle);
    tap_done = 1'b0;
    fork
      begin
        tap_bist_start(start_cycle);
        #(300.0);
        trst_n = 1'b0;
        #(60.0);
        trst_n = 1'b1;
        tap_idle(1);
        tap_check_ir(CODE_MBIST);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1500, done_cycle);
        tap_status(bist_value);
        if (done_cycle < 0 || bist_value[0] !== 1'b1 || bist_value[28:1] !== 28'h0)
          fail($sformatf("BIST after trst_n: done at %0d, register %h", done_cycle, bist_value));
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) next_cycle();
    apply_rst(6);
    run_cycles(10);

    // rst_n during a BIST run abandons it; a start level still high starts nothing
    $display("resets: rst_n during BIST at cycle %0d", cycle);
    tap_done = 1'b0;
    fork
      begin
        tap_bist_start(start_cycle);
        #(200.0);
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) next_cycle();
    apply_rst(8);
    tap_done = 1'b0;
    fork
      begin
        tap_status(bist_value);
        if (bist_value !== 29'h0)
          fail($sformatf("MBIST register %h after rst_n during a run", bist_value));
        #(2600.0);
        tap_status(bist_value);
        if (bist_value !== 29'h0)
          fail($sformatf("a start level left high started BIST again, register %h", bist_value));
        tap_bist_start(start_cycle);
        tap_mbist_wait(start_cycle, BIST_LIMIT + 1500, done_cycle);
        if (done_cycle < 0)
          fail("BIST did not run after MBIST_START was written 0 and then 1");
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) next_cycle();

    // rst_n after a finished run, start level still high: no new run, traffic flows
    $display("resets: rst_n after BIST at cycle %0d", cycle);
    apply_rst(6);
    tap_done = 1'b0;
    fork
      begin
        #(1500.0);
        tap_status(bist_value);
        if (bist_value !== 29'h0)
          fail($sformatf("a start level left high started BIST again after rst_n, register %h", bist_value));
        tap_done = 1'b1;
      end
    join_none
    while (!tap_done) next_cycle();
    if (dec_ready !== 1'b1)
      fail("dec_ready low after rst_n with the start level still high");
    random_traffic(80, 16, 0);
    drain(3000);

    test_reset_pulse();
    test_reset_regport();
    test_reset_assert();
  endtask

  // ---------------------------------------------------------------- resets at the ports

  // A pulse on rst_n that no clk edge samples resets the whole domain. Four groups make
  // one chain on r5 in cluster 0, issued one a cycle, and the pulse falls in its middle.
  task automatic test_reset_pulse();
    group_desc_t d;
    int          first;
    int          last_transfer;
    int          pulse_cycle;
    int          shown_before;
    int          id;
    int          start;
    logic [31:0] value;

    apply_rst(4);
    first = next_id();
    for (int g = 0; g < 4; g++) begin
      d = empty_group();
      for (int s = 0; s < SLOTS; s++)
        put_slot(d, s, 5, g == 0 && s == 0 ? -1 : 5, -1);
      void'(push_group(d));
    end
    wait_offers(100);
    last_transfer = rec_xfer[first + 4 * SLOTS - 1];
    if (last_transfer - rec_xfer[first] != 3)
      fail($sformatf("the four chained groups took %0d cycles to transfer, expected consecutive cycles",
                     last_transfer - rec_xfer[first] + 1));

    // 300 ps low, 300 ps after the edge that opens cycle p
    pulse_cycle = last_transfer + 10;
    while (cycle < pulse_cycle - 1)
      next_cycle();
    @(posedge clk);
    #(0.3);
    assert_rst();
    #(0.3);
    release_rst();
    shown_before = 0;
    for (int i = first; i < first + 4 * SLOTS; i++)
      if (rec_shown[i] >= 0) begin
        shown_before++;
        expect_cluster(i, 0, "chain on r5");
      end
    if (shown_before == 0 || shown_before == 4 * SLOTS)
      fail($sformatf("%0d of the chain's micro-ops shown before the pulse, expected some but not all", shown_before));

    // registers at their reset values
    run_cycles(60);
    for (int a = 0; a <= 10; a++) begin
      rp_run(1'b0, a, 0, value);
      if (value !== (a < CLUSTERS ? entries : 0))
        fail($sformatf("register %0d reads %0d after the pulse, reset value %0d", a, value, a < CLUSTERS ? entries : 0));
    end

    // an independent micro-op goes through the whole pipeline
    d = empty_group();
    put_slot(d, 0, 40, -1, -1);
    id = push_group(d);
    start = cycle;
    while ((id >= rec_bits.size() || rec_shown[id] < 0) && cycle - start < 60)
      next_cycle();
    if (id >= rec_bits.size() || rec_xfer[id] < 0)
      fail("the micro-op offered after the pulse was never transferred");
    else if (rec_shown[id] < 0)
      fail($sformatf("micro-op %0d transferred in cycle %0d after the pulse was never shown", id, rec_xfer[id]));
    else if (rec_shown[id] - rec_xfer[id] != 11)
      fail($sformatf("micro-op %0d shown %0d cycles after its transfer, expected 11", id, rec_shown[id] - rec_xfer[id]));
    random_traffic(40, 16, 0);
    drain(2000);
    $display("reset_pulse: rst_n low for 300 ps in cycle %0d with %0d of %0d chained micro-ops shown, the next one shown %0d cycles after its transfer",
             pulse_cycle, shown_before, 4 * SLOTS, id < rec_bits.size() && rec_shown[id] >= 0 ? rec_shown[id] - rec_xfer[id] : -1);
  endtask

  // The requester reads threshold 0 and, with rp_req still high after rp_ack, sets up a
  // write of 7 as its next request. rst_n then comes before rp_req falls, so the write must
  // never be made. In the first eight rounds rp_req falls two cycles after the port is
  // back, in the last eight from a cycle before to one and a half after rst_n rises.
  task automatic test_reset_regport();
    logic [31:0] value;
    int          again;
    int          length;
    real         rise_delay;
    real         lower;
    int          rounds;
    int          seen_after;

    again  = rp_acked_again;
    rounds = 16;
    for (int round = 0; round < rounds; round++) begin
      rp_busy++;
      rp_write = 1'b0;
      rp_addr  = 0;
      rp_wdata = '0;
      rp_delay(rp_skew());
      rp_req = 1'b1;
      wait (rp_ack === 1'b1);
      value = rp_rdata;
      if (value !== entries)
        fail($sformatf("threshold 0 reads %0d before the reset, expected %0d", value, entries));
      rp_delay(rng.range(200, 1500) / 1000.0);
      rp_write = 1'b1;
      rp_wdata = 32'd7;

      run_cycles(rng.range(0, 2));
      #(rng.range(50, 400) / 1000.0 * period_ns);
      assert_rst();
      length     = rng.range(2, 4);
      rise_delay = rng.range(50, 400) / 1000.0 * period_ns;
      if (round < rounds / 2) begin
        run_cycles(length);
        #(rise_delay);
        release_rst();
        while (cycle - reset_release < RESET_PORT_EDGE + 2)
          next_cycle();
        rp_delay(rng.range(100, 900) / 1000.0);
        rp_req = 1'b0;
      end
      else begin
        lower = rng.range(-1000, 1500) / 1000.0 * period_ns;
        run_cycles(length - 1);
        fork
          begin
            #(period_ns + rise_delay);
            release_rst();
          end
          begin
            #(period_ns + rise_delay + lower);
            rp_delay(0.0);
            rp_req = 1'b0;
          end
        join
      end
      wait (rp_ack === 1'b0);
      #(rp_skew());
      rp_busy--;

      rp_run(1'b0, 0, 0, value);
      if (value !== entries)
        fail($sformatf("round %0d: threshold 0 reads %0d after the reset, expected %0d with no write made", round, value, entries));
    end
    $display("reset_regport: %0d of %0d requests served before the reset acknowledged again after it",
             rp_acked_again - again, rounds);

    // A requester that samples rp_ack on its own clock misses an acknowledge that the
    // assertion takes away at once, and gets it back after the reset with the same data
    rp_busy++;
    rp_write = 1'b1;
    rp_addr  = 3;
    rp_wdata = 32'd11;
    @(posedge clk);
    #(0.1);
    rp_req = 1'b1;
    repeat (3) @(posedge clk);
    #(0.15);
    if (rp_ack !== 1'b1)
      fail("rp_ack did not rise at the edge before rst_n falls");
    assert_rst();
    seen_after = -1;
    fork
      begin
        #(0.15);
        while (rp_ack !== 1'b1)
          #(2.3);
        seen_after = cycle - reset_release;
        value      = rp_rdata;
        #(0.4);
        rp_req = 1'b0;
        while (rp_ack !== 1'b0)
          #(2.3);
      end
      begin
        run_cycles(3);
        #(rng.range(50, 400) / 1000.0 * period_ns);
        release_rst();
      end
    join
    rp_busy--;
    if (reset_active || seen_after < RESET_PORT_EDGE)
      fail($sformatf("requester saw rp_ack %0d edges after rst_n rose, expected after the port left reset", seen_after));
    if (value !== 32'd11)
      fail($sformatf("rp_rdata %0d after the reset for the write of 11 acknowledged before it", value));
    rp_run(1'b0, 3, 0, value);
    if (value !== entries)
      fail($sformatf("threshold 3 reads %0d after the reset, so the write acknowledged before it was made again", value));
    $display("reset_regport: acknowledge lost to rst_n seen by the requester %0d edges after rst_n rose, read data %0d",
             seen_after, 11);
  endtask

  // Full traffic, dec_valid high in every cycle. rst_n falls 150 to 450 ps after edge a,
  // in half the rounds just after rp_ack rose there, and stays low for one to six cycles.
  // The group offered in cycle a must transfer at the first edge after the reset.
  task automatic test_reset_assert();
    int          rounds;
    int          kept;
    logic [31:0] value;

    wb_min          = 1;
    wb_max          = 3;
    wb_long_percent = 1;
    wb_long_min     = 10;
    wb_long_max     = 30;
    traffic         = 1;
    traffic_groups  = 1 << 30;
    rounds          = 8;
    kept            = 0;
    for (int round = 0; round < rounds; round++) begin
      int      a;
      int      length;
      int      first_id;
      bit      access;
      bit      busy;
      realtime asserted;

      run_cycles(rng.range(24, 40));
      a      = cycle + 4;
      access = round % 2 == 0;
      if (access)
        fork
          begin
            rp_busy++;
            rp_write = 1'b1;
            rp_addr  = round % CLUSTERS;
            rp_wdata = 8 + round;
            @(posedge clk);
            #(0.1);
            rp_req = 1'b1;
            wait (rp_ack === 1'b1);
            value = rp_rdata;
            rp_delay(rp_skew());
            rp_req = 1'b0;
            wait (rp_ack === 1'b0);
            #(rp_skew());
            rp_busy--;
          end
        join_none
      while (cycle < a - 1)
        next_cycle();

      // groups queued and in every stage as rst_n falls
      @(posedge clk);
      #(rng.range(150, 450) / 1000.0);
      busy = 1'b0;
      foreach (model.part[k])
        if (model.part[k].window.size() > 0)
          busy = 1'b1;
      if (model.queue.size() == 0 || model.q0 == null || model.q1 == null || model.q2 == null || !busy)
        fail($sformatf("round %0d: pipeline not full at the assertion of rst_n", round));
      if (access && rp_ack !== 1'b1)
        fail($sformatf("round %0d: rp_ack did not rise at the edge before rst_n falls", round));
      asserted = $realtime;
      assert_rst();

      next_cycle();
      if (!offer_busy || dec_valid !== 1'b1) begin
        fail($sformatf("round %0d: no group offered in the cycle of the assertion", round));
        first_id = -1;
      end
      else
        first_id = uop_id(offer.uop[0]);
      length = rng.range(1, 6);
      #(asserted + length * period_ns - $realtime);
      release_rst();
      while (first_id >= 0 && rec_xfer[first_id] < 0 && cycle - reset_release < 3 * RESET_READY_EDGE)
        next_cycle();
      if (first_id >= 0 && rec_xfer[first_id] - reset_release != RESET_READY_EDGE)
        fail($sformatf("round %0d: the group offered as rst_n fell in cycle %0d transferred in cycle %0d, expected %0d",
                       round, a, rec_xfer[first_id], reset_release + RESET_READY_EDGE));
      else if (first_id >= 0)
        kept++;
      while (rp_busy > 0)
        next_cycle();
      if (access && value !== 8 + round)
        fail($sformatf("round %0d: rp_rdata %0d for the threshold write of %0d acknowledged as rst_n fell",
                       round, value, 8 + round));
    end
    traffic_groups = 0;
    drain(3000);
    $display("reset_assert: %0d of %0d groups offered as rst_n fell transferred at edge %0d after it rose",
             kept, rounds, RESET_READY_EDGE);
  endtask

  // ---------------------------------------------------------------- register port

  task automatic test_regport();
    logic [31:0] value;
    int          values[$];
    int          held_writes;
    int          first_edge;
    int          timed;
    for (int v = 0; v < 6; v++)
      values.push_back(v);
    values.push_back(entries + 1);
    values.push_back(7);
    values.push_back(entries);
    values.push_back(255);
    values.push_back(-1);

    // clamp, and the read-only and unused addresses
    foreach (values[i]) begin
      int k;
      k = i % CLUSTERS;
      rp_run(1'b1, k, values[i], value);
      rp_run(1'b0, k, 0, value);
      if (value !== clamp_threshold(values[i]))
        fail($sformatf("threshold %0d written %0d reads %0d", k, values[i], value));
    end
    rp_run(1'b1, 11, 32'hffff, value);
    rp_run(1'b0, 11, 0, value);
    for (int a = 12; a < 16; a++) begin
      rp_run(1'b1, a, 32'hdead_beef, value);
      rp_run(1'b0, a, 0, value);
    end

    // every threshold at its floor: traffic must still complete
    set_thresholds(0);
    random_traffic(200, 10, 0);
    drain(6000);

    // counters read and cleared while events happen
    set_thresholds(12);
    random_traffic(1 << 30, 16, 0);
    for (int i = 0; i < 40; i++) begin
      int a;
      a = rng.range(4, 10);
      rp_run(rng.chance(40), a, 0, value);
      run_cycles(rng.range(0, 5));
    end
    traffic_groups = 0;
    drain(3000);

    // threshold written while a group is held
    set_thresholds(entries);
    held_writes = 0;
    for (int round = 0; round < 4; round++) begin
      group_desc_t d;
      set_threshold(0, 6);
      d = empty_group();
      for (int s = 0; s < SLOTS; s++)
        put_slot(d, s, 30 + s, s == 0 ? 35 : 30 + s - 1, -1);
      repeat (8) void'(push_group(d));
      run_cycles(20 + 3 * round);
      set_threshold(0, round < 2 ? entries : 7);
      if (access_held)
        held_writes++;
      drain(3000);
    end
    $display("regport: %0d of 4 threshold writes landed while a group was held", held_writes);
    if (held_writes == 0)
      fail("no threshold write landed while a group was held");
    set_thresholds(entries);
    for (int a = 4; a <= 10; a++)
      rp_run(1'b0, a, 0, value);

    // request raised during reset, served in the first cycle after it
    timed = rp_reset_timed;
    fork
      begin
        logic [31:0] held;
        #(2.0 * period_ns + 0.29);
        rp_access(1'b0, 11, 0, held, 0.1);
      end
    join_none
    apply_rst(6);
    first_edge = rp_edges + RESET_REQUEST_EDGE;
    while (rp_busy > 0)
      next_cycle();
    if (rp_reset_timed != timed + 1 || rp_timed_edge != first_edge)
      fail($sformatf("request made during reset not timed from the third edge after rst_n rose (edge %0d, expected %0d)",
                     rp_timed_edge, first_edge));
    else
      $display("regport: request made during reset acknowledged at edge %0d after rst_n rose",
               RESET_REQUEST_EDGE + RP_ACK_EDGE);

    // request raised in the first cycle after reset
    apply_rst(6);
    while (dec_ready !== 1'b1 && cycle - reset_release < 50)
      next_cycle();
    if (dec_ready !== 1'b1)
      fail("dec_ready did not rise after rst_n");
    first_edge = rp_edges + 1;
    timed      = rp_timed;
    rp_run(1'b0, 9, 0, value, 0.1);
    if (rp_timed != timed + 1 || rp_timed_edge != first_edge)
      fail($sformatf("request of the first cycle after reset not timed (edge %0d, expected %0d)", rp_timed_edge, first_edge));
    else
      $display("regport: request of the first cycle after reset acknowledged at edge %0d", RP_ACK_EDGE);
  endtask

  // ---------------------------------------------------------------- review findings

  task automatic test_review();
    int base;
    int x;
    int y;
    group_desc_t d;

    // (c) of the second review: X follows r1, Y counts X's read of r2
    for (int variant = 0; variant < 2; variant++) begin
      drain(2000);
      d = empty_group();
      put_slot(d, 0, 10, -1, -1);
      put_slot(d, 1, 11, 10, -1);
      put_slot(d, 2, 12, 10, -1);
      put_slot(d, 3, 13, 12, -1);
      put_slot(d, 4, 14, 12, -1);
      for (int s = 0; s < 5; s++) d.wb_delay[s] = 150;
      base = push_group(d);
      d = empty_group();
      put_slot(d, 0, 20, 11, 14);
      if (variant == 0)
        put_slot(d, 1, 21, 14, -1);
      x = push_group(d);
      y = x + 1;
      if (variant == 1) begin
        d = empty_group();
        put_slot(d, 0, 21, 14, -1);
        y = push_group(d);
      end
      drain(2000);
      expect_cluster(base + 1, 0, "review (c) producer of r1");
      expect_cluster(base + 4, 2, "review (c) producer of r2");
      expect_cluster(x, 0, "review (c) X follows r1");
      expect_cluster(y, 3, "review (c) Y goes to the neighbor of r2's cluster");
    end

    // R3: readers of one pending source one, two and three groups apart
    for (int apart = 1; apart <= 3; apart++) begin
      int first;
      int last;
      drain(2000);
      d = empty_group();
      put_slot(d, 0, 50, -1, -1);
      d.wb_delay[0] = 120;
      base = push_group(d);
      d = empty_group();
      put_slot(d, 0, 51, 50, -1);
      first = push_group(d);
      for (int i = 1; i < apart; i++) begin
        d = empty_group();
        put_slot(d, 0, 52 + i, -1, -1);
        void'(push_group(d));
      end
      d = empty_group();
      put_slot(d, 0, 56, 50, -1);
      last = push_group(d);
      drain(2000);
      expect_cluster(first, rec_shown_cluster[base], "R3 first reader");
      expect_cluster(last, (rec_shown_cluster[base] + 1) % CLUSTERS, $sformatf("R3 reader %0d groups later", apart));
    end

    // R7: isolated groups of ready micro-ops reach select within seven cycles of Q0
    for (int size = 1; size <= SLOTS; size++) begin
      drain(2000);
      d = empty_group();
      for (int s = 0; s < size; s++)
        put_slot(d, s, 60 + s % 4, -1, -1);
      d.latency = 1'b1;
      void'(push_group(d));
      d.gap = 12;
      void'(push_group(d));
    end
    drain(2000);

    // R8: two chains keep one cluster's entries turning over every cycle
    d = empty_group();
    put_slot(d, 0, 33, -1, -1);
    put_slot(d, 1, 34, -1, -1);
    void'(push_group(d));
    for (int i = 0; i < 300; i++) begin
      d = empty_group();
      put_slot(d, 0, 33, 33, -1);
      put_slot(d, 1, 34, 34, -1);
      void'(push_group(d));
    end
    drain(3000);

    // R5: cluster 0 held near its threshold by a chain while the rest flow at six a cycle
    begin
      int  start;
      int  holds;
      real rate;
      d = empty_group();
      for (int s = 0; s < SLOTS; s++)
        put_slot(d, s, 40, 40, -1);
      repeat (7) void'(push_group(d));
      wait_offers(500);
      run_cycles(6);
      for (int i = 0; i < 400; i++) begin
        d = empty_group();
        put_slot(d, 0, 40, 40, -1);
        for (int s = 1; s < SLOTS; s++)
          put_slot(d, s, (i * 5 + s) % 30, -1, -1);
        void'(push_group(d));
      end
      run_cycles(40);
      start          = cycle;
      holds          = int'(model.hold_cycles);
      measure_uops   = 0;
      measure_cycles = 0;
      measuring      = 1'b1;
      run_cycles(300);
      measuring = 1'b0;
      holds     = int'(model.hold_cycles) - holds;
      rate      = real'(measure_uops) / real'(measure_cycles);
      $display("R5: cluster 0 allocation %0d of %0d, %0d hold cycles, %0.3f micro-ops a cycle",
               model.occupancy[0], thr_shadow[0], holds, rate);
      $display("FIGURE r5_uops_per_cycle %0.3f", rate);
      if (model.occupancy[0] < thr_shadow[0] - 6)
        fail($sformatf("R5 set-up: cluster 0 allocation only %0d", model.occupancy[0]));
      if (holds > 0 || rate < 6.0)
        fail("R5: groups for the other clusters did not flow at six a cycle");
      drain(3000);
    end
  endtask

  // ---------------------------------------------------------------- one-cluster burst

  task automatic test_burst();
    group_desc_t d;
    int          first;
    int          last;
    int          commit_first;
    int          commit_last;
    int          count;
    real         rate;
    hold_report = 1000;
    d = empty_group();
    for (int s = 0; s < SLOTS; s++)
      put_slot(d, s, s, -1, -1);
    void'(push_group(d));
    drain(1000);
    d = empty_group();
    for (int s = 0; s < SLOTS; s++)
      put_slot(d, s, s, s, -1);
    first = next_id();
    repeat (16) void'(push_group(d));
    last = first + 16 * SLOTS - 1;
    drain(4000);
    commit_first = 1 << 30;
    commit_last  = 0;
    count        = 0;
    for (int id = first; id <= last; id++) begin
      wiq_group g;
      g = group_list[rec_group[id]];
      if (g.commit_cycle < commit_first) commit_first = g.commit_cycle;
      if (g.commit_cycle > commit_last)  commit_last  = g.commit_cycle;
      if (rec_shown_cluster[id] != 0)
        fail($sformatf("burst micro-op %0d left cluster 0", id));
      count++;
    end
    rate = real'(count) / real'(commit_last - commit_first + 1);
    $display("burst: %0d micro-ops to cluster 0 steered over %0d cycles, %0d hold cycles, dispatch buffer peak %0d",
             count, commit_last - commit_first + 1, int'(model.hold_cycles), model.part[0].max_buffer);
    $display("FIGURE burst_uops_per_cycle %0.3f", rate);
    hold_report = 0;
    window_gaps();
    window_ages();
  endtask

  // Cluster 1 fills its window in order. The first and the twentieth micro-op wake early and
  // the rest much later, so a group of two that arrives in between lands in the two gaps.
  task automatic window_gaps();
    group_desc_t d;
    int          readers;
    int          pairs;
    drain(2000);
    tapped_chain();

    // twenty readers go to the neighbor, cluster 1; the first and the last read r42
    readers = next_id();
    for (int g = 0; g < 4; g++) begin
      d = empty_group();
      for (int s = 0; s < (g == 3 ? 2 : SLOTS); s++) begin
        int r;
        r = g * SLOTS + s;
        put_slot(d, s, -1, (r == 0 || r == 19) ? 42 : 40, -1);
      end
      void'(push_group(d));
    end

    // pairs of readers of r40: two fill the window, the third waits for two free entries
    pairs = next_id();
    for (int g = 0; g < 3; g++) begin
      d = empty_group();
      put_slot(d, 0, -1, 40, -1);
      put_slot(d, 1, -1, 40, -1);
      void'(push_group(d));
    end
    drain(2000);
    for (int id = readers; id < pairs + 6; id++)
      expect_cluster(id, 1, "window gap reader");
  endtask

  // Chain of 24 in cluster 0 with three results, each read once by the chain itself: r42 at
  // step 12, r41 at step 20 and r40 at step 22
  task automatic tapped_chain();
    group_desc_t d;
    for (int g = 0; g < 4; g++) begin
      d = empty_group();
      for (int s = 0; s < SLOTS; s++) begin
        int step;
        step = g * SLOTS + s;
        case (step)
          0:       put_slot(d, s, 50, -1, -1);
          12:      put_slot(d, s, 42, 50, -1);
          13:      put_slot(d, s, 50, 42, -1);
          20:      put_slot(d, s, 41, 50, -1);
          21:      put_slot(d, s, 50, 41, -1);
          22:      put_slot(d, s, 40, 50, -1);
          23:      put_slot(d, s, 50, 40, -1);
          default: put_slot(d, s, 50, 50, -1);
        endcase
      end
      void'(push_group(d));
    end
  endtask

  // After a flush cluster 1 fills its window in order. The fifteenth micro-op wakes first, a
  // later one takes its place and then wakes together with the older twenty-first while all
  // else waits, so select must grant the older one first.
  task automatic window_ages();
    group_desc_t d;
    int          readers;
    int          late;
    drain(2000);
    flush_at(0);
    run_cycles(4);
    tapped_chain();
    readers = next_id();
    for (int g = 0; g < 4; g++) begin
      d = empty_group();
      for (int s = 0; s < SLOTS; s++) begin
        int r;
        r = g * SLOTS + s;
        put_slot(d, s, -1, r == 14 ? 42 : r == 20 ? 41 : 40, -1);
      end
      void'(push_group(d));
    end
    d = empty_group();
    put_slot(d, 0, -1, 41, -1);
    late = push_group(d);
    drain(2000);
    for (int id = readers; id <= late; id++)
      expect_cluster(id, 1, "window age reader");
    if (rec_shown[late] < rec_shown[readers + 20])
      fail($sformatf("micro-op %0d shown before the older micro-op %0d that woke with it", late, readers + 20));
  endtask

  // ---------------------------------------------------------------- steering

  task automatic test_steering();
    group_desc_t d;
    int          a;
    int          b;
    int          c;

    // random groups with in-group dependencies and varied writeback delays
    wb_min = 1;
    wb_max = 25;
    wb_long_percent = 8;
    wb_long_min = 30;
    wb_long_max = 90;
    random_traffic(2500, 10, 0);
    src2_percent = 55;
    gap_percent  = 10;
    drain(6000);

    // ties to the lowest cluster: ready groups into empty clusters
    for (int i = 0; i < 4; i++) begin
      d = empty_group();
      put_slot(d, 0, 1, -1, -1);
      a = push_group(d);
      drain(500);
      expect_cluster(a, 0, "tie to the lowest cluster");
    end

    // source 2 followed when source 1 is ready, and a register read twice counts once
    d = empty_group();
    put_slot(d, 0, 2, -1, -1);
    d.wb_delay[0] = 100;
    a = push_group(d);
    d = empty_group();
    put_slot(d, 0, 3, 9, 2);
    put_slot(d, 1, 4, 2, 2);
    b = push_group(d);
    drain(1000);
    expect_cluster(b, rec_shown_cluster[a], "source 2 followed");
    expect_cluster(b + 1, (rec_shown_cluster[a] + 1) % CLUSTERS, "count of a register read twice");

    // (b) of the second review: a late writeback of an older producer of the register
    drain(1000);
    d = empty_group();
    put_slot(d, 0, 5, -1, -1);
    d.wb_delay[0] = 40;
    a = push_group(d);
    d = empty_group();
    put_slot(d, 0, 6, -1, -1);
    put_slot(d, 1, 7, 6, -1);
    put_slot(d, 2, 8, 6, -1);
    put_slot(d, 3, 5, 8, -1);
    d.wb_delay[3] = 400;
    d.gap = 6;
    b = push_group(d) + 3;
    d = empty_group();
    put_slot(d, 0, 9, 5, -1);
    d.gap = 60;
    c = push_group(d);
    drain(2000);
    expect_cluster(b, 1, "(b) new producer of the register");
    expect_cluster(c, 1, "(b) reader follows the new producer after the old writeback");

    // saturation and the wrap from cluster 3 to 0
    random_traffic(800, 4, 0);
    src1_percent = 95;
    src2_percent = 60;
    wb_min = 20;
    wb_max = 60;
    drain(6000);
    $display("steering: follow source 1 %0d, source 2 %0d, neighbor %0d, wrap %0d, least occupied %0d, tie %0d",
             stat_follow1, stat_follow2, stat_neighbor, stat_wrap, stat_least, stat_tie);
    if (stat_follow1 == 0 || stat_follow2 == 0 || stat_neighbor == 0 || stat_wrap == 0 || stat_tie == 0)
      fail("steering cases not all reached");

    // Every map entry counts a read-only commit. Each register is written, read once, and
    // read again two groups later, when the group reads the count from the map itself.
    begin
      int producer[REGS];
      int first[REGS];
      int second[REGS];
      for (int base = 0; base < REGS; base += SLOTS) begin
        int width;
        width = REGS - base < SLOTS ? REGS - base : SLOTS;
        d = empty_group();
        for (int j = 0; j < width; j++) begin
          put_slot(d, j, base + j, -1, -1);
          d.wb_delay[j] = 150;
        end
        a = push_group(d);
        d = empty_group();
        for (int j = 0; j < width; j++)
          put_slot(d, j, -1, base + j, -1);
        b = push_group(d);
        d = empty_group();
        put_slot(d, 0, -1, -1, -1);
        void'(push_group(d));
        d = empty_group();
        for (int j = 0; j < width; j++)
          put_slot(d, j, -1, -1, base + j);
        c = push_group(d);
        for (int j = 0; j < width; j++) begin
          producer[base + j] = a + j;
          first[base + j]    = b + j;
          second[base + j]   = c + j;
        end
      end
      drain(3000);
      for (int r = 0; r < REGS; r++) begin
        expect_cluster(first[r], rec_shown_cluster[producer[r]], $sformatf("first reader of register %0d", r));
        expect_cluster(second[r], (rec_shown_cluster[producer[r]] + 1) % CLUSTERS,
                       $sformatf("second reader of register %0d", r));
      end
    end
  endtask

  // ---------------------------------------------------------------- reused tags in a partition without a slot

  // Last earlier record that wrote the tag of record id
  function automatic int previous_producer(int id);
    int tag;
    tag = dst_tag(rec_bits[id]);
    for (int i = id - 1; i >= 0; i--)
      if (rec_epoch[i] == rec_epoch[id] && dst_valid(rec_bits[i]) && dst_tag(rec_bits[i]) == tag)
        return i;
    return -1;
  endfunction

  // Group G of six takes reused tags, all in cluster taker, behind a chain of twelve that
  // holds them back. The next group reads them in every other cluster, which took no slot
  // of G, so its scoreboard must have cleared them at G's P0 although their earlier
  // producers' broadcasts had left them ready.
  task automatic stale_tags(int taker);
    group_desc_t d;
    int          handle[CLUSTERS];
    int          producer_first;
    int          reader_first;
    int          read_slot[CLUSTERS];
    int          first;
    wiq_group    g;

    // tags written once and freed, for G to take
    for (int z = 0; z < 2; z++) begin
      d = empty_group();
      for (int s = 0; s < SLOTS; s++) begin
        put_slot(d, s, 56 + s, -1, -1);
        d.wb_delay[s] = 1;
      end
      void'(push_group(d));
    end
    drain(2000);

    // one pending register with no reader yet in each cluster
    d = empty_group();
    put_slot(d, 0, 30, -1, -1);
    put_slot(d, 1, 31, 30, -1);
    put_slot(d, 2, 32, 30, -1);
    put_slot(d, 3, 33, 32, -1);
    put_slot(d, 4, 34, 32, -1);
    put_slot(d, 5, 35, 34, -1);
    for (int s = 0; s < SLOTS; s++) d.wb_delay[s] = 400;
    first = push_group(d);
    d = empty_group();
    put_slot(d, 0, 36, 34, -1);
    d.wb_delay[0] = 400;
    void'(push_group(d));
    handle = '{31, 33, 35, 36};
    drain(2000);
    for (int k = 0; k < CLUSTERS; k++)
      expect_cluster(k == 3 ? first + 6 : first + 2 * k + 1, k, "reused tags set-up handle");

    // chain, G and the readers in consecutive groups
    for (int c = 0; c < 2; c++) begin
      d = empty_group();
      for (int s = 0; s < SLOTS; s++) begin
        put_slot(d, s, 50, c == 0 && s == 0 ? handle[taker] : 50, -1);
        d.wb_delay[s] = 400;
      end
      void'(push_group(d));
    end
    d = empty_group();
    for (int s = 0; s < SLOTS; s++) begin
      put_slot(d, s, 40 + s, s == 0 ? 50 : 40 + s - 1, -1);
      d.wb_delay[s] = 400;
    end
    d.reuse        = 1'b1;
    producer_first = push_group(d);

    // The taker's own reader comes first, since a read of its register by an earlier slot
    // would send it to the neighbor.
    d = empty_group();
    for (int offset = 0; offset < CLUSTERS; offset++) begin
      int k;
      k            = (taker + offset) % CLUSTERS;
      read_slot[k] = offset == 0 ? SLOTS - 1 : 2 * (offset - 1) + taker % 2;
      if (offset == 0)
        put_slot(d, offset, -1, 40 + read_slot[k], -1);
      else
        put_slot(d, offset, -1, handle[k], 40 + read_slot[k]);
    end
    reader_first = push_group(d);
    drain(2000);

    // G was taken by one partition alone, and each tag had an earlier producer
    g = group_list[rec_group[producer_first]];
    for (int s = 0; s < SLOTS; s++) begin
      int id;
      int earlier;
      id      = producer_first + s;
      earlier = previous_producer(id);
      if (g.cluster[s] != taker)
        fail($sformatf("reused tags set-up: slot %0d of G steered to cluster %0d, not %0d", s, g.cluster[s], taker));
      if (earlier < 0 || rec_shown[earlier] < 0 || rec_shown[earlier] >= rec_xfer[id])
        fail($sformatf("reused tags set-up: tag %0d of micro-op %0d has no earlier producer shown before G",
                       dst_tag(rec_bits[id]), id));
    end

    // each reader on its producer's broadcast, not on the old ready bit
    for (int k = 0; k < CLUSTERS; k++) begin
      int id;
      int producer;
      int due;
      id       = reader_first + (k - taker + CLUSTERS) % CLUSTERS;
      producer = producer_first + read_slot[k];
      due      = rec_shown[producer] + ring_distance(taker, k);
      expect_cluster(id, k, "reader of a reused tag");
      if (due <= rec_xfer[id] + 11)
        fail($sformatf("reused tags set-up: producer %0d shown at %0d, too early to tell a stale ready bit", producer,
                       rec_shown[producer]));
      if (rec_shown[id] < 0)
        fail($sformatf("cluster %0d never showed micro-op %0d, a reader of tag %0d", k, id, dst_tag(rec_bits[producer])));
      else if (rec_shown[id] < due)
        fail($sformatf("cluster %0d, which took %s of G, woke micro-op %0d on tag %0d %0d cycles before producer %0d's broadcast",
                       k, k == taker ? "every slot" : "no slot", id, dst_tag(rec_bits[producer]), due - rec_shown[id],
                       producer));
      else if (rec_shown[id] > due)
        fail($sformatf("cluster %0d showed micro-op %0d %0d cycles after producer %0d's broadcast of tag %0d",
                       k, id, rec_shown[id] - due, producer, dst_tag(rec_bits[producer])));
      else if (k != taker)
        stale_readers++;
    end
  endtask

  // ---------------------------------------------------------------- wakeup timing

  task automatic test_wakeup();
    int groups;
    groups = 3000;
    void'($value$plusargs("wakeup_groups=%d", groups));
    tag_rotate = 1'b1;
    wb_min = 2;
    wb_max = 40;
    wb_long_percent = 10;
    random_traffic(groups, 24, 0);
    slot_percent = 60;
    src2_percent = 60;
    drain(8000);
    for (int taker = 0; taker < CLUSTERS; taker++)
      stale_tags(taker);
    $display("wakeup: consumers at the minimum distance, same cluster %0d, neighbor %0d, far %0d",
             distance_hits[1], distance_hits[2], distance_hits[3]);
    if (distance_hits[1] == 0 || distance_hits[2] == 0 || distance_hits[3] == 0)
      fail("a wakeup distance was never reached at its minimum");
    $display("wakeup: %0d readers of reused tags in partitions that took no slot of the producing group, each shown on its producer's broadcast",
             stale_readers);
  endtask


  // ---------------------------------------------------------------- main

  initial begin
    bench_init();
    bench_reset();
    case (test_name)
      "workload":   test_workload();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "tap_status": test_tap_status();
      // Sign-off takes twelve runs at most, so the BIST run through the TAP, which gives
      // bist_cycles, opens the run of MBIST_START.
      "tap_start": begin
        test_bist();
        test_tap_start();
      end
      "tap_idcode": test_tap_idcode();
      // Sign-off takes twelve runs at most, so the run of the release 1.0
      // procedure begins with the identification and TAP reset checks.
      "tap_legacy": begin
        test_tap_idcode();
        test_tap_legacy();
      end
      "flush":      test_flush();
      "resets":     test_resets();
      "reset_pulse":   test_reset_pulse();
      "reset_regport": test_reset_regport();
      "reset_assert":  test_reset_assert();
      "regport":    test_regport();
      "review":     test_review();
      "burst":      test_burst();
      "steering":   test_steering();
      "wakeup":     test_wakeup();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    run_cycles(4);
    $display("run %s: %0d cycles, %0d groups, %0d micro-ops sent, %0d shown, %0d tag stalls",
             test_name, cycle, transfers_total, uops_total, issued_total, tag_stalls);
    $display("run %s: %0d register-port requests acknowledged at edge %0d, %0d of them made during reset",
             test_name, rp_timed, RP_ACK_EDGE, rp_reset_timed);
    $display("run %s: %0d acknowledges given again after rp_req fell late in a reset",
             test_name, rp_late_again);
    if (rp_timed == 0)
      fail("no register-port request was timed");
    if (scan_en_changes > 0)
      $display("run %s: %0d changes of scan_en, each checked for a clk cycle of at least %0.4f ns",
               test_name, scan_en_changes, SCAN_EN_CYCLE_NS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
