// ============================================================================
// disc_tb.sv : discriminator against the reference model
// ============================================================================
`timescale 1ns/1ps

module disc_tb #(
  parameter int CHANNELS = 12
);

  localparam int MAX_PASSES  = 200;
  localparam int MAX_LATENCY = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  // ==========================================================================
  // Device under test and the real slot scheduler
  // ==========================================================================

  logic                  epoch_strobe;
  logic [4:0]            dump_slot;
  logic [31:0]           lock_threshold;
  logic                  disc_valid;
  logic [3:0]            disc_bank;
  logic [7:0]            disc_address;
  logic                  disc_ready;
  logic                  disc_rvalid;
  logic [31:0]           rdata;
  logic                  meas_write;
  logic [4:0]            meas_index;
  logic [31:0]           meas_value;
  logic                  meas_done;
  logic [4*CHANNELS-1:0] lock_count;
  logic [CHANNELS-1:0]   lock_flags;

  logic        sw_valid;
  logic        sw_write;
  logic [3:0]  sw_bank;
  logic [7:0]  sw_address;
  logic [31:0] sw_wdata;
  logic        sw_ready;
  logic        sw_rvalid;

  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_bank;
  logic [7:0]  req_address;
  logic [31:0] req_wdata;
  logic        req_tag;
  logic        ret_valid;
  logic [3:0]  ret_bank;
  logic        ret_tag;
  logic [31:0] ret_data;

  vtd_discriminator #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .epoch_strobe   (epoch_strobe),
    .dump_slot      (dump_slot),
    .lock_threshold (lock_threshold),
    .disc_valid     (disc_valid),
    .disc_bank      (disc_bank),
    .disc_address   (disc_address),
    .disc_ready     (disc_ready),
    .disc_rvalid    (disc_rvalid),
    .disc_rdata     (rdata),
    .meas_write     (meas_write),
    .meas_index     (meas_index),
    .meas_value     (meas_value),
    .meas_done      (meas_done),
    .lock_count     (lock_count),
    .lock_flags     (lock_flags)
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
    .req_out_valid   (req_valid),
    .req_out_write   (req_write),
    .req_out_bank    (req_bank),
    .req_out_address (req_address),
    .req_out_wdata   (req_wdata),
    .req_out_tag     (req_tag),
    .ret_in_valid    (ret_valid),
    .ret_in_bank     (ret_bank),
    .ret_in_tag      (ret_tag),
    .ret_in_data     (ret_data),
    .disc_rvalid     (disc_rvalid),
    .sw_rvalid       (sw_rvalid),
    .rdata           (rdata)
  );

  // ==========================================================================
  // History banks behind a chain of fixed latency
  // ==========================================================================

  logic [31:0] memory [16][256];
  int          latency;

  logic        pipe_valid   [MAX_LATENCY];
  logic        pipe_write   [MAX_LATENCY];
  logic [3:0]  pipe_bank    [MAX_LATENCY];
  logic [7:0]  pipe_address [MAX_LATENCY];
  logic [31:0] pipe_wdata   [MAX_LATENCY];
  logic        pipe_tag     [MAX_LATENCY];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < MAX_LATENCY; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
      ret_valid <= 1'b0;
    end else begin
      pipe_valid[0]   <= req_valid;
      pipe_write[0]   <= req_write;
      pipe_bank[0]    <= req_bank;
      pipe_address[0] <= req_address;
      pipe_wdata[0]   <= req_wdata;
      pipe_tag[0]     <= req_tag;
      for (int stage = 1; stage < MAX_LATENCY; stage++) begin
        pipe_valid[stage]   <= pipe_valid[stage-1];
        pipe_write[stage]   <= pipe_write[stage-1];
        pipe_bank[stage]    <= pipe_bank[stage-1];
        pipe_address[stage] <= pipe_address[stage-1];
        pipe_wdata[stage]   <= pipe_wdata[stage-1];
        pipe_tag[stage]     <= pipe_tag[stage-1];
      end
      ret_valid <= 1'b0;
      ret_bank  <= pipe_bank[latency];
      ret_tag   <= pipe_tag[latency];
      ret_data  <= 32'd0;
      if (pipe_valid[latency]) begin
        if (pipe_write[latency]) begin
          memory[pipe_bank[latency]][pipe_address[latency]] <= pipe_wdata[latency];
        end else begin
          ret_valid <= 1'b1;
          ret_data  <= memory[pipe_bank[latency]][pipe_address[latency]];
        end
      end
    end
  end

  // ==========================================================================
  // Software traffic in the words that dumps never use
  // ==========================================================================

  logic [31:0] software_model [16][16];
  logic [31:0] software_expect [$];
  int          software_reads;
  int          traffic_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      sw_valid <= 1'b0;
    end else begin
      if (sw_valid && sw_ready) begin
        if (sw_write) begin
          software_model[sw_bank][sw_address[3:0]] = sw_wdata;
        end else begin
          software_expect.push_back(software_model[sw_bank][sw_address[3:0]]);
        end
        sw_valid <= 1'b0;
      end
      if ((!sw_valid || sw_ready) && $urandom_range(99) < traffic_percent) begin
        sw_valid   <= 1'b1;
        sw_write   <= $urandom_range(1);
        sw_bank    <= 4'($urandom_range(CHANNELS - 1));
        sw_address <= 8'(240 + $urandom_range(15));
        sw_wdata   <= $urandom;
      end
      if (sw_rvalid) begin
        if (software_expect.size() == 0) begin
          $error("software read data with no read outstanding");
        end else begin
          if (rdata !== software_expect[0]) begin
            $error("software read %08x, expected %08x", rdata, software_expect[0]);
          end
          void'(software_expect.pop_front());
          software_reads++;
        end
      end
    end
  end

  // ==========================================================================
  // Result checks
  // ==========================================================================

  logic [31:0] dumps      [MAX_PASSES*14*10];
  logic [31:0] thresholds [MAX_PASSES];
  logic [31:0] expected   [MAX_PASSES*14*3];

  int pass_number;
  int next_index;
  int done_count;
  int errors;

  always @(posedge clk) begin
    if (rst_n && meas_write) begin
      automatic int channel = int'(meas_index) / 2;
      automatic int part    = int'(meas_index) % 2;
      automatic logic [31:0] want = expected[(pass_number*CHANNELS + channel)*3 + part];
      if (int'(meas_index) != next_index) begin
        $error("pass %0d: value %0d written, expected index %0d", pass_number, meas_index, next_index);
        errors++;
      end
      if (meas_value !== want) begin
        $error("pass %0d channel %0d %s: %08x, expected %08x", pass_number, channel,
               part ? "carrier" : "code", meas_value, want);
        errors++;
      end
      next_index++;
    end
    if (rst_n && meas_done) begin
      done_count++;
      if (next_index != 2*CHANNELS) begin
        $error("pass %0d: meas_done after %0d values", pass_number, next_index);
        errors++;
      end
    end
  end

  task automatic check_locks();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      automatic logic [31:0] want = expected[(pass_number*CHANNELS + channel)*3 + 2];
      if (lock_count[4*channel +: 4] !== want[3:0]) begin
        $error("pass %0d channel %0d: lock counter %0d, expected %0d", pass_number, channel,
               lock_count[4*channel +: 4], want[3:0]);
        errors++;
      end
      if (lock_flags[channel] !== (want[3:0] >= 4'd8)) begin
        $error("pass %0d channel %0d: lock flag %0b", pass_number, channel, lock_flags[channel]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  initial begin
    string case_dir;
    int    passes;
    int    cycles;
    int    longest;
    int    slot;
    int    traffic;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      $fatal(1, "no +passes");
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 2 * CHANNELS + 4;
    end
    if (!$value$plusargs("traffic=%d", traffic_percent)) begin
      traffic_percent = 0;
    end
    traffic = traffic_percent;
    $readmemh({case_dir, "/dumps.hex"}, dumps);
    $readmemh({case_dir, "/thresholds.hex"}, thresholds);
    $readmemh({case_dir, "/expected.hex"}, expected);

    for (int bank = 0; bank < 16; bank++) begin
      for (int word = 0; word < 256; word++) begin
        memory[bank][word] = $urandom;
      end
      for (int word = 0; word < 16; word++) begin
        software_model[bank][word] = memory[bank][240 + word];
      end
    end

    epoch_strobe   = 1'b0;
    dump_slot      = 5'd23;
    lock_threshold = 32'd0;
    pass_number    = 0;
    errors         = 0;
    done_count     = 0;
    longest        = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int pass_index = 0; pass_index < passes; pass_index++) begin
      slot = pass_index % 24;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int word = 0; word < 10; word++) begin
          memory[channel][slot*10 + word] = dumps[(pass_index*CHANNELS + channel)*10 + word];
        end
      end
      pass_number = pass_index;
      next_index  = 0;
      @(posedge clk);
      epoch_strobe   <= 1'b1;
      dump_slot      <= 5'(slot);
      lock_threshold <= thresholds[pass_index];
      @(posedge clk);
      epoch_strobe <= 1'b0;
      repeat (2) @(posedge clk);
      lock_threshold <= $urandom;
      cycles = 3;
      while (!meas_done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 20000) begin
          $fatal(1, "pass %0d: no meas_done", pass_index);
        end
      end
      @(posedge clk);
      check_locks();
      if (cycles > longest) begin
        longest = cycles;
      end
      repeat ($urandom_range(200)) @(posedge clk);
    end

    traffic_percent = 0;
    repeat (3 * MAX_LATENCY) @(posedge clk);
    if (done_count != passes) begin
      $error("%0d meas_done pulses for %0d passes", done_count, passes);
      errors++;
    end
    if (software_expect.size() != 0) begin
      $error("%0d software reads never returned", software_expect.size());
      errors++;
    end
    $display("disc: channels %0d latency %0d traffic %0d%%: %0d passes, %0d software reads, longest pass %0d cycles",
             CHANNELS, latency, traffic, passes, software_reads, longest);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
