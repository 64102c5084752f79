diff --git a/model/filter.py b/model/filter.py
index a803f08..671798a 100644
--- a/model/filter.py
+++ b/model/filter.py
@@ -70,6 +70,31 @@ def state_size(channels):
     return 3 * channels + 1
 
 
+# -----------------------------------------------------------------------------
+# Covariance floor of the ECO revision
+# -----------------------------------------------------------------------------
+
+# 2^-20, the largest power of two at most 1/32 of the smallest diagonal entry
+# that the workload's filter reaches in steady state (4.95e-5 chip^2)
+COVARIANCE_FLOOR = 0x35800000
+
+# A floor is a power of two, because the lanes compare the exponent field
+# alone and the floor's exponent is their only wiring to tie cells.
+FLOOR_FRACTION_BITS = 0x807FFFFF
+
+
+def check_floor(floor):
+    if floor & FLOOR_FRACTION_BITS or not 0 < floor >> 23 < 0xFF:
+        raise ValueError("floor %08x is not a positive normal power of two" % floor)
+    return floor
+
+
+def below_floor(value, floor):
+    """True for a pattern with its sign bit set, or below the floor as an
+    unsigned number."""
+    return bool(value >> 31) or value < floor
+
+
 # -----------------------------------------------------------------------------
 # Covariance storage
 # -----------------------------------------------------------------------------
@@ -113,22 +138,31 @@ def new_memories():
 # Results and status
 # -----------------------------------------------------------------------------
 
+# sticky STATUS bits: bit, field and the STATUS_CLEAR bit that clears it
+# (FLOOR has no clear bit of its own and is cleared with DIAGONAL)
+STICKY_BITS = ((0x02, "saturated", 0x02),
+               (0x04, "skipped", 0x04),
+               (0x10, "diagonal", 0x10),
+               (0x40, "floor", 0x10))
+
+
 @dataclass
 class Status:
     saturated: bool = False
     skipped: bool = False
     diagonal: bool = False
+    floor: bool = False
     skip_channel: int = 0
     skip_kind: int = 0
 
-    def clear(self, mask):
-        # OVERRUN is kept by the system model
-        if mask & 0x2:
-            self.saturated = False
-        if mask & 0x4:
-            self.skipped = False
-        if mask & 0x10:
-            self.diagonal = False
+    def clear(self, mask, sets=0):
+        """STATUS_CLEAR of mask in the cycle in which hardware sets the
+        STATUS bits in sets; a set wins. OVERRUN is kept by the system model."""
+        for bit, name, clear_bit in STICKY_BITS:
+            if sets & bit:
+                setattr(self, name, True)
+            elif mask & clear_bit:
+                setattr(self, name, False)
 
 
 @dataclass
@@ -151,12 +185,16 @@ def beat_word(range_bits, rate_bits, epoch, channel, lock_count, skip_code, skip
 # -----------------------------------------------------------------------------
 
 class Engine:
-    def __init__(self, channels, table=None, banks=None):
+    """With a floor (a binary32 pattern), every diagonal entry written back
+    below it is written as the floor (ECO revision); None is the base."""
+
+    def __init__(self, channels, table=None, banks=None, floor=None):
         self.channels = channels
         self.n = state_size(channels)
         fresh_table, fresh_banks = new_memories()
         self.table = table if table is not None else fresh_table
         self.banks = banks if banks is not None else fresh_banks
+        self.floor = None if floor is None else check_floor(floor)
         self.status = Status()
 
     # arithmetic with the sticky saturation bit
@@ -182,9 +220,15 @@ class Engine:
         return result
 
     def write_back(self, matrix, i, j, value):
-        matrix[i][j] = value
-        if i == j and (value >> 31 or value == POS_ZERO):
-            self.status.diagonal = True
+        """Stores entry (i, j) and its mirror; returns the stored word."""
+        if i == j:
+            if value >> 31 or value == POS_ZERO:
+                self.status.diagonal = True
+            if self.floor is not None and below_floor(value, self.floor):
+                self.status.floor = True
+                value = self.floor
+        matrix[i][j] = matrix[j][i] = value
+        return value
 
     # -------------------------------------------------------------------------
     # Predict
@@ -220,7 +264,6 @@ class Engine:
                         if c == d:
                             value = self.add(value, noise[(i, j)])
                         self.write_back(matrix, 3 * c + i, 3 * d + j, value)
-                        matrix[3 * d + j][3 * c + i] = value
 
             column = [old[3 * c + i][osc] for i in range(3)]
             moved = [self.fma(f02, column[2], self.fma(f01, column[1], column[0])),
@@ -228,7 +271,6 @@ class Engine:
                      column[2]]
             for i in range(3):
                 self.write_back(matrix, 3 * c + i, osc, moved[i])
-                matrix[osc][3 * c + i] = moved[i]
 
         self.write_back(matrix, osc, osc, self.add(old[osc][osc], t[QOSC]))
 
@@ -281,9 +323,7 @@ class Engine:
             minus = fp32.neg(column[i])
             row = matrix[i]
             for j in range(i, n):
-                value_ij = self.fma(minus, gain[j], row[j])
-                self.write_back(matrix, i, j, value_ij)
-                matrix[j][i] = value_ij
+                self.write_back(matrix, i, j, self.fma(minus, gain[j], row[j]))
         return True
 
     # -------------------------------------------------------------------------
diff --git a/model/system.py b/model/system.py
index 7bdd316..43fac94 100644
--- a/model/system.py
+++ b/model/system.py
@@ -127,7 +127,7 @@ class System:
     epoch, end_epoch() closes its record, and strobe() moves to the next."""
 
     def __init__(self, samples, valid=None, channels=12, table=None, covariance=None,
-                 history=None, run_limit=RUN_LIMIT):
+                 history=None, run_limit=RUN_LIMIT, floor=None):
         if not 5 <= channels <= 14:
             raise ValueError("CHANNELS must lie in 5 to 14")
         self.channels = channels
@@ -140,7 +140,7 @@ class System:
         self.engine = Engine(channels,
                              list(table) if table is not None else fresh_table,
                              [list(bank) for bank in covariance] if covariance is not None
-                             else fresh_banks)
+                             else fresh_banks, floor)
         self.history = ([list(bank) for bank in history] if history is not None
                         else [[0] * 256 for _ in range(channels)])
         self.discriminator = Discriminator(channels)
@@ -237,7 +237,8 @@ class System:
             "CTRL": int(self.filter_enable),
             "STATUS": (int(status.saturated) << 1 | int(status.skipped) << 2
                        | int(self.overrun) << 3 | int(status.diagonal) << 4
-                       | int(self.armed) << 5 | status.skip_channel << 8
+                       | int(self.armed) << 5 | int(status.floor) << 6
+                       | status.skip_channel << 8
                        | status.skip_kind << 12),
             "EPOCH_LEN": self.epoch_len,
             "EPOCH_COUNT": self.epoch,
@@ -342,14 +343,15 @@ def measurement_beats(records):
 
 
 def simulate(samples, valid, epochs, events=(), channels=12, table=None, covariance=None,
-             history=None, run_limit=RUN_LIMIT):
+             history=None, run_limit=RUN_LIMIT, floor=None):
     """Run strobes 1 to `epochs`; returns the records of epochs 0 to `epochs`.
 
     samples are the 16-bit sample words from edge 0 and valid their valid
     bits (None for all valid). table, covariance (four banks) and history
     (one bank per channel) give the SRAM contents at reset, zero if None.
+    floor is the covariance floor of the ECO revision, None for the base.
     """
-    system = System(samples, valid, channels, table, covariance, history, run_limit)
+    system = System(samples, valid, channels, table, covariance, history, run_limit, floor)
     by_epoch = {}
     for event in events:
         by_epoch.setdefault(event.epoch, []).append(event)
diff --git a/model/tests/test_floor.py b/model/tests/test_floor.py
new file mode 100644
index 0000000..9161d58
--- /dev/null
+++ b/model/tests/test_floor.py
@@ -0,0 +1,310 @@
+# =============================================================================
+# test_floor.py : covariance floor of the ECO revision
+# =============================================================================
+import copy
+
+import numpy as np
+import pytest
+
+from model import filter as engine_model
+from model import fp32, signal, system
+from model.filter import COVARIANCE_FLOOR as FLOOR
+from model.filter import Engine
+
+B = fp32.from_float
+HALF = FLOOR - (1 << 23)          # FLOOR / 2
+NEG_MAX = 0xFF7FFFFF
+
+
+def identity_table(engine, noise):
+    """F = I, so the predict adds Q to each diagonal entry and nothing else."""
+    for name in ("F01", "F02", "F12", "Q01", "Q02", "Q12"):
+        engine.table[engine_model.TABLE_NAMES[name]] = fp32.POS_ZERO
+    for name in ("Q00", "Q11", "Q22", "QOSC"):
+        engine.table[engine_model.TABLE_NAMES[name]] = noise
+
+
+def diagonal_engine(values, floor=FLOOR, noise=HALF, off_diagonal=None):
+    """One channel (n = 4) with the given diagonal words."""
+    engine = Engine(1, floor=floor)
+    identity_table(engine, noise)
+    matrix = [[fp32.POS_ZERO] * 4 for _ in range(4)]
+    for i, value in enumerate(values):
+        matrix[i][i] = value
+    if off_diagonal is not None:
+        matrix[0][1] = matrix[1][0] = off_diagonal
+    engine_model.write_covariance(engine.banks, matrix, 4)
+    return engine
+
+
+def predicted(engine):
+    matrix = engine_model.read_covariance(engine.banks, engine.n)
+    engine.predict(matrix, engine.table[:engine.n], parity=0)
+    return matrix
+
+
+# -----------------------------------------------------------------------------
+# Compare
+# -----------------------------------------------------------------------------
+
+@pytest.mark.parametrize("value, below", [
+    (FLOOR - 1, True),              # one unit below
+    (FLOOR, False),                 # at the floor
+    (FLOOR + 1, False),             # above, exponent equal
+    (FLOOR + (1 << 22), False),     # above, exponent equal
+    (FLOOR - (1 << 20), True),      # below, exponent one lower
+    (fp32.POS_ZERO, True),
+    (fp32.NEG_ZERO, True),
+    (B(-1e-30), True),
+    (NEG_MAX, True),
+    (fp32.MAX_FINITE, False),
+    (0x7F800000, False),            # +infinity pattern
+    (0x7FC00000, False),            # NaN patterns follow their sign bit
+    (0xFFC00000, True),
+    (0x00000001, True),             # subnormal pattern
+])
+def test_compare_on_patterns(value, below):
+    assert engine_model.below_floor(value, FLOOR) is below
+
+
+@pytest.mark.parametrize("floor", [fp32.POS_ZERO, FLOOR | 1, FLOOR | (1 << 22), FLOOR | (1 << 31),
+                                   0x7F800000, 0x00400000])
+def test_floor_must_be_positive_normal_power_of_two(floor):
+    with pytest.raises(ValueError):
+        Engine(1, floor=floor)
+
+
+def test_revision_value():
+    assert FLOOR == B(2.0 ** -20)
+    assert Engine(1, floor=FLOOR).floor == FLOOR
+
+
+# -----------------------------------------------------------------------------
+# Predict
+# -----------------------------------------------------------------------------
+
+def test_predict_below_at_above():
+    # add(P, FLOOR / 2) lands one unit below, at and one unit above the floor
+    values = [HALF - 2, HALF, HALF + 2, B(1.0)]
+    engine = diagonal_engine(values)
+    matrix = predicted(engine)
+    assert [matrix[i][i] for i in range(4)] == [FLOOR, FLOOR, FLOOR + 1, B(1.0 + 2.0 ** -21)]
+    assert engine.status.floor and not engine.status.diagonal
+
+
+def test_predict_above_only_leaves_status_clear():
+    engine = diagonal_engine([HALF, HALF + 2, B(2.0), B(3.0)])
+    predicted(engine)
+    assert not engine.status.floor and not engine.status.diagonal
+
+
+def test_predict_negative_and_zeros():
+    # -1 + Q is negative, -Q + Q is +0, and -0 + -0 is -0
+    engine = diagonal_engine([B(-1.0), HALF | (1 << 31), fp32.NEG_ZERO, fp32.NEG_ZERO],
+                             noise=fp32.NEG_ZERO)
+    engine.table[engine_model.Q00] = HALF
+    engine.table[engine_model.Q11] = HALF
+    matrix = predicted(engine)
+    assert [matrix[i][i] for i in range(4)] == [FLOOR] * 4
+
+
+def test_predict_special_patterns():
+    # a NaN operand is taken as the largest finite value of its sign
+    engine = diagonal_engine([0x7FC00000, 0xFFC00000, fp32.MAX_FINITE, NEG_MAX])
+    matrix = predicted(engine)
+    assert [matrix[i][i] for i in range(4)] == [fp32.MAX_FINITE, FLOOR, fp32.MAX_FINITE, FLOOR]
+    assert engine.status.saturated and engine.status.floor and engine.status.diagonal
+
+
+def test_off_diagonal_never_floored():
+    tiny = B(1e-12)
+    for word in (tiny, B(-1.0), fp32.POS_ZERO):
+        engine = diagonal_engine([B(1.0)] * 4, off_diagonal=word)
+        matrix = predicted(engine)
+        assert matrix[0][1] == matrix[1][0] == word
+        assert not engine.status.floor and not engine.status.diagonal
+
+
+def test_base_revision_unchanged():
+    values = [HALF - 2, B(-1.0), HALF | (1 << 31), B(1.0)]
+    engine = diagonal_engine(values, floor=None)
+    matrix = predicted(engine)
+    assert [matrix[i][i] for i in range(4)] == [FLOOR - 1, B(-1.0 + 2.0 ** -21), fp32.POS_ZERO,
+                                                B(1.0 + 2.0 ** -21)]
+    assert engine.status.diagonal and not engine.status.floor
+
+
+def test_base_status_only_for_zero_or_negative():
+    engine = diagonal_engine([HALF - 2, B(1.0), B(1.0), B(1.0)], floor=None)
+    predicted(engine)
+    assert not engine.status.diagonal and not engine.status.floor
+
+
+# -----------------------------------------------------------------------------
+# Sweep
+# -----------------------------------------------------------------------------
+
+def code_update(engine, noise):
+    """Predict, then the code update of channel 0 with R = noise; returns the
+    covariance and whether the update ran."""
+    engine.table[engine_model.R_CODE] = noise
+    matrix = predicted(engine)
+    ran = engine.update(matrix, engine.table[:engine.n], 0, fp32.POS_ZERO, 0,
+                        engine_model.RunResult())
+    return matrix, ran
+
+
+def swept(value, noise, floor=FLOOR):
+    engine = diagonal_engine([value, B(1.0), B(1.0), B(1.0)], floor=floor, noise=fp32.POS_ZERO)
+    matrix, ran = code_update(engine, noise)
+    assert ran
+    return matrix[0][0], engine.status.floor, engine.status.diagonal
+
+
+def test_sweep_below_floored():
+    # P R / (P + R) with R = FLOOR / 4 is about FLOOR / 4
+    assert swept(B(1.0), B(2.0 ** -22)) == (FLOOR, True, False)
+    value, floored, flagged = swept(B(1.0), B(2.0 ** -22), floor=None)
+    assert 0 < fp32.to_float(value) < 2.0 ** -20 and not floored and not flagged
+
+
+def test_sweep_above_kept():
+    value, floored, flagged = swept(B(1.0), B(2.0 ** -18))
+    assert fp32.to_float(value) > 2.0 ** -20 and not floored and not flagged
+
+
+def test_sweep_negative_floored():
+    # R = -P / 2 gives S = P / 2 and P - 2 P
+    assert swept(B(1.0), B(-0.5)) == (FLOOR, True, True)
+    value, floored, flagged = swept(B(1.0), B(-0.5), floor=None)
+    assert value >> 31 and flagged and not floored
+
+
+def test_sweep_at_floor_kept():
+    # P near 3 FLOOR and R near 1.5 FLOOR give P R / (P + R) near the floor,
+    # in steps fine enough to hit it exactly and one unit either side
+    hits = {}
+    for offset in range(16):
+        entry = B(3 * 2.0 ** -20) + 8 * offset
+        for step in range(-40, 40):
+            noise = B(1.5 * 2.0 ** -20) + step
+            value, _, _ = swept(entry, noise, floor=None)
+            if value in (FLOOR - 1, FLOOR, FLOOR + 1):
+                hits.setdefault(value, (entry, noise))
+    assert set(hits) == {FLOOR - 1, FLOOR, FLOOR + 1}
+    assert swept(*hits[FLOOR - 1]) == (FLOOR, True, False)
+    assert swept(*hits[FLOOR]) == (FLOOR, False, False)
+    assert swept(*hits[FLOOR + 1]) == (FLOOR + 1, False, False)
+
+
+def test_floored_diagonal_feeds_next_update():
+    # A zero diagonal with R = 0 gives S = 0 and a skip in the base; the floor
+    # makes S = FLOOR, so the update runs on the floored entry.
+    for floor, runs in ((None, False), (FLOOR, True)):
+        engine = diagonal_engine([fp32.POS_ZERO, B(1.0), B(1.0), B(1.0)], floor=floor,
+                                 noise=fp32.POS_ZERO)
+        matrix, ran = code_update(engine, fp32.POS_ZERO)
+        assert ran is runs
+        assert engine.status.skipped is not runs
+
+
+# -----------------------------------------------------------------------------
+# Value of the revision
+# -----------------------------------------------------------------------------
+
+def test_floor_below_workload_steady_state():
+    # The covariance recursion does not depend on the measurement values, so
+    # zero discriminator values give the workload's steady state.
+    channels = 5
+    truths = signal.make_truths(channels, seed=1)
+    table = signal.initial_table(truths, 2 * signal.EPOCH_CYCLES, oscillator=3.0)
+    engine = Engine(channels, table, signal.initial_covariance(channels), floor=FLOOR)
+    working = table[engine_model.R_CARR:engine_model.R_CARR + channels]
+    table[engine_model.R_CARR:engine_model.R_CARR + channels] = [B(signal.R_CARR_FIRST)] * channels
+    smallest = []
+    write_back = engine.write_back
+
+    def record(matrix, i, j, value):
+        if i == j:
+            smallest.append(value)
+        return write_back(matrix, i, j, value)
+
+    engine.write_back = record
+    for k in range(300):
+        if k == 1:
+            table[engine_model.R_CARR:engine_model.R_CARR + channels] = working
+        del smallest[:]
+        engine.run(k + 3, [fp32.POS_ZERO] * (2 * channels), [0] * channels, 0)
+    least = fp32.to_float(min(smallest))
+    assert 4.9e-5 < least < 5.0e-5
+    assert not engine.status.floor and not engine.status.diagonal
+    # the largest power of two at most 1/32 of it
+    assert 2.0 ** -20 <= least / 32 < 2.0 ** -19
+
+
+# -----------------------------------------------------------------------------
+# STATUS.FLOOR
+# -----------------------------------------------------------------------------
+
+def floored_engine():
+    engine = diagonal_engine([HALF - 2, B(1.0), B(1.0), B(1.0)])
+    engine_model.write_covariance(engine.banks, predicted(engine), engine.n)
+    return engine
+
+
+def test_floor_bit_set_and_sticky():
+    engine = floored_engine()
+    assert engine.status.floor and not engine.status.diagonal
+    # a second predict from the floored entries floors nothing
+    engine.table[engine_model.Q00] = fp32.POS_ZERO
+    fresh = copy.deepcopy(engine)
+    fresh.status = engine_model.Status()
+    assert predicted(fresh)[0][0] == FLOOR and not fresh.status.floor
+    predicted(engine)
+    assert engine.status.floor
+
+
+@pytest.mark.parametrize("mask, kept", [(0x10, False), (0x3E, False), (0x2E, True), (0x40, True)])
+def test_floor_bit_cleared_with_diagonal(mask, kept):
+    engine = floored_engine()
+    engine.status.diagonal = True
+    engine.status.clear(mask)
+    assert engine.status.floor is kept and engine.status.diagonal is kept
+
+
+@pytest.mark.parametrize("sets, floor, diagonal", [(0x40, True, False), (0x10, False, True),
+                                                   (0x50, True, True), (0, False, False)])
+def test_set_meeting_clear(sets, floor, diagonal):
+    # a set in the cycle of the clear wins, for each bit on its own
+    engine = floored_engine()
+    engine.status.diagonal = True
+    engine.status.clear(0x10, sets)
+    assert (engine.status.floor, engine.status.diagonal) == (floor, diagonal)
+
+
+def test_status_register_floor_bit():
+    # The case of the base's STATUS test: zero diagonals P(3, 3) and P(5, 5)
+    # with zero noise, and STATUS_CLEAR of bit 4 in epoch 3. Every run writes
+    # a zero diagonal, which the floor replaces, so FLOOR follows DIAGONAL,
+    # and DIAGONAL reads as in the base.
+    channels = 5
+    n = engine_model.state_size(channels)
+    table, banks, events = signal.tracking_setup(signal.make_truths(channels), broadcast_epoch=0)
+    events += [system.write(0, "EPOCH_LEN", 1024),
+               system.load(0, system.BANK_TABLE, engine_model.F01, [fp32.POS_ZERO] * 2),
+               system.load(0, system.BANK_TABLE, engine_model.Q00, [fp32.POS_ZERO]),
+               system.load(0, system.BANK_TABLE, engine_model.Q22, [fp32.POS_ZERO]),
+               system.load(0, system.BANK_TABLE, engine_model.R_CODE + 1, [fp32.POS_ZERO]),
+               system.clear_status(3, 0x10)]
+    for i in (3, 5):
+        bank, address = engine_model.entry_location(i, i, n)
+        events.insert(7, system.load(0, system.BANK_COVARIANCE + bank, address, [fp32.POS_ZERO]))
+    samples = np.random.default_rng(9).integers(0, 1 << 16, 31000 + 6 * 1024)
+    bits = {}
+    for floor in (None, FLOOR):
+        records = system.simulate(samples, None, 6, events, channels, run_limit=0, floor=floor)
+        assert [k for k, r in enumerate(records) if r.ran] == [2, 3, 4, 5, 6]
+        status = [r.registers["STATUS"] for r in records]
+        bits[floor] = [(s >> 4) & 1 for s in status], [(s >> 6) & 1 for s in status]
+    assert bits[None] == ([0, 0, 1, 0, 1, 1, 1], [0] * 7)
+    assert bits[FLOOR] == ([0, 0, 1, 0, 1, 1, 1], [0, 0, 1, 0, 1, 1, 1])
