--- a/model/ctc_model.py
+++ b/model/ctc_model.py
@@ -29,6 +29,8 @@
 JUDGE_LAST = 8
 END_A = 0
 END_B = 1
+CHANNELS = 32
+MASK_HALF = 16
 
 COUNTER_NAMES = (
     [f"HITS{k}" for k in range(4)]
@@ -74,6 +76,19 @@
     return 2 * end + strip // STRIPS_PER_UNIT
 
 
+# MASK[k][h] registers in address order, and the 32-bit mask of each port
+def mask_words(masks):
+    return [(masks[port] >> (MASK_HALF * half)) & 0xFFFF for port in range(4) for half in range(2)]
+
+
+def masks_from_words(words):
+    return [words[2 * port] | (words[2 * port + 1] << MASK_HALF) for port in range(4)]
+
+
+def is_masked(masks, port, word):
+    return bool(masks[port] >> (word >> 13) & 1)
+
+
 def offset_index(strip, end):
     return 64 * (strip // STRIPS_PER_UNIT) + 32 * end + strip % STRIPS_PER_UNIT
 
@@ -110,6 +125,7 @@
     cluster_limit: int = CLUSTERS_PER_CROSSING
     xing_load: int = 0
     offsets: list = field(default_factory=lambda: [0] * 128)
+    masks: list = field(default_factory=lambda: [0] * 4)
 
     def check(self):
         if not 16 <= self.latency <= 500:
@@ -120,6 +136,8 @@
             raise ValueError(f"cluster limit {self.cluster_limit} outside 1 to {CLUSTERS_PER_CROSSING}")
         if len(self.offsets) != 128 or any(not -128 <= o <= 127 for o in self.offsets):
             raise ValueError("offsets must be 128 signed bytes")
+        if len(self.masks) != 4 or any(not 0 <= mask < 1 << CHANNELS for mask in self.masks):
+            raise ValueError("masks must be four 32-bit words")
 
 
 @dataclass
@@ -364,13 +382,19 @@
         self.merge_queue = [0] * 4
         self.record_queue = 0
         self.derandomizer = 0.0
+        self.skews = [None] * 4
 
     def port_order(self):
         return (2, 0, 3, 1) if self.timing.end_b_first else (0, 2, 1, 3)
 
+    # A masked channel's hit is dropped before the FIFO, so it leaves HITS and TDC_SKEW alone.
     def take(self, n_third, port, word):
+        if is_masked(self.settings.masks, port, word):
+            return None
         unit, end = port & 1, port >> 1
-        c12 = extend_crossing((word >> 5) & 0xFF, n_third + self.timing.skew)
+        n = n_third + self.timing.skew
+        self.skews[port] = signed(((word >> 5) & 0xFF) - n, 8)
+        c12 = extend_crossing((word >> 5) & 0xFF, n)
         time = (c12 << 5) | (word & 0x1F)
         return self.units[unit].take(end, word >> 13, time)
 
@@ -472,6 +496,8 @@
     config = read_words(f"{prefix}.cfg")
     offsets = [signed(word, 8) for word in config[4:132]]
     settings = Settings(config[0], config[1], config[2], config[3], offsets)
+    if Path(f"{prefix}.mask").exists():
+        settings.masks = masks_from_words(read_words(f"{prefix}.mask"))
     hits = [Hit(word >> 38, (word >> 24) & 0xFFF, word & 0x3FFFF) for word in read_words(f"{prefix}.hits")]
     return settings, hits
 
@@ -481,8 +507,10 @@
         print("usage: ctc_model.py tests/cases/NAME")
         return 2
     settings, hits = load_case(arguments[0])
-    records, counters = run_case(settings, hits)
-    print(f"{len(hits)} hits, {len(records)} records")
+    chip = Chip(settings)
+    records, counters = chip.run(hits)
+    masked = sum(is_masked(settings.masks, hit.port, hit.word) for hit in hits)
+    print(f"{len(hits)} hits ({masked} masked), {len(records)} records")
     for word in records:
         fields = decode_record(word)
         print(f"{word:08x}  crossing {fields['crossing']:03x}  first {fields['first']:2d}  "
@@ -490,6 +518,9 @@
     for name, value in zip(COUNTER_NAMES, counters):
         if value:
             print(f"{name} = {value}")
+    if any(settings.masks):
+        print("MASK = " + " ".join(f"{mask:08x}" for mask in settings.masks))
+    print("TDC_SKEW = " + " ".join("-" if skew is None else str(skew) for skew in chip.skews))
     return 0
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -8,9 +8,9 @@
 from pathlib import Path
 
 from ctc_model import (
-    COUNTER_NAMES, END_A, END_B, READOUT_LIMIT_CYCLES, STRIPS_PER_BANK, Hit, ModelLimitError,
-    Settings, Timing, coarse_position, decode_record, hit_word, offset_index, port_of, record_word,
-    run_case,
+    COUNTER_NAMES, END_A, END_B, READOUT_LIMIT_CYCLES, STRIPS_PER_BANK, Chip, Hit, ModelLimitError,
+    Settings, Timing, coarse_position, decode_record, hit_word, is_masked, mask_words, offset_index, port_of,
+    record_word, run_case, signed,
 )
 
 LEAD_IN = 256
@@ -41,6 +41,9 @@
     def set_offset(self, strip, end, value):
         self.settings.offsets[offset_index(strip, end)] = value
 
+    def mask_channel(self, strip, end):
+        self.settings.masks[port_of(strip, end)] |= 1 << (strip % 32)
+
     def raw_time(self, strip, end, time):
         return time + self.settings.offsets[offset_index(strip, end)]
 
@@ -546,7 +549,113 @@
     return case, "every pending slot, window edges, expiry, replacement order, ageing while busy"
 
 
-CASES = (full_load, quarter_load, idle, wrap, late, clusters, offsets, windows, pending)
+MASKED_STRIP_ENDS = ((0, END_A), (5, END_A), (21, END_A), (47, END_A), (48, END_A),
+                     (9, END_B), (31, END_B), (32, END_B), (58, END_B))
+HOT_STRIP = 5
+HOT_BACK = 30
+LAST_BACK = 35
+
+
+def mask():
+    case = Case("mask", xing_load=0x7D0, seed=20)
+    for strip, end in MASKED_STRIP_ENDS:
+        case.mask_channel(strip, end)
+    crossing = case.start + 10
+
+    # masked strip ends beside unmasked neighbours, at both ends of each port's channels and in both halves
+    case.scene(crossing, [(0, 9, 4), (1, 12, -2)])
+    case.expect(crossing, 1, 1, 12, -1)
+    crossing += 40
+    case.scene(crossing, [(4, 20, 6), (5, 3, 0), (6, 14, -8)])
+    case.expect(crossing, 4, 1, 20, 0)
+    case.expect(crossing, 6, 1, 14, -1)
+    crossing += 40
+    case.scene(crossing, [(8, 7, 2), (9, 1, 0), (10, 11, 16)])
+    case.expect(crossing, 8, 1, 7, 0)
+    case.expect(crossing, 10, 1, 11, 2)
+    crossing += 40
+    case.scene(crossing, [(30, 18, -4), (31, 2, 0), (32, 2, 0), (33, 25, 10)])
+    case.expect(crossing, 30, 1, 18, -1)
+    case.expect(crossing, 33, 1, 25, 1)
+    crossing += 40
+    case.scene(crossing, [(57, 16, -16), (58, 0, 0), (59, 22, 12)])
+    case.expect(crossing, 57, 1, 16, -2)
+    case.expect(crossing, 59, 1, 22, 1)
+
+    # a masked strip inside a cluster splits it, also across the bank boundary 47/48
+    crossing += 40
+    case.scene(crossing, [(19, 13, 2), (20, 8, -6), (21, 1, 0), (22, 17, 4), (23, 10, -10)])
+    case.expect(crossing, 19, 2, 8, -1)
+    case.expect(crossing, 22, 2, 10, -2)
+    crossing += 40
+    case.scene(crossing, [(45, 6, 8), (46, 12, 0), (47, 0, 0), (48, 0, 0), (49, 21, -2), (50, 15, 14)])
+    case.expect(crossing, 45, 2, 6, 1)
+    case.expect(crossing, 49, 2, 15, 1)
+
+    # The hot channel takes two of every three sends of port 0, which still sends every three crossings.
+    # Single pairs of both units go on around it, and three end-B hits of the hot strip come within the
+    # window of a hot hit, which they would pair with if it were taken.
+    send = crossing + 60
+    neighbours = (2, 3, 4, 6, 7, 11, 12, 13, 17, 18, 24, 25, 27, 29)
+    others = (34, 36, 39, 41, 43, 52, 54, 55, 60, 61)
+    for step in range(60):
+        strip = neighbours[step % len(neighbours)]
+        fine, position = case.random.randrange(32), case.random.randint(-16, 16)
+        case.pair(strip, send - 6, fine, position, send)
+        case.expect(send - 6, strip, 1, fine, coarse_position(position))
+        strip = others[step % len(others)]
+        fine, position = case.random.randrange(32), case.random.randint(-16, 16)
+        case.pair(strip, send - 3, fine, position, send + 3)
+        case.expect(send - 3, strip, 1, fine, coarse_position(position))
+        for hot_send in (send + 3, send + 6):
+            time = 32 * (hot_send - HOT_BACK) + case.random.randrange(32)
+            case.hit(HOT_STRIP, END_A, time, hot_send)
+            if hot_send == send + 3 and step in (10, 30, 50):
+                case.hit(HOT_STRIP, END_B, time + 2, hot_send)
+        send += 9
+
+    # closing pair, then a masked hit at every port whose skew TDC_SKEW must not show
+    closing = send + 20
+    case.scene(closing, [(62, 6, 0), (63, 2, 0)], delay=8)
+    case.expect(closing, 62, 2, 2, 0)
+    for index, (strip, end) in enumerate(((HOT_STRIP, END_A), (47, END_A), (31, END_B), (58, END_B))):
+        last = closing + 20 + 3 * index
+        case.hit(strip, end, 32 * (last - LAST_BACK) + 3 * index, last)
+    return case, "channel masks: masked strip ends, a cluster split by a masked strip, a hot masked channel"
+
+
+def mask_problems(case, hits, nominal, skews):
+    problems = []
+    masks = case.settings.masks
+
+    # the unmasked hits alone give the same records and counters
+    kept = [hit for hit in hits if not is_masked(masks, hit.port, hit.word)]
+    plain = Settings(case.settings.latency, case.settings.window, case.settings.cluster_limit,
+                     case.settings.xing_load, list(case.settings.offsets))
+    if run_case(plain, kept) != nominal:
+        problems.append("the unmasked hits alone give another outcome")
+
+    # without the masks the outcome changes
+    try:
+        changed = run_case(plain, hits) != nominal
+    except ModelLimitError:
+        changed = True
+    if not changed:
+        problems.append("the masks change nothing")
+
+    # every port ends with a masked hit whose skew differs from the last unmasked one's
+    for port in range(4):
+        own = [hit for hit in hits if hit.port == port]
+        if not own or not is_masked(masks, port, own[-1].word) or skews[port] is None:
+            problems.append(f"port {port} does not end with a masked hit after an unmasked one")
+            continue
+        last = signed(((own[-1].word >> 5) - (own[-1].n_send + 3)) & 0xFF, 8)
+        if abs(last - skews[port]) < 3:
+            problems.append(f"TDC_SKEW[{port}] of the last masked hit is within 2 of the unmasked one's")
+    return problems
+
+
+CASES = (full_load, quarter_load, idle, wrap, late, clusters, offsets, windows, pending, mask)
 
 
 # checks and output
@@ -574,7 +683,8 @@
     values = dict(zip(COUNTER_NAMES, counters))
     wanted = dict.fromkeys(COUNTER_NAMES, 0)
     for hit in hits:
-        wanted[f"HITS{hit.port}"] += 1
+        if not is_masked(case.settings.masks, hit.port, hit.word):
+            wanted[f"HITS{hit.port}"] += 1
     wanted.update(case.expected_counters)
     for name in ("PAIRS0", "PAIRS1", "RECORDS", "READOUT_MAX"):
         wanted[name] = values[name]
@@ -604,18 +714,24 @@
     return None
 
 
-def case_files(case, hits, records, counters):
+def case_files(case, hits, records, counters, skews):
     settings = case.settings
     config = [settings.latency, settings.window, settings.cluster_limit, settings.xing_load]
     config += [offset & 0xFF for offset in settings.offsets]
     config += [len(hits), len(records)]
-    return {
+    files = {
         ".cfg": "".join(f"{word:04x}\n" for word in config),
         ".hits": "".join(f"{(hit.port << 38) | (hit.n_send << 24) | hit.word:010x}\n" for hit in hits),
         ".recs": "".join(f"{word:08x}\n" for word in records),
         ".cnts": "".join(f"{word:04x}\n" for word in counters),
     }
 
+    # masks and the skews that they leave, only for cases that mask channels
+    if any(settings.masks):
+        files[".mask"] = "".join(f"{word:04x}\n" for word in mask_words(settings.masks))
+        files[".skew"] = "".join(f"{(skew or 0) & 0xFF:04x}\n" for skew in skews)
+    return files
+
 
 def main(arguments):
     parser = argparse.ArgumentParser(description="Write or check the test cases in tests/cases.")
@@ -629,7 +745,8 @@
         try:
             case, description = build()
             hits = case.hits()
-            records, counters = run_case(case.settings, hits)
+            chip = Chip(case.settings)
+            records, counters = chip.run(hits)
         except (CaseError, ModelLimitError, ValueError) as error:
             print(f"{build.__name__}: FAIL {error}")
             failures += 1
@@ -638,10 +755,12 @@
         sensitivity = robust(case, hits, (records, counters))
         if sensitivity:
             problems.append(sensitivity)
+        if any(case.settings.masks):
+            problems += mask_problems(case, hits, (records, counters), chip.skews)
         length = (max(send for send, _, _ in case.sends) - case.settings.xing_load) if case.sends else 0
 
         # write or compare the files
-        files = case_files(case, hits, records, counters)
+        files = case_files(case, hits, records, counters, chip.skews)
         for suffix, text in files.items():
             path = options.out / f"{case.name}{suffix}"
             if options.check:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,8 @@
 
 from ctc_model import (
     END_A, END_B, Chip, Counters, Hit, LatenessBandError, Pair, PairingUnit, RingBank, Settings, coarse_position,
-    extend_crossing, find_clusters, hit_word, offset_index, port_of, record_word, send_crossings,
+    extend_crossing, find_clusters, hit_word, is_masked, mask_words, masks_from_words, offset_index, port_of,
+    record_word, send_crossings,
 )
 
 failures = 0
@@ -179,5 +180,48 @@
 except ValueError:
     check("gap of 2048 crossings refused", "refused", "refused")
 
+# channel masks: register order and bit of each channel
+words = [0x0021, 0x0020, 0x8000, 0x0001, 0x0200, 0x8000, 0x0001, 0x0400]
+masks = masks_from_words(words)
+check("MASK words to port masks", masks, [0x00200021, 0x00018000, 0x80000200, 0x04000001])
+check("port masks to MASK words", mask_words(masks), words)
+check("channel 16 of port 1 is bit 0 of MASK[1][1]", is_masked(masks, 1, hit_word(16, 0x12, 3)), True)
+check("channel 17 of port 1 is not masked", is_masked(masks, 1, hit_word(17, 0x12, 3)), False)
+check("channel 31 of port 2 is bit 15 of MASK[2][1]", is_masked(masks, 2, hit_word(31, 0, 0)), True)
+check("channel 31 of port 3 is not masked", is_masked(masks, 3, hit_word(31, 0, 0)), False)
+
+# a masked hit is not taken and leaves the skew of the last unmasked hit
+chip = Chip(Settings(masks=[1 << 5, 0, 0, 0]))
+check("masked hit not taken", chip.take(0x210, 0, hit_word(5, 0x0A, 3)), None)
+check("masked hit not counted", chip.counters.values["HITS0"], 0)
+check("masked hit not stored", chip.units[0].table[END_A][5], [None] * 4)
+check("masked hit leaves TDC_SKEW unset", chip.skews[0], None)
+chip.take(0x210, 0, hit_word(6, 0x09, 3))
+check("unmasked hit sets TDC_SKEW", chip.skews[0], -7)
+chip.take(0x215, 0, hit_word(5, 0xE0, 3))
+check("later masked hit leaves TDC_SKEW", chip.skews[0], -7)
+check("unmasked hit counted", chip.counters.values["HITS0"], 1)
+
+# a pair whose end-A channel is masked gives no record; the end-B hit waits
+settings = Settings(latency=100, xing_load=0x100, masks=[1 << 5, 0, 0, 0])
+pair = [Hit(0, 0x208, hit_word(5, 0x00, 3)), Hit(2, 0x208, hit_word(5, 0x00, 1))]
+records, counter_words = Chip(settings).run(pair)
+check("masked end A gives no record", (records, counter_words[:4], counter_words[12]), ([], [0, 0, 1, 0], 0))
+settings.masks = [0, 0, 0, 1 << 5]
+records, counter_words = Chip(settings).run(pair)
+check("mask of the other unit's port leaves the pair", records, [0x20014440])
+
+# a hot masked channel at the full port rate changes nothing for the other channels
+settings = Settings(latency=100, xing_load=0x100, masks=[1 << 5, 0, 0, 0])
+quiet = [Hit(0, 0x208, hit_word(7, 0x00, 3)), Hit(2, 0x208, hit_word(7, 0x00, 1)),
+         Hit(0, 0x211, hit_word(8, 0x09, 6)), Hit(2, 0x211, hit_word(8, 0x09, 6))]
+hot = [Hit(0, 0x1F0 + 3 * step, hit_word(5, (0x1F0 + 3 * step - 20) & 0xFF, step % 32))
+       for step in range(16) if 0x1F0 + 3 * step not in (0x208, 0x211)]
+busy = sorted(quiet + hot, key=lambda hit: hit.n_send)
+check("hot masked channel leaves the other pairs", Chip(settings).run(busy),
+      Chip(Settings(latency=100, xing_load=0x100)).run(quiet))
+settings.masks = [0] * 4
+check("the same hits unmasked are counted", Chip(settings).run(busy)[1][0], len(hot) + 2)
+
 print("MODEL FAIL" if failures else "MODEL PASS")
 sys.exit(1 if failures else 0)
