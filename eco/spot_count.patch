Release 1.2: every word of a spot-list entry at or above the spot count reads 0 with
OKAY and makes no core access. The RTL change, the model, the testbench and the cases
that model/cases.py writes from the model; make eco-src applies it to a copy.

diff --git a/model/cases.py b/model/cases.py
index a965244..2aaf2d6 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -2,6 +2,7 @@
 # cases.py : testbench scripts and expected results
 # ============================================================================
 
+import copy
 import math
 import os
 import random
@@ -39,6 +40,7 @@ OP_TRAFFIC = 0x15
 OP_IDLE_TRANSFER = 0x16
 OP_BURST = 0x17
 OP_LONG_PACKET = 0x18
+OP_SPOT_RACE = 0x19
 
 FIGURE_CYCLES = 0
 FIGURE_STARS = 1
@@ -131,6 +133,14 @@ class Script:
         self.word(OP_READ, a=address, b=expected, c=mask, d=(size << 4) | int(error) | self.waits(exact, least),
                   note=note or f"read 0x{address:03x}")
 
+    def spot_race(self, address, falls, data, frame, tries, note=""):
+        """STATUS and one spot word read in turn until STATUS shows frame. falls:
+        the new count is at or below the entry, so the core serves only reads
+        decided on the old count. data: the word that the core returns from the
+        new list."""
+        self.word(OP_SPOT_RACE, a=address | (int(falls) << 12), b=data, c=frame & 0xFFFF, d=tries,
+                  note=note or f"spot read 0x{address:03x} racing the status snapshot of frame {frame}")
+
     def poll(self, address, value, mask=MASK32, tries=20000, note=""):
         self.word(OP_POLL, a=address, b=value, c=mask, d=tries, note=note or f"poll 0x{address:03x}")
 
@@ -274,19 +284,28 @@ class Run:
     # Host
     # ------------------------------------------------------------------------
 
-    @staticmethod
-    def wait_states(offset, size, write, error, data=0):
+    def wait_states(self, offset, size, write, error, data=0):
         """(exact, least) wait states, as hreadyout-low cycles of the data phase."""
         if size != 2 or offset & 3:
             return 2, None
         if offset >= aru.host.SPOT_BASE and not write and offset & 0xC != 0xC:
-            return None, 3
+            return self.spot_waits(offset)
         if error:
             return 3, None
         if write and offset == aru.host.COMMIT and data & 1:
             return None, 3
         return 2, None
 
+    def spot_waits(self, offset):
+        """Core in reset and no status copy are answered by the slave, and so is
+        every entry at or above the count of the status copy."""
+        host = self.model.host
+        if host.core_in_reset or host.status is None:
+            return 3, None
+        if (offset - aru.host.SPOT_BASE) >> 4 >= host.status.get("spots", 0):
+            return 2, None
+        return None, 3
+
     def write(self, offset, data, size=2, note=""):
         error = self.model.write(offset, data, size)
         exact, least = self.wait_states(offset, size, True, error, data)
@@ -335,6 +354,27 @@ class Run:
     def commit(self):
         self.write(aru.host.COMMIT, 1, note="COMMIT")
 
+    def read_entries(self, spots, note=""):
+        """All four words of each spot entry."""
+        for spot in spots:
+            for k in range(4):
+                self.read(aru.host.SPOT_BASE + 16 * spot + 4 * k, note=f"{note}SPOT {spot} word {k}")
+
+    def spot_race(self, spot, registration, word=0):
+        """Reads of one spot word across the status snapshot of registration. The
+        entry lies between the present count and the new one."""
+        old = self.model.host.status["spots"]
+        new = registration.spot_count
+        falls = new <= spot < old
+        assert falls or old <= spot < new, (old, new, spot)
+        assert self.model.host.status["frame"] != registration.frame_number
+        address = aru.host.SPOT_BASE + 16 * spot + 4 * word
+        after = copy.deepcopy(self.model)
+        after.publish()
+        data, _ = after.read(address)
+        self.script.spot_race(address, falls, data, registration.frame_number,
+                              registration.cycles_high // 10 + 200)
+
     def read_results(self, spots=True):
         """Status, shadowed results, drops, cycles and the spot list."""
         self.read(aru.host.STATUS, note="STATUS")
@@ -1227,7 +1267,103 @@ def counters():
     return finish(run)
 
 
-RUNS = [workload, resets, chain, limits, host, overlap, bound, shapes, counters]
+# ----------------------------------------------------------------------------
+# Spot list bounds
+# ----------------------------------------------------------------------------
+
+SPOT_CAMERA = scene.Camera(128, 18, 64 * 512 + 37, 9 * 512 - 21, 200 * 512)
+
+
+def spot_field(count, seed):
+    """count single-pixel dots, 16 to a row on every second line, with one
+    brightness per row. The last line stays dark, so the frame end has no
+    runs to sweep."""
+    rng = random.Random(seed)
+    dots = []
+    for row in range(8):
+        width = min(16, count - 16 * row)
+        if width <= 0:
+            break
+        dots.append(scene.Boxes(1 + 4 * (row % 2) + rng.randrange(3), 1 + 2 * row, 1, 1, width, 1, 8, 0,
+                                300 + 150 * row + rng.randrange(100)))
+    return picture(SPOT_CAMERA, dots, 0x6100 + seed, noise_bits=0)
+
+
+def spot_bounds(count):
+    """Entries count - 1, count and count + 1 of the window, and its last entry."""
+    return sorted({spot for spot in (count - 1, count, count + 1, 127) if 0 <= spot < 128})
+
+
+def spots():
+    run = Run("spots", "spot-list reads at and around the spot count, across snapshots and resets")
+    camera = SPOT_CAMERA
+    run.prologue(**camera_config(camera, angle_step=40, stars=16, head_id=3))
+
+    run.step("no status snapshot since the fabric reset: every entry ERROR")
+    run.read_entries((0, 1, 127), note="no snapshot: ")
+
+    run.step("first registration, 42 spots")
+    run.frame(spot_field(42, 1), pair_gap=1, pair_idle=4)
+    registration = run.frame_end().registration
+    describe("spots 42", registration)
+    assert registration.spot_count == 42
+    run.read_entries(spot_bounds(42))
+
+    # Each count is reached from the one before it. A long registration
+    # leaves time for reads while its list is not valid, and for a race
+    # across its snapshot that moves the count over the raced entry.
+    for count, spot, word in ((85, 42, 0), (23, 60, 1), (1, None, 0), (128, 127, 2), (0, None, 0),
+                              (127, 0, 1)):
+        previous = run.model.host.status["spots"]
+        run.step(f"spot count {count} after {previous}")
+        run.frame(spot_field(count, count + 2), gap_before=40, pair_gap=1, pair_idle=4)
+        if spot is None:
+            registration = run.frame_end().registration
+        else:
+            result = run.model.frame_end()
+            run.expect(result)
+            registration = result.registration
+            assert registration.cycles_low > 1500, registration.cycles_low
+            run.script.wait_pixels()
+            run.script.wait_cycles(200)
+            run.read_entries(spot_bounds(previous), note="list not valid: ")
+            run.spot_race(spot, registration, word)
+            run.wait_registration(registration)
+        describe(f"spots {count}", registration)
+        assert registration.spot_count == count
+        run.read_entries(spot_bounds(count))
+
+    run.step("pipelined reads on both sides of the count")
+    run.burst([(aru.host.SPOT_BASE + 16 * 126 + 8, None), (aru.host.SPOT_BASE + 16 * 127, None),
+               (aru.host.STATUS, None), (aru.host.SPOT_BASE + 16 * 127 + 4, None),
+               (aru.host.SPOT_BASE + 16 * 5 + 4, None), (aru.host.COUNTS, None)])
+
+    run.step("core in reset: ERROR at every entry")
+    run.core_reset_assert()
+    run.script.poll(aru.host.STATUS, aru.STATUS_CORE_RESET, aru.STATUS_CORE_RESET, tries=50,
+                    note="core in reset")
+    run.read_entries((0,) + tuple(spot_bounds(127)), note="core in reset: ")
+    run.core_reset_release()
+    run.script.poll(aru.host.STATUS, 0, aru.STATUS_CORE_RESET_PENDING, tries=50,
+                    note="core out of reset")
+    run.read_entries(spot_bounds(127), note="no list after the core reset: ")
+
+    run.step("no status snapshot since a fabric reset pulse: ERROR below the old count too")
+    run.fabric_reset_pulse()
+    run.script.wait_fabric(3)
+    run.read_entries((0, 126, 127), note="no snapshot: ")
+
+    run.step("first registration after both resets, 64 spots")
+    run.frame(spot_field(64, 66), gap_before=40, pair_gap=1, pair_idle=4)
+    registration = run.frame_end().registration
+    describe("spots after resets", registration)
+    assert registration.spot_count == 64 and registration.frame_number == 0
+    run.read_entries(spot_bounds(64))
+    run.read_results(spots=False)
+    return finish(run)
+
+
+RUNS = [workload, resets, chain, limits, host, overlap, bound, shapes, counters, spots]
 
 
 def main(argv):
diff --git a/model/host.py b/model/host.py
index 247fc0a..fca38b4 100644
--- a/model/host.py
+++ b/model/host.py
@@ -220,7 +220,11 @@ class Host:
     def read_spot(self, spot, field):
         if field == 3:
             return 0, False
-        if self.core_in_reset or not self.list_valid:
+        if self.core_in_reset or self.status is None:
+            return 0, True
+        if spot >= self.status.get("spots", 0):
+            return 0, False
+        if not self.list_valid:
             return 0, True
         word = self.spot_table.get(spot, 0)
         if field == 0:
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index d78419a..63be783 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -94,6 +94,7 @@ module register_file
     logic [STATUS_BITS-1:0] status;
     logic [71:0]            quaternion_shadow;
     logic [15:0]            counts_shadow;
+    logic                   spot_listed;
     logic                   spot_start;
     logic                   spot_done;
     logic                   spot_failed;
@@ -102,8 +103,10 @@ module register_file
     assign config_write = request && request_write && config_word;
     assign commit_start = request && request_write && commit_word && write_data[0];
     assign shadow_load  = request && !request_write && (word == 10'd20);
+    // Entries at or above the spot count of the status copy read 0 without a core access
+    assign spot_listed  = {1'b0, request_address[10:4]} < status[119:112];
     assign spot_start   = request && !request_write && spot_window && (request_address[3:2] != 2'd3) &&
-                          !core_in_reset && result_valid;
+                          spot_listed && !core_in_reset && result_valid;
 
     always_ff @(posedge clk or negedge rst_n)
         if (!rst_n)
diff --git a/tb/aru_tb.sv b/tb/aru_tb.sv
index eecb488..2f76ed5 100644
--- a/tb/aru_tb.sv
+++ b/tb/aru_tb.sv
@@ -481,6 +481,67 @@ module aru_tb;
                 u_chain_in.push_packet(int'(word.b), records);
             end
 
+            // STATUS and one spot word are read in turn until STATUS shows the
+            // new frame. A read that reaches the core takes 3 or more wait
+            // states, one decided by the count alone exactly 2, so each spot
+            // read tells which count it was decided on. A decision on the new
+            // count must follow the copy that a STATUS read sees, and precede
+            // the next STATUS read.
+            OP_SPOT_RACE: begin
+                bit          falls;
+                bit          listed;
+                bit          decided_new;
+                bit          status_new;
+                bit          met;
+                int          reads;
+                logic [31:0] status_data;
+                logic        status_resp;
+
+                falls       = word.a[12];
+                decided_new = 1'b0;
+                met         = 1'b0;
+                reads       = 0;
+                forever begin
+                    host_access(1'b0, 12'h040, 32'd0, 3'd2, status_data, status_resp);
+                    status_new = !status_resp && status_data[16] && status_data[15:0] == word.c[15:0];
+                    if (status_resp)
+                        fail("STATUS answered ERROR during a spot race");
+                    if (decided_new && !status_new)
+                        fail($sformatf("spot read of 0x%03h decided on the new count before STATUS showed frame %0d",
+                                       word.a[11:0], word.c[15:0]));
+
+                    host_access(1'b0, word.a[11:0], 32'd0, 3'd2, read_data, resp);
+                    reads++;
+                    listed = last_waits >= 3;
+                    if (!listed && (last_waits != 2 || resp !== 1'b0 || read_data !== 32'd0))
+                        fail($sformatf("spot read of 0x%03h took %0d wait states and answered %s 0x%08h",
+                                       word.a[11:0], last_waits, resp ? "ERROR" : "OKAY", read_data));
+                    if (listed && falls && resp !== 1'b1)
+                        fail($sformatf("spot read of 0x%03h from the old list answered OKAY 0x%08h",
+                                       word.a[11:0], read_data));
+                    if (listed && !falls && resp === 1'b0 && read_data !== word.b)
+                        fail($sformatf("spot read of 0x%03h from the new list gave 0x%08h, expected 0x%08h",
+                                       word.a[11:0], read_data, word.b));
+
+                    decided_new = listed != falls;
+                    if (status_new && !decided_new)
+                        fail($sformatf("spot read of 0x%03h decided on the old count after STATUS showed frame %0d",
+                                       word.a[11:0], word.c[15:0]));
+                    if (decided_new && !status_new)
+                        met = 1'b1;
+                    if (status_new)
+                        break;
+                    if (reads > int'(word.d))
+                        fail($sformatf("spot race at 0x%03h: no frame %0d after %0d reads", word.a[11:0],
+                                       word.c[15:0], reads));
+                end
+                if (met)
+                    $display("spot race at 0x%03h: %0d reads, one decided on the new count ahead of STATUS",
+                             word.a[11:0], reads);
+                else
+                    $display("spot race at 0x%03h: %0d reads, none ahead of STATUS", word.a[11:0], reads);
+            end
+
             OP_BURST: begin
                 bit          writes[$];
                 logic [11:0] addresses[$];
@@ -590,6 +651,7 @@ module aru_tb;
     endtask
 
     initial begin
+        string folder;
         string path;
 
         failed          = 1'b0;
@@ -607,7 +669,9 @@ module aru_tb;
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
         void'($value$plusargs("max_cycles=%d", cycle_limit));
-        path = {"tests/cases/", test_name, ".mem"};
+        if (!$value$plusargs("cases=%s", folder))
+            folder = "tests/cases";
+        path = {folder, "/", test_name, ".mem"};
         foreach (script[k])
             script[k] = '0;
         $readmemh(path, script);
diff --git a/tb/aru_tb_pkg.sv b/tb/aru_tb_pkg.sv
index 84a2b80..b671807 100644
--- a/tb/aru_tb_pkg.sv
+++ b/tb/aru_tb_pkg.sv
@@ -32,6 +32,7 @@ package aru_tb_pkg;
     localparam logic [7:0] OP_IDLE_TRANSFER = 8'h16;
     localparam logic [7:0] OP_BURST        = 8'h17;
     localparam logic [7:0] OP_LONG_PACKET  = 8'h18;
+    localparam logic [7:0] OP_SPOT_RACE    = 8'h19;
 
     // Figures
     localparam int FIGURE_CYCLES = 0;
diff --git a/tb/unit/host_tb.sv b/tb/unit/host_tb.sv
index 6dae326..6785d4e 100644
--- a/tb/unit/host_tb.sv
+++ b/tb/unit/host_tb.sv
@@ -517,7 +517,11 @@ module host_tb
         expect_value("spot 5 y", 96'(value), 96'(spot_word(8'h85)) >> 20 & 96'hFFFFF);
         expect_value("spot read error", 96'(error), 96'd0);
         $display("spot read wait states: %0d", waits);
-        read_register(12'h800 + 12'd16 * 12'd127 + 12'd8, 32'(spot_word(8'hFF) >> 40));
+        read_register(12'h800 + 12'd16 * 12'd44 + 12'd8, 32'(spot_word(8'hAC) >> 40));
+
+        // Entries at or above the count of 45 read 0 without a core access
+        read_register(12'h800 + 12'd16 * 12'd45, 32'd0, 1'b0, 2);
+        read_register(12'h800 + 12'd16 * 12'd127 + 12'd8, 32'd0, 1'b0, 2);
         write_register(12'h800, 32'd0, 1'b1);
 
         // A new registration start ends the list
diff --git a/tests/cases/overlap.mem b/tests/cases/overlap.mem
index be29c17..a3cfe36 100644
--- a/tests/cases/overlap.mem
+++ b/tests/cases/overlap.mem
@@ -72,7 +72,7 @@
 0510050050010020000000000005a060
 05102202d0010000000000000005cda0
 0d000001000000030000000000000000  // wait for line 3 of streamed frame 1
-0200081000000000ffffffff00040021  // spot read while a registration runs
+0200081000000000ffffffff00000421  // spot read while a registration runs
 0200005000000000ffffffff00000320  // QUAT0 during registration: the last published result
 0200005400000000ffffffff00000320  // read 0x054
 0200004400000000ffffffff00000320  // read 0x044
diff --git a/tests/cases/resets.mem b/tests/cases/resets.mem
index 2776ccc..57c0468 100644
--- a/tests/cases/resets.mem
+++ b/tests/cases/resets.mem
@@ -127,7 +127,7 @@
 08000000000005dc0810000100000000  // assert core_rst_n
 13000006000000000000000000000000  // wait 6 fabric cycles
 0200004000070001fffdffff00000320  // STATUS in reset: old result, core in reset
-0200080400000000ffffffff00040021  // spot read in reset
+0200080400000000ffffffff00000421  // spot read in reset
 0200080c00000000ffffffff00000320  // spot word 3 reads 0 without the core
 02000050003fff69ffffffff00000320  // read 0x050
 0200004400000c19ffffffff00000320  // read 0x044
diff --git a/tests/cases/spots.mem b/tests/cases/spots.mem
new file mode 100644
index 0000000..da31843
--- /dev/null
+++ b/tests/cases/spots.mem
@@ -0,0 +1,386 @@
+// generated by model/cases.py: spot-list reads at and around the spot count, across snapshots and resets
+12000001000000000000000000000000  // step 1: fabric reset released, configuration committed, core reset released
+09000001000009c40000000000000000  // release fabric_rst_n
+0200000041525531ffffffff00000320  // read 0x000
+01000008001200800000000200000300  // configure 0x008
+0100000c006400280000000200000300  // configure 0x00c
+01000010000080250000000200000300  // configure 0x010
+01000014000011eb0000000200000300  // configure 0x014
+01000018000190000000000200000300  // configure 0x018
+0100001c000000280000000200000300  // configure 0x01c
+01000020000000100000000200000300  // configure 0x020
+01000024000000030000000200000300  // configure 0x024
+01000004000000010000000200040000  // COMMIT
+08000001000005dc0000000000000000  // release core_rst_n
+0300004000000000000c000000004e20  // core out of reset, snapshot fetched
+12000002000000000000000000000000  // step 2: no status snapshot since the fabric reset: every entry ERROR
+0200080000000000ffffffff00000421  // no snapshot: SPOT 0 word 0
+0200080400000000ffffffff00000421  // no snapshot: SPOT 0 word 1
+0200080800000000ffffffff00000421  // no snapshot: SPOT 0 word 2
+0200080c00000000ffffffff00000320  // no snapshot: SPOT 0 word 3
+0200081000000000ffffffff00000421  // no snapshot: SPOT 1 word 0
+0200081400000000ffffffff00000421  // no snapshot: SPOT 1 word 1
+0200081800000000ffffffff00000421  // no snapshot: SPOT 1 word 2
+0200081c00000000ffffffff00000320  // no snapshot: SPOT 1 word 3
+02000ff000000000ffffffff00000421  // no snapshot: SPOT 127 word 0
+02000ff400000000ffffffff00000421  // no snapshot: SPOT 127 word 1
+02000ff800000000ffffffff00000421  // no snapshot: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // no snapshot: SPOT 127 word 3
+12000003000000000000000000000000  // step 3: first registration, 42 spots
+04030800120640610100040004040001  // frame 128 x 18, 3 objects
+05200100100100101000100800001740
+05200500300100101000100800001e20
+05200100500100100a00100800002970
+0c000007000000000000000200000000  // own packet of frame 0
+0b000000000000000000000b00002a00
+0b000000000000000000001330000000
+0b000000000000000000001b00000000
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+03000040000300000003ffff00000427  // registration of frame 0 published
+02000a9000009200ffffffff00040020  // SPOT 41 word 0
+02000a9400000a00ffffffff00040020  // SPOT 41 word 1
+02000a9800000297ffffffff00040020  // SPOT 41 word 2
+02000a9c00000000ffffffff00000320  // SPOT 41 word 3
+02000aa000000000ffffffff00000320  // SPOT 42 word 0
+02000aa400000000ffffffff00000320  // SPOT 42 word 1
+02000aa800000000ffffffff00000320  // SPOT 42 word 2
+02000aac00000000ffffffff00000320  // SPOT 42 word 3
+02000ab000000000ffffffff00000320  // SPOT 43 word 0
+02000ab400000000ffffffff00000320  // SPOT 43 word 1
+02000ab800000000ffffffff00000320  // SPOT 43 word 2
+02000abc00000000ffffffff00000320  // SPOT 43 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+12000004000000000000000000000000  // step 4: spot count 85 after 42
+04060800120640615700040028040001  // frame 128 x 18, 6 objects
+052001001001001010001008000018a0
+05200500300100101000100800002070
+052001005001001010001008000027b0
+05200600700100101000100800003400
+05200300900100101000100800003de0
+05200600b00100100500100800004740
+0c000007000000010000000200000000  // own packet of frame 1
+0b000000000000000000000b00015505
+0b000000000000000000001320000000
+0b000000000000000000001b00000001
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+070000c8000000000000000000000000  // wait 200 core cycles
+02000a9000000000ffffffff00040021  // list not valid: SPOT 41 word 0
+02000a9400000000ffffffff00040021  // list not valid: SPOT 41 word 1
+02000a9800000000ffffffff00040021  // list not valid: SPOT 41 word 2
+02000a9c00000000ffffffff00000320  // list not valid: SPOT 41 word 3
+02000aa000000000ffffffff00000320  // list not valid: SPOT 42 word 0
+02000aa400000000ffffffff00000320  // list not valid: SPOT 42 word 1
+02000aa800000000ffffffff00000320  // list not valid: SPOT 42 word 2
+02000aac00000000ffffffff00000320  // list not valid: SPOT 42 word 3
+02000ab000000000ffffffff00000320  // list not valid: SPOT 43 word 0
+02000ab400000000ffffffff00000320  // list not valid: SPOT 43 word 1
+02000ab800000000ffffffff00000320  // list not valid: SPOT 43 word 2
+02000abc00000000ffffffff00000320  // list not valid: SPOT 43 word 3
+02000ff000000000ffffffff00000320  // list not valid: SPOT 127 word 0
+02000ff400000000ffffffff00000320  // list not valid: SPOT 127 word 1
+02000ff800000000ffffffff00000320  // list not valid: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // list not valid: SPOT 127 word 3
+19000aa00000a20000000001000002ad  // spot read 0xaa0 racing the status snapshot of frame 1
+03000040000300010003ffff00000468  // registration of frame 1 published
+02000d4000004c00ffffffff00040020  // SPOT 84 word 0
+02000d4400001600ffffffff00040020  // SPOT 84 word 1
+02000d4800000474ffffffff00040020  // SPOT 84 word 2
+02000d4c00000000ffffffff00000320  // SPOT 84 word 3
+02000d5000000000ffffffff00000320  // SPOT 85 word 0
+02000d5400000000ffffffff00000320  // SPOT 85 word 1
+02000d5800000000ffffffff00000320  // SPOT 85 word 2
+02000d5c00000000ffffffff00000320  // SPOT 85 word 3
+02000d6000000000ffffffff00000320  // SPOT 86 word 0
+02000d6400000000ffffffff00000320  // SPOT 86 word 1
+02000d6800000000ffffffff00000320  // SPOT 86 word 2
+02000d6c00000000ffffffff00000320  // SPOT 86 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+12000005000000000000000000000000  // step 5: spot count 23 after 85
+04020800120640611900040028040001  // frame 128 x 18, 2 objects
+052002001001001010001008000018e0
+05200500300100100700100800001dd0
+0c000007000000020000000200000000  // own packet of frame 2
+0b000000000000000000000b00021707
+0b000000000000000000001300000000
+0b000000000000000000001b00000002
+0b0000000000000000000023003ffcae
+0b000000000000000000002bfffeb873
+0b0000000000000000000033000025f2
+0b00000000000000000000bb00000087
+06000000000000000000000000000000  // wait for the pixel stream
+070000c8000000000000000000000000  // wait 200 core cycles
+02000d4000000000ffffffff00040021  // list not valid: SPOT 84 word 0
+02000d4400000000ffffffff00040021  // list not valid: SPOT 84 word 1
+02000d4800000000ffffffff00040021  // list not valid: SPOT 84 word 2
+02000d4c00000000ffffffff00000320  // list not valid: SPOT 84 word 3
+02000d5000000000ffffffff00000320  // list not valid: SPOT 85 word 0
+02000d5400000000ffffffff00000320  // list not valid: SPOT 85 word 1
+02000d5800000000ffffffff00000320  // list not valid: SPOT 85 word 2
+02000d5c00000000ffffffff00000320  // list not valid: SPOT 85 word 3
+02000d6000000000ffffffff00000320  // list not valid: SPOT 86 word 0
+02000d6400000000ffffffff00000320  // list not valid: SPOT 86 word 1
+02000d6800000000ffffffff00000320  // list not valid: SPOT 86 word 2
+02000d6c00000000ffffffff00000320  // list not valid: SPOT 86 word 3
+02000ff000000000ffffffff00000320  // list not valid: SPOT 127 word 0
+02000ff400000000ffffffff00000320  // list not valid: SPOT 127 word 1
+02000ff800000000ffffffff00000320  // list not valid: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // list not valid: SPOT 127 word 3
+19001bc40000000000000002000003f2  // spot read 0xbc4 racing the status snapshot of frame 2
+03000040000300020003ffff0000064f  // registration of frame 2 published
+0200096000006a00ffffffff00040020  // SPOT 22 word 0
+0200096400000600ffffffff00040020  // SPOT 22 word 1
+02000968000001ddffffffff00040020  // SPOT 22 word 2
+0200096c00000000ffffffff00000320  // SPOT 22 word 3
+0200097000000000ffffffff00000320  // SPOT 23 word 0
+0200097400000000ffffffff00000320  // SPOT 23 word 1
+0200097800000000ffffffff00000320  // SPOT 23 word 2
+0200097c00000000ffffffff00000320  // SPOT 23 word 3
+0200098000000000ffffffff00000320  // SPOT 24 word 0
+0200098400000000ffffffff00000320  // SPOT 24 word 1
+0200098800000000ffffffff00000320  // SPOT 24 word 2
+0200098c00000000ffffffff00000320  // SPOT 24 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+12000006000000000000000000000000  // step 6: spot count 1 after 23
+04010800120640610300040028040001  // frame 128 x 18, 1 objects
+05200100100100100100100800001770
+0c000007000000030000000200000000  // own packet of frame 3
+0b000000000000000000000b00030100
+0b000000000000000000001310000000
+0b000000000000000000001b00000003
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+03000040000300030003ffff000001bf  // registration of frame 3 published
+0200080000000200ffffffff00040020  // SPOT 0 word 0
+0200080400000200ffffffff00040020  // SPOT 0 word 1
+0200080800000177ffffffff00040020  // SPOT 0 word 2
+0200080c00000000ffffffff00000320  // SPOT 0 word 3
+0200081000000000ffffffff00000320  // SPOT 1 word 0
+0200081400000000ffffffff00000320  // SPOT 1 word 1
+0200081800000000ffffffff00000320  // SPOT 1 word 2
+0200081c00000000ffffffff00000320  // SPOT 1 word 3
+0200082000000000ffffffff00000320  // SPOT 2 word 0
+0200082400000000ffffffff00000320  // SPOT 2 word 1
+0200082800000000ffffffff00000320  // SPOT 2 word 2
+0200082c00000000ffffffff00000320  // SPOT 2 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+12000007000000000000000000000000  // step 7: spot count 128 after 1
+04080800120640618200040028040001  // frame 128 x 18, 8 objects
+05200300100100101000100800001620
+05200600300100101000100800002200
+05200300500100101000100800002900
+05200700700100101000100800003280
+05200100900100101000100800003b10
+05200500b00100101000100800004640
+05200200d00100101000100800004cc0
+05200600f001001010001008000059a0
+0c000007000000040000000200000000  // own packet of frame 4
+0b000000000000000000000b00048000
+0b000000000000000000001310000000
+0b000000000000000000001b00000004
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+070000c8000000000000000000000000  // wait 200 core cycles
+0200080000000000ffffffff00040021  // list not valid: SPOT 0 word 0
+0200080400000000ffffffff00040021  // list not valid: SPOT 0 word 1
+0200080800000000ffffffff00040021  // list not valid: SPOT 0 word 2
+0200080c00000000ffffffff00000320  // list not valid: SPOT 0 word 3
+0200081000000000ffffffff00000320  // list not valid: SPOT 1 word 0
+0200081400000000ffffffff00000320  // list not valid: SPOT 1 word 1
+0200081800000000ffffffff00000320  // list not valid: SPOT 1 word 2
+0200081c00000000ffffffff00000320  // list not valid: SPOT 1 word 3
+0200082000000000ffffffff00000320  // list not valid: SPOT 2 word 0
+0200082400000000ffffffff00000320  // list not valid: SPOT 2 word 1
+0200082800000000ffffffff00000320  // list not valid: SPOT 2 word 2
+0200082c00000000ffffffff00000320  // list not valid: SPOT 2 word 3
+02000ff000000000ffffffff00000320  // list not valid: SPOT 127 word 0
+02000ff400000000ffffffff00000320  // list not valid: SPOT 127 word 1
+02000ff800000000ffffffff00000320  // list not valid: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // list not valid: SPOT 127 word 3
+19000ff80000059a000000040000028b  // spot read 0xff8 racing the status snapshot of frame 4
+03000040000300040003ffff00000434  // registration of frame 4 published
+02000ff00000fc00ffffffff00040020  // SPOT 127 word 0
+02000ff400001e00ffffffff00040020  // SPOT 127 word 1
+02000ff80000059affffffff00040020  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+12000008000000000000000000000000  // step 8: spot count 0 after 128
+04000800120640610200040028040001  // frame 128 x 18, 0 objects
+0c000007000000050000000200000000  // own packet of frame 5
+0b000000000000000000000b00050000
+0b000000000000000000001310000000
+0b000000000000000000001b00000005
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+03000040000300050003ffff000001a3  // registration of frame 5 published
+0200080000000000ffffffff00000320  // SPOT 0 word 0
+0200080400000000ffffffff00000320  // SPOT 0 word 1
+0200080800000000ffffffff00000320  // SPOT 0 word 2
+0200080c00000000ffffffff00000320  // SPOT 0 word 3
+0200081000000000ffffffff00000320  // SPOT 1 word 0
+0200081400000000ffffffff00000320  // SPOT 1 word 1
+0200081800000000ffffffff00000320  // SPOT 1 word 2
+0200081c00000000ffffffff00000320  // SPOT 1 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+12000009000000000000000000000000  // step 9: spot count 127 after 0
+04080800120640618100040028040001  // frame 128 x 18, 8 objects
+052003001001001010001008000016e0
+05200600300100101000100800001c70
+052003005001001010001008000028b0
+052007007001001010001008000030a0
+05200200900100101000100800003a10
+05200500b00100101000100800004740
+05200300d00100101000100800004c30
+05200500f00100100f001008000059c0
+0c000007000000060000000200000000  // own packet of frame 6
+0b000000000000000000000b00067f00
+0b000000000000000000001310000000
+0b000000000000000000001b00000006
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+070000c8000000000000000000000000  // wait 200 core cycles
+0200080000000000ffffffff00000320  // list not valid: SPOT 0 word 0
+0200080400000000ffffffff00000320  // list not valid: SPOT 0 word 1
+0200080800000000ffffffff00000320  // list not valid: SPOT 0 word 2
+0200080c00000000ffffffff00000320  // list not valid: SPOT 0 word 3
+0200081000000000ffffffff00000320  // list not valid: SPOT 1 word 0
+0200081400000000ffffffff00000320  // list not valid: SPOT 1 word 1
+0200081800000000ffffffff00000320  // list not valid: SPOT 1 word 2
+0200081c00000000ffffffff00000320  // list not valid: SPOT 1 word 3
+02000ff000000000ffffffff00000320  // list not valid: SPOT 127 word 0
+02000ff400000000ffffffff00000320  // list not valid: SPOT 127 word 1
+02000ff800000000ffffffff00000320  // list not valid: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // list not valid: SPOT 127 word 3
+1900080400000200000000060000028a  // spot read 0x804 racing the status snapshot of frame 6
+03000040000300060003ffff00000433  // registration of frame 6 published
+02000fe00000ea00ffffffff00040020  // SPOT 126 word 0
+02000fe400001e00ffffffff00040020  // SPOT 126 word 1
+02000fe80000059cffffffff00040020  // SPOT 126 word 2
+02000fec00000000ffffffff00000320  // SPOT 126 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+1200000a000000000000000000000000  // step 10: pipelined reads on both sides of the count
+17000006000000000000000000000000  // 6 pipelined transfers
+02000fe80000059cffffffff00000020  // pipelined read 0xfe8
+02000ff000000000ffffffff00000020  // pipelined read 0xff0
+0200004000130006ffffffff00000020  // pipelined read 0x040
+02000ff400000000ffffffff00000020  // pipelined read 0xff4
+0200085400000200ffffffff00000020  // pipelined read 0x854
+0200004400000000ffffffff00000020  // pipelined read 0x044
+1200000b000000000000000000000000  // step 11: core in reset: ERROR at every entry
+08000000000005dc0000000000000000  // assert core_rst_n
+03000040000400000004000000000032  // core in reset
+0200080000000000ffffffff00000421  // core in reset: SPOT 0 word 0
+0200080400000000ffffffff00000421  // core in reset: SPOT 0 word 1
+0200080800000000ffffffff00000421  // core in reset: SPOT 0 word 2
+0200080c00000000ffffffff00000320  // core in reset: SPOT 0 word 3
+02000fe000000000ffffffff00000421  // core in reset: SPOT 126 word 0
+02000fe400000000ffffffff00000421  // core in reset: SPOT 126 word 1
+02000fe800000000ffffffff00000421  // core in reset: SPOT 126 word 2
+02000fec00000000ffffffff00000320  // core in reset: SPOT 126 word 3
+02000ff000000000ffffffff00000421  // core in reset: SPOT 127 word 0
+02000ff400000000ffffffff00000421  // core in reset: SPOT 127 word 1
+02000ff800000000ffffffff00000421  // core in reset: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // core in reset: SPOT 127 word 3
+08000001000005dc0000000000000000  // release core_rst_n
+0300004000000000000c000000000032  // core out of reset
+02000fe000000000ffffffff00040021  // no list after the core reset: SPOT 126 word 0
+02000fe400000000ffffffff00040021  // no list after the core reset: SPOT 126 word 1
+02000fe800000000ffffffff00040021  // no list after the core reset: SPOT 126 word 2
+02000fec00000000ffffffff00000320  // no list after the core reset: SPOT 126 word 3
+02000ff000000000ffffffff00000320  // no list after the core reset: SPOT 127 word 0
+02000ff400000000ffffffff00000320  // no list after the core reset: SPOT 127 word 1
+02000ff800000000ffffffff00000320  // no list after the core reset: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // no list after the core reset: SPOT 127 word 3
+1200000c000000000000000000000000  // step 12: no status snapshot since a fabric reset pulse: ERROR below the old count too
+09000000000009c40000000000000002  // fabric_rst_n pulse between two rising edges
+13000003000000000000000000000000  // wait 3 fabric cycles
+0200080000000000ffffffff00000421  // no snapshot: SPOT 0 word 0
+0200080400000000ffffffff00000421  // no snapshot: SPOT 0 word 1
+0200080800000000ffffffff00000421  // no snapshot: SPOT 0 word 2
+0200080c00000000ffffffff00000320  // no snapshot: SPOT 0 word 3
+02000fe000000000ffffffff00000421  // no snapshot: SPOT 126 word 0
+02000fe400000000ffffffff00000421  // no snapshot: SPOT 126 word 1
+02000fe800000000ffffffff00000421  // no snapshot: SPOT 126 word 2
+02000fec00000000ffffffff00000320  // no snapshot: SPOT 126 word 3
+02000ff000000000ffffffff00000421  // no snapshot: SPOT 127 word 0
+02000ff400000000ffffffff00000421  // no snapshot: SPOT 127 word 1
+02000ff800000000ffffffff00000421  // no snapshot: SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // no snapshot: SPOT 127 word 3
+1200000d000000000000000000000000  // step 13: first registration after both resets, 64 spots
+04040800120640614200040028040001  // frame 128 x 18, 4 objects
+05200100100100101000100800001530
+05200600300100101000100800001e10
+052002005001001010001008000027d0
+05200600700100101000100800003350
+0c000007000000070000000200000000  // own packet of frame 0
+0b000000000000000000000b00004000
+0b000000000000000000001330000000
+0b000000000000000000001b00000007
+0b000000000000000000002300000000
+0b000000000000000000002b00000000
+0b000000000000000000003300000000
+0b00000000000000000000bb00000000
+06000000000000000000000000000000  // wait for the pixel stream
+03000040000300000003ffff00000427  // registration of frame 0 published
+02000bf00000fc00ffffffff00040020  // SPOT 63 word 0
+02000bf400000e00ffffffff00040020  // SPOT 63 word 1
+02000bf800000335ffffffff00040020  // SPOT 63 word 2
+02000bfc00000000ffffffff00000320  // SPOT 63 word 3
+02000c0000000000ffffffff00000320  // SPOT 64 word 0
+02000c0400000000ffffffff00000320  // SPOT 64 word 1
+02000c0800000000ffffffff00000320  // SPOT 64 word 2
+02000c0c00000000ffffffff00000320  // SPOT 64 word 3
+02000c1000000000ffffffff00000320  // SPOT 65 word 0
+02000c1400000000ffffffff00000320  // SPOT 65 word 1
+02000c1800000000ffffffff00000320  // SPOT 65 word 2
+02000c1c00000000ffffffff00000320  // SPOT 65 word 3
+02000ff000000000ffffffff00000320  // SPOT 127 word 0
+02000ff400000000ffffffff00000320  // SPOT 127 word 1
+02000ff800000000ffffffff00000320  // SPOT 127 word 2
+02000ffc00000000ffffffff00000320  // SPOT 127 word 3
+0200004000330000ffffffff00000320  // STATUS
+0200005000000000ffffffff00000320  // QUAT0
+0200005400000000ffffffff00000320  // QUAT1
+0200005800000000ffffffff00000320  // QUAT2
+0200005c00000000ffffffff00000320  // QUAT3
+0200004400000040ffffffff00000320  // COUNTS
+0200004800000000ffffffff00000320  // DROPS
+0f00004c00000cc500001147ffffffff  // CYCLES within the model's bounds
+11004e20000000000000000000000000  // every expected chain packet seen
+00000000000000000000000000000000  // end
