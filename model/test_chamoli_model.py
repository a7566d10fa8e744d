"""Tests of the CHAMOLI-PMU reference model."""

import random
import unittest

import chamoli_model as model
from chamoli_model import AND, AND_NOT, OR, Beat, ChamoliPmu, Entry


# Helpers

def random_list(rng, length, space, scores="random"):
    docs = sorted(rng.sample(range(space), length))
    if scores == "high":
        return [Entry(doc, rng.randrange(0xFF00, 0x10000), rng.randrange(0xFF00, 0x10000)) for doc in docs]
    return [Entry(doc, rng.randrange(0x10000), rng.randrange(0x10000)) for doc in docs]


def brute_force(op, list_a, list_b):
    by_doc_a = {entry.doc: entry for entry in list_a}
    by_doc_b = {entry.doc: entry for entry in list_b}
    if op == AND:
        docs = by_doc_a.keys() & by_doc_b.keys()
    elif op == OR:
        docs = by_doc_a.keys() | by_doc_b.keys()
    else:
        docs = by_doc_a.keys() - by_doc_b.keys()

    results = []
    for doc in sorted(docs):
        if doc in by_doc_a and doc in by_doc_b and op != AND_NOT:
            entry_a = by_doc_a[doc]
            entry_b = by_doc_b[doc]
            results.append(Entry(doc, min(entry_a.tf + entry_b.tf, 0xFFFF),
                                 min(entry_a.impact + entry_b.impact, 0xFFFF)))
        else:
            results.append(by_doc_a.get(doc) or by_doc_b[doc])
    return results


def drive(pmu, beats_a, beats_b, rng=None):
    """Offer both streams, a beat a cycle while tready allows, with random gaps if rng is given."""
    streams = {"a": beats_a, "b": beats_b}
    position = {"a": 0, "b": 0}
    while True:
        waiting = [port for port in model.PORTS if position[port] < len(streams[port]) and pmu.ready(port)]
        if not waiting:
            return position
        offered = {port: streams[port][position[port]] for port in waiting
                   if rng is None or rng.random() < 0.7}
        if offered:
            pmu.cycle(**offered)
        for port in offered:
            position[port] += 1


def run_tile(pmu, op, list_a, list_b, rng=None):
    pmu.push(op, len(list_a), len(list_b))
    drive(pmu, model.list_stream(list_a), model.list_stream(list_b), rng)
    return pmu.pop_packet()


def full_tile(rng, space):
    return (random_list(rng, model.MAX_LENGTH, space), random_list(rng, model.MAX_LENGTH, space))


def tile_result(op, list_a, list_b):
    return model.merge_tile(op, model.skip_table(list_a), list_a, model.skip_table(list_b), list_b)


def lopsided_tile():
    """Two full lists where A is denser in the first and third quarters of the doc-ID range.

    A skip entries 18, 30 and 48 become the boundaries, and lane 1 takes 384
    postings of A and 607 of B, one short of the lane limit.
    """
    regions_a = [(0, 576), (576, 960), (960, 1536), (1536, 1920)]
    regions_b = [(0, 353), (353, 960), (960, 1344), (1344, 1920)]
    list_a = []
    list_b = []
    for region, ((first_a, end_a), (first_b, end_b)) in enumerate(zip(regions_a, regions_b)):
        base = region * 1_000_000
        list_a += [Entry(base + 2 * offset, 1, 1) for offset in range(end_a - first_a)]
        list_b += [Entry(base + 2 * offset + 1, 1, 1) for offset in range(end_b - first_b)]
    return list_a, list_b


def even_tile():
    list_a = [Entry(2 * index, 1, 1) for index in range(model.MAX_LENGTH)]
    list_b = [Entry(2 * index + 1, 1, 1) for index in range(model.MAX_LENGTH)]
    return list_a, list_b


def replace_beat(beats, index, **changes):
    fields = {"data": beats[index].data, "keep": beats[index].keep,
              "user": beats[index].user, "last": beats[index].last}
    fields.update(changes)
    return beats[:index] + [Beat(**fields)] + beats[index + 1:]


# Entries and streams

class TestPacking(unittest.TestCase):

    def test_entry_fields(self):
        entry = Entry(0x89ABCDEF, 0x1234, 0xFEDC)
        self.assertEqual(entry.pack(), 0xFEDC_1234_89ABCDEF)
        self.assertEqual(Entry.unpack(entry.pack()), entry)

    def test_beat_slots_and_keep(self):
        words = [Entry(index + 1, index, index).pack() for index in range(3)]
        beat = model.make_beat(words, user=1)
        self.assertEqual(beat.keep, 0x00FFFFFF)
        self.assertEqual(model.beat_words(beat), words)
        self.assertEqual(beat.data >> 128 & model.ENTRY_MASK, words[2])

    def test_input_reads_only_first_keep_bit(self):
        beat = Beat(data=Entry(7).pack(), keep=0x01)
        self.assertEqual(model.present_slots(beat), [0])
        self.assertEqual(model.present_slots(Beat(keep=0xFE)), [])

    def test_skip_entry_format(self):
        postings = [Entry(10 * index + 3, 5, 6) for index in range(70)]
        beats = model.list_stream(postings)
        self.assertEqual(beats[0].user, 1)
        words = model.beat_words(beats[0])
        self.assertEqual(words, [3 | 0 << 32, 323 | 32 << 32, 643 | 64 << 32])
        self.assertTrue(all(word >> 48 == 0 for word in words))


class TestListStream(unittest.TestCase):

    def test_round_trip_at_every_short_length(self):
        rng = random.Random(1)
        for length in (1, 2, 3, 4, 5, 31, 32, 33, 127, 128, 129, 1919, 1920):
            postings = random_list(rng, length, 1 << 32)
            beats = model.list_stream(postings)
            skip_beats = -(-model.skip_count(length) // 4)
            self.assertEqual(len(beats), skip_beats + -(-length // 4))
            self.assertEqual([beat.user for beat in beats], [1] * skip_beats + [0] * (len(beats) - skip_beats))
            self.assertEqual([beat.last for beat in beats], [0] * (len(beats) - 1) + [1])
            skip_docs, parsed = model.parse_list_stream(beats, length)
            self.assertEqual(parsed, postings)
            self.assertEqual(skip_docs, model.skip_table(postings))

    def test_full_list_beat_counts(self):
        beats = model.list_stream(random_list(random.Random(2), 1920, 1 << 32))
        self.assertEqual(sum(beat.user for beat in beats), 15)
        self.assertEqual(sum(1 - beat.user for beat in beats), 480)

    def test_empty_list(self):
        beats = model.list_stream([])
        self.assertEqual(beats, [Beat(data=0, keep=0, user=0, last=1)])
        self.assertEqual(model.parse_list_stream(beats, 0), ([], []))

    def test_parse_rejects_trailing_beats(self):
        beats = model.list_stream([Entry(1)])
        with self.assertRaises(ValueError):
            model.parse_list_stream(beats + beats, 1)


# Framing

class TestFraming(unittest.TestCase):

    def setUp(self):
        rng = random.Random(3)
        self.postings = random_list(rng, 230, 1 << 32)
        # 8 skip entries in 2 beats, then 57 full posting beats and one of 2
        self.beats = model.list_stream(self.postings)
        self.assertEqual(len(self.beats), 2 + 58)

    def assert_error(self, beats, length, kind, beat_index):
        result = model.check_list(beats, length)
        self.assertEqual((result.error, result.error_beat), (kind, beat_index))

    def test_good_list_passes(self):
        result = model.check_list(self.beats, 230)
        self.assertIsNone(result.error)
        self.assertTrue(result.ended)

    def test_skip_beat_among_postings(self):
        beats = self.beats[:10] + [self.beats[0]] + self.beats[10:]
        self.assert_error(beats, 230, model.SKIP_BEAT_LATE, 10)

    def test_skip_beat_after_skip_section(self):
        extra = model.make_beat([model.pack_skip_entry(0, 0)], user=1)
        beats = self.beats[:2] + [extra] + self.beats[2:]
        self.assert_error(beats, 230, model.SKIP_BEAT_LATE, 2)

    def test_posting_beat_while_skip_due(self):
        self.assert_error(self.beats[1:], 230, model.POSTING_BEAT_EARLY, 1)
        self.assert_error(self.beats[2:], 230, model.POSTING_BEAT_EARLY, 0)
        self.assert_error(model.list_stream([]), 230, model.POSTING_BEAT_EARLY, 0)

    def test_too_many_skip_entries(self):
        self.assert_error(self.beats, 200, model.SKIP_COUNT, 1)
        self.assert_error(self.beats, 96, model.SKIP_COUNT, 0)
        self.assert_error(self.beats, 100, model.SKIP_BEAT_LATE, 1)

    def test_too_few_skip_entries(self):
        self.assert_error(self.beats, 260, model.POSTING_BEAT_EARLY, 2)

    def test_early_tlast(self):
        beats = replace_beat(self.beats, 30, last=1)
        self.assert_error(beats, 230, model.TLAST_EARLY, 30)
        beats = replace_beat(self.beats, 0, last=1)
        self.assert_error(beats, 230, model.TLAST_EARLY, 0)
        self.assert_error(self.beats, 231, model.TLAST_EARLY, 59)

    def test_missing_tlast(self):
        beats = replace_beat(self.beats, 59, last=0)
        self.assert_error(beats + self.beats, 230, model.TLAST_MISSING, 59)
        self.assert_error(self.beats, 228, model.TLAST_MISSING, 58)

    def test_posting_count_past_length(self):
        self.assert_error(self.beats, 229, model.POSTING_COUNT, 59)

    def test_short_beat_inside_section(self):
        beats = replace_beat(self.beats, 20, keep=0x00FFFFFF)
        self.assert_error(beats, 230, model.PARTIAL_BEAT, 20)
        beats = replace_beat(self.beats, 0, keep=0x0000FFFF)
        self.assert_error(beats, 230, model.PARTIAL_BEAT, 0)
        beats = replace_beat(self.beats, 20, keep=0)
        self.assert_error(beats, 230, model.PARTIAL_BEAT, 20)

    def test_keep_with_a_gap(self):
        beats = replace_beat(self.beats, 59, keep=0x00FF00FF)
        self.assert_error(beats, 230, model.PARTIAL_BEAT, 59)
        beats = replace_beat(self.beats, 1, keep=0xFFFF0000)
        self.assert_error(beats, 230, model.PARTIAL_BEAT, 1)

    def test_empty_list_beat(self):
        empty = model.list_stream([])
        self.assert_error(empty, 0, None, None)
        self.assert_error(replace_beat(empty, 0, last=0), 0, model.EMPTY_BEAT, 0)
        self.assert_error(replace_beat(empty, 0, user=1), 0, model.EMPTY_BEAT, 0)
        self.assert_error(replace_beat(empty, 0, keep=0xFF), 0, model.EMPTY_BEAT, 0)
        self.assert_error(self.beats, 0, model.EMPTY_BEAT, 0)

    def test_every_kind_is_reachable(self):
        found = set()
        rng = random.Random(4)
        for _ in range(3000):
            length = rng.choice((0, 1, 5, 33, 130))
            beats = model.list_stream(random_list(rng, rng.choice((0, 1, 5, 33, 130)), 1 << 20))
            index = rng.randrange(len(beats))
            beats = replace_beat(beats, index, user=rng.randrange(2), last=rng.randrange(2),
                                 keep=rng.choice((0, 0xFF, 0xFFFF, 0xFFFFFF, 0xFFFFFFFF, 0xFF00FF)))
            found.add(model.check_list(beats, length).error)
        self.assertEqual(found - {None}, set(model.FRAMING_ERRORS))


# Splitter

class TestSplitter(unittest.TestCase):

    def brute_boundaries(self, skip_a, skip_b):
        merged = sorted(skip_a + skip_b)
        count = len(merged)
        return [merged[(k * count + 2) // 4] if (k * count + 2) // 4 < count else model.BEYOND
                for k in (1, 2, 3)]

    def test_ranks(self):
        self.assertEqual(model.boundary_ranks(120), [30, 60, 90])
        self.assertEqual(model.boundary_ranks(2), [1, 1, 2])
        self.assertEqual(model.boundary_ranks(6), [2, 3, 5])

    def test_every_small_count(self):
        rng = random.Random(5)
        for count in range(9):
            for count_a in range(count + 1):
                for space in (4, 16, 1 << 32):
                    for _ in range(40):
                        skip_a = sorted(rng.sample(range(space), min(count_a, space)))
                        skip_b = sorted(rng.sample(range(space), min(count - count_a, space)))
                        self.assertEqual(model.split_boundaries(skip_a, skip_b),
                                         self.brute_boundaries(skip_a, skip_b), (skip_a, skip_b))

    def test_random_tables(self):
        rng = random.Random(6)
        for _ in range(600):
            space = rng.choice((100, 2000, 1 << 32))
            skip_a = sorted(rng.sample(range(space), rng.randint(0, 60)))
            skip_b = sorted(rng.sample(range(space), rng.randint(0, 60)))
            self.assertEqual(model.split_boundaries(skip_a, skip_b), self.brute_boundaries(skip_a, skip_b))
            for rank in range(len(skip_a) + len(skip_b)):
                self.assertEqual(model.rank_value(skip_a, skip_b, rank), sorted(skip_a + skip_b)[rank])

    def test_boundaries_beyond_short_tables(self):
        self.assertEqual(model.split_boundaries([], []), [model.BEYOND] * 3)
        self.assertEqual(model.split_boundaries([9], []), [9, model.BEYOND, model.BEYOND])
        self.assertEqual(model.split_boundaries([5], [9]), [9, 9, model.BEYOND])
        self.assertEqual(model.split_boundaries([5, 7], [9]), [7, 9, 9])

    def test_lane_counts_boundaries_at_or_below(self):
        boundaries = [10, 10, 20]
        self.assertEqual([model.lane_of(doc, boundaries) for doc in (0, 9, 10, 19, 20, 0xFFFFFFFF)],
                         [0, 0, 2, 2, 3, 3])
        self.assertEqual(model.lane_of(0xFFFFFFFF, [model.BEYOND] * 3), 0)


# Merge and lanes

class TestMerge(unittest.TestCase):

    def test_random_lists_against_sets(self):
        rng = random.Random(7)
        for _ in range(300):
            space = rng.choice((50, 3000, 1 << 32))
            list_a = random_list(rng, rng.randint(0, min(space, 1920)), space)
            list_b = random_list(rng, rng.randint(0, min(space, 1920)), space)
            for op in (AND, OR, AND_NOT):
                self.assertEqual(model.merge_entries(op, list_a, list_b), brute_force(op, list_a, list_b))
                self.assertEqual(tile_result(op, list_a, list_b).entries, brute_force(op, list_a, list_b))

    def test_saturating_sums(self):
        list_a = [Entry(1, 0xFFFF, 0x8000), Entry(2, 0x7FFF, 0x1234), Entry(3, 0, 0xFFFF)]
        list_b = [Entry(1, 1, 0x8000), Entry(2, 0x8000, 0x0001), Entry(3, 0xFFFF, 0xFFFF)]
        expected = [Entry(1, 0xFFFF, 0xFFFF), Entry(2, 0xFFFF, 0x1235), Entry(3, 0xFFFF, 0xFFFF)]
        self.assertEqual(model.merge_entries(AND, list_a, list_b), expected)
        self.assertEqual(model.merge_entries(OR, list_a, list_b), expected)
        self.assertEqual(model.merge_entries(AND_NOT, list_a, list_b), [])

    def test_saturation_on_random_high_scores(self):
        rng = random.Random(8)
        list_a = random_list(rng, 600, 1000, scores="high")
        list_b = random_list(rng, 600, 1000, scores="high")
        result = tile_result(OR, list_a, list_b).entries
        self.assertEqual(result, brute_force(OR, list_a, list_b))
        self.assertTrue(any(entry.tf == 0xFFFF for entry in result))

    def test_one_sided_entries_unchanged(self):
        list_a = [Entry(1, 2, 3), Entry(5, 6, 7)]
        list_b = [Entry(4, 8, 9)]
        self.assertEqual(model.merge_entries(OR, list_a, list_b), [Entry(1, 2, 3), Entry(4, 8, 9), Entry(5, 6, 7)])
        self.assertEqual(model.merge_entries(AND_NOT, list_a, list_b), list_a)

    def test_reserved_operator(self):
        with self.assertRaises(ValueError):
            model.merge_entries(3, [], [])


class TestLanes(unittest.TestCase):

    def check_tile(self, list_a, list_b):
        result = tile_result(OR, list_a, list_b)
        self.assertEqual(sum(result.lane_sizes), len(list_a) + len(list_b))
        self.assertLessEqual(max(result.lane_sizes), model.LANE_LIMIT)
        self.assertFalse(result.overflow)
        for lane in result.lanes:
            self.assertLessEqual(lane.words_a + lane.words_b, 249)
            self.assertLessEqual(lane.result_rows, 248)
        return result

    def test_random_full_tiles_stay_within_limit(self):
        rng = random.Random(9)
        for space in (1 << 32, 4000, 2100):
            for _ in range(25):
                self.check_tile(*full_tile(rng, space))

    def test_full_tiles_with_tied_skip_entries(self):
        rng = random.Random(10)
        list_a = random_list(rng, 1920, 1 << 32)
        self.assertEqual(self.check_tile(list_a, list_a).lane_sizes, [960, 960, 960, 960])
        for _ in range(25):
            # B repeats A's skip entries and fills its gaps with other doc IDs
            list_a = [Entry(2 * doc) for doc in sorted(rng.sample(range(5000), 1920))]
            list_b = sorted(set(list_a[::32]) | set(Entry(2 * doc + 1) for doc in rng.sample(range(5000), 1860)))
            list_b = list_b[:1920]
            self.check_tile(list_a, list_b)

    def test_lopsided_tile(self):
        list_a, list_b = lopsided_tile()
        result = self.check_tile(list_a, list_b)
        self.assertEqual(result.boundaries, [list_a[576].doc, list_a[960].doc, list_a[1536].doc])
        self.assertEqual([(len(lane.entries_a), len(lane.entries_b)) for lane in result.lanes],
                         [(576, 353), (384, 607), (576, 384), (384, 576)])
        self.assertEqual(result.lanes[1].words_a, 96)
        self.assertEqual(result.lanes[1].words_b, 152)

    def test_planned_cycles_lopsided_against_even(self):
        even = tile_result(AND, *even_tile()).lane_sizes
        lopsided = tile_result(AND, *lopsided_tile()).lane_sizes
        self.assertEqual(even, [960] * 4)
        self.assertEqual(model.planned_tile_cycles(even, 2), 960 // 2 + 20)
        self.assertEqual(model.planned_tile_cycles(lopsided, 2), 516)
        for width in (1, 2, 3, 4):
            self.assertLessEqual(model.planned_tile_cycles(lopsided, width), -(-992 // width) + 20)
        self.assertGreater(model.planned_tile_cycles(lopsided, 1), 1000)
        with self.assertRaises(ValueError):
            model.planned_tile_cycles(even, 5)

    def test_list_store_striping(self):
        self.assertEqual(model.list_store_slots(5, "a"), [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1)])
        self.assertEqual(model.list_store_slots(5, "b"), [(2, 63), (3, 63), (0, 63), (1, 63), (2, 62)])
        self.assertFalse(model.list_store_overflow(130, 126))
        self.assertFalse(model.list_store_overflow(2, 254))
        self.assertTrue(model.list_store_overflow(131, 125))
        self.assertTrue(model.list_store_overflow(129, 127))
        self.assertTrue(model.list_store_overflow(0, 257))

    def test_result_banks(self):
        self.assertEqual(model.result_bank_slots(7), [(0, 0), (1, 0), (0, 1), (1, 1)])
        self.assertEqual(model.result_bank_slots(992)[-1], (1, 247))

    def test_inconsistent_skip_table_overflows(self):
        rng = random.Random(11)
        list_a, list_b = full_tile(rng, 1 << 32)
        # Every skip entry far above the postings puts both lists into lane 0
        skip_high = [0xFFFFFF00 + index for index in range(60)]
        result = model.merge_tile(AND, skip_high, list_a, skip_high, list_b)
        self.assertEqual(result.lane_sizes, [3840, 0, 0, 0])
        self.assertTrue(result.overflow)
        self.assertFalse(result.specified)

    def test_inconsistent_skip_table_without_overflow_is_exact(self):
        rng = random.Random(12)
        list_a = random_list(rng, 300, 1 << 32)
        list_b = random_list(rng, 300, 1 << 32)
        skip = [0] * 10
        result = model.merge_tile(OR, skip, list_a, skip, list_b)
        self.assertTrue(result.specified)
        self.assertEqual(result.entries, brute_force(OR, list_a, list_b))


# Result packets

class TestResultPacket(unittest.TestCase):

    def test_empty_result(self):
        self.assertEqual(model.result_packet([]), [Beat(0, 0, 0, 1)])
        self.assertEqual(model.result_packet([], flagged=True), [Beat(0, 0, 1, 1)])
        self.assertEqual(model.parse_result_packet([Beat(0, 0, 0, 1)]), ([], False))

    def test_beats_of_four(self):
        entries = [Entry(doc, 1, 2) for doc in range(9)]
        beats = model.result_packet(entries, flagged=True)
        self.assertEqual([beat.keep for beat in beats], [0xFFFFFFFF, 0xFFFFFFFF, 0xFF])
        self.assertEqual([beat.last for beat in beats], [0, 0, 1])
        self.assertEqual([beat.user for beat in beats], [0, 0, 1])
        self.assertEqual(model.parse_result_packet(beats), (entries, True))

    def test_format_violations(self):
        beats = model.result_packet([Entry(doc) for doc in range(9)])
        bad_packets = [
            replace_beat(beats, 0, last=1),
            replace_beat(beats, 2, last=0),
            replace_beat(beats, 0, user=1),
            replace_beat(beats, 1, keep=0xFFFFFF),
            replace_beat(beats, 2, keep=0xFF00),
            replace_beat(beats, 2, keep=0x0F),
            beats[:2] + [Beat(0, 0, 0, 1)],
            [],
        ]
        for packet in bad_packets:
            with self.assertRaises(model.PacketFormatError):
                model.parse_result_packet(packet)


# Registers and tile queue

class TestRegisters(unittest.TestCase):

    def setUp(self):
        self.pmu = ChamoliPmu()

    def test_id_and_decode(self):
        self.assertEqual(self.pmu.read(0x00), 0x43504D55)
        self.assertEqual(self.pmu.read(0x03), 0x43504D55)
        for address in (0x28, 0x2C, 0x80, 0xFC):
            self.pmu.write(address, 0xFFFFFFFF)
            self.assertEqual(self.pmu.read(address), 0)
        self.assertEqual(self.pmu.read(model.REG_QUEUE_PUSH), 0)
        self.assertEqual(self.pmu.read(model.REG_CONTROL), 0)
        with self.assertRaises(ValueError):
            self.pmu.read(0x100)

    def test_staging_registers(self):
        self.pmu.write(model.REG_TILE_OP, 0xFFFFFFFE)
        self.pmu.write(model.REG_TILE_LEN_A + 1, 0xFFFFF780)
        self.pmu.write(model.REG_TILE_LEN_B, 1920)
        self.assertEqual(self.pmu.read(model.REG_TILE_OP), 2)
        self.assertEqual(self.pmu.read(model.REG_TILE_LEN_A), 0x780)
        self.assertEqual(self.pmu.read(model.REG_TILE_LEN_B), 1920)
        self.pmu.write(model.REG_QUEUE_LEVEL, 3)
        self.pmu.write(model.REG_TILE_COUNT, 3)
        self.pmu.write(model.REG_ID, 3)
        self.assertEqual(self.pmu.read(model.REG_QUEUE_LEVEL), 0)
        self.assertEqual(self.pmu.read(model.REG_TILE_COUNT), 0)
        self.assertEqual(self.pmu.read(model.REG_ID), model.ID_VALUE)

    def test_push_and_refusals(self):
        for level in range(1, 5):
            self.pmu.push(AND, 10, 20)
            self.assertEqual(self.pmu.read(model.REG_QUEUE_LEVEL), level)
        self.pmu.push(OR, 1, 1)
        self.assertEqual(self.pmu.read(model.REG_QUEUE_LEVEL), 4)
        self.assertEqual(self.pmu.read(model.REG_STATUS), model.PUSH_FULL)
        self.assertEqual(list(self.pmu.queue), [model.Descriptor(AND, 10, 20)] * 4)

        pmu = ChamoliPmu()
        for op, length_a, length_b in ((3, 1, 1), (AND, 1921, 0), (OR, 0, 2047)):
            pmu.push(op, length_a, length_b)
        self.assertEqual(pmu.read(model.REG_QUEUE_LEVEL), 0)
        self.assertEqual(pmu.read(model.REG_STATUS), model.BAD_DESC)
        pmu.push(AND_NOT, 1920, 0)
        self.assertEqual(pmu.read(model.REG_QUEUE_LEVEL), 1)

    def test_full_and_bad_push_sets_both(self):
        for _ in range(4):
            self.pmu.push(AND, 0, 0)
        self.pmu.push(3, 0, 0)
        self.assertEqual(self.pmu.read(model.REG_STATUS), model.PUSH_FULL | model.BAD_DESC)

    def test_push_refused_when_a_tile_starts_in_the_same_cycle(self):
        for _ in range(4):
            self.pmu.push(AND, 1, 1)
        first_beat = model.list_stream([Entry(5)])[0]
        self.pmu.cycle(a=first_beat, write=(model.REG_QUEUE_PUSH, 0))
        self.assertEqual(self.pmu.read(model.REG_QUEUE_LEVEL), 3)
        self.assertTrue(self.pmu.read(model.REG_STATUS) & model.PUSH_FULL)

    def test_write_one_to_clear(self):
        for _ in range(5):
            self.pmu.push(AND, 0, 0)
        self.pmu.push(3, 0, 0)
        self.pmu.write(model.REG_STATUS, model.BAD_DESC | model.HALTED | model.BUSY)
        self.assertEqual(self.pmu.read(model.REG_STATUS), model.PUSH_FULL)
        self.pmu.write(model.REG_STATUS, 0)
        self.assertEqual(self.pmu.read(model.REG_STATUS), model.PUSH_FULL)
        self.pmu.write(model.REG_STATUS, 0xFFFFFFFF)
        self.assertEqual(self.pmu.read(model.REG_STATUS), 0)

    def test_set_wins_over_clear_in_one_cycle(self):
        self.pmu.push(AND, 0, 0)
        self.pmu.cycle(a=Beat(user=1, last=1), b=Beat(last=1), write=(model.REG_STATUS, model.FRAME_A))
        self.assertEqual(self.pmu.read(model.REG_STATUS) & 0x3F, model.FRAME_A | model.HALTED)
        self.pmu.cycle(write=(model.REG_STATUS, model.FRAME_A))
        self.assertEqual(self.pmu.read(model.REG_STATUS) & 0x3F, model.HALTED)

    def test_staging_change_does_not_alter_queued_descriptor(self):
        self.pmu.push(AND, 3, 3)
        self.pmu.write(model.REG_TILE_OP, OR)
        self.pmu.write(model.REG_TILE_LEN_A, 0)
        self.assertEqual(list(self.pmu.queue), [model.Descriptor(AND, 3, 3)])

    def test_mixed_operators_queued_ahead(self):
        rng = random.Random(13)
        tiles = [(op, random_list(rng, 200, 400), random_list(rng, 150, 400)) for op in (AND, OR, AND_NOT, OR)]
        for op, list_a, list_b in tiles:
            self.pmu.push(op, len(list_a), len(list_b))
        self.pmu.write(model.REG_TILE_OP, AND)
        drive(self.pmu, [beat for _, list_a, _ in tiles for beat in model.list_stream(list_a)],
              [beat for _, _, list_b in tiles for beat in model.list_stream(list_b)], rng)
        for op, list_a, list_b in tiles:
            packet = self.pmu.pop_packet()
            self.assertEqual(packet.entries, brute_force(op, list_a, list_b))
            self.assertFalse(packet.flagged)
        self.assertEqual(self.pmu.read(model.REG_TILE_COUNT), 4)
        self.assertEqual(self.pmu.read(model.REG_ERROR_COUNT), 0)

    def test_data_waits_for_descriptor(self):
        self.assertFalse(self.pmu.ready("a"))
        self.assertFalse(self.pmu.ready("b"))
        with self.assertRaises(model.ModelError):
            self.pmu.take("a", Beat(last=1))
        self.pmu.push(AND, 0, 1)
        self.assertTrue(self.pmu.ready("a"))
        self.pmu.take("a", Beat(last=1))
        self.assertEqual(self.pmu.read(model.REG_QUEUE_LEVEL), 0)
        self.assertTrue(self.pmu.read(model.REG_STATUS) & model.BUSY)
        self.assertFalse(self.pmu.ready("a"))
        self.assertTrue(self.pmu.ready("b"))

    def test_next_tile_waits_for_both_lists(self):
        self.pmu.push(OR, 1, 40)
        self.pmu.push(OR, 1, 1)
        self.pmu.take("a", model.list_stream([Entry(1)])[0])
        self.pmu.take("a", model.list_stream([Entry(1)])[1])
        self.assertFalse(self.pmu.ready("a"))
        drive(self.pmu, [], model.list_stream([Entry(doc) for doc in range(40)]))
        self.assertTrue(self.pmu.ready("a"))
        self.assertEqual(len(self.pmu.packets), 1)

    def test_busy_until_packet_sent(self):
        self.pmu.push(AND, 0, 0)
        self.pmu.cycle(a=Beat(last=1), b=Beat(last=1))
        self.assertEqual(self.pmu.read(model.REG_STATUS), model.BUSY)
        packet = self.pmu.pop_packet()
        self.assertEqual(packet.beats, [Beat(0, 0, 0, 1)])
        self.assertEqual(self.pmu.read(model.REG_STATUS), 0)
        self.assertEqual(self.pmu.read(model.REG_TILE_COUNT), 1)

    def test_counters_wrap(self):
        self.pmu.tile_count = 0xFFFFFFFF
        self.pmu.error_count = 0xFFFFFFFF
        self.pmu.push(AND, 0, 0)
        self.pmu.cycle(a=Beat(user=1, last=1))
        self.pmu.pop_packet()
        self.assertEqual(self.pmu.read(model.REG_TILE_COUNT), 0)
        self.assertEqual(self.pmu.read(model.REG_ERROR_COUNT), 0)

    def test_resets(self):
        self.pmu.push(OR, 5, 6)
        self.pmu.push(3, 5, 6)
        self.pmu.take("a", model.list_stream([Entry(doc) for doc in range(5)])[0])
        self.pmu.reg_reset()
        self.assertEqual([self.pmu.read(address) for address in (0x04, 0x08, 0x0C)], [0, 0, 0])
        self.assertTrue(self.pmu.busy)
        self.pmu.write(model.REG_TILE_OP, OR)
        self.pmu.core_reset()
        self.assertEqual(self.pmu.read(model.REG_TILE_OP), OR)
        self.assertEqual(self.pmu.read(model.REG_STATUS), 0)
        self.assertEqual(self.pmu.read(model.REG_QUEUE_LEVEL), 0)
        self.assertFalse(self.pmu.ready("a"))
        self.assertFalse(self.pmu.packets)


# Short tiles through the transaction model

class TestShortTiles(unittest.TestCase):

    def test_lengths_and_operators(self):
        rng = random.Random(14)
        lengths = (0, 1, 31, 32, 33, 64, 65, 1920)
        pmu = ChamoliPmu()
        for length_a in lengths:
            for length_b in lengths:
                for op in (AND, OR, AND_NOT):
                    list_a = random_list(rng, length_a, 4000)
                    list_b = random_list(rng, length_b, 4000)
                    packet = run_tile(pmu, op, list_a, list_b, rng)
                    expected = brute_force(op, list_a, list_b)
                    self.assertEqual(packet.entries, expected)
                    self.assertEqual(packet.beats, model.result_packet(expected))
                    self.assertEqual(model.parse_result_packet(packet.beats), (expected, False))
        self.assertEqual(pmu.read(model.REG_TILE_COUNT), len(lengths) ** 2 * 3)
        self.assertEqual(pmu.read(model.REG_STATUS), 0)

    def test_skip_counts_zero_to_four(self):
        rng = random.Random(15)
        pairs = {0: [(0, 0)], 1: [(1, 0), (0, 32)], 2: [(1, 1), (33, 0), (0, 64)],
                 3: [(33, 1), (1, 33), (65, 0), (0, 96)], 4: [(33, 33), (65, 1), (97, 0), (1, 96)]}
        for count, length_pairs in pairs.items():
            for length_a, length_b in length_pairs:
                for _ in range(20):
                    list_a = random_list(rng, length_a, 300)
                    list_b = random_list(rng, length_b, 300)
                    result = tile_result(OR, list_a, list_b)
                    if count <= 2:
                        self.assertEqual(result.boundaries[-1], model.BEYOND)
                    else:
                        self.assertLess(result.boundaries[-1], model.BEYOND)
                    self.assertEqual(result.boundaries, sorted(result.boundaries))
                    self.assertEqual(result.entries, brute_force(OR, list_a, list_b))
                    self.assertEqual(sum(result.lane_sizes), length_a + length_b)

    def test_empty_result_packet(self):
        pmu = ChamoliPmu()
        list_a = [Entry(doc) for doc in range(0, 40, 2)]
        list_b = [Entry(doc) for doc in range(1, 40, 2)]
        packet = run_tile(pmu, AND, list_a, list_b)
        self.assertEqual((packet.entries, packet.beats), ([], [Beat(0, 0, 0, 1)]))
        packet = run_tile(pmu, AND_NOT, list_a, list_a)
        self.assertEqual(packet.beats, [Beat(0, 0, 0, 1)])


# Framing errors, halt and CLEAR

class TestHalt(unittest.TestCase):

    def setUp(self):
        rng = random.Random(16)
        self.rng = rng
        # Tile 1 has 5 skip entries on A and 6 on B, so both end their skip section with a short beat
        self.tiles = [(op, random_list(rng, 100 + 37 * index, 3000), random_list(rng, 140 + 29 * index, 3000))
                      for index, op in enumerate((AND, OR, AND_NOT, OR, AND))]

    def push_tiles(self, pmu, tiles):
        for op, list_a, list_b in tiles:
            pmu.push(op, len(list_a), len(list_b))

    def streams(self, tiles):
        return ([beat for _, list_a, _ in tiles for beat in model.list_stream(list_a)],
                [beat for _, _, list_b in tiles for beat in model.list_stream(list_b)])

    def check_packet(self, packet, tile):
        op, list_a, list_b = tile
        self.assertFalse(packet.flagged)
        self.assertEqual(packet.entries, brute_force(op, list_a, list_b))

    def recover(self, pmu, tiles):
        status = pmu.read(model.REG_STATUS)
        self.assertTrue(status & model.HALTED)
        self.assertTrue(pmu.ready("a") and pmu.ready("b"))
        pmu.write(model.REG_CONTROL, model.CONTROL_CLEAR)
        self.assertFalse(pmu.read(model.REG_STATUS) & model.HALTED)
        self.assertEqual(pmu.read(model.REG_QUEUE_LEVEL), 0)
        self.assertFalse(pmu.ready("a") or pmu.ready("b"))
        pmu.write(model.REG_STATUS, model.FRAME_A | model.FRAME_B)
        self.assertEqual(pmu.read(model.REG_STATUS), 0)
        self.push_tiles(pmu, tiles)
        drive(pmu, *self.streams(tiles), rng=self.rng)
        for tile in tiles:
            self.check_packet(pmu.pop_packet(), tile)

    def run_with_bad_stream(self, port, bad_list_beats):
        """Tile 0 good, tile 1 with a bad list on one input, tiles 2 and 3 after it."""
        pmu = ChamoliPmu()
        self.push_tiles(pmu, self.tiles[:4])
        streams = dict(zip(model.PORTS, self.streams(self.tiles[:4])))
        good = self.streams(self.tiles[:1])[model.PORTS.index(port)]
        tile_one = self.streams(self.tiles[1:2])[model.PORTS.index(port)]
        later = self.streams(self.tiles[2:4])[model.PORTS.index(port)]
        streams[port] = good + bad_list_beats(tile_one) + later
        drive(pmu, streams["a"], streams["b"], self.rng)

        self.check_packet(pmu.pop_packet(), self.tiles[0])
        packet = pmu.pop_packet()
        self.assertTrue(packet.flagged)
        self.assertIsNone(packet.entries)
        self.assertEqual(packet.tile, 1)
        self.assertFalse(pmu.packets)
        flag = model.FRAME_A if port == "a" else model.FRAME_B
        self.assertEqual(pmu.read(model.REG_STATUS), flag | model.HALTED)
        self.assertEqual(pmu.read(model.REG_QUEUE_LEVEL), 2)
        self.assertEqual(pmu.read(model.REG_TILE_COUNT), 2)
        self.assertEqual(pmu.read(model.REG_ERROR_COUNT), 1)
        self.assertGreater(pmu.discarded["a"] + pmu.discarded["b"], 0)
        return pmu, packet

    def test_each_framing_error_then_recovery(self):
        mutations = {
            model.SKIP_BEAT_LATE: lambda beats: beats[:6] + [beats[0]] + beats[6:],
            model.POSTING_BEAT_EARLY: lambda beats: [beat for beat in beats if not beat.user],
            model.SKIP_COUNT: lambda beats: replace_beat(beats, 1, keep=0xFFFFFFFF),
            model.TLAST_EARLY: lambda beats: replace_beat(beats, 5, last=1),
            model.TLAST_MISSING: lambda beats: replace_beat(beats, len(beats) - 1, last=0),
            model.POSTING_COUNT: lambda beats: replace_beat(beats, len(beats) - 1, keep=0xFFFFFFFF),
            model.PARTIAL_BEAT: lambda beats: replace_beat(beats, 4, keep=0xFFFF),
        }
        for port in model.PORTS:
            for kind, mutation in mutations.items():
                with self.subTest(port=port, kind=kind):
                    pmu, packet = self.run_with_bad_stream(port, mutation)
                    self.assertEqual(packet.framing, {port: kind})
                    self.recover(pmu, self.tiles[2:5])

    def test_empty_list_error(self):
        pmu = ChamoliPmu()
        pmu.push(OR, 0, 0)
        pmu.cycle(a=Beat(last=0), b=Beat(last=1))
        packet = pmu.pop_packet()
        self.assertEqual((packet.flagged, packet.framing), (True, {"a": model.EMPTY_BEAT}))
        self.recover(pmu, self.tiles[:2])

    def test_errors_on_both_inputs_in_one_cycle(self):
        pmu = ChamoliPmu()
        pmu.push(AND, 40, 40)
        pmu.cycle(a=Beat(last=1), b=Beat(last=1))
        self.assertEqual(pmu.read(model.REG_STATUS) & 0x3F, model.FRAME_A | model.FRAME_B | model.HALTED)
        self.assertEqual(pmu.pop_packet().framing, {"a": model.POSTING_BEAT_EARLY, "b": model.POSTING_BEAT_EARLY})

    def test_no_tile_starts_while_halted(self):
        pmu, _ = self.run_with_bad_stream("a", lambda beats: beats[1:])
        level = pmu.read(model.REG_QUEUE_LEVEL)
        drive(pmu, *self.streams(self.tiles[2:5]))
        self.assertFalse(pmu.packets)
        self.assertEqual(pmu.read(model.REG_QUEUE_LEVEL), level)
        self.assertEqual(pmu.read(model.REG_STATUS) & model.BUSY, 0)

    def test_missing_tlast_never_pairs_later_tiles(self):
        # Without the halt, A's tile 2 would run on as part of tile 1
        pmu, _ = self.run_with_bad_stream("a", lambda beats: replace_beat(beats, len(beats) - 1, last=0))
        self.recover(pmu, self.tiles[2:4])
        self.assertEqual(pmu.read(model.REG_TILE_COUNT), 4)

    def test_early_tlast_never_pairs_later_tiles(self):
        # Without the halt, the rest of A's tile 1 would be taken as tile 2
        pmu, _ = self.run_with_bad_stream("a", lambda beats: replace_beat(beats, 8, last=1))
        self.recover(pmu, self.tiles[2:4])
        pmu, _ = self.run_with_bad_stream("b", lambda beats: replace_beat(beats, 8, last=1))
        self.recover(pmu, self.tiles[3:5])

    def test_clear_while_running_finishes_started_tile(self):
        pmu = ChamoliPmu()
        self.push_tiles(pmu, self.tiles[:3])
        beats_a, beats_b = self.streams(self.tiles[:1])
        pmu.take("a", beats_a[0])
        pmu.write(model.REG_CONTROL, model.CONTROL_CLEAR)
        self.assertEqual(pmu.read(model.REG_QUEUE_LEVEL), 0)
        drive(pmu, beats_a[1:], beats_b)
        self.check_packet(pmu.pop_packet(), self.tiles[0])
        self.assertFalse(pmu.ready("a"))

    def test_overflow_flags_without_halt(self):
        pmu = ChamoliPmu()
        list_a, list_b = full_tile(self.rng, 1 << 32)
        skip_high = [0xFFFFFF00 + index for index in range(60)]
        pmu.push(AND, 1920, 1920)
        drive(pmu, model.list_stream(list_a, skip_high), model.list_stream(list_b, skip_high))
        packet = pmu.pop_packet()
        self.assertTrue(packet.flagged and packet.overflow)
        self.assertEqual(pmu.read(model.REG_STATUS), model.OVERFLOW)
        self.assertEqual(pmu.read(model.REG_ERROR_COUNT), 1)
        pmu.push(*self.tiles[0][:1], len(self.tiles[0][1]), len(self.tiles[0][2]))
        drive(pmu, *self.streams(self.tiles[:1]))
        self.check_packet(pmu.pop_packet(), self.tiles[0])


if __name__ == "__main__":
    unittest.main()
