# ============================================================================
# test_gen_wide_cases.py : checks of the derivative's case sets
# ============================================================================

import collections
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import pack_seeds, pack_stubs  # noqa: E402
from gen_wide_cases import (  # noqa: E402
    CUT_FIRST, CUT_SEEDS, EVENT_SEEDS, HEAVY_LAYERS, HEAVY_STUBS, QUEUE_DEPTH,
    SET_NAME, SET_SEED, SHARE_NAME, SHARE_SEEDS, STUBS_PER_EVENT, WIDE_ENTRY,
    full_window_event, layer_share_set, over_capacity_set, queue_backlog)
from lapidary_tf_model import LAYERS, Stub, run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FILES = ("table", "stubs", "seeds", "events", "closing", "results", "summary")


def lines_of(folder, name):
    with open(os.path.join(folder, name + ".hex")) as handle:
        return [line.strip() for line in handle if not line.startswith("//")]


def results_of(table, events):
    return run([word for stubs, _ in events for word in stubs],
               [word for _, seeds in events for word in seeds], table)


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_wide_cases.py"), str(folder)],
                   check=True, capture_output=True)
    return folder


@pytest.fixture(scope="module")
def fresh(generated):
    return os.path.join(generated, SET_NAME)


@pytest.fixture(scope="module")
def model_events():
    table, events, first = over_capacity_set()
    return results_of(table, events), first


@pytest.fixture(scope="module")
def share():
    table, events, first = layer_share_set()
    return events, results_of(table, events), first


# ----------------------------------------------------------------------------
# Committed set
# ----------------------------------------------------------------------------


def test_committed_set_matches_generator(fresh):
    for name in FILES:
        assert lines_of(fresh, name) == lines_of(os.path.join(CASES, SET_NAME), name), name


def test_heavy_light_events_lead_unchanged(fresh):
    released = os.path.join(CASES, "heavy_light")
    for name in ("stubs", "seeds", "events", "closing", "results"):
        old = lines_of(released, name)
        assert lines_of(fresh, name)[:len(old)] == old, name


def test_table_differs_in_wide_entry_alone(fresh):
    old = lines_of(os.path.join(CASES, "heavy_light"), "table")
    new = lines_of(fresh, "table")
    assert [index for index in range(64) if old[index] != new[index]] == [WIDE_ENTRY]


# ----------------------------------------------------------------------------
# Appended events
# ----------------------------------------------------------------------------


def test_appended_events_have_planned_seeds(model_events):
    results, first = model_events
    assert [len(event.seeds) for event in results[first:]] == list(EVENT_SEEDS)


def test_every_appended_seed_reads_full_windows(model_events):
    results, first = model_events
    for event in results[first:]:
        assert all(result.reads == [16, 16, 16, 16] for result in event.seeds)
        assert event.memory.accepted == STUBS_PER_EVENT
        assert event.memory.dropped == 0


def test_every_appended_seed_sends_a_track(model_events):
    results, first = model_events
    for event in results[first:]:
        assert len(event.tracks) == len(event.seeds)


def test_released_events_keep_their_words():
    _table, events, first = over_capacity_set()
    kept = [event for number, event in enumerate(events[first:])
            if not CUT_FIRST <= number < CUT_FIRST + 3]
    rng = random.Random(SET_SEED)
    counts = [count for number, count in enumerate(EVENT_SEEDS)
              if not CUT_FIRST <= number < CUT_FIRST + 3]
    assert kept == [full_window_event(rng, _table, count) for count in counts]


# ----------------------------------------------------------------------------
# Cut event ahead of ten-seed events
# ----------------------------------------------------------------------------


def test_cut_event_stands_ahead_of_two_ten_seed_events():
    # the specification's range for a nine-seed outcome is 29 to 35 seeds,
    # and 32 words fit the seed queue
    assert EVENT_SEEDS[CUT_FIRST:CUT_FIRST + 3] == (CUT_SEEDS, 10, 10)
    assert 29 <= CUT_SEEDS <= 32
    assert CUT_FIRST + 3 < len(EVENT_SEEDS)
    assert EVENT_SEEDS[CUT_FIRST - 1] <= 10


def test_cut_events_find_a_hit_in_every_layer(model_events):
    results, first = model_events
    for event in results[first + CUT_FIRST:first + CUT_FIRST + 3]:
        assert all(result.final.M == 0xF for result in event.seeds)


# ----------------------------------------------------------------------------
# Layer-share set
# ----------------------------------------------------------------------------


def test_committed_share_set_matches_generator(generated):
    for name in FILES:
        assert (lines_of(os.path.join(generated, SHARE_NAME), name)
                == lines_of(os.path.join(CASES, SHARE_NAME), name)), name


def test_full_windows_events_lead_unchanged(generated):
    released = os.path.join(CASES, "full_windows")
    for name in ("table", "stubs", "seeds", "events", "closing", "results"):
        old = lines_of(released, name)
        assert lines_of(os.path.join(generated, SHARE_NAME), name)[:len(old)] == old, name
    assert (lines_of(os.path.join(generated, SHARE_NAME), "table")
            == lines_of(released, "table"))


def test_share_events_put_forty_percent_in_one_layer(share):
    _events, results, first = share
    assert len(results) - first == len(HEAVY_LAYERS)
    for event, heavy in zip(results[first:], HEAVY_LAYERS):
        layers = collections.Counter(stub.layer for bins in event.memory.stubs
                                     for row in bins for stub in row)
        assert event.memory.accepted == STUBS_PER_EVENT
        assert event.memory.dropped == 0
        assert layers[heavy] == HEAVY_STUBS == STUBS_PER_EVENT * 2 // 5
        assert all(layers[layer] == (STUBS_PER_EVENT - HEAVY_STUBS) // (LAYERS - 1)
                   for layer in range(LAYERS) if layer != heavy)


def test_share_events_stay_within_ten_seeds(share):
    _events, results, first = share
    assert all(len(event.seeds) == SHARE_SEEDS <= 10 for event in results[first:])


def test_no_layer_queue_fills(share):
    events, _results, _first = share
    assert all(peak <= QUEUE_DEPTH for peak, _left in queue_backlog(events))


def test_queue_backlog_counts_bursts_and_the_event_boundary():
    burst = [Stub(100 * number, 0, 0, 0) for number in range(20)]
    other = [Stub(100 * number, 0, 0, 1) for number in range(4)]
    seeds = pack_seeds([])
    figures = queue_backlog([(pack_stubs(burst), seeds), (pack_stubs(other), seeds)])

    # ten words of two layer 0 stubs each leave 11 waiting before the tenth
    # write, and layer 1 waits for the last of them
    assert figures[0] == (11, 10)
    assert figures[1] == (10, 8)
