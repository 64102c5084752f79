// ============================================================================
// channel_group_tb.sv : timer, sample tree, channels and read chain
// ============================================================================
`timescale 1ns / 1ps

module channel_group_tb;

  parameter int CHANNELS = 12;

  localparam int  MAX_CYCLES     = 400000;
  localparam int  MAX_WORDS      = 40 * 16 * 10;
  localparam int  DUMP_OFFSET    = 8;
  localparam int  WINDOW_CYCLES  = 16;
  localparam int  RETURN_LATENCY = CHANNELS + 5;
  localparam logic TAG_DISC      = 1'b0;
  localparam logic TAG_SW        = 1'b1;
  localparam int  RESET_OFFSET   = 12;
  localparam int  RESET_CYCLES   = 16;

  // ----------------------------------------------------------------------------
  // Clock, reset and case files
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic raw_rst_n;
  logic rst_n;

  always #5 clk = ~clk;

  vtd_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (raw_rst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  logic [79:0] stimulus [MAX_CYCLES];
  logic [31:0] expected [MAX_WORDS];
  int          cycles;
  int          epochs;
  int          seed;
  string       case_dir;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic [15:0] sample_data;
  logic        sample_valid;
  logic [19:0] epoch_len;
  logic [3:0]  dump_shift;
  logic        bc_valid;
  logic [3:0]  bc_channel;
  logic [1:0]  bc_select;
  logic [31:0] bc_data;

  logic        epoch_strobe;
  logic [31:0] epoch_count;
  logic [4:0]  dump_slot;

  logic [CHANNELS-1:0][15:0] channel_data;
  logic [CHANNELS-1:0]       channel_valid;
  logic [CHANNELS-1:0]       channel_strobe;
  logic [CHANNELS-1:0]       channel_load;

  logic        disc_valid;
  logic [3:0]  disc_bank;
  logic [7:0]  disc_address;
  logic        disc_ready;
  logic        sw_valid;
  logic        sw_write;
  logic [3:0]  sw_bank;
  logic [7:0]  sw_address;
  logic [31:0] sw_wdata;
  logic        sw_ready;
  logic        disc_rvalid;
  logic        sw_rvalid;
  logic [31:0] rdata;

  // Chain links, link c feeds channel c
  logic        req_valid   [CHANNELS+1];
  logic        req_write   [CHANNELS+1];
  logic [3:0]  req_bank    [CHANNELS+1];
  logic [7:0]  req_address [CHANNELS+1];
  logic [31:0] req_wdata   [CHANNELS+1];
  logic        req_tag     [CHANNELS+1];
  logic        ret_valid   [CHANNELS+1];
  logic [3:0]  ret_bank    [CHANNELS+1];
  logic        ret_tag     [CHANNELS+1];
  logic [31:0] ret_data    [CHANNELS+1];

  assign ret_valid[0] = 1'b0;
  assign ret_bank[0]  = 4'd0;
  assign ret_tag[0]   = 1'b0;
  assign ret_data[0]  = 32'd0;

  vtd_epoch_timer u_timer (
    .clk          (clk),
    .rst_n        (rst_n),
    .epoch_len    (epoch_len),
    .epoch_strobe (epoch_strobe),
    .epoch_count  (epoch_count),
    .dump_slot    (dump_slot)
  );

  vtd_sample_tree #(
    .CHANNELS (CHANNELS)
  ) u_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .epoch_strobe   (epoch_strobe),
    .rate_load      (epoch_strobe),
    .channel_data   (channel_data),
    .channel_valid  (channel_valid),
    .channel_strobe (channel_strobe),
    .channel_load   (channel_load)
  );

  vtd_read_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .epoch_strobe    (epoch_strobe),
    .disc_valid      (disc_valid),
    .disc_bank       (disc_bank),
    .disc_address    (disc_address),
    .disc_ready      (disc_ready),
    .sw_valid        (sw_valid),
    .sw_write        (sw_write),
    .sw_bank         (sw_bank),
    .sw_address      (sw_address),
    .sw_wdata        (sw_wdata),
    .sw_ready        (sw_ready),
    .req_out_valid   (req_valid[0]),
    .req_out_write   (req_write[0]),
    .req_out_bank    (req_bank[0]),
    .req_out_address (req_address[0]),
    .req_out_wdata   (req_wdata[0]),
    .req_out_tag     (req_tag[0]),
    .ret_in_valid    (ret_valid[CHANNELS]),
    .ret_in_bank     (ret_bank[CHANNELS]),
    .ret_in_tag      (ret_tag[CHANNELS]),
    .ret_in_data     (ret_data[CHANNELS]),
    .disc_rvalid     (disc_rvalid),
    .sw_rvalid       (sw_rvalid),
    .rdata           (rdata)
  );

  // Bank pins seen by the checker
  logic        pin_enable [CHANNELS];
  logic        pin_write  [CHANNELS];
  logic [7:0]  pin_address[CHANNELS];
  logic [31:0] pin_data   [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    vtd_channel #(
      .INDEX (c)
    ) u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (1'b0),
      .scan_en         (1'b0),
      .sample_data     (channel_data[c]),
      .sample_valid    (channel_valid[c]),
      .sample_strobe   (channel_strobe[c]),
      .rate_load       (channel_load[c]),
      .dump_shift      (dump_shift),
      .bc_valid        (bc_valid),
      .bc_channel      (bc_channel),
      .bc_select       (bc_select),
      .bc_data         (bc_data),
      .req_in_valid    (req_valid[c]),
      .req_in_write    (req_write[c]),
      .req_in_bank     (req_bank[c]),
      .req_in_address  (req_address[c]),
      .req_in_wdata    (req_wdata[c]),
      .req_in_tag      (req_tag[c]),
      .req_out_valid   (req_valid[c+1]),
      .req_out_write   (req_write[c+1]),
      .req_out_bank    (req_bank[c+1]),
      .req_out_address (req_address[c+1]),
      .req_out_wdata   (req_wdata[c+1]),
      .req_out_tag     (req_tag[c+1]),
      .ret_in_valid    (ret_valid[c]),
      .ret_in_bank     (ret_bank[c]),
      .ret_in_tag      (ret_tag[c]),
      .ret_in_data     (ret_data[c]),
      .ret_out_valid   (ret_valid[c+1]),
      .ret_out_bank    (ret_bank[c+1]),
      .ret_out_tag     (ret_tag[c+1]),
      .ret_out_data    (ret_data[c+1])
    );

    assign pin_enable[c]  = u_channel.u_port.u_bank.access;
    assign pin_write[c]   = u_channel.u_port.write_enable;
    assign pin_address[c] = u_channel.u_port.address;
    assign pin_data[c]    = u_channel.u_port.wdata;
  end

  // ----------------------------------------------------------------------------
  // Checker state
  // ----------------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic        tag;
    logic        dump;
  } access_t;

  typedef struct {
    logic        tag;
    logic [31:0] data;
    logic        known;
  } return_t;

  access_t     planned  [int];
  return_t     returning[int];
  logic [31:0] shadow   [CHANNELS][256];
  logic        written  [CHANNELS][256];

  int now;
  int errors;
  int next_start;
  int strobes_seen;
  int dump_words_checked;
  int reads_checked;
  int reads_planned;
  int reads_unknown;
  int writes_seen;
  int blocked_waits;
  int strobe_cycle;
  int epoch_starts [int];
  int dump_words_planned;
  int reset_strobe;
  int reset_cycle;
  logic first_access;

  // Deliberate faults in the checker's own expectations, to show that each
  // check can fail: +break=dump, strobe, tree, read
  string fault;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  // Planned bank accesses are keyed by cycle and bank
  function automatic int key(input int channel, input int cycle);
    return cycle * 16 + channel;
  endfunction

  function automatic void plan(input int channel, input int cycle, input access_t access);
    if (planned.exists(key(channel, cycle))) begin
      fail($sformatf("bank %0d has two accesses planned for cycle %0d", channel, cycle));
    end
    planned[key(channel, cycle)] = access;
  endfunction

  // ----------------------------------------------------------------------------
  // Request traffic
  // ----------------------------------------------------------------------------

  int   fill_next;
  int   disc_queue [$];
  int   sw_queue [$];
  logic disc_taken;
  logic sw_taken;

  task automatic drive_requests();
    // Hold a request until it is taken, then draw the next one
    if (!disc_valid || disc_taken) begin
      disc_valid = 1'b0;
      if (disc_queue.size() > 0 && ($urandom % 4 != 0)) begin
        int entry;
        entry        = disc_queue.pop_front();
        disc_valid   = 1'b1;
        disc_bank    = 4'(entry >> 8);
        disc_address = 8'(entry);
      end else if (fill_next >= CHANNELS * 256 && ($urandom % 16 == 0)) begin
        disc_valid   = 1'b1;
        disc_bank    = 4'($urandom % CHANNELS);
        disc_address = 8'($urandom);
      end
    end
    if (!sw_valid || sw_taken) begin
      sw_valid = 1'b0;
      if (fill_next < CHANNELS * 256) begin
        sw_valid   = 1'b1;
        sw_write   = 1'b1;
        sw_bank    = 4'(fill_next / 256);
        sw_address = 8'(fill_next % 256);
        sw_wdata   = $urandom;
        fill_next++;
      end else if (sw_queue.size() > 0) begin
        int entry;
        entry      = sw_queue.pop_front();
        sw_valid   = 1'b1;
        sw_write   = 1'b0;
        sw_bank    = 4'(entry >> 8);
        sw_address = 8'(entry);
      end else if (first_access || $urandom % 3 == 0) begin
        first_access = 1'b0;
        sw_valid   = 1'b1;
        sw_write   = ($urandom % 3 == 0);
        sw_bank    = 4'($urandom % CHANNELS);
        sw_address = 8'($urandom);
        sw_wdata   = $urandom;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Per-cycle checks
  // ----------------------------------------------------------------------------

  task automatic check_timer();
    logic expect_strobe;
    expect_strobe = (now > 0) && (now == next_start);
    if (fault == "strobe" && now == 5000) begin
      expect_strobe = !expect_strobe;
    end
    if (now == next_start) begin
      epoch_starts[now] = 1;
      next_start   = now + int'(stimulus[now][40:21]);
      if (now > 0) begin
        strobes_seen++;
        strobe_cycle = now;
      end
    end
    if (epoch_strobe !== expect_strobe) begin
      fail($sformatf("epoch_strobe %b, expected %b", epoch_strobe, expect_strobe));
    end
    if (epoch_count !== 32'(strobes_seen)) begin
      fail($sformatf("epoch_count %0d, expected %0d", epoch_count, strobes_seen));
    end
    if (strobes_seen > 0 && dump_slot !== 5'((strobes_seen - 1) % 24)) begin
      fail($sformatf("dump_slot %0d, expected %0d", dump_slot, (strobes_seen - 1) % 24));
    end
  endtask

  task automatic check_tree();
    for (int c = 0; c < CHANNELS; c++) begin
      logic [15:0] want_data;
      logic        want_valid;
      logic        want_strobe;
      want_data   = (now >= 3) ? stimulus[now-3][15:0] : 16'd0;
      want_valid  = (now >= 3) ? stimulus[now-3][16] : 1'b0;
      want_strobe = (now > 3) && epoch_starts.exists(now - 3);
      if (fault == "tree" && now == 7000 && c == CHANNELS - 1) begin
        want_data = ~want_data;
      end
      if (channel_data[c] !== want_data || channel_valid[c] !== want_valid
          || channel_strobe[c] !== want_strobe) begin
        fail($sformatf("tree output %0d holds %h/%b/%b, expected %h/%b/%b", c,
                       channel_data[c], channel_valid[c], channel_strobe[c],
                       want_data, want_valid, want_strobe));
      end
    end
  endtask

  // Plan the dump writes of the epoch that this strobe ends
  task automatic plan_dumps();
    int epoch;
    epoch = strobes_seen - 1;
    if (epoch >= epochs) begin
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 10; w++) begin
        access_t access;
        access.write   = 1'b1;
        access.address = 8'(10 * (epoch % 24) + w);
        access.data    = expected[(epoch * CHANNELS + c) * 10 + w];
        access.tag     = 1'b0;
        access.dump    = 1'b1;
        if (fault == "dump" && epoch == 3 && c == 1 && w == 4) begin
          access.data[0] = ~access.data[0];
        end
        plan(c, now + DUMP_OFFSET + c + w, access);
        dump_words_planned++;
      end
    end
  endtask

  task automatic check_scheduler();
    logic blocked;
    blocked = (strobes_seen > 0) && (now - strobe_cycle < WINDOW_CYCLES);
    if (disc_ready !== (disc_valid && !blocked)) begin
      fail($sformatf("disc_ready %b with disc_valid %b, blocked %b", disc_ready, disc_valid, blocked));
    end
    if (sw_ready !== (sw_valid && !blocked && !disc_valid)) begin
      fail($sformatf("sw_ready %b with sw_valid %b, disc_valid %b, blocked %b",
                     sw_ready, sw_valid, disc_valid, blocked));
    end
    if (blocked && (disc_valid || sw_valid)) begin
      blocked_waits++;
    end
    disc_taken = disc_valid && disc_ready;
    sw_taken   = sw_valid && sw_ready;

    // Requests taken now reach bank b's pins b + 2 cycles later
    if (disc_valid && disc_ready) begin
      access_t access;
      access.write   = 1'b0;
      access.address = disc_address;
      access.data    = 32'd0;
      access.tag     = TAG_DISC;
      access.dump    = 1'b0;
      plan(int'(disc_bank), now + 2 + int'(disc_bank), access);
    end else if (sw_valid && sw_ready) begin
      access_t access;
      access.write   = sw_write;
      access.address = sw_address;
      access.data    = sw_wdata;
      access.tag     = TAG_SW;
      access.dump    = 1'b0;
      plan(int'(sw_bank), now + 2 + int'(sw_bank), access);
    end
  endtask

  task automatic check_banks();
    for (int c = 0; c < CHANNELS; c++) begin
      if (planned.exists(key(c, now))) begin
        access_t access;
        access = planned[key(c, now)];
        planned.delete(key(c, now));
        if (pin_enable[c] !== 1'b1 || pin_write[c] !== access.write || pin_address[c] !== access.address
            || (access.write && pin_data[c] !== access.data)) begin
          fail($sformatf("bank %0d pins %b %b %h %h, expected %s %b %h %h", c, pin_enable[c],
                         pin_write[c], pin_address[c], pin_data[c], access.dump ? "dump" : "request",
                         access.write, access.address, access.data));
        end
        if (access.write) begin
          shadow[c][access.address]  = access.data;
          written[c][access.address] = 1'b1;
          if (access.dump) begin
            dump_words_checked++;
          end else begin
            writes_seen++;
          end
        end else begin
          return_t item;
          item.tag   = access.tag;
          item.data  = shadow[c][access.address];
          item.known = written[c][access.address];
          reads_planned++;
          if (fault == "read" && reads_planned == 100) begin
            item.data = item.data ^ 32'h0001_0000;
          end
          // Issued at now - 2 - c, back at the scheduler's outputs
          returning[now - 2 - c + RETURN_LATENCY] = item;
        end
      end else if (pin_enable[c] !== 1'b0) begin
        fail($sformatf("bank %0d accessed with nothing planned", c));
      end
    end
  endtask

  task automatic check_returns();
    if (disc_rvalid === 1'b1 && sw_rvalid === 1'b1) begin
      fail("both read returns valid");
    end
    if (returning.exists(now)) begin
      return_t item;
      item = returning[now];
      returning.delete(now);
      if (item.tag == TAG_DISC ? disc_rvalid !== 1'b1 : sw_rvalid !== 1'b1) begin
        fail($sformatf("read return with tag %b missing", item.tag));
      end else if (item.known && rdata !== item.data) begin
        fail($sformatf("read data %h, expected %h", rdata, item.data));
      end else begin
        reads_checked++;
        reads_unknown += item.known ? 0 : 1;
      end
    end else if (disc_rvalid !== 1'b0 || sw_rvalid !== 1'b0) begin
      fail("read return without a request");
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  task automatic drive_stimulus(input int index);
    logic [79:0] line;
    line         = (index >= 0 && index < cycles) ? stimulus[index] : 80'd0;
    bc_valid     = line[79];
    bc_channel   = line[78:75];
    bc_select    = line[74:73];
    bc_data      = line[72:41];
    epoch_len    = (index >= 0 && index < cycles) ? line[40:21] : 20'd1024;
    dump_shift   = line[20:17];
    sample_valid = line[16];
    sample_data  = line[15:0];
  endtask

  // Edge 0 is the third rising edge after the reset input rises
  task automatic release_reset();
    @(negedge clk);
    raw_rst_n    = 1'b1;
    now          = -3;
    strobes_seen = 0;
    strobe_cycle = -100;
    next_start   = 0;
    epoch_starts.delete();
  endtask

  task automatic run_until(input int last);
    while (now < last) begin
      @(posedge clk);
      now++;
      #1;
      drive_stimulus(now + 1);
      if (now >= 0) begin
        drive_requests();
      end
      @(negedge clk);
      if (now >= 0) begin
        check_timer();
        check_tree();
        if (epoch_strobe === 1'b1) begin
          plan_dumps();
          if (strobes_seen == reset_strobe && reset_cycle < 0) begin
            reset_cycle = now + RESET_OFFSET;
          end
          for (int c = 0; c < CHANNELS; c++) begin
            for (int w = 1; w < 9; w++) begin
              if (w != 4 && w != 5) begin
                disc_queue.push_back((c << 8) | (10 * ((strobes_seen - 1) % 24) + w));
              end
            end
          end
        end
        check_scheduler();
        check_banks();
        check_returns();
      end
      if (reset_cycle >= 0 && now == reset_cycle) begin
        return;
      end
    end
  endtask

  // Core reset in the middle of cycle now. The bank access whose pins are
  // up now still completes at the next edge, later ones never start.
  task automatic core_reset();
    int dropped;
    int late [$];
    raw_rst_n = 1'b0;
    dropped   = 0;
    foreach (planned[k]) begin
      if (k / 16 > now) begin
        late.push_back(k);
      end
    end
    foreach (late[i]) begin
      dropped += planned[late[i]].dump ? 1 : 0;
      planned.delete(late[i]);
    end
    dump_words_planned -= dropped;
    returning.delete();
    disc_queue.delete();
    disc_valid = 1'b0;
    sw_valid   = 1'b0;
    disc_taken = 1'b0;
    sw_taken   = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      for (int c = 0; c < CHANNELS; c++) begin
        if (pin_enable[c] !== 1'b0) begin
          fail($sformatf("bank %0d enabled during reset", c));
        end
      end
      if (epoch_strobe !== 1'b0 || req_valid[0] !== 1'b0 || disc_rvalid !== 1'b0 || sw_rvalid !== 1'b0) begin
        fail("timer or read chain active during reset");
      end
    end
    $display("core reset at cycle %0d, %0d dump words cut off", reset_cycle, dropped);
    first_access = 1'b1;

    // Read back the dump that the reset cut, before anything rewrites it
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 10; w++) begin
        sw_queue.push_back((c << 8) | (10 * ((reset_strobe - 1) % 24) + w));
      end
    end
    reset_strobe = 0;
    reset_cycle  = -1;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case= given");
    end
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("epochs=%d", epochs)) begin
      $fatal(1, "no +cycles= or +epochs= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("reset_strobe=%d", reset_strobe)) begin
      reset_strobe = 0;
    end
    void'($urandom(seed));
    $readmemh({case_dir, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, epochs * CHANNELS * 10 - 1);

    errors       = 0;
    fill_next    = 0;
    reset_cycle  = -1;
    first_access = 1'b0;
    disc_valid   = 1'b0;
    sw_valid     = 1'b0;
    disc_taken   = 1'b0;
    sw_taken     = 1'b0;
    disc_bank    = 4'd0;
    disc_address = 8'd0;
    sw_write     = 1'b0;
    sw_bank      = 4'd0;
    sw_address   = 8'd0;
    sw_wdata     = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 256; a++) begin
        written[c][a] = 1'b0;
      end
    end

    raw_rst_n = 1'b0;
    now       = -100;
    drive_stimulus(-1);
    repeat (6) @(posedge clk);
    release_reset();
    if (reset_strobe > 0) begin
      run_until(cycles - 1);
      if (reset_cycle < 0) begin
        fail("the run ended before the reset point");
      end
      core_reset();
      release_reset();
    end
    run_until(cycles - 1);

    if (dump_words_checked != dump_words_planned || dump_words_planned < epochs * CHANNELS * 10) begin
      fail($sformatf("%0d dump words checked, %0d planned, at least %0d expected", dump_words_checked,
                     dump_words_planned, epochs * CHANNELS * 10));
    end
    if (blocked_waits == 0) begin
      fail("no request met a dump window");
    end
    $display("channels %0d, cycles %0d, strobes %0d, dump words %0d, reads %0d (%0d unchecked data), writes %0d, waits in dump windows %0d",
             CHANNELS, cycles, strobes_seen, dump_words_checked, reads_checked, reads_unknown,
             writes_seen, blocked_waits);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
