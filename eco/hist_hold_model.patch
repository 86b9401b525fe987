--- a/model/eq_model.py
+++ b/model/eq_model.py
@@ -67,7 +67,7 @@
 ADDRESS_TAP = 0x010
 ADDRESS_DFE = 0x01F
 ADDRESS_HIST = 0x400
-BLOCK_ID = (0x5245 << 16) | (FFE_TAPS << 8) | 0x01
+BLOCK_ID = (0x5245 << 16) | (FFE_TAPS << 8) | 0x02
 
 # plain registers: address -> (name, mask, reset value)
 PLAIN_REGISTERS = {
@@ -81,7 +81,7 @@
     ADDRESS_SWING: ("swing", 0xF, 3),
     ADDRESS_HOLD: ("hold", 0xFFFFFF, 65536),
 }
-CONTROL_MASK = 0x77
+CONTROL_MASK = 0x7F
 DFE_FREEZE_BIT = 16
 
 
@@ -241,7 +241,8 @@
         self.result = None
 
 
-SramOp = namedtuple("SramOp", "kind histogram bin level magnitude access", defaults=(0, 0, None))
+SramOp = namedtuple("SramOp", "kind histogram bin level magnitude access held",
+                    defaults=(0, 0, None, False))
 
 
 class EqModel:
@@ -302,6 +303,7 @@
     adapt = property(lambda self: self.control & 1)
     auto = property(lambda self: (self.control >> 1) & 1)
     manual = property(lambda self: (self.control >> 2) & 1)
+    hist_hold = property(lambda self: (self.control >> 3) & 1)
     manual_flags = property(lambda self: (self.control >> 4) & 7)
 
     def coefficients(self):
@@ -319,9 +321,11 @@
     def hold_reset(self, cycles):
         """rst_n held low for the given number of clk edges."""
         # In-flight histogram updates may or may not land around the reset edge, so we forget
-        # the whole SRAM contents; a later read needs a port write first.
+        # the whole SRAM contents; a later read needs a port write first. Under the hold every
+        # update started before the reset takes effect is held, so the contents stay known.
         if not self.drained():
-            self.sram = [[None] * HIST_DEPTH for _ in range(PAM_LEVELS)]
+            if not self.held_in_flight():
+                self.sram = [[None] * HIST_DEPTH for _ in range(PAM_LEVELS)]
             self.dec_data = None
         self.reset()
         self.cycle += cycles
@@ -334,6 +338,10 @@
         # the synchronizer drops valid words at the first two edges after release
         self.discard = 2
 
+    def held_in_flight(self):
+        return (self.hist_hold and self.write_back is None and not self.port_queue
+                and (self.operation is None or self.operation.held))
+
     # register file
 
     def read_register(self, address):
@@ -501,7 +509,8 @@
             if previous.kind == "update":
                 count = memory[previous.bin]
                 count = None if count is None else min(count + 1, COUNT_MAX)
-                self.write_back = (previous.histogram, previous.bin, count)
+                if not previous.held:
+                    self.write_back = (previous.histogram, previous.bin, count)
             elif previous.access.write:
                 memory[previous.bin] = previous.access.data & 0xFFFFFFFF
                 previous.access.result = 0
@@ -522,8 +531,10 @@
             if update is not None:
                 self.skipped_updates += 1
         elif update is not None and previous is None:
+            # the hold bit as it stands before this edge decides the write two edges later
             decision, error = update.pick
-            self.operation = SramOp("update", decision, error + 128, update.level, abs(error))
+            self.operation = SramOp("update", decision, error + 128, update.level, abs(error),
+                                    held=bool(self.hist_hold))
             self.update_count = (self.update_count + 1) & 0xFFFFFFFF
             self.total_updates += 1
         elif update is not None:
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -2,6 +2,7 @@
 """Write the testbench vector files of Romansh-EQ from the reference model."""
 
 import argparse
+import copy
 import os
 import sys
 from collections import deque
@@ -86,8 +87,8 @@
 
 # register fields
 
-def control(adapt=0, auto=0, manual=0, flags=0):
-    return adapt | (auto << 1) | (manual << 2) | (flags << 4)
+def control(adapt=0, auto=0, manual=0, flags=0, hold=0):
+    return adapt | (auto << 1) | (manual << 2) | (hold << 3) | (flags << 4)
 
 
 def integrator(value):
@@ -192,11 +193,11 @@
         self.gap(DRAIN_CYCLES)
         assert self.model.drained()
 
-    def block(self, accesses):
+    def block(self, accesses, access_cycles=ACCESS_CYCLES):
         """One I block; W and R records land at its first cycle (or near its end when late)."""
         assert self.model.drained(), "register access with words in flight"
         histogram = sum(access.address >= eq.ADDRESS_HIST for access in accesses)
-        cycles = BLOCK_CYCLES + ACCESS_CYCLES * len(accesses)
+        cycles = BLOCK_CYCLES + access_cycles * len(accesses)
         landing = cycles - 8 - 2 * histogram if self.late else 0
         self.lines.append("I %d" % cycles)
         self.records += 1
@@ -212,6 +213,109 @@
         self.cycles += cycles
         return [access.result for access in accesses]
 
+    # records that run beside the traffic
+
+    def cfg_reset(self):
+        """cfg_rst_n pulsed at its minimum while the next records play; the compute side never sees it."""
+        self.lines.append("Y")
+        self.records += 1
+
+    def background(self, access):
+        """A register access raised while the next records play; only registers that hold still."""
+        assert access.address < eq.ADDRESS_HIST
+        if access.write:
+            raise ValueError("a background write needs pinned()")
+        self.lines.append("M R %03x %08x" % (access.address, self.model.read_register(access.address)))
+        self.records += 1
+
+    def pinned(self, access, words, first, count):
+        """A write raised with the next word during traffic of the given length.
+
+        The write may take effect at any of count edges from edge first of the traffic, so we
+        play it at each. The candidates give each one's decisions, and the counts of the bins
+        that differ between them. The write must also change F, so that the decisions show
+        its edge, and must leave every other state equal once the pipeline has drained.
+        """
+        self.lines.append("M W %03x %08x" % (access.address, access.data))
+        self.records += 1
+        zeros = [0] * eq.LANES
+        inputs = [self.channel.word(0)[0] for _ in range(words)] + [None] * DRAIN_CYCLES
+        assert first + count + 16 < words
+
+        # the traffic without the write, keeping the state before every candidate edge
+        probe = copy.deepcopy(self.model)
+        starts = {}
+        outputs = []
+        for edge, samples in enumerate(inputs):
+            if first <= edge < first + count:
+                starts[edge] = copy.deepcopy(probe)
+            outputs.append(probe.clock(samples is not None, samples or zeros))
+            if probe.accepted:
+                self.words += 1
+            line = "%084x" % eq.pack(samples, 7) if samples is not None else "0" * 84
+            self.lines.append("C %d %s %d -" % (int(samples is not None), line, outputs[-1][0]))
+        self.records += len(inputs)
+        self.cycles += len(inputs)
+
+        # each candidate edge
+        candidates = []
+        for edge, model in sorted(starts.items()):
+            stream = [data for valid, data in outputs[:edge] if valid]
+            for index in range(edge, len(inputs)):
+                samples = inputs[index]
+                landing = [Access(True, access.address, access.data)] if index == edge else ()
+                valid, data = model.clock(samples is not None, samples or zeros, landing)
+                if valid:
+                    stream.append(data)
+            assert model.drained()
+            candidates.append((edge, tuple(stream), model))
+
+        # every candidate leaves the same state apart from the counts
+        def state(model):
+            return {name: value for name, value in vars(model).items()
+                    if name not in ("sram", "events", "cycle")}
+        reference = state(candidates[0][2])
+        for edge, _, model in candidates:
+            expect(state(model) == reference, "%s: state after the write at edge %d" % (self.name, edge))
+
+        groups = []
+        for edge, stream, model in candidates:
+            if groups and groups[-1][2] == stream:
+                expect(groups[-1][3].sram == model.sram,
+                       "%s: edges %d and %d give equal decisions but other counts"
+                       % (self.name, groups[-1][0], edge))
+                groups[-1][1] = edge
+            else:
+                expect(all(group[2] != stream for group in groups),
+                       "%s: candidate decisions repeat apart" % self.name)
+                groups.append([edge, edge, stream, model])
+        differing = sorted((histogram, bin) for histogram in range(eq.PAM_LEVELS)
+                           for bin in range(eq.HIST_DEPTH)
+                           if len({group[3].sram[histogram][bin] for group in groups}) > 1)
+        for first_edge, last_edge, stream, model in groups:
+            self.lines.append("K %04d %04d %04d" % (first_edge, last_edge, len(stream))
+                              + "".join(" %024x" % data for data in stream))
+            for histogram, bin in differing:
+                self.lines.append("O %03x %08x" % (eq.ADDRESS_HIST + eq.HIST_DEPTH * histogram + bin,
+                                                   model.sram[histogram][bin]))
+        self.lines.append("X")
+        self.records += len(groups) * (1 + len(differing)) + 1
+
+        # we go on from the earliest candidate; the bins that depend on the edge are
+        # read and written again next
+        self.model = groups[0][3]
+        self.targets.clear()
+        return differing, len(groups)
+
+    def picture(self):
+        """Every bin's count, for the bench's own reads under the hold."""
+        for histogram in range(eq.PAM_LEVELS):
+            for bin in range(eq.HIST_DEPTH):
+                count = self.model.sram[histogram][bin]
+                assert count is not None
+                self.lines.append("P %03x %08x" % (eq.ADDRESS_HIST + eq.HIST_DEPTH * histogram + bin, count))
+        self.records += eq.PAM_LEVELS * eq.HIST_DEPTH
+
     def finish(self):
         self.lines.append("E")
         return "\n".join(self.lines) + "\n"
@@ -513,7 +617,7 @@
     for address, pattern in zip(taps, patterns):
         accesses += [write(address, pattern), read(address)]
     results = vectors.block(accesses)
-    expect(results[1] == 0x77 and results[-1] == 0xFFF80000, "regs: masks")
+    expect(results[1] == 0x7F and results[-1] == 0xFFF80000, "regs: masks")
 
     others = [eq.ADDRESS_ID, eq.ADDRESS_STATUS, eq.ADDRESS_SWINGS, eq.ADDRESS_UPDATES,
               0x00E, 0x01A, 0x020, 0x3FF, 0x800, 0xFFF]
@@ -597,6 +701,125 @@
     return vectors
 
 
+# clk cycles granted to one access of a histogram block; one takes about 85 in the bench
+HIST_ACCESS_CYCLES = 104
+BLOCK_ACCESSES = 64
+# Edges of its traffic at which a pinned write may take effect. It is raised with the first
+# word and acknowledged about 45 edges later, after it took effect.
+PINNED_FIRST = 0
+PINNED_COUNT = 64
+PINNED_WORDS = 100
+# taps whose 4-bit values change the decisions of nearly every word, so F shows the edge
+HOLD_TAPS = (-7, 7, 62, 9, -9, 7, -7, 7, -7, 7)
+
+
+def hist_address(histogram, bin):
+    return eq.ADDRESS_HIST + eq.HIST_DEPTH * histogram + bin
+
+
+def hist_value(random):
+    return random.below(1 << 28)
+
+
+def check_bins(vectors, differing, registers=()):
+    """Reads the bins whose counts depend on the edge of a pinned write, then writes them again.
+    Every other bin is read at the end of the run."""
+    accesses = [read(address) for address in registers]
+    accesses += [read(hist_address(histogram, bin)) for histogram, bin in differing]
+    accesses += [write(hist_address(histogram, bin), hist_value(vectors.random))
+                 for histogram, bin in differing]
+    results = []
+    for start in range(0, len(accesses), BLOCK_ACCESSES):
+        results += vectors.block(accesses[start:start + BLOCK_ACCESSES], HIST_ACCESS_CYCLES)
+    return results[:len(registers)]
+
+
+def controller_phase(vectors, hold):
+    """Controller run of three swings at level 1 and the hold after them; returns its reads."""
+    results = vectors.block(tap_writes(TRAINED_TAPS, TRAINED_DFE)
+                            + [write(eq.ADDRESS_CONTROL, control(auto=1, hold=hold))]
+                            + settings(interval=32, margin=14, tail=3, magnitude=2, swing=3, hold=900))
+    start = len(vectors.model.events)
+    vectors.provoke([1, 1, 1])
+    vectors.traffic(120)
+    vectors.drain()
+    results += vectors.block([read(eq.ADDRESS_STATUS), read(eq.ADDRESS_SWINGS), read(eq.ADDRESS_UPDATES)])
+    vectors.traffic(700)
+    vectors.drain()
+    results += vectors.block([read(eq.ADDRESS_STATUS), read(eq.ADDRESS_SWINGS), read(eq.ADDRESS_UPDATES)])
+    return results, event_sequence(vectors, start)
+
+
+def run_hold(late):
+    vectors = VectorFile("hold", 0x100C, late)
+    vectors.reset(INITIAL_RESET)
+    results = vectors.block([read(eq.ADDRESS_ID), read(eq.ADDRESS_CONTROL),
+                             write(eq.ADDRESS_CONTROL, 0xFFFFFFFF), read(eq.ADDRESS_CONTROL),
+                             write(eq.ADDRESS_CONTROL, control(hold=1)), read(eq.ADDRESS_CONTROL),
+                             read(eq.ADDRESS_STATUS)])
+    expect(results[0] == eq.BLOCK_ID and results[1:] == [0, 0, 0x7F, 0, 0x08, 0], "hold: CONTROL bit 3")
+
+    # every bin written under the hold
+    addresses = [hist_address(histogram, bin) for histogram in range(eq.PAM_LEVELS)
+                 for bin in range(eq.HIST_DEPTH)]
+    for start in range(0, len(addresses), BLOCK_ACCESSES):
+        vectors.block([write(address, hist_value(vectors.random))
+                       for address in addresses[start:start + BLOCK_ACCESSES]], HIST_ACCESS_CYCLES)
+
+    # hold set and cleared in traffic; F changes with it, so the decisions show the edge
+    vectors.block(tap_writes(HOLD_TAPS, TRAINED_DFE) + [write(eq.ADDRESS_CONTROL, control(manual=1))])
+    vectors.traffic(40)
+    differing, groups = vectors.pinned(write(eq.ADDRESS_CONTROL, control(manual=1, flags=7, hold=1)),
+                                       PINNED_WORDS, PINNED_FIRST, PINNED_COUNT)
+    expect(groups > PINNED_COUNT // 2 and differing, "hold: set edge not visible")
+    results = check_bins(vectors, differing, [eq.ADDRESS_CONTROL, eq.ADDRESS_UPDATES])
+    updates = vectors.model.update_count
+    expect(results == [0x7C, updates] and updates > 60, "hold: set in traffic %s" % results)
+    vectors.traffic(40)
+    differing, groups = vectors.pinned(write(eq.ADDRESS_CONTROL, control(manual=1)),
+                                       PINNED_WORDS, PINNED_FIRST, PINNED_COUNT)
+    expect(groups > PINNED_COUNT // 2 and differing, "hold: clear edge not visible")
+    check_bins(vectors, differing, [eq.ADDRESS_CONTROL, eq.ADDRESS_UPDATES])
+
+    # the controller under the hold, against the same traffic without it
+    plain = copy.deepcopy(vectors)
+    expected = controller_phase(plain, 0)
+    counts = copy.deepcopy(vectors.model.sram)
+    found = controller_phase(vectors, 1)
+    expect(found == expected, "hold: controller differs under the hold")
+    expect([kind for kind, _ in found[1]].count("hold") == 1 and found[0][-3:-1] == [status(4), 0],
+           "hold: controller phase went %s" % found[1])
+    expect(vectors.model.sram == counts and plain.model.sram != counts, "hold: counts moved")
+
+    # compute reset in held traffic; the hold is cleared and the next updates write
+    vectors.block([write(eq.ADDRESS_CONTROL, control(adapt=1, hold=1)), write(eq.ADDRESS_STEP, 2)])
+    vectors.traffic(300)
+    vectors.reset(MIN_RESET)
+    vectors.background(read(eq.ADDRESS_CONTROL))
+    vectors.traffic(300)
+    vectors.drain()
+    results = vectors.block([read(eq.ADDRESS_CONTROL), read(eq.ADDRESS_UPDATES)])
+    expect(results == [0, 149], "hold: state after the compute reset")
+
+    # configuration reset in held traffic; the hold stays until the pinned clear
+    vectors.block(tap_writes(HOLD_TAPS, TRAINED_DFE)
+                  + [write(eq.ADDRESS_CONTROL, control(manual=1, flags=7, hold=1))])
+    vectors.traffic(60)
+    vectors.cfg_reset()
+    vectors.background(read(eq.ADDRESS_CONTROL))
+    vectors.traffic(200)
+    differing, groups = vectors.pinned(write(eq.ADDRESS_CONTROL, control(manual=1)),
+                                       PINNED_WORDS, PINNED_FIRST, PINNED_COUNT)
+    expect(groups > PINNED_COUNT // 2 and differing, "hold: clear edge after cfg_rst_n not visible")
+    check_bins(vectors, differing, [eq.ADDRESS_CONTROL, eq.ADDRESS_UPDATES])
+
+    # hold set for the bench's own reads of every bin in traffic
+    vectors.block([write(eq.ADDRESS_CONTROL, control(hold=1)), read(eq.ADDRESS_CONTROL),
+                   read(eq.ADDRESS_UPDATES)])
+    vectors.picture()
+    return vectors
+
+
 RUNS = {
     "workload": run_workload,
     "idle": run_idle,
@@ -609,6 +832,7 @@
     "reset_compute": run_reset_compute,
     "reset_cfg": run_reset_cfg,
     "reset_both": run_reset_both,
+    "hold": run_hold,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -281,10 +281,122 @@
     check(caught, "step choice from magnitudes older than the reset")
 
 
+def started_updates(model, words, random, accesses=None):
+    """Feed continuous words; returns (edge, histogram, bin, held) of every update started."""
+    accesses = accesses or {}
+    started = []
+    for edge in range(words + 30):
+        valid = edge < words
+        samples = [random.below(128) - 64 for _ in range(eq.LANES)] if valid else None
+        model.clock(int(valid), samples, accesses.get(edge, ()))
+        operation = model.operation
+        if operation is not None and operation.kind == "update":
+            started.append((edge, operation.histogram, operation.bin, operation.held))
+    return started
+
+
+def control_write(value):
+    return [eq.Access(True, eq.ADDRESS_CONTROL, value)]
+
+
+def test_hist_hold():
+    # version, bit 3 read-write, cleared by the compute reset
+    model = eq.EqModel()
+    model.hold_reset(8)
+    check(model.read_register(eq.ADDRESS_ID) & 0xFF == 0x02, "ID version")
+    model.write_register(eq.ADDRESS_CONTROL, 0xFFFFFFFF)
+    check(model.read_register(eq.ADDRESS_CONTROL) == 0x7F and model.hist_hold, "CONTROL mask")
+    model.write_register(eq.ADDRESS_CONTROL, 0x08)
+    check(model.read_register(eq.ADDRESS_CONTROL) == 0x08, "hold alone")
+    model.hold_reset(8)
+    check(model.read_register(eq.ADDRESS_CONTROL) == 0 and not model.hist_hold, "hold after reset")
+
+    # set at edge E and cleared at edge F, for both parities of the update slots
+    random = Random(13)
+    for set_edge, clear_edge in ((60, 121), (61, 120)):
+        model = eq.EqModel()
+        model.hold_reset(8)
+        model.clock(0)
+        model.clock(0)
+        model.sram = [[0] * eq.HIST_DEPTH for _ in range(eq.PAM_LEVELS)]
+        started = started_updates(model, 200, random,
+                                  {set_edge: control_write(0x08), clear_edge: control_write(0x00)})
+        edges = {edge: held for edge, _, _, held in started}
+        check(all(held == (set_edge < edge <= clear_edge) for edge, held in edges.items()),
+              "held updates for a hold from edge %d to %d" % (set_edge, clear_edge))
+        last_written = max(edge for edge in edges if edge <= set_edge)
+        first_held = min(edge for edge in edges if edge > set_edge)
+        last_held = max(edge for edge in edges if edge <= clear_edge)
+        check(set_edge - last_written <= 1 and first_held - set_edge <= 2
+              and clear_edge - last_held <= 1, "edges around the hold %d to %d" % (set_edge, clear_edge))
+        counts = [[0] * eq.HIST_DEPTH for _ in range(eq.PAM_LEVELS)]
+        for _, histogram, bin, held in started:
+            counts[histogram][bin] += not held
+        check(model.sram == counts, "counts around a hold from edge %d to %d" % (set_edge, clear_edge))
+        check(model.update_count == len(started), "held updates counted in UPDATES")
+
+    # the update started at E still writes at E + 2, after the hold is set
+    model = eq.EqModel()
+    model.hold_reset(8)
+    model.clock(0)
+    model.clock(0)
+    model.sram = [[0] * eq.HIST_DEPTH for _ in range(eq.PAM_LEVELS)]
+    started = started_updates(model, 40, random)
+    start = started[-1][0]
+    model = eq.EqModel()
+    model.hold_reset(8)
+    model.clock(0)
+    model.clock(0)
+    model.sram = [[0] * eq.HIST_DEPTH for _ in range(eq.PAM_LEVELS)]
+    random = Random(13)
+    sums = []
+    for edge in range(start + 3):
+        samples = [random.below(128) - 64 for _ in range(eq.LANES)]
+        model.clock(1, samples, control_write(0x08) if edge == start else ())
+        sums.append(sum(map(sum, model.sram)))
+    check(sums[start + 2] == sums[start + 1] + 1, "write of the update started at the hold edge")
+
+    # the controller and UPDATES do not see the hold
+    states = []
+    for hold in (0, 0x08):
+        model = eq.EqModel()
+        model.hold_reset(8)
+        model.clock(0, accesses=[eq.Access(True, eq.ADDRESS_CONTROL, 0b010 | hold),
+                                 eq.Access(True, eq.ADDRESS_INTERVAL, 4),
+                                 eq.Access(True, eq.ADDRESS_MARGIN, 16),
+                                 eq.Access(True, eq.ADDRESS_TAIL, 2),
+                                 eq.Access(True, eq.ADDRESS_MAGNITUDE, 64),
+                                 eq.Access(True, eq.ADDRESS_SWING, 2),
+                                 eq.Access(True, eq.ADDRESS_HOLD, 40)])
+        model.sram = [[0] * eq.HIST_DEPTH for _ in range(eq.PAM_LEVELS)]
+        random = Random(17)
+        trace = []
+        for _ in range(400):
+            feed(model, 1, random)
+            trace.append((model.flags, model.interval, model.tail, tuple(model.swings), model.hold,
+                          model.update_count, tuple(model.stack)))
+        states.append((trace, [kind for _, kind, _ in model.events], model.sram))
+    check(states[0][:2] == states[1][:2], "controller differs under the hold")
+    check({"step_up", "hold"} <= set(states[0][1]), "no controller steps to compare")
+    check(all(not any(row) for row in states[1][2]) and any(map(any, states[0][2])),
+          "histogram counts under the hold")
+
+    # a compute reset in held traffic keeps every count
+    for hold in (0, 0x08):
+        model = eq.EqModel()
+        model.hold_reset(8)
+        model.clock(0, accesses=control_write(hold))
+        model.sram = [[0] * eq.HIST_DEPTH for _ in range(eq.PAM_LEVELS)]
+        feed(model, 50, Random(19))
+        model.hold_reset(8)
+        known = all(count is not None for row in model.sram for count in row)
+        check(known == bool(hold) and not model.hist_hold, "compute reset in traffic, hold %d" % hold)
+
+
 def main():
     for test in (test_package, test_reduced_coefficient, test_segments, test_rounding, test_slicer,
                  test_map_composition, test_gradients, test_timing, test_controller,
-                 test_step_choice_delay):
+                 test_step_choice_delay, test_hist_hold):
         test()
     for text in failures:
         print("FAIL", text)
