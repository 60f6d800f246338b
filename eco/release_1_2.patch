Release 1.2: the last-entry registers LAST0 and LAST1 (doc/interface.rst,
section 3.3), with the top bench and the top's unit benches. make eco-source
applies this patch to a copy of rtl/, tb/, tests/ and sim/ in build/eco/source.

diff -ruN -x build a/rtl/top/tsa_ahb_slave.v b/rtl/top/tsa_ahb_slave.v
--- a/rtl/top/tsa_ahb_slave.v	2026-12-23 20:13:06.068921913 +0000
+++ b/rtl/top/tsa_ahb_slave.v	2026-12-23 20:15:32.976987386 +0000
@@ -63,11 +63,13 @@
 
     assign size_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
 
-    // ID to LOCK, PHASE_ADDR, PHASE_DATA, LOG_COUNT
+    // ID to LOCK, PHASE_ADDR, PHASE_DATA, LOG_COUNT, LAST0, LAST1
     assign low_word = (ahb_haddr[6:2] <= 5'd10)
                     | (ahb_haddr[6:2] == 5'd12)
                     | (ahb_haddr[6:2] == 5'd13)
-                    | (ahb_haddr[6:2] == 5'd16);
+                    | (ahb_haddr[6:2] == 5'd16)
+                    | (ahb_haddr[6:2] == 5'd17)
+                    | (ahb_haddr[6:2] == 5'd18);
 
     // log windows fill 0x800 to 0xFFF
     assign mapped = ahb_haddr[11] | ((ahb_haddr[10:7] == 4'd0) & low_word);
diff -ruN -x build a/rtl/top/tsa_log_control.v b/rtl/top/tsa_log_control.v
--- a/rtl/top/tsa_log_control.v	2026-12-23 20:13:06.069095980 +0000
+++ b/rtl/top/tsa_log_control.v	2026-12-23 20:15:32.974581904 +0000
@@ -16,7 +16,8 @@
     input  wire [7:0]  read_address,
     output reg         read_done,
     output reg  [31:0] read_data,
-    output reg  [7:0]  count
+    output reg  [7:0]  count,
+    output reg  [31:0] last_entry
 );
 
     reg         entry_valid_q;
@@ -61,6 +62,15 @@
         end
     end
 
+    // last entry, bit 23 marks one written since the core reset
+    always @(posedge clk_core) begin
+        if (!core_rst_n) begin
+            last_entry <= 32'd0;
+        end else if (write_now) begin
+            last_entry <= {count, 1'b1, entry_data_q[22:0]};
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Port arbitration
     // ------------------------------------------------------------------------
diff -ruN -x build a/rtl/top/tsa_register_file.v b/rtl/top/tsa_register_file.v
--- a/rtl/top/tsa_register_file.v	2026-12-23 20:13:06.069275036 +0000
+++ b/rtl/top/tsa_register_file.v	2026-12-23 20:15:32.976750722 +0000
@@ -40,6 +40,8 @@
     input  wire [31:0] log_rdata1,
     input  wire [7:0]  log_count0,
     input  wire [7:0]  log_count1,
+    input  wire [31:0] last_entry0,
+    input  wire [31:0] last_entry1,
 
     // head status
     input  wire [1:0]  head_state0,
@@ -70,6 +72,8 @@
     localparam WORD_PHASE_ADDR = 5'd12;
     localparam WORD_PHASE_DATA = 5'd13;
     localparam WORD_LOG_COUNT  = 5'd16;
+    localparam WORD_LAST0      = 5'd17;
+    localparam WORD_LAST1      = 5'd18;
 
     localparam IDENTITY        = 32'h5453_4101;
 
@@ -78,6 +82,9 @@
     wire        register_write;
     wire [4:0]  word;
     wire        plain_access;
+    wire [1:0]  last_read;
+    reg  [1:0]  last_pending;
+    reg  [1:0]  last_done;
 
     reg  [3:0]  lane_locked_q;
     reg  [3:0]  lane_overrun_q;
@@ -106,8 +113,11 @@
     assign log_read[0] = command_valid & log_window & ~command_write & ~command_address[8];
     assign log_read[1] = command_valid & log_window & ~command_write & command_address[8];
 
+    assign last_read[0] = register_access & ~command_write & (word == WORD_LAST0);
+    assign last_read[1] = register_access & ~command_write & (word == WORD_LAST1);
+
     // log window writes are answered here and change nothing
-    assign plain_access = (register_access & (word != WORD_PHASE_DATA))
+    assign plain_access = (register_access & (word != WORD_PHASE_DATA) & ~(|last_read))
                         | (command_valid & log_window & command_write);
 
     // ------------------------------------------------------------------------
@@ -270,11 +280,25 @@
         endcase
     end
 
+    // A read of LAST samples the register two cycles after the command, so
+    // it sees every log write up to the cycle in which it reaches the core,
+    // as a log read does. The register's own decode stays off the read mux.
+    always @(posedge clk_core) begin
+        if (!core_rst_n) begin
+            last_pending <= 2'b00;
+            last_done <= 2'b00;
+        end else begin
+            last_pending <= last_read;
+            last_done <= last_pending;
+        end
+    end
+
     always @(posedge clk_core) begin
         if (!core_rst_n) begin
             response_valid <= 1'b0;
         end else begin
-            response_valid <= plain_access | table_done | log_done[0] | log_done[1];
+            response_valid <= plain_access | table_done | log_done[0] | log_done[1]
+                            | last_done[0] | last_done[1];
         end
     end
 
@@ -283,6 +307,10 @@
             response_data <= log_rdata0;
         end else if (log_done[1]) begin
             response_data <= log_rdata1;
+        end else if (last_done[0]) begin
+            response_data <= last_entry0;
+        end else if (last_done[1]) begin
+            response_data <= last_entry1;
         end else if (table_done) begin
             response_data <= {24'd0, table_rdata};
         end else begin
diff -ruN -x build a/rtl/top/tsa_top.v b/rtl/top/tsa_top.v
--- a/rtl/top/tsa_top.v	2026-12-23 20:13:06.069487053 +0000
+++ b/rtl/top/tsa_top.v	2026-12-23 20:15:32.974009319 +0000
@@ -91,6 +91,8 @@
     wire [31:0] log_rdata1;
     wire [7:0]  log_count0;
     wire [7:0]  log_count1;
+    wire [31:0] last_entry0;
+    wire [31:0] last_entry1;
     wire [1:0]  fit_guard;
     wire [1:0]  packer_slip;
 
@@ -268,6 +270,8 @@
         .log_rdata1          (log_rdata1),
         .log_count0          (log_count0),
         .log_count1          (log_count1),
+        .last_entry0         (last_entry0),
+        .last_entry1         (last_entry1),
         .head_state0         (head_state0),
         .head_state1         (head_state1),
         .rg_aligned          (rg_aligned),
@@ -359,7 +363,8 @@
         .read_address (command_address[7:0]),
         .read_done    (log_done[0]),
         .read_data    (log_rdata0),
-        .count        (log_count0)
+        .count        (log_count0),
+        .last_entry   (last_entry0)
     );
 
     tsa_log_control u_log1 (
@@ -372,7 +377,8 @@
         .read_address (command_address[7:0]),
         .read_done    (log_done[1]),
         .read_data    (log_rdata1),
-        .count        (log_count1)
+        .count        (log_count1),
+        .last_entry   (last_entry1)
     );
 
     // ------------------------------------------------------------------------
diff -ruN -x build a/tb/tsa_tb.sv b/tb/tsa_tb.sv
--- a/tb/tsa_tb.sv	2026-12-23 20:13:06.069672792 +0000
+++ b/tb/tsa_tb.sv	2026-12-23 20:44:08.279862859 +0000
@@ -562,6 +562,7 @@
         "bad_reader":       run_bad_reader();
         "delay_range":      run_delay_range();
         "exact_cells":      run_exact_cells();
+        "last_entry":       run_last_entry();
         default:            fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN -x build a/tb/tsa_tb_ahb.svh b/tb/tsa_tb_ahb.svh
--- a/tb/tsa_tb_ahb.svh	2026-12-23 20:13:06.069787347 +0000
+++ b/tb/tsa_tb_ahb.svh	2026-12-23 20:42:47.019931884 +0000
@@ -20,6 +20,8 @@
 localparam logic [11:0] ADDR_PHASE_ADDR = 12'h030;
 localparam logic [11:0] ADDR_PHASE_DATA = 12'h034;
 localparam logic [11:0] ADDR_LOG_COUNT  = 12'h040;
+localparam logic [11:0] ADDR_LAST0      = 12'h044;
+localparam logic [11:0] ADDR_LAST1      = 12'h048;
 localparam logic [11:0] ADDR_LOG0       = 12'h800;
 localparam logic [11:0] ADDR_LOG1       = 12'hC00;
 
@@ -226,6 +228,10 @@
     return (h == 0 ? ADDR_LOG0 : ADDR_LOG1) + 12'(4 * (sequence_number & 255));
 endfunction
 
+function automatic logic [11:0] last_address(input int h);
+    return (h == 0) ? ADDR_LAST0 : ADDR_LAST1;
+endfunction
+
 task automatic log_count(input int h, output int count);
     logic [31:0] data;
     reg_read(ADDR_LOG_COUNT, data);
diff -ruN -x build a/tb/tsa_tb_tests.svh b/tb/tsa_tb_tests.svh
--- a/tb/tsa_tb_tests.svh	2026-12-23 20:13:06.069972845 +0000
+++ b/tb/tsa_tb_tests.svh	2026-12-23 21:28:59.100239642 +0000
@@ -65,6 +65,9 @@
 // must be zero.
 int     log_base [2] = '{0, 0};
 
+// LAST of each head as last read
+logic [31:0] last_value [2] = '{32'h0, 32'h0};
+
 task automatic set_nominal(input int d0, input int d1);
     nominal_raw[0] = 6'(d0);
     nominal_raw[1] = 6'(d1);
@@ -121,20 +124,28 @@
     return gate + CAPTURE_LAG + CAPTURE_PAIRS - 1 + SETTINGS_LATENCY;
 endfunction
 
+// Cleared when ahb_at_cycle misses its cycle or gets no OKAY
+bit ahb_aim_met = 1'b0;
+
 // One transfer, presented so that it reaches the core in the given cycle.
 // The bus must be idle, so that no earlier handshake holds the bridge.
 task automatic ahb_at_cycle(input int cycle, input logic write, input logic [11:0] address,
                             input logic [31:0] wdata, output logic [31:0] rdata);
+    ahb_aim_met = 1'b1;
     ahb_next_edge();
     while (transfer_core_cycle(0) < cycle)
         ahb_next_edge();
-    if (transfer_core_cycle(0) != cycle)
+    if (transfer_core_cycle(0) != cycle) begin
+        ahb_aim_met = 1'b0;
         fail($sformatf("bench: no hclk edge presents a transfer for core cycle %0d", cycle));
+    end
     xfer_set(0, write, address, wdata);
     ahb_run(1, 1'b1);
-    if (xfer_resp[0] != RESP_OKAY)
+    if (xfer_resp[0] != RESP_OKAY) begin
+        ahb_aim_met = 1'b0;
         fail($sformatf("%s of 0x%03h aimed at core cycle %0d ended with %s", write ? "write" : "read",
                        address, cycle, response_name(xfer_resp[0])));
+    end
     rdata = xfer_rdata[0];
 endtask
 
@@ -386,6 +397,26 @@
     end
 endtask
 
+// LAST holds the entry at LOG_COUNT - 1 with bit 23 set, and reads zero
+// until the head writes an entry after a core reset
+task automatic check_last(input int h, input string what);
+    logic [31:0] last;
+    logic [31:0] entry;
+    int          count;
+    log_count(h, count);
+    reg_read(last_address(h), last);
+    last_value[h] = last;
+    if (record_count[h] == 0 && log_base[h] == 0) begin
+        if (last != 32'h0)
+            fail($sformatf("%s: LAST%0d reads 0x%08h with no entry since the core reset", what, h, last));
+        return;
+    end
+    reg_read(log_address(h, count - 1), entry);
+    if (last != (entry | 32'h0080_0000) || last[31:24] != 8'(count - 1))
+        fail($sformatf("%s: LAST%0d reads 0x%08h, log entry %0d holds 0x%08h", what, h, last,
+                       (count - 1) & 255, entry));
+endtask
+
 task automatic check_entries(input int h, input string what);
     int count;
     log_count(h, count);
@@ -394,6 +425,7 @@
                        (log_base[h] + record_count[h]) & 255));
     for (int i = 0; i < record_count[h]; i++)
         check_entry(h, i, what);
+    check_last(h, what);
 endtask
 
 // ----------------------------------------------------------------------------
@@ -709,21 +741,27 @@
         reg_expect(RW_ADDR[i], RW_RESET[i], "reset value");
     expect_status_idle("STATUS after reset");
     reg_expect(ADDR_ERROR, 32'h0, "ERROR after reset");
+    reg_expect(ADDR_LAST0, 32'h0, "LAST0 after reset");
+    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after reset");
 endtask
 
 task automatic registers_access();
     logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0, 32'h5555_5555};
-    logic [11:0] unmapped [6] = '{12'h02C, 12'h038, 12'h03C, 12'h044, 12'h100, 12'h7FC};
+    logic [11:0] unmapped [7] = '{12'h02C, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h100, 12'h7FC};
 
     // Read-only registers keep their value
     foreach (patterns[p]) begin
         reg_write(ADDR_ID, patterns[p]);
         reg_write(ADDR_STATUS, patterns[p]);
         reg_write(ADDR_LOG_COUNT, patterns[p]);
+        reg_write(ADDR_LAST0, patterns[p]);
+        reg_write(ADDR_LAST1, patterns[p]);
     end
     reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
     expect_status_idle("STATUS after writes");
     reg_expect(ADDR_LOG_COUNT, {16'h0, 8'(log_base[1]), 8'(log_base[0])}, "LOG_COUNT after writes");
+    reg_expect(ADDR_LAST0, 32'h0, "LAST0 after writes");
+    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after writes");
 
     // Read-write registers hold exactly their own bits
     for (int i = 0; i < RW_COUNT; i++) begin
@@ -851,6 +889,7 @@
     logic [31:0] acquire;
     logic [11:0] address;
     int          rises;
+    bit          met;
 
     reg_read(ADDR_ACQUIRE, acquire);
     address = log_address(0, log_base[0] + record_count[0] + (neighbour ? 1 : 0));
@@ -863,6 +902,7 @@
     wait_core(120);
 
     ahb_at_cycle(aligned_cycle_of(gate_cycle[0]) + aim, 1'b0, address, 32'h0, data);
+    met = ahb_aim_met;
     wait_aligned(0, rises, "log collision");
     if (aligned_cycle[0] != aligned_cycle_of(gate_cycle[0]))
         fail($sformatf("log collision round %0d: rg_aligned rose in cycle %0d, expected %0d", round,
@@ -883,7 +923,7 @@
         if (aim >= 0 && data != new_word)
             fail($sformatf("log collision round %0d: read %0d cycle(s) after the write's cycle gave 0x%08h, new entry 0x%08h",
                            round, aim, data, new_word));
-        if (aim == 0)
+        if (aim == 0 && met && aligned_cycle[0] == aligned_cycle_of(gate_cycle[0]))
             log_collisions = log_collisions + 1;
     end
 
@@ -1701,3 +1741,323 @@
     check_entries(0, "exact_cells");
     check_entries(1, "exact_cells");
 endtask
+
+// ============================================================================
+// last_entry
+// ============================================================================
+
+localparam int LAST_WRAP_ENTRIES = 258;
+localparam int ABORT_SETTLE      = 10;      // gate rise to a read after the aborted entry
+localparam int ACQUIRE_CYCLES    = 320;     // ACQUIRE at reset
+
+// The gate stays high until the preamble decisions end, so the stream check
+// judges a settled loop
+task automatic finish_sector(input int h);
+    while (core_cycle < gate_cycle[h] + ACQUIRE_CYCLES + 16)
+        wait_core(1);
+    close_sector(h);
+    wait_core(8);
+endtask
+
+task automatic expect_last_kept(input int h, input string what);
+    reg_expect(last_address(h), last_value[h], $sformatf("%s: LAST%0d of the other head", what, h));
+endtask
+
+// Writes to LAST end OKAY and change nothing
+task automatic last_writes(input string what);
+    for (int h = 0; h < 2; h++) begin
+        reg_write(last_address(h), 32'hFFFF_FFFF);
+        reg_write(last_address(h), ~last_value[h]);
+        reg_write(last_address(h), 32'h0);
+        reg_expect(last_address(h), last_value[h], $sformatf("%s: LAST%0d after writes", what, h));
+    end
+endtask
+
+// One estimate of head h from a fresh preamble, gate held until the entry
+task automatic last_estimate(input int h, input int kind, input string what);
+    int rises;
+    rises = aligned_rises[h];
+    open_sector(h);
+    add_record(h, kind, kind != KIND_NORMAL);
+    if (kind == KIND_NORMAL)
+        wait_aligned(h, rises, what);
+    else
+        wait_log_count(h, record_count[h], what);
+    check_last(h, what);
+    expect_last_kept(1 - h, what);
+    if (kind == KIND_FLAGGED && !last_value[h][22])
+        fail($sformatf("%s: LAST%0d 0x%08h without the fit guard", what, h, last_value[h]));
+    if (kind == KIND_NORMAL && last_value[h][22:21] != 2'b00)
+        fail($sformatf("%s: LAST%0d 0x%08h flagged", what, h, last_value[h]));
+    finish_sector(h);
+endtask
+
+// A LAST read aimed at the cycle of the log write, one cycle either side,
+// and at the other head's LAST in that cycle. LAST loads at the end of the
+// write's cycle, yet a read that reaches the core in it returns the new
+// entry.
+int last_collisions = 0;
+int last_collisions_aimed = 0;
+
+task automatic last_collision(input int round, input int h, input int aim, input bit other);
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] data;
+    logic [11:0] address;
+    int          rises;
+    int          write_cycle;
+    bit          met;
+    string       what;
+
+    what    = $sformatf("LAST collision round %0d", round);
+    address = last_address(other ? 1 - h : h);
+    reg_read(address, old_word);
+    rises = aligned_rises[h];
+    set_head(h, ((h == 0) ? 2.4 : -3.3) + 1.2 * round, 1.0, 0.0, 1.0, 1.0);
+    set_nominal(nominal_for(skew[0]), nominal_for(skew[1]));
+    open_sector(h, PREAMBLE_CYCLES, RELEASE_TARGET, aligned_cycle_of(0) + aim);
+    add_record(h, KIND_NORMAL, 1'b0);
+    wait_core(120);
+
+    write_cycle = aligned_cycle_of(gate_cycle[h]);
+    ahb_at_cycle(write_cycle + aim, 1'b0, address, 32'h0, data);
+    met = ahb_aim_met;
+    wait_aligned(h, rises, what);
+    if (aligned_cycle[h] != write_cycle) begin
+        met = 1'b0;
+        fail($sformatf("%s: rg_aligned[%0d] rose in cycle %0d, expected %0d", what, h, aligned_cycle[h],
+                       write_cycle));
+    end
+    reg_read(address, new_word);
+
+    if (other) begin
+        if (data != old_word || new_word != old_word)
+            fail($sformatf("%s: LAST%0d read 0x%08h in head %0d's write, then 0x%08h, held 0x%08h",
+                           what, 1 - h, data, h, new_word, old_word));
+    end else begin
+        if (new_word == old_word)
+            fail($sformatf("%s: LAST%0d still 0x%08h after the entry", what, h, new_word));
+        if (aim < 0 && data != old_word)
+            fail($sformatf("%s: read %0d cycle(s) before the write gave 0x%08h, old LAST%0d 0x%08h",
+                           what, -aim, data, h, old_word));
+        if (aim >= 0 && data != new_word)
+            fail($sformatf("%s: read %0d cycle(s) after the write's cycle gave 0x%08h, new LAST%0d 0x%08h",
+                           what, aim, data, h, new_word));
+        if (aim == 0) begin
+            last_collisions_aimed = last_collisions_aimed + 1;
+            if (met)
+                last_collisions = last_collisions + 1;
+        end
+    end
+    check_last(h, what);
+    expect_last_kept(1 - h, what);
+    finish_sector(h);
+endtask
+
+task automatic run_last_entry();
+    logic [31:0] data;
+    logic [31:0] expected;
+    int          response;
+    int          rises;
+    int          count;
+    reset_all();
+
+    // Reset values and writes
+    reg_expect(ADDR_LAST0, 32'h0, "LAST0 after reset");
+    reg_expect(ADDR_LAST1, 32'h0, "LAST1 after reset");
+    last_writes("LAST at reset");
+
+    // Normal estimates, one head at a time
+    set_head(0, 3.4, 1.0, 0.0, 1.0, 1.0);
+    set_head(1, -6.7, 1.0, 0.0, 1.0, 1.0);
+    set_nominal(3, -7);
+    last_estimate(0, KIND_NORMAL, "LAST0 after a normal estimate");
+    last_estimate(1, KIND_NORMAL, "LAST1 after a normal estimate");
+    last_writes("LAST after estimates");
+
+    // Flagged by the floor on head 1, by the fit guard on head 0
+    set_floor(4000);
+    last_estimate(1, KIND_FLAGGED, "LAST1 after a peak below FLOOR");
+    set_floor(256);
+    reader_mode[0][1]  = READER_CONSTANT;
+    reader_value[0][1] = 5;
+    last_estimate(0, KIND_FLAGGED, "LAST0 after a fit guard");
+    reader_mode[0][1] = READER_NORMAL;
+    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
+
+    // Gate rises again in an estimate: the aborted entry, then the new one
+    rises = aligned_rises[0];
+    open_sector(0, 800);
+    wait_core(CAPTURE_LAG + CAPTURE_PAIRS + 6);
+    gate_request[0] = 1'b0;
+    wait_core(4);
+    gate_request[0] = 1'b1;
+    wait_core(1);
+    record_kind[0][record_count[0]] = KIND_ABORTED;
+    record_count[0] = record_count[0] + 1;
+    add_record(0, KIND_NORMAL, 1'b0);
+    wait_core(ABORT_SETTLE);
+    check_last(0, "LAST0 after an aborted estimate");
+    if (last_value[0][23:0] != 24'hA0_0000)
+        fail($sformatf("LAST0 0x%08h after an aborted estimate", last_value[0]));
+    expect_last_kept(1, "aborted estimate on head 0");
+    wait_aligned(0, rises, "estimate after the abort");
+    check_last(0, "LAST0 after the estimate that followed the abort");
+    finish_sector(0);
+
+    // Reads meeting the log write
+    last_collision(0, 0, 0, 1'b0);
+    last_collision(1, 0, -1, 1'b0);
+    last_collision(2, 0, 1, 1'b0);
+    last_collision(3, 1, 0, 1'b0);
+    last_collision(4, 1, -1, 1'b0);
+    last_collision(5, 0, 0, 1'b1);
+    last_collision(6, 1, 0, 1'b1);
+    if (last_collisions == 0 || last_collisions != last_collisions_aimed)
+        fail($sformatf("%0d of %0d LAST reads aimed at a log write met it in its cycle", last_collisions,
+                       last_collisions_aimed));
+    check_entries(0, "last_entry before core reset");
+    check_entries(1, "last_entry before core reset");
+
+    // Core reset alone with both heads tracking and a LAST read in flight
+    set_head(0, 5.1, 1.0, 0.2, 4600.0, 1.0);
+    set_head(1, -8.4, 1.0, 0.2, 4800.0, 1.0);
+    set_nominal(5, -8);
+    start_both("last_entry before core reset");
+    check_last(0, "LAST0 while tracking");
+    check_last(1, "LAST1 while tracking");
+    fork
+        ahb_read(ADDR_LAST0, data, response);
+        begin
+            do
+                @(posedge hclk);
+            while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
+            @(posedge hclk);
+            #0.7 rst_core_n = 1'b0;
+        end
+    join
+    if (response != RESP_ERROR)
+        fail($sformatf("LAST0 read in flight at core reset ended with %s", response_name(response)));
+    wait_core(10);
+    gate_request = 2'b00;
+    wait_core(30);
+
+    // First transfers served after the release: address phases at the
+    // fourth and fifth hclk edges
+    @(posedge hclk);
+    #0.5 rst_core_n = 1'b1;
+    log_base     = '{0, 0};
+    record_count = '{0, 0};
+    nominal_raw  = '{6'd0, 6'd0};
+    floor_value  = 256;
+    last_value   = '{32'h0, 32'h0};
+    repeat (3) @(posedge hclk);
+    #(DRIVE_SKEW);
+    xfer_set(0, 1'b0, ADDR_LAST0, 32'h0);
+    xfer_set(1, 1'b0, ADDR_LAST1, 32'h0);
+    ahb_run(2, 1'b1);
+    for (int h = 0; h < 2; h++)
+        if (xfer_resp[h] != RESP_OKAY || xfer_rdata[h] != 32'h0)
+            fail($sformatf("LAST%0d read in the first cycle served after core reset ended with %s, data 0x%08h",
+                           h, response_name(xfer_resp[h]), xfer_rdata[h]));
+    reg_expect(ADDR_LOG_COUNT, 32'h0, "LOG_COUNT after core reset");
+
+    // A head that writes again sets bit 23, the other still reads zero
+    set_head(1, -4.2, 1.0, 0.0, 1.0, 1.0);
+    set_nominal(0, -4);
+    last_estimate(1, KIND_NORMAL, "LAST1 after core reset");
+    if (last_value[1][31:23] != 9'h001)
+        fail($sformatf("LAST1 0x%08h for the first entry after core reset", last_value[1]));
+    check_last(0, "LAST0 with no entry since core reset");
+
+    // hresetn alone: a write to LAST cut by it, then an entry written while
+    // the slave is held in reset
+    set_head(0, 2.2, 1.0, 0.2, 3900.0, 1.0);
+    set_head(1, -1.6, 1.0, 0.2, 4100.0, 1.0);
+    set_nominal(2, -2);
+    start_both("last_entry before hresetn");
+    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
+    check_last(0, "LAST0 before hresetn");
+    check_last(1, "LAST1 before hresetn");
+    fork
+        ahb_write(ADDR_LAST0, ~last_value[0], response);
+        begin
+            do
+                @(posedge hclk);
+            while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ));
+            #2.9 hresetn = 1'b0;
+        end
+    join
+    if (response != RESP_DROPPED)
+        fail($sformatf("LAST0 write cut by hresetn ended with %s", response_name(response)));
+    wait_hclk(3);
+    ahb_next_edge();
+    hresetn = 1'b1;
+    xfer_set(0, 1'b0, ADDR_LAST0, 32'h0);
+    ahb_run(1, 1'b1);
+    if (xfer_resp[0] != RESP_OKAY || xfer_rdata[0] != last_value[0])
+        fail($sformatf("LAST0 read in the first cycle after hresetn ended with %s, data 0x%08h, held 0x%08h",
+                       response_name(xfer_resp[0]), xfer_rdata[0], last_value[0]));
+    expect_last_kept(1, "hresetn");
+
+    close_sector(1);
+    wait_core(8);
+    rises = aligned_rises[1];
+    open_sector(1);
+    add_record(1, KIND_NORMAL, 1'b0);
+    @(posedge hclk);
+    #0.9 hresetn = 1'b0;
+    wait_aligned(1, rises, "estimate under hresetn");
+    wait_core(10);
+    ahb_next_edge();
+    hresetn = 1'b1;
+    xfer_set(0, 1'b0, ADDR_LAST1, 32'h0);
+    ahb_run(1, 1'b1);
+    expected = last_value[1];
+    expected[31:24] = expected[31:24] + 8'd1;
+    if (xfer_resp[0] != RESP_OKAY || xfer_rdata[0][31:23] != expected[31:23])
+        fail($sformatf("LAST1 read in the first cycle after hresetn ended with %s, data 0x%08h, expected the entry after 0x%08h",
+                       response_name(xfer_resp[0]), xfer_rdata[0], last_value[1]));
+    check_last(1, "LAST1 after an entry under hresetn");
+    expect_last_kept(0, "entry under hresetn");
+    finish_sector(1);
+    stop_both();
+
+    check_entries(0, "last_entry");
+    check_entries(1, "last_entry");
+    reg_expect(ADDR_ERROR, 32'h0, "last_entry: no error cause");
+
+    // Aborted entries until head 0's sequence number wraps. Random readers
+    // keep the run short, because the estimates are aborted anyway. This
+    // comes last, since it outlasts the channel's bit sequence.
+    log_count(0, count);
+    log_base[0]        = count;
+    record_count[0]    = 0;
+    reader_mode[0][0]  = READER_RANDOM;
+    reader_mode[0][1]  = READER_RANDOM;
+    reader_value[0][0] = 3;
+    reader_value[0][1] = 3;
+    raise_gate(0);
+    wait_core(1);
+    for (int i = 0; i < LAST_WRAP_ENTRIES; i++) begin
+        while (core_cycle < gate_cycle[0] + CAPTURE_LAG + CAPTURE_PAIRS + 6)
+            wait_core(1);
+        gate_request[0] = 1'b0;
+        wait_core(4);
+        gate_request[0] = 1'b1;
+        wait_core(1 + ABORT_SETTLE);
+        expected = {8'(log_base[0] + i), 24'hA0_0000};
+        reg_read(ADDR_LAST0, data);
+        if (data != expected)
+            fail($sformatf("LAST0 0x%08h after aborted entry %0d, expected 0x%08h", data, i, expected));
+    end
+    close_sector(0);
+    wait_core(20);
+    reader_mode[0][0] = READER_NORMAL;
+    reader_mode[0][1] = READER_NORMAL;
+    log_count(0, count);
+    if (count != ((log_base[0] + LAST_WRAP_ENTRIES) & 255))
+        fail($sformatf("LOG_COUNT of head 0 is %0d after %0d more entries", count, LAST_WRAP_ENTRIES));
+    check_last(0, "LAST0 after the sequence number wrapped");
+    expect_last_kept(1, "head 0 aborting");
+endtask
diff -ruN -x build a/tests/top/tb_log_control.sv b/tests/top/tb_log_control.sv
--- a/tests/top/tb_log_control.sv	2026-12-23 20:13:06.086372378 +0000
+++ b/tests/top/tb_log_control.sv	2026-12-23 20:47:57.522816266 +0000
@@ -14,6 +14,7 @@
     wire        read_done;
     wire [31:0] read_data;
     wire [7:0]  count;
+    wire [31:0] last_entry;
 
     initial begin
         forever begin
@@ -32,7 +33,8 @@
         .read_address (read_address),
         .read_done    (read_done),
         .read_data    (read_data),
-        .count        (count)
+        .count        (count),
+        .last_entry   (last_entry)
     );
 
     // ------------------------------------------------------------------------
@@ -68,7 +70,14 @@
         cycle <= cycle + 1;
     end
 
+    // last_entry as seen in each cycle
+    localparam  HISTORY = 4096;
+    reg  [31:0] last_history [0:HISTORY-1];
+
     always @(negedge clk_core) begin
+        if (cycle < HISTORY) begin
+            last_history[cycle] = last_entry;
+        end
         if (read_done) begin
             done_cycle = cycle;
             done_data = read_data;
@@ -97,6 +106,8 @@
 
     // Issues an entry (offset cycles after the read request, negative for
     // before) and a read, and returns the read latency and data.
+    integer     request_at = 0;
+
     task automatic read_against_write(input [7:0] address, input integer offset, input [23:0] data,
                                       output integer latency, output [31:0] value);
         integer request_cycle;
@@ -111,6 +122,7 @@
                 read_request = 1'b1;
                 read_address = address;
                 request_cycle = cycle;
+                request_at = cycle;
             end
             next_cycle();
         end
@@ -123,6 +135,23 @@
         read_against_write(address, 99, 24'd0, latency, value);
     endtask
 
+    function automatic [31:0] last_of(input [7:0] sequence_number, input [23:0] data);
+        last_of = {sequence_number, 1'b1, data[22:0]};
+    endfunction
+
+    // An entry set in cycle n is written in n+1 and stands on last_entry from
+    // n+2, whatever the read port does. A read requested in cycle r takes the
+    // port in r+1, so last_entry in r+2 must agree with the word it returns.
+    task automatic check_last(input string group, input string what, input integer offset,
+                              input [31:0] old_value, input [31:0] new_value, input [31:0] word);
+        integer entry_cycle;
+        entry_cycle = request_at + offset;
+        check(group, {what, ", last_entry in the write's cycle"}, last_history[entry_cycle + 1], old_value);
+        check(group, {what, ", last_entry after the write"}, last_history[entry_cycle + 2], new_value);
+        check(group, {what, ", last_entry against the read"}, last_history[request_at + 2],
+              {word[31:24], 1'b1, word[22:0]});
+    endtask
+
     // ------------------------------------------------------------------------
     // Sequence
     // ------------------------------------------------------------------------
@@ -133,6 +162,7 @@
     reg  [7:0]  slot;
     reg  [7:0]  fill_start;
     integer     entry;
+    reg  [31:0] last_before;
 
     initial begin
         if (!$value$plusargs("break=%s", break_name)) begin
@@ -142,12 +172,17 @@
         repeat (4) next_cycle();
         core_rst_n = 1'b1;
         next_cycle();
+        check("reset", "last_entry out of reset", last_entry, 32'd0);
 
-        // fill the whole log once
+        // fill the whole log once, last_entry one entry behind the cycle
+        // after each entry_valid
         for (entry = 0; entry < 256; entry = entry + 1) begin
             write_entry(24'hA0_0000 | entry[23:0]);
+            check("sequence", $sformatf("last_entry in the cycle after entry %0d", entry), last_entry,
+                  (entry == 0) ? 32'd0 : last_of(8'(entry - 1), 24'hA0_0000 | 24'(entry - 1)));
         end
         next_cycle();
+        check("sequence", "last_entry after the fill", last_entry, last_of(8'd255, 24'hA0_00FF));
         fill_start = count;
         slot = count;
 
@@ -158,27 +193,36 @@
 
         // write and read in the same cycle, same address: written value, one later
         slot = count;
+        last_before = last_entry;
         read_against_write(slot, 0, 24'h12_3456, latency, value);
         check("collision", "same address latency", latency, base_latency + 1);
         check("collision", "same address returns written value", value, {slot, 24'h12_3456});
+        check_last("collision", "same address", 0, last_before, last_of(slot, 24'h12_3456), value);
 
         // same cycle, other address: old contents, one cycle later
         slot = count;
         read_against_write(slot - 8'd1, 0, 24'h65_4321, latency, value);
         check("collision", "other address latency", latency, base_latency + 1);
         check("collision", "other address returns its own entry", value, {slot - 8'd1, 24'h12_3456});
+        check("collision", "other address, last_entry after the write", last_history[request_at + 2],
+              last_of(slot, 24'h65_4321));
 
         // entry a cycle before the read: no wait, written value
         slot = count;
+        last_before = last_entry;
         read_against_write(slot, -1, 24'h0B_0B0B, latency, value);
         check("order", "write one cycle earlier latency", latency, base_latency);
         check("order", "write one cycle earlier data", value, {slot, 24'h0B_0B0B});
+        check_last("order", "write one cycle earlier", -1, last_before, last_of(slot, 24'h0B_0B0B), value);
 
         // entry a cycle after the read: read goes first and sees the old entry
         slot = count;
+        last_before = last_entry;
         read_against_write(slot, 1, 24'h0C_0C0C, latency, value);
         check("order", "write one cycle later latency", latency, base_latency);
         check("order", "write one cycle later returns old entry", value, {slot, 24'hA0_0000 | {16'd0, 8'(slot - fill_start)}});
+        check_last("order", "write one cycle later", 1, last_before, last_of(slot, 24'h0C_0C0C),
+                   last_before);
         plain_read(slot, latency, value);
         check("order", "entry then present", value, {slot, 24'h0C_0C0C});
 
@@ -191,6 +235,7 @@
         check("sequence", "count after 300 more", {24'd0, count}, {24'd0, 8'(slot + 8'd44)});
         plain_read(8'(slot + 8'd43), latency, value);
         check("sequence", "sequence number in bits 31:24", {24'd0, value[31:24]}, {24'd0, 8'(slot + 8'd43)});
+        check("sequence", "last_entry after the wrap", last_entry, last_of(8'(slot + 8'd43), 24'd0));
 
         // fit guard flag of an entry
         guard_count = 0;
@@ -199,6 +244,7 @@
         write_entry(24'hC0_0000);
         repeat (3) next_cycle();
         check("fit_guard", "entries with bit 22", guard_count, 32'd2);
+        check("fit_guard", "last_entry keeps the flags", last_entry, last_of(8'(count - 8'd1), 24'hC0_0000));
 
         // a core reset clears the count and keeps the contents
         slot = count;
@@ -208,8 +254,12 @@
         core_rst_n = 1'b1;
         next_cycle();
         check("reset", "count cleared", {24'd0, count}, 32'd0);
+        check("reset", "last_entry cleared", last_entry, 32'd0);
         plain_read(slot, latency, value);
         check("reset", "entry kept", value, {slot, 24'h77_7777});
+        write_entry(24'h05_0505);
+        next_cycle();
+        check("reset", "first entry after reset", last_entry, last_of(8'd0, 24'h05_0505));
 
         if (failures == 0) begin
             $display("PASS tb_log_control: %0d checks", checks);
diff -ruN -x build a/tests/top/tb_registers.sv b/tests/top/tb_registers.sv
--- a/tests/top/tb_registers.sv	2026-12-23 20:13:06.086711103 +0000
+++ b/tests/top/tb_registers.sv	2026-12-23 20:47:09.534835900 +0000
@@ -142,6 +142,8 @@
     localparam A_PHASE_ADDR = 12'h030;
     localparam A_PHASE_DATA = 12'h034;
     localparam A_LOG_COUNT  = 12'h040;
+    localparam A_LAST0      = 12'h044;
+    localparam A_LAST1      = 12'h048;
     localparam A_LOG0       = 12'h800;
     localparam A_LOG1       = 12'hC00;
 
@@ -299,6 +301,8 @@
         expect_read("reset_values", "ACQUIRE", A_ACQUIRE, 32'd320);
         expect_read("reset_values", "LOCK", A_LOCK, 32'd24);
         expect_read("reset_values", "PHASE_ADDR", A_PHASE_ADDR, 32'd0);
+        expect_read("reset_values", "LAST0", A_LAST0, 32'd0);
+        expect_read("reset_values", "LAST1", A_LAST1, 32'd0);
         check("reset_values", "rg_error", {30'd0, rg_error}, 32'd0);
         check("reset_values", "rg_aligned", {30'd0, rg_aligned}, 32'd0);
         check("reset_values", "rg_locked", {30'd0, rg_locked}, 32'd0);
@@ -344,6 +348,10 @@
         expect_read("access", "STATUS after write", A_STATUS, 32'h0);
         expect_write("access", "LOG_COUNT", A_LOG_COUNT, 32'hFFFF_FFFF);
         expect_read("access", "LOG_COUNT after write", A_LOG_COUNT, {16'd0, dut.u_log1.count, dut.u_log0.count});
+        expect_write("access", "LAST0", A_LAST0, 32'hFFFF_FFFF);
+        expect_write("access", "LAST1", A_LAST1, 32'h5A5A_5A5A);
+        expect_read("access", "LAST0 after write", A_LAST0, 32'h0);
+        expect_read("access", "LAST1 after write", A_LAST1, 32'h0);
 
         // settings reach the partitions
         expect_write("access", "LOOP", A_LOOP, 32'h0000_0A05);
@@ -508,7 +516,9 @@
         expect_error("unmapped", "write 0x02C", 1'b1, 12'h02C, 3'd2);
         expect_error("unmapped", "read 0x038", 1'b0, 12'h038, 3'd2);
         expect_error("unmapped", "read 0x03C", 1'b0, 12'h03C, 3'd2);
-        expect_error("unmapped", "write 0x044", 1'b1, 12'h044, 3'd2);
+        expect_error("unmapped", "write 0x04C", 1'b1, 12'h04C, 3'd2);
+        expect_error("unmapped", "read 0x04C", 1'b0, 12'h04C, 3'd2);
+        expect_error("unmapped", "read 0x07C", 1'b0, 12'h07C, 3'd2);
         expect_error("unmapped", "read 0x054", 1'b0, 12'h054, 3'd2);
         expect_error("unmapped", "write 0x094", 1'b1, 12'h094, 3'd2);
         expect_error("unmapped", "read 0x414", 1'b0, 12'h414, 3'd2);
@@ -560,6 +570,12 @@
         expect_read("log_read", "LOG0 first", A_LOG0 + {2'd0, count0, 2'd0}, {count0, 24'h12_3456});
         expect_read("log_read", "LOG0 second", A_LOG0 + {2'd0, count0 + 8'd1, 2'd0}, {count0 + 8'd1, 24'h65_4321});
         expect_read("log_read", "LOG1 first", A_LOG1 + {2'd0, count1, 2'd0}, {count1, 24'h0A_BCDE});
+        expect_read("log_read", "LAST0", A_LAST0, {count0 + 8'd1, 24'hE5_4321});
+        expect_read("log_read", "LAST1", A_LAST1, {count1, 24'h8A_BCDE});
+        expect_write("log_read", "LAST0 write", A_LAST0, 32'h0);
+        expect_write("log_read", "LAST1 write", A_LAST1, 32'hFFFF_FFFF);
+        expect_read("log_read", "LAST0 after write", A_LAST0, {count0 + 8'd1, 24'hE5_4321});
+        expect_read("log_read", "LAST1 after write", A_LAST1, {count1, 24'h8A_BCDE});
 
         // log windows ignore writes
         expect_write("log_read", "LOG0 write", A_LOG0 + {2'd0, count0, 2'd0}, 32'h0);
@@ -571,6 +587,8 @@
         expect_read("log_kept", "LOG_COUNT after core reset", A_LOG_COUNT, 32'd0);
         expect_read("log_kept", "LOG0 after core reset", A_LOG0 + {2'd0, count0 + 8'd1, 2'd0}, {count0 + 8'd1, 24'h65_4321});
         expect_read("log_kept", "LOOP back to default", A_LOOP, 32'h0000_0803);
+        expect_read("log_kept", "LAST0 cleared by core reset", A_LAST0, 32'd0);
+        expect_read("log_kept", "LAST1 cleared by core reset", A_LAST1, 32'd0);
         read_word(A_LOG1 + {2'd0, count1, 2'd0}, result);
         check("log_kept", "LOG1 after core reset", result.rdata, {count1, 24'h0A_BCDE});
     endtask
@@ -663,6 +681,19 @@
             end
             hclk_cycles(4);
         end
+
+        // LAST cleared and served at the first edge that is served
+        log_entry(0, 24'h2A_AAAA);
+        core_cycles(3);
+        expect_read("first_access", "LAST0 before the reset", A_LAST0, {dut.u_log0.count - 8'd1, 24'hAA_AAAA});
+        rst_core_n = 1'b0;
+        hclk_cycles(8);
+        rst_core_n = 1'b1;
+        hclk_cycles(3);
+        read_word(A_LAST0, result);
+        check("first_access", "LAST0 served at edge 4", {31'd0, result.error}, 32'd0);
+        check("first_access", "LAST0 at edge 4", result.rdata, 32'd0);
+        hclk_cycles(4);
     endtask
 
     // ------------------------------------------------------------------------
@@ -671,6 +702,8 @@
 
     // stage 0: in the address phase, 1: first data cycle, then ns after the
     // request rises. The write must land whole or not at all.
+    reg [31:0] last1_held = 32'd0;
+
     task automatic ahb_reset_in_write(input integer stage, input integer length);
         result_t result;
         result_t first;
@@ -713,11 +746,14 @@
         expect_read("ahb_reset", "LOOP kept", A_LOOP, 32'h0000_0704);
         expect_read("ahb_reset", "CONTROL kept", A_CONTROL, 32'h0000_0003);
         expect_read("ahb_reset", "NOMINAL kept", A_NOMINAL, 32'h0000_0A07);
+        expect_read("ahb_reset", "LAST1 kept", A_LAST1, last1_held);
         expect_write("ahb_reset", "SLICER restore", A_SLICER, 32'h42);
     endtask
 
     task automatic test_ahb_reset;
         integer stage;
+        last1_held = {dut.u_log1.count, 24'hB1_4159};
+        log_entry(1, 24'h31_4159);
         expect_write("ahb_reset", "LOOP", A_LOOP, 32'h0000_0704);
         expect_write("ahb_reset", "NOMINAL", A_NOMINAL, 32'h0000_0A07);
         expect_write("ahb_reset", "SLICER", A_SLICER, 32'h42);
