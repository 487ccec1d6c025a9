from collections import Counter, defaultdict, namedtuple
from dataclasses import dataclass, field

SYNC_WORD = 0x1ACFFC1D
SYNC_LIMIT = 8
MASK32 = 0xFFFFFFFF
COUNTER_OF_OUTCOME = {
    "sync": "SYNC_ERRORS",
    "crc": "CRC_ERRORS",
    "leaf": "LEAF_ERRORS",
    "length": "LENGTH_ERRORS",
}

LaneCycle = namedtuple("LaneCycle", "data valid slot")
Beat = namedtuple("Beat", "leaf last lanes data")
MapGrant = namedtuple("MapGrant", "leaf mask")


@dataclass
class Settings:
    sync_word: int = SYNC_WORD
    sync_limit: int = SYNC_LIMIT
    sync_offsets: int = 32
    parity_per_slot: bool = False


@dataclass
class SubcarrierSlot:
    words: list = field(default_factory=list)
    times: list = field(default_factory=list)
    parity: int = 0
    start: int = 0
    end: int = None


@dataclass
class Burst:
    subcarrier: int
    outcome: str
    time: int
    length: int = 0
    words: list = field(default_factory=list)
    word_times: list = field(default_factory=list)
    loss_time: int = None


@dataclass
class Grant:
    number: int
    slot: int
    leaf: int
    subcarriers: list
    outcome: str
    length: int = 0
    beats: list = field(default_factory=list)
    leading: list = field(default_factory=list)


@dataclass
class Result:
    grants: list
    counters: Counter


def crc8(value, width=24):
    crc = 0
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header_word(leaf, length):
    upper = (leaf & 0x1F) << 27 | (length & 0x7FF) << 16
    return upper | crc8(upper >> 8)


def share(payload, k, j):
    return list(payload[j::k])


def burst_fields(leaf, length, share_words, sync_word=SYNC_WORD, sync_copies=2, header=None):
    if header is None:
        header = header_word(leaf, length)
    return [sync_word] * sync_copies + [header] + list(share_words)


def place_fields(fields, offset, word_count, clip=False):
    total = 32 * word_count
    end = offset + 32 * len(fields)
    if end > total and not clip:
        raise ValueError(f"burst of {len(fields)} fields at bit {offset} does not fit in {word_count} words")
    value = 0
    for item in fields:
        value = value << 32 | item
    if end <= total:
        value <<= total - end
    else:
        value >>= end - total
    return [(value >> 32 * (word_count - 1 - index)) & MASK32 for index in range(word_count)]


def burst_stream(leaf, payload, k, j, offset, word_count, sync_word=SYNC_WORD):
    fields = burst_fields(leaf, len(payload), share(payload, k, j), sync_word)
    return place_fields(fields, offset, word_count)


def map_entry(leaf, mask, end_of_slot=False, end_of_map=False):
    return (leaf & 0x1F) | (mask & 0xFFFF) << 5 | int(end_of_slot) << 21 | int(end_of_map) << 22


def map_entries(slots):
    entries = []
    for index, grants in enumerate(slots):
        grants = list(grants) or [MapGrant(0, 0)]
        for position, (leaf, mask) in enumerate(grants):
            last = position == len(grants) - 1
            entries.append(map_entry(leaf, mask, last, last and index == len(slots) - 1))
    return entries


def parse_map(entries):
    slots = []
    grants = []
    for index, entry in enumerate(entries[:256]):
        end_of_slot = (entry >> 21) & 1
        end_of_map = (entry >> 22) & 1
        if end_of_map and not end_of_slot:
            raise ValueError(f"map entry {index} has end_of_map without end_of_slot")
        grants.append(MapGrant(entry & 0x1F, (entry >> 5) & 0xFFFF))
        if len(grants) > 16:
            raise ValueError(f"slot {len(slots)} of the map has more than 16 grants")
        if end_of_slot:
            slots.append(grants)
            grants = []
        if end_of_map:
            return slots
    raise ValueError("map has no end_of_map entry within 256 entries")


def lanes_from_slots(slots):
    """slots: (length, {subcarrier: words}) per slot; all groups in phase, valid in every cycle"""
    groups = [[] for _ in range(4)]
    for length, streams in slots:
        for cycle in range(length):
            for group in range(4):
                data = tuple(streams.get(4 * group + lane, [0] * length)[cycle] for lane in range(4))
                groups[group].append(LaneCycle(data, 0xF, cycle == 0))
    return groups


def split_slots(cycles, first_cycle):
    slots = []
    counts = [0] * 4
    started = False
    for cycle, lane in enumerate(cycles):
        if lane.slot:
            started = True
            if slots:
                for record in slots[-1]:
                    if record.end is None:
                        record.end = cycle
            if cycle >= first_cycle:
                slots.append([SubcarrierSlot(parity=counts[i], start=cycle) for i in range(4)])
        if not started:
            continue

        for i in range(4):
            if not (lane.valid >> i) & 1:
                continue
            if slots and slots[-1][i].end is None:
                slots[-1][i].words.append(lane.data[i] & MASK32)
                slots[-1][i].times.append(cycle)
            counts[i] += 1
    return slots


def searched_shifts(settings, parity):
    """shifts compared in a word, the highest first: that match ends earliest in the stream"""
    offsets = settings.sync_offsets
    word = settings.sync_word
    # a sync word equal to itself rotated by 16 bits also matches inside its two copies, so with
    # fewer than 32 offsets every word compares every shift, from the 16-bit halves of two words
    if offsets >= 32 or word >> 16 == word & 0xFFFF:
        return range(31, -1, -1)
    if parity % 2 == 0:
        return range(offsets - 1, -1, -1)
    return range(31, 31 - offsets, -1)


def delineate(record, subcarrier, settings, leaf, k, j):
    count = len(record.words)
    stream = 0
    for word in record.words:
        stream = stream << 32 | word

    def window(t, d):
        return (stream >> (32 * (count - 1 - t) + d)) & MASK32

    def slot_end():
        if record.end is None:
            raise ValueError(f"lane input of subcarrier {subcarrier} ends inside an open burst")
        return record.end

    # shifts that reach back into the previous slot are not compared, because the search starts at the strobe
    found = None
    parity_base = 0 if settings.parity_per_slot else record.parity
    for t in range(min(count, settings.sync_limit)):
        for d in searched_shifts(settings, parity_base + t):
            if d <= 32 * t and window(t, d) == settings.sync_word:
                found = (t, d)
                break
        if found:
            break
    if found is None:
        if settings.sync_limit == 0:
            return Burst(subcarrier, "sync", record.start)
        if count >= settings.sync_limit:
            return Burst(subcarrier, "sync", record.times[settings.sync_limit - 1])
        return Burst(subcarrier, "sync", slot_end())

    # confirmation and header
    t, d = found
    if t + 1 >= count:
        return Burst(subcarrier, "loss", slot_end(), loss_time=slot_end())
    header_index = t + 2 if window(t + 1, d) == settings.sync_word else t + 1
    if header_index >= count:
        return Burst(subcarrier, "loss", slot_end(), loss_time=slot_end())
    header = window(header_index, d)
    time = record.times[header_index]
    length = (header >> 16) & 0x7FF
    if crc8(header >> 8) != header & 0xFF or length == 0:
        return Burst(subcarrier, "crc", time)
    if header >> 27 != leaf:
        return Burst(subcarrier, "leaf", time)

    # payload share
    wanted = len(range(j, length, k))
    first = header_index + 1
    taken = max(0, min(wanted, count - first))
    burst = Burst(subcarrier, "pass", time, length)
    burst.words = [window(first + index, d) for index in range(taken)]
    burst.word_times = record.times[first:first + taken]
    if taken < wanted:
        burst.loss_time = slot_end()
    return burst


def grant_beats(leaf, words):
    length = len(words)
    pad = (16 - length % 16) % 16
    count = (length + pad) // 16
    beats = []
    for index in range(count):
        data = [0] * 16
        for lane in range(16):
            word = 16 * index + lane - pad
            if 0 <= word < length:
                data[lane] = words[word]
        lanes = 16 - pad if index == 0 else 16
        beats.append(Beat(leaf, int(index == count - 1), lanes, tuple(data)))
    return beats


def judge(grant, bursts, counters):
    passed = [burst for burst in bursts if burst.outcome == "pass"]
    if passed:
        reference = min(passed, key=lambda burst: (burst.time, burst.subcarrier))
        grant.length = reference.length
        for burst in passed:
            if burst.length != reference.length:
                burst.outcome = "length"

    failures = [burst for burst in bursts if burst.outcome in COUNTER_OF_OUTCOME]
    for burst in failures:
        counters[COUNTER_OF_OUTCOME[burst.outcome]] += 1
    losses = [burst.loss_time for burst in bursts if burst.loss_time is not None]
    first_loss = min(losses) if losses else None

    # a header failure in the same cycle as a loss is taken as the cause
    if failures:
        if first_loss is not None and first_loss < min(burst.time for burst in failures):
            counters["LOSS_ERRORS"] += 1
        grant.outcome = "discarded"
        return grant
    if first_loss is not None:
        counters["LOSS_ERRORS"] += 1
        headers_done = all(burst.outcome == "pass" for burst in bursts)
        if not headers_done or first_loss < max(burst.time for burst in bursts):
            grant.outcome = "discarded"
            return grant

    k = len(bursts)
    words = [bursts[w % k].words[w // k] if w // k < len(bursts[w % k].words) else None for w in range(grant.length)]
    counters["GRANTS"] += 1
    if first_loss is None:
        grant.outcome = "sent"
        grant.beats = grant_beats(grant.leaf, words)
        return grant

    # lost after all headers passed: some complete beats may leave before the abort beat
    grant.outcome = "lost"
    arrival = [bursts[w % k].word_times[w // k] if words[w] is not None else None for w in range(grant.length)]
    pad = (16 - grant.length % 16) % 16
    for beat in grant_beats(grant.leaf, [0 if word is None else word for word in words]):
        index = len(grant.leading)
        times = [arrival[w] for w in range(max(0, 16 * index - pad), min(grant.length, 16 * index + 16 - pad))]
        if any(time is None or time >= first_loss for time in times):
            break
        grant.leading.append(beat)
    grant.beats = [Beat(grant.leaf, 1, 0, (0,) * 16)]
    return grant


def run(groups, entries, settings=None, first_cycles=(0, 0, 0, 0)):
    """groups: four lists of LaneCycle; slot 0 is the first strobe at or after first_cycles[g]"""
    settings = settings or Settings()
    map_slots = parse_map(entries)
    group_slots = [split_slots(cycles, first) for cycles, first in zip(groups, first_cycles)]
    slot_count = min(len(slots) for slots in group_slots)
    counters = Counter()
    grants = []
    for slot in range(slot_count):
        taken = 0
        for leaf, mask in map_slots[slot % len(map_slots)]:
            if mask == 0:
                continue
            if mask & taken:
                counters["MAP_ERRORS"] += 1
                continue
            taken |= mask

            subcarriers = [s for s in range(16) if (mask >> s) & 1]
            bursts = []
            for j, s in enumerate(subcarriers):
                record = group_slots[s // 4][slot][s % 4]
                bursts.append(delineate(record, s, settings, leaf, len(subcarriers), j))
            grant = Grant(len(grants), slot, leaf, subcarriers, "")
            grants.append(judge(grant, bursts, counters))
    return Result(grants, counters)


def compare(grants, observed):
    """observed: beats in the order they left; returns the mismatches, per leaf"""
    expected = defaultdict(list)
    for grant in grants:
        if grant.outcome in ("sent", "lost"):
            expected[grant.leaf].append(grant)
    received = defaultdict(list)
    for beat in observed:
        received[beat.leaf].append(beat)

    problems = []
    for leaf in sorted(set(expected) | set(received)):
        problem = compare_leaf(leaf, expected[leaf], received[leaf])
        if problem:
            problems.append(problem)
    return problems


def compare_leaf(leaf, grants, beats):
    position = 0
    for grant in grants:
        for beat in grant.leading:
            if position == len(beats) or beats[position] != beat:
                break
            position += 1
        for index, beat in enumerate(grant.beats):
            if position == len(beats):
                return f"leaf {leaf} grant {grant.number}: beat {index} missing"
            if beats[position] != beat:
                return f"leaf {leaf} grant {grant.number} beat {index}: expected {describe(beat)}, got {describe(beats[position])}"
            position += 1
    if position < len(beats):
        return f"leaf {leaf}: {len(beats) - position} beats beyond the expected ones"
    return None


def describe(beat):
    data = " ".join(f"{word:08x}" for word in beat.data)
    return f"last {beat.last} lanes {beat.lanes} data {data}"


def beat_words(beat):
    return [beat.leaf | beat.last << 5 | beat.lanes << 8] + list(beat.data)


def beat_from_words(words):
    return Beat(words[0] & 0x1F, (words[0] >> 5) & 1, (words[0] >> 8) & 0x1F, tuple(words[1:17]))
