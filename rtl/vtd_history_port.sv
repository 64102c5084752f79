// ============================================================================
// vtd_history_port.sv : history bank and its chain port
// ============================================================================
module vtd_history_port #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        req_in_valid,
  input  logic        req_in_write,
  input  logic [3:0]  req_in_bank,
  input  logic [7:0]  req_in_address,
  input  logic [31:0] req_in_wdata,
  input  logic        req_in_tag,
  output logic        req_out_valid,
  output logic        req_out_write,
  output logic [3:0]  req_out_bank,
  output logic [7:0]  req_out_address,
  output logic [31:0] req_out_wdata,
  output logic        req_out_tag,

  input  logic        ret_in_valid,
  input  logic [3:0]  ret_in_bank,
  input  logic        ret_in_tag,
  input  logic [31:0] ret_in_data,
  output logic        ret_out_valid,
  output logic [3:0]  ret_out_bank,
  output logic        ret_out_tag,
  output logic [31:0] ret_out_data
);

  localparam logic [3:0] BANK = 4'(INDEX);

  logic hit;
  logic access;

  assign hit    = req_in_valid && (req_in_bank == BANK);
  assign access = write_valid || hit;

  // ----------------------------------------------------------------------------
  // Bank pin registers
  // ----------------------------------------------------------------------------

  // No asynchronous reset drives these: a reset edge inside the bank's
  // hold window could corrupt a word. The enable clears on a clock edge.
  logic        mem_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [31:0] wdata;
  logic        pin_clk;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    mem_enable <= rst_n && access;
  end
  // verilator lint_on SYNCASYNCNET

  vtd_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  // Dump writes own the bank in their window
  always_ff @(posedge pin_clk) begin
    write_enable <= write_valid || req_in_write;
    address      <= write_valid ? write_address : req_in_address;
    wdata        <= write_valid ? write_data : req_in_wdata;
  end

  logic [31:0] sram_data;

  vtd_sram u_bank (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_enable   (mem_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (wdata),
    .read_data    (sram_data)
  );

  // ----------------------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------------------

  // Read data arrives late in the cycle after the access, so it goes
  // straight into its register with nothing in front. The forwarded
  // request register serves as the first stage of the tag.
  logic [31:0] read_data;
  logic [2:0]  read_stage;
  logic [1:0]  tag_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data  <= 32'd0;
      read_stage <= 3'd0;
      tag_stage  <= 2'd0;
    end else begin
      read_data  <= sram_data;
      read_stage <= {read_stage[1:0], hit && !req_in_write};
      tag_stage  <= {tag_stage[0], req_out_tag};
    end
  end

  // Chain registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_out_valid   <= 1'b0;
      req_out_write   <= 1'b0;
      req_out_bank    <= 4'd0;
      req_out_address <= 8'd0;
      req_out_wdata   <= 32'd0;
      req_out_tag     <= 1'b0;
      ret_out_valid   <= 1'b0;
      ret_out_bank    <= 4'd0;
      ret_out_tag     <= 1'b0;
      ret_out_data    <= 32'd0;
    end else begin
      req_out_valid   <= req_in_valid;
      req_out_write   <= req_in_write;
      req_out_bank    <= req_in_bank;
      req_out_address <= req_in_address;
      req_out_wdata   <= req_in_wdata;
      req_out_tag     <= req_in_tag;
      ret_out_valid   <= ret_in_valid | read_stage[2];
      ret_out_bank    <= ret_in_bank | (read_stage[2] ? BANK : 4'd0);
      ret_out_tag     <= ret_in_tag | (read_stage[2] & tag_stage[1]);
      ret_out_data    <= ret_in_data | (read_stage[2] ? read_data : 32'd0);
    end
  end

endmodule
