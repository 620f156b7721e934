from collections import deque, namedtuple
from dataclasses import dataclass, field

Timing = namedtuple("Timing", "slot latency read write")

# slot length and delays from the vector
TIMING = {
    4: Timing(slot=2, latency=2104, read=2043, write=2103),
    8: Timing(slot=1, latency=1075, read=1020, write=1074),
}
MAC_CHANNELS = 4
SLOT, LATENCY, READ_DELAY, WRITE_DELAY = TIMING[MAC_CHANNELS]
INFLIGHT_DISTANCE = WRITE_DELAY - READ_DELAY
ACK_CYCLES = 64
COLUMNS = 4096
ITERATIONS = 4

FIRST_LINE = 1
HOLD_SCALE = 2

SCALE_SHIFT = 0x0002
SCALE_INIT = 0x0003
SCALE_MIN = 0x0004
WEIGHT = 0x0040

RECIP = [(2**24 - 1) // (256 + j) for j in range(256)]
HUBER = [32] * 7 + [(192 + i // 2) // i for i in range(7, 32)]
EDGE = [1984 // (9 + j) for j in range(9)]

Result = namedtuple("Result", "reference weights scale")

# result of a vector that a register write in flight can reach
X = "x"

# a valid vector in the second cycle of a slot
DROPPED = "dropped"


@dataclass
class Settings:
    shift: int = 3
    init: int = 16
    minimum: int = 1
    table: list = field(default_factory=lambda: list(HUBER))

    def write(self, address, data):
        if address == SCALE_SHIFT:
            self.shift = min(4, data & 7)
        elif address == SCALE_INIT:
            self.init = data & 0xFFF
        elif address == SCALE_MIN:
            self.minimum = data & 0xFFF
        elif WEIGHT <= address < WEIGHT + 32:
            self.table[address - WEIGHT] = data & 63


def is_setting(address):
    return address in (SCALE_SHIFT, SCALE_INIT, SCALE_MIN) or WEIGHT <= address < WEIGHT + 32


def start_estimate(samples):
    order = sorted(samples)
    return 8 * (order[3] + order[4])


def scale_terms(a_in, shift, scale_min):
    s16 = min(65535, a_in << (4 - shift))
    s16e = max(s16, max(scale_min, 1) << 4)
    es = s16e.bit_length()
    sn = s16e << (16 - es)
    ms = 2**26 // sn
    c = max(0, es - 7)
    return ms, c, es + 8 - c


def weighted_mean(total, weight_sum):
    e = weight_sum.bit_length()
    m = RECIP[(weight_sum << (9 - e)) - 256]
    return min(65535, (total * m + 2 ** (10 + e)) >> (11 + e))


def iterate(samples, mu, terms, table):
    ms, c, t = terms
    edge = EDGE[(ms - 1024) >> 7] << (t + c - 13)
    weights = []
    clipped = []
    for x in samples:
        index = ((abs(16 * x - mu) >> c) * ms) >> t
        weights.append(table[min(31, index)])
        if index < 32:
            clipped.append(x)
        elif 16 * x > mu:
            clipped.append((mu + edge) >> 4)
        else:
            clipped.append((mu - edge + 15) >> 4)
    weight_sum = sum(weights)
    if weight_sum == 0:
        return mu, weights
    total = sum(w * x for w, x in zip(weights, clipped))
    return weighted_mean(total, weight_sum), weights


def finish(samples, mu):
    reference = min(4095, (mu + 8) >> 4)
    residuals = sorted(abs(16 * x - mu) for x in samples)
    mar = min(4095, (residuals[3] + residuals[4] + 16) >> 5)
    return reference, mar


def scale_update(a_in, mar, shift):
    if a_in > mar << shift:
        return a_in + mar - ((a_in + 2**shift - 1) >> shift)
    return a_in + mar - (a_in >> shift)


# map write is None when nothing is written
def pixel(samples, tag, entry, settings):
    k = settings.shift
    first = tag & FIRST_LINE
    hold = tag & HOLD_SCALE
    a_in = settings.init << k if first else entry
    terms = scale_terms(a_in, k, settings.minimum)

    mu = start_estimate(samples)
    for _ in range(ITERATIONS):
        mu, weights = iterate(samples, mu, terms, settings.table)
    reference, mar = finish(samples, mu)

    if first and hold:
        written = settings.init << k
    elif hold:
        written = None
    else:
        written = scale_update(a_in, mar, k)
    scale = min(4095, (a_in if written is None else written) >> k)
    return Result(reference, weights, scale), written


def reaches(vector_cycle, write_cycle, latency=LATENCY):
    return write_cycle - latency <= vector_cycle <= write_cycle + ACK_CYCLES


def segments(records):
    segment = []
    for record in records:
        if record[0] == "reset":
            yield segment, record[1]
            segment = []
        elif record[0] in "wv":
            segment.append(record)
    yield segment, None


# records are ("w", cycle, address, data), ("v", cycle, samples, column, tag)
# and ("reset", cycle); each vector gives a Result, X, DROPPED, or None when a
# reset loses it
def run(records, channels=MAC_CHANNELS):
    timing = TIMING[channels]
    scale_map = [None] * COLUMNS
    results = []
    for segment, reset_cycle in segments(records):
        settings = Settings()
        changes = []
        for record in segment:
            if record[0] == "w" and record[1] < 0:
                settings.write(record[2], record[3])
            elif record[0] == "w" and is_setting(record[2]):
                changes.append(record[1:])
        changes.sort()
        pending = deque()
        phase = None

        for kind, cycle, *fields in segment:
            if kind != "v":
                continue
            if phase is None:
                phase = cycle
            if (cycle - phase) % timing.slot:
                results.append(DROPPED)
                continue

            samples, column, tag = fields
            while changes and changes[0][0] + ACK_CYCLES < cycle:
                settings.write(*changes.pop(0)[1:])
            while pending and pending[0][0] <= cycle + timing.read:
                _, written_column, value = pending.popleft()
                scale_map[written_column] = value

            entry = scale_map[column]
            known = entry is not None or tag & FIRST_LINE
            if known and not any(reaches(cycle, c, timing.latency) for c, _, _ in changes):
                result, written = pixel(samples, tag, entry, settings)
            else:
                result, written = X, None if tag & 3 == HOLD_SCALE else X

            if reset_cycle is not None and cycle + timing.latency >= reset_cycle:
                result = None
            results.append(result)
            # an unknown write leaves an unknown entry
            if written is not None:
                pending.append((cycle + timing.write, column, None if written is X else written))

        # a reset keeps the map writes clocked before it, and the one in its own cycle is unknown
        for write_cycle, column, value in pending:
            if reset_cycle is None or write_cycle < reset_cycle:
                scale_map[column] = value
            elif write_cycle == reset_cycle:
                scale_map[column] = None
    return results


def has_record(result):
    return result is not None and result is not DROPPED


def pack_samples(samples):
    return "".join(f"{x:03x}" for x in reversed(samples))


def unpack_samples(text):
    value = int(text, 16)
    return [(value >> (12 * d)) & 0xFFF for d in range(8)]


def pack_weights(weights):
    return sum(w << (6 * d) for d, w in enumerate(weights))


def format_result(cycle, result):
    if result is X:
        return f"r {cycle} x"
    return f"r {cycle} {result.reference} {pack_weights(result.weights):012x} {result.scale}"


def read_case(path):
    records = []
    expected = []
    with open(path) as case:
        for line in case:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "w":
                records.append(("w", int(words[1]), int(words[2], 16), int(words[3], 16)))
            elif words[0] == "v":
                records.append(("v", int(words[1]), unpack_samples(words[2]), int(words[3]), int(words[4], 16)))
            elif words[0] == "reset":
                records.append(("reset", int(words[1])))
            elif words[0] == "r":
                expected.append(" ".join(words))
            else:
                raise ValueError(f"{path}: unknown record {words[0]}")
    return records, expected


# lane ports, after the deal register's two cycles
DEAL_DELAY = 2
LaneTiming = namedtuple("LaneTiming", "period request response output")


def lane_timing(channels):
    slot, _, read, write = TIMING[channels]
    return LaneTiming(4 * slot, read - 1 - DEAL_DELAY, read + 3 - DEAL_DELAY, write - 1 - DEAL_DELAY)


LANE_PERIOD, LANE_REQUEST, LANE_RESPONSE, LANE_OUTPUT = lane_timing(MAC_CHANNELS)
LANE_CONTROLS = {"shift": 3, "init": 16, "min": 1}

LaneResult = namedtuple("LaneResult", "reference weights scale written")


def control_at(changes, name, cycle):
    value = None
    for change_cycle, change_name, change_value in changes:
        if change_name == name and change_cycle <= cycle:
            value = change_value
    return value


def lane_segments(records):
    segment = []
    for record in records:
        segment.append(record)
        if record[0] == "reset":
            yield segment
            segment = []
    yield segment


# records are ("v", cycle, samples, column, tag), ("i", cycle), ("c", cycle, name, value),
# ("t", cycle, index, data), ("reset", cycle, length) and ("end", cycle), in lane cycles that
# restart after each reset. The lane reads ctl_scale_shift and ctl_scale_init in the response
# cycle, ctl_scale_min one cycle later and ctl_scale_init again for a restarted column's write
# one cycle before out_valid. A request sees every map write whose out_valid came in the same or
# an earlier cycle, which is the top's map seen from the lane: a vector sees the write of an
# earlier vector of its column from the in-flight distance back, which is eight slots at four
# channels and fourteen at eight. A table write between a vector's slot and its result makes that
# result X. Each vector gives a LaneResult, X, or None when a reset loses it
def run_lane(records, channels=MAC_CHANNELS):
    _, request, response, output = lane_timing(channels)
    scale_map = [None] * COLUMNS
    controls = dict(LANE_CONTROLS)
    results = []
    for segment in lane_segments(records):
        reset_cycle = segment[-1][1] if segment[-1][0] == "reset" else None
        changes = [(-1, name, value) for name, value in controls.items()]
        changes += [(cycle, name, value) for kind, cycle, name, value in (r for r in segment if r[0] == "c")]
        table_writes = [record[1:] for record in segment if record[0] == "t"]
        pending = deque()

        for kind, cycle, *fields in segment:
            if kind != "v":
                continue
            samples, column, tag = fields
            while pending and pending[0][0] <= cycle + request:
                _, written_column, value = pending.popleft()
                scale_map[written_column] = value

            table = list(HUBER)
            for write_cycle, index, data in table_writes:
                if write_cycle < cycle:
                    table[index] = data & 63
            shift = control_at(changes, "shift", cycle + response)
            settings = Settings(shift, control_at(changes, "init", cycle + response),
                                control_at(changes, "min", cycle + response + 1), table)
            restart = control_at(changes, "init", cycle + output - 1) << shift

            entry = scale_map[column]
            in_flight = any(cycle <= write_cycle <= cycle + output for write_cycle, _, _ in table_writes)
            if in_flight or not (entry is not None or tag & FIRST_LINE):
                result, written = X, X
            else:
                outcome, written = pixel(samples, tag, entry, settings)
                result = LaneResult(*outcome, written)
            if tag == FIRST_LINE | HOLD_SCALE:
                written = restart
                if result is not X:
                    result = result._replace(scale=min(4095, restart >> shift), written=restart)
            elif tag == HOLD_SCALE:
                written = None

            if reset_cycle is not None and cycle + output >= reset_cycle:
                results.append(None)
                continue
            results.append(result)
            if written is not None:
                pending.append((cycle + output, column, None if written is X else written))

        for _, column, value in pending:
            scale_map[column] = value
        controls = {name: control_at(changes, name, 1 << 40) for name in controls}
    return results


def format_lane_result(cycle, result):
    if result is X:
        return f"r {cycle} x"
    written = "-" if result.written is None else result.written
    return f"r {cycle} {result.reference} {pack_weights(result.weights):012x} {result.scale} {written}"
