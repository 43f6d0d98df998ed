#!/usr/bin/env python3
# ============================================================================
# gen_wide_cases.py : capacity and layer-share vectors of the two-slot derivative
# ============================================================================

import collections
import dataclasses
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import (  # noqa: E402
    BIN_SIZE, background_stub, draw_track, full_windows_set, heavy_light_set,
    helix_stubs, pack_seeds, pack_stubs, seed_of, write_set)
from lapidary_tf_model import LAYERS, SLOTS, Stub, bin_of, run, table_entry  # noqa: E402

SET_NAME = "over_capacity"
SET_SEED = 7

# The set starts with the heavy_light events unchanged, so that the
# heavy_light run keeps its checks, and appends the full-window events.
# Their seeds carry curvature bin 8, which no heavy_light seed uses, and
# that table entry alone is widened.
PREFIX_SEED = 4
WIDE_ENTRY = 8

# Seeds of each appended event. Twenty full-window seeds cannot all end in
# one search slot, so the next event opens its slot at that event's close.
# The last event has no event after next, so the age deadline ends its slot.
OVER_SEEDS = 20
LAST_SEEDS = 30

# A cut event of 32 seeds leaves 13 of its seed words to be discarded ahead
# of the next event's seeds, which cuts that event's tenth seed. Its three
# events come from a generator of their own and stand before the last event,
# so that the events above keep their words.
CUT_SEEDS = 32
CUT_FIRST = 6
CUT_SEED = 8
EVENT_SEEDS = (OVER_SEEDS, 10, 10, OVER_SEEDS, 10, 10, CUT_SEEDS, 10, 10, LAST_SEEDS)

STUBS_PER_EVENT = 320


# ----------------------------------------------------------------------------
# Full-window events
# ----------------------------------------------------------------------------


def cluster_sizes(rng, seed_count):
    clusters = rng.randint(2, 4 if seed_count > 10 else 5)
    sizes = [1] * clusters
    for _ in range(seed_count - clusters):
        sizes[rng.randrange(clusters)] += 1
    return sizes


def cluster_boundaries(rng, count):
    boundaries = []
    while len(boundaries) < count:
        boundary = rng.randint(1, 31)
        if all(abs(boundary - other) >= 3 for other in boundaries):
            boundaries.append(boundary)
    return boundaries


def full_window_event(rng, table, seed_count, every_layer=False):
    # Seeds cluster on bin boundaries, and both bins of every layer around a
    # boundary hold eight stubs, so every window reads 16 stubs.
    presence = 1.0 if every_layer else 0.9
    while True:
        sizes = cluster_sizes(rng, seed_count)
        stubs, seeds, used = [], [], set()
        for boundary, size in zip(cluster_boundaries(rng, len(sizes)), sizes):
            edge = boundary * BIN_SIZE
            fill = {(layer, bin_number): 0 for layer in range(LAYERS)
                    for bin_number in (boundary - 1, boundary)}
            for _ in range(size):
                track = {"phi0": edge + rng.randint(-40, 40), "curv": rng.randint(-4, 4),
                         "z0": rng.randint(-200, 200), "tanl": rng.randint(-90, 90)}
                seeds.append(dataclasses.replace(seed_of(rng, track), cbin=WIDE_ENTRY))
                for stub in helix_stubs(rng, track, presence):
                    stubs.append(stub)
                    fill[(stub.layer, bin_of(stub.phi))] += 1
            for (layer, bin_number), count in fill.items():
                for _ in range(SLOTS - count):
                    phi = bin_number * BIN_SIZE + rng.randrange(BIN_SIZE)
                    stubs.append(Stub(phi, rng.randint(-1200, 1200), rng.randint(-8, 7), layer))
            used.update(fill)

        background = {}
        while len(stubs) < STUBS_PER_EVENT:
            stub = background_stub(rng)
            key = (stub.layer, bin_of(stub.phi))
            if key not in used and background.get(key, 0) < SLOTS:
                background[key] = background.get(key, 0) + 1
                stubs.append(stub)
        rng.shuffle(stubs)
        rng.shuffle(seeds)

        words = (pack_stubs(stubs), pack_seeds(seeds))
        event = run(*words, table)[0]
        if (len(stubs) == STUBS_PER_EVENT and event.memory.dropped == 0
                and all(result.full_window for result in event.seeds)
                and (not every_layer or all(result.final.M == 0xF for result in event.seeds))):
            return words


# ----------------------------------------------------------------------------
# Over-capacity set
# ----------------------------------------------------------------------------


def over_capacity_set():
    table, events = heavy_light_set(random.Random(PREFIX_SEED))
    prefix = run([word for stubs, _ in events for word in stubs],
                 [word for _, seeds in events for word in seeds], table)
    if any(result.seed.cbin == WIDE_ENTRY for event in prefix for result in event.seeds):
        raise RuntimeError(f"a heavy_light seed uses table entry {WIDE_ENTRY}")

    table = list(table)
    table[WIDE_ENTRY] = table_entry([(0, 7)] * LAYERS)
    rng = random.Random(SET_SEED)
    cut_rng = random.Random(CUT_SEED)
    for number, count in enumerate(EVENT_SEEDS):
        if CUT_FIRST <= number < CUT_FIRST + 3:
            events.append(full_window_event(cut_rng, table, count, every_layer=True))
        else:
            events.append(full_window_event(rng, table, count))
    return table, events, len(prefix)


# ----------------------------------------------------------------------------
# Layer-share set
# ----------------------------------------------------------------------------

# The set starts with the full_windows events and table unchanged and appends
# events that put 128 of their 320 stubs (40%) into one layer, each layer in
# turn, with ten seeds.
SHARE_NAME = "layer_share"
SHARE_SEED = 9
FULL_WINDOWS_SEED = 2
SHARE_SEEDS = 10
HEAVY_STUBS = 128
HEAVY_LAYERS = (0, 1, 2, 3)
QUEUE_DEPTH = 8


def queue_backlog(events):
    # Back to back the port takes a word a cycle and every layer writes one
    # stub a cycle, and no stub of an event is written before the last stub
    # of the event ahead of it. The count is taken before the cycle's writes,
    # so it includes the stub in the front register, and it leaves the four
    # words of the skid buffer as margin.
    waiting = [collections.deque() for _ in range(LAYERS)]
    left = [sum(bin(keep).count("1") for _data, keep, _last in stubs) for stubs, _seeds in events]
    writing = 0
    figures = []
    for number, (stubs, _seeds) in enumerate(events):
        peak = 0
        for data, keep, _last in stubs:
            for half in range(2):
                if keep >> half & 1:
                    waiting[(data >> (32 * half)) & 3].append(number)
            peak = max(peak, max(len(queue) for queue in waiting))
            while writing < len(left) and left[writing] == 0:
                writing += 1
            for queue in waiting:
                if queue and queue[0] == writing:
                    queue.popleft()
                    left[writing] -= 1
        figures.append((peak, max(len(queue) for queue in waiting)))
    return figures


def share_event(rng, heavy_layer):
    wanted = [HEAVY_STUBS if layer == heavy_layer
              else (STUBS_PER_EVENT - HEAVY_STUBS) // (LAYERS - 1) for layer in range(LAYERS)]
    tracks = [draw_track(rng) for _ in range(SHARE_SEEDS)]
    stubs = [stub for track in tracks for stub in helix_stubs(rng, track)]
    fill = collections.Counter((stub.layer, bin_of(stub.phi)) for stub in stubs)
    count = collections.Counter(stub.layer for stub in stubs)
    for layer in range(LAYERS):
        while count[layer] < wanted[layer]:
            stub = background_stub(rng, layer)
            key = (layer, bin_of(stub.phi))
            if fill[key] < SLOTS:
                fill[key] += 1
                count[layer] += 1
                stubs.append(stub)
    rng.shuffle(stubs)
    return pack_stubs(stubs), pack_seeds([seed_of(rng, track) for track in tracks])


def layer_share_set():
    # An event is drawn again when a layer queue would fill, because release
    # 1.0's port would then stall too, and the case is one that it takes in
    # 160 cycles.
    table, events = full_windows_set(random.Random(FULL_WINDOWS_SEED))
    first = len(events)
    rng = random.Random(SHARE_SEED)
    for layer in HEAVY_LAYERS:
        while True:
            event = share_event(rng, layer)
            result = run(*event, table)[0]
            peak, _left = queue_backlog(events + [event])[-1]
            if result.memory.dropped == 0 and peak <= QUEUE_DEPTH:
                break
        events.append(event)
    return table, events, first


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def results_of(table, events):
    return run([word for stubs, _ in events for word in stubs],
               [word for _, seeds in events for word in seeds], table)


def main(argv):
    if len(argv) != 2:
        print("usage: gen_wide_cases.py OUTPUT_FOLDER", file=sys.stderr)
        return 2

    # write_set takes the file header from the released generator
    gen_cases.HEADER = "// generated by model/gen_wide_cases.py, do not edit"

    table, events, first = over_capacity_set()
    write_set(argv[1], SET_NAME, table, events)
    results = results_of(table, events)
    for number in range(first, len(results)):
        event = results[number]
        full = sum(1 for result in event.seeds if result.full_window)
        print(f"  event {number:2d}  seeds {len(event.seeds):2d}  full-window {full:2d}  "
              f"tracks {len(event.tracks):2d}")

    table, events, first = layer_share_set()
    write_set(argv[1], SHARE_NAME, table, events)
    results = results_of(table, events)
    backlog = queue_backlog(events)
    for number in range(first, len(results)):
        event = results[number]
        layers = collections.Counter(stub.layer for bins in event.memory.stubs for row in bins
                                     for stub in row)
        peak, left = backlog[number]
        print(f"  event {number:2d}  stubs by layer {[layers[layer] for layer in range(LAYERS)]}  "
              f"seeds {len(event.seeds):2d}  tracks {len(event.tracks):2d}  "
              f"queue peak {peak}  left at last word {left}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
