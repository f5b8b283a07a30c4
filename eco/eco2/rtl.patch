--- a/rtl/pscch_regs.sv
+++ b/rtl/pscch_regs.sv
@@ -25,6 +25,7 @@
   input  logic                   arm_done_set,
   input  logic                   timeout_set,
   input  logic [19:0]            deadline_cycles,
+  input  logic                   slot_closed,
   output logic [23:0]            timeout_cycles,
 
   // Code construction results
@@ -275,8 +276,12 @@
   logic arm_done;
   logic arm_overrun;
   logic timeout_seen;
+  logic deadline_missed;
   logic status_write;
 
+  // A slot's figure above this many core cycles overruns the PSSCH buffer; the saturated figure is above it.
+  localparam logic [19:0] DEADLINE_LIMIT = 20'd90000;
+
   assign status_write = write_access & (word_addr == ADDR_STATUS);
 
   always_ff @(posedge clk) begin
@@ -285,6 +290,7 @@
       arm_done <= 1'b0;
       arm_overrun <= 1'b0;
       timeout_seen <= 1'b0;
+      deadline_missed <= 1'b0;
     end else begin
       if (arm_accepted) begin
         arm_pending <= 1'b1;
@@ -310,6 +316,12 @@
       end else if (status_write && reg_wdata[9]) begin
         timeout_seen <= 1'b0;
       end
+
+      if (slot_closed && deadline_cycles > DEADLINE_LIMIT) begin
+        deadline_missed <= 1'b1;
+      end else if (status_write && reg_wdata[10]) begin
+        deadline_missed <= 1'b0;
+      end
     end
   end
 
@@ -353,7 +365,7 @@
   logic [31:0] read_value;
   logic [31:0] carrier_word;
 
-  assign status_word = {17'd0, queue_level, 2'd0, timeout_seen, arm_overrun, 3'd0,
+  assign status_word = {17'd0, queue_level, 1'd0, deadline_missed, timeout_seen, arm_overrun, 3'd0,
                         arm_done, seq_constructing, arm_pending, seq_decoding, seq_active};
 
   always_comb begin
--- a/rtl/pscch_sequencer.sv
+++ b/rtl/pscch_sequencer.sv
@@ -19,6 +19,7 @@
   output logic              seq_decoding,
   output logic              seq_constructing,
   output logic [19:0]       deadline_cycles,
+  output logic              slot_closed,
   input  logic [23:0]       timeout_cycles,
 
   // Working set
@@ -213,6 +214,21 @@
     end
   end
 
+  // Release 1.5: DRAIN is left only on the slot's last record, the edge on which DEADLINE takes the
+  // slot's figure. drain_previous holds the state of the cycle before, so the slot is closed in the
+  // cycle after that edge, with the figure in DEADLINE, and the flag's set term reads registers only.
+  logic drain_previous;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drain_previous <= 1'b0;
+    end else begin
+      drain_previous <= (state == DRAIN);
+    end
+  end
+
+  assign slot_closed = drain_previous & (state == IDLE);
+
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       slot_cycles <= '0;
--- a/rtl/pscch_top.sv
+++ b/rtl/pscch_top.sv
@@ -102,6 +102,7 @@
   logic              seq_decoding;
   logic              seq_constructing;
   logic [19:0]       deadline_cycles;
+  logic              slot_closed;
   logic [23:0]       timeout_cycles;
   logic [3:0]        work_mask;
   logic [4:0]        work_slot;
@@ -141,6 +142,7 @@
     .arm_done_set     (arm_done_set),
     .timeout_set      (timeout_set),
     .deadline_cycles  (deadline_cycles),
+    .slot_closed      (slot_closed),
     .timeout_cycles   (timeout_cycles),
     .cc_done          (cc_done),
     .cc_threshold     (cc_threshold),
@@ -187,6 +189,7 @@
     .seq_decoding       (seq_decoding),
     .seq_constructing   (seq_constructing),
     .deadline_cycles    (deadline_cycles),
+    .slot_closed        (slot_closed),
     .timeout_cycles     (timeout_cycles),
     .work_mask          (work_mask),
     .work_slot          (work_slot),
