// ============================================================================
// vtd_meas_fifo.sv : measurement beat FIFO with whole-run drop
// ============================================================================
module vtd_meas_fifo #(
  parameter int CHANNELS = 12,
  parameter int CREDITS  = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic [3:0]            beat_channel,
  input  logic [31:0]           beat_range,
  input  logic [31:0]           beat_rate,
  input  logic [15:0]           beat_epoch,
  input  logic                  beat_skip_code,
  input  logic                  beat_skip_carrier,
  input  logic [4*CHANNELS-1:0] lock_count,
  input  logic [CHANNELS-1:0]   lock_flags,
  input  logic                  overflow_clear,
  output logic                  link_valid,
  output logic [90:0]           link_data,
  input  logic                  credit_return,
  output logic [15:0]           overflow_count
);

  localparam int ENTRY_BITS = 75;
  localparam int COUNT_BITS = $clog2(CHANNELS + 1);
  localparam int INDEX_BITS = $clog2(CHANNELS);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(CHANNELS - 1);
  localparam logic [COUNT_BITS-1:0] FULL       = COUNT_BITS'(CHANNELS);

  // Entry: range, rate, channel, lock counter, locked, skip code, skip carrier
  logic [ENTRY_BITS-1:0]  entries [CHANNELS];
  logic [15:0]            run_epoch;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [COUNT_BITS-1:0]  count;
  logic [CREDIT_BITS-1:0] credits;
  logic                   accepting;
  logic                   push;
  logic                   pop;
  logic                   drop;
  logic                   admit;
  logic [ENTRY_BITS-1:0]  entry_in;
  logic [ENTRY_BITS-1:0]  entry_out;
  logic [3:0]             beat_lock;
  logic                   beat_locked;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // A run enters only when its first beat finds the FIFO empty, because the
  // FIFO holds exactly one run. The FIFO therefore never mixes runs, and one
  // epoch register serves every entry.
  assign admit = beat_valid && beat_first && count == '0;
  assign drop  = beat_valid && beat_first && count != '0;
  assign push  = beat_valid && (beat_first ? admit : accepting) && count != FULL;

  always_comb begin
    beat_lock   = 4'd0;
    beat_locked = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (beat_channel == 4'(c)) begin
        beat_lock   = lock_count[4*c +: 4];
        beat_locked = lock_flags[c];
      end
    end
  end

  assign entry_in = {beat_range,
                     beat_rate,
                     beat_channel,
                     beat_lock,
                     beat_locked,
                     beat_skip_code,
                     beat_skip_carrier};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting   <= 1'b0;
      run_epoch   <= '0;
      write_index <= '0;
    end else begin
      if (beat_valid && beat_first) begin
        accepting <= admit;
      end
      if (admit) begin
        run_epoch <= beat_epoch;
      end
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < CHANNELS; index++) begin
        entries[index] <= '0;
      end
    end else if (push) begin
      entries[write_index] <= entry_in;
    end
  end

  // ==========================================================================
  // Read side and credits
  // ==========================================================================

  assign pop       = count != '0 && credits != '0;
  always_comb begin
    entry_out = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (read_index == INDEX_BITS'(index)) begin
        entry_out = entries[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      count      <= '0;
      credits    <= CREDIT_BITS'(CREDITS);
      link_valid <= 1'b0;
      link_data  <= '0;
    end else begin
      link_valid <= pop;
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
        link_data  <= {entry_out[74:11], run_epoch, entry_out[10:0]};
      end
      case ({push, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: ;
      endcase
      case ({credit_return, pop})
        2'b10:   credits <= credits + 1'b1;
        2'b01:   credits <= credits - 1'b1;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Overflow counter
  // ==========================================================================

  // A drop in the same cycle as a clear counts from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (overflow_clear) begin
      overflow_count <= {15'd0, drop};
    end else if (drop && overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

endmodule
