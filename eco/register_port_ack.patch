Register port: reg_ack from the acknowledge synchronizer, without the two delay
stages, and the unit bench's check of the transfer time (five to seven clk_reg
edges, four-phase cycle 220 to 260 ns). Applied by make to a copy of rtl/ and
tests/ in build/eco/src; the ECO layout carries the same change (eco/eco.tcl).

diff --git a/rtl/reg_bank.sv b/rtl/reg_bank.sv
index 4bf0ade..b5c6088 100644
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -87,12 +87,7 @@ module reg_bank (
   end
 
   // Acknowledge synchronizer
-  // Two stages after the synchronizer make the acknowledge slower than the
-  // core-reset flag, so an acknowledge that is still in the synchronizer when
-  // a core reset begins is held off.
-  logic       ack_sync;
-  logic [1:0] ack_delay;
-  logic       ack_seen;
+  logic ack_seen;
 
   sync_bit #(
     .RESET_VALUE (1'b0)
@@ -100,19 +95,9 @@ module reg_bank (
     .clk   (clk),
     .rst_n (rst_n),
     .d     (xfer_ack),
-    .q     (ack_sync)
+    .q     (ack_seen)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      ack_delay <= 2'b00;
-    end else begin
-      ack_delay <= {ack_delay[0], ack_sync};
-    end
-  end
-
-  assign ack_seen = ack_delay[1];
-
   // Handshake
   // The state is {xfer_req, reg_ack}: idle, request, acknowledge, release.
   // The flag drops xfer_req while the core is still in reset. From request the
diff --git a/tests/unit/io/tb_register_port.sv b/tests/unit/io/tb_register_port.sv
index e533ea7..20a29fb 100644
--- a/tests/unit/io/tb_register_port.sv
+++ b/tests/unit/io/tb_register_port.sv
@@ -12,6 +12,14 @@ module tb_register_port;
   localparam time QUIET_TIME = 200000;
   localparam time RUN_TIMEOUT = 64'd5_000_000_000;
 
+  // Transfer timing of doc/control.rst, counted from the clk_reg edge that
+  // raises reg_req. The four-phase cycle ends at the fall of reg_ack, with a
+  // host that lowers reg_req in the cycle after reg_ack rose.
+  localparam int  ACK_EDGES_MIN = 5;
+  localparam int  ACK_EDGES_MAX = 7;
+  localparam time CYCLE_MIN = 220000;
+  localparam time CYCLE_MAX = 260000;
+
   localparam logic [7:0] ADDR_CTRL = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h01;
   localparam logic [7:0] ADDR_ID = 8'h02;
@@ -66,6 +74,7 @@ module tb_register_port;
   int status_outcomes [4] = '{0, 0, 0, 0};
   int window_acks [4] = '{0, 0, 0, 0};
   int latency_count [16] = '{default: 0};
+  int cycle_count [32] = '{default: 0};
 
   // Where an acknowledge fell against a core reset
   localparam int ACK_BEFORE_RESET = 0;
@@ -185,6 +194,7 @@ module tb_register_port;
 
   // reg_ack is low while the register port is in reset
   time ack_rise_time = 0;
+  time ack_fall_time = 0;
 
   always @(negedge clk_reg) begin
     #1;
@@ -198,6 +208,7 @@ module tb_register_port;
   end
 
   always @(negedge reg_ack) begin
+    ack_fall_time = $time;
     if (reg_req && rst_reg_n) begin
       fail("reg_ack fell while reg_req was high");
     end
@@ -333,6 +344,8 @@ module tb_register_port;
     logic timed_out;
     logic normal;
     int   latency;
+    time  answer_edge_time;
+    time  cycle_time;
 
     host_request(write, address, wdata);
     normal = rst_core_n && rst_reg_n && (request_edge_time >= reset_release_time + QUIET_TIME);
@@ -343,11 +356,28 @@ module tb_register_port;
       // Latency of a transfer well clear of both resets
       latency = int'((ack_rise_time - request_edge_time) / REG_PERIOD);
       latency_count[(latency > 15) ? 15 : latency]++;
-      if ((latency < 7) || (latency > 9)) begin
+      if ((latency < ACK_EDGES_MIN) || (latency > ACK_EDGES_MAX)) begin
         fail($sformatf("reg_ack rose %0d clk_reg edges after reg_req", latency));
       end
     end
+    answer_edge_time = $time;
     host_release();
+    if (!timed_out && normal) begin
+      // Four-phase cycle, from the edge that raises reg_req to the fall of reg_ack
+      if (answer_edge_time != ack_rise_time + REG_PERIOD) begin
+        fail($sformatf("host lowered reg_req %0d ps after the edge of reg_ack, not in the next cycle",
+                       answer_edge_time - ack_rise_time));
+      end else if (reg_ack || (ack_fall_time <= ack_rise_time)) begin
+        fail("four-phase cycle not measured: reg_ack did not fall");
+      end else begin
+        cycle_time = ack_fall_time - request_edge_time;
+        cycle_count[(cycle_time / REG_PERIOD > 31) ? 31 : int'(cycle_time / REG_PERIOD)]++;
+        if ((cycle_time < CYCLE_MIN) || (cycle_time > CYCLE_MAX)) begin
+          fail($sformatf("four-phase cycle took %0d ps (%0d clk_reg edges)", cycle_time,
+                         cycle_time / REG_PERIOD));
+        end
+      end
+    end
   endtask
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
@@ -653,6 +683,7 @@ module tb_register_port;
     int          expected_pulses;
     int          outcome;
     string       latencies;
+    string       cycles;
 
     reset_both();
 
@@ -812,6 +843,20 @@ module tb_register_port;
       end
     end
     $display("reg_req to reg_ack in transfers clear of resets:%s", latencies);
+    if (latencies == "") begin
+      fail("no transfer clear of resets, latency not checked");
+    end
+    cycles = "";
+    for (int edges = 0; edges < 32; edges++) begin
+      if (cycle_count[edges] != 0) begin
+        cycles = {cycles, $sformatf(" %0d edges (%0d ns): %0d,", edges, edges * REG_PERIOD / 1000,
+                                    cycle_count[edges])};
+      end
+    end
+    $display("four-phase cycle in transfers clear of resets:%s", cycles);
+    if (cycles == "") begin
+      fail("no four-phase cycle measured");
+    end
     if ((reg_reset_old == 0) || (reg_reset_new == 0) || (scale_outcomes[ACK_BEFORE_RESET] == 0)
         || (scale_outcomes[ACK_AFTER_RESET] == 0) || (status_outcomes[ACK_BEFORE_RESET] == 0)
         || (status_outcomes[ACK_IN_RESET] == 0) || (status_outcomes[ACK_AFTER_RESET] == 0)
