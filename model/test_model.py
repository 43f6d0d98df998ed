# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lapidary_tf_model import (  # noqa: E402
    FitState, Hit, HitMemory, Seed, Stub, GAIN_KC, GAIN_KP, GAIN_KT, GAIN_KZ,
    bin_stub_words, closing_word, fit_update, predict, run, search,
    shift_right, table_entry, track_word, unpack_track)

PLAIN = table_entry([(0, 3)] * 4)


def memory_of(stubs):
    memory = HitMemory()
    for stub in stubs:
        memory.write(stub)
    return memory


def stub_word(low, high=None, last=0):
    data = low.word() | ((high.word() << 32) if high else 0)
    return data, 1 if high is None else 3, last


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def test_shift_rounds_toward_minus_infinity():
    assert shift_right(-252, 6) == -4
    assert shift_right(-1, 8) == -1
    assert shift_right(255, 8) == 0


def test_gain_table_follows_hit_count_and_layer():
    for mask in range(1, 16):
        hits = bin(mask).count("1")
        layer = (mask & -mask).bit_length() - 1
        assert GAIN_KP[mask] == GAIN_KZ[mask] == (32, 21, 16, 13)[hits - 1]
        assert GAIN_KC[mask] == (24, 16, 12, 10)[hits - 1] + 2 * layer
        assert GAIN_KT[mask] == (20, 14, 10, 8)[hits - 1] + layer


# ----------------------------------------------------------------------------
# Worked seed
# ----------------------------------------------------------------------------


def test_worked_seed():
    seed = Seed(phi0=5000, curv=10, z0=100, tanl=20, cbin=0)
    stubs = [Stub(5100, 480, 0, 3), Stub(5070, 390, 0, 2), Stub(5071, 195, 0, 0)]
    result = search(seed, PLAIN, memory_of(stubs), index=37)

    # layer 3: pp = 5000 + 10*9 = 5090, zp = 100 + 20*18 = 460, bins 9 and 10
    window = result.windows[3]
    assert (window.pp, window.zp, window.lo, window.hi) == (5090, 460, 4994, 5186)
    assert (window.bin_lo, window.bin_hi) == (9, 10)

    # dphi 10, dz 20, M 8: P 5000+320>>6, C 10+300>>8, Z 100+640>>6, T 20+460>>8
    after3 = result.states[0]
    assert (after3.P, after3.C, after3.Z, after3.T, after3.S) == (5005, 11, 110, 21, 20)

    # layer 2: pp 5082, zp 404, dphi -12, dz -14, M 12, each product floors down
    after2 = result.states[1]
    assert (after2.P, after2.C, after2.Z, after2.T, after2.S) == (5001, 10, 105, 20, 39)

    # layer 1 has no stub, layer 0: pp 5031, zp 225, dphi 40, dz -30, M 13
    assert result.states[2] == after2
    final = result.final
    assert (final.P, final.C, final.Z, final.T, final.S) == (5011, 11, 97, 18, 94)
    assert final.M == 0b1101 and result.reads == [1, 0, 1, 1]

    # bin 9 slot 0 in layers 3, 2 and 0, quality 94 >> 4, index 37 mod 32
    expected = ((5011 << 82) | (11 << 70) | (97 << 58) | (18 << 48) | (0x48 << 40)
                | (0x48 << 32) | (0x48 << 16) | (13 << 12) | (5 << 6) | 5)
    assert result.track() == expected
    assert result.word_after(2) == (True, track_word(after2, 1, 37))
    assert result.word_after(1)[0] is False


def test_negative_fields_pack_as_twos_complement():
    state = FitState(P=100, C=-3, Z=-1, T=-512, M=3, S=0)
    fields = unpack_track(track_word(state, 1, 0))
    assert (fields["curv"], fields["z0"], fields["tanl"]) == (-3, -1, -512)
    assert (track_word(state, 1, 0) >> 70) & 0xFFF == 0xFFD
    assert fields["trunc"] == 1


# ----------------------------------------------------------------------------
# Binning
# ----------------------------------------------------------------------------


def test_ninth_and_tenth_stub_dropped():
    stubs = [Stub(1536 + 10 * n, 0, 0, 1) for n in range(10)]
    words = [stub_word(stubs[2 * n], stubs[2 * n + 1]) for n in range(5)]
    memory = bin_stub_words(words)
    assert memory.occupancy(1, 3) == 8 and memory.dropped == 2
    assert memory.stubs[1][3] == stubs[:8]

    # the dropped stub at 1626 would be the best hit for pp 1626
    seed = Seed(phi0=1626, curv=0, z0=0, tanl=0, cbin=0)
    result = search(seed, PLAIN, memory)
    assert result.final.addr[1] == (3 << 3) | 7


def test_word_into_bin_at_seven_keeps_low_half():
    stubs = [Stub(600 + n, 0, 0, 2) for n in range(9)]
    words = [stub_word(stubs[n]) for n in range(7)] + [stub_word(stubs[7], stubs[8])]
    memory = bin_stub_words(words)
    assert memory.stubs[2][1][7] == stubs[7] and memory.dropped == 1


def test_keep_clear_half_is_ignored():
    data = Stub(10, 0, 0, 0).word() | (Stub(20, 0, 0, 0).word() << 32)
    memory = bin_stub_words([(data, 0b10, 0), (0, 0, 1)])
    assert memory.stubs[0][0] == [Stub(20, 0, 0, 0)] and memory.accepted == 1


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------


def test_window_clipped_at_phi_zero():
    # pp 20, lo -76 clipped to bin 0, the stub at phi 0 is accepted
    seed = Seed(phi0=20, curv=0, z0=0, tanl=0, cbin=0)
    result = search(seed, PLAIN, memory_of([Stub(0, 0, 0, 3)]))
    window = result.windows[3]
    assert (window.lo, window.bin_lo, window.bin_hi, window.empty) == (-76, 0, 0, False)
    assert result.states[0].M == 8 and result.states[0].P == 10


def test_window_clipped_at_phi_max():
    # pp 16370, hi 16466 clipped to bin 31, dphi 13 moves P by 6
    seed = Seed(phi0=16370, curv=0, z0=0, tanl=0, cbin=0)
    result = search(seed, PLAIN, memory_of([Stub(16383, 0, 0, 3)]))
    window = result.windows[3]
    assert (window.hi, window.bin_lo, window.bin_hi) == (16466, 31, 31)
    assert result.states[0].P == 16376


def test_empty_window_reads_nothing():
    # layer 3: pp -180, hi -84; layer 0: pp 16383 + 3*40, lo 16407
    below = Seed(phi0=0, curv=-20, z0=0, tanl=0, cbin=0)
    above = Seed(phi0=16383, curv=40, z0=0, tanl=0, cbin=0)
    memory = memory_of([Stub(0, 0, 0, 3), Stub(16383, 0, 0, 0)])
    low = search(below, PLAIN, memory)
    high = search(above, PLAIN, memory)
    assert low.windows[3].empty and low.reads[3] == 0 and low.final.M == 0
    assert high.windows[0].empty and high.reads[0] == 0 and high.final.M == 0


def test_equal_metrics_keep_earlier_candidate():
    # pp 1024: dphi +8 in bin 2 and -8 in bin 1, bin 1 is read first
    seed = Seed(phi0=1024, curv=0, z0=0, tanl=0, cbin=0)
    memory = memory_of([Stub(1032, 0, 0, 3), Stub(1016, 0, 0, 3), Stub(1016, 0, 0, 3)])
    result = search(seed, PLAIN, memory)
    assert result.reads[3] == 3
    assert result.states[0].addr[3] == (1 << 3) | 0

    # within one bin the lower slot stays
    memory = memory_of([Stub(1030, 4, 0, 3), Stub(1032, 0, 0, 3)])
    assert search(seed, PLAIN, memory).states[0].addr[3] == (2 << 3) | 0


# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------


def test_fit_state_saturates():
    high = fit_update(FitState(P=32760, C=4090, Z=4090, T=1020, S=4090), 3,
                      Hit(addr=0, dphi=448, dz=384, metric=640))
    assert (high.P, high.C, high.Z, high.T, high.S) == (32767, 4095, 4095, 1023, 4095)
    low = fit_update(FitState(P=-32760, C=-4090, Z=-4090, T=-1020), 3,
                     Hit(addr=0, dphi=-480, dz=-384, metric=672))
    assert (low.P, low.C, low.Z, low.T) == (-32768, -4096, -4096, -1024)


def test_output_fields_clamp():
    high = unpack_track(track_word(FitState(P=16400, C=3000, Z=2100, T=600, M=3, S=4095), 0, 0))
    low = unpack_track(track_word(FitState(P=-7, C=-3000, Z=-2100, T=-600, M=3, S=1007), 0, 0))
    assert (high["phi0"], high["curv"], high["z0"], high["tanl"], high["quality"]) == \
        (16383, 2047, 2047, 511, 63)
    assert (low["phi0"], low["curv"], low["z0"], low["tanl"], low["quality"]) == \
        (0, -2048, -2048, -512, 62)
    assert (closing_word(300, 5, 400) >> 72) == (44 << 16) | (5 << 8) | 255


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------


def test_events_pair_by_order_and_index_counts_seeds():
    table = [PLAIN] * 64
    stub = Stub(5000, 0, 0, 3)
    second = Stub(5000, 0, 0, 2)
    stubs = [(0, 0, 1), stub_word(stub, second, last=1)]
    seed = Seed(phi0=5000, curv=0, z0=0, tanl=0, cbin=5)
    seeds = [(0, 0, 1), (seed.word(), 1, 0), (seed.word(), 1, 1)]
    events = run(stubs, seeds, table)
    assert [len(event.seeds) for event in events] == [0, 2]
    assert [track & 0x1F for track in events[1].tracks] == [0, 1]
    assert events[1].closing() == (1 << 88) | (2 << 80)


# ----------------------------------------------------------------------------
# Lane events
# ----------------------------------------------------------------------------


def test_lane_events_reach_every_lane():
    import random
    import gen_cases

    table = [0] * 64
    events = gen_cases.lane_events(random.Random(gen_cases.LANE_SEED), table)
    results = run([word for stubs, _ in events for word in stubs],
                  [word for _, seeds in events for word in seeds], table)
    for lane in range(gen_cases.LANE_COUNT):
        runs = [event.seeds[lane] for event in results[gen_cases.LANE_LEAD:]]
        assert {result.final.M for result in runs} == set(range(16)), lane

        windows = [result.windows[layer] for result in runs for layer in range(4)]
        assert any(window.empty and window.hi < 0 for window in windows)
        assert any(window.empty and window.lo > 16383 for window in windows)
        assert any(not window.empty and window.lo < 0 for window in windows)
        assert any(not window.empty and window.hi > 16383 for window in windows)
        assert any(result.final.P < 0 for result in runs)
        assert any(result.final.P > 16383 for result in runs)
        assert any(result.final.S >> 4 > 63 for result in runs)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------


def test_cases_match_generator(tmp_path):
    import filecmp
    import gen_cases

    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    assert gen_cases.main(["gen_cases.py", str(tmp_path)]) == 0
    for name, _builder, _seed in gen_cases.SETS:
        files = sorted(os.listdir(tmp_path / name))
        assert len(files) == 7
        _match, mismatch, errors = filecmp.cmpfiles(
            tmp_path / name, os.path.join(cases, name), files, shallow=False)
        assert (mismatch, errors) == ([], []), name
