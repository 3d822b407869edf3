diff --git a/tb/README.rst b/tb/README.rst
index ea27465..04aa324 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,8 +25,9 @@ simulator. A receiver on the output link returns a pool of 24 credits once
 and, rarely, 300 to 1,323), seeded by ``+seed``. In the last symbol of the
 ``abort`` case it returns credits one at a time instead, each once the link
 has been still for 64 cycles (no beat sent and no credit returned), so that
-the block stops at every reservation. A transmit word derived from
-a counter enters ``tx_in`` at every ``tx_clk`` edge and is checked at
+the block stops at every reservation. The credit overflow checks of the
+``registers`` run drive ``out_credit`` themselves. A transmit word derived
+from a counter enters ``tx_in`` at every ``tx_clk`` edge and is checked at
 ``tx_out`` two edges later.
 
 Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, after a
@@ -69,11 +70,18 @@ between them.
                                                         memory accesses
    timeout         ``timeout``                          short last symbol, ``alloc_ready`` after the        S4
                                                         23,040-cycle timeout
-   registers       bench-made                           reset values, RW, RO, W1C and clear-on-write
-                                                        fields, unmapped and byte addresses, every
-                                                        allocation error kind, tone-count errors,
-                                                        ALLOCATION, counter saturation, writes against
-                                                        errors in each cycle
+   registers       bench-made, then the credit          reset values, RW, RO, W1C and clear-on-write
+                   overflow checks: bench-made and      fields, unmapped and byte addresses, every
+                   ``workload`` twice with              allocation error kind, tone-count errors,
+                   ``out_credit`` driven by the run     ALLOCATION, counter saturation, writes against
+                                                        errors in each cycle; then STATUS bit 4 and
+                                                        ``CREDIT_OVERFLOWS``: reset values, credits
+                                                        ignored while ``out_link_up`` is low, W1C, clear
+                                                        by any write, saturation, resets of the other
+                                                        domains, meetings with writes, ``rst_n`` in
+                                                        mid-overflow, every beat and the overflow count
+                                                        with extra credits, a credit kept by the beat
+                                                        two cycles on
    resets          ``workload`` broken off, ``mixed``   ``rst_n`` alone during an idle and a stalled link,  R4, R5
                                                         then full traffic from zero credits (CREDITS reads
                                                         16); ``rst_n`` in each of 72 cycles of a read and
@@ -89,6 +97,26 @@ between them.
                                                         transfer after each
    ==============  ===================================  ==================================================  ==========
 
+The credit overflow checks of release 1.1 are the second part of the
+``registers`` run and not a run of their own, because the sign-off
+configuration takes at most twelve bench runs and release 1.0's twelve keep
+their names. They start once the run's own checks are done, after all three
+resets and with the credit line taken from the receiver, which is the state
+in which ``+test=credit_overflow`` starts them alone. That selection is kept
+for debugging and is not one of the sign-off runs. The checks share the
+run's error count, so an error in either part makes the run end with
+``BENCH FAIL``.
+
+The credit overflow checks play ``workload`` from a full count with a
+credit in the cycle of every beat and, at random, in one cycle of four, and
+compare ``CREDIT_OVERFLOWS`` with the port model. They then play the case
+again after a core reset, with one credit two cycles ahead of the first
+beat, whose cycle the first play gave, and none after it until the block
+stops. The beats sent and the credits held must then add up to 64. Were
+the credit taken to meet only a beat of its own cycle, it would be lost and
+they would add up to 63. The ``STATUS`` reads of the first play's case are
+masked at bit 4, because the case expects the bit clear.
+
 Figures are printed only by runs that play cases without stalls or resets in
 traffic: ``workload``, ``mixed``, ``wide``, ``errors``, ``next_alloc``,
 ``edge_ready`` and ``timeout``.
@@ -126,8 +154,8 @@ skipped. A case with an abort reads ``CREDITS`` once it has drained.
    ==========================================================  ==============================
    rule                                                        where
    ==========================================================  ==============================
-   no beat unless the block holds a credit (counted from       output monitor
-   ``out_credit`` while ``out_link_up`` is high)
+   no beat unless the block holds a credit (port credit        output monitor
+   model below)
    ``out_tones`` is 1 to 4, or 0 on a beat with ``out_last``   output monitor
    no beat outside a case, none beyond the expected stream     output monitor
    ``alloc_ready``, ``out_valid`` and ``out_link_up`` low      core reset tracker
@@ -149,6 +177,14 @@ skipped. A case with an abort reads ``CREDITS`` once it has drained.
    ``reg_ack`` once the first reset has acted
    ==========================================================  ==============================
 
+The credit count follows the Zaria-ULT interface specification, section 4.
+The port registers the credit and the beat, so a credit sampled in cycle
+``n`` with ``out_link_up`` high is settled two edges later against the beats
+up to cycle ``n+2``. It is lost as a credit overflow when the credits counted
+before it, less those beats, number 63, and counted otherwise. A beat whose
+cycle leaves the count below 0 fails. The same model gives the expected
+``CREDITS`` and ``CREDIT_OVERFLOWS`` in the credit overflow checks.
+
 The credit stall rule follows from the Zaria-ULT interface specification,
 section 4, and the Zaria-ULT block specification, section 9. Credits are
 reserved as tones are issued, one beat at a time, except that the beats that
@@ -236,19 +272,25 @@ needs a behavioural model of the cell::
        --top-module zaria_ult_tb -f rtl/files.f -f tb/bench.f CLOCK_GATE_MODEL
    obj_dir/Vzaria_ult_tb +test=stalls +seed=1 +period_ns=0.694
 
-The twelve runs take about 5 s together in Verilator. ``+case=NAME`` plays
-one case of ``tests/cases`` alone. The four-state run, in which no control
-output may be unknown after reset, is ``tests/four_state.sh``. Its simulator
-commands stand in ``tools/``. It runs the bench from an unknown start, from
-two random starts of the block's registers, and once with the resets released
-at the first falling edge, which must be caught.
+Built by ``make eco-bench``, the twelve runs took 5.8 to 7.8 s together on
+the release 1.1 RTL in five repeats on a loaded machine, and the
+``registers`` run 2.6 to 3.6 s of that. Without the credit overflow checks
+that run took about 1 s. ``+case=NAME`` plays one case of ``tests/cases``
+alone. The four-state run, in which no control output may be unknown after
+reset, is ``tests/four_state.sh``. Its simulator commands stand in
+``tools/``. It runs the bench from an unknown start, from two random starts
+of the block's registers, and once with the resets released at the first
+falling edge, which must be caught.
 
 6 Checks seen to fail
 =====================
 
 Each check below was seen to fail once on the fault given, either in an
 earlier revision of the RTL or in a copy with one change made for the
-purpose.
+purpose. The rows from ``CREDIT_OVERFLOWS`` on were made on copies of the
+release 1.1 RTL, one fault to a copy, and each made the ``registers`` run
+fail, with the credit overflow checks in it. The error counts and values
+given are those of that run.
 
 .. table:: Checks and the faults that made them fail
 
@@ -286,6 +328,30 @@ purpose.
                                                 testbench's tone plan, so the ``wide`` run expected 28
                                                 and 56 reads a symbol too few (a bench error, since
                                                 corrected)
+   ``CREDIT_OVERFLOWS`` and ``STATUS`` bit 4    release 1.0 RTL, which has neither: 33 errors, the
+                                                first ``register 0x0030 reads 00000000, expected
+                                                00000005``
+   ``CREDIT_OVERFLOWS`` against the port model  overflow taken as a credit at a count of 63 whatever the
+                                                beat: 16,205 counted against 14,858 in traffic, and
+                                                the replay's saved credit counted as an overflow
+                                                (0x0030 read 1)
+   saturation at 0xFFFF                         counter passing 0xFFFF to 0, with its write also made
+                                                to win over the event: 0x0030 read 0x8 where 0xFFFF
+                                                was due
+   W1C of bit 4                                 any ``STATUS`` write clears bit 4: a write of
+                                                0xFFFFFFEF left ``STATUS`` at 0
+   clear of the counter by any write            a write of 0 left the counter: 0x0030 read 5
+                                                after it
+   credits ignored while ``out_link_up`` is     credit registered at the port without ``out_link_up``:
+   low                                          ``CREDITS`` read 1 after the link came up
+   bit 4 against a write of 1                   the write's clear made to win over the overflow:
+                                                write step 9 against read step 8, where bit 3
+                                                has 6 and 6
+   counter against a write                      the write made to win over the overflow: write step
+                                                9 against read step 8, where ``ALLOC_ERRORS`` has 6
+                                                and 6
+   counter cleared by ``rst_n``                 counter left out of the core reset: 0x0030 read 0xFFFF
+                                                after ``rst_n`` in mid-overflow
    ===========================================  ==========================================================
 
 7 Limits
@@ -319,6 +385,21 @@ as it stays within the bound. The pairing of half A with even symbols is the
 testbench's reading of the memory map. The correction table's bits are
 stated outright, and a symbol given the wrong parity fails there as well.
 
+The credit overflow checks sweep a credit overflow and an allocation
+error over 32 cycles of a write and of a read. Each access is raised from a
+``reg_clk`` edge at one fixed ``clk`` phase, which recurs every 347
+``reg_clk`` cycles at the default periods, so each sweep must change its
+outcome at exactly one delay. The write's step less the read's step must be
+the same for ``STATUS`` bit 4 as for bit 3, and the same for
+``CREDIT_OVERFLOWS`` as for ``ALLOC_ERRORS``. This shows that the new bit
+and counter meet a write in the same way as those of release 1.0, on the
+assumption that an access takes the same number of ``clk`` cycles at every
+address. Whether the release 1.0 bit and counter themselves follow the
+simultaneous-event table is still not shown at the pins. The row for a
+counter at 0xFFFF is met in every cycle while the credit line is held high
+at saturation, and the row for a credit that meets a beat is checked
+through the port model and the replay's 64 credits.
+
 The items below cannot be shown at the pins or at the macro pins, and no run
 tries.
 
diff --git a/tb/zaria_ult_tb.sv b/tb/zaria_ult_tb.sv
index 140569f..d0c7cc0 100644
--- a/tb/zaria_ult_tb.sv
+++ b/tb/zaria_ult_tb.sv
@@ -28,6 +28,9 @@ module zaria_ult_tb;
   localparam int QUIET_CYCLES      = 64;
   localparam int ERROR_PRINTS      = 60;
   localparam int ERROR_STOP        = 200;
+  localparam int COUNTER_MAX       = 65535;
+  localparam int SWEEP_DELAYS      = 32;
+  localparam int PHASE_WAIT        = 1000;
 
   localparam real TX_HALF_NS       = 0.52085;
   localparam real REG_HALF_NS      = 2.0;
@@ -57,6 +60,10 @@ module zaria_ult_tb;
   localparam logic [15:0] ADDR_SYMBOLS         = 16'h24;
   localparam logic [15:0] ADDR_ALLOCATION      = 16'h28;
   localparam logic [15:0] ADDR_CREDITS         = 16'h2C;
+  localparam logic [15:0] ADDR_CREDIT_OVERFLOWS = 16'h30;
+
+  localparam logic [31:0] STATUS_ALLOCATION      = 32'h00000008;
+  localparam logic [31:0] STATUS_CREDIT_OVERFLOW = 32'h00000010;
 
   localparam logic [31:0] ID_VALUE             = 32'h5A554C54;
   localparam logic [31:0] CONTROL_RESET        = 32'h00000001;
@@ -348,6 +355,17 @@ module zaria_ult_tb;
   int     stalled_stops;
   int     tone_firsts_played;
 
+  // credit line driven by the run itself, and overflows at the port
+  bit     credit_manual;
+  bit     [1:0] port_credits;
+  int     port_counted;
+  int     port_beats;
+  int     overflows_model;
+  int     credits_saved;
+  int     first_beat_latency;
+  longint first_beat_cycle;
+  real    clk_rise_ns;
+
   // early estimate during processing
   bit     abort_active;
   int     abort_end;
@@ -430,6 +448,10 @@ module zaria_ult_tb;
     if (flags[3]) begin
       symbol_open = 1;
       symbol_first_cycle = cycle;
+      if (symbols_in_case == 1) begin
+        first_beat_cycle = cycle;
+        first_beat_latency = int'(cycle - completion_cycle);
+      end
       if (completions > 0 && figures_enabled && !trickle) begin
         symbols_measured++;
         if (cycle - completion_cycle > longint'(worst_latency))
@@ -736,6 +758,7 @@ module zaria_ult_tb;
 
   always @(posedge clk) begin
     cycle++;
+    clk_rise_ns = $realtime;
 
     // core reset tracker
     if (rst_n !== 1'b1) begin
@@ -791,10 +814,6 @@ module zaria_ult_tb;
     if (out_valid === 1'b1 && core_checked) begin
       if (!(out_tones inside {[3'd1:3'd4]}) && !(out_tones == 3'd0 && out_last === 1'b1))
         fail($sformatf("beat with %0d tones and out_last %b", out_tones, out_last));
-      if (credits_model < 1)
-        fail("beat sent without a credit");
-      else
-        credits_model--;
       check_beat();
       quiet_cycles = 0;
       still_cycles = 0;
@@ -805,11 +824,36 @@ module zaria_ult_tb;
         still_cycles++;
     end
 
-    // credits held by the block
-    if (out_link_up !== 1'b1 || !core_checked)
-      credits_model = 0;
-    else if (out_credit === 1'b1 && credits_model < CREDIT_MAX)
-      credits_model++;
+    // Credits held by the block. The port registers the credit and the
+    // beat, so the credit of cycle n is counted against the beat of cycle
+    // n+2, and it is settled here two edges after it was sampled.
+    if (out_link_up !== 1'b1 || !core_checked) begin
+      if (out_valid === 1'b1 && core_checked)
+        fail("beat sent without a credit");
+      port_credits = 2'b00;
+      port_counted = 0;
+      port_beats = 0;
+    end else begin
+      if (out_valid === 1'b1)
+        port_beats++;
+      if (port_credits[1]) begin
+        if (port_counted - port_beats == CREDIT_MAX)
+          overflows_model++;
+        else begin
+          port_counted++;
+          if (out_valid === 1'b1 && port_counted - port_beats == CREDIT_MAX)
+            credits_saved++;
+        end
+      end
+      if (port_counted < port_beats) begin
+        fail("beat sent without a credit");
+        port_counted = port_beats;
+      end
+      port_credits = {port_credits[0], out_credit === 1'b1};
+    end
+    credits_model = port_counted - port_beats;
+    if (core_in_reset)
+      overflows_model = 0;
 
     // input monitor
     if (!core_active && rst_n === 1'b1) begin
@@ -843,7 +887,10 @@ module zaria_ult_tb;
       receiving = 0;
 
     // receiver: the pool after link-up, then one credit per beat
-    if (out_link_up !== 1'b1 || !core_checked) begin
+    if (credit_manual) begin
+      link_seen_up = (out_link_up === 1'b1);
+      credits_owed = 0;
+    end else if (out_link_up !== 1'b1 || !core_checked) begin
       link_seen_up = 0;
       credits_owed = 0;
       out_credit <= 1'b0;
@@ -1166,6 +1213,7 @@ module zaria_ult_tb;
   int stop_mode;
   int stop_tone;
   bit stopped;
+  bit overflow_bit_masked;
 
   function automatic bit stop_now();
     case (stop_mode)
@@ -1189,6 +1237,7 @@ module zaria_ult_tb;
     logic [7:0]   op;
     logic [127:0] payload;
     logic [31:0]  data;
+    logic [31:0]  mask;
     int           index;
     load_case(name);
     start_accounting(name);
@@ -1258,10 +1307,13 @@ module zaria_ult_tb;
           to_clk();
         end
         OP_READ: begin
+          mask = payload[127:96];
+          if (overflow_bit_masked && (payload[15:0] & 16'hFFFC) == ADDR_STATUS)
+            mask = mask & ~STATUS_CREDIT_OVERFLOW;
           reg_read_value(payload[15:0], data);
-          if ((data & payload[127:96]) !== (payload[63:32] & payload[127:96]))
+          if ((data & mask) !== (payload[63:32] & mask))
             fail($sformatf("case %s record %0d: register 0x%04h reads %08h, expected %08h (mask %08h)",
-                           name, index - 1, payload[15:0], data, payload[63:32], payload[127:96]));
+                           name, index - 1, payload[15:0], data, payload[63:32], mask));
           to_clk();
         end
         OP_DRAIN:
@@ -1451,6 +1503,7 @@ module zaria_ult_tb;
     reg_check(ADDR_SYMBOLS, '0);
     reg_check(ADDR_ALLOCATION, allocation);
     reg_check(ADDR_CREDITS, credits);
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
   endtask
 
   task automatic write_and_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] value);
@@ -1495,7 +1548,7 @@ module zaria_ult_tb;
     check_all_registers(32'h8, 32'd2, '0, CREDIT_POOL);
 
     // unmapped addresses read 0 and take no write
-    unmapped = '{16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044, 16'h0048, 16'h0050,
+    unmapped = '{16'h0070, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044, 16'h0048, 16'h0050,
                  16'h0060, 16'h0080, 16'h0100, 16'h0204, 16'h0410, 16'h0820, 16'h1008, 16'h2000,
                  16'h4024, 16'h8000, 16'hFFF0, 16'hFFFC};
     foreach (unmapped[i]) begin
@@ -1908,6 +1961,417 @@ module zaria_ult_tb;
     play_case("workload");
   endtask
 
+  // -------------------------------------------------------------------------
+  // Credit overflow checks
+  // -------------------------------------------------------------------------
+  localparam int EVENT_ALLOC    = 1;
+  localparam int EVENT_OVERFLOW = 2;
+
+  string overflow_case = "workload";
+  real   aligned_phase_ns = -1.0;
+  bit    credit_driver_stop;
+
+  task automatic credit_line(input int cycles);
+    out_credit <= 1'b1;
+    repeat (cycles) @(negedge clk);
+    out_credit <= 1'b0;
+  endtask
+
+  // credits up to a count of 63 and none beyond, once earlier credits settle
+  task automatic fill_credits();
+    out_credit <= 1'b0;
+    repeat (3) @(negedge clk);
+    if (CREDIT_MAX > credits_model)
+      credit_line(CREDIT_MAX - credits_model);
+    repeat (3) @(negedge clk);
+    if (credits_model != CREDIT_MAX)
+      fail($sformatf("credit count %0d, not full", credits_model));
+  endtask
+
+  // The credit line stays high through a core reset and until out_link_up
+  // is seen high, so that every credit of the reset and of the link-up
+  // cycles must be ignored.
+  task automatic reset_with_credit_line();
+    int waited;
+    out_credit <= 1'b1;
+    core_reset_pulse();
+    waited = 0;
+    while (out_link_up !== 1'b1 && waited < REG_WAIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    out_credit <= 1'b0;
+    core_registers_reset();
+    if (out_link_up !== 1'b1)
+      fail("out_link_up not high after a core reset");
+  endtask
+
+  // the count against the port model, saturated
+  task automatic check_overflow_count(input string when);
+    logic [31:0] data;
+    logic [31:0] expected;
+    expected = overflows_model > COUNTER_MAX ? COUNTER_MAX : overflows_model;
+    reg_read_value(ADDR_CREDIT_OVERFLOWS, data);
+    if (data !== expected)
+      fail($sformatf("CREDIT_OVERFLOWS reads %08h %s, the port model gives %0d overflows", data, when, overflows_model));
+  endtask
+
+  task automatic clear_overflow_count(input logic [31:0] data);
+    reg_write_value(ADDR_CREDIT_OVERFLOWS, data);
+    overflows_model = 0;
+  endtask
+
+  // A reg_clk falling edge at the clk phase of the first one taken. An
+  // access from such an edge lands in the same clk cycle every time, so an
+  // event a set number of clk cycles after the edge always meets it alike.
+  task automatic align_phase();
+    real phase;
+    for (int waited = 0; waited < PHASE_WAIT; waited++) begin
+      @(negedge reg_clk);
+      phase = $realtime - clk_rise_ns;
+      if (aligned_phase_ns < 0.0 && phase > 0.01 && phase < 2.0 * clk_half_ns - 0.01)
+        aligned_phase_ns = phase;
+      if (aligned_phase_ns >= 0.0 && phase > aligned_phase_ns - 0.0005 && phase < aligned_phase_ns + 0.0005)
+        return;
+    end
+    fail("no reg_clk edge at the aligned clk phase");
+  endtask
+
+  task automatic raise_events(input int events);
+    fork
+      begin
+        if ((events & EVENT_ALLOC) != 0)
+          bad_entry();
+      end
+      begin
+        if ((events & EVENT_OVERFLOW) != 0)
+          credit_line(1);
+      end
+    join
+  endtask
+
+  // the request rises one reg_clk cycle after an aligned edge, and the
+  // events are driven at the clk falling edge delay cycles after the first
+  // one that follows it
+  task automatic access_against_events(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                       input int events, input int delay, output logic [31:0] read_data);
+    bit done;
+    lock_register_port();
+    align_phase();
+    fork
+      reg_access(write, address, data, read_data, done);
+      begin
+        repeat (delay + 1) @(negedge clk);
+        raise_events(events);
+      end
+    join
+    reg_lock = 0;
+    if (!done)
+      fail($sformatf("%s of 0x%04h against an error not acknowledged", write ? "write" : "read", address));
+    to_clk();
+  endtask
+
+  // the delay at which a sweep's outcome leaves its early value, once only
+  function automatic int sweep_step(input string what, input bit seen [$], input bit early);
+    int step;
+    bit bad;
+    string line;
+    step = -1;
+    bad = 0;
+    foreach (seen[i]) begin
+      if (step < 0 && seen[i] != early)
+        step = i;
+      else if (step >= 0 && seen[i] == early)
+        bad = 1;
+    end
+    if (step < 1 || bad) begin
+      line = "";
+      foreach (seen[i])
+        line = {line, seen[i] ? "1" : "0"};
+      fail($sformatf("%s: the outcome over delays 0 to %0d is %s, not one step from %0d", what,
+                     seen.size() - 1, line, early));
+      return -1;
+    end
+    return step;
+  endfunction
+
+  function automatic void compare_steps(input string what, input string reference,
+                                        input int write_step, input int read_step,
+                                        input int reference_write, input int reference_read);
+    if (write_step < 0 || read_step < 0 || reference_write < 0 || reference_read < 0)
+      return;
+    $display("meeting: %s write step %0d read step %0d, %s write step %0d read step %0d",
+             what, write_step, read_step, reference, reference_write, reference_read);
+    if (write_step - read_step != reference_write - reference_read)
+      fail($sformatf("%s meets a write %0d cycles from where %s does", what,
+                     (write_step - read_step) - (reference_write - reference_read), reference));
+  endfunction
+
+  // Where a write and an error meet is not visible at the pins. Each sweep
+  // takes its event over 32 cycles of a write and of a read at one clk
+  // phase, and the step of the write against the step of the read gives the
+  // meeting relative to the read. The new bit and counter must meet a write
+  // at the same place as STATUS bit 3 and ALLOC_ERRORS.
+  task automatic meeting_sweeps();
+    logic [31:0] data;
+    bit          status3_write [$];
+    bit          status4_write [$];
+    bit          status3_read [$];
+    bit          status4_read [$];
+    bit          alloc_write [$];
+    bit          alloc_read [$];
+    bit          overflow_write [$];
+    bit          overflow_read [$];
+    logic [31:0] both_bits;
+    both_bits = STATUS_ALLOCATION | STATUS_CREDIT_OVERFLOW;
+    for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
+      access_against_events(1'b1, ADDR_STATUS, both_bits, EVENT_ALLOC | EVENT_OVERFLOW, delay, data);
+      reg_read_value(ADDR_STATUS, data);
+      if ((data & ~both_bits) != 0)
+        fail($sformatf("STATUS %08h after a clear met two errors %0d cycles on", data, delay));
+      status3_write.push_back(data[3]);
+      status4_write.push_back(data[4]);
+      reg_write_value(ADDR_STATUS, both_bits);
+      access_against_events(1'b0, ADDR_STATUS, '0, EVENT_ALLOC | EVENT_OVERFLOW, delay, data);
+      if ((data & ~both_bits) != 0)
+        fail($sformatf("STATUS read %08h against two errors %0d cycles on", data, delay));
+      status3_read.push_back(data[3]);
+      status4_read.push_back(data[4]);
+
+      access_against_events(1'b1, ADDR_ALLOC_ERRORS, 32'h0000_0000, EVENT_ALLOC, delay, data);
+      reg_read_value(ADDR_ALLOC_ERRORS, data);
+      if (data > 1)
+        fail($sformatf("ALLOC_ERRORS %08h after a clear met an error %0d cycles on", data, delay));
+      alloc_write.push_back(data[0]);
+      access_against_events(1'b1, ADDR_CREDIT_OVERFLOWS, 32'hFFFF_FFFF, EVENT_OVERFLOW, delay, data);
+      reg_read_value(ADDR_CREDIT_OVERFLOWS, data);
+      if (data > 1)
+        fail($sformatf("CREDIT_OVERFLOWS %08h after a clear met an overflow %0d cycles on", data, delay));
+      overflow_write.push_back(data[0]);
+
+      reg_write_value(ADDR_ALLOC_ERRORS, 32'h0000_0001);
+      reg_write_value(ADDR_CREDIT_OVERFLOWS, 32'h0000_0001);
+      access_against_events(1'b0, ADDR_ALLOC_ERRORS, '0, EVENT_ALLOC, delay, data);
+      if (data > 1)
+        fail($sformatf("ALLOC_ERRORS read %08h against an error %0d cycles on", data, delay));
+      alloc_read.push_back(data[0]);
+      access_against_events(1'b0, ADDR_CREDIT_OVERFLOWS, '0, EVENT_OVERFLOW, delay, data);
+      if (data > 1)
+        fail($sformatf("CREDIT_OVERFLOWS read %08h against an overflow %0d cycles on", data, delay));
+      overflow_read.push_back(data[0]);
+    end
+
+    compare_steps("STATUS bit 4", "bit 3",
+                  sweep_step("STATUS bit 4 cleared against an overflow", status4_write, 1'b0),
+                  sweep_step("STATUS bit 4 read against an overflow", status4_read, 1'b1),
+                  sweep_step("STATUS bit 3 cleared against an allocation error", status3_write, 1'b0),
+                  sweep_step("STATUS bit 3 read against an allocation error", status3_read, 1'b1));
+    compare_steps("CREDIT_OVERFLOWS", "ALLOC_ERRORS",
+                  sweep_step("CREDIT_OVERFLOWS cleared against an overflow", overflow_write, 1'b0),
+                  sweep_step("CREDIT_OVERFLOWS read against an overflow", overflow_read, 1'b1),
+                  sweep_step("ALLOC_ERRORS cleared against an allocation error", alloc_write, 1'b0),
+                  sweep_step("ALLOC_ERRORS read against an allocation error", alloc_read, 1'b1));
+  endtask
+
+  task automatic test_credit_overflow();
+    logic [31:0] clear_values [4];
+    figures_enabled = 0;
+
+    // reset values
+    reg_check(ADDR_STATUS, '0);
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
+    reg_check(ADDR_CREDITS, '0);
+
+    // credits in a core reset and before out_link_up are ignored
+    to_clk();
+    reset_with_credit_line();
+    reg_check(ADDR_CREDITS, '0);
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
+    reg_check(ADDR_STATUS, '0);
+
+    // 63 credits fill the count, the next five overflow
+    to_clk();
+    fill_credits();
+    reg_check(ADDR_CREDITS, CREDIT_MAX);
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
+    reg_check(ADDR_STATUS, '0);
+    to_clk();
+    credit_line(5);
+    reg_check(ADDR_CREDIT_OVERFLOWS, 32'd5);
+    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
+    reg_check(ADDR_CREDITS, CREDIT_MAX);
+    reg_check(16'h0031, 32'd5);
+    reg_check(16'h0032, 32'd5);
+    reg_check(16'h0033, 32'd5);
+    check_overflow_count("after five overflows");
+    reg_check(ADDR_TONE_ERRORS, '0);
+    reg_check(ADDR_OVERRUNS, '0);
+    reg_check(ADDR_EARLY_ESTIMATES, '0);
+    reg_check(ADDR_ALLOC_ERRORS, '0);
+    reg_check(ADDR_SYMBOLS, '0);
+
+    // bit 4 is cleared by a 1 there only, and not by the counter's clear
+    write_and_check(ADDR_STATUS, 32'hFFFF_FFEF, STATUS_CREDIT_OVERFLOW);
+    write_and_check(ADDR_STATUS, 32'h0000_0000, STATUS_CREDIT_OVERFLOW);
+    reg_check(ADDR_CREDIT_OVERFLOWS, 32'd5);
+    write_and_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_0000, '0);
+    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
+    write_and_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW, '0);
+
+    // any write clears the counter, and leaves bit 4
+    clear_values = '{32'hFFFF_FFFF, 32'h0001_0000, 32'h0000_0005, 32'h8000_0000};
+    foreach (clear_values[i]) begin
+      to_clk();
+      credit_line(i + 2);
+      reg_check(ADDR_CREDIT_OVERFLOWS, 32'(i + 2));
+      write_and_check(ADDR_CREDIT_OVERFLOWS, clear_values[i], '0);
+      reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
+    end
+    overflows_model = 0;
+
+    // resets of the other two domains keep the bit and the count
+    to_clk();
+    credit_line(3);
+    reg_reset_pulse();
+    repeat (SYNC_CYCLES + 1) @(negedge reg_clk);
+    tx_reset_pulse();
+    reg_check(ADDR_CREDIT_OVERFLOWS, 32'd3);
+    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
+    check_overflow_count("after resets of the register port and the transmit bus");
+
+    meeting_sweeps();
+
+    // saturation, counted one overflow a cycle with the line held high
+    write_and_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW | STATUS_ALLOCATION, '0);
+    clear_overflow_count('0);
+    to_clk();
+    credit_line(COUNTER_MAX - 1);
+    reg_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_FFFE);
+    check_overflow_count("one short of saturation");
+    to_clk();
+    credit_line(1);
+    reg_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_FFFF);
+    to_clk();
+    out_credit <= 1'b1;
+    reg_check(ADDR_CREDIT_OVERFLOWS, 32'h0000_FFFF);
+    reg_check(ADDR_CREDITS, CREDIT_MAX);
+    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
+    check_overflow_count("at saturation with the line high");
+    $display("credit overflow: %0d overflows counted to saturation", overflows_model);
+
+    // a core reset in mid-overflow clears both, and the refilled link counts none
+    to_clk();
+    reset_with_credit_line();
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
+    reg_check(ADDR_STATUS, '0);
+    reg_check(ADDR_CREDITS, '0);
+    to_clk();
+    fill_credits();
+    repeat (4) @(negedge clk);
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
+    reg_check(ADDR_STATUS, '0);
+    reg_check(ADDR_CREDITS, CREDIT_MAX);
+
+    // Traffic from a full count, with a credit in every beat's cycle and
+    // others at random. The case reads STATUS expecting 0, so bit 4 is
+    // masked there and judged here.
+    clear_overflow_count('0);
+    credits_saved = 0;
+    overflow_bit_masked = 1;
+    credit_driver_stop = 0;
+    to_clk();
+    fork
+      begin
+        play_case(overflow_case);
+        credit_driver_stop = 1;
+      end
+      begin
+        while (!credit_driver_stop) begin
+          out_credit <= (out_valid === 1'b1) || draw_test(4) == 0;
+          @(negedge clk);
+        end
+        out_credit <= 1'b0;
+      end
+    join
+    overflow_bit_masked = 0;
+    repeat (4) @(negedge clk);
+    check_overflow_count("after traffic");
+    reg_check(ADDR_STATUS, STATUS_CREDIT_OVERFLOW);
+    reg_check(ADDR_CREDITS, credits_model);
+    $display("credit overflow: %0d overflows in traffic, %0d credits at a count of 63 kept by a beat",
+             overflows_model, credits_saved);
+    if (credits_saved == 0)
+      fail("no credit met a beat at a count of 63");
+    if (overflows_model == 0)
+      fail("no credit overflow in traffic");
+    replay_with_early_credit();
+  endtask
+
+  // The case again from a full count, with one credit two cycles ahead of
+  // its first beat and none after it until the block stops. That credit
+  // meets the beat and counts, so the beats sent and the credits held at
+  // the stop add up to 64. Read as meeting a beat of its own cycle, it
+  // would be lost and they would add up to 63.
+  task automatic replay_with_early_credit();
+    logic [31:0] held;
+    longint      target;
+    int          stop_beats;
+    reset_with_credit_line();
+    fill_credits();
+    completed_in_case = 0;
+    stop_beats = -1;
+    held = '0;
+    fork
+      play_case(overflow_case);
+      begin
+        while (completed_in_case < 1)
+          @(negedge clk);
+        target = completion_cycle + longint'(first_beat_latency) - 2;
+        while (cycle + 1 < target)
+          @(negedge clk);
+        if (cycle + 1 != target || case_beats > 0)
+          fail($sformatf("credit for cycle %0d not placed ahead of the first beat", target));
+        else
+          credit_line(1);
+        while (case_beats == 0 || !(quiet_cycles >= QUIET_CYCLES && expect_index < expect_count))
+          @(negedge clk);
+        stop_beats = case_beats;
+        reg_read_value(ADDR_CREDITS, held);
+
+        // the receiver takes over with a pool, then a credit a beat
+        credits_owed = CREDIT_POOL;
+        credit_manual = 0;
+      end
+    join
+    if (first_beat_cycle != target + 2)
+      fail($sformatf("first beat of the replay in cycle %0d, not %0d as in the first play", first_beat_cycle, target + 2));
+    $display("credit overflow: replay stopped after %0d beats holding %0d credits", stop_beats, held);
+    if (stop_beats + int'(held) != CREDIT_MAX + 1)
+      fail($sformatf("%0d beats sent and %0d credits held at the stop, not 64: the credit ahead of the first beat was lost",
+                     stop_beats, held));
+    reg_check(ADDR_CREDIT_OVERFLOWS, '0);
+    reg_check(ADDR_STATUS, '0);
+  endtask
+
+  // The credit overflow checks run at the end of the registers run, since
+  // the sign-off bench takes twelve runs at most. All three resets and a
+  // quiet credit line give them the start state of +test=credit_overflow.
+  task automatic test_registers_and_credit_overflow();
+    test_registers();
+
+    credit_manual = 1;
+    out_credit <= 1'b0;
+    fork
+      core_reset_pulse();
+      reg_reset_pulse();
+      tx_reset_pulse();
+    join
+    core_registers_reset();
+    repeat (SYNC_CYCLES + 1) @(negedge reg_clk);
+    to_clk();
+    test_credit_overflow();
+  endtask
+
   // -------------------------------------------------------------------------
   // Run selection
   // -------------------------------------------------------------------------
@@ -1919,11 +2383,12 @@ module zaria_ult_tb;
       return;
     end
     case (test_name)
-      "stalls":         test_stalls();
-      "registers":      test_registers();
-      "resets":         test_core_resets();
-      "side_resets":    test_side_resets();
-      "reset_together": test_resets_together();
+      "stalls":          test_stalls();
+      "registers":       test_registers_and_credit_overflow();
+      "resets":          test_core_resets();
+      "side_resets":     test_side_resets();
+      "reset_together":  test_resets_together();
+      "credit_overflow": test_credit_overflow();
       default: begin
         cases_of(test_name, names);
         if (names.size() == 0)
@@ -1978,6 +2443,7 @@ module zaria_ult_tb;
     shadow_pilot_offset = '0;
     #0.0005;
     hold_credits = (test_name == "registers");
+    credit_manual = (test_name == "credit_overflow");
     trickle = 0;
     still_cycles = 0;
     stall_random = 32'h2545F491 ^ seed;
