// ============================================================================
// strobe_tb.sv : broadcasts, loop closures and runs around the strobe
// ============================================================================
`timescale 1ns/1ps

module strobe_tb #(
  parameter int CHANNELS = 5
);

  localparam logic [11:0] ADDR_APB_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_CTRL           = 12'h010;
  localparam logic [11:0] ADDR_STATUS         = 12'h014;
  localparam logic [11:0] ADDR_STATUS_CLEAR   = 12'h018;
  localparam logic [11:0] ADDR_EPOCH_LEN      = 12'h01C;
  localparam logic [11:0] ADDR_DUMP_SHIFT     = 12'h024;
  localparam logic [11:0] ADDR_LOCK_THRESHOLD = 12'h028;
  localparam logic [11:0] ADDR_MEM_BANK       = 12'h030;
  localparam logic [11:0] ADDR_MEM_ADDR       = 12'h034;
  localparam logic [11:0] ADDR_MEM_DATA       = 12'h038;
  localparam logic [11:0] ADDR_FILTER_CYCLES  = 12'h040;

  localparam int TABLE_BANK     = 20;
  localparam int FIRST_COV_BANK = 16;
  localparam int STATES         = 3 * CHANNELS + 1;
  localparam int TABLE_WORDS    = STATES + 21 + 7 * CHANNELS;

  // Table map
  localparam int T_F01          = 'h30;
  localparam int T_F02          = 'h31;
  localparam int T_F12          = 'h32;
  localparam int T_Q00          = 'h33;
  localparam int T_Q11          = 'h36;
  localparam int T_Q22          = 'h38;
  localparam int T_QOSC         = 'h39;
  localparam int T_CODE_GAIN    = 'h3A;
  localparam int T_CARR_GAIN    = 'h3B;
  localparam int T_CORR_GAIN    = 'h3C;
  localparam int T_CODE_DOPPLER = 'h3D;
  localparam int T_CARR_SCALE   = 'h3E;
  localparam int T_CODE_SCALE   = 'h3F;
  localparam int T_TURN_SCALE   = 'h40;
  localparam int T_CARR_NOMINAL = 'h41;
  localparam int T_CODE_NOMINAL = 'h42;
  localparam int T_TURN_BASE_LO = 'h43;
  localparam int T_TURN_BASE_HI = 'h44;
  localparam int T_R_CODE       = 'h50;
  localparam int T_R_CARR       = 'h60;
  localparam int T_SETUP        = 'h70;
  localparam int T_CODE_STEP0   = 'h80;
  localparam int T_CODE_STEP1   = 'h90;
  localparam int T_CARR_FREQ0   = 'hA0;
  localparam int T_CARR_FREQ1   = 'hB0;

  // Frequency plan: 3.07 Mchip/s and a 9.3 MHz IF at 155 MHz, turnaround 240/221
  localparam real         SAMPLE_RATE  = 155.0e6;
  localparam real         CARRIER_RF   = 2.1e9;
  localparam logic [31:0] CODE_NOMINAL = 32'h0512_091E;
  localparam logic [31:0] CARR_NOMINAL = 32'h0F5C_28F6;
  localparam logic [63:0] TURN_BASE    = 64'h0000_0026_86D6_E153;
  localparam real         OSCILLATOR   = 3.0;

  localparam logic [9:0] G2_STARTS [14] = '{
    10'h0DF, 10'h06F, 10'h037, 10'h01B, 10'h1A4, 10'h0D2, 10'h1A6,
    10'h0D3, 10'h069, 10'h0BB, 10'h05D, 10'h017, 10'h00B, 10'h005
  };

  // Epoch lengths. RUN_LIMIT is the longest run that the Interface
  // Specification gives, taken linearly between 5 and 14 channels, which
  // overstates it in between.
  localparam int RUN_LIMIT     = 2400 + (CHANNELS - 5) * (18600 - 2400) / 9;
  localparam int RUN_EPOCH     = (RUN_LIMIT * 5 / 4 + 999) / 1000 * 1000;
  localparam int REARM_EPOCH   = (RUN_LIMIT + TABLE_WORDS * 40 + 3999) / 1000 * 1000;
  localparam int BROADCAST_EPOCH = 3000;
  localparam int SHORT_EPOCH   = 1024;

  // An odd length moves the strobe by one cycle against pclk every epoch, so
  // a timed write can reach it within a few epochs.
  localparam int RELOAD_EPOCH  = REARM_EPOCH + 1;

  localparam int APB_WAIT_LIMIT = 20000;

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #3.225 clk = ~clk;

  // pclk is asynchronous to clk. A low phase held for whole clk periods
  // moves every later pclk edge by as many clk cycles.
  longint pclk_origin = 12500;
  int     pclk_slip = 0;

  initial begin
    forever begin
      #12.5 pclk = 1'b1;
      #12.5 pclk = 1'b0;
      if (pclk_slip > 0) begin
        pclk_origin += 6450 * pclk_slip;
        #(6.45 * pclk_slip);
        pclk_slip = 0;
      end
    end
  end

  logic [15:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic [63:0] turn_rate;
  logic        turn_valid;
  logic [95:0] meas_data;
  logic        meas_valid;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [15:0] scan_out;

  potteryl_vtd #(
    .CHANNELS (CHANNELS)
  ) dut (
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
    .meas_ready   (1'b1),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Noise samples, the same sequence in every run of one build
  logic [31:0] noise = 32'h2545_F491;

  always @(posedge clk) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    sample_data  <= noise[15:0];
    sample_valid <= 1'b1;
  end

  // ==========================================================================
  // Event record
  // ==========================================================================

  // Active words of every channel
  logic [31:0] carrier_rate [CHANNELS];
  logic [31:0] code_rate    [CHANNELS];
  logic [10:0] setup_word   [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_probe
    assign carrier_rate[c] = dut.g_channel[c].u_channel.u_carrier.rate;
    assign code_rate[c]    = dut.g_channel[c].u_channel.u_code.rate;
    assign setup_word[c]   = {dut.g_channel[c].u_channel.channel_enable,
                              dut.g_channel[c].u_channel.g2_start};
  end

  int          record;
  bit          recording = 1'b0;
  longint      cycle = 0;
  int          strobe_index = 0;
  longint      strobe_cycle [$];
  int          epoch_length_now = 31000;
  int          epoch_length_written = 31000;
  longint      snapshot_cycle = -1;
  int          beat_count = 0;
  int          last_beat_epoch = -1;
  longint      first_beat_cycle = -1;
  longint      request_cycle = -1;
  longint      last_word_cycle = -1;
  longint      write_cycle = -1;
  longint      broadcast_end_cycle = -1;
  int          lock_count_0 = 0;
  logic [31:0] carrier_seen [CHANNELS];
  logic [31:0] code_seen    [CHANNELS];
  logic [10:0] setup_seen   [CHANNELS];

  always @(posedge clk) begin
    cycle++;
    if (recording) begin
      if (dut.epoch_strobe) begin
        strobe_index++;
        strobe_cycle.push_back(cycle);
        epoch_length_now = epoch_length_written;
        snapshot_cycle = cycle + 16;
        $fdisplay(record, "S %0d %0d", cycle, strobe_index);
      end
      if (cycle == snapshot_cycle) begin
        for (int c = 0; c < CHANNELS; c++) begin
          $fdisplay(record, "V %0d %0d %0d %08x %08x %03x", cycle, strobe_index, c,
                    carrier_rate[c], code_rate[c], setup_word[c]);
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut.bc_valid[c] && dut.bc_channel[c] == 4'(c)) begin
          $fdisplay(record, "W %0d %0d %0d %08x", cycle, c, dut.bc_select[c], dut.bc_data[c]);
          last_word_cycle = cycle;
        end
        if (carrier_rate[c] != carrier_seen[c]) begin
          $fdisplay(record, "R %0d %0d carrier %08x", cycle, c, carrier_rate[c]);
        end
        if (code_rate[c] != code_seen[c]) begin
          $fdisplay(record, "R %0d %0d code %08x", cycle, c, code_rate[c]);
        end
        if (setup_word[c] != setup_seen[c]) begin
          $fdisplay(record, "R %0d %0d setup %03x", cycle, c, setup_word[c]);
        end
        carrier_seen[c] = carrier_rate[c];
        code_seen[c]    = code_rate[c];
        setup_seen[c]   = setup_word[c];
      end
      if (meas_valid) begin
        $fdisplay(record, "B %0d %024x", cycle, meas_data);
        if (meas_data[15:12] == 4'd0) begin
          first_beat_cycle = cycle;
        end
        last_beat_epoch = int'(meas_data[31:16]);
        beat_count++;
      end
      if (turn_valid) begin
        $fdisplay(record, "T %0d %016x", cycle, turn_rate);
      end
      if (dut.broadcast_request) begin
        request_cycle = cycle;
        $fdisplay(record, "Q %0d", cycle);
      end
      if (dut.u_filter.u_sequencer.scalar_done && dut.u_filter.u_sequencer.broadcast_mode) begin
        broadcast_end_cycle = cycle;
        $fdisplay(record, "F %0d", cycle);
      end
      if (dut.meas_done) begin
        lock_count_0 = int'(dut.lock_count[3:0]);
        $fdisplay(record, "L %0d %0d %0x %0x", cycle, strobe_index, dut.lock_count, dut.lock_flags);
      end
    end
    if (dut.u_control.u_core.register_write) begin
      write_cycle = cycle;
    end
  end

  function automatic void note(string text);
    $fdisplay(record, "M %0d %s", cycle, text);
  endfunction

  task automatic fail(string text);
    $display("TEST FAIL: %s", text);
    note({"FAIL ", text});
    $fclose(record);
    $fatal(1, "TEST FAIL");
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Rising edges of pclk at pclk_origin + 25 ns x (n - 1) and of clk at
  // 3.225 ns + 6.45 ns x (k - 1), counted from 1
  longint access_edge;

  function automatic longint time_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint pclk_edge_now();
    longint now;
    now = time_ps();
    return (now < pclk_origin) ? 0 : (now - pclk_origin) / 25000 + 1;
  endfunction

  function automatic longint edge_cycle(longint pclk_edge);
    return (pclk_origin + 25000 * (pclk_edge - 1) - 3225) / 6450 + 1;
  endfunction

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waited = 0;
    @(posedge pclk);
    access_edge = pclk_edge_now();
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
      if (apb_ready) begin
        rdata = apb_rdata;
        if (apb_slverr) begin
          $fdisplay(record, "E %0d %03x", cycle, address);
        end
        break;
      end
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03x never completed", address));
      end
    end
    @(posedge pclk);
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Register writes are recorded with the cycle in which they completed
  task automatic register_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    apb(1'b1, address, wdata, rdata);
    if (address == ADDR_EPOCH_LEN) begin
      epoch_length_written = int'(wdata[19:0]);
    end
    if (address != ADDR_MEM_DATA && address != ADDR_MEM_ADDR && address != ADDR_MEM_BANK) begin
      $fdisplay(record, "C %0d %03x %08x", cycle, address, wdata);
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] rdata);
    apb(1'b0, address, 32'd0, rdata);
  endtask

  task automatic read_noted(logic [11:0] address, string name);
    logic [31:0] rdata;
    apb(1'b0, address, 32'd0, rdata);
    $fdisplay(record, "D %0d %s %08x", cycle, name, rdata);
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                      longint limit, string what);
    logic [31:0] rdata;
    longint      start;
    start = cycle;
    forever begin
      register_read(address, rdata);
      if ((rdata & mask) == value) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s not seen within %0d cycles", what, limit));
      end
    end
  endtask

  // The request lead is the number of cycles from the start of a CTRL write
  // to the core's broadcast request. It is measured at every timed request.
  int request_lead = 14;

  task automatic write_before_strobe(logic [11:0] address, logic [31:0] wdata, int cycles_before);
    longint started;
    longint next_strobe;
    forever begin
      @(posedge clk);
      next_strobe = strobe_cycle[$] + longint'(epoch_length_now);
      if (next_strobe - cycle == longint'(cycles_before + request_lead)) begin
        break;
      end
    end
    started = cycle;
    request_cycle = -1;
    register_write(address, wdata);
    if (request_cycle > 0) begin
      request_lead = int'(request_cycle - started);
    end
  endtask

  task automatic wait_strobes(int count);
    int target;
    target = strobe_index + count;
    while (strobe_index < target) begin
      @(posedge clk);
    end
  endtask

  // Waits for one run's beats, or records that they did not come
  task automatic wait_run(longint limit, output bit seen);
    int     target;
    longint start;
    target = beat_count + CHANNELS;
    start = cycle;
    seen = 1'b1;
    while (beat_count < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        note("timeout waiting for beats");
        seen = 1'b0;
        break;
      end
    end
  endtask

  // ==========================================================================
  // Writes timed to the cycle
  // ==========================================================================

  // The clocks repeat every 129 pclk cycles (500 clk cycles), and the cycle
  // in which a core register takes a write depends only on where the APB
  // setup edge falls in that pattern, given a few idle pclk cycles before
  // it. Every timed write checks the cycle it landed in. Two writes on one
  // pattern land only about half of all spacings apart, so a slip of pclk
  // between them makes up the rest.
  localparam int PATTERN_EDGES = 129;
  localparam int IDLE_EDGES    = 4;

  longint landing [PATTERN_EDGES];
  int     access_edges = 0;

  task automatic calibrate_landing();
    logic [31:0] rdata;
    bit          known [PATTERN_EDGES];
    int          count;
    longint      pclk_edge;
    count = 0;
    while (count < PATTERN_EDGES) begin
      pclk_edge = pclk_edge_now() + IDLE_EDGES + 1;
      while (known[pclk_edge % PATTERN_EDGES]) begin
        pclk_edge++;
      end
      while (pclk_edge_now() < pclk_edge - 1) begin
        @(posedge pclk);
      end
      write_cycle = -1;
      apb(1'b1, ADDR_DUMP_SHIFT, 32'd6, rdata);
      if (access_edge != pclk_edge || write_cycle < 0) begin
        fail("landing calibration lost its edge");
      end
      landing[pclk_edge % PATTERN_EDGES] = write_cycle - edge_cycle(pclk_edge);
      known[pclk_edge % PATTERN_EDGES] = 1'b1;
      if (pclk_edge_now() - pclk_edge > longint'(access_edges)) begin
        access_edges = int'(pclk_edge_now() - pclk_edge);
      end
      count++;
    end
  endtask

  function automatic longint landing_cycle(longint pclk_edge);
    return edge_cycle(pclk_edge) + landing[pclk_edge % PATTERN_EDGES];
  endfunction

  // First edge from `earliest` on whose write lands in cycle `target`, or -1
  function automatic longint edge_for(longint target, longint earliest);
    for (longint pclk_edge = earliest; edge_cycle(pclk_edge) <= target; pclk_edge++) begin
      if (landing_cycle(pclk_edge) == target) begin
        return pclk_edge;
      end
    end
    return -1;
  endfunction

  task automatic slip_pclk(int periods);
    pclk_slip = periods;
    wait (pclk_slip == 0);
  endtask

  task automatic timed_write(longint pclk_edge, logic [11:0] address, logic [31:0] wdata);
    longint expected;
    if (pclk_edge <= pclk_edge_now() + IDLE_EDGES) begin
      fail($sformatf("timed write to %03x too late for edge %0d", address, pclk_edge));
    end
    while (pclk_edge_now() < pclk_edge - 1) begin
      @(posedge pclk);
    end
    expected = landing_cycle(pclk_edge);
    write_cycle = -1;
    register_write(address, wdata);
    if (access_edge != pclk_edge || write_cycle != expected) begin
      fail($sformatf("timed write to %03x landed in cycle %0d, not %0d", address, write_cycle,
                     expected));
    end
  endtask

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [31:0] table_words [256];
  logic [31:0] cov_words [4][256];
  int          cov_count [4];

  // Round to nearest binary32, normal results only
  function automatic logic [31:0] f32(real value);
    logic [63:0] bits;
    logic [31:0] word;
    int          exponent;
    logic [28:0] rest;
    if (value == 0.0) begin
      return 32'd0;
    end
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    word = {bits[63], 8'(exponent), bits[51:29]};
    rest = bits[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && bits[29])) begin
      word = word + 32'd1;
    end
    return word;
  endfunction

  // The words differ with the version, so that every broadcast changes
  // every channel's setup and rate words.
  function automatic void build_table(int epoch_cycles, int version, bit first_noise);
    real seconds;
    real chip_rate;
    real f01;
    real range;
    real rate;
    seconds = real'(epoch_cycles) / SAMPLE_RATE;
    chip_rate = real'(CODE_NOMINAL) * SAMPLE_RATE / 4294967296.0;
    f01 = chip_rate * seconds / CARRIER_RF;
    for (int address = 0; address < 256; address++) begin
      table_words[address] = 32'd0;
    end

    // Model constants and noise
    table_words[T_F01]          = f32(f01);
    table_words[T_F02]          = f32(f01 / 2.0);
    table_words[T_F12]          = f32(1.0);
    table_words[T_Q00]          = f32(1.0e-6);
    table_words[T_Q11]          = f32(1.0);
    table_words[T_Q22]          = f32(1.0e-4);
    table_words[T_QOSC]         = f32(0.01);
    table_words[T_CODE_GAIN]    = f32(0.25);
    table_words[T_CARR_GAIN]    = f32(1.0 / seconds);
    table_words[T_CORR_GAIN]    = f32(0.5);
    table_words[T_CODE_DOPPLER] = f32(f01);
    table_words[T_CARR_SCALE]   = f32(4294967296.0 / SAMPLE_RATE);
    table_words[T_CODE_SCALE]   = f32(4294967296.0 / real'(epoch_cycles));
    table_words[T_TURN_SCALE]   = f32(240.0 / 221.0 * 16384.0);
    table_words[T_CARR_NOMINAL] = CARR_NOMINAL;
    table_words[T_CODE_NOMINAL] = CODE_NOMINAL;
    table_words[T_TURN_BASE_LO] = TURN_BASE[31:0];
    table_words[T_TURN_BASE_HI] = TURN_BASE[63:32];

    // State, setup and replica words
    for (int c = 0; c < CHANNELS; c++) begin
      range = 0.01 * real'(c + 1) + 0.02 * real'(version);
      rate = 300.0 * real'(c) - 600.0 + 400.0 * real'(version);
      table_words[3 * c]              = f32(range);
      table_words[3 * c + 1]          = f32(rate);
      table_words[T_R_CODE + c]       = f32(2.5e-3);
      table_words[T_R_CARR + c]       = first_noise ? f32(1.0e8) : f32(2500.0);
      table_words[T_SETUP + c]        = {21'd0, 1'b1, G2_STARTS[(c + version) % 14]};
      table_words[T_CARR_FREQ0 + c]   = f32(rate + OSCILLATOR);
      table_words[T_CARR_FREQ1 + c]   = f32(rate + OSCILLATOR);
    end
    table_words[STATES - 1] = f32(OSCILLATOR);
  endfunction

  task automatic load_range(int first, int count);
    register_write(ADDR_MEM_ADDR, 32'(first));
    for (int address = first; address < first + count; address++) begin
      register_write(ADDR_MEM_DATA, table_words[address]);
    end
  endtask

  // Integration Notes 8 step 3
  task automatic load_table();
    register_write(ADDR_MEM_BANK, 32'(TABLE_BANK));
    load_range(0, STATES);
    load_range(T_F01, T_TURN_BASE_HI - T_F01 + 1);
    for (int base = T_R_CODE; base <= T_CARR_FREQ1; base += 'h10) begin
      load_range(base, CHANNELS);
    end
  endtask

  task automatic load_r_carr(real value);
    register_write(ADDR_MEM_BANK, 32'(TABLE_BANK));
    register_write(ADDR_MEM_ADDR, 32'(T_R_CARR));
    for (int c = 0; c < CHANNELS; c++) begin
      register_write(ADDR_MEM_DATA, f32(value));
    end
  endtask

  // Integration Notes 8 step 4, with the entry placement of Block
  // Specification 6.3
  task automatic load_covariance();
    int  entry;
    int  lane;
    int  pair;
    int  bank;
    int  address;
    real sigma;
    for (int b = 0; b < 4; b++) begin
      cov_count[b] = 0;
    end
    for (int i = 0; i < STATES; i++) begin
      for (int j = i; j < STATES; j++) begin
        entry = i * STATES - i * (i - 1) / 2 + (j - i);
        lane = entry % 2;
        pair = entry / 2;
        bank = 2 * lane + (pair / 2) % 2;
        address = 2 * (pair / 4) + pair % 2;
        if (i == STATES - 1) begin
          sigma = 10.0;
        end else if (i % 3 == 0) begin
          sigma = 0.05;
        end else if (i % 3 == 1) begin
          sigma = 30.0;
        end else begin
          sigma = 0.1;
        end
        cov_words[bank][address] = (i == j) ? f32(sigma * sigma) : 32'd0;
        if (address + 1 > cov_count[bank]) begin
          cov_count[bank] = address + 1;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      register_write(ADDR_MEM_BANK, 32'(FIRST_COV_BANK + b));
      register_write(ADDR_MEM_ADDR, 32'd0);
      for (int address = 0; address < cov_count[b]; address++) begin
        register_write(ADDR_MEM_DATA, cov_words[b][address]);
      end
    end
  endtask

  task automatic dump_bank(int bank, int first, int count);
    logic [31:0] rdata;
    register_write(ADDR_MEM_BANK, 32'(bank));
    register_write(ADDR_MEM_ADDR, 32'(first));
    for (int address = first; address < first + count; address++) begin
      register_read(ADDR_MEM_DATA, rdata);
      $fdisplay(record, "X %0d %02x %08x", bank, address, rdata);
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic bring_up(int epoch_cycles, bit first_noise);
    logic [31:0] rdata;
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      $fdisplay(record, "I %0d %0d %08x %08x %03x", cycle, c, carrier_rate[c], code_rate[c],
                setup_word[c]);
      carrier_seen[c] = carrier_rate[c];
      code_seen[c]    = code_rate[c];
      setup_seen[c]   = setup_word[c];
    end
    recording = 1'b1;
    strobe_cycle.push_back(cycle);
    do begin
      register_read(ADDR_APB_STATUS, rdata);
    end while (rdata[1:0] != 2'b10);
    register_write(ADDR_EPOCH_LEN, 32'(epoch_cycles));
    build_table(epoch_cycles, 0, first_noise);
    load_table();
    load_covariance();

    // the first epoch runs at the reset length
    wait_strobes(2);
  endtask

  // ==========================================================================
  // Broadcast near a strobe
  // ==========================================================================

  // Every request is followed by an enable, so that the first run shows
  // which strobe armed the filter. The first broadcast ends well before its
  // strobe and gives the broadcast's length, and the next three place its
  // last word just before, at and just after the strobe.
  task automatic broadcast_near_strobe();
    int offsets [8] = '{800, 0, 0, 0, 400, 250, 120, 40};
    int length;
    bit seen;
    bring_up(BROADCAST_EPOCH, 1'b0);
    for (int version = 0; version < 8; version++) begin
      if (version > 0) begin
        build_table(BROADCAST_EPOCH, version, 1'b0);
        load_table();
        wait_strobes(1);
      end
      if (version >= 1 && version <= 3) begin
        offsets[version] = length + 3 * (version - 2);
      end
      note($sformatf("broadcast %0d before_strobe %0d", version, offsets[version]));
      write_before_strobe(ADDR_CTRL, 32'd2, offsets[version]);
      poll(ADDR_CTRL, 32'h2, 32'h0, 4 * BROADCAST_EPOCH, "CTRL.BROADCAST = 0");
      if (version == 0) begin
        length = int'(last_word_cycle - request_cycle);
      end
      register_write(ADDR_CTRL, 32'd1);
      wait_run(3 * BROADCAST_EPOCH + 2 * RUN_LIMIT, seen);
      register_write(ADDR_CTRL, 32'd0);
      poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
      wait_strobes(2);
    end
    wait_strobes(2);
  endtask

  // ==========================================================================
  // Loop closure that meets a strobe
  // ==========================================================================

  // The strobe is placed between the run's last covariance write and its
  // first beat, measured on the first run.
  task automatic closure_near_strobe();
    logic [31:0] rdata;
    longint      last_write;
    longint      first_beat;
    int          length;
    int          start;
    bit          seen;
    bring_up(RUN_EPOCH, 1'b0);
    for (int step = 0; step < 3; step++) begin
      if (step > 0) begin
        register_write(ADDR_CTRL, 32'd0);
        poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
        register_write(ADDR_STATUS_CLEAR, 32'h1E);
        build_table(RUN_EPOCH, step, 1'b0);
        load_table();
        wait_strobes(1);
      end
      note($sformatf("rebroadcast %0d", step));
      register_write(ADDR_CTRL, 32'd3);
      poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RUN_EPOCH, "CTRL.BROADCAST = 0");
      wait_run(3 * RUN_EPOCH, seen);
      if (step == 0) begin
        register_read(ADDR_FILTER_CYCLES, rdata);
        last_write = longint'(rdata[15:0]);
        first_beat = first_beat_cycle - strobe_cycle[last_beat_epoch + 1];
        $fdisplay(record, "M %0d window %0d %0d", cycle, last_write, first_beat);
        if (first_beat <= last_write || last_write == 0) begin
          fail("no closure window between the last covariance write and the first beat");
        end
      end

      // Epoch k is shortened from within epoch k - 1, so strobe k + 1 falls
      // into the closure of the run at strobe k.
      length = int'(last_write + (first_beat - last_write) * longint'(2 + 3 * step) / 10);
      register_write(ADDR_EPOCH_LEN, 32'(length));
      start = strobe_index + 1;
      wait_strobes(1);
      note($sformatf("closure run %0d epoch %0d", start, length));
      register_write(ADDR_EPOCH_LEN, 32'(RUN_EPOCH));
      wait_strobes(3);
      read_noted(ADDR_STATUS, "status_after_closure");
    end
    wait_strobes(1);
  endtask

  // ==========================================================================
  // Broadcast request with the filter armed
  // ==========================================================================

  task automatic rearm();
    bit seen;
    bring_up(REARM_EPOCH, 1'b0);
    register_write(ADDR_CTRL, 32'd3);
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * REARM_EPOCH, "CTRL.BROADCAST = 0");
    wait_run(3 * REARM_EPOCH, seen);

    // Request after a run, within its epoch
    wait_run(2 * REARM_EPOCH, seen);
    note("rearm after_run");
    read_noted(ADDR_STATUS, "status_before_request");
    register_write(ADDR_CTRL, 32'd0);
    poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
    build_table(REARM_EPOCH, 1, 1'b0);
    load_table();
    register_write(ADDR_STATUS_CLEAR, 32'h1E);
    register_write(ADDR_CTRL, 32'd3);
    read_noted(ADDR_STATUS, "status_after_request");
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * REARM_EPOCH, "CTRL.BROADCAST = 0");
    wait_strobes(3);

    // Request during a run
    wait_strobes(1);
    poll(ADDR_STATUS, 32'h1, 32'h1, 1000, "STATUS.BUSY = 1");
    note("rearm during_run");
    register_write(ADDR_STATUS_CLEAR, 32'h1E);
    read_noted(ADDR_STATUS, "status_before_request");
    register_write(ADDR_CTRL, 32'd0);
    register_write(ADDR_CTRL, 32'd3);
    read_noted(ADDR_STATUS, "status_after_request");
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * REARM_EPOCH, "CTRL.BROADCAST = 0");
    wait_strobes(3);
  endtask

  // ==========================================================================
  // Reload whose request meets a strobe
  // ==========================================================================

  // Software reloads the table after a run and writes CTRL = 3 so that the
  // request reaches the sequencer in the cycle of the next strobe, with the
  // filter still armed. An epoch in which no pclk edge lands the request
  // there is skipped.
  task automatic reload_at_strobe();
    longint target;
    longint pclk_edge;
    bit     seen;
    bring_up(RELOAD_EPOCH, 1'b0);
    calibrate_landing();
    register_write(ADDR_CTRL, 32'd3);
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RELOAD_EPOCH, "CTRL.BROADCAST = 0");
    wait_run(3 * RELOAD_EPOCH, seen);
    for (int attempt = 0; attempt < 8; attempt++) begin
      wait_run(2 * RELOAD_EPOCH, seen);
      // The request follows the register write by one cycle
      target = strobe_cycle[$] + longint'(epoch_length_now);
      pclk_edge = edge_for(target - 1, pclk_edge_now() + IDLE_EDGES + 1);
      if (pclk_edge >= 0) begin
        break;
      end
      note($sformatf("reload no_edge strobe_cycle %0d", target));
    end
    if (pclk_edge < 0) begin
      fail("no pclk edge lands a request on a strobe");
    end

    note("reload at_strobe");
    register_write(ADDR_CTRL, 32'd0);
    poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
    build_table(RELOAD_EPOCH, 1, 1'b0);
    load_table();
    register_write(ADDR_STATUS_CLEAR, 32'h1E);
    read_noted(ADDR_STATUS, "status_before_request");
    timed_write(pclk_edge, ADDR_CTRL, 32'd3);
    read_noted(ADDR_STATUS, "status_after_request");
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RELOAD_EPOCH, "CTRL.BROADCAST = 0");
    wait_strobes(3);
  endtask

  // ==========================================================================
  // Second broadcast request during a broadcast
  // ==========================================================================

  // A first broadcast gives the length from request to its end. Then CTRL = 2
  // and CTRL = 3 are written so that the second request falls at the given
  // offset from the end of the first broadcast (0 is the cycle of its end).
  // Both broadcasts end within the epoch, and a new table version makes
  // every case's words differ.
  task automatic queued_broadcast();
    int     offsets [4] = '{0, -1, 1, 0};
    int     length;
    int     slip;
    longint first;
    longint second;
    longint distance;
    bit     seen;
    bring_up(RUN_EPOCH, 1'b0);
    calibrate_landing();
    request_cycle = -1;
    register_write(ADDR_CTRL, 32'd2);
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RUN_EPOCH, "CTRL.BROADCAST = 0");
    length = int'(broadcast_end_cycle - request_cycle);
    note($sformatf("queue length %0d", length));
    offsets[3] = -length / 2;
    wait_strobes(2);
    for (int step = 0; step < 4; step++) begin
      build_table(RUN_EPOCH, step + 1, 1'b0);
      load_table();
      wait_strobes(1);

      // Edges whose writes land the two requests distance cycles apart
      distance = longint'(length + offsets[step]);
      first = pclk_edge_now() + IDLE_EDGES;
      do begin
        first++;
        for (slip = 0; slip < 4; slip++) begin
          second = edge_for(landing_cycle(first) + distance - slip,
                            first + access_edges + IDLE_EDGES + 1);
          if (second >= 0) begin
            break;
          end
        end
        if (first > pclk_edge_now() + 2 * PATTERN_EDGES) begin
          fail($sformatf("no pair of edges lands requests %0d cycles apart", distance));
        end
      end while (second < 0);
      note($sformatf("queue second_request %0d slip %0d", offsets[step], slip));
      timed_write(first, ADDR_CTRL, 32'd2);
      slip_pclk(slip);
      timed_write(second, ADDR_CTRL, 32'd3);
      poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RUN_EPOCH, "CTRL.BROADCAST = 0");
      read_noted(ADDR_CTRL, "ctrl_after_broadcasts");
      wait_run(10 * RUN_EPOCH, seen);
      register_write(ADDR_CTRL, 32'd0);
      poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
    end
    wait_strobes(2);
  endtask

  // ==========================================================================
  // Lock counts of a run that overruns
  // ==========================================================================

  // With LOCK_THRESHOLD = 0 every pass counts up, so a beat shows which
  // pass its lock count came from. Epochs of SHORT_EPOCH cycles start when
  // the counts stand at 6, so that the run which overruns them has a count
  // of 7 from its own pass and the locked flag from any later one.
  task automatic overrun_locks();
    int start;
    bit seen;
    bring_up(RUN_EPOCH, 1'b0);
    register_write(ADDR_LOCK_THRESHOLD, 32'd0);
    register_write(ADDR_CTRL, 32'd3);
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RUN_EPOCH, "CTRL.BROADCAST = 0");
    wait_run(3 * RUN_EPOCH, seen);
    for (int run = 0; run < 8 && lock_count_0 < 6; run++) begin
      wait_run(2 * RUN_EPOCH, seen);
    end
    register_write(ADDR_EPOCH_LEN, 32'(SHORT_EPOCH));
    start = strobe_index + 1;
    wait_strobes(1);
    note($sformatf("locks run %0d", start));
    wait_run(2 * RUN_LIMIT, seen);
    register_write(ADDR_EPOCH_LEN, 32'(RUN_EPOCH));
    register_write(ADDR_CTRL, 32'd0);
    poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
    read_noted(ADDR_STATUS, "status_after_run");
    wait_strobes(1);
  endtask

  // ==========================================================================
  // Run that overruns the next strobe
  // ==========================================================================

  // The reference run writes the long epoch where the overrun run writes the
  // short one, so both see the same traffic and the same epoch k - 1. The
  // filter stays enabled until strobe k + 1 has met the run, since a strobe
  // reports the overrun only while the filter is enabled.
  task automatic overrun(bit short_epoch);
    int     start;
    bit     seen;
    longint started;
    bring_up(RUN_EPOCH, 1'b1);
    register_write(ADDR_CTRL, 32'd3);
    poll(ADDR_CTRL, 32'h2, 32'h0, 4 * RUN_EPOCH, "CTRL.BROADCAST = 0");
    wait_run(3 * RUN_EPOCH, seen);
    load_r_carr(2500.0);
    wait_run(2 * RUN_EPOCH, seen);
    register_write(ADDR_EPOCH_LEN, short_epoch ? 32'(SHORT_EPOCH) : 32'(RUN_EPOCH));
    start = strobe_index + 1;
    wait_strobes(1);
    note($sformatf("overrun run %0d short %0d", start, short_epoch));
    started = cycle;
    register_write(ADDR_EPOCH_LEN, 32'(RUN_EPOCH));
    while (cycle < started + SHORT_EPOCH + 100) begin
      @(posedge clk);
    end
    register_write(ADDR_CTRL, 32'd0);
    wait_run(2 * RUN_EPOCH, seen);
    poll(ADDR_STATUS, 32'h1, 32'h0, 2 * RUN_LIMIT, "STATUS.BUSY = 0");
    read_noted(ADDR_STATUS, "status_after_run");
    dump_bank(TABLE_BANK, 0, 'hB0 + CHANNELS);
    for (int b = 0; b < 4; b++) begin
      dump_bank(FIRST_COV_BANK + b, 0, cov_count[b]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string out_file;
    string scenario;
    int    short_epoch;
    if (!$value$plusargs("out=%s", out_file)) begin
      $fatal(1, "no +out");
    end
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $fatal(1, "no +scenario");
    end
    if (!$value$plusargs("short=%d", short_epoch)) begin
      short_epoch = 0;
    end
    record = $fopen(out_file, "w");
    $fdisplay(record, "P channels %0d scenario %s", CHANNELS, scenario);
    case (scenario)
      "broadcast": broadcast_near_strobe();
      "closure":   closure_near_strobe();
      "rearm":     rearm();
      "overrun":   overrun(short_epoch != 0);
      "reload":    reload_at_strobe();
      "queue":     queued_broadcast();
      "locks":     overrun_locks();
      default:     $fatal(1, "unknown scenario %s", scenario);
    endcase
    note("end");
    $fclose(record);
    $display("strobe_tb: %s at %0d channels recorded, %0d cycles", scenario, CHANNELS, cycle);
    $finish;
  end

endmodule
