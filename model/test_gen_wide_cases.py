# ============================================================================
# test_gen_wide_cases.py : checks of the over-capacity vectors
# ============================================================================

import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_wide_cases import (  # noqa: E402
    EVENT_SEEDS, SET_NAME, STUBS_PER_EVENT, WIDE_ENTRY, over_capacity_set)
from lapidary_tf_model import run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FILES = ("table", "stubs", "seeds", "events", "closing", "results", "summary")


def lines_of(folder, name):
    with open(os.path.join(folder, name + ".hex")) as handle:
        return [line.strip() for line in handle if not line.startswith("//")]


@pytest.fixture(scope="module")
def fresh(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_wide_cases.py"), str(folder)],
                   check=True, capture_output=True)
    return os.path.join(folder, SET_NAME)


@pytest.fixture(scope="module")
def model_events():
    table, events, first = over_capacity_set()
    results = run([word for stubs, _ in events for word in stubs],
                  [word for _, seeds in events for word in seeds], table)
    return results, first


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
