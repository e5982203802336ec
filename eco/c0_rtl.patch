C0 record-read gating of the partition's commit engine

Reason: the record macros are read in every cycle in which a port holds a
line, 1.5 times the reads that the workload needs (Helvite-IWQ design
review, R18). Their read enable now follows the reads that the commit
engine and the replay make, qualified by the queue's activity as before
(Helvite-IWQ specification, section 12.1). Keeping queue_active in the
term keeps the activity register and its logic loaded, so no start
register or cell is removed and the scan chains stay as they are (design
review, R22). The record output is used only under record_valid_q, two
cycles after its read, and by the replay one cycle after its read, so no
port and no register outside the unread word changes.

Applied by make to a copy of the released RTL with patch -p1 and no
fuzz. The released RTL itself is locked and stays as released.

--- a/rtl/part/iwq_commit.sv
+++ b/rtl/part/iwq_commit.sv
@@ -127,9 +127,10 @@
     assign room  = (reserved_q != RESERVE_BITS'(WINDOW)) | go_q;
     assign issue = entry_owned[read_ptr_q] & room & !replay_read;
 
-    // The record port reads whenever the queue holds a line, so its enable
-    // comes straight from a register.
-    assign record_rd_en   = queue_active;
+    // The record port reads only when a read is made: a record read for the
+    // entry at the read pointer, or a replay's read. The queue's activity
+    // still qualifies the enable, so that its register keeps its load.
+    assign record_rd_en   = queue_active & (issue | replay_read);
     assign record_rd_addr = replay_read ? replay_index : read_ptr_q;
 
     always_ff @(posedge core_clk) begin
