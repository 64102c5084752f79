diff --git a/design.json b/design.json
index 7f1eb4f..6a160be 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=reset_memory",
       "+test=reciprocal",
       "+test=test_mode",
-      "+test=saturation"
+      "+test=saturation",
+      "+test=floor"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/cells/sg13g2_tiehi.sv b/tb/cells/sg13g2_tiehi.sv
new file mode 100644
index 0000000..17b5d7f
--- /dev/null
+++ b/tb/cells/sg13g2_tiehi.sv
@@ -0,0 +1,10 @@
+// ============================================================================
+// sg13g2_tiehi.sv : tie cell model for standalone simulation
+// ============================================================================
+module sg13g2_tiehi (
+  output logic L_HI
+);
+
+  assign L_HI = 1'b1;
+
+endmodule
diff --git a/tb/cells/sg13g2_tielo.sv b/tb/cells/sg13g2_tielo.sv
new file mode 100644
index 0000000..e8b6987
--- /dev/null
+++ b/tb/cells/sg13g2_tielo.sv
@@ -0,0 +1,10 @@
+// ============================================================================
+// sg13g2_tielo.sv : tie cell model for standalone simulation
+// ============================================================================
+module sg13g2_tielo (
+  output logic L_LO
+);
+
+  assign L_LO = 1'b0;
+
+endmodule
diff --git a/tests/cases/floor.program.hex b/tests/cases/floor.program.hex
new file mode 100644
index 0000000..874e2c3
--- /dev/null
+++ b/tests/cases/floor.program.hex
@@ -0,0 +1,735 @@
+// Made by tests/gen_cases.py from the reference model: program of run floor
+56544450
+00000005
+0001b260
+00000000
+00000001
+0000001c
+00004e20
+00000008
+00000014
+00000000
+00000010
+bc35b28f
+47181304
+00000000
+bcc72b2e
+c59ba68c
+00000000
+bdb17429
+c697d172
+00000000
+bd820ea1
+c69895fa
+00000000
+3dd94c59
+c6da1a21
+00000000
+00000000
+00000008
+00000014
+00000030
+00000015
+00000000
+00000000
+00000000
+35000000
+00000000
+00000000
+35000000
+00000000
+35000000
+80000000
+3e800000
+45f23000
+3f000000
+344a8b02
+41ddacfd
+4851b717
+468b0129
+0f5c28f6
+0512091e
+86d6e153
+00000026
+00000008
+00000014
+00000050
+00000005
+ff7fffff
+ff7fffff
+ff7fffff
+ff7fffff
+ff7fffff
+00000008
+00000014
+00000060
+00000005
+ff7fffff
+ff7fffff
+ff7fffff
+ff7fffff
+ff7fffff
+00000008
+00000014
+00000070
+00000005
+000004df
+0000046f
+00000437
+0000041b
+000005a4
+00000008
+00000014
+00000080
+00000005
+00000000
+00000000
+00000000
+00000000
+00000000
+00000008
+00000014
+00000090
+00000005
+00000000
+00000000
+00000000
+00000000
+00000000
+00000008
+00000014
+000000a0
+00000005
+47181304
+c59ba68c
+c697d172
+c69895fa
+c6da1a21
+00000008
+00000014
+000000b0
+00000005
+47181304
+c59ba68c
+c697d172
+c69895fa
+c6da1a21
+00000008
+00000010
+00000000
+00000022
+3620000c
+00000000
+00000000
+00000000
+34fffffe
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35000002
+00000008
+00000011
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35000000
+00000000
+36200004
+00000000
+00000000
+00000000
+00000000
+36200000
+00000000
+00000000
+00000008
+00000012
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+36200000
+00000000
+00000000
+34fffffe
+00000000
+00000000
+00000000
+00000000
+00000000
+35000000
+35200000
+00000000
+00000000
+00000000
+00000008
+00000013
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35000000
+00000000
+00000000
+36200004
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+34e00000
+35800000
+00000006
+00000028
+00000001
+00000010
+00000002
+00000005
+00000010
+00000002
+00000000
+00000fa0
+00000001
+00000010
+00000001
+00000002
+00000010
+ffffffff
+00000001
+00000007
+000077ec
+00000006
+0000c800
+00000005
+00000014
+00000001
+00000000
+00004e20
+0000000f
+00000005
+00000fa0
+00000013
+0000c738
+00000000
+00000002
+00000014
+ffffffff
+00001464
+00000002
+00000044
+ffffffff
+00000000
+00000002
+00000020
+ffffffff
+00000002
+00000002
+0000003c
+ffffffff
+00000000
+00000009
+00000010
+00000000
+00000022
+3640000c
+00000000
+00000000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800001
+00000009
+00000011
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+00000000
+36400004
+00000000
+00000000
+00000000
+00000000
+36400000
+00000000
+00000000
+00000009
+00000012
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+36400000
+00000000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+35900000
+00000000
+00000000
+00000000
+00000009
+00000013
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+00000000
+00000000
+36400004
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+35800000
+00000002
+00000014
+ffffffff
+00001464
+00000001
+00000018
+0000003e
+00000002
+00000014
+ffffffff
+00001420
+00000008
+00000014
+00000050
+00000005
+35b3332e
+35b33333
+35b33333
+35b33333
+35b33333
+00000008
+00000014
+00000060
+00000005
+ff7fffff
+ff7fffff
+b5a00000
+3f800000
+ff7fffff
+00000008
+00000011
+00000011
+00000001
+bf800000
+00000008
+00000011
+00000018
+00000001
+b5000000
+00000008
+00000012
+0000001d
+00000001
+ffc00000
+00000008
+00000013
+00000021
+00000001
+80000000
+00000007
+00011490
+00000006
+00011620
+00000005
+00000014
+00000001
+00000000
+00004e20
+0000000f
+0000000a
+00000fa0
+00000013
+00011558
+00000005
+00000002
+00000014
+ffffffff
+00001476
+00000002
+00000044
+ffffffff
+00000000
+00000002
+00000020
+ffffffff
+00000003
+00000002
+0000003c
+ffffffff
+00000000
+00000001
+00000010
+00000000
+00000009
+00000010
+00000000
+00000022
+35800000
+00000000
+00000000
+00000000
+35c00000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35c00000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+ab7fffe0
+00000000
+00000000
+35c00001
+00000009
+00000011
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+00000000
+2b999987
+35800000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+35800001
+00000000
+00000000
+00000009
+00000012
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35800001
+00000000
+00000000
+35800000
+00000000
+b5999990
+00000000
+00000000
+00000000
+35800000
+35d00000
+00000000
+00000000
+00000000
+00000009
+00000013
+00000000
+00000022
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35c00000
+00000000
+00000000
+35800000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+35c00000
+35800000
+00000009
+00000014
+00000000
+00000010
+bb8981c6
+47181304
+00000000
+3a0cbda2
+c59ba68c
+00000000
+3b09468a
+c697d172
+00000000
+3b09f834
+c69895fa
+00000000
+3b4535c2
+c6da1a21
+00000000
+00000000
+00000002
+00000014
+ffffffff
+00001476
+00000007
+000162b0
+00000006
+00016382
+00000010
+00000002
+00000064
+00000000
diff --git a/tests/cases/floor.s0.beats.hex b/tests/cases/floor.s0.beats.hex
new file mode 100644
index 0000000..8f53ffb
--- /dev/null
+++ b/tests/cases/floor.s0.beats.hex
@@ -0,0 +1,12 @@
+// Made by tests/gen_cases.py from the reference model: measurement beats of run floor, session 0
+00000000000000000000000a
+bc532adc4718130400010060
+bc37c670c59ba68c00011060
+bd227072c697d17200012060
+bce5eef6c69895fa00013060
+3d6ede3ac6da1a2100014060
+bb8981c64718130400020020
+3a0cbda2c59ba68c00021020
+3b09468ac697d17200022000
+3b09f834c69895fa00023000
+3b4535c2c6da1a2100024020
diff --git a/tests/cases/floor.s0.samples.hex b/tests/cases/floor.s0.samples.hex
new file mode 100644
index 0000000..78127f9
--- /dev/null
+++ b/tests/cases/floor.s0.samples.hex
@@ -0,0 +1,2 @@
+// Made by tests/gen_cases.py from the reference model: samples of run floor, session 0
+00000
diff --git a/tests/cases/floor.s0.turns.hex b/tests/cases/floor.s0.turns.hex
new file mode 100644
index 0000000..736302c
--- /dev/null
+++ b/tests/cases/floor.s0.turns.hex
@@ -0,0 +1,4 @@
+// Made by tests/gen_cases.py from the reference model: turnaround words (edge, word) of run floor, session 0
+000000000000000000000002
+0001155c00000026b0206313
+0001637c00000026b0206313
diff --git a/tests/cases/fp_edges.program.hex b/tests/cases/fp_edges.program.hex
index 8b431eb..c1dc807 100644
--- a/tests/cases/fp_edges.program.hex
+++ b/tests/cases/fp_edges.program.hex
@@ -327,7 +327,7 @@ ffffffff
 00000002
 00000014
 ffffffff
-00000234
+00000070
 00000002
 00000044
 ffffffff
@@ -346,7 +346,7 @@ ffffffff
 00000002
 00000014
 ffffffff
-00000220
+00000020
 00000008
 00000012
 00000000
@@ -536,7 +536,7 @@ b6d93874
 40c2095b
 00000000
 388d2216
-292030dc
+35800000
 2d25ec58
 28ac91ff
 3ffff6a1
@@ -598,7 +598,7 @@ bb33c39f
 bc1d6658
 c5d412ba
 3bc70418
-3b834db0
+3d0dd98e
 c6a5f8b5
 00000000
 3d3d8906
@@ -614,7 +614,7 @@ c68860c8
 00000005
 bb1fd34c
 bbc724aa
-bb02eaba
+3c5a2502
 3cb04789
 3b7ebc80
 00000009
@@ -623,7 +623,7 @@ bb02eaba
 00000005
 3a8d08d8
 bb711720
-bb44c5bb
+3b987cd1
 3c22f901
 399bbee8
 00000009
diff --git a/tests/cases/fp_edges.s0.beats.hex b/tests/cases/fp_edges.s0.beats.hex
index 41101be..f3ef1fb 100644
--- a/tests/cases/fp_edges.s0.beats.hex
+++ b/tests/cases/fp_edges.s0.beats.hex
@@ -2,11 +2,11 @@
 00000000000000000000000a
 3d5f0aa046be220400020100
 bcc24702c5d412c600021100
-3ca69050c6a5f8b500022140
+3d50b800c6a5f8b500022100
 3d9d7b6dc6068ce500023100
 3c477034c68860cc00024100
 bc668be446be220300030260
 bc1d6658c5d412ba00031260
-3b834db0c6a5f8b500032260
+3d0dd98ec6a5f8b500032260
 3d3d8906c6068ce500033260
 3c6b1082c68860c800034260
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 69f77bd..9d5ec7e 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -91,6 +91,9 @@ INSIDE_RUN = 300
 FAST_EPOCH = 20000
 NOMINAL_EPOCH = 31000
 
+# covariance floor of the revision under test
+FLOOR = filter_model.COVARIANCE_FLOOR
+
 HEADER = "// Made by tests/gen_cases.py from the reference model: {}"
 
 
@@ -139,7 +142,8 @@ class Scenario:
         self.session = Session(samples, valid)
         self.session.drive = drive
         self.sessions.append(self.session)
-        self.system = system.System(samples, valid, self.channels, table, covariance, history)
+        self.system = system.System(samples, valid, self.channels, table, covariance, history,
+                                    floor=FLOOR)
         self.epoch = 0
 
     def strobe(self):
@@ -820,8 +824,8 @@ def covariance_entry(n, i, j):
 
 
 def run_fp_edges(channels):
-    """Filter off from reset, S = 0, NaN and infinity patterns, and a run
-    whose updates are all skipped."""
+    """Filter off from reset, a zero diagonal, NaN and infinity patterns, and
+    a run whose updates are all skipped."""
     oscillator = 0.0
     restart = NOMINAL_EPOCH + FAST_EPOCH
     length = restart + 3 * FAST_EPOCH + 100
@@ -831,7 +835,8 @@ def run_fp_edges(channels):
     banks = signal.initial_covariance(channels)
     n = filter_model.state_size(channels)
 
-    # channel 2 has a zero block, no range noise and R_CODE = 0, so S = 0
+    # channel 2 has a zero block, no range noise and R_CODE = 0, so S would be
+    # 0, but the floor raises the block's diagonal and S is the floor
     zero_channel = 2
     for i in range(3 * zero_channel, 3 * zero_channel + 3):
         bank, address = filter_model.entry_location(i, i, n)
@@ -856,7 +861,7 @@ def run_fp_edges(channels):
     scn.read_model("EPOCH_COUNT")
     start_tracking(scn, table, banks, load=False)
 
-    # run A: the code update of the zero channel is skipped
+    # run A: the code update of the zero channel runs on the floored entry
     scn.advance(3)
     finish_run(scn, 3, 0)
     scn.write("STATUS_CLEAR", 0x3E)
@@ -1043,7 +1048,7 @@ def aim_noise(channels, table, banks, measurements):
     and the updates before it, has an all-ones fraction."""
     n = filter_model.state_size(channels)
     osc = n - 1
-    engine = filter_model.Engine(channels, table, [list(bank) for bank in banks])
+    engine = filter_model.Engine(channels, table, [list(bank) for bank in banks], FLOOR)
     matrix = filter_model.read_covariance(engine.banks, n)
     state = table[filter_model.X_BASE:filter_model.X_BASE + n]
     engine.predict(matrix, state, 0)
@@ -1207,6 +1212,181 @@ def run_saturation(channels):
     return scn
 
 
+def recorded_run(engine, epoch, measurements, lock_counts, uplink):
+    """Runs the engine and returns each diagonal write-back as (step, i,
+    word before the floor, word stored); step is -1 for the predict and m
+    for update m."""
+    records = []
+    step = [-1]
+    write_back = engine.write_back
+    update = engine.update
+
+    def record(matrix, i, j, value):
+        stored = write_back(matrix, i, j, value)
+        if i == j:
+            records.append((step[0], i, value, stored))
+        return stored
+
+    def counted(matrix, state, measurement, *rest):
+        step[0] = measurement
+        return update(matrix, state, measurement, *rest)
+
+    engine.write_back = record
+    engine.update = counted
+    try:
+        engine.run(epoch, measurements, lock_counts, uplink)
+    finally:
+        del engine.write_back
+        del engine.update
+    return records
+
+
+def aim_code_update(engine, entry, target):
+    """(P, R) for a channel whose r row holds only its diagonal: P is loaded
+    before two predicts that each add Q00, R is its R_CODE, and the code
+    update writes `target` back to the diagonal."""
+    noise = engine.table[filter_model.Q00]
+    for offset in range(64):
+        loaded = entry + 4 * offset
+        predicted = engine.add(engine.add(loaded, noise), noise)
+        value = fp32.to_float(predicted)
+        guess = f32(value * fp32.to_float(target) / (value - fp32.to_float(target)))
+        for step in range(-64, 64):
+            candidate = guess + step
+            s = engine.add(predicted, candidate)
+            gain = engine.mul(predicted, engine.recip(s))
+            if engine.fma(fp32.neg(predicted), gain, predicted) == target:
+                return loaded, candidate
+    raise ValueError("no R writes %08x back" % target)
+
+
+def expect_floor_status(scn, floor, diagonal):
+    """Reads STATUS, after checking that the model gives FLOOR and DIAGONAL
+    as the case intends."""
+    status = scn.registers()["STATUS"]
+    if (status >> 6 & 1, status >> 4 & 1) != (int(floor), int(diagonal)):
+        raise AssertionError("STATUS %04x: FLOOR %d and DIAGONAL %d expected"
+                             % (status, floor, diagonal))
+    scn.read_status()
+
+
+def run_floor(channels):
+    """Diagonal entries written back below, at and above the floor, in both
+    lanes, by a predict whose updates are all skipped and by a sweep. The
+    first run floors positive entries only, the second negative and zero
+    ones as well, and STATUS is read after each."""
+    n = filter_model.state_size(channels)
+    osc = n - 1
+    half = FLOOR - (1 << 23)
+    negative_max = 0xFF7FFFFF
+    restart = NOMINAL_EPOCH
+    length = restart + 3 * FAST_EPOCH + 200
+    truths = signal.make_truths(channels, seed=8)
+    table = tracking_table(truths, restart, FAST_EPOCH, 0.0)
+
+    # F = I and a diagonal Q of half the floor: the predict adds Q to every
+    # diagonal entry and nothing else, so each entry is aimed on its own
+    for name in ("F01", "F02", "F12", "Q01", "Q02", "Q12"):
+        table[filter_model.TABLE_NAMES[name]] = fp32.POS_ZERO
+    for name in ("Q00", "Q11", "Q22"):
+        table[filter_model.TABLE_NAMES[name]] = half
+    table[filter_model.QOSC] = fp32.NEG_ZERO
+    table[filter_model.R_CODE:filter_model.R_CODE + channels] = [negative_max] * channels
+    table[filter_model.R_CARR:filter_model.R_CARR + channels] = [negative_max] * channels
+
+    # predict cases by state, the loads before the second run's predict, and
+    # the code update targets of the second run
+    predict_cases = {
+        1: half - 2,                  # one unit below
+        2: half,                      # at the floor
+        4: half,
+        5: half,
+        7: half - 2,
+        8: half,
+        10: half,
+        11: f32(1.25 * 2.0 ** -21),   # 1.125 FLOOR, above with the same exponent
+        13: half + 2,                 # one unit above
+        14: f32(0.875 * 2.0 ** -21),  # 0.9375 FLOOR, below with a lower exponent
+        osc: FLOOR,                   # FLOOR + -0 is the floor
+    }
+    signed_cases = {
+        5: f32(-1.0),
+        8: half | (1 << 31),          # -Q + Q is +0
+        10: 0xFFC00000,               # NaN, taken as the negative largest value
+        osc: fp32.NEG_ZERO,           # -0 + -0 is -0
+    }
+    code_targets = {0: FLOOR - 1, 1: FLOOR, 2: FLOOR + 1, 3: FLOOR, 4: FLOOR + 1}
+    engine = filter_model.Engine(channels, list(table), floor=FLOOR)
+    code_noise = {}
+    matrix = [[fp32.POS_ZERO] * n for _ in range(n)]
+    for i, word in predict_cases.items():
+        matrix[i][i] = word
+    for c, target in code_targets.items():
+        matrix[3 * c][3 * c], code_noise[c] = aim_code_update(engine, f32(2.5 * 2.0 ** -20), target)
+    banks = [[0] * filter_model.BANK_WORDS for _ in range(filter_model.COVARIANCE_BANKS)]
+    filter_model.write_covariance(banks, matrix, n)
+
+    scn = Scenario("floor", channels, length + 20000)
+    scn.start_session(*quiet_stream(length), 0)
+    scn.write("EPOCH_LEN", FAST_EPOCH)
+    start_tracking(scn, table, banks, broadcast_epoch=0)
+
+    # run A: every update is skipped, so the banks hold the predict's result
+    scn.advance(2)
+    cases = recorded_run(filter_model.Engine(channels, list(scn.before_strobe[0]),
+                                             [list(b) for b in scn.before_strobe[1]], FLOOR),
+                         2, [fp32.POS_ZERO] * (2 * channels), [0] * channels, 0)
+    finish_run(scn, 2, 0)
+    check_covariance(scn, (0, 1, 2, 3))
+    expect_floor_status(scn, floor=True, diagonal=False)
+    scn.write("STATUS_CLEAR", 0x3E)
+    expect_floor_status(scn, floor=False, diagonal=False)
+
+    # run B: aimed code updates, a carrier update that leaves a negative
+    # range-rate variance, one that leaves it large, and the others skipped
+    scn.load(BANK_TABLE, filter_model.R_CODE, [code_noise[c] for c in range(channels)])
+    carriers = [negative_max] * channels
+    carriers[2] = f32(-0.5 * 2.5 * 2.0 ** -20)
+    carriers[3] = f32(1.0)
+    scn.load(BANK_TABLE, filter_model.R_CARR, carriers)
+    for i, word in signed_cases.items():
+        bank, address = filter_model.entry_location(i, i, n)
+        scn.load(BANK_COVARIANCE + bank, address, [word])
+    scn.deadline(scn.strobe_edge(3) - 200)
+    scn.advance(3)
+    sweep = recorded_run(filter_model.Engine(channels, list(scn.before_strobe[0]),
+                                             [list(b) for b in scn.before_strobe[1]], FLOOR),
+                         3, [fp32.POS_ZERO] * (2 * channels), [0] * channels, 0)
+    finish_run(scn, 3, channels)
+    scn.write("CTRL", 0)
+    check_covariance(scn, (0, 1, 2, 3))
+    check_state(scn)
+    expect_floor_status(scn, floor=True, diagonal=True)
+    scn.deadline(scn.strobe_edge(4) - 200)
+
+    # the lanes and kinds that the two runs reach
+    lanes = set()
+    for step, i, value, stored in cases + sweep:
+        below = filter_model.below_floor(value, FLOOR)
+        kind = "below" if below else ("at" if value == FLOOR else "above")
+        lanes.add(("predict" if step < 0 else "sweep", filter_model.entry_index(i, i, n) % 2, kind))
+    missing = {(where, lane, kind) for where in ("predict", "sweep") for lane in (0, 1)
+               for kind in ("below", "at", "above")} - lanes
+    if missing:
+        raise AssertionError("floor cases not reached: %s" % sorted(missing))
+    for c, target in code_targets.items():
+        if (c * 2, 3 * c, target, max(target, FLOOR)) not in sweep:
+            raise AssertionError("code update of channel %d does not write %08x" % (c, target))
+
+    scn.advance(4)
+    end = scn.system.start + 10
+    scn.wait_edge(end)
+    scn.wait_turns(2, 100)
+    scn.session.end_edge = end
+    scn.end()
+    return scn
+
+
 # =============================================================================
 # Main
 # =============================================================================
@@ -1222,6 +1402,7 @@ RUNS = {
     "reciprocal": run_reciprocal,
     "test_mode": run_test_mode,
     "saturation": run_saturation,
+    "floor": run_floor,
 }
 
 
diff --git a/tests/unit/filter/engine_check.py b/tests/unit/filter/engine_check.py
index 4b2ba4b..e660658 100644
--- a/tests/unit/filter/engine_check.py
+++ b/tests/unit/filter/engine_check.py
@@ -21,9 +21,10 @@ from model import fp32  # noqa: E402
 SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
 RTL = ["vtd_sram.sv", "vtd_clock_gate.sv", "vtd_fp_fma.sv", "vtd_reciprocal.sv",
-       "vtd_vector_regfile.sv", "vtd_fma_lane.sv", "vtd_cov_controller.sv",
-       "vtd_filter_predict.sv", "vtd_table_controller.sv", "vtd_filter_scalar.sv",
-       "vtd_filter_sequencer.sv", "vtd_filter_engine.sv"]
+       "vtd_vector_regfile.sv", "vtd_tie_word.sv", "vtd_cov_floor.sv", "vtd_fma_lane.sv",
+       "vtd_cov_controller.sv", "vtd_filter_predict.sv", "vtd_table_controller.sv",
+       "vtd_filter_scalar.sv", "vtd_filter_sequencer.sv", "vtd_filter_engine.sv"]
+CELLS = ["sg13g2_tiehi.sv", "sg13g2_tielo.sv"]
 
 
 def f(x):
@@ -105,7 +106,7 @@ def set_entry(banks, n, i, j, value):
 # -----------------------------------------------------------------------------
 
 def model_events(channels, runs, table, banks, meas, uplink, scenario=0):
-    engine = fm.Engine(channels, list(table), [list(b) for b in banks])
+    engine = fm.Engine(channels, list(table), [list(b) for b in banks], fm.COVARIANCE_FLOOR)
     events = []
     window = []
 
@@ -143,6 +144,8 @@ def model_events(channels, runs, table, banks, meas, uplink, scenario=0):
             events.append(("SATURATED", k))
         if engine.status.diagonal:
             events.append(("DIAGONAL", k))
+        if engine.status.floor:
+            events.append(("FLOOR", k))
         if scenario == 2:
             window.append("WINDOW_READ %d 0 %08x" % (k, engine.table[0]))
             window.append("WINDOW_WRITE %d 0" % k)
@@ -176,6 +179,8 @@ def read_results(path):
                 saturated.add(int(word[1]))
             elif tag == "DIAGONAL":
                 diagonal.add(int(word[1]))
+            elif tag == "FLOOR":
+                events.append(("FLOOR", int(word[1])))
             elif tag == "OVERRUN":
                 events.append(("OVERRUN", int(word[1])))
             elif tag == "MEM":
@@ -210,6 +215,7 @@ def build(build_dir, channels):
            os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
            os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.sv")]
+    cmd += [os.path.join(ROOT, "tb", "cells", name) for name in CELLS]
     cmd += [os.path.join(ROOT, "rtl", name) for name in RTL]
     cmd.append(os.path.join(ROOT, "tests", "unit", "filter", "engine_tb.sv"))
     subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
diff --git a/tests/unit/filter/engine_tb.sv b/tests/unit/filter/engine_tb.sv
index 943a4c8..0aa9e1c 100644
--- a/tests/unit/filter/engine_tb.sv
+++ b/tests/unit/filter/engine_tb.sv
@@ -35,6 +35,9 @@ module engine_tb;
   logic        skip_kind;
   logic        set_overrun;
   logic        set_diagonal;
+  logic        floor_clear;
+  logic        floor_applied;
+  logic        floor_last;
   logic [15:0] filter_cycles;
   logic        lc_valid;
   logic [3:0]  lc_channel;
@@ -83,6 +86,8 @@ module engine_tb;
     .skip_kind         (skip_kind),
     .set_overrun       (set_overrun),
     .set_diagonal      (set_diagonal),
+    .floor_clear       (floor_clear),
+    .floor_applied     (floor_applied),
     .filter_cycles     (filter_cycles),
     .lc_valid          (lc_valid),
     .lc_channel        (lc_channel),
@@ -153,9 +158,23 @@ module engine_tb;
       if (set_overrun) begin
         $fwrite(out_file, "OVERRUN %0d\n", current_epoch);
       end
+      if (floor_applied && !floor_last) begin
+        $fwrite(out_file, "FLOOR %0d\n", current_epoch);
+      end
     end
   end
 
+  // The floor flags are cleared at each strobe, and also in every cycle in
+  // which a lane floors a write-back, so that each set meets a clear. The
+  // flag then rises once in a run that floors, and only if the set wins.
+  assign floor_clear = epoch_strobe
+                       | dut.g_lane[0].u_lane.floor_select
+                       | dut.g_lane[1].u_lane.floor_select;
+
+  always_ff @(posedge clk) begin
+    floor_last <= floor_applied;
+  end
+
   // sequencer steps, printed with +trace; banks and state at each step
   // boundary, written with +dump
   logic trace;
diff --git a/tests/unit/filter/lane_reset_check.py b/tests/unit/filter/lane_reset_check.py
new file mode 100644
index 0000000..eeeb4eb
--- /dev/null
+++ b/tests/unit/filter/lane_reset_check.py
@@ -0,0 +1,55 @@
+#!/usr/bin/env python3
+# =============================================================================
+# lane_reset_check.py : core reset against floored lane write-backs
+# =============================================================================
+"""Builds the lane reset testbench in Verilator and runs its sweep of core
+resets around floored stores and updates of both banks."""
+
+import argparse
+import os
+import subprocess
+import sys
+
+ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
+
+SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
+                        "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
+RTL = ["vtd_sram.sv", "vtd_fp_fma.sv", "vtd_tie_word.sv", "vtd_cov_floor.sv", "vtd_fma_lane.sv"]
+CELLS = ["sg13g2_tiehi.sv", "sg13g2_tielo.sv"]
+
+
+def build(build_dir):
+    obj = os.path.join(build_dir, "lane_reset_obj")
+    cmd = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal",
+           "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-DFUNCTIONAL", "--top-module", "lane_reset_tb",
+           "-Mdir", obj, "-o", "lane_reset_tb",
+           os.path.join(ROOT, "tests", "unit", "filter", "kit_waivers.vlt"),
+           os.path.join(SRAM_DIR, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
+           os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
+    cmd += [os.path.join(ROOT, "tb", "cells", name) for name in CELLS]
+    cmd += [os.path.join(ROOT, "rtl", name) for name in RTL]
+    cmd.append(os.path.join(ROOT, "tests", "unit", "filter", "lane_reset_tb.sv"))
+    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
+    return os.path.join(obj, "lane_reset_tb")
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--build", default=os.path.join(ROOT, "build", "filter"))
+    args = parser.parse_args()
+
+    os.makedirs(args.build, exist_ok=True)
+    binary = build(args.build)
+    run = subprocess.run([binary], capture_output=True, text=True)
+    sys.stdout.write(run.stdout)
+    sys.stderr.write(run.stderr)
+    lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
+    if run.returncode != 0 or not lines or not lines[-1].startswith("PASS"):
+        if not lines or not lines[-1].startswith("FAIL"):
+            print("FAIL: no verdict (exit %d)" % run.returncode)
+        return 1
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tests/unit/filter/lane_reset_tb.sv b/tests/unit/filter/lane_reset_tb.sv
new file mode 100644
index 0000000..4a52cf8
--- /dev/null
+++ b/tests/unit/filter/lane_reset_tb.sv
@@ -0,0 +1,277 @@
+// ============================================================================
+// lane_reset_tb.sv : core reset against floored lane write-backs
+// ============================================================================
+module lane_reset_tb;
+
+  localparam int INDEX_BITS = 6;
+
+  localparam logic [31:0] FLOOR = 32'h35800000;
+  localparam logic [31:0] OLD_WORD = 32'h3DCCCCCD;
+  localparam logic [31:0] ONE = 32'h3F800000;
+  localparam logic [7:0]  ADDRESS = 8'h2A;
+
+  // Reset falls after the edge that takes the operation and up to
+  // LAST_EDGE edges later, at each offset into the 10-unit clock period
+  localparam int LAST_EDGE = 9;
+  localparam int OFFSETS [3] = '{1, 5, 9};
+
+  logic                  clk;
+  logic                  rst_n;
+  logic                  issue;
+  logic [31:0]           a;
+  logic [31:0]           b;
+  logic [31:0]           c;
+  logic                  issue_bank;
+  logic                  issue_write;
+  logic [7:0]            issue_address;
+  logic                  issue_diagonal;
+  logic                  read;
+  logic                  read_bank;
+  logic [7:0]            read_address;
+  logic                  store;
+  logic                  store_bank;
+  logic [7:0]            store_address;
+  logic [31:0]           store_data;
+  logic                  store_diagonal;
+  logic                  bus_valid;
+  logic [3:0]            bus_targets;
+  logic [INDEX_BITS-1:0] bus_index_a;
+  logic [INDEX_BITS-1:0] bus_index_b;
+  logic [31:0]           bus_data;
+  logic [31:0]           bank_a_data;
+  logic [31:0]           bank_b_data;
+  logic                  bank_write;
+  logic                  saturated;
+  logic                  diagonal_low;
+  logic                  floor_applied;
+
+  vtd_fma_lane #(
+    .INDEX_BITS (INDEX_BITS)
+  ) dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .scan_en        (1'b0),
+    .issue          (issue),
+    .a              (a),
+    .b              (b),
+    .c              (c),
+    .c_from_bank    (1'b0),
+    .issue_bank     (issue_bank),
+    .issue_write    (issue_write),
+    .issue_address  (issue_address),
+    .issue_diagonal (issue_diagonal),
+    .issue_targets  (4'd0),
+    .issue_index_a  ('0),
+    .issue_index_b  ('0),
+    .read           (read),
+    .read_bank      (read_bank),
+    .read_address   (read_address),
+    .read_targets   (4'd0),
+    .read_index_a   ('0),
+    .read_index_b   ('0),
+    .store          (store),
+    .store_bank     (store_bank),
+    .store_address  (store_address),
+    .store_data     (store_data),
+    .store_diagonal (store_diagonal),
+    .bus_valid      (bus_valid),
+    .bus_targets    (bus_targets),
+    .bus_index_a    (bus_index_a),
+    .bus_index_b    (bus_index_b),
+    .bus_data       (bus_data),
+    .bank_a_data    (bank_a_data),
+    .bank_b_data    (bank_b_data),
+    .bank_write     (bank_write),
+    .saturated      (saturated),
+    .diagonal_low   (diagonal_low),
+    .floor_clear    (1'b0),
+    .floor_applied  (floor_applied)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #5 clk = ~clk;
+  end
+
+  int trials;
+  int failures;
+  int old_kept;
+  int floor_written;
+  int write_pending;
+
+  // --------------------------------------------------------------------------
+  // Lane operations, driven after a falling edge
+  // --------------------------------------------------------------------------
+  task automatic idle();
+    issue = 1'b0;
+    read = 1'b0;
+    store = 1'b0;
+    a = '0;
+    b = '0;
+    c = '0;
+    issue_bank = 1'b0;
+    issue_write = 1'b0;
+    issue_address = '0;
+    issue_diagonal = 1'b0;
+    read_bank = 1'b0;
+    read_address = '0;
+    store_bank = 1'b0;
+    store_address = '0;
+    store_data = '0;
+    store_diagonal = 1'b0;
+  endtask
+
+  task automatic reset_lane(int cycles);
+    rst_n = 1'b0;
+    repeat (cycles) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+  endtask
+
+  task automatic store_word(logic bank, logic [31:0] data, logic diagonal);
+    store = 1'b1;
+    store_bank = bank;
+    store_address = ADDRESS;
+    store_data = data;
+    store_diagonal = diagonal;
+    @(negedge clk);
+    idle();
+  endtask
+
+  // a * b + c = value, written back as a diagonal entry
+  task automatic update_word(logic bank, logic [31:0] value);
+    issue = 1'b1;
+    a = ONE;
+    b = value;
+    c = '0;
+    issue_bank = bank;
+    issue_write = 1'b1;
+    issue_address = ADDRESS;
+    issue_diagonal = 1'b1;
+    @(negedge clk);
+    idle();
+  endtask
+
+  task automatic read_word(logic bank, output logic [31:0] word);
+    read = 1'b1;
+    read_bank = bank;
+    read_address = ADDRESS;
+    @(negedge clk);
+    idle();
+    repeat (3) @(negedge clk);
+    word = bank ? bank_b_data : bank_a_data;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // One trial
+  // --------------------------------------------------------------------------
+  // The bank word is set to OLD_WORD, then a diagonal store or update of
+  // value is made. The core reset falls edge_count edges after the edge
+  // that takes it, offset units later, and is held for 16 cycles. With
+  // edge_count below 0 nothing is reset, and the word must be F with the
+  // floor flag set.
+  task automatic trial(string kind, logic bank, logic [31:0] value, int edge_count, int offset);
+    logic [31:0] word;
+    logic        pending;
+    logic        flagged;
+
+    reset_lane(4);
+    store_word(bank, OLD_WORD, 1'b0);
+    repeat (4) @(negedge clk);
+    read_word(bank, word);
+    if (word !== OLD_WORD) begin
+      $display("FAIL %s bank %0d: setup word %08x, expected %08x", kind, bank, word, OLD_WORD);
+      failures++;
+    end
+
+    pending = 1'b0;
+    fork
+      begin
+        if (kind == "store") begin
+          store_word(bank, value, 1'b1);
+        end else begin
+          update_word(bank, value);
+        end
+      end
+      begin
+        if (edge_count >= 0) begin
+          @(posedge clk);
+          repeat (edge_count) @(posedge clk);
+          #(offset);
+          pending = dut.pin_write_a | dut.pin_write_b;
+          rst_n = 1'b0;
+        end
+      end
+    join
+    repeat (LAST_EDGE + 2) @(negedge clk);
+    flagged = floor_applied;
+    if (edge_count >= 0) begin
+      repeat (16) @(negedge clk);
+      rst_n = 1'b1;
+      repeat (2) @(negedge clk);
+    end
+    read_word(bank, word);
+
+    trials++;
+    write_pending += pending;
+    if (word === OLD_WORD) begin
+      old_kept++;
+    end else if (word === FLOOR) begin
+      floor_written++;
+    end
+    if (word === value) begin
+      $display("FAIL %s bank %0d, reset %0d edges + %0d: unfloored word %08x written",
+               kind, bank, edge_count, offset, word);
+      failures++;
+    end else if (word !== OLD_WORD && word !== FLOOR) begin
+      $display("FAIL %s bank %0d, reset %0d edges + %0d: word %08x, neither old %08x nor floor %08x",
+               kind, bank, edge_count, offset, word, OLD_WORD, FLOOR);
+      failures++;
+    end
+    if (edge_count < 0 && (word !== FLOOR || !flagged)) begin
+      $display("FAIL %s bank %0d without reset: word %08x, floor flag %0d", kind, bank, word, flagged);
+      failures++;
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sweep
+  // --------------------------------------------------------------------------
+  initial begin
+    trials = 0;
+    failures = 0;
+    old_kept = 0;
+    floor_written = 0;
+    write_pending = 0;
+    idle();
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+
+    for (int o = 0; o < 3; o++) begin
+      for (int edge_count = -1; edge_count <= LAST_EDGE; edge_count++) begin
+        for (int bank = 0; bank < 2; bank++) begin
+          trial("update", 1'(bank), 32'h357EA041, edge_count, OFFSETS[o]);
+          trial("store", 1'(bank), 32'h357F3671, edge_count, OFFSETS[o]);
+          trial("update", 1'(bank), 32'hB089705F, edge_count, OFFSETS[o]);
+        end
+      end
+    end
+
+    // The sweep must see words kept and floored, and resets that meet a
+    // write already on the bank pins
+    if (old_kept == 0 || floor_written == 0 || write_pending == 0) begin
+      $display("FAIL sweep did not cover the write: %0d old, %0d floored, %0d resets at a pending write",
+               old_kept, floor_written, write_pending);
+      failures++;
+    end
+    $display("lane reset: %0d trials, %0d kept the old word, %0d wrote the floor, %0d reset at a pending write",
+             trials, old_kept, floor_written, write_pending);
+    if (failures == 0) begin
+      $display("PASS: no unfloored word reached a bank");
+    end else begin
+      $display("FAIL: %0d of %0d trials failed", failures, trials);
+    end
+    $finish;
+  end
+
+endmodule
