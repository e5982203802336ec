C0 record-read count of the workload's measured windows

Reason: with the record read enable gated by the commit engine's reads
(Helvite-IWQ design review, R18 and R19), a line that no snoop takes needs
exactly one read of each record macro (Helvite-IWQ specification, sections
4.7 and 10.4).
The released testbench holds record reads only to a lower bound and to
none on an idle port (specification, section 11.2). Both checks are kept
in every run.

The workload's phase 1 and phase 2 windows send only snoops that hit no
queued line. The workload run now also requires, per port and per record
macro, that the reads in each window equal the lines that the port
committed in it. A port is counted only if its snoop responses show no
hit and its requests no replay, both taken on to the next window, and if
it committed a line in the window. Otherwise the run fails. The run
prints the record_reads_per_line figure, the reads of one record macro
per committed line of the worst port and macro over both windows.

The count is exact only when the reads run as far ahead of the commits at
a window's last cycle as at its first, which the testbench cannot see from
the ports. The phase 1 count therefore starts 64 cycles after the window
opens, as phase 2's window starts 64 cycles after its first commits. A
port whose first line goes out before the last port's is still filling
its launch window at the phase 1 edge, and at seed 1 port 1 read 2,000
records for 1,999 lines there. In phase 2 the reads run four and five
lines ahead in alternate cycles, following the pair's round robin, so the
count also relies on the window's 2,000 cycles being an even number.

Applied by make to a copy of the released testbench with patch -p1 and no
fuzz. The released testbench itself is locked and stays as released.

--- a/tb/helvite_iwq_tb.sv
+++ b/tb/helvite_iwq_tb.sv
@@ -813,6 +813,90 @@
         if (start < 0) fail($sformatf("ports %0d to %0d did not all commit", first_port, last_port));
     endtask
 
+    // record reads of the measured windows
+    int window_lines   [2][PORTS];
+    int window_reads   [2][PORTS][RECORD_MACROS];
+    int window_hits    [3][PORTS];
+    int window_replays [3][PORTS];
+
+    function automatic int record_macro_reads(int port, int macro);
+        return fakeregfile_128x64_pkg::macro_reads[record_slots[port][macro]];
+    endfunction
+
+    function automatic void open_window(int window);
+        window_hits[window]    = hit_count;
+        window_replays[window] = total_replays;
+        if (macros_bad) return;
+        for (int port = 0; port < PORTS; port++) begin
+            window_lines[window][port] = total_commits[port];
+            for (int macro = 0; macro < RECORD_MACROS; macro++) begin
+                window_reads[window][port][macro] = record_macro_reads(port, macro);
+            end
+        end
+    endfunction
+
+    function automatic void close_window(int window);
+        if (macros_bad) return;
+        for (int port = 0; port < PORTS; port++) begin
+            window_lines[window][port] = total_commits[port] - window_lines[window][port];
+            for (int macro = 0; macro < RECORD_MACROS; macro++) begin
+                window_reads[window][port][macro] = record_macro_reads(port, macro) - window_reads[window][port][macro];
+            end
+        end
+    endfunction
+
+    // A line that no snoop takes needs exactly one read of each record macro,
+    // provided the reads run as far ahead of the commits at both edges.
+    // Hits and replays are counted on to the next window, because a line
+    // taken in a window's last cycles is replayed inside it but answered and
+    // requested again after it.
+    function automatic void check_window_reads(output real worst);
+        int ports;
+        int hits;
+        int replays;
+        int lines;
+        int reads;
+        worst = 0.0;
+        if (macros_bad) begin
+            fail("the record macros were not mapped, so the workload's record reads were not checked");
+            return;
+        end
+        window_hits[2]    = hit_count;
+        window_replays[2] = total_replays;
+        for (int window = 0; window < 2; window++) begin
+            ports = window == 0 ? STOPS : PORTS;
+            for (int port = 0; port < ports; port++) begin
+                hits    = window_hits[window + 1][port] - window_hits[window][port];
+                replays = window_replays[window + 1][port] - window_replays[window][port];
+                if (hits != 0 || replays != 0 || window_lines[window][port] == 0) begin
+                    fail($sformatf("phase %0d: port %0d had %0d snoop hits, %0d replays and %0d lines, so its record reads were not checked",
+                                   window + 1, port, hits, replays, window_lines[window][port]));
+                    continue;
+                end
+                for (int macro = 0; macro < RECORD_MACROS; macro++) begin
+                    if (window_reads[window][port][macro] != window_lines[window][port]) begin
+                        fail($sformatf("phase %0d: %s made %0d reads for the %0d lines of port %0d, expected one a line",
+                                       window + 1, fakeregfile_128x64_pkg::macro_path[record_slots[port][macro]],
+                                       window_reads[window][port][macro], window_lines[window][port], port));
+                    end
+                end
+            end
+        end
+
+        // worst port and macro over both windows
+        for (int port = 0; port < PORTS; port++) begin
+            for (int macro = 0; macro < RECORD_MACROS; macro++) begin
+                lines = window_lines[1][port];
+                reads = window_reads[1][port][macro];
+                if (port < STOPS) begin
+                    lines += window_lines[0][port];
+                    reads += window_reads[0][port][macro];
+                end
+                if (lines > 0 && real'(reads) / lines > worst) worst = real'(reads) / lines;
+            end
+        end
+    endfunction
+
     task automatic test_workload();
         int  start;
         int  port_before [PORTS];
@@ -822,6 +906,7 @@
         real port_rate;
         real stop_rate;
         real pair_rate;
+        real record_rate;
         int  imbalance;
 
         // phase 1: one port of each pair
@@ -830,7 +915,15 @@
         wait_first_commits(0, STOPS - 1, start);
         until_cycle(start);
         for (int port = 0; port < PORTS; port++) port_before[port] = total_commits[port];
+
+        // A port whose first line went out before the last port's may still
+        // be filling its launch window here, with its record reads one line
+        // less ahead of its commits than later on. The record count starts
+        // 64 cycles in, as phase 2's window does.
+        until_cycle(start + 64);
+        open_window(0);
         until_cycle(start + MEASURE_CYCLES);
+        close_window(0);
         port_rate = 2.0;
         for (int port = 0; port < STOPS; port++) begin
             port_lines[port] = total_commits[port] - port_before[port];
@@ -846,7 +939,9 @@
         until_cycle(start);
         for (int port = 0; port < PORTS; port++) port_before[port] = total_commits[port];
         for (int stop = 0; stop < STOPS; stop++) stop_before[stop] = stop_commits[stop];
+        open_window(1);
         until_cycle(start + MEASURE_CYCLES);
+        close_window(1);
         stop_rate = 2.0;
         pair_rate = 2.0;
         for (int stop = 0; stop < STOPS; stop++) begin
@@ -878,6 +973,7 @@
         snoop_rate = 0;
         for (int stop = 0; stop < STOPS; stop++) credit_hold[stop][CH_CMT] = 1;
         wait_ports_full(1000);
+        check_window_reads(record_rate);
         for (int stop = 0; stop < STOPS; stop++) credit_hold[stop][CH_CMT] = 0;
         snoop_rate          = 200;
         snoop_min_position  = 30;
@@ -898,6 +994,7 @@
         $display("FIGURE stop_lines_per_cycle %.4f", stop_rate);
         $display("FIGURE pair_port_lines_per_cycle %.4f", pair_rate);
         $display("FIGURE snoop_latency_cycles %0d", max_uncontended_latency);
+        $display("FIGURE record_reads_per_line %.3f", record_rate);
     endtask
 
     // ------------------------------------------------------------------------
