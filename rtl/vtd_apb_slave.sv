// ============================================================================
// vtd_apb_slave.sv : APB3 slave, APB registers, request side
// ============================================================================
module vtd_apb_slave #(
  parameter int CHANNELS = 12
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // Byte address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic        request_tag,
  output logic [4:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        acknowledge_tag,
  input  logic        core_running,
  input  logic        core_idle,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_RESPOND = 2'd1;
  localparam logic [1:0] STATE_CORE    = 2'd2;

  localparam logic [31:0] ID_VALUE = {24'h565444, 8'(CHANNELS)};

  // ==========================================================================
  // Synchronizers from the core
  // ==========================================================================

  logic acknowledge_sync;
  logic acknowledge_tag_sync;
  logic core_running_sync;
  logic core_in_reset_sync;
  logic core_idle_sync;

  vtd_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  vtd_sync u_sync_acknowledge_tag (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge_tag),
    .q     (acknowledge_tag_sync)
  );

  vtd_sync u_sync_core_running (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_running),
    .q     (core_running_sync)
  );

  vtd_sync u_sync_core_idle (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_idle),
    .q     (core_idle_sync)
  );

  assign core_in_reset_sync = !core_running_sync;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word_index;
  logic       select_id;
  logic       select_scratch;
  logic       select_status;
  logic       select_core;

  assign word_index     = apb_addr[11:2];
  assign select_id      = word_index == 10'd0;
  assign select_scratch = word_index == 10'd1;
  assign select_status  = word_index == 10'd2;
  assign select_core    = word_index >= 10'd4 && word_index <= 10'd17;

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  logic [1:0]  state;
  logic [31:0] scratch;
  logic        scratch_write;
  logic [1:0]  settle;
  logic        settled;
  logic        issue;
  logic        complete;
  logic        abort;

  // The synchronizers hold their reset value for two cycles after presetn.
  // A core access and an APB_STATUS read wait that long before they read
  // them, so an access in the first cycles after presetn never sees a
  // stale reset flag.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // A new request waits for a core that is idle and has dropped its last
  // acknowledge, which also covers an access left over from before presetn.
  assign issue    = state == STATE_CORE && !request && !core_in_reset_sync
                    && core_idle_sync && !acknowledge_sync;
  assign complete = state == STATE_CORE && request && !core_in_reset_sync
                    && acknowledge_sync && acknowledge_tag_sync == request_tag;
  assign abort    = state == STATE_CORE && settled && core_in_reset_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state         <= STATE_IDLE;
      request       <= 1'b0;
      scratch       <= '0;
      scratch_write <= 1'b0;
      apb_ready     <= 1'b0;
      apb_slverr    <= 1'b0;
      apb_rdata     <= '0;
    end else begin
      case (state)
        // A transfer whose setup cycle fell in the reset is taken up in its
        // access cycle, one wait state late.
        STATE_IDLE: begin
          if (apb_sel && (settled || !select_status)) begin
            scratch_write <= select_scratch && apb_write;
            if (select_core && !(settled && core_in_reset_sync)) begin
              state <= STATE_CORE;
            end else begin
              state      <= STATE_RESPOND;
              apb_ready  <= 1'b1;
              apb_slverr <= !(select_id || select_scratch || select_status);
              if (select_id) begin
                apb_rdata <= ID_VALUE;
              end else if (select_scratch) begin
                apb_rdata <= scratch;
              end else if (select_status) begin
                apb_rdata <= {30'd0, core_idle_sync, core_in_reset_sync};
              end else begin
                apb_rdata <= '0;
              end
            end
          end
        end
        STATE_RESPOND: begin
          if (scratch_write && apb_sel && apb_enable) begin
            scratch <= apb_wdata;
          end
          scratch_write <= 1'b0;
          apb_ready     <= 1'b0;
          apb_slverr    <= 1'b0;
          state         <= STATE_IDLE;
        end
        default: begin
          if (issue) begin
            request <= 1'b1;
          end
          if (abort) begin
            request    <= 1'b0;
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata  <= '0;
            state      <= STATE_RESPOND;
          end else if (complete) begin
            request    <= 1'b0;
            apb_ready  <= 1'b1;
            apb_slverr <= response_error;
            apb_rdata  <= response_data;
            state      <= STATE_RESPOND;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Request payload
  // ==========================================================================

  // Not reset by presetn: an access that the core copies after an APB reset
  // must still see the payload it was issued with. The tag is the inverse of
  // the last tag the core returned, so it alternates and never starts unknown.
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_tag     <= !acknowledge_tag_sync;
      request_address <= apb_addr[6:2];
      request_write   <= apb_write;
      request_wdata   <= apb_wdata;
    end
  end

endmodule
