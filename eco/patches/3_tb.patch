--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,6 +18,10 @@
 change 1 ns after the rising edge of their clock and outputs are sampled at the
 falling edge, so the bench also runs on netlists without delays.
 
+The bench counts completed slots at the ports. A rise of ``slot_busy`` outside reset
+starts a slot, its fall completes it, and ``rst_n`` clears the count. Every check of
+a whole STATUS word in every run expects that count, modulo four, in SLOTS.
+
 ``jd_port_monitor`` checks the port rules in every run: ``slot_busy``, ``smp_ready``
 and ``sym_valid`` in reset and in the three cycles of leaving it, ``smp_ready`` high
 while idle, ``sym_valid`` only within a slot, symbol stability under back-pressure,
@@ -33,7 +37,9 @@
 2 Runs
 ======
 
-A run is selected with ``+test=NAME``. The twelve runs are listed below.
+A run is selected with ``+test=NAME``. The runs are listed below. The sign-off
+command takes at most twelve runs, so run slots is run at the end of run regs and
+not on its own.
 
 =============  ===================================================================================
 Run            Checks
@@ -55,7 +61,16 @@
                the registers, a slot with CODE_EN = 0 (5,872 samples, no symbol, CYCLES), writes
                while busy dropped with REG_BUSY, every event flag, W1C one bit at a time, the
                acknowledge latency of 4 to 6 ``reg_clk`` cycles, and a request withdrawn before
-               ``reg_ack`` (served once, ``reg_ack`` high for one cycle)
+               ``reg_ack`` (served once, ``reg_ack`` high for one cycle), then run slots
+slots          STATUS.SLOTS on slots with CODE_EN = 0. ID, then 0 in a read in the first cycle
+               after ``rst_n``, one count per slot over six slots, the last four strobed in the
+               first cycle in which ``slot_busy`` is low (1, 2, 3, 0 and 1 read in slots 2 to 6, 2
+               after). Writes of four patterns to STATUS, a clearing write to FLAGS and a write to
+               every address, and writes to STATUS and FLAGS while busy, all leaving SLOTS alone.
+               ``reg_rst_n`` over the end of a slot with a STATUS read in flight (the slot
+               counted, read in the first cycle after), ``rst_n`` in mid-slot with a STATUS read
+               in flight (0), the read against the increment of section 3, and both resets with a
+               read in the first cycle after (0)
 busy           Idle samples discarded, strobes 0 and 16 cycles after a discard dropped with
                STROBE_DRAIN and 17 cycles after accepted, channel-estimate write, strobe and
                register writes while busy dropped with their flags, wrong antenna tags
@@ -92,12 +107,12 @@
 3 Requests in one cycle
 =======================
 
-Two sweeps in run busy make a request meet a strobe in the same ``clk`` cycle. Before
-each access ``reg_clk`` is aligned to ``clk`` at the same phase, and the strobe is sent
-in one of ten consecutive cycles around the access. Two accesses started the same way
-are performed at the same ``clk`` edge, so each offset is tried twice, once with the
-access under test and once with a read that shows on which side of the access the
-strobe fell.
+Two sweeps in run busy make a request meet a strobe in the same ``clk`` cycle, and one
+in run slots makes a read meet the increment of SLOTS. Before each access ``reg_clk``
+is aligned to ``clk`` at the same phase, and the strobe is sent in one of ten
+consecutive cycles around the access. Two accesses started the same way are performed
+at the same ``clk`` edge, so each offset is tried twice, once with the access under
+test and once with a read that shows on which side of the access the strobe fell.
 
 * CODE_EN is written from no code to one code (code 7 of case few) against an
   accepted strobe. The write must be either performed, with the slot sending that
@@ -109,7 +124,21 @@
   same offset a FLAGS read must show the bit exactly when the clearing write does not
   keep it: a read misses an event of its own cycle and a clear loses to it.
 
-Both sweeps must reach both outcomes.
+* STATUS is read against the end of a slot with CODE_EN = 0, whose length is fixed.
+  ``reg_clk`` is aligned 4.1 ns after a chosen ``clk`` edge, from five cycles to one
+  cycle before the edge at which ``slot_busy`` falls, one cycle later in each trial.
+  At each offset a CYCLES read over the first slot after ``rst_n`` (0 before the
+  load) is paired with a STATUS read over the next slot (SLOTS 1 to 2). The STATUS
+  reads must go from busy with the old count, to idle with the old count in exactly
+  one cycle, to idle with the new count, and CYCLES must read its new value exactly
+  where SLOTS does.
+
+Each sweep must reach every outcome. In the sweep of SLOTS the read whose access is
+performed in the cycle in which ``slot_busy`` is first low, which is the cycle in
+which CYCLES loads and SLOTS counts, returns the old count and the old CYCLES. The
+next cycle's read returns both new values. The window assumes that the access falls
+four ``clk`` cycles after the aligned ``reg_clk`` edge, as it does at 12.8 ns. At
+another period the window may miss the increment, and the run then fails.
 
 4 Running
 =========
@@ -134,7 +163,9 @@
 table generator (``make cycle-tables``, reference model, section 6).
 
 The sign-off command runs all twelve runs from ``design.json`` in Verilator. In the last
-bench check they took 11.1 s together, run clip 1.7 s of it.
+bench check of release 1.2 they took 11.1 s together, run clip 1.7 s of it. In the bench
+check of the patched sources of release 1.3 they took 17.8 s, run busy 3.3 s and run
+regs, with run slots in it, 2.1 s.
 
 5 Checks seen to fail
 =====================
@@ -166,6 +197,16 @@
 * Unknown outputs: in the four-state script, a copy of the selector without the reset
   of its output queue's count left ``sym_valid`` unknown after reset, and the port
   monitor failed every run.
+* SLOTS: run slots failed on six copies of the patched register file, each at the
+  check named. A count one cycle late failed the pairing with CYCLES at the first
+  cycle after the load. A read multiplexer that shows the new count in the cycle of
+  the load failed it at that cycle. A write to STATUS that loads the count failed
+  after the write of all ones, a clearing write to FLAGS that clears it after that
+  write, a count also reset by ``reg_rst_n`` at the read after ``reg_rst_n``, and a
+  count of every fall of ``slot_busy`` at the read in the first cycle after ``rst_n``
+  (1, counting the end of the reset). On the unpatched RTL the run failed on ID, and
+  the bench of release 1.2 failed every run on the patched RTL, on ID or on a whole
+  STATUS word with a nonzero count.
 
 6 Netlist benches
 =================
@@ -205,6 +246,9 @@
 interface (``slot_busy`` low and ``smp_ready`` high from the third edge), and no output
 may ever be unknown.
 
+After each reset, and after the second ``rst_n`` of case core_alone, a STATUS read
+must find SLOTS a known 0, because no slot runs in this bench.
+
 ==============  ==========  ==================================================================
 Case            Reset       Checks
 ==============  ==========  ==================================================================
@@ -229,8 +273,10 @@
 ``tools/reset_four_state.sh`` prints a table of the four outputs and one of the cases,
 with each case's samples, samples in reset, register reads and errors. It fails when an
 output or a case fails or is missing from the log, on a simulator error and on a
-time-out. All three cases pass on the synthesized and the routed netlist of the
-current RTL, with 8, 18 and 10 reads. The bench applies each reset alone only with the
+time-out. All three cases passed on the synthesized and the routed netlist of release
+1.2, with 8, 18 and 10 reads. With the reads of SLOTS the cases make 9, 20 and 11 reads,
+and pass on the patched RTL. They have not yet been run on a netlist of release 1.3.
+The bench applies each reset alone only with the
 core idle, at one phase of ``reg_clk`` against ``clk``, and reads no flag after an
 event. Resets in a slot, with a request in flight and at other phases are the runs
 reset_core, reset_reg and reset_regport of the top-level bench.
@@ -255,6 +301,9 @@
 values), and so did power_up, whose core then leaves reset with ``reg_rst_n``. The
 copies are not kept.
 
+The read of SLOTS after each reset failed in all three cases on a copy of the patched
+RTL whose count flops had no reset (SLOTS unknown). The copy is not kept.
+
 7 Not checked
 =============
 
@@ -262,7 +311,12 @@
 
 * The sweeps of section 3 rest on two accesses started at the same phase being
   performed at the same ``clk`` edge, and on STROBE_BUSY being set the same number of
-  cycles after each strobe. They do not find the edge of an access by itself.
+  cycles after each strobe. They do not find the edge of an access by itself. The
+  sweep of SLOTS finds it only against the fall of ``slot_busy`` that the same read
+  shows.
+* A write to STATUS or FLAGS in the cycle in which SLOTS counts, and the increment
+  from 3 to 0 or from 0 to 1 in the sweep, which reads only the step from 1 to 2.
+  The wrap is read in a slot, away from its increment.
 * Channel-estimate writes dropped while the core leaves reset: the estimates are
   undefined after ``rst_n``, so only the flags show the drop.
 * The acknowledge latency is checked only on accesses that find the port idle.
@@ -349,3 +403,9 @@
 
 Mutants 22, 100 and 101 stay survivors in the sign-off report, because its proof does not
 finish on this design, and the bars allow for them.
+
+On the patched sources of release 1.3 the default draw holds the same 52 mutants with the
+same verdicts (29 of 30 and 18 of 20 caught), and mutants 22, 100 and 101 survive on the
+unpatched and the patched design alike. The draw's only mutant in ``jd_registers`` is the
+FLAGS address decode of the clearing write, caught by run regs, and none falls in the
+logic of SLOTS. That logic was tested with the copies of section 5 instead.
--- a/tb/jd_engine_tb.sv
+++ b/tb/jd_engine_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [7:0] ADDR_CHIPS   = 8'h10;
   localparam logic [7:0] ADDR_USER    = 8'h20;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4A44_0100;
+  localparam logic [31:0] ID_VALUE    = 32'h4A44_0101;
   localparam logic [31:0] CTRL_RESET  = 32'h0000_0004;
   localparam logic [31:0] CODE_RESET  = 32'h0000_FFFF;
   localparam logic [31:0] SCALE_RESET = 32'h000E_0211;
@@ -718,6 +718,33 @@
     end
   endtask
 
+  // Completed slots as the ports show them. A rise of slot_busy outside
+  // reset starts a slot and its fall completes it. rst_n clears the count
+  // and abandons a running slot.
+  int     slots_done      = 0;
+  longint slot_done_cycle = 0;
+  bit     slot_running    = 1'b0;
+  logic   busy_before     = 1'b1;
+
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      slots_done   = 0;
+      slot_running = 1'b0;
+    end else if (busy_before === 1'b0 && slot_busy === 1'b1) begin
+      slot_running = 1'b1;
+    end else if (busy_before === 1'b1 && slot_busy === 1'b0 && slot_running) begin
+      slot_running    = 1'b0;
+      slots_done++;
+      slot_done_cycle = cycle;
+    end
+    busy_before = slot_busy;
+  end
+
+  // STATUS.SLOTS in place
+  function automatic logic [31:0] slots_field();
+    return 32'(slots_done % 4) << 4;
+  endfunction
+
   // Waits for the slot to end and checks its symbols and samples. slot_cycles
   // counts from the accepted strobe to the last accepted symbol.
   task automatic finish_slot(output longint slot_cycles);
@@ -922,8 +949,9 @@
   task automatic check_status_early();
     logic [31:0] value;
     reg_read(ADDR_STATUS, value);
-    if ((value & 32'hFFFF_FFF3) !== 32'h1) begin
-      fail($sformatf("STATUS reads %08h early in a slot, expected busy in data field 0", value));
+    if ((value & 32'hFFFF_FFF3) !== (32'h1 | slots_field())) begin
+      fail($sformatf("STATUS reads %08h early in a slot, expected busy in data field 0 after %0d slots",
+                     value, slots_done));
     end
   endtask
 
@@ -933,8 +961,9 @@
     reg_expect(ADDR_CYCLES, 32'(slot_cycles), "CYCLES after the slot");
     reg_expect(ADDR_FLAGS, flags, "FLAGS after the slot");
     reg_read(ADDR_STATUS, value);
-    if ((value & 32'hFFFF_FFF3) !== 32'h2) begin
-      fail($sformatf("STATUS reads %08h after the slot, expected idle after data field 1", value));
+    if ((value & 32'hFFFF_FFF3) !== (32'h2 | slots_field())) begin
+      fail($sformatf("STATUS reads %08h after the slot, expected idle after data field 1 and %0d slots",
+                     value, slots_done));
     end
   endtask
 
@@ -1215,8 +1244,9 @@
     // STATUS while the second data field's symbols leave
     wait (symbol_count >= expected_count * 3 / 4);
     reg_read(ADDR_STATUS, value);
-    if ((value & 32'hFFFF_FFF3) !== 32'h3 || value[3:2] == 2'd3) begin
-      fail($sformatf("STATUS reads %08h while data field 1 is sent, expected busy in data field 1", value));
+    if ((value & 32'hFFFF_FFF3) !== (32'h3 | slots_field()) || value[3:2] == 2'd3) begin
+      fail($sformatf("STATUS reads %08h while data field 1 is sent, expected busy in data field 1 after %0d slots",
+                     value, slots_done));
     end
     reg_expect(ADDR_CYCLES, 32'h0, "CYCLES during the first slot");
     finish_slot(slot_cycles);
@@ -1785,6 +1815,236 @@
   endtask
 
   // ==========================================================================
+  // Run: slots
+  // ==========================================================================
+
+  // Offsets of the sweep from the end of the slot. The access falls four
+  // cycles after the aligned reg_clk edge, so the window holds two reads
+  // before the end and two after the increment.
+  localparam int SLOTS_SWEEP_FIRST = -5;
+  localparam int SLOTS_SWEEP_LAST  = -1;
+
+  logic [31:0] status_patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0010, 32'h0000_0020};
+
+  longint empty_cycles;
+
+  // STATUS against the given busy, field and stage, with SLOTS from the
+  // completed slots, taken once the read has returned.
+  task automatic expect_status(input logic [31:0] fields, input bit immediate, input string what);
+    logic [31:0] value;
+    bit          done;
+    reg_access(1'b0, ADDR_STATUS, 32'h0, immediate, value, done);
+    if (!done) fail($sformatf("%s: STATUS read did not complete", what));
+    else if (value !== (fields | slots_field())) begin
+      fail($sformatf("%s: STATUS reads %08h, expected %08h after %0d slots", what, value,
+                     fields | slots_field(), slots_done));
+    end
+  endtask
+
+  task automatic start_empty_slot();
+    expected_count = 0;
+    start_slot();
+  endtask
+
+  // A read whose request rises with the reg_clk edge MEET_PHASE after clk
+  // edge target, so that its access falls a fixed number of cycles later.
+  task automatic read_from_cycle(input logic [7:0] address, input longint target, output logic [31:0] value);
+    realtime nominal;
+    realtime goal;
+    bit      done;
+    if (cycle > target - 8) fail($sformatf("bench: read from cycle %0d asked for in cycle %0d", target, cycle));
+    while (cycle < target - 8) @(negedge clk);
+    @(posedge reg_clk);
+    nominal     = $realtime + REG_PERIOD;
+    goal        = clk_rise_time + real'(target - cycle) * clk_period + MEET_PHASE;
+    reg_stretch = goal - nominal;
+    reg_access(1'b0, address, 32'h0, 1'b0, value, done);
+    if (!done) fail($sformatf("read of %02h from cycle %0d did not complete", address, target));
+  endtask
+
+  // A slot without codes and a read from offset cycles after its expected
+  // end. The slot must take the length of the first one.
+  task automatic empty_slot_with_read(input logic [7:0] address, input int offset, output logic [31:0] value);
+    bit ended;
+    start_empty_slot();
+    fork
+      wait_slot_end(ended);
+      read_from_cycle(address, strobe_cycle + empty_cycles + offset, value);
+    join
+    if (ended && busy_fall_cycle - strobe_cycle != empty_cycles) begin
+      fail($sformatf("bench: slot without codes ended %0d cycles after its strobe, the first after %0d",
+                     busy_fall_cycle - strobe_cycle, empty_cycles));
+    end
+  endtask
+
+  task automatic test_slots();
+    logic [31:0] value;
+    logic [31:0] cycles_seen;
+    bit          ended;
+    bit          done;
+    bit          accepted;
+    longint      at_cycle;
+    int          phase;
+    int          phase_count [3];
+
+    load_case("few");
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+
+    // rst_n alone, a read in its first cycle after
+    core_reset_pulse();
+    expect_status(32'h0, 1'b1, "first cycle after rst_n");
+    wait_clk(8);
+
+    // first slot without codes, its length for the later ones
+    config_write(ADDR_CODE_EN, 32'h0);
+    start_empty_slot();
+    expect_status(32'h1, 1'b0, "first slot");
+    wait_slot_end(ended);
+    empty_cycles = busy_fall_cycle - strobe_cycle;
+    note($sformatf("slot without codes ends %0d cycles after its strobe", empty_cycles));
+    expect_status(32'h2, 1'b0, "after the first slot");
+    reg_expect(ADDR_CYCLES, 32'(empty_cycles - 1), "CYCLES after the first slot");
+
+    // Five slots, the last four each strobed in the first cycle in which
+    // slot_busy is low. SLOTS reads 1, 2, 3, 0 and 1 in them and 2 after.
+    for (int slot = 2; slot <= 6; slot++) begin
+      string where;
+      where = $sformatf("slot %0d", slot);
+      if (slot == 2) begin
+        start_empty_slot();
+        expect_status(32'h1, 1'b0, where);
+        continue;
+      end
+      while (cycle < strobe_cycle + empty_cycles - 1) @(negedge clk);
+      if (slot_busy !== 1'b1 || slot_samples != SLOT_SAMPLES) begin
+        fail($sformatf("bench: %s: previous slot not in its last cycle (busy %b, %0d samples)",
+                       where, slot_busy, slot_samples));
+      end
+      slot_open = 1'b0;
+      arm_slot();
+      expected_count = 0;
+      drive_strobe(1'b1);
+      @(negedge clk);
+      at_cycle = cycle;
+      if (slot_busy !== 1'b0) fail($sformatf("%s: slot_busy high in the strobe's cycle", where));
+      drive_strobe(1'b0);
+      accepted = slot_busy === 1'b1;
+      if (!accepted) begin
+        fail($sformatf("%s: strobe in the first idle cycle was not accepted", where));
+        break;
+      end
+      strobe_cycle = at_cycle;
+      slot_open    = 1'b1;
+      expect_status(32'h1, 1'b0, where);
+      reg_expect(ADDR_CYCLES, 32'(empty_cycles - 1), $sformatf("%s: CYCLES", where));
+    end
+    wait_slot_end(ended);
+    expect_status(32'h2, 1'b0, "after the back-to-back slots");
+
+    // writes leave SLOTS alone: STATUS itself, a clearing write to FLAGS and
+    // a write to every address
+    foreach (status_patterns[i]) begin
+      reg_write(ADDR_STATUS, status_patterns[i]);
+      expect_status(32'h2, 1'b0, $sformatf("after writing %08h to STATUS", status_patterns[i]));
+    end
+    reg_write(ADDR_FLAGS, FLAG_ALL);
+    expect_status(32'h2, 1'b0, "after a clearing write to FLAGS");
+    for (int address = 0; address < 256; address++) begin
+      if (is_config(8'(address))) config_write(8'(address), 32'hFFFF_FFFF);
+      else reg_write(8'(address), 32'hFFFF_FFFF);
+    end
+    expect_status(32'h2, 1'b0, "after a write to every address");
+    config_write(ADDR_CODE_EN, 32'h0);
+
+    // Writes while busy, then reg_rst_n alone over the end of the slot with a
+    // STATUS read in flight. The slot is counted.
+    start_empty_slot();
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_write(ADDR_FLAGS, FLAG_ALL);
+    expect_status(32'h1, 1'b0, "after writes to STATUS and FLAGS while busy");
+    reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after writes to STATUS and FLAGS while busy");
+    fork
+      wait_slot_end(ended);
+      begin
+        while (cycle < strobe_cycle + empty_cycles - 4) @(negedge clk);
+        reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, value, done);
+      end
+      begin
+        @(posedge reg_req);
+        reg_reset_pulse();
+        if (!(slot_done_cycle > strobe_cycle)) fail("bench: the slot did not end during reg_rst_n");
+        expect_status(32'h2, 1'b1, "first cycle after reg_rst_n over the end of a slot");
+      end
+    join
+
+    // rst_n alone in mid-slot with a STATUS read in flight. The read is
+    // performed after the reset, maybe while slot_busy is still high.
+    start_empty_slot();
+    wait_clk(2000);
+    fork
+      begin
+        reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, value, done);
+        if (!done) fail("STATUS read across rst_n did not complete");
+        else if ((value & ~32'h1) !== 32'h0) fail($sformatf("STATUS read across rst_n returned %08h", value));
+      end
+      begin
+        @(posedge reg_req);
+        slot_open = 1'b0;
+        core_reset_pulse();
+      end
+    join
+    wait_drained();
+    expect_status(32'h0, 1'b0, "after rst_n in a slot");
+    reg_expect(ADDR_CYCLES, 32'h0, "CYCLES after rst_n in a slot");
+
+    // A read against the increment, swept over the end of the slot a cycle
+    // at a time, in pairs started at the same cycle: CYCLES over the first
+    // slot after rst_n (0 to its length), STATUS over the next (SLOTS 1 to
+    // 2). Reads go from busy with the old count to idle with the old count,
+    // in exactly one cycle, to idle with the new count, and CYCLES changes
+    // with SLOTS.
+    phase = 0;
+    foreach (phase_count[i]) phase_count[i] = 0;
+    for (int offset = SLOTS_SWEEP_FIRST; offset <= SLOTS_SWEEP_LAST; offset++) begin
+      int    seen;
+      string where;
+      where = $sformatf("read %0d cycles from the end of the slot", offset);
+      core_reset_pulse();
+      wait_clk(4);
+      config_write(ADDR_CODE_EN, 32'h0);
+      empty_slot_with_read(ADDR_CYCLES, offset, cycles_seen);
+      empty_slot_with_read(ADDR_STATUS, offset, value);
+      note($sformatf("%s: CYCLES %08h, STATUS %08h", where, cycles_seen, value));
+      case (value)
+        32'h13:  seen = 0;
+        32'h12:  seen = 1;
+        32'h22:  seen = 2;
+        default: seen = -1;
+      endcase
+      if (seen < 0) begin
+        fail($sformatf("%s: STATUS reads %08h, expected 00000013, 00000012 or 00000022", where, value));
+        continue;
+      end
+      if (seen < phase) fail($sformatf("%s: STATUS reads %08h after a later value", where, value));
+      if (cycles_seen !== ((seen == 2) ? 32'(empty_cycles - 1) : 32'h0)) begin
+        fail($sformatf("%s: CYCLES reads %08h where STATUS reads %08h", where, cycles_seen, value));
+      end
+      phase = seen;
+      phase_count[seen]++;
+    end
+    note($sformatf("reads against the increment: %0d busy, %0d idle with the old count, %0d with the new",
+                   phase_count[0], phase_count[1], phase_count[2]));
+    if (phase_count[1] != 1) begin
+      fail($sformatf("SLOTS changed %0d cycles after slot_busy fell, expected 1", phase_count[1]));
+    end
+    if (phase_count[0] == 0 || phase_count[2] == 0) fail("bench: the sweep did not reach both sides of the end");
+
+    // both resets, a read in the first cycle after
+    both_reset_pulse();
+    expect_status(32'h0, 1'b1, "first cycle after both resets");
+  endtask
+
+  // ==========================================================================
   // Watchdog
   // ==========================================================================
 
@@ -1859,9 +2119,15 @@
         else fail("run case needs +case=NAME");
       end
       "regs": begin
-        watchdog_limit = 2.0e6;
+        watchdog_limit = 6.0e6;
         power_on_reset(1'b0);
         test_regs();
+        test_slots();
+      end
+      "slots": begin
+        watchdog_limit = 4.0e6;
+        power_on_reset(1'b0);
+        test_slots();
       end
       "busy": begin
         watchdog_limit = 4.0e6;
--- a/tb/netlist_reset_tb.sv
+++ b/tb/netlist_reset_tb.sv
@@ -345,7 +345,7 @@
   typedef logic [31:0] register_set_t [8];
 
   localparam register_set_t RESET_VALUES = '{
-    32'h4A44_0100, 32'h0000_0004, 32'h0000_0000, 32'h0000_FFFF,
+    32'h4A44_0101, 32'h0000_0004, 32'h0000_0000, 32'h0000_FFFF,
     32'h000E_0211, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
 
   string register_names [8] = '{"ID", "CTRL", "SIGMA2", "CODE_EN", "SCALE", "STATUS", "FLAGS", "CYCLES"};
@@ -365,6 +365,21 @@
     end
   endtask
 
+  // STATUS.SLOTS after a reset. No slot runs in this bench, so the count
+  // must be a known 0 after either reset.
+  task automatic check_slots(input string name);
+    bit acknowledged;
+    ack_rule = ACK_FREE;
+    raise_request(ADDR_STATUS, 1'b0, '0);
+    wait_ack($sformatf("read of STATUS %s", name), acknowledged);
+    if (acknowledged) begin
+      case_reads[current_case]++;
+      if (reg_rdata[5:4] !== 2'b00) fail($sformatf("STATUS.SLOTS is %b %s, expected 00", reg_rdata[5:4], name));
+    end
+    close_request($sformatf("read of STATUS %s", name));
+    ack_rule = ACK_LOW;
+  endtask
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -415,11 +430,11 @@
 
   // Values written before each reset alone, none of them a reset value
   localparam register_set_t CORE_WRITTEN = '{
-    32'h4A44_0100, 32'h0000_0006, 32'h0000_1234, 32'h0000_00A5,
+    32'h4A44_0101, 32'h0000_0006, 32'h0000_1234, 32'h0000_00A5,
     32'h0008_0305, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
 
   localparam register_set_t PORT_WRITTEN = '{
-    32'h4A44_0100, 32'h0000_0005, 32'h0000_0ABC, 32'h0000_5A00,
+    32'h4A44_0101, 32'h0000_0005, 32'h0000_0ABC, 32'h0000_5A00,
     32'h0010_0407, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
 
   initial begin
@@ -447,6 +462,7 @@
       end
     join
     settle();
+    check_slots("after power-up");
     read_registers(RESET_VALUES);
     case_done[POWER_UP] = 1'b1;
 
@@ -465,6 +481,7 @@
     close_request("read of CTRL held through rst_n");
     rdata_checked = 1'b0;
     ack_rule      = ACK_LOW;
+    check_slots("after rst_n");
     read_registers(RESET_VALUES);
 
     // A request raised in rst_n waits, and is performed on the reset value
@@ -485,6 +502,7 @@
     close_request("read of CTRL raised in rst_n");
     ack_rule = ACK_LOW;
     settle();
+    check_slots("after a second rst_n");
     case_done[CORE_ALONE] = 1'b1;
 
     // reg_rst_n alone clears reg_ack at once and keeps the registers, the
@@ -510,6 +528,7 @@
     close_request("read of SIGMA2 held through reg_rst_n");
     rdata_checked = 1'b0;
     ack_rule      = ACK_LOW;
+    check_slots("after reg_rst_n");
     read_registers(PORT_WRITTEN);
     case_done[REGISTER_ALONE] = 1'b1;
 
