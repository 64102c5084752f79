// ============================================================================
// vtd_core_regs.sv : core register file, memory window, acknowledge side
// ============================================================================
module vtd_core_regs #(
  parameter int CHANNELS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request,
  input  logic                request_tag,
  input  logic [4:0]          request_address,
  input  logic                request_write,
  input  logic [31:0]         request_wdata,
  output logic                acknowledge,
  output logic                acknowledge_tag,
  output logic                core_running,
  output logic                core_idle,
  output logic [31:0]         response_data,
  output logic                response_error,
  output logic                filter_enable,
  output logic                broadcast_request,
  output logic [19:0]         epoch_len,
  output logic [3:0]          dump_shift,
  output logic [31:0]         lock_threshold,
  output logic [3:0]          uplink,
  output logic                overflow_clear,
  input  logic                busy,
  input  logic                broadcast_active,
  input  logic                armed,
  input  logic                set_saturated,
  input  logic                set_skipped,
  input  logic [3:0]          skip_channel,
  input  logic                skip_kind,
  input  logic                set_overrun,
  input  logic                set_diagonal,
  input  logic [15:0]         filter_cycles,
  input  logic [31:0]         epoch_count,
  input  logic [15:0]         overflow_count,
  input  logic [CHANNELS-1:0] lock_flags,
  output logic                sw_valid,
  output logic                sw_write,
  output logic [3:0]          sw_bank,
  output logic [7:0]          sw_address,
  output logic [31:0]         sw_wdata,
  input  logic                sw_ready,
  input  logic                sw_rvalid,
  input  logic [31:0]         sw_rdata,
  output logic                mw_valid,
  output logic                mw_write,
  output logic [2:0]          mw_bank,
  output logic [7:0]          mw_address,
  output logic [31:0]         mw_wdata,
  input  logic                mw_done,
  input  logic [31:0]         mw_rdata
);

  // Register word indices (byte offset / 4)
  localparam logic [4:0] REG_CTRL           = 5'd4;
  localparam logic [4:0] REG_STATUS         = 5'd5;
  localparam logic [4:0] REG_STATUS_CLEAR   = 5'd6;
  localparam logic [4:0] REG_EPOCH_LEN      = 5'd7;
  localparam logic [4:0] REG_EPOCH_COUNT    = 5'd8;
  localparam logic [4:0] REG_DUMP_SHIFT     = 5'd9;
  localparam logic [4:0] REG_LOCK_THRESHOLD = 5'd10;
  localparam logic [4:0] REG_UPLINK         = 5'd11;
  localparam logic [4:0] REG_MEM_BANK       = 5'd12;
  localparam logic [4:0] REG_MEM_ADDR       = 5'd13;
  localparam logic [4:0] REG_MEM_DATA       = 5'd14;
  localparam logic [4:0] REG_OVERFLOW       = 5'd15;
  localparam logic [4:0] REG_FILTER_CYCLES  = 5'd16;
  localparam logic [4:0] REG_LOCK           = 5'd17;

  localparam logic [19:0] EPOCH_LEN_RESET   = 20'd31000;
  localparam logic [19:0] EPOCH_LEN_MINIMUM = 20'd1024;

  // Handshake states
  localparam logic [2:0] STATE_WAIT_LOW = 3'd0;
  localparam logic [2:0] STATE_IDLE     = 3'd1;
  localparam logic [2:0] STATE_EXECUTE  = 3'd2;
  localparam logic [2:0] STATE_HISTORY  = 3'd3;
  localparam logic [2:0] STATE_FILTER   = 3'd4;
  localparam logic [2:0] STATE_ACK      = 3'd5;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_sync;
  logic [1:0] flushed;

  vtd_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronizer reads 0 for two cycles after reset whatever the
  // request is, so a low request counts only once those cycles have passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= '0;
    end else begin
      flushed <= {flushed[0], 1'b1};
    end
  end

  // Running flag for the APB side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // ==========================================================================
  // Handshake and access sequence
  // ==========================================================================

  logic [2:0]  state;
  logic        access_tag;
  logic [4:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        register_write;
  logic [31:0] register_data;

  logic [4:0]  mem_bank;
  logic [7:0]  mem_addr;
  logic        bank_history;
  logic        bank_filter;

  assign bank_history   = mem_bank < 5'(CHANNELS);
  assign bank_filter    = mem_bank >= 5'd16 && mem_bank <= 5'd20;
  assign register_write = state == STATE_EXECUTE && access_write;

  // Payload copy
  // The payload registers in the APB domain hold still from the request's
  // rise to its acknowledge, so they are sampled once, here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_tag     <= 1'b0;
      access_address <= '0;
      access_write   <= 1'b0;
      access_wdata   <= '0;
    end else if (state == STATE_IDLE && request_sync) begin
      access_tag     <= request_tag;
      access_address <= request_address;
      access_write   <= request_write;
      access_wdata   <= request_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_WAIT_LOW;
      core_idle       <= 1'b0;
      acknowledge     <= 1'b0;
      acknowledge_tag <= 1'b0;
      sw_valid        <= 1'b0;
      sw_write        <= 1'b0;
      sw_bank         <= '0;
      sw_address      <= '0;
      sw_wdata        <= '0;
      mw_valid        <= 1'b0;
      mw_write        <= 1'b0;
      mw_bank         <= '0;
      mw_address      <= '0;
      mw_wdata        <= '0;
    end else begin
      // Idle is raised a cycle after the state, so the acknowledge tag has
      // settled for two cycles before the APB side can read idle.
      core_idle <= state == STATE_IDLE;
      case (state)
        STATE_WAIT_LOW: begin
          if (flushed[1] && !request_sync) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_sync) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (access_address == REG_MEM_DATA && bank_history) begin
            sw_valid   <= 1'b1;
            sw_write   <= access_write;
            sw_bank    <= mem_bank[3:0];
            sw_address <= mem_addr;
            sw_wdata   <= access_wdata;
            state      <= STATE_HISTORY;
          end else if (access_address == REG_MEM_DATA && bank_filter) begin
            mw_valid   <= 1'b1;
            mw_write   <= access_write;
            mw_bank    <= 3'(mem_bank - 5'd16);
            mw_address <= mem_addr;
            mw_wdata   <= access_wdata;
            state      <= STATE_FILTER;
          end else begin
            acknowledge     <= 1'b1;
            acknowledge_tag <= access_tag;
            state           <= STATE_ACK;
          end
        end
        STATE_HISTORY: begin
          if (sw_valid && sw_ready) begin
            sw_valid <= 1'b0;
          end
          if ((sw_valid && sw_ready && sw_write) || sw_rvalid) begin
            acknowledge     <= 1'b1;
            acknowledge_tag <= access_tag;
            state           <= STATE_ACK;
          end
        end
        STATE_FILTER: begin
          if (mw_done) begin
            mw_valid        <= 1'b0;
            acknowledge     <= 1'b1;
            acknowledge_tag <= access_tag;
            state           <= STATE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Response data and error
  // Loaded only with the acknowledge and never reset, so a core reset that
  // races the acknowledge cannot change a response that the APB side is
  // sampling.
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      response_error <= access_address == REG_MEM_DATA && !bank_history && !bank_filter;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE && access_address != REG_MEM_DATA) begin
      response_data <= access_write ? 32'd0 : register_data;
    end else if (state == STATE_EXECUTE) begin
      response_data <= 32'd0;
    end else if (state == STATE_HISTORY && sw_rvalid) begin
      response_data <= sw_rdata;
    end else if (state == STATE_FILTER && mw_done) begin
      response_data <= mw_write ? 32'd0 : mw_rdata;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic saturated;
  logic skipped;
  logic overrun;
  logic diagonal;
  logic last_skip_kind;
  logic [3:0] last_skip_channel;
  logic [4:1] status_clear;
  logic       window_advance;

  assign window_advance = (state == STATE_HISTORY && ((sw_valid && sw_ready && sw_write) || sw_rvalid))
                          || (state == STATE_FILTER && mw_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_enable     <= 1'b0;
      broadcast_request <= 1'b0;
      epoch_len         <= EPOCH_LEN_RESET;
      dump_shift        <= 4'd6;
      lock_threshold    <= 32'h0001_0000;
      uplink            <= 4'd0;
      mem_bank          <= '0;
      mem_addr          <= '0;
      status_clear      <= '0;
      overflow_clear    <= 1'b0;
    end else begin
      broadcast_request <= 1'b0;
      status_clear      <= '0;
      overflow_clear    <= 1'b0;
      if (register_write) begin
        case (access_address)
          // A broadcast is requested by a write that finds the filter
          // disabled, even one that enables it in the same write.
          REG_CTRL: begin
            filter_enable     <= access_wdata[0];
            broadcast_request <= access_wdata[1] && !filter_enable;
          end
          REG_STATUS_CLEAR: begin
            status_clear   <= access_wdata[4:1];
            overflow_clear <= access_wdata[5];
          end
          REG_EPOCH_LEN: begin
            epoch_len <= (access_wdata[19:0] < EPOCH_LEN_MINIMUM) ? EPOCH_LEN_MINIMUM
                                                                  : access_wdata[19:0];
          end
          REG_DUMP_SHIFT:     dump_shift     <= access_wdata[3:0];
          REG_LOCK_THRESHOLD: lock_threshold <= access_wdata;
          REG_UPLINK:         uplink         <= access_wdata[3:0];
          REG_MEM_BANK:       mem_bank       <= access_wdata[4:0];
          REG_MEM_ADDR:       mem_addr       <= access_wdata[7:0];
          default: ;
        endcase
      end
      if (window_advance) begin
        mem_addr <= mem_addr + 8'd1;
      end
    end
  end

  // Sticky status: a set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated         <= 1'b0;
      skipped           <= 1'b0;
      overrun           <= 1'b0;
      diagonal          <= 1'b0;
      last_skip_kind    <= 1'b0;
      last_skip_channel <= '0;
    end else begin
      saturated <= set_saturated | (saturated & ~status_clear[1]);
      skipped   <= set_skipped   | (skipped   & ~status_clear[2]);
      overrun   <= set_overrun   | (overrun   & ~status_clear[3]);
      diagonal  <= set_diagonal  | (diagonal  & ~status_clear[4]);
      if (set_skipped) begin
        last_skip_kind    <= skip_kind;
        last_skip_channel <= skip_channel;
      end
    end
  end

  // Read values
  always_comb begin
    case (access_address)
      REG_CTRL:           register_data = {30'd0, broadcast_active, filter_enable};
      REG_STATUS:         register_data = {19'd0, last_skip_kind, last_skip_channel, 2'd0,
                                           armed, diagonal, overrun, skipped, saturated, busy};
      REG_EPOCH_LEN:      register_data = {12'd0, epoch_len};
      REG_EPOCH_COUNT:    register_data = epoch_count;
      REG_DUMP_SHIFT:     register_data = {28'd0, dump_shift};
      REG_LOCK_THRESHOLD: register_data = lock_threshold;
      REG_UPLINK:         register_data = {28'd0, uplink};
      REG_MEM_BANK:       register_data = {27'd0, mem_bank};
      REG_MEM_ADDR:       register_data = {24'd0, mem_addr};
      REG_OVERFLOW:       register_data = {16'd0, overflow_count};
      REG_FILTER_CYCLES:  register_data = {16'd0, filter_cycles};
      REG_LOCK:           register_data = 32'(lock_flags);
      default:            register_data = 32'd0;
    endcase
  end

endmodule
