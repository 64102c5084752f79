// ============================================================================
// vtd_control.sv : APB slave, clock crossing and core registers
// ============================================================================
module vtd_control #(
  parameter int CHANNELS = 12
) (
  input  logic                pclk,
  input  logic                presetn,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [11:0]         apb_addr,
  input  logic [31:0]         apb_wdata,
  output logic [31:0]         apb_rdata,
  output logic                apb_ready,
  output logic                apb_slverr,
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

  // Crossing signals
  logic        request;
  logic        request_tag;
  logic [4:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_tag;
  logic        core_running;
  logic        core_idle;
  logic [31:0] response_data;
  logic        response_error;

  vtd_apb_slave #(
    .CHANNELS (CHANNELS)
  ) u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_tag     (request_tag),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .acknowledge_tag (acknowledge_tag),
    .core_running    (core_running),
    .core_idle       (core_idle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  vtd_core_regs #(
    .CHANNELS (CHANNELS)
  ) u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .request_tag       (request_tag),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_tag   (acknowledge_tag),
    .core_running      (core_running),
    .core_idle         (core_idle),
    .response_data     (response_data),
    .response_error    (response_error),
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

endmodule
