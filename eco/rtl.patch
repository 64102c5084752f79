diff --git a/design.json b/design.json
index 0b8f06b..7f1eb4f 100644
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/vtd_core_regs.sv",
     "rtl/vtd_correlator_bank.sv",
     "rtl/vtd_cov_controller.sv",
+    "rtl/vtd_cov_floor.sv",
     "rtl/vtd_discriminator.sv",
     "rtl/vtd_divider.sv",
     "rtl/vtd_dump_packer.sv",
@@ -33,6 +34,7 @@
     "rtl/vtd_sram.sv",
     "rtl/vtd_sync.sv",
     "rtl/vtd_table_controller.sv",
+    "rtl/vtd_tie_word.sv",
     "rtl/vtd_vector_regfile.sv",
     "rtl/potteryl_vtd.sv"
   ],
diff --git a/rtl/potteryl_vtd.sv b/rtl/potteryl_vtd.sv
index 68b21df..ac7bd2f 100644
--- a/rtl/potteryl_vtd.sv
+++ b/rtl/potteryl_vtd.sv
@@ -269,6 +269,8 @@ module potteryl_vtd #(
   logic        skip_kind;
   logic        set_overrun;
   logic        set_diagonal;
+  logic        floor_clear;
+  logic        floor_applied;
   logic [15:0] filter_cycles;
   logic        lc_valid;
   logic [3:0]  lc_channel;
@@ -317,6 +319,8 @@ module potteryl_vtd #(
     .skip_kind         (skip_kind),
     .set_overrun       (set_overrun),
     .set_diagonal      (set_diagonal),
+    .floor_clear       (floor_clear),
+    .floor_applied     (floor_applied),
     .filter_cycles     (filter_cycles),
     .rate_load         (rate_load),
     .turn_load         (turn_load),
@@ -416,6 +420,8 @@ module potteryl_vtd #(
     .skip_kind         (skip_kind),
     .set_overrun       (set_overrun),
     .set_diagonal      (set_diagonal),
+    .floor_clear       (floor_clear),
+    .floor_applied     (floor_applied),
     .filter_cycles     (filter_cycles),
     .epoch_count       (epoch_count),
     .overflow_count    (overflow_count),
diff --git a/rtl/vtd_control.sv b/rtl/vtd_control.sv
index 2b58fb4..92c3a38 100644
--- a/rtl/vtd_control.sv
+++ b/rtl/vtd_control.sv
@@ -32,6 +32,8 @@ module vtd_control #(
   input  logic                skip_kind,
   input  logic                set_overrun,
   input  logic                set_diagonal,
+  output logic                floor_clear,
+  input  logic                floor_applied,
   input  logic [15:0]         filter_cycles,
   input  logic [31:0]         epoch_count,
   input  logic [15:0]         overflow_count,
@@ -124,6 +126,8 @@ module vtd_control #(
     .skip_kind         (skip_kind),
     .set_overrun       (set_overrun),
     .set_diagonal      (set_diagonal),
+    .floor_clear       (floor_clear),
+    .floor_applied     (floor_applied),
     .filter_cycles     (filter_cycles),
     .epoch_count       (epoch_count),
     .overflow_count    (overflow_count),
diff --git a/rtl/vtd_core_regs.sv b/rtl/vtd_core_regs.sv
index 8e488e4..25348cf 100644
--- a/rtl/vtd_core_regs.sv
+++ b/rtl/vtd_core_regs.sv
@@ -33,6 +33,8 @@ module vtd_core_regs #(
   input  logic                skip_kind,
   input  logic                set_overrun,
   input  logic                set_diagonal,
+  output logic                floor_clear,
+  input  logic                floor_applied,
   input  logic [15:0]         filter_cycles,
   input  logic [31:0]         epoch_count,
   input  logic [15:0]         overflow_count,
@@ -337,12 +339,16 @@ module vtd_core_regs #(
     end
   end
 
+  // The lanes' floor flags are cleared with DIAGONAL
+  assign floor_clear = status_clear[4];
+
   // Read values
   always_comb begin
     case (access_address)
       REG_CTRL:           register_data = {30'd0, broadcast_active, filter_enable};
-      REG_STATUS:         register_data = {19'd0, last_skip_kind, last_skip_channel, 2'd0,
-                                           armed, diagonal, overrun, skipped, saturated, busy};
+      REG_STATUS:         register_data = {19'd0, last_skip_kind, last_skip_channel, 1'b0,
+                                           floor_applied, armed, diagonal, overrun, skipped,
+                                           saturated, busy};
       REG_EPOCH_LEN:      register_data = {12'd0, epoch_len};
       REG_EPOCH_COUNT:    register_data = epoch_count;
       REG_DUMP_SHIFT:     register_data = {28'd0, dump_shift};
diff --git a/rtl/vtd_cov_floor.sv b/rtl/vtd_cov_floor.sv
new file mode 100644
index 0000000..84a8452
--- /dev/null
+++ b/rtl/vtd_cov_floor.sv
@@ -0,0 +1,20 @@
+// ============================================================================
+// vtd_cov_floor.sv : covariance floor compare and select
+// ============================================================================
+module vtd_cov_floor (
+  input  logic        write,
+  input  logic        diagonal,
+  input  logic [31:0] value,
+  input  logic [7:0]  exponent,
+  output logic        select,
+  output logic [31:0] written
+);
+
+  // The floor is 2^(exponent - 127), so the sign and exponent field decide.
+  assign select = write & diagonal & (value[31] | (value[30:23] < exponent));
+
+  assign written[31] = value[31] & !select;
+  assign written[30:23] = select ? exponent : value[30:23];
+  assign written[22:0] = select ? 23'd0 : value[22:0];
+
+endmodule
diff --git a/rtl/vtd_filter_engine.sv b/rtl/vtd_filter_engine.sv
index c517921..a10c08b 100644
--- a/rtl/vtd_filter_engine.sv
+++ b/rtl/vtd_filter_engine.sv
@@ -41,6 +41,8 @@ module vtd_filter_engine #(
   output logic        skip_kind,
   output logic        set_overrun,
   output logic        set_diagonal,
+  input  logic        floor_clear,
+  output logic        floor_applied,
   output logic [15:0] filter_cycles,
   output logic        rate_load,
   output logic        turn_load,
@@ -524,6 +526,7 @@ module vtd_filter_engine #(
   logic [1:0][31:0]    bank_b_data;
   logic [1:0]          lane_saturated;
   logic [1:0]          lane_diagonal_low;
+  logic [1:0]          lane_floor_applied;
 
   vtd_cov_controller #(
     .CHANNELS   (CHANNELS),
@@ -631,10 +634,14 @@ module vtd_filter_engine #(
       .bank_b_data    (bank_b_data[L]),
       .bank_write     (lane_bank_write[L]),
       .saturated      (lane_saturated[L]),
-      .diagonal_low   (lane_diagonal_low[L])
+      .diagonal_low   (lane_diagonal_low[L]),
+      .floor_clear    (floor_clear),
+      .floor_applied  (lane_floor_applied[L])
     );
   end
 
+  assign floor_applied = |lane_floor_applied;
+
   // --------------------------------------------------------------------------
   // Memory window completion and status pulses
   // --------------------------------------------------------------------------
diff --git a/rtl/vtd_fma_lane.sv b/rtl/vtd_fma_lane.sv
index a0bd605..905ab70 100644
--- a/rtl/vtd_fma_lane.sv
+++ b/rtl/vtd_fma_lane.sv
@@ -48,7 +48,11 @@ module vtd_fma_lane #(
   output logic [31:0]           bank_b_data,
   output logic                  bank_write,
   output logic                  saturated,
-  output logic                  diagonal_low
+  output logic                  diagonal_low,
+
+  // sticky floor flag, cleared with STATUS.DIAGONAL
+  input  logic                  floor_clear,
+  output logic                  floor_applied
 );
 
   // Timing of one read-modify-write, with the operands taken at edge u:
@@ -59,6 +63,9 @@ module vtd_fma_lane #(
   localparam int META_BITS = 1 + 1 + 8 + 1 + 4 + 2 * INDEX_BITS;
   localparam int WB_STAGE = 7;
 
+  // 2^-20; its exponent comes from tie cells, its other bits are zero
+  localparam logic [31:0] FLOOR = 32'h35800000;
+
   // --------------------------------------------------------------------------
   // Addend delay and bank data select
   // --------------------------------------------------------------------------
@@ -99,6 +106,7 @@ module vtd_fma_lane #(
   logic [31:0] result;
   logic        result_valid;
   logic        result_saturated;
+  logic [31:0] written;
 
   vtd_fp_fma u_fma (
     .clk          (clk),
@@ -186,7 +194,7 @@ module vtd_fma_lane #(
     .mem_enable   (pin_enable_a),
     .write_enable (pin_write_a),
     .address      (pin_address_a),
-    .write_data   (result),
+    .write_data   (written),
     .read_data    (sram_a_data)
   );
 
@@ -196,7 +204,7 @@ module vtd_fma_lane #(
     .mem_enable   (pin_enable_b),
     .write_enable (pin_write_b),
     .address      (pin_address_b),
-    .write_data   (result),
+    .write_data   (written),
     .read_data    (sram_b_data)
   );
 
@@ -228,6 +236,32 @@ module vtd_fma_lane #(
     wb_index_b <= late_index_b;
   end
 
+  // --------------------------------------------------------------------------
+  // Covariance floor
+  // --------------------------------------------------------------------------
+  // The bank and the next PH' copy both take the floored word, while the
+  // write-back register keeps the FMA's result.
+  logic [7:0] floor_exponent;
+  logic       floor_select;
+
+  vtd_tie_word #(
+    .WIDTH (8),
+    .VALUE (FLOOR[30:23])
+  ) u_floor_ties (
+    .value (floor_exponent)
+  );
+
+  // The write flag comes from the bank pin registers, which have no reset,
+  // so a core reset between edges cannot change the write data.
+  vtd_cov_floor u_floor (
+    .write    (pin_write_a | pin_write_b),
+    .diagonal (wb_diagonal),
+    .value    (result),
+    .exponent (floor_exponent),
+    .select   (floor_select),
+    .written  (written)
+  );
+
   // --------------------------------------------------------------------------
   // Captured reads
   // --------------------------------------------------------------------------
@@ -275,7 +309,7 @@ module vtd_fma_lane #(
       bus_index_a <= capture_index_a[2];
       bus_index_b <= capture_index_b[2];
     end else begin
-      bus_data <= result;
+      bus_data <= written;
       bus_targets <= wb_targets;
       bus_index_a <= wb_index_a;
       bus_index_b <= wb_index_b;
@@ -297,6 +331,20 @@ module vtd_fma_lane #(
     end
   end
 
+  // The wb_ prefix puts this flag on the write-back clock leaves. A floored
+  // write-back wins over a clear in the same cycle, as in the STATUS register.
+  logic wb_floor_applied;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wb_floor_applied <= 1'b0;
+    end else begin
+      wb_floor_applied <= floor_select | (wb_floor_applied & ~floor_clear);
+    end
+  end
+
+  assign floor_applied = wb_floor_applied;
+
   // --------------------------------------------------------------------------
   // Checks
   // --------------------------------------------------------------------------
diff --git a/rtl/vtd_tie_word.sv b/rtl/vtd_tie_word.sv
new file mode 100644
index 0000000..ff82794
--- /dev/null
+++ b/rtl/vtd_tie_word.sv
@@ -0,0 +1,29 @@
+// ============================================================================
+// vtd_tie_word.sv : constant word with a tie cell per bit
+// ============================================================================
+// Every bit has a tie cell of its own. Bits that shared one cell would be
+// merged by synthesis, and the logic behind them would then fit one value
+// only. A new value moves the wire of each changed bit to a cell of the
+// other kind in the same word.
+module vtd_tie_word #(
+  parameter int               WIDTH = 8,
+  parameter logic [WIDTH-1:0] VALUE = '0
+) (
+  output logic [WIDTH-1:0] value
+);
+
+  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+    if (VALUE[i]) begin : g_high
+      (* keep *)
+      sg13g2_tiehi u_cell (
+        .L_HI (value[i])
+      );
+    end else begin : g_low
+      (* keep *)
+      sg13g2_tielo u_cell (
+        .L_LO (value[i])
+      );
+    end
+  end
+
+endmodule
