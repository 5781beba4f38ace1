Event lead: keep the candidate and hit streams within four events of each other over any sequence of
resets and stalls, so that the 4-bit event numbers always pair a candidate with its own event.

A new unit, lrr_event_lead, counts hit events minus candidate events completed at the ports. It is
cleared, from a register, only by a full reset, in which a core reset and hresetn overlap or lie less
than three core_clk cycles apart. hit_ready is held at a lead of 3 and cand_ready at -2, and a beat
in the candidate input register is dropped while the hits are held.

diff -ruN a/rtl/lrr_cand_in.sv b/rtl/lrr_cand_in.sv
--- a/rtl/lrr_cand_in.sv
+++ b/rtl/lrr_cand_in.sv
@@ -14,6 +14,8 @@
   input  logic        cand_empty,
 
   input  logic        run_core,
+  input  logic        cands_held,
+  input  logic        hits_held,
 
   // event buffers
   input  logic        read_pointer,
@@ -59,7 +61,7 @@
   logic [7:0]  skipped_next;
 
   // Accept into the empty input register; the beat then waits there for its buffer
-  assign cand_ready = run_core && !head_valid;
+  assign cand_ready = run_core && !head_valid && !cands_held;
   assign accept     = cand_valid && cand_ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -90,7 +92,8 @@
 
   // Take a match once a record, and for a candidate the fetch engine, is free
   assign take         = matched && record_free && (head_empty || fetch_idle);
-  assign drop         = older;
+  // A head beat while the hits are held is older than every buffer still to come
+  assign drop         = older || (head_valid && hits_held);
   assign skip         = newer;
   assign read_release = (take && (head_last || head_empty)) || skip;
 
diff -ruN a/rtl/lrr_event_lead.sv b/rtl/lrr_event_lead.sv
--- a/rtl/lrr_event_lead.sv
+++ b/rtl/lrr_event_lead.sv
@@ -0,0 +1,62 @@
+// Event lead of the hit stream
+
+module lrr_event_lead (
+  input  logic clk,
+  // The core reset is sampled as data here, for the lead's clear
+  // verilator lint_off SYNCASYNCNET
+  input  logic rst_n,
+  // verilator lint_on SYNCASYNCNET
+  input  logic hresetn,
+
+  // ends of events at the ports
+  input  logic hit_valid,
+  input  logic hit_ready,
+  input  logic hit_last,
+  input  logic cand_valid,
+  input  logic cand_ready,
+  input  logic cand_last,
+
+  output logic hits_held,
+  output logic cands_held
+);
+
+  logic       ahb_reset_n;
+  logic       full_reset_n;
+  logic       hit_done;
+  logic       cand_done;
+  logic [2:0] lead;
+
+  // Synchronize hresetn to the core clock
+  lrr_sync u_ahb_reset (
+    .clk   (clk),
+    .rst_n (hresetn),
+    .d     (1'b1),
+    .q     (ahb_reset_n)
+  );
+
+  // A core reset alone keeps the lead, because neither source restarts with it. The clear is taken from a
+  // register, so that resets that meet at a clock edge clear every bit or none.
+  always_ff @(posedge clk) begin
+    full_reset_n <= rst_n || ahb_reset_n;
+  end
+
+  assign hit_done  = hit_valid && hit_ready && hit_last;
+  assign cand_done = cand_valid && cand_ready && cand_last;
+
+  // Count hit events minus candidate events in a Johnson code: 000, 001, 011 and 111 for 0 to 3,
+  // 100 and 110 for -1 and -2
+  always_ff @(posedge clk or negedge full_reset_n) begin
+    if (!full_reset_n) begin
+      lead <= 3'b000;
+    end else if (hit_done && !cand_done) begin
+      lead <= {lead[1:0], !lead[2]};
+    end else if (cand_done && !hit_done) begin
+      lead <= {!lead[0], lead[2:1]};
+    end
+  end
+
+  // Hold the hit stream three events ahead and the candidate stream two events ahead
+  assign hits_held  = lead[2] && lead[0];
+  assign cands_held = lead[1] && !lead[0];
+
+endmodule
diff -ruN a/rtl/lrr_hit_rx.sv b/rtl/lrr_hit_rx.sv
--- a/rtl/lrr_hit_rx.sv
+++ b/rtl/lrr_hit_rx.sv
@@ -15,6 +15,7 @@
   input  logic [31:0] hit_data,
   input  logic        hit_last,
   input  logic        hit_empty,
+  input  logic        hits_held,
 
   // event buffers
   input  logic        write_pointer,
@@ -57,7 +58,7 @@
     end
   end
 
-  assign hit_ready = running && write_open && !wrote;
+  assign hit_ready = running && write_open && !wrote && !hits_held;
   assign accept    = hit_valid && hit_ready;
 
   // Discard the rest of the event that a reset cut
diff -ruN a/rtl/yecla_lrr.f b/rtl/yecla_lrr.f
--- a/rtl/yecla_lrr.f
+++ b/rtl/yecla_lrr.f
@@ -4,6 +4,7 @@
 rtl/lrr_sram_512x32.sv
 rtl/lrr_sram_256x32.sv
 rtl/lrr_event_buffers.sv
+rtl/lrr_event_lead.sv
 rtl/lrr_hit_rx.sv
 rtl/lrr_cand_in.sv
 rtl/lrr_fetch.sv
diff -ruN a/rtl/yecla_lrr.sv b/rtl/yecla_lrr.sv
--- a/rtl/yecla_lrr.sv
+++ b/rtl/yecla_lrr.sv
@@ -65,6 +65,10 @@
   // core reset
   logic                    core_reset_n;
 
+  // event lead
+  logic                    hits_held;
+  logic                    cands_held;
+
   // event buffers
   logic                    write_pointer;
   logic                    write_open;
@@ -298,6 +302,20 @@
   );
 
   // Input
+  lrr_event_lead u_event_lead (
+    .clk        (core_clk),
+    .rst_n      (core_reset_n),
+    .hresetn    (hresetn),
+    .hit_valid  (hit_valid),
+    .hit_ready  (hit_ready),
+    .hit_last   (hit_last),
+    .cand_valid (cand_valid),
+    .cand_ready (cand_ready),
+    .cand_last  (cand_last),
+    .hits_held  (hits_held),
+    .cands_held (cands_held)
+  );
+
   lrr_hit_rx u_hit_rx (
     .clk           (core_clk),
     .rst_n         (core_reset_n),
@@ -308,6 +326,7 @@
     .hit_data      (hit_data),
     .hit_last      (hit_last),
     .hit_empty     (hit_empty),
+    .hits_held     (hits_held),
     .write_pointer (write_pointer),
     .write_open    (write_open),
     .write_beat    (write_beat),
@@ -345,6 +364,8 @@
     .cand_last    (cand_last),
     .cand_empty   (cand_empty),
     .run_core     (run_core),
+    .cands_held   (cands_held),
+    .hits_held    (hits_held),
     .read_pointer (read_pointer),
     .read_closed  (read_closed),
     .read_event   (read_event),
