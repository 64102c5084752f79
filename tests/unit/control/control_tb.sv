// ============================================================================
// control_tb.sv : APB slave, clock crossing, registers and resets
// ============================================================================
`timescale 1ns/1ps

module control_tb #(
  parameter int CHANNELS = 12
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH        = 12'h004;
  localparam logic [11:0] ADDR_APB_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_CTRL           = 12'h010;
  localparam logic [11:0] ADDR_STATUS         = 12'h014;
  localparam logic [11:0] ADDR_STATUS_CLEAR   = 12'h018;
  localparam logic [11:0] ADDR_EPOCH_LEN      = 12'h01C;
  localparam logic [11:0] ADDR_EPOCH_COUNT    = 12'h020;
  localparam logic [11:0] ADDR_DUMP_SHIFT     = 12'h024;
  localparam logic [11:0] ADDR_LOCK_THRESHOLD = 12'h028;
  localparam logic [11:0] ADDR_UPLINK         = 12'h02C;
  localparam logic [11:0] ADDR_MEM_BANK       = 12'h030;
  localparam logic [11:0] ADDR_MEM_ADDR       = 12'h034;
  localparam logic [11:0] ADDR_MEM_DATA       = 12'h038;
  localparam logic [11:0] ADDR_OVERFLOW       = 12'h03C;
  localparam logic [11:0] ADDR_FILTER_CYCLES  = 12'h040;
  localparam logic [11:0] ADDR_LOCK           = 12'h044;

  localparam real CLK_HALF  = 3.225;
  localparam real PCLK_HALF = 12.5;

  // ==========================================================================
  // Clocks, resets and the reset synchronizers of the top level
  // ==========================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic presetn_pin = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    #($urandom_range(6450) * 1ps);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #($urandom_range(25000) * 1ps);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  vtd_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  vtd_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn_pin),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [11:0]         apb_addr = '0;
  logic [31:0]         apb_wdata = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;

  logic                filter_enable;
  logic                broadcast_request;
  logic [19:0]         epoch_len;
  logic [3:0]          dump_shift;
  logic [31:0]         lock_threshold;
  logic [3:0]          uplink;
  logic                overflow_clear;
  logic                busy = 1'b0;
  logic                broadcast_active = 1'b0;
  logic                armed = 1'b0;
  logic                set_saturated;
  logic                saturated_pulse = 1'b0;
  bit                  set_with_clear = 1'b0;
  logic                set_skipped = 1'b0;
  logic [3:0]          skip_channel = '0;
  logic                skip_kind = 1'b0;
  logic                set_overrun = 1'b0;
  logic                set_diagonal = 1'b0;
  logic [15:0]         filter_cycles = '0;
  logic [31:0]         epoch_count = '0;
  logic [15:0]         overflow_count = '0;
  logic [CHANNELS-1:0] lock_flags = '0;

  logic                sw_valid;
  logic                sw_write;
  logic [3:0]          sw_bank;
  logic [7:0]          sw_address;
  logic [31:0]         sw_wdata;
  logic                sw_ready;
  logic                sw_rvalid = 1'b0;
  logic [31:0]         sw_rdata = '0;
  logic                mw_valid;
  logic                mw_write;
  logic [2:0]          mw_bank;
  logic [7:0]          mw_address;
  logic [31:0]         mw_wdata;
  logic                mw_done = 1'b0;
  logic [31:0]         mw_rdata = '0;

  vtd_control #(
    .CHANNELS (CHANNELS)
  ) dut (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .filter_enable     (filter_enable),
    .broadcast_request (broadcast_request),
    .epoch_len         (epoch_len),
    .dump_shift        (dump_shift),
    .lock_threshold    (lock_threshold),
    .uplink            (uplink),
    .overflow_clear    (overflow_clear),
    .busy              (busy),
    .broadcast_active  (broadcast_active),
    .armed             (armed),
    .set_saturated     (set_saturated),
    .set_skipped       (set_skipped),
    .skip_channel      (skip_channel),
    .skip_kind         (skip_kind),
    .set_overrun       (set_overrun),
    .set_diagonal      (set_diagonal),
    .filter_cycles     (filter_cycles),
    .epoch_count       (epoch_count),
    .overflow_count    (overflow_count),
    .lock_flags        (lock_flags),
    .sw_valid          (sw_valid),
    .sw_write          (sw_write),
    .sw_bank           (sw_bank),
    .sw_address        (sw_address),
    .sw_wdata          (sw_wdata),
    .sw_ready          (sw_ready),
    .sw_rvalid         (sw_rvalid),
    .sw_rdata          (sw_rdata),
    .mw_valid          (mw_valid),
    .mw_write          (mw_write),
    .mw_bank           (mw_bank),
    .mw_address        (mw_address),
    .mw_wdata          (mw_wdata),
    .mw_done           (mw_done),
    .mw_rdata          (mw_rdata)
  );

  int errors = 0;

  // For the set-wins case the set pulse is placed in the one cycle in which
  // the register file applies a clear, which only its own register shows.
  assign set_saturated = saturated_pulse | (set_with_clear & dut.u_core.status_clear[1]);

  task automatic fail(string message);
    $error("%0t: %s", $time, message);
    errors++;
  endtask

  // ==========================================================================
  // History banks behind the scheduler
  // ==========================================================================

  logic [31:0] history [16][256];
  logic        sw_grant = 1'b0;
  int          sw_taken = 0;
  int          sw_latency_limit = 30;
  logic [31:0] sw_return_data [$];
  longint      sw_return_due [$];
  longint      clk_edge = 0;

  assign sw_ready = sw_valid & sw_grant;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    sw_grant <= $urandom_range(3) != 0;
    sw_rvalid <= 1'b0;
    if (!core_rst_n) begin
      sw_return_data.delete();
      sw_return_due.delete();
    end else begin
      if (sw_valid && sw_ready) begin
        sw_taken++;
        if (sw_write) begin
          history[sw_bank][sw_address] <= sw_wdata;
        end else begin
          sw_return_data.push_back(history[sw_bank][sw_address]);
          sw_return_due.push_back(clk_edge + 2 + $urandom_range(sw_latency_limit));
        end
      end
      if (sw_return_due.size() != 0 && sw_return_due[0] <= clk_edge) begin
        sw_rvalid <= 1'b1;
        sw_rdata  <= sw_return_data.pop_front();
        void'(sw_return_due.pop_front());
      end
    end
  end

  // Request fields hold until taken
  logic        sw_waiting = 1'b0;
  logic [44:0] sw_held;

  always @(posedge clk) begin
    if (core_rst_n && sw_waiting && sw_held !== {sw_write, sw_bank, sw_address, sw_wdata}) begin
      fail("sw request changed before it was taken");
    end
    if (core_rst_n && sw_waiting && !sw_valid) begin
      fail("sw request withdrawn");
    end
    sw_waiting <= core_rst_n && sw_valid && !sw_ready;
    sw_held    <= {sw_write, sw_bank, sw_address, sw_wdata};
  end

  // ==========================================================================
  // Covariance and table banks behind the filter engine
  // ==========================================================================

  logic [31:0] filter_memory [5][256];
  int          mw_latency_min = 1;
  int          mw_latency_max = 12;
  int          mw_count = 0;
  int          mw_remaining = -1;
  logic [43:0] mw_held;

  always @(posedge clk) begin
    mw_done <= 1'b0;
    if (!core_rst_n) begin
      mw_remaining = -1;
    end else if (mw_valid && !mw_done) begin
      if (mw_remaining < 0) begin
        mw_remaining = $urandom_range(mw_latency_max, mw_latency_min);
        mw_held      = {mw_write, mw_bank, mw_address, mw_wdata};
        if (mw_bank > 3'd4) begin
          fail("mw_bank out of range");
        end
      end else if (mw_held !== {mw_write, mw_bank, mw_address, mw_wdata}) begin
        fail("mw request changed before mw_done");
      end
      if (mw_remaining == 0) begin
        mw_done <= 1'b1;
        mw_rdata <= mw_write ? $urandom : filter_memory[mw_bank][mw_address];
        if (mw_write) begin
          filter_memory[mw_bank][mw_address] <= mw_wdata;
        end
        mw_count++;
        mw_remaining = -1;
      end else begin
        mw_remaining--;
      end
    end else if (mw_remaining >= 0 && !mw_valid) begin
      fail("mw request withdrawn before mw_done");
      mw_remaining = -1;
    end
  end

  // ==========================================================================
  // Pulse counters and reset-time checks
  // ==========================================================================

  int broadcast_pulses = 0;
  int overflow_clear_pulses = 0;
  bit started = 1'b0;

  // Counting starts once the first reset has acted on the random start state
  always @(posedge clk) begin
    if (started && broadcast_request) begin
      broadcast_pulses++;
    end
    if (started && overflow_clear) begin
      overflow_clear_pulses++;
    end
  end

  always @(negedge clk) begin
    if (started && !core_rst_n && (sw_valid || mw_valid || broadcast_request || overflow_clear)) begin
      fail("core request or pulse while the core is in reset");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_timeout = 4000;
  int longest_wait = 0;

  // Returns 1 when the transfer ended with apb_ready, 0 when presetn cut it.
  // Inputs change 1 ns after the rising edge and outputs are sampled at the
  // falling edge, so neither side races the clock edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit ended);
    int waited = 0;
    ended = 1'b0;
    error = 1'b0;
    rdata = '0;
    #1;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn_pin) begin
        @(posedge pclk);
        break;
      end
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        error = apb_slverr;
        ended = 1'b1;
        @(posedge pclk);
        break;
      end
      @(posedge pclk);
      waited++;
      if (waited > apb_timeout) begin
        fail($sformatf("APB access to %03x never completed", address));
        break;
      end
    end
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_check(logic [11:0] address, logic [31:0] wdata, bit expect_error);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    apb_transfer(1'b1, address, wdata, rdata, error, ended);
    if (ended && error !== expect_error) begin
      fail($sformatf("write %03x: slverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] wanted, bit expect_error);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    apb_transfer(1'b0, address, 32'd0, rdata, error, ended);
    if (ended && error !== expect_error) begin
      fail($sformatf("read %03x: slverr %0b, expected %0b", address, error, expect_error));
    end else if (ended && !error && rdata !== wanted) begin
      fail($sformatf("read %03x: %08x, expected %08x", address, rdata, wanted));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit ended;
    apb_transfer(1'b0, address, 32'd0, rdata, error, ended);
  endtask

  // ==========================================================================
  // Register reference
  // ==========================================================================

  logic        ref_enable;
  logic [19:0] ref_epoch_len;
  logic [3:0]  ref_dump_shift;
  logic [31:0] ref_threshold;
  logic [3:0]  ref_uplink;
  logic [4:0]  ref_bank;
  logic [7:0]  ref_address;
  logic [31:0] ref_scratch;
  logic [3:0]  ref_sticky;
  logic [3:0]  ref_skip_channel;
  logic        ref_skip_kind;
  int          ref_broadcasts;
  int          ref_overflow_clears;

  function automatic void reference_core_reset();
    ref_enable       = 1'b0;
    ref_epoch_len    = 20'd31000;
    ref_dump_shift   = 4'd6;
    ref_threshold    = 32'h0001_0000;
    ref_uplink       = 4'd0;
    ref_bank         = 5'd0;
    ref_address      = 8'd0;
    ref_sticky       = 4'd0;
    ref_skip_channel = 4'd0;
    ref_skip_kind    = 1'b0;
  endfunction

  function automatic logic [31:0] status_value();
    return {19'd0, ref_skip_kind, ref_skip_channel, 2'd0, armed, ref_sticky, busy};
  endfunction

  function automatic bit bank_valid(logic [4:0] bank);
    return bank < 5'(CHANNELS) || (bank >= 5'd16 && bank <= 5'd20);
  endfunction

  function automatic logic [31:0] memory_word(logic [4:0] bank, logic [7:0] address);
    if (bank < 5'(CHANNELS)) begin
      return history[bank[3:0]][address];
    end
    return filter_memory[bank - 5'd16][address];
  endfunction

  // One access to any address, checked against the reference
  task automatic checked_access(bit write, logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic [31:0] wanted;
    bit          error;
    bit          ended;
    bit          expect_error;
    int          taken_before;

    expect_error = 1'b0;
    wanted       = 32'd0;
    case (address & 12'hFFC)
      ADDR_ID:             wanted = {24'h565444, 8'(CHANNELS)};
      ADDR_SCRATCH:        wanted = ref_scratch;
      ADDR_APB_STATUS:     wanted = 32'd2;  // idle may still be low after a core access
      ADDR_CTRL:           wanted = {30'd0, broadcast_active, ref_enable};
      ADDR_STATUS:         wanted = status_value();
      ADDR_STATUS_CLEAR:   wanted = 32'd0;
      ADDR_EPOCH_LEN:      wanted = {12'd0, ref_epoch_len};
      ADDR_EPOCH_COUNT:    wanted = epoch_count;
      ADDR_DUMP_SHIFT:     wanted = {28'd0, ref_dump_shift};
      ADDR_LOCK_THRESHOLD: wanted = ref_threshold;
      ADDR_UPLINK:         wanted = {28'd0, ref_uplink};
      ADDR_MEM_BANK:       wanted = {27'd0, ref_bank};
      ADDR_MEM_ADDR:       wanted = {24'd0, ref_address};
      ADDR_MEM_DATA: begin
        expect_error = !bank_valid(ref_bank);
        if (!expect_error) begin
          wanted = memory_word(ref_bank, ref_address);
        end
      end
      ADDR_OVERFLOW:       wanted = {16'd0, overflow_count};
      ADDR_FILTER_CYCLES:  wanted = {16'd0, filter_cycles};
      ADDR_LOCK:           wanted = 32'(lock_flags);
      default:             expect_error = 1'b1;
    endcase

    taken_before = sw_taken + mw_count;
    apb_transfer(write, address, wdata, rdata, error, ended);
    if (!ended) begin
      fail("access cut short");
      return;
    end
    if (error !== expect_error) begin
      fail($sformatf("%s %03x: slverr %0b, expected %0b", write ? "write" : "read", address, error,
                     expect_error));
    end else if (!write && !error && (address & 12'hFFC) == ADDR_APB_STATUS) begin
      if (rdata[31:2] !== 30'd0 || rdata[0] !== 1'b0) begin
        fail($sformatf("APB_STATUS %08x with the core running", rdata));
      end
    end else if (!write && !error && rdata !== wanted) begin
      fail($sformatf("read %03x: %08x, expected %08x", address, rdata, wanted));
    end
    if (expect_error && sw_taken + mw_count != taken_before) begin
      fail("a failed access reached a memory");
    end

    // Reference update
    if (write && !expect_error) begin
      case (address & 12'hFFC)
        ADDR_SCRATCH: ref_scratch = wdata;
        ADDR_CTRL: begin
          if (wdata[1] && !ref_enable) begin
            ref_broadcasts++;
          end
          ref_enable = wdata[0];
        end
        ADDR_STATUS_CLEAR: begin
          ref_sticky = ref_sticky & ~wdata[4:1];
          if (wdata[5]) begin
            ref_overflow_clears++;
          end
        end
        ADDR_EPOCH_LEN:      ref_epoch_len  = (wdata[19:0] < 20'd1024) ? 20'd1024 : wdata[19:0];
        ADDR_DUMP_SHIFT:     ref_dump_shift = wdata[3:0];
        ADDR_LOCK_THRESHOLD: ref_threshold  = wdata;
        ADDR_UPLINK:         ref_uplink     = wdata[3:0];
        ADDR_MEM_BANK:       ref_bank       = wdata[4:0];
        ADDR_MEM_ADDR:       ref_address    = wdata[7:0];
        default: ;
      endcase
    end
    if ((address & 12'hFFC) == ADDR_MEM_DATA && !expect_error) begin
      if (write && memory_word(ref_bank, ref_address) !== wdata) begin
        fail($sformatf("memory window write to bank %0d word %0d not done", ref_bank, ref_address));
      end
      ref_address++;
    end
  endtask

  task automatic check_outputs();
    repeat (3) @(posedge clk);
    if (filter_enable !== ref_enable || epoch_len !== ref_epoch_len || dump_shift !== ref_dump_shift
        || lock_threshold !== ref_threshold || uplink !== ref_uplink) begin
      fail("register outputs differ from the reference");
    end
    if (broadcast_pulses != ref_broadcasts) begin
      fail($sformatf("%0d broadcast requests, expected %0d", broadcast_pulses, ref_broadcasts));
    end
    if (overflow_clear_pulses != ref_overflow_clears) begin
      fail($sformatf("%0d overflow clears, expected %0d", overflow_clear_pulses, ref_overflow_clears));
    end
  endtask

  task automatic check_all_registers();
    logic [11:0] address;
    for (int index = 0; index < 20; index++) begin
      address = 12'(index * 4);
      if (address != ADDR_MEM_DATA) begin
        checked_access(1'b0, address, 32'd0);
      end
    end
    check_outputs();
  endtask

  // ==========================================================================
  // Status inputs
  // ==========================================================================

  task automatic pulse_status();
    int kind = $urandom_range(3);
    @(posedge clk);
    case (kind)
      0: saturated_pulse <= 1'b1;
      1: begin
        set_skipped  <= 1'b1;
        skip_channel <= 4'($urandom);
        skip_kind    <= 1'($urandom);
      end
      2: set_overrun <= 1'b1;
      default: set_diagonal <= 1'b1;
    endcase
    @(posedge clk);
    saturated_pulse <= 1'b0;
    set_skipped   <= 1'b0;
    set_overrun   <= 1'b0;
    set_diagonal  <= 1'b0;
    ref_sticky[kind] = 1'b1;
    if (kind == 1) begin
      ref_skip_channel = skip_channel;
      ref_skip_kind    = skip_kind;
    end
  endtask

  task automatic change_inputs();
    @(posedge clk);
    busy             <= 1'($urandom);
    broadcast_active <= 1'($urandom);
    armed            <= 1'($urandom);
    filter_cycles    <= 16'($urandom);
    epoch_count      <= $urandom;
    overflow_count   <= 16'($urandom);
    lock_flags       <= CHANNELS'($urandom);
    repeat (2) @(posedge clk);
  endtask

  function automatic logic [11:0] random_address();
    int pick = $urandom_range(99);
    if (pick < 30) begin
      return ADDR_MEM_DATA;
    end else if (pick < 40) begin
      return ADDR_MEM_ADDR;
    end else if (pick < 48) begin
      return ADDR_MEM_BANK;
    end else if (pick < 52) begin
      return 12'($urandom_range(4095));
    end else if (pick < 55) begin
      return 12'h00C;
    end
    return 12'($urandom_range(17) * 4 + $urandom_range(3));
  endfunction

  function automatic logic [31:0] random_wdata(logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_MEM_BANK: begin
        case ($urandom_range(3))
          0:       return 32'($urandom_range(CHANNELS - 1));
          1:       return 32'($urandom_range(20, 16));
          2:       return $urandom;
          default: return 32'($urandom_range(15, CHANNELS));
        endcase
      end
      ADDR_MEM_ADDR:  return $urandom_range(3) == 0 ? 32'(250 + $urandom_range(5)) : $urandom;
      ADDR_EPOCH_LEN: return $urandom_range(1) ? 32'($urandom_range(2000)) : $urandom;
      ADDR_CTRL:      return 32'($urandom_range(3));
      default:        return $urandom;
    endcase
  endfunction

  task automatic random_traffic(int accesses);
    logic [11:0] address;
    for (int access = 0; access < accesses; access++) begin
      if ($urandom_range(9) == 0) begin
        pulse_status();
      end
      if ($urandom_range(19) == 0) begin
        change_inputs();
      end
      address = random_address();
      checked_access(1'($urandom), address, random_wdata(address));
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(3)) @(posedge pclk);
      end
    end
    check_outputs();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum lengths from the interface specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 4;

  task automatic pulse_presetn();
    presetn_pin = 1'b0;
    #(APB_RESET_CYCLES * 2 * PCLK_HALF);
    presetn_pin = 1'b1;
  endtask

  task automatic pulse_rst_n();
    rst_n_pin = 1'b0;
    #(CORE_RESET_CYCLES * 2 * CLK_HALF);
    rst_n_pin = 1'b1;
  endtask

  int cut_accesses = 0;
  int cut_but_done = 0;
  int core_reset_failed = 0;
  int core_reset_completed = 0;
  int first_access_refused = 0;

  // presetn in the middle of a memory-window access that waits for the
  // filter, then a table write in the first cycle after the release
  task automatic presetn_during_access(int delay_ps, int kind);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    bit          cut_error;
    bit          cut_ended;
    logic [7:0]  start_address;
    logic [31:0] old_threshold;
    logic [31:0] value;
    logic [31:0] table_before [256];
    logic [31:0] new_word;
    logic [31:0] read_address;

    start_address = 8'($urandom_range(200));
    checked_access(1'b1, ADDR_MEM_BANK, 32'd20);
    checked_access(1'b1, ADDR_MEM_ADDR, 32'(start_address));
    old_threshold = ref_threshold;
    value         = $urandom;
    new_word      = $urandom;
    for (int word = 0; word < 256; word++) begin
      table_before[word] = filter_memory[4][word];
    end
    mw_latency_min = kind == 0 ? 200 : 1;
    mw_latency_max = kind == 0 ? 400 : 12;

    fork
      case (kind)
        0:       apb_transfer(1'b0, ADDR_MEM_DATA, 32'd0, rdata, cut_error, cut_ended);
        1:       apb_transfer(1'b1, ADDR_LOCK_THRESHOLD, value, rdata, cut_error, cut_ended);
        default: apb_transfer(1'b1, ADDR_MEM_DATA, value, rdata, cut_error, cut_ended);
      endcase
      begin
        #(delay_ps * 1ps);
        pulse_presetn();
      end
    join
    ref_scratch = 32'd0;

    // First cycle after the release
    @(posedge pclk);
    apb_transfer(1'b1, ADDR_MEM_DATA, new_word, rdata, error, ended);
    if (!ended || error) begin
      fail($sformatf("table write after presetn: ended %0b slverr %0b", ended, error));
    end
    mw_latency_min = 1;
    mw_latency_max = 12;

    // The write lands after whatever the cut access did, and nowhere else
    apb_read(ADDR_MEM_ADDR, read_address, error);
    case (kind)
      0, 2: begin
        if (read_address != 32'(start_address) + 32'd1 && read_address != 32'(start_address) + 32'd2) begin
          fail($sformatf("MEM_ADDR %0d after a cut access from %0d", read_address, start_address));
        end
      end
      default: begin
        if (read_address != 32'(start_address) + 32'd1) begin
          fail($sformatf("MEM_ADDR %0d, expected %0d", read_address, start_address + 1));
        end
      end
    endcase
    if (filter_memory[4][8'(read_address - 1)] !== new_word) begin
      fail("table write after presetn completed without being done");
    end
    for (int word = 0; word < 256; word++) begin
      if (word == int'(read_address) - 1 || (kind == 2 && word == int'(start_address))) begin
        continue;
      end
      if (filter_memory[4][word] !== table_before[word]) begin
        fail($sformatf("table word %0d changed", word));
      end
    end
    if (kind == 2 && read_address == 32'(start_address) + 32'd2
        && filter_memory[4][start_address] !== value) begin
      fail("cut table write counted but not done");
    end
    if (kind == 2 && read_address == 32'(start_address) + 32'd1
        && filter_memory[4][start_address] !== new_word) begin
      fail("cut table write not undone cleanly");
    end
    if (kind == 1) begin
      apb_read(ADDR_LOCK_THRESHOLD, rdata, error);
      if (error || (rdata !== old_threshold && rdata !== value)) begin
        fail($sformatf("LOCK_THRESHOLD %08x after a cut write", rdata));
      end
      ref_threshold = rdata;
    end
    ref_address = 8'(read_address);
    if (cut_ended && cut_error) begin
      fail("access before presetn ended with slverr");
    end
    if (!cut_ended) begin
      cut_accesses++;
      if (read_address == 32'(start_address) + 32'd2 || (kind == 1 && ref_threshold == value)) begin
        cut_but_done++;
      end
    end
  endtask

  // rst_n in the middle of an access, then an access in the first cycle
  // after the release, then a check that the core came back to reset values
  task automatic rst_n_during_access(int delay_ps, bit also_presetn, int release_order);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    bit          second_error;
    bit          second_ended;
    logic [31:0] value;
    logic [31:0] second_value;

    value        = $urandom;
    second_value = $urandom;
    mw_latency_min = 1;
    mw_latency_max = $urandom_range(1) ? 12 : 300;
    checked_access(1'b1, ADDR_MEM_BANK, 32'($urandom_range(1) ? 20 : $urandom_range(CHANNELS - 1)));
    fork
      apb_transfer(1'b1, $urandom_range(1) ? ADDR_MEM_DATA : ADDR_DUMP_SHIFT, value, rdata, error, ended);
      begin
        #(delay_ps * 1ps);
        if (also_presetn) begin
          fork
            pulse_rst_n();
            begin
              #($urandom_range(30000) * 1ps);
              if (release_order == 0) begin
                pulse_presetn();
              end else begin
                presetn_pin = 1'b0;
                #(APB_RESET_CYCLES * 2 * PCLK_HALF);
                wait (rst_n_pin);
                #($urandom_range(40000) * 1ps);
                presetn_pin = 1'b1;
              end
            end
          join
        end else begin
          pulse_rst_n();
        end
      end
    join
    reference_core_reset();
    if (also_presetn) begin
      ref_scratch = 32'd0;
    end
    if (ended && error) begin
      core_reset_failed++;
    end else if (ended) begin
      core_reset_completed++;
    end

    // First cycle after the last release
    @(posedge pclk);
    apb_transfer(1'b1, ADDR_LOCK_THRESHOLD, second_value, rdata, second_error, second_ended);
    if (!second_ended) begin
      fail("access after the core reset never ended");
    end
    // After rst_n alone the core can still be seen in reset through its
    // synchronizer, and the write is then refused with no effect.
    if (second_error && also_presetn) begin
      fail("access in the first cycle after both resets failed");
    end
    if (second_error) begin
      first_access_refused++;
    end else begin
      ref_threshold = second_value;
    end
    mw_latency_max = 12;
    check_all_registers();
  endtask

  // ==========================================================================
  // Reset races of the error response and of APB_STATUS
  // ==========================================================================

  localparam logic [4:0] MISSING_BANK = CHANNELS <= 12 ? 5'd12 : 5'd15;

  bit error_race_armed = 1'b0;
  int error_race_hits = 0;
  int status_reads = 0;

  // An APB-side completion on the core's acknowledge after rst_n fell
  always @(posedge pclk) begin
    if (error_race_armed && !core_rst_n && dut.u_apb.complete) begin
      error_race_hits++;
    end
  end

  task automatic wait_core_running();
    logic [31:0] rdata;
    bit          error;
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(ADDR_APB_STATUS, rdata, error);
      if (!error && rdata[0] === 1'b0) begin
        return;
      end
    end
    fail("core still in reset 20 APB_STATUS reads after rst_n rose");
  endtask

  // rst_n while the core's answer to a MEM_DATA access of a missing bank
  // crosses to pclk. The access ends with slverr whether the core's answer
  // or the abort completes it.
  task automatic rst_n_during_error(logic [4:0] bank, bit write, int delay_ps);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    int          taken_before;
    string       direction;

    direction = write ? "write" : "read";
    checked_access(1'b1, ADDR_MEM_BANK, 32'(bank));
    taken_before = sw_taken + mw_count;
    @(posedge pclk);
    error_race_armed = 1'b1;
    fork
      apb_transfer(write, ADDR_MEM_DATA, $urandom, rdata, error, ended);
      begin
        #(delay_ps * 1ps);
        pulse_rst_n();
      end
    join
    error_race_armed = 1'b0;
    reference_core_reset();

    if (!ended) begin
      fail($sformatf("MEM_DATA %s of bank %0d, rst_n at %0d ps: never ended", direction, bank, delay_ps));
    end else if (error !== 1'b1) begin
      fail($sformatf("MEM_DATA %s of bank %0d, rst_n at %0d ps: slverr %0b rdata %08x", direction, bank,
                     delay_ps, error, rdata));
    end
    if (sw_taken + mw_count != taken_before) begin
      fail("access to a missing bank reached a memory");
    end
    wait_core_running();
  endtask

  // presetn alone, asserted and released between pclk edges, then an
  // APB_STATUS read set up in the first cycle after the release
  task automatic presetn_then_status(int cycles, int offset_ps);
    logic [31:0] rdata;
    bit          error;
    bit          ended;

    @(posedge pclk);
    #(offset_ps * 1ps);
    presetn_pin = 1'b0;
    #(cycles * 2 * PCLK_HALF);
    presetn_pin = 1'b1;
    ref_scratch = 32'd0;

    @(posedge pclk);
    apb_transfer(1'b0, ADDR_APB_STATUS, 32'd0, rdata, error, ended);
    status_reads++;
    if (!ended || error) begin
      fail($sformatf("APB_STATUS after presetn of %0d cycles: ended %0b slverr %0b", cycles, ended, error));
    end else if (rdata !== 32'd2) begin
      fail($sformatf("APB_STATUS after presetn of %0d cycles at +%0d ps: %08x, expected 00000002",
                     cycles, offset_ps, rdata));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    int          step;
    int          saved_wait;

    for (int bank = 0; bank < 16; bank++) begin
      for (int word = 0; word < 256; word++) begin
        history[bank][word] = $urandom;
      end
    end
    for (int bank = 0; bank < 5; bank++) begin
      for (int word = 0; word < 256; word++) begin
        filter_memory[bank][word] = $urandom;
      end
    end
    reference_core_reset();
    ref_scratch         = 32'd0;
    ref_broadcasts      = 0;
    ref_overflow_clears = 0;

    #100;
    started     = 1'b1;
    rst_n_pin   = 1'b1;
    presetn_pin = 1'b1;
    repeat (10) @(posedge pclk);

    // Reset values and free traffic
    check_all_registers();
    random_traffic(1500);

    // A set in the cycle of the clear wins, and a set held through it too
    set_with_clear = 1'b1;
    checked_access(1'b1, ADDR_STATUS_CLEAR, 32'h1E);
    ref_sticky[0] = 1'b1;
    checked_access(1'b0, ADDR_STATUS, 32'd0);
    set_with_clear = 1'b0;
    @(posedge clk);
    set_diagonal <= 1'b1;
    ref_sticky[3] = 1'b1;
    checked_access(1'b1, ADDR_STATUS_CLEAR, 32'h1E);
    ref_sticky[3] = 1'b1;
    checked_access(1'b0, ADDR_STATUS, 32'd0);
    @(posedge clk);
    set_diagonal <= 1'b0;
    repeat (2) @(posedge clk);
    checked_access(1'b1, ADDR_STATUS_CLEAR, 32'h1E);
    checked_access(1'b0, ADDR_STATUS, 32'd0);

    // Broadcast requests only while the filter is disabled
    checked_access(1'b1, ADDR_CTRL, 32'd2);
    checked_access(1'b1, ADDR_CTRL, 32'd1);
    checked_access(1'b1, ADDR_CTRL, 32'd3);
    checked_access(1'b1, ADDR_CTRL, 32'd2);
    checked_access(1'b1, ADDR_CTRL, 32'd0);
    check_outputs();

    // Window wraps at the end of a bank
    checked_access(1'b1, ADDR_MEM_BANK, 32'd16);
    checked_access(1'b1, ADDR_MEM_ADDR, 32'd254);
    for (int access = 0; access < 4; access++) begin
      checked_access(1'b1, ADDR_MEM_DATA, $urandom);
    end
    checked_access(1'b0, ADDR_MEM_ADDR, 32'd0);

    // Core access while the core is held in reset: slverr, no effect
    rst_n_pin = 1'b0;
    repeat (20) @(posedge pclk);
    apb_read_check(ADDR_APB_STATUS, 32'd1, 1'b0);
    saved_wait   = longest_wait;
    longest_wait = 0;
    apb_write_check(ADDR_LOCK_THRESHOLD, 32'h1234, 1'b1);
    apb_read_check(ADDR_CTRL, 32'd0, 1'b1);
    if (longest_wait > 0) begin
      fail($sformatf("access in core reset took %0d wait states", longest_wait));
    end
    pulse_presetn();
    ref_scratch = 32'd0;
    @(posedge pclk);
    apb_write_check(ADDR_UPLINK, 32'd9, 1'b1);
    if (longest_wait > 6) begin
      fail($sformatf("access after presetn with the core in reset took %0d wait states", longest_wait));
    end
    longest_wait = saved_wait;
    apb_read_check(ADDR_SCRATCH, ref_scratch, 1'b0);
    rst_n_pin = 1'b1;
    reference_core_reset();
    repeat (10) @(posedge pclk);
    check_all_registers();

    // presetn in each phase of a core access
    for (step = 0; step < 120; step++) begin
      presetn_during_access(step * 1997 + $urandom_range(1996), step % 3);
      if (step % 10 == 0) begin
        random_traffic(20);
      end
    end

    // rst_n in each phase of a core access, alone and with presetn
    for (step = 0; step < 120; step++) begin
      rst_n_during_access(step * 1499 + $urandom_range(1498), step % 3 != 0, step % 2);
      random_traffic(5);
    end

    // rst_n from the end of a missing-bank access's setup cycle to past the access
    for (step = 0; step < 80; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        rst_n_during_error(kind < 2 ? MISSING_BANK : 5'd21, 1'(kind % 2),
                           25000 + step * 2000 + $urandom_range(1999));
      end
    end
    if (error_race_hits == 0) begin
      fail("no core reset met an acknowledge on its way to pclk");
    end
    random_traffic(20);

    // APB_STATUS in the first cycle after presetn alone
    for (step = 0; step < 24; step++) begin
      presetn_then_status(APB_RESET_CYCLES + step % 4, 500 + $urandom_range(24000));
    end
    random_traffic(20);

    // presetn alone, then an access in the first cycle after it
    pulse_presetn();
    ref_scratch = 32'd0;
    @(posedge pclk);
    checked_access(1'b1, ADDR_UPLINK, 32'd5);
    checked_access(1'b0, ADDR_UPLINK, 32'd0);
    random_traffic(200);

    $display("control: channels %0d: %0d history and %0d filter accesses, %0d broadcast requests, longest wait %0d pclk",
             CHANNELS, sw_taken, mw_count, broadcast_pulses, longest_wait);
    $display("control: presetn cut %0d accesses (%0d completed by the core); rst_n failed %0d and let %0d complete",
             cut_accesses, cut_but_done, core_reset_failed, core_reset_completed);
    $display("control: %0d accesses right after rst_n alone refused as in reset", first_access_refused);
    $display("control: %0d missing-bank accesses met by rst_n after the core answered; %0d APB_STATUS reads after presetn",
             error_race_hits, status_reads);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
