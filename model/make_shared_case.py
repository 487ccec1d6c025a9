import random
import sys
from dataclasses import dataclass
from pathlib import Path

import ubd_model as model

SEED = 0x5542
MAGIC = 0x55424443
END = 0xFFFFFFFF
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# grant widths of each map slot, covering 1 to 16
WIDTHS = [[1] * 16, [3, 5, 8], [16], [7, 9], [11, 2, 2], [15, 1], [6, 10], [13, 3], [14, 2], [12, 4], [], []]
TRAILING = 2
SLOTS = 2 * len(WIDTHS) - TRAILING
GC_SYNC_SLOT_LENGTH = 64
LATEST_OFFSET = 192


@dataclass
class CaseSlot:
    length: int
    payloads: list
    offsets: list


@dataclass
class Case:
    entries: list
    slots: list


def granted(map_slot):
    return [grant for grant in map_slot if grant.mask]


def subcarriers_of(mask):
    return [s for s in range(16) if (mask >> s) & 1]


def pick_length(rng, width):
    choices = [1, 16, 17, 31, 32, 33, 48, 49, max(1, width - 1), width, width + 1]
    choices += [16 * rng.randint(1, 4) + rng.choice([-1, 0, 1]), rng.randint(1, 30 * width)]
    return rng.choice(choices)


def pick_offset(rng, room):
    offset = rng.choice([0, 1, 31, 32, 33, 63, 64, 95, 191, 192, rng.randint(0, room)])
    return offset if offset <= room else rng.randint(0, room)


def generate(seed):
    rng = random.Random(seed)

    # map
    map_slots = []
    for widths in WIDTHS:
        order = rng.sample(range(16), 16)
        grants = []
        for width in widths:
            chosen, order = order[:width], order[width:]
            grants.append(model.MapGrant(rng.randrange(32), sum(1 << s for s in chosen)))
        map_slots.append(grants)
    map_slots[4][2] = model.MapGrant(map_slots[4][1].leaf, map_slots[4][2].mask)
    for number in range(SLOTS, SLOTS + TRAILING):
        assert not granted(map_slots[number % len(map_slots)])

    # slots
    slots = []
    for number in range(SLOTS):
        index = number % len(map_slots)
        grants = granted(map_slots[index])
        lengths = [pick_length(rng, len(subcarriers_of(grant.mask))) for grant in grants]
        if number == 2:
            lengths[0] = 2047
        longest = max([-(-length // len(subcarriers_of(grant.mask))) for grant, length in zip(grants, lengths)], default=0)
        if not grants:
            slot_length = GC_SYNC_SLOT_LENGTH if index == len(map_slots) - 1 else rng.randint(24, 32)
        else:
            slot_length = max(24, longest + 9 + rng.randint(0, 3))

        offsets = [0] * 16
        for grant, length in zip(grants, lengths):
            members = subcarriers_of(grant.mask)
            for j, s in enumerate(members):
                share_words = len(range(j, length, len(members)))
                room = min(LATEST_OFFSET, 32 * slot_length - 96 - 32 * share_words)
                offsets[s] = pick_offset(rng, room)
        payloads = [[rng.getrandbits(32) for _ in range(length)] for length in lengths]
        slots.append(CaseSlot(slot_length, payloads, offsets))
    return Case(model.map_entries(map_slots), slots)


def case_words(case):
    words = [MAGIC, len(case.entries), *case.entries, len(case.slots)]
    for slot in case.slots:
        words += [slot.length, len(slot.payloads)]
        for payload in slot.payloads:
            words += [len(payload), *payload]
        words += slot.offsets
    return words


def read_case(words):
    words = iter(words)
    if next(words) != MAGIC:
        raise ValueError("shared case does not start with the magic word")
    entries = [next(words) for _ in range(next(words))]
    map_slots = model.parse_map(entries)
    slots = []
    for number in range(next(words)):
        length = next(words)
        count = next(words)
        if count != len(granted(map_slots[number % len(map_slots)])):
            raise ValueError(f"slot {number} has {count} grants, the map has another number")
        payloads = [[next(words) for _ in range(next(words))] for _ in range(count)]
        slots.append(CaseSlot(length, payloads, [next(words) for _ in range(16)]))
    return Case(entries, slots)


def case_lanes(case, trailing=TRAILING):
    map_slots = model.parse_map(case.entries)
    slots = []
    for number, slot in enumerate(case.slots):
        streams = {}
        for grant, payload in zip(granted(map_slots[number % len(map_slots)]), slot.payloads):
            members = subcarriers_of(grant.mask)
            for j, s in enumerate(members):
                streams[s] = model.burst_stream(grant.leaf, payload, len(members), j, slot.offsets[s], slot.length)
        slots.append((slot.length, streams))
    slots += [(case.slots[-1].length, {})] * trailing
    return model.lanes_from_slots(slots)


def expected_words(grants):
    words = []
    for grant in grants:
        if grant.outcome != "sent":
            raise ValueError(f"grant {grant.number} of slot {grant.slot} is {grant.outcome}")
        for beat in grant.beats:
            words += model.beat_words(beat)
    return words + [END]


def build(seed=SEED):
    words = case_words(generate(seed))
    case = read_case(words)
    groups = case_lanes(case)

    # the expected beats must not depend on SYNC_OFFSETS or on where the search parity starts
    outputs = []
    for offsets in (32, 16):
        for per_slot in (False, True):
            settings = model.Settings(sync_offsets=offsets, parity_per_slot=per_slot)
            result = model.run(groups, case.entries, settings)
            if set(result.counters) - {"GRANTS"}:
                raise ValueError(f"shared case raises error counters {dict(result.counters)}")
            outputs.append(expected_words(result.grants))
    if any(output != outputs[0] for output in outputs):
        raise ValueError("shared case beats differ between search settings")
    return words, outputs[0]


def hex_text(words):
    return "".join(f"{word:08x}\n" for word in words)


def main():
    words, expected = build()
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "shared_case.hex").write_text(hex_text(words))
    (CASES / "shared_expected.hex").write_text(hex_text(expected))
    beats = (len(expected) - 1) // 17
    print(f"shared_case.hex: {len(words)} words, {SLOTS} slots; shared_expected.hex: {beats} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
