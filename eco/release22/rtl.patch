diff --git a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -199,15 +199,16 @@ module axi_slave #(
     end
   end
 
-  // the readies also clear at once on a core reset, through a synchronizer of
-  // rst_n on axi_clk, since the registered core_ready flag reaches this side
-  // only at a later axi_clk edge
-  logic ready_rst_n;
-
-  assign ready_rst_n = axi_rst_n & host_core_rst_n;
-
-  always_ff @(posedge axi_clk or negedge ready_rst_n) begin
-    if (!ready_rst_n) begin
+  // A core reset clears the readies at the next axi_clk edge, through the
+  // synchronizer of rst_n on axi_clk, which is sooner than the registered
+  // core_ready flag. It must not clear them at once: the host would still
+  // sample a ready of 1 that the slave's own flags had not taken.
+  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
+    if (!axi_rst_n) begin
+      axi_awready <= 1'b0;
+      axi_wready <= 1'b0;
+      axi_arready <= 1'b0;
+    end else if (!host_core_rst_n) begin
       axi_awready <= 1'b0;
       axi_wready <= 1'b0;
       axi_arready <= 1'b0;
diff --git a/rtl/cmd_pipe.sv b/rtl/cmd_pipe.sv
--- a/rtl/cmd_pipe.sv
+++ b/rtl/cmd_pipe.sv
@@ -17,6 +17,7 @@ module cmd_pipe #(
   input  logic        own_valid,
   input  logic [63:0] own_data,
   input  logic        upstream_check,
+  input  logic        frame_decided,
   output logic        own_pending,
   output logic        late
 );
@@ -243,7 +244,8 @@ module cmd_pipe #(
   assign permit_now = permit | third_go;
   assign head_now = third_go ? third_head : head_frame;
   assign own_ready = (read_pointer != write_pointer) | own_write;
-  assign own_send = permit_now & own_ready & ~third_valid;
+  // the next processed frame's decision discards the beats still waiting
+  assign own_send = permit_now & own_ready & ~third_valid & ~frame_decided;
   assign own_final = read_pointer == POINTER_BITS'(BEATS - 1);
   assign own_word = (read_pointer == write_pointer) ? own_data : own_buffer[read_pointer[INDEX_BITS-1:0]];
   assign out_load = third_valid | own_send;
@@ -266,6 +268,11 @@ module cmd_pipe #(
         write_pointer <= '0;
         read_pointer <= '0;
         own_pending <= 1'b1;
+      end else if (frame_decided) begin
+        permit <= 1'b0;
+        write_pointer <= '0;
+        read_pointer <= '0;
+        own_pending <= 1'b0;
       end else begin
         if (own_write) begin
           write_pointer <= write_pointer + 1'b1;
diff --git a/rtl/coef_bank.sv b/rtl/coef_bank.sv
--- a/rtl/coef_bank.sv
+++ b/rtl/coef_bank.sv
@@ -28,7 +28,8 @@ module coef_bank #(
   assign host_access = host_req & ~col_read & ~host_issued & ~host_done;
   assign host_grant = host_access;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // reset at a clock edge, since these flags gate the memory's select and write
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       host_issued <= 1'b0;
       host_done <= 1'b0;
diff --git a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -129,7 +129,6 @@ module csr #(
       state <= IDLE;
       orphan <= 1'b0;
       wait_count <= '0;
-      bank_req <= '0;
       kalman_req <= 1'b0;
       ctrl_enable <= 1'b0;
     end else begin
@@ -140,7 +139,6 @@ module csr #(
               state <= WAITING;
               wait_count <= '0;
               orphan <= 1'b0;
-              bank_req <= is_bank ? (8'd1 << bank_index) : 8'd0;
               kalman_req <= is_kalman;
             end else begin
               state <= ANSWERED;
@@ -156,11 +154,9 @@ module csr #(
             orphan <= ~req;
           end else if (!req) begin
             state <= IDLE;
-            bank_req <= '0;
             kalman_req <= 1'b0;
           end else if (wait_count == 10'd1023) begin
             state <= ANSWERED;
-            bank_req <= '0;
             kalman_req <= 1'b0;
           end else begin
             wait_count <= wait_count + 10'd1;
@@ -169,7 +165,6 @@ module csr #(
         GRANTED: begin
           if (done) begin
             state <= (orphan || !req) ? IDLE : ANSWERED;
-            bank_req <= '0;
             kalman_req <= 1'b0;
           end else if (!req) begin
             orphan <= 1'b1;
@@ -184,6 +179,20 @@ module csr #(
     end
   end
 
+  // The bank request gates a bank's memory select and write, so it takes the
+  // core reset at a clock edge. It is set and cleared with the Kalman request.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bank_req <= '0;
+    end else if (start && memory_access) begin
+      bank_req <= is_bank ? (8'd1 << bank_index) : 8'd0;
+    end else if (state == WAITING && !granted && (!req || wait_count == 10'd1023)) begin
+      bank_req <= '0;
+    end else if (state == GRANTED && done) begin
+      bank_req <= '0;
+    end
+  end
+
   // memory payload
   always_ff @(posedge clk) begin
     if (start) begin
diff --git a/rtl/frame_seq.sv b/rtl/frame_seq.sv
--- a/rtl/frame_seq.sv
+++ b/rtl/frame_seq.sv
@@ -22,6 +22,7 @@ module frame_seq (
   output logic        measurement_load,
   output logic        frame_go,
   output logic        upstream_check,
+  output logic        frame_decided,
 
   output logic [31:0] frames,
   output logic [15:0] dropped,
@@ -46,11 +47,14 @@ module frame_seq (
   // frame outcome
   logic cut;
 
+  // a one-slope frame restarts and ends in one cycle, and the cut belongs to
+  // the frame that it restarts
   assign ending = frame_end & frame_taken;
-  assign abandon = ending & (~enabled | cut);
+  assign abandon = ending & (~enabled | (cut & ~frame_restart));
   assign overrun = frame_cycle <= 8'd128;
   assign processed = ending & ~abandon & ready & ~overrun;
   assign drop_end = ending & ~abandon & ~processed;
+  assign frame_decided = processed;
 
   assign busy = processed | frame_running | engine_busy | own_pending | load_start | load_guard;
 
diff --git a/rtl/kalman_lane.sv b/rtl/kalman_lane.sv
--- a/rtl/kalman_lane.sv
+++ b/rtl/kalman_lane.sv
@@ -1,9 +1,11 @@
-module kalman_lane (
+module kalman_lane #(
+  parameter int STEPS = 8
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         frame_go,
-  input  logic [191:0] measurement,
+  input  logic [24*STEPS-1:0] measurement,
   input  logic         store_request,
   input  logic [2:0]   store_slot,
   input  logic [1:0]   store_word,
@@ -68,8 +70,8 @@ module kalman_lane (
       step_running <= 1'b0;
       step_slot <= 3'd0;
     end else if (step_valid) begin
-      step_running <= (step_slot != 3'd7);
-      step_slot <= step_slot + 3'd1;
+      step_running <= (step_slot != 3'(STEPS - 1));
+      step_slot <= (step_slot == 3'(STEPS - 1)) ? 3'd0 : step_slot + 3'd1;
     end
   end
 
@@ -103,11 +105,11 @@ module kalman_lane (
   end
 
   // context
-  logic [7:0][95:0] slot_states;
-  logic [7:0][23:0] slot_prediction;
-  logic [7:0][31:0] slot_history;
-  logic [7:0][63:0] slot_estimator_gain;
-  logic [7:0][63:0] slot_feedback_gain;
+  logic [STEPS-1:0][95:0] slot_states;
+  logic [STEPS-1:0][23:0] slot_prediction;
+  logic [STEPS-1:0][31:0] slot_history;
+  logic [STEPS-1:0][63:0] slot_estimator_gain;
+  logic [STEPS-1:0][63:0] slot_feedback_gain;
 
   logic [95:0] states_next;
   logic [23:0] prediction_next;
@@ -123,7 +125,7 @@ module kalman_lane (
   assign read_history = slot_history[read_slot];
   assign history_load = update_valid[2] && update_memory;
 
-  for (genvar s = 0; s < 8; s++) begin : g_slot
+  for (genvar s = 0; s < STEPS; s++) begin : g_slot
     logic states_enable;
     logic prediction_enable;
     logic history_enable;
@@ -185,7 +187,7 @@ module kalman_lane (
   end
 
   // innovation
-  logic [7:0][23:0] step_measurement;
+  logic [STEPS-1:0][23:0] step_measurement;
   logic signed [24:0] innovation_difference;
   logic [23:0] innovation;
   logic [63:0] correction_operand;
diff --git a/rtl/kalman_mem.sv b/rtl/kalman_mem.sv
--- a/rtl/kalman_mem.sv
+++ b/rtl/kalman_mem.sv
@@ -1,8 +1,10 @@
-module kalman_mem (
+module kalman_mem #(
+  parameter int MODES = 32
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
-  input  logic [767:0] measurement,
+  input  logic [24*MODES-1:0] measurement,
   input  logic         frame_go,
   input  logic         load_start,
   output logic         engine_busy,
@@ -57,12 +59,14 @@ module kalman_mem (
 
   assign engine_busy = sequence_active | frame_go | load_start;
 
-  // walk over words 4m+w, m = 0..31, w = 0..2, one a cycle
+  localparam int STEPS = MODES / 4;
+
+  // walk over words 4m+w, m = 0..MODES-1, w = 0..2, one a cycle
   logic       walk_valid;
   logic [4:0] walk_mode;
   logic [1:0] walk_word;
 
-  assign walk_valid = sequence_active && (sequence_count >= 7'd12) && (sequence_count <= 7'd107);
+  assign walk_valid = sequence_active && (sequence_count >= 7'd12) && (sequence_count <= 7'(11 + 3 * MODES));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -122,7 +126,7 @@ module kalman_mem (
   end
 
   // lanes
-  logic [3:0][7:0][23:0] lane_measurement;
+  logic [3:0][STEPS-1:0][23:0] lane_measurement;
   logic [3:0]            lane_command_valid;
   logic [3:0][15:0]      lane_command;
   logic [3:0]            lane_command_saturated;
@@ -134,13 +138,13 @@ module kalman_mem (
   // lane k takes modes 4j+k
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
-      for (int step = 0; step < 8; step++) begin
+      for (int step = 0; step < STEPS; step++) begin
         lane_measurement[lane][step] = measurement[24 * (4 * step + lane) +: 24];
       end
     end
   end
 
-  kalman_lane u_lane0 (
+  kalman_lane #(.STEPS(STEPS)) u_lane0 (
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
@@ -161,7 +165,7 @@ module kalman_mem (
     .store_data(lane_store_data[0])
   );
 
-  kalman_lane u_lane1 (
+  kalman_lane #(.STEPS(STEPS)) u_lane1 (
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
@@ -182,7 +186,7 @@ module kalman_mem (
     .store_data(lane_store_data[1])
   );
 
-  kalman_lane u_lane2 (
+  kalman_lane #(.STEPS(STEPS)) u_lane2 (
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
@@ -203,7 +207,7 @@ module kalman_mem (
     .store_data(lane_store_data[2])
   );
 
-  kalman_lane u_lane3 (
+  kalman_lane #(.STEPS(STEPS)) u_lane3 (
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
@@ -267,7 +271,9 @@ module kalman_mem (
 
   assign gain_select_next = engine_access || (host_take && !host_addr[8]);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The memories' controls take the core reset at a clock edge, so that an
+  // asynchronous reset can't move them inside the memory's setup and hold window.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       gain_select <= 1'b0;
       gain_write <= 1'b0;
@@ -314,7 +320,7 @@ module kalman_mem (
 
   assign state_select_next = engine_access || (host_take && host_addr[8]);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       state_select <= 1'b0;
       state_write <= 1'b0;
diff --git a/rtl/lqg_slice.sv b/rtl/lqg_slice.sv
--- a/rtl/lqg_slice.sv
+++ b/rtl/lqg_slice.sv
@@ -115,180 +115,54 @@ module lqg_slice #(
     .stray          (stray)
   );
 
-  // coefficient banks, bank b in column b mod 4
-  logic [767:0] bank_measurement;
-  logic [7:0]   bank_req;
-  logic [7:0]   bank_grant;
-  logic [7:0]   bank_done;
-  logic [511:0] bank_rdata;
-  logic         host_write;
-  logic [8:0]   host_addr;
-  logic [63:0]  host_wdata;
-
-  coef_bank #(.BANK(0)) u_bank0 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*0 +: 16]),
-    .col_addr   (col_addr[9*0 +: 9]),
-    .col_read   (col_read[0]),
-    .col_first  (col_first[0]),
-    .col_last   (col_last[0]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*0 +: 96]),
-    .host_req   (bank_req[0]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[0]),
-    .host_done  (bank_done[0]),
-    .host_rdata (bank_rdata[64*0 +: 64])
-  );
-
-  coef_bank #(.BANK(1)) u_bank1 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*1 +: 16]),
-    .col_addr   (col_addr[9*1 +: 9]),
-    .col_read   (col_read[1]),
-    .col_first  (col_first[1]),
-    .col_last   (col_last[1]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*1 +: 96]),
-    .host_req   (bank_req[1]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[1]),
-    .host_done  (bank_done[1]),
-    .host_rdata (bank_rdata[64*1 +: 64])
-  );
-
-  coef_bank #(.BANK(2)) u_bank2 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*2 +: 16]),
-    .col_addr   (col_addr[9*2 +: 9]),
-    .col_read   (col_read[2]),
-    .col_first  (col_first[2]),
-    .col_last   (col_last[2]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*2 +: 96]),
-    .host_req   (bank_req[2]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[2]),
-    .host_done  (bank_done[2]),
-    .host_rdata (bank_rdata[64*2 +: 64])
-  );
-
-  coef_bank #(.BANK(3)) u_bank3 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*3 +: 16]),
-    .col_addr   (col_addr[9*3 +: 9]),
-    .col_read   (col_read[3]),
-    .col_first  (col_first[3]),
-    .col_last   (col_last[3]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*3 +: 96]),
-    .host_req   (bank_req[3]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[3]),
-    .host_done  (bank_done[3]),
-    .host_rdata (bank_rdata[64*3 +: 64])
-  );
-
-  coef_bank #(.BANK(4)) u_bank4 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*0 +: 16]),
-    .col_addr   (col_addr[9*0 +: 9]),
-    .col_read   (col_read[0]),
-    .col_first  (col_first[0]),
-    .col_last   (col_last[0]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*4 +: 96]),
-    .host_req   (bank_req[4]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[4]),
-    .host_done  (bank_done[4]),
-    .host_rdata (bank_rdata[64*4 +: 64])
-  );
-
-  coef_bank #(.BANK(5)) u_bank5 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*1 +: 16]),
-    .col_addr   (col_addr[9*1 +: 9]),
-    .col_read   (col_read[1]),
-    .col_first  (col_first[1]),
-    .col_last   (col_last[1]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*5 +: 96]),
-    .host_req   (bank_req[5]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[5]),
-    .host_done  (bank_done[5]),
-    .host_rdata (bank_rdata[64*5 +: 64])
-  );
-
-  coef_bank #(.BANK(6)) u_bank6 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*2 +: 16]),
-    .col_addr   (col_addr[9*2 +: 9]),
-    .col_read   (col_read[2]),
-    .col_first  (col_first[2]),
-    .col_last   (col_last[2]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*6 +: 96]),
-    .host_req   (bank_req[6]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[6]),
-    .host_done  (bank_done[6]),
-    .host_rdata (bank_rdata[64*6 +: 64])
-  );
+  // coefficient banks, one per four modes, bank b in column b mod 4
+  localparam int BANKS = MODES / 4;
+
+  logic [96*BANKS-1:0] bank_measurement;
+  logic [7:0]          bank_req;
+  logic [7:0]          bank_grant;
+  logic [7:0]          bank_done;
+  logic [511:0]        bank_rdata;
+  logic                host_write;
+  logic [8:0]          host_addr;
+  logic [63:0]         host_wdata;
+
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
+    localparam int COLUMN = bank % 4;
+
+    coef_bank #(.BANK(bank)) u_bank (
+      .clk        (clk),
+      .rst_n      (core_rst_n),
+      .scan_en    (scan_en),
+      .col_slope  (col_slope[16*COLUMN +: 16]),
+      .col_addr   (col_addr[9*COLUMN +: 9]),
+      .col_read   (col_read[COLUMN]),
+      .col_first  (col_first[COLUMN]),
+      .col_last   (col_last[COLUMN]),
+      .measurement_load (measurement_load),
+      .measurement(bank_measurement[96*bank +: 96]),
+      .host_req   (bank_req[bank]),
+      .host_write (host_write),
+      .host_addr  (host_addr),
+      .host_wdata (host_wdata),
+      .host_grant (bank_grant[bank]),
+      .host_done  (bank_done[bank]),
+      .host_rdata (bank_rdata[64*bank +: 64])
+    );
+  end
 
-  coef_bank #(.BANK(7)) u_bank7 (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .col_slope  (col_slope[16*3 +: 16]),
-    .col_addr   (col_addr[9*3 +: 9]),
-    .col_read   (col_read[3]),
-    .col_first  (col_first[3]),
-    .col_last   (col_last[3]),
-    .measurement_load (measurement_load),
-    .measurement(bank_measurement[96*7 +: 96]),
-    .host_req   (bank_req[7]),
-    .host_write (host_write),
-    .host_addr  (host_addr),
-    .host_wdata (host_wdata),
-    .host_grant (bank_grant[7]),
-    .host_done  (bank_done[7]),
-    .host_rdata (bank_rdata[64*7 +: 64])
-  );
+  // the registers unit decodes eight banks, and the host can't reach those
+  // that this size does not build
+  if (BANKS < 8) begin : g_no_bank
+    assign bank_grant[7:BANKS] = '0;
+    assign bank_done[7:BANKS] = '0;
+    assign bank_rdata[511:64*BANKS] = '0;
+  end
 
   // field i of bank b carries mode 16 (b div 4) + 4i + (b mod 4)
-  logic [767:0] measurement;
+  logic [24*MODES-1:0] measurement;
 
-  for (genvar bank = 0; bank < 8; bank++) begin : g_mode_map
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_mode_map
     for (genvar field = 0; field < 4; field++) begin : g_field
       localparam int MODE = 16 * (bank / 4) + 4 * field + bank % 4;
 
@@ -309,7 +183,7 @@ module lqg_slice #(
   logic        kalman_done;
   logic [63:0] kalman_rdata;
 
-  kalman_mem u_kalman (
+  kalman_mem #(.MODES(MODES)) u_kalman (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
@@ -332,6 +206,7 @@ module lqg_slice #(
 
   // command path
   logic upstream_check;
+  logic frame_decided;
   logic own_pending;
   logic late;
 
@@ -350,6 +225,7 @@ module lqg_slice #(
     .own_valid     (own_valid),
     .own_data      (own_data),
     .upstream_check(upstream_check),
+    .frame_decided (frame_decided),
     .own_pending   (own_pending),
     .late          (late)
   );
@@ -384,6 +260,7 @@ module lqg_slice #(
     .measurement_load (measurement_load),
     .frame_go      (frame_go),
     .upstream_check(upstream_check),
+    .frame_decided (frame_decided),
     .frames        (frames),
     .dropped       (dropped),
     .stray_count   (stray_count),
diff --git a/rtl/slope_pipe.sv b/rtl/slope_pipe.sv
--- a/rtl/slope_pipe.sv
+++ b/rtl/slope_pipe.sv
@@ -197,16 +197,23 @@ module slope_pipe (
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        copy_read <= 1'b0;
         copy_first <= 1'b0;
         copy_last <= 1'b0;
       end else begin
-        copy_read <= column_read;
         copy_first <= column_first;
         copy_last <= column_last;
       end
     end
 
+    // the read flag selects the bank's memory, so it is reset at a clock edge
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        copy_read <= 1'b0;
+      end else begin
+        copy_read <= column_read;
+      end
+    end
+
     always_ff @(posedge clk) begin
       if (column_read) begin
         copy_slope <= beat_data;
