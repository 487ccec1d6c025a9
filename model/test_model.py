import random
import unittest

import make_shared_case
import ubd_model as model
from ubd_model import Beat, MapGrant, Settings


def mask(members):
    return sum(1 << s for s in members)


def payload_of(length, base=0x1000):
    return [base + w for w in range(length)]


def slot_streams(length, grants, offsets=None, change=None):
    streams = {}
    for leaf, members, payload in grants:
        for j, s in enumerate(members):
            fields = model.burst_fields(leaf, len(payload), model.share(payload, len(members), j))
            if change and s in change:
                fields = change[s](fields)
            offset = (offsets or {}).get(s, 0)
            streams[s] = model.place_fields(fields, offset, length, clip=True)
    return length, streams


def run_slots(slots, map_slots, **settings):
    groups = model.lanes_from_slots(slots + [(24, {})])
    return model.run(groups, model.map_entries(map_slots + [[]]), Settings(**settings))


def sent_beats(result):
    return [beat for grant in result.grants if grant.outcome == "sent" for beat in grant.beats]


def full_beat(leaf, words, last):
    return Beat(leaf, int(last), 16, tuple(words))


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(model.crc8(int.from_bytes(b"123456789", "big"), 72), 0xF4)

    def test_header(self):
        self.assertEqual(model.header_word(0, 0), 0)
        header = model.header_word(19, 1234)
        self.assertEqual(header >> 8, 19 << 19 | 1234 << 8)
        self.assertEqual(header & 0xFF, model.crc8(header >> 8))


class Beats(unittest.TestCase):
    def test_single_subcarrier_partial_beat(self):
        payload = payload_of(5)
        result = run_slots([slot_streams(24, [(3, [7], payload)])], [[MapGrant(3, mask([7]))]])
        expected = Beat(3, 1, 5, tuple([0] * 11 + payload))
        self.assertEqual(sent_beats(result), [expected])
        self.assertEqual(result.counters, {"GRANTS": 1})

    def test_three_subcarriers_rotate(self):
        members = [1, 6, 11]
        payload = payload_of(37)
        result = run_slots([slot_streams(24, [(9, members, payload)], {1: 5, 6: 40, 11: 191})], [[MapGrant(9, mask(members))]])
        expected = [
            Beat(9, 0, 5, tuple([0] * 11 + payload[0:5])),
            full_beat(9, payload[5:21], False),
            full_beat(9, payload[21:37], True),
        ]
        self.assertEqual(sent_beats(result), expected)

    def test_subcarriers_without_payload(self):
        members = [0, 4, 8, 12]
        result = run_slots([slot_streams(24, [(2, members, [0xA, 0xB])])], [[MapGrant(2, mask(members))]])
        self.assertEqual(sent_beats(result), [Beat(2, 1, 2, tuple([0] * 14 + [0xA, 0xB]))])

    def test_full_beats_only(self):
        members = list(range(16))
        payload = payload_of(64)
        result = run_slots([slot_streams(24, [(31, members, payload)])], [[MapGrant(31, mask(members))]])
        expected = [full_beat(31, payload[16 * b:16 * b + 16], b == 3) for b in range(4)]
        self.assertEqual(sent_beats(result), expected)


class Search(unittest.TestCase):
    def test_every_offset(self):
        payload = payload_of(20)
        map_slots = [[MapGrant(4, mask([2, 13]))]]
        reference = None
        for offsets in (32, 16):
            for per_slot in (False, True):
                for offset in range(0, 97):
                    slot = slot_streams(24, [(4, [2, 13], payload)], {2: offset, 13: 96 - offset})
                    result = run_slots([slot], map_slots, sync_offsets=offsets, parity_per_slot=per_slot)
                    beats = sent_beats(result)
                    reference = reference or beats
                    self.assertEqual(beats, reference, f"offset {offset} at {offsets} offsets")

    def test_sync_word_equal_to_its_rotation(self):
        # 0x12341234 matches again 16 bits after the start of each copy; the first copy is taken
        word = 0x12341234
        payload = payload_of(20)
        members = [2, 13]
        copies = {s: lambda fields: [word, word] + fields[2:] for s in members}
        map_slots = [[MapGrant(4, mask(members))]]
        expected = model.grant_beats(4, payload)
        for offsets in (32, 16):
            for per_slot in (False, True):
                for offset in range(0, 97):
                    slot = slot_streams(24, [(4, members, payload)], {2: offset, 13: 96 - offset}, copies)
                    result = run_slots([slot], map_slots, sync_word=word, sync_offsets=offsets, parity_per_slot=per_slot)
                    self.assertEqual(sent_beats(result), expected, f"offset {offset} at {offsets} offsets")
                    self.assertEqual(result.counters, {"GRANTS": 1}, f"offset {offset} at {offsets} offsets")

    def test_single_copy_missed_with_sixteen_offsets(self):
        # a copy ending in word 2 at shift 24 is compared only by odd words
        drop_copy = {5: lambda fields: fields[1:]}
        slot = slot_streams(24, [(6, [5], payload_of(3))], {5: 40}, drop_copy)
        found = run_slots([slot], [[MapGrant(6, mask([5]))]], sync_offsets=32)
        missed = run_slots([slot], [[MapGrant(6, mask([5]))]], sync_offsets=16, parity_per_slot=True)
        self.assertEqual(len(sent_beats(found)), 1)
        self.assertEqual(sent_beats(missed), [])
        self.assertEqual(missed.counters["SYNC_ERRORS"], 1)

    def test_sync_limit(self):
        slot = slot_streams(32, [(6, [0], payload_of(3))], {0: 256})
        late = run_slots([slot], [[MapGrant(6, 1)]])
        allowed = run_slots([slot], [[MapGrant(6, 1)]], sync_limit=9)
        self.assertEqual(late.counters, {"SYNC_ERRORS": 1})
        self.assertEqual(len(sent_beats(allowed)), 1)

    def test_invalid_cycles_are_skipped(self):
        members = [3, 8]
        slot = slot_streams(30, [(12, members, payload_of(33))], {3: 17, 8: 70})
        plain = model.lanes_from_slots([slot, (24, {})])
        rng = random.Random(5)
        gapped = []
        for cycles in plain:
            stream = []
            for cycle in cycles:
                if not cycle.slot and rng.random() < 0.3:
                    stream.append(model.LaneCycle((rng.getrandbits(32),) * 4, 0, False))
                stream.append(cycle)
            gapped.append(stream)
        entries = model.map_entries([[MapGrant(12, mask(members))], []])
        self.assertEqual(sent_beats(model.run(gapped, entries)), sent_beats(model.run(plain, entries)))
        self.assertEqual(len(sent_beats(model.run(gapped, entries))), 3)


class Headers(unittest.TestCase):
    members = [0, 5, 10, 15]

    def run_wide(self, change, offsets=None):
        slot = slot_streams(24, [(17, self.members, payload_of(40))], offsets, change)
        return run_slots([slot], [[MapGrant(17, mask(self.members))]])

    def test_clean(self):
        result = self.run_wide({})
        self.assertEqual(len(sent_beats(result)), 3)

    def test_crc_error(self):
        result = self.run_wide({10: lambda fields: fields[:2] + [fields[2] ^ 0x100] + fields[3:]})
        self.assertEqual(sent_beats(result), [])
        self.assertEqual(result.counters, {"CRC_ERRORS": 1})

    def test_zero_length(self):
        header = model.header_word(17, 0)
        result = self.run_wide({5: lambda fields: fields[:2] + [header] + fields[3:]})
        self.assertEqual(result.counters, {"CRC_ERRORS": 1})

    def test_wrong_leaf(self):
        header = model.header_word(18, 40)
        result = self.run_wide({15: lambda fields: fields[:2] + [header] + fields[3:]})
        self.assertEqual(sent_beats(result), [])
        self.assertEqual(result.counters, {"LEAF_ERRORS": 1})

    def test_length_mismatch_counts_the_later_header(self):
        header = model.header_word(17, 41)
        result = self.run_wide({0: lambda fields: fields[:2] + [header] + fields[3:]}, {0: 100})
        self.assertEqual(sent_beats(result), [])
        self.assertEqual(result.counters, {"LENGTH_ERRORS": 1})

    def test_missing_sync_field(self):
        result = self.run_wide({5: lambda fields: [0, 0] + fields[2:]})
        self.assertEqual(sent_beats(result), [])
        self.assertEqual(result.counters, {"SYNC_ERRORS": 1})


class Losses(unittest.TestCase):
    def test_burst_overrunning_its_slot(self):
        members = [1, 2]
        payload = payload_of(60)
        slot = slot_streams(24, [(8, members, payload)], {2: 160})
        result = run_slots([slot], [[MapGrant(8, mask(members))]])
        grant = result.grants[0]
        abort = Beat(8, 1, 0, (0,) * 16)
        self.assertEqual(grant.outcome, "lost")
        self.assertEqual(grant.beats, [abort])
        self.assertEqual(result.counters, {"LOSS_ERRORS": 1, "GRANTS": 1})

        complete = model.grant_beats(8, payload)
        self.assertEqual(grant.leading, complete[:2])
        self.assertEqual(model.compare(result.grants, [abort]), [])
        self.assertEqual(model.compare(result.grants, complete[:2] + [abort]), [])
        self.assertNotEqual(model.compare(result.grants, complete[:2]), [])

    def test_input_ending_inside_a_burst(self):
        slot = slot_streams(24, [(8, [1], payload_of(60))])
        groups = model.lanes_from_slots([slot])
        with self.assertRaises(ValueError):
            model.run(groups, model.map_entries([[MapGrant(8, 2)]]))


class GrantMap(unittest.TestCase):
    def test_overlapping_mask_is_dropped(self):
        grants = [(1, [0, 1], payload_of(4)), (2, [2], payload_of(3, 0x2000))]
        map_slot = [MapGrant(1, mask([0, 1])), MapGrant(3, mask([1, 4])), MapGrant(2, mask([2]))]
        result = run_slots([slot_streams(24, grants)], [map_slot])
        self.assertEqual([grant.leaf for grant in result.grants], [1, 2])
        self.assertEqual(result.counters, {"MAP_ERRORS": 1, "GRANTS": 2})

    def test_walk_wraps(self):
        map_slots = [[MapGrant(1, mask([0]))], [MapGrant(2, mask([9]))]]
        slots = [slot_streams(24, [(1 + n % 2, [9 * (n % 2)], payload_of(n + 1))]) for n in range(4)]
        groups = model.lanes_from_slots(slots)
        result = model.run(groups, model.map_entries(map_slots))
        self.assertEqual([(grant.slot, grant.leaf, grant.length) for grant in result.grants], [(0, 1, 1), (1, 2, 2), (2, 1, 3), (3, 2, 4)])

    def test_slot_zero_after_gc_sync(self):
        early = slot_streams(24, [(5, [0], payload_of(2, 0x9000))])
        later = slot_streams(24, [(5, [0], payload_of(2))])
        groups = model.lanes_from_slots([early, later, (24, {})])
        result = model.run(groups, model.map_entries([[MapGrant(5, 1)], []]), first_cycles=(10, 10, 10, 10))
        self.assertEqual(sent_beats(result), [Beat(5, 1, 2, tuple([0] * 14 + [0x1000, 0x1001]))])

    def test_end_of_map_needs_end_of_slot(self):
        with self.assertRaises(ValueError):
            model.parse_map([model.map_entry(0, 1, end_of_slot=False, end_of_map=True)])


class Compare(unittest.TestCase):
    def setUp(self):
        grants = [(4, [0, 1], payload_of(40)), (6, [2, 3, 4], payload_of(20, 0x3000))]
        self.result = run_slots([slot_streams(24, grants)], [[MapGrant(4, mask([0, 1])), MapGrant(6, mask([2, 3, 4]))]])
        self.leaf4, self.leaf6 = [grant.beats for grant in self.result.grants]

    def test_interleaved_leaves_match(self):
        observed = [self.leaf6[0], self.leaf4[0], self.leaf4[1], self.leaf6[1], self.leaf4[2]]
        self.assertEqual(model.compare(self.result.grants, observed), [])

    def test_wrong_value_is_detected(self):
        wrong = self.leaf4[1]._replace(data=(self.leaf4[1].data[0] ^ 1,) + self.leaf4[1].data[1:])
        observed = [self.leaf4[0], wrong, self.leaf4[2]] + self.leaf6
        problems = model.compare(self.result.grants, observed)
        self.assertEqual(len(problems), 1)
        self.assertIn("leaf 4 grant 0 beat 1", problems[0])

    def test_order_within_leaf_is_checked(self):
        observed = [self.leaf4[1], self.leaf4[0], self.leaf4[2]] + self.leaf6
        self.assertNotEqual(model.compare(self.result.grants, observed), [])

    def test_missing_and_extra_beats(self):
        self.assertNotEqual(model.compare(self.result.grants, self.leaf4 + self.leaf6[:1]), [])
        self.assertNotEqual(model.compare(self.result.grants, self.leaf4 + self.leaf6 + self.leaf6[-1:]), [])


class SharedCase(unittest.TestCase):
    def test_files_are_current(self):
        words, expected = make_shared_case.build()
        for name, content in (("shared_case.hex", words), ("shared_expected.hex", expected)):
            text = (make_shared_case.CASES / name).read_text()
            self.assertEqual(text, make_shared_case.hex_text(content), f"{name} is out of date")

    def test_expected_file_reads_back(self):
        words = [int(line, 16) for line in (make_shared_case.CASES / "shared_expected.hex").read_text().split()]
        self.assertEqual(words[-1], make_shared_case.END)
        beats = [model.beat_from_words(words[i:i + 17]) for i in range(0, len(words) - 1, 17)]
        self.assertEqual((len(words) - 1) % 17, 0)
        self.assertTrue(all(beat.lanes for beat in beats))
        map_slots = model.parse_map(make_shared_case.read_case(make_shared_case.build()[0]).entries)
        grants = sum(len(make_shared_case.granted(map_slots[n % len(map_slots)])) for n in range(make_shared_case.SLOTS))
        self.assertEqual(sum(beat.last for beat in beats), grants)


if __name__ == "__main__":
    unittest.main()
