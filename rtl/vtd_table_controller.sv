// ============================================================================
// vtd_table_controller.sv : table bank port and pin registers
// ============================================================================
module vtd_table_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // A request is taken into the pin registers at the next edge, and its
  // read data is registered at the pins two edges after that.

  logic        pin_enable;
  logic        pin_write;
  logic [7:0]  pin_address;
  logic [31:0] pin_data;
  logic [31:0] sram_data;

  always_ff @(posedge clk) begin
    pin_enable <= rst_n & (read | write);
    pin_write <= write;
    pin_address <= address;
    pin_data <= write_data;
    read_data <= sram_data;
  end

  vtd_sram u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_enable   (pin_enable),
    .write_enable (pin_write),
    .address      (pin_address),
    .write_data   (pin_data),
    .read_data    (sram_data)
  );

  // The table is single-port and is never read and written in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("table read and written in one cycle");

endmodule
