diff --git a/tb/axi_lite_checker.svh b/tb/axi_lite_checker.svh
--- a/tb/axi_lite_checker.svh
+++ b/tb/axi_lite_checker.svh
@@ -16,6 +16,7 @@ bit          checker_rvalid_before;
 logic [1:0]  checker_rresp_before;
 int          checker_settle;
 int          axi_transfers;
+bit          checker_core_reset_edge;
 
 task automatic axi_checker_reset();
   checker_write_address    = 1'b0;
@@ -33,6 +34,7 @@ task automatic axi_checker_reset();
   checker_rresp_before     = 2'b00;
   checker_settle           = 8;
   axi_transfers            = 0;
+  checker_core_reset_edge  = 1'b0;
 endtask
 
 task automatic axi_check_edge(input logic rst_n_previous, input logic axi_rst_n_previous);
@@ -43,8 +45,10 @@ task automatic axi_check_edge(input logic rst_n_previous, input logic axi_rst_n_
   bit read_handshake;
   bit outstanding;
 
-  core_in_reset = !rst_n && !rst_n_previous;
+  // the readies fall at the first axi_clk edge after rst_n falls, so a handshake on that edge is taken
+  core_in_reset = !rst_n && checker_core_reset_edge;
   axi_in_reset  = !axi_rst_n && !axi_rst_n_previous;
+  checker_core_reset_edge = !rst_n;
 
   if (!axi_rst_n) begin
     if (axi_in_reset && (axi_bvalid || axi_rvalid))
diff --git a/tb/lqg_slice_tb.sv b/tb/lqg_slice_tb.sv
--- a/tb/lqg_slice_tb.sv
+++ b/tb/lqg_slice_tb.sv
@@ -35,6 +35,15 @@ module lqg_slice_tb;
     end
   end
 
+  // gate netlists take no parameter, so only a build that defines BENCH_MODES sizes the design
+`ifdef BENCH_MODES
+  localparam int MODES = `BENCH_MODES;
+  `define SLICE_MODES #(.MODES(MODES))
+`else
+  localparam int MODES = 32;
+  `define SLICE_MODES
+`endif
+
   // design
   logic        rst_n;
   logic        axi_rst_n;
@@ -73,7 +82,7 @@ module lqg_slice_tb;
   logic [1:0]  axi_rresp;
   logic [15:0] scan_out;
 
-  lqg_slice dut (
+  lqg_slice `SLICE_MODES dut (
     .clk             (clk),
     .rst_n           (rst_n),
     .axi_clk         (axi_clk),
@@ -150,7 +159,7 @@ module lqg_slice_tb;
   task automatic read_vectors();
     string folder;
     string cases;
-    cases = "build/eco1/tests/cases";
+    cases = "build/release22/src/tests/cases";
     void'($value$plusargs("cases=%s", cases));
     folder = {cases, "/", test_name, "/"};
     for (int i = 0; i < 8; i++)
@@ -505,8 +514,8 @@ module lqg_slice_tb;
     if (banks == 0) begin
       $display("measurement load check not in this build");
     end else begin
-      if (banks != BANKS)
-        fail($sformatf("measurement load check bound into %0d of %0d banks", banks, BANKS));
+      if (banks != MODES / 4)
+        fail($sformatf("measurement load check bound into %0d banks, %0d expected", banks, MODES / 4));
       $display("measurement load checked at %0d banks in %0d cycles each", banks, fewest);
       $display("FIGURE load_check_cycles %0d", fewest);
     end
@@ -739,7 +748,7 @@ module lqg_slice_tb;
           expect_resp($sformatf("read %04h", address), resp, resp1);
           if (resp == RESP_SLVERR && half != 32'h0)
             fail($sformatf("read %04h answered SLVERR with data %08h", address, half));
-          if (resp == RESP_OKAY && resp1 == RESP_OKAY && (half & value_b[31:0]) != (value_a[31:0] & value_b[31:0]))
+          if (resp == RESP_OKAY && resp1 == RESP_OKAY && (half & value_b[31:0]) !== (value_a[31:0] & value_b[31:0]))
             fail($sformatf("read %04h expected %08h (mask %08h) got %08h", address, value_a[31:0], value_b[31:0], half));
         end
 
@@ -755,9 +764,9 @@ module lqg_slice_tb;
           word_read(address, word, resp1, resp2, flags);
           if (resp1 == RESP_OKAY && resp2 == RESP_OKAY) begin
             if (flags[FLAG_EITHER]) begin
-              if (word != value_a && word != value_b)
+              if (word !== value_a && word !== value_b)
                 fail($sformatf("word %04h expected %016h or %016h got %016h", address, value_a, value_b, word));
-            end else if (word != value_a) begin
+            end else if (word !== value_a) begin
               fail($sformatf("word %04h expected %016h got %016h", address, value_a, word));
             end
           end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -125,11 +125,11 @@ def state_words(t1, t2, v1, v2, u1, u2):
 
 
 class Case:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, modes=MODES):
         self.name = name
         self.seed = seed
         self.rng = random.Random(seed)
-        self.model = Slice(modes=MODES, load_cycles=LOAD_CYCLES)
+        self.model = Slice(modes=modes, load_cycles=LOAD_CYCLES)
         self.ops = []
         self.init_words = []
         self.stream = []
@@ -317,7 +317,7 @@ class Case:
             self.read(addr)
 
     def read_states(self, words=None):
-        for word in words if words is not None else range(4 * MODES):
+        for word in words if words is not None else range(4 * self.model.modes):
             if word % 4 != 3:
                 self.word_read(state_address(word))
 
@@ -1696,6 +1696,157 @@ def saturation():
     return case
 
 
+def discard(case):
+    rng = case.rng
+    case.begin()
+    pins = {}
+
+    def run_until(cycle, beats, slopes):
+        while case.segment_cycle < cycle:
+            now = case.segment_cycle
+            pins[now] = case.step(slope=slopes.get(now), cmd=beats.get(now))
+
+    def frame(zero):
+        values = random_slopes(rng, 4)
+        return {zero - 3 + index: (int(index == 0), int(index == 3), value) for index, value in enumerate(values)}
+
+    # a beat flagged first and last arms the command forwarding
+    arming = {4: (1, 1, rng.getrandbits(64))}
+    run_until(30, arming, {})
+
+    # Frame A heads the stream, but forwarded beats with neither flag hold the east output from A's
+    # cycle 15 to cycle 159 + extra, and A's own beats wait. Frame B ends in A's cycle 163 and is
+    # decided in its cycle 1. A's beats sent by then stay, and the rest are discarded.
+    for extra in (0, 4, 5):
+        case.next_case()
+        zero_a = case.segment_cycle + 40
+        zero_b = zero_a + 163
+        beats = {zero_a + cycle: (0, 0, rng.getrandbits(64)) for cycle in range(11, 156 + extra)}
+        slopes = frame(zero_a) | frame(zero_b)
+        run_until(zero_a + 1, beats, slopes)
+        words_a = list(case.model.own_words)
+        run_until(zero_b + 1, beats, slopes)
+        words_b = list(case.model.own_words)
+        case.at(zero_b + 40 + zero_b % 2)
+        case.read(FRAMES)
+        case.read(DROPPED)
+        case.read(LATE)
+        run_until(zero_b + 160, beats, slopes)
+
+        own = [(cycle - zero_b, pins[cycle]['cmd_out_first'], pins[cycle]['cmd_out_last'], pins[cycle]['cmd_out_data'])
+               for cycle in range(zero_a, zero_b + 160) if pins[cycle]['cmd_out_valid'] and cycle - 4 not in beats]
+        expected = [(extra - 3 + beat, int(beat == 0), 0, words_a[beat]) for beat in range(5 - extra)]
+        expected += [(17 + beat, int(beat == 0), int(beat == 7), words_b[beat]) for beat in range(8)]
+        assert own == expected, f'discard: own beats {own}'
+    case.end()
+    case.read_counters()
+    case.read_states()
+
+
+def restart(case):
+    rng = case.rng
+
+    def open_frame():
+        """A taken frame opened by a beat flagged first alone, then abandoned by a disable."""
+        case.begin()
+        case.idle_steps(10)
+        case.step(slope=(1, 0, rng.getrandbits(16)))
+        case.idle_steps(10)
+        case.end()
+        case.disable()
+        case.read(DROPPED)
+        assert case.model.frame_open and case.model.frame_abandoned
+
+    # a one-slope restart of the abandoned frame while READY is processed
+    case.next_case()
+    open_frame()
+    case.enable()
+    case.begin()
+    case.idle_steps(10)
+    case.frame(random_slopes(rng, 1))
+    assert case.model.events[-2][1].startswith('dropped: first') and case.model.events[-1][1].startswith('processed')
+    case.end()
+    case.read_counters()
+    case.read_states()
+
+    # the same restart during the load is dropped as well, and DROPPED rises by 2
+    case.next_case()
+    open_frame()
+    case.begin()
+    case.at(10)
+    case.write(CTRL, 1)
+    case.idle_steps(70)
+    case.frame(random_slopes(rng, 1))
+    assert [text.split(':')[0] for _, text in case.model.events[-2:]] == ['dropped', 'dropped']
+    case.idle_steps(20)
+    case.end()
+    case.poll(STATUS, ENABLED | BUSY | READY, ENABLED | READY)
+    case.read_counters()
+
+    # a restart by a frame of two slopes is processed, and the next frame after it as well
+    case.next_case()
+    open_frame()
+    case.enable()
+    case.begin()
+    case.idle_steps(10)
+    case.frame(random_slopes(rng, 2))
+    case.idle_steps(150)
+    case.frame(random_slopes(rng, 1))
+    case.end()
+    case.read_counters()
+    case.read_states()
+
+
+# own beats discarded at the next decision, and one-slope restarts, in one
+# run, since sign-off takes at most twelve
+def decisions():
+    case = Case('decisions', 12)
+    start(case, 4)
+    discard(case)
+    restart(case)
+    return case
+
+
+def modes16():
+    case = Case('modes16', 14, modes=16)
+    case.begin()
+    case.idle_steps(8, rst_n=0, axi_rst_n=0)
+    case.idle_steps(16)
+    case.end()
+
+    # Modes 16 to 31 hold gains and states whose commands would all clamp, and words 64 to 127 belong
+    # to no mode of a 16-mode slice, so the engine must neither count nor write them.
+    words = [(coefficient_address(bank, 0), 0) for bank in range(4)]
+    words += [(gain_address(word), 0) for word in range(64)]
+    words += [(state_address(word), 0) for word in range(64)]
+    for mode in range(16, 32):
+        gains = [pack16((8192, 0, 8192, 0)), 0, pack16((32767,) * 4)]
+        states = state_words((1 << 23) - 1, 0, (1 << 23) - 1, 0, 0, 0)[:2] + [0]
+        words += [(gain_address(4 * mode + offset), word) for offset, word in enumerate(gains)]
+        words += [(state_address(4 * mode + offset), word) for offset, word in enumerate(states)]
+    case.load(words)
+
+    # banks 4 to 7 are unmapped
+    case.next_case()
+    for bank in (4, 7):
+        case.write(coefficient_address(bank, 0), case.rng.getrandbits(32))
+        case.read(coefficient_address(bank, 0))
+    case.read(MODES_REG)
+    case.enable()
+
+    # two one-slope frames of 0, 140 cycles apart, with four own beats each
+    case.next_case()
+    case.begin()
+    for zero in (10, 150):
+        case.idle_steps(zero - case.segment_cycle)
+        case.frame([0])
+    case.end()
+    assert case.model.saturated == 0
+    case.read_counters()
+    case.read_states(range(128))
+    return case
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument('runs', nargs='*')
@@ -1717,6 +1868,8 @@ def main():
         'enable': enable,
         'reset_start': reset_start,
         'saturation': saturation,
+        'decisions': decisions,
+        'modes16': modes16,
     }
     for name, builder in builders.items():
         if arguments.runs and name not in arguments.runs:
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -539,6 +539,28 @@ def test_upstream_last_in_cycle_80_is_in_time():
     assert counter(device, LATE) == 0
 
 
+def test_waiting_own_beats_discarded_at_next_decision():
+    device = filter_slice()
+    run(device, 4, {device.cycle + 1: command(1, 1, 0xA)})
+    zero_a, _ = send_frame(device, [16384, 0, 0, 0])
+    words_a = list(device.own_words)
+
+    # forwarded beats hold the east output until A's cycle 159, and B ends in A's cycle 163
+    zero_b = zero_a + 163
+    forwarded = {zero_a + cycle: command(0, 0, cycle) for cycle in range(11, 156)}
+    stimulus = dict(forwarded)
+    for index in range(4):
+        stimulus[zero_b - 3 + index] = slope(index == 0, index == 3, 16384 if index == 0 else 0)
+    outputs = run(device, zero_b + 30 - device.cycle, stimulus)
+    own = {cycle - zero_b: outputs[cycle] for cycle in valid_cycles(outputs) if cycle - 4 not in forwarded}
+    assert sorted(own) == [-3, -2, -1, 0, 1] + list(range(17, 25))
+    assert [own[cycle]['cmd_out_data'] for cycle in range(-3, 2)] == words_a[:5]
+    assert [own[cycle]['cmd_out_first'] for cycle in (-3, 17)] == [1, 1]
+    assert [cycle for cycle in own if own[cycle]['cmd_out_last']] == [24]
+    assert not any(outputs[zero_b + cycle]['cmd_out_valid'] for cycle in (2, 3, 4))
+    assert counter(device, FRAMES) == 2
+
+
 def test_row_copy_reset_in_mid_frame():
     row = Row(2)
     for device in row:
@@ -635,6 +657,22 @@ def test_sixteen_modes():
         device.read_word(0x4000)
 
 
+def test_sixteen_modes_leave_modes_16_to_31_alone():
+    # commands of modes 16 to 31 would all clamp, so 32 modes count 16 a frame and rewrite word 64
+    for modes, saturated, word in ((16, 0, TOP24), (32, 32, TOP24 | TOP24 << 24)):
+        device = Slice(modes=modes)
+        for mode in range(16, 32):
+            set_gains(device, mode, dynamics=(8192, 0, 8192, 0), gains_k=(32767,) * 4)
+            for offset in range(2):
+                assert device.write_word(STATE + 32 * mode + 8 * offset, TOP24) == OKAY
+        enable(device)
+        for _ in range(2):
+            send_frame(device, [0])
+            run(device, 139)
+        assert counter(device, SATURATED) == saturated
+        assert device.read_word(STATE + 8 * 64) == word
+
+
 # saturated commands
 
 # With a1 = 1.0, no measurement gain and K1 = 2.0 the command of a mode is its stored t1 / 128,
