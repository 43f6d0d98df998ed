--- a/model/lapidary_tf_model.py
+++ b/model/lapidary_tf_model.py
@@ -30,6 +30,13 @@
 QUALITY_MAX = 63
 DROPPED_MAX = 255
 
+# MIN_HITS register, release 1.2
+MIN_HITS_DEFAULT = 2
+MIN_HITS_VALUES = (2, 3, 4)
+STATUS_ACCEPTED = 0
+STATUS_BUSY = 1
+STATUS_OUT_OF_RANGE = 3
+
 # ----------------------------------------------------------------------------
 # Integer arithmetic
 # ----------------------------------------------------------------------------
@@ -280,8 +287,23 @@
 # ----------------------------------------------------------------------------
 
 
-def emits(state):
-    return bit_count(state.M) >= 2
+def check_min_hits(min_hits):
+    if min_hits not in MIN_HITS_VALUES:
+        raise ValueError(f"MIN_HITS {min_hits} outside {MIN_HITS_VALUES}")
+    return min_hits
+
+
+def emits(state, min_hits=MIN_HITS_DEFAULT):
+    return bit_count(state.M) >= min_hits
+
+
+def write_min_hits(value, data, fifo_full=False):
+    """Write status and the register value after a ring write of data."""
+    if data not in MIN_HITS_VALUES:
+        return STATUS_OUT_OF_RANGE, value
+    if fifo_full:
+        return STATUS_BUSY, value
+    return STATUS_ACCEPTED, data
 
 
 def track_fields(state):
@@ -334,6 +356,7 @@
     states: list      # fit state after 1, 2, 3 and 4 layers
     windows: list     # window per layer, indexed by layer
     reads: list       # candidates per layer, indexed by layer
+    min_hits: int = MIN_HITS_DEFAULT
 
     @property
     def final(self):
@@ -341,7 +364,7 @@
 
     @property
     def emit(self):
-        return emits(self.final)
+        return emits(self.final, self.min_hits)
 
     @property
     def full_window(self):
@@ -350,13 +373,14 @@
     def word_after(self, layers_done):
         state = self.states[layers_done - 1]
         trunc = 0 if layers_done == LAYERS else 1
-        return emits(state), track_word(state, trunc, self.index)
+        return emits(state, self.min_hits), track_word(state, trunc, self.index)
 
     def track(self):
         return track_word(self.final, 0, self.index)
 
 
-def search(seed, entry, memory, index=0):
+def search(seed, entry, memory, index=0, min_hits=MIN_HITS_DEFAULT):
+    check_min_hits(min_hits)
     state = FitState.from_seed(seed)
     states, windows, reads = [], [None] * LAYERS, [0] * LAYERS
     for layer in SEARCH_ORDER:
@@ -368,7 +392,7 @@
         windows[layer] = window
         reads[layer] = count
         states.append(state.copy())
-    return SeedResult(index, seed, entry, states, windows, reads)
+    return SeedResult(index, seed, entry, states, windows, reads, min_hits)
 
 
 # ----------------------------------------------------------------------------
@@ -395,6 +419,7 @@
     seed_words: int
     memory: HitMemory
     seeds: list
+    min_hits: int = MIN_HITS_DEFAULT
 
     @property
     def tracks(self):
@@ -408,23 +433,34 @@
         return closing_word(self.number, len(self.tracks), self.memory.dropped)
 
 
-def run_event(number, stub_words, seed_words, table):
+def run_event(number, stub_words, seed_words, table, min_hits=MIN_HITS_DEFAULT):
     memory = bin_stub_words(stub_words)
     results = []
     for data, keep, _last in seed_words:
         if keep:
             seed = Seed.from_word(data)
-            results.append(search(seed, table[seed.cbin], memory, len(results)))
-    return EventResult(number, len(stub_words), len(seed_words), memory, results)
+            results.append(search(seed, table[seed.cbin], memory, len(results), min_hits))
+    return EventResult(number, len(stub_words), len(seed_words), memory, results, min_hits)
+
+
+def event_values(min_hits, count):
+    """One MIN_HITS value per event from a single value or a list."""
+    if isinstance(min_hits, int):
+        return [min_hits] * count
+    values = list(min_hits)
+    if len(values) != count:
+        raise ValueError(f"{len(values)} MIN_HITS values for {count} events")
+    return values
 
 
-def run(stub_words, seed_words, table):
+def run(stub_words, seed_words, table, min_hits=MIN_HITS_DEFAULT):
     stub_events = split_events(stub_words)
     seed_events = split_events(seed_words)
     if len(stub_events) != len(seed_events):
         raise ValueError("stub and seed streams differ in event count")
-    return [run_event(number, stubs, seeds, table)
-            for number, (stubs, seeds) in enumerate(zip(stub_events, seed_events))]
+    values = event_values(min_hits, len(stub_events))
+    return [run_event(number, stubs, seeds, table, value)
+            for number, (stubs, seeds, value) in enumerate(zip(stub_events, seed_events, values))]
 
 
 @dataclass
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,10 +10,10 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from lapidary_tf_model import (  # noqa: E402
-    BINS, K_PHI, K_Z, LAYERS, PHI_MAX, SEARCH_ORDER, SLOTS, ZWIN, FitState,
-    Hit, HitMemory, Seed, Stub, best_hit, bin_of, candidates, clamp,
-    fit_update, predict, residual, run, search, summarize, table_entry,
-    window_field)
+    BINS, K_PHI, K_Z, LAYERS, MIN_HITS_DEFAULT, MIN_HITS_VALUES, PHI_MAX,
+    SEARCH_ORDER, SLOTS, ZWIN, FitState, Hit, HitMemory, Seed, Stub, best_hit,
+    bin_of, bit_count, candidates, clamp, event_values, fit_update, predict,
+    residual, run, search, summarize, table_entry, window_field)
 
 HEADER = "// generated by model/gen_cases.py, do not edit"
 
@@ -1098,6 +1098,77 @@
 
 
 # ----------------------------------------------------------------------------
+# MIN_HITS sets (release 1.2)
+# ----------------------------------------------------------------------------
+
+# Every graded event has seeds ending with each hit count from 0 to 4, so its
+# tracks differ at MIN_HITS 2, 3 and 4 and show which value it was judged at.
+GRADED_HITS = (0, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 2)
+GRADED_STUBS = (120, 160, 200, 240)
+GRADED_EVENTS = 20
+HEAVY_EVENTS = 4
+HEAVY_TABLE = tuple(range(56, 64))
+
+# one value per event, with every change between two values at least twice
+MIN_EVENTS_VALUES = (2, 3, 4, 2, 4, 3, 2, 2, 3, 3, 4, 4, 2, 3, 4, 3, 2, 4, 3, 4,
+                     4, 3, 4, 3)
+
+
+def graded_event(rng, table):
+    stub_count = rng.choice(GRADED_STUBS)
+    while True:
+        hits = list(GRADED_HITS)
+        rng.shuffle(hits)
+        tracks = [draw_track(rng) for _ in hits]
+        stubs = []
+        for track, count in zip(tracks, hits):
+            layers = sorted(rng.sample(range(LAYERS), count), reverse=True)
+            stubs.extend(helix_stub(rng, track, layer) for layer in layers)
+        while len(stubs) < stub_count:
+            stubs.append(background_stub(rng))
+        rng.shuffle(stubs)
+        words = (pack_stubs(stubs), pack_seeds([seed_of(rng, track) for track in tracks]))
+        event = run(*words, table)[0]
+        if [bit_count(result.final.M) for result in event.seeds] == hits:
+            return words
+
+
+def heavy_event(rng):
+    # full windows on the table entries kept for them, so that back-to-back
+    # events cut the search
+    stubs, seeds = full_window_event(rng, uniform_table(0, 7))
+    moved = []
+    for number, (data, keep, last) in enumerate(seeds):
+        seed = Seed.from_word(data)
+        seed = Seed(seed.phi0, seed.curv, seed.z0, seed.tanl,
+                    HEAVY_TABLE[number % len(HEAVY_TABLE)])
+        moved.append((seed.word(), keep, last))
+    return stubs, moved
+
+
+def min_events_set(rng):
+    table = ordinary_table(rng)
+    for index in HEAVY_TABLE:
+        table[index] = table_entry([(0, 7)] * LAYERS)
+    events = [graded_event(rng, table) for _ in range(GRADED_EVENTS)]
+    heavy = [heavy_event(rng) for _ in range(HEAVY_EVENTS)]
+    for stubs, seeds in heavy:
+        if not all(result.full_window for result in run(stubs, seeds, table)[0].seeds):
+            raise RuntimeError("heavy event without full windows")
+    return table, events + heavy, (), MIN_EVENTS_VALUES
+
+
+def workload_min3_set(rng):
+    table, events = workload_set(rng)
+    return table, events, (), 3
+
+
+def workload_min4_set(rng):
+    table, events = workload_set(rng)
+    return table, events, (), 4
+
+
+# ----------------------------------------------------------------------------
 # Output
 # ----------------------------------------------------------------------------
 
@@ -1111,10 +1182,10 @@
             handle.write(f"{value:0{digits}x}\n")
 
 
-def write_set(folder, name, table, events, pairs=()):
+def write_set(folder, name, table, events, pairs=(), min_hits=None):
     stub_words = [word for stubs, _ in events for word in stubs]
     seed_words = [word for _, seeds in events for word in seeds]
-    results = run(stub_words, seed_words, table)
+    results = run(stub_words, seed_words, table, MIN_HITS_DEFAULT if min_hits is None else min_hits)
     summary = summarize(results)
     if (len(stub_words) > MAX_STUB_WORDS or len(seed_words) > MAX_SEED_WORDS
             or len(results) > MAX_EVENTS or summary.seeds > MAX_SEEDS):
@@ -1141,12 +1212,41 @@
     # the timing pairs follow the summary, their count first
     timing = [len(pairs)] + [(first << 16) | second for first, second in pairs]
     write_hex(os.path.join(path, "summary.hex"), 8, summary.figures() + timing)
+    if min_hits is not None:
+        write_values(path, stub_words, seed_words, table, event_values(min_hits, len(results)))
 
     print(f"{name:<13} events {summary.events:3d}  stubs {summary.stubs:5d}  "
           f"seeds {summary.seeds:4d}  tracks {summary.tracks:4d}  "
           f"dropped {summary.dropped:4d}  reads/layer {summary.mean_reads:5.2f}")
 
 
+def write_values(path, stub_words, seed_words, table, values):
+    """The event values and every result and closing word at each value."""
+    write_hex(os.path.join(path, "min_hits.hex"), 1, values)
+    by_value = [run(stub_words, seed_words, table, value) for value in MIN_HITS_VALUES]
+
+    # emits.hex: bit k of a result line is its emit bit at MIN_HITS_VALUES[k]
+    lines = []
+    for number, event in enumerate(by_value[0]):
+        for seed in range(len(event.seeds)):
+            for layers_done in range(1, LAYERS + 1):
+                bits = 0
+                for position, results in enumerate(by_value):
+                    emit, _word = results[number].seeds[seed].word_after(layers_done)
+                    bits |= int(emit) << position
+                lines.append(bits)
+    write_hex(os.path.join(path, "emits.hex"), 1, lines)
+
+    # closings.hex: the closing words at 2, 3 and 4 from the low end
+    closings = []
+    for number in range(len(by_value[0])):
+        line = 0
+        for position, results in enumerate(by_value):
+            line |= results[number].closing() << (96 * position)
+        closings.append(line)
+    write_hex(os.path.join(path, "closings.hex"), 72, closings)
+
+
 SETS = (
     ("workload", workload_set, 1),
     ("full_windows", full_windows_set, 2),
@@ -1156,6 +1256,13 @@
     ("mixed", mixed_set, 6),
 )
 
+# sets of release 1.2, each with its MIN_HITS value per event
+MIN_HITS_SETS = (
+    ("workload_min3", workload_min3_set, 1),
+    ("workload_min4", workload_min4_set, 1),
+    ("min_events", min_events_set, 7),
+)
+
 
 def main(argv):
     if len(argv) != 2:
@@ -1163,6 +1270,8 @@
         return 2
     for name, builder, seed in SETS:
         write_set(argv[1], name, *builder(random.Random(seed)))
+    for name, builder, seed in MIN_HITS_SETS:
+        write_set(argv[1], name, *builder(random.Random(seed)))
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,10 +7,14 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
+import pytest  # noqa: E402
+
 from lapidary_tf_model import (  # noqa: E402
     FitState, Hit, HitMemory, Seed, Stub, GAIN_KC, GAIN_KP, GAIN_KT, GAIN_KZ,
-    bin_stub_words, closing_word, fit_update, predict, run, search,
-    shift_right, table_entry, track_word, unpack_track)
+    MIN_HITS_VALUES, STATUS_ACCEPTED, STATUS_BUSY, STATUS_OUT_OF_RANGE,
+    bin_stub_words, closing_word, emits, fit_update, predict, run, search,
+    shift_right, summarize, table_entry, track_word, unpack_track,
+    write_min_hits)
 
 PLAIN = table_entry([(0, 3)] * 4)
 
@@ -240,10 +244,145 @@
 
 
 # ----------------------------------------------------------------------------
+# Minimum inner hits
+# ----------------------------------------------------------------------------
+
+
+def graded_stubs(seed, layers):
+    """One stub on the seed's prediction in each of the given layers."""
+    stubs = []
+    state = FitState.from_seed(seed)
+    for layer in (3, 2, 1, 0):
+        window = predict(state, layer, 0, 3)
+        if layer in layers:
+            stub = Stub(window.pp, window.zp, 0, layer)
+            stubs.append(stub)
+            state = fit_update(state, layer, Hit(0, 0, 0, 0))
+    return stubs
+
+
+def graded_event():
+    # seed k lies in its own bin pair and finds a hit in the first k layers
+    seeds, stubs = [], []
+    for hits in range(5):
+        seed = Seed(phi0=1300 + 3000 * hits, curv=0, z0=0, tanl=0, cbin=0)
+        seeds.append(seed)
+        stubs += graded_stubs(seed, (3, 2, 1, 0)[:hits])
+    words = [stub_word(stub) for stub in stubs[:-1]] + [stub_word(stubs[-1], last=1)]
+    seed_words = [(seed.word(), 1, int(n == 4)) for n, seed in enumerate(seeds)]
+    return words, seed_words
+
+
+def test_emit_needs_min_hits_bits():
+    for mask in range(16):
+        state = FitState(P=0, C=0, Z=0, T=0, M=mask)
+        for value in MIN_HITS_VALUES:
+            assert emits(state, value) == (bin(mask).count("1") >= value), (mask, value)
+    assert emits(FitState(P=0, C=0, Z=0, T=0, M=0b0101)) is True
+
+
+def test_default_is_released_rule():
+    words, seed_words = graded_event()
+    table = [PLAIN] * 64
+    released = run(words, seed_words, table)[0]
+    assert released.min_hits == 2
+    assert released.tracks == run(words, seed_words, table, 2)[0].tracks
+    assert [bin(result.final.M).count("1") for result in released.seeds] == [0, 1, 2, 3, 4]
+
+
+def test_tracks_follow_min_hits():
+    words, seed_words = graded_event()
+    table = [PLAIN] * 64
+    for value in MIN_HITS_VALUES:
+        event = run(words, seed_words, table, value)[0]
+        assert [track & 0x1F for track in event.tracks] == list(range(value, 5)), value
+        assert event.failed == value
+        assert (event.closing() >> 80) & 0xFF == 5 - value
+        # no other field of the track and closing words changes
+        assert event.tracks == [result.track() for result in event.seeds][value:]
+        assert event.closing() == closing_word(0, 5 - value, 0)
+
+
+def test_fewer_than_two_hits_never_sent():
+    words, seed_words = graded_event()
+    table = [PLAIN] * 64
+    for value in MIN_HITS_VALUES:
+        event = run(words, seed_words, table, value)[0]
+        for result in event.seeds[:2]:
+            assert not result.emit
+            for layers_done in range(1, 5):
+                assert result.word_after(layers_done)[0] is False
+
+
+def test_truncated_results_judged_at_event_value():
+    # the full seed has 1, 2, 3 and 4 hits after 1 to 4 layers
+    words, seed_words = graded_event()
+    table = [PLAIN] * 64
+    expected = {2: [False, True, True, True], 3: [False, False, True, True],
+                4: [False, False, False, True]}
+    for value, emitted in expected.items():
+        result = run(words, seed_words, table, value)[0].seeds[4]
+        assert [result.word_after(done)[0] for done in range(1, 5)] == emitted
+        assert result.word_after(3)[1] == track_word(result.states[2], 1, 4)
+
+
+def test_per_event_values():
+    words, seed_words = graded_event()
+    table = [PLAIN] * 64
+    values = [4, 2, 3, 3, 2]
+    events = run(words * 5, seed_words * 5, table, values)
+    assert [event.min_hits for event in events] == values
+    assert [len(event.tracks) for event in events] == [5 - value for value in values]
+    assert [(event.closing() >> 80) & 0xFF for event in events] == [1, 3, 2, 2, 3]
+    summary = summarize(events)
+    assert (summary.tracks, summary.failed) == (11, 14)
+
+
+def test_min_hits_values_checked():
+    words, seed_words = graded_event()
+    table = [PLAIN] * 64
+    for value in (0, 1, 5, 7):
+        with pytest.raises(ValueError):
+            run(words, seed_words, table, value)
+    with pytest.raises(ValueError):
+        run(words * 2, seed_words * 2, table, [3])
+
+
+def test_min_hits_writes():
+    assert write_min_hits(2, 3) == (STATUS_ACCEPTED, 3)
+    assert write_min_hits(3, 4) == (STATUS_ACCEPTED, 4)
+    assert write_min_hits(4, 2) == (STATUS_ACCEPTED, 2)
+    assert write_min_hits(3, 2, fifo_full=True) == (STATUS_BUSY, 3)
+    for data in (0, 1, 5, 6, 7, 8, 0xA, 0xB, 0xC, 0xFFFFFFFF, 0x80000003, 0x00000103,
+                 0x00010002, 0x40000004):
+        assert write_min_hits(3, data) == (STATUS_OUT_OF_RANGE, 3), hex(data)
+        assert write_min_hits(4, data, fifo_full=True) == (STATUS_OUT_OF_RANGE, 4), hex(data)
+
+
+def test_graded_events_tell_values_apart():
+    import random
+    import gen_cases
+
+    table, events, _pairs, values = gen_cases.min_events_set(random.Random(7))
+    stub_words = [word for stubs, _ in events for word in stubs]
+    seed_words = [word for _, seeds in events for word in seeds]
+    counts = [[len(event.tracks) for event in run(stub_words, seed_words, table, value)]
+              for value in MIN_HITS_VALUES]
+    assert len(values) == len(events)
+    for number in range(gen_cases.GRADED_EVENTS):
+        assert counts[0][number] > counts[1][number] > counts[2][number] > 0, number
+
+
+# ----------------------------------------------------------------------------
 # Committed vectors
 # ----------------------------------------------------------------------------
 
 
+def read_hex(path):
+    with open(path) as handle:
+        return [int(line, 16) for line in handle if not line.startswith("//")]
+
+
 def test_cases_match_generator(tmp_path):
     import filecmp
     import gen_cases
@@ -256,3 +395,44 @@
         _match, mismatch, errors = filecmp.cmpfiles(
             tmp_path / name, os.path.join(cases, name), files, shallow=False)
         assert (mismatch, errors) == ([], []), name
+    for name, _builder, _seed in gen_cases.MIN_HITS_SETS:
+        files = sorted(os.listdir(tmp_path / name))
+        assert len(files) == 10
+        _match, mismatch, errors = filecmp.cmpfiles(
+            tmp_path / name, os.path.join(cases, name), files, shallow=False)
+        assert (mismatch, errors) == ([], []), name
+
+
+def test_value_files_agree_with_results(tmp_path):
+    import gen_cases
+
+    assert gen_cases.main(["gen_cases.py", str(tmp_path)]) == 0
+    for name, _builder, _seed in gen_cases.MIN_HITS_SETS:
+        folder = tmp_path / name
+        values = read_hex(folder / "min_hits.hex")
+        events = read_hex(folder / "events.hex")
+        results = read_hex(folder / "results.hex")
+        emits_read = read_hex(folder / "emits.hex")
+        closings = read_hex(folder / "closings.hex")
+        closing = read_hex(folder / "closing.hex")
+        assert len(emits_read) == len(results) and len(values) == len(events) == len(closings)
+        line = 0
+        for number, value in enumerate(values):
+            position = MIN_HITS_VALUES.index(value)
+            assert (closings[number] >> (96 * position)) & ((1 << 96) - 1) == closing[number]
+            for _ in range(4 * (events[number] >> 48)):
+                assert (emits_read[line] >> position) & 1 == results[line] >> 96
+                line += 1
+
+
+def test_workload_sets_keep_stimulus():
+    import filecmp
+    import gen_cases
+
+    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+    for name in ("workload_min3", "workload_min4"):
+        for file in ("table.hex", "stubs.hex", "seeds.hex"):
+            assert filecmp.cmp(os.path.join(cases, "workload", file),
+                               os.path.join(cases, name, file), shallow=False), (name, file)
+    assert [read_hex(os.path.join(cases, name, "min_hits.hex"))[0]
+            for name in ("workload_min3", "workload_min4")] == [3, 4]
