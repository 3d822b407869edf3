--- a/rtl/out_link.sv
+++ b/rtl/out_link.sv
@@ -34,7 +34,8 @@
   output logic                    out_link_up,
   input  logic                    out_credit,
 
-  output logic                    event_symbol_done
+  output logic                    event_symbol_done,
+  output logic                    event_credit_overflow
 );
 
   // -------------------------------------------------------------------------
@@ -188,4 +189,14 @@
     end
   end
 
+  // Credit overflow
+  // A credit that is not counted is the one lost at a full count. The event
+  // is registered here, because the register port sits at the far edge.
+  always_ff @(posedge clk) begin
+    if (reset)
+      event_credit_overflow <= 1'b0;
+    else
+      event_credit_overflow <= credit_in & ~credit_counted;
+  end
+
 endmodule
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -30,6 +30,7 @@
   input  logic        event_early_estimate,
   input  logic        event_alloc_error,
   input  logic        event_symbol_done,
+  input  logic        event_credit_overflow,
 
   // status
   input  logic [6:0]  alloc_units_current,
@@ -42,18 +43,19 @@
   // ---------------------------------------------------------------------------
   // Word addresses
   // ---------------------------------------------------------------------------
-  localparam logic [13:0] ADDRESS_ID              = 14'd0;
-  localparam logic [13:0] ADDRESS_CONTROL         = 14'd1;
-  localparam logic [13:0] ADDRESS_LOOP_GAIN       = 14'd2;
-  localparam logic [13:0] ADDRESS_PILOT_OFFSET    = 14'd3;
-  localparam logic [13:0] ADDRESS_STATUS          = 14'd4;
-  localparam logic [13:0] ADDRESS_TONE_ERRORS     = 14'd5;
-  localparam logic [13:0] ADDRESS_OVERRUNS        = 14'd6;
-  localparam logic [13:0] ADDRESS_EARLY_ESTIMATES = 14'd7;
-  localparam logic [13:0] ADDRESS_ALLOC_ERRORS    = 14'd8;
-  localparam logic [13:0] ADDRESS_SYMBOLS         = 14'd9;
-  localparam logic [13:0] ADDRESS_ALLOCATION      = 14'd10;
-  localparam logic [13:0] ADDRESS_CREDITS         = 14'd11;
+  localparam logic [13:0] ADDRESS_ID               = 14'd0;
+  localparam logic [13:0] ADDRESS_CONTROL          = 14'd1;
+  localparam logic [13:0] ADDRESS_LOOP_GAIN        = 14'd2;
+  localparam logic [13:0] ADDRESS_PILOT_OFFSET     = 14'd3;
+  localparam logic [13:0] ADDRESS_STATUS           = 14'd4;
+  localparam logic [13:0] ADDRESS_TONE_ERRORS      = 14'd5;
+  localparam logic [13:0] ADDRESS_OVERRUNS         = 14'd6;
+  localparam logic [13:0] ADDRESS_EARLY_ESTIMATES  = 14'd7;
+  localparam logic [13:0] ADDRESS_ALLOC_ERRORS     = 14'd8;
+  localparam logic [13:0] ADDRESS_SYMBOLS          = 14'd9;
+  localparam logic [13:0] ADDRESS_ALLOCATION       = 14'd10;
+  localparam logic [13:0] ADDRESS_CREDITS          = 14'd11;
+  localparam logic [13:0] ADDRESS_CREDIT_OVERFLOWS = 14'd12;
 
   localparam logic [31:0] BLOCK_ID = 32'h5A554C54;
 
@@ -183,14 +185,15 @@
   // ---------------------------------------------------------------------------
   // Status and counters
   // ---------------------------------------------------------------------------
-  logic [3:0]  status;
-  logic [3:0]  status_events;
-  logic [3:0]  status_clear;
+  logic [4:0]  status;
+  logic [4:0]  status_events;
+  logic [4:0]  status_clear;
   logic [15:0] tone_errors;
   logic [15:0] overruns;
   logic [15:0] early_estimates;
   logic [15:0] alloc_errors;
   logic [15:0] symbols;
+  logic [15:0] credit_overflows;
 
   // A write clears; an event in the same cycle still counts
   function automatic logic [15:0] count_next(input logic [15:0] value, input logic clear, input logic count_event);
@@ -201,24 +204,26 @@
     return base;
   endfunction
 
-  assign status_events = {event_alloc_error, event_early_estimate, event_overrun, event_tone_error};
-  assign status_clear  = (write_strobe && hold_address == ADDRESS_STATUS) ? hold_wdata[3:0] : 4'd0;
+  assign status_events = {event_credit_overflow, event_alloc_error, event_early_estimate, event_overrun, event_tone_error};
+  assign status_clear  = (write_strobe && hold_address == ADDRESS_STATUS) ? hold_wdata[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      status          <= '0;
-      tone_errors     <= '0;
-      overruns        <= '0;
-      early_estimates <= '0;
-      alloc_errors    <= '0;
-      symbols         <= '0;
+      status           <= '0;
+      tone_errors      <= '0;
+      overruns         <= '0;
+      early_estimates  <= '0;
+      alloc_errors     <= '0;
+      symbols          <= '0;
+      credit_overflows <= '0;
     end else begin
-      status          <= (status & ~status_clear) | status_events;
-      tone_errors     <= count_next(tone_errors, write_strobe && hold_address == ADDRESS_TONE_ERRORS, event_tone_error);
-      overruns        <= count_next(overruns, write_strobe && hold_address == ADDRESS_OVERRUNS, event_overrun);
-      early_estimates <= count_next(early_estimates, write_strobe && hold_address == ADDRESS_EARLY_ESTIMATES, event_early_estimate);
-      alloc_errors    <= count_next(alloc_errors, write_strobe && hold_address == ADDRESS_ALLOC_ERRORS, event_alloc_error);
-      symbols         <= count_next(symbols, write_strobe && hold_address == ADDRESS_SYMBOLS, event_symbol_done);
+      status           <= (status & ~status_clear) | status_events;
+      tone_errors      <= count_next(tone_errors, write_strobe && hold_address == ADDRESS_TONE_ERRORS, event_tone_error);
+      overruns         <= count_next(overruns, write_strobe && hold_address == ADDRESS_OVERRUNS, event_overrun);
+      early_estimates  <= count_next(early_estimates, write_strobe && hold_address == ADDRESS_EARLY_ESTIMATES, event_early_estimate);
+      alloc_errors     <= count_next(alloc_errors, write_strobe && hold_address == ADDRESS_ALLOC_ERRORS, event_alloc_error);
+      symbols          <= count_next(symbols, write_strobe && hold_address == ADDRESS_SYMBOLS, event_symbol_done);
+      credit_overflows <= count_next(credit_overflows, write_strobe && hold_address == ADDRESS_CREDIT_OVERFLOWS, event_credit_overflow);
     end
   end
 
@@ -229,19 +234,20 @@
 
   always_comb begin
     case (hold_address)
-      ADDRESS_ID:              read_value = BLOCK_ID;
-      ADDRESS_CONTROL:         read_value = {31'd0, cancel_enable};
-      ADDRESS_LOOP_GAIN:       read_value = {16'd0, loop_gain};
-      ADDRESS_PILOT_OFFSET:    read_value = {25'd0, pilot_offset};
-      ADDRESS_STATUS:          read_value = {28'd0, status};
-      ADDRESS_TONE_ERRORS:     read_value = {16'd0, tone_errors};
-      ADDRESS_OVERRUNS:        read_value = {16'd0, overruns};
-      ADDRESS_EARLY_ESTIMATES: read_value = {16'd0, early_estimates};
-      ADDRESS_ALLOC_ERRORS:    read_value = {16'd0, alloc_errors};
-      ADDRESS_SYMBOLS:         read_value = {16'd0, symbols};
-      ADDRESS_ALLOCATION:      read_value = {14'd0, alloc_format, alloc_pending_complete, 1'b0, alloc_units_pending, 1'b0, alloc_units_current};
-      ADDRESS_CREDITS:         read_value = {26'd0, credits_held};
-      default:                 read_value = '0;
+      ADDRESS_ID:               read_value = BLOCK_ID;
+      ADDRESS_CONTROL:          read_value = {31'd0, cancel_enable};
+      ADDRESS_LOOP_GAIN:        read_value = {16'd0, loop_gain};
+      ADDRESS_PILOT_OFFSET:     read_value = {25'd0, pilot_offset};
+      ADDRESS_STATUS:           read_value = {27'd0, status};
+      ADDRESS_TONE_ERRORS:      read_value = {16'd0, tone_errors};
+      ADDRESS_OVERRUNS:         read_value = {16'd0, overruns};
+      ADDRESS_EARLY_ESTIMATES:  read_value = {16'd0, early_estimates};
+      ADDRESS_ALLOC_ERRORS:     read_value = {16'd0, alloc_errors};
+      ADDRESS_SYMBOLS:          read_value = {16'd0, symbols};
+      ADDRESS_ALLOCATION:       read_value = {14'd0, alloc_format, alloc_pending_complete, 1'b0, alloc_units_pending, 1'b0, alloc_units_current};
+      ADDRESS_CREDITS:          read_value = {26'd0, credits_held};
+      ADDRESS_CREDIT_OVERFLOWS: read_value = {16'd0, credit_overflows};
+      default:                  read_value = '0;
     endcase
   end
 
--- a/rtl/zaria_ult.sv
+++ b/rtl/zaria_ult.sv
@@ -330,6 +330,7 @@
   // Register port
   // -------------------------------------------------------------------------
   logic       event_symbol_done;
+  logic       event_credit_overflow;
   logic [5:0] credits_held;
 
   reg_port u_reg_port (
@@ -351,6 +352,7 @@
     .event_early_estimate   (event_early_estimate),
     .event_alloc_error      (event_alloc_error),
     .event_symbol_done      (event_symbol_done),
+    .event_credit_overflow  (event_credit_overflow),
     .alloc_units_current    (alloc_units_current),
     .alloc_units_pending    (alloc_units_pending),
     .alloc_pending_complete (alloc_pending_complete),
@@ -610,28 +612,29 @@
   out_link #(
     .LANES (LANES)
   ) u_out_link (
-    .clk               (clk),
-    .reset             (core_reset),
-    .tone_valid        (corrected_valid),
-    .tone_data         (corrected_data),
-    .tone_unit_first   (corrected_unit_first),
-    .tone_unit_last    (corrected_unit_last),
-    .tone_user         (corrected_user),
-    .tone_symbol_end   (corrected_symbol_end),
-    .tone_close        (corrected_close),
-    .credit_reserve    (credit_reserve),
-    .credit_release    (credit_release),
-    .credits_available (credits_available),
-    .credits_held      (credits_held),
-    .out_valid         (out_valid),
-    .out_data          (out_data),
-    .out_tones         (out_tones),
-    .out_user          (out_user),
-    .out_first         (out_first),
-    .out_last          (out_last),
-    .out_link_up       (out_link_up),
-    .out_credit        (out_credit),
-    .event_symbol_done (event_symbol_done)
+    .clk                   (clk),
+    .reset                 (core_reset),
+    .tone_valid            (corrected_valid),
+    .tone_data             (corrected_data),
+    .tone_unit_first       (corrected_unit_first),
+    .tone_unit_last        (corrected_unit_last),
+    .tone_user             (corrected_user),
+    .tone_symbol_end       (corrected_symbol_end),
+    .tone_close            (corrected_close),
+    .credit_reserve        (credit_reserve),
+    .credit_release        (credit_release),
+    .credits_available     (credits_available),
+    .credits_held          (credits_held),
+    .out_valid             (out_valid),
+    .out_data              (out_data),
+    .out_tones             (out_tones),
+    .out_user              (out_user),
+    .out_first             (out_first),
+    .out_last              (out_last),
+    .out_link_up           (out_link_up),
+    .out_credit            (out_credit),
+    .event_symbol_done     (event_symbol_done),
+    .event_credit_overflow (event_credit_overflow)
   );
 
 endmodule
