import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import sondrio_model as model  # noqa: E402


def settle(a_sum, mar, shift, steps):
    for _ in range(steps):
        a_sum = model.scale_update(a_sum, mar, shift)
    return a_sum


def steps_to(a_sum, mar, shift, limit=400):
    target = mar << shift
    for step in range(limit):
        if a_sum == target:
            return step
        previous = a_sum
        a_sum = model.scale_update(a_sum, mar, shift)
        assert min(previous, target) <= a_sum <= max(previous, target), "overshoot"
    raise AssertionError(f"no settling from {a_sum} to {target} at k = {shift}")


# scale update


@pytest.mark.parametrize("shift", range(5))
def test_constant_mar_from_both_sides(shift):
    for mar in (0, 1, 2, 9, 100, 4095):
        for start in (0, 1, (mar << shift) - 1, (mar << shift) + 1, 4095 << shift):
            start = max(0, start)
            steps_to(start, mar, shift)
            assert settle(mar << shift, mar, shift, 50) == mar << shift


@pytest.mark.parametrize("shift", range(5))
def test_step(shift):
    a_sum = settle(0, 9, shift, 300)
    assert a_sum == 9 << shift
    assert steps_to(a_sum, 2, shift) > 0
    assert steps_to(2 << shift, 40, shift) > 0
    assert steps_to(40 << shift, 39, shift) > 0


@pytest.mark.parametrize("shift", range(5))
def test_noisy_constant(shift):
    rng = random.Random(shift)
    for mean in (2, 3, 25, 700):
        a_sum = mean << shift
        total = 0
        for _ in range(3000):
            mar = mean + rng.randint(-2, 2)
            a_sum = model.scale_update(a_sum, mar, shift)
            assert (mean - 2) << shift <= a_sum <= (mean + 2) << shift
            total += a_sum
        assert abs(total / 3000 / 2**shift - mean) < 0.5
        for mar in (mean, mean + 1):
            steps_to(a_sum, mar, shift)


def test_falling_scale_settles_exactly():
    assert model.scale_update(32, 1, 4) == 31
    assert settle(32, 1, 4, 16) == 16
    assert settle(32, 1, 4, 100) == 16


# per-pixel arithmetic


def test_recip_table_ends():
    assert len(model.RECIP) == 256
    assert model.RECIP[0] == 65535
    assert model.RECIP[255] == 32832


def test_single_weight_mean():
    # the reciprocal table is rounded down, so near full scale a single weight can
    # land two units below 16 x; the rounded reference is still x
    for weight in range(1, 64):
        for x in range(4096):
            mean = model.weighted_mean(weight * x, weight)
            assert abs(mean - 16 * x) <= 2, (weight, x, mean)
            assert (mean + 8) >> 4 == x
            if x < 1024:
                assert mean == 16 * x, (weight, x, mean)


def test_zero_weights_keep_estimate():
    table = [0] * 32
    samples = [0, 4095, 17, 2000, 2001, 3999, 5, 1234]
    terms = model.scale_terms(16 << 3, 3, 1)
    for mu in (0, 1, 12345, 65535):
        assert model.iterate(samples, mu, terms, table) == (mu, [0] * 8)
    settings = model.Settings(table=table)
    result, _ = model.pixel(samples, model.FIRST_LINE, None, settings)
    assert result.reference == (8 * (1234 + 2000) + 8) >> 4
    assert result.weights == [0] * 8


def test_start_estimate():
    assert model.start_estimate([7, 0, 1, 2, 3, 4, 5, 6]) == 8 * (3 + 4)
    assert model.start_estimate([4095] * 8) == 65520


def test_scale_terms():
    assert model.scale_terms(100 << 3, 3, 1) == (1310, 4, 15)
    assert model.scale_terms(0, 4, 0) == (2048, 0, 13)
    assert model.scale_terms(65535, 4, 1) == (1024, 9, 15)
    assert model.scale_terms(4096, 0, 1) == (1024, 9, 15)
    assert model.scale_terms(0, 2, 4095) == model.scale_terms(4095 << 2, 2, 1)


def test_table_index():
    # residual of 1.5 scales gives index 6 at every scale
    for scale in (1, 2, 5, 16, 100, 333, 4095):
        ms, c, t = model.scale_terms(scale << 2, 2, 1)
        ra = 24 * scale
        assert min(31, ((ra >> c) * ms) >> t) in (5, 6)
    assert model.scale_terms(0, 4, 0) == model.scale_terms(0, 4, 1)


def test_huber_reset_table():
    assert model.HUBER[:8] == [32] * 7 + [27]
    assert model.HUBER[31] == 6
    assert model.Settings().table == model.HUBER


def test_first_line_and_hold_writes_init():
    samples = [100, 140, 90, 60, 200, 100, 100, 3000]
    for shift in range(5):
        settings = model.Settings(shift=shift, init=37)
        result, written = model.pixel(samples, 3, 999, settings)
        assert written == 37 << shift
        assert result.scale == 37
        _, written = model.pixel(samples, 1, 999, settings)
        assert written != 37 << shift
        result, written = model.pixel(samples, 2, 999, settings)
        assert written is None
        assert result.scale == min(4095, 999 >> shift)


def test_register_write_masks():
    settings = model.Settings()
    settings.write(model.SCALE_SHIFT, 7)
    assert settings.shift == 4
    settings.write(model.SCALE_INIT, 0x12345)
    assert settings.init == 0x345
    settings.write(model.WEIGHT + 31, 0xFF)
    assert settings.table[31] == 63


# stream timing


def vector(cycle, column, tag, spread):
    return ("v", cycle, [1000 + spread * (d % 2) for d in range(8)], column, tag)


def test_timing_of_both_configurations():
    assert model.MAC_CHANNELS == 4
    assert (model.LATENCY, model.READ_DELAY, model.WRITE_DELAY, model.INFLIGHT_DISTANCE) == (2104, 2043, 2103, 60)
    assert model.TIMING[8] == (1, 1075, 1020, 1074)
    assert model.TIMING[8].write - model.TIMING[8].read == 54


@pytest.mark.parametrize(
    "channels, distance, sees",
    [(4, 2, False), (4, 58, False), (4, 60, True), (4, 62, True), (8, 1, False), (8, 53, False), (8, 54, True), (8, 55, True)],
)
def test_inflight_distance(channels, distance, sees):
    records = [vector(0, 10, 1, 40), vector(100, 10, 0, 400), vector(100 + distance, 10, 0, 40)]
    results = model.run(records, channels)
    first = model.pixel(records[0][2], 1, None, model.Settings())[1]
    second = model.pixel(records[1][2], 0, first, model.Settings())[1]
    seen = second if sees else first
    assert results[2] == model.pixel(records[2][2], 0, seen, model.Settings())[0]


@pytest.mark.parametrize("channels, distance", [(4, 60), (8, 54)])
def test_shared_word_at_inflight_distance(channels, distance):
    slot = model.TIMING[channels].slot
    records = [vector(0, 20, 1, 40), vector(slot, 21, 1, 80), vector(100, 20, 0, 400), vector(100 + distance, 21, 0, 40)]
    results = model.run(records, channels)
    odd = model.pixel(records[1][2], 1, None, model.Settings())[1]
    assert results[3] == model.pixel(records[3][2], 0, odd, model.Settings())[0]


@pytest.mark.parametrize("channels", [4, 8])
def test_write_in_flight_marks_reachable_results(channels):
    slot, latency = model.TIMING[channels][:2]
    write = 2200
    first, last = write - latency, write + model.ACK_CYCLES
    cycles = (0, first - slot, first, last, last + slot, write + 100)
    records = [vector(t, t % 4096, 1, 40) for t in cycles]
    records.insert(3, ("w", write, model.SCALE_INIT, 40))
    results = model.run(records, channels)
    old = model.pixel(records[0][2], 1, None, model.Settings())[0]
    new = model.pixel(records[5][2], 1, None, model.Settings(init=40))[0]
    assert results == [old, old, model.X, model.X, new, new]


@pytest.mark.parametrize("channels", [4, 8])
def test_reset_loses_results_and_clears_registers(channels):
    slot, latency = model.TIMING[channels][:2]
    reset = latency + 200
    records = [("w", -1, model.SCALE_INIT, 40), vector(0, 5, 1, 40), vector(400, 6, 1, 40), ("reset", reset)]
    records += [vector(0, 5, 0, 400), vector(slot, 6, 0, 400), vector(2 * slot, 7, 1, 400)]
    results = model.run(records, channels)
    kept = model.pixel(records[1][2], 1, None, model.Settings(init=40))
    assert results[0] == kept[0]
    assert results[1] is None
    assert results[2] == model.pixel(records[4][2], 0, kept[1], model.Settings())[0]
    assert results[3] == model.X
    assert results[4] == model.pixel(records[6][2], 1, None, model.Settings())[0]


# slots of two cycles


def accepted_cycles(records, channels=model.MAC_CHANNELS):
    vectors = [record for record in records if record[0] == "v"]
    return [v[1] for v, result in zip(vectors, model.run(records, channels)) if result is not model.DROPPED]


def test_slot_phase_from_first_vector():
    for start in (0, 1, 3, 4000):
        records = [vector(start + offset, offset, 1, 40) for offset in range(12)]
        assert accepted_cycles(records) == list(range(start, start + 12, 2))
        assert accepted_cycles(records, 8) == list(range(start, start + 12))


def test_slot_phase_kept_until_reset():
    records = [vector(1, 0, 1, 40), vector(1 + 2 * model.LATENCY + 1, 1, 1, 40), vector(1 + 2 * model.LATENCY + 2, 2, 1, 40)]
    records += [("reset", 6000), vector(2, 3, 1, 40), vector(3, 4, 1, 40), vector(5, 5, 1, 40), vector(6, 6, 1, 40)]
    assert accepted_cycles(records) == [1, 1 + 2 * model.LATENCY + 2, 2, 6]


def test_dropped_vector_leaves_no_result_and_no_write():
    neighbours = [vector(0, 30, 1, 40), vector(2, 31, 1, 40)]
    records = [neighbours[0], vector(1, 30, 1, 900), neighbours[1], vector(3, 31, 3, 900), vector(200, 30, 0, 40), vector(202, 31, 0, 40)]
    results = model.run(records)
    assert results[1] is model.DROPPED and results[3] is model.DROPPED
    assert results[:3:2] == model.run(neighbours)

    for index, reader in ((0, 4), (2, 5)):
        written = model.pixel(records[index][2], 1, None, model.Settings())[1]
        assert results[reader] == model.pixel(records[reader][2], 0, written, model.Settings())[0]


# case files

CASES = {4: ROOT / "tests" / "cases", 8: ROOT / "tests" / "cases_x8"}


@pytest.mark.parametrize("channels, count", [(4, 9), (8, 8)])
def test_case_files_match_model(channels, count):
    cases = sorted(path for path in CASES[channels].glob("*.txt") if not path.name.startswith("lane_"))
    assert len(cases) == count
    for path in cases:
        records, expected = model.read_case(path)
        vectors = [record for record in records if record[0] == "v"]
        results = model.run(records, channels)
        lines = [model.format_result(v[1], r) for v, r in zip(vectors, results) if model.has_record(r)]
        assert lines == expected, path.name


# without options the generator writes the four-channel cases
@pytest.mark.parametrize("options", [[], ["--channels", "8"]])
def test_case_files_regenerate_identically(tmp_path, options):
    channels = int(options[1]) if options else 4
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), *options, str(tmp_path)], check=True,
                   stdout=subprocess.DEVNULL)
    committed = sorted(path.name for path in CASES[channels].glob("*.txt"))
    assert sorted(path.name for path in tmp_path.glob("*.txt")) == committed
    assert len(committed) == (20 if channels == 4 else 19)
    for name in committed:
        assert (tmp_path / name).read_bytes() == (CASES[channels] / name).read_bytes(), name


def case_vectors(path):
    vectors = []
    compared = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "v":
            vectors.append((int(words[1]), int(words[3]), int(words[4], 16)))
        elif words and words[0] == "r" and words[2] != "x":
            compared.add(int(words[1]))
    return vectors, compared


def test_eight_channel_cases_accept_every_vector():
    assert not (CASES[8] / "phase.txt").exists()
    for path in CASES[8].glob("*.txt"):
        text = path.read_text()
        assert "dropped" not in text and "SLOT_DROPS" not in text, path.name


def test_eight_channel_workload_is_dense():
    vectors, compared = case_vectors(CASES[8] / "workload.txt")
    assert [cycle for cycle, _, _ in vectors] == list(range(8192))
    assert len(compared) == 8192
    assert [column for _, column, _ in vectors] == list(range(4096)) * 2
    lane_vectors, _ = case_vectors(CASES[8] / "lane_workload.txt")
    assert [column for _, column, _ in lane_vectors] == list(range(0, 4096, 4)) * 2


# pairs of vectors of one column at each distance, the later one compared
def column_distances(vectors, compared):
    last = {}
    distances = set()
    for cycle, column, _ in vectors:
        if column in last and cycle in compared:
            distances.add(cycle - last[column])
        last[column] = cycle
    return distances


def test_eight_channel_inflight_sweeps():
    distance = model.TIMING[8].write - model.TIMING[8].read
    vectors, compared = case_vectors(CASES[8] / "inflight.txt")
    assert set(range(1, distance + 9)) <= column_distances(vectors, compared)

    # columns 2j and 2j + 1 at D - 1, D and D + 1 cycles, in both orders, the later one compared
    cycles = {cycle: column for cycle, column, _ in vectors}
    for gap in (distance - 1, distance, distance + 1):
        pairs = {(cycles[cycle - gap] % 2, column % 2) for cycle, column, _ in vectors
                 if cycle in compared and cycles.get(cycle - gap, -2) // 2 == column // 2 and cycles[cycle - gap] != column}
        assert pairs == {(0, 1), (1, 0)}, gap

    lane_vectors, lane_compared = case_vectors(CASES[8] / "lane_inflight.txt")
    assert {52, 56} <= column_distances(lane_vectors, lane_compared)


# lane at its own ports


def lane_vector(cycle, column, tag, spread):
    return ("v", cycle, [1000 + spread * (d % 2) for d in range(8)], column, tag)


def lane_pixel(record, entry, **settings):
    result, written = model.pixel(record[2], record[4], entry, model.Settings(**settings))
    return model.LaneResult(*result, written)


def test_lane_timing():
    assert (model.LANE_REQUEST, model.LANE_RESPONSE, model.LANE_OUTPUT, model.LANE_PERIOD) == (2040, 2044, 2100, 8)
    assert model.lane_timing(4) == (8, 2040, 2044, 2100)
    assert model.lane_timing(8) == (4, 1017, 1021, 1071)


@pytest.mark.parametrize("slots, sees", [(1, False), (7, False), (8, True), (9, True)])
def test_lane_sees_write_from_eight_slots_back(slots, sees):
    records = [lane_vector(0, 10, 1, 40), lane_vector(80, 10, 0, 400), lane_vector(80 + 8 * slots, 10, 0, 40)]
    results = model.run_lane(records)
    first = lane_pixel(records[0], None)
    second = lane_pixel(records[1], first.written)
    assert results[:2] == [first, second]
    assert results[2] == lane_pixel(records[2], second.written if sees else first.written)


# four-cycle slots: 56 cycles back is past the distance of 54, 52 is not
@pytest.mark.parametrize("slots, sees", [(1, False), (13, False), (14, True), (15, True)])
def test_lane_sees_write_from_fourteen_slots_back_at_eight_channels(slots, sees):
    records = [lane_vector(0, 10, 1, 40), lane_vector(80, 10, 0, 400), lane_vector(80 + 4 * slots, 10, 0, 40)]
    results = model.run_lane(records, 8)
    first = lane_pixel(records[0], None)
    second = lane_pixel(records[1], first.written)
    assert results[:2] == [first, second]
    assert results[2] == lane_pixel(records[2], second.written if sees else first.written)


def test_lane_settings_read_points():
    vectors = [lane_vector(8 * slot, 20 + slot, 1, 40) for slot in range(4)]
    records = vectors[:1] + [("c", 2044, "shift", 1), ("c", 2053, "min", 90)] + vectors[1:]
    records += [lane_vector(56, 29, 3, 40), lane_vector(64, 30, 3, 40), ("c", 64 + 2099, "init", 50)]
    results = model.run_lane(records)
    assert results[0] == lane_pixel(vectors[0], None, shift=1)
    assert results[1] == lane_pixel(vectors[1], None, shift=1, minimum=90)
    assert results[2] == lane_pixel(vectors[2], None, shift=1, minimum=90)

    # a restart normalizes with the start scale of the response cycle and writes that of its last cycle
    restarted = lane_pixel(records[-2], None, shift=1, minimum=90)
    assert results[5] == restarted._replace(scale=50, written=50 << 1)
    assert results[4].written == 16 << 1


def test_lane_table_write_in_flight_marks_result():
    vectors = [lane_vector(8 * slot, slot, 1, 40) for slot in range(3)]
    for write, expected in ((-1, [False] * 3), (0, [True, False, False]), (8 + 2100, [False, True, True]), (2117, [False] * 3)):
        records = vectors + [("t", write, 3, 0)]
        assert [result is model.X for result in model.run_lane(records)] == expected, write


def test_lane_reset_loses_results_keeps_map_and_restores_table():
    records = [("t", 0, 0, 0), ("c", -1, "init", 40), lane_vector(8, 5, 1, 40), lane_vector(400, 6, 1, 40), ("reset", 2300, 36)]
    records += [lane_vector(0, 5, 0, 40), lane_vector(8, 6, 0, 40)]
    results = model.run_lane(records)
    loaded = list(model.HUBER)
    loaded[0] = 0
    kept = lane_pixel(records[2], None, init=40, table=loaded)
    assert results[:2] == [kept, None]
    assert results[2] == lane_pixel(records[5], kept.written, init=40)
    assert results[3] is model.X


def test_lane_hold_writes_nothing_and_unknown_entry_gives_x():
    records = [lane_vector(0, 7, 2, 40), lane_vector(8, 8, 0, 40), lane_vector(16, 9, 1, 40), lane_vector(80, 9, 2, 40)]
    results = model.run_lane(records)
    assert results[0] is model.X and results[1] is model.X
    assert results[3] == lane_pixel(records[3], results[2].written)._replace(written=None)
