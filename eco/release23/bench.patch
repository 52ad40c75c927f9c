diff --git a/tb/lqg_slice_tb.sv b/tb/lqg_slice_tb.sv
--- a/tb/lqg_slice_tb.sv
+++ b/tb/lqg_slice_tb.sv
@@ -159,7 +159,7 @@ module lqg_slice_tb;
   task automatic read_vectors();
     string folder;
     string cases;
-    cases = "build/release22/src/tests/cases";
+    cases = "build/release23/src/tests/cases";
     void'($value$plusargs("cases=%s", cases));
     folder = {cases, "/", test_name, "/"};
     for (int i = 0; i < 8; i++)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1279,6 +1279,59 @@ def staging():
     case.write(a + 4, rng.getrandbits(32))
     case.read(b + 4)
     case.word_read(a)
+
+    # A high half that a core reset refuses uses up the staged low half. The reset falls in the clk
+    # cycle in which the valids rise or in the next one, so both handshakes are on the first axi_clk
+    # edge after it, or in the cycle after the handshakes, while the slave still holds the write.
+    refused = []
+    for addr in (coefficient_address(2, 14), gain_address(14), state_address(14)):
+        for fall in (0, 1, 2):
+            case.next_case()
+            old = case.model.read_word(addr)
+            case.write(addr, rng.getrandbits(32))
+            high = rng.getrandbits(32)
+            case.begin()
+            case.at(0)
+            case.write(addr + 4, high, resp=SLVERR, apply=False)
+            # the model takes the refused half inside its reset, which has ended by the nominal time
+            case.later(fall + 1, lambda addr=addr, high=high: refused.append(case.model.host_write(addr + 4, high)))
+            case.idle_steps(fall)
+            case.idle_steps(4, rst_n=0)
+            case.at(case.segment_cycle + case.segment_cycle % 2)
+            repeated = case.write(addr + 4, rng.getrandbits(32))
+            case.end()
+            assert refused[-1] == SLVERR and repeated['resp1'] == SLVERR
+            case.word_read(addr)
+            assert case.model.read_word(addr) == old
+
+            # a new low half lets the high half write the word
+            control = case.word_write(addr, rng.getrandbits(64))
+            assert control['resp1'] == control['resp2'] == OKAY
+            case.word_read(addr)
+
+    # A register write that a core reset refuses leaves the staged low half, since the staging
+    # belongs to memory words alone. The write sets CTRL.ENABLE, so one that landed would read back.
+    addr = coefficient_address(1, 21)
+    for fall in (0, 1, 2):
+        case.next_case()
+        low = rng.getrandbits(32)
+        staged = case.write(addr, low)
+        case.begin()
+        case.at(0)
+        case.write(CTRL, 1, resp=SLVERR, apply=False)
+        case.later(fall + 1, lambda: refused.append(case.model.host_write(CTRL, 1)))
+        case.idle_steps(fall)
+        case.idle_steps(4, rst_n=0)
+        case.at(case.segment_cycle + case.segment_cycle % 2)
+        control = case.read(CTRL)
+        case.end()
+        assert staged['resp1'] == OKAY and refused[-1] == SLVERR
+        assert control['resp1'] == OKAY and control['a'] == 0
+
+        high = rng.getrandbits(32)
+        completed = case.write(addr + 4, high)
+        case.word_read(addr)
+        assert completed['resp1'] == OKAY and case.model.read_word(addr) == (high << 32) | low
     case.read_counters()
     return case
 
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -630,6 +630,49 @@ def test_staging_registers():
     assert device.host_read(GAIN + 12) == (0, SLVERR)
 
 
+def test_core_reset_uses_up_the_write_staging():
+    device = Slice()
+    assert device.write_word(GAIN + 8, 0x2222222211111111) == OKAY
+    assert device.host_write(GAIN + 8, 0x33333333) == OKAY
+    device.step({'rst_n': 0})
+    assert device.host_write(GAIN + 20, 4) == SLVERR
+    assert device.host_write(GAIN + 12, 0x44444444) == SLVERR
+    run(device, 4)
+    assert device.host_write(GAIN + 12, 0x44444444) == SLVERR
+    assert device.read_word(GAIN + 8) == 0x2222222211111111
+
+    # a low half in the reset is staged as usual
+    device.step({'rst_n': 0})
+    assert device.host_write(GAIN + 8, 0x55555555) == OKAY
+    run(device, 4)
+    assert device.host_write(GAIN + 12, 0x66666666) == OKAY
+    assert device.read_word(GAIN + 8) == 0x6666666655555555
+
+
+def test_core_reset_and_the_read_staging():
+    device = Slice()
+    assert device.write_word(GAIN + 8, 0x2222222211111111) == OKAY
+    assert device.host_read(GAIN + 8) == (0x11111111, OKAY)
+    device.step({'rst_n': 0})
+    assert device.host_read(GAIN + 12) == (0x22222222, OKAY)
+    assert device.host_read(GAIN + 16) == (0, SLVERR)
+    run(device, 4)
+    assert device.host_read(GAIN + 12) == (0, SLVERR)
+    assert device.host_read(GAIN + 8) == (0x11111111, OKAY)
+    assert device.host_read(GAIN + 12) == (0x22222222, OKAY)
+
+
+def test_core_reset_keeps_the_write_staging_for_a_register():
+    device = Slice()
+    assert device.host_write(GAIN + 8, 0x77777777) == OKAY
+    device.step({'rst_n': 0})
+    assert device.host_write(CTRL, 1) == SLVERR
+    run(device, 4)
+    assert device.read_reg(CTRL) == (0, OKAY)
+    assert device.host_write(GAIN + 12, 0x88888888) == OKAY
+    assert device.read_word(GAIN + 8) == 0x8888888877777777
+
+
 def test_disable_waits_for_busy():
     device = filter_slice()
     send_frame(device, [16384])
