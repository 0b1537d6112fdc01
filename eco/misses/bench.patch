--- a/design.json
+++ b/design.json
@@ -89,7 +89,9 @@
       "+test=ddc_reset",
       "+test=overrun",
       "+test=holdoff",
-      "+test=regs"
+      "+test=regs",
+      "+test=fade_zero,fade_one,fade_max",
+      "+test=fade_write,fade_seed,fade_core_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ -x .pytest_cache a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -37,8 +37,15 @@
   comparison. The accumulator then restarts from zero.
 - Hold-off. The count-down of ``hold`` belongs to step 4. At a strobe whose
   carrier window ends with a fall of ``carrier_lock``, ``hold`` is loaded
-  with ``HOLDOFF`` and not decremented. At any other strobe a non-zero
-  ``hold`` is decremented.
+  with ``HOLDOFF[15:0]`` and not decremented. At any other strobe a non-zero
+  ``hold`` is decremented. A window below that the flag holds through is
+  not a fall.
+- Lock misses. ``LOCK_MISSES`` is read at each window end, as a register
+  write is applied between samples. A seed also comes between samples, so a
+  window that ends with the sample before a seed is judged with the count
+  before the seed, as the specification gives for a seed in the cycle of a
+  window end. ``RegisterFile(misses=False)`` gives the levels without the
+  field, in which ``HOLDOFF[19:16]`` reads 0.
 - Seeding. A peak is offered to the loop when it is reported, which in the
   model is before the next sample that arrives after the search's end. A
   seed request is taken only by a detected peak.
@@ -301,6 +308,9 @@
     "SOFT_SHIFT": 0x7,
 }
 
+# HOLDOFF[19:16] is LOCK_MISSES in the levels acq_misses and acq_eco_misses
+HOLDOFF_MISSES_MASK = 0xFFFFF
+
 RESET_VALUE = {
     "DETECT_THRESHOLD": MASK32,
     "GRID_SPAN": 32,
@@ -320,11 +330,14 @@
 
 
 class RegisterFile:
-    def __init__(self):
+    def __init__(self, misses=True):
+        self.mask = dict(FIELD_MASK)
+        if misses:
+            self.mask["HOLDOFF"] = HOLDOFF_MISSES_MASK
         self.value = {name: RESET_VALUE.get(name, 0) for name in FIELD_MASK}
 
     def write(self, name, data):
-        self.value[name] = data & FIELD_MASK[name]
+        self.value[name] = data & self.mask[name]
 
     def __getitem__(self, name):
         return self.value[name]
@@ -336,6 +349,12 @@
         word = self.value["LOOP_GAIN"]
         return word & 0x1F, (word >> 8) & 0x1F, (word >> 16) & 0x1F, (word >> 24) & 0x1F
 
+    def holdoff(self):
+        return self.value["HOLDOFF"] & 0xFFFF
+
+    def lock_misses(self):
+        return (self.value["HOLDOFF"] >> 16) & 0xF
+
 
 # ============================================================================
 # Capture
@@ -500,6 +519,8 @@
         self.win_t = 0
         self.acc_c = 0
         self.acc_t = 0
+        self.miss_c = 0
+        self.miss_t = 0
         self.carrier_lock = False
         self.timing_lock = False
         self.lock_lost = False
@@ -534,7 +555,9 @@
         self.acc_t = signed32(self.acc_t + term)
         self.win_t = (self.win_t + 1) & 0xFF
         if self.win_t == 0:
-            self.timing_lock = self.acc_t > config["timing_threshold"]
+            above = self.acc_t > config["timing_threshold"]
+            self.timing_lock, self.miss_t = lock_rule(above, self.timing_lock, self.miss_t,
+                                                      config["lock_misses"])
             self.acc_t = 0
             self.lock_events.append(("timing", self.interpolations, n, self.timing_lock))
 
@@ -559,7 +582,9 @@
         fell = False
         if self.win_c == 0:
             previous = self.carrier_lock
-            self.carrier_lock = self.acc_c > config["carrier_threshold"]
+            above = self.acc_c > config["carrier_threshold"]
+            self.carrier_lock, self.miss_c = lock_rule(above, self.carrier_lock, self.miss_c,
+                                                       config["lock_misses"])
             self.acc_c = 0
             fell = previous and not self.carrier_lock
             self.lock_events.append(("carrier", self.strobes, n, self.carrier_lock))
@@ -606,9 +631,20 @@
         self.win_t = 0
         self.acc_c = 0
         self.acc_t = 0
+        self.miss_c = 0
+        self.miss_t = 0
         self.hold = holdoff
 
 
+def lock_rule(above, lock, miss, limit):
+    """Flag and count after a window end (design specification, section 5.4)."""
+    if above:
+        return True, 0
+    if lock and miss < limit:
+        return True, miss + 1
+    return False, 0
+
+
 def loop_config(registers):
     kp, ki, kr, kt = registers.gains()
     return {
@@ -620,7 +656,8 @@
         "soft_shift": registers["SOFT_SHIFT"],
         "carrier_threshold": signed32(registers["CARRIER_LOCK_THRESHOLD"]),
         "timing_threshold": signed32(registers["TIMING_LOCK_THRESHOLD"]),
-        "holdoff": registers["HOLDOFF"],
+        "holdoff": registers.holdoff(),
+        "lock_misses": registers.lock_misses(),
     }
 
 
@@ -630,12 +667,13 @@
 class AcqModel:
     """The whole block, driven as a testbench drives it."""
 
-    def __init__(self):
+    def __init__(self, misses=True):
         self.time = 0.0
+        self.misses = misses
         self.core_reset()
 
     def core_reset(self):
-        self.registers = RegisterFile()
+        self.registers = RegisterFile(self.misses)
         self.capture = CaptureCtrl()
         self.search = SearchCtrl()
         self.loop = TrackLoop()
@@ -724,7 +762,7 @@
         if not (self.seed_request or free):
             return False
         locked = self.loop.carrier_lock
-        self.loop.seed(peak, self.registers["HOLDOFF"])
+        self.loop.seed(peak, self.registers.holdoff())
         self.seed_request = False
         self.seeds.append({"sample_index": self.smp_count,
                            "strobes": self.loop.strobes,
diff -ruN -x __pycache__ -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 # ============================================================================
 # test_model.py : tests of the reference model and case generator
 # ============================================================================
+import copy
 import filecmp
 import math
 import os
@@ -239,7 +240,8 @@
 # ============================================================================
 def quiet_config(**changes):
     config = {"kp": 0, "ki": 0, "kr": 0, "kt": 0, "qpsk": False, "soft_shift": 0,
-              "carrier_threshold": 0, "timing_threshold": 0, "holdoff": 0}
+              "carrier_threshold": 0, "timing_threshold": 0, "holdoff": 0,
+              "lock_misses": 0}
     config.update(changes)
     return config
 
@@ -290,6 +292,115 @@
 
 
 # ============================================================================
+# Lock misses
+# ============================================================================
+# A window of zeros sums to 0 on both detectors, which is above a threshold
+# of -1 and below one of 0.
+def lock_window(loop, above, lock_misses, holdoff=0):
+    config = quiet_config(carrier_threshold=-1 if above else 0, timing_threshold=-1 if above else 0,
+                          lock_misses=lock_misses, holdoff=holdoff)
+    for _ in range(256):
+        loop.detect_carrier((0, 0), config, 0)
+        loop.interpolate_and_detect_timing((0, 0), config, 0)
+
+
+def lock_state(loop):
+    return loop.carrier_lock, loop.miss_c, loop.timing_lock, loop.miss_t
+
+
+def test_lock_rule():
+    for limit in range(16):
+        for miss in range(16):
+            for lock in (False, True):
+                assert model.lock_rule(True, lock, miss, limit) == (True, 0)
+                expected = (True, miss + 1) if lock and miss < limit else (False, 0)
+                assert model.lock_rule(False, lock, miss, limit) == expected
+
+
+@pytest.mark.parametrize("lock_misses", [0, 1, 15])
+def test_fade_holds_then_falls(lock_misses):
+    loop = model.TrackLoop()
+    lock_window(loop, True, lock_misses)
+    assert lock_state(loop) == (True, 0, True, 0)
+    for held in range(1, lock_misses + 1):
+        lock_window(loop, False, lock_misses, holdoff=9)
+        assert lock_state(loop) == (True, held, True, held)
+        assert not loop.lock_lost and loop.hold == 0
+    lock_window(loop, True, lock_misses)
+    assert lock_state(loop) == (True, 0, True, 0)
+    for _ in range(lock_misses):
+        lock_window(loop, False, lock_misses, holdoff=9)
+    assert loop.carrier_lock and not loop.lock_lost
+    lock_window(loop, False, lock_misses, holdoff=9)
+    assert lock_state(loop) == (False, 0, False, 0)
+    assert loop.lock_lost and loop.hold == 9
+
+
+def test_lock_misses_write_keeps_the_count():
+    loop = model.TrackLoop()
+    lock_window(loop, True, 4)
+    lock_window(loop, False, 4)
+    lock_window(loop, False, 4)
+    assert loop.miss_c == 2
+    below = copy.deepcopy(loop)
+    lock_window(below, False, 2)
+    assert lock_state(below) == (False, 0, False, 0)
+    lock_window(loop, False, 5)
+    lock_window(loop, False, 5)
+    lock_window(loop, False, 5)
+    assert lock_state(loop) == (True, 5, True, 5)
+    lock_window(loop, False, 5)
+    assert lock_state(loop) == (False, 0, False, 0)
+
+
+def test_seed_clears_counts_and_keeps_flags():
+    loop = model.TrackLoop()
+    lock_window(loop, True, 3)
+    lock_window(loop, False, 3)
+    lock_window(loop, False, 3)
+    loop.seed({"freq": 0, "phase": 0}, 0)
+    assert lock_state(loop) == (True, 0, True, 0)
+    for held in range(1, 4):
+        lock_window(loop, False, 3)
+        assert lock_state(loop) == (True, held, True, held)
+    lock_window(loop, False, 3)
+    assert lock_state(loop) == (False, 0, False, 0)
+
+
+def test_seed_after_a_window_end_judges_the_old_count():
+    loop = model.TrackLoop()
+    lock_window(loop, True, 1)
+    lock_window(loop, False, 1)
+    assert loop.miss_c == 1
+    lock_window(loop, False, 1)
+    loop.seed({"freq": 0, "phase": 0}, 0)
+    assert lock_state(loop) == (False, 0, False, 0)
+    assert loop.lock_lost
+
+
+def test_lock_misses_field():
+    registers = model.RegisterFile()
+    registers.write("HOLDOFF", 0xFFFFFFFF)
+    assert registers["HOLDOFF"] == 0xFFFFF
+    assert (registers.holdoff(), registers.lock_misses()) == (0xFFFF, 0xF)
+    config = model.loop_config(registers)
+    assert (config["holdoff"], config["lock_misses"]) == (0xFFFF, 0xF)
+    release_1_1 = model.RegisterFile(misses=False)
+    release_1_1.write("HOLDOFF", 0xFFFFFFFF)
+    assert release_1_1["HOLDOFF"] == 0xFFFF and release_1_1.lock_misses() == 0
+
+
+def test_core_reset_clears_lock_misses():
+    acq = model.AcqModel()
+    acq.write(model.ADDRESS["HOLDOFF"], 0x000A0000)
+    acq.loop.carrier_lock = True
+    acq.loop.miss_c = 3
+    acq.core_reset()
+    assert acq.registers.lock_misses() == 0
+    assert lock_state(acq.loop) == (False, 0, False, 0)
+
+
+# ============================================================================
 # Workload and exact tracking
 # ============================================================================
 @pytest.fixture(scope="module")
diff -ruN -x __pycache__ -x .pytest_cache a/tb/acq_tb.sv b/tb/acq_tb.sv
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -411,7 +411,7 @@
       10:      rw_mask = 32'h1F1F_1F1F;
       11:      rw_mask = 32'hFFFF_FFFF;
       12:      rw_mask = 32'hFFFF_FFFF;
-      13:      rw_mask = 32'h0000_FFFF;
+      13:      rw_mask = 32'h000F_FFFF;
       14:      rw_mask = 32'h0000_0007;
       default: rw_mask = 32'h0;
     endcase
@@ -1047,6 +1047,21 @@
       end
     end
 
+    // HOLDOFF under every combination of byte strobes, with a new
+    // LOCK_MISSES value in each and bits 31 to 20 reading 0
+    write_reg(REG_HOLDOFF, 32'h0);
+    expected = 32'h0;
+    for (int strobes = 1; strobes < 16; strobes++) begin
+      data = 32'hF0E0_D0C0 ^ (32'h1111_1111 * strobes);
+      write_reg_strobed(REG_HOLDOFF, data, 4'(strobes));
+      for (int b = 0; b < 4; b++) begin
+        if (strobes[b]) expected[8*b +: 8] = data[8*b +: 8];
+      end
+      expected = expected & rw_mask(13);
+      check_reg(REG_HOLDOFF, expected);
+    end
+    write_reg(REG_HOLDOFF, reset_value(13));
+
     // Read-only registers and COMMAND
     for (int k = 0; k < REG_WORDS; k++) begin
       if (mapped(k) && rw_mask(k) == 0 && k != 2 && k != 3) begin
@@ -2037,6 +2052,628 @@
     if (status[SEED_PENDING]) fail($sformatf("SEED_PENDING still set after the requested seed (STATUS %h)", status));
   endtask
 
+  // ==========================================================================
+  // Lock fades
+  // ==========================================================================
+  // Each window is made above or below its threshold by the threshold
+  // written in its middle, and every window end is judged by the rule of the
+  // design specification, section 5.4, in fade_judge.
+  localparam logic [31:0] ALWAYS_ABOVE   = 32'h8000_0000;
+  localparam logic [31:0] NEVER_ABOVE    = 32'h7FFF_FFFF;
+  localparam int          WINDOW_SYMBOLS = 256;
+  localparam int          CYCLE_RING     = 1024;
+  localparam int          FADE_SPACING   = 5;
+  localparam int          BVALID_MARGIN  = 3;
+
+  // Seed probe: the capture starts in the middle of the window three before
+  // the judged one, so the peak comes about 128 symbols of fill plus a
+  // one-pass search (109 to 116 symbols) after the judged window end
+  localparam int          PROBE_LEAD     = 3;
+  localparam int          PROBE_NOMINAL  = 242;
+  localparam logic [15:0] HOLD_PAST_PEAK = 16'd370;
+  localparam logic [15:0] HOLD_SHORT     = 16'd114;
+
+  // Port record
+  int          fade_symbols;
+  int          fade_first_sample;
+  int unsigned symbol_cycle [0:CYCLE_RING-1];
+  int          carrier_flag_changes;
+  int          timing_flag_changes;
+  int          carrier_flag_symbol;
+  int          timing_flag_symbol;
+  int unsigned timing_flag_cycle;
+  int unsigned write_cycle;
+  int unsigned address_cycle;
+  int unsigned response_cycle;
+  logic        fade_last_bvalid;
+  logic        fade_last_reset;
+  logic        fade_last_carrier;
+  logic        fade_last_timing;
+
+  // Expected state
+  int          fade_base;
+  int          fade_window;
+  int          fade_slack;
+  int          fade_limit;
+  logic        fade_above_c;
+  logic        fade_above_t;
+  logic        expect_carrier;
+  logic        expect_timing;
+  int          expect_miss_c;
+  int          expect_miss_t;
+  logic        expect_lock_lost;
+  int          checked_carrier_changes;
+  int          checked_timing_changes;
+  logic [31:0] threshold_c;
+  logic [31:0] threshold_t;
+
+  initial begin
+    fade_symbols         = 0;
+    carrier_flag_changes = 0;
+    timing_flag_changes  = 0;
+    carrier_flag_symbol  = -1;
+    timing_flag_symbol   = -1;
+    timing_flag_cycle    = 0;
+    write_cycle          = 0;
+    address_cycle        = 0;
+    response_cycle       = 0;
+    fade_last_bvalid     = 1'b0;
+    fade_last_reset      = 1'b1;
+    fade_last_carrier    = 1'b0;
+    fade_last_timing     = 1'b0;
+    for (int k = 0; k < CYCLE_RING; k++) symbol_cycle[k] = 0;
+  end
+
+  // Symbols and flag changes outside the core reset
+  always @(posedge core_clk) begin
+    if (!core_in_reset && !fade_last_reset) begin
+      if (sym_valid === 1'b1) begin
+        fade_symbols = fade_symbols + 1;
+        symbol_cycle[fade_symbols % CYCLE_RING] = core_cycle;
+      end
+      if (sym_carrier_lock !== fade_last_carrier) begin
+        carrier_flag_changes = carrier_flag_changes + 1;
+        carrier_flag_symbol  = fade_symbols;
+      end
+      if (sym_timing_lock !== fade_last_timing) begin
+        timing_flag_changes = timing_flag_changes + 1;
+        timing_flag_symbol  = fade_symbols;
+        timing_flag_cycle   = core_cycle;
+      end
+    end
+    fade_last_reset   = core_in_reset;
+    fade_last_carrier = sym_carrier_lock;
+    fade_last_timing  = sym_timing_lock;
+  end
+
+  always @(posedge axi_aclk) begin
+    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) write_cycle = core_cycle;
+    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_cycle = core_cycle;
+    if (s_axi_bvalid === 1'b1 && fade_last_bvalid !== 1'b1) response_cycle = core_cycle;
+    fade_last_bvalid = s_axi_bvalid;
+  end
+
+  // --------------------------------------------------------------------------
+  // Rule and checks
+  // --------------------------------------------------------------------------
+  function automatic logic [4:0] lock_rule(input logic above, input logic lock, input int miss, input int limit);
+    if (above) lock_rule = {1'b1, 4'd0};
+    else if (lock && miss < limit) lock_rule = {1'b1, 4'(miss + 1)};
+    else lock_rule = {1'b0, 4'd0};
+  endfunction
+
+  task automatic wait_symbol(input int index);
+    while (fade_symbols < index) @(posedge core_clk);
+  endtask
+
+  function automatic int window_end(input int window);
+    window_end = fade_base + WINDOW_SYMBOLS * window;
+  endfunction
+
+  // Windows count from the last core reset or seed
+  task automatic fade_start(input int base, input logic carrier, input logic timing);
+    fade_base               = base;
+    fade_window             = 0;
+    fade_slack              = 1;
+    fade_limit              = shadow[13][19:16];
+    expect_carrier          = carrier;
+    expect_timing           = timing;
+    expect_miss_c           = 0;
+    expect_miss_t           = 0;
+    checked_carrier_changes = carrier_flag_changes;
+    checked_timing_changes  = timing_flag_changes;
+  endtask
+
+  function automatic void check_flag_change(input string name, input logic was, input logic now, input int changes,
+                                            input int checked, input int symbol, input int window);
+    int end_symbol;
+    end_symbol = window_end(window);
+    if (now != was) begin
+      if (changes != checked + 1) fail($sformatf("%s lock changed %0d times around the end of window %0d, expected once to %b", name, changes - checked, window, now));
+      else if (symbol < end_symbol - fade_slack || symbol > end_symbol + fade_slack) begin
+        fail($sformatf("%s lock changed to %b at symbol %0d of the fade, expected the end of window %0d (symbol %0d)",
+                       name, now, symbol - fade_base, window, end_symbol - fade_base));
+      end
+    end else if (changes != checked) begin
+      fail($sformatf("%s lock changed %0d times around the end of window %0d, expected to stay %b", name, changes - checked, window, was));
+    end
+  endfunction
+
+  // Judges the window that ended last, once the next one is half full
+  task automatic fade_judge(input int window);
+    logic [4:0]  carrier;
+    logic [4:0]  timing;
+    logic [31:0] status;
+    carrier = lock_rule(fade_above_c, expect_carrier, expect_miss_c, fade_limit);
+    timing  = lock_rule(fade_above_t, expect_timing, expect_miss_t, fade_limit);
+    if (expect_carrier && !carrier[4]) expect_lock_lost = 1'b1;
+    check_flag_change("carrier", expect_carrier, carrier[4], carrier_flag_changes, checked_carrier_changes, carrier_flag_symbol, window);
+    check_flag_change("timing", expect_timing, timing[4], timing_flag_changes, checked_timing_changes, timing_flag_symbol, window);
+    expect_carrier          = carrier[4];
+    expect_miss_c           = carrier[3:0];
+    expect_timing           = timing[4];
+    expect_miss_t           = timing[3:0];
+    checked_carrier_changes = carrier_flag_changes;
+    checked_timing_changes  = timing_flag_changes;
+    if (sym_carrier_lock !== expect_carrier || sym_timing_lock !== expect_timing) begin
+      fail($sformatf("after window %0d (LOCK_MISSES %0d) the flags are carrier %b timing %b, expected %b (count %0d) and %b (count %0d)",
+                     window, fade_limit, sym_carrier_lock, sym_timing_lock, expect_carrier, expect_miss_c, expect_timing, expect_miss_t));
+    end
+    read_status(status);
+    if (status[CARRIER_LOCK] !== expect_carrier || status[TIMING_LOCK] !== expect_timing || status[LOCK_LOST] !== expect_lock_lost) begin
+      fail($sformatf("STATUS %h after window %0d, expected CARRIER_LOCK %b TIMING_LOCK %b LOCK_LOST %b",
+                     status, window, expect_carrier, expect_timing, expect_lock_lost));
+    end
+    if (status[LOCK_LOST]) write_reg(REG_STATUS, 32'h1 << LOCK_LOST);
+    expect_lock_lost = 1'b0;
+    $display("%s: window %0d %s/%s, LOCK_MISSES %0d: carrier %b (count %0d), timing %b (count %0d)", test_name, window,
+             fade_above_c ? "above" : "below", fade_above_t ? "above" : "below", fade_limit,
+             expect_carrier, expect_miss_c, expect_timing, expect_miss_t);
+  endtask
+
+  task automatic fade_middle();
+    wait_symbol(window_end(fade_window) + WINDOW_SYMBOLS / 2);
+  endtask
+
+  // Starts the next window, above or below on each detector
+  task automatic fade_next(input logic above_c, input logic above_t);
+    fade_next_at(above_c ? ALWAYS_ABOVE : NEVER_ABOVE, above_t ? ALWAYS_ABOVE : NEVER_ABOVE, above_c, above_t);
+  endtask
+
+  task automatic fade_begin(input logic above_c, input logic above_t);
+    fade_begin_at(above_c ? ALWAYS_ABOVE : NEVER_ABOVE, above_t ? ALWAYS_ABOVE : NEVER_ABOVE, above_c, above_t);
+  endtask
+
+  // Thresholds given, with the outcome that they must give
+  task automatic fade_next_at(input logic [31:0] level_c, input logic [31:0] level_t, input logic above_c, input logic above_t);
+    fade_middle();
+    if (fade_window > 0) fade_judge(fade_window);
+    fade_begin_at(level_c, level_t, above_c, above_t);
+  endtask
+
+  task automatic fade_begin_at(input logic [31:0] level_c, input logic [31:0] level_t, input logic above_c, input logic above_t);
+    fade_window = fade_window + 1;
+    fade_above_c = above_c;
+    fade_above_t = above_t;
+    if (level_c != threshold_c) begin
+      threshold_c = level_c;
+      write_reg(REG_CARRIER_LOCK_THRESHOLD, threshold_c);
+    end
+    if (level_t != threshold_t) begin
+      threshold_t = level_t;
+      write_reg(REG_TIMING_LOCK_THRESHOLD, threshold_t);
+    end
+  endtask
+
+  // Zero or ramp samples from a little ahead of the driver on. A window
+  // wholly of zero input sums to exactly 0 on both detectors. The driver's
+  // count runs on across the runs of one entry, so it is taken from the
+  // count at the start of this run's stream.
+  task automatic fade_input(input logic zero);
+    for (int k = driver.sent - fade_first_sample + 64; k < SAMPLE_DEPTH; k++) begin
+      driver.samples[k] = zero ? 17'h0 : {1'b0, 8'(k * 7), 8'(8'd100 - k * 3)};
+    end
+  endtask
+
+  task automatic fade_windows(input string carrier, input string timing);
+    if (carrier.len() != timing.len()) fail($sformatf("fade schedules %s and %s differ in length", carrier, timing));
+    for (int k = 0; k < carrier.len(); k++) begin
+      fade_next(carrier[k] == "A", timing[k] == "A");
+    end
+  endtask
+
+  task automatic fade_end();
+    wait_symbol(window_end(fade_window) + WINDOW_SYMBOLS / 2);
+    fade_judge(fade_window);
+  endtask
+
+  // LOCK_MISSES alone, under byte strobe 2
+  task automatic set_lock_misses(input int value);
+    write_reg_strobed(REG_HOLDOFF, 32'(value) << 16, 4'b0100);
+    fade_limit = value;
+  endtask
+
+  // Tracking from the core reset on a ramp, gains 0, both thresholds low
+  task automatic fade_setup();
+    driver.fill_pattern(SAMPLE_DEPTH);
+    threshold_c = 32'h0;
+    threshold_t = 32'h0;
+    expect_lock_lost = 1'b0;
+    write_reg(REG_DETECT_THRESHOLD, 32'h0);
+    write_reg(REG_GRID_SPAN, 32'd1);
+    write_reg(REG_STATUS, STICKY_BITS);
+    fade_start(fade_symbols, 1'b0, 1'b0);
+    write_reg(REG_CTRL, TRACK_EN);
+    fade_first_sample = driver.sent;
+    fork
+      driver.send(0, SAMPLE_DEPTH, FADE_SPACING);
+    join_none
+  endtask
+
+  task automatic fade_stop();
+    stop_samples();
+    write_reg(REG_CTRL, 32'h0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Seed probe
+  // --------------------------------------------------------------------------
+  // A capture of span 1 whose detected peak comes about PROBE_NOMINAL
+  // symbols after a chosen window end. The hold-off is written first, under
+  // strobes 0 and 1, so that a fall at that window end loads it.
+  task automatic seed_probe_start(input logic [15:0] holdoff);
+    write_reg_strobed(REG_HOLDOFF, {16'h0, holdoff}, 4'b0011);
+    write_reg(REG_STATUS, (32'h1 << PEAK_DONE) | (32'h1 << SEEDED));
+    write_reg(REG_CTRL, CAPTURE_EN | SEARCH_EN | TRACK_EN);
+  endtask
+
+  task automatic seed_probe_finish(input int window, input logic expect_seed, output int seed_symbol);
+    logic [31:0] status;
+    logic [31:0] info;
+    int          distance;
+    int unsigned start;
+    start = core_cycle;
+    status = '0;
+    while (!status[PEAK_DONE] && core_cycle - start < 12000) begin
+      read_status(status);
+    end
+    seed_symbol = fade_symbols;
+    distance    = fade_symbols - window_end(window);
+    write_reg(REG_CTRL, TRACK_EN);
+    if (!status[PEAK_DONE]) begin
+      fail($sformatf("no peak within 12000 cycles of the middle of window %0d", window + 1));
+      return;
+    end
+    read_reg(REG_PEAK_INFO, info);
+    read_status(status);
+    $display("%s: peak %0d symbols after the end of window %0d, HOLDOFF %0d, detected %b seeded %b",
+             test_name, distance, window, shadow[13][15:0], info[16], info[17]);
+    if (distance < HOLD_SHORT + 32 || distance > HOLD_PAST_PEAK - 32) begin
+      fail($sformatf("peak %0d symbols after the end of window %0d, outside %0d to %0d, so the hold-off is not judged",
+                     distance, window, HOLD_SHORT + 32, HOLD_PAST_PEAK - 32));
+    end
+    if (!info[16]) fail("probe peak not detected with DETECT_THRESHOLD 0");
+    if (info[17] !== expect_seed || status[SEEDED] !== expect_seed) begin
+      fail($sformatf("peak after window %0d seeded %b (STATUS.SEEDED %b), expected %b", window, info[17], status[SEEDED], expect_seed));
+    end
+    write_reg(REG_STATUS, (32'h1 << PEAK_DONE) | (32'h1 << SEEDED));
+  endtask
+
+  // A seed restarts the windows and keeps the flags
+  task automatic check_flags_kept(input int seed_symbol, input int symbols_after);
+    int carrier_changes;
+    int timing_changes;
+    carrier_changes = carrier_flag_changes;
+    timing_changes  = timing_flag_changes;
+    wait_symbol(seed_symbol + symbols_after);
+    if (carrier_flag_changes != carrier_changes || timing_flag_changes != timing_changes) begin
+      fail($sformatf("lock flags changed within %0d symbols of a seed", symbols_after));
+    end
+    if (sym_carrier_lock !== expect_carrier || sym_timing_lock !== expect_timing) begin
+      fail($sformatf("flags carrier %b timing %b after a seed, expected %b and %b kept", sym_carrier_lock, sym_timing_lock, expect_carrier, expect_timing));
+    end
+  endtask
+
+  // ==========================================================================
+  // fade_zero
+  // ==========================================================================
+  task automatic run_fade_zero();
+    int seed_symbol;
+    watchdog_cycles = core_cycle + 160000;
+    fade_setup();
+    fade_next(1'b1, 1'b1);
+    seed_probe_start(HOLD_PAST_PEAK);
+    fade_windows("AABA", "AAAB");
+    seed_probe_finish(4, 1'b0, seed_symbol);
+    fade_next(1'b1, 1'b1);
+    seed_probe_start(HOLD_SHORT);
+    fade_windows("AAB", "AAA");
+    fade_next(1'b1, 1'b1);
+    seed_probe_finish(9, 1'b1, seed_symbol);
+    check_flags_kept(seed_symbol, 200);
+    fade_stop();
+  endtask
+
+  // ==========================================================================
+  // fade_one
+  // ==========================================================================
+  task automatic run_fade_one();
+    int seed_symbol;
+    watchdog_cycles = core_cycle + 220000;
+    fade_setup();
+    set_lock_misses(1);
+    check_reg(REG_HOLDOFF, 32'h0001_0000);
+
+    // A held window keeps automatic seeding off, even with the hold-off at 0
+    fade_next(1'b1, 1'b1);
+    seed_probe_start(16'd0);
+    fade_windows("AABA", "AAAB");
+    seed_probe_finish(4, 1'b0, seed_symbol);
+
+    // Fades of two windows, LOCK_LOST and the hold-off come with the fall.
+    // A clear flag stays clear through the window below that follows.
+    fade_next(1'b1, 1'b1);
+    seed_probe_start(HOLD_PAST_PEAK);
+    fade_windows("ABBB", "AABB");
+    seed_probe_finish(9, 1'b0, seed_symbol);
+
+    // The hold-off loaded at the delayed fall runs out before the peak
+    fade_next(1'b1, 1'b0);
+    seed_probe_start(HOLD_SHORT);
+    fade_windows("ABB", "AAA");
+    fade_next(1'b1, 1'b1);
+    seed_probe_finish(14, 1'b1, seed_symbol);
+    check_flags_kept(seed_symbol, 200);
+    fade_stop();
+  endtask
+
+  // ==========================================================================
+  // fade_max
+  // ==========================================================================
+  task automatic run_fade_max();
+    watchdog_cycles = core_cycle + 500000;
+    fade_setup();
+    set_lock_misses(15);
+    check_reg(REG_HOLDOFF, 32'h000F_0000);
+    fade_windows({"A", {15{"B"}}, "A", {16{"B"}}, "BAA"},
+                 {"AA", {15{"B"}}, "A", {16{"B"}}, "BA"});
+
+    // Sums equal to the threshold count as below, held and then falling.
+    // The window above at -1 shows that zero input sums to 0.
+    set_lock_misses(1);
+    fade_input(1'b1);
+    fade_next(1'b1, 1'b1);
+    fade_next_at(32'h0, 32'h0, 1'b0, 1'b0);
+    fade_next_at(32'h0, 32'h0, 1'b0, 1'b0);
+    fade_next_at(32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b1, 1'b1);
+    fade_next_at(32'h0, 32'h0, 1'b0, 1'b0);
+    fade_next(1'b1, 1'b1);
+    fade_input(1'b0);
+    fade_end();
+    fade_stop();
+  endtask
+
+  // ==========================================================================
+  // fade_write
+  // ==========================================================================
+  // Core cycles from the 256th symbol of a window to the change of the
+  // timing flag at its end
+  function automatic int timing_flag_delay(input int window);
+    timing_flag_delay = int'(timing_flag_cycle) - int'(symbol_cycle[window_end(window) % CYCLE_RING]);
+  endfunction
+
+  task automatic run_fade_write();
+    int          delay;
+    int          offset;
+    int          accepted;
+    int          answered;
+    int          target;
+    int          newest_new;
+    int          oldest_old;
+    int          points;
+    int          end_symbol;
+    int unsigned issue;
+    logic        held;
+
+    watchdog_cycles = core_cycle + 460000;
+    fade_setup();
+    set_lock_misses(4);
+
+    // Writes during a fade: below the count on the carrier detector (2 held
+    // windows) and equal to it on the timing detector (1)
+    fade_windows("ABB", "AAB");
+    fade_next(1'b0, 1'b0);
+    set_lock_misses(1);
+
+    // Above the count (carrier 2, timing 1): the count is kept
+    fade_next(1'b1, 1'b1);
+    set_lock_misses(4);
+    fade_windows("BB", "AB");
+    fade_next(1'b0, 1'b0);
+    set_lock_misses(5);
+    fade_windows("BBBB", "BBBB");
+    fade_next(1'b1, 1'b1);
+    set_lock_misses(0);
+
+    // Write in the cycle of a window end. The cycle in which a write is
+    // applied is not seen at the ports, so the write of 1 over 0 is moved
+    // across the end of a timing window below, and the judged value must
+    // change once, from the new to the old, as the write moves later. The
+    // offset counts from the timing flag's change at that window end.
+    delay = timing_flag_delay(fade_window - 1);
+    fade_middle();
+    fade_judge(fade_window);
+    if (timing_flag_delay(fade_window) != delay) begin
+      fail($sformatf("timing flag changed %0d and %0d cycles after the 256th symbol of its window", delay, timing_flag_delay(fade_window)));
+    end
+    $display("fade_write: timing flag changes %0d cycles after the 256th symbol of its window", delay);
+    newest_new = -1000;
+    oldest_old = 1000;
+    target     = -12;
+    points     = 0;
+    while (oldest_old - newest_new > 1 && points < 16) begin
+      fade_begin(1'b1, 1'b0);
+      end_symbol = window_end(fade_window);
+      wait_symbol(end_symbol - 1);
+      issue = symbol_cycle[(end_symbol - 1) % CYCLE_RING] + 38 + delay + target - 2;
+      while (core_cycle < issue) @(posedge core_clk);
+      write_reg_strobed(REG_HOLDOFF, 32'h0001_0000, 4'b0100);
+      wait_symbol(end_symbol);
+      offset   = int'(write_cycle) - int'(symbol_cycle[end_symbol % CYCLE_RING]) - delay;
+      accepted = int'((address_cycle > write_cycle) ? address_cycle : write_cycle) - int'(symbol_cycle[end_symbol % CYCLE_RING]) - delay;
+      answered = int'(response_cycle) - int'(symbol_cycle[end_symbol % CYCLE_RING]) - delay;
+
+      fade_middle();
+      held = sym_timing_lock;
+      fade_limit = held ? 1 : 0;
+      fade_judge(fade_window);
+      if (!held && timing_flag_delay(fade_window) != delay) begin
+        fail($sformatf("timing flag fell %0d cycles after the 256th symbol of its window, %0d before", timing_flag_delay(fade_window), delay));
+      end
+      $display("fade_write: write taken %0d cycles from the window end's flag change (accepted %0d, bvalid %0d), judged with LOCK_MISSES %0d",
+               offset, accepted, answered, fade_limit);
+
+      // Only a window that ends between acceptance and bvalid may take
+      // either value. The flag changes one cycle after the window end, and
+      // the bench sees both sides one cycle late at most.
+      if (held && accepted >= 0) fail($sformatf("write accepted %0d cycles after the window end's flag change judged with the new value", accepted));
+      if (!held && answered <= -BVALID_MARGIN) begin
+        fail($sformatf("bvalid rose %0d cycles before the window end's flag change, but the window was judged with the old value", -answered));
+      end
+      if (held && offset >= oldest_old) fail($sformatf("write at offset %0d judged with the new value, one at %0d with the old", offset, oldest_old));
+      if (!held && offset <= newest_new) fail($sformatf("write at offset %0d judged with the old value, one at %0d with the new", offset, newest_new));
+      if (held && offset > newest_new) newest_new = offset;
+      if (!held && offset < oldest_old) oldest_old = offset;
+      points = points + 1;
+      if (newest_new == -1000) target = (oldest_old == 1000) ? -12 : oldest_old - 8;
+      else if (oldest_old == 1000) target = newest_new + 8;
+      else target = (newest_new + oldest_old) / 2;
+
+      fade_begin(1'b1, 1'b1);
+      set_lock_misses(0);
+      fade_middle();
+      fade_judge(fade_window);
+      if (!held && timing_flag_delay(fade_window) != delay) begin
+        fail($sformatf("timing flag rose %0d cycles after the 256th symbol of its window, %0d before", timing_flag_delay(fade_window), delay));
+      end
+    end
+    if (newest_new == -1000 || oldest_old == 1000) begin
+      fail($sformatf("writes near a window end gave only the %s value in %0d tries", (newest_new == -1000) ? "old" : "new", points));
+    end else if (oldest_old - newest_new > 1) begin
+      fail($sformatf("window end not found to one cycle in %0d tries: new value up to offset %0d, old from %0d", points, newest_new, oldest_old));
+    end else begin
+      $display("fade_write: writes taken up to %0d cycles from the flag change are judged with the new value, from %0d on with the old (%0d tries)",
+               newest_new, oldest_old, points);
+    end
+    fade_stop();
+  endtask
+
+  // ==========================================================================
+  // fade_seed
+  // ==========================================================================
+  // A seed after the end of the window judged last, before the next ends
+  task automatic fade_seed_restart(input int window, output int seed_symbol);
+    logic [31:0] status;
+    logic [31:0] info;
+    int unsigned start;
+    start  = core_cycle;
+    status = '0;
+    while (!status[SEEDED] && core_cycle - start < 16000) begin
+      read_status(status);
+    end
+    seed_symbol = fade_symbols;
+    write_reg(REG_CTRL, TRACK_EN);
+    if (!status[SEEDED]) begin
+      fail($sformatf("no seed within 16000 cycles of the middle of window %0d", window));
+      return;
+    end
+    $display("%s: seed at symbol %0d of window %0d", test_name, seed_symbol - window_end(window), window + 1);
+    if (seed_symbol < window_end(window) + 4 || seed_symbol > window_end(window) + WINDOW_SYMBOLS / 2 - 4) begin
+      fail($sformatf("seed at symbol %0d after the end of window %0d, expected within the first half of the next", seed_symbol - window_end(window), window));
+    end
+    fade_judge(window);
+    read_reg(REG_PEAK_INFO, info);
+    read_status(status);
+    if (!info[17]) fail("the requested seed's peak reads PEAK_INFO.seeded 0");
+    if (status[SEED_PENDING]) fail($sformatf("SEED_PENDING set after the seed (STATUS %h)", status));
+    write_reg(REG_STATUS, (32'h1 << PEAK_DONE) | (32'h1 << SEEDED));
+    fade_base     = seed_symbol;
+    fade_window   = 0;
+    fade_slack    = 2;
+    expect_miss_c = 0;
+    expect_miss_t = 0;
+  endtask
+
+  // The seed comes about 1,138 symbols after the request and capture: 1,024
+  // of fill and a one-pass search. Started at symbol 202 of window 2, it
+  // comes early in window 7, after four windows below on the carrier
+  // detector and three on the timing detector.
+  task automatic run_fade_seed();
+    int seed_symbol;
+    watchdog_cycles = core_cycle + 200000;
+    fade_setup();
+    set_lock_misses(4);
+    fade_windows("AA", "AA");
+    wait_symbol(window_end(1) + 202);
+    write_reg(REG_COMMAND, 32'h2);
+    seed_probe_start(16'd0);
+    fade_windows("BBBB", "ABBB");
+    fade_seed_restart(fade_window, seed_symbol);
+    fade_windows("BBBBBA", "BBBBBA");
+    fade_end();
+    fade_stop();
+  endtask
+
+  // ==========================================================================
+  // fade_core_reset
+  // ==========================================================================
+  task automatic run_fade_core_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int unsigned release_edge;
+
+    watchdog_cycles = core_cycle + 200000;
+    fade_setup();
+    set_lock_misses(3);
+    check_reg(REG_HOLDOFF, 32'h0003_0000);
+    fade_windows("ABB", "AAB");
+    fade_next(1'b0, 1'b0);
+
+    // Core reset alone, the samples going on, and a HOLDOFF read waiting
+    // in reset for the release
+    reset_pin_point();
+    core_rst_n = 1'b0;
+    wait_core_cycles(8);
+    if (sym_carrier_lock !== 1'b0 || sym_timing_lock !== 1'b0) fail("lock flags high in the core reset");
+    fork
+      master.read(REG_HOLDOFF, data, response);
+      begin
+        wait_core_cycles(12);
+        reset_pin_point();
+        core_rst_n   = 1'b1;
+        release_edge = master.edge_count;
+      end
+    join
+    check_first_access("HOLDOFF read after a core reset in a fade", release_edge, master.ar_edge);
+    check_value("response of the HOLDOFF read across the core reset", {30'h0, response}, {30'h0, OKAY});
+    check_value("HOLDOFF after a core reset in a fade", data, 32'h0);
+    for (int k = 0; k < REG_WORDS; k++) shadow[k] = reset_value(k);
+    threshold_c = 32'h0;
+    threshold_t = 32'h0;
+    expect_lock_lost = 1'b0;
+    check_status(32'h1 << CLEAR_BUSY, "after a core reset in a fade");
+    wait_clear_done();
+
+    // LOCK_MISSES is 0 until written again
+    fade_start(fade_symbols, 1'b0, 1'b0);
+    write_reg(REG_CTRL, TRACK_EN);
+    fade_windows("ABA", "ABA");
+    set_lock_misses(3);
+    fade_windows("BBBBA", "BBBBA");
+    fade_end();
+    fade_stop();
+  endtask
+
   // --------------------------------------------------------------------------
   // Watchdog and verdict
   // --------------------------------------------------------------------------
@@ -2062,24 +2699,50 @@
     $finish;
   endtask
 
+  task automatic run_one();
+    case (test_name)
+      "workload":        run_workload();
+      "track_exact":     run_track_exact();
+      "span":            run_span();
+      "sum":             run_sum();
+      "core_reset":      run_core_reset();
+      "axi_reset":       run_axi_reset();
+      "ddc_reset":       run_ddc_reset();
+      "overrun":         run_overrun();
+      "holdoff":         run_holdoff();
+      "regs":            run_regs();
+      "fade_zero":       run_fade_zero();
+      "fade_one":        run_fade_one();
+      "fade_max":        run_fade_max();
+      "fade_write":      run_fade_write();
+      "fade_seed":       run_fade_seed();
+      "fade_core_reset": run_fade_core_reset();
+      default:           fail($sformatf("unknown run %s", test_name));
+    endcase
+  endtask
+
+  // Runs listed with commas go in turn, each after a core reset
   initial begin : main
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    string runs;
+    int    first;
+    if (!$value$plusargs("test=%s", runs)) begin
+      runs = "workload";
     end
     initial_reset();
-    case (test_name)
-      "workload":    run_workload();
-      "track_exact": run_track_exact();
-      "span":        run_span();
-      "sum":         run_sum();
-      "core_reset":  run_core_reset();
-      "axi_reset":   run_axi_reset();
-      "ddc_reset":   run_ddc_reset();
-      "overrun":     run_overrun();
-      "holdoff":     run_holdoff();
-      "regs":        run_regs();
-      default:       fail($sformatf("unknown run %s", test_name));
-    endcase
+    first = 0;
+    for (int k = 0; k <= runs.len(); k++) begin
+      if (k == runs.len() || runs[k] == ",") begin
+        test_name = runs.substr(first, k - 1);
+        if (first > 0) begin
+          core_reset_pulse(8);
+          wait_clear_done();
+          for (int word = 0; word < REG_WORDS; word++) shadow[word] = reset_value(word);
+        end
+        run_one();
+        first = k + 1;
+      end
+    end
+    test_name = runs;
     finish_run();
   end
 
