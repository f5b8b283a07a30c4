--- a/tb/pscch_tb.sv
+++ b/tb/pscch_tb.sv
@@ -37,6 +37,11 @@
   localparam int STATUS_ARM_DONE    = 4;
   localparam int STATUS_OVERRUN     = 8;
   localparam int STATUS_TIMEOUT     = 9;
+  localparam int STATUS_MISSED      = 10;
+
+  // DEADLINE figures
+  localparam longint DEADLINE_LIMIT     = 90000;
+  localparam longint DEADLINE_SATURATED = 20'hFFFFF;
 
   function automatic logic [15:0] carrier_reg(int c, int offset);
     return 16'h0100 + 16'(c * 16 + offset);
@@ -568,8 +573,11 @@
       (sci_valid === 1'b1 && sci_ready !== 1'b1) |=> $stable(sci_data[END_OF_SLOT_BIT]))
     else fail("end_of_slot_stable: bit 84 of sci_data changed while sci_ready was low");
 
+  realtime core_edge_time = 0;
+
   always @(posedge clk_core) begin
     core_cycle++;
+    core_edge_time = $realtime;
     if (checking) begin
       if (rst_core_n === 1'b0) begin
         core_reset_edges++;
@@ -711,6 +719,10 @@
     deadline_served++;
   end
 
+  function automatic longint deadline_register(longint cycles);
+    return cycles > DEADLINE_SATURATED ? DEADLINE_SATURATED : cycles;
+  endfunction
+
   task automatic watch_deadline(slot_vectors s);
     logic [31:0] value;
     while (!s.finished && !s.aborted) @(posedge clk_core);
@@ -718,7 +730,7 @@
     s.deadline = s.finish_cycle - s.last_stored_cycle;
     reg_read(REG_DEADLINE, value);
     if (s.aborted) return;
-    if (deadline_exact && longint'(value[19:0]) != s.deadline)
+    if (deadline_exact && longint'(value[19:0]) != deadline_register(s.deadline))
       fail($sformatf("%s: DEADLINE reads %0d, the bench measured %0d cycles", s.label, value[19:0], s.deadline));
     else
       note($sformatf("%s done: deadline %0d cycles (register %0d)", s.label, s.deadline, value[19:0]));
@@ -880,6 +892,7 @@
     if (status[STATUS_ARM_DONE] != armed_since_reset) fail($sformatf("STATUS 0x%08h: arm_done should be %0b", status, armed_since_reset));
     if (status[STATUS_OVERRUN]) fail($sformatf("STATUS 0x%08h: unexpected arm_overrun", status));
     if (status[STATUS_TIMEOUT]) fail($sformatf("STATUS 0x%08h: unexpected timeout", status));
+    if (status[STATUS_MISSED]) fail($sformatf("STATUS 0x%08h: unexpected deadline_missed", status));
     if (status[14:12] != 0) fail($sformatf("STATUS 0x%08h: output queue not empty", status));
     check_records_counter();
     if (exact_drops) check_drop_total();
@@ -2139,6 +2152,245 @@
     final_checks(1);
   endtask
 
+  // Test: deadline-missed flag
+
+  task automatic expect_missed(bit level, string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_MISSED] !== level)
+      fail($sformatf("%s: STATUS 0x%08h, deadline_missed should be %0b", what, status, level));
+  endtask
+
+  task automatic clear_missed();
+    reg_write(REG_STATUS, 32'h1 << STATUS_MISSED);
+    expect_missed(1'b0, "after a write of bit 10");
+  endtask
+
+  // A slot whose last record the scheduler holds back. We return once that record waits at the port,
+  // so that releasing it closes the slot on the edge we choose.
+  task automatic arm_held_slot(slot_vectors template, output slot_vectors run);
+    @(negedge clk_core);
+    ready_mode = READY_ALWAYS;
+    arm_slot(template, run);
+    fork
+      send_beats(run, GAP_FILE);
+      stall_after(run, run.record_count() - 1);
+    join
+    while (sci_valid !== 1'b1 && !run.aborted) @(posedge clk_core);
+  endtask
+
+  task automatic release_held(slot_vectors run, longint cycle);
+    ready_from(cycle, 1'b1);
+    wait_finished(run, 1000);
+    in_flight.delete();
+    ready_mode = READY_ALWAYS;
+    if (run.finish_cycle != cycle)
+      fail($sformatf("%s: last record taken at cycle %0d, released for cycle %0d", run.label, run.finish_cycle, cycle));
+  endtask
+
+  task automatic slot_with_figure(slot_vectors template, longint figure, output slot_vectors run);
+    arm_held_slot(template, run);
+    release_held(run, run.last_stored_cycle + figure);
+    reg_expect(REG_DEADLINE, 32'(deadline_register(figure)), $sformatf("%s held for %0d cycles, DEADLINE", run.label, figure));
+  endtask
+
+  // Read in the first clk_cfg cycle after a clk_cfg reset alone
+  task automatic cfg_reset_read(logic [15:0] addr, output logic [31:0] value);
+    realtime ack_time;
+    cfg_lock();
+    @(negedge clk_cfg);
+    #(0.1);
+    rst_cfg_n = 1'b0;
+    repeat (5) @(negedge clk_cfg);
+    #(0.1);
+    rst_cfg_n = 1'b1;
+    cfg_raise(1'b0, addr, 32'h0);
+    cfg_complete(1'b0, addr, value, ack_time);
+    cfg_unlock();
+  endtask
+
+  // Read in the first clk_cfg cycle after a core reset
+  task automatic core_reset_read(logic [15:0] addr, output logic [31:0] value);
+    realtime ack_time;
+    cfg_lock();
+    core_reset_pulse(5);
+    cfg_raise(1'b0, addr, 32'h0);
+    cfg_complete(1'b0, addr, value, ack_time);
+    cfg_unlock();
+  endtask
+
+  // Timed accesses. An access raised on a clk_cfg falling edge reaches the core a fixed number of core
+  // cycles later as long as the edge keeps its phase to clk_core, so every timed access waits for the
+  // phase of the first. Reads and writes cross alike, so a read's edge is also the edge of a write.
+  realtime raise_phase = -1.0;
+
+  task automatic raise_at_phase(bit we, logic [15:0] addr, logic [31:0] data, output longint cycle);
+    realtime phase;
+    for (int n = 0; n < 5000; n++) begin
+      @(negedge clk_cfg);
+      phase = $realtime - core_edge_time;
+      if (raise_phase < 0) raise_phase = phase;
+      if (phase > raise_phase - 0.0005 && phase < raise_phase + 0.0005) break;
+      if (n == 4999) fail("no clk_cfg falling edge came back to the phase of the first timed access");
+    end
+    cycle = core_cycle;
+    cfg_raise(we, addr, data);
+  endtask
+
+  // The held slot's last record goes offset cycles after the raise of the access, and at least hold
+  // cycles after the slot's last stored beat.
+  task automatic timed_access(slot_vectors run, longint hold, int offset, bit we, logic [15:0] addr,
+                              logic [31:0] data, output logic [31:0] value);
+    longint raised;
+    realtime ack_time;
+    while (core_cycle < run.last_stored_cycle + hold) @(posedge clk_core);
+    cfg_lock();
+    raise_at_phase(we, addr, data, raised);
+    fork
+      release_held(run, raised + offset);
+      cfg_complete(we, addr, value, ack_time);
+    join
+    cfg_unlock();
+  endtask
+
+  // DEADLINE takes a slot's figure on the edge that accepts its last record, so a read on that edge
+  // still gives the figure before. The first offset that gives the old figure is the access's lag.
+  task automatic find_access_lag(output int lag);
+    slot_vectors run;
+    logic [31:0] previous;
+    logic [31:0] value;
+    lag = -1;
+    for (int offset = 2; offset < 40 && lag < 0; offset++) begin
+      program_case_slot(0);
+      arm_held_slot(slots[0], run);
+      reg_read(REG_DEADLINE, previous);
+      timed_access(run, longint'(previous) + 1, offset, 1'b0, REG_DEADLINE, 32'h0, value);
+      if (value == previous) lag = offset;
+      else if (longint'(value) != deadline_register(run.finish_cycle - run.last_stored_cycle))
+        fail($sformatf("DEADLINE read with the last record %0d cycles after the raise gives %0d, neither the old %0d nor the new %0d",
+                       offset, value, previous, run.finish_cycle - run.last_stored_cycle));
+    end
+    if (lag < 0) fail("no timed read of DEADLINE gave the old figure");
+    else if (lag < 4) fail($sformatf("a timed access reaches the core %0d cycles after its raise, too soon for the set-edge runs", lag));
+    else note($sformatf("a timed access reaches the core %0d cycles after its raise", lag));
+  endtask
+
+  // Accesses around the flag's set edge. With the access on edge A, a last record taken on A - 2 sets
+  // the flag on A - 1, one taken on A - 1 sets it on A itself, and one taken on A sets it on A + 1.
+  task automatic set_edge_accesses(int lag);
+    slot_vectors run;
+    logic [31:0] value;
+    int offsets[5] = '{-2, -1, -2, -1, 0};
+    bit writes[5] = '{0, 0, 1, 1, 1};
+    bit read_flag[5] = '{1, 0, 0, 0, 0};
+    bit flag_left[5] = '{1, 1, 0, 1, 1};
+    string names[5] = '{"read one edge after the set", "read on the set edge", "write one edge after the set",
+                        "write on the set edge", "write one edge before the set"};
+    foreach (offsets[t]) begin
+      program_case_slot(0);
+      arm_held_slot(slots[0], run);
+      clear_missed();
+      timed_access(run, DEADLINE_LIMIT + 1, lag + offsets[t], writes[t], REG_STATUS,
+                   writes[t] ? 32'h1 << STATUS_MISSED : 32'h0, value);
+      if (!writes[t] && value[STATUS_MISSED] !== read_flag[t])
+        fail($sformatf("%s: STATUS reads 0x%08h, deadline_missed should be %0b", names[t], value, read_flag[t]));
+      expect_missed(flag_left[t], {names[t], ", then"});
+      note($sformatf("%s: flag %0b afterwards", names[t], flag_left[t]));
+    end
+  endtask
+
+  task automatic test_deadline_missed();
+    slot_vectors run;
+    slot_vectors empty;
+    logic [31:0] value;
+    logic [31:0] status;
+    int lag;
+    load_case("small");
+    if (slots.size() < 2) begin
+      fail("the small case needs two slots");
+      return;
+    end
+    if (slots[0].writes[slots[0].writes.size() - 1][9] || slots[0].writes[slots[0].writes.size() - 1][11]) begin
+      fail("small/slot0 enables carrier 1 or 3; the timeout slot needs both free");
+      return;
+    end
+
+    // At the limit and one above
+    program_case_slot(0);
+    slot_with_figure(slots[0], DEADLINE_LIMIT, run);
+    expect_missed(1'b0, "DEADLINE at the limit");
+    program_case_slot(0);
+    slot_with_figure(slots[0], DEADLINE_LIMIT + 1, run);
+    expect_missed(1'b1, "DEADLINE one above the limit");
+
+    // clk_cfg reset alone
+    cfg_reset_read(REG_STATUS, value);
+    if (value !== ((32'h1 << STATUS_ARM_DONE) | (32'h1 << STATUS_MISSED)))
+      fail($sformatf("STATUS read in the first cycle after a clk_cfg reset gave 0x%08h", value));
+    reg_expect(REG_DEADLINE, 32'(DEADLINE_LIMIT + 1), "DEADLINE after a clk_cfg reset");
+
+    // Write-one-to-clear
+    reg_write(REG_STATUS, ~(32'h1 << STATUS_MISSED));
+    expect_missed(1'b1, "after a write of every bit but 10");
+    reg_write(REG_STATUS, 32'h0);
+    expect_missed(1'b1, "after a write of zero");
+    reg_write(REG_STATUS, 32'h1 << STATUS_MISSED);
+    reg_expect(REG_STATUS, 32'h1 << STATUS_ARM_DONE, "STATUS after a write of bit 10");
+
+    // Zero-mask arm with DEADLINE still above the limit
+    empty = new;
+    empty.label = "zero-mask arm";
+    arm_write(empty, 32'h0000_0006);
+    for (int tries = 0; tries < 50; tries++) begin
+      read_status(status);
+      if (status[STATUS_ARM_DONE] && !status[STATUS_ARM_PENDING]) break;
+    end
+    repeat (100) @(posedge clk_core);
+    reg_expect(REG_STATUS, 32'h1 << STATUS_ARM_DONE, "STATUS after a zero-mask arm");
+    reg_expect(REG_DEADLINE, 32'(DEADLINE_LIMIT + 1), "DEADLINE after a zero-mask arm");
+
+    // Slot closed by the timeout
+    program_case_slot(0);
+    slot_with_figure(with_timeout(slots[0], 12000), DEADLINE_LIMIT + 1, run);
+    read_status(status);
+    if (!status[STATUS_TIMEOUT] || !status[STATUS_MISSED])
+      fail($sformatf("%s: STATUS 0x%08h, expected the timeout and deadline_missed", run.label, status));
+    reg_write(REG_STATUS, 32'h1 << STATUS_TIMEOUT);
+    read_status(status);
+    if (status[STATUS_TIMEOUT] || !status[STATUS_MISSED])
+      fail($sformatf("STATUS 0x%08h after a write of bit 9", status));
+    clear_missed();
+
+    // Saturated figure
+    program_case_slot(0);
+    slot_with_figure(slots[0], DEADLINE_SATURATED + 1, run);
+    expect_missed(1'b1, "DEADLINE saturated");
+
+    // Core reset in a slot already past the limit
+    program_case_slot(0);
+    arm_held_slot(slots[0], run);
+    while (core_cycle < run.last_stored_cycle + DEADLINE_LIMIT + 100) @(posedge clk_core);
+    core_reset_read(REG_STATUS, value);
+    if (value !== 32'h0) fail($sformatf("STATUS read in the first cycle after a core reset gave 0x%08h", value));
+    ready_mode = READY_ALWAYS;
+    repeat (2000) @(posedge clk_core);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset cut a late slot");
+    reg_expect(REG_DEADLINE, 32'h0, "DEADLINE after a core reset cut a late slot");
+
+    // Set edge
+    find_access_lag(lag);
+    if (lag >= 4) set_edge_accesses(lag);
+
+    // A slot in time
+    clear_missed();
+    ready_mode = READY_RANDOM;
+    arm_case_slot(1, run);
+    send_beats(run, GAP_FILE);
+    wait_finished(run, 400000);
+    in_flight.delete();
+    final_checks(1);
+  endtask
+
   // Run selection and watchdog
   initial begin
     realtime limit_ns;
@@ -2152,6 +2404,7 @@
       "arm_points":   limit_ns = 500_000;
       "end_of_slot":  limit_ns = 500_000;
       "end_of_slot_reset": limit_ns = 800_000;
+      "deadline_missed": limit_ns = 4_000_000;
       default:        limit_ns = 300_000;
     endcase
     #(limit_ns);
@@ -2173,7 +2426,7 @@
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
       "workload", "mixed", "malformed", "backpressure", "registers", "core_reset", "cfg_reset", "reset_step", "arm_points",
-        "end_of_slot", "end_of_slot_reset": ;
+        "end_of_slot", "end_of_slot_reset", "deadline_missed": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -2281,5 +2534,14 @@
       end_run();
     end
   end
+
+  initial begin
+    @(posedge run_started);
+    if (test_name == "deadline_missed") begin
+      void'($urandom(32'h5c0c_a11e));
+      test_deadline_missed();
+      end_run();
+    end
+  end
 
 endmodule
