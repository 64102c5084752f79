// ============================================================================
// vtd_dump_packer.sv : dump registers, rounding and saturation
// ============================================================================
module vtd_dump_packer #(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             capture,
  input  logic [3:0]       dump_shift,
  input  logic [9:0][23:0] acc_i,
  input  logic [9:0][23:0] acc_q,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [31:0]      write_data
);

  localparam logic [7:0] LAST_ADDRESS = 8'd239;
  localparam logic [3:0] LAST_WORD    = 4'd9;

  // ----------------------------------------------------------------------------
  // Dump registers
  // ----------------------------------------------------------------------------

  logic             dump_clk;
  logic [9:0][23:0] dump_i;
  logic [9:0][23:0] dump_q;
  logic [3:0]       shift;
  logic [14:0]      half;
  logic [14:0]      half_next;

  // the rounding half 2^(s-1) is decoded before the dump, beside the shift
  always_comb begin
    half_next = 15'd0;
    if (dump_shift != 4'd0) begin
      half_next[dump_shift - 4'd1] = 1'b1;
    end
  end

  vtd_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= '0;
      dump_q <= '0;
      shift  <= 4'd0;
      half   <= 15'd0;
    end else begin
      dump_i <= acc_i;
      dump_q <= acc_q;
      shift  <= dump_shift;
      half   <= half_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Word sequence
  // ----------------------------------------------------------------------------

  // Each channel delays its ten writes by INDEX cycles, as the request
  // chain delays a request by one cycle per port, so every bank's dump
  // window falls in the same cycles as seen from the chain head.
  logic       packing;
  logic [3:0] wait_count;
  logic [3:0] word;
  logic       word_ready;

  assign word_ready = packing && (wait_count == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing    <= 1'b0;
      wait_count <= 4'd0;
      word       <= 4'd0;
    end else if (capture) begin
      packing    <= 1'b1;
      wait_count <= 4'(INDEX);
      word       <= 4'd0;
    end else if (packing) begin
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end else begin
        packing <= (word != LAST_WORD);
        word    <= word + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Rounding
  // ----------------------------------------------------------------------------

  logic [23:0]        selected_i;
  logic [23:0]        selected_q;

  always_comb begin
    selected_i = dump_i[0];
    selected_q = dump_q[0];
    for (int index = 1; index < 10; index++) begin
      if (word == 4'(index)) begin
        selected_i = dump_i[index];
        selected_q = dump_q[index];
      end
    end
  end

  logic               round_valid;
  logic signed [24:0] round_i;
  logic signed [24:0] round_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_i     <= 25'sd0;
      round_q     <= 25'sd0;
    end else begin
      round_valid <= word_ready;
      round_i     <= signed'({selected_i[23], selected_i}) + signed'({10'd0, half});
      round_q     <= signed'({selected_q[23], selected_q}) + signed'({10'd0, half});
    end
  end

  // ----------------------------------------------------------------------------
  // Shift and saturation
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7FFF;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign write_valid = round_valid;
  assign write_data  = {saturate(round_i >>> shift), saturate(round_q >>> shift)};

  // The ring of 24 dumps is one run of 240 words, so the address only counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else if (round_valid) begin
      write_address <= (write_address == LAST_ADDRESS) ? 8'd0 : write_address + 8'd1;
    end
  end

endmodule
