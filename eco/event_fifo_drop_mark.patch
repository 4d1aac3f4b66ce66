diff --git a/model/gen_cases.py b/model/gen_cases.py
index 424c0a2..5e58c55 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -41,7 +41,8 @@ Files
    * - ``meta.hex``
      - 8
      - 32-bit values: ``n_cycles``, ``n_regs``, ``n_events``, ``n_checks``,
-       ``n_traj``, ``ready_low``, ``k_used`` (for information), 0
+       ``n_traj``, ``ready_low``, ``k_used`` (for information),
+       ``ready_cycle``
    * - ``regs.hex``
      - ``n_regs``
      - 11 digits, ``{{haddr[11:0], hwdata[31:0]}}``
@@ -75,7 +76,12 @@ held in the pixel domain when the first line starts. Every case ends with
 
 With ``ready_low`` at 1, ``evt_ready`` is held low from reset until all
 ``n_cycles`` are streamed and 100 more cycles have passed, then high.
-Otherwise it is high throughout.
+Otherwise it is high throughout. Where ``ready_cycle`` is not 0,
+``evt_ready`` rises instead when line ``ready_cycle`` of ``stim.hex`` is
+driven, and no pixel within {quiet} cycles of that line raises an event, so
+that the latencies of the partition and the merger change no expected value.
+Only ``fifo_mark`` sets it, and the top-level testbench does not read it.
+The drop-mark bench of the metal-only ECO runs that case.
 
 The reads in ``checks.hex`` are made after streaming ends and the events have
 drained: the five counters, class entries (``LO`` then ``HI``), the settings
@@ -194,6 +200,9 @@ files wherever possible.
   drop, as the merger's outcome table states.
 * With ``ready_low`` at 1, the event FIFO keeps the first 256 events that
   leave the merger, and the merger keeps draining into it while it is full.
+* Flag bit 5 goes on the first event that the event FIFO stores after one or
+  more drops at the full FIFO, and the mark clears with that event. In
+  ``fifo_full`` the mark is still pending when the case ends.
 * A class write is given to the model as the cycle in which its request is
   first pending in the loop. It commits in the first cycle from then on in
   which no update is at stage 17, and every pixel that reaches the decision
@@ -263,6 +272,7 @@ class Case:
         self.tap_read = tap_read
         self.update_interval = update_interval
         self.ready_low = False
+        self.ready_cycle = None
         self.stimulus = []
         self.regs = [(ADDR_TAP_SEL, 0x10 | tap_read)]
         self.settings = []
@@ -323,7 +333,7 @@ class Case:
         for address, value in regs:
             if not model.write(address, value):
                 raise SystemExit("%s: register write %03x rejected" % (self.name, address))
-        model.run(self.stimulus, self.ready_low)
+        model.run(self.stimulus, self.ready_low, self.ready_cycle)
         if self.verify is not None:
             self.verify(model)
 
@@ -368,7 +378,7 @@ class Case:
         every_tap = sorted(((cycle, tap, cls, entry) for tap in range(TAPS)
                             for cycle, cls, entry in model.taps[tap].trajectory), key=lambda item: (item[0], item[1]))
         meta = [len(self.stimulus), len(self.regs_out), len(model.leaving), len(self.checks), len(trajectory),
-                int(self.ready_low), self.k, 0]
+                int(self.ready_low), self.k, self.ready_cycle or 0]
         write_lines(folder, "meta.hex", ["%08x" % value for value in meta])
         write_lines(folder, "regs.hex", ["%03x%08x" % item for item in self.regs_out])
         write_lines(folder, "stim.hex", ["%01x%020x%020x" % (control, pack_pixels(test), pack_pixels(reference))
@@ -712,6 +722,39 @@ def case_fifo_full():
     return case
 
 
+# evt_ready rises in the middle of a long gap between the two lines
+MARK_GAP = 700
+MARK_QUIET = 300
+
+
+def case_fifo_mark():
+    case = Case("fifo_mark", 616, "300 events with evt_ready low, 256 kept, evt_ready rising in a gap of 700 cycles, then 40 events, the first with the drop mark", tap_read=1)
+    rng = case.rng
+    case.ready_low = True
+    case.load_all()
+    thresholds(case, [0x0200] * 16)
+    case.setting(ADDR_K, 4)
+    case.idle(4)
+    for row, defects in enumerate((300, 40)):
+        image = textured_line(rng, row)
+        for group in range(defects):
+            image.difference[4 * group + group % 4] = defect(rng)
+        case.line(image, gap=MARK_GAP if row == 0 else 14)
+        if row == 0:
+            case.ready_cycle = len(case.stimulus) - MARK_GAP // 2
+
+    def verify(model):
+        near = [event for event in model.events if abs(event.cycle - case.ready_cycle) < MARK_QUIET]
+        marked = [index for index, event in enumerate(model.leaving) if event.flags & 0x20]
+        if near or marked != [256] or model.counters["fifo_drops"] == 0 or model.counters["merge_drops"]:
+            raise SystemExit("fifo_mark: %d events near the rise of evt_ready, drop mark on events %s, %d FIFO drops, "
+                             "%d merger drops" % (len(near), marked, model.counters["fifo_drops"],
+                                                  model.counters["merge_drops"]))
+
+    case.verify = verify
+    return case
+
+
 FRAMING_LEVEL = 100
 FRAMING_CLASS = 0x60
 FRAMING_FLAT = PartitionSettings().flat
@@ -1434,6 +1477,7 @@ CASES = {
     "saturate": case_saturate,
     "overflow": case_overflow,
     "fifo_full": case_fifo_full,
+    "fifo_mark": case_fifo_mark,
     "framing": case_framing,
     "resets": case_resets,
     "queues": case_queues,
@@ -1458,9 +1502,9 @@ def main():
         rows.append(case.table_row())
     if not arguments.names:
         with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
-            handle.write(README_HEAD.format(command=COMMAND, tail=TAIL_CYCLES, conventions=CONVENTIONS,
-                                            table="\n".join(rows), window_before=-CANCEL_WINDOW[0],
-                                            window_after=CANCEL_WINDOW[1]))
+            handle.write(README_HEAD.format(command=COMMAND, tail=TAIL_CYCLES, quiet=MARK_QUIET,
+                                            conventions=CONVENTIONS, table="\n".join(rows),
+                                            window_before=-CANCEL_WINDOW[0], window_after=CANCEL_WINDOW[1]))
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
index 7788882..9f7b4a6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,8 +8,9 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from gen_cases import UPDATE_INTERVAL
-from wdet_model import (ADDR_ENABLE, ADDR_THRESH, COLUMNS, ENTRY_MAX, GROUPS, LFSR_SEED, SPEC_RULES, TAPS, ClassLoop,
-                        Detector, Entry, ModelError, Rules, classify, lfsr_next, unpack_pixels, update_entry, whiten)
+from wdet_model import (ADDR_ENABLE, ADDR_THRESH, COLUMNS, ENTRY_MAX, FIFO_DEPTH, GROUPS, LFSR_SEED, SPEC_RULES, TAPS,
+                        ClassLoop, Detector, Entry, Event, ModelError, Rules, classify, lfsr_next, unpack_pixels,
+                        update_entry, whiten)
 
 STEP = 4096.0
 BROKEN = {
@@ -397,6 +398,20 @@ def test_right_edge_event():
               classify([[100, 150, 40], [100, 100, 40], [150, 100, 100]], 8)))
 
 
+def test_fifo_mark():
+    # one event a group in turn over the taps, so that no merger queue fills
+    for ready_cycle, expected in ((None, []), (1000, [FIFO_DEPTH])):
+        model = Detector()
+        model.events = [Event(0, 4 * group + group % 4, 0x300, 0, 0, 0, group) for group in range(300)]
+        model.events += [Event(1, 4 * group + group % 4, 0x300, 0, 0, 0, 2000 + group) for group in range(8)]
+        model.merge(True, ready_cycle)
+        marked = [index for index, event in enumerate(model.leaving) if event.flags & 0x20]
+        report("drop mark with evt_ready rising at %s" % ready_cycle,
+               marked == expected and model.counters["fifo_drops"] == 300 + 8 * (ready_cycle is None) - FIFO_DEPTH,
+               "%d events stored, %d dropped, mark on events %s" % (len(model.leaving), model.counters["fifo_drops"],
+                                                                    marked))
+
+
 def read_hex(folder, name):
     with open(os.path.join(folder, name)) as handle:
         return [int(line, 16) for line in handle.read().split()]
@@ -479,7 +494,7 @@ def test_case_files(root):
 
         model = Detector(update_interval=UPDATE_INTERVAL)
         accepted = all(model.write(value >> 32, value & 0xFFFFFFFF) for value in regs)
-        model.run(stimulus, bool(meta[5]))
+        model.run(stimulus, bool(meta[5]), meta[7] or None)
         events_match = [event.word for event in model.leaving] == events
         reads_match = all(model.read(value >> 32) == value & 0xFFFFFFFF for value in checks)
         report("case %s reproduces from its files" % name, counts_match and accepted and events_match and reads_match,
@@ -517,6 +532,7 @@ def main():
         test_undefined_columns()
         test_right_edge()
         test_right_edge_event()
+        test_fifo_mark()
         test_case_files(arguments.cases)
 
     failed = results.count(False)
diff --git a/model/wdet_model.py b/model/wdet_model.py
index 55f8d1d..6219839 100644
--- a/model/wdet_model.py
+++ b/model/wdet_model.py
@@ -567,13 +567,13 @@ class Detector:
                 broken = broken or line_open
                 line_open = False
 
-    def run(self, stimulus, ready_low=False):
+    def run(self, stimulus, ready_low=False, ready_cycle=None):
         self.frame(stimulus)
         for line, rows in self.line_rows():
             self.score_line(line, rows)
         for loop in self.taps:
             loop.finish()
-        self.merge(ready_low)
+        self.merge(ready_low, ready_cycle)
 
     def line_rows(self):
         # rows r-2, r-1 and r of each scored line, as the two line store banks give them
@@ -628,13 +628,15 @@ class Detector:
                 if score > settings.thresh[region]:
                     self.events.append(Event(line.number, column, score, cls, region, flags, cycle))
 
-    def merge(self, ready_low):
+    def merge(self, ready_low, ready_cycle=None):
+        # with ready_cycle the FIFO drains from that stream cycle on, which a case keeps far from any event
         arrivals = {}
         for event in self.events:
             arrivals.setdefault(event.cycle, []).append(event)
         queues = [deque() for _ in range(TAPS)]
         flag_next = [False] * TAPS
         fifo_used = 0
+        fifo_mark = False
         cycle = min(arrivals) if arrivals else 0
         last = max(arrivals) if arrivals else -1
         while cycle <= last or any(queues):
@@ -646,11 +648,17 @@ class Detector:
                     if raster_before(other, head):
                         head = other
                 queues[head.tap].popleft()
+                if ready_cycle is not None and cycle >= ready_cycle:
+                    ready_low = False
                 if ready_low and fifo_used >= FIFO_DEPTH:
                     self.count("fifo_drops")
+                    fifo_mark = True
                 else:
                     fifo_used += 1
                     self.count("events")
+                    if fifo_mark:
+                        head.flags |= 0x20
+                        fifo_mark = False
                     self.leaving.append(head)
             for event in arrivals.get(cycle, []):
                 if sizes[event.tap] >= QUEUE_DEPTH:
diff --git a/rtl/wdet_event_fifo.sv b/rtl/wdet_event_fifo.sv
index f1172ae..d078365 100644
--- a/rtl/wdet_event_fifo.sv
+++ b/rtl/wdet_event_fifo.sv
@@ -25,6 +25,7 @@ module wdet_event_fifo (
   logic        write;
   logic [63:0] read_data;
   logic        valid_low;
+  logic        drop_mark;
 
   // The level counts the memory's words, the word waiting at the memory
   // output and the output stage's entries. evt_ready reaches only the output
@@ -40,7 +41,8 @@ module wdet_event_fifo (
   assign written = write;
   assign dropped = in_valid & full;
 
-  // the memory output holds its word until the next read
+  // the memory output holds its word until the next read. a drop at the full
+  // FIFO marks the next stored event in bit 5, which the merger leaves at zero
   wdet_sram_2p low_memory (
     .clk(clk),
     .a_en(read),
@@ -49,7 +51,7 @@ module wdet_event_fifo (
     .b_en(write),
     .b_write(1'b1),
     .b_addr(write_pointer[7:0]),
-    .b_wdata(in_event[31:0]),
+    .b_wdata({in_event[31:6], drop_mark, in_event[4:0]}),
     .b_rdata()
   );
 
@@ -73,6 +75,7 @@ module wdet_event_fifo (
       read_waiting <= 1'b0;
       taken <= 1'b0;
       stage_count <= '0;
+      drop_mark <= 1'b0;
     end else begin
       write_pointer <= write_pointer + 9'(write);
       read_pointer <= read_pointer + 9'(read);
@@ -80,6 +83,7 @@ module wdet_event_fifo (
       read_waiting <= read | (read_waiting & !load_output);
       taken <= take;
       stage_count <= stage_count + 2'(load_output) - 2'(take);
+      drop_mark <= dropped | (drop_mark & !write);
     end
   end
 
