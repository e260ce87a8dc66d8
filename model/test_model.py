#!/usr/bin/env python3
# Bittern-CFD model unit tests

import sys

import bittern_model as bm


def test_fraction():
    assert bm.first_fraction(0, 3950) == 0
    assert bm.first_fraction(-1, 1) == 128
    assert bm.first_fraction(-3000, 1) == 255
    assert bm.first_fraction(-100, 300) == 64
    assert bm.first_fraction(-1, 2) == 85
    for a in range(-600, 1):
        for b in (1, 2, 3, 255, 256, 9000):
            assert 0 <= bm.first_fraction(a, b) <= 255


def test_cfd_fraction():
    assert bm.fraction_of(100, 0) == 25
    assert bm.fraction_of(100, 1) == 37
    assert bm.fraction_of(100, 2) == 50
    assert bm.fraction_of(100, 3) == 75
    assert bm.fraction_of(-5, 0) == -2
    assert bm.fraction_of(-5, 1) == -3
    assert bm.fraction_of(-5, 3) == -5


def test_bins():
    assert bm.amplitude_bin(0) == 0
    assert bm.amplitude_bin(1) == 0
    assert bm.amplitude_bin(2) == 1
    assert bm.amplitude_bin(4095) == 11
    assert bm.amplitude_bin(131071) == 15
    assert bm.slope_bin(1) == 0
    assert bm.slope_bin(65535) == 15
    assert bm.slope_bin(300000) == 15


def test_residual_and_release():
    assert bm.signed10(0x1FF) == 511
    assert bm.signed10(0x200) == -512
    assert bm.signed10(0x5C00 | (-200 & 0x3FF)) == -200
    assert bm.release_of(100, 200, 100) == (149, 44)
    assert bm.release_of(100, 10, -300) == (146, 222)
    assert bm.release_of(100, 255, 511) == (150, 254)
    assert bm.release_of(100, 0, -512) == (146, 0)


def test_energy_code():
    assert bm.energy_code(4095) == (0, 1023)
    assert bm.energy_code(4096) == (1, 512)
    assert bm.energy_code(280000) == (7, 546)
    assert bm.energy_code(393213) == (7, 767)
    for total in (5000, 70001, 280000, 393213):
        exponent, mantissa = bm.energy_code(total)
        decoded = 4 * mantissa << exponent
        assert decoded <= total + 3
        assert decoded >= 0.998 * (total + 3)


def test_cluster_time():
    assert bm.cluster_time([100, 200, 300], [10, 20, 10]) == 200
    assert bm.cluster_time([0, 10, 1000], [0, 300, 200]) == 406
    assert bm.cluster_time([500, 100, 90], [250, 256, 0]) == 297
    # truncation toward zero, not floor
    assert bm.cluster_time([0, 10, 10], [1, 2, 0]) == 7
    assert bm.cluster_time([20, 10, 10], [1, 2, 0]) == 13


def test_clusters():
    results = {1: (100, 500), 2: (120, 500), 10: (300, 900), 20: (400, 900), 30: (50, 2000)}
    found = bm.clusters_of(results, 3, 0x03FF0000)
    seeds = [seed for _, seed, _, _ in found]
    assert seeds == [30, 1, 10, 20]
    totals = [total for total, _, _, _ in found]
    assert totals == [2000, 1000, 900, 900]
    # window
    found = bm.clusters_of(results, 3, (350 << 16) | 60)
    assert [seed for _, seed, _, _ in found] == [1, 10]
    # seed threshold
    found = bm.clusters_of(results, 950, 0x03FF0000)
    assert [seed for _, seed, _, _ in found] == [30]
    record = bm.record_of(280000, 8, 88)
    assert record >> 23 == 8 and (record >> 13) & 0x3FF == 88
    assert (record >> 10) & 7 == 7 and record & 0x3FF == 546


def timeline_of(rst_low, fcmd_spans, adjust=None, cycles=200):
    scenario = bm.Scenario("unit", cycles)
    for n in range(rst_low):
        scenario.rst_n[n] = 0
    for start, end in fcmd_spans:
        for n in range(start, end):
            scenario.fcmd[n] = bm.FCMD_RESET
    applied = []
    if adjust is not None:
        scenario.ops.append(bm.ApbOp("write", bm.ADDRESS["PHASE_ADJUST"], adjust, 20))
        applied.append(20)
    return bm.Timeline(scenario, applied)


def test_reset_timing():
    timeline = timeline_of(10, [])
    # rst_n first sampled high at edge 10
    assert timeline.in_reset[10] and not timeline.in_reset[11]
    assert timeline.phase[11] == 0
    edges = [cycle for cycle, _ in timeline.edges]
    assert edges[:3] == [15, 19, 23]


def test_phase_stretch():
    # command from right after the edge at 39: captured at 43 and 47, acting edge 47
    timeline = timeline_of(10, [(40, 52)], adjust=3)
    assert [cycle for cycle, _, _ in timeline.acting] == [47]
    assert timeline.acting[0][2] == 3
    edges = [cycle for cycle, _ in timeline.edges]
    index = edges.index(47)
    assert edges[index + 1] == 51
    assert edges[index + 2] == 58
    assert edges[index + 3] == 62
    assert [timeline.phase[n] for n in range(51, 58)] == [0, 0, 0, 0, 1, 2, 3]


def test_fast_command_decoder():
    # one crossing is never captured twice
    assert timeline_of(10, [(40, 44)]).acting == []
    # held long: acts once, no second shift
    timeline = timeline_of(10, [(40, 160)], adjust=2, cycles=300)
    assert len(timeline.acting) == 1
    # re-armed after two idle captures
    timeline = timeline_of(10, [(40, 52), (70, 82)], cycles=300)
    assert [cycle for cycle, _, _ in timeline.acting] == [47, 75]
    timeline = timeline_of(10, [(40, 52), (56, 68)], cycles=300)
    assert [cycle for cycle, _, _ in timeline.acting] == [47]


def apb_results(ops, rst_low=(), cycles=200):
    scenario = bm.Scenario("unit", cycles)
    for n in range(10):
        scenario.rst_n[n] = 0
    for n in rst_low:
        scenario.rst_n[n] = 0
    scenario.ops = ops
    timeline = bm.Timeline(scenario, [op.start for op in ops])
    return bm.expect_apb(scenario, timeline, [], [[] for _ in range(bm.CHANNELS)])


def test_apb_reset_rules():
    # a write under a short rst_n is refused and leaves the reset value
    cut = bm.ApbOp("write", bm.ADDRESS["THRESHOLD"], 0x0A11, 40)
    cut.cut = True
    read = bm.ApbOp("read", bm.ADDRESS["THRESHOLD"], 0, 80)
    expected = apb_results([cut, read], rst_low=[45])
    assert expected[0]["error"] is True
    assert expected[1]["error"] is False and expected[1]["data"] == 0x200
    # without the pulse, the same write lands
    plain = bm.ApbOp("write", bm.ADDRESS["THRESHOLD"], 0x0A11, 40)
    expected = apb_results([plain, read])
    assert expected[1]["data"] == 0x0A11
    # a table write cut by presetn still completes and steps TBL_ADDR
    ops = [bm.ApbOp("write", bm.ADDRESS["TBL_ADDR"], 0x0345, 20),
           bm.ApbOp("presetn_write", bm.ADDRESS["TBL_DATA"], 0xC3A5, 40),
           bm.ApbOp("read", bm.ADDRESS["TBL_ADDR"], 0, 60),
           bm.ApbOp("write", bm.ADDRESS["TBL_ADDR"], 0x0345, 80),
           bm.ApbOp("read", bm.ADDRESS["TBL_DATA"], 0, 100)]
    expected = apb_results(ops)
    assert expected[1] == {"error": None, "data": 0, "mask": 0}
    assert expected[2]["data"] == 0x0346
    assert expected[4]["data"] == 0xC3A5


def test_dividers():
    try:
        bm.set_dividers(4)
        assert bm.RELEASE_LATENCY == 53
        assert bm.release_of(100, 200, 100) == (154, 44)
    finally:
        bm.set_dividers(8)
    assert bm.release_of(100, 200, 100) == (149, 44)
    try:
        bm.set_dividers(6)
    except bm.ScenarioError:
        pass
    else:
        raise AssertionError("DIVIDERS = 6 accepted")


def baseline_triggers(step, first, cycles=400):
    """Triggers of channel 0, by sample, after a lasting step of its level at sample 60."""
    scenario = bm.Scenario("unit", cycles)
    for n in range(10):
        scenario.rst_n[n] = 0
    enable = bm.ApbOp("write", bm.ADDRESS["CH_ENABLE"], 1, 20)
    enable.latest = 20
    scenario.ops = [enable]
    # sample 1 is captured in cycle 11
    origin = 10
    analog = scenario.analog[0]
    for n in range(origin + 60, cycles):
        analog[n] = step
    for offset, value in enumerate((2000, 4000, 3000, 1500, 500)):
        analog[origin + first + offset] += value
    timeline = bm.Timeline(scenario, [20])
    tables = bm.TableHistory({}, [])
    channel = bm.run_channel(scenario, timeline, 0, tables, 0)
    return [n - origin for n in channel.triggers]


def test_forced_load():
    # The step of 400 is tracked once, at sample 60, and triggers at 61. The
    # forced load follows at 124, so D settles at 127 and a pulse from 128
    # on triggers.
    assert baseline_triggers(400, 200) == [61, 200]
    assert baseline_triggers(400, 128) == [61, 128]
    assert baseline_triggers(400, 127) == [61]
    # with tracking alone the channel stays blind
    kept = bm.STALE_FULL
    try:
        bm.STALE_FULL = 1000
        assert baseline_triggers(400, 200) == [61]
    finally:
        bm.STALE_FULL = kept


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("model test %-26s ok" % name, flush=True)
        except AssertionError as error:
            failed += 1
            print("model test %-26s FAILED %s" % (name, error), flush=True)
    print("model tests: %d run, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
