--- a/rtl/adige_lmon.sv
+++ b/rtl/adige_lmon.sv
@@ -556,7 +556,9 @@
   // Per-VL error bank (13)
   // Both data-packet ends of a word can carry a CRC error while the credit unit reports an error every
   // cycle, so the queue must hold every counter that the two inputs reach: VCRC and ICRC for each
-  // tracked VL, the catch-all and VL15, FCTBS and FCCL for each tracked VL, and the read room.
+  // tracked VL, the catch-all and VL15, FCTBS and FCCL for each tracked VL, and the head. Such a queue
+  // needs no read room for its new entries, so a read is granted at once unless old entries are
+  // draining (READ_FIRST), also while errors arrive faster than the engine issues them.
   localparam int ERROR_QUEUE_DEPTH = 2 * (DATA_VLS + 2) + 2 * DATA_VLS + 1;
 
   logic [1:0]       error_in_valid;
@@ -587,11 +589,12 @@
   );
 
   lmon_cnt_bank #(
-    .COUNTERS(64),
-    .WIDTH   (64),
-    .INPUTS  (2),
-    .INCW    (16),
-    .DEPTH   (ERROR_QUEUE_DEPTH)
+    .COUNTERS  (64),
+    .WIDTH     (64),
+    .INPUTS    (2),
+    .INCW      (16),
+    .DEPTH     (ERROR_QUEUE_DEPTH),
+    .READ_FIRST(1'b1)
   ) error_bank (
     .clk             (core_clk),
     .rst             (core_rst[11]),
--- a/rtl/lmon_cnt_bank.sv
+++ b/rtl/lmon_cnt_bank.sv
@@ -10,7 +10,10 @@
   parameter int WIDTH    = 46,
   parameter int INPUTS   = 2,
   parameter int INCW     = 16,
-  parameter int DEPTH    = 4 * INPUTS - 2 + ((COUNTERS > 16) ? 4 : 0)
+  parameter int DEPTH    = 4 * INPUTS - 2 + ((COUNTERS > 16) ? 4 : 0),
+  // A bank whose queue holds an entry for every counter that its inputs can reach sets READ_FIRST, and
+  // its reads then take the SRAM port however many new entries are queued (ECO 1, bank 13)
+  parameter bit READ_FIRST = 1'b0
 ) (
   input  logic                                      clk,
   input  logic                                      rst,
@@ -91,12 +94,20 @@
 
   // Read slot arbitration. A read takes the SRAM port only while at most READ_ROOM entries are
   // queued, and a snapshot read also waits until no old entry is left in front of the engine.
+  // With READ_FIRST the queue's fill holds a read back only while old entries drain: a granted read
+  // keeps the head for one cycle, and since every counter that can move holds one new entry behind the
+  // head at most, an arrival finds an entry to merge into or a free one. After a snapshot the old
+  // entries take no merges, so they drain first.
+  // The grant is kept as a net of its own in synthesis, the point where ECO 1 changes the released
+  // netlist.
   logic old_queued;
-  logic read_grant;
+  logic read_room;
+  (* keep *) logic read_grant;
   logic pop;
 
   assign old_queued = |(entry_valid & entry_old) | (|combined_valid_q & combined_old) | (|in_valid_q & in_old);
-  assign read_grant = rd_req & ~read_busy_q & ~entry_valid[READ_ROOM] & (~rd_copy | ~old_queued);
+  assign read_room  = ~entry_valid[READ_ROOM] | (READ_FIRST & ~old_queued);
+  assign read_grant = rd_req & ~read_busy_q & read_room & (~rd_copy | ~old_queued);
   assign pop        = entry_valid[0] & ~read_grant;
 
   // Merge the waiting updates into the entries matched in the cycle before
