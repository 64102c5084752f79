// ============================================================================
// potteryl_vtd_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module potteryl_vtd_tb;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_SCRATCH        = 12'h004;
  localparam logic [11:0] REG_APB_STATUS     = 12'h008;
  localparam logic [11:0] REG_CTRL           = 12'h010;
  localparam logic [11:0] REG_STATUS         = 12'h014;
  localparam logic [11:0] REG_STATUS_CLEAR   = 12'h018;
  localparam logic [11:0] REG_EPOCH_LEN      = 12'h01C;
  localparam logic [11:0] REG_EPOCH_COUNT    = 12'h020;
  localparam logic [11:0] REG_DUMP_SHIFT     = 12'h024;
  localparam logic [11:0] REG_LOCK_THRESHOLD = 12'h028;
  localparam logic [11:0] REG_UPLINK         = 12'h02C;
  localparam logic [11:0] REG_MEM_BANK       = 12'h030;
  localparam logic [11:0] REG_MEM_ADDR       = 12'h034;
  localparam logic [11:0] REG_MEM_DATA       = 12'h038;
  localparam logic [11:0] REG_OVERFLOW       = 12'h03C;
  localparam logic [11:0] REG_FILTER_CYCLES  = 12'h040;
  localparam logic [11:0] REG_LOCK           = 12'h044;

  localparam logic [31:0] ID_MARK            = 32'h5654_4400;
  localparam int          TABLE_BANK         = 20;
  localparam int          FIRST_COV_BANK     = 16;

  // --------------------------------------------------------------------------
  // Program codes, shared with tests/gen_cases.py
  // --------------------------------------------------------------------------
  localparam logic [31:0] PROGRAM_MAGIC      = 32'h5654_4450;

  localparam int OP_END          = 32'h00;
  localparam int OP_WRITE        = 32'h01;
  localparam int OP_READ         = 32'h02;
  localparam int OP_WRITE_ERROR  = 32'h03;
  localparam int OP_READ_ERROR   = 32'h04;
  localparam int OP_POLL         = 32'h05;
  localparam int OP_WAIT_EDGE    = 32'h06;
  localparam int OP_DEADLINE     = 32'h07;
  localparam int OP_MEM_WRITE    = 32'h08;
  localparam int OP_MEM_CHECK    = 32'h09;
  localparam int OP_MEM_EITHER   = 32'h0A;
  localparam int OP_SNAP_BEGIN   = 32'h0B;
  localparam int OP_SNAP_CHECK   = 32'h0C;
  localparam int OP_SNAP_END     = 32'h0D;
  localparam int OP_READY        = 32'h0E;
  localparam int OP_WAIT_BEATS   = 32'h0F;
  localparam int OP_WAIT_TURNS   = 32'h10;
  localparam int OP_CORE_RESET   = 32'h11;
  localparam int OP_APB_RESET    = 32'h12;
  localparam int OP_FILTER_SPAN  = 32'h13;
  localparam int OP_HIST_BURST   = 32'h14;
  localparam int OP_TIMED_ACCESS = 32'h15;
  localparam int OP_SESSION_END  = 32'h16;
  localparam int OP_FIGURES      = 32'h17;
  localparam int OP_MARK         = 32'h18;
  localparam int OP_WAIT_SPAN    = 32'h19;
  localparam int OP_TEST_MODE    = 32'h1A;

  localparam int RESET_CUT_BEATS    = 1;
  localparam int RESET_CUT_TURNS    = 2;
  localparam int RESET_ACCESS_INSIDE = 4;
  localparam int RESET_ACCESS_AFTER = 8;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MOSTLY = 3;
  localparam int READY_SPARSE = 4;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  localparam int SAMPLE_LIMIT   = 1 << 18;
  localparam int PROGRAM_LIMIT  = 1 << 20;
  localparam int BEAT_LIMIT     = 1024;
  localparam int TURN_LIMIT     = 256;
  localparam int SNAP_LIMIT     = 64;
  localparam int ERROR_LIMIT    = 20;

  // The longest core wait is one filter run (under 16,000 clk cycles, about
  // 4,200 pclk cycles), so a transfer is declared hung only well past that.
  localparam int APB_WAIT_LIMIT = 8000;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  period_ns;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.45;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset and its period shares no small ratio with
  // clk, so the phase between the two wanders through the whole cycle.
  localparam real PCLK_FIRST_RISE = 16.2;

  initial begin
    #(PCLK_FIRST_RISE - 12.5);
    forever #12.5 pclk = ~pclk;
  end

  // Time since the last rising pclk edge, in ns
  function automatic real pclk_phase();
    real since;
    since = $realtime - PCLK_FIRST_RISE;
    return since - 25.0 * $floor(since / 25.0);
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        rst_n        = 1'b0;
  logic        presetn      = 1'b0;
  logic [15:0] sample_data  = '0;
  logic        sample_valid = 1'b0;
  logic        meas_ready   = 1'b1;
  logic        apb_sel      = 1'b0;
  logic        apb_enable   = 1'b0;
  logic        apb_write    = 1'b0;
  logic [11:0] apb_addr     = '0;
  logic [31:0] apb_wdata    = '0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b1;
  logic [15:0] scan_in      = '0;

  // test_mode is held high for the first nanosecond, before any clk edge, so
  // that both synchronized resets fall at every asynchronous clear. From a
  // two-state start with a synchronizer at 0 there is no such edge otherwise,
  // and a register on a gated clock would keep its start value through reset.
  initial #1 test_mode = 1'b0;

  wire  [63:0] turn_rate;
  wire         turn_valid;
  wire  [95:0] meas_data;
  wire         meas_valid;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire  [15:0] scan_out;

  potteryl_vtd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .turn_rate    (turn_rate),
    .turn_valid   (turn_valid),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_ready   (meas_ready),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state and error reporting
  // --------------------------------------------------------------------------
  string  test_name;
  string  case_dir;
  int     error_count = 0;
  bit     checking    = 1'b0;
  int     channels    = 0;
  int     session     = 0;
  int     filter_cycles_max = -1;

  // Edge 0 is the third rising clk edge after rst_n rises. edge_index holds
  // the index of the last edge passed and is -3 while rst_n is low.
  longint edge_index = -3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_index <= -3;
    end else begin
      edge_index <= edge_index + 1;
    end
  end

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void report(string message);
    error_count++;
    $display("MISMATCH %s session %0d edge %0d time %0t: %s",
             test_name, session, edge_index, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d mismatches", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  logic [19:0] samples [0:SAMPLE_LIMIT];
  int          sample_count  = 0;
  bit          random_samples = 1'b0;

  // Sample t is captured at edge t, so it is driven just after edge t - 1.
  always @(posedge clk) begin
    longint next_index;
    logic [31:0] draw;
    next_index = edge_index + 2;
    if (random_samples) begin
      draw = $urandom;
      sample_data  <= draw[15:0];
      sample_valid <= draw[16] | draw[17];
    end else if (next_index >= 0 && next_index < longint'(sample_count)) begin
      sample_data  <= samples[int'(next_index) + 1][15:0];
      sample_valid <= samples[int'(next_index) + 1][16];
    end else begin
      sample_data  <= '0;
      sample_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Measurement stream
  // --------------------------------------------------------------------------
  logic [95:0] beat_file [0:BEAT_LIMIT];
  int          beat_expected = 0;
  int          beat_count    = 0;
  longint      beat_seen_edge [0:BEAT_LIMIT-1];
  int          ready_mode    = READY_HIGH;
  bit          last_meas_valid = 1'b0;
  bit          last_meas_ready = 1'b0;
  logic [95:0] last_meas_data  = '0;

  always @(posedge clk) begin
    logic [31:0] draw;
    draw = $urandom;
    case (ready_mode)
      READY_LOW:    meas_ready <= 1'b0;
      READY_RANDOM: meas_ready <= draw[0];
      READY_MOSTLY: meas_ready <= (draw[3:0] != 4'd0);
      READY_SPARSE: meas_ready <= (draw[5:0] == 6'd0);
      default:      meas_ready <= 1'b1;
    endcase
  end

  function automatic string beat_text(logic [95:0] beat);
    return $sformatf("r=%08h v=%08h epoch=%0d channel=%0d lock=%0d locked=%0b skip_code=%0b skip_carrier=%0b low=%02h",
                     beat[95:64], beat[63:32], beat[31:16], beat[15:12], beat[11:8],
                     beat[7], beat[6], beat[5], beat[4:0]);
  endfunction

  always @(posedge clk) begin
    longint current;
    current = edge_index + 1;
    if (checking) begin
      if (rst_n !== 1'b1 || edge_index < 0) begin
        if (meas_valid !== 1'b0) begin
          report("meas_valid not low while the core is in reset");
        end
        if (turn_valid !== 1'b0) begin
          report("turn_valid not low while the core is in reset");
        end
      end else begin
        if (meas_valid !== 1'b0 && meas_valid !== 1'b1) begin
          report("meas_valid unknown");
        end
        if (last_meas_valid && !last_meas_ready) begin
          if (meas_valid !== 1'b1 || meas_data !== last_meas_data) begin
            report($sformatf("beat changed while meas_ready was low: held %s, now valid=%b %s",
                             beat_text(last_meas_data), meas_valid, beat_text(meas_data)));
          end
        end
        if (meas_valid === 1'b1 && (!last_meas_valid || last_meas_ready)) begin
          if (beat_count < BEAT_LIMIT) begin
            beat_seen_edge[beat_count] = current;
          end
        end
        if (meas_valid === 1'b1 && meas_ready === 1'b1) begin
          if (beat_count >= beat_expected) begin
            report($sformatf("unexpected beat %0d: %s", beat_count, beat_text(meas_data)));
          end else if (meas_data !== beat_file[beat_count + 1]) begin
            report($sformatf("beat %0d: expected %s, observed %s", beat_count,
                             beat_text(beat_file[beat_count + 1]), beat_text(meas_data)));
          end
          beat_count++;
        end
      end
    end
    last_meas_valid = (meas_valid === 1'b1) && rst_n === 1'b1;
    last_meas_ready = (meas_ready === 1'b1);
    last_meas_data  = meas_data;
  end

  // --------------------------------------------------------------------------
  // Turnaround word
  // --------------------------------------------------------------------------
  logic [95:0] turn_file [0:TURN_LIMIT];
  int          turn_expected = 0;
  int          turn_count    = 0;
  logic [63:0] turn_last     = '0;
  bit          turn_last_valid = 1'b0;

  always @(posedge clk) begin
    longint current;
    longint expected_edge;
    current = edge_index + 1;
    if (checking && rst_n === 1'b1 && edge_index >= 0) begin
      if (turn_valid === 1'b1) begin
        if (turn_last_valid) begin
          report("turn_valid high for more than one cycle");
        end
        if (turn_count >= turn_expected) begin
          report($sformatf("unexpected turnaround word %016h", turn_rate));
        end else begin
          expected_edge = longint'(turn_file[turn_count + 1][95:64]);
          if (current != expected_edge) begin
            report($sformatf("turnaround word %0d: turn_valid sampled high at edge %0d, expected edge %0d",
                             turn_count, current, expected_edge));
          end
          if (turn_rate !== turn_file[turn_count + 1][63:0]) begin
            report($sformatf("turnaround word %0d: expected %016h, observed %016h",
                             turn_count, turn_file[turn_count + 1][63:0], turn_rate));
          end
        end
        turn_count++;
        turn_last = turn_rate;
      end else begin
        if (turn_valid !== 1'b0) begin
          report("turn_valid unknown");
        end
        if (turn_rate !== turn_last) begin
          report($sformatf("turn_rate changed to %016h without turn_valid (held %016h)",
                           turn_rate, turn_last));
          turn_last = turn_rate;
        end
      end
    end
    turn_last_valid = (turn_valid === 1'b1);
  end

  // --------------------------------------------------------------------------
  // Register shadow
  // --------------------------------------------------------------------------
  logic [31:0] shadow_scratch;
  logic [31:0] shadow_epoch_len;
  logic [31:0] shadow_dump_shift;
  logic [31:0] shadow_lock_threshold;
  logic [31:0] shadow_uplink;
  logic [31:0] shadow_mem_bank;
  logic [31:0] shadow_mem_addr;
  logic [31:0] shadow_history [16][16];
  bit          known_history  [16][16];
  logic [31:0] shadow_table   [64];
  bit          known_table    [64];

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  longint apb_raise_edge = 0;
  longint apb_done_edge  = 0;
  int     apb_cycles     = 0;
  bit     apb_aborted    = 1'b0;
  bit     apb_now        = 1'b0;

  // Inputs change just after a pclk edge and outputs are sampled at the
  // falling edge, so the bench never races the slave's own registers. With
  // apb_now set, the setup phase is driven at once (used right after a reset
  // release, so that the slave sees it at its first edge), unless that
  // instant is a rising pclk edge, where it waits half a nanosecond.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waited;
    apb_aborted = 1'b0;
    if (apb_now) begin
      apb_now = 1'b0;
      if (pclk_phase() < 0.01 || pclk_phase() > 24.99) begin
        #0.5;
      end
      apb_sel    = 1'b1;
      apb_enable = 1'b0;
      apb_write  = write;
      apb_addr   = address;
      apb_wdata  = wdata;
    end else begin
      @(posedge pclk);
      apb_sel    <= 1'b1;
      apb_enable <= 1'b0;
      apb_write  <= write;
      apb_addr   <= address;
      apb_wdata  <= wdata;
    end
    @(posedge pclk);
    apb_raise_edge = edge_index;
    apb_enable <= 1'b1;
    waited = 0;
    rdata  = 'x;
    slverr = 1'b1;
    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_ready === 1'b1) begin
        break;
      end
      if (apb_ready !== 1'b0) begin
        report($sformatf("apb_ready unknown in an access to %03h", address));
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        report($sformatf("APB %s of %03h not completed after %0d pclk cycles",
                         write ? "write" : "read", address, waited));
        apb_aborted = 1'b1;
        break;
      end
    end
    apb_cycles = waited + 1;
    if (apb_aborted) begin
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
      apb_done_edge = edge_index;
      return;
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    if (slverr !== 1'b0 && slverr !== 1'b1) begin
      report($sformatf("apb_slverr unknown in an access to %03h", address));
    end
    if (slverr === 1'b0) begin
      if (write && address == REG_MEM_BANK) begin
        shadow_mem_bank = wdata & 32'h1F;
      end else if (write && address == REG_MEM_ADDR) begin
        shadow_mem_addr = wdata & 32'hFF;
      end else if (address == REG_MEM_DATA) begin
        shadow_mem_addr = (shadow_mem_addr + 1) & 32'hFF;
      end
    end
    @(posedge pclk);
    apb_done_edge = edge_index;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, address, data, rdata, slverr);
    if (!apb_aborted && slverr !== 1'b0) begin
      report($sformatf("write of %08h to %03h answered with slverr", data, address));
    end
  endtask

  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, address, '0, data, slverr);
    if (!apb_aborted && slverr !== 1'b0) begin
      report($sformatf("read of %03h answered with slverr", address));
    end
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read_ok(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report($sformatf("%s (%03h): expected %08h, observed %08h (mask %08h)",
                       what, address, expected & mask, data & mask, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(write, address, data, rdata, slverr);
    if (slverr !== 1'b1) begin
      report($sformatf("%s (%s of %03h): expected slverr", what, write ? "write" : "read", address));
    end
  endtask

  task automatic mem_select(input int bank, input int address);
    apb_write_ok(REG_MEM_BANK, 32'(bank));
    apb_write_ok(REG_MEM_ADDR, 32'(address));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Assert rst_n just after a falling clk edge and hold it for whole periods.
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Assert presetn just after a falling pclk edge and hold it for whole periods.
  task automatic pulse_apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [31:0] program_words [0:PROGRAM_LIMIT-1];
  int          pc = 0;

  function automatic logic [31:0] next_word();
    logic [31:0] word;
    word = program_words[pc];
    pc++;
    return word;
  endfunction

  task automatic load_session(input int number);
    string base;
    base = $sformatf("%s/%s.s%0d", case_dir, test_name, number);
    for (int i = 0; i <= SAMPLE_LIMIT; i++) begin
      samples[i] = '0;
    end
    for (int i = 0; i <= BEAT_LIMIT; i++) begin
      beat_file[i] = '0;
    end
    for (int i = 0; i <= TURN_LIMIT; i++) begin
      turn_file[i] = '0;
    end
    $readmemh({base, ".samples.hex"}, samples);
    $readmemh({base, ".beats.hex"}, beat_file);
    $readmemh({base, ".turns.hex"}, turn_file);
    sample_count  = int'(samples[0]);
    beat_expected = int'(beat_file[0]);
    turn_expected = int'(turn_file[0]);
    if (sample_count > SAMPLE_LIMIT || beat_expected > BEAT_LIMIT || turn_expected > TURN_LIMIT) begin
      report($sformatf("case files of session %0d exceed the bench's arrays", number));
    end
    beat_count = 0;
    turn_count = 0;
    turn_last  = '0;
    session    = number;
  endtask

  task automatic end_session(input int flags);
    if (beat_count != beat_expected) begin
      if ((flags & RESET_CUT_BEATS) == 0 || beat_count > beat_expected) begin
        report($sformatf("session %0d ended with %0d beats, expected %0d",
                         session, beat_count, beat_expected));
      end
    end
    if (turn_count != turn_expected) begin
      if ((flags & RESET_CUT_TURNS) == 0 || turn_count > turn_expected) begin
        report($sformatf("session %0d ended with %0d turnaround words, expected %0d",
                         session, turn_count, turn_expected));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Program operations
  // --------------------------------------------------------------------------
  task automatic wait_edge(input longint target);
    while (edge_index < target) @(negedge clk);
  endtask

  task automatic do_mem_write();
    int bank, address, count;
    bank    = int'(next_word());
    address = int'(next_word());
    count   = int'(next_word());
    mem_select(bank, address);
    for (int i = 0; i < count; i++) begin
      apb_write_ok(REG_MEM_DATA, next_word());
    end
  endtask

  task automatic do_mem_check();
    int bank, address, count;
    logic [31:0] data;
    logic [31:0] expected;
    bank    = int'(next_word());
    address = int'(next_word());
    count   = int'(next_word());
    mem_select(bank, address);
    for (int i = 0; i < count; i++) begin
      expected = next_word();
      apb_read_ok(REG_MEM_DATA, data);
      if (data !== expected) begin
        report($sformatf("bank %0d word %0d: expected %08h, observed %08h",
                         bank, (address + i) % 256, expected, data));
      end
    end
  endtask

  task automatic do_mem_either();
    int bank, address, count, fresh;
    logic [31:0] data, old_value, new_value;
    bank    = int'(next_word());
    address = int'(next_word());
    count   = int'(next_word());
    fresh   = 0;
    mem_select(bank, address);
    for (int i = 0; i < count; i++) begin
      old_value = next_word();
      new_value = next_word();
      apb_read_ok(REG_MEM_DATA, data);
      if (data === new_value && data !== old_value) begin
        fresh++;
      end else if (data !== old_value) begin
        report($sformatf("bank %0d word %0d holds %08h, neither old %08h nor new %08h",
                         bank, (address + i) % 256, data, old_value, new_value));
      end
    end
    $display("bank %0d: %0d of %0d words hold the new value", bank, fresh, count);
  endtask

  // A snapshot check passes when one u exists for which every word read
  // holds snapshot u or snapshot u + 1.
  int          snap_count = 0;
  logic [63:0] snap_feasible = '0;

  task automatic do_snap_check();
    int bank, address, count;
    logic [31:0] data;
    logic [31:0] values [SNAP_LIMIT];
    logic [63:0] fits;
    bank    = int'(next_word());
    address = int'(next_word());
    count   = int'(next_word());
    mem_select(bank, address);
    for (int i = 0; i < count; i++) begin
      for (int u = 0; u < snap_count; u++) begin
        values[u] = next_word();
      end
      apb_read_ok(REG_MEM_DATA, data);
      fits = '0;
      for (int u = 0; u + 1 < snap_count; u++) begin
        if (data === values[u] || data === values[u + 1]) begin
          fits[u] = 1'b1;
        end
      end
      if (fits == '0) begin
        report($sformatf("bank %0d word %0d holds %08h, a value it never takes in the run (first %08h, last %08h)",
                         bank, (address + i) % 256, data, values[0], values[snap_count - 1]));
      end else if ((snap_feasible & fits) == '0 && snap_feasible != '0) begin
        report($sformatf("bank %0d word %0d holds %08h, from another step than the words before it",
                         bank, (address + i) % 256, data));
      end
      snap_feasible &= fits;
    end
  endtask

  task automatic do_filter_span();
    longint strobe_edge;
    int     beat_index;
    logic [31:0] data;
    longint span;
    strobe_edge = longint'(next_word());
    beat_index  = int'(next_word());
    apb_read_ok(REG_FILTER_CYCLES, data);
    if (beat_index >= beat_count) begin
      report($sformatf("filter span: beat %0d not yet seen", beat_index));
      return;
    end
    span = beat_seen_edge[beat_index] - strobe_edge;
    $display("filter run from edge %0d: FILTER_CYCLES %0d, first beat %0d cycles after the strobe",
             strobe_edge, data[15:0], span);
    if (data[31:16] !== 16'h0 || data[15:0] == 16'h0) begin
      report($sformatf("FILTER_CYCLES reads %08h", data));
    end else if (span <= longint'(data[15:0]) || span > longint'(data[15:0]) + 2000) begin
      report($sformatf("FILTER_CYCLES %0d does not fit the first beat %0d cycles after the strobe",
                       data[15:0], span));
    end
    if (int'(data[15:0]) > filter_cycles_max) begin
      filter_cycles_max = int'(data[15:0]);
    end
  endtask

  // History reads around a strobe. A read raised at or after the strobe edge
  // reaches the core after the epoch strobe, so it must return the new dump
  // word. A read completed before edge strobe + 3 was served before any dump
  // write. Between the two either value is right. With flag 0 set, the first
  // segment's bank and address are already selected, so that the first read
  // is raised at once.
  task automatic do_hist_burst();
    longint strobe_edge, until_edge;
    int segments, flags;
    bit selected;
    int bank [16];
    int address [16];
    int count [16];
    int offset [16];
    logic [31:0] data, old_value, new_value;
    int reads, fresh;
    strobe_edge = longint'(next_word());
    until_edge  = longint'(next_word());
    flags       = int'(next_word());
    segments    = int'(next_word());
    selected    = (flags & 1) != 0;
    for (int s = 0; s < segments; s++) begin
      bank[s]    = int'(program_words[pc]);
      address[s] = int'(program_words[pc + 1]);
      count[s]   = int'(program_words[pc + 2]);
      offset[s]  = pc + 3;
      pc += 3 + 2 * count[s];
    end
    reads = 0;
    fresh = 0;
    do begin
      for (int s = 0; s < segments && (reads == 0 || edge_index < until_edge); s++) begin
        if (!selected) begin
          mem_select(bank[s], address[s]);
        end
        selected = 1'b0;
        for (int i = 0; i < count[s]; i++) begin
          old_value = program_words[offset[s] + 2 * i];
          new_value = program_words[offset[s] + 2 * i + 1];
          apb_read_ok(REG_MEM_DATA, data);
          reads++;
          if (apb_raise_edge >= strobe_edge) begin
            if (data !== new_value) begin
              report($sformatf("history bank %0d word %0d read at edge %0d (strobe %0d): expected %08h, observed %08h",
                               bank[s], address[s] + i, apb_raise_edge, strobe_edge, new_value, data));
            end
            if (old_value !== new_value) begin
              fresh++;
            end
          end else if (apb_done_edge < strobe_edge + 3) begin
            if (data !== old_value) begin
              report($sformatf("history bank %0d word %0d read before the strobe: expected %08h, observed %08h",
                               bank[s], address[s] + i, old_value, data));
            end
          end else if (data !== old_value && data !== new_value) begin
            report($sformatf("history bank %0d word %0d read across the strobe: %08h is neither %08h nor %08h",
                             bank[s], address[s] + i, data, old_value, new_value));
          end
        end
      end
    end while (edge_index < until_edge);
    $display("history burst: %0d reads up to edge %0d, %0d of them of new dump words", reads, edge_index, fresh);
  endtask

  // A covariance or table access that meets a filter run waits until the run
  // ends, or was started by the core before the run began. Flag 0 makes it a
  // write and flag 1 means that the bank and address are already selected.
  task automatic do_timed_access();
    bit     write, selected;
    int     bank, address;
    logic [31:0] wdata, value_before, value_after, data, cycles;
    logic   slverr;
    longint strobe_edge, raise, done;
    wdata       = next_word();
    write       = wdata[0];
    selected    = wdata[1];
    bank        = int'(next_word());
    address     = int'(next_word());
    wdata       = next_word();
    value_before = next_word();
    value_after  = next_word();
    strobe_edge = longint'(next_word());
    if (!selected) begin
      mem_select(bank, address);
    end
    apb_transfer(write, REG_MEM_DATA, wdata, data, slverr);
    raise = apb_raise_edge;
    done  = apb_done_edge;
    if (slverr !== 1'b0) begin
      report($sformatf("access to bank %0d word %0d during a run answered with slverr", bank, address));
    end
    apb_read_ok(REG_FILTER_CYCLES, cycles);
    $display("bank %0d word %0d %s raised at edge %0d, done at edge %0d; run from %0d took %0d cycles",
             bank, address, write ? "write" : "read", raise, done, strobe_edge, cycles[15:0]);
    if (write && raise >= strobe_edge + longint'(cycles[15:0])) begin
      report($sformatf("bench timing: the write raised at edge %0d came after the run's last write at %0d",
                       raise, strobe_edge + longint'(cycles[15:0])));
    end else if (write) begin
      if (raise <= strobe_edge + 2) begin
        report("bench timing: the write was not raised inside the run");
      end else if (done < strobe_edge + longint'(cycles[15:0])) begin
        report($sformatf("write raised at edge %0d completed at edge %0d, before the run's last write at %0d",
                         raise, done, strobe_edge + longint'(cycles[15:0])));
      end
    end else if (data === value_after) begin
      if (done < strobe_edge + longint'(cycles[15:0]) && value_before !== value_after) begin
        report($sformatf("read completed at edge %0d returned the value after the run, which ended at edge %0d",
                         done, strobe_edge + longint'(cycles[15:0])));
      end
    end else if (data === value_before) begin
      if (raise > strobe_edge) begin
        report($sformatf("read raised at edge %0d, after the strobe at %0d, returned the value before the run",
                         raise, strobe_edge));
      end
    end else begin
      report($sformatf("bank %0d word %0d read during a run: %08h is neither %08h (before the run) nor %08h (after it)",
                       bank, address, data, value_before, value_after));
    end
  endtask

  // The slave refuses core accesses until it sees the core out of reset.
  task automatic wait_core_running();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      apb_read_ok(REG_APB_STATUS, data);
      if (data[0] === 1'b0) begin
        return;
      end
    end
    report("APB_STATUS still shows the core in reset long after rst_n rose");
  endtask

  task automatic do_core_reset();
    int cycles, flags;
    logic [31:0] data;
    logic        slverr;
    cycles = int'(next_word());
    flags  = int'(next_word());
    @(negedge clk);
    end_session(flags);
    $display("rst_n asserted for %0d cycles after edge %0d of session %0d", cycles, edge_index, session);
    rst_n = 1'b0;
    #1;
    if (meas_valid !== 1'b0 || turn_valid !== 1'b0) begin
      report("meas_valid or turn_valid not low right after rst_n fell");
    end
    load_session(session + 1);
    fork
      repeat (cycles) @(negedge clk);
      if ((flags & RESET_ACCESS_INSIDE) != 0) begin
        repeat (6) @(posedge pclk);
        apb_transfer(1'b0, REG_UPLINK, '0, data, slverr);
        if (slverr !== 1'b1 || apb_cycles > 2) begin
          report($sformatf("core read during rst_n: slverr %b after %0d access cycles, expected slverr at once",
                           slverr, apb_cycles));
        end
        apb_read_check(REG_APB_STATUS, 32'h1, 32'h1, "APB_STATUS core in reset during rst_n");
        apb_write_ok(REG_SCRATCH, 32'h0BAD_F00D);
        apb_read_check(REG_SCRATCH, '1, 32'h0BAD_F00D, "SCRATCH during rst_n");
      end
    join
    rst_n = 1'b1;
    if ((flags & RESET_ACCESS_AFTER) != 0) begin
      apb_now = 1'b1;
      apb_transfer(1'b1, REG_UPLINK, 32'h5, data, slverr);
      if (slverr === 1'b0) begin
        apb_read_check(REG_UPLINK, 32'hF, 32'h5, "UPLINK written in the first cycle after rst_n");
      end else begin
        apb_read_check(REG_UPLINK, 32'hF, 32'h0, "UPLINK after a refused write in the first cycle after rst_n");
      end
      apb_write_ok(REG_UPLINK, 32'h0);
    end
    wait_core_running();
  endtask

  // presetn while a core access is pending, then an access in the first
  // cycle after the release, which must complete normally with its own
  // outcome even where the pending access is still waiting in the core.
  // Where the pending access waits behind a filter run, the access after the
  // release must complete after the run's last write and within the longest
  // memory-window wait, both counted from the run's strobe.
  task automatic do_apb_reset();
    bit          pending_write, next_write;
    logic [11:0] pending_address, next_address;
    logic [31:0] pending_data, next_data, expected, data, run_cycles;
    int          delay, cycles;
    logic        slverr;
    longint      strobe_edge, wait_limit, pending_raise, run_end;
    pending_write   = next_word() != 0;
    pending_address = 12'(next_word());
    pending_data    = next_word();
    delay           = int'(next_word());
    cycles          = int'(next_word());
    next_write      = next_word() != 0;
    next_address    = 12'(next_word());
    next_data       = next_word();
    expected        = next_word();
    strobe_edge     = longint'(next_word());
    wait_limit      = longint'(next_word());

    // pending access cut by the reset
    fork
      apb_transfer(pending_write, pending_address, pending_data, data, slverr);
      begin
        repeat (delay) @(posedge pclk);
        #4.1;
        presetn = 1'b0;
      end
    join
    pending_raise = apb_raise_edge;
    if (!apb_aborted) begin
      report("bench timing: the pending access completed before presetn");
    end
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;

    // first access after the release
    apb_now = 1'b1;
    apb_transfer(next_write, next_address, next_data, data, slverr);
    if (slverr !== 1'b0) begin
      report($sformatf("%s of %03h in the first cycle after presetn answered with slverr",
                       next_write ? "write" : "read", next_address));
    end else if (!next_write && data !== expected) begin
      report($sformatf("read of %03h in the first cycle after presetn: expected %08h, observed %08h",
                       next_address, expected, data));
    end

    // wait behind the run
    if (wait_limit != 0) begin
      apb_read_ok(REG_FILTER_CYCLES, run_cycles);
      run_end = strobe_edge + longint'(run_cycles[15:0]);
      $display("access pending from edge %0d cut by presetn; next access done at edge %0d, %0d cycles after the strobe at %0d; run's last write at %0d",
               pending_raise, apb_done_edge, apb_done_edge - strobe_edge, strobe_edge, run_end);
      if (pending_raise <= strobe_edge || pending_raise >= run_end) begin
        report($sformatf("bench timing: the pending access raised at edge %0d was not inside the run from %0d to %0d",
                         pending_raise, strobe_edge, run_end));
      end else if (apb_done_edge < run_end) begin
        report($sformatf("access after presetn done at edge %0d, before the run's last write at %0d",
                         apb_done_edge, run_end));
      end else if (apb_done_edge > strobe_edge + wait_limit) begin
        report($sformatf("access after presetn done %0d cycles after the strobe, beyond the longest wait of %0d",
                         apb_done_edge - strobe_edge, wait_limit));
      end
    end
    apb_read_check(REG_SCRATCH, '1, 32'h0, "SCRATCH after presetn");
    apb_read_check(REG_APB_STATUS, 32'h3, 32'h2, "APB_STATUS after presetn");
  endtask

  task automatic run_program();
    logic [31:0] op;
    logic [31:0] address, data, mask, expected, limit;
    longint target;
    int     count;
    forever begin
      op = next_word();
      case (int'(op[7:0]))
        OP_END: begin
          return;
        end
        OP_WRITE: begin
          address = next_word();
          data    = next_word();
          apb_write_ok(address[11:0], data);
        end
        OP_READ: begin
          address  = next_word();
          mask     = next_word();
          expected = next_word();
          apb_read_check(address[11:0], mask, expected, $sformatf("register read at program word %0d", pc - 4));
        end
        OP_WRITE_ERROR: begin
          address = next_word();
          data    = next_word();
          apb_expect_error(1'b1, address[11:0], data, "write outside the map");
        end
        OP_READ_ERROR: begin
          address = next_word();
          apb_expect_error(1'b0, address[11:0], '0, "read outside the map");
        end
        OP_POLL: begin
          address  = next_word();
          mask     = next_word();
          expected = next_word();
          limit    = next_word();
          target   = edge_index + longint'(limit);
          forever begin
            apb_read_ok(address[11:0], data);
            if ((data & mask) === (expected & mask)) begin
              break;
            end
            if (edge_index > target) begin
              report($sformatf("register %03h did not reach %08h (mask %08h) within %0d cycles, reads %08h",
                               address[11:0], expected, mask, limit, data));
              break;
            end
          end
        end
        OP_WAIT_EDGE: begin
          wait_edge(longint'(next_word()));
        end
        OP_DEADLINE: begin
          target = longint'(next_word());
          if (edge_index > target) begin
            report($sformatf("bench timing: program step before word %0d finished at edge %0d, after its deadline %0d",
                             pc, edge_index, target));
          end
        end
        OP_MEM_WRITE: begin
          do_mem_write();
        end
        OP_MEM_CHECK: begin
          do_mem_check();
        end
        OP_MEM_EITHER: begin
          do_mem_either();
        end
        OP_SNAP_BEGIN: begin
          snap_count    = int'(next_word());
          snap_feasible = '1;
        end
        OP_SNAP_CHECK: begin
          do_snap_check();
        end
        OP_SNAP_END: begin
          if (snap_feasible != '0) begin
            for (int u = 0; u + 1 < snap_count; u++) begin
              if (snap_feasible[u]) begin
                $display("memory contents fit the step from snapshot %0d to %0d", u, u + 1);
                break;
              end
            end
          end
        end
        OP_READY: begin
          ready_mode = int'(next_word());
        end
        OP_WAIT_BEATS: begin
          count  = int'(next_word());
          limit  = next_word();
          target = edge_index + longint'(limit);
          while (beat_count < count && edge_index <= target) @(negedge clk);
          if (beat_count < count) begin
            report($sformatf("only %0d beats within %0d cycles, expected %0d", beat_count, limit, count));
          end
        end
        OP_WAIT_TURNS: begin
          count  = int'(next_word());
          limit  = next_word();
          target = edge_index + longint'(limit);
          while (turn_count < count && edge_index <= target) @(negedge clk);
          if (turn_count < count) begin
            report($sformatf("only %0d turnaround words within %0d cycles, expected %0d", turn_count, limit, count));
          end
        end
        OP_CORE_RESET: begin
          do_core_reset();
        end
        OP_APB_RESET: begin
          do_apb_reset();
        end
        OP_FILTER_SPAN: begin
          do_filter_span();
        end
        OP_HIST_BURST: begin
          do_hist_burst();
        end
        OP_TIMED_ACCESS: begin
          do_timed_access();
        end
        OP_SESSION_END: begin
          end_session(int'(next_word()));
        end
        OP_FIGURES: begin
          if (filter_cycles_max < 0) begin
            report("no filter run was measured");
          end else begin
            $display("FIGURE filter_cycles %0d", filter_cycles_max);
          end
          $display("FIGURE channels %0d", channels);
        end
        OP_WAIT_SPAN: begin
          target   = longint'(next_word());
          count    = int'(next_word());
          limit    = next_word();
          apb_read_ok(REG_FILTER_CYCLES, data);
          target  += longint'(data[15:0]) * longint'(count) / longint'(limit);
          if (edge_index >= target) begin
            report($sformatf("bench timing: edge %0d already passed at edge %0d", target, edge_index));
          end
          wait_edge(target);
        end
        OP_MARK: begin
          $display("step %0d at edge %0d", next_word(), edge_index);
        end
        OP_TEST_MODE: begin
          data = next_word();
          @(negedge clk);
          test_mode = data[0];
          $display("test_mode %0b from edge %0d", test_mode, edge_index + 1);
        end
        default: begin
          report($sformatf("unknown program code %08h at word %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset tests at minimum length
  // --------------------------------------------------------------------------
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_APB_CYCLES  = 4;

  function automatic void shadow_core_reset();
    shadow_epoch_len      = 32'd31000;
    shadow_dump_shift     = 32'd6;
    shadow_lock_threshold = 32'h0001_0000;
    shadow_uplink         = 32'd0;
    shadow_mem_bank       = 32'd0;
    shadow_mem_addr       = 32'd0;
  endfunction

  task automatic check_core_registers(input string when);
    apb_read_check(REG_CTRL,           '1, 32'h0,                 {"CTRL ", when});
    apb_read_check(REG_STATUS,         '1, 32'h0,                 {"STATUS ", when});
    apb_read_check(REG_EPOCH_LEN,      '1, shadow_epoch_len,      {"EPOCH_LEN ", when});
    apb_read_check(REG_DUMP_SHIFT,     '1, shadow_dump_shift,     {"DUMP_SHIFT ", when});
    apb_read_check(REG_LOCK_THRESHOLD, '1, shadow_lock_threshold, {"LOCK_THRESHOLD ", when});
    apb_read_check(REG_UPLINK,         '1, shadow_uplink,         {"UPLINK ", when});
    apb_read_check(REG_MEM_BANK,       '1, shadow_mem_bank,       {"MEM_BANK ", when});
    apb_read_check(REG_MEM_ADDR,       '1, shadow_mem_addr,       {"MEM_ADDR ", when});
    apb_read_check(REG_OVERFLOW,       '1, 32'h0,                 {"OVERFLOW ", when});
    apb_read_check(REG_LOCK,           '1, 32'h0,                 {"LOCK ", when});
  endtask

  task automatic check_reset_values(input string when);
    apb_read_check(REG_FILTER_CYCLES, '1, 32'h0, {"FILTER_CYCLES ", when});
    apb_read_check(REG_EPOCH_COUNT,   '1, 32'h0, {"EPOCH_COUNT ", when});
    check_core_registers(when);
  endtask

  task automatic check_memory_shadow(input string when);
    logic [31:0] data;
    for (int b = 0; b < channels; b++) begin
      for (int w = 0; w < 16; w++) begin
        if (known_history[b][w]) begin
          mem_select(b, 240 + w);
          apb_read_ok(REG_MEM_DATA, data);
          if (data !== shadow_history[b][w]) begin
            report($sformatf("history bank %0d word %0d %s: expected %08h, observed %08h",
                             b, 240 + w, when, shadow_history[b][w], data));
          end
        end
      end
    end
    for (int w = 0; w < 64; w++) begin
      if (known_table[w]) begin
        mem_select(TABLE_BANK, 'hC0 + w);
        apb_read_ok(REG_MEM_DATA, data);
        if (data !== shadow_table[w]) begin
          report($sformatf("table word %0d %s: expected %08h, observed %08h",
                           'hC0 + w, when, shadow_table[w], data));
        end
      end
    end
  endtask

  // One random access to an APB register, a core register or a spare
  // memory word, checked against the shadow.
  task automatic random_access();
    logic [31:0] draw, value, data;
    int          bank, word;
    draw  = $urandom;
    value = $urandom;
    case (draw % 12)
      0: begin
        apb_write_ok(REG_SCRATCH, value);
        shadow_scratch = value;
      end
      1: apb_read_check(REG_SCRATCH, '1, shadow_scratch, "SCRATCH");
      2: begin
        apb_write_ok(REG_EPOCH_LEN, value & 32'hFFFFF);
        shadow_epoch_len = ((value & 32'hFFFFF) < 1024) ? 32'd1024 : (value & 32'hFFFFF);
      end
      3: begin
        apb_write_ok(REG_DUMP_SHIFT, value);
        shadow_dump_shift = value & 32'hF;
      end
      4: begin
        apb_write_ok(REG_LOCK_THRESHOLD, value);
        shadow_lock_threshold = value;
      end
      5: begin
        apb_write_ok(REG_UPLINK, value);
        shadow_uplink = value & 32'hF;
      end
      6: begin
        apb_read_check(REG_LOCK_THRESHOLD, '1, shadow_lock_threshold, "LOCK_THRESHOLD");
        apb_read_check(REG_EPOCH_LEN, '1, shadow_epoch_len, "EPOCH_LEN");
      end
      7: begin
        bank = int'(value % 32);
        if (bank < channels || (bank >= FIRST_COV_BANK && bank <= TABLE_BANK)) begin
          bank = 30;
        end
        apb_write_ok(REG_MEM_BANK, 32'(bank));
        apb_expect_error(value[8], REG_MEM_DATA, value, "memory window access to an unused bank");
        apb_read_check(REG_MEM_ADDR, '1, shadow_mem_addr, "MEM_ADDR after a refused access");
      end
      8, 9: begin
        word = int'(value % 16);
        bank = int'((value >> 8) % channels);
        if (draw[20]) begin
          bank = TABLE_BANK;
          word = int'(value % 64);
        end
        mem_select(bank, bank == TABLE_BANK ? 'hC0 + word : 240 + word);
        value = $urandom;
        if (draw % 12 == 8) begin
          apb_write_ok(REG_MEM_DATA, value);
          if (bank == TABLE_BANK) begin
            shadow_table[word] = value;
            known_table[word]  = 1'b1;
          end else begin
            shadow_history[bank][word] = value;
            known_history[bank][word]  = 1'b1;
          end
        end else begin
          apb_read_ok(REG_MEM_DATA, data);
          if (bank == TABLE_BANK && known_table[word] && data !== shadow_table[word]) begin
            report($sformatf("table word %0d: expected %08h, observed %08h", 'hC0 + word, shadow_table[word], data));
          end
          if (bank != TABLE_BANK && known_history[bank][word] && data !== shadow_history[bank][word]) begin
            report($sformatf("history bank %0d word %0d: expected %08h, observed %08h",
                             bank, 240 + word, shadow_history[bank][word], data));
          end
        end
      end
      10: apb_expect_error(draw[9], 12'h048 + 12'(4 * (value % 32)), value, "access outside the map");
      default: begin
        apb_read_check(REG_ID, '1, ID_MARK | 32'(channels), "ID");
        apb_write_ok(REG_STATUS_CLEAR, 32'h3E);
      end
    endcase
  endtask

  task automatic random_traffic(input int count);
    random_samples = 1'b1;
    for (int i = 0; i < count; i++) begin
      ready_mode = ($urandom % 2 == 1) ? READY_RANDOM : READY_MOSTLY;
      random_access();
    end
  endtask

  // Release a core reset and make an access in the first cycle after it.
  // Either the slave still sees the core in reset and refuses the write, or
  // the write takes effect.
  task automatic write_after_core_release(input logic [31:0] value);
    logic [31:0] rdata;
    logic        slverr;
    apb_now = 1'b1;
    apb_transfer(1'b1, REG_UPLINK, value, rdata, slverr);
    if (slverr === 1'b0) begin
      shadow_uplink = value & 32'hF;
    end
  endtask

  task automatic reset_core_alone(input int round);
    logic [31:0] value;
    value = $urandom;
    #(($urandom % 997) * 0.0131);
    rst_n = 1'b0;
    #1;
    if (meas_valid !== 1'b0 || turn_valid !== 1'b0) begin
      report("meas_valid or turn_valid not low right after rst_n fell");
    end
    #(RESET_CORE_CYCLES * period_ns - 1.0);
    rst_n = 1'b1;
    shadow_core_reset();
    write_after_core_release(value);
    check_reset_values($sformatf("after rst_n alone, round %0d", round));
    apb_read_check(REG_SCRATCH, '1, shadow_scratch, "SCRATCH kept through rst_n");
    apb_read_check(REG_APB_STATUS, 32'h3, 32'h2, "APB_STATUS after rst_n");
    if (turn_rate !== 64'h0) begin
      report($sformatf("turn_rate %016h after rst_n, expected 0", turn_rate));
    end
    check_memory_shadow("kept through rst_n");
  endtask

  task automatic reset_apb_alone(input int round);
    #(($urandom % 997) * 0.0257);
    presetn = 1'b0;
    #(RESET_APB_CYCLES * 25.0);
    presetn = 1'b1;
    shadow_scratch = 32'h0;
    apb_now = 1'b1;
    apb_read_check(REG_LOCK_THRESHOLD, '1, shadow_lock_threshold, "LOCK_THRESHOLD read in the first cycle after presetn");
    apb_read_check(REG_SCRATCH, '1, 32'h0, $sformatf("SCRATCH after presetn alone, round %0d", round));
    check_core_registers($sformatf("kept through presetn, round %0d", round));
    check_memory_shadow("kept through presetn");
  endtask

  task automatic reset_both(input int round);
    real    apb_start, core_start, apb_end, core_end, now;
    logic [31:0] value;
    value      = $urandom;
    apb_start  = ($urandom % 400) * 0.1;
    core_start = ($urandom % 400) * 0.1;
    apb_end    = apb_start + RESET_APB_CYCLES * 25.0 + ($urandom % 2) * ($urandom % 400) * 0.1;
    core_end   = core_start + RESET_CORE_CYCLES * period_ns + ($urandom % 2) * ($urandom % 400) * 0.1;
    now = 0.0;
    for (int step = 0; step < 4; step++) begin
      real next_time;
      next_time = 1.0e9;
      if (presetn === 1'b1 && apb_start >= now && apb_start < next_time) next_time = apb_start;
      if (rst_n === 1'b1 && core_start >= now && core_start < next_time) next_time = core_start;
      if (presetn === 1'b0 && apb_end >= now && apb_end < next_time) next_time = apb_end;
      if (rst_n === 1'b0 && core_end >= now && core_end < next_time) next_time = core_end;
      #(next_time - now);
      now = next_time;
      if (presetn === 1'b1 && apb_start == now) begin
        presetn = 1'b0;
      end else if (rst_n === 1'b1 && core_start == now) begin
        rst_n = 1'b0;
      end else if (presetn === 1'b0 && apb_end == now) begin
        presetn = 1'b1;
      end else if (rst_n === 1'b0 && core_end == now) begin
        rst_n = 1'b1;
      end
    end
    if (rst_n !== 1'b1 || presetn !== 1'b1) begin
      report("bench error: resets not released");
      rst_n   = 1'b1;
      presetn = 1'b1;
    end
    shadow_core_reset();
    shadow_scratch = 32'h0;

    // an access in the first cycle after both are released completes normally
    apb_now = 1'b1;
    apb_write_ok(REG_UPLINK, value);
    shadow_uplink = value & 32'hF;
    check_reset_values($sformatf("after both resets, round %0d", round));
    apb_read_check(REG_SCRATCH, '1, 32'h0, "SCRATCH after both resets");
    check_memory_shadow("kept through both resets");
  endtask

  // Reset in every clk cycle of a pending core access. kind 0 is presetn
  // alone, 1 rst_n alone, 2 both. The pending access is a history read, a
  // register write or a table write, in turn. The access in the first cycle
  // after the release is a write or a read that a stale acknowledge would
  // complete with the wrong outcome.
  task automatic sweep_step(input int kind, input int step);
    logic [31:0] pending_value, next_value, data, rdata;
    logic        slverr;
    int          pending_kind, bank, word;
    real         offset;
    pending_kind  = step % 3;
    pending_value = $urandom;
    next_value    = $urandom;
    random_access();
    bank = int'($urandom % channels);
    word = int'($urandom % 16);
    if (pending_kind == 0) begin
      mem_select(bank, 240 + word);
    end else if (pending_kind == 2) begin
      word = int'($urandom % 64);
      mem_select(TABLE_BANK, 'hC0 + word);
    end

    // pending access, reset asserted step clk periods into it
    offset = 1.3 + step * period_ns;
    fork
      begin
        case (pending_kind)
          0:       apb_transfer(1'b0, REG_MEM_DATA, '0, rdata, slverr);
          1:       apb_transfer(1'b1, REG_LOCK_THRESHOLD, pending_value, rdata, slverr);
          default: apb_transfer(1'b1, REG_MEM_DATA, pending_value, rdata, slverr);
        endcase
        if (!apb_aborted && slverr === 1'b0 && pending_kind == 0 && known_history[bank][word]
            && rdata !== shadow_history[bank][word]) begin
          report($sformatf("sweep %0d step %0d: pending read of history bank %0d word %0d returned %08h, expected %08h",
                           kind, step, bank, 240 + word, rdata, shadow_history[bank][word]));
        end
      end
      begin
        @(posedge pclk);
        #(offset);
        if (kind == 0) begin
          presetn = 1'b0;
          #(RESET_APB_CYCLES * 25.0);
          presetn = 1'b1;
        end else if (kind == 1) begin
          rst_n = 1'b0;
          #(RESET_CORE_CYCLES * period_ns);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          rst_n   = 1'b0;
          #(RESET_APB_CYCLES * 25.0);
          presetn = 1'b1;
          #(RESET_CORE_CYCLES * period_ns - RESET_APB_CYCLES * 25.0 + 0.7);
          rst_n = 1'b1;
        end
      end
    join
    if (kind != 0) begin
      shadow_core_reset();
    end
    if (kind != 1) begin
      shadow_scratch = 32'h0;
    end

    // access in the first cycle after the release
    apb_now = 1'b1;
    if (step % 2 == 0) begin
      apb_transfer(1'b1, REG_UPLINK, next_value, rdata, slverr);
      if (slverr === 1'b0) begin
        shadow_uplink = next_value & 32'hF;
      end else if (kind != 1) begin
        report($sformatf("sweep %0d step %0d: write in the first cycle after the release answered with slverr",
                         kind, step));
      end
      apb_read_check(REG_UPLINK, '1, shadow_uplink, $sformatf("sweep %0d step %0d: UPLINK after the release", kind, step));
    end else begin
      apb_transfer(1'b0, REG_DUMP_SHIFT, '0, rdata, slverr);
      if (slverr === 1'b0) begin
        if (rdata !== shadow_dump_shift) begin
          report($sformatf("sweep %0d step %0d: DUMP_SHIFT read in the first cycle after the release returned %08h, expected %08h",
                           kind, step, rdata, shadow_dump_shift));
        end
      end else if (kind != 1) begin
        report($sformatf("sweep %0d step %0d: read in the first cycle after the release answered with slverr",
                         kind, step));
      end
    end

    // outcome of the access that the reset met
    if (pending_kind == 1) begin
      apb_read_ok(REG_LOCK_THRESHOLD, data);
      if (kind == 0) begin
        if (data !== shadow_lock_threshold && data !== pending_value) begin
          report($sformatf("sweep %0d step %0d: LOCK_THRESHOLD %08h is neither old %08h nor written %08h",
                           kind, step, data, shadow_lock_threshold, pending_value));
        end
        shadow_lock_threshold = data;
      end else if (data !== shadow_lock_threshold) begin
        report($sformatf("sweep %0d step %0d: LOCK_THRESHOLD %08h after rst_n, expected %08h",
                         kind, step, data, shadow_lock_threshold));
      end
    end else if (pending_kind == 2) begin
      mem_select(TABLE_BANK, 'hC0 + word);
      apb_read_ok(REG_MEM_DATA, data);
      if (data !== pending_value && (!known_table[word] || data !== shadow_table[word])) begin
        report($sformatf("sweep %0d step %0d: table word %0d holds %08h, neither old %08h nor written %08h",
                         kind, step, 'hC0 + word, data, shadow_table[word], pending_value));
      end
      shadow_table[word] = data;
      known_table[word]  = 1'b1;
    end
    apb_read_check(REG_SCRATCH, '1, shadow_scratch, $sformatf("sweep %0d step %0d: SCRATCH", kind, step));
    apb_read_ok(REG_MEM_BANK, data);
    shadow_mem_bank = data;
    apb_read_ok(REG_MEM_ADDR, data);
    shadow_mem_addr = data;
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int          span;
    random_samples = 1'b1;
    shadow_scratch = 32'h0;
    shadow_core_reset();
    for (int b = 0; b < 16; b++) begin
      for (int w = 0; w < 16; w++) begin
        known_history[b][w] = 1'b0;
      end
    end
    check_reset_values("after power-on reset");

    // spare table words start known, so that every later outcome is judged
    mem_select(TABLE_BANK, 'hC0);
    for (int w = 0; w < 64; w++) begin
      shadow_table[w] = $urandom;
      known_table[w]  = 1'b1;
      apb_write_ok(REG_MEM_DATA, shadow_table[w]);
    end

    // alone and together from random states
    for (int round = 0; round < 3; round++) begin
      random_traffic(24);
      reset_core_alone(round);
      random_traffic(24);
      reset_apb_alone(round);
      random_traffic(24);
      reset_both(round);
    end

    // length of an undisturbed pending access, in clk periods
    mem_select(0, 240);
    shadow_mem_bank = 0;
    apb_read_ok(REG_MEM_DATA, data);
    span = int'(apb_done_edge - apb_raise_edge) + 4;
    apb_write_ok(REG_LOCK_THRESHOLD, shadow_lock_threshold);
    if (int'(apb_done_edge - apb_raise_edge) + 4 > span) begin
      span = int'(apb_done_edge - apb_raise_edge) + 4;
    end
    apb_read_ok(REG_MEM_ADDR, data);
    shadow_mem_addr = data;
    $display("pending access sweep over %0d clk cycles", span);

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step <= span; step++) begin
        sweep_step(kind, step);
      end
    end
    check_memory_shadow("after the sweeps");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    longint      watchdog_edges;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    void'($urandom(32'h5654_4431));
    watchdog_edges = 400000;

    if (test_name != "reset_min") begin
      for (int i = 0; i < PROGRAM_LIMIT; i++) begin
        program_words[i] = '0;
      end
      $readmemh({case_dir, "/", test_name, ".program.hex"}, program_words);
      if (program_words[0] !== PROGRAM_MAGIC) begin
        $display("no program for run %s in %s", test_name, case_dir);
        error_count++;
        finish_run();
      end
      watchdog_edges = longint'(program_words[2]);
      pc = 4;
      load_session(0);
    end

    // watchdog
    fork
      begin
        #(watchdog_edges * period_ns);
        report($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, watchdog_edges));
        finish_run();
      end
    join_none

    // power-on reset
    repeat (20) @(negedge clk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    apb_read_ok(REG_ID, data);
    channels = int'(data[7:0]);
    if (data[31:8] !== ID_MARK[31:8]) begin
      report($sformatf("ID reads %08h", data));
    end
    if (test_name != "reset_min" && program_words[1] !== 32'(channels)) begin
      report($sformatf("the cases were made for %0d channels, the design has %0d: run tests/gen_cases.py --channels %0d",
                       program_words[1], channels, channels));
      finish_run();
    end

    if (test_name == "reset_min") begin
      test_reset_min();
    end else begin
      run_program();
      end_session(0);
    end
    finish_run();
  end

endmodule
