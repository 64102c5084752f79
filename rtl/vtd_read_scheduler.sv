// ============================================================================
// vtd_read_scheduler.sv : history read chain slot scheduler
// ============================================================================
module vtd_read_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_strobe,

  input  logic        disc_valid,
  input  logic [3:0]  disc_bank,
  input  logic [7:0]  disc_address,
  output logic        disc_ready,

  input  logic        sw_valid,
  input  logic        sw_write,
  input  logic [3:0]  sw_bank,
  input  logic [7:0]  sw_address,
  input  logic [31:0] sw_wdata,
  output logic        sw_ready,

  output logic        req_out_valid,
  output logic        req_out_write,
  output logic [3:0]  req_out_bank,
  output logic [7:0]  req_out_address,
  output logic [31:0] req_out_wdata,
  output logic        req_out_tag,

  input  logic        ret_in_valid,
  // verilator lint_off UNUSEDSIGNAL
  // Returns come back in issue order, so the bank number is not needed here
  input  logic [3:0]  ret_in_bank,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ret_in_tag,
  input  logic [31:0] ret_in_data,

  output logic        disc_rvalid,
  output logic        sw_rvalid,
  output logic [31:0] rdata
);

  localparam logic TAG_DISC = 1'b0;
  localparam logic TAG_SW   = 1'b1;

  // ----------------------------------------------------------------------------
  // Dump window
  // ----------------------------------------------------------------------------

  // Nothing is issued from the strobe cycle through the 15 cycles after
  // it. Bank b writes its dump b cycles after bank 0, and a request reaches
  // bank b b cycles after the head, so this one window covers every bank.
  // It also keeps a read issued after the strobe from reaching the slot
  // before its new dump word.
  localparam logic [3:0] WINDOW_CYCLES = 4'd15;

  logic [3:0] window_count;
  logic       blocked;

  assign blocked = epoch_strobe || (window_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 4'd0;
    end else if (epoch_strobe) begin
      window_count <= WINDOW_CYCLES;
    end else if (window_count != 4'd0) begin
      window_count <= window_count - 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------------

  assign disc_ready = disc_valid && !blocked;
  assign sw_ready   = sw_valid && !blocked && !disc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_out_valid   <= 1'b0;
      req_out_write   <= 1'b0;
      req_out_bank    <= 4'd0;
      req_out_address <= 8'd0;
      req_out_wdata   <= 32'd0;
      req_out_tag     <= TAG_DISC;
    end else begin
      req_out_valid   <= disc_ready || sw_ready;
      req_out_write   <= sw_ready && sw_write;
      req_out_bank    <= disc_ready ? disc_bank : sw_bank;
      req_out_address <= disc_ready ? disc_address : sw_address;
      req_out_wdata   <= sw_wdata;
      req_out_tag     <= disc_ready ? TAG_DISC : TAG_SW;
    end
  end

  // ----------------------------------------------------------------------------
  // Return
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_rvalid <= 1'b0;
      sw_rvalid   <= 1'b0;
      rdata       <= 32'd0;
    end else begin
      disc_rvalid <= ret_in_valid && (ret_in_tag == TAG_DISC);
      sw_rvalid   <= ret_in_valid && (ret_in_tag == TAG_SW);
      rdata       <= ret_in_data;
    end
  end

endmodule
