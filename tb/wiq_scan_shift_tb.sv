// -----------------------------------------------------------------------------
// wiq_scan_shift_tb.sv  Scan shift through every chain of the netlists
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module wiq_scan_shift_tb;

  import wiq_pkg::*;

  localparam real PERIOD           = 10.0;
  localparam real SCAN_EN_CYCLE_NS = 9 * 1.1111;
  localparam int  ALTERNATING      = 32;
  localparam int  TAIL             = ALTERNATING + TOP_CHAINS + 16;

  // ---------------------------------------------------------------- ports

  logic                                       clk;
  logic                                       rst_n;
  logic                                       dec_valid;
  logic                                       dec_ready;
  logic [SLOTS-1:0]                           dec_slot_valid;
  logic [GROUP_BITS-1:0]                      dec_uop;
  logic [CLUSTERS*ISSUE_WIDTH-1:0]            iss_valid;
  logic [CLUSTERS*ISSUE_WIDTH*UOP_BITS-1:0]   iss_uop;
  logic [WRITEBACKS-1:0]                      wb_valid;
  logic [WRITEBACKS*TAG_BITS-1:0]             wb_tag;
  logic                                       flush;
  logic                                       rp_req;
  logic                                       rp_ack;
  logic                                       rp_write;
  logic [RP_ADDR_BITS-1:0]                    rp_addr;
  logic [RP_DATA_BITS-1:0]                    rp_wdata;
  logic [RP_DATA_BITS-1:0]                    rp_rdata;
  logic                                       tck;
  logic                                       trst_n;
  logic                                       tms;
  logic                                       tdi;
  logic                                       tdo;
  logic                                       scan_en;
  logic                                       test_mode;
  logic [TOP_CHAINS-1:0]                      scan_in;
  logic [TOP_CHAINS-1:0]                      scan_out;

  winslow_iq dut (.*);

  // ---------------------------------------------------------------- chains

  int length    [TOP_CHAINS];
  bit inverting [TOP_CHAINS];
  int longest;

  // Lines of "index length inverting", one a chain
  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverting;
    int    found;
    bit    seen [TOP_CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    found = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverting) == 3) begin
      if (index < 0 || index >= TOP_CHAINS || seen[index] || chain_length < 1) begin
        $fatal(1, "bad chain line %0d %0d %0d in %s", index, chain_length, chain_inverting, path);
      end
      seen[index]      = 1;
      length[index]    = chain_length;
      inverting[index] = chain_inverting[0];
      found++;
    end
    $fclose(file);
    if (found != TOP_CHAINS) begin
      $fatal(1, "%s lists %0d chains, the design has %0d", path, found, TOP_CHAINS);
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // An alternating run, then a single marker one in zeros. The phase and the
  // marker's place differ from chain to chain, so that a swapped or shortened
  // chain shows.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < ALTERNATING) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(cycle == ALTERNATING + 4 + chain);
  endfunction

  // ---------------------------------------------------------------- shift

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  int errors;
  int checked [TOP_CHAINS];
  int markers [TOP_CHAINS];
  int peeked  [TOP_CHAINS];

  // ---------------------------------------------------------------- scan enable timing

  // The constraints time scan_en from its port as a multicycle path of nine functional clk
  // periods, so every change must fall in a clk cycle at least that long.
  realtime clk_rise;
  bit      clk_risen;
  realtime scan_en_rise;
  bit      scan_en_pending;
  int      scan_en_changes;
  int      scan_en_short;

  always @(posedge clk) begin
    if (scan_en_pending) begin
      scan_en_changes++;
      if ($realtime - scan_en_rise < SCAN_EN_CYCLE_NS) begin
        if (scan_en_short < 5) begin
          $error("scan_en changed in a clk cycle of %0.4f ns, shorter than nine functional periods (%0.4f ns)",
                 $realtime - scan_en_rise, SCAN_EN_CYCLE_NS);
        end
        scan_en_short++;
      end
      scan_en_pending = 1'b0;
    end
    clk_rise  = $realtime;
    clk_risen = 1'b1;
  end

  always @(scan_en) begin
    if (clk_risen) begin
      scan_en_pending = 1'b1;
      scan_en_rise    = clk_rise;
    end
  end

  // ---------------------------------------------------------------- elements

  // Scan flops of the chain order file by chain, position and polarity
  wiq_scan_peeks peeks ();

  int position_bits;
  int passes;

  // A flop's address holds its chain and the Gray code of its position, so
  // that the streams of the address passes change seldom. Each pass shifts
  // one address bit into every flop, and a last pass shifts zeros, so that
  // any two flops of the file, or one with the wrong polarity, read
  // differently in at least one pass.
  function automatic int address(int chain, int position);
    return (chain << position_bits) | (position ^ (position >> 1));
  endfunction

  // Bit of the stream that reaches the flop at a position
  function automatic logic stream(int chain, int position, int pass);
    if (pass == passes - 1) begin
      return 1'b0;
    end
    return logic'((address(chain, position) >> pass) & 1);
  endfunction

  initial begin
    // Shift mode with the reset port inactive; the TAP stays in reset.
    rst_n          = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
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
    scan_in        = '0;
    errors         = 0;
    read_chains();

    // Bit t enters at the falling edge before rising edge t+1. Just before
    // rising edge t+1 the output of a chain of n flops shows bit t-n.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(0.4 * PERIOD);
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]) ^ inverting[chain];
          checked[chain]++;
          if (cycle - length[chain] == ALTERNATING + 4 + chain && scan_out[chain] === expected) begin
            markers[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of a chain of %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain], length[chain]);
            end
            errors++;
          end
        end
      end
    end

    // Elements: once longest cycles of a pass are shifted, the flop at
    // position p holds the bit shifted in at cycle longest-p, complemented
    // where its polarity is 1. It is read through QN while the clock is high.
    // Each pass opens with one capture cycle, scan_en low, whose values the
    // pass shifts out before any flop is read, so that scan_en changes twice
    // a pass.
    begin
      int   wrong;
      int   chain;
      int   position;
      bit   polarity;
      logic value;
      logic expected;
      position_bits = $clog2(longest + 1);
      passes        = position_bits + $clog2(TOP_CHAINS) + 1;
      for (int index = 0; index < peeks.COUNT; index++) begin
        peeks.peek(index, chain, position, polarity, value);
        peeked[chain]++;
      end
      wrong = 0;
      for (int pass = 0; pass < passes; pass++) begin
        @(negedge clk);
        scan_en = 1'b0;
        for (int cycle = 0; cycle < longest; cycle++) begin
          @(negedge clk);
          scan_en = 1'b1;
          for (int chain = 0; chain < TOP_CHAINS; chain++) begin
            scan_in[chain] = stream(chain, longest - cycle, pass);
          end
        end
        @(posedge clk);
        #(0.1 * PERIOD);
        for (int index = 0; index < peeks.COUNT; index++) begin
          peeks.peek(index, chain, position, polarity, value);
          expected = ~(stream(chain, position, pass) ^ polarity);
          if (value !== expected) begin
            if (wrong < 20) begin
              $display("pass %0d chain %0d position %0d: QN %b, expected %b", pass, chain, position, value,
                       expected);
            end
            wrong++;
          end
        end
      end
      $display("elements  %0d scan flops of the chain order file, %0d passes, %0d wrong values", peeks.COUNT,
               passes, wrong);
      errors += wrong;
    end

    for (int chain = 0; chain < TOP_CHAINS; chain++) begin
      $display("chain %2d  length %4d  inverting %0d  checked %3d  marker %s  peeked %4d", chain, length[chain],
               inverting[chain], checked[chain], markers[chain] == 1 ? "seen" : "MISSED", peeked[chain]);
      if (markers[chain] != 1 || peeked[chain] != length[chain]) begin
        errors++;
      end
    end
    if (scan_en_changes == 0 || scan_en_short > 0) begin
      $display("scan_en   %0d changes, %0d of them in a clk cycle shorter than %0.4f ns", scan_en_changes,
               scan_en_short, SCAN_EN_CYCLE_NS);
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops in order, %0d cycles, %0d changes of scan_en in clk cycles of %0.1f ns",
               TOP_CHAINS, peeks.COUNT, longest + TAIL + passes * (longest + 2), scan_en_changes, PERIOD);
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
