--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -622,6 +622,13 @@
 LANE_SEED = 55
 LANE_TRIES = 400
 
+# Release 1.4's z bound, and the bands of accepted far candidates reaching
+# down from ZWIN (from 340, 250 and 320 at release 1.4's bound).
+RELEASED_ZWIN = 384
+FAR_BAND = 44
+FULL_BAND = 134
+HEAVY_BAND = 64
+
 # table entries that no other event of the set reads, one per recipe
 LANE_TABLE = tuple(range(13)) + (51, 52, 53)
 
@@ -710,7 +717,8 @@
 
 
 def rejected_by_z(rng, window, layer, low, high):
-    dz = rng.choice((-1, 1)) * rng.randint(ZWIN + 1, ZWIN + 30)
+    # Below release 1.4's bound these are candidates that it accepted.
+    dz = rng.choice((-1, 1)) * rng.randint(ZWIN + 1, max(ZWIN + 30, RELEASED_ZWIN))
     return stub_at(window, layer, rng.randint(low, high), dz)
 
 
@@ -738,7 +746,7 @@
         dz = rng.choice((-1, 1)) * rng.randint(max(2 * floor, 0), 300)
         stubs.append(stub_at(window, layer, phi, dz))
         stubs.append(stub_at(window, layer, rng.randint(low, high),
-                             rng.choice((-1, 1)) * rng.randint(340, ZWIN)))
+                             rng.choice((-1, 1)) * rng.randint(ZWIN - FAR_BAND, ZWIN)))
     if len(stubs) < 2:
         stubs.append(rejected_by_z(rng, window, layer, low, high))
     rng.shuffle(stubs)
@@ -792,7 +800,7 @@
                     stubs.append(rejected_by_z(rng, window, layer, *span))
                 else:
                     stubs.append(stub_at(window, layer, rng.randint(*span),
-                                         rng.choice((-1, 1)) * rng.randint(250, ZWIN)))
+                                         rng.choice((-1, 1)) * rng.randint(ZWIN - FULL_BAND, ZWIN)))
         if hit:
             slot = rng.randrange(len(stubs))
             phi = nearest(window.pp + rng.randint(-4, 4), *ranges[slot // SLOTS])
@@ -843,7 +851,7 @@
     middle = (pair_low + pair_high + 1) // 2
     sign = -1 if window.pp > middle else 1
     phi = window.pp + sign * rng.randint(140, 200)
-    dz = rng.choice((-1, 1)) * rng.randint(320, ZWIN)
+    dz = rng.choice((-1, 1)) * rng.randint(ZWIN - HEAVY_BAND, ZWIN)
     return [stub_at(window, layer, phi, dz),
             stub_at(window, layer, window.pp, ZWIN + 1 + rng.randint(0, 9))], []
 
--- a/model/gen_zwin_cases.py
+++ b/model/gen_zwin_cases.py
@@ -0,0 +1,179 @@
+#!/usr/bin/env python3
+# ============================================================================
+# gen_zwin_cases.py : candidates at the z acceptance bound
+# ============================================================================
+
+import os
+import random
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import gen_cases  # noqa: E402
+import lapidary_tf_model as model  # noqa: E402
+from gen_cases import (  # noqa: E402
+    BIN_SIZE, LANE_COUNT, RELEASED_ZWIN, Retry, pack_seeds, pack_stubs, uniform_table, write_hex,
+    write_set)
+from lapidary_tf_model import (  # noqa: E402
+    SEARCH_ORDER, ZWIN, FitState, HitMemory, Seed, Stub, best_hit, fit_update, get_bits, predict,
+    residual, run, window_field)
+
+SET_NAME = "zwin_boundary"
+SET_SEED = 13
+TRIES = 400
+
+# Each seed holds one candidate at the bound, its layer's only best if
+# accepted. Seed i of every event goes to lane i, and over twelve events each
+# lane takes every offset in the even and in the odd slot of a word.
+OFFSETS = (ZWIN, -ZWIN, ZWIN + 1, -ZWIN - 1, RELEASED_ZWIN, -RELEASED_ZWIN)
+SLOT_KINDS = ("even", "odd")
+EVENTS = len(OFFSETS) * len(SLOT_KINDS)
+
+# Seed i searches bin 4i + 2 alone, with windows of 128 each side.
+CBIN = 32
+WIDTH = 4
+TABLE = uniform_table(0, WIDTH)
+
+# The other stub of the boundary layer lies within 210 of the predicted z,
+# so every bound tried accepts it, and its metric of at least 195 stays above
+# the boundary stub's, which is 194 at most.
+OTHER_DPHI = (100, 120)
+OTHER_DZ = (190, 210)
+
+
+# ----------------------------------------------------------------------------
+# Seeds
+# ----------------------------------------------------------------------------
+
+
+def plan(event, lane):
+    """Offset, slot kind and layer of the boundary candidate."""
+    turn = (event + lane) % EVENTS
+    offset = OFFSETS[turn % len(OFFSETS)]
+    slot = SLOT_KINDS[turn // len(OFFSETS)]
+    layer = SEARCH_ORDER[(event // 2 + lane) % len(SEARCH_ORDER)]
+    return offset, slot, layer
+
+
+def boundary_seed(rng, lane, offset, slot, target):
+    """A seed of lane with its stubs, the boundary stub and its address."""
+    centre = (4 * lane + 2) * BIN_SIZE + BIN_SIZE // 2
+    for _ in range(TRIES):
+        seed = Seed(centre + rng.randint(-40, 40), rng.randint(-3, 3), rng.randint(-100, 100),
+                    rng.randint(-10, 10), CBIN)
+        state = FitState.from_seed(seed)
+        memory = HitMemory()
+        stubs = []
+        try:
+            for layer in SEARCH_ORDER:
+                window = predict(state, layer, *window_field(TABLE[CBIN], layer))
+                if window.empty or window.bin_lo != window.bin_hi:
+                    raise Retry
+                if layer == target:
+                    boundary = Stub(window.pp + rng.randint(-2, 2), window.zp + offset, 0, layer)
+                    other = Stub(window.pp + rng.choice((-1, 1)) * rng.randint(*OTHER_DPHI),
+                                 window.zp + rng.choice((-1, 1)) * rng.randint(*OTHER_DZ), 0, layer)
+                    bound_metric = abs(boundary.phi - window.pp) + (abs(offset) >> 1)
+                    _dphi, _dz, kept, other_metric = residual(other, window)
+                    if not kept or other_metric <= bound_metric:
+                        raise Retry
+                    placed = [boundary, other] if slot == "even" else [other, boundary]
+                else:
+                    placed = [Stub(window.pp + rng.randint(-3, 3), window.zp + rng.randint(-40, 40),
+                                   rng.randint(-8, 7), layer)]
+                if not all(0 <= stub.phi <= model.PHI_MAX and -2048 <= stub.z <= 2047
+                           for stub in placed):
+                    raise Retry
+                addresses = [memory.write(stub) for stub in placed]
+                if layer == target:
+                    address = addresses[placed.index(boundary)]
+                stubs.extend(placed)
+                best, _reads = best_hit(window, memory, layer)
+                state = fit_update(state, layer, best)
+        except Retry:
+            continue
+        return seed, stubs, address
+    raise RuntimeError(f"no boundary seed for lane {lane}")
+
+
+def boundary_events(rng):
+    events, candidates = [], []
+    for event in range(EVENTS):
+        seeds, stubs = [], []
+        for lane in range(LANE_COUNT):
+            offset, slot, layer = plan(event, lane)
+            seed, placed, address = boundary_seed(rng, lane, offset, slot, layer)
+            seeds.append(seed)
+            stubs.extend(placed)
+            candidates.append((event, lane, layer, address, offset))
+        events.append((pack_stubs(stubs, rng), pack_seeds(seeds)))
+    return events, candidates
+
+
+# ----------------------------------------------------------------------------
+# Checks against the model
+# ----------------------------------------------------------------------------
+
+
+def results_at(bound, events):
+    saved = model.ZWIN
+    model.ZWIN = bound
+    try:
+        return run([word for stubs, _ in events for word in stubs],
+                   [word for _, seeds in events for word in seeds], TABLE)
+    finally:
+        model.ZWIN = saved
+
+
+def check(events, candidates):
+    """Each boundary stub decides its seed's track word, and nothing else does."""
+    results = results_at(ZWIN, events)
+    for event, lane, layer, address, offset in candidates:
+        result = results[event].seeds[lane]
+        if (result.final.addr[layer] == address) != (abs(offset) <= ZWIN) or result.final.M != 0xF:
+            raise RuntimeError(f"event {event} lane {lane}: boundary stub not decided as planned")
+
+    # one bound below and release 1.4's: only the stubs that change sides
+    # may change a track, each from its own layer on
+    for bound in (ZWIN - 1, RELEASED_ZWIN):
+        moved = results_at(bound, events)
+        for event, lane, layer, address, offset in candidates:
+            result = results[event].seeds[lane]
+            other = moved[event].seeds[lane]
+            step = SEARCH_ORDER.index(layer)
+            if (abs(offset) <= ZWIN) == (abs(offset) <= bound):
+                if other.track() != result.track():
+                    raise RuntimeError(f"event {event} lane {lane}: track moves with a bound of {bound}")
+            elif (other.states[:step] != result.states[:step]
+                  or other.states[step].addr[layer] == result.states[step].addr[layer]
+                  or other.track() == result.track()):
+                raise RuntimeError(f"event {event} lane {lane}: a bound of {bound} leaves the track")
+    return results
+
+
+def candidate_line(event, lane, layer, address, offset, accepted):
+    return ((event << 40) | (lane << 32) | (layer << 28) | (int(accepted) << 24)
+            | (address << 16) | (offset & 0xFFF))
+
+
+def main(argv):
+    if len(argv) != 2:
+        print("usage: gen_zwin_cases.py OUTPUT_FOLDER", file=sys.stderr)
+        return 2
+    gen_cases.HEADER = "// generated by model/gen_zwin_cases.py, do not edit"
+    events, candidates = boundary_events(random.Random(SET_SEED))
+    results = check(events, candidates)
+    write_set(argv[1], SET_NAME, TABLE, events, (), 2)
+    write_hex(os.path.join(argv[1], SET_NAME, "boundary.hex"), 12,
+              [candidate_line(*candidate, abs(candidate[4]) <= ZWIN) for candidate in candidates])
+    for event, lane, layer, address, offset in candidates:
+        taken = get_bits(results[event].seeds[lane].track(), 16 + 8 * layer, 8)
+        print(f"  event {event:2d}  lane {lane}  layer {layer}  slot {address & 7} "
+              f"({SLOT_KINDS[address & 1]})  dz {offset:+4d}  "
+              f"{'accepted' if abs(offset) <= ZWIN else 'rejected'}  "
+              f"address {address:02x}, track address {taken:02x}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main(sys.argv))
--- a/model/test_gen_zwin_cases.py
+++ b/model/test_gen_zwin_cases.py
@@ -0,0 +1,80 @@
+# ============================================================================
+# test_gen_zwin_cases.py : checks of the z bound vectors
+# ============================================================================
+
+import os
+import random
+import subprocess
+import sys
+
+import pytest
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import gen_cases  # noqa: E402
+from gen_cases import LANE_COUNT, RELEASED_ZWIN  # noqa: E402
+from gen_zwin_cases import (  # noqa: E402
+    EVENTS, OFFSETS, SET_NAME, SET_SEED, SLOT_KINDS, boundary_events, check, plan)
+from lapidary_tf_model import ZWIN, candidates, residual, run  # noqa: E402
+
+ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+CASES = os.path.join(ROOT, "tests", "cases")
+FILES = ("table", "stubs", "seeds", "events", "closing", "results", "summary",
+         "min_hits", "emits", "closings", "boundary")
+
+
+def lines_of(folder, name):
+    with open(os.path.join(folder, name + ".hex")) as handle:
+        return [line.strip() for line in handle if not line.startswith("//")]
+
+
+@pytest.fixture(scope="module")
+def fresh(tmp_path_factory):
+    folder = tmp_path_factory.mktemp("cases")
+    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_zwin_cases.py"), str(folder)],
+                   check=True, capture_output=True)
+    return os.path.join(folder, SET_NAME)
+
+
+def test_committed_set_matches_generator(fresh):
+    for name in FILES:
+        assert lines_of(fresh, name) == lines_of(os.path.join(CASES, SET_NAME), name), name
+
+
+def test_offsets_lie_on_both_bounds():
+    assert ZWIN < RELEASED_ZWIN
+    assert sorted(OFFSETS) == sorted((ZWIN, -ZWIN, ZWIN + 1, -ZWIN - 1, RELEASED_ZWIN, -RELEASED_ZWIN))
+
+
+def test_every_lane_takes_every_offset_in_both_slots():
+    for lane in range(LANE_COUNT):
+        taken = sorted(plan(event, lane)[:2] for event in range(EVENTS))
+        assert taken == sorted((offset, slot) for offset in OFFSETS for slot in SLOT_KINDS), lane
+
+
+def test_each_candidate_decides_its_track():
+    # the generator's own check, which runs the model at the bound, one below
+    # it and at release 1.4's
+    events, found = boundary_events(random.Random(SET_SEED))
+    check(events, found)
+    assert len(found) == LANE_COUNT * len(OFFSETS) * len(SLOT_KINDS)
+    assert {(lane, address & 1) for _event, lane, _layer, address, _offset in found} == \
+        {(lane, parity) for lane in range(LANE_COUNT) for parity in (0, 1)}
+
+
+def test_bins_set_reads_candidates_of_the_released_window():
+    # stubs inside the phi window that release 1.4 accepted and this level
+    # rejects
+    seed = next(seed for name, _builder, seed in gen_cases.SETS if name == "bins")
+    table, events = gen_cases.bins_set(random.Random(seed))
+    results = run([word for stubs, _ in events for word in stubs],
+                  [word for _, seeds in events for word in seeds], table)
+    count = 0
+    for event in results:
+        for result in event.seeds:
+            for layer, window in enumerate(result.windows):
+                for bin_number, slot in candidates(window, event.memory, layer):
+                    stub = event.memory.stubs[layer][bin_number][slot]
+                    dz = residual(stub, window)[1]
+                    count += window.lo <= stub.phi <= window.hi and ZWIN < abs(dz) <= RELEASED_ZWIN
+    assert count > 100
