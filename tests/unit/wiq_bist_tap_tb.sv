// -----------------------------------------------------------------------------
// wiq_bist_tap_tb.sv  Unit test of the TAP, BIST and SRAM wrappers
// -----------------------------------------------------------------------------

module wiq_bist_tap_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam int WIDE_WORDS   = 64;
  localparam int NARROW_WORDS = 32;

  logic clk    = 1'b0;
  logic tck    = 1'b0;
  logic rst_n  = 1'b0;
  logic trst_n = 1'b0;
  logic tms    = 1'b1;
  logic tdi    = 1'b0;

  always #0.555 clk = ~clk;
  always #10    tck = ~tck;

  int errors     = 0;
  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  // ---------------------------------------------------------------------------
  // Reset synchronizer and TAP
  // ---------------------------------------------------------------------------

  logic        reset_n;
  logic        tdo;
  logic        tdo_enable;
  logic        bist_start_level;
  logic        all_done;
  logic [27:0] all_fail;

  wiq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset_n   (reset_n)
  );

  wiq_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_enable       (tdo_enable),
    .bist_start_level (bist_start_level),
    .clk_done         (all_done),
    .clk_fail         (all_fail)
  );

  // ---------------------------------------------------------------------------
  // Start pulse and combined status, as the top builds them
  // ---------------------------------------------------------------------------

  logic start_level_sync;
  logic start_level_last;
  logic forced_start;
  logic start;
  logic wide_done;
  logic narrow_done;
  logic [1:0] wide_fail;
  logic [1:0] narrow_fail;

  wiq_sync u_start_sync (
    .clk      (clk),
    .async_in (bist_start_level),
    .sync_out (start_level_sync)
  );

  // The last level follows the synchronizer in reset too, so a level left high never restarts a run.
  always_ff @(posedge clk) begin
    start_level_last <= start_level_sync;
  end

  assign start = (start_level_sync & ~start_level_last & reset_n) | forced_start;

  // Done is registered before it crosses, so one flop drives the synchronizer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_done <= 1'b0;
    end else begin
      all_done <= wide_done & narrow_done;
    end
  end

  assign all_fail = {24'd0, wide_fail, narrow_fail};

  // ---------------------------------------------------------------------------
  // Two 64x64 SRAMs and their controller
  // ---------------------------------------------------------------------------

  logic         wide_active;
  logic         wide_bist_read_enable;
  logic [5:0]   wide_bist_read_address;
  logic         wide_bist_write_enable;
  logic [5:0]   wide_bist_write_address;
  logic [63:0]  wide_bist_write_data;
  logic [127:0] wide_read_data;
  logic [127:0] wide_read_data_seen;
  logic [63:0]  wide_stuck_mask = '0;

  logic         wide_read_enable    = 1'b0;
  logic [5:0]   wide_read_address   = '0;
  logic         wide_write_enable   = 1'b0;
  logic [5:0]   wide_write_address  = '0;
  logic [63:0]  wide_write_data     = '0;

  wiq_mbist #(.ADDRESS_BITS(6), .DATA_BITS(64), .MACROS(2)) u_wide_mbist (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (start),
    .active        (wide_active),
    .read_enable   (wide_bist_read_enable),
    .read_address  (wide_bist_read_address),
    .write_enable  (wide_bist_write_enable),
    .write_address (wide_bist_write_address),
    .write_data    (wide_bist_write_data),
    .read_data     (wide_read_data_seen),
    .done          (wide_done),
    .fail          (wide_fail)
  );

  // Stuck-at-one bits on the second macro's output
  assign wide_read_data_seen = {wide_read_data[127:64] | wide_stuck_mask, wide_read_data[63:0]};

  for (genvar m = 0; m < 2; m++) begin : g_wide
    wiq_sram_64x64 u_sram (
      .clk                (clk),
      .test_enable        (1'b0),
      .read_enable        (wide_read_enable),
      .read_address       (wide_read_address),
      .read_data          (wide_read_data[64*m +: 64]),
      .write_enable       (wide_write_enable),
      .write_address      (wide_write_address),
      .write_data         (wide_write_data ^ {64{m[0]}}),
      .bist_active        (wide_active),
      .bist_read_enable   (wide_bist_read_enable),
      .bist_read_address  (wide_bist_read_address),
      .bist_write_enable  (wide_bist_write_enable),
      .bist_write_address (wide_bist_write_address),
      .bist_write_data    (wide_bist_write_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Two 32x46 SRAMs and their controller
  // ---------------------------------------------------------------------------

  logic        narrow_active;
  logic        narrow_bist_read_enable;
  logic [4:0]  narrow_bist_read_address;
  logic        narrow_bist_write_enable;
  logic [4:0]  narrow_bist_write_address;
  logic [45:0] narrow_bist_write_data;
  logic [91:0] narrow_read_data;

  logic        narrow_read_enable   = 1'b0;
  logic [4:0]  narrow_read_address  = '0;
  logic        narrow_write_enable  = 1'b0;
  logic [4:0]  narrow_write_address = '0;
  logic [45:0] narrow_write_data    = '0;

  wiq_mbist #(.ADDRESS_BITS(5), .DATA_BITS(46), .MACROS(2)) u_narrow_mbist (
    .clk           (clk),
    .reset_n       (reset_n),
    .start         (start),
    .active        (narrow_active),
    .read_enable   (narrow_bist_read_enable),
    .read_address  (narrow_bist_read_address),
    .write_enable  (narrow_bist_write_enable),
    .write_address (narrow_bist_write_address),
    .write_data    (narrow_bist_write_data),
    .read_data     (narrow_read_data),
    .done          (narrow_done),
    .fail          (narrow_fail)
  );

  for (genvar m = 0; m < 2; m++) begin : g_narrow
    wiq_sram_32x46 u_sram (
      .clk                (clk),
      .test_enable        (1'b0),
      .read_enable        (narrow_read_enable),
      .read_address       (narrow_read_address),
      .read_data          (narrow_read_data[46*m +: 46]),
      .write_enable       (narrow_write_enable),
      .write_address      (narrow_write_address),
      .write_data         (narrow_write_data ^ {46{m[0]}}),
      .bist_active        (narrow_active),
      .bist_read_enable   (narrow_bist_read_enable),
      .bist_read_address  (narrow_bist_read_address),
      .bist_write_enable  (narrow_bist_write_enable),
      .bist_write_address (narrow_bist_write_address),
      .bist_write_data    (narrow_bist_write_data)
    );
  end

  // ---------------------------------------------------------------------------
  // March C- reference
  // ---------------------------------------------------------------------------

  // Operation k of a pass over a memory of the given depth: {write, address, value}
  function automatic logic [7:0] march_operation(input int words, input int k);
    int element;
    int offset;
    int address;
    logic write;
    logic value;
    if (k < words) begin
      return {1'b1, 6'(k), 1'b0};
    end
    if (k >= 9 * words) begin
      return {1'b0, 6'(k - 9 * words), 1'b0};
    end
    element = 1 + (k - words) / (2 * words);
    offset  = (k - words) % (2 * words);
    address = (element >= 3) ? words - 1 - offset / 2 : offset / 2;
    write   = offset[0];
    value   = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
    return {write, 6'(address), value};
  endfunction

  // Operation trackers
  int wide_index     = -1;
  int narrow_index   = -1;
  int wide_cycles    = 0;
  int narrow_cycles  = 0;
  int wide_finish    = -1;
  int narrow_finish  = -1;

  always @(posedge clk) begin
    logic [7:0] expected;
    if (start) begin
      wide_index  <= 0;
      wide_cycles <= 0;
      wide_finish <= -1;
    end else if (wide_index >= 0) begin
      wide_cycles <= wide_cycles + 1;
      if (wide_done && wide_finish < 0) begin
        wide_finish <= wide_cycles + 1;
      end
      if (wide_index < 10 * WIDE_WORDS) begin
        expected = march_operation(WIDE_WORDS, wide_index);
        if (wide_bist_read_enable !== !expected[7] || wide_bist_write_enable !== expected[7]
            || (expected[7] ? wide_bist_write_address : wide_bist_read_address) !== expected[6:1]
            || (expected[7] && wide_bist_write_data !== {64{expected[0]}})) begin
          $display("ERROR wide operation %0d: read %b write %b address %0d/%0d data %h, expected %h",
                   wide_index, wide_bist_read_enable, wide_bist_write_enable, wide_bist_read_address,
                   wide_bist_write_address, wide_bist_write_data, expected);
          errors++;
        end
        wide_index <= wide_index + 1;
      end else if (wide_bist_read_enable || wide_bist_write_enable) begin
        $display("ERROR wide controller still operating after its pass");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    logic [7:0] expected;
    if (start) begin
      narrow_index  <= 0;
      narrow_cycles <= 0;
      narrow_finish <= -1;
    end else if (narrow_index >= 0) begin
      narrow_cycles <= narrow_cycles + 1;
      if (narrow_done && narrow_finish < 0) begin
        narrow_finish <= narrow_cycles + 1;
      end
      if (narrow_index < 10 * NARROW_WORDS) begin
        expected = march_operation(NARROW_WORDS, narrow_index);
        if (narrow_bist_read_enable !== !expected[7] || narrow_bist_write_enable !== expected[7]
            || (expected[7] ? {1'b0, narrow_bist_write_address} : {1'b0, narrow_bist_read_address}) !== expected[6:1]
            || (expected[7] && narrow_bist_write_data !== {46{expected[0]}})) begin
          $display("ERROR narrow operation %0d: read %b write %b address %0d/%0d, expected %h",
                   narrow_index, narrow_bist_read_enable, narrow_bist_write_enable,
                   narrow_bist_read_address, narrow_bist_write_address, expected);
          errors++;
        end
        narrow_index <= narrow_index + 1;
      end else if (narrow_bist_read_enable || narrow_bist_write_enable) begin
        $display("ERROR narrow controller still operating after its pass");
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge and tdo is sampled at the rising edge.
  // The clk stimulus below also changes on the falling edge, away from the sampling edge.
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_logic_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to it
  // A shift may stop in the pause state after bit pause_after, or run through with -1
  task automatic tap_pause();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, input int pause_after, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_after, value[i], captured[i]);
      if (i == pause_after && i != 3) begin
        tap_pause();
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // A length of 0 goes from Capture-DR through Exit1-DR to Update-DR
  task automatic tap_shift_dr(input int length, input logic [31:0] value, input int pause_after,
                              output logic [31:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(length == 0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after, value[i], captured[i]);
      if (i == pause_after && i != length - 1) begin
        tap_pause();
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  logic [3:0]  instruction_captured;
  logic [31:0] data_captured;
  int          wait_count;
  int          short_reads[5] = '{0, 1, 2, 28, 30};
  logic [3:0]  version;
  logic        low_seen;
  int          start_at;
  int          done_at;

  initial begin
    forced_start = 1'b0;

    // Resets
    wait_clk(4);
    rst_n  = 1'b1;
    tap_idle(2);
    trst_n = 1'b1;
    tap_idle(2);
    wait_clk(4);
    check(!wide_active && !narrow_active && !wide_done && !narrow_done, "controllers idle after reset");
    check(!bist_start_level, "start level low after reset");

    // Functional access through the wrappers
    @(negedge clk);
    for (int a = 0; a < 4; a++) begin
      wide_write_enable     = 1'b1;
      wide_write_address    = 6'(a + 10);
      wide_write_data       = {32'h1234_5678, 32'(a)};
      narrow_write_enable   = 1'b1;
      narrow_write_address  = 5'(a + 3);
      narrow_write_data     = {14'h2aaa, 32'(a + 100)};
      @(negedge clk);
    end
    wide_write_enable    = 1'b0;
    narrow_write_enable  = 1'b0;
    wide_read_enable     = 1'b1;
    wide_read_address    = 6'd12;
    narrow_read_enable   = 1'b1;
    narrow_read_address  = 5'd4;
    @(negedge clk);
    wide_read_enable     = 1'b0;
    narrow_read_enable   = 1'b0;
    wide_read_address    = 6'd11;
    narrow_read_address  = 5'd3;
    wait_clk(3);
    check(wide_read_data == {~{32'h1234_5678, 32'd2}, {32'h1234_5678, 32'd2}}, "wide read after write, held");
    check(narrow_read_data == {~{14'h2aaa, 32'd101}, {14'h2aaa, 32'd101}}, "narrow read after write, held");

    // IDCODE after the TAP reset, with a pause in the shift
    tap_shift_dr(32, 32'h0, 15, data_captured);
    check(data_captured == 32'h4575_1001, $sformatf("IDCODE %h", data_captured));

    // BYPASS, by its own code and by an unused one
    tap_shift_ir(4'b1111, 1, instruction_captured);
    check(instruction_captured == 4'b0001, $sformatf("instruction capture %b", instruction_captured));
    tap_shift_dr(8, 32'hb5, -1, data_captured);
    check(data_captured[7:0] == 8'h6a, $sformatf("BYPASS delay %h", data_captured[7:0]));
    tap_shift_ir(4'b0101, -1, instruction_captured);
    tap_shift_dr(8, 32'h5c, -1, data_captured);
    check(data_captured[7:0] == 8'hb8, $sformatf("unused code as BYPASS %h", data_captured[7:0]));

    // Test-Logic-Reset selects IDCODE again
    tap_logic_reset();
    tap_shift_dr(32, 32'h0, -1, data_captured);
    check(data_captured == 32'h4575_1001, "IDCODE after Test-Logic-Reset");

    // BIST pass started through MBIST_START, status read through MBIST
    tap_shift_ir(4'b1000, -1, instruction_captured);
    tap_shift_dr(29, 32'h1, -1, data_captured);
    check(data_captured[28:0] == 29'h0, $sformatf("status before BIST %h", data_captured));
    check(!bist_start_level, "start level left low by a status read");
    tap_shift_ir(4'b1001, -1, instruction_captured);
    tap_shift_dr(1, 32'h1, -1, data_captured);
    check(data_captured[0] == 1'b0, "start level captured low");
    check(bist_start_level, "start level set by Update-DR");
    wait_count = 0;
    while (!all_done && wait_count < 2000) begin
      @(negedge clk);
      wait_count++;
    end
    wait_clk(4);
    check(wide_done && narrow_done && wide_fail == 0 && narrow_fail == 0, "clean pass");
    check(wide_finish == 10 * WIDE_WORDS + 2, $sformatf("wide pass took %0d cycles", wide_finish));
    check(narrow_finish == 10 * NARROW_WORDS + 2, $sformatf("narrow pass took %0d cycles", narrow_finish));
    $display("BIST cycles from start to done: 64 words %0d, 32 words %0d", wide_finish, narrow_finish);
    tap_shift_ir(4'b1000, -1, instruction_captured);
    tap_shift_dr(29, 32'h0, -1, data_captured);
    check(data_captured[28:0] == 29'h1, $sformatf("status after clean pass %h", data_captured));
    check(bist_start_level, "start level kept by a status read");

    // A stuck bit, restarted by writing the start level to zero and then to one
    wide_stuck_mask = 64'h80;
    tap_shift_ir(4'b1001, -1, instruction_captured);
    tap_shift_dr(1, 32'h0, -1, data_captured);
    check(data_captured[0] == 1'b1 && !bist_start_level, "start level cleared");
    tap_shift_dr(1, 32'h1, -1, data_captured);
    tap_shift_ir(4'b1000, -1, instruction_captured);
    check(wide_fail == 2'b10 && !wide_done, $sformatf("failure seen early in the run, fail %b done %b cycles %0d", wide_fail, wide_done, wide_cycles));
    tap_shift_dr(29, 32'h1, -1, data_captured);
    check(data_captured[28:0] == 29'h0, $sformatf("fail bits read as zero while done is low %h", data_captured));
    wait_count = 0;
    while (!(wide_done && narrow_done) && wait_count < 2000) begin
      @(negedge clk);
      wait_count++;
    end
    wait_clk(4);
    check(wide_fail == 2'b10 && narrow_fail == 2'b00, $sformatf("fail bits %b %b", wide_fail, narrow_fail));
    tap_shift_dr(29, 32'h1, -1, data_captured);
    check(data_captured[28:0] == 29'b1_0001, $sformatf("status with one failing SRAM %h", data_captured));

    // Short status reads and one through Pause-DR leave the result and the start level
    foreach (short_reads[i]) begin
      tap_shift_dr(short_reads[i], 32'hffff_ffff, -1, data_captured);
      wait_clk(20);
      check(wide_done && narrow_done && wide_fail == 2'b10 && bist_start_level,
            $sformatf("result kept over a status read of %0d bits", short_reads[i]));
    end
    tap_shift_dr(29, 32'hffff_ffff, 9, data_captured);
    check(data_captured[28:0] == 29'b1_0001, $sformatf("status through Pause-DR %h", data_captured));
    check(wide_done && bist_start_level, "result kept over a read through Pause-DR");

    // A start during a run restarts the march and clears the result
    forced_start = 1'b1;
    @(negedge clk);
    forced_start = 1'b0;
    wait_clk(200);
    check(wide_fail == 2'b10, "failure seen early in the run");
    wide_stuck_mask = '0;
    forced_start = 1'b1;
    @(negedge clk);
    forced_start = 1'b0;
    @(negedge clk);
    check(wide_fail == 2'b00 && !wide_done, "start clears fail and done");
    wait_count = 0;
    while (!wide_done && wait_count < 2000) begin
      @(negedge clk);
      wait_count++;
    end
    wait_clk(2);
    check(wide_fail == 2'b00 && wide_finish == 10 * WIDE_WORDS + 2, "restarted pass clean and complete");

    // Done rising just ahead of Capture-DR has not passed its synchronizer, so the fail
    // bits still read zero. The third falling edge of the scan is the one in Capture-DR.
    wide_stuck_mask = 64'h80;
    forced_start = 1'b1;
    @(negedge clk);
    forced_start = 1'b0;
    wait_clk(200);
    check(wide_fail == 2'b10 && !all_done, "failing run under way");
    fork
      begin
        repeat (3) @(negedge tck);
        force all_done = 1'b1;
      end
      tap_shift_dr(29, 32'h0, -1, data_captured);
    join
    release all_done;
    check(data_captured[28:0] == 29'h0, $sformatf("fail bits read as zero as done rises %h", data_captured));
    wait_count = 0;
    while (!(wide_done && narrow_done) && wait_count < 2000) begin
      @(negedge clk);
      wait_count++;
    end
    wide_stuck_mask = '0;

    // The TAP's reset drops the start bit but keeps the clk domain's results
    trst_n = 1'b0;
    tap_idle(1);
    check(!bist_start_level, "trst_n clears the start level");
    trst_n = 1'b1;
    tap_idle(1);
    check(wide_done && narrow_done && wide_active, "trst_n leaves the results");

    // rst_n ends BIST, and the contents are zero
    rst_n = 1'b0;
    wait_clk(3);
    rst_n = 1'b1;
    wait_clk(4);
    check(!wide_active && !narrow_active && !wide_done && wide_fail == 0, "rst_n clears BIST");
    wide_read_enable     = 1'b1;
    wide_read_address    = 6'd12;
    narrow_read_enable   = 1'b1;
    narrow_read_address  = 5'd4;
    @(negedge clk);
    wide_read_enable    = 1'b0;
    narrow_read_enable  = 1'b0;
    wait_clk(2);
    check(wide_read_data == '0 && narrow_read_data == '0, "SRAMs hold zeros after a pass");

    // Scan-like load: done set and fail clear in both controllers, as a pattern can leave
    // them. The load is released at once, and the result registers hold it while idle.
    force u_wide_mbist.done   = 1'b1;
    force u_narrow_mbist.done = 1'b1;
    force u_wide_mbist.fail   = '0;
    force u_narrow_mbist.fail = '0;
    @(negedge clk);
    release u_wide_mbist.done;
    release u_narrow_mbist.done;
    release u_wide_mbist.fail;
    release u_narrow_mbist.fail;
    wide_stuck_mask = 64'h4;
    wait_clk(4);
    check(all_done && all_fail == '0, "scan-like load of done and fail");

    // Release 1.0's program starts nothing and reads the load as a pass
    tap_shift_ir(4'b1000, -1, instruction_captured);
    tap_shift_dr(29, 32'h0, -1, data_captured);
    tap_shift_dr(29, 32'h1, -1, data_captured);
    wait_clk(200);
    check(!wide_active && !narrow_active && !bist_start_level, "release 1.0 program starts nothing");
    tap_shift_dr(29, 32'h1, -1, data_captured);
    check(data_captured[28:0] == 29'h1, $sformatf("release 1.0 program reads the load %h", data_captured));

    // The IDCODE version picks the procedure: release 1.0's for 1, release 1.1's for 2, 3
    // and 4, and none for any other, which refuses the part. A result counts only where done
    // read low after the start and high within 2,000 clk cycles of it.
    tap_shift_ir(4'b0001, -1, instruction_captured);
    tap_shift_dr(32, 32'h0, -1, data_captured);
    version  = data_captured[31:28];
    low_seen = 1'b0;
    start_at = -1;
    done_at  = -1;
    case (version)
      4'd1: begin
        tap_shift_ir(4'b1000, -1, instruction_captured);
        tap_shift_dr(29, 32'h0, -1, data_captured);
        tap_shift_dr(29, 32'h1, -1, data_captured);
        start_at   = clk_cycles;
        wait_count = 0;
        while (done_at < 0 && wait_count < 10) begin
          tap_shift_dr(29, 32'h1, -1, data_captured);
          if (!data_captured[0]) begin
            low_seen = 1'b1;
          end else if (low_seen) begin
            done_at = clk_cycles;
          end
          wait_count++;
        end
      end
      4'd2, 4'd3, 4'd4: begin
        rst_n = 1'b0;
        wait_clk(3);
        rst_n = 1'b1;
        wait_clk(4);
        tap_shift_ir(4'b1000, -1, instruction_captured);
        tap_shift_dr(29, 32'h0, -1, data_captured);
        check(data_captured[28:0] == 29'h0, $sformatf("status after rst_n %h", data_captured));
        low_seen = data_captured[0] == 1'b0;
        tap_shift_ir(4'b1001, -1, instruction_captured);
        tap_shift_dr(1, 32'h0, -1, data_captured);
        tap_shift_dr(1, 32'h1, -1, data_captured);
        start_at = clk_cycles;
        tap_shift_ir(4'b1000, -1, instruction_captured);
        wait_count = 0;
        data_captured = '0;
        while (!data_captured[0] && wait_count < 100) begin
          tap_shift_dr(1, 32'h0, -1, data_captured);
          wait_count++;
        end
        if (data_captured[0]) begin
          done_at = clk_cycles;
        end
      end
      default: begin
        check(1'b0, $sformatf("IDCODE version %0d names no BIST procedure, part refused", version));
      end
    endcase
    tap_shift_dr(29, 32'h0, -1, data_captured);
    check(low_seen, $sformatf("version %0d: done never read low after the start, so no BIST ran", version));
    check(done_at >= 0 && done_at - start_at <= 2000,
          $sformatf("version %0d: done read %0d clk cycles after the start, limit 2000", version, done_at - start_at));
    check(data_captured[28:0] == 29'b1_0001 && wide_finish == 10 * WIDE_WORDS + 2,
          $sformatf("status after the real run %h", data_captured));
    $display("IDCODE version %0d: done read %0d clk cycles after the start, status %h", version, done_at - start_at,
             data_captured[28:0]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
