diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=reset_core",
       "+test=reset_sensor",
       "+test=reset_both",
-      "+test=thermal",
+      "+test=overtemp_release",
       "+test=test_mode",
       "+test=handoff",
       "+test=selftest"
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -54,6 +54,10 @@
 
 CODE_CHECK = 1 << 10
 CODE_FROM_ARRIVAL = 1 << 11
+ALARM_CHECK = 1 << 60
+ALARM_AT = 1 << 61
+ALARM_BEFORE = 1 << 62
+FLAG_OUTPUTS = 1
 
 NO_TILE = 0xFFFF
 NO_BEAT = 0xFFFFFF
@@ -222,15 +226,22 @@
     def mark(self):
         self.op(OP_MARK, cycles=0)
 
-    def wait_code(self, low, high, code=None, from_arrival=False):
+    def wait_code(self, low, high, code=None, from_arrival=False, alarm=None):
+        """The next code, with alarm = (before, at) the alarm in the cycle before its arrival and in it."""
         data = (code or 0) & 0x3FF
         if code is not None:
             data |= CODE_CHECK
         if from_arrival:
             data |= CODE_FROM_ARRIVAL
+        if alarm is not None:
+            data |= ALARM_CHECK | ALARM_BEFORE * int(alarm[0]) | ALARM_AT * int(alarm[1])
         data |= (low & 0xFFFFFF) << 12 | (high & 0xFFFFFF) << 36
         self.op(OP_WAIT_CODE, data, cycles=high)
 
+    def expect_outputs(self, alarm, valid, code):
+        """safety_overtemp, safety_temp_valid and safety_temp_code in this cycle."""
+        self.op(OP_MARK, int(alarm) << 11 | int(valid) << 10 | code & 0x3FF, flags=FLAG_OUTPUTS, cycles=0)
+
     def no_code(self, cycles):
         self.op(OP_NO_CODE, cycles, cycles=cycles)
 
@@ -1224,6 +1235,124 @@
     return run
 
 
+class Overtemp:
+    """Codes at interval 0 with the alarm that the reference model gives each of them."""
+
+    def __init__(self, run, code):
+        self.run = run
+        self.alarm = m.OvertempAlarm()
+        self.alarm.step(run.model.overtemp_threshold, code)
+
+    def code(self, code, low=SLOT_CYCLES - INTERVAL_SLACK, high=SLOT_CYCLES + INTERVAL_SLACK, from_arrival=True):
+        before = self.alarm.alarm
+        after = self.alarm.step(self.run.model.overtemp_threshold, code)
+        self.run.temperature(code)
+        self.run.wait_code(low, high, code, from_arrival=from_arrival, alarm=(before, after))
+
+    def repeat(self):
+        """The code shown, converted once more. No port shows it arrive, so the next
+        code is waited for two slots after the last one seen."""
+        self.alarm.step(self.run.model.overtemp_threshold, self.alarm.code)
+        self.run.temperature(self.alarm.code)
+        self.run.idle(SLOT_CYCLES)
+
+    def threshold(self, value):
+        self.run.write(m.OVERTEMP_THRESHOLD, value, global_page=True)
+        self.alarm.step(self.run.model.overtemp_threshold)
+        self.outputs()
+
+    def outputs(self):
+        self.run.idle(20)
+        self.run.expect_outputs(*self.alarm.outputs())
+
+    def reset(self):
+        self.alarm.reset()
+
+
+def run_overtemp_release(seed):
+    """The thermal run, then the alarm hold of release 2.1."""
+    run = run_thermal(seed)
+    run.name = "overtemp_release"
+    last_code = next(data for code, data, *_ in reversed(run.ops) if code == OP_TEMPERATURE)
+    hold = Overtemp(run, last_code)
+
+    run.text("overtemp_release: BLOCK_INFO with the version of release 2.1")
+    run.read(m.BLOCK_INFO, 0, global_page=True)
+
+    run.text("overtemp_release: a code equal to the threshold raises the alarm, at interval 0")
+    hold.threshold(0x200)
+    run.sensor_control(1, 0)
+    hold.code(0x200, 0)
+
+    run.text("overtemp_release: three codes below and one at the threshold keep the alarm high")
+    for code in (0x1FF, 0x1FE, 0x1FD, 0x200):
+        hold.code(code)
+
+    run.text("overtemp_release: the fourth code below drops the alarm as it arrives, a repeated code among them")
+    hold.code(0x1FF)
+    hold.repeat()
+    hold.code(0x1FE, 2 * SLOT_CYCLES - INTERVAL_SLACK, 2 * SLOT_CYCLES + INTERVAL_SLACK)
+    hold.code(0x000)
+
+    run.text("overtemp_release: codes below the threshold leave a low alarm low")
+    for code in (0x1FF, 0x100, 0x1FF, 0x001):
+        hold.code(code)
+
+    run.text("overtemp_release: a raised threshold holds the alarm for four codes below the new one")
+    hold.code(0x2A0)
+    hold.threshold(0x300)
+    for code in (0x2A1, 0x2A2, 0x2A3, 0x2A4):
+        hold.code(code)
+
+    run.text("overtemp_release: a threshold lowered to the held code restarts the count")
+    for code in (0x300, 0x2F0, 0x2F1):
+        hold.code(code)
+    hold.threshold(0x2F1)
+    for code in (0x2F0, 0x2EF, 0x2EE, 0x2ED):
+        hold.code(code)
+
+    run.text("overtemp_release: conversions disabled while the alarm is high and counting, then enabled")
+    hold.threshold(0x200)
+    hold.code(0x1FF)
+    run.sensor_control(0, 0)
+    run.temperature(0x1FE)
+    run.no_code(3 * SLOT_CYCLES)
+    hold.outputs()
+    run.sensor_control(1, 0)
+    run.mark()
+    hold.code(0x1FE, *ENABLE_WINDOW, from_arrival=False)
+    hold.code(0x1FD)
+    hold.code(0x1FC)
+
+    run.text("overtemp_release: sensor_rst_n while the alarm is high")
+    hold.code(0x250)
+    hold.code(0x1F0)
+    run.sensor_reset(4)
+    run.mark()
+    hold.reset()
+    run.idle(200)
+    hold.outputs()
+    hold.code(0x1F1, *sensor_reset_window(), from_arrival=False)
+
+    run.text("overtemp_release: rst_n while the alarm is high")
+    hold.code(0x2A0)
+    hold.code(0x1F0)
+
+    # Let the code's handshake close first. An rst_n while its request is still up makes the
+    # clk side take the same code again right after the reset.
+    run.idle(400)
+    run.core_reset(4)
+    hold.reset()
+    hold.outputs()
+    hold.threshold(0x200)
+    run.sensor_control(1, 0)
+    run.mark()
+    hold.code(0x1F1, 0, 5 * SLOT_CYCLES + INTERVAL_SLACK, from_arrival=False)
+    hold.code(0x200)
+    run.text("overtemp_release: drain")
+    return run
+
+
 def handoff_tile(rng, width, rows):
     """A tile of random disparities whose pixels all point at their own place."""
     tile = Directed(width, rows)
@@ -1466,6 +1595,7 @@
     "test_mode": run_test_mode,
     "handoff": run_handoff,
     "selftest": run_selftest,
+    "overtemp_release": run_overtemp_release,
 }
 
 
diff -ruN a/model/sfc_model.py b/model/sfc_model.py
--- a/model/sfc_model.py
+++ b/model/sfc_model.py
@@ -5,7 +5,7 @@
 CONTEXTS = 16
 MAX_WIDTH = 512
 MAX_ROWS = 4096
-VERSION = 0x02
+VERSION = 0x03
 BAND_OFFSET = 3
 RESULT_DELAY = 23
 
@@ -17,6 +17,7 @@
 SENSOR_CONTROL_MASK = 0xFF01
 OVERTEMP_THRESHOLD_RESET = 0x300
 OVERTEMP_THRESHOLD_MASK = 0x3FF
+OVERTEMP_RELEASE_CODES = 4
 
 USER_CONFIG = 1
 USER_FIRST = 2
@@ -183,6 +184,43 @@
         return self.rows[row][column].disp_t1
 
 
+class OvertempAlarm:
+    """safety_overtemp from the codes taken and the threshold, one call for each clk cycle.
+
+    The alarm is high while the code is valid and at or above the threshold. Once high it
+    holds while the code stays valid, and falls with the fourth code in a row below the
+    threshold. A code at or above the threshold restarts the count, and a held code is
+    counted once.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """rst_n or sensor_rst_n: no valid code, the alarm low and nothing counted."""
+        self.valid = False
+        self.code = 0
+        self.alarm = False
+        self.count = 0
+
+    def step(self, threshold, code=None):
+        """A cycle that takes a new code, or holds the last one when code is None."""
+        taken = code is not None
+        if taken:
+            self.code = code & 0x3FF
+            self.valid = True
+        now = self.valid and self.code >= threshold
+        held = self.valid and self.alarm and not now
+        released = held and taken and self.count == OVERTEMP_RELEASE_CODES - 1
+        self.alarm = now or (held and not released)
+        self.count = (self.count + int(taken)) % OVERTEMP_RELEASE_CODES if held else 0
+        return self.alarm
+
+    def outputs(self):
+        """safety_overtemp, safety_temp_valid and safety_temp_code."""
+        return self.alarm, self.valid, self.code if self.valid else 0
+
+
 class Model:
     """Input beats in acceptance order to expected result and response beats."""
 
diff -ruN a/model/test_sfc_model.py b/model/test_sfc_model.py
--- a/model/test_sfc_model.py
+++ b/model/test_sfc_model.py
@@ -225,7 +225,7 @@
         values = [(r.data, r.dest) for r in model.responses]
         context_9 = 7 if 9 < m.CONTEXTS else 0
         self.assertEqual(values, [(0x3FFFF, 5), (context_9, 9), (7 << 32, 1),
-                                  (0x0200 | m.CONTEXTS | 3 << 32 | 1 << 40, 12), (0xFF01 | 1 << 40, 0)])
+                                  (0x0300 | m.CONTEXTS | 3 << 32 | 1 << 40, 12), (0xFF01 | 1 << 40, 0)])
         model.reset_core()
         model.feed(m.Beat(m.config_word(m.SENSOR_CONTROL, global_page=True), 1, 0, 0), 9)
         self.assertEqual(model.responses[-1].data, 0x0401 | 1 << 40)
@@ -341,5 +341,63 @@
         self.assertLess(high, g.sensor_reset_window(4)[0])
 
 
+class OvertempHold(unittest.TestCase):
+    def setUp(self):
+        self.alarm = m.OvertempAlarm()
+
+    def codes(self, threshold, codes):
+        return [self.alarm.step(threshold, code) for code in codes]
+
+    def test_rise_at_the_threshold(self):
+        print("overtemp hold: rise at the threshold, fall with the fourth code below")
+        self.assertEqual(self.codes(0x200, [0x1FF, 0x200]), [False, True])
+        self.assertEqual(self.codes(0x200, [0x1FF, 0x000, 0x1FF, 0x100]), [True, True, True, False])
+        self.assertEqual(self.alarm.count, 0)
+
+    def test_code_at_or_above_restarts_the_count(self):
+        self.codes(0x200, [0x3FF])
+        self.assertEqual(self.codes(0x200, [0x1FF, 0x1FE, 0x1FD, 0x200]), [True] * 4)
+        self.assertEqual(self.codes(0x200, [0x1FF, 0x1FE, 0x1FD, 0x1FC]), [True, True, True, False])
+
+    def test_held_code_is_counted_once(self):
+        self.codes(0x200, [0x200, 0x1FF])
+        for _ in range(100):
+            self.assertTrue(self.alarm.step(0x200))
+        self.assertEqual(self.alarm.count, 1)
+        self.assertEqual(self.codes(0x200, [0x1FF, 0x1FF, 0x1FF]), [True, True, False])
+
+    def test_low_alarm_counts_nothing(self):
+        self.assertEqual(self.codes(0x200, [0x1FF] * 6), [False] * 6)
+        self.assertEqual(self.alarm.count, 0)
+
+    def test_raised_threshold_keeps_the_alarm(self):
+        self.codes(0x200, [0x2A0])
+        self.assertTrue(self.alarm.step(0x300))
+        self.assertEqual(self.codes(0x300, [0x2A1, 0x2A2, 0x2A3, 0x2A4]), [True, True, True, False])
+
+    def test_lowered_threshold_restarts_the_count(self):
+        self.codes(0x300, [0x300, 0x2F0, 0x2F1])
+        self.assertEqual(self.alarm.count, 2)
+        self.assertTrue(self.alarm.step(0x2F1))
+        self.assertEqual(self.alarm.count, 0)
+        self.assertEqual(self.codes(0x2F1, [0x2F0, 0x2EF, 0x2EE, 0x2ED]), [True, True, True, False])
+
+    def test_lowered_threshold_raises_a_low_alarm(self):
+        self.codes(0x300, [0x2ED])
+        self.assertFalse(self.alarm.alarm)
+        self.assertTrue(self.alarm.step(0x200))
+
+    def test_reset_clears_alarm_and_count(self):
+        self.codes(0x200, [0x200, 0x1FF, 0x1FE])
+        self.alarm.reset()
+        self.assertEqual(self.alarm.outputs(), (False, False, 0))
+        self.assertFalse(self.alarm.step(0x200))
+        self.assertEqual(self.codes(0x200, [0x1FD]), [False])
+
+    def test_third_code_below_keeps_the_alarm(self):
+        self.codes(0x200, [0x200, 0x1FF, 0x1FE])
+        self.assertTrue(self.alarm.step(0x200, 0x1FD))
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
diff -ruN a/tb/models/thermal_sensor_model.sv b/tb/models/thermal_sensor_model.sv
--- a/tb/models/thermal_sensor_model.sv
+++ b/tb/models/thermal_sensor_model.sv
@@ -5,6 +5,7 @@
     int unsigned conversion_cycles = 40;
     int unsigned conversions_started;
     int unsigned conversions_done;
+    logic [9:0] done_code;
     int unsigned starts_ignored;
 endpackage
 
@@ -49,6 +50,7 @@
                 busy <= 1'b0;
                 done <= 1'b1;
                 code <= result;
+                thermal_sensor_stimulus::done_code <= result;
                 thermal_sensor_stimulus::conversions_done <= thermal_sensor_stimulus::conversions_done + 1;
             end else begin
                 remaining <= remaining - 7'd1;
diff -ruN a/tb/sfc_tb.sv b/tb/sfc_tb.sv
--- a/tb/sfc_tb.sv
+++ b/tb/sfc_tb.sv
@@ -38,6 +38,12 @@
     localparam int RELEASE_SLACK = 2;
     localparam int THRESHOLD_SLACK = 6;
 
+    // A code reaches the safety outputs one sensor cycle after the sensor
+    // model's done, when the sensor side captures it, and then within the
+    // synchroniser, the take and the two output registers
+    localparam int ARRIVAL_EARLY = 3;
+    localparam int ARRIVAL_LATE = 8;
+
     localparam logic [3:0] OP_INFO = 4'd0;
     localparam logic [3:0] OP_BEAT = 4'd1;
     localparam logic [3:0] OP_IDLE = 4'd2;
@@ -77,6 +83,7 @@
     localparam logic [3:0] FLAG_WITHDRAW = 4'd4;
     localparam logic [3:0] FLAG_MUST_WAIT = 4'd8;
     localparam logic [3:0] FLAG_JOINT = 4'd1;
+    localparam logic [3:0] FLAG_OUTPUTS = 4'd1;
     localparam logic [23:0] NONE = 24'hFFFFFF;
     localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
 
@@ -144,6 +151,8 @@
     logic [31:0] response_status [MAX_RESPONSES];
     longint arrival_time [MAX_ARRIVALS];
     logic [9:0] arrival_code [MAX_ARRIVALS];
+    bit arrival_alarm [MAX_ARRIVALS];
+    bit arrival_alarm_before [MAX_ARRIVALS];
 
     int op_count;
     int result_count;
@@ -214,6 +223,17 @@
     logic [9:0] stimulus_code [4];
     bit previous_valid;
     logic [9:0] previous_code;
+    bit previous_alarm;
+
+    // Alarm hold: every state that the alarm can be in, indexed by {code of the
+    // open conversion counted, alarm, count}, and the last conversion that the
+    // sensor model finished
+    logic [15:0] alarm_states;
+    int unsigned done_seen;
+    logic [9:0] done_code;
+    longint done_cycle;
+    bit done_open;
+    longint sensor_cycles;
     int arrival_count;
     int arrival_used;
     longint mark_cycle;
@@ -686,6 +706,11 @@
             if (data[10] && arrival_code[candidate] != data[9:0]) begin
                 fail($sformatf("code %03h arrived where %03h was converted", arrival_code[candidate], data[9:0]));
             end
+            if (data[60] && (arrival_alarm[candidate] != data[61] || arrival_alarm_before[candidate] != data[62])) begin
+                fail($sformatf("code %03h arrived with the alarm going from %b to %b, where the case expects %b to %b",
+                               arrival_code[candidate], arrival_alarm_before[candidate], arrival_alarm[candidate],
+                               data[62], data[61]));
+            end
             if (!from_arrival) begin
                 code_latency = arrival_time[candidate] - mark_cycle;
             end
@@ -800,7 +825,11 @@
                     next_op();
                 end
                 OP_MARK: begin
-                    mark_cycle = cycle;
+                    if (op_flags(op) & FLAG_OUTPUTS) begin
+                        check_outputs_now(data[11:0]);
+                    end else begin
+                        mark_cycle = cycle;
+                    end
                     next_op();
                 end
                 OP_NO_CODE: begin
@@ -1191,12 +1220,117 @@
         return n == offer_cycle && (descriptors_full(n) || credits_full(n));
     endfunction
 
+    // The safety outputs in this cycle: alarm, valid and code
+    task automatic check_outputs_now(input logic [11:0] expected);
+        if ({safety_overtemp, safety_temp_valid, safety_temp_code} !== expected) begin
+            fail($sformatf("safety outputs alarm %b valid %b code %03h, where the case expects alarm %b valid %b code %03h",
+                           safety_overtemp, safety_temp_valid, safety_temp_code, expected[11], expected[10], expected[9:0]));
+        end else begin
+            $display("[%0d] safety outputs alarm %b valid %b code %03h, as expected", cycle,
+                     safety_overtemp, safety_temp_valid, safety_temp_code);
+        end
+    endtask
+
+    // Open the window of each conversion that the sensor model finishes
+    task automatic take_done(input longint n);
+        if (thermal_sensor_stimulus::conversions_done != done_seen) begin
+            done_seen = thermal_sensor_stimulus::conversions_done;
+            done_code = thermal_sensor_stimulus::done_code;
+            done_cycle = n;
+            done_open = 1'b1;
+        end
+    endtask
+
+    function automatic string counts_of(input logic [15:0] states);
+        string text;
+        text = "";
+        for (int state = 0; state < 16; state++) begin
+            if (states[state]) begin
+                text = {text, $sformatf(" %0d%s", state % 4, state >= 8 ? "+" : "")};
+            end
+        end
+        return text;
+    endfunction
+
+    // Step every state that the alarm can be in by the hold rule and keep those
+    // that give the alarm seen. Near a threshold write either threshold may act.
+    // A code equal to the one shown arrives unseen, once, somewhere in its window.
+    task automatic check_alarm(input longint n, input bit arrived);
+        logic [15:0] next_states;
+        logic [9:0] limits [2];
+        bit unseen;
+        bit observed;
+        bit now;
+        bit held;
+        bit alarm;
+        logic [1:0] count;
+        int index;
+        observed = safety_overtemp === 1'b1;
+        limits[0] = threshold;
+        limits[1] = n <= threshold_changed + THRESHOLD_SLACK ? threshold_before : threshold;
+        unseen = !arrived && done_open && n >= done_cycle + sensor_cycles + ARRIVAL_EARLY
+            && n <= done_cycle + sensor_cycles + ARRIVAL_LATE && safety_temp_code == done_code;
+        next_states = 16'd0;
+        for (int state = 0; state < 16; state++) begin
+            if (!alarm_states[state]) begin
+                continue;
+            end
+            for (int side = 0; side < 2; side++) begin
+                for (int taken = 0; taken < 2; taken++) begin
+                    if (arrived ? taken == 0 : taken == 1 && (!unseen || state >= 8)) begin
+                        continue;
+                    end
+                    now = safety_temp_code >= limits[side];
+                    held = state[2] && !now;
+                    alarm = now || (held && !(taken == 1 && state[1:0] == 2'd3));
+                    count = held ? state[1:0] + 2'(taken) : 2'd0;
+                    index = (state >= 8 || (unseen && taken == 1)) ? 8 : 0;
+                    next_states[index + 4 * int'(alarm) + int'(count)] = 1'b1;
+                end
+            end
+        end
+        for (int state = 0; state < 16; state++) begin
+            if (next_states[state] && state[2] != observed) begin
+                next_states[state] = 1'b0;
+            end
+        end
+        if (next_states == 16'd0) begin
+            fail($sformatf("alarm %b for code %03h against threshold %03h, after alarm %b with codes below counted:%s",
+                           observed, safety_temp_code, threshold, previous_alarm, counts_of(alarm_states)));
+            next_states[8 + 4 * int'(observed)] = 1'b1;
+        end
+        alarm_states = next_states;
+
+        // A code seen arriving ends its conversion's window
+        if (arrived && done_open && n >= done_cycle + sensor_cycles + ARRIVAL_EARLY) begin
+            done_open = 1'b0;
+        end
+
+        // At the end of the window the code shown must have been counted once
+        if (done_open && n >= done_cycle + sensor_cycles + ARRIVAL_LATE) begin
+            if (safety_temp_code != done_code) begin
+                fail($sformatf("code %03h, converted in cycle %0d, never reached the safety outputs", done_code, done_cycle));
+            end else if (alarm_states[15:8] == 8'd0) begin
+                fail($sformatf("alarm %b for code %03h against threshold %03h: the code converted again in cycle %0d was not counted",
+                               observed, safety_temp_code, threshold, done_cycle));
+            end else begin
+                alarm_states[7:0] = 8'd0;
+            end
+            done_open = 1'b0;
+        end
+        if (!done_open) begin
+            alarm_states = {8'd0, alarm_states[15:8] | alarm_states[7:0]};
+        end
+    endtask
+
     task automatic check_thermal(input longint n);
         bit core_window;
         bit sensor_window;
         bit legal;
+        bit arrived;
         core_window = n >= core_fall + core_acts + 2 && n <= core_release + core_lifts;
         sensor_window = n >= sensor_fall + sensor_limit && n <= sensor_release;
+        take_done(n);
         if (!safety_temp_valid && (safety_temp_code !== 10'd0 || safety_overtemp !== 1'b0)) begin
             fail($sformatf("code %03h and alarm %b shown while the code is invalid", safety_temp_code, safety_overtemp));
         end
@@ -1207,12 +1341,10 @@
             && !(n >= sensor_fall && n <= sensor_fall + sensor_limit)) begin
             fail("code became invalid with no reset");
         end
+        arrived = safety_temp_valid === 1'b1 && (!previous_valid || safety_temp_code != previous_code);
         if (safety_temp_valid === 1'b1) begin
-            if (safety_overtemp !== (safety_temp_code >= threshold)
-                && !(n <= threshold_changed + THRESHOLD_SLACK && safety_overtemp === (safety_temp_code >= threshold_before))) begin
-                fail($sformatf("alarm %b for code %03h against threshold %03h", safety_overtemp, safety_temp_code, threshold));
-            end
-            if (!previous_valid || safety_temp_code != previous_code) begin
+            check_alarm(n, arrived);
+            if (arrived) begin
                 legal = 1'b0;
                 for (int index = 0; index < 4; index++) begin
                     if (stimulus_code[index] == safety_temp_code) begin
@@ -1225,13 +1357,19 @@
                 if (arrival_count < MAX_ARRIVALS) begin
                     arrival_time[arrival_count] = n;
                     arrival_code[arrival_count] = safety_temp_code;
+                    arrival_alarm[arrival_count] = safety_overtemp === 1'b1;
+                    arrival_alarm_before[arrival_count] = previous_alarm;
                     arrival_count = arrival_count + 1;
                 end
                 set_temperature(stimulus_code[0] ^ 10'h1A5);
             end
+        end else begin
+            alarm_states = 16'd1;
+            done_open = 1'b0;
         end
         previous_valid = safety_temp_valid === 1'b1;
         previous_code = safety_temp_code;
+        previous_alarm = safety_overtemp === 1'b1;
     endtask
 
     // Load the case and start
@@ -1275,6 +1413,13 @@
         threshold_changed = -100;
         previous_valid = 1'b0;
         previous_code = 10'd0;
+        previous_alarm = 1'b0;
+        alarm_states = 16'd1;
+        done_seen = 0;
+        done_code = 10'd0;
+        done_cycle = 0;
+        done_open = 1'b0;
+        sensor_cycles = longint'($ceil(2.0 * SENSOR_HALF_PERIOD / period_ns));
         arrival_count = 0;
         arrival_used = -1;
         mark_cycle = 0;
@@ -1379,6 +1524,8 @@
         for (int index = 0; index < MAX_ARRIVALS; index++) begin
             arrival_time[index] = 0;
             arrival_code[index] = 10'd0;
+            arrival_alarm[index] = 1'b0;
+            arrival_alarm_before[index] = 1'b0;
         end
         $readmemh({folder, test_name, ".stimulus.hex"}, stimulus);
         $readmemh({folder, test_name, ".result.hex"}, result_table);
