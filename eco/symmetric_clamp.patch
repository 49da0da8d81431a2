diff --git a/model/README.rst b/model/README.rst
index d2799a5..17de2a9 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -11,7 +11,8 @@ What the model covers
 * Every arithmetic step as a pure function on integers (Python ints or int64
   arrays): pilot removal with the clamp at 255, the frequency pass with its
   band-edge sets, the time pass with start fill, the interpolation ramp and the
-  derotation, each rounded half up.
+  derotation, each rounded half up, and the output clamp to [-127, 127], which
+  bypass symbols pass too.
 * ``Core``, the core clock domain driven one rising edge at a time. It follows
   the stream states (idle, active, drain), missing and misplaced frames, the
   final pass after a stream ends, bypass per epoch, the apply points of a
@@ -155,9 +156,11 @@ Cases
      - 3,211
      - missing frame, frame one cycle late, misplaced frames, FRAME_ERRORS
    * - pilots
-     - 3,792
+     - 6,712
      - all four pilot values, clipped pilots, noise-free 16QAM at 0, 90, 180,
-       270 and 30 degrees, bypass
+       270 and 30 degrees, bypass, bypass symbols at -128, -127, 127, -126,
+       -124, -120, -112, -96, -64 and 0, and derotated components at 125 to
+       128, -125 to -129 and beyond both clamps in every subband
    * - config
      - 4,258
      - every register at reset and written back, commits idle, in traffic and in
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 6043dae..ac10372 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -15,8 +15,8 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 from pnc_model import (  # noqa: E402
     CLEAR_EDGES, CLEAR_MASK, COMMIT, CONTROL, COUNTER_ADDRESSES, COUNTER_CLEAR, DEROTATION_SHIFT,
-    DRAIN_CYCLES, EPOCH_CYCLES, FRAME, FRAME_ERRORS, HISTORY, HISTORY_ERRORS, LATENCY_CYCLES, PARITY,
-    PARITY_ERRORS, REJECTED, REJECTED_FRAMES, RESET_FREQUENCY, STATUS, Configuration, Core,
+    DRAIN_CYCLES, EPOCH_CYCLES, FRAME, FRAME_ERRORS, HISTORY, HISTORY_ERRORS, LATENCY_CYCLES, OUTPUT_LIMIT,
+    PARITY, PARITY_ERRORS, REJECTED, REJECTED_FRAMES, RESET_FREQUENCY, STATUS, Configuration, Core,
     RegisterFile, clamp, frequency_address, frequency_pass, pack_bus, pilot_address,
     pilot_register_count, pilot_signs, remove_pilot, round_shift, time_address, time_pass,
     unpack_bus,
@@ -791,9 +791,10 @@ def build_pilots():
     scenario = Scenario("pilots", 104, 1210, 8,
                         "all four pilot values, clipped pilots at -128 and +127, noise-free "
                         "constant phase at 0, 90, 180, 270 and 30 degrees, bypass at 30 degrees, "
-                        "then pilots of amplitude 65 at the same phases with data symbols whose "
-                        "rounded derotated components reach 125 to 127, -127, -128 and both clamps "
-                        "in every subband")
+                        "then bypass symbols at -128, -127, 127, -126, -124, -120, -112, -96, -64 and 0, "
+                        "and pilots of amplitude 65 at "
+                        "the same phases with data symbols whose rounded derotated components reach "
+                        "125 to 128, -125 to -129 and beyond both clamps in every subband")
     subbands = scenario.subbands
     ready = boot(scenario)
     first = Configuration(pilot=cycling_pattern(subbands))
@@ -827,18 +828,29 @@ def build_pilots():
         sender = Sender(scenario.rng, subbands, configuration.pilot, constant_phase(angle))
         scenario.send(length, sender, grid=begin)
 
+    # bypass symbols at -128, -127, 127 and the values of the ECO's edit on both components
+    streams = []
+    configuration = Configuration(1, cycling_pattern(subbands, 2))
+    stop = scenario.now
+    scenario.write_configuration(scenario.free_edge(), configuration)
+    action = scenario.commit(max(stop + 215, scenario.free_edge()))
+    begin = scenario.commit_window(action)[1] + COMMIT_MARGIN + 4
+    scenario.idle_until(begin)
+    sender = BypassClampSender(scenario.rng, configuration, subbands)
+    scenario.send(3 * EPOCH_CYCLES, sender, grid=begin)
+    streams.append((begin, scenario.now, None, True))
+
     # clamp edges: pilots of amplitude 65 at 0, 90, 180, 270 and 30 degrees
-    configuration = Configuration(pilot=cycling_pattern(subbands, 2))
+    configuration = Configuration(pilot=configuration.pilot)
     stop = scenario.now
     scenario.write_configuration(scenario.free_edge(), configuration)
     action = scenario.commit(max(stop + 215, scenario.free_edge()))
     begin = scenario.commit_window(action)[1] + COMMIT_MARGIN + 4
-    streams = []
     for angle in (0.0, np.pi / 2, np.pi, 1.5 * np.pi, np.pi / 6):
         scenario.idle_until(begin)
         sender = ClampSender(scenario.rng, configuration, subbands, angle)
         scenario.send(4 * EPOCH_CYCLES, sender, grid=begin)
-        streams.append((begin, scenario.now, sender.phasor))
+        streams.append((begin, scenario.now, sender.phasor, False))
         begin = scenario.now + DRAIN_CYCLES + 7
     scenario.idle(10)
     scenario.read(scenario.now, FRAME_ERRORS)
@@ -1755,11 +1767,18 @@ def build_n10_workload():
 # CLAMP EDGES
 # Target ranges of the rounded derotated value before the clamp, and the
 # fewest hits of each reported range that every subband and component must see.
+# A bypass symbol reaches the clamp as it is.
 CLAMP_TARGETS = ((125, 125), (126, 126), (127, 127), (128, 128), (129, 1 << 20),
-                 (-127, -127), (-128, -128), (-129, -129), (-(1 << 20), -130))
-CLAMP_REPORT = (("125", 125, 125), ("126", 126, 126), ("127", 127, 127),
-                ("clamped high", 128, 1 << 20), ("-127", -127, -127), ("-128", -128, -128),
-                ("clamped low", -(1 << 20), -129))
+                 (-125, -125), (-126, -126), (-127, -127), (-128, -128), (-129, -129), (-(1 << 20), -130))
+CLAMP_REPORT = (("125", 125, 125), ("126", 126, 126), ("127", 127, 127), ("128", 128, 128),
+                ("above 128", 129, 1 << 20), ("-125", -125, -125), ("-126", -126, -126),
+                ("-127", -127, -127), ("-128", -128, -128), ("-129", -129, -129),
+                ("below -129", -(1 << 20), -130))
+# In bypass the stage-204 register also takes each value that differs from
+# -128 in one of bits 1 to 6 or in the sign, where a miswired input of the
+# layout ECO's bit-0 edit shows.
+BYPASS_LEVELS = (-128, -127, 127, -126, -124, -120, -112, -96, -64, 0)
+BYPASS_REPORT = tuple((str(level), level, level) for level in BYPASS_LEVELS)
 CLAMP_MINIMUM = 10
 CLAMP_AMPLITUDE = 65
 
@@ -1823,15 +1842,53 @@ class ClampSender:
         return pack_bus(symbol_i, symbol_q)
 
 
+class BypassClampSender:
+    """Pilots of amplitude 64, and data components that cycle through the bypass levels and any other value."""
+
+    def __init__(self, rng, configuration, subbands):
+        self.rng = rng
+        a, b = pilot_signs(configuration.pilot, subbands)
+        self.pilot_i = 64 * a
+        self.pilot_q = 64 * b
+
+    def symbol(self, edge, pilot, values=None):
+        if pilot:
+            return pack_bus(self.pilot_i, self.pilot_q)
+        subband = np.arange(len(self.pilot_i))
+        # the last slot of the cycle takes a random value
+        levels = np.array(BYPASS_LEVELS + (0,))
+        symbols = []
+        for step in (edge + subband, edge + 2 * subband + 1):
+            slot = step % len(levels)
+            other = self.rng.integers(-128, 128, len(subband))
+            symbols.append(np.where(slot == len(levels) - 1, other, levels[slot]))
+        return pack_bus(*symbols)
+
+
+def range_counts(report, values):
+    return np.array([(values >= low) & (values <= high) for _, low, high in report], dtype=np.int64)
+
+
+def short_ranges(report, counts):
+    return [name for (name, _, _), number in zip(report, counts.min(axis=(1, 2))) if number < CLAMP_MINIMUM]
+
+
+def count_ranges(report, counts):
+    return ", ".join(f"{name} {low}..{high}" for (name, _, _), low, high
+                     in zip(report, counts.min(axis=(1, 2)), counts.max(axis=(1, 2))))
+
+
 def clamp_edge_audit(scenario, streams, expected):
-    """Counts of derotated values at the clamp edges per subband and component, from the first clamp stream on.
+    """Counts of values at the clamp edges per subband and component, from the first clamp stream on.
 
-    The phasor of each stream is derived here from the model's steps, and every
-    output is checked against the clamp of the value derived from it, so that
-    the counts rest on the expected output itself.
+    The phasor of each derotated stream is derived here from the model's
+    steps, and every output is checked against the clamp of the value derived
+    from it, so that the counts rest on the expected output itself. A bypass
+    stream's value before the clamp is its symbol.
     """
     subbands = scenario.subbands
     counts = np.zeros((len(CLAMP_REPORT), 2, subbands), dtype=np.int64)
+    bypass_counts = np.zeros((len(BYPASS_REPORT), 2, subbands), dtype=np.int64)
     checked = 0
     for edge, value in enumerate(expected):
         if value is None or not value[0]:
@@ -1839,26 +1896,28 @@ def clamp_edge_audit(scenario, streams, expected):
         source = edge - LATENCY_CYCLES
         if source < streams[0][0]:
             continue
-        phasor = next((p for first, stop, p in streams if first <= source < stop), None)
-        if phasor is None:
+        stream = next(((p, bypass) for first, stop, p, bypass in streams if first <= source < stop), None)
+        if stream is None:
             raise CaseError(f"{scenario.name}: output at edge {edge} comes from no clamp stream")
+        phasor, bypass = stream
         symbol_i, symbol_q = unpack_bus(scenario.rows[source][3], subbands)
-        rounded = rounded_derotation(symbol_i, symbol_q, *phasor)
+        rounded = (symbol_i, symbol_q) if bypass else rounded_derotation(symbol_i, symbol_q, *phasor)
         output = unpack_bus(value[2], subbands)
         for component in range(2):
-            if not np.array_equal(clamp(rounded[component], -128, 127), output[component]):
+            if not np.array_equal(clamp(rounded[component], -OUTPUT_LIMIT, OUTPUT_LIMIT), output[component]):
                 raise CaseError(f"{scenario.name}: output at edge {edge} differs from the derived derotation")
-            for index, (_, low, high) in enumerate(CLAMP_REPORT):
-                counts[index, component] += (rounded[component] >= low) & (rounded[component] <= high)
+            if bypass:
+                bypass_counts[:, component] += range_counts(BYPASS_REPORT, rounded[component])
+            else:
+                counts[:, component] += range_counts(CLAMP_REPORT, rounded[component])
         checked += 1
-    fewest = counts.min(axis=(1, 2))
-    if fewest.min() < CLAMP_MINIMUM:
-        short = [name for (name, _, _), number in zip(CLAMP_REPORT, fewest) if number < CLAMP_MINIMUM]
+    short = short_ranges(CLAMP_REPORT, counts)
+    short += [f"bypass {name}" for name in short_ranges(BYPASS_REPORT, bypass_counts)]
+    if short:
         raise CaseError(f"{scenario.name}: fewer than {CLAMP_MINIMUM} hits of {', '.join(short)} "
                         f"in a subband and component")
-    ranges = ", ".join(f"{name} {low}..{high}" for (name, _, _), low, high
-                       in zip(CLAMP_REPORT, fewest, counts.max(axis=(1, 2))))
-    return f"{checked} outputs derived, per subband and component: {ranges}"
+    return (f"{checked} outputs derived, per subband and component: {count_ranges(CLAMP_REPORT, counts)}; "
+            f"in bypass {count_ranges(BYPASS_REPORT, bypass_counts)}")
 
 
 BUILDERS = {
diff --git a/model/pnc_model.py b/model/pnc_model.py
index e85df67..f5072d4 100644
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -19,6 +19,9 @@ CLEAR_EDGES = (3, 4)
 PHASOR_LIMIT = 255
 FILTERED_LIMIT = 1023
 POINT_LIMIT = 2047
+# Each output component saturates to [-127, 127], in bypass too, since the
+# equalizer negates it and -128 has no positive counterpart.
+OUTPUT_LIMIT = 127
 FREQUENCY_SHIFT = 6
 TIME_SHIFT = 7
 RAMP_SHIFT = 6
@@ -132,11 +135,15 @@ def interpolate(point, following, position):
 
 
 def derotate(symbol_i, symbol_q, phasor_i, phasor_q):
-    out_i = clamp(round_shift(symbol_i * phasor_i + symbol_q * phasor_q, DEROTATION_SHIFT), -128, 127)
-    out_q = clamp(round_shift(symbol_q * phasor_i - symbol_i * phasor_q, DEROTATION_SHIFT), -128, 127)
+    out_i = saturate(round_shift(symbol_i * phasor_i + symbol_q * phasor_q, DEROTATION_SHIFT), OUTPUT_LIMIT)
+    out_q = saturate(round_shift(symbol_q * phasor_i - symbol_i * phasor_q, DEROTATION_SHIFT), OUTPUT_LIMIT)
     return out_i, out_q
 
 
+def pass_through(symbol_i, symbol_q):
+    return saturate(symbol_i, OUTPUT_LIMIT), saturate(symbol_q, OUTPUT_LIMIT)
+
+
 # BUS PACKING
 
 def unpack_bus(value, subbands):
@@ -613,7 +620,7 @@ class Core:
         stream, edge, epoch, position, data, captured = record
         symbol_i, symbol_q = unpack_bus(data, self.subbands)
         if stream.bypass[epoch]:
-            out_i, out_q = symbol_i, symbol_q
+            out_i, out_q = pass_through(symbol_i, symbol_q)
         else:
             if stream.grid_count > epoch + 1:
                 phasor = interpolate(stream.points[epoch], stream.points[epoch + 1], position)
diff --git a/model/test_model.py b/model/test_model.py
index 83ac37e..c25e698 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -81,7 +81,30 @@ def test_derotation_gain_rounding_and_saturation():
     assert derotate(1, 0, 512, -512) == (1, 1)
     assert derotate(-1, 0, 512, 0) == (0, 0)
     assert derotate(127, 127, 2047, 2047) == (127, 0)
-    assert derotate(-128, 127, 2047, -2047) == (-128, -2)
+    assert derotate(-128, 127, 2047, -2047) == (-127, -2)
+
+
+# Symbol and phasor gain that round to each value around the clamp: a gain of
+# 1032 / 1024 takes 127 to 128 and -128 to -129.
+CLAMP_EDGES = (
+    (127, 1032, 128, 127),
+    (127, 1024, 127, 127),
+    (126, 1032, 127, 127),
+    (-126, 1032, -127, -127),
+    (-127, 1024, -127, -127),
+    (-128, 1024, -128, -127),
+    (-128, 1032, -129, -127),
+)
+
+
+@pytest.mark.parametrize("symbol, gain, rounded, output", CLAMP_EDGES)
+def test_derotation_clamp_is_symmetric(symbol, gain, rounded, output):
+    assert round_shift(symbol * gain, 10) == rounded
+    # each component at phase 0, then each turned onto the other
+    assert derotate(symbol, 0, gain, 0) == (output, 0)
+    assert derotate(0, symbol, gain, 0) == (0, output)
+    assert derotate(0, symbol, 0, gain) == (output, 0)
+    assert derotate(symbol, 0, 0, -gain) == (0, output)
 
 
 def test_bus_packing():
@@ -203,11 +226,11 @@ def data_symbol(rng):
     return pack_bus(rng.choice(levels, SUBBANDS), rng.choice(levels, SUBBANDS))
 
 
-def ready_core():
+def ready_core(configuration=Configuration()):
     core = Core(SUBBANDS_PER_PART)
     for _ in range(4):
         assert core.edge(0, 0, 0, 0) is None
-    core.receive(Configuration())
+    core.receive(configuration)
     assert core.edge(1, 0, 0, 0) == (0, 0, 0)
     return core
 
@@ -235,6 +258,20 @@ def test_stream_shorter_than_one_epoch():
     assert core.counters == [0, 0, 0, 0]
 
 
+def test_bypass_reads_minus_128_as_minus_127():
+    core = ready_core(Configuration(bypass=1))
+    values = np.array([-128, -127, -126, -1, 0, 1, 126, 127])
+    symbols = [pack_bus(np.roll(values, k), np.roll(values, k + 3)) for k in range(2 * 64)]
+    rows = [(1, 1, int(k % 64 == 0), data) for k, data in enumerate(symbols)]
+    outputs = run(core, rows)
+    for k, data in enumerate(symbols):
+        symbol_i, symbol_q = unpack_bus(data, SUBBANDS)
+        clamped = pack_bus(np.maximum(symbol_i, -127), np.maximum(symbol_q, -127))
+        assert outputs[208 + k] == (1, int(k % 64 == 0), clamped)
+    data = [value[2].to_bytes(2 * SUBBANDS, "little") for value in outputs[208:208 + len(symbols)]]
+    assert not any(0x80 in value for value in data)
+
+
 def test_missing_frame_reuses_previous_epoch():
     rng = np.random.default_rng(2)
     core = ready_core()
diff --git a/rtl/pnc_part_derotator.sv b/rtl/pnc_part_derotator.sv
index d3566a1..c8e4fc8 100644
--- a/rtl/pnc_part_derotator.sv
+++ b/rtl/pnc_part_derotator.sv
@@ -91,11 +91,13 @@ module pnc_part_derotator
   end
 
   // CLAMP
+  // The low bound is -127, not -128, since the equalizer negates each
+  // component. Bypass symbols pass through here too.
   function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
     if (value > ROUNDED_WIDTH'(127)) begin
       return COMPONENT_WIDTH'(127);
-    end else if (value < -ROUNDED_WIDTH'(128)) begin
-      return COMPONENT_WIDTH'(-128);
+    end else if (value < -ROUNDED_WIDTH'(127)) begin
+      return COMPONENT_WIDTH'(-127);
     end else begin
       return value[COMPONENT_WIDTH-1:0];
     end
diff --git a/tests/cases/clamp_equivalent_faults/edit_as_planned.patch b/tests/cases/clamp_equivalent_faults/edit_as_planned.patch
new file mode 100644
index 0000000..f2b660f
--- /dev/null
+++ b/tests/cases/clamp_equivalent_faults/edit_as_planned.patch
@@ -0,0 +1,30 @@
+Deliberate test bug: the clamp of release 1.5 with bit 0 set where bit 7 is one and bits 6 to 1 are zero, the layout ECO's edit, equivalent: only 0x80 changes, to 0x81.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,25 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
++  // fault: the bit-0 edit, as planned
++  function automatic logic [COMPONENT_WIDTH-1:0] eco_edit(input logic [COMPONENT_WIDTH-1:0] d);
++    return {d[7:1], d[0] | (d[7] & ~|d[6:1])};
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {eco_edit(clamp_old(in_phase_rounded)), eco_edit(clamp_old(quadrature_rounded))};
+   end
+ 
+ endmodule
diff --git a/tests/cases/clamp_equivalent_faults/low_compare_at_most_minus_127.patch b/tests/cases/clamp_equivalent_faults/low_compare_at_most_minus_127.patch
new file mode 100644
index 0000000..ce5f577
--- /dev/null
+++ b/tests/cases/clamp_equivalent_faults/low_compare_at_most_minus_127.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp takes -127 too (<=), equivalent: -127 leaves as -127 either way.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -96,7 +96,7 @@
+   function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+-    end else if (value < -ROUNDED_WIDTH'(127)) begin
++    end else if (value <= -ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(-127);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
diff --git a/tests/cases/clamp_equivalent_faults/low_compare_at_most_minus_128.patch b/tests/cases/clamp_equivalent_faults/low_compare_at_most_minus_128.patch
new file mode 100644
index 0000000..6ffe20d
--- /dev/null
+++ b/tests/cases/clamp_equivalent_faults/low_compare_at_most_minus_128.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp takes -128 and below (<= -128), equivalent: -127 leaves as -127 either way.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -96,7 +96,7 @@
+   function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+-    end else if (value < -ROUNDED_WIDTH'(127)) begin
++    end else if (value <= -ROUNDED_WIDTH'(128)) begin
+       return COMPONENT_WIDTH'(-127);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
diff --git a/tests/cases/clamp_equivalent_faults/low_compare_minus_126.patch b/tests/cases/clamp_equivalent_faults/low_compare_minus_126.patch
new file mode 100644
index 0000000..ab6f19e
--- /dev/null
+++ b/tests/cases/clamp_equivalent_faults/low_compare_minus_126.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp compares with -126, equivalent: -127 leaves as -127 either way.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -96,7 +96,7 @@
+   function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+-    end else if (value < -ROUNDED_WIDTH'(127)) begin
++    end else if (value < -ROUNDED_WIDTH'(126)) begin
+       return COMPONENT_WIDTH'(-127);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
diff --git a/tests/cases/clamp_faults/bypass_old_clamp.patch b/tests/cases/clamp_faults/bypass_old_clamp.patch
new file mode 100644
index 0000000..5c690d7
--- /dev/null
+++ b/tests/cases/clamp_faults/bypass_old_clamp.patch
@@ -0,0 +1,33 @@
+Deliberate test bug: symbols derotated by the unit phasor of bypass keep the clamp of release 1.5.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,28 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
++  logic unit_202, unit_203;
++
++  always_ff @(posedge clk) begin
++    unit_202 <= phasor_registered == {POINT_WIDTH'(1024), POINT_WIDTH'(0)};
++    unit_203 <= unit_202;
++  end
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= unit_203 ? {clamp_old(in_phase_rounded), clamp_old(quadrature_rounded)}
++                          : {clamp(in_phase_rounded), clamp(quadrature_rounded)};
+   end
+ 
+ endmodule
diff --git a/tests/cases/clamp_faults/edit_without_bit_1.patch b/tests/cases/clamp_faults/edit_without_bit_1.patch
new file mode 100644
index 0000000..ac9ccc3
--- /dev/null
+++ b/tests/cases/clamp_faults/edit_without_bit_1.patch
@@ -0,0 +1,30 @@
+Deliberate test bug: the clamp of release 1.5 with bit 0 set where bits 6 to 2 are zero and bit 7 is one, bit 1 left out, so -126 leaves as -125.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,25 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
++  // fault: the bit-0 edit, bit 1 left out
++  function automatic logic [COMPONENT_WIDTH-1:0] eco_edit(input logic [COMPONENT_WIDTH-1:0] d);
++    return {d[7:1], d[0] | (d[7] & ~|d[6:2])};
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {eco_edit(clamp_old(in_phase_rounded)), eco_edit(clamp_old(quadrature_rounded))};
+   end
+ 
+ endmodule
diff --git a/tests/cases/clamp_faults/edit_without_bit_4.patch b/tests/cases/clamp_faults/edit_without_bit_4.patch
new file mode 100644
index 0000000..35ead7b
--- /dev/null
+++ b/tests/cases/clamp_faults/edit_without_bit_4.patch
@@ -0,0 +1,30 @@
+Deliberate test bug: the clamp of release 1.5 with bit 0 set where bit 7 is one and bits 6, 5 and 3 to 1 are zero, bit 4 left out, so -112 leaves as -111.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,25 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
++  // fault: the bit-0 edit, bit 4 left out
++  function automatic logic [COMPONENT_WIDTH-1:0] eco_edit(input logic [COMPONENT_WIDTH-1:0] d);
++    return {d[7:1], d[0] | (d[7] & ~|{d[6:5], d[3:1]})};
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {eco_edit(clamp_old(in_phase_rounded)), eco_edit(clamp_old(quadrature_rounded))};
+   end
+ 
+ endmodule
diff --git a/tests/cases/clamp_faults/edit_without_sign.patch b/tests/cases/clamp_faults/edit_without_sign.patch
new file mode 100644
index 0000000..054bb75
--- /dev/null
+++ b/tests/cases/clamp_faults/edit_without_sign.patch
@@ -0,0 +1,30 @@
+Deliberate test bug: the clamp of release 1.5 with bit 0 set where bits 6 to 1 are zero, the sign left out, so 0 leaves as 1.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,25 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
++  // fault: the bit-0 edit, the sign left out
++  function automatic logic [COMPONENT_WIDTH-1:0] eco_edit(input logic [COMPONENT_WIDTH-1:0] d);
++    return {d[7:1], d[0] | ~|d[6:1]};
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {eco_edit(clamp_old(in_phase_rounded)), eco_edit(clamp_old(quadrature_rounded))};
+   end
+ 
+ endmodule
diff --git a/tests/cases/clamp_faults/in_phase_old_clamp.patch b/tests/cases/clamp_faults/in_phase_old_clamp.patch
new file mode 100644
index 0000000..7c3f555
--- /dev/null
+++ b/tests/cases/clamp_faults/in_phase_old_clamp.patch
@@ -0,0 +1,25 @@
+Deliberate test bug: I keeps the clamp of release 1.5 in every subband, Q has the new one.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,20 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {clamp_old(in_phase_rounded), clamp(quadrature_rounded)};
+   end
+ 
+ endmodule
diff --git a/tests/cases/clamp_faults/low_compare_minus_125.patch b/tests/cases/clamp_faults/low_compare_minus_125.patch
new file mode 100644
index 0000000..ac969d4
--- /dev/null
+++ b/tests/cases/clamp_faults/low_compare_minus_125.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp compares with -125, so a rounded -126 leaves as -127.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -96,7 +96,7 @@
+   function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+-    end else if (value < -ROUNDED_WIDTH'(127)) begin
++    end else if (value < -ROUNDED_WIDTH'(125)) begin
+       return COMPONENT_WIDTH'(-127);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
diff --git a/tests/cases/clamp_faults/low_compare_minus_128.patch b/tests/cases/clamp_faults/low_compare_minus_128.patch
new file mode 100644
index 0000000..1d11cd1
--- /dev/null
+++ b/tests/cases/clamp_faults/low_compare_minus_128.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp compares with -128, so a rounded -128 leaves as -128.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -96,7 +96,7 @@
+   function automatic logic [COMPONENT_WIDTH-1:0] clamp(input logic signed [ROUNDED_WIDTH-1:0] value);
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+-    end else if (value < -ROUNDED_WIDTH'(127)) begin
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
+       return COMPONENT_WIDTH'(-127);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
diff --git a/tests/cases/clamp_faults/low_return_minus_126.patch b/tests/cases/clamp_faults/low_return_minus_126.patch
new file mode 100644
index 0000000..e708dc7
--- /dev/null
+++ b/tests/cases/clamp_faults/low_return_minus_126.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp returns -126.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -97,7 +97,7 @@
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+     end else if (value < -ROUNDED_WIDTH'(127)) begin
+-      return COMPONENT_WIDTH'(-127);
++      return COMPONENT_WIDTH'(-126);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
+     end
diff --git a/tests/cases/clamp_faults/low_return_minus_128.patch b/tests/cases/clamp_faults/low_return_minus_128.patch
new file mode 100644
index 0000000..2c56f81
--- /dev/null
+++ b/tests/cases/clamp_faults/low_return_minus_128.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp returns -128, the value of release 1.5.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -97,7 +97,7 @@
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+     end else if (value < -ROUNDED_WIDTH'(127)) begin
+-      return COMPONENT_WIDTH'(-127);
++      return COMPONENT_WIDTH'(-128);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
+     end
diff --git a/tests/cases/clamp_faults/low_return_plus_127.patch b/tests/cases/clamp_faults/low_return_plus_127.patch
new file mode 100644
index 0000000..1a2e531
--- /dev/null
+++ b/tests/cases/clamp_faults/low_return_plus_127.patch
@@ -0,0 +1,12 @@
+Deliberate test bug: the lower clamp returns +127, its sign lost.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -97,7 +97,7 @@
+     if (value > ROUNDED_WIDTH'(127)) begin
+       return COMPONENT_WIDTH'(127);
+     end else if (value < -ROUNDED_WIDTH'(127)) begin
+-      return COMPONENT_WIDTH'(-127);
++      return COMPONENT_WIDTH'(127);
+     end else begin
+       return value[COMPONENT_WIDTH-1:0];
+     end
diff --git a/tests/cases/clamp_faults/part0_subband0_quadrature_old_clamp.patch b/tests/cases/clamp_faults/part0_subband0_quadrature_old_clamp.patch
new file mode 100644
index 0000000..4bec1a5
--- /dev/null
+++ b/tests/cases/clamp_faults/part0_subband0_quadrature_old_clamp.patch
@@ -0,0 +1,93 @@
+Deliberate test bug: Q of subband 0 in partition 0 keeps the clamp of release 1.5.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -1,6 +1,10 @@
+ // Derotation of one subband's symbol by the conjugate of its phasor.
+ module pnc_part_derotator
+   import pnc_pkg::*;
++#(
++  parameter bit OLD_IN_PHASE = 0,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                     clk,
+   input  logic [SYMBOL_WIDTH-1:0]  symbol,      // stage 200
+@@ -103,9 +107,21 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {OLD_IN_PHASE ? clamp_old(in_phase_rounded) : clamp(in_phase_rounded),
++                  OLD_QUADRATURE ? clamp_old(quadrature_rounded) : clamp(quadrature_rounded)};
+   end
+ 
+ endmodule
+--- a/rtl/pnc_part_slice.sv
++++ b/rtl/pnc_part_slice.sv
+@@ -1,6 +1,10 @@
+ // One subband of a partition: delay line, interpolator and derotator beside one macro.
+ module pnc_part_slice
+   import pnc_pkg::*;
++#(
++  parameter bit OLD_IN_PHASE = 0,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                     clk,
+   input  logic                     reset_n,
+@@ -42,7 +46,7 @@
+     .phasor       (phasor)
+   );
+ 
+-  pnc_part_derotator u_derotator (
++  pnc_part_derotator #(.OLD_IN_PHASE(OLD_IN_PHASE), .OLD_QUADRATURE(OLD_QUADRATURE)) u_derotator (
+     .clk       (clk),
+     .symbol    (delayed_symbol),
+     .phasor    (phasor),
+--- a/rtl/pnc_part.sv
++++ b/rtl/pnc_part.sv
+@@ -1,6 +1,10 @@
+ // Partition of the phase noise corrector: pilot extraction, delay, interpolation and derotation of N subbands.
+ module pnc_part
+   import pnc_pkg::*;
++#(
++  parameter int OLD_SUBBAND = -1,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                                   clk,
+   input  logic                                   rst_n,
+@@ -121,7 +125,8 @@
+   logic [PART_DATA_WIDTH-1:0] derotated;  // stage 204
+ 
+   for (genvar s = 0; s < N; s++) begin : g_slice
+-    pnc_part_slice u_slice (
++    pnc_part_slice #(.OLD_IN_PHASE(s == OLD_SUBBAND && !OLD_QUADRATURE),
++                     .OLD_QUADRATURE(s == OLD_SUBBAND && OLD_QUADRATURE)) u_slice (
+       .clk            (clk),
+       .reset_n        (reset_n),
+       .scan_en        (scan_en),
+--- a/rtl/pnc_top.sv
++++ b/rtl/pnc_top.sv
+@@ -177,7 +177,7 @@
+   logic [PARTITIONS-1:0]                                           srf_valid;
+   logic [PARTITIONS-1:0][PARITY_COUNT_WIDTH-1:0]                   parity_counts;
+ 
+-  pnc_part u_part0 (
++  pnc_part #(.OLD_SUBBAND(0), .OLD_QUADRATURE(1)) u_part0 (
+     .clk              (clk),
+     .rst_n            (part_reset_n[0]),
+     .din_data         (din_data[PART_DATA_WIDTH*0 +: PART_DATA_WIDTH]),
diff --git a/tests/cases/clamp_faults/part2_subband5_in_phase_old_clamp.patch b/tests/cases/clamp_faults/part2_subband5_in_phase_old_clamp.patch
new file mode 100644
index 0000000..a8a1b02
--- /dev/null
+++ b/tests/cases/clamp_faults/part2_subband5_in_phase_old_clamp.patch
@@ -0,0 +1,93 @@
+Deliberate test bug: I of subband 5 in partition 2 (subband 21) keeps the clamp of release 1.5.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -1,6 +1,10 @@
+ // Derotation of one subband's symbol by the conjugate of its phasor.
+ module pnc_part_derotator
+   import pnc_pkg::*;
++#(
++  parameter bit OLD_IN_PHASE = 0,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                     clk,
+   input  logic [SYMBOL_WIDTH-1:0]  symbol,      // stage 200
+@@ -103,9 +107,21 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {OLD_IN_PHASE ? clamp_old(in_phase_rounded) : clamp(in_phase_rounded),
++                  OLD_QUADRATURE ? clamp_old(quadrature_rounded) : clamp(quadrature_rounded)};
+   end
+ 
+ endmodule
+--- a/rtl/pnc_part_slice.sv
++++ b/rtl/pnc_part_slice.sv
+@@ -1,6 +1,10 @@
+ // One subband of a partition: delay line, interpolator and derotator beside one macro.
+ module pnc_part_slice
+   import pnc_pkg::*;
++#(
++  parameter bit OLD_IN_PHASE = 0,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                     clk,
+   input  logic                     reset_n,
+@@ -42,7 +46,7 @@
+     .phasor       (phasor)
+   );
+ 
+-  pnc_part_derotator u_derotator (
++  pnc_part_derotator #(.OLD_IN_PHASE(OLD_IN_PHASE), .OLD_QUADRATURE(OLD_QUADRATURE)) u_derotator (
+     .clk       (clk),
+     .symbol    (delayed_symbol),
+     .phasor    (phasor),
+--- a/rtl/pnc_part.sv
++++ b/rtl/pnc_part.sv
+@@ -1,6 +1,10 @@
+ // Partition of the phase noise corrector: pilot extraction, delay, interpolation and derotation of N subbands.
+ module pnc_part
+   import pnc_pkg::*;
++#(
++  parameter int OLD_SUBBAND = -1,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                                   clk,
+   input  logic                                   rst_n,
+@@ -121,7 +125,8 @@
+   logic [PART_DATA_WIDTH-1:0] derotated;  // stage 204
+ 
+   for (genvar s = 0; s < N; s++) begin : g_slice
+-    pnc_part_slice u_slice (
++    pnc_part_slice #(.OLD_IN_PHASE(s == OLD_SUBBAND && !OLD_QUADRATURE),
++                     .OLD_QUADRATURE(s == OLD_SUBBAND && OLD_QUADRATURE)) u_slice (
+       .clk            (clk),
+       .reset_n        (reset_n),
+       .scan_en        (scan_en),
+--- a/rtl/pnc_top.sv
++++ b/rtl/pnc_top.sv
+@@ -219,7 +219,7 @@
+     .scan_out         (scan_out[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS])
+   );
+ 
+-  pnc_part u_part2 (
++  pnc_part #(.OLD_SUBBAND(5), .OLD_QUADRATURE(0)) u_part2 (
+     .clk              (clk),
+     .rst_n            (part_reset_n[2]),
+     .din_data         (din_data[PART_DATA_WIDTH*2 +: PART_DATA_WIDTH]),
diff --git a/tests/cases/clamp_faults/part3_subband7_quadrature_old_clamp.patch b/tests/cases/clamp_faults/part3_subband7_quadrature_old_clamp.patch
new file mode 100644
index 0000000..bf34f12
--- /dev/null
+++ b/tests/cases/clamp_faults/part3_subband7_quadrature_old_clamp.patch
@@ -0,0 +1,93 @@
+Deliberate test bug: Q of subband 7 in partition 3 (subband 31) keeps the clamp of release 1.5.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -1,6 +1,10 @@
+ // Derotation of one subband's symbol by the conjugate of its phasor.
+ module pnc_part_derotator
+   import pnc_pkg::*;
++#(
++  parameter bit OLD_IN_PHASE = 0,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                     clk,
+   input  logic [SYMBOL_WIDTH-1:0]  symbol,      // stage 200
+@@ -103,9 +107,21 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {OLD_IN_PHASE ? clamp_old(in_phase_rounded) : clamp(in_phase_rounded),
++                  OLD_QUADRATURE ? clamp_old(quadrature_rounded) : clamp(quadrature_rounded)};
+   end
+ 
+ endmodule
+--- a/rtl/pnc_part_slice.sv
++++ b/rtl/pnc_part_slice.sv
+@@ -1,6 +1,10 @@
+ // One subband of a partition: delay line, interpolator and derotator beside one macro.
+ module pnc_part_slice
+   import pnc_pkg::*;
++#(
++  parameter bit OLD_IN_PHASE = 0,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                     clk,
+   input  logic                     reset_n,
+@@ -42,7 +46,7 @@
+     .phasor       (phasor)
+   );
+ 
+-  pnc_part_derotator u_derotator (
++  pnc_part_derotator #(.OLD_IN_PHASE(OLD_IN_PHASE), .OLD_QUADRATURE(OLD_QUADRATURE)) u_derotator (
+     .clk       (clk),
+     .symbol    (delayed_symbol),
+     .phasor    (phasor),
+--- a/rtl/pnc_part.sv
++++ b/rtl/pnc_part.sv
+@@ -1,6 +1,10 @@
+ // Partition of the phase noise corrector: pilot extraction, delay, interpolation and derotation of N subbands.
+ module pnc_part
+   import pnc_pkg::*;
++#(
++  parameter int OLD_SUBBAND = -1,
++  parameter bit OLD_QUADRATURE = 0
++)
+ (
+   input  logic                                   clk,
+   input  logic                                   rst_n,
+@@ -121,7 +125,8 @@
+   logic [PART_DATA_WIDTH-1:0] derotated;  // stage 204
+ 
+   for (genvar s = 0; s < N; s++) begin : g_slice
+-    pnc_part_slice u_slice (
++    pnc_part_slice #(.OLD_IN_PHASE(s == OLD_SUBBAND && !OLD_QUADRATURE),
++                     .OLD_QUADRATURE(s == OLD_SUBBAND && OLD_QUADRATURE)) u_slice (
+       .clk            (clk),
+       .reset_n        (reset_n),
+       .scan_en        (scan_en),
+--- a/rtl/pnc_top.sv
++++ b/rtl/pnc_top.sv
+@@ -240,7 +240,7 @@
+     .scan_out         (scan_out[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS])
+   );
+ 
+-  pnc_part u_part3 (
++  pnc_part #(.OLD_SUBBAND(7), .OLD_QUADRATURE(1)) u_part3 (
+     .clk              (clk),
+     .rst_n            (part_reset_n[3]),
+     .din_data         (din_data[PART_DATA_WIDTH*3 +: PART_DATA_WIDTH]),
diff --git a/tests/cases/clamp_faults/quadrature_old_clamp.patch b/tests/cases/clamp_faults/quadrature_old_clamp.patch
new file mode 100644
index 0000000..8564c28
--- /dev/null
+++ b/tests/cases/clamp_faults/quadrature_old_clamp.patch
@@ -0,0 +1,25 @@
+Deliberate test bug: Q keeps the clamp of release 1.5 in every subband, I has the new one.
+--- a/rtl/pnc_part_derotator.sv
++++ b/rtl/pnc_part_derotator.sv
+@@ -103,9 +103,20 @@
+     end
+   endfunction
+ 
++  // fault: the clamp of release 1.5
++  function automatic logic [COMPONENT_WIDTH-1:0] clamp_old(input logic signed [ROUNDED_WIDTH-1:0] value);
++    if (value > ROUNDED_WIDTH'(127)) begin
++      return COMPONENT_WIDTH'(127);
++    end else if (value < -ROUNDED_WIDTH'(128)) begin
++      return COMPONENT_WIDTH'(-128);
++    end else begin
++      return value[COMPONENT_WIDTH-1:0];
++    end
++  endfunction
++
+   // CLAMP AT STAGE 204
+   always_ff @(posedge clk) begin
+-    derotated <= {clamp(in_phase_rounded), clamp(quadrature_rounded)};
++    derotated <= {clamp(in_phase_rounded), clamp_old(quadrature_rounded)};
+   end
+ 
+ endmodule
