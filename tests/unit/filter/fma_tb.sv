// ============================================================================
// fma_tb.sv : vector testbench for the binary32 fused multiply-add
// ============================================================================
module fma_tb;

  logic        clk;
  logic        rst_n;
  logic        issue;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] result;
  logic        result_valid;
  logic        saturated;

  vtd_fp_fma dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .a            (a),
    .b            (b),
    .c            (c),
    .store        (1'b0),
    .store_data   (32'd0),
    .result       (result),
    .result_valid (result_valid),
    .saturated    (saturated)
  );

  localparam int MAX_VECTORS = 1 << 20;

  logic [95:0] vectors [MAX_VECTORS];
  logic [31:0] addend_delay [4];
  int          count;
  int          issued;
  int          received;
  int          out_file;
  string       vector_path;
  string       result_path;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // c is presented in the fourth cycle after its a and b are taken
  always_ff @(posedge clk) begin
    addend_delay[0] <= vectors[issued][31:0];
    addend_delay[1] <= addend_delay[0];
    addend_delay[2] <= addend_delay[1];
    addend_delay[3] <= addend_delay[2];
  end

  assign c = addend_delay[3];

  always_ff @(posedge clk) begin
    if (result_valid) begin
      $fwrite(out_file, "%08x %0d\n", result, saturated);
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors");
    if (!$value$plusargs("results=%s", result_path)) $fatal(1, "no +results");
    if (!$value$plusargs("count=%d", count)) $fatal(1, "no +count");
    $readmemh(vector_path, vectors, 0, count - 1);
    out_file = $fopen(result_path, "w");
    rst_n = 1'b0;
    issue = 1'b0;
    issued = 0;
    received = 0;
    a = '0;
    b = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    // random gaps between issues exercise the valid pipeline
    while (issued < count) begin
      @(negedge clk);
      if (($urandom % 8) != 0) begin
        issue = 1'b1;
        a = vectors[issued][95:64];
        b = vectors[issued][63:32];
        @(posedge clk);
        #1 issued = issued + 1;
      end else begin
        issue = 1'b0;
        @(posedge clk);
      end
    end
    @(negedge clk);
    issue = 1'b0;
    repeat (20) @(posedge clk);
    $fclose(out_file);
    $display("FMA vectors issued %0d, results %0d", issued, received);
    $finish;
  end

endmodule
