#!/usr/bin/env python3
# ============================================================================
# gen_wide_cases.py : over-capacity vectors of the two-slot derivative
# ============================================================================

import dataclasses
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import (  # noqa: E402
    BIN_SIZE, heavy_light_set, helix_stubs, background_stub, pack_seeds,
    pack_stubs, seed_of, write_set)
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
EVENT_SEEDS = (OVER_SEEDS, 10, 10, OVER_SEEDS, 10, 10, LAST_SEEDS)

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


def full_window_event(rng, table, seed_count):
    # Seeds cluster on bin boundaries, and both bins of every layer around a
    # boundary hold eight stubs, so every window reads 16 stubs.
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
                for stub in helix_stubs(rng, track, 0.9):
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
                and all(result.full_window for result in event.seeds)):
            return words


# ----------------------------------------------------------------------------
# Set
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
    events += [full_window_event(rng, table, count) for count in EVENT_SEEDS]
    return table, events, len(prefix)


def main(argv):
    if len(argv) != 2:
        print("usage: gen_wide_cases.py OUTPUT_FOLDER", file=sys.stderr)
        return 2
    table, events, first = over_capacity_set()

    # write_set takes the file header from the released generator
    gen_cases.HEADER = "// generated by model/gen_wide_cases.py, do not edit"
    write_set(argv[1], SET_NAME, table, events)

    results = run([word for stubs, _ in events for word in stubs],
                  [word for _, seeds in events for word in seeds], table)
    for number in range(first, len(results)):
        event = results[number]
        full = sum(1 for result in event.seeds if result.full_window)
        print(f"  event {number:2d}  seeds {len(event.seeds):2d}  full-window {full:2d}  "
              f"tracks {len(event.tracks):2d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
