diff -ruN a/model/lmon/cases.py b/model/lmon/cases.py
--- a/model/lmon/cases.py
+++ b/model/lmon/cases.py
@@ -908,6 +908,72 @@
     return stimulus, dict(counts, sent=build.link.sent)
 
 
+# Error storm: back-to-back 26-byte packets, each with a bad VCRC or ICRC, on VLs 0 to 2 and 15, a bad FCTBS
+# in every flow-control packet on VLs 0 and 3, and a peer report in every cycle whose limit trails the
+# blocks sent on its VL, so that every report and every packet end on VLs 0 to 2 is an FCCL error
+STORM_VLS = (0, 1, 2, 15)
+STORM_PACKETS = 4200
+STORM_FLOW_EVERY = 12
+STORM_FLOW_VLS = (0, 3)
+STORM_LIMIT_LAG = 300
+# peer reports start this many cycles before the first bad packet and go on this many after the last,
+# both beyond the model's shift of the reports, and the traffic around the storm keeps clear of them
+STORM_LEAD = 120
+STORM_TRAIL = 16
+STORM_QUIET = 240
+# the prefix counts of bank 13 are given every CUT_STEP stimulus lines
+CUT_STEP = 16
+
+
+def storm():
+    build = Build(tx.ENCODING_8B10B, 1717)
+    link = build.link
+    build.preamble()
+    for vl in range(cnt.DATA_VLS):
+        build.flow_control(vl, op=pk.OP_INIT)
+    build.traffic(600, vls=TRACKED, gap=2)
+    for vl in range(cnt.DATA_VLS):
+        build.flow_control(vl)
+    build.to_word()
+    link.idle(4 * STORM_QUIET)
+
+    start = len(link)
+    limits = [(link.blocks_sent[vl] - STORM_LIMIT_LAG) % 4096 for vl in range(cnt.DATA_VLS)]
+    flows = 0
+    for n in range(STORM_PACKETS):
+        vl = STORM_VLS[n % len(STORM_VLS)]
+        damage = "vcrc" if vl == 15 or n // len(STORM_VLS) % 2 == 0 else "icrc"
+        build.data(vl, 6, sl=n % 16, damage=damage)
+        if n % STORM_FLOW_EVERY == STORM_FLOW_EVERY - 1:
+            # successive FCTBS values on one VL are off by 1 and 2 in turn, so each differs from the count
+            flow_vl = STORM_FLOW_VLS[flows % 2]
+            offset = 1 + flows // 2 % 2
+            build.flow_control(flow_vl, fctbs=(link.blocks_sent[flow_vl] + offset) % 4096)
+            flows += 1
+    end = len(link)
+
+    # healthy limits, then flow control on every tracked VL, with no traffic in between
+    link.idle(4 * STORM_QUIET)
+    for vl in range(cnt.DATA_VLS):
+        build.report(vl)
+    link.idle(4 * STORM_QUIET)
+    for vl in range(cnt.DATA_VLS):
+        build.flow_control(vl)
+    build.tail()
+
+    stimulus = tx.Stimulus(tx.ENCODING_8B10B)
+    first = build.send(stimulus, tx.full_rate)
+    storm_first = build.cycle_of(start, first, tx.full_rate)
+    storm_last = build.cycle_of(end - 1, first, tx.full_rate)
+    reports_from = storm_first - STORM_LEAD
+    reports_end = storm_last + STORM_TRAIL
+    for cycle in range(reports_from, reports_end):
+        vl = cycle % cnt.DATA_VLS
+        if stimulus.peer[cycle] is None:
+            stimulus.report(cycle, vl, limits[vl])
+    return stimulus, {"storm": (storm_first, reports_end), "cut": CUT_STEP, "sent": link.sent}
+
+
 CASES = {
     "workload": workload,
     "enc64": enc64,
@@ -925,4 +991,5 @@
     "lrhdamage64": lambda: damaged_lrh(tx.ENCODING_64B66B, 1616),
     "timebase": lambda: light(1111),
     "scanexit": lambda: light(1212),
+    "storm": storm,
 }
diff -ruN a/model/lmon/counters.py b/model/lmon/counters.py
--- a/model/lmon/counters.py
+++ b/model/lmon/counters.py
@@ -64,12 +64,25 @@
 class Counters:
     def __init__(self):
         self.values = {(bank, index): 0 for bank in range(BANKS) for index in range(bank_size(bank))}
+        # (line, bank, index, increment) of every update while a trace is kept, where line is the first
+        # stimulus line on which the event can have been seen
+        self.trace = None
+        self.line = 0
 
     def add(self, bank, index, increment=1):
         if increment == 0:
             return
         mask = (1 << bank_width(bank)) - 1
         self.values[(bank, index)] = (self.values[(bank, index)] + increment) & mask
+        if self.trace is not None:
+            self.trace.append((self.line, bank, index, increment))
+
+    def copy(self):
+        twin = Counters()
+        twin.values = dict(self.values)
+        if self.trace is not None:
+            twin.trace = list(self.trace)
+        return twin
 
     def port(self, event, increment=1):
         self.add(event[0], event[1], increment)
diff -ruN a/model/lmon/deskew.py b/model/lmon/deskew.py
--- a/model/lmon/deskew.py
+++ b/model/lmon/deskew.py
@@ -161,7 +161,7 @@
                     controls.append(record.controls[index])
                     errors.append(record.errors[index])
                     stamps.append(record.stamps[index])
-            self.parser.word(values, controls, errors, max(stamps) + PARSE_LATENCY)
+            self.parser.word(values, controls, errors, max(stamps) + PARSE_LATENCY, min(stamps))
         return None
 
     def _check_step(self, positions, base):
diff -ruN a/model/lmon/monitor.py b/model/lmon/monitor.py
--- a/model/lmon/monitor.py
+++ b/model/lmon/monitor.py
@@ -16,6 +16,8 @@
 class Result:
     def __init__(self, counters, reports, hazards, alignments, words, backlog, peer_queue):
         self.counters = counters
+        # (line, bank, index, increment) of every update, when the run kept a trace
+        self.trace = counters.trace
         self.reports = reports
         self.hazards = hazards
         self.alignments = alignments
@@ -70,7 +72,8 @@
     return records, resets, backlog
 
 
-def settle_credit(events, stimulus, resets, counters, data_vls, peer_shift):
+def settle_credit(events, lines, stimulus, resets, counters, data_vls, peer_shift):
+    """lines give the first stimulus line of each parser event, for the counters' trace."""
     state = credit.Credit(counters, data_vls)
     timeline = []
     for order, event in enumerate(events):
@@ -81,7 +84,8 @@
     for cycle in resets:
         timeline.append((cycle, 0, 0, ("reset",)))
 
-    for _, _, _, event in sorted(timeline, key=lambda item: item[:3]):
+    for _, _, order, event in sorted(timeline, key=lambda item: item[:3]):
+        counters.line = lines[order] if order < len(events) else order - len(events)
         if event[0] == "reset":
             state.reset()
         elif event[0] == "peer":
@@ -94,8 +98,10 @@
     return credit.peer_queue(state.reports, counters)
 
 
-def run(stimulus, data_vls=cnt.DATA_VLS):
+def run(stimulus, data_vls=cnt.DATA_VLS, trace=False):
     counters = cnt.Counters()
+    if trace:
+        counters.trace = []
     records, resets, backlog = receive(stimulus, counters)
     packet_parser = parser.Parser(counters, data_vls)
     aligned = deskew.Deskew(records, counters, packet_parser, resets)
@@ -104,9 +110,9 @@
     hazards = [hazard for record in records for hazard in record.hazards] + aligned.hazards
     baseline = None
     for shift in (0, -PEER_SLACK, PEER_SLACK):
-        trial = cnt.Counters()
-        trial.values = dict(counters.values)
-        reports, largest = settle_credit(packet_parser.events, stimulus, resets, trial, data_vls, shift)
+        trial = counters.copy()
+        reports, largest = settle_credit(packet_parser.events, packet_parser.lines, stimulus, resets, trial,
+                                         data_vls, shift)
         if baseline is None:
             baseline = (trial, reports, largest)
         elif trial.values != baseline[0].values or reports != baseline[1]:
diff -ruN a/model/lmon/parser.py b/model/lmon/parser.py
--- a/model/lmon/parser.py
+++ b/model/lmon/parser.py
@@ -16,12 +16,16 @@
         # packet byte of the first code error or control symbol, None while the packet is clean
         self.marked = None
         self.events = []
+        # first stimulus line of the word that ends each event
+        self.lines = []
         self.words = 0
         self.data_ends = 0
 
-    def word(self, values, controls, errors, time):
+    def word(self, values, controls, errors, time, line=None):
+        """line is the first stimulus line that carries a byte of the word, time if not given."""
         self.words += 1
         self.data_ends = 0
+        self.counters.line = time if line is None else line
         for value, control, error in zip(values, controls, errors):
             self._byte(value, control, error, time)
 
@@ -89,6 +93,7 @@
         self.counters.add(cnt.SL_PACKETS, sl)
         self.counters.add(cnt.SL_BYTES, sl, length)
         self.events.append((time, "data", vl, blocks(length)))
+        self.lines.append(self.counters.line)
 
         # then one fault at most: framing, EBP, VCRC, ICRC
         if self.marked is not None or length != 4 * pkt_len + 2 or length < MIN_DATA_LENGTH:
@@ -125,3 +130,4 @@
         vl = body[2] >> 4
         fccl = ((body[2] & 0x0F) << 8) | body[3]
         self.events.append((time, "link", vl, op, fctbs, fccl))
+        self.lines.append(self.counters.line)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -8,6 +8,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from lmon import cases  # noqa: E402
+from lmon import counters as cnt  # noqa: E402
 from lmon import monitor  # noqa: E402
 
 NAMES = {
@@ -47,6 +48,22 @@
             handle.write(line + "\n")
 
 
+def cut_lines(trace, length, step):
+    """Bank 13's counts of the updates seen before every step-th stimulus line, 64 counters a row."""
+    rows = (length + step - 1) // step + 1
+    counts = [[0] * cnt.bank_size(cnt.ERROR_BANK) for _ in range(rows)]
+    for line, bank, index, increment in trace:
+        if bank == cnt.ERROR_BANK and line // step + 1 < rows:
+            counts[line // step + 1][index] += increment
+    total = [0] * cnt.bank_size(cnt.ERROR_BANK)
+    for row in counts:
+        for index, increment in enumerate(row):
+            total[index] += increment
+            if total[index] >> 32:
+                raise ValueError("bank 13 index %d passes 32 bits" % index)
+            yield "%08X" % total[index]
+
+
 def main():
     arguments = argparse.ArgumentParser(description=__doc__)
     arguments.add_argument("--out", default="tests/cases")
@@ -57,7 +74,7 @@
     failed = False
     for name in options.cases or cases.CASES:
         stimulus, details = cases.CASES[name]()
-        result = monitor.run(stimulus)
+        result = monitor.run(stimulus, trace="cut" in details)
         base = os.path.join(options.out, name)
         write(base + ".stim.hex", stimulus.hex_lines())
         write(base + ".expect.hex", result.counters.lines())
@@ -65,6 +82,10 @@
         write(base + ".peercount.hex", ["%08X" % len(result.reports)])
         if "switch" in details:
             write(base + ".switch.hex", ["%08X" % details["switch"]])
+        if "storm" in details:
+            write(base + ".window.hex", ["%08X" % value for value in details["storm"] + (details["cut"],)])
+            # one row more than the stimulus, for the all-zero line that ends the file
+            write(base + ".cut.hex", cut_lines(result.trace, len(stimulus) + 1, details["cut"]))
         after = None
         if "after" in details:
             after = monitor.run(stimulus.slice(details["after"]))
diff -ruN a/model/test_monitor.py b/model/test_monitor.py
--- a/model/test_monitor.py
+++ b/model/test_monitor.py
@@ -13,6 +13,8 @@
 from lmon import parser
 from lmon import transmit as tx
 
+import make_cases
+
 
 def encode_bytes(items, rd=-1):
     symbols = []
@@ -606,6 +608,43 @@
         self.assertEqual(values.get(*cnt.FRAMING_ERROR), 0)
 
 
+class StormTest(unittest.TestCase):
+    @classmethod
+    def setUpClass(cls):
+        cls.stimulus, cls.details = cases.storm()
+        cls.result = monitor.run(cls.stimulus, trace=True)
+
+    def test_trace_adds_up(self):
+        totals = {}
+        for _, bank, index, increment in self.result.trace:
+            totals[(bank, index)] = totals.get((bank, index), 0) + increment
+        self.assertEqual(self.result.hazards, [])
+        self.assertEqual({key: value for key, value in totals.items() if value}, self.result.counters.nonzero())
+
+    def test_errors_in_every_cycle(self):
+        first, end = self.details["storm"]
+        lines = {(line, index % 4) for line, bank, index, _ in self.result.trace if bank == cnt.ERROR_BANK}
+        for line in range(first, end):
+            self.assertIn((line, cnt.FCCL), lines)
+        crc = sum(1 for line, bank, index, _ in self.result.trace
+                  if bank == cnt.ERROR_BANK and index % 4 in (cnt.VCRC, cnt.ICRC) and first <= line < end)
+        self.assertGreater(crc, (end - first) // 2)
+
+    def test_fourteen_counters_at_most(self):
+        moved = [index for (bank, index) in self.result.counters.nonzero() if bank == cnt.ERROR_BANK]
+        self.assertLessEqual(len(moved), 14)
+
+    def test_cut_ends_with_the_totals(self):
+        step = self.details["cut"]
+        rows = list(make_cases.cut_lines(self.result.trace, len(self.stimulus) + 1, step))
+        self.assertEqual(len(rows) % 64, 0)
+        last = [int(value, 16) for value in rows[-64:]]
+        self.assertEqual(last, [self.result.counters.get(cnt.ERROR_BANK, index) for index in range(64)])
+        for row in range(64, len(rows), 64):
+            for index in range(64):
+                self.assertLessEqual(int(rows[row - 64 + index], 16), int(rows[row + index], 16))
+
+
 class StimulusFileTest(unittest.TestCase):
     def test_hex_layout(self):
         stimulus = tx.Stimulus(tx.ENCODING_8B10B)
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,13 +8,16 @@
 the files in ``tests/cases/``, which the bench reads with ``$readmemh``. ``DATA_VLS``
 stays at its default of 4.
 
-Each run is chosen with ``+test=<case>`` and reads ``tests/cases/<case>.*`` relative to
-the top of the checkout. ``+period_ns`` sets the clk_core period (1.0 ns by default),
+Each run is chosen with ``+test=<case>`` and reads ``tests/cases/<case>.*`` in the checkout
+that holds the bench file, a path that the bench takes from its own file name, so that a
+patched copy of the sources reads its own cases. A bench built from a relative path is
+run from the top of the checkout. ``+period_ns`` sets the clk_core period (1.0 ns by default),
 and the other clocks follow it: clk_fab 4.0 ns, clk_ref 6.4 ns and scan_clk 10 ns.
 The three functional clocks are offset so that their edges never coincide. A run ends
 with ``BENCH PASS`` or ``BENCH FAIL``, after one ``CHECK <name>: PASS`` or ``FAIL`` line
 for every named check. A watchdog stops a run after 1500 us of simulated time, and any
-AHB transfer that waits more than 2000 clk_fab cycles ends the run as a failure.
+AHB transfer that waits more than 2000 clk_fab cycles ends the run as a failure. The
+``storm`` case has a watchdog of its own, 60 us after it starts.
 
 Running it
 ==========
@@ -29,7 +32,7 @@
     build/tb/obj/adige_lmon_tb +test=workload +period_ns=1
 
 The kit file supplies the clock-gate and reset-synchroniser cells. The build takes about
-70 s with two threads, and the twelve runs take 11 to 15 s together on one thread.
+70 s with two threads, and the twelve runs take about 14 s together on one thread.
 
 Checks in every run
 ===================
@@ -66,6 +69,9 @@
    * - longest live or snapshot counter read under traffic, and under
        back-to-back 26-byte packets in the ``ahb`` run
      - 16 wait states (the planned figure)
+   * - longest live and longest snapshot read of bank 13 during the error
+       storm of the ``storm`` case
+     - 16 wait states (the planned figure)
    * - SNAP_COUNT read
      - 5 to 6 wait states
    * - COMMAND write
@@ -81,7 +87,8 @@
    * - EPOCH_TIME after an epoch tick
      - 6 clk_fab cycles
 
-The document gives no figure for the drain of old updates before a snapshot. A snapshot
+The document gives no figure for the drain of old updates before a snapshot in banks 0
+to 12. A snapshot
 read waits for the same drain, and the planned 16 wait states for a read leave 10 above
 the 6 of an idle bank, so the bench allows 10 more wait states for a SNAPSHOT command.
 It does so only where old updates can exist, which is when an epoch tick fell no more
@@ -137,6 +144,75 @@
 ``epoch cut sweep`` fails unless the cut passed an update at 4 or more of the 11 steps
 (7 in the runs, 34 counter changes over 55 counters).
 
+Error storm
+===========
+
+The ``ahb`` run ends with the ``storm`` case from a full reset, and ``+test=storm`` runs
+that case alone. The sign-off command accepts twelve runs at most, so the storm has no
+run of its own there.
+
+In the storm every 26-byte data packet carries a bad VCRC or ICRC, and a report on
+``peer_in`` in every cycle overruns the credit of its VL, so bank 13 takes about 1.56
+updates per cycle for 7541 cycles. Its queue never falls to one entry while the storm
+lasts, and in release 1.3 that held a read of bank 13 until the storm ended. The storm
+moves 13 of bank 13's counters, within the 14 that the interface document allows while
+snapshots are taken. The cases document lists them.
+
+From 160 lines after the first bad packet until the storm ends, the bench reads bank
+13 back to back, every counter low word then high word. A sweep reads the live copy of
+every counter that the storm moves and of index 6, which must stay at zero, then one
+snapshot copy, then the live high word of the same counter alone, which matches no
+latch and is fetched from the core. Two SNAPSHOT commands fall in the first half of the
+storm. Each is followed at once by a live read while the old updates drain, then every
+snapshot copy, every live copy and every snapshot copy again. In the second half EPOCH
+is set to 53 until at least four ticks have fallen, and the sweeps read every snapshot
+copy as well.
+
+A snapshot is taken inside a window known to the bench: from the start of the SNAPSHOT
+write to its end, or from the clk_ref edge of a tick to 20 ns later. A snapshot read
+returns the copy of the last snapshot before it is granted, somewhere between its
+address phase and its answer. The read is settled when no window meets that span. The
+model gives, for every 16th stimulus line, the count of each bank 13 counter over the
+updates that the stimulus has carried before that line (``storm.cut.hex``), and the
+bench takes the first such line at or after the one it means.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - check
+     - rule
+   * - ``storm read wait``, ``storm snapshot read wait``
+     - the longest live read and the longest snapshot read of bank 13 in the storm,
+       printed as ``FIGURE storm_read_waits`` and ``FIGURE storm_snapshot_read_waits``,
+       take at most 16 wait states. A high word read alone counts with its copy.
+   * - ``storm live read within the updates sent``
+     - a live read is at most the model's count at the line played when it is answered
+   * - ``storm live read order``
+     - a live read is at least the previous live read of the counter
+   * - ``storm live read after a snapshot read``
+     - a live read is at least every snapshot copy of the counter read before it,
+       because a snapshot read waits until the old updates are gone
+   * - ``storm snapshot against the cut``
+     - a snapshot copy is at least the live reads that ended before the window of
+       its snapshot opened, and at most the model's count at the last line of that
+       window and at its own answer. A read that is not settled may return the
+       snapshot of either side of a window that it meets.
+   * - ``S1 storm snapshot read again``
+     - settled reads of one snapshot copy after the same snapshot are equal
+   * - ``storm snapshot order``
+     - a snapshot copy never falls
+   * - ``R19 storm high word latch``
+     - the high word of a pair takes no wait state and reads 0, since no counter
+       reaches 2^32, and a high word read alone takes wait states and reads 0
+   * - ``storm snapshot during the storm``, ``storm reads made``
+     - both commands and at least four ticks fall in the storm, and before it ends
+       every counter is read live at least 8 times and in its snapshot copy twice
+   * - ``storm counters``, ``storm snapshot after the storm``, ``storm SNAP_COUNT``
+     - after the drain every counter equals its total, a SNAPSHOT then gives every
+       snapshot copy of bank 13 its total, and SNAP_COUNT equals the commands and
+       ticks of the run
+
 Runs
 ====
 
@@ -224,7 +300,9 @@
        document, COMMAND reads among them, with nothing changed by them; IDLE, BUSY,
        unselected and INCR4 transfers; the high-word latch (R19); a second CONFIG write
        right after a first; configuration writes back to back, where the core must end
-       with the last value and resume counting when it is set again (R14)
+       with the last value and resume counting when it is set again (R14); then the
+       ``storm`` case from a full reset, with bank 13 read back to back through an error
+       storm (section Error storm)
    * - timebase
      - EPOCH = 40 written in ref reset, STATUS[6] set until the time base has it, no tick
        at 40 and ticks at 80, 120, 160 and 200 after the release, with EPOCH_TIME updated
@@ -265,3 +343,9 @@
 the simulation resolves the four synchronisers alike. In silicon they can fall one
 clk_fab cycle apart, so the check holds the core side to one clk_core edge and says
 nothing about metastability.
+
+A bank's overflow pulse is inside the design, so an overflow in the storm shows only as
+a count below its total after the drain. The documents give no latency from the ports
+to a bank, so a live read in the storm is bounded from below only by the reads before
+it, and a snapshot copy taken in the storm is bounded by reads and by the lines played
+rather than matched to one line.
diff -ruN a/tb/adige_lmon_tb.sv b/tb/adige_lmon_tb.sv
--- a/tb/adige_lmon_tb.sv
+++ b/tb/adige_lmon_tb.sv
@@ -75,6 +75,7 @@
   int          waits;
   realtime     address_time;
   realtime     end_time;
+  int          line;
 } bench_response_t;
 
 // Pure functions as class members, so that each is compiled once
@@ -273,8 +274,16 @@
   logic [31:0]  after_mem [1];
   int after_line = -1;
 
+  // The cases of the checkout that holds this file, so that a patched copy of the bench reads its own
+  function automatic string case_folder();
+    string path = `__FILE__;
+    int slash = -1;
+    for (int i = 0; i < path.len(); i++) if (path[i] == "/") slash = i;
+    return slash < 0 ? "../tests/cases/" : {path.substr(0, slash - 1), "/../tests/cases/"};
+  endfunction
+
   task automatic load_case(input string name, input bit need_switch);
-    string prefix = {"tests/cases/", name};
+    string prefix = {case_folder(), name};
     int errors_before = bench_log::errors;
 
     for (int i = 0; i < STIM_DEPTH; i++) begin
@@ -708,6 +717,7 @@
             response.waits = waits;
             response.address_time = address_time;
             response.end_time = $realtime;
+            response.line = play_line;
             if (ahb_requests[data_slot].trans[1] && ahb_requests[data_slot].select) begin
               `CHECK(ahb_hresp == error_wait, "AHB protocol",
                      $sformatf("%0s at %04h", ahb_hresp ? "ERROR without its first cycle" : "OKAY after an ERROR cycle",
@@ -1223,7 +1233,12 @@
       "snapshots": test_snapshots();
       "resets": test_resets();
       "encchange": test_encchange();
-      "ahb": test_ahb();
+      "ahb": begin
+        test_ahb();
+        next_case("storm");
+        test_storm();
+      end
+      "storm": test_storm();
       "timebase": test_timebase();
       "scanexit": test_scanexit();
       default: bench_log::abort({"unknown test ", name});
@@ -1717,7 +1732,7 @@
 
     // Core reset in the first stretch of traffic, with a counter read in flight
     after_mem[0] = 32'hFFFF_FFFF;
-    $readmemh("tests/cases/resets.after.hex", after_mem);
+    $readmemh({case_folder(), "resets.after.hex"}, after_mem);
     after_line = int'(after_mem[0]);
     `CHECK(after_mem[0] != 32'hFFFF_FFFF && after_line > 0 && after_line < stim_length, "FILES",
           "resets.after.hex missing or beyond the stimulus");
@@ -1780,7 +1795,7 @@
     `CHECK(snaps == 0, "R14 core ready after reset", $sformatf("SNAP_COUNT %0d after core reset", snaps));
 
     // The second stretch: every lane relocks and every counter and peer report is that of a fresh start
-    load_expected("tests/cases/resets.after");
+    load_expected({case_folder(), "resets.after"});
     peer_seen = 0;
     peer_check_name = "S5 peer reports after core reset";
     peer_check_on = 1'b1;
@@ -1790,7 +1805,7 @@
     `CHECK(peer_seen == peer_length, peer_check_name,
           $sformatf("%0d peer reports seen after the core reset, %0d expected", peer_seen, peer_length));
     check_counters("S5 counters after core reset", 0, 1'b0);
-    load_expected("tests/cases/resets");
+    load_expected({case_folder(), "resets"});
     peer_check_name = "PEER";
 
     // A 1 ns pulse on rst_core_n with the lanes valid
@@ -2213,6 +2228,383 @@
     `CHECK(moved > 0, "R14 configuration writes back to back", "counting did not resume with MONITOR_ENABLE 1");
   endtask
 
+  // Error storm on bank 13. The case gives the storm's first and end lines and, every cut_step lines, the
+  // count of each of bank 13's counters over the updates that the stimulus has carried before that line.
+  localparam int CUT_DEPTH = 1 << 16;
+  localparam int ERROR_COUNTERS = 64;
+  localparam int STORM_COUNTERS_MAX = 14;
+  localparam int STORM_SETTLE_LINES = 160;
+  localparam int STORM_SNAPSHOTS = 2;
+  localparam int STORM_EPOCH = 53;
+  localparam int STORM_TICKS = 4;
+  localparam int STORM_LIVE_READS_MIN = 8;
+  localparam int STORM_SNAPSHOT_READS_MIN = 2;
+  localparam real STORM_WATCHDOG_US = 60.0;
+
+  logic [31:0] window_mem [3];
+  logic [31:0] cut_mem [CUT_DEPTH];
+  int storm_first = 0;
+  int storm_end = 0;
+  int cut_step = 1;
+  int cut_rows = 1;
+
+  task automatic load_storm(input string prefix);
+    int errors_before = bench_log::errors;
+    foreach (window_mem[i]) window_mem[i] = 32'hFFFF_FFFF;
+    for (int i = 0; i < CUT_DEPTH; i++) cut_mem[i] = 32'hFFFF_FFFF;
+    $readmemh({prefix, ".window.hex"}, window_mem);
+    $readmemh({prefix, ".cut.hex"}, cut_mem);
+    `CHECK(window_mem[2] != 32'hFFFF_FFFF && window_mem[2] != 0 && window_mem[0] < window_mem[1] &&
+           int'(window_mem[1]) < stim_length, "FILES", {prefix, ".window.hex missing or beyond the stimulus"});
+    if (bench_log::errors == errors_before) begin
+      storm_first = int'(window_mem[0]);
+      storm_end = int'(window_mem[1]);
+      cut_step = int'(window_mem[2]);
+      cut_rows = (stim_length + cut_step - 1) / cut_step + 1;
+      `CHECK(cut_rows * ERROR_COUNTERS <= CUT_DEPTH, "FILES", {prefix, ".cut.hex longer than the bench's memory"});
+    end
+    if (bench_log::errors == errors_before) begin
+      int last = (cut_rows - 1) * ERROR_COUNTERS;
+      `CHECK(cut_mem[last + ERROR_COUNTERS - 1] != 32'hFFFF_FFFF &&
+             (last + ERROR_COUNTERS == CUT_DEPTH || cut_mem[last + ERROR_COUNTERS] == 32'hFFFF_FFFF), "FILES",
+             $sformatf("%s.cut.hex does not hold %0d rows", prefix, cut_rows));
+      for (int index = 0; index < ERROR_COUNTERS; index++) begin
+        `CHECK(64'(cut_mem[last + index]) == expected_count(13, index), "FILES",
+               $sformatf("%s.cut.hex ends with %0d for bank 13 index %0d, expected total %0d", prefix,
+                         cut_mem[last + index], index, expected_count(13, index)));
+      end
+    end
+    if (bench_log::errors != errors_before) bench_log::abort("storm files unusable");
+  endtask
+
+  // Bank 13's updates that the stimulus can have carried before this line
+  function automatic logic [63:0] cut_bound(input int index, input int line);
+    int row = (line + cut_step - 1) / cut_step;
+    if (row > cut_rows - 1) row = cut_rows - 1;
+    return 64'(cut_mem[row * ERROR_COUNTERS + index]);
+  endfunction
+
+  // Counters read in the storm, and what each read must respect
+  int storm_watch [$];
+  logic [63:0] storm_live_last [ERROR_COUNTERS];
+  logic [63:0] storm_floor [ERROR_COUNTERS];
+  logic [63:0] storm_snapshot_last [ERROR_COUNTERS];
+  int storm_live_waits = 0;
+  int storm_snapshot_waits = 0;
+  int storm_live_reads [ERROR_COUNTERS];
+  int storm_snapshot_reads [ERROR_COUNTERS];
+  int storm_lone_reads = 0;
+  int storm_settled_reads = 0;
+
+  // Each snapshot is taken inside its window, and holds no update that the stimulus carried after line_to
+  realtime snapshot_from [$];
+  realtime snapshot_to [$];
+  int snapshot_line_to [$];
+
+  // Live reads of each counter by end time, and the snapshot epoch in which each counter was last read settled
+  realtime live_times [ERROR_COUNTERS][$];
+  logic [63:0] live_values [ERROR_COUNTERS][$];
+  int settled_epoch [ERROR_COUNTERS];
+  logic [63:0] settled_value [ERROR_COUNTERS];
+
+  // A snapshot taken after this time holds at least the live reads that ended before it
+  function automatic logic [63:0] live_before(input int index, input realtime limit);
+    logic [63:0] value = 0;
+    foreach (live_times[index][i]) if (live_times[index][i] < limit) value = live_values[index][i];
+    return value;
+  endfunction
+
+  typedef struct {
+    int index;
+    int copy;
+    bit pair;
+  } storm_read_t;
+
+  storm_read_t storm_plan [$];
+
+  // A pair is the low word and then the high word from its latch; otherwise the high word is read alone
+  function automatic void plan_read(input int index, input int copy, input bit pair);
+    storm_read_t read;
+    read.index = index;
+    read.copy = copy;
+    read.pair = pair;
+    storm_plan.push_back(read);
+  endfunction
+
+  function automatic void storm_live(input int index, input logic [63:0] value, input bench_response_t low,
+                                     input string where);
+    logic [63:0] sent = cut_bound(index, low.line);
+    if (low.waits > storm_live_waits) storm_live_waits = low.waits;
+    if (low.line < storm_end) storm_live_reads[index]++;
+    `CHECK(value >= storm_live_last[index], "storm live read order",
+           $sformatf("%s: %0d after %0d", where, value, storm_live_last[index]));
+    `CHECK(value >= storm_floor[index], "storm live read after a snapshot read",
+           $sformatf("%s: %0d, below the snapshot copy %0d read before it", where, value, storm_floor[index]));
+    `CHECK(value <= sent, "storm live read within the updates sent",
+           $sformatf("%s: %0d, and the stimulus has carried %0d", where, value, sent));
+    storm_live_last[index] = value;
+    live_times[index].push_back(low.end_time);
+    live_values[index].push_back(value);
+  endfunction
+
+  // The read returns the copy of the last snapshot before it is granted, somewhere between its address phase and
+  // its answer. It is settled when no snapshot window meets that span.
+  function automatic void storm_snapshot(input int index, input logic [63:0] value, input bench_response_t low,
+                                         input string where);
+    logic [63:0] sent = cut_bound(index, low.line);
+    logic [63:0] floor_value = 0;
+    logic [63:0] ceiling = 0;
+    int earliest = 0;
+    int latest = 0;
+    foreach (snapshot_to[w]) if (snapshot_to[w] <= low.address_time) earliest = w + 1;
+    foreach (snapshot_from[w]) if (snapshot_from[w] < low.end_time) latest = w + 1;
+    if (earliest > 0) floor_value = live_before(index, snapshot_from[earliest - 1]);
+    if (latest > 0) ceiling = cut_bound(index, snapshot_line_to[latest - 1]);
+    if (low.waits > storm_snapshot_waits) storm_snapshot_waits = low.waits;
+    if (low.line < storm_end) storm_snapshot_reads[index]++;
+    `CHECK(value >= storm_snapshot_last[index], "storm snapshot order",
+           $sformatf("%s: %0d after %0d", where, value, storm_snapshot_last[index]));
+    `CHECK(value >= floor_value && value <= ceiling && value <= sent, "storm snapshot against the cut",
+           $sformatf("%s, snapshot %0d to %0d: %0d, outside %0d (live before) to %0d (carried by the snapshot) and %0d (carried now)",
+                     where, earliest, latest, value, floor_value, ceiling, sent));
+    if (earliest == latest) begin
+      if (settled_epoch[index] == earliest) begin
+        `CHECK(value == settled_value[index], "S1 storm snapshot read again",
+               $sformatf("%s: %0d, then %0d, both after snapshot %0d", where, settled_value[index], value, earliest));
+      end
+      settled_epoch[index] = earliest;
+      settled_value[index] = value;
+      storm_settled_reads++;
+    end
+    storm_snapshot_last[index] = value;
+    if (value > storm_floor[index]) storm_floor[index] = value;
+  endfunction
+
+  function automatic void storm_pair(input storm_read_t read, input bench_response_t low, input bench_response_t high);
+    logic [63:0] value = {high.rdata, low.rdata};
+    string where = $sformatf("bank 13 index %0d copy %0d answered at line %0d", read.index, read.copy, low.line);
+    `CHECK(!low.error && !high.error, "storm read answered", {where, " with ERROR"});
+    `CHECK(high.waits == 0 && high.rdata == 0, "R19 storm high word latch",
+           $sformatf("%s: high word %08h after %0d wait states", where, high.rdata, high.waits));
+    if (read.copy == 0) storm_live(read.index, value, low, where);
+    else storm_snapshot(read.index, value, low, where);
+  endfunction
+
+  // A high word alone matches no latch, so it is fetched from the core like a low word
+  function automatic void storm_lone(input storm_read_t read, input bench_response_t high);
+    string where = $sformatf("bank 13 index %0d copy %0d high word alone, answered at line %0d", read.index, read.copy,
+                             high.line);
+    `CHECK(!high.error && high.waits > 0 && high.rdata == 0, "R19 storm high word latch",
+           $sformatf("%s: %08h after %0d wait states%s", where, high.rdata, high.waits, high.error ? ", ERROR" : ""));
+    if (read.copy == 0 && high.waits > storm_live_waits) storm_live_waits = high.waits;
+    if (read.copy == 1 && high.waits > storm_snapshot_waits) storm_snapshot_waits = high.waits;
+    if (high.line < storm_end) storm_lone_reads++;
+  endfunction
+
+  // The planned reads back to back in one sequence, checked once they are all answered
+  task automatic storm_reads(input bit start_now);
+    int slot = 0;
+    ahb_requests.delete();
+    foreach (storm_plan[i]) begin
+      if (storm_plan[i].pair) begin
+        ahb_requests.push_back(bench_bus::request(bench_bus::counter_address(13, storm_plan[i].index,
+                                                                             storm_plan[i].copy, 0), 1'b0, 32'h0));
+      end
+      ahb_requests.push_back(bench_bus::request(bench_bus::counter_address(13, storm_plan[i].index, storm_plan[i].copy, 1),
+                                                1'b0, 32'h0));
+    end
+    ahb_run(start_now);
+    foreach (storm_plan[i]) begin
+      if (storm_plan[i].pair) begin
+        storm_pair(storm_plan[i], ahb_responses[slot], ahb_responses[slot + 1]);
+        slot += 2;
+      end else begin
+        storm_lone(storm_plan[i], ahb_responses[slot]);
+        slot += 1;
+      end
+    end
+    storm_plan.delete();
+  endtask
+
+  // Every live copy, then one snapshot copy and the live high word of the same counter alone. While epoch ticks
+  // fall, every snapshot copy as well, each right after its live copy.
+  task automatic storm_sweep(input int sweep, input bit every_snapshot);
+    int target = storm_watch[sweep % storm_watch.size()];
+    foreach (storm_watch[w]) begin
+      plan_read(storm_watch[w], 0, 1'b1);
+      if (every_snapshot) plan_read(storm_watch[w], 1, 1'b1);
+    end
+    plan_read(target, 1, 1'b1);
+    plan_read(target, 0, 1'b0);
+    storm_reads(1'b0);
+  endtask
+
+  // SNAPSHOT, then at once a live read while the old updates drain, every snapshot copy, every live copy and every
+  // snapshot copy again, which the updates since the snapshot must have left alone
+  task automatic storm_command_snapshot();
+    realtime from = $realtime;
+    command(COMMAND_SNAPSHOT, "storm snapshot");
+    snapshot_from.push_back(from);
+    snapshot_to.push_back($realtime);
+    snapshot_line_to.push_back(play_line);
+    `CHECK(play_line > storm_first && play_line < storm_end, "storm snapshot during the storm",
+           $sformatf("SNAPSHOT command ended at line %0d, the storm is on lines %0d to %0d", play_line, storm_first,
+                     storm_end));
+    plan_read(storm_watch[0], 0, 1'b1);
+    foreach (storm_watch[w]) plan_read(storm_watch[w], 1, 1'b1);
+    foreach (storm_watch[w]) plan_read(storm_watch[w], 0, 1'b1);
+    foreach (storm_watch[w]) plan_read(storm_watch[w], 1, 1'b1);
+    storm_reads(1'b1);
+  endtask
+
+  task automatic test_storm();
+    int encoding;
+    int commands = 0;
+    int snapshots_done = 0;
+    int ticks_before = 0;
+    int ticks = 0;
+    bit ticks_on = 1'b0;
+    bit ticks_done = 1'b0;
+    int sweep = 0;
+    int length;
+    int snaps;
+    int quiet = -1;
+    int errors_before = bench_log::errors;
+    string moved = "";
+
+    encoding = stim_encoding;
+    load_storm({case_folder(), "storm"});
+    length = storm_end - storm_first;
+
+    // The counters that the storm moves, and one beside them that it must leave at zero
+    storm_watch.delete();
+    snapshot_from.delete();
+    snapshot_to.delete();
+    snapshot_line_to.delete();
+    for (int index = 0; index < ERROR_COUNTERS; index++) begin
+      if (expected_count(13, index) != 0) begin
+        storm_watch.push_back(index);
+        moved = {moved, $sformatf(" %0d", index)};
+      end else if (quiet < 0 && index > 0 && expected_count(13, index - 1) != 0) begin
+        quiet = index;
+      end
+      storm_live_last[index] = 0;
+      storm_floor[index] = 0;
+      storm_snapshot_last[index] = 0;
+      storm_live_reads[index] = 0;
+      storm_snapshot_reads[index] = 0;
+      live_times[index].delete();
+      live_values[index].delete();
+      settled_epoch[index] = -1;
+    end
+    `CHECK(storm_watch.size() > 0 && storm_watch.size() <= STORM_COUNTERS_MAX && quiet > 0, "FILES",
+           $sformatf("storm case moves %0d of bank 13's counters, expected 1 to %0d", storm_watch.size(),
+                     STORM_COUNTERS_MAX));
+    if (bench_log::errors != errors_before) bench_log::abort("storm case unusable");
+    note($sformatf("storm on lines %0d to %0d, bank 13 indices moved:%s, index %0d read as well", storm_first,
+                   storm_end, moved, quiet));
+    storm_watch.push_back(quiet);
+
+    fork
+      begin
+        #(STORM_WATCHDOG_US * 1000.0);
+        bench_log::abort($sformatf("storm run watchdog after %0.0f us", STORM_WATCHDOG_US));
+      end
+    join_none
+
+    start_design(encoding);
+    peer_seen = 0;
+    peer_check_name = "storm peer reports";
+    peer_check_on = 1'b1;
+    play(0, stim_length, 1'b0);
+
+    // Tick windows from the bench's time base model
+    fork
+      forever begin
+        @(model_ticks);
+        snapshot_from.push_back(last_tick_time);
+        snapshot_to.push_back(last_tick_time + TICK_SNAPSHOT_NS);
+        snapshot_line_to.push_back(play_line + int'($ceil(TICK_SNAPSHOT_NS / core_period)) + 1);
+      end
+    join_none
+
+    // Reads back to back through the storm: SNAPSHOT commands in its first half, epoch ticks after them
+    wait_line(storm_first + STORM_SETTLE_LINES);
+    while (play_line < storm_end) begin
+      if (snapshots_done < STORM_SNAPSHOTS && play_line >= storm_first + length * (snapshots_done + 1) / 6) begin
+        storm_command_snapshot();
+        commands++;
+        snapshots_done++;
+      end else if (snapshots_done == STORM_SNAPSHOTS && !ticks_on && play_line >= storm_first + length / 2) begin
+        set_epoch(STORM_EPOCH, "storm epoch ticks");
+        ticks_before = model_ticks;
+        ticks_on = 1'b1;
+      end else if (ticks_on && !ticks_done && model_ticks - ticks_before >= STORM_TICKS) begin
+        set_epoch(0, "storm epoch ticks");
+        ticks = model_ticks - ticks_before;
+        ticks_done = 1'b1;
+        `CHECK(play_line < storm_end, "storm snapshot during the storm",
+               $sformatf("%0d ticks by line %0d, after the storm", ticks, play_line));
+      end else begin
+        storm_sweep(sweep, ticks_on && !ticks_done);
+        sweep++;
+      end
+    end
+    if (ticks_on && !ticks_done) begin
+      set_epoch(0, "storm epoch ticks");
+      ticks = model_ticks - ticks_before;
+    end
+    `CHECK(snapshots_done == STORM_SNAPSHOTS && ticks_done && ticks >= STORM_TICKS, "storm snapshot during the storm",
+           $sformatf("%0d SNAPSHOT commands of %0d and %0d epoch ticks of %0d fell in the storm", snapshots_done,
+                     STORM_SNAPSHOTS, ticks_done ? ticks : 0, STORM_TICKS));
+    foreach (storm_watch[w]) begin
+      int index = storm_watch[w];
+      `CHECK(storm_live_reads[index] >= STORM_LIVE_READS_MIN && storm_snapshot_reads[index] >= STORM_SNAPSHOT_READS_MIN,
+             "storm reads made", $sformatf("bank 13 index %0d read %0d times live and %0d times in the snapshot copy in the storm, expected %0d and %0d",
+                                           index, storm_live_reads[index], storm_snapshot_reads[index],
+                                           STORM_LIVE_READS_MIN, STORM_SNAPSHOT_READS_MIN));
+    end
+    begin
+      int live_total = 0;
+      int snapshot_total = 0;
+      foreach (storm_watch[w]) begin
+        live_total += storm_live_reads[storm_watch[w]];
+        snapshot_total += storm_snapshot_reads[storm_watch[w]];
+      end
+      note($sformatf("storm: %0d sweeps, %0d live and %0d snapshot reads of 64 bits (%0d of these settled) and %0d high words alone, %0d SNAPSHOT commands and %0d ticks",
+                     sweep, live_total, snapshot_total, storm_settled_reads, storm_lone_reads, snapshots_done, ticks));
+    end
+
+    // The longest waits, held to the plan
+    $display("FIGURE storm_read_waits %0d", storm_live_waits);
+    $display("FIGURE storm_snapshot_read_waits %0d", storm_snapshot_waits);
+    `CHECK(storm_live_waits <= READ_WAIT_PLAN, "storm read wait",
+           $sformatf("longest live read of bank 13 in the storm %0d wait states, planned %0d", storm_live_waits,
+                     READ_WAIT_PLAN));
+    `CHECK(storm_snapshot_waits <= READ_WAIT_PLAN, "storm snapshot read wait",
+           $sformatf("longest snapshot read of bank 13 in the storm %0d wait states, planned %0d", storm_snapshot_waits,
+                     READ_WAIT_PLAN));
+
+    // Every count once the storm has drained, and a snapshot of bank 13 that holds them all
+    wait_play_done();
+    drain();
+    peer_check_on = 1'b0;
+    `CHECK(peer_seen == peer_length, peer_check_name, $sformatf("%0d peer reports seen, %0d expected", peer_seen,
+                                                                peer_length));
+    check_counters("storm counters", 0, 1'b0);
+    command(COMMAND_SNAPSHOT, "storm snapshot after the storm");
+    commands++;
+    for (int index = 0; index < ERROR_COUNTERS; index++) begin
+      logic [63:0] value;
+      counter_value(13, index, 1, value, "storm snapshot after the storm");
+      `CHECK(value == expected_count(13, index), "storm snapshot after the storm",
+             $sformatf("bank 13 index %0d snapshot %0d, expected %0d", index, value, expected_count(13, index)));
+    end
+    snap_count(snaps, "storm SNAP_COUNT");
+    `CHECK(snaps == commands + ticks, "storm SNAP_COUNT", $sformatf("SNAP_COUNT %0d after %0d commands and %0d ticks",
+                                                                    snaps, commands, ticks));
+  endtask
+
   // Epoch ticks counted from the release of rst_ref_n
   task automatic watch_tick(input int epoch, input string name);
     longint target;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,6 +47,14 @@
        ``resets.after.peercount.hex``
      - as above, for the lines from ``resets.after.hex`` on, played after a
        core reset with the lanes idle since the reset
+   * - ``storm.window.hex``
+     - the first line of the storm, the line after its last peer report and
+       the step of ``storm.cut.hex`` in lines, 8 hex digits each
+   * - ``storm.cut.hex``
+     - rows of 64 counts of 8 hex digits, bank 13 index 0 to 63. Row r holds
+       the updates whose events the stimulus carried before line r times the
+       step, and the rows run on past the last line of ``storm.stim.hex``, so
+       the last row holds the totals.
 
 The expected counts assume a design reset before the first line, with
 MONITOR_ENABLE at 1 and CONFIG.ENCODING written for the case's first encoding
@@ -138,6 +146,11 @@
      - 8b/10b
      - 2111, 2097
      - light mixed traffic with idle between packets
+   * - storm
+     - 8b/10b
+     - 8497
+     - an error storm on lines 464 to 8004 (table below) after healthy
+       traffic, then healthy limits and flow control on VLs 0 to 3
    * - variant
      - 8b/10b
      - 5575
@@ -221,6 +234,42 @@
      - raw, LNH 00 and 01
      - one VCRC error for each bad VCRC (16), no ICRC error
 
+In ``storm`` the data packets are 26 bytes long and back to back on VLs 0, 1, 2
+and 15 in turn, all of them with a bad VCRC or a bad ICRC. After every 12 of them
+a flow-control packet on VL 0 or VL 3 carries an FCTBS that is off from the blocks
+sent, by 1 and 2 in turn on each VL, so each one differs from the count. From 120
+cycles before the first bad packet to 16 cycles after the last, ``peer_in`` carries a
+report in every cycle, on VLs 0 to 3 in turn, with a limit 300 blocks below the blocks
+sent on its VL when the storm began. Every report is then an FCCL error, and so is
+every packet end on VLs 0 to 2. Bank 13 takes about 0.56 updates per cycle from the
+parser and one from the credit unit, which sends one per cycle at most and keeps the
+rest pending. An event counts in ``storm.cut.hex`` from the first line of the
+deskewed word that ends it, or from the line of its peer report, so the counts can
+only run ahead of the design.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 45 40
+
+   * - bank 13 index
+     - counter
+     - moved by
+   * - 0, 4, 8
+     - VCRC errors of VL 0, 1 and 2
+     - packets with a bad VCRC
+   * - 1, 5, 9
+     - ICRC errors of VL 0, 1 and 2
+     - packets with a bad ICRC
+   * - 60
+     - VCRC errors of VL 15
+     - packets with a bad VCRC
+   * - 2, 14
+     - FCTBS errors of VL 0 and 3
+     - flow-control packets, and the first good one after the storm
+   * - 3, 7, 11, 15
+     - FCCL errors of VL 0 to 3
+     - peer reports, and the packet ends on VLs 0 to 2
+
 The views check reads two files here that the model does not write: ``views_top.v``, a test top
 generated by ``tests/views/make_top.py`` from the block's abstract LEF, and ``views_top.sdc``, its
 constraints.
