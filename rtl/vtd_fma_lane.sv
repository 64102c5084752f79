// ============================================================================
// vtd_fma_lane.sv : FMA lane with its two covariance banks
// ============================================================================
module vtd_fma_lane #(
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // operation, operands taken at the next edge
  input  logic                  issue,
  input  logic [31:0]           a,
  input  logic [31:0]           b,
  input  logic [31:0]           c,
  input  logic                  c_from_bank,
  input  logic                  issue_bank,
  input  logic                  issue_write,
  input  logic [7:0]            issue_address,
  input  logic                  issue_diagonal,
  input  logic [3:0]            issue_targets,
  input  logic [INDEX_BITS-1:0] issue_index_a,
  input  logic [INDEX_BITS-1:0] issue_index_b,

  // bank read, pins loaded at the next edge
  input  logic                  read,
  input  logic                  read_bank,
  input  logic [7:0]            read_address,
  input  logic [3:0]            read_targets,
  input  logic [INDEX_BITS-1:0] read_index_a,
  input  logic [INDEX_BITS-1:0] read_index_b,

  // plain store, pins and data loaded at the next edge
  input  logic                  store,
  input  logic                  store_bank,
  input  logic [7:0]            store_address,
  input  logic [31:0]           store_data,
  input  logic                  store_diagonal,

  // results and captured words towards the register files
  output logic                  bus_valid,
  output logic [3:0]            bus_targets,
  output logic [INDEX_BITS-1:0] bus_index_a,
  output logic [INDEX_BITS-1:0] bus_index_b,
  output logic [31:0]           bus_data,

  output logic [31:0]           bank_a_data,
  output logic [31:0]           bank_b_data,
  output logic                  bank_write,
  output logic                  saturated,
  output logic                  diagonal_low
);

  // Timing of one read-modify-write, with the operands taken at edge u:
  // bank pins at u+1, read at u+2, read data registered at u+3 beside the
  // product, four stages to the write-back register at u+7, written at u+8.
  // Target bits are P, K, next column A and next column B register files.

  localparam int META_BITS = 1 + 1 + 8 + 1 + 4 + 2 * INDEX_BITS;
  localparam int WB_STAGE = 7;

  // --------------------------------------------------------------------------
  // Addend delay and bank data select
  // --------------------------------------------------------------------------
  logic [31:0] c_delay [4];
  logic [3:0]  bank_select_delay;
  logic [3:0]  from_bank_delay;
  logic [31:0] addend;

  always_ff @(posedge clk) begin
    c_delay[0] <= c;
    c_delay[1] <= c_delay[0];
    c_delay[2] <= c_delay[1];
    c_delay[3] <= c_delay[2];
    bank_select_delay <= {bank_select_delay[2:0], issue_bank};
    from_bank_delay <= {from_bank_delay[2:0], c_from_bank};
  end

  // --------------------------------------------------------------------------
  // Bank read data, registered at the pins
  // --------------------------------------------------------------------------
  logic [31:0] sram_a_data;
  logic [31:0] sram_b_data;
  logic [31:0] read_a;
  logic [31:0] read_b;

  always_ff @(posedge clk) begin
    read_a <= sram_a_data;
    read_b <= sram_b_data;
  end

  assign addend = from_bank_delay[3] ? (bank_select_delay[3] ? read_b : read_a) : c_delay[3];
  assign bank_a_data = read_a;
  assign bank_b_data = read_b;

  // --------------------------------------------------------------------------
  // Fused multiply-add and write-back register
  // --------------------------------------------------------------------------
  logic [31:0] result;
  logic        result_valid;
  logic        result_saturated;

  vtd_fp_fma u_fma (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .a            (a),
    .b            (b),
    .c            (addend),
    .store        (store),
    .store_data   (store_data),
    .result       (result),
    .result_valid (result_valid),
    .saturated    (result_saturated)
  );

  // --------------------------------------------------------------------------
  // Operation tags down to the write-back stage
  // --------------------------------------------------------------------------
  logic [WB_STAGE-1:0]            meta_valid;
  logic [META_BITS-1:0]           meta [WB_STAGE];
  logic [META_BITS-1:0]           meta_in;
  logic                           late_write;
  logic                           late_bank;
  logic [7:0]                     late_address;
  logic                           late_diagonal;
  logic [3:0]                     late_targets;
  logic [INDEX_BITS-1:0]          late_index_a;
  logic [INDEX_BITS-1:0]          late_index_b;

  assign meta_in = {issue_write, issue_bank, issue_address, issue_diagonal, issue_targets,
                    issue_index_a, issue_index_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[WB_STAGE-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    meta[0] <= meta_in;
    for (int s = 1; s < WB_STAGE; s++) begin
      meta[s] <= meta[s-1];
    end
  end

  assign {late_write, late_bank, late_address, late_diagonal, late_targets,
          late_index_a, late_index_b} = meta[WB_STAGE-1];

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------
  logic       write_now;
  logic       write_bank;
  logic [7:0] write_address;
  logic       pin_enable_a;
  logic       pin_enable_b;
  logic       pin_write_a;
  logic       pin_write_b;
  logic [7:0] pin_address_a;
  logic [7:0] pin_address_b;

  assign write_now = (meta_valid[WB_STAGE-1] & late_write) | store;
  assign write_bank = store ? store_bank : late_bank;
  assign write_address = store ? store_address : late_address;

  // The enables take the synchronized reset on a clock edge, so the pins
  // never change between edges.
  always_ff @(posedge clk) begin
    pin_enable_a <= rst_n & ((write_now & !write_bank) | (read & !read_bank));
    pin_enable_b <= rst_n & ((write_now & write_bank) | (read & read_bank));
  end

  always_ff @(posedge clk) begin
    pin_write_a <= write_now & !write_bank;
    pin_write_b <= write_now & write_bank;
    pin_address_a <= (write_now & !write_bank) ? write_address : read_address;
    pin_address_b <= (write_now & write_bank) ? write_address : read_address;
  end

  vtd_sram u_bank_a (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_enable   (pin_enable_a),
    .write_enable (pin_write_a),
    .address      (pin_address_a),
    .write_data   (result),
    .read_data    (sram_a_data)
  );

  vtd_sram u_bank_b (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_enable   (pin_enable_b),
    .write_enable (pin_write_b),
    .address      (pin_address_b),
    .write_data   (result),
    .read_data    (sram_b_data)
  );

  // --------------------------------------------------------------------------
  // Write-back tags beside the result register
  // --------------------------------------------------------------------------
  logic                  wb_result;
  logic                  wb_write;
  logic                  wb_diagonal;
  logic [3:0]            wb_targets;
  logic [INDEX_BITS-1:0] wb_index_a;
  logic [INDEX_BITS-1:0] wb_index_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_result <= 1'b0;
      wb_write <= 1'b0;
    end else begin
      wb_result <= meta_valid[WB_STAGE-1] & (late_targets != 4'd0);
      wb_write <= write_now;
    end
  end

  // the diagonal flag rides with every entry into the write-back stage
  always_ff @(posedge clk) begin
    wb_diagonal <= store ? store_diagonal : (meta_valid[WB_STAGE-1] & late_diagonal);
    wb_targets <= late_targets;
    wb_index_a <= late_index_a;
    wb_index_b <= late_index_b;
  end

  // --------------------------------------------------------------------------
  // Captured reads
  // --------------------------------------------------------------------------
  logic [2:0]            capture_valid;
  logic [2:0]            capture_bank;
  logic [3:0]            capture_targets [3];
  logic [INDEX_BITS-1:0] capture_index_a [3];
  logic [INDEX_BITS-1:0] capture_index_b [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= {capture_valid[1:0], read & (read_targets != 4'd0)};
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= {capture_bank[1:0], read_bank};
    capture_targets[0] <= read_targets;
    capture_index_a[0] <= read_index_a;
    capture_index_b[0] <= read_index_b;
    for (int s = 1; s < 3; s++) begin
      capture_targets[s] <= capture_targets[s-1];
      capture_index_a[s] <= capture_index_a[s-1];
      capture_index_b[s] <= capture_index_b[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Bus towards the register files
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= wb_result | capture_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid[2]) begin
      bus_data <= capture_bank[2] ? read_b : read_a;
      bus_targets <= capture_targets[2];
      bus_index_a <= capture_index_a[2];
      bus_index_b <= capture_index_b[2];
    end else begin
      bus_data <= result;
      bus_targets <= wb_targets;
      bus_index_a <= wb_index_a;
      bus_index_b <= wb_index_b;
    end
  end

  // --------------------------------------------------------------------------
  // Status pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
      diagonal_low <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      saturated <= result_valid & result_saturated;
      diagonal_low <= wb_write & wb_diagonal & (result[31] | (result[30:0] == 31'd0));
      bank_write <= write_now;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A single-port bank is never read and written in one cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(write_now && read && (write_bank == read_bank)))
    else $error("lane bank read and written in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(store && meta_valid[WB_STAGE-1] && late_write))
    else $error("lane store meets a read-modify-write");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(wb_result && capture_valid[2]))
    else $error("lane result and captured read meet on the bus");

endmodule
