// -----------------------------------------------------------------------------
// wiq_reset_x_tb.sv  Control outputs known after reset, in four states
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module wiq_reset_x_tb;

  import wiq_pkg::*;

  localparam real PERIOD     = 1.1111;
  localparam real TCK_PERIOD = 20.0;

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

  // ---------------------------------------------------------------- clocks

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // ---------------------------------------------------------------- watched outputs

  // Control outputs of the top and of each partition, packed into one word.
  // The partitions' ports keep their names in the netlists too.
  localparam int PART_BITS = ISSUE_WIDTH * 3 + 2 + 1 + COLUMNS;
  localparam int TOP_BITS  = 1 + CLUSTERS * ISSUE_WIDTH + 1 + 1;

  function automatic string signal_name(int bit_index);
    int part;
    int offset;
    if (bit_index == 0) return "dec_ready";
    if (bit_index <= CLUSTERS * ISSUE_WIDTH) return $sformatf("iss_valid[%0d]", bit_index - 1);
    if (bit_index == CLUSTERS * ISSUE_WIDTH + 1) return "rp_ack";
    if (bit_index == CLUSTERS * ISSUE_WIDTH + 2) return "tdo";
    part   = (bit_index - TOP_BITS) / PART_BITS;
    offset = (bit_index - TOP_BITS) % PART_BITS;
    if (offset < ISSUE_WIDTH) return $sformatf("u_cluster%0d.iss_valid[%0d]", part, offset);
    offset -= ISSUE_WIDTH;
    if (offset < ISSUE_WIDTH) return $sformatf("u_cluster%0d.ring_out_valid[%0d]", part, offset);
    offset -= ISSUE_WIDTH;
    if (offset < ISSUE_WIDTH) return $sformatf("u_cluster%0d.tag_valid[%0d]", part, offset);
    offset -= ISSUE_WIDTH;
    if (offset < 2) return $sformatf("u_cluster%0d.crd_count[%0d]", part, offset);
    offset -= 2;
    if (offset == 0) return $sformatf("u_cluster%0d.bist_done", part);
    return $sformatf("u_cluster%0d.bist_fail[%0d]", part, offset - 1);
  endfunction

  function automatic logic [PART_BITS-1:0] pack_part(logic [ISSUE_WIDTH-1:0] issue, logic [ISSUE_WIDTH-1:0] ring,
                                                     logic [ISSUE_WIDTH-1:0] tags, logic [1:0] credits,
                                                     logic done, logic [COLUMNS-1:0] fails);
    return {fails, done, credits, tags, ring, issue};
  endfunction

  logic [TOP_BITS+CLUSTERS*PART_BITS-1:0] watched;

  assign watched = {
    pack_part(dut.u_cluster3.iss_valid, dut.u_cluster3.ring_out_valid, dut.u_cluster3.tag_valid,
              dut.u_cluster3.crd_count, dut.u_cluster3.bist_done, dut.u_cluster3.bist_fail),
    pack_part(dut.u_cluster2.iss_valid, dut.u_cluster2.ring_out_valid, dut.u_cluster2.tag_valid,
              dut.u_cluster2.crd_count, dut.u_cluster2.bist_done, dut.u_cluster2.bist_fail),
    pack_part(dut.u_cluster1.iss_valid, dut.u_cluster1.ring_out_valid, dut.u_cluster1.tag_valid,
              dut.u_cluster1.crd_count, dut.u_cluster1.bist_done, dut.u_cluster1.bist_fail),
    pack_part(dut.u_cluster0.iss_valid, dut.u_cluster0.ring_out_valid, dut.u_cluster0.tag_valid,
              dut.u_cluster0.crd_count, dut.u_cluster0.bist_done, dut.u_cluster0.bist_fail),
    tdo, rp_ack, iss_valid, dec_ready
  };

  // ---------------------------------------------------------------- run

  // The clk domain's outputs must be known from the fourth clk cycle of reset,
  // when the partitions' registered reset copies have arrived, until the end
  // of an idle stretch after release. tdo is watched from the release of
  // trst_n on.
  localparam int SETTLE_CYCLES = 4;

  int reset_cycles;
  int idle_cycles;
  int first_unknown [TOP_BITS+CLUSTERS*PART_BITS];
  int unknown_bits;
  int checked_cycles;

  initial begin
    rst_n          = 1'b0;
    trst_n         = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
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
    reset_cycles   = 16;
    idle_cycles    = 200;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end

    // trst_n is released after two tck cycles with tms high, so the TAP
    // stays in Test-Logic-Reset and drives its idle tdo.
    fork
      begin
        repeat (2) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join_none

    checked_cycles = 0;
    for (int cycle = 0; cycle < reset_cycles + idle_cycles; cycle++) begin
      @(negedge clk);
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        checked_cycles++;
        for (int index = 0; index < $bits(watched); index++) begin
          if (index == CLUSTERS * ISSUE_WIDTH + 2 && trst_n !== 1'b1) begin
            continue;
          end
          if ($isunknown(watched[index]) && first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end

    unknown_bits = 0;
    foreach (first_unknown[index]) begin
      if (first_unknown[index] >= 0) begin
        unknown_bits++;
        if (unknown_bits <= 20) begin
          $display("unknown %s from cycle %0d (reset released at cycle %0d)",
                   signal_name(index), first_unknown[index], reset_cycles);
        end
      end
    end
    $display("watched %0d control outputs over %0d cycles", $bits(watched), checked_cycles);
    if (unknown_bits == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      $error("XCHECK FAIL: %0d control outputs unknown after reset", unknown_bits);
    end
    $finish;
  end

endmodule
