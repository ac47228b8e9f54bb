// -----------------------------------------------------------------------------
// wiq_regport_wrap_tb.sv  Counter wrap at the register port
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module wiq_regport_wrap_tb;

  import wiq_pkg::*;

  localparam int      COUNTERS      = 7;
  localparam int      FIRST_COUNTER = 4;
  localparam longint  LARGEST       = 64'hffff_ffff;
  localparam longint  WRAP          = 64'h1_0000_0000;

  logic                      clk;
  logic                      reset_n;
  logic                      rp_req;
  logic                      rp_ack;
  logic                      rp_write;
  logic [RP_ADDR_BITS-1:0]   rp_addr;
  logic [RP_DATA_BITS-1:0]   rp_wdata;
  logic [RP_DATA_BITS-1:0]   rp_rdata;
  logic [SLOT_COUNT-1:0]     steered_event [CLUSTERS];
  logic [SLOT_COUNT-1:0]     neighbor_event;
  logic                      group_event;
  logic                      hold_event;
  logic [OCCUPANCY_BITS-1:0] threshold     [CLUSTERS];

  wiq_regport dut (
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
    .group_event    (group_event),
    .hold_event     (hold_event),
    .threshold      (threshold)
  );

  int errors = 0;
  int edges  = 0;
  int request_edge;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  always @(posedge clk)
    edges++;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edges, message);
  endfunction

  // ---------------------------------------------------------------- events

  // Largest number of events in one cycle: a group's six slots, or one
  function automatic int most_events(int c);
    return c < CLUSTERS + 1 ? SLOTS : 1;
  endfunction

  task automatic set_events(int c, int count);
    foreach (steered_event[k])
      steered_event[k] = (c == k) ? SLOT_COUNT'(count) : '0;
    neighbor_event = (c == CLUSTERS)     ? SLOT_COUNT'(count) : '0;
    group_event    = (c == CLUSTERS + 1) ? 1'(count) : 1'b0;
    hold_event     = (c == CLUSTERS + 2) ? 1'(count) : 1'b0;
  endtask

  // The counter register is loaded directly, since no run can count to 2^32 events.
  // It is written half a cycle from any edge, with no events in flight.
  task automatic load_counter(int c, logic [31:0] value);
    dut.counter[c] = value;
  endtask

  // ---------------------------------------------------------------- register port

  // Request raised half a cycle before an edge, so that the access cycle is the second
  // after that edge and rp_ack rises at the third
  task automatic request(bit write, int address);
    rp_write     = write;
    rp_addr      = RP_ADDR_BITS'(address);
    rp_wdata     = '0;
    rp_req       = 1'b1;
    request_edge = edges;
  endtask

  task automatic finish_access(output logic [31:0] value);
    while (rp_ack !== 1'b1 && edges - request_edge < 10)
      @(negedge clk);
    value = rp_rdata;
    if (rp_ack !== 1'b1 || edges - request_edge != 3)
      fail($sformatf("rp_ack high %0d edges after the request, expected 3", edges - request_edge));
    rp_req = 1'b0;
    while (rp_ack !== 1'b0 && edges - request_edge < 20)
      @(negedge clk);
  endtask

  task automatic read(int address, output logic [31:0] value);
    request(1'b0, address);
    finish_access(value);
  endtask

  function automatic longint wrapped(longint start, longint events);
    return (start + events) % WRAP;
  endfunction

  function automatic void check_value(string what, logic [31:0] value, longint expected);
    if ($isunknown(value) || longint'(value) != expected)
      fail($sformatf("%s read %h, expected %h", what, value, expected));
  endfunction

  // ---------------------------------------------------------------- wrap of one counter

  task automatic check_counter(int c);
    logic [31:0] value;
    longint      start;
    int          count;
    int          cycles;
    string       name;
    name  = $sformatf("counter at address %0d", FIRST_COUNTER + c);
    count = most_events(c);

    // The read adds the events of the cycle before the access, which carry the sum past 2^32.
    start = LARGEST;
    load_counter(c, 32'(start));
    request(1'b0, FIRST_COUNTER + c);
    @(negedge clk);
    set_events(c, count);
    @(negedge clk);
    set_events(c, 0);
    finish_access(value);
    check_value($sformatf("%s, with events in flight,", name), value, wrapped(start, count));

    // the register itself wrapped
    repeat (2) @(negedge clk);
    read(FIRST_COUNTER + c, value);
    check_value($sformatf("%s, after its events,", name), value, wrapped(start, count));

    // several cycles of the most events across the top
    start  = LARGEST - 9;
    cycles = (12 + count - 1) / count;
    load_counter(c, 32'(start));
    repeat (cycles) begin
      @(negedge clk);
      set_events(c, count);
    end
    @(negedge clk);
    set_events(c, 0);
    repeat (2) @(negedge clk);
    read(FIRST_COUNTER + c, value);
    check_value($sformatf("%s, %0d events from %h,", name, cycles * count, 32'(start)), value,
                wrapped(start, cycles * count));
    $display("counter %0d: %h plus %0d events reads %h", FIRST_COUNTER + c, 32'(start), cycles * count, value);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    reset_n  = 1'b0;
    rp_req   = 1'b0;
    rp_write = 1'b0;
    rp_addr  = '0;
    rp_wdata = '0;
    set_events(-1, 0);
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int c = 0; c < COUNTERS; c++)
      check_counter(c);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
