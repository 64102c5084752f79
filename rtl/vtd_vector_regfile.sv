// ============================================================================
// vtd_vector_regfile.sv : vector register file of the filter lanes
// ============================================================================
module vtd_vector_regfile #(
  parameter int WORDS      = 37,
  parameter int READ_PORTS = 2,
  parameter int INDEX_BITS = 6
) (
  input  logic                                   clk,
  input  logic                                   write0,
  input  logic [INDEX_BITS-1:0]                  write0_index,
  input  logic [31:0]                            write0_data,
  input  logic                                   write1,
  input  logic [INDEX_BITS-1:0]                  write1_index,
  input  logic [31:0]                            write1_data,
  input  logic                                   load_all,
  input  logic [WORDS-1:0][31:0]                 load_words,
  input  logic [READ_PORTS-1:0][INDEX_BITS-1:0]  read_index,
  output logic [READ_PORTS-1:0][31:0]            read_data,
  output logic [WORDS-1:0][31:0]                 words
);

  logic [WORDS-1:0][31:0] storage;

  // Storage
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (load_all) begin
        storage[w] <= load_words[w];
      end else if (write0 && write0_index == INDEX_BITS'(w)) begin
        storage[w] <= write0_data;
      end else if (write1 && write1_index == INDEX_BITS'(w)) begin
        storage[w] <= write1_data;
      end
    end
  end

  // Read ports; an index past the last word reads word 0
  always_comb begin
    for (int r = 0; r < READ_PORTS; r++) begin
      read_data[r] = storage[(read_index[r] < INDEX_BITS'(WORDS)) ? read_index[r] : '0];
    end
  end

  assign words = storage;

endmodule
